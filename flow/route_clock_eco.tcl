# Second ECO on the routed database, first session: clock nets, rails and scan-in ports (make route)
#
# 1. Clock branch nets back onto the clock layers. Detailed routing follows the guides of one global route of
#    the whole block, and there some nets between clock buffers took M2 to M4 around the link memory and the
#    bank pins. In run f8 the net under the clock gate of u_qtab row 20 reached its eastern buffers over 232 um
#    of wire, 122 um of it on M2 to M4, with 68 ps of wire delay and 214 ps of slew at SS, and clk_a ended at
#    371 / 102 ps of insertion and skew against 350 / 80 ps. Routed again alone, with the rest of the block in
#    place, the same nets took only M5 to M7 (guides on run f8's routed database, record c05).
# 2. Strong drivers out of the row beside each memory. The core grid's M5 straps end at the memories' halo, so
#    the rail at the memory side of that row has no via up to M5 and is fed only along M1 and M2 from where the
#    memory ends. In run f8 the VSS rail under banks 0 and 1 dropped 22.1 mV (3.16%) with a clock trunk
#    buffer, a clock leaf buffer and a 30-pin inverter on it, against 3.5 mV one row lower.
# 3. One delay buffer at each scan-in port. The flow times the chains' first hold paths against a register that
#    the SDC picked next to the mean clock arrival at the tree stage; sign-off picks it on the routed tree, and in
#    run f8 read 5.6 ps less hold there than the flow (scan_in[17], shift mode, FF).
# 4. The clock balancing of the end of detailed routing again. The timing ECO follows in a session of its own
#    (flow/route_timing_eco.tcl).
# Figures are printed with the prefix 'ilkb eco2:'.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ILKB_ROOT)/flow/eco.tcl
source $::env(ILKB_ROOT)/flow/route_layers.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1]

# nets whose wires are destroyed and routed again
set reroute {}
proc ilkb_reroute {net} {
  if {[$net getSigType] in {POWER GROUND}} return
  if {[lsearch -exact $::reroute $net] < 0} { lappend ::reroute $net }
}

# 1. clock branch nets: clock nets that drive only clock buffers, inverters and clock gates, with more than
# ILKB_CLOCK_REROUTE um of wire below MIN_CLK_ROUTING_LAYER (pin access takes a few um)
set min_clock_level [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
proc low_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set low 0.0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      if {[[$shape cget -layer] getRoutingLevel] >= $::min_clock_level} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set low [expr {$low + (max($width, $height) - min($width, $height)) / double($::dbu)}]
    }
  }
  return $low
}
set branch_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] || [[$iterm getMTerm] getName] ni {A CLK}} { set branch 0; break }
  }
  if {!$branch} continue
  incr branch_nets
  set low [low_wire $net]
  if {$low > $::env(ILKB_CLOCK_REROUTE)} {
    puts [format "ilkb eco2: clock net %s has %.1f um below %s" [$net getName] $low $::env(MIN_CLK_ROUTING_LAYER)]
    ilkb_reroute $net
  }
}
puts "ilkb eco2: [llength $reroute] of $branch_nets clock branch nets routed again"

# 2. strong drivers in the row beside a memory: clock buffers, and cells that drive at least ILKB_RAIL_FANOUT
# pins, whose outline comes within ILKB_RAIL_BAND um of a memory's lower or upper edge, move four rows away
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_height getHeight]}]
set band [expr {round($::env(ILKB_RAIL_BAND) * $dbu)}]
set memories {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend memories [$inst getBBox] } }
set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] } }
  if {$output eq ""} continue
  set clock_buffer [expr {[$output getSigType] eq "CLOCK" && [regexp {^(BUF|INV)} [$master getName]]}]
  if {!$clock_buffer && [llength [$output getITerms]] - 1 < $::env(ILKB_RAIL_FANOUT)} continue
  set box [$inst getBBox]
  set step 0
  foreach memory $memories {
    if {[$box xMax] <= [$memory xMin] || [$box xMin] >= [$memory xMax]} continue
    if {[$box yMax] <= [$memory yMin] && [$box yMax] > [$memory yMin] - $band} { set step -4 }
    if {[$box yMin] >= [$memory yMax] && [$box yMin] < [$memory yMax] + $band} { set step 4 }
  }
  if {!$step} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $step * $row_height}]
  lappend moved $inst
  puts [format "ilkb eco2: %s (%s, %d pins) moves %d rows from (%.3f, %.3f)" [$inst getName] [$master getName] \
    [expr {[llength [$output getITerms]] - 1}] $step [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# 3. a delay buffer at each scan-in port, next to the port's first load
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set load [lindex [$net getITerms] 0]
  lassign [[$load getInst] getLocation] x y
  ilkb_reroute $net
  set index [regsub -all {\D} [$bterm getName] {}]
  insert_buffer -buffer_cell $::env(ILKB_SCAN_IN_BUFFER) -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name scan_in_delay_$index -net_name scan_in_delayed_$index
  incr scan_buffers
}
puts "ilkb eco2: $scan_buffers scan-in delay buffers"

# new and moved cells into legal places; every other cell stays where it is
set new_cells {}
foreach inst [$block getInsts] { if {[string match scan_in_delay_* [$inst getName]]} { lappend new_cells $inst } }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0 && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [concat $moved $new_cells] {
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { ilkb_reroute [$iterm getNet] } }
}

# the chosen nets lose their wires and guides, and the global router, which leaves routed nets alone, routes
# only them, with the rest of the block in place
foreach net $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
}
puts "ilkb eco2: [llength $reroute] nets routed again"
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt -verbose
detailed_route {*}$route_args
foreach net $reroute {
  if {[$net getSigType] eq "CLOCK"} {
    puts [format "ilkb eco2: clock net %s now has %.1f um below %s" [$net getName] [low_wire $net] $::env(MIN_CLK_ROUTING_LAYER)]
  }
}

# 4. the clocks balanced on the new wires
ilkb_routed_clock_balance 5_3_route_clock
write_db $::env(RESULTS_DIR)/5_3_route_rerouted.odb
