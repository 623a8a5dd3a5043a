set out_dir $::env(OUT_DIR)
set corners {SS FF}
file mkdir $out_dir

# The model is optimistic where it gives a port more slack than flat timing
# does. Above this many ps the check fails.
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 3.0}]
set session_limit 1800

proc verdict {line} {
  global out_dir
  puts $line
  set file [open $out_dir/result.txt w]
  puts $file $line
  close $file
  exit [expr {[string match "* PASS: *" $line] ? 0 : 1}]
}

proc read_figures {path} {
  set figures [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] port direction check kind slack
    dict set figures [list $port $check $kind] [list $direction $slack]
  }
  close $file
  return $figures
}

proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

# DRIVER
# Without SIDE the script runs itself, for each corner, once on the flat
# routed level and once on the model, and compares the port figures.
if {![info exists ::env(SIDE)]} {
  set start [clock seconds]
  set subject [string trim "$::env(LEVEL) [expr {[info exists ::env(MODE)] ? $::env(MODE) : {}}]"]
  set failures {}
  set table [open $out_dir/errors.tsv w]
  puts $table [join {corner port direction check kind flat_ps model_ps error_ps} "\t"]
  set summary {}
  set classes [dict create]
  set worst_error -1e30
  set worst_where {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set figures [dict create]
    foreach side {flat model} {
      set ::env(SIDE) $side
      set name ${side}_$corner
      file delete $out_dir/$name.tsv
      if {[catch {exec timeout $session_limit [info nameofexecutable] -no_init -exit \
          [info script] > $out_dir/$name.log 2>@1}] || ![file exists $out_dir/$name.tsv]} {
        lappend failures "$side $corner did not finish (log $out_dir/$name.log)"
        continue
      }
      dict set figures $side [read_figures $out_dir/$name.tsv]
    }
    if {[dict size $figures] != 2} {
      continue
    }

    # A path that flat timing has and the model lacks is an error of its own:
    # the model would leave that port untimed.
    set errors {}
    set missing {}
    set extra 0
    set flat [dict get $figures flat]
    set model [dict get $figures model]
    foreach key [lsort [dict keys $flat]] {
      lassign [dict get $flat $key] direction flat_slack
      lassign $key port check kind
      if {![dict exists $model $key]} {
        lappend missing "$port $check $kind"
        continue
      }
      set model_slack [lindex [dict get $model $key] 1]
      set error [expr {$model_slack - $flat_slack}]
      lappend errors $error
      dict lappend classes "$corner [expr {$kind eq "port" ? "port to port" : $direction eq "input" ? "port to register" : "register to port"}] $check" $error
      puts $table [join [list $corner $port $direction $check $kind $flat_slack $model_slack \
        [format %.2f $error]] "\t"]
      if {$error > $worst_error} {
        set worst_error $error
        set worst_where "$port $check $kind $corner"
      }
    }
    foreach key [dict keys $model] {
      if {![dict exists $flat $key]} {
        incr extra
      }
    }
    if {$missing ne {}} {
      lappend failures "$corner: [llength $missing] port paths missing from the model ([join [lrange $missing 0 2] {, }])"
    }
    if {$errors eq {}} {
      lappend failures "$corner: no port paths compared"
      continue
    }
    set sorted [lsort -real $errors]
    set magnitudes [lsort -real [lmap error $errors {expr {abs($error)}}]]
    set optimistic [llength [lmap error $errors {expr {$error > $tolerance ? $error : [continue]}}]]
    lappend summary [format "%s: %d port paths, error from %+.2f to %+.2f ps, |error| median %.2f, 95%% %.2f, max %.2f ps, %d optimistic beyond %.1f ps, %d only in the model" \
      $corner [llength $errors] [lindex $sorted 0] [lindex $sorted end] [percentile $magnitudes 0.5] \
      [percentile $magnitudes 0.95] [lindex $magnitudes end] $optimistic $tolerance $extra]
    if {$optimistic} {
      lappend failures "$corner: $optimistic port paths optimistic by more than $tolerance ps"
    }
  }
  close $table
  unset -nocomplain ::env(SIDE) ::env(CORNER)

  # Error by kind of path: count, lowest, median, highest (ps)
  set file [open $out_dir/classes.tsv w]
  puts $file [join {corner path check count lowest median highest} "\t"]
  dict for {class errors} $classes {
    set sorted [lsort -real $errors]
    lassign $class corner
    puts $file [join [list $corner [lrange $class 1 end-1] [lindex $class end] [llength $sorted] \
      [format %+.2f [lindex $sorted 0]] [format %+.2f [percentile $sorted 0.5]] [format %+.2f [lindex $sorted end]]] "\t"]
  }
  close $file
  set file [open $out_dir/summary.txt w]
  puts $file [join $summary "\n"]
  close $file
  puts [join $summary "\n"]

  set seconds [expr {[clock seconds] - $start}]
  if {$failures ne {}} {
    verdict "model against flat timing FAIL: $subject, [join [lrange $failures 0 3] {; }]"
  }
  verdict [format "model against flat timing PASS: %s, worst %+.2f ps (%s), tolerance %.1f ps, %d s" \
    $subject $worst_error $worst_where $tolerance $seconds]
}

# SESSION
source [file dirname [info script]]/handoff_load.tcl
set side $::env(SIDE)

# Port delays count from the clock ports on both sides: the constraints are
# read as before the tree, and the clocks are then propagated. The model has
# no registers to take a mean arrival from.
if {$side eq "flat"} {
  read_routed_level
} else {
  read_cell_libraries
  read_liberty [need_file $::env(MODEL_LIB)]

  # A wrapper with the level's ports around one instance of the model
  set declarations {}
  set netlist [open [need_file $::env([expr {$level eq "hillock_srs" ? "TOP_NETLIST" : "PARTITION_NETLIST"}])]]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations [list $direction [string trim $range] $port]
    } elseif {[regexp {^\s*wire\b} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $out_dir/model_wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module ${level}_model ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    puts $file "  [join [lrange $declaration 0 1] { }] [lindex $declaration 2];"
  }
  puts $file "  $level u_model ([join [lmap declaration $declarations {
    format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_model
}
set ::clock_tree_built 0
read_level_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if {$side eq "model" && [info exists ::env(EXTRA_MODEL_SDC)] && $::env(EXTRA_MODEL_SDC) ne ""} {
  read_sdc [need_file $::env(EXTRA_MODEL_SDC)]
}

proc worst {delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay -format end \
    -group_path_count 1 -digits 3 {*}$args]
  set slack {}
  foreach {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    set slack [expr {$slack eq {} ? $value : min($slack, $value)}]
  }
  return $slack
}

# PORT FIGURES
# Port to port first, per output. Those paths are then cut, so that each
# input's figure is that of its paths to registers, and each output's that of
# its paths from registers.
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set rows {}
foreach port $outputs {
  foreach {check delay} {setup max hold min} {
    set slack [worst $delay -from [all_inputs -no_clocks] -to [get_ports $port]]
    if {$slack ne {}} {
      lappend rows [list $port output $check port $slack]
    }
  }
}
set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
foreach direction {input output} {
  foreach port [set ${direction}s] {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set slack [worst $delay $ends [get_ports $port]]
      if {$slack ne {}} {
        lappend rows [list $port $direction $check register $slack]
      }
    }
  }
}

set file [open $out_dir/${side}_$corner.tsv w]
puts $file [join {port direction check kind slack_ps} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "[llength $rows] port figures"
