# GDS stream-out of a level

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source $flow_dir/platform.tcl
source $flow_dir/$level.cfg.tcl

# Partitions come in as abstracts and leave as their own layouts.
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
set blocks {}
foreach block $partitions {
  lappend lefs build/$block/views/$block.lef
  lappend blocks build/$block/final.gds
}

puts "Streaming $build_dir/final.def to $build_dir/final.gds"
exec klayout -zz -r $flow_dir/stream_gds.py \
  -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds -rd layer_map=$layer_map \
  -rd lef_files=$lefs -rd cell_gds=$cell_gds -rd block_gds=$blocks >@ stdout 2>@ stderr
