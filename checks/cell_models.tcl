# Cell models from Liberty

yosys -import
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set output $::env(MODELS)

# read the functions of every group and Vt at the typical corner
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
write_verilog -noattr $output

# Add an empty module for each filler, decap and tap, which Liberty lacks
# and a routed netlist still lists.
set models [open $output a]
foreach vt {R L SL} {
  set lef [open $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set macro ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s+CLASS CORE (SPACER|WELLTAP) ;} $line]} {
      puts $models "module $macro;\nendmodule\n"
      set macro ""
    }
  }
  close $lef
}
close $models
puts "Cell models written to $output"
