source [file dirname [info script]]/../flow/setup.tcl
set stage $::env(STAGE)
set table $::env(TABLE)

# DESIGN
# The synthesized netlist, or one checkpoint of the layout.
if {$stage eq "synth"} {
  set source $build_dir/synth.v
  if {![file isfile $source]} {
    error "cell growth: no $source"
  }
  read_verilog $source
  link_design $level
} else {
  set source $build_dir/$stage.odb
  if {![file isfile $source]} {
    error "cell growth: no $source"
  }
  read_db $source
}

# KINDS
# Spares by their names, ties among them. Other ties and physical-only
# cells by their LEF class, the rest by the names that the steps give their
# cells. What keeps a netlist name is synthesis' logic, the scan flops
# swapped under their own names included.
set name_kinds {
  {^scan_lockup_}                          lockup
  {^scan_out_buffer_}                      scan_out_buffer
  {^(input|output)[0-9]+$}                 port_buffer
  {^(clkbuf_|scan_clk[0-9]+_buffer$)}      clock_tree
  {^(load_slew|max_length|fanout|wire)[0-9]+$} design_repair
  {^(rebuffer|split|clone|remap)[0-9]+}    setup_repair
  {^hold[0-9]+$}                           hold_repair
  {^hold_enable_}                          enable_hold_eco
}
set kinds {synthesis lockup scan_out_buffer port_buffer clock_tree design_repair setup_repair
  hold_repair enable_hold_eco spare tie tap fill other_physical}

proc cell_kind {inst} {
  global name_kinds
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    return spare
  }
  set type [[$inst getMaster] getType]
  switch -- $type {
    CORE_TIEHIGH - CORE_TIELOW {return tie}
    CORE_WELLTAP {return tap}
    CORE_SPACER {return fill}
    CORE {}
    default {return other_physical}
  }
  set name [$inst getName]
  foreach {pattern kind} $name_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return synthesis
}

# COUNT
foreach kind $kinds {
  set cells($kind) 0
  set area($kind) 0.0
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set kind [cell_kind $inst]
  incr cells($kind)
  set area($kind) [expr {$area($kind) + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
if {$cells(synthesis) == 0} {
  error "cell growth: no logic cells in $source"
}

# TABLE
# One line a stage and kind, appended, so that a level's stages in order
# make one file.
set file [open $table a]
foreach kind $kinds {
  puts $file [format "%s\t%s\t%s\t%d\t%.2f" $level $stage $kind $cells($kind) $area($kind)]
}
close $file
puts [format "%s %s: %d standard cells, %d macros" $level $stage \
  [expr {[tcl::mathop::+ {*}[lmap kind $kinds {expr {$kind in {tap fill other_physical} ? 0 : $cells($kind)}}]]}] $macros]
