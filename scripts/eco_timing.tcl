source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/closing.tcl
read_db $build_dir/final.odb
read_closing_constraints
read_spef $build_dir/final.spef
set mode $::env(MODE)

# ENDPOINTS
# The new paths end at the new flop and at the read register bits and the
# scan input that the change rewired. Each net that gained a load is judged
# at every endpoint that it reaches, and the clock leaf at every flop on it.
set groups [dict create "new paths" {spare_2_13/D {u_csr.rdata[1]$_DFF_P_/D} {u_csr.rdata[8]$_DFF_P_/D} \
  {u_csr.rdata[9]$_DFF_P_/D} {u_csr.underflow_flag$_SDFF_PP0_/SI}}]
set file [open $build_dir/touched_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind
  if {$kind ne "stub"} {
    continue
  }
  set net [get_nets $name]
  set pins {}
  if {[string match clknet_* $name]} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      foreach data [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_name [get_property $data liberty_port]] in {D SI}} {
          lappend pins [get_full_name $data]
        }
      }
    }
  } else {
    foreach pin [get_fanout -from $net -endpoints_only -flat] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  dict set groups $name [lsort -unique $pins]
}
close $file

# TABLE
proc value {pin property} {
  set result [get_property [get_pins $pin] $property]
  return [expr {$result eq "" || abs($result) > 1e20 ? "-" : [format %.1f $result]}]
}

set out [open $report_dir/eco_timing_$mode.tsv w]
puts $out [join {mode net endpoint setup_ps hold_ps clock_arrival_ps} \t]
dict for {group pins} $groups {
  foreach pin $pins {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $pin]] -filter "is_clock"]
    set arrival [expr {[llength $clock_pin] ? [value [get_full_name [lindex $clock_pin 0]] arrival_max_rise] : "-"}]
    puts $out [join [list $mode $group $pin [value $pin slack_max] [value $pin slack_min] $arrival] \t]
  }
}
close $out
puts "endpoints timed in $mode: [llength [join [dict values $groups]]]"
