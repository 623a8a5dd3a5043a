source [file dirname [info script]]/setup.tcl
set source $::env(VIEW_SOURCE)
load_step $source

# One corner a session, and no driving cells: with several corners loaded
# every view takes the slow clock-to-output, and a port's driver would be
# counted into each arc.
set ::no_driving_cell 1
set routed [expr {$source eq "final"}]
set ::clock_tree_built $routed
read_flow_constraints
if {$routed} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
set name srs_partition_[string tolower $corner]
write_timing_model -library_name $name $build_dir/$name.lib

# CLOCK INSERTION
# The top must bring clk to the partition's pin this much ahead of its own
# registers' clock: the mean arrival at the registers, which the port
# budgets count from. Each arrival is taken midway between early and late,
# as the budgets take it, and the RAMs' clock pins are given beside it.
# Only the registers on clk count: a spare flop's clock pin is tied and has
# no arrival.
set report $report_dir/clock_insertion_[string tolower $corner].rpt
if {!$routed} {
  set file [open $report w]
  puts $file "corner $corner: views from the placement, with ideal clocks and no tree"
  close $file
} else {
  set arrivals {}
  set rams {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $macro_cells} {
      lappend rams [get_full_name $pin] $arrival
    } elseif {![string match ICG* $cell]} {
      lappend arrivals $arrival
    }
  }
  set mean [mean_clock_arrival clk]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set lines [list [format "corner %s, from the clk pin with no driver, %d registers:" $corner [llength $arrivals]] \
    [format "  mean arrival %.1f ps, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
      $mean $earliest $latest [expr {$latest - $earliest}]]]
  foreach {pin arrival} $rams {
    lappend lines [format "  %s %.1f ps, %+.1f ps from the mean" $pin $arrival [expr {$arrival - $mean}]]
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
