source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ECO_BASE)

# The base's chains are traced on the base, and the chain description of
# the change is the base's with the new flop counted in the chain of the
# flop that it stands ahead of. The scan shift simulation of the patched
# netlist then shifts each chain by its length.
set chain_file $build_dir/base_chains.tsv
source [file dirname [info script]]/chains.tcl

set successor {u_csr.underflow_flag$_SDFF_PP0_}
set joined {}
foreach chain $own_chains {
  set names [lmap flop [dict get $chains $chain flops] {string map {\\ {}} $flop}]
  if {$successor in $names} {
    lappend joined $chain
  }
}
if {[llength $joined] != 1} {
  error "the flop after the new one is on [llength $joined] chains"
}

set source [open $chain_file]
set header [gets $source]
set rows [split [string trim [read $source]] "\n"]
close $source
set description [open $build_dir/chains.tsv w]
puts $description $header
foreach row $rows {
  set fields [split $row "\t"]
  if {[lindex $fields 0] == $joined} {
    lset fields 4 [expr {[lindex $fields 4] + 1}]
  }
  puts $description [join $fields "\t"]
}
close $description
puts "new flop joins chain $joined"
