source [file dirname [info script]]/../flow/setup.tcl
set out_dir $::env(OUT_DIR)
set def $::env(DEF)
file mkdir $out_dir
set check "cell shares"
set hold_limit_pct 8.0
set slvt_limit_pct 25.0

proc verdict {line} {
  global out_dir
  puts $line
  set file [open $out_dir/result.txt w]
  puts $file $line
  close $file
  exit [expr {[string match "* PASS: *" $line] ? 0 : 1}]
}

if {![file isfile $def]} {
  verdict "$check FAIL: $level, missing $def"
}
read_def $def

# SHARES
# Standard cells are the logic cells of the level: macros, partitions, taps,
# fillers and decaps are left out. A hold buffer is a cell that the repair
# named hold*, or any cell of the kit's hold buffers (HB*). Spare cells
# (spare_<cluster>_*, their ties too) are counted apart and in neither
# share, so that they change neither figure.
set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set hold_cells 0
set hold_area 0.0
set repair_area 0.0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set repair_area [expr {$repair_area + $area}]
    }
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  verdict "$check FAIL: $level, no standard cells in $def"
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set repair_pct [expr {100.0 * $repair_area / $cell_area}]
set file [open $out_dir/shares.txt w]
puts $file [format "standard cells\t%d\t%.1f um2" $cells $cell_area]
puts $file [format "hold buffers\t%d\t%.1f um2\t%.2f%% of cell area" $hold_cells $hold_area $hold_pct]
puts $file [format "  named hold*\t\t%.1f um2\t%.2f%% of cell area" $repair_area $repair_pct]
puts $file [format "  other HB*\t\t%.1f um2\t%.2f%% of cell area" [expr {$hold_area - $repair_area}] \
  [expr {$hold_pct - $repair_pct}]]
puts $file [format "SLVT cells\t%d\t\t%.2f%% of cells" $slvt_cells $slvt_pct]
puts $file [format "spare cells\t%d\t%.1f um2\tin neither share" $spare_cells $spare_area]
close $file

set figure [format "hold buffers %.2f%% of %.0f um2 (limit %.0f%%), SLVT %.2f%% of %d cells (limit %.0f%%), %d spares apart" \
  $hold_pct $cell_area $hold_limit_pct $slvt_pct $cells $slvt_limit_pct $spare_cells]
if {$hold_pct >= $hold_limit_pct || $slvt_pct > $slvt_limit_pct} {
  verdict "$check FAIL: $level, $figure"
}
verdict "$check PASS: $level, $figure"
