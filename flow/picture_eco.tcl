source [file dirname [info script]]/setup.tcl
read_def $build_dir/final.def

# The change: its touched nets and the spares highlighted over the block,
# whose other wiring is left out, along the spine and beside the register
# block. Selection needs the viewer's session, so this runs under -gui
# offscreen and exits at the end.
set file [open $build_dir/touched_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  select -type Net -name [lindex [split $line \t] 0] -highlight 0
}
close $file
select -type Inst -name {spare_*} -highlight 1
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -area {0 85 347.49 148} -resolution 0.35 {*}$options $build_dir/eco_spine.png
save_image -area {25 88 70 110} -resolution 0.06 {*}$options $build_dir/eco_register_block.png
exit
