# clock balancing on the routed wires, in a session of its own on a written copy of the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ILKB_CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# clocks of the functional mode without derates, on extracted wires, as make check-clock times them
set ::clock_tree_built 1
read_sdc $::env(ILKB_ROOT)/constraints/ilkb_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set spef [file rootname $::env(ILKB_CLOCK_ODB)].spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  puts "ilkb clock balance: no routed wire, parasitics estimated from placement"
}

# A cell swap drops the parasitics of the nets on its pins, so they are read again before each timing.
proc annotate {} {
  if {$::routed} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
  sta::find_timing
}
annotate

set block [ord::get_db_block]
set db [ord::get_db]

# Delay of a buffer as a share of its LVT delay at the slow corner, from the kit's tables (BUFx4 to BUFx24 at
# 20 ps and mid load): RVT 1.23 to 1.27, SLVT 0.84 to 0.86. A pick assumes a little more change than that.
set faster_share 0.16
set slower_share 0.27
array set faster_vt {R L L SL}
array set slower_vt {SL L L R}

proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend children [list $inst [$inst findITerm Y]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $inst [$inst findITerm GCLK]]
    }
  }
  return $children
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } elseif {[$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_arrival {inst pin clock} {
  set latest ""
  set paths [[lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] end] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# Fills ::range (buffer name -> earliest and latest sink below it) and ::delay (buffer name -> its own delay),
# adds to ::outside how far each sink lies outside the window, and returns the earliest and latest sink below net.
proc tree_walk {net clock} {
  set lo 1e9
  set hi -1e9
  foreach iterm [tree_sinks $net] {
    set time [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName] $clock]
    if {$time eq ""} continue
    set lo [expr {min($lo, $time)}]
    set hi [expr {max($hi, $time)}]
    set ::outside [expr {$::outside + max(0.0, $time - $::target) + max(0.0, $::floor - $time)}]
  }
  foreach child [tree_children $net] {
    lassign $child inst output
    if {[$output getNet] eq "NULL"} continue
    lassign [tree_walk [$output getNet] $clock] child_lo child_hi
    set name [$inst getName]
    set ::range($name) [list $child_lo $child_hi]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [pin_arrival $inst A $clock]
      set output_time [pin_arrival $inst Y $clock]
      set ::delay($name) [expr {$input eq "" || $output_time eq "" ? 0.0 : $output_time - $input}]
    }
    set lo [expr {min($lo, $child_lo)}]
    set hi [expr {max($hi, $child_hi)}]
  }
  return [list $lo $hi]
}

proc vt_twin {inst direction} {
  upvar #0 ${direction}_vt step
  if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} { return "" }
  if {![info exists step($vt)]} { return "" }
  set twin [$::db findMaster ${base}_ASAP7_75t_$step($vt)]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The highest buffers whose sinks end after target and whose earliest sink stays above floor once faster, and
# the highest whose sinks start before floor and whose latest stays under target once slower.
proc pick_faster {net target floor} {
  set picked {}
  foreach child [tree_children $net] {
    lassign $child inst output
    set name [$inst getName]
    if {![info exists ::range($name)]} continue
    lassign $::range($name) lo hi
    if {$hi <= $target} continue
    if {[info exists ::delay($name)] && [vt_twin $inst faster] ne "" && $lo - $::faster_share * $::delay($name) >= $floor} {
      lappend picked [list $inst faster]
    } else {
      lappend picked {*}[pick_faster [$output getNet] $target $floor]
    }
  }
  return $picked
}

proc pick_slower {net target floor} {
  set picked {}
  foreach child [tree_children $net] {
    lassign $child inst output
    set name [$inst getName]
    if {![info exists ::range($name)]} continue
    lassign $::range($name) lo hi
    if {$lo >= $floor} continue
    if {[info exists ::delay($name)] && [vt_twin $inst slower] ne "" && $hi + $::slower_share * $::delay($name) <= $target} {
      lappend picked [list $inst slower]
    } else {
      lappend picked {*}[pick_slower [$output getNet] $target $floor]
    }
  }
  return $picked
}

# the tree timed again: earliest and latest sink, and the sum of how far the sinks lie outside the window
proc measure {root clock} {
  annotate
  array unset ::range
  array unset ::delay
  set ::outside 0.0
  lassign [tree_walk $root $clock] lo hi
  return [list $lo $hi $::outside]
}

# how far the sinks below a buffer lie outside the window, from its range and its sinks
proc subtree_outside {inst clock} {
  set ::outside 0.0
  tree_walk [[$inst findITerm Y] getNet] $clock
  return $::outside
}

proc swap_all {picks} {
  set undo {}
  foreach pick $picks {
    lassign $pick inst direction
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster [vt_twin $inst $direction]
  }
  return $undo
}

proc restore {undo} {
  foreach entry [lreverse $undo] {
    lassign $entry inst master
    $inst swapMaster $master
  }
}

set original {}
foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }

foreach {clock ::target ::floor} $::env(ILKB_ROUTED_CLOCK_BALANCE) {
  set root [[$block findBTerm $clock] getNet]
  set state [measure $root $clock]
  lassign $state lo hi outside
  puts [format "ilkb clock balance: %s before, latest %.1f ps, earliest %.1f ps, skew %.1f ps, %.0f ps outside %s to %s ps" \
    $clock $hi $lo [expr {$hi - $lo}] $outside $::floor $::target]

  for {set round 1} {$round <= $::env(ILKB_ROUTED_CLOCK_BALANCE_ROUNDS)} {incr round} {
    if {$outside == 0.0} break
    set picks [concat [pick_faster $root $::target $::floor] [pick_slower $root $::target $::floor]]
    if {![llength $picks]} break

    # The picks lie in separate branches, so each is judged by its own sinks once all are made, and those that
    # took their branch further from the window are undone.
    set before {}
    foreach pick $picks {
      set inst [lindex $pick 0]
      dict set before [$inst getName] [list {*}$::range([$inst getName]) [subtree_outside $inst $clock]]
    }
    set undo [swap_all $picks]
    set after [measure $root $clock]
    set kept 0
    set undone {}
    foreach pick $picks entry $undo {
      set inst [lindex $pick 0]
      lassign [dict get $before [$inst getName]] old_lo old_hi old_outside
      lassign $::range([$inst getName]) new_lo new_hi
      set new_outside [subtree_outside $inst $clock]
      if {$new_outside < $old_outside - 0.01 && $new_hi <= max($old_hi, $::target) + 0.1 && $new_lo >= min($old_lo, $::floor) - 0.1} {
        incr kept
      } else {
        lappend undone $entry
      }
    }
    if {[llength $undone]} {
      restore $undone
      set after [measure $root $clock]
    }
    set state $after
    lassign $state lo hi outside
    puts [format "ilkb clock balance: %s round %d, %d of %d swaps kept, latest %.1f ps, earliest %.1f ps, skew %.1f ps, %.0f ps outside" \
      $clock $round $kept [llength $picks] $hi $lo [expr {$hi - $lo}] $outside]
    if {$kept == 0} break
  }
  puts [format "ilkb clock balance: %s after, latest %.1f ps, earliest %.1f ps, skew %.1f ps" $clock $hi $lo [expr {$hi - $lo}]]
}

# the swaps, for the routed database
set out [open $::env(ILKB_CLOCK_SWAPS) w]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $original $name]} continue
  puts $out "$name $master"
  regexp {_ASAP7_75t_(R|L|SL)$} [dict get $original $name] -> from
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> to
  dict incr counts "$from to $to"
}
close $out
if {$routed} { file delete $spef }
puts "ilkb clock balance: swaps [expr {[dict size $counts] ? $counts : {none}}]"
