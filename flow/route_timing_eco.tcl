# Second ECO on the routed database, second session: timing, then fill (make route)
#
# The resizer estimates the nets that it touches from their global routes. A session that routes only some
# nets globally knows no route of the others, and repair_design stopped on one of them (RSZ-0074) in run f9.
# Here every net's guides are loaded as the global routes first, as the detailed route stage does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route_rerouted.odb 5_1_grt.sdc

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ILKB_ROOT)/flow/eco.tcl
source $::env(ILKB_ROOT)/flow/route_layers.tcl
if {![grt::have_routes]} { error "ilkb eco2: the routed database holds no guides" }

ilkb_routed_timing_eco 5_3_route_eco_before 5_3_route_eco_after \
  $::env(ILKB_ECO2_SETUP_MARGIN) $::env(ILKB_ECO2_HOLD_MARGIN) $::env(ILKB_ECO_SLEW_MARGIN) \
  [list -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1]

# fill, as the flow's own fill step
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
