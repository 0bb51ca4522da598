# ECO on the routed database, run at the end of detailed routing (POST_DETAIL_ROUTE_TCL)
#
# The repairs after global routing work on wire estimates. On the routed run the extracted wires left a few
# setup, hold and slew misses (the sign-off run on the first routed database: setup -2.2 ps, hold -15.9 ps at
# the bank address pins at the fast corner, 33 pins over the slew limit at the slow corner). Here the routed
# wires are extracted, read back as parasitics, and the resizer repairs on them with a small margin. Only the
# nets that the repair touched are routed again: the global router takes them incrementally and the detailed
# router keeps every other wire. The figures before and after are printed with the prefix 'ilkb eco:'.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extraction runs in a session of its own on a written copy of the database. extract_parasitics re-encodes
# the wires it measures (odb::orderWires) and drops the router's end patches: with it in this session, the whole
# sign-off runs on commits b43ee78 and 263ab5a found about 23,000 M2 minimum-area markers and as many V1
# enclosure errors in the GDS, where the router itself reported none. The copy is deleted once its SPEF is read.
proc ilkb_eco_extract {stem} {
  set odb [file join $::env(RESULTS_DIR) $stem.odb]
  set spef [file join $::env(RESULTS_DIR) $stem.spef]
  set script [file join $::env(RESULTS_DIR) $stem.tcl]
  write_db $odb
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete -force $spef
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  exec $exe -no_init -no_splash -exit $script >& [file join $::env(LOG_DIR) $stem.log]
  if {![file exists $spef]} { error "ilkb eco: no parasitics were written for $stem" }
  file delete $odb
  read_spef $spef
}

proc ilkb_eco_figures {when} {
  puts [format "ilkb eco: %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

ilkb_eco_extract 5_2_route_eco_before
ilkb_eco_figures "routed, extracted"

global_route -start_incremental
# 5% slew margin: on the first routed run the ECO brought every pin within the limit on estimated wires, and
# one came back 1 ps over it once its net was routed
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin $::env(ILKB_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ILKB_ECO_HOLD_MARGIN) -verbose
ilkb_eco_figures "repaired, new wires estimated"

# new cells into legal places, then only the touched nets are routed again
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
detailed_route {*}$::all_args

ilkb_eco_extract 5_2_route_eco_after
ilkb_eco_figures "after the ECO, extracted"
