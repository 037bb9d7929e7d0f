# Hand-off SDC: the scan outputs' -max delay 2 ns longer than generated, as if
# their data had to leave 2 ns earlier than the partition's budget.
$1 == "set_output_delay" && / -max / && /scan_out/ {
  for (field = 1; field < NF; field++) {
    if ($field == "-max") {
      $(field + 1) = sprintf("%.4f", $(field + 1) + 2.0)
      break
    }
  }
}
{ print }
