source /opt/signoff/sdc.tcl
source constraints/srs_grade.sdc

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
source constraints/srs_partition_common.sdc

# MODE
# scan_en is low outside shift, so every flop loads D and every clock gate
# follows its enable.
if {!$timing_views} {
  set_case_analysis 0 [get_ports scan_en]
}

# TOP INTERFACE
# Both sides of every partition port are registered. The top's relay register
# and the spine wire get 65% of the period, which leaves the partition 315 ps
# between its pins and its own registers at 1,000 ps (1000 - 650 - 35).
# scan_in takes the same budget, though it carries data only in shift.
set core [at_mean_arrival clk]
set outside [expr {0.65 * $core_period}]
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
# scan_en is held low in this mode at sign-off, so only the flow times it
# here, where it leaves scan_en free. The partition's tree of 6,212 SE pins
# keeps 600 ps of the period, and the top's tree the rest. At 356 ps, as for
# the other ports, the repair after the tree put 2,020 buffers into it.
set_input_delay {*}$core -max [expr {$core_period - 35 - 600}] [get_ports scan_en]
