source [file dirname [info script]]/setup.tcl
load_step global_place

set block [ord::get_db_block]
set vss [$block findNet VSS]
set groups [trace_register_groups]

# CHAINS OF EACH SHIFT GROUP
# A partition has eight chains in one group. The top has two in each of its
# four groups, chains 2k and 2k+1 in group k.
if {$level eq "srs_partition"} {
  set chain_groups {0 0 0 0 0 0 0 0}
  set tail_sources {}
} else {
  set chain_groups {0 0 1 1 2 2 3 3}
  # Group 1 holds more than its chains' share, so the chains of the other
  # groups end on a tail from a donor group (taker, donor). Group 3 takes
  # from group 2, since scan_clk1 rises as scan_clk3 falls (see LOCKUP
  # LATCH).
  set tail_sources {0 1 2 1 3 2}
}

# Rising edges of the shift clocks in ns
set shift_period 5.0
set shift_rise {0.0 1.25 2.5 3.75}

# FLOPS TO STITCH
# A flop whose SI still sits on VSS waits for its chain.
set members [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne $vss} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $groups $name]} {
    error "scan flop $name is reached by no shift clock"
  }
  lassign [dict get $groups $name] group domain
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [[[$inst findITerm CLK] getNet] getName]
  dict lappend members $group [list $name $x $y $domain $group $root]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of
# the other functional tree is the first stage of a synchronizer, and no
# chain may end on it.
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc is_first_stage {name} {
  global block groups
  set d [[$block findInst $name] findITerm D]
  set source [driving_flop [$d getNet]]
  if {$source eq {} || ![dict exists $groups $source]} {
    return 0
  }
  return [expr {[lindex [dict get $groups $source] 1] ne [lindex [dict get $groups $name] 1]}]
}

# ORDER BY LOCATION
# Before the tree, the CLK net of a flop is its clock root: the output of its
# clock gate or the free clock. Hold repair after the tree pads nearly every
# scan hop between two roots, so the flops of a root follow each other on a
# chain. A root is taken as a snake over an even number of bands along the
# long side of its flops' box, starting in the corner nearest the end of the
# chain so far, and the roots follow in nearest-neighbour order from the
# chain's scan input.
# The flops of one gated root are spread thinly over a datapath's height. A
# band as wide as sqrt(3 * area / flops) gives the shortest snake over
# scattered flops, so the bands are never narrower than that.
set band_width 4.0

proc pin_location {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc snake_order {flops start} {
  global band_width
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  if {$x_max - $x_min >= $y_max - $y_min} {
    set along 1
    set across 2
    set low $x_min
    set high $x_max
    set across_min $y_min
    set across_span [expr {$y_max - $y_min}]
  } else {
    set along 2
    set across 1
    set low $y_min
    set high $y_max
    set across_min $x_min
    set across_span [expr {$x_max - $x_min}]
  }
  set start_along [lindex $start [expr {$along - 1}]]
  set start_across [lindex $start [expr {$across - 1}]]
  set start_low [expr {abs($start_along - $low) <= abs($start_along - $high)}]
  set across_low [expr {$start_across - $across_min <= $across_min + $across_span - $start_across}]
  set width [expr {max($band_width, sqrt(3.0 * ($high - $low) * $across_span / [llength $flops]))}]
  set bands [expr {2 * max(1, round($across_span / (2.0 * $width)))}]
  set band_size [expr {max($across_span / $bands, 1e-3)}]
  set in_band [dict create]
  foreach flop $flops {
    set index [expr {min($bands - 1, int(([lindex $flop $across] - $across_min) / $band_size))}]
    if {!$across_low} {
      set index [expr {$bands - 1 - $index}]
    }
    dict lappend in_band $index $flop
  }
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $in_band $band]} {
      continue
    }
    set rising [expr {($band % 2 == 0) == $start_low}]
    lappend ordered {*}[lsort -real -index $along [expr {$rising ? "-increasing" : "-decreasing"}] [dict get $in_band $band]]
  }
  return $ordered
}

proc distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

# Flops by clock root, in their given order
proc root_sets {flops} {
  set roots [dict create]
  foreach flop $flops {
    dict lappend roots [lindex $flop 5] $flop
  }
  return $roots
}

# The root whose nearest flop is nearest to (x, y)
proc nearest_root {roots x y} {
  set best {}
  set best_distance inf
  dict for {root flops} $roots {
    foreach flop $flops {
      set d [distance $flop $x $y]
      if {$d < $best_distance} {
        set best $root
        set best_distance $d
      }
    }
  }
  return $best
}

proc root_order {flops x y} {
  set roots [root_sets $flops]
  set ordered {}
  while {[dict size $roots]} {
    set root [nearest_root $roots $x $y]
    set snake [snake_order [dict get $roots $root] [list $x $y]]
    dict unset roots $root
    lappend ordered {*}$snake
    lassign [lrange [lindex $snake end] 1 2] x y
  }
  return $ordered
}

# CHAIN LENGTHS
# Every chain of the level gets an equal share of all its flops, within one.
# A group takes what its own chains lack from its donor, so takers are
# stitched before their donors.
set chain_count [llength $chain_groups]
set total 0
dict for {group flops} $members {
  incr total [llength $flops]
}
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}
set ranked {}
foreach group [lsort -integer [dict keys $members]] {
  set depth 0
  set donor $group
  while {[dict exists $tail_sources $donor]} {
    set donor [dict get $tail_sources $donor]
    incr depth
  }
  lappend ranked [list $group $depth]
}
set stitch_order [lmap entry [lsort -integer -decreasing -index 1 $ranked] {lindex $entry 0}]

# STITCH
set report [open $report_dir/scan_chains.rpt w]
set lockups 0
set cut_roots [dict create]
foreach group $stitch_order {
  set flops [dict get $members $group]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $chain_groups $chain] == $group} {
      lappend chains $chain
    }
  }
  if {$chains eq {}} {
    error "shift group $group has no chain"
  }

  # Split what the group keeps into chains of their share less an equal part
  # of what the group lacks, one functional tree after the other and each
  # west to east by the centre of each root, so that only a root on which a
  # share ends is on two chains. A split by place alone once left a chain
  # with fifteen fabric flops, all synchronizer first stages, from which no
  # latch may lead into the core tree.
  set ranked {}
  dict for {root subset} [root_sets $flops] {
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $subset {lindex $flop 1}]] / [llength $subset]}]
    lappend ranked [list [lindex $subset 0 3] $centre [lsort -real -index 1 $subset]]
  }
  set flops {}
  foreach entry [lsort -index 0 [lsort -real -index 1 $ranked]] {
    lappend flops {*}[lindex $entry 2]
  }
  set total [llength $flops]
  set parts [llength $chains]
  set lacking [expr {-$total}]
  foreach chain $chains {
    incr lacking [lindex $targets $chain]
  }
  if {$lacking < 0 || ($lacking > 0 && ![dict exists $tail_sources $group])} {
    error "shift group $group has $total flops for chains $chains, whose share is [expr {$total + $lacking}]"
  }
  set first 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set short [expr {($index + 1) * $lacking / $parts - $index * $lacking / $parts}]
    set last [expr {$first + [lindex $targets $chain] - $short - 1}]
    set part [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # One functional tree after the other, so a chain crosses trees at most
    # once: core first, unless the chain would then end on a synchronizer's
    # first stage.
    lassign [pin_location "scan_in\[$chain\]"] pin_x pin_y
    foreach trees {{core fabric} {fabric core}} {
      set order {}
      lassign [list $pin_x $pin_y] x y
      foreach domain $trees {
        set subset [lsearch -all -inline -exact -index 3 $part $domain]
        lappend order {*}[root_order $subset $x $y]
        if {[llength $order]} {
          lassign [lrange [lindex $order end] 1 2] x y
        }
      }
      if {![is_first_stage [lindex $order end 0]]} {
        break
      }
    }

    # TAIL
    # Whole roots of the donor, nearest first from the chain's last own flop,
    # and the flops of the last root nearest to the end so far. A root that
    # an earlier tail cut is passed over unless it fits whole, so that it is
    # cut only once.
    if {$short > 0} {
      set donor [dict get $tail_sources $group]
      if {[llength [dict get $members $donor]] < $short} {
        error "shift group $donor has [llength [dict get $members $donor]] flops left for a tail of $short on chain $chain"
      }
      lassign [lrange [lindex $order end] 1 2] x y
      set roots [root_sets [dict get $members $donor]]
      set candidates $roots
      set tail {}
      set need $short
      while {$need > 0} {
        if {![dict size $candidates]} {
          set candidates $roots
          set cut_roots {}
        }
        set root [nearest_root $candidates $x $y]
        set subset [dict get $roots $root]
        if {[llength $subset] > $need && [dict exists $cut_roots $root]} {
          dict unset candidates $root
          continue
        }
        if {[llength $subset] > $need} {
          set pool [lsort -real -index 0 [lmap flop $subset {list [distance $flop $x $y] $flop}]]
          set taken [lmap entry [lrange $pool 0 [expr {$need - 1}]] {lindex $entry 1}]
          dict set roots $root [lmap entry [lrange $pool $need end] {lindex $entry 1}]
          dict set cut_roots $root 1
        } else {
          set taken $subset
          dict unset roots $root
        }
        dict unset candidates $root
        set taken [snake_order $taken [list $x $y]]
        lappend tail {*}$taken
        incr need -[llength $taken]
        lassign [lrange [lindex $taken end] 1 2] x y
      }
      dict set members $donor [concat {*}[dict values $roots]]
      lappend order {*}[lsearch -all -inline -exact -index 3 $tail core] \
        {*}[lsearch -all -inline -exact -index 3 $tail fabric]
    }

    # A first stage still at the end moves back within its group and tree.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_stage [lindex $order $end 0]]
           && [lrange [lindex $order $end] 3 4] eq [lrange [lindex $order [expr {$end - 1}]] 3 4]} {
      set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
      incr end -1
    }
    if {[is_first_stage [lindex $order end 0]]} {
      error "chain $chain can only end on a synchronizer's first stage"
    }

    # No lockup latch follows a first stage either: the nearest other flop of
    # its group and tree takes its place before the latch.
    for {set i 0} {$i < [llength $order] - 1} {incr i} {
      set segment [lrange [lindex $order $i] 3 4]
      if {$segment eq [lrange [lindex $order [expr {$i + 1}]] 3 4] || ![is_first_stage [lindex $order $i 0]]} {
        continue
      }
      set k [expr {$i - 1}]
      while {$k >= 0 && [lrange [lindex $order $k] 3 4] eq $segment && [is_first_stage [lindex $order $k 0]]} {
        incr k -1
      }
      if {$k < 0 || [lrange [lindex $order $k] 3 4] ne $segment} {
        error "chain $chain can only leave a tree on a synchronizer's first stage"
      }
      set moved [lindex $order $k]
      set order [lreplace $order $k $k [lindex $order $i]]
      set order [lreplace $order $i $i $moved]
    }

    set net [port_net "scan_in\[$chain\]"]
    set previous {}
    set chain_lockups 0
    foreach flop $order {
      lassign $flop name x y domain flop_group
      set inst [$block findInst $name]
      if {$previous ne {} && [lrange $previous 3 4] ne [list $domain $flop_group]} {

        # LOCKUP LATCH
        # The latch is open while the launching flop's clock is low, so it
        # holds each bit from half a period after its launch to half a
        # period after the next. The next flop samples it at its first edge
        # in that window, which moves one bit a shift whether that group
        # rises later (0 into 1) or earlier (2 into 1, 3 into 2). A group
        # rising exactly half a period later would sample as the latch
        # opens, so that step is refused.
        set launch_group [lindex $previous 4]
        set gap [expr {fmod([lindex $shift_rise $flop_group] - [lindex $shift_rise $launch_group] + $shift_period, $shift_period)}]
        if {abs($gap - $shift_period / 2) < 1e-6} {
          error "chain $chain steps from shift group $launch_group into $flop_group, half a period later"
        }
        set launch [$block findInst [lindex $previous 0]]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_${chain}_$chain_lockups]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block [$latch getName]_q]
        [$latch findITerm Q] connect $net
        $latch setLocation [dbu [expr {([lindex $previous 1] + $x) / 2}]] [dbu [expr {([lindex $previous 2] + $y) / 2}]]
        $latch setPlacementStatus PLACED
        incr lockups
        incr chain_lockups
        puts $report "chain $chain: lockup latch [$latch getName] from [lindex $previous 0] (group $launch_group, [lindex $previous 3]) to $name (group $flop_group, $domain)"
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan_qn]
        [$inst findITerm QN] connect $net
      }
      set previous $flop
    }

    # SCAN OUTPUT
    # The port buffer that held scan_out low now takes the chain's end.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set buffer {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne {} && [llength [$out_net getITerms]] == 1} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
    } else {
      $out_port disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $net
      set out_net [odb::dbNet_create $block scan_out_$chain]
      [$buffer findITerm Y] connect $out_net
      $out_port connect $out_net
      lassign [pin_location "scan_out\[$chain\]"] x y
      $buffer setLocation [dbu $x] [dbu [expr {max($y, [micron [[$block getCoreArea] yMin]])}]]
      $buffer setPlacementStatus PLACED
    }

    set tail_note [expr {$short ? " ($short from group [dict get $tail_sources $group])" : ""}]
    puts $report [format "chain %d: group %d, %d flops%s, first %s, last %s" \
      $chain $group [llength $order] $tail_note [lindex $order 0 0] [lindex $order end 0]]
  }
}
puts $report "lockup latches: $lockups"
close $report

# TIES LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
global_connect

save_step scan_stitch
