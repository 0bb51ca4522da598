name,figure,value
ilkb,bench_rx_lost_bursts,0
ilkb,bench_tx_payload_gbps,63.62
ilkb,cell_area_um2,8629.51
ilkb,cell_power_mw,17.7556
ilkb,core_area_um2,36316.4
ilkb,die_area_um2,38029.4
ilkb,excepted_endpoints,2726
ilkb,exceptions,28
ilkb,hold_slack_ns,0.004453
ilkb,max_delays_ns,0.94
ilkb,period_ns,0.941
ilkb,power_mw,61.577
ilkb,setup_slack_ns,0.007749
ilkb,synth_cells,51174
ilkb,timed_endpoints,38642
ilkb,wire_length_um,495798
ilkb_eco,bench_rx_lost_bursts,0
ilkb_eco,bench_tx_payload_gbps,63.62
ilkb_eco,cell_area_um2,8629.51
ilkb_eco,cell_power_mw,18.0443
ilkb_eco,core_area_um2,36316.4
ilkb_eco,die_area_um2,38029.4
ilkb_eco,excepted_endpoints,2726
ilkb_eco,exceptions,28
ilkb_eco,hold_slack_ns,0.004185
ilkb_eco,max_delays_ns,0.94
ilkb_eco,period_ns,0.941
ilkb_eco,power_mw,61.9068
ilkb_eco,setup_slack_ns,0.005358
ilkb_eco,synth_cells,61631
ilkb_eco,timed_endpoints,38642
ilkb_eco,wire_length_um,495798
