source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/closing.tcl
# The hold ECO on the routes, and at the top the setup ECO of the east
# inputs, come before the fill.
load_step [expr {$level eq "hillock_srs" ? "eco_setup" : "eco"}]
read_closing_constraints
set report $report_dir/final.rpt
file delete $report

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing, but it runs all
# the same, so that a kit that has them is checked.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# FILL
# Plain fillers alone, since decap cells placed after routing can break
# spacing to the wires above them. Each threshold voltage has its own, for
# the implant beside its cells.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -report_file_name $report_dir/check_placement_final.rpt

# ROUTING CHECK
# The router's checker runs again over the fillers. A block that still
# breaks the rules goes on to its GDS, so that sign-off judges it in full,
# and the count stands in the report.
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set drc_file [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set line "routing violations after fill: $drc_count"
puts $line
set file [open $report a]
puts $file $line
close $file
tee -file $report -append {check_routed_wires}
tee -file $report -append {report_design_area}
report_cell_shares $report

# RESULTS
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
save_step final
write_verilog -remove_cells [list $tap_cell {*}$fillers] $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
report_scene_slack $report
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1}
