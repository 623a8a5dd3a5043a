set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 4

# ROUTER HOOKS
# The router's own commands and options stand with the tool files.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# TECHNOLOGY AND CELLS
set vt_tags {R L SL}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The slow corner, unless a step names another: the timing views are written
# at each corner and the drop is estimated at the typical one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt $vt_tags {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# MACROS
if {$level eq "srs_partition"} {
  set macro_cells {fakeram_256x64}
} else {
  set macro_cells {fakeregfile_128x64}
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}

# The top sees each partition through the abstract and the timing model
# written by the partition's own flow.
if {$level eq "hillock_srs"} {
  set partition_dir $::env(PARTITION_DIR)
  read_lef $partition_dir/srs_partition.lef
  read_liberty $partition_dir/srs_partition_[string tolower $corner].lib
}

# HOLD CELLS
# At the top the repairs of slew and setup took HB cells as well, which the
# cell-share check counts with the hold cells (2.3% of the cell area beside
# 6.3% from hold repair). There they are kept for hold repair alone.
proc reserve_hold_cells {} {
  global level
  if {$level eq "hillock_srs"} {
    set_dont_use [get_lib_cells */HB*]
  }
}

proc repair_hold {margin args} {
  global level
  if {$level eq "hillock_srs"} {
    unset_dont_use [get_lib_cells */HB*]
  }
  repair_timing -hold -hold_margin $margin {*}$args
  reserve_hold_cells
}

# PIN PLAN
# Both levels keep release 1.2's outline and pins, which the chip's
# floorplan holds. Each signal pin goes where that release's LEF has it,
# from the table that scripts/lef_pins.py wrote from the LEF, and every
# signal port must have a row.
proc place_pins_from_plan {plan} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set file [open $plan]
  set rows [split [read $file] "\n"]
  close $file
  set placed {}
  foreach row $rows {
    if {$row eq "" || [string match "#*" $row]} {
      continue
    }
    set fields [split $row "\t"]
    switch -- [lindex $fields 0] {
      outline {
        lassign [lrange $fields 1 2] width height
        if {abs([micron [$die dx]] - $width) > 0.001 || abs([micron [$die dy]] - $height) > 0.001} {
          error [format "pin plan %s: outline %s x %s um, die %.4f x %.4f um" $plan $width $height \
            [micron [$die dx]] [micron [$die dy]]]
        }
      }
      pin {
        lassign [lrange $fields 1 end] name direction use layer x0 y0 x1 y1
        if {$use in {POWER GROUND}} {
          continue
        }
        if {[$block findBTerm $name] eq "NULL"} {
          error "pin plan $plan: no port $name"
        }
        if {$name in $placed} {
          error "pin plan $plan: two shapes for $name"
        }
        # The shape is drawn in the database as given: a pin placed by its
        # centre ends a unit past the die where its width is odd.
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        $bpin setPlacementStatus PLACED
        lappend placed $name
      }
      default {
        error "pin plan $plan: row not understood: $row"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "pin plan $plan: no row for port [$bterm getName]"
    }
  }
  puts "pin plan: [llength $placed] pins from $plan"
}

# KIT VALUES
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set lockup_cell DLLx1_ASAP7_75t_R
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}

# CHECKPOINTS
proc load_step {name} {
  global build_dir
  read_db $build_dir/$name.odb
  reserve_hold_cells
}

proc save_step {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc read_flow_constraints {} {
  global platform_dir
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
}

# UNITS AND LOOKUPS
proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# SCAN
proc scan_twin {master_name} {
  global scan_twins
  foreach {plain scan} $scan_twins {
    if {[string first $plain $master_name] == 0} {
      set twin [string map [list $plain $scan] $master_name]
      if {[[ord::get_db] findMaster $twin] ne "NULL"} {
        return $twin
      }
    }
  }
  return {}
}

# Cell area with every flop that has a scan twin counted as the twin, and
# macro area apart, for sizing outlines.
proc scan_counted_area {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
      set master [$db findMaster $twin]
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# SHIFT GROUPS
# The shift group and functional tree of every flop, found by tracing clocks
# rather than names: at the top, group k is what scan_clk<k> reaches with
# test_mode at 1, and the fabric tree is what hclk reaches with test_mode
# at 0. A partition has one group on clk. The clocks made here are for
# this trace only, so no step that reads the flow's constraints calls it.
proc trace_register_groups {} {
  global level
  set groups [dict create]
  if {$level eq "srs_partition"} {
    create_clock -name trace_clk -period 1000 [get_ports clk]
    foreach reg [all_registers -edge_triggered -cells] {
      dict set groups [get_full_name $reg] {0 core}
    }
    return $groups
  }
  set_case_analysis 1 [get_ports test_mode]
  for {set k 0} {$k < 4} {incr k} {
    create_clock -name trace_shift$k -period 5000 [get_ports scan_clk$k]
  }
  for {set k 0} {$k < 4} {incr k} {
    foreach reg [all_registers -edge_triggered -cells -clock trace_shift$k] {
      dict set groups [get_full_name $reg] [list $k core]
    }
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  create_clock -name trace_fabric -period 2222 [get_ports hclk]
  foreach reg [all_registers -edge_triggered -cells -clock trace_fabric] {
    set name [get_full_name $reg]
    if {[dict exists $groups $name]} {
      dict set groups $name [list [lindex [dict get $groups $name] 0] fabric]
    }
  }
  return $groups
}

proc scan_enable_port {group} {
  global level
  if {$level eq "srs_partition"} {
    return scan_en
  }
  return "scan_en\[$group\]"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# BUMPS
# Bumps stand on a 50 um pitch, centred on the die, and the first row and
# column keep clear of the edge.
set bump_pitch 50.0
proc bump_origin {} {
  global bump_pitch
  set die [[ord::get_db_block] getDieArea]
  set origin {}
  foreach low [list [$die xMin] [$die yMin]] span [list [$die dx] [$die dy]] {
    set first [expr {[micron $low] + fmod([micron $span], $bump_pitch) / 2.0}]
    if {$first < 5.0} {
      set first [expr {$first + $bump_pitch / 2.0}]
    }
    lappend origin $first
  }
  return $origin
}
