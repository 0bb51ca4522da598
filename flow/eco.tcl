# Extraction runs outside this session on a written copy of the database. extract_parasitics re-encodes the
# wires it measures and drops the router's end patches, which left thousands of M2 minimum-area markers in the
# GDS of runs s02 and s03.
proc ilkb_eco_parasitics {config stem} {
  set odb [file join $::env(RESULTS_DIR) $stem.odb]
  set out [file join build signoff [file rootname [file tail $config]]_$stem]
  write_db $odb
  file delete -force [file join $::env(ILKB_ROOT) $out]
  set command [list signoff run $config --only parasitics -j $::env(NUM_CORES) -D stage=$stem --out $out]
  set status [catch {exec sh -c "cd $::env(ILKB_ROOT) && [join $command]" >& [file join $::env(LOG_DIR) $stem.log]}]
  foreach {corner name} $::env(ILKB_ECO_SPEF_CORNERS) {
    set spef [file join $::env(ILKB_ROOT) $out parasitics $name.spef]
    if {![file exists $spef]} {
      error "ilkb eco: sign-off wrote no parasitics for $name (status $status), see [file join $::env(LOG_DIR) $stem.log]"
    }
    read_spef -corner $corner $spef
  }
  file delete $odb
}

proc ilkb_eco_figures {when} {
  foreach corner {slow fast} {
    set line "ilkb eco: $when: $corner"
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      set failing [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0]]
      append line [format ", %s WNS %.1f ps at %d failing endpoints" $check $worst $failing]
    }
    puts $line
    report_check_types -max_slew -max_capacitance -violators -digits 1 -corner $corner
  }
}

# Clock balancing on the routed wires (flow/clock_route_balance.tcl), in a session of its own on a written copy
# of the database. The tree was balanced on wires estimated from placement, and routing left clk_a 91 ps of skew
# at SS in run f5. The session times the clocks on the extracted routed wires and swaps clock buffers between Vt
# twins, which have the same outline and pins, so no wire changes. stem names the copy and the list of swaps.
proc ilkb_routed_clock_balance {stem} {
  set balance_odb [file join $::env(RESULTS_DIR) $stem.odb]
  set clock_swaps [file join $::env(RESULTS_DIR) ${stem}_swaps.txt]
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
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} { error "ilkb eco: unreadable swap '$line'" }
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
  close $swap_file
  puts "ilkb eco: $swapped clock buffers swapped to another Vt"
}

# Timing ECO on sign-off's parasitics: setup, hold, then slew and capacitance, new cells placed legally, and only
# the touched nets routed again. Timing is repaired first and slew last: the resizer's size-down moves inside
# repair_timing check slew and capacitance at one corner only, which is how six fast-corner pins went over the
# limit in run s04. before and after name the databases that sign-off extracts, and route_args are the
# detailed router's arguments.
proc ilkb_routed_timing_eco {before after setup_margin hold_margin slew_margin route_args} {
  ilkb_eco_parasitics signoff/ilkb.toml $before
  ilkb_eco_figures "routed, sign-off parasitics"

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  ilkb_eco_figures "repaired, new wires estimated"

  # new cells into legal places, then only the touched nets are routed again
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$after.rpt
  detailed_route {*}$route_args

  ilkb_eco_parasitics signoff/ilkb.toml $after
  ilkb_eco_figures "after the ECO, sign-off parasitics"
}
