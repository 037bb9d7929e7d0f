# Arguments: TOP NETLIST REPORTS [NAME=VALUE ..] SOURCES..
# NAME=VALUE words set parameters of the top.

lassign $argv top netlist reports
set parameters {}
set sources {}
foreach word [lrange $argv 3 end] {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $word -> name value]} {
        lappend parameters -parameter $name=$value
    } else {
        lappend sources $word
    }
}
file mkdir $reports [file dirname $netlist]
set_thread_count 4

# LIBRARIES
# Slow corner first, since the first library sets the units; the macros last.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, in place of the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# CELLS
# Flops are held to sg13g2_dfrbpq_1, which scan insertion swaps for its twin
# sg13g2_sdfrbpq_1. Latches and delay cells come from the layout steps (lockup
# latches, hold repair), clock gates only from the RTL wrapper.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dl* sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Flops without a reset have their RESET_B tied high. Groups of eight share a
# buffer behind the tie cell, since layout gives each load of a tie cell a
# cell of its own and the kit allows a fanout of eight.
set_tie_cells -group 8

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The top takes the hardened partition as a black box.
set blackboxes {}
set_reset_inputs rst_n
if {$top eq "tdec"} {
    set blackboxes {-blackbox siso_pair}
    set_reset_inputs {rst_n presetn}
}
read_rtl -top $top {*}$parameters {*}$blackboxes $sources
# The grade's functional constraints, named by SYNTH_SDC
set sdc constraints/$top.func.sdc
if {[info exists env(SYNTH_SDC)]} { set sdc $env(SYNTH_SDC) }
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $reports/stages

# REPORTS AND NETLIST
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 5 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/rules.txt
write_netlist $netlist
write_reference $reports/reference.v
