source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
read_def $build_dir/spliced.def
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
