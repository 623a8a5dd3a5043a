source /opt/signoff/sdc.tcl
source constraints/srs_grade.sdc

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
source constraints/hillock_srs_common.sdc

# MODE
# test_mode is static, and 0 keeps the functional clocks at the clock root.
set_case_analysis 0 [get_ports test_mode]
# The shift clocks are idle outside shift. Held low, they also stay out of the
# redundant arcs of the clock-root muxes.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
# The shift enables are low outside shift, so every flop loads D and every
# clock gate follows its enable. They are not held by case analysis here: the
# SI arcs stay timed, so that the chains' steps from the core tree into the
# fabric tree keep the crossing bound below. The enables themselves are
# static in this mode (see SCAN PORTS).

# WEST INTERFACE
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# EAST INTERFACE
set_input_delay {*}$core -max 720 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 720 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# AHB-LITE
# Half the fabric period outside.
set fabric [at_mean_arrival hclk]
set ahb_outside [expr {$fabric_period / 2.0}]
set_input_delay {*}$fabric -max $ahb_outside $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_outside $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# The chains shift only in shift mode, where these ports get their budgets.
# Here scan_out repeats a functional flop and nothing outside reads it. It
# is timed against clk with a tenth of the period outside, and needs no
# exception.
set_output_delay {*}$core -max [expr {$core_period / 10.0}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# scan_in reaches only SI pins, unused while scan_en is low. Chains of
# group 3 start in the fabric tree, so the inputs are bounded like the
# resets rather than timed against clk.
set_max_delay $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# scan_en is held low for the whole mode and changes only between modes.
# Group 3 holds flops of both trees, so it is bounded like the resets, and
# its hold is timed in shift, where it switches.
set_max_delay $core_period -from [get_ports {scan_en[*]}]
set_false_path -hold -from [get_ports {scan_en[*]}]

# RESETS
# rst_n asserts asynchronously and is released through the core's reset
# synchronizer. Bound it to one core period and drop hold.
set_max_delay $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn likewise, through the fabric's synchronizer, in one fabric period.
set_max_delay $fabric_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# The bridge and the register block pass levels through two-flop
# synchronizers and hold their words stable until the other side has seen
# the level. Bound every path from clk to hclk to one core period, whatever
# the trees add, and drop hold between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk back to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
