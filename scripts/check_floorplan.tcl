source [file dirname [info script]]/../flow/setup.tcl
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  load_step placed
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses {}
set figures {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc figure {name value} {
  global figures
  lappend figures [list $name $value]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return [lindex $boxes 0]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set tolerance [dbu 0.1]
set insts [$block getInsts]
set macros {}
set cells {}
set taps {}
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_cell} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# PLACEMENT
set unplaced 0
foreach inst $insts {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  miss "$unplaced instances are not placed"
}

# UTILIZATION AND OUTLINE
set used 0.0
foreach inst $insts {
  set master [$inst getMaster]
  set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
figure die_um [format "%.3f x %.3f" [micron [$die dx]] [micron [$die dy]]]
figure core_um [format "%.3f x %.3f" [micron [$core dx]] [micron [$core dy]]]
figure placed_utilization_pct [format %.2f $utilization]

# The outline is held to the utilization it was sized for, with every flop a
# scan flop and before placement adds its buffers, as the swap step found it.
if {$level eq "srs_partition"} {
  set sized_file $report_dir/floorplan_utilization.txt
  if {![file exists $sized_file]} {
    miss "no floorplan utilization in $sized_file"
  } else {
    set sized [string trim [read [open $sized_file]]]
    figure floorplan_utilization_pct $sized
    if {abs($sized - 52.0) > 1.0} {
      miss [format "floorplan utilization %.2f%% is outside 52 +- 1 points" $sized]
    }
  }
  if {abs($aspect - 2.0) > 0.05} {
    miss [format "outline is %.3f:1, not 2:1 wider than tall" $aspect]
  }
}

# ROUTING LAYERS
if {$level eq "srs_partition"} {
  set signal_top M6
  set supply_layers {M6}
} else {
  set signal_top M7
  set supply_layers {M8 M9}
}
set top_number [[$tech findLayer $signal_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_number} {
  miss "signals may route up to layer [$block getMaxRoutingLayer], not $signal_top"
}
foreach bterm [$block getBTerms] {
  lassign [pin_box $bterm] x0 y0 x1 y1 layer
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  if {$supply} {
    if {$level eq "srs_partition" && $layer ne "M6"} {
      miss "supply pin [$bterm getName] is on $layer, not M6"
    }
  } elseif {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $top_number} {
    miss "signal pin [$bterm getName] is on '$layer', above $signal_top"
  }
}
foreach layer $supply_layers {
  set shapes 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          incr shapes
        }
      }
    }
  }
  if {$shapes == 0} {
    miss "the power grid has nothing on $layer"
  }
}
if {$level eq "hillock_srs"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
      miss "signal net [$net getName] has special wires"
    }
  }
}

# TAPS
# Every cell has a tap within the kit's 30 um along both of its wells: the
# one it shares with the row above and the one below. A tap covers both
# wells of its own row.
set tap_reach [dbu 30.0]
set row_step [dbu $row_height]
set tap_rows [dict create]
foreach tap $taps {
  lassign [box_of $tap] x0 y0 x1 y1
  dict lappend tap_rows $y0 [expr {($x0 + $x1) / 2}]
}
foreach y [dict keys $tap_rows] {
  dict set tap_rows $y [lsort -integer [dict get $tap_rows $y]]
}

proc tap_distance {rows y x} {
  if {![dict exists $rows $y]} {
    return inf
  }
  set xs [dict get $rows $y]
  set index [lsearch -bisect -integer $xs $x]
  set best inf
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $xs]} {
      set best [expr {min($best, abs([lindex $xs $candidate] - $x))}]
    }
  }
  return $best
}

set far_cells 0
set worst_tap 0
foreach cell $cells {
  lassign [box_of $cell] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set own [tap_distance $tap_rows $y0 $x]
  set above [expr {min($own, [tap_distance $tap_rows [expr {$y0 + $row_step}] $x])}]
  set below [expr {min($own, [tap_distance $tap_rows [expr {$y0 - $row_step}] $x])}]
  set distance [expr {max($above, $below)}]
  if {$distance > $worst_tap} {
    set worst_tap $distance
  }
  if {$distance > $tap_reach} {
    incr far_cells
  }
}
figure farthest_tap_um [expr {$worst_tap eq "inf" ? "none" : [format %.2f [micron $worst_tap]]}]
if {$far_cells} {
  miss "$far_cells cells have no tap within 30 um along a well"
}

# HALOS
# No cell, tap or other macro within the halo around a macro.
set halo [dbu $macro_halo]
set in_halo 0
foreach macro $macros {
  lassign [box_of $macro] mx0 my0 mx1 my1
  set hx0 [expr {$mx0 - $halo + 1}]
  set hy0 [expr {$my0 - $halo + 1}]
  set hx1 [expr {$mx1 + $halo - 1}]
  set hy1 [expr {$my1 + $halo - 1}]
  foreach inst [concat $cells $taps] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      incr in_halo
    }
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    lassign [box_of $other] x0 y0 x1 y1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      miss "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
if {$in_halo} {
  miss "$in_halo cells lie within the $macro_halo um halo of a macro"
}

# MACROS AND PINS
proc on_edge {bterm edge} {
  global die_box
  lassign [pin_box $bterm] x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  switch $edge {
    south { return [expr {$y0 == $dy0}] }
    north { return [expr {$y1 == $dy1}] }
    west { return [expr {$x0 == $dx0}] }
    east { return [expr {$x1 == $dx1}] }
  }
}

if {$level eq "srs_partition"} {

  # Calendar RAMs: one orientation, flush with the north edge of the core,
  # u_port0 to u_port3 from west to east, each above its own port's cells
  # with a channel on its left.
  set rams [insts_of_master fakeram_256x64]
  if {[llength $rams] != 4} {
    miss "found [llength $rams] calendar RAMs, not 4"
  }
  set ram_x {}
  foreach ram $rams {
    lassign [box_of $ram] x0 y0 x1 y1
    if {[$ram getOrient] ne "R0"} {
      miss "RAM [$ram getName] is [$ram getOrient], not R0"
    }
    if {abs($y1 - [lindex $core_box 3]) > $tolerance} {
      miss "RAM [$ram getName] is not on the north edge of the core"
    }
    regexp {u_port([0-3])} [$ram getName] -> port
    lappend ram_x [list $port $x0 $x1]
  }
  set ram_x [lsort -integer -index 1 $ram_x]
  set previous_x [lindex $core_box 0]
  set ports_seen {}
  foreach entry $ram_x {
    lassign $entry port x0 x1
    lappend ports_seen $port
    set channel [micron [expr {$x0 - $previous_x}]]
    if {$channel < 14.0 + 2 * $macro_halo} {
      miss [format "channel left of the RAM of u_port%d is %.2f um" $port $channel]
    }
    set previous_x $x1
  }
  if {$ports_seen ne {0 1 2 3}} {
    miss "RAMs from west to east belong to ports $ports_seen"
  }
  # A port's registers must centre in the column that its RAM closes on the
  # east: from the previous RAM's east edge to its own.
  set column_start [lindex $core_box 0]
  foreach entry $ram_x {
    lassign $entry port x0 x1
    set sum 0.0
    set count 0
    foreach cell $cells {
      if {[string match "u_port$port.*" [$cell getName]]} {
        lassign [box_of $cell] cx0 cy0 cx1 cy1
        set sum [expr {$sum + ($cx0 + $cx1) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      miss "no cells of u_port$port found"
      continue
    }
    set centre [expr {$sum / $count}]
    figure u_port${port}_centre_um [format %.1f [micron $centre]]
    if {$centre < $column_start || $centre > $x1} {
      miss [format "the cells of u_port%d centre at %.1f um, outside the column of its RAM (%.1f to %.1f um)" \
        $port [micron $centre] [micron $column_start] [micron $x1]]
    }
    set column_start $x1
  }

  # Every pin on the south edge, the clock in its middle.
  set middle [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![on_edge $bterm south]} {
      miss "pin [$bterm getName] is not on the south edge"
    }
  }
  lassign [pin_box [$block findBTerm clk]] x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2 - $middle) > [dbu 2.0]} {
    miss "the clock pin is not in the middle of the south edge"
  }

} else {

  # Partitions at the corners, u_part0 and u_part1 R0 above the spine,
  # u_part2 and u_part3 MX below it, at most 10 um apart in each row.
  set partition_box [dict create]
  foreach partition [insts_of_master srs_partition] {
    regexp {u_part([0-3])} [$partition getName] -> index
    dict set partition_box $index [box_of $partition]
    set want [expr {$index < 2 ? "R0" : "MX"}]
    if {[$partition getOrient] ne $want} {
      miss "partition [$partition getName] is [$partition getOrient], not $want"
    }
  }
  if {[dict size $partition_box] != 4} {
    miss "found [dict size $partition_box] partitions, not 4"
  } else {
    lassign $core_box cx0 cy0 cx1 cy1
    lassign [dict get $partition_box 0] x0 y0 x1 y1
    if {abs($x0 - $cx0) > $tolerance || abs($y1 - $cy1) > $tolerance} { miss "u_part0 is not in the north-west corner" }
    lassign [dict get $partition_box 1] x0 y0 x1 y1
    if {abs($x1 - $cx1) > $tolerance || abs($y1 - $cy1) > $tolerance} { miss "u_part1 is not in the north-east corner" }
    lassign [dict get $partition_box 2] x0 y0 x1 y1
    if {abs($x0 - $cx0) > $tolerance || abs($y0 - $cy0) > $tolerance} { miss "u_part2 is not in the south-west corner" }
    lassign [dict get $partition_box 3] x0 y0 x1 y1
    if {abs($x1 - $cx1) > $tolerance || abs($y0 - $cy0) > $tolerance} { miss "u_part3 is not in the south-east corner" }
    foreach {west east} {0 1 2 3} {
      set channel [micron [expr {[lindex [dict get $partition_box $east] 0] - [lindex [dict get $partition_box $west] 2]}]]
      figure channel_${west}_${east}_um [format %.3f $channel]
      if {$channel > 10.0 || $channel < 0} {
        miss [format "channel between u_part%d and u_part%d is %.3f um" $west $east $channel]
      }
    }
    set spine_bottom [lindex [dict get $partition_box 2] 3]
    set spine_top [lindex [dict get $partition_box 0] 1]
    set channel_x0 [lindex [dict get $partition_box 2] 2]
    set channel_x1 [lindex [dict get $partition_box 3] 0]
    figure spine_um [format "%.3f" [micron [expr {$spine_top - $spine_bottom}]]]

    # Table banks: eight, R0, inside the spine, spread with tapped rows
    # between them.
    set banks [insts_of_master fakeregfile_128x64]
    if {[llength $banks] != 8} {
      miss "found [llength $banks] table banks, not 8"
    }
    set bank_x {}
    foreach bank $banks {
      lassign [box_of $bank] x0 y0 x1 y1
      if {[$bank getOrient] ne "R0"} {
        miss "bank [$bank getName] is [$bank getOrient], not R0"
      }
      if {$y0 < $spine_bottom || $y1 > $spine_top} {
        miss "bank [$bank getName] is outside the spine"
      }
      lappend bank_x [list $x0 $x1]
    }
    set bank_x [lsort -integer -index 0 $bank_x]
    for {set i 1} {$i < [llength $bank_x]} {incr i} {
      set gap [micron [expr {[lindex $bank_x $i 0] - [lindex $bank_x [expr {$i - 1}] 1]}]]
      if {$gap < 14.0 + 2 * $macro_halo} {
        miss [format "banks stand %.2f um apart, too close for tapped rows" $gap]
      }
    }

    # Where the units' registers centre along the spine, for the report.
    foreach unit {u_ingress u_quant0 u_quant1 u_table u_dispatch u_egress u_csr u_bridge} {
      set sum 0.0
      set count 0
      foreach cell $cells {
        if {[string match "$unit.*" [$cell getName]]} {
          lassign [box_of $cell] cx0 cy0 cx1 cy1
          set sum [expr {$sum + ($cx0 + $cx1) / 2.0}]
          incr count
        }
      }
      if {$count} {
        figure ${unit}_centre_um [format %.1f [micron [expr {$sum / $count}]]]
      }
    }
    figure banks_um [format "%.1f to %.1f" [micron [lindex $bank_x 0 0]] [micron [lindex $bank_x end 1]]]

    # Ingress pins west and dequeue pins east within the spine, the rest
    # south, with the clocks under the channel.
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [pin_box $bterm] x0 y0 x1 y1
      if {[string match ing_* $name]} {
        if {![on_edge $bterm west] || $y0 < $spine_bottom || $y1 > $spine_top} {
          miss "pin $name is not on the west edge within the spine"
        }
      } elseif {[string match deq_* $name]} {
        if {![on_edge $bterm east] || $y0 < $spine_bottom || $y1 > $spine_top} {
          miss "pin $name is not on the east edge within the spine"
        }
      } elseif {![on_edge $bterm south]} {
        miss "pin $name is not on the south edge"
      } elseif {$name in {clk hclk scan_clk0 scan_clk1 scan_clk2 scan_clk3}} {
        if {$x0 < $channel_x0 || $x1 > $channel_x1} {
          miss "clock pin $name is not under the channel"
        }
      }
    }
  }
}

# SCAN
# Eight chains, each from scan_in[i] to scan_out[i] and starting in its own
# shift group, within ten flops of each other across the level, with a
# lockup latch at every change of functional tree or shift group and
# nowhere else, and never ending on a synchronizer's first stage.
foreach inst $insts {
  if {[scan_twin [[$inst getMaster] getName]] ne {}} {
    miss "flop [$inst getName] was not swapped to its scan twin"
  }
}
set chain_file $report_dir/check_chains.tsv
if {[catch {source [file dirname [info script]]/chains.tcl} message]} {
  miss "scan chains: $message"
} else {
  if {![info exists groups]} {
    set groups [trace_register_groups]
  }

  # The shift group of each lockup latch
  set latch_groups [dict create]
  if {$level eq "hillock_srs"} {
    set_case_analysis 1 [get_ports test_mode]
    for {set k 0} {$k < 4} {incr k} {
      foreach latch [all_registers -level_sensitive -cells -clock trace_shift$k] {
        dict set latch_groups [get_full_name $latch] $k
      }
    }
  } else {
    foreach latch [all_registers -level_sensitive -cells] {
      dict set latch_groups [get_full_name $latch] 0
    }
  }

  set lengths {}
  set stitched 0
  set end_groups [dict create]
  dict for {chain trace} $chains {
    set flops [dict get $trace flops]
    lappend lengths [llength $flops]
    incr stitched [llength $flops]
    if {[dict get $trace out] ne "scan_out\[$chain\]"} {
      miss "chain $chain ends on [dict get $trace out]"
    }
    set want_group [expr {$level eq "srs_partition" ? 0 : $chain / 2}]
    set changes {}
    set previous {}
    set index 0
    foreach flop $flops {
      if {![dict exists $groups $flop]} {
        miss "chain $chain holds $flop, which no shift clock reaches"
        break
      }
      set key [dict get $groups $flop]
      if {$index == 0 && [lindex $key 0] != $want_group} {
        miss "chain $chain starts on $flop of shift group [lindex $key 0]"
      }
      if {$previous ne {} && $key ne $previous} {
        lappend changes $index
      }
      set previous $key
      incr index
    }
    if {$previous eq {}} {
      miss "chain $chain holds no flop"
      continue
    }
    dict set end_groups $chain [lindex $previous 0]
    if {$changes ne [dict get $trace latch_after]} {
      miss "chain $chain changes tree or shift group after flops [list $changes] and has lockup latches after flops [list [dict get $trace latch_after]]"
    }

    # A latch shifts on the launching flop's group.
    foreach latch [dict get $trace latches] after [dict get $trace latch_after] {
      set launch [lindex $flops [expr {$after - 1}]]
      if {![dict exists $latch_groups $latch]} {
        miss "lockup latch $latch of chain $chain is reached by no shift clock"
      } elseif {[dict exists $groups $launch] && [dict get $latch_groups $latch] != [lindex [dict get $groups $launch] 0]} {
        miss "lockup latch $latch shifts on group [dict get $latch_groups $latch], not on the group of $launch"
      }
    }

    set last [$block findInst [lindex $flops end]]
    set source [[$last findITerm D] getNet]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        while {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          set input_net [[$driver findITerm A] getNet]
          set next {}
          foreach input_iterm [$input_net getITerms] {
            if {[$input_iterm isOutputSignal]} {
              set next [$input_iterm getInst]
            }
          }
          if {$next eq {}} {
            break
          }
          set driver $next
        }
        set driver_name [$driver getName]
        if {[dict exists $groups $driver_name] && [lindex [dict get $groups $driver_name] 1] ne [lindex $previous 1]} {
          miss "chain $chain ends on the synchronizer stage [lindex $flops end]"
        }
      }
    }
  }
  set scan_flops 0
  foreach inst $insts {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set latch_count 0
  dict for {chain trace} $chains {
    incr latch_count [llength [dict get $trace latches]]
  }
  figure chains [dict size $chains]
  figure chain_lengths [join $lengths /]
  figure lockup_latches $latch_count
  figure flops_off_chains "[llength $spare_flops] spare, [llength $reset_flops] with a reset from the logic"
  if {[dict size $chains] != 8} {
    miss "[dict size $chains] chains, not 8"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 10} {
    miss "chains hold [join $lengths /] flops, more than ten apart"
  }
  if {$stitched != $scan_flops} {
    miss "$stitched of $scan_flops scan flops are on a chain"
  }

  # SCAN PORT CLOCKS
  # In shift mode each of the top's scan_in ports must be timed on the shift
  # clock of its chain's first flop, and each scan_out on that of its last.
  if {$level eq "hillock_srs"} {
    read_sdc constraints/hillock_srs_shift.sdc
    dict for {chain trace} $chains {
      if {![dict exists $end_groups $chain]} {
        continue
      }
      set want_in scan_clk[lindex [dict get $groups [lindex [dict get $trace flops] 0]] 0]
      set want_out scan_clk[dict get $end_groups $chain]
      set paths [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay max -group_path_count 1]
      set in_clock [expr {[llength $paths] ? [get_name [[lindex $paths 0] source_clk]] : "none"}]
      set paths [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max -group_path_count 1]
      set out_clock [expr {[llength $paths] ? [get_name [[lindex $paths 0] target_clk]] : "none"}]
      set launch_clock [expr {[llength $paths] ? [get_name [[lindex $paths 0] source_clk]] : "none"}]
      figure chain_$chain "[llength [dict get $trace flops]] flops on [chain_clocks [dict get $trace flops]], scan_out timed on $out_clock"
      if {$in_clock ne $want_in} {
        miss "scan_in\[$chain\] is timed on $in_clock, its chain starts on $want_in"
      }
      if {$out_clock ne $want_out || $launch_clock ne $want_out} {
        miss "scan_out\[$chain\] is timed on $out_clock from $launch_clock, its chain ends on $want_out"
      }
    }
  }
}

# SPARES
# Every spare cell is dont_touch. An unused one drives no net and has each
# input on a tie of its own cluster. One that an ECO took drives a net and
# has no open input.
set spare_cells 0
set used_spares 0
set spare_clusters [dict create]
foreach inst $insts {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  incr spare_cells
  dict incr spare_clusters $cluster
  if {![$inst isDoNotTouch]} {
    miss "spare [$inst getName] is not dont_touch"
  }
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  incr used_spares $used
  foreach iterm $inputs {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set tie {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
          set tie [[$other getInst] getName]
        }
      }
    }
    if {$net eq "NULL"} {
      miss "spare [$inst getName] has $pin open"
    } elseif {!$used && ![regexp "^spare_${cluster}_tie_" $tie]} {
      miss "spare [$inst getName] is unused and has $pin on [$net getName], not on a tie of its cluster"
    }
  }
}
figure spare_cells "$spare_cells in [dict size $spare_clusters] clusters, $used_spares used"
if {$spare_cells == 0} {
  miss "no spare cells"
}

# VERDICT
foreach entry $figures {
  puts [format "%-22s %s" {*}$entry]
}
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses on $level"
  exit 1
}
puts "FLOORPLAN CHECK PASSED on $level"
