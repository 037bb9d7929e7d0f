# Each plain register becomes its muxed scan twin in place. The scan input
# is tied to the register's own output until the chains are stitched (to the
# enable where no output is read), and the scan enable goes to scan_en.
proc swap_scan_flops {map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $map $old_master]} {
      continue
    }
    set new_master [$db findMaster [dict get $map $old_master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set loop_net $enable_net
    foreach output {Q_N Q} {
      if {[dict exists $nets $output]} {
        set loop_net [dict get $nets $output]
      }
    }
    [$scan_inst findITerm SCD] connect $loop_net
    incr swapped
  }
  return $swapped
}
