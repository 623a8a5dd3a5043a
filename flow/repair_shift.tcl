source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
load_step repaired

# SHIFT MODE
# The four shift clocks are staggered by a quarter period, so the chains'
# steps between groups and the enables see other edges than in the
# functional mode. Hold alone is repaired here, at both corners; setup has
# most of the 5 ns period.
set ::clock_tree_built 1

# REFERENCE REGISTERS
# The budget of each enable and scan input counts from a reference register
# that the constraints pick as they are read, by the clock arrivals that the
# session has at that moment. Both corners and the wires are loaded first,
# so that the pick is made on what the sign-off times.
define_flow_scenes
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_flow_constraints
estimate_parasitics -placement
set report $report_dir/repair_shift.rpt
tee -file $report {report_worst_slack -min -digits 1}
repair_hold 15
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
report_scene_slack $report
report_cell_shares $report

save_step repaired_shift
