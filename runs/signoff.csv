name,figure,value
riobamba_ece,bench_aligned_beats_per_kcycle,1000
riobamba_ece,bench_coarse_beats_per_kcycle,1000
riobamba_ece,bench_cycles,4280
riobamba_ece,bench_interleaved_beats_per_kcycle,911
riobamba_ece,bench_k2_beats_per_kcycle,690
riobamba_ece,bench_reorder_beats_per_kcycle,1000
riobamba_ece,bench_shifted_beats_per_kcycle,1000
riobamba_ece,cell_area_um2,16597.8
riobamba_ece,core_area_um2,65840.9
riobamba_ece,die_area_um2,69013.6
riobamba_ece,excepted_endpoints,1142
riobamba_ece,exceptions,10
riobamba_ece,hold_slack_ns,0.003528
riobamba_ece,max_delays_ns,1
riobamba_ece,period_ns,1
riobamba_ece,power_mw,84.1883
riobamba_ece,setup_slack_ns,0.096258
riobamba_ece,synth_cells,77212
riobamba_ece,timed_endpoints,113394
riobamba_ece,wire_length_um,1.17901e+06
