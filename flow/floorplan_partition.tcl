source [file dirname [info script]]/setup.tcl

# NETLIST
read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_flow_constraints

# OUTLINE
# The outline is release 1.2's, which the chip's floorplan holds: a core of
# 3,061 sites by 307 rows. It was sized there as a 2:1 rectangle at 52%
# utilization, and the floorplan check holds the netlist to 52 +- 1% of it,
# counting cells, taps and macros with every flop as its scan twin.
set core_margin 1.08
set core_width [expr {3061 * $site_width}]
set core_height [expr {307 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
lassign [scan_counted_area] cell_area macro_area
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# CALENDAR RAMS
# Each RAM sits against the north edge of the core, at the east end of the
# column of its own port, so the channel on its left takes its M4 pins and
# hold buffers. place_macro moves it by up to half a track to put its pins
# on the M4 tracks, so it starts just inside the edge.
set rams [insts_of_master fakeram_256x64]
if {[llength $rams] != 4} {
  error "expected 4 calendar RAMs, found [llength $rams]"
}
set column_width [expr {$core_width / 4.0}]
foreach ram $rams {
  if {![regexp {u_port([0-3])} [$ram getName] -> port]} {
    error "RAM [$ram getName] belongs to no port"
  }
  set master [$ram getMaster]
  set ram_width [micron [$master getWidth]]
  set ram_height [micron [$master getHeight]]
  set channel [expr {$column_width - $ram_width}]
  if {$channel < 14.0 + 2 * $macro_halo} {
    error [format "channel of %.2f um left of [$ram getName] is too narrow for tapped rows" $channel]
  }
  set x [expr {$core_margin + [snap [expr {($port + 1) * $column_width - $ram_width}] $site_width]}]
  set y [expr {$core_margin + $core_height - $ram_height - 0.05}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
}

# TAPS
# Rows are cut a halo away from the RAMs, and pieces too short to hold a tap
# are dropped.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14

# PINS
# Every pin is on the south edge, which faces the spine: the data groups in
# the east half in the order of the data flow, scan, BIST and configuration
# in the west half, and the clock and reset in the middle. The places are
# release 1.2's.
place_pins_from_plan flow/pin_plan_srs_partition.tsv

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

save_step floorplan
