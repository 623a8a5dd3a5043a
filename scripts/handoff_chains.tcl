source [file dirname [info script]]/../flow/setup.tcl
set_thread_count 1
set out_dir $::env(OUT_DIR)
load_step final
set block [ord::get_db_block]

# TRACE
# Forward from a net to the scan inputs that it reaches through buffers,
# hold cells and inverters: SI of a flop, D of a lockup latch, a block's scan
# input or a scan output port (functional outputs that share a flop's QN
# are passed over). Timing repair took some chains through
# inverters, so each load comes with the number of them on its way. It
# also puts clock inverters (CKINVDC) into the scan enable trees.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverters
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {$pin eq "D" && [regexp {^DLL} $master]} {
        lappend found [list latch $inst $inverters]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverters + [regexp {^(INV|CKINV)} $master]}]]
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inverters]
      } elseif {$pin eq "A2" && [regexp {^AO22} $master] && [is_spare $inst]} {
        foreach load [spare_scan_loads $inst] {
          lassign $load flop count
          lappend found [list spare $flop [expr {$inverters + $count}] $inst]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
  }
  return $found
}

# SPARE SCAN FLOPS
# A metal-only change may put a spare flop on a chain. Spare flops have no
# scan pins, so a taken spare AO22 is their scan multiplexer (A1 scan enable,
# A2 scan data) and its output reaches the flop's D through spare gates
# alone. Only that path counts: a spare flop reached through any other cell
# is no scan load.
proc is_spare {inst} {
  return [regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]
}

proc spare_inverts {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AOI|OAI|NAND|NOR|INV|CKINV)} $master]} {
    return 1
  }
  if {[regexp {^(AO|OA|BUF|HB)} $master]} {
    return 0
  }
  error "spare gate [$inst getName] ($master) on a scan path has no known polarity"
}

proc spare_scan_loads {mux} {
  set found {}
  set visited [dict create]
  set pending [list [list $mux 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item gate inverters
    if {[dict exists $visited [$gate getName]]} {
      continue
    }
    dict set visited [$gate getName] 1
    set output [$gate getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set inverters [expr {$inverters + [spare_inverts $gate]}]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || ![is_spare [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(ASYNC_)?DFF} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [list $inst $inverters]
        }
      } else {
        lappend pending [list $inst $inverters]
      }
    }
  }
  return $found
}

# Back from a net through buffers to the port that drives it.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# A chain as a list of steps, each {flop INST}, {spare INST MUX}, {latch INST}
# or {block ITERM ITERM} (a partition's chain between its scan pins), the port
# it ends on and the inverters on its way.
proc trace_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$port is not connected"
  }
  set net [$bterm getNet]
  set steps {}
  set inverters 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {expr {[lindex $load 0] in {flop spare latch} ? [[lindex $load 1] getName] : [lindex $load 0]}}]
      error "the chain from $port forks or breaks after [llength $steps] steps at [$net getName]: [llength $loads] scan loads ($names)"
    }
    lassign [lindex $loads 0] kind object count mux
    incr inverters $count
    switch $kind {
      flop {
        lappend steps [list flop $object]
        set net [[$object findITerm QN] getNet]
      }
      spare {
        lappend steps [list spare $object $mux]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend steps [list latch $object]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set pin [[$object getMTerm] getName]
        set output [[$object getInst] findITerm [string map {scan_in scan_out} $pin]]
        if {$output eq "NULL"} {
          error "no scan output beside [[$object getInst] getName]/$pin"
        }
        lappend steps [list block $object $output]
        set net [$output getNet]
      }
      port {
        return [list $steps [$object getName] $inverters]
      }
    }
    if {$net eq "NULL"} {
      error "the chain from $port ends on an open output after [llength $steps] steps"
    }
  }
}

# SHIFT GROUPS
# At the top, the group of each flop from the shift clocks that reach it,
# and of each partition from the clock at its clk pin.
if {$level eq "hillock_srs"} {
  set groups [trace_register_groups]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set partition_group [dict create]
  for {set k 0} {$k < 4} {incr k} {
    foreach cell [all_registers -cells -clock trace_shift$k] {
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] eq "srs_partition"} {
        dict set partition_group $name $k
      }
    }
  }
  foreach inst [insts_of_master srs_partition] {
    if {![dict exists $partition_group [$inst getName]]} {
      error "no shift clock reaches [$inst getName]"
    }
  }
}

proc shift_clock {name} {
  global level groups partition_group
  if {$level eq "srs_partition"} {
    return clk
  }
  if {[info exists partition_group] && [dict exists $partition_group $name]} {
    return scan_clk[dict get $partition_group $name]
  }
  if {![dict exists $groups $name]} {
    error "$name is reached by no shift clock"
  }
  return scan_clk[lindex [dict get $groups $name] 0]
}

# The functional tree of a top flop (core or fabric), which a lockup latch
# may change within one shift group.
proc functional_tree {name} {
  global level groups
  if {$level eq "srs_partition" || ![dict exists $groups $name]} {
    return core
  }
  return [lindex [dict get $groups $name] 1]
}

proc append_new {list_name value} {
  upvar $list_name list
  if {[lindex $list end] ne $value} {
    lappend list $value
  }
}

# PARTITION CHAINS
# The top reads the partition's own description, traced from its routed
# database by this script.
set partition_chains [dict create]
if {$level eq "hillock_srs"} {
  set file [open $::env(PARTITION_CHAINS)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set partition_chains [lindex $fields 4] $fields
  }
  close $file
}

# DESCRIPTION
# Each SDFH flop and each spare flop gives its scan data out on QN, so a
# chain inverts once a flop and once an inverting cell. The polarity is that
# of scan_out against scan_in.
set chains [open $out_dir/scan_chains.tsv.new w]
set lockups [open $out_dir/scan_lockups.tsv.new w]
puts $chains [join {chain level shift_clock scan_en scan_in scan_out length lockup_latches first last polarity} "\t"]
puts $lockups [join {chain latch flops_before from_clock to_clock from_tree to_tree} "\t"]
set stitched [dict create]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  lassign [trace_chain $port] steps out inverters
  set length 0
  set clocks {}
  set enables {}
  set latches 0
  set first {}
  set last {}
  set previous_clock {}
  set previous_tree {}
  set pending_latch {}
  set chain_level $level
  foreach step $steps {
    lassign $step kind object output
    switch $kind {
      flop - spare {
        dict set stitched [$object getName] 1
        set name [string map {\\ {}} [$object getName]]
        set clock [shift_clock $name]
        set tree [functional_tree $name]
        if {$kind eq "spare"} {
          set enable [driving_port [[$output findITerm A1] getNet]]
        } else {
          set enable [driving_port [[$object findITerm SE] getNet]]
        }
        if {$enable eq {}} {
          error "the scan enable of $name comes from no port"
        }
        incr length
        incr inverters
        if {$first eq {}} {
          set first $name
        }
        set last $name
      }
      latch {
        set pending_latch [string map {\\ {}} [$object getName]]
        incr latches
        continue
      }
      block {
        set instance [[$object getInst] getName]
        set pin [[$object getMTerm] getName]
        if {![dict exists $partition_chains $pin]} {
          error "$instance/$pin starts no chain of the partition's description"
        }
        lassign [dict get $partition_chains $pin] - - - - - inner_out inner_length inner_latches inner_first \
          inner_last inner_polarity
        incr inverters [expr {$inner_polarity eq "inverted"}]
        if {$inner_out ne [[$output getMTerm] getName] || $inner_latches != 0} {
          error "$instance/$pin: the partition's chain ends on $inner_out with $inner_latches latches"
        }
        set chain_level srs_partition
        set clock [shift_clock $instance]
        set tree core
        set enable [driving_port [[[$object getInst] findITerm scan_en] getNet]]
        if {$enable eq {}} {
          error "the scan enable of $instance comes from no port"
        }
        incr length $inner_length
        if {$first eq {}} {
          set first $instance/$inner_first
        }
        set last $instance/$inner_last
      }
    }
    if {$pending_latch ne {}} {
      puts $lockups [join [list $chain $pending_latch $length $previous_clock $clock $previous_tree $tree] "\t"]
      set pending_latch {}
    }
    append_new clocks $clock
    append_new enables $enable
    set previous_clock $clock
    set previous_tree $tree
  }
  if {$pending_latch ne {}} {
    error "chain $chain ends on the lockup latch $pending_latch"
  }
  if {$length == 0} {
    error "chain $chain holds no flop"
  }
  puts $chains [join [list $chain $chain_level [join $clocks ,] [join $enables ,] $port $out \
    $length $latches $first $last [expr {$inverters % 2 ? "inverted" : "same"}]] "\t"]
}
close $chains
close $lockups

# FLOPS OFF THE CHAINS
# Spares (spare_<cluster>_<n>, clock tied while D is) and flops with a
# reset from the logic, which no scan flop has. Any other flop on no chain
# is an error.
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return [$iterm getInst]
    }
  }
  return {}
}

set spare_flops 0
set reset_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(ASYNC_)?(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $stitched $name]} {
    continue
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    if {[tie_driver [[$inst findITerm CLK] getNet]] eq {} && [tie_driver [[$inst findITerm D] getNet]] ne {}} {
      error "spare flop $name is clocked but unused, its clock pin must be tied"
    }
    incr spare_flops
    continue
  }
  set reset_from_logic 0
  foreach pin {RESETN SETN RESET SET} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [tie_driver [$iterm getNet]] eq {}} {
      set reset_from_logic 1
    }
  }
  if {!$reset_from_logic} {
    error "flop $name is on no chain"
  }
  incr reset_flops
}

file rename -force $out_dir/scan_chains.tsv.new $out_dir/scan_chains.tsv
file rename -force $out_dir/scan_lockups.tsv.new $out_dir/scan_lockups.tsv
puts "[llength $ports] chains traced, off them $spare_flops spare flops and $reset_flops with a reset from the logic"
