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

# Pins whose nets are routed again too. The detailed router of an ECO can stop with DRT-1231 (a pin without
# access point) on a pin of a net that the ECO did not touch, once the new wires run near it; routed again from
# a guide of its own, such a net gets its access. ILKB_ECO2_EXTRA_PINS names such pins (instance/pin, as in
# the router's message); detailed routing stopped so in run f10 at u_buf.read_data[87]'s SE pin, beside a
# moved clock buffer. A stop on a further pin is handled the same way inside the session: the pins that the
# router names in this session's log lose their nets' wires, and both routers run again, at most three times.
proc ilkb_pin_net {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "route_clock_eco.tcl: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_clock_eco.tcl: no net on pin $pin" }
  return [$iterm getNet]
}
if {[info exists ::env(ILKB_ECO2_EXTRA_PINS)]} {
  foreach pin [regexp -all -inline {\S+} $::env(ILKB_ECO2_EXTRA_PINS)] {
    set net [ilkb_pin_net $pin]
    puts "ilkb eco2: pin $pin, net [$net getName], routed again"
    ilkb_reroute $net
  }
}

# the chosen nets lose their wires and guides, and the global router, which leaves routed nets alone, routes
# only them, with the rest of the block in place
proc ilkb_unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
}
ilkb_unroute $reroute
puts "ilkb eco2: [llength $reroute] nets routed again"
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set pins_seen {}
for {set try 1} {1} {incr try} {
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt -verbose
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$message ne "DRT-1231" || $try == 4} { error "route_clock_eco.tcl: detailed routing stopped ($message, try $try)" }
  set log [open $route_log]
  set text [read $log]
  close $log
  set new_nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {$pin in $pins_seen} continue
    lappend pins_seen $pin
    set net [ilkb_pin_net $pin]
    lappend new_nets $net
    ilkb_reroute $net
    puts "ilkb eco2: try $try stopped at pin $pin without access point; net [$net getName] routed again"
  }
  if {![llength $new_nets]} { error "route_clock_eco.tcl: DRT-1231 names no new pin in $route_log" }
  ilkb_unroute $new_nets
}
foreach net $reroute {
  if {[$net getSigType] eq "CLOCK"} {
    puts [format "ilkb eco2: clock net %s now has %.1f um below %s" [$net getName] [low_wire $net] $::env(MIN_CLK_ROUTING_LAYER)]
  }
}

# 4. the clocks balanced on the new wires
ilkb_routed_clock_balance 5_3_route_clock
write_db $::env(RESULTS_DIR)/5_3_route_rerouted.odb
