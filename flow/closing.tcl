# FAST CORNER
# Setup and hold are repaired together after the tree, so the slow corner
# that the session has read is joined by the fast one, each a scene of its
# own. The fast files are those that sign-off reads, which leaves out the
# kit's second copy of the RVT simple cells.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $vt_tags {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_FF_nldm_${date}.lib*]
  }
}
# At the top, each partition's fast view joins them.
if {$level eq "hillock_srs"} {
  read_liberty $partition_dir/srs_partition_ff.lib
}
set fast_libraries [lmap library [get_libs *] {
  expr {[get_name $library] in $slow_libraries ? [continue] : [get_name $library]}
}]
lappend fast_libraries {*}$macro_cells

proc define_flow_scenes {} {
  global slow_libraries fast_libraries
  define_scene ss -liberty $slow_libraries
  define_scene ff -liberty $fast_libraries
}

proc report_scene_slack {report} {
  foreach scene {ss ff} {
    foreach delay {max min} {
      tee -file $report -append [list report_checks -path_delay $delay -scenes $scene -format end \
        -group_path_count 3 -digits 1]
    }
  }
}

# CELL SHARES
# Hold cells (named hold* by the repair) against the standard-cell area, and
# SLVT cells against all standard cells, taps aside.
proc report_cell_shares {report} {
  global tap_cell
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set lines [list \
    [format "standard cells: %d, %.1f um2" $cells $cell_area] \
    [format "hold cells: %.1f um2, %.2f%% of cell area" $hold_area [expr {100.0 * $hold_area / $cell_area}]] \
    [format "SLVT cells: %d, %.2f%% of cells" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]]
  set file [open $report a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again after it.
# In the partition scan_en is left free, so that the shift mode's paths
# through it are timed and repaired too: the functional constraints hold it
# low. The top's functional constraints leave the enables free already, and
# its shift mode gets a hold repair of its own.
#
# The port budgets count from a reference register that the constraints
# pick as they are read, by the clock arrivals that the session has then.
# Both corners and the wires are loaded first, so that the pick rests on
# what the sign-off times. Read before them, the repair after the top's
# tree saw hold misses of up to 68 ps at the east inputs, and its hold cells
# took the inputs' functional paths past setup at the sign-off.
proc read_closing_constraints {} {
  global level platform_dir
  set ::clock_tree_built 1
  define_flow_scenes
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  read_flow_constraints
  if {$level eq "srs_partition"} {
    unset_case_analysis [get_ports scan_en]
  }
}
