name,figure,value
mdc_slice,bench_hit_latency_max_cycles,7
mdc_slice,bench_m2s_beat_per_kcycle,1000
mdc_slice,bench_m2s_hdr_per_kcycle,1000
mdc_slice,bench_rsp_latency_max_cycles,5
mdc_slice,bench_s2m_beat_per_kcycle,1000
mdc_slice,bench_s2m_hdr_per_kcycle,1000
mdc_slice,cell_area_um2,3320.94
mdc_slice,core_area_um2,17477.1
mdc_slice,die_area_um2,18111.9
mdc_slice,excepted_endpoints,0
mdc_slice,exceptions,4
mdc_slice,hold_slack_ns,0.014404
mdc_slice,period_ns,1.111
mdc_slice,power_mw,49.4199
mdc_slice,setup_slack_ns,0.019312
mdc_slice,synth_cells,19160
mdc_slice,timed_endpoints,14934
mdc_slice,wire_length_um,228030
mdc_top,bench_hit_latency_max_cycles,7
mdc_top,bench_m2s_beat_per_kcycle,1000
mdc_top,bench_m2s_hdr_per_kcycle,1000
mdc_top,bench_rsp_latency_max_cycles,5
mdc_top,bench_s2m_beat_per_kcycle,1000
mdc_top,bench_s2m_hdr_per_kcycle,1000
mdc_top,cell_area_um2,11836.4
mdc_top,core_area_um2,103079
mdc_top,die_area_um2,104640
mdc_top,excepted_endpoints,128
mdc_top,exceptions,18
mdc_top,hold_slack_ns,0.018238
mdc_top,max_delays_ns,11.111
mdc_top,period_ns,1.111
mdc_top,power_mw,245.503
mdc_top,setup_slack_ns,0.000852
mdc_top,synth_cells,45686
mdc_top,timed_endpoints,63812
mdc_top,wire_length_um,851234
