# Hold buffer trace of a routed top

source $::env(TRACE_FLOW)/common.tcl

set mode $::env(TRACE_MODE)
set out_dir $::env(TRACE_OUT)
set signoff_dir $::env(TRACE_SIGNOFF)
set constraints $::env(TRACE_SDC)
set started [clock seconds]

proc progress {text} {
  global mode started
  puts "hold trace $mode: $text ([expr {[clock seconds] - $started}] s)"
  flush stdout
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Adding 0.0 turns the timer's -0.0 into 0.0.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12 + 0.0}]
}

# Flat session: the top's sign-off netlist and parasitics with every
# partition's netlist and parasitics, one corner a session. It times the
# worst hold path through each chain that the functional session found,
# and stops.
if {[info exists ::env(TRACE_FLAT_CORNER)]} {
  set corner $::env(TRACE_FLAT_CORNER)
  set chain_list $out_dir/chains_func.tsv
  need_file $chain_list
  set heads {}
  set handle [open $chain_list]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] head buffer
    if {$head eq $buffer} {
      lappend heads $head
    }
  }
  close $handle
  if {[llength $heads] == 0} {
    error "no chain in $chain_list"
  }

  # read the kit at this corner and every level's netlist and parasitics
  foreach lib [concat [corner_libs $corner] $sram_libs] {
    need_file $lib
    read_liberty $lib
  }
  foreach netlist $::env(TRACE_FLAT_NETLISTS) {
    need_file $netlist
    read_verilog $netlist
  }
  link_design $top_module
  foreach entry $::env(TRACE_FLAT_SPEFS) {
    lassign [split $entry =] instance spef
    set spef [string map [list %CORNER% $corner] $spef]
    need_file $spef
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # The top's constraints meet the SRAMs only inside the partitions, so
  # the partitions' derates on their typical-only SRAM views are added.
  set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
    set_timing_derate -early -cell_check 1.10 $sram_cells
    set_timing_derate -late -cell_check 1.10 $sram_cells
  }
  progress "flat at $corner: [llength $heads] chains, worst hold slack [ps [sta::worst_slack_cmd min]] ps"

  set flat_file [open $out_dir/flat_${mode}_$corner.tsv w]
  puts $flat_file [join {chain status slack start end} \t]
  set found 0
  foreach head $heads {
    set ends [find_timing_paths -path_delay min -through [get_pins $head/A]]
    if {[llength $ends] == 0} {
      puts $flat_file [join [list $head none] \t]
      continue
    }
    incr found
    set end [lindex $ends 0]
    puts $flat_file [join [list $head found [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]] \t]
  }
  close $flat_file
  progress "flat at $corner: hold paths through $found of [llength $heads] chains"
  exit
}

# Load the top as the hold repair saw it, the partitions as their views.
need_file $build_dir/final.odb
need_file $build_dir/final.spef
need_file $constraints
foreach corner {SS FF} {
  need_file $signoff_dir/parasitics/$corner.spef
}
load_stage final
proc read_flow_parasitics {} {
  global build_dir
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
  }
}
read_flow_parasitics
progress "loaded $build_dir/final.odb with $constraints and final.spef at ss and ff"

set block [ord::get_db_block]

# kind of an instance's pin as a path end or a chain end
proc inst_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return partition
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Find the hold buffers and group them into chains. A chain is every hold
# buffer reached from one head through nets that hold buffers drive; its
# head is the buffer whose input a cell other than a hold buffer drives.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
if {[dict size $holds] == 0} {
  error "no instance named hold<number> in $build_dir/final.odb"
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set chains {}
dict for {name inst} $holds {
  set input [[$inst findITerm A] getNet]
  set driver [driver_of $input]
  if {$driver ne "" && [dict exists $holds [[$driver getInst] getName]]} {
    continue
  }
  if {$driver eq ""} {
    set root "[[lindex [$input getBTerms] 0] getName] port"
  } else {
    set root "[pin_label $driver] [inst_kind [$driver getInst]]"
  }
  set members {}
  set sinks {}
  set area 0.0
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set member [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend members [$member getName]
    set master [$member getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set output [[$member findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $holds [$load getName]]} {
        lappend pending $load
      } else {
        lappend sinks "[pin_label $iterm] [inst_kind $load]"
      }
    }
    foreach bterm [$output getBTerms] {
      lappend sinks "[$bterm getName] port"
    }
  }
  lappend chains [list $name $members $area $root $sinks]
}
set chained 0
foreach chain $chains {
  incr chained [llength [lindex $chain 1]]
}
if {$chained != [dict size $holds]} {
  error "chains hold $chained buffers of [dict size $holds]"
}
progress "[dict size $holds] hold buffers in [llength $chains] chains"

# Write the chains, one line a buffer.
set chain_file [open $out_dir/chains_$mode.tsv w]
puts $chain_file [join {chain buffer cell area_um2 root root_kind sinks} \t]
foreach chain $chains {
  lassign $chain head members area root sinks
  foreach member $members {
    set master [[dict get $holds $member] getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts $chain_file [join [list $head $member [$master getName] [format %.5f $cell_area] \
      {*}$root [join $sinks ,]] \t]
  }
}
close $chain_file

# Write every instance's cell and area, from the cells' LEF sizes.
if {$mode eq "func"} {
  set cell_file [open $out_dir/cells.tsv w]
  puts $cell_file [join {instance cell area_um2} \t]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $cell_file [join [list [$inst getName] [$master getName] \
      [format %.5f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]] \t]
  }
  close $cell_file
}

# kind of a path's start or end pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [inst_kind $inst]
}

# The worst hold path through a chain's head, as one line: its ends, the
# clock arrivals at both ends, the pessimism credit, uncertainty and
# library hold, and the hold buffers' count and delay on it. The timer
# gives the credit as a negative number and the launch only through the
# skew. An input port launches at its reference register, so its arrival
# is read at the port, which adds the driving cell's 1 ps at FF.
proc trace_chain {head corner} {
  set ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $head/A]]
  if {[llength $ends] == 0} {
    return [list none]
  }
  set end [lindex $ends 0]
  set first_point ""
  set first ""
  set last ""
  set buffers {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_point eq ""} {
      set first_point $arrival
    }
    if {[regexp {^(hold[0-9]+)/(A|Y)$} [get_full_name $pin] -> buffer side]} {
      if {$side eq "A" && $first eq ""} {
        set first $arrival
      }
      if {$side eq "Y"} {
        set last $arrival
        lappend buffers $buffer
      }
    }
  }
  if {$first eq "" || $last eq ""} {
    error "no hold buffer on the hold path through $head at $corner"
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set capture [$end target_clk_arrival]
  set credit [expr {-[$end check_crpr]}]
  set library_hold [$end margin]
  set uncertainty [expr {[$end data_required_time] - $capture - $library_hold + $credit}]
  if {[get_property $start_pin is_port]} {
    set launch $first_point
  } else {
    set launch [ps [expr {[$end clk_skew] + $capture - $credit + $uncertainty}]]
  }
  set end_port [expr {[get_property $end_pin is_port] ? "" : [get_property [get_property $end_pin liberty_port] name]}]
  return [list found [ps [$end slack]] [get_full_name $start_pin] [pin_kind $start_pin] \
    [get_full_name $end_pin] [pin_kind $end_pin] $end_port \
    [format %.3f $launch] [ps $capture] [ps $credit] [ps $uncertainty] [ps $library_hold] \
    [llength [lsort -unique $buffers]] [format %.3f [expr {$last - $first}]]]
}

# Trace every chain at both corners and add the lines to the paths file.
set path_file [open $out_dir/paths_$mode.tsv w]
puts $path_file [join {mode parasitics derate corner chain status slack start start_kind end end_kind end_pin
  launch_clock capture_clock crpr_credit uncertainty library_hold buffers_on_path buffer_delay} \t]
proc trace_all {parasitics derate} {
  global chains path_file mode
  foreach corner {ff ss} {
    set found 0
    foreach chain $chains {
      set head [lindex $chain 0]
      set line [trace_chain $head $corner]
      if {[lindex $line 0] eq "found"} {
        incr found
      }
      puts $path_file [join [list $mode $parasitics $derate $corner $head {*}$line] \t]
    }
    flush $path_file
    progress "$parasitics parasitics, $derate derates, $corner: hold paths through $found of [llength $chains] chains"
  }
}

# the flow's parasitics with the constraints' derates
trace_all flow sdc
progress [format "worst hold slack %.2f ps at ff, %.2f ps at ss" [worst_slack -min -corner ff] [worst_slack -min -corner ss]]

# Boundary pairs: the worst path to every endpoint through a partition's
# data pins, at FF, in the functional mode only.
if {$mode eq "func"} {
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {clk ring_clk scan_en}} {
        continue
      }
      lappend partition_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]/$pin_name]]
    }
  }
  set pair_file [open $out_dir/pairs.tsv w]
  puts $pair_file [join {start start_kind end end_kind slack} \t]
  set ends [find_timing_paths -through $partition_pins -path_delay min -corner ff \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    puts $pair_file [join [list [get_full_name $start_pin] [pin_kind $start_pin] \
      [get_full_name $end_pin] [pin_kind $end_pin] [ps [$end slack]]] \t]
  }
  close $pair_file
  progress "[llength $ends] boundary hold paths through [llength $partition_pins] partition pins"
}

# the sign-off parasitics of the top with the same views and derates
foreach corner {ss ff} {
  read_spef -corner $corner $signoff_dir/parasitics/[string toupper $corner].spef
}
progress "read the sign-off parasitics of $signoff_dir"
trace_all signoff sdc

# The clock paths without derates. Both ends' clocks lose their derate,
# and the data paths keep theirs, so the slack gained is the derate on the
# clock paths that the two ends do not share.
read_flow_parasitics
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -clock -$side -$kind 1.0
  }
}
trace_all flow clock_1.0
close $path_file

# The clock tree from the clk port, with arrivals undrated: the latest at
# SS and the earliest at FF.
if {$mode eq "func"} {
  set tree_file [open $out_dir/clock_tree.tsv w]
  puts $tree_file [join {pin kind cell parent level arrival_ss arrival_ff slew_ss slew_ff} \t]
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL"} {
    error "no clk port on [$block getName]"
  }
  set pending [list [list [$clock_port getNet] port 0]]
  set sinks 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [get_pins [string map {[ \\[ ] \\]} [pin_label $iterm]]]
      set cell [$master getName]
      set kind [expr {[$master isBlock] ? "partition" : [inst_kind $inst]}]
      if {$kind eq "logic" && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set kind buffer
      }
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
      puts $tree_file [join [list [pin_label $iterm] $kind $cell $parent $level {*}$arrivals] \t]
      if {$kind in {buffer gate}} {
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {$output ne ""} {
          lappend pending [list $output [$inst getName] [expr {$level + 1}]]
        }
      } elseif {$kind ne "logic"} {
        incr sinks
      }
    }
  }
  close $tree_file
  if {$sinks == 0} {
    error "no register or partition reached from the clk port"
  }
  progress "clock tree: $sinks sinks of clk"
}

progress "done"
