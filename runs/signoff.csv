name,figure,value
riobamba_ece,bench_aligned_beats_per_kcycle,1000
riobamba_ece,bench_coarse_beats_per_kcycle,1000
riobamba_ece,bench_cycles,4280
riobamba_ece,bench_interleaved_beats_per_kcycle,911
riobamba_ece,bench_k2_beats_per_kcycle,690
riobamba_ece,bench_reorder_beats_per_kcycle,1000
riobamba_ece,bench_shifted_beats_per_kcycle,1000
riobamba_ece,cell_area_um2,16841.4
riobamba_ece,core_area_um2,65840.9
riobamba_ece,die_area_um2,69013.6
riobamba_ece,excepted_endpoints,1142
riobamba_ece,exceptions,10
riobamba_ece,hold_slack_ns,0.007236
riobamba_ece,max_delays_ns,1
riobamba_ece,period_ns,1
riobamba_ece,power_mw,84.779
riobamba_ece,setup_slack_ns,0.113227
riobamba_ece,synth_cells,77757
riobamba_ece,timed_endpoints,113596
riobamba_ece,wire_length_um,1.2145e+06
riobamba_ece_1100,bench_aligned_beats_per_kcycle,1000
riobamba_ece_1100,bench_coarse_beats_per_kcycle,1000
riobamba_ece_1100,bench_cycles,4280
riobamba_ece_1100,bench_interleaved_beats_per_kcycle,911
riobamba_ece_1100,bench_k2_beats_per_kcycle,690
riobamba_ece_1100,bench_reorder_beats_per_kcycle,1000
riobamba_ece_1100,bench_shifted_beats_per_kcycle,1000
riobamba_ece_1100,cell_area_um2,16841.4
riobamba_ece_1100,core_area_um2,65840.9
riobamba_ece_1100,die_area_um2,69013.6
riobamba_ece_1100,excepted_endpoints,1142
riobamba_ece_1100,exceptions,10
riobamba_ece_1100,hold_slack_ns,0.007236
riobamba_ece_1100,max_delays_ns,1.909
riobamba_ece_1100,period_ns,0.909
riobamba_ece_1100,power_mw,92.709
riobamba_ece_1100,setup_slack_ns,0.022227
riobamba_ece_1100,synth_cells,77757
riobamba_ece_1100,timed_endpoints,113596
riobamba_ece_1100,wire_length_um,1.2145e+06
riobamba_ece_metal,bench_aligned_beats_per_kcycle,1000
riobamba_ece_metal,bench_coarse_beats_per_kcycle,1000
riobamba_ece_metal,bench_cycles,4280
riobamba_ece_metal,bench_interleaved_beats_per_kcycle,911
riobamba_ece_metal,bench_k2_beats_per_kcycle,690
riobamba_ece_metal,bench_reorder_beats_per_kcycle,1000
riobamba_ece_metal,bench_shifted_beats_per_kcycle,1000
riobamba_ece_metal,cell_area_um2,16841.4
riobamba_ece_metal,core_area_um2,65840.9
riobamba_ece_metal,die_area_um2,69013.6
riobamba_ece_metal,excepted_endpoints,1144
riobamba_ece_metal,exceptions,10
riobamba_ece_metal,hold_slack_ns,0.007089
riobamba_ece_metal,max_delays_ns,1
riobamba_ece_metal,period_ns,1
riobamba_ece_metal,power_mw,84.7819
riobamba_ece_metal,setup_slack_ns,0.113518
riobamba_ece_metal,synth_cells,93398
riobamba_ece_metal,timed_endpoints,113602
riobamba_ece_metal,wire_length_um,1.21579e+06
riobamba_ece_metal_1100,bench_aligned_beats_per_kcycle,1000
riobamba_ece_metal_1100,bench_coarse_beats_per_kcycle,1000
riobamba_ece_metal_1100,bench_cycles,4280
riobamba_ece_metal_1100,bench_interleaved_beats_per_kcycle,911
riobamba_ece_metal_1100,bench_k2_beats_per_kcycle,690
riobamba_ece_metal_1100,bench_reorder_beats_per_kcycle,1000
riobamba_ece_metal_1100,bench_shifted_beats_per_kcycle,1000
riobamba_ece_metal_1100,cell_area_um2,16841.4
riobamba_ece_metal_1100,core_area_um2,65840.9
riobamba_ece_metal_1100,die_area_um2,69013.6
riobamba_ece_metal_1100,excepted_endpoints,1144
riobamba_ece_metal_1100,exceptions,10
riobamba_ece_metal_1100,hold_slack_ns,0.007089
riobamba_ece_metal_1100,max_delays_ns,1.909
riobamba_ece_metal_1100,period_ns,0.909
riobamba_ece_metal_1100,power_mw,92.7122
riobamba_ece_metal_1100,setup_slack_ns,0.022518
riobamba_ece_metal_1100,synth_cells,93398
riobamba_ece_metal_1100,timed_endpoints,113602
riobamba_ece_metal_1100,wire_length_um,1.21579e+06
