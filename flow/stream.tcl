# GDS stream-out of a level

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Partitions come in as abstracts and leave as their own layouts.
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
set blocks {}
foreach block $partitions {
  lappend lefs [partition_dir $block]/views/$block.lef
  lappend blocks [partition_dir $block]/final.gds
}

puts "Streaming $build_dir/final.def to $build_dir/final.gds"
exec klayout -zz -r $flow_dir/stream_gds.py \
  -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds -rd layer_map=$layer_map \
  -rd lef_files=$lefs -rd cell_gds=$cell_gds -rd block_gds=$blocks >@ stdout 2>@ stderr
