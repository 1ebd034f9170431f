# Netlist and parasitic estimate

set level $::env(LEVEL)
set def_file $::env(DEF)
set netlist_file $::env(NETLIST)
set spef_file $::env(SPEF)
source flow/platform.tcl
source flow/$level.cfg.tcl

# read the kit, the SRAMs and the partitions' views
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach block $partitions {
  read_lef build/$block/views/$block.lef
}
foreach lib [concat [corner_libs SS] $sram_libs] {
  read_liberty $lib
}
foreach block $partitions {
  read_liberty build/$block/views/${block}_ss.lib
}

# read the placed level
puts "Reading $def_file"
read_def $def_file
source $rc_script

# write the netlist without taps and end caps, which carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      lappend physical [$cell getName]
    }
  }
}
file mkdir [file dirname $netlist_file]
puts "Writing $netlist_file"
write_verilog -remove_cells $physical $netlist_file

# Estimate the wires from placement, because the level is not routed yet.
puts "Writing $spef_file, estimated from placement"
estimate_parasitics -placement -spef_file $spef_file
puts "Netlist of $level written"
