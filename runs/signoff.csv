name,figure,value
mdc_slice,bench_hit_latency_max_cycles,7
mdc_slice,bench_m2s_beat_per_kcycle,1000
mdc_slice,bench_m2s_hdr_per_kcycle,1000
mdc_slice,bench_rsp_latency_max_cycles,5
mdc_slice,bench_s2m_beat_per_kcycle,1000
mdc_slice,bench_s2m_hdr_per_kcycle,1000
mdc_slice,cell_area_um2,3049.79
mdc_slice,core_area_um2,16722
mdc_slice,die_area_um2,17337.4
mdc_slice,excepted_endpoints,0
mdc_slice,exceptions,4
mdc_slice,hold_slack_ns,0.012232
mdc_slice,period_ns,1.111
mdc_slice,power_mw,50.1356
mdc_slice,setup_slack_ns,0.039716
mdc_slice,synth_cells,19328
mdc_slice,timed_endpoints,14934
mdc_slice,wire_length_um,217084
