# Synthesis of a mutated unit for its proof

# Top, output folder and sources
set top $::env(PROOF_TOP)
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count $::env(THREADS)
puts "mutant synthesis: $top, [llength $sources] source files"

# Read the SS libraries as the level's synthesis does
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read the RTL, the named partitions as black boxes, and keep the
# instantiated clock gates
set boxes {}
foreach box $::env(PROOF_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
link_design
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesize for the core clock
create_clock -name clk -period 1.111 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
}
set_clock_latency 0 [all_clocks]
file mkdir $out_dir
synthesize -effort low -stages $out_dir/stages
write_netlist $out_dir/synth.v
puts "mutant synthesis: $top done"
