set out_dir $::env(OUT_DIR)
set corners {SS FF}
set classes {input_setup input_hold output_max output_min}
file mkdir $out_dir

# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set partition_netlist [setting PARTITION_NETLIST]
set partition_spef [setting PARTITION_SPEF]
set partition_dir [setting PARTITION_DIR]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set timer_settings [setting TIMER_SETTINGS]
set tolerance [setting TOLERANCE_PS 5]
set session_limit [setting SESSION_LIMIT 1800]

proc view_file {corner} {
  global partition_dir
  return [setting VIEW_[string toupper $corner] $partition_dir/srs_partition_[string tolower $corner].lib]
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
# Each corner is timed twice with the top's functional constraints: flat,
# with both netlists and their parasitics, and with each partition as its
# timing view, as the top's sign-off times it. The slack at every partition
# pin is compared between the two. A view is optimistic where it reads more
# slack than the flat netlist.
if {![info exists ::env(SIDE)]} {
  set start [clock seconds]
  set inputs [list $partition_netlist $top_netlist $timer_settings $partition_dir/srs_partition.lef]
  foreach corner $corners {
    lappend inputs [view_file $corner] {*}[string map [list CORNER $corner] [list $partition_spef $top_spef]]
  }
  set inputs [lsort -unique $inputs]
  set absent [lmap path $inputs {expr {$path ne "" && [file isfile $path] ? [continue] : $path}}]
  if {$absent ne {}} {
    verdict "view error FAIL: missing [join [lmap path $absent {expr {$path eq "" ? "(unset)" : $path}}] {, }]"
  }

  set failures {}
  set rows {}
  set pin_lines {}
  set worst_optimism -1e30
  foreach corner $corners {
    set slacks {}
    foreach side {flat views} {
      set name ${side}_$corner
      file delete $out_dir/$name.tsv
      set ::env(SIDE) $side
      set ::env(CORNER) $corner
      set failed [catch {exec timeout $session_limit [info nameofexecutable] -no_init -exit \
        [info script] > $out_dir/$name.log 2>@1} message]
      if {$failed || ![file exists $out_dir/$name.tsv]} {
        lappend failures "$side $corner did not finish (log $out_dir/$name.log)"
        continue
      }
      set file [open $out_dir/$name.tsv]
      foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] pin class slack
        dict set slacks $side $class $pin $slack
      }
      close $file
    }
    if {[dict size $slacks] < 2} {
      continue
    }

    foreach class $classes {
      if {![dict exists $slacks flat $class] || ![dict exists $slacks views $class]} {
        lappend failures "no $class pins at $corner"
        continue
      }
      set flat [dict get $slacks flat $class]
      set views [dict get $slacks views $class]
      set errors {}
      set unseen {}
      dict for {pin flat_slack} $flat {
        set view_slack [expr {[dict exists $views $pin] ? [dict get $views $pin] : "none"}]
        if {$flat_slack eq "none" && $view_slack eq "none"} {
          continue
        }
        # A pin that the view leaves untimed hides every path through it.
        if {$view_slack eq "none"} {
          lappend unseen $pin
          lappend pin_lines [join [list $corner $class $pin $flat_slack none none] "\t"]
          continue
        }
        if {$flat_slack eq "none"} {
          lappend pin_lines [join [list $corner $class $pin none $view_slack none] "\t"]
          continue
        }
        set error [expr {$view_slack - $flat_slack}]
        lappend errors $error
        lappend pin_lines [join [list $corner $class $pin $flat_slack $view_slack [format %.2f $error]] "\t"]
      }
      if {$errors eq {}} {
        lappend failures "no pin of $class timed on both sides at $corner"
        continue
      }
      set largest [tcl::mathfunc::max {*}$errors]
      set smallest [tcl::mathfunc::min {*}$errors]
      set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
      set worst_optimism [expr {max($worst_optimism, $largest)}]
      lappend rows [format "%-3s %-12s %6d %10.1f %10.1f %10.1f %8d" $corner $class [llength $errors] \
        $largest $smallest $mean [llength $unseen]]
      if {$largest > $tolerance} {
        lappend failures [format "%s at %s optimistic by %.1f ps" $class $corner $largest]
      }
      if {$unseen ne {}} {
        lappend failures "[llength $unseen] pins of $class timed flat but not in the view at $corner"
      }
    }
  }
  unset ::env(SIDE) ::env(CORNER)

  set table [open $out_dir/view_error.txt w]
  puts $table [format "%-3s %-12s %6s %10s %10s %10s %8s" corner class pins optimism pessimism mean untimed]
  puts $table [join $rows "\n"]
  close $table
  puts [join $rows "\n"]
  set file [open $out_dir/pins.tsv w]
  puts $file [join [list corner class pin flat view error] "\t"]
  puts $file [join $pin_lines "\n"]
  close $file

  set seconds [expr {[clock seconds] - $start}]
  if {$failures ne {}} {
    verdict "view error FAIL: [join [lrange $failures 0 3] {; }]"
  }
  verdict [format "view error PASS: views at most %+.1f ps optimistic (tolerance %.1f ps), %d rows, %d s" \
    $worst_optimism $tolerance [llength $rows] $seconds]
}

# SESSION
set side $::env(SIDE)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 3

# CELLS AND MACROS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {R L SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$side eq "views"} {
  read_lef $partition_dir/srs_partition.lef
  read_liberty [view_file $corner]
}
source $timer_settings

# NETLISTS AND PARASITICS
# A SPEF path may hold the word CORNER, as in flat timing.
set partition_spef [string map [list CORNER $corner] $partition_spef]
set top_spef [string map [list CORNER $corner] $top_spef]
if {$side eq "flat"} {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier hillock_srs
} else {
  read_verilog $top_netlist
  link_design hillock_srs
}
set partitions [lmap partition {0 1 2 3} {get_cells u_part$partition}]
read_spef $top_spef
if {$side eq "flat"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
}

# CONSTRAINTS
# As in flat timing: the port budgets count from the top's own registers,
# and the calendar RAMs take their derate.
set ::clock_tree_built 1
set partition_clocks {}
if {$side eq "flat"} {
  foreach partition $partitions {
    lappend partition_clocks {*}[get_pins -of_objects [get_nets [get_full_name $partition]/clk]]
  }
  set_disable_timing $partition_clocks
}
read_sdc constraints/hillock_srs_func.sdc
if {$side eq "flat"} {
  unset_disable_timing $partition_clocks
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# PIN SLACK
# An input's slack is read at the partition's side of its net: the view's
# pin, or every load inside the flat partition. An output's is read at its
# loads in the top, which both sides share.
proc slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return [expr {$worst >= 1e20 ? "none" : [format %.2f $worst]}]
}

set lines {}
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {$side eq "flat"} {
        set loads [get_pins -of_objects [get_nets $name]]
      } else {
        set loads [list $pin]
      }
      lappend lines [join [list $name input_setup [slack $loads max]] "\t"]
      lappend lines [join [list $name input_hold [slack $loads min]] "\t"]
    } elseif {$direction eq "output"} {
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {![string match $instance/* [get_full_name $load]] && [get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
      lappend lines [join [list $name output_max [slack $loads max]] "\t"]
      lappend lines [join [list $name output_min [slack $loads min]] "\t"]
    }
  }
}
if {[llength $lines] == 0} {
  error "no partition pins found"
}
set file [open $out_dir/${side}_$corner.tsv w]
puts $file [join $lines "\n"]
close $file
