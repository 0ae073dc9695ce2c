name,figure,value
swiftlet_dpe,bench_burst_msps,2000
swiftlet_dpe,cell_area_um2,9482.9
swiftlet_dpe,core_area_um2,45072
swiftlet_dpe,die_area_um2,47703.4
swiftlet_dpe,excepted_endpoints,326
swiftlet_dpe,exceptions,17
swiftlet_dpe,hold_slack_ns,0.003949
swiftlet_dpe,max_delays_ns,0.888889
swiftlet_dpe,period_ns,0.888889
swiftlet_dpe,power_mw,138.416
swiftlet_dpe,setup_slack_ns,0.093585
swiftlet_dpe,synth_cells,50172
swiftlet_dpe,timed_endpoints,70824
swiftlet_dpe,wire_length_um,424188
swiftlet_dpe_1250,bench_burst_msps,2000
swiftlet_dpe_1250,cell_area_um2,9691.88
swiftlet_dpe_1250,core_area_um2,45072
swiftlet_dpe_1250,die_area_um2,47703.4
swiftlet_dpe_1250,excepted_endpoints,326
swiftlet_dpe_1250,exceptions,17
swiftlet_dpe_1250,hold_slack_ns,0.001695
swiftlet_dpe_1250,max_delays_ns,0.8
swiftlet_dpe_1250,period_ns,0.8
swiftlet_dpe_1250,power_mw,147.862
swiftlet_dpe_1250,setup_slack_ns,0.066418
swiftlet_dpe_1250,synth_cells,51546
swiftlet_dpe_1250,timed_endpoints,70824
swiftlet_dpe_1250,wire_length_um,442865
swiftlet_dpe_recovery,bench_burst_msps,2000
swiftlet_dpe_recovery,cell_area_um2,9399.43
swiftlet_dpe_recovery,core_area_um2,45072
swiftlet_dpe_recovery,die_area_um2,47703.4
swiftlet_dpe_recovery,excepted_endpoints,326
swiftlet_dpe_recovery,exceptions,17
swiftlet_dpe_recovery,hold_slack_ns,0.010536
swiftlet_dpe_recovery,max_delays_ns,0.888889
swiftlet_dpe_recovery,period_ns,0.888889
swiftlet_dpe_recovery,power_mw,138.232
swiftlet_dpe_recovery,setup_slack_ns,0.065039
swiftlet_dpe_recovery,synth_cells,50235
swiftlet_dpe_recovery,timed_endpoints,70824
swiftlet_dpe_recovery,wire_length_um,427749
swiftlet_dpe_sat_amp,bench_burst_msps,2000
swiftlet_dpe_sat_amp,cell_area_um2,10009.6
swiftlet_dpe_sat_amp,core_area_um2,45072
swiftlet_dpe_sat_amp,die_area_um2,47703.4
swiftlet_dpe_sat_amp,excepted_endpoints,326
swiftlet_dpe_sat_amp,exceptions,17
swiftlet_dpe_sat_amp,hold_slack_ns,0.01405
swiftlet_dpe_sat_amp,max_delays_ns,0.888889
swiftlet_dpe_sat_amp,period_ns,0.888889
swiftlet_dpe_sat_amp,power_mw,138.801
swiftlet_dpe_sat_amp,setup_slack_ns,0.073224
swiftlet_dpe_sat_amp,synth_cells,50235
swiftlet_dpe_sat_amp,timed_endpoints,70824
swiftlet_dpe_sat_amp,wire_length_um,425287
swiftlet_dpe_sat_range,bench_burst_msps,2000
swiftlet_dpe_sat_range,cell_area_um2,9503.43
swiftlet_dpe_sat_range,core_area_um2,45072
swiftlet_dpe_sat_range,die_area_um2,47703.4
swiftlet_dpe_sat_range,excepted_endpoints,326
swiftlet_dpe_sat_range,exceptions,17
swiftlet_dpe_sat_range,hold_slack_ns,0.003949
swiftlet_dpe_sat_range,max_delays_ns,0.888889
swiftlet_dpe_sat_range,period_ns,0.888889
swiftlet_dpe_sat_range,power_mw,138.43
swiftlet_dpe_sat_range,setup_slack_ns,0.093585
swiftlet_dpe_sat_range,synth_cells,50340
swiftlet_dpe_sat_range,timed_endpoints,70824
swiftlet_dpe_sat_range,wire_length_um,426167
swiftlet_dpe_spare,bench_burst_msps,2000
swiftlet_dpe_spare,cell_area_um2,10009.6
swiftlet_dpe_spare,core_area_um2,45072
swiftlet_dpe_spare,die_area_um2,47703.4
swiftlet_dpe_spare,excepted_endpoints,326
swiftlet_dpe_spare,exceptions,17
swiftlet_dpe_spare,hold_slack_ns,0.01405
swiftlet_dpe_spare,max_delays_ns,0.888889
swiftlet_dpe_spare,period_ns,0.888889
swiftlet_dpe_spare,power_mw,138.801
swiftlet_dpe_spare,setup_slack_ns,0.073224
swiftlet_dpe_spare,synth_cells,50340
swiftlet_dpe_spare,timed_endpoints,70824
swiftlet_dpe_spare,wire_length_um,425186
