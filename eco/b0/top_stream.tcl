# GDS stream-out of the B0 top

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. .. flow]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set partition_dirs $::env(PARTITION_DIRS)
source $flow_dir/platform.tcl
source $flow_dir/$level.cfg.tcl

# Partitions come in as abstracts and leave as their own layouts. Their
# paths are made absolute, because the reader looks for a relative LEF path
# in the DEF's folder.
set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs]
set blocks {}
foreach block $partitions {
  set dir [file normalize [dict get $partition_dirs $block]]
  lappend lefs $dir/views/$block.lef
  lappend blocks $dir/final.gds
}

puts "Streaming $build_dir/final.def to $build_dir/final.gds with [join $blocks {, }]"
exec klayout -zz -r $flow_dir/stream_gds.py \
  -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds -rd layer_map=$layer_map \
  -rd lef_files=$lefs -rd cell_gds=$cell_gds -rd block_gds=$blocks >@ stdout 2>@ stderr
