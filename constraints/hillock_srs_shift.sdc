source /opt/signoff/sdc.tcl
source constraints/srs_grade.sdc

# CLOCKS
# The tester staggers the four shift clocks by a quarter period.
foreach group {0 1 2 3} {
  set rise [expr {$group * $shift_period / 4.0}]
  create_clock -name scan_clk$group -period $shift_period \
    -waveform [list $rise [expr {$rise + $shift_period / 2.0}]] [get_ports scan_clk$group]
}
source constraints/hillock_srs_common.sdc

# MODE
# test_mode is static, and 1 gives every tree its shift clock at the clock root.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are idle while the chains shift. Held low, they also
# stay out of the redundant arcs of the clock-root muxes.
set_case_analysis 0 [get_ports {clk hclk}]

# SCAN PORTS
# Each group's enable, the scan inputs of the chains that start in it and
# the scan outputs of the chains that end in it, against its own shift clock.
# The test pins have half the fabric period outside, as on the AHB-Lite side.
set test_outside [expr {$fabric_period / 2.0}]
foreach group {0 1 2 3} {
  set shift [at_mean_arrival scan_clk$group]
  set inputs [list "scan_en\[$group\]"]
  foreach bit [shift_group_bits $group scan_in] {
    lappend inputs "scan_in\[$bit\]"
  }
  set outputs {}
  foreach bit [shift_group_bits $group scan_out] {
    lappend outputs "scan_out\[$bit\]"
  }
  set inputs [get_ports $inputs]
  set outputs [get_ports $outputs]
  set_input_delay {*}$shift -max $test_outside $inputs
  set_input_delay {*}$shift -min 0 $inputs
  set_output_delay {*}$shift -max $test_outside $outputs
  set_output_delay {*}$shift -min 0 $outputs
}

# FUNCTIONAL PORTS
# Every flop loads SI while the chains shift, so nothing is captured from the
# functional inputs and nothing outside reads the outputs. They keep their
# functional budgets against the shift clock of the group that holds their
# registers, so that every port has a delay, and their paths are false.
# Timed, their hold in shift padded the east inputs' functional path past
# its setup (-0.3 ps on deq_req_port1 at SS) and put hold cells on the
# AHB-Lite outputs.
set west [at_mean_arrival scan_clk0]
set_input_delay {*}$west -max 450 $west_inputs
set_input_delay {*}$west -min 0 $west_inputs
set_output_delay {*}$west -max 450 $west_outputs
set_output_delay {*}$west -min 0 $west_outputs
set east [at_mean_arrival scan_clk3]
set_input_delay {*}$east -max 720 $east_inputs
set_input_delay {*}$east -min 0 $east_inputs
set_output_delay {*}$east -max 720 $east_outputs
set_output_delay {*}$east -min 0 $east_outputs
set_input_delay {*}$east -max $test_outside $ahb_inputs
set_input_delay {*}$east -min 0 $ahb_inputs
set_output_delay {*}$east -max $test_outside $ahb_outputs
set_output_delay {*}$east -min 0 $ahb_outputs
# The inputs reach only D pins and clock-gate enables, which scan_en masks.
# The scan shift simulation changes them at random between the shift edges
# and every chain must still shift exactly.
set_false_path -from [concat $west_inputs $east_inputs $ahb_inputs]
# The outputs repeat functional flops. Nothing in the block reads them, and
# the chip keeps its own receivers in shift while the chains shift.
set_false_path -to [concat $west_outputs $east_outputs $ahb_outputs]

# RESETS
# Both resets assert asynchronously and are released through synchronizers,
# which shift on scan_clk3. Bound rst_n to one core period and drop hold.
set_max_delay $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn likewise, in one fabric period.
set_max_delay $fabric_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
