# Synthesis of one level

# Level, output folder and sources
set level $::env(LEVEL)
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count $::env(THREADS)
puts "synthesis: $level, [llength $sources] source files"

# Read the SS libraries, RVT first so that it sets the units and the base Vt
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}

# Read the SRAM views last, because they are in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

# Bar the platform's weak cells, flops without a scan twin, latches, and the
# scan flops and clock gates that only the layout flow places
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep every register of the RTL under its own name and polarity, so that the
# netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read the RTL, the partitions being black boxes at the top
if {$level eq "cluster"} {
  read_rtl -top cluster -blackbox pe_tile -blackbox reduction {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Count port budgets from the registers' clock edge, as the constraints do once
# the tree is built, and not from the clock port
set_clock_latency 0 [all_clocks]

# Keep 300 ps of every path out of the control store for the B0 index adders.
# SRAM_PATH_RESERVE gives another reserve, and 0 times the paths as they are.
set sram_path_reserve 300
if {[info exists ::env(SRAM_PATH_RESERVE)]} {
  set sram_path_reserve $::env(SRAM_PATH_RESERVE)
}
if {$level eq "pe_tile" && $sram_path_reserve > 0} {
  set_path_margin $sram_path_reserve -from [get_cells -filter "ref_name == fakeram_256x64" *]
}

# Synthesize
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Write reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check > $out_dir/synth_self_check.txt
write_register_record $out_dir/synth_registers.tsv

# Count cells by kind and threshold voltage
set kinds {flops DFF* clock_gates ICG* buffers {BUF* HB*} inverters {INV* CKINV*} ties TIE* srams fakeram* partitions {pe_tile reduction}}
set counts [dict create cells 0 logic_cells 0 rvt 0 lvt 0 slvt 0 area 0.0]
foreach kind [dict keys $kinds] {
  dict set counts $kind 0
}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts cells
  set found other
  dict for {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $ref]} {
        set found $kind
      }
    }
  }
  if {$found ne "other"} {
    dict incr counts $found
  }
  if {$found ni {buffers ties}} {
    dict incr counts logic_cells
  }
  switch -glob -- $ref {
    *_ASAP7_75t_R {dict incr counts rvt}
    *_ASAP7_75t_L {dict incr counts lvt}
    *_ASAP7_75t_SL {dict incr counts slvt}
  }
  if {![catch {get_property $cell area} area] && $area ne ""} {
    dict set counts area [expr {[dict get $counts area] + $area}]
  }
}
set report [open $out_dir/synth_counts.txt w]
puts $report "level $level"
dict for {name value} $counts {
  puts $report "$name $value"
}
set std_cells [expr {max(1, [dict get $counts rvt] + [dict get $counts lvt] + [dict get $counts slvt])}]
foreach vt {rvt lvt slvt} {
  puts $report [format "%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / $std_cells}]]
}
close $report

# Write the netlist
write_netlist $out_dir/synth.v
puts "synthesis: $level done, [dict get $counts cells] cells, [dict get $counts flops] flops"
