set level $::env(LEVEL)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# An input path may hold CORNER or corner, for a set of files with one a
# corner (SS.spef, hillock_srs_func_ss.lib).
proc need_file {path} {
  global corner
  set path [string map [list CORNER $corner corner [string tolower $corner]] $path]
  if {$path eq "" || ![file isfile $path]} {
    error "missing input: [expr {$path eq "" ? "(unset)" : $path}]"
  }
  return $path
}

# CELLS AND MACROS
# The same Liberty files as the flat timing check, at one corner.
proc read_cell_libraries {} {
  global platform_dir corner
  foreach vt {R L SL} {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# ROUTED LEVEL
# Netlists and sign-off parasitics. At the top the partitions stay modules of
# their own, each annotated from the partition's SPEF under its instance name.
proc read_routed_level {} {
  global level
  read_cell_libraries
  read_verilog [need_file $::env(PARTITION_NETLIST)]
  if {$level eq "hillock_srs"} {
    read_verilog [need_file $::env(TOP_NETLIST)]
    link_design -hier hillock_srs
    read_spef [need_file $::env(TOP_SPEF)]
    foreach partition {0 1 2 3} {
      read_spef -path u_part$partition [need_file $::env(PARTITION_SPEF)]
    }
  } else {
    link_design srs_partition
    read_spef [need_file $::env(PARTITION_SPEF)]
  }
  check_annotation
}

# A driver whose net reaches no load has no wire in the SPEF and is not
# counted. Any other driver without parasitics stops the session.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "parasitic annotation not understood"
  }
  set listed {}
  regexp {Found \d+ unannotated drivers\.?\s*\n(.*?)(?:Found \d+ partially|$)} $text -> listed
  set missing 0
  foreach name [split [string trim $listed] "\n"] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq {}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne {}
        || [get_ports -quiet -of_objects $net] ne {})} {
      incr missing
    }
  }
  puts "parasitics: $unannotated unannotated drivers, $missing of them with loads"
  if {$missing > 0} {
    error "$missing loaded drivers have no parasitics"
  }
}

# CONSTRAINTS
# The partitions' own derate that the top's constraints leave out: the
# calendar RAMs have a typical view only.
proc read_level_constraints {sdc} {
  global level
  read_sdc [need_file $sdc]
  if {$level eq "hillock_srs"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  }
}
