# Layout picture

source [file join [file dirname [file normalize [info script]]] platform.tcl]
set level $::env(LEVEL)
set stage $::env(STAGE)
set image $::env(IMAGE)
source [file join [file dirname [file normalize [info script]]] $level.cfg.tcl]

# read the physical views and the placed DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach block $partitions {
  read_lef build/$block/views/$block.lef
}
read_def build/$level/$stage.def

# Draw cells and macros without the supply wires.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} \
  $image
puts "Wrote $image"
