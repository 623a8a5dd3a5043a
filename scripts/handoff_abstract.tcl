source [file dirname [info script]]/../flow/setup.tcl
set out $::env(OUT)
set_thread_count 1
load_step final

# SUPPLY PINS
# A level without supply ports of its own (the top, which the bumps feed from
# above) gets them from its straps on the highest layer of each supply, here
# the M9 mesh. Without them the abstract would list every shape of the grid,
# rails and vias included, as the supply pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set shapes {}
  set top_level -1
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set shapes {}
      }
      if {[$layer getRoutingLevel] == $top_level} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$shapes eq {}} {
    error "supply net [$net getName] has no shapes"
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  puts "supply pin [$net getName]: [llength $shapes] shapes on [[lindex $shapes 0 0] getName]"
}

# Every layer that holds a shape anywhere in the level is closed over the
# whole outline, as in the partition's own abstract. The report lists them.
write_abstract_lef -bloat_occupied_layers $out.new
file rename -force $out.new $out

set file [open $out]
set text [read $file]
close $file
set obstruction {}
regexp {\n  OBS\n(.*?)\n  END} $text -> obstruction
set closed [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s+LAYER (\S+) ;} $obstruction] {set name}]]
puts "closed layers: [join $closed { }]"
