source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
# The top's shift-mode hold repair comes after its functional repair.
load_step [expr {$level eq "hillock_srs" ? "repaired_shift" : "repaired"}]
read_closing_constraints

# ROUTING LAYERS
# The partition routes up to M6, its top layer, and the top adds M7 between
# its straps. M1 holds the cells' pins and rails alone.
set top_layer [expr {$level eq "hillock_srs" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The platform's adjustment of 0.25 left the gcells at the RAMs' pin
# corners over their capacity.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/congestion_global_route.rpt -verbose
estimate_parasitics -global_routing
set report $report_dir/global_route.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}

# REPAIR ON ROUTES
# Setup and hold once more on the routed estimates, at both corners, and
# the routes of the cells that moved are redone. Only the ends that miss
# 5 ps are mended: padding the ends that met it as well took 5,163 hold
# cells at the top, 4,260 of them before scan inputs, and the hold ECO on
# the extracted routes settles the rest at each level.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 5 {*}[hold_misses_only]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_global_route.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
tee -file $report -append {report_design_area}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
report_scene_slack $report
report_cell_shares $report
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1}

save_step global_route

# Detailed routing starts only near closure. A route with overflow has
# stopped already, since congestion is not allowed. Setup has come out 20 to
# 40 ps better after detailed routing than on the global routes, so 50 ps
# short is still taken on.
set worst [sta::worst_slack -max]
if {$worst < -50.0} {
  error [format "worst setup slack on global routes is %.1f ps" $worst]
}
