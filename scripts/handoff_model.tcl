source [file dirname [info script]]/handoff_load.tcl
set out $::env(OUT)

# The kit's LEF gives the design a database, which takes the supply ports
# below, so that the model carries its supply pins and voltages.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_routed_level

# SUPPLY PORTS
# The netlists are written without supply connections.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
  }
  $net setSigType $type
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
}

set ::clock_tree_built 1
read_level_constraints $::env(MODEL_SDC)

set name [file rootname [file tail $out]]
write_timing_model -library_name $name -cell_name $level $out.new
file rename -force $out.new $out
puts "wrote $out"
