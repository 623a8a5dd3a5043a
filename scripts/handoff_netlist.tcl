source [file dirname [info script]]/../flow/setup.tcl
set_thread_count 1
set out_dir $::env(OUT_DIR)
load_step final

# PHYSICAL-ONLY CELLS
# Taps, fillers, decaps and end caps, by the class that the kit's LEF gives
# them, and by name where the LEF calls them plain core cells.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts "physical-only: $count $name"
}

write_verilog -include_pwr_gnd $out_dir/${level}_physical.v
write_verilog -remove_cells $physical $out_dir/$level.v
