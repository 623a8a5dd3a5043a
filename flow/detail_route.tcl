source [file dirname [info script]]/setup.tcl
load_step global_route
set ::clock_tree_built 1
read_flow_constraints

# DETAILED ROUTE
set top_layer [expr {$level eq "hillock_srs" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
check_routed_wires

save_step routed
