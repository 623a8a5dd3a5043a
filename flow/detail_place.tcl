source [file dirname [info script]]/setup.tcl
load_step spares
read_flow_constraints

# REPAIR AND LEGALIZE
# The scan enables reach every flop now, and a fanout limit gives them and
# the other wide nets their buffer trees. They are held low by case analysis
# in the functional constraints, so the repair must buffer held ports too.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design_held_ports
detailed_placement
check_placement -report_file_name $report_dir/check_placement.rpt
global_connect

# REPORTS
estimate_parasitics -placement
set report $report_dir/placed.rpt
tee -file $report {report_design_area}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1}
tee -file $report -append [list report_routability $report_dir/congestion.rpt]

# RESULTS
save_step placed
# Taps carry no logic, so the netlist leaves them out for simulation and
# equivalence checks.
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
