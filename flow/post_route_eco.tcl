# ECO on the routed database, run at the end of detailed routing (POST_DETAIL_ROUTE_TCL)
#
# The repairs after global routing work on wire estimates. On the routed run the extracted wires left a few
# setup, hold and slew misses (the sign-off run on the first routed database: setup -2.2 ps, hold -15.9 ps at
# the bank address pins at the fast corner, 33 pins over the slew limit at the slow corner). Here the routed
# wires are extracted, read back as parasitics, and the resizer repairs on them with a small margin. The global
# router takes the touched nets incrementally, and the detailed router then routes every signal net again.
# The figures before and after are printed with the prefix 'ilkb eco:'.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

proc ilkb_eco_extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Extraction fills the database only; timing sees the wires once they are read back as SPEF.
  set spef [file join $::env(RESULTS_DIR) $stem.spef]
  write_spef $spef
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

# new cells into legal places, and new guides for the touched nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
# The detailed router is run on every signal net again, from the updated guides. Routing only the touched nets
# in the same session left the database short of the router's end patches: the whole sign-off run on commit
# 418e8bd found 23,198 M2 minimum-area markers and 23,246 V1 enclosure errors in the GDS, where the router itself
# reported no violation. A full detailed route from the guides makes the database the router's own result.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ilkb eco: wires of $destroyed signal nets destroyed; detailed routing again from the guides"
detailed_route {*}$::all_args

ilkb_eco_extract 5_2_route_eco_after
ilkb_eco_figures "after the ECO, extracted"
