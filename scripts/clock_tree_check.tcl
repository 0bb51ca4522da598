source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ILKB_CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)

if {[llength $::env(CORNERS)] != 1} { error "clock_tree_check.tcl: give exactly one corner, not '$::env(CORNERS)'" }
set corner $::env(CORNERS)
set max_insertion $::env(ILKB_MAX_INSERTION)
set max_skew $::env(ILKB_MAX_SKEW)
set judged {clk_a clk_b}

# clocks and port drivers of the functional mode, without the OCV derates, so the figures are the tree's own
set ::clock_tree_built 1
read_sdc constraints/ilkb_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics from the routed wires, or from placement before routing
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Extraction fills the database only; timing sees the wires once they are read back as SPEF.
  set spef [file join $::env(RESULTS_DIR) clock_check_$corner.spef]
  write_spef $spef
  read_spef $spef
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

# Sinks are the register clock pins and the SRAM clock pins. Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    dict set sinks $name [sta::find_pin $name]
    lappend srams $name
  }
}

# latest rising arrival of each clock at each sink
sta::find_timing
set latency {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\m(\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $latency $clock $name] || $time > [dict get $latency $clock $name]} {
      dict set latency $clock $name $time
    }
  }
  $paths finish
}

set failures 0
puts [format "ilkb clock: %s corner, parasitics %s, limits %s ps insertion and %s ps skew" $corner $source $max_insertion $max_skew]
puts [format "ilkb clock: %-6s %6s %10s %10s %8s  %s" clock sinks insertion earliest skew "latest sink"]
foreach clock [lmap object [all_clocks] { get_name $object }] {
  if {![dict exists $latency $clock]} {
    if {$clock in $judged} { puts "ilkb clock: FAIL $clock reaches no sink"; incr failures }
    continue
  }
  set times [dict get $latency $clock]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]
  set insertion [dict get $times $latest]
  set earliest [tcl::mathfunc::min {*}[dict values $times]]
  set skew [expr {$insertion - $earliest}]
  puts [format "ilkb clock: %-6s %6d %10.1f %10.1f %8.1f  %s" $clock [dict size $times] $insertion $earliest $skew $latest]
  if {$clock ni $judged} continue
  if {$insertion > $max_insertion} {
    puts [format "ilkb clock: FAIL %s insertion %.1f ps is over %s ps at %s" $clock $insertion $max_insertion $latest]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "ilkb clock: FAIL %s skew %.1f ps is over %s ps" $clock $skew $max_skew]
    incr failures
  }
}

# latency budget of each judged clock's latest sink, arc by arc from the port
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] end] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} continue
    if {$latest eq "" || [$path arrival] > [$latest arrival]} { set latest $path }
  }
  $paths finish
  return $latest
}

proc budget_label {from to} {
  set cell [get_property [get_cells -of_objects $to] ref_name]
  if {[get_name [get_cells -of_objects $from]] ne [get_name [get_cells -of_objects $to]]} {
    return "wire"
  }
  set name [get_name [get_cells -of_objects $to]]
  if {[string match ICG* $cell]} { return "clock gate $cell" }
  if {[string match *_root_buffer $name]} { return "root buffer $cell" }
  if {[string match *trunk* $name]} { return "trunk buffer $cell" }
  if {[string match clkbuf_leaf* $name]} { return "leaf buffer $cell" }
  if {[string match clkbuf_* $name]} { return "tree buffer $cell" }
  if {[string match sram_clock_buffer* $name]} { return "SRAM clock buffer $cell" }
  return "buffer $cell"
}

foreach clock $judged {
  if {![dict exists $latency $clock]} continue
  set order [lsort -real -stride 2 -index 1 -decreasing [dict get $latency $clock]]
  foreach {which sink} [list latest [lindex $order 0] earliest [lindex $order end-1]] {
    set path [clock_arrival [dict get $sinks $sink] $clock]
    if {$path eq ""} { puts "ilkb clock: FAIL no clock path to $sink"; incr failures; continue }
    set pins [lreverse [$path pins]]
    puts "ilkb clock: $clock budget to the $which sink $sink"
    set previous ""
    set previous_time 0.0
    foreach pin $pins {
      if {[catch {get_full_name $pin} name]} { set name [get_name $pin] }
      set arrival [clock_arrival $pin $clock]
      set time [expr {$arrival eq "" ? $previous_time : [sta::time_sta_ui [$arrival arrival]]}]
      if {$previous eq ""} {
        set label "port"
      } elseif {[sta::Pin_is_top_level_port $previous] || [sta::Pin_is_top_level_port $pin]} {
        set label "wire"
      } else {
        set label [budget_label $previous $pin]
      }
      puts [format "ilkb clock:   %-14s %7.1f %8.1f  %s" $label [expr {$time - $previous_time}] $time $name]
      set previous $pin
      set previous_time $time
    }
  }
}

# every sink's arrival with its leaf driver and nearest clock gate, for comparing two stages
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
if {[info exists ::env(ILKB_CLOCK_SINKS)] && $::env(ILKB_CLOCK_SINKS) ne ""} {
  set out [open $::env(ILKB_CLOCK_SINKS) w]
  puts $out "clock,sink,arrival_ps,leaf,gate,levels"
  set instances {}
  foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
  dict for {clock times} $latency {
    dict for {name time} $times {
      set plain [string map {\\ {}} $name]
      set slash [string last / $plain]
      set key [string range $plain 0 [expr {$slash - 1}]]
      if {![dict exists $instances $key]} { error "clock_tree_check.tcl: no instance for sink $name" }
      set inst [dict get $instances $key]
      set iterm [$inst findITerm [string range $plain [expr {$slash + 1}] end]]
      set leaf [clock_driver $iterm]
      set gate ""
      set levels 0
      set inst $leaf
      while {$inst ne ""} {
        incr levels
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          if {$gate eq ""} { set gate [$inst getName] }
          set input [$inst findITerm CLK]
        } else {
          set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set inst [clock_driver $input]
      }
      puts $out [join [list $clock $name [format %.1f $time] [expr {$leaf eq "" ? "" : [$leaf getName]}] $gate $levels] ,]
    }
  }
  close $out
  puts "ilkb clock: sink arrivals written to $::env(ILKB_CLOCK_SINKS)"
}

# SRAM clock pins
foreach name $srams {
  dict for {clock times} $latency {
    if {[dict exists $times $name]} { puts [format "ilkb clock: %-6s SRAM %s at %.1f ps" $clock $name [dict get $times $name]] }
  }
}

if {$failures} {
  puts "ilkb clock: FAIL at the $corner corner"
  exit 1
}
puts "ilkb clock: PASS at the $corner corner"
