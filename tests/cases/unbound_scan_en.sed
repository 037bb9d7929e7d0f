# Hand-off SDC of the top in shift: the bound on scan_en deleted, which leaves
# every scan enable pin unconstrained, and a false path from a port that does
# not exist.
/^set_max_delay .* -from \[get_ports scan_en\]$/d
$a\
set_false_path -from [get_ports scan_abort]
