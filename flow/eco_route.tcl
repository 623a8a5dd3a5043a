source [file dirname [info script]]/setup.tcl

# A scratch session from the DEF, in which only the touched nets are
# routed. The router moves any wire that stands in its way, whatever its
# type, so every other net is made special here, its wires turned into
# special wires that it must leave as they are. The routes found here are
# spliced into the patched DEF afterwards, and nothing else of this session
# is kept.
read_def $build_dir/netlist.def
set block [ord::get_db_block]

set stub {}
set anchor {}
set full {}
set file [open $build_dir/touched_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind anchor_pin new_pins
  if {$kind eq "stub"} {
    dict set stub $name $new_pins
    dict set anchor $name $anchor_pin
  } else {
    lappend full $name
  }
}
close $file

# WIRES INTO SPECIAL WIRES
# For a stub net, the via down to its anchor pin and the M1 under it stay
# out, since the router takes them for metal that shuts the pin in.
proc wire_to_special {net {keep_out {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {$keep_out ne {}} {
      lassign $keep_out x0 y0 x1 y1
      if {[$shape isVia]} {
        set lower [[[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getBottomLayer] getName]
      } else {
        set lower [[$shape getTechLayer] getName]
      }
      if {$lower eq "M1" && [$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        continue
      }
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set xy [$shape getViaXY]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $full} {
    continue
  }
  if {[dict exists $stub $name]} {
    lassign [split [dict get $anchor $name] /] inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    incr shapes [wire_to_special $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    continue
  }
  incr shapes [wire_to_special $net]
  $net setSpecial
  incr held
}
puts "held nets: $held, shapes made special: $shapes"

# STUBS
# A net that only gains pins keeps its wires. Its new pins are routed to the
# one old pin nearest to them, and its other pins leave the net for the
# session, so that the router connects only those.
dict for {name new_pins} $stub {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin ne [dict get $anchor $name] && $pin ni $new_pins} {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
}

# ROUTE
# Only M1 to M4 may change, below the clock trunks on M5 and the top's
# wires on M6 and M7.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4
write_def $build_dir/eco_routes.def
