# Clock tree of a routed level at one corner: the tree's stages from the
# clock port and the insertion delay of the registers and SRAMs
#
# One corner a session, as the timing views are written. Reads the level's
# final database, extracts its wires with the kit's rules and times the
# clock with the level's constraints, so that the figures carry the
# specification's derates (late at SS, early at FF).
#
# LEVEL, BUILD_DIR: the level and its layout folder
# CORNER: ss or ff
# TREE_INPUT: driven (default), the clock port driven as the constraints
#   set it; or ideal, the constraints without their driving cells, as the
#   timing views are written
# TREE_STAGE: final (default, wires extracted) or cts (wires estimated)
# TREE_REPORT: the report to write; its summary line reads
#   insertion CLOCK CORNER REGISTERS MEAN MIN MAX

source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner $::env(CORNER)
set clock_port [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [string toupper $corner]] $sram_libs] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "final"}]
read_db $build_dir/$stage.odb
set input [expr {[info exists ::env(TREE_INPUT)] ? $::env(TREE_INPUT) : "driven"}]
set tree_sdc $constraints
if {$input eq "ideal"} {
  set tree_sdc [file rootname $::env(TREE_REPORT)].sdc
  set sdc_file [open $tree_sdc w]
  foreach line [split [read [open $constraints]] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $sdc_file $line
    }
  }
  close $sdc_file
}
set ::clock_tree_built 1
read_sdc $tree_sdc
set_propagated_clock [all_clocks]
source $rc_script
if {$stage eq "cts"} {
  # Before routing, the clock's wires are estimated on M5 as the tree
  # stage does.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_wires [file rootname $::env(TREE_REPORT)].spef
}

set arrival [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_arrival {iterm} {
  global arrival
  set pin [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]]
  return [get_property $pin $arrival]
}

# Walk the tree from the port: each buffer, inverter or clock gate is a
# stage; every other input on a clock net is a sink.
set stages {}
set sinks {}
set frontier [list [list [[$block findBTerm $clock_port] getNet] 0 ""]]
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net depth gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output [$out getNet]
        }
      }
      set is_stage [expr {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && $output ne ""}]
      if {$is_stage && [string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {$is_stage} {
        set fanout 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            incr fanout
          }
        }
        lassign [$inst getLocation] x y
        lappend stages [list [expr {$depth + 1}] $master [$inst getName] $fanout \
          [pin_arrival $iterm] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set below [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
        lappend next [list $output [expr {$depth + 1}] $below]
      } else {
        lappend sinks [list $depth $master [pin_name $iterm] [pin_arrival $iterm] $gate [$net getName]]
      }
    }
  }
  set frontier $next
}

set report [open $::env(TREE_REPORT) w]
puts $report "# Clock tree of $level ($build_dir/$stage.odb) at [string toupper $corner], clock $clock_port"
puts $report "# clock port [expr {$input eq "ideal" ? "with an ideal edge, as in the timing views" : "driven as the constraints set it"}]"
puts $report "# arrivals in ps from the port, [expr {$corner eq "ss" ? "late" : "early"}], with the constraints' derates"

# stages by depth: count of each master, the input arrival range
puts $report "\n# stage depth, cells by master, fanout range, input arrival range (ps)"
set depths [lsort -integer -unique [lmap stage $stages {lindex $stage 0}]]
foreach depth $depths {
  set masters [dict create]
  set fanouts {}
  set arrivals {}
  foreach stage $stages {
    lassign $stage stage_depth master name fanout time
    if {$stage_depth == $depth} {
      dict incr masters $master
      lappend fanouts $fanout
      lappend arrivals $time
    }
  }
  set fanouts [lsort -integer $fanouts]
  set arrivals [lsort -real $arrivals]
  puts $report [format "stages %d: %-60s fanout %d to %d, input at %.1f to %.1f" $depth \
    [join [lmap {m c} $masters {format "%s x%d" [string map {_ASAP7_75t ""} $m] $c}] ", "] \
    [lindex $fanouts 0] [lindex $fanouts end] [lindex $arrivals 0] [lindex $arrivals end]]
}

# sinks by depth and kind
puts $report "\n# sinks: kind, stages above them, count, arrival mean, min and max (ps)"
set groups [dict create]
set registers {}
set srams {}
set gated [dict create]
foreach sink $sinks {
  lassign $sink depth master name time gate
  if {$gate ne ""} {
    dict lappend gated $gate [list $depth $time]
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
  dict lappend groups "$kind $depth" $time
  if {$kind eq "sram"} {
    lappend srams $time
  } else {
    lappend registers $time
  }
}
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%d %.1f %.1f %.1f" [llength $values] [expr {$total / [llength $values]}] \
    [lindex $values 0] [lindex $values end]]
}
foreach key [lsort [dict keys $groups]] {
  puts $report "sinks $key [summary [dict get $groups $key]]"
}

# the root's drive and the first stages, cell by cell
puts $report "\n# stages 1 to 3, cell by cell: depth, master, instance, fanout, input arrival, location (um)"
foreach stage [lsort -integer -index 0 $stages] {
  if {[lindex $stage 0] <= 3} {
    puts $report [format "stage %d %s %s %d %.1f %.2f %.2f" {*}$stage]
  }
}
# clock gates: the stages above each gate, its fanout, and its sinks
puts $report "\n# clock gates: depth, master, instance, fanout, sinks, sink depths, sink arrival mean (ps)"
foreach stage [lsort -integer -index 0 $stages] {
  lassign $stage depth master name fanout
  if {[string match ICG* $master] && [dict exists $gated $name]} {
    set below [dict get $gated $name]
    set sink_depths [lsort -integer -unique [lmap sink $below {lindex $sink 0}]]
    set total 0.0
    foreach sink $below {
      set total [expr {$total + [lindex $sink 1]}]
    }
    puts $report [format "gate %d %s %s %d %d %s %.1f" $depth $master $name $fanout [llength $below] \
      [join $sink_depths ,] [expr {$total / [llength $below]}]]
  }
}
# TREE_SINKS, if set, names a file for every sink: arrival, depth, leaf net, pin
if {[info exists ::env(TREE_SINKS)]} {
  set sink_file [open $::env(TREE_SINKS) w]
  foreach sink [lsort -real -index 3 $sinks] {
    lassign $sink depth master name time gate net
    puts $sink_file [format "%.1f %d %s %s" $time $depth $net $name]
  }
  close $sink_file
}
puts $report "\ninsertion $clock_port $corner [summary $registers]"
if {[llength $srams] > 0} {
  puts $report "insertion_sram $clock_port $corner [summary $srams]"
}
close $report
puts "Wrote $::env(TREE_REPORT)"
