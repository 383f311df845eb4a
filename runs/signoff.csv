name,figure,value
rdc,bench_stripe_cycles,1137
rdc,cell_area_um2,12037.2
rdc,core_area_um2,27629.1
rdc,die_area_um2,29115.1
rdc,die_aspect,1.5
rdc,excepted_endpoints,210
rdc,exceptions,41
rdc,hold_slack_ns,0.005063
rdc,max_delays_ns,1
rdc,period_ns,1
rdc,power_mw,57.3133
rdc,setup_slack_ns,0.005458
rdc,synth_cells,77593
rdc,timed_endpoints,77402
rdc,wire_length_um,665219
rdc_bayer,bench_stripe_cycles,1137
rdc_bayer,cell_area_um2,11378.3
rdc_bayer,core_area_um2,27629.1
rdc_bayer,die_area_um2,29115.1
rdc_bayer,die_aspect,1.5
rdc_bayer,excepted_endpoints,210
rdc_bayer,exceptions,41
rdc_bayer,hold_slack_ns,0.006629
rdc_bayer,max_delays_ns,1
rdc_bayer,period_ns,1
rdc_bayer,power_mw,55.2916
rdc_bayer,setup_slack_ns,0.02941
rdc_bayer,synth_cells,75193
rdc_bayer,timed_endpoints,72524
rdc_bayer,wire_length_um,609203
rdc_spares,bench_stripe_cycles,1137
rdc_spares,cell_area_um2,11552.3
rdc_spares,core_area_um2,27629.1
rdc_spares,die_area_um2,29115.1
rdc_spares,die_aspect,1.5
rdc_spares,excepted_endpoints,210
rdc_spares,exceptions,41
rdc_spares,hold_slack_ns,0.006583
rdc_spares,max_delays_ns,1
rdc_spares,period_ns,1
rdc_spares,power_mw,55.3
rdc_spares,setup_slack_ns,0.030023
rdc_spares,synth_cells,75193
rdc_spares,timed_endpoints,72524
rdc_spares,wire_length_um,609748
