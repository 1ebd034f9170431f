# Edits on the clock tree of a routed database
#
# Shared by the top's clock balance (clock_eco.tcl) and revision B0's tile
# clock trim: delaying or advancing a net by a stage, sizing its driver,
# repairing hold, and legalizing and routing the edited cells and nets
# again. The edits gather the nets that they touch in changed_nets and
# the cells that they sized in used_cells.

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc pin_of {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Put a buffer ahead of the buffer that drives a net, which delays the net.
proc delay_net {net cell} {
  global changed_nets
  set block [ord::get_db_block]
  set leaf [[driver_of $net] getInst]
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set name [string map {. _ / _ \\ _ [ _ ] _} [$net getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_balance_$name]
  set delayed [odb::dbNet_create $block clknet_balance_$name]
  $delayed setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
  lassign [$leaf getLocation] x y
  $buffer setLocation $x [expr {$y - [[$leaf getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend changed_nets $feed $delayed
  return [$buffer getName]
}

# Feed the buffer that drives a net from one stage further up the tree,
# which makes the net earlier by that stage. A stage left without loads is
# removed.
proc advance_net {net} {
  global changed_nets
  set cell [[driver_of $net] getInst]
  set input [$cell findITerm A]
  set feed [$input getNet]
  set stage [[driver_of $feed] getInst]
  if {![is_buffer $stage]} {
    error "[$cell getName] is fed by [$stage getName], which is no buffer"
  }
  set upstream [[$stage findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  lappend changed_nets $upstream $feed
  set skipped [$stage getName]
  if {[llength [$feed getITerms]] == 1} {
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $feed
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $feed]
  }
  return $skipped
}

# Size the buffer that drives a net, and the clock gate ahead of it if
# there is one, to the sizes that make the net earliest at SS, and return
# the time gained.
proc upsize_net {net parent_too} {
  global balance_sizes changed_nets used_cells
  set leaf [[driver_of $net] getInst]
  set cells [list $leaf]
  set feed_driver [driver_of [[$leaf findITerm A] getNet]]
  if {$feed_driver ne "" && ([string match ICG* [[[$feed_driver getInst] getMaster] getName]] || $parent_too)} {
    lappend cells [$feed_driver getInst]
  }
  set pin [pin_of [driver_of $net]]
  set start [get_property $pin arrival_max_rise]
  set sized {}
  foreach cell $cells {
    if {[$cell getName] in $used_cells} {
      continue
    }
    set original [$cell getMaster]
    set best $original
    set best_arrival [get_property $pin arrival_max_rise]
    set family [expr {[string match ICG* [$original getName]] ? "ICG" : "BUF"}]
    foreach size [dict get $balance_sizes $family] {
      set master [[ord::get_db] findMaster $size]
      if {$master eq "NULL" || [$master getName] eq [$original getName]} {
        continue
      }
      $cell swapMaster $master
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $best_arrival - 0.5} {
        set best $master
        set best_arrival $arrival
      }
    }
    $cell swapMaster $best
    if {$best ne $original} {
      lappend used_cells [$cell getName]
      lappend sized "[$cell getName] [$best getName]"
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
  return [list [join $sized ", "] [expr {$start - [get_property $pin arrival_max_rise]}]]
}

# Size a cell, whose nets are then routed again.
proc size_cell {name size} {
  global changed_nets used_cells
  set cell [[ord::get_db_block] findInst $name]
  $cell swapMaster [[ord::get_db] findMaster $size]
  lappend used_cells $name
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
}

# Legalize the new and resized cells alone, with the others locked, and route
# the changed nets again. Fill follows in the next stage. A cell that hold
# repair sized to a wider footprint is left free too, since locked at its
# old place it would overlap its neighbours.
proc route_edits {standing} {
  global changed_nets build_dir top_layer used_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing $name]
        && [dict get $standing $name] == [[$inst getMaster] getWidth]
        && $name ni $used_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -guide_file $build_dir/route.guide
  detailed_route -output_drc $build_dir/clock_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  global_connect
  set changed_nets {}
}

# Repair the hold misses that the edits made, in every mode that the session
# times, then legalize and route them.
proc repair_and_route {standing} {
  estimate_parasitics -placement
  set worst [worst_slack -min -corner ff]
  if {[info exists ::shift_scenes]} {
    foreach scene $::shift_scenes {
      set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
    }
  }
  if {$worst < 0} {
    repair_timing -hold -hold_margin 0 {*}[hold_repair_options]
  }
  route_edits $standing
}

# Every cell of the block, with the width of its master
proc standing_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getWidth]
  }
  return $names
}
