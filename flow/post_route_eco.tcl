# ECO on the routed database, run at the end of detailed routing (POST_DETAIL_ROUTE_TCL)
#
# The resizer works on sign-off's own parasitics. The routed database is written, the sign-off command extracts
# it exactly as it does for the final run, and its SPEF of each corner is read here. The flow's own extraction
# read 67 ps more setup slack than sign-off on one routed database (runs r01 and s01), and a guessed hold margin
# then cost setup. Only the nets that the repair touched are routed again. Figures before and after are printed
# with the prefix 'ilkb eco:'.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ILKB_ROOT)/flow/eco.tcl

# clock balancing on the routed wires (flow/clock_route_balance.tcl)
# The tree was balanced on wires estimated from placement, and routing left clk_a 91 ps of skew at SS in run f5.
# A session of its own times the clocks on the extracted routed wires and swaps clock buffers between Vt twins,
# which have the same outline and pins, so no wire changes.
set balance_odb [file join $::env(RESULTS_DIR) 5_2_route_clock.odb]
set clock_swaps [file join $::env(RESULTS_DIR) clock_swaps.txt]
write_db $balance_odb
set flow_corners $::env(CORNERS)
set ::env(CORNERS) slow
set ::env(ILKB_CLOCK_ODB) $balance_odb
set ::env(ILKB_CLOCK_SWAPS) $clock_swaps
exec openroad -no_splash -exit $::env(ILKB_ROOT)/flow/clock_route_balance.tcl >@ stdout 2>@ stderr
set ::env(CORNERS) $flow_corners
file delete $balance_odb
set swapped 0
set swap_file [open $clock_swaps]
while {[gets $swap_file line] >= 0} {
  # names keep their escaped brackets, so the line is not read as a list
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} { error "post_route_eco.tcl: unreadable swap '$line'" }
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr swapped
}
close $swap_file
puts "ilkb eco: $swapped clock buffers swapped to another Vt"

ilkb_eco_parasitics signoff/ilkb.toml 5_2_route_eco_before
ilkb_eco_figures "routed, sign-off parasitics"

# Timing is repaired first and slew last. The resizer's size-down moves inside repair_timing check slew and
# capacitance at one corner only, which is how six fast-corner pins went over the limit in run s04.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ILKB_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ILKB_ECO_HOLD_MARGIN) -setup_margin $::env(ILKB_ECO_SETUP_MARGIN) -verbose
repair_design -slew_margin $::env(ILKB_ECO_SLEW_MARGIN) -cap_margin $::env(ILKB_ECO_SLEW_MARGIN) -verbose
ilkb_eco_figures "repaired, new wires estimated"

# new cells into legal places, then only the touched nets are routed again
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
detailed_route {*}$::all_args

ilkb_eco_parasitics signoff/ilkb.toml 5_2_route_eco_after
ilkb_eco_figures "after the ECO, sign-off parasitics"
