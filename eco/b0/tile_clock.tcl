# B0 tile: clock trim of the routed tile
#
# Runs between detailed routing and fill. The tile is extracted and timed at
# SS and FF with the specification's derates. A leaf driver of clk (a
# buffer or a clock gate that drives registers) is off by the largest
# distance of its registers' arrivals from the mean of all registers of clk
# at SS, or at FF times the FF weight (the tree spreads about half as wide
# at FF). A driver off by more than the trim tolerance is sized within its
# family to the size that leaves it least off, where that gains at least
# the trim gain and keeps the slew at its registers within the trim's slew
# bound at SS. A late driver that its own size leaves off has its parent
# buffer or clock gate sized too, judged on every group below that parent. The sizes
# are tried on the timer and undone where they do not serve. Hold is
# repaired where the trim breaks it, the edited cells are legalized and
# their nets routed again, and the rounds repeat on a new extraction.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock_edits.tcl
load_stage routed

# register clock pins of the port by leaf driver, found by walking the tree
# down from the port through buffers and clock gates
proc leaf_groups {port} {
  set groups [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && $driver ne ""} {
          dict lappend groups [[$driver getInst] getName] [pin_of $iterm]
        }
      }
    }
    set nets $next
  }
  return $groups
}

# the arrivals of pins, late at SS and early at FF, and their largest slew
proc group_figures {pins} {
  set late {}
  set early {}
  set slew 0.0
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $late $early $slew]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc tree_figures {groups} {
  set late {}
  set early {}
  dict for {driver pins} $groups {
    foreach pin $pins {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late 0] [lindex $late end] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [lindex $early 0] [lindex $early end]]
}

proc report_tree {label groups} {
  lassign [tree_figures $groups] mean low high ff_mean ff_low ff_high
  puts [format "tile clock trim %s: registers of clk at SS mean %.1f ps, %.1f to %.1f ps (%.1f); at FF mean %.1f ps, %.1f to %.1f ps (%.1f)" \
    $label $mean $low $high [expr {$high - $low}] $ff_mean $ff_low $ff_high [expr {$ff_high - $ff_low}]]
  return [list $mean $ff_mean]
}

proc off_by {late early mean ff_mean} {
  global clock_trim_ff_weight
  set off 0.0
  foreach value $late {
    set off [expr {max($off, abs($value - $mean))}]
  }
  foreach value $early {
    set off [expr {max($off, $clock_trim_ff_weight * abs($value - $ff_mean))}]
  }
  return $off
}

# The size of INST within FAMILY that leaves the groups of pins least off,
# by the gain at least and within the slew bound; INST is left as it was.
proc best_size {inst family pin_groups mean ff_mean {off ""}} {
  global clock_trim_sizes clock_trim_gain clock_trim_slew
  if {$off eq ""} {
    set off [groups_off $pin_groups $mean $ff_mean]
  }
  set original [$inst getMaster]
  set best $original
  set best_off $off
  set tried {}
  foreach size [dict get $clock_trim_sizes $family] {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL" || $size eq [$original getName]} {
      continue
    }
    $inst swapMaster $master
    set trial_off [groups_off $pin_groups $mean $ff_mean]
    set trial_slew 0.0
    foreach pins $pin_groups {
      set trial_slew [expr {max($trial_slew, [lindex [group_figures $pins] 2])}]
    }
    lappend tried [format "%s %.1f/%.1f" [string map {_ASAP7_75t ""} $size] $trial_off $trial_slew]
    if {$trial_off < $best_off - $clock_trim_gain && $trial_slew <= $clock_trim_slew} {
      set best $master
      set best_off $trial_off
    }
  }
  $inst swapMaster $original
  return [list $best $best_off $tried]
}

proc groups_off {pin_groups mean ff_mean} {
  set off 0.0
  foreach pins $pin_groups {
    lassign [group_figures $pins] late early
    set off [expr {max($off, [off_by $late $early $mean $ff_mean])}]
  }
  return $off
}

set changed_nets {}
set used_cells {}
set trims 0
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  extract_wires $build_dir/clock_trim_$round.spef
  set groups [leaf_groups clk]
  lassign [report_tree "round $round" $groups] mean ff_mean
  set standing [standing_cells]
  global_route -start_incremental
  set round_trims $trims
  dict for {driver pins} $groups {
    lassign [group_figures $pins] late early
    set off [off_by $late $early $mean $ff_mean]
    if {$off <= $clock_trim_tolerance} {
      continue
    }
    set inst [[ord::get_db_block] findInst $driver]
    set original [$inst getMaster]
    set family [expr {[string match ICG* [$original getName]] ? "ICG" : "BUF"}]
    if {$driver ni $used_cells} {
      lassign [best_size $inst $family [list $pins] $mean $ff_mean] best best_off tried
      if {$best ne $original} {
        size_cell $driver [$best getName]
        lassign [group_figures $pins] new_late new_early
        puts [format "tile clock trim: %s (%d registers) off by %.1f ps, mean %+.1f ps at SS and %+.1f ps at FF, sized %s to %s, now off by %.1f ps, %+.1f and %+.1f ps" \
          $driver [llength $pins] $off [expr {[mean $late] - $mean}] [expr {[mean $early] - $ff_mean}] \
          [$original getName] [$best getName] $best_off [expr {[mean $new_late] - $mean}] [expr {[mean $new_early] - $ff_mean}]]
        incr trims
        set late $new_late
        set off $best_off
      } else {
        puts [format "tile clock trim: %s (%d registers) off by %.1f ps, mean %+.1f ps at SS and %+.1f ps at FF, no size of its own serves (off/slew: %s)" \
          $driver [llength $pins] $off [expr {[mean $late] - $mean}] [expr {[mean $early] - $ff_mean}] [join $tried ", "]]
      }
    }
    if {$off <= $clock_trim_tolerance} {
      continue
    }

    # a late driver: its parent buffer or clock gate, judged on every group
    # below it
    set parent_driver [driver_of [[$inst findITerm [expr {$family eq "ICG" ? "CLK" : "A"}]] getNet]]
    if {[mean $late] < $mean || $parent_driver eq ""} {
      continue
    }
    set parent [$parent_driver getInst]
    set parent_family [expr {[string match ICG* [[$parent getMaster] getName]] ? "ICG" : "BUF"}]
    if {!([is_buffer $parent] || $parent_family eq "ICG") || [$parent getName] in $used_cells} {
      continue
    }
    set below {}
    set parent_off 0.0
    foreach iterm [[$parent_driver getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $groups $load]} {
        lappend below [dict get $groups $load]
        lassign [group_figures [dict get $groups $load]] load_late load_early
        set parent_off [expr {max($parent_off, [off_by $load_late $load_early $mean $ff_mean])}]
      }
    }
    set parent_master [$parent getMaster]
    lassign [best_size $parent $parent_family $below $mean $ff_mean $parent_off] best best_off tried
    if {$best ne $parent_master} {
      size_cell [$parent getName] [$best getName]
      puts [format "tile clock trim: parent %s of %d groups, off by %.1f ps, sized %s to %s, now off by %.1f ps" \
        [$parent getName] [llength $below] $parent_off [$parent_master getName] [$best getName] $best_off]
      incr trims
    } else {
      puts [format "tile clock trim: parent %s of %d groups, off by %.1f ps, no size serves (off/slew: %s)" \
        [$parent getName] [llength $below] $parent_off [join $tried ", "]]
    }
  }

  # Repair the hold misses that the moved leaves make, then route.
  repair_and_route $standing
  if {$trims == $round_trims} {
    break
  }
}

extract_wires $build_dir/clock_trim_final.spef
report_tree after [leaf_groups clk]
puts "tile clock trim: $trims drivers sized"
puts [format "tile clock trim: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

save_stage clock_eco
