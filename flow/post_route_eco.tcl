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

# clock balancing on the routed wires, then the timing ECO (flow/eco.tcl)
ilkb_routed_clock_balance 5_2_route_clock
ilkb_routed_timing_eco 5_2_route_eco_before 5_2_route_eco_after \
  $::env(ILKB_ECO_SETUP_MARGIN) $::env(ILKB_ECO_HOLD_MARGIN) $::env(ILKB_ECO_SLEW_MARGIN) $::all_args
