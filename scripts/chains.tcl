if {![info exists level]} {
  source [file dirname [info script]]/../flow/setup.tcl
  load_step placed
}

# CHAIN TRACE
# From a net, the scan inputs that it reaches through buffers: SI of a flop,
# D of a lockup latch, or a scan output port.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [regexp {^DLL} $master]} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$inst isBlock] && [regexp {^scan_in} $pin]} {
        lappend found [list block $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

# Each chain as a dict: flops (names in shift order), latches, latch_after
# (the number of flops ahead of each latch), out (the port it ends on).
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$chain\] is not connected"
  }
  set net [$bterm getNet]
  set flops {}
  set latches {}
  set latch_after {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain forks or breaks after [llength $flops] flops ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      flop {
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend latches [$object getName]
        lappend latch_after [llength $flops]
        set net [[$object findITerm Q] getNet]
      }
      port {
        return [dict create flops $flops latches $latches latch_after $latch_after out [$object getName]]
      }
      block {
        error "chain $chain runs into [[$object getInst] getName]"
      }
    }
    if {$net eq "NULL"} {
      error "chain $chain ends on an open output after [llength $flops] flops"
    }
  }
}

# DESCRIPTION
# Both levels stitch eight chains of their own.
set own_chains {0 1 2 3 4 5 6 7}
set chains [dict create]
foreach chain $own_chains {
  dict set chains $chain [trace_chain $chain]
}

# FLOPS OFF THE CHAINS
# A flop on no chain must be a spare (spare_<cluster>_<n>), or take its
# reset from the logic, as the reset synchronizers do: no scan flop of the
# kit has one. An unused spare, whose D is tied, has its clock tied too. One
# that an ECO took keeps its name and stays off the chains.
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

set on_chain [dict create]
dict for {chain trace} $chains {
  foreach flop [dict get $trace flops] {
    dict set on_chain $flop $chain
  }
}
set spare_flops {}
set reset_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^(ASYNC_)?(DFF|SDF)} [$master getName]] || [dict exists $on_chain $name]} {
    continue
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    if {[tie_driver [[$inst findITerm CLK] getNet]] eq {} && [tie_driver [[$inst findITerm D] getNet]] ne {}} {
      error "spare flop $name is clocked but unused, its clock pin must be tied"
    }
    lappend spare_flops $name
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
  lappend reset_flops $name
}
puts "flops off the chains: [llength $spare_flops] spares, [llength $reset_flops] with a reset from the logic"

if {![info exists chain_file]} {
  set chain_file $build_dir/chains.tsv
}

# SHIFT CLOCKS
# At the top, the shift clocks that a chain passes through in order, comma
# separated. The last one times its scan output.
if {$level eq "hillock_srs" && ![info exists groups]} {
  set groups [trace_register_groups]
}

proc chain_clocks {flops} {
  global groups
  set clocks {}
  foreach flop $flops {
    if {![dict exists $groups $flop]} {
      error "$flop is reached by no shift clock"
    }
    set clock scan_clk[lindex [dict get $groups $flop] 0]
    if {$clock ne [lindex $clocks end]} {
      lappend clocks $clock
    }
  }
  return [join $clocks ,]
}

set description [open $chain_file w]
puts $description [join {chain shift_clock scan_in scan_out length lockup_latches first last} "\t"]
foreach chain $own_chains {
  set trace [dict get $chains $chain]
  set clock [expr {$level eq "srs_partition" ? "clk" : [chain_clocks [dict get $trace flops]]}]
  puts $description [join [list $chain $clock "scan_in\[$chain\]" [dict get $trace out] \
    [llength [dict get $trace flops]] [llength [dict get $trace latches]] \
    [lindex [dict get $trace flops] 0] [lindex [dict get $trace flops] end]] "\t"]
}

# At the top, the partitions' own chains pass through their scan pins.
if {$level eq "hillock_srs"} {
  set partition_chains $::env(PARTITION_DIR)/chains.tsv
  if {![file exists $partition_chains]} {
    error "no chain description of the partition in $partition_chains"
  }
  set source [open $partition_chains]
  gets $source
  set rows [split [string trim [read $source]] "\n"]
  close $source
  foreach inst [insts_of_master srs_partition] {
    if {[regexp {u_part([0-3])} [$inst getName] -> partition]} {
      set partition_name($partition) [$inst getName]
    }
  }
  foreach partition {0 1 2 3} {
    set instance $partition_name($partition)
    foreach row $rows {
      lassign [split $row "\t"] local clock in out length latches first last
      set chain [expr {8 * ($partition + 1) + $local}]
      puts $description [join [list $chain scan_clk$partition "scan_in\[$chain\]" "scan_out\[$chain\]" \
        $length $latches $instance/$first $instance/$last] "\t"]
    }
  }
}
close $description
