# One hand-off SDC read as the chip would read it: a timer session with the
# level's routed netlist and the cells of one corner, and nothing else loaded
# or sourced. The partitions of the top are the hand-off's timing model of the
# same mode and corner. The constraints as the session holds them are written
# out for the driver, scripts/handoff_sdc_check.py, to compare with the
# sign-off's.
set level $::env(LEVEL)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)

proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    error "missing input: [expr {$path eq "" ? "(unset)" : $path}]"
  }
  return $path
}

foreach vt {R L SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$level eq "hillock_srs"} {
  read_liberty [need_file $::env(PARTITION_LIB)]
}
read_verilog [need_file $::env(NETLIST)]
link_design $level

# The driver reads every message between these two lines.
puts "reading [need_file $::env(SDC)]"
read_sdc $::env(SDC)
puts "read the SDC"

foreach name {at_mean_arrival mean_clock_arrival} {
  if {[info commands $name] ne ""} {
    error "the SDC defined $name, one of the sign-off's port budget procedures"
  }
}
# The sign-off writes its constraints in ns.
set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $::env(OUT)

# A timing update with every budget, as a first report would make it.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "session ended"
