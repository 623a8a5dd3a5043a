source /opt/signoff/sdc.tcl
source constraints/srs_grade.sdc

# CLOCK
# The top's clock root gives the partition its shift clock on the clk port.
create_clock -name clk -period $shift_period [get_ports clk]
source constraints/srs_partition_common.sdc

# TOP INTERFACE
# The same share of the period as in the functional modes: 65% outside.
set shift [at_mean_arrival clk]
set outside [expr {0.65 * $shift_period}]
set_input_delay {*}$shift -max $outside [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max $outside [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
