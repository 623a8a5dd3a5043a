source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
source constraints/srs_partition_common.sdc

# MODE
# scan_en is low outside shift, so every flop loads D and every clock gate
# follows its enable.
if {!$timing_views} {
  set_case_analysis 0 [get_ports scan_en]
}

# TOP INTERFACE
# Both sides of every partition port are registered. The top's relay register
# and the spine wire get 720 ps, as at the east pins, which leaves the
# partition 1111 - 720 - 35 = 356 ps between its pins and its own registers.
# scan_in takes the same budget, though it carries data only in shift.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 720 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 720 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
# scan_en is held low in this mode at sign-off, so only the flow times it
# here, where it leaves scan_en free. The top bounds scan_en to one core
# period from its own port, and its tree reached the partitions' pins in up
# to 641 ps at SS in the release 1.0 run. That leaves about 600 ps for this
# tree of 6,212 SE pins. At the 356 ps of the other ports the repair after
# the tree put 2,020 buffers into it.
set_input_delay {*}$core -max 476 [get_ports scan_en]
