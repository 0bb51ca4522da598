name,figure,value
ilkb,bench_rx_lost_bursts,0
ilkb,bench_tx_payload_gbps,63.62
ilkb,cell_area_um2,8362.99
ilkb,core_area_um2,36316.4
ilkb,die_area_um2,38029.4
ilkb,excepted_endpoints,2404
ilkb,exceptions,28
ilkb,hold_slack_ns,0.006003
ilkb,max_delays_ns,0.94
ilkb,period_ns,0.941
ilkb,power_mw,61.2175
ilkb,setup_slack_ns,-0.006989
ilkb,synth_cells,50701
ilkb,timed_endpoints,38067
ilkb,wire_length_um,496658
