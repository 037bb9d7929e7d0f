# Hand-off views of the routed top: abstract, nominal parasitics and their
# copies scaled to the slow and fast corners.
source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../parasitics.tcl

set results [env_or RESULTS build/tdec]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/final.def

write_abstract_lef $results/tdec.lef
write_corner_spefs $results tdec $results/final.def [list $tech_lef $cell_lef [macro_file $llr_macro lef] $pair_lef]
puts "views: $results/tdec.lef, tdec_nominal.spef, tdec_slow.spef, tdec_fast.spef"
