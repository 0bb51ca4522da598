# Clock tree balancing after the tree builder (record c03)
#
# The tree builder gives every clk_a sink about nine stages from the port, but its free leaf clusters at the far
# ends of the band and the branches under u_buf's hold and select gates ended 60 to 100 ps after the rest in run
# f2. ilkb_clock_balance works on the tree in three steps, each judged by the latest and earliest sink at the
# slow corner with wires estimated from placement:
# - Late branches move up a level: a branch's input leaves its parent buffer for the parent's own input net,
#   which saves that buffer's delay for every sink below. It never crosses a clock gate; above a gate it moves
#   the gate itself. It picks the highest branch whose sinks are all late enough to stay above the floor after
#   the move, so the tree keeps its shape. A round that makes the latest sink later is undone, and the moves
#   then go one at a time.
# - A root-level net whose load stops the moves is split: a twin of its driver takes the later half of its
#   branches.
# - Early branches move down a level, onto the output of a buffer beside them, while the earliest sink gets
#   later and the latest does not.
#
# Sourced from post_cts.tcl.

proc ilkb_clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend children [list $inst [$inst findITerm Y]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $inst [$inst findITerm GCLK]]
    }
  }
  return $children
}

proc ilkb_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } elseif {[$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ilkb_clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest -1.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  return $latest
}

# Walks the tree below net; fills ::ilkb_node_range (inst name -> {min max count}) and returns {min max count}.
proc ilkb_clock_walk {net} {
  set lo 1e9
  set hi -1e9
  set count 0
  foreach iterm [ilkb_clock_sinks $net] {
    set time [ilkb_clock_arrival $iterm]
    set lo [expr {min($lo, $time)}]
    set hi [expr {max($hi, $time)}]
    incr count
  }
  foreach child [ilkb_clock_children $net] {
    lassign $child inst output
    if {[$output getNet] eq "NULL"} continue
    lassign [ilkb_clock_walk [$output getNet]] child_lo child_hi child_count
    dict set ::ilkb_node_range [$inst getName] [list $child_lo $child_hi $child_count]
    set lo [expr {min($lo, $child_lo)}]
    set hi [expr {max($hi, $child_hi)}]
    incr count $child_count
  }
  return [list $lo $hi $count]
}

proc ilkb_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc ilkb_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net that a branch would move to, or "" where it may not move: the parent must be a tree buffer
# (clkbuf_* or a buffer the tree builder made from a clock net), and the net above it must not be driven by the
# root or trunk buffer, whose long wires along the band the move would load.
proc ilkb_clock_hop_net {inst} {
  set parent [ilkb_clock_driver [[ilkb_clock_input $inst] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { return "" }
  set above [[$parent findITerm A] getNet]
  if {$above eq "NULL" || [llength [$above getBTerms]]} { return "" }
  set grand [ilkb_clock_driver $above]
  if {$grand eq ""} { return "" }
  if {[regexp {_(root|trunk)_buffer} [$grand getName]]} { return "" }
  return $above
}

# Branches to move below net: the highest ones whose latest sink is over target and whose earliest sink stays
# above floor once a stage (gain ps) is taken off.
proc ilkb_clock_pick {net target floor gain} {
  set picked {}
  foreach child [ilkb_clock_children $net] {
    lassign $child inst output
    set name [$inst getName]
    if {![dict exists $::ilkb_node_range $name]} continue
    lassign [dict get $::ilkb_node_range $name] lo hi
    if {$hi <= $target} continue
    if {$lo - $gain >= $floor && [ilkb_clock_hop_net $inst] ne ""} {
      lappend picked $inst
    } else {
      lappend picked {*}[ilkb_clock_pick [$output getNet] $target $floor $gain]
    }
  }
  return $picked
}

# A root-level net split in two: a twin of its driver, beside it on the same input net, takes the half of the
# net's branches that end latest. Used when a move onto that net has made the latest sink later, that is when
# the net's own load sets the delay.
proc ilkb_clock_split {net} {
  set block [ord::get_db_block]
  set driver [ilkb_clock_driver $net]
  set name [$driver getName]_twin
  set index 1
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name [$driver getName]_twin[incr index]
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set branches {}
  foreach child [ilkb_clock_children $net] {
    set inst [lindex $child 0]
    if {![dict exists $::ilkb_node_range [$inst getName]]} continue
    lappend branches [list $inst [lindex [dict get $::ilkb_node_range [$inst getName]] 1]]
  }
  set branches [lsort -real -decreasing -index 1 $branches]
  set half [expr {[llength $branches] / 2}]
  foreach branch [lrange $branches 0 [expr {$half - 1}]] {
    set iterm [ilkb_clock_input [lindex $branch 0]]
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts [format "ilkb balance: %s split, %d of its %d branches moved to %s" [$net getName] $half [llength $branches] \
    [$twin getName]]
  lappend ::ilkb_split_nets [$net getName] [$twin_net getName]
}

# true where net's driver hangs directly on the root or trunk buffer
proc ilkb_clock_top {net} {
  set driver [ilkb_clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
  set above [ilkb_clock_driver [[$driver findITerm A] getNet]]
  return [expr {$above ne "" && [regexp {_(root|trunk)_buffer} [$above getName]]}]
}

proc ilkb_clock_balance {root_net target floor gain rounds max_added max_moves} {
  set block [ord::get_db_block]
  set net [$block findNet $root_net]
  if {$net eq "NULL"} { error "clock_balance.tcl: no net $root_net" }
  set moved_total 0
  set ::ilkb_balance_parents {}
  set rejected {}
  set ::ilkb_split_nets {}
  set moves {}
  set batch $max_moves
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set ::ilkb_node_range {}
    lassign [ilkb_clock_walk $net] lo hi count
    puts [format "ilkb balance: %s round %d: %d sinks, earliest %.1f ps, latest %.1f ps" $root_net $round $count $lo $hi]
    # A round that makes the latest sink later is undone. After that the moves go one at a time, and a single
    # move that fails is not tried again.
    if {[llength $moves] && $hi >= $last_hi} {
      foreach undo $moves {
        lassign $undo iterm old_net
        $iterm disconnect
        $iterm connect $old_net
      }
      puts [format "ilkb balance: the last round's %d moves made the latest sink later (%.1f ps against %.1f ps), undone" \
        [llength $moves] $hi $last_hi]
      incr moved_total -[llength $moves]
      set batch 1
      if {[llength $moves] == 1} {
        set target_net [ilkb_clock_hop_net [[lindex $moves 0 0] getInst]]
        if {[ilkb_clock_top $target_net] && [$target_net getName] ni $::ilkb_split_nets} {
          ilkb_clock_split $target_net
          set batch $max_moves
          set rejected {}
        } else {
          lappend rejected [[[lindex $moves 0 0] getInst] getName]
        }
      }
      set moves {}
      continue
    }
    set last_hi $hi
    if {$round == $rounds} break
    set moves {}
    set added {}
    set picked {}
    foreach inst [ilkb_clock_pick $net $target $floor $gain] {
      if {[$inst getName] in $rejected} continue
      lappend picked [list $inst [lindex [dict get $::ilkb_node_range [$inst getName]] 1]]
    }
    foreach pick [lsort -real -decreasing -index 1 $picked] {
      if {[llength $moves] >= $batch} break
      set inst [lindex $pick 0]
      set iterm [ilkb_clock_input $inst]
      set old_net [$iterm getNet]
      set new_net [ilkb_clock_hop_net $inst]
      # A net takes at most max_added new branches a round: in a trial on run f2's tree, 20 gates and leaf buffers
      # moved onto one root-level net in one round made every sink below it 55 ps later.
      if {[dict exists $added [$new_net getName]] && [dict get $added [$new_net getName]] >= $max_added} continue
      dict incr added [$new_net getName]
      lassign [dict get $::ilkb_node_range [$inst getName]] branch_lo branch_hi branch_count
      puts [format "ilkb balance:   %s (%d sinks, %.1f to %.1f ps) from %s to %s" [$inst getName] $branch_count \
        $branch_lo $branch_hi [$old_net getName] [$new_net getName]]
      lappend ::ilkb_balance_parents [ilkb_clock_driver $old_net]
      $iterm disconnect
      $iterm connect $new_net
      lappend moves [list $iterm $old_net]
    }
    if {![llength $moves]} break
    incr moved_total [llength $moves]
  }

  # Then the earliest branches go down a level: onto the output net of a buffer beside them on their parent
  # net, which adds that buffer's delay. A branch moves only while its latest sink stays a move's delay under
  # the latest sink of the clock, and a round that makes the earliest sink no later, or the latest sink later,
  # is undone.
  set moves {}
  set rejected {}
  set batch $max_moves
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set ::ilkb_node_range {}
    lassign [ilkb_clock_walk $net] lo hi count
    puts [format "ilkb balance: %s early round %d: earliest %.1f ps, latest %.1f ps" $root_net $round $lo $hi]
    if {[llength $moves] && ($lo <= $last_lo || $hi > $last_hi + 0.05)} {
      foreach undo $moves {
        lassign $undo iterm old_net
        $iterm disconnect
        $iterm connect $old_net
      }
      puts [format "ilkb balance: the last round's %d moves left the earliest sink at %.1f ps and the latest at %.1f ps, undone" \
        [llength $moves] $lo $hi]
      if {[llength $moves] == 1} { lappend rejected [[[lindex $moves 0 0] getInst] getName] }
      set moves {}
      set batch 1
      continue
    }
    set last_lo $lo
    set last_hi $hi
    if {$round == $rounds} break
    set moves {}
    set used {}
    set early {}
    dict for {name range} $::ilkb_node_range {
      lassign $range branch_lo branch_hi
      if {$branch_lo > $lo + 2.0 || $branch_hi + $gain > $hi - 5.0 || $name in $rejected} continue
      lappend early [list [[ord::get_db_block] findInst $name] $branch_lo]
    }
    foreach pick [lsort -real -increasing -index 1 $early] {
      if {[llength $moves] >= $batch} break
      set inst [lindex $pick 0]
      set iterm [ilkb_clock_input $inst]
      set parent_net [$iterm getNet]
      # the sibling buffer with the fewest loads, not moved onto in this round
      set best ""
      foreach sibling [ilkb_clock_children $parent_net] {
        lassign $sibling other output
        if {$other eq $inst || ![string match BUF* [[$other getMaster] getName]]} continue
        if {[$output getNet] eq "NULL" || [[$output getNet] getName] in $used} continue
        set loads [llength [[$output getNet] getITerms]]
        if {$best eq "" || $loads < [lindex $best 1]} { set best [list [$output getNet] $loads] }
      }
      if {$best eq ""} continue
      set new_net [lindex $best 0]
      lappend used [$new_net getName]
      puts [format "ilkb balance:   %s (earliest %.1f ps) down from %s to %s" [$inst getName] [lindex $pick 1] \
        [$parent_net getName] [$new_net getName]]
      $iterm disconnect
      $iterm connect $new_net
      lappend moves [list $iterm $parent_net]
    }
    if {![llength $moves]} break
  }

  # buffers left without a load
  set removed 0
  foreach inst [lsort -unique $::ilkb_balance_parents] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "ilkb balance: $root_net: $moved_total branches moved up a level, $removed buffers left without a load removed"
}
