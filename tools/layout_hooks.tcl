# ROUTER HOOKS
# laypnr's own commands and options, under the names that the layout
# scripts in flow/ call. flow/setup.tcl sources this file when the make
# include passes it as LAYOUT_HOOKS.

# The router's repairs would otherwise sharpen the edges of every net that
# runs into or over a hardened block, against crosstalk that no limit of the
# sign-off asks about. The database keeps the setting for every later step.
proc quiet_crosstalk_repairs {} {
  set_signoff_parts -noise_cures 0
}

# Nets held by case analysis in the functional constraints (the scan
# enables) still get their buffer trees.
proc repair_design_held_ports {} {
  repair_design -case_ports
}

# Options of repair_timing -hold that leave ends which meet their margin.
proc hold_misses_only {} {
  return -hold_missed_only
}

proc report_routability {file} {
  check_routability -report_file $file
}

proc check_routed_wires {} {
  check_wiring
}
