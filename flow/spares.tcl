source [file dirname [info script]]/setup.tcl
load_step scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER
# Each cell with the level that its inputs are tied to, pin by pin. The kit
# has no 2:1 multiplexer: the AO22 makes one with a cluster inverter on its
# select (A1 = S, A2 = D1, B1 = !S, B2 = D0).
set spare_cells {
  INVx1_ASAP7_75t_R       {A L}
  INVx1_ASAP7_75t_R       {A L}
  INVx1_ASAP7_75t_R       {A L}
  BUFx2_ASAP7_75t_R       {A L}
  BUFx2_ASAP7_75t_R       {A L}
  NAND2xp5_ASAP7_75t_R    {A H B H}
  NAND2xp5_ASAP7_75t_R    {A H B H}
  NOR2xp33_ASAP7_75t_R    {A L B L}
  NOR2xp33_ASAP7_75t_R    {A L B L}
  AOI21xp5_ASAP7_75t_R    {A1 L A2 L B L}
  OAI21xp5_ASAP7_75t_R    {A1 L A2 L B L}
  AOI22xp5_ASAP7_75t_R    {A1 H A2 H B1 H B2 H}
  AO22x1_ASAP7_75t_R      {A1 H A2 H B1 H B2 H}
  DFFASRHQNx1_ASAP7_75t_R {CLK L D L RESETN H SETN H}
  DFFASRHQNx1_ASAP7_75t_R {CLK L D L RESETN H SETN H}
}

# The spare flops' clock pins are tied low as well. A dont_touch flop on a
# clock net stops the tree builder, and as sinks they would load and skew
# the tree in all 32 copies of the block. An ECO that takes one connects
# its clock to the nearest leaf net of the tree.

# GRID
# A partition's clusters cover its whole core, 6 by 3, so no point where
# cells can stand is more than 20 um from one. Over the RAM in the
# north-east corner it is up to 24 um, since no cluster can stand nearer.
# The top's cover its spine between the partitions, 13 by 2, with the end
# columns close to the west and east ports. Twelve columns left 25 um
# beside the eastern banks, where the clusters must step out of a bank.
set core [$block getCoreArea]
set region [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
if {$level eq "srs_partition"} {
  set columns 6
  set row_places {0.1667 0.5 0.8333}
  set end_inset {}
} else {
  set columns 13
  set row_places {0.25 0.75}
  set end_inset 6.0
  set partitions [insts_of_master srs_partition]
  set spine_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {
    expr {[micron [[$inst getBBox] yMax]] < [lindex $region 3] / 2 ? [micron [[$inst getBBox] yMax]] : 0}}]]
  set spine_top [tcl::mathfunc::min {*}[lmap inst $partitions {
    expr {[micron [[$inst getBBox] yMin]] > [lindex $region 3] / 2 ? [micron [[$inst getBBox] yMin]] : inf}}]]
  lset region 1 $spine_bottom
  lset region 3 $spine_top
}
lassign $region region_x0 region_y0 region_x1 region_y1

set points {}
foreach place $row_places {
  set y [expr {$region_y0 + $place * ($region_y1 - $region_y0)}]
  for {set column 0} {$column < $columns} {incr column} {
    if {$end_inset eq {}} {
      set x [expr {$region_x0 + ($column + 0.5) * ($region_x1 - $region_x0) / $columns}]
    } else {
      set x [expr {$region_x0 + $end_inset + $column * ($region_x1 - $region_x0 - 2 * $end_inset) / ($columns - 1)}]
    }
    lappend points [list $x $y]
  }
}

# OFF THE MACROS
# A point within a macro's halo, or too close to the core's edge for a
# cluster, moves to the nearest place outside.
set cluster_reach 2.0
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $cluster_reach}]
    lappend keep_out [list [expr {[micron [$box xMin]] - $margin}] [expr {[micron [$box yMin]] - $margin}] \
      [expr {[micron [$box xMax]] + $margin}] [expr {[micron [$box yMax]] + $margin}]]
  }
}

proc clear_of_macros {x y} {
  global keep_out region_x0 region_y0 region_x1 region_y1 cluster_reach
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, $region_x0 + $cluster_reach), $region_x1 - $cluster_reach)}]
    set y [expr {min(max($y, $region_y0 + $cluster_reach), $region_y1 - $cluster_reach)}]
    set moved 0
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set best {}
      foreach exit [lsort -real -index 0 $exits] {
        lassign $exit distance ex ey
        if {$ex >= $region_x0 && $ex <= $region_x1 && $ey >= $region_y0 && $ey <= $region_y1} {
          set best $exit
          break
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# CREATE AND TIE
set spare_count 0
set cluster 0
set centres {}
set report [open $report_dir/spares.rpt w]
foreach point $points {
  lassign [clear_of_macros {*}$point] x y
  lappend centres [list $x $y]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_${cluster}_tie_high]
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie_high findITerm H] connect $high
  [$tie_low findITerm L] connect $low
  set members [list $tie_high $tie_low]
  set index 0
  foreach {master pins} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$index]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [expr {$tie eq "H" ? $high : $low}]
    }
    lappend members $inst
    incr index
  }

  # Three rows about the point; the detailed placement legalizes them.
  set row_y [snap [expr {$y - $row_height / 2}] $row_height]
  set row_x {0.0 0.0 0.0}
  set count 0
  foreach inst $members {
    set row [expr {$count % 3}]
    set width [micron [[$inst getMaster] getWidth]]
    set cell_x [expr {$x - 1.5 + [lindex $row_x $row]}]
    set cell_y [expr {$row_y + ($row - 1) * $row_height}]
    lset row_x $row [expr {[lindex $row_x $row] + $width}]
    $inst setLocation [dbu [snap $cell_x $site_width]] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr count
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr spare_count [llength $members]
  puts $report [format "cluster %d: %d cells about (%.2f, %.2f) um" $cluster [llength $members] $x $y]
  incr cluster
}

# COVER
# The largest distance from a point of the region, on a 1 um grid, to the
# nearest cluster, over the whole region and where cells can stand.
set largest 0.0
set largest_free 0.0
for {set px $region_x0} {$px <= $region_x1} {set px [expr {$px + 1.0}]} {
  for {set py $region_y0} {$py <= $region_y1} {set py [expr {$py + 1.0}]} {
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($px - $cx, $py - $cy))}]
    }
    set largest [expr {max($largest, $nearest)}]
    set free 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 + $cluster_reach && $px < $x1 - $cluster_reach && $py > $y0 + $cluster_reach && $py < $y1 - $cluster_reach} {
        set free 0
      }
    }
    if {$free} {
      set largest_free [expr {max($largest_free, $nearest)}]
    }
  }
}
puts $report [format "spares: %d cells in %d clusters" $spare_count $cluster]
puts $report [format "largest distance to a cluster: %.1f um, %.1f um outside the macros" $largest $largest_free]
close $report
puts [format "spares: %d cells in %d clusters, largest distance %.1f um" $spare_count $cluster $largest]

global_connect
save_step spares
