# buffers and inverters of a tree below a net
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $found
}

proc drives_registers {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# no delay buffers
# The tree builder pads the register tree and short gated branches with delay buffers, balanced on its own
# estimate. At the slow corner that padding came out over 100 ps deeper than the gated branches it matched,
# so it is removed and each buffer's loads go back to its input net.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "ilkb cts: $removed delay buffers removed"

# clock gates beside their branch roots
# Placement leaves a gate near its enable logic, up to 45 um from the root of its gated branch, and the
# ICGx1 then spends 80 ps on that wire. The wire to the gate's clock pin is driven by a clock buffer instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    }
  }
}

# leaf clusters under the clock gates drawn again (flow/clock_leaves.tcl); detailed_placement below legalises
# the moved and added leaf buffers
source $::env(ILKB_ROOT)/flow/clock_leaves.tcl
ilkb_clock_leaves {*}$::env(ILKB_CLOCK_LEAVES)

# the tree builder's dummy loads in LVT, as the Vt budget asks of the clock network. Its repeaters keep the Vt
# that it chose: on the tree of trial x5 (record c03) the SLVT BUFx12f repeater on the latest path made that sink
# 11 ps later in LVT, 15 ps as an LVT BUFx16f and 22 ps as an LVT BUFx24.
proc clock_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_cells [$output getNet]]
      }
    }
  }
  return $found
}
set swapped 0
set kept {}
foreach port {clk_a clk_b pclk} {
  foreach inst [clock_cells [[$block findBTerm $port] getNet]] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|SL)$} $master -> base vt]} continue
    if {![string match clkload* [$inst getName]]} {
      lappend kept "[$inst getName] ($master)"
      continue
    }
    set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$lvt eq "NULL"} { error "post_cts.tcl: no LVT twin of $master" }
    $inst swapMaster $lvt
    incr swapped
  }
}
puts "ilkb cts: $swapped dummy loads swapped to LVT; clock buffers not in LVT: [llength $kept] [join $kept {, }]"

# trunk repeaters
# The root buffer at each pin drives the wires to the tree's first buffers, up to 140 um east along the band.
# One more large buffer halfway splits that wire. The parasitics are estimated again first, because the
# resizer refuses to edit after the odb changes above (EST-0104).
estimate_parasitics -placement
foreach port {clk_a clk_b} {
  set net [$block findNet ${port}_root]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  lassign [[$block findInst ${port}_root_buffer] getLocation] root_x root_y
  set x [expr {($root_x + $sum_x / $loads) / 2.0 / $dbu}]
  set y [expr {($root_y + $sum_y / $loads) / 2.0 / $dbu}]
  insert_buffer -net ${port}_root -buffer_cell $::env(ILKB_CLOCK_ROOT_BUFFER) -location [list $x $y] \
    -buffer_name ${port}_trunk_buffer -net_name ${port}_trunk
  puts [format "ilkb cts: %s trunk repeater at (%.1f, %.1f)" $port $x $y]
}
detailed_placement

# late branches fed a level higher (flow/clock_balance.tcl)
source $::env(ILKB_ROOT)/flow/clock_balance.tcl
set_propagated_clock [all_clocks]
foreach {root_net target floor} $::env(ILKB_CLOCK_BALANCE) {
  ilkb_clock_balance $root_net $target $floor $::env(ILKB_CLOCK_BALANCE_GAIN) $::env(ILKB_CLOCK_BALANCE_ROUNDS) \
    $::env(ILKB_CLOCK_BALANCE_MAX_ADDED) $::env(ILKB_CLOCK_BALANCE_MAX_MOVES)
}
# legalises the twins of split root-level buffers
detailed_placement

# SRAM clocks back on the register tree
# Each SRAM gets a copy of the nearest leaf buffer of its clock, placed at the SRAM clock pin so that no leaf
# carries the 25 fF pin. Its input is the tree net nearest in time to the register mean less 70 ps (the copy
# and its wire at the slow corner), so the SRAM is clocked no later than the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing
proc rising_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  return $latest
}

set leaves {}
set register_mean {}
foreach entry $::ilkb_sram_clocks {
  set source_name [lindex $entry 2]
  if {[dict exists $leaves $source_name]} continue
  set found {}
  set sum 0.0
  set count 0
  foreach buffer [tree_buffers [$block findNet $source_name]] {
    if {![drives_registers $buffer]} continue
    lappend found $buffer
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [rising_arrival $iterm]}]
        incr count
      }
    }
  }
  dict set leaves $source_name $found
  dict set register_mean $source_name [expr {$sum / $count}]
}

set index 0
foreach entry $::ilkb_sram_clocks {
  lassign $entry sram_name pin_name source_name
  set pin [[$block findInst $sram_name] findITerm $pin_name]
  set pin_box [$pin getBBox]
  set best ""
  foreach inst [dict get $leaves $source_name] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "post_cts.tcl: no leaf buffer of $source_name for $sram_name" }
  set leaf [lindex $best 0]

  set target [expr {[dict get $register_mean $source_name] - 70.0}]
  set feed [[$leaf findITerm A] getNet]
  set driver $leaf
  while 1 {
    set upstream ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
    }
    if {$upstream eq "" || ![regexp {^BUF} [[$upstream getMaster] getName]]} break
    set here [rising_arrival [$driver findITerm A]]
    set above [rising_arrival [$upstream findITerm A]]
    if {abs($above - $target) >= abs($here - $target)} break
    set feed [[$upstream findITerm A] getNet]
    set driver $upstream
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set sram_box [[$block findInst $sram_name] getBBox]
  if {[$pin_box xMin] < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMin] - [[$buffer getMaster] getWidth] - $dbu}]
  } else {
    set x [expr {[$sram_box xMax] + $dbu}]
  }
  $buffer setLocation $x [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "ilkb cts: %s/%s fed from %s (register mean %.1f ps)" $sram_name $pin_name [$feed getName] \
    [dict get $register_mean $source_name]]
  incr index
}
global_connect
detailed_placement

# The balancing again, now with the SRAM clock pins on the tree and every move open once more: on the tree of
# trial x4, a second pass took the latest clk_a sink from 350.3 to 337.7 ps (record c03).
foreach {root_net target floor} $::env(ILKB_CLOCK_BALANCE) {
  ilkb_clock_balance $root_net $target $floor $::env(ILKB_CLOCK_BALANCE_GAIN) $::env(ILKB_CLOCK_BALANCE_ROUNDS) \
    $::env(ILKB_CLOCK_BALANCE_MAX_ADDED) $::env(ILKB_CLOCK_BALANCE_MAX_MOVES)
}
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(ILKB_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks [get_clocks {clk_a clk_b}] -digits 1

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

source $::env(ILKB_ROOT)/flow/timing_report.tcl
ilkb_setup_report 4_1_cts
