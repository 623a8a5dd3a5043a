source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
load_step $::env(ECO_FROM)
set block [ord::get_db_block]
regexp {_([a-z]+)\.sdc$} $::env(FLOW_SDC) -> mode

# HOLD ON THE ROUTED TOP
# Hold is repaired once more on the extracted routes, at both corners, in
# the functional mode and then in shift, and only the nets of new or moved
# cells are routed again. The timer sees an extraction only once it is read
# back as SPEF. The budgets of the ports count from a reference register
# that the constraints pick as they are read, so the corners and the
# parasitics come first and the pick rests on the arrivals that the
# sign-off times.
proc time_extracted_routes {name} {
  global platform_dir build_dir
  set spef $build_dir/$name.eco.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set ::clock_tree_built 1
define_flow_scenes
time_extracted_routes $::env(ECO_FROM)
read_flow_constraints
set report $report_dir/eco_hold_$mode.rpt
file delete $report
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}

# REPAIR
# This session times hold as the sign-off does, so the repair aims at 0 ps
# and the sign-off's own 8 ps of hold uncertainty stays in the constraints.
# The repair leaves every end it pads well above its aim.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_hold 0
detailed_placement

# Wires of every net on a new or moved cell are redone.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set line "eco: [expr {[llength [$block getInsts]] - [dict size $places]}] cells added, [dict size $touched] nets rerouted"
puts $line
set file [open $report a]
puts $file $line
close $file
global_route -end_incremental
global_connect

# DETAILED ROUTE
set top_layer M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
check_routed_wires

# The database is written before the extraction, which drops the router's
# patches.
save_step $::env(ECO_TO)

# REPORTS
time_extracted_routes $::env(ECO_TO)
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
report_scene_slack $report
