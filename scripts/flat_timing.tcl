set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set modes {func shift bist}
set corners {SS FF}
file mkdir $out_dir

# SETTINGS
# An empty TOP_SPEF times the top with ideal clocks and no wires, for a top
# that is placed but not routed.
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set partition_netlist [setting PARTITION_NETLIST]
set partition_spef [setting PARTITION_SPEF]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set extra_sdc [setting EXTRA_SDC]
set timer_settings [setting TIMER_SETTINGS]
set session_limit [setting SESSION_LIMIT 1800]
# The release's slack floors in ps (setup, hold, and shift hold across the
# partition pins at the top). The check passes on the sign-off's bar, slack
# of at least 0, and reports each floor beside its figure as met or MISSED.
set floors [dict create setup [setting FLOOR_SETUP] hold [setting FLOOR_HOLD] \
  shift_hold_crossing [setting FLOOR_SHIFT_HOLD]]
set stage [expr {$level eq "srs_partition" || $top_spef ne "" ? "routed" : "placed top, ideal at the top"}]

proc missing {paths} {
  set found {}
  foreach path $paths {
    if {$path eq "" || ![file isfile $path]} {
      lappend found [expr {$path eq "" ? "(unset)" : $path}]
    }
  }
  return $found
}

# A SPEF path may hold the word CORNER, for a set of files with one
# extraction a corner.
proc at_corner {path corner} {
  return [string map [list CORNER $corner] $path]
}

# Slack in ps; 1e30 stands for no path.
proc shown {slack} {
  return [expr {$slack >= 1e29 ? "none" : [format %.1f $slack]}]
}

# ", floor +25 ps met" or ", floor +25 ps MISSED" after a figure; nothing
# where the floor is not set
proc against_floor {check slack} {
  global floors
  set floor [dict get $floors $check]
  if {$floor eq ""} {
    return ""
  }
  return [format ", floor %+g ps %s" $floor [expr {$slack >= $floor ? "met" : "MISSED"}]]
}

proc verdict {line} {
  global out_dir
  puts $line
  set file [open $out_dir/result.txt w]
  puts $file $line
  close $file
  exit [expr {[string match "* PASS: *" $line] ? 0 : 1}]
}

# DRIVER
# Without MODE the script runs itself once for each mode and corner, one
# corner a session as sign-off does, and judges the sessions' results.
if {![info exists ::env(MODE)]} {
  set start [clock seconds]
  set inputs [list $partition_netlist]
  if {$timer_settings ne ""} {
    lappend inputs $timer_settings
  }
  foreach corner $corners {
    lappend inputs [at_corner $partition_spef $corner]
  }
  if {$level eq "hillock_srs"} {
    lappend inputs $top_netlist
    if {$top_spef ne ""} {
      foreach corner $corners {
        lappend inputs [at_corner $top_spef $corner]
      }
    }
  }
  if {$extra_sdc ne ""} {
    lappend inputs $extra_sdc
  }
  set absent [missing [lsort -unique $inputs]]
  if {$absent ne {}} {
    verdict "flat timing FAIL: $level, missing [join $absent {, }]"
  }

  set failures {}
  set rows {}
  set paths {}
  set worst [dict create setup {} hold {} setup_crossing {} hold_crossing {}]
  set shift_hold_crossing {}
  # The six sessions run side by side, one thread each.
  set running {}
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      file delete $out_dir/$name.txt
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      lappend running $name [open [list | timeout $session_limit [info nameofexecutable] -no_init -exit \
        [info script] > $out_dir/$name.log 2>@1] w]
    }
  }
  unset ::env(MODE) ::env(CORNER)
  set status [dict create]
  foreach {name channel} $running {
    dict set status $name [catch {close $channel}]
  }

  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      if {[dict get $status $name] || ![file exists $out_dir/$name.txt]} {
        lappend failures "$mode $corner did not finish (log $out_dir/$name.log)"
        continue
      }
      set file [open $out_dir/$name.txt]
      set figures [read $file]
      close $file
      set keys {setup hold setup_crossing hold_crossing unannotated partial dangling}
      set unread [lmap key $keys {
        expr {[dict exists $figures $key] && [string is double -strict [dict get $figures $key]] ? [continue] : $key}
      }]
      if {$unread ne {}} {
        lappend failures "$mode $corner: no figure [join $unread {, }]"
        continue
      }
      foreach check {setup hold} {
        if {[dict exists $figures ${check}_points]} {
          lassign [dict get $figures ${check}_points] from to
          lappend paths [format "%-6s %-3s %-5s %10s  %s -> %s" $mode $corner $check \
            [shown [dict get $figures $check]] $from $to]
        }
      }
      lappend rows [format "%-6s %-3s %10s %10s %10s %10s %6s %6s %6s" $mode $corner \
        {*}[lmap key [lrange $keys 0 3] {shown [dict get $figures $key]}] \
        [dict get $figures unannotated] [dict get $figures partial] [dict get $figures dangling]]
      foreach check {setup hold setup_crossing hold_crossing} {
        set slack [dict get $figures $check]
        if {[dict get $worst $check] eq {} || $slack < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $slack "$mode $corner"]
        }
        if {$mode eq "shift" && $check eq "hold_crossing"
            && ($shift_hold_crossing eq {} || $slack < [lindex $shift_hold_crossing 0])} {
          set shift_hold_crossing [list $slack $corner]
        }
      }
      foreach check {setup hold} {
        if {[dict get $figures $check] < 0} {
          lappend failures "$check [dict get $figures $check] ps in $mode $corner"
        }
      }
      if {[dict get $figures unannotated] > 0} {
        lappend failures "[dict get $figures unannotated] drivers without parasitics in $mode $corner"
      }
    }
  }

  set table [open $out_dir/slack.txt w]
  puts $table [format "%-6s %-3s %10s %10s %10s %10s %6s %6s %6s" mode corner setup hold \
    setup_cross hold_cross unann partial noload]
  puts $table [join $rows "\n"]
  close $table
  puts [join $rows "\n"]
  set table [open $out_dir/worst_paths.txt w]
  puts $table [join $paths "\n"]
  close $table

  set seconds [expr {[clock seconds] - $start}]
  if {$failures ne {}} {
    verdict "flat timing FAIL: $level ($stage), [join [lrange $failures 0 3] {; }]"
  }
  set figure [lmap check {setup hold} {
    lassign [dict get $worst $check] slack where
    format "worst %s %+.1f ps (%s%s)" $check $slack $where [against_floor $check $slack]
  }]
  if {$level eq "hillock_srs"} {
    lappend figure [format "across the partition pins %s and %s ps" \
      [shown [lindex [dict get $worst setup_crossing] 0]] [shown [lindex [dict get $worst hold_crossing] 0]]]
    # Shift-mode hold between the staggered partitions and the top's groups
    lassign $shift_hold_crossing slack where
    lappend figure [format "shift hold across the partition pins %s ps (%s%s)" [shown $slack] $where \
      [against_floor shift_hold_crossing $slack]]
  }
  verdict "flat timing PASS: $level ($stage), [join $figure {, }], [llength $rows] mode-corners, $seconds s"
}

# SESSION
set mode $::env(MODE)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)

# The script runs in the placer's session or in the bare timer, which reads
# no LEF and takes its threads on the command line.
set layout_session [llength [info commands read_lef]]
if {$layout_session} {
  set_thread_count 3
}

# A report to the log and to a file
proc report_to {file append command} {
  with_output_to_variable text $command
  puts -nonewline $text
  set channel [open $file [expr {$append ? "a" : "w"}]]
  puts -nonewline $channel $text
  close $channel
}

# CELLS AND MACROS
if {$layout_session} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
# The files that sign-off reads, which leave out the kit's second copy of the
# RVT simple cells at FF.
foreach vt {R L SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  if {$layout_session} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# TIMER
# In the placer's session, its own settings that make its timer read as
# sign-off's, kept with the other tool files. The sign-off's own timer
# needs none.
if {$timer_settings ne ""} {
  source $timer_settings
}

# NETLISTS
# The partitions stay modules of their own, so that each reads the SPEF of
# its own layout under its instance name.
read_verilog $partition_netlist
if {$level eq "hillock_srs"} {
  read_verilog $top_netlist
  if {$layout_session} {
    link_design -hier hillock_srs
  } else {
    link_design hillock_srs
  }
  set partitions [lmap partition {0 1 2 3} {get_cells u_part$partition}]
} else {
  link_design srs_partition
}

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
set partition_spef [at_corner $partition_spef $corner]
set top_spef [at_corner $top_spef $corner]
if {$level eq "hillock_srs"} {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
} else {
  read_spef $partition_spef
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation not understood: $annotation"
}

# A driver whose net reaches no load has no wire for the extraction to write,
# so it is counted apart: synthesis leaves such outputs, e.g. a full adder's
# unused carry.
set dangling 0
set listed {}
regexp {Found \d+ unannotated drivers\.?\s*\n(.*?)(?:Found \d+ partially|$)} $annotation -> listed
foreach name [split [string trim $listed] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq {}} {
    continue
  }
  # the bare timer gives an unconnected pin the net NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {} || $net eq "NULL" || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq {}
      && [get_ports -quiet -of_objects $net] eq {})} {
    incr dangling
  }
}
set unannotated [expr {$unannotated - $dangling}]
# Without the top's SPEF its nets are ideal and are not counted.
if {$level eq "hillock_srs" && $top_spef eq ""} {
  set unannotated 0
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own
# registers, as in its sign-off, where each partition is a timing view. The
# partitions' clock roots are cut while the constraints are read, so that
# their registers stay out of that mean.
set ::clock_tree_built [expr {$stage eq "routed"}]
set partition_clocks {}
if {$level eq "hillock_srs"} {
  foreach partition $partitions {
    set root [get_pins -of_objects [get_nets [get_full_name $partition]/clk]]
    if {[llength $root] == 0} {
      error "no clock root in [get_full_name $partition]"
    }
    lappend partition_clocks {*}$root
  }
  set_disable_timing $partition_clocks
}
read_sdc constraints/${level}_$mode.sdc
if {$level eq "hillock_srs"} {
  unset_disable_timing $partition_clocks
  # The partitions' own constraints that the top's leave out: the calendar
  # RAMs have a typical view only and take a 10% derate, and in BIST their
  # wrappers' select is held by each partition's March engine.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  if {$mode eq "bist"} {
    set busy [lmap partition $partitions {get_pins [get_full_name $partition]/u_march.busy*/QN}]
    if {[llength [concat {*}$busy]] != 4} {
      error "[llength $busy] BIST select registers in the partitions, 4 expected"
    }
    set_case_analysis 0 [concat {*}$busy]
  }
}
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}

# SLACK
proc worst {delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay -format end \
    -group_path_count 1 -digits 2 {*}$args]
  set slack 1e30
  foreach {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    set slack [expr {min($slack, $value)}]
  }
  return $slack
}

# Start and end of the worst path, for the table of worst paths
proc worst_points {delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -format full -digits 2 \
    -group_path_count 1 -sort_by_slack]
  if {![regexp -line {^Startpoint: (\S+)} $text -> from] || ![regexp -line {^Endpoint: (\S+)} $text -> to]} {
    return {- -}
  }
  return [list $from $to]
}

set figures [dict create mode $mode corner $corner]
dict set figures setup [worst max]
dict set figures hold [worst min]
if {$level eq "hillock_srs"} {
  set ports [get_pins -of_objects $partitions]
  dict set figures setup_crossing [worst max -through $ports]
  dict set figures hold_crossing [worst min -through $ports]
} else {
  dict set figures setup_crossing 1e30
  dict set figures hold_crossing 1e30
}
if {[dict get $figures setup] == 1e30 || [dict get $figures hold] == 1e30} {
  error "no timed path in $mode $corner"
}
dict set figures unannotated $unannotated
dict set figures partial $partial
dict set figures dangling $dangling
dict set figures setup_points [worst_points max]
dict set figures hold_points [worst_points min]

set report $out_dir/${mode}_$corner.rpt
report_to $report 0 {report_checks -path_delay max -format full_clock_expanded -digits 2}
report_to $report 1 {report_checks -path_delay min -format full_clock_expanded -digits 2}
if {$level eq "hillock_srs"} {
  report_to $report 1 [list report_checks -path_delay max -through $ports -digits 2]
  report_to $report 1 [list report_checks -path_delay min -through $ports -digits 2]
}
report_to $report 1 {report_tns -digits 2}
report_to $report 1 {report_check_types -violators}

# PORT PATHS
# The east and west ports' worst paths in the functional mode, for the
# budget tables: setup is read at SS and hold at FF.
if {$level eq "hillock_srs" && $mode eq "func"} {
  set groups [dict create east_in [list -from $east_inputs] east_out [list -to $east_outputs] \
    west_in [list -from $west_inputs] west_out [list -to $west_outputs]]
  set report $out_dir/ports_$corner.rpt
  file delete $report
  set file [open $out_dir/ports_$corner.txt w]
  dict for {group points} $groups {
    foreach delay {max min} {
      report_to $report 1 [list report_checks -path_delay $delay {*}$points \
        -format full_clock_expanded -digits 1]
      puts $file [format "%-9s %-4s %8s" $group $delay [shown [worst $delay {*}$points]]]
    }
  }
  close $file
}

set file [open $out_dir/${mode}_$corner.txt w]
puts $file $figures
close $file
