source [file dirname [info script]]/setup.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# The base is release 1.1's routed top, checked against its recorded hash
# before this step, so the nets below carry the names that its synthesis
# gave them. Each is checked for the driver that it had there.
set touched {}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

proc expect_driver {name inst_name} {
  foreach iterm [[net_of $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string map {\\ {}} [[$iterm getInst] getName]] ne $inst_name} {
        error "net $name is driven by [[$iterm getInst] getName], not $inst_name"
      }
      return
    }
  }
  error "net $name has no driver"
}

proc spare_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    error "no spare $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare $inst_name has no pin $pin"
  }
  return $iterm
}

# A touched net that loses a pin, or is new, is routed again in full. One
# that only gains pins keeps its wires and gets stubs to the new pins.
set gained {}
set lost {}

proc touch {net} {
  global touched
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# Moves a pin to a net. Both the net it leaves and the net it joins are
# rerouted. The spares and their ties are dont_touch, which odb enforces on
# their pins, so the mark is lifted for the edit and set again.
proc connect {iterm net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::lost [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  touch $net
  dict lappend ::gained $net_name "[$inst getName]/[[$iterm getMTerm] getName]"
}

# Frees an output pin that a spare takes over. Its cell keeps its place and
# its inputs, and drives nothing.
proc release_output {inst_name pin} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  dict set ::lost [[$iterm getNet] getName] 1
  $iterm disconnect
}

# ID BITS 15:8 (ECO-1)
# The read register takes bit 8 and bit 9 through inverters whose inputs are
# the low-active read values. The ID select (read & hit_id) reaches bit 8 of
# the ID; now it must reach bit 9 instead.
expect_driver _17913_ _41530_
expect_driver _17912_ _41529_
expect_driver _17927_ _41544_
expect_driver _17926_ _41543_
expect_driver _17745_ _41362_
expect_driver _17746_ _41363_
release_output _41530_ Y
connect [spare_pin spare_1_7 A] _17912_
connect [spare_pin spare_1_7 B] _17745_
connect [spare_pin spare_1_7 Y] _17913_
release_output _41544_ Y
connect [spare_pin spare_1_5 A] _17926_
connect [spare_pin spare_1_5 B] _17746_
connect [spare_pin spare_1_5 Y] _17927_

# CREDIT STALL (ECO-2)
# Synthesis merged credit_ok into the ingress and credit logic, so the stall
# (credit_ok low) is built again beside them from the nets that remain: the
# lane 1 shortage (has_two or has_one of its port, by whether both lanes
# carry one port) and the lane 0 shortage. It is a late net, so it takes as
# few gates as the spares allow before its run along the spine.
expect_driver _17540_ _41157_
expect_driver _17539_ _41156_
expect_driver _17492_ _41109_
expect_driver _17531_ _41148_
expect_driver _10002_ {u_ingress.in_valid[1]$_DFFE_PP_}
expect_driver _17541_ _41158_
expect_driver _17562_ _41179_
connect [spare_pin spare_9_11 A1] _17540_
connect [spare_pin spare_9_11 A2] _17539_
connect [spare_pin spare_9_11 B1] _17492_
connect [spare_pin spare_9_11 B2] _17531_
connect [spare_pin spare_9_11 Y] eco_lane1_credit
connect [spare_pin spare_9_5 A] _17541_
connect [spare_pin spare_9_5 B] _17562_
connect [spare_pin spare_9_5 Y] eco_lane0_credit
connect [spare_pin spare_9_10 A1] _10002_
connect [spare_pin spare_9_10 A2] eco_lane1_credit
connect [spare_pin spare_9_10 B] eco_lane0_credit
connect [spare_pin spare_9_10 Y] eco_credit_stall

# The spine run to the register block, one BUFx2 a stage.
set run_net eco_credit_stall
set stage 0
foreach spare {spare_9_3 spare_7_3 spare_5_3 spare_3_3} {
  incr stage
  connect [spare_pin $spare A] $run_net
  set run_net eco_credit_stall_$stage
  connect [spare_pin $spare Y] $run_net
}

# CREDIT_STALL REGISTER (ECO-2)
# Next state: the synchronous reset wins, then a stall sets the flag, and a
# write of 1 to ERROR[1] (store, hit_error and wdata[1]) clears it. The AO22
# holds the scan input and the kept flag, and the late stall joins last.
expect_driver _12579_ _36323_
expect_driver _15959_ _39590_
expect_driver net1269 rebuffer1269
expect_driver net4535 rebuffer4535
expect_driver net4473 rebuffer4473
connect [spare_pin spare_2_5 A] _12579_
connect [spare_pin spare_2_5 B] _15959_
connect [spare_pin spare_2_5 Y] eco_store_error_n
connect [spare_pin spare_2_7 A] eco_store_error_n
connect [spare_pin spare_2_7 B] net1269
connect [spare_pin spare_2_7 Y] eco_stall_clear

# The OAI21 with B tied high is the NOR2 of the kept flag.
connect [spare_pin spare_2_10 A1] eco_credit_stall_n
connect [spare_pin spare_2_10 A2] eco_stall_clear
connect [spare_pin spare_2_10 B] spare_2_high
connect [spare_pin spare_2_10 Y] eco_stall_keep
connect [spare_pin spare_2_8 A] net4473
connect [spare_pin spare_2_8 B] net4535
connect [spare_pin spare_2_8 Y] eco_stall_capture
connect [spare_pin spare_2_12 A1] net4473
connect [spare_pin spare_2_12 B1] eco_stall_capture
connect [spare_pin spare_2_12 B2] eco_stall_keep
connect [spare_pin spare_2_12 Y] eco_stall_held
connect [spare_pin spare_2_9 A1] eco_stall_capture
connect [spare_pin spare_2_9 A2] $run_net
connect [spare_pin spare_2_9 B] eco_stall_held
connect [spare_pin spare_2_9 Y] eco_stall_d_n
connect [spare_pin spare_2_0 A] eco_stall_d_n
connect [spare_pin spare_2_0 Y] eco_stall_d
connect [spare_pin spare_2_13 D] eco_stall_d
connect [spare_pin spare_2_13 CLK] clknet_leaf_78__15435_
connect [spare_pin spare_2_13 QN] eco_credit_stall_n

# SCAN
# The flop joins its chain just ahead of UNDERFLOW's flop, on the same clock
# leaf, after the flop that fed UNDERFLOW's scan input. UNDERFLOW's own
# output net runs on M5, so the flop is not put after it, which would take
# a pin off that net.
set next_flop [[ord::get_db_block] findInst {u_csr.underflow_flag$_SDFF_PP0_}]
set chain_net [[$next_flop findITerm SI] getNet]
expect_driver [$chain_net getName] {u_csr.count_low[1]$_SDFF_PP0_}
connect [spare_pin spare_2_12 A2] [$chain_net getName]
connect [$next_flop findITerm SI] eco_credit_stall_n

# READ (ERROR[1])
# Bit 1 of the read value gains read & hit_error & CREDIT_STALL: the AOI22
# takes the place of the inverter that drove the read register.
expect_driver _17758_ _41375_
expect_driver _17757_ _41374_
expect_driver _12561_ _36305_
connect [spare_pin spare_2_6 A] _15959_
connect [spare_pin spare_2_6 B] _12561_
connect [spare_pin spare_2_6 Y] eco_read_error_n
release_output _41375_ Y
connect [spare_pin spare_2_11 A1] _17757_
connect [spare_pin spare_2_11 A2] eco_read_error_n
connect [spare_pin spare_2_11 B1] _17757_
connect [spare_pin spare_2_11 B2] eco_credit_stall_n
connect [spare_pin spare_2_11 Y] _17758_

# ROUTING CLASSES
# A stub starts from the old pin nearest to the new ones. A net routed again
# in full must have had no wire above M4, which the patch may not change.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set file [open $build_dir/touched_nets.tsv w]
puts $file "net\tkind\tanchor\tnew_pins\told_layers"
set stubs 0
foreach name [lsort $touched] {
  set net [$block findNet $name]
  set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
  }
  if {[dict exists $lost $name] || $wire eq "NULL"} {
    foreach layer $layers {
      if {$layer ni {M1 M2 M3 M4}} {
        error "net $name must be routed again but has wires on $layer"
      }
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $file "$name\tfull\t\t$new_pins\t[lsort $layers]"
    continue
  }
  set sx 0
  set sy 0
  foreach pin $new_pins {
    lassign [split $pin /] inst_name pin_name
    lassign [pin_point [[$block findInst $inst_name] findITerm $pin_name]] x y
    set sx [expr {$sx + $x / [llength $new_pins]}]
    set sy [expr {$sy + $y / [llength $new_pins]}]
  }
  set best {}
  set best_distance inf
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin in $new_pins} {
      continue
    }
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $pin
    }
  }
  puts $file "$name\tstub\t$best\t$new_pins\t[lsort $layers]"
  incr stubs
}
close $file
puts "touched nets: [llength $touched], of which $stubs keep their wires and gain stubs"
save_step netlist
