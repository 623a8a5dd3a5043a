source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_${mode}.sdc"}]
set out_file $::env(OUT)
set check "exception endpoints"

proc verdict {line} {
  puts $line
  exit [expr {[string match "* FAIL: *" $line] ? 1 : 0}]
}

if {![file isfile $sdc_file]} {
  verdict "$check FAIL: $level $mode, missing $sdc_file"
}

# RECORDING
# Each exception is recorded with the file and line that set it, as the
# constraints are read, and then applied as usual. The mode's file is sourced
# rather than read, so that the frames of its commands keep their lines.
set exceptions {}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
foreach command $exception_commands {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set origin "?"
    for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
      set frame [info frame $depth]
      if {[dict exists $frame file] && [dict exists $frame line]} {
        set origin "[file tail [dict get $frame file]]:[dict get $frame line]"
        break
      }
    }
    lappend ::exceptions [list COMMAND $origin $args]
    original_COMMAND {*}$args
  }]
}

load_step final
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  verdict "$check FAIL: $level $mode, $sdc_file not read: $message"
}

# ENDPOINTS
# An exception covers the timing endpoints that lie in the fanout of its
# -from objects (register outputs for a clock) and among its -to objects
# (register data pins and clock-gate enables for a clock). The walk takes the
# arcs that the timer uses in this mode, so case analysis is respected.
proc pin_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc start_pins {objects} {
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        lappend pins {*}[all_registers -clock $object -output_pins]
      }
      Port - Pin {
        lappend pins $object
      }
      default {
        error "-from holds a [sta::object_type $object]"
      }
    }
  }
  return $pins
}

proc end_names {objects} {
  set names {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        lappend names {*}[pin_names [all_registers -clock $object -data_pins]]
        foreach name [pin_names [get_fanout -from [get_property $object sources]]] {
          if {[regsub {/u_icg/CLK$} $name {/u_icg/ENA} enable]} {
            lappend names $enable
          }
        }
      }
      Port - Pin {
        lappend names [get_full_name $object]
      }
      default {
        error "-to holds a [sta::object_type $object]"
      }
    }
  }
  return $names
}

set all_endpoints [pin_names [get_fanout -from [concat [all_inputs] [all_registers -output_pins]] \
  -endpoints_only]]

proc covered {arguments} {
  global all_endpoints
  set from {}
  set to {}
  set have_from 0
  set have_to 0
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from {
        set from [lindex $arguments [incr index]]
        set have_from 1
      }
      -to {
        set to [lindex $arguments [incr index]]
        set have_to 1
      }
      -setup - -hold - -ignore_clock_latency {}
      -comment {
        incr index
      }
      default {
        if {[string match -* $word]} {
          error "option $word not understood"
        }
        lappend rest $word
      }
    }
  }
  if {!$have_from && !$have_to} {
    error "no -from and no -to"
  }
  set found $all_endpoints
  if {$have_from} {
    set found [pin_names [get_fanout -from [start_pins $from] -endpoints_only]]
  }
  if {$have_to} {
    set wanted [dict create]
    foreach name [end_names $to] {
      dict set wanted $name 1
    }
    set kept {}
    foreach name $found {
      if {[dict exists $wanted $name]} {
        lappend kept $name
      }
    }
    set found $kept
  }
  return [lsort -unique $found]
}

# Endpoint kinds, for reading what an exception holds: a port, or the pin name
# with its cell's kind.
proc kind {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [regsub {.*/} $name {}]
  switch -glob $cell {
    ICG* {set group gate}
    DLL* {set group latch}
    *DFF* - SDF* {set group flop}
    fake* {set group macro}
    srs_partition {set group partition}
    default {set group $cell}
  }
  return $group/$pin_name
}

# COUNTS
set file [open $out_file w]
puts $file "mode\torigin\tcommand\tendpoints\tkinds"
set total 0
set union [dict create]
set failures {}
foreach exception $exceptions {
  lassign $exception command origin arguments
  if {$command eq "set_case_analysis"} {
    puts $file "$mode\t$origin\t$command [lindex $arguments 0]\t-\t[join [pin_names [lindex $arguments 1]] { }]"
    continue
  }
  if {[catch {covered $arguments} endpoints]} {
    verdict "$check FAIL: $level $mode, $origin: $endpoints"
  }
  set count [llength $endpoints]
  if {$count == 0} {
    lappend failures $origin
  }
  set kinds [dict create]
  foreach name $endpoints {
    dict incr kinds [kind $name]
    dict set union $name 1
  }
  set summary {}
  dict for {key value} $kinds {
    lappend summary "$key $value"
  }
  set options [lsearch -all -inline -regexp $arguments {^-(setup|hold|ignore_clock_latency)$}]
  puts $file "$mode\t$origin\t[join [concat $command $options] { }]\t$count\t[join [lsort $summary] {, }]"
  incr total $count
}
puts $file "$mode\ttotal\t[llength $exceptions] commands\t$total\t[dict size $union] distinct"
close $file

if {[llength $failures]} {
  verdict "$check FAIL: $level $mode, no endpoint under [join $failures {, }]"
}
verdict "$check PASS: $level $mode, [llength $exceptions] commands, $total endpoints counted once for each exception, [dict size $union] distinct"
