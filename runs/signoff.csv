name,figure,value
howrah_pci,bench_lanes,3
howrah_pci,bench_tile_cycles,33635
howrah_pci,cell_area_um2,615717
howrah_pci,core_area_um2,1.85763e+06
howrah_pci,die_area_um2,1.92123e+06
howrah_pci,excepted_endpoints,1064
howrah_pci,exceptions,23
howrah_pci,hold_slack_ns,0.081663
howrah_pci,max_delays_ns,57.5
howrah_pci,period_ns,7.5
howrah_pci,power_mw,41.8176
howrah_pci,setup_slack_ns,0.108339
howrah_pci,synth_cells,34501
howrah_pci,tile_cycles_at_four_lanes,28173.7
howrah_pci,timed_endpoints,15051
howrah_pci,wire_length_um,1.74417e+06
