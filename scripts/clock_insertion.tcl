set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_odb [setting TOP_ODB build/hillock_srs/final.odb]
set top_spef [setting TOP_SPEF build/so_top/parasitics/SS.spef]
set partition_dir [setting PARTITION_DIR build/srs_partition]
set session_limit [setting SESSION_LIMIT 1800]
set modes {func shift}
set corners {SS TT FF}

# A session prints its failure for the driver to read, and only the driver
# writes the result.
proc fail {line} {
  global out_dir
  puts "clock insertion FAIL: $line"
  if {![info exists ::env(MODE)]} {
    set file [open $out_dir/result.txt w]
    puts $file "clock insertion FAIL: $line"
    close $file
  }
  exit 1
}

# DRIVER
# Without MODE the script runs itself once for each mode and corner, one
# corner a session, and gathers the sessions' tables.
if {![info exists ::env(MODE)]} {
  file delete $out_dir/result.txt
  set inputs [list $top_odb $top_spef]
  foreach corner [string tolower $corners] {
    lappend inputs $partition_dir/srs_partition_$corner.lib \
      $partition_dir/reports/clock_insertion_$corner.rpt
  }
  set missing [lmap path $inputs {expr {[file isfile $path] ? [continue] : $path}}]
  if {$missing ne {}} {
    fail "missing [join $missing {, }]"
  }

  set rows {}
  set failures {}
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      file delete $out_dir/$name.txt
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      if {[catch {exec timeout $session_limit [info nameofexecutable] -no_init -exit [info script] \
          > $out_dir/$name.log 2>@1}] || ![file isfile $out_dir/$name.txt]} {
        set file [open $out_dir/$name.log]
        set log [read $file]
        close $file
        if {[regexp -line {^clock insertion FAIL: (.*)$} $log -> reason]} {
          lappend failures $reason
        } else {
          lappend failures "$mode $corner did not finish (log $out_dir/$name.log)"
        }
        continue
      }
      set file [open $out_dir/$name.txt]
      set lines [split [string trim [read $file]] \n]
      close $file
      if {$lines eq {}} {
        lappend failures "$mode $corner gave no trees"
        continue
      }
      lappend rows {*}$lines
    }
  }
  unset ::env(MODE) ::env(CORNER)

  set header [format "%-5s %-2s %-9s %-22s %5s %7s %7s %7s" mode corner clock tree sinks mean earliest latest]
  set file [open $out_dir/clock_insertion.txt w]
  puts $file $header
  puts $file [join $rows \n]
  close $file
  puts $header
  puts [join $rows \n]
  if {$failures ne {}} {
    fail [join $failures {; }]
  }
  set file [open $out_dir/result.txt w]
  puts $file [format "clock insertion: %d trees measured in %d modes at %d corners" \
    [llength $rows] [llength $modes] [llength $corners]]
  close $file
  exit 0
}

# SESSION
set mode $::env(MODE)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 3

# DATABASE AND VIEWS
# The routed top is read as it stands and never written. The views of one
# corner are read, with the files that sign-off reads.
read_db $top_odb
foreach vt {R L SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $partition_dir/srs_partition_[string tolower $corner].lib

# ASAP7 has one set of extraction rules, so the sign-off's slow-corner SPEF
# serves every corner.
read_spef $top_spef

set ::clock_tree_built 1
read_sdc constraints/hillock_srs_$mode.sdc

# PARTITION INSERTION
# The partition's registers follow its clk pin by the mean arrival that its
# own flow measured at this corner.
set file [open $partition_dir/reports/clock_insertion_[string tolower $corner].rpt]
set text [read $file]
close $file
if {![regexp {mean arrival ([0-9.]+) ps} $text -> partition_insertion]} {
  fail "$mode $corner: no mean arrival in the partition's report"
}

# TREES
# Each clock-root mux drives one tree. From its output the walk passes
# buffers and clock gates and stops at register, latch and macro clock pins.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_group_mux\\\[(\d)\\\]|g_part_mux\\\[(\d)\\\]|u_fabric_mux)\.} [$inst getName] -> whole group part]
      && [string match OA* [[$inst getMaster] getName]]} {
    set tree [expr {$group ne "" ? "group $group" : $part ne "" ? "partition $part" : "fabric"}]
    lappend roots $tree $inst
  }
}
if {[llength $roots] != 18} {
  fail "$mode $corner: [expr {[llength $roots] / 2}] clock-root muxes found, 9 expected"
}

# CLOCK PATHS
# Each clock of the mode enters at its port and reaches the clock-root muxes
# through buffers only: the tree of clk or hclk up to the muxes, or a shift
# clock's root buffer. Every mux takes the mode's clock on two inputs. The
# nets on the way are checked for parasitics with the trees' nets.
set mux_clocks [dict create]
foreach {tree root} $roots {
  dict set mux_clocks [$root getName] {}
}
set source_nets {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "$mode $corner: clock $clock_name has [llength $sources] sources, one port expected"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL"} {
    fail "$mode $corner: clock $clock_name has no port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    fail "$mode $corner: clock port [$port getName] has no net"
  }
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend source_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $mux_clocks [$inst getName]]} {
        dict lappend mux_clocks [$inst getName] $clock_name
      } elseif {[string match BUF* $cell] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} {
          fail "$mode $corner: buffer [$inst getName] on the path of $clock_name drives no net"
        }
        lappend pending $next
      } else {
        fail "$mode $corner: unexpected load $cell/$pin at [$inst getName] on the path of $clock_name to the clock-root muxes"
      }
    }
  }
}
dict for {mux clocks} $mux_clocks {
  if {[llength $clocks] != 2 || [llength [lsort -unique $clocks]] != 1} {
    fail "$mode $corner: clock-root mux $mux takes {$clocks} from the clock ports, one clock on two inputs expected"
  }
}

set walked_nets {}
proc walk {net} {
  global walked_nets
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend walked_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks macro "[$inst getName]/$pin"
      } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $cell] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $cell] && $pin eq "CLK"} {
        lappend sinks latch "[$inst getName]/$pin"
      } elseif {$pin eq "CLK"} {
        lappend sinks register "[$inst getName]/$pin"
      } else {
        fail "unexpected clock sink $cell/$pin at [$inst getName]"
      }
    }
  }
  return $sinks
}

# PARASITICS
# Every net of the trees must carry the extracted wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "$mode $corner: parasitic annotation not understood"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}

# ARRIVALS
# Each arrival is taken midway between early and late, as the port budgets
# take it, and counted from the clock's rising edge, since the shift clocks
# rise a quarter period apart.
proc arrival {name clock} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return {}
    }
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [expr {($early + $late) / 2.0 - $edge}]
}

proc clock_at {name} {
  set clocks [get_property [get_pins $name] clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  return [get_full_name [lindex $clocks 0]]
}

proc row {clock tree arrivals} {
  global mode corner
  return [format "%-5s %-2s %-9s %-22s %5d %7.1f %7.1f %7.1f" $mode $corner $clock $tree [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set rows {}
set by_clock [dict create]
foreach {tree root} $roots {
  set sinks [walk [[$root findITerm Y] getNet]]
  set registers [dict create]
  set partition_pins {}
  foreach {kind name} $sinks {
    if {$kind eq "latch" || ($kind eq "macro" && ![string match */clk $name])} {
      continue
    }
    set clock [clock_at $name]
    if {$clock eq {}} {
      fail "$mode $corner: no single clock arrives at $name"
    }
    set time [arrival $name $clock]
    if {$time eq {}} {
      fail "$mode $corner: no arrival of $clock at $name"
    }
    if {$kind eq "macro"} {
      lappend partition_pins $clock $time
    } else {
      dict lappend registers $clock $time
      dict lappend by_clock $clock $time
    }
  }
  dict for {clock arrivals} $registers {
    lappend rows [row $clock $tree $arrivals]
  }
  foreach {clock time} $partition_pins {
    lappend rows [row $clock "$tree pin" [list $time]]
    lappend rows [row $clock "$tree inside" [list [expr {$time + $partition_insertion}]]]
  }
}
dict for {clock arrivals} $by_clock {
  lappend rows [row $clock "all top registers" $arrivals]
}

# Checked after the walk, which names the trees' nets. Each clock net, from
# the port to the flops, has one driver: a cell output or the port itself.
foreach net [concat $source_nets $walked_nets] {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  if {[llength $drivers] != 1} {
    fail "$mode $corner: clock net [$net getName] has [llength $drivers] drivers, one expected"
  }
  if {[dict exists $unannotated [string map {\\ {}} [lindex $drivers 0]]]} {
    fail "$mode $corner: clock net [$net getName] has no parasitics"
  }
}
puts [format "%s %s: %d clock nets from the ports to the muxes and %d in the trees have parasitics" \
  $mode $corner [llength $source_nets] [llength $walked_nets]]

# The constraints' own mean, which the port budgets count from.
dict for {clock arrivals} $by_clock {
  puts [format "%s %s %s: budgets count from %.1f ps" $mode $corner $clock [mean_clock_arrival $clock]]
}

set file [open $out_dir/${mode}_$corner.txt w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
