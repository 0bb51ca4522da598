source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ILKB_CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc constraints/ilkb_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# nets from the clock port down to each named leaf buffer, the leaf's own net included
proc branch_nets {leaf} {
  set inst [$::block findInst $leaf]
  # the database keeps the escaped brackets of bus and generate names
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\[ \\[ \] \\]} $leaf]] }
  if {$inst eq "NULL"} { error "clock_nets.tcl: no instance $leaf" }
  set nets [list [[$inst findITerm Y] getNet]]
  while 1 {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set nets [linsert $nets 0 $net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inst $driver
  }
  return $nets
}

proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 2 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $text -> value]} { error "clock_nets.tcl: no wire capacitance for [$net getName]" }
  return $value
}

# routed length by layer and via count
proc routed_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list {} 0] }
  set lengths {}
  set vias 0
  set dbu [$::block getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        incr vias
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set length [expr {(max($width, $height) - min($width, $height)) / double($dbu)}]
      set layer [[$shape cget -layer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return [list $lengths $vias]
}

set leaves [regexp -all -inline {\S+} $::env(ILKB_CLOCK_LEAVES)]
set nets {}
foreach leaf $leaves {
  foreach net [branch_nets $leaf] {
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}

estimate_parasitics -placement
set estimate {}
foreach net $nets { dict set estimate [$net getName] [wire_capacitance $net] }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) clock_nets.spef]
write_spef $spef
read_spef $spef
file delete $spef

puts "ilkb clock nets: net, wire capacitance estimated from placement and extracted (fF), routed length by layer (um), vias"
foreach leaf $leaves {
  puts "ilkb clock nets: branch to $leaf"
  foreach net [branch_nets $leaf] {
    lassign [routed_wire $net] lengths vias
    set total 0.0
    set layers {}
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
      lappend layers [format "%s %.1f" $layer $length]
    }
    puts [format "ilkb clock nets:   %-40s %6.2f %6.2f  %7.1f um (%s), %d vias, %d pins" [$net getName] \
      [dict get $estimate [$net getName]] [wire_capacitance $net] $total [join $layers ", "] $vias [llength [$net getITerms]]]
  }
}
