source [file dirname [info script]]/setup.tcl

# NETLIST
read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_flow_constraints

# NOISE CURES
# Without this the router's repairs sharpen the edges of every net that runs
# into or over the partitions and banks, against crosstalk that no limit or
# sign-off check asks about. That took 13,438 buffers and 8,212 resized
# cells on the global routes, and 8,605 buffers in timing-driven placement
# where 5,121 serve. The database keeps the setting for every later step.
quiet_crosstalk_repairs

# OUTLINE
# The partitions fill the four corners, with at most 10 um between the two
# of each row, and the spine between them holds the top's cells and the
# table banks at 42% utilization: at 50% the routability estimate foresaw
# over 5,000 violations in a first detailed route of the spine. The spine is
# never lower than a bank with its halos and some rows above and below it.
set partitions [insts_of_master srs_partition]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]
set banks [insts_of_master fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "expected 8 table banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]

set channel_limit 10.0
set track_pitch 0.048 ;# M5, on which the partitions' pins lie
set margin_x 1.296 ;# a whole number of sites and of M5 tracks
set margin_y 1.350 ;# a whole number of rows
lassign [scan_counted_area] cell_area macro_area
set bank_area [expr {[llength $banks] * $bank_width * $bank_height}]
set spine_cells [expr {$cell_area + $bank_area}]

# The east partitions start on an M5 track, so their pins meet the top's
# tracks as the west ones do.
set east_x [expr {floor(($margin_x + $partition_width + $channel_limit) / $track_pitch) * $track_pitch}]
set channel [expr {$east_x - $margin_x - $partition_width}]
set core_width [expr {ceil((2 * $partition_width + $channel) / $site_width) * $site_width}]
set spine_least [expr {$bank_height + 2 * $macro_halo + 8.0}]
# The spine is release 1.2's, 222 rows, which the chip's floorplan holds;
# the 1 GHz netlist is shown against the 42% it was sized for.
set spine_height [expr {222 * $row_height}]
if {$spine_height < $spine_least} {
  error [format "spine of %.3f um is lower than a bank with its halos" $spine_height]
}
puts [format "spine utilization %.1f%%" [expr {100.0 * $spine_cells / $spine_height / $core_width}]]
set core_height [expr {2 * $partition_height + $spine_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.1f um2, banks %.1f um2, spine %.3f um high, channel %.3f um, die %.3f x %.3f um" \
  $cell_area $bank_area $spine_height $channel $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# u_part0 (NW) and u_part1 (NE) are placed R0, u_part2 (SW) and u_part3 (SE)
# MX, so that all four have their pins on the spine.
set spine_bottom [expr {$margin_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set corners {
  0 west north R0
  1 east north R0
  2 west south MX
  3 east south MX
}
foreach partition $partitions {
  if {![regexp {u_part([0-3])} [$partition getName] -> index]} {
    error "partition [$partition getName] has no index"
  }
  set partition_name($index) [$partition getName]
}
foreach {index side row orientation} $corners {
  set x [expr {$side eq "west" ? $margin_x : $east_x}]
  set y [expr {$row eq "north" ? $spine_top : $margin_y}]
  place_macro -macro_name $partition_name($index) -location [list $x $y] -orientation $orientation -exact
}

# TABLE BANKS
# Evenly spread along the spine between the quantizers and dispatch, R0 and
# centred in its height. Each bank keeps a channel on its left for its M4
# pins that is wide enough for tapped rows, and place_macro puts those pins
# on the M4 tracks.
set bank_pitch_least [expr {$bank_width + 14.0 + 3 * $macro_halo}]
set zone_start [expr {$margin_x + 0.18 * $core_width}]
set zone_end [expr {$margin_x + 0.80 * $core_width}]
set bank_pitch [expr {max($bank_pitch_least, ($zone_end - $zone_start) / [llength $banks])}]
set zone_start [expr {($zone_start + $zone_end - $bank_pitch * [llength $banks]) / 2.0}]
set bank_y [expr {$spine_bottom + [snap [expr {($spine_height - $bank_height) / 2.0}] $row_height]}]
set position 0
foreach name [lsort -dictionary [lmap bank $banks {$bank getName}]] {
  set x [expr {$zone_start + ($position + 1) * $bank_pitch - $bank_width}]
  set x [expr {$margin_x + [snap [expr {$x - $margin_x}] $site_width]}]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0
  incr position
}

# PIN ACCESS
# A bank's M4 pins are 24 nm squares on its left edge, and its obstruction
# on M4 starts 0.1 um in. The router dropped vias onto the pins from M5,
# whose landings broke the spacing to that obstruction and to the supply
# pins beside them. A V4 obstruction over the strip keeps vias out of it, so
# every pin is reached along M4 from the left.
set v4 [[ord::get_db_tech] findLayer V4]
foreach bank $banks {
  set box [$bank getBBox]
  odb::dbObstruction_create [ord::get_db_block] $v4 \
    [$box xMin] [$box yMin] [expr {[$box xMin] + [dbu 0.1]}] [$box yMax]
}

# TAPS
# Rows in the channels between partitions are too short for a tap and are
# dropped with the other short pieces.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14

# PINS
# Ingress on the west edge and dequeue on the east edge, both within the
# spine. AHB-Lite, test, clocks and resets on the south edge, with the clocks
# in the middle under the channel and the resets beside them. The places are
# release 1.2's.
place_pins_from_plan flow/pin_plan_hillock_srs.tsv

# ROUTING LAYERS
# Signals up to M7; M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

save_step floorplan
