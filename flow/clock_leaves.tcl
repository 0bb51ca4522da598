# Leaf clusters under the clock gates drawn again by place
#
# Below a clock gate the tree builder builds an H-tree and hangs the registers on its last buffers without the
# sink clustering of the free tree, so in run f2 leaf nets under u_buf's hold and select gates spanned up to
# 103 um for 6 to 12 registers, and their far clock pins missed the 60 ps clock slew limit at TT (record c03).
# ilkb_clock_leaves keeps each gate's leaf buffers and their parents, but groups the gate's registers again by
# k-means with one cluster per leaf buffer, at most max_size registers a cluster, adds leaf buffers (up to twice
# the gate's first count) while a cluster spans more than max_span um, moves each leaf buffer to its cluster's
# centre and hangs the cluster on it. Legalisation follows in post_cts.tcl.

proc ilkb_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
  }
  return $sinks
}

# Leaf buffers below net: buffers whose output net drives registers and nothing else but the tree builder's
# dummy loads. Returns "" when some net
# below the gate mixes registers with other loads, so that such a tree is left as it is.
proc ilkb_gate_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return "" }
    if {![string match BUF* $master]} { return "" }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    set registers [llength [ilkb_leaf_sinks $output]]
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} { incr loads }
    }
    if {$registers == $loads} {
      lappend leaves $inst
    } elseif {$registers == 0} {
      set below [ilkb_gate_leaves $output]
      if {$below eq ""} { return "" }
      lappend leaves {*}$below
    } else {
      return ""
    }
  }
  return $leaves
}

proc ilkb_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0.0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Capacitated k-means: each round hands out the registers nearest to some centre first, and a full cluster takes
# no more. sinks are {iterm x y}; returns the cluster of each register and the centres.
proc ilkb_kmeans {sinks centres max_size} {
  set count [llength $centres]
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    set s 0
    foreach sink $sinks {
      lassign $sink iterm x y
      set c 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $s $c]
        incr c
      }
      incr s
    }
    set assigned [lrepeat [llength $sinks] -1]
    set filled [lrepeat $count 0]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance s c
      if {[lindex $assigned $s] >= 0 || [lindex $filled $c] >= $max_size} continue
      lset assigned $s $c
      lset filled $c [expr {[lindex $filled $c] + 1}]
    }
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach sink $sinks c $assigned {
      lassign $sink iterm x y
      lassign [lindex $sums $c] sx sy n
      lset sums $c [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved 0
    set new_centres {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy n
      if {$n} { set next [list [expr {$sx / $n}] [expr {$sy / $n}]] } else { set next $centre }
      if {$next ne $centre} { set moved 1 }
      lappend new_centres $next
    }
    set centres $new_centres
    if {!$moved} break
  }
  return [list $assigned $centres]
}

proc ilkb_clock_leaves {max_size max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gates 0
  set added 0
  set ::ilkb_leaf_splits 0
  set ::ilkb_dummy_removed 0
  set worst_before 0.0
  set worst_after 0.0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set leaves [ilkb_gate_leaves $gclk]
    if {[llength $leaves] < 2} continue

    # registers and their places; the dummy loads, which balanced the old clusters' loads, go
    set sinks {}
    set span_before 0.0
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      set span_before [expr {max($span_before, [ilkb_net_span $net])}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match clkload* [[$load getInst] getName]]} {
          odb::dbInst_destroy [$load getInst]
          incr ::ilkb_dummy_removed
        }
      }
      foreach iterm [ilkb_leaf_sinks $net] {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $leaves]
    if {[llength $sinks] > $count * $max_size} {
      puts "ilkb leaves: [$gate getName]: [llength $sinks] registers do not fit $count leaves of $max_size, left as built"
      continue
    }

    # k-means from the present clusters' centres, then a new leaf buffer for the widest cluster, beside its
    # leaf buffer on the same parent net, while a cluster is wider than max_span and the gate has fewer than
    # twice its first leaves
    set centres {}
    foreach leaf $leaves {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach iterm [ilkb_leaf_sinks [[$leaf findITerm Y] getNet]] {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
      if {$n} { lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]] } else { lappend centres [$leaf getLocation] }
    }
    set limit [expr {2 * $count}]
    while 1 {
      lassign [ilkb_kmeans $sinks $centres $max_size] assigned centres
      set widest -1
      set widest_span 0.0
      foreach c [lsort -integer -unique $assigned] {
        set xs {}
        set ys {}
        foreach sink $sinks a $assigned {
          if {$a == $c} { lappend xs [lindex $sink 1]; lappend ys [lindex $sink 2] }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
          - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span > $widest_span} { set widest $c; set widest_span $span }
      }
      if {$widest_span <= $max_span || [llength $leaves] >= $limit} break
      # the new centre is the cluster's register farthest from its centre
      lassign [lindex $centres $widest] cx cy
      set far ""
      foreach sink $sinks a $assigned {
        if {$a != $widest} continue
        set d [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$far eq "" || $d > [lindex $far 0]} { set far [list $d [lindex $sink 1] [lindex $sink 2]] }
      }
      set parent_leaf [lindex $leaves $widest]
      set clone [odb::dbInst_create $block [$parent_leaf getMaster] "[$parent_leaf getName]_split[incr ::ilkb_leaf_splits]"]
      [$clone findITerm A] connect [[$parent_leaf findITerm A] getNet]
      set clone_net [odb::dbNet_create $block "[$clone getName]_net"]
      $clone_net setSigType CLOCK
      [$clone findITerm Y] connect $clone_net
      lappend leaves $clone
      lappend centres [list [lindex $far 1] [lindex $far 2]]
      incr added
    }

    # leaf buffers to their centres, registers onto their cluster's buffer
    set span_after 0.0
    foreach leaf $leaves centre $centres {
      lassign $centre cx cy
      set master [$leaf getMaster]
      set x [expr {int(min(max($cx - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
      set y [expr {int(min(max($cy - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
    }
    foreach sink $sinks c $assigned {
      set iterm [lindex $sink 0]
      set net [[[lindex $leaves $c] findITerm Y] getNet]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach leaf $leaves {
      set net [[$leaf findITerm Y] getNet]
      if {![llength [ilkb_leaf_sinks $net]]} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        continue
      }
      set span_after [expr {max($span_after, [ilkb_net_span $net])}]
    }
    puts [format "ilkb leaves: %s: %d registers on %d leaves, then %d, widest leaf net %.1f um before, %.1f um after" \
      [$gate getName] [llength $sinks] $count [llength $leaves] $span_before $span_after]
    set worst_before [expr {max($worst_before, $span_before)}]
    set worst_after [expr {max($worst_after, $span_after)}]
    incr gates
  }
  puts [format "ilkb leaves: %d gates' leaf clusters drawn again, %d leaf buffers added, %d dummy loads removed, widest leaf net %.1f um before, %.1f um after" \
    $gates $added $::ilkb_dummy_removed $worst_before $worst_after]
}
