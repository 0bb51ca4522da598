source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_a -period 941 [get_ports clk_a]
create_clock -name clk_b -period 1280 [get_ports clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28.3 [get_clocks clk_a]
set_clock_uncertainty -setup 38.4 [get_clocks clk_b]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test controls
# the flow times shift and capture together with both controls free, so only the mode files hold them
if {![info exists ::ilkb_test_free]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: reset and clock-gate test bypass off
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk_a: receive words and XOFF toward the 10G device
set at_clk_a [at_mean_arrival clk_a]
set receive [get_ports {rx_valid[*] rx_ctrl[*] rx_data[*]}]
set_input_delay {*}$at_clk_a -max 376 $receive
set_input_delay {*}$at_clk_a -min 0 $receive
set xoff [get_ports {rxfc_xoff[*] rxfc_link_xoff}]
set_output_delay {*}$at_clk_a -max 423 $xoff
set_output_delay {*}$at_clk_a -min 0 $xoff

# clk_b: transmit words, PCS ready and FPGA calendar status
set at_clk_b [at_mean_arrival clk_b]
set_input_delay {*}$at_clk_b -max 640 [get_ports tx_ready]
set_input_delay {*}$at_clk_b -min 0 [get_ports tx_ready]
set calendar [get_ports {txfc_valid txfc_first txfc_xon[*]}]
set_input_delay {*}$at_clk_b -max 576 $calendar
set_input_delay {*}$at_clk_b -min 0 $calendar
set transmit [get_ports {tx_valid tx_ctrl[*] tx_data[*]}]
set_output_delay {*}$at_clk_b -max 512 $transmit
set_output_delay {*}$at_clk_b -min 0 $transmit

# pclk: APB
set at_pclk [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$at_pclk -max 5000 $apb_in
set_input_delay {*}$at_pclk -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$at_pclk -max 5000 $apb_out
set_output_delay {*}$at_pclk -min 0 $apb_out

# scan chains
# The chains carry nothing while scan_en is 0, so their ends have no budget in this mode. The scan flop's
# SI check has no condition on SE and stays timed, so the ends are bounded like asynchronous pins.
set_max_delay 940 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# unused in this mode and bounded like an asynchronous pin
set_max_delay 940 -ignore_clock_latency -to [get_ports {scan_out[*]}]
if {![info exists ::ilkb_test_free]} {
  # unused in this mode, so there is no hold to check
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # unused in this mode, so there is no hold to check
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  # The flow times shift as well: each chain end gets the shift mode's minimum delay at its own clock, so that
  # hold repair sees the short paths from scan_in to the first scan flop of a chain.
  foreach {clock first last} {clk_a 0 19 clk_b 20 22 pclk 23 23} {
    set chain_in {}
    set chain_out {}
    for {set index $first} {$index <= $last} {incr index} {
      lappend chain_in [get_ports "scan_in\[$index\]"]
      lappend chain_out [get_ports "scan_out\[$index\]"]
    }
    set at_clock [at_mean_arrival $clock]
    set_input_delay {*}$at_clock -min 0 $chain_in
    set_output_delay {*}$at_clock -min 0 $chain_out
  }
}

# resets
foreach reset {rst_a_n rst_b_n presetn} {
  # asynchronous at the pin and sampled only by its ilkb_rst_sync, so it is bounded like a crossing
  set_max_delay 940 -ignore_clock_latency -from [get_ports $reset]
  # the synchroniser samples it at any time, so there is no hold to check
  set_false_path -hold -from [get_ports $reset]
}

# clock crossings
# Gray pointers, FIFO entries and XON levels pass through two-flop synchronisers or are held stable by them.
# One clk_a period bounds each path, so a Gray pointer changes one bit at a time at the far side.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
# a hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
# transmit read pointer, XON levels and reset status into clk_a, bounded to one clk_a period
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# a hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
# APB request and write data into clk_a, held stable by the request handshake
set_max_delay 940 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_a]
# a hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_a]
# APB acknowledge and read data into pclk, held stable by the acknowledge handshake
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks pclk]
# a hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks pclk]
