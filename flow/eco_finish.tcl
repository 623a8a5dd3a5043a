source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
read_db $build_dir/netlist.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTES INTO THE DATABASE
# The patched database keeps everything of the base that a DEF does not
# carry. The spliced routes of the touched nets are written into its wires:
# a net routed in full gets a new wire, and a stub is appended to the wire
# that its net kept. The DEF written from the result must equal the spliced
# one, apart from spaces at the ends of lines.
proc encode_routes {net routing append} {
  global tech
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append [$net getWire]
  } else {
    $encoder begin [odb::dbWire_create $net]
  }
  foreach segment [split [regsub -all { NEW } $routing "\n"] "\n"] {
    set tokens [regsub -all {[()]} $segment { }]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "route of [$net getName]: no layer in '$segment'"
    }
    $encoder newPath $layer ROUTED
    set x {}
    set y {}
    set rest [lrange $tokens 1 end]
    while {[llength $rest]} {
      set token [lindex $rest 0]
      if {$token eq "RECT"} {
        lassign [lrange $rest 1 4] x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
        set rest [lrange $rest 5 end]
      } elseif {[string is integer -strict $token] || $token eq "*"} {
        set x [expr {$token eq "*" ? $x : $token}]
        set token [lindex $rest 1]
        set y [expr {$token eq "*" ? $y : $token}]
        $encoder addPoint $x $y
        set rest [lrange $rest 2 end]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "route of [$net getName]: no via $token"
        }
        $encoder addTechVia $via
        set rest [lrange $rest 1 end]
      }
    }
  }
  $encoder end
}

set file [open $build_dir/eco_wires.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind routing
  set net [$block findNet $name]
  encode_routes $net $routing [expr {$kind eq "stub"}]
}
close $file
set report $report_dir/final.rpt
file delete $report

# ROUTING CHECK
# The spliced routes are checked with every wire of the block, fill
# included, as the finish step of the base does.
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set drc_file [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set line "routing violations after the patch: $drc_count"
puts $line
set file [open $report a]
puts $file $line
close $file
tee -file $report -append {check_routed_wires}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas} {
  error "$antennas nets break the antenna rules"
}
tee -file $report -append {report_design_area}
report_cell_shares $report

# RESULTS
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
save_step final
if {[catch {exec diff -q -b $build_dir/final.def $build_dir/spliced.def} difference]} {
  error "the DEF of the patched database differs from the spliced DEF: $difference"
}
write_verilog -remove_cells [list $tap_cell {*}$fillers] $build_dir/final.v

# TIMING ON EXTRACTED WIRES
read_closing_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
report_scene_slack $report
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
