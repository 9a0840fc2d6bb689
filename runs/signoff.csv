name,figure,value
bpe,bench_track_cycles,1088
bpe,bench_virus_end_ns,90653
bpe,bench_virus_start_ns,27037
bpe,cell_area_um2,752727
bpe,core_area_um2,3.56308e+06
bpe,die_area_um2,3.6452e+06
bpe,excepted_endpoints,4018
bpe,exceptions,15
bpe,hold_slack_ns,0.077713
bpe,max_delays_ns,48.316
bpe,period_ns,8.316
bpe,power_mw,93.1057
bpe,setup_slack_ns,1.12935
bpe,synth_cells,32115
bpe,timed_endpoints,54285
bpe,wire_length_um,2.55582e+06
bpe6,bench_track_cycles,1600
bpe6,bench_virus_end_ns,127659
bpe6,bench_virus_start_ns,34237
bpe6,cell_area_um2,640396
bpe6,core_area_um2,2.78189e+06
bpe6,die_area_um2,2.8545e+06
bpe6,excepted_endpoints,3430
bpe6,exceptions,15
bpe6,hold_slack_ns,0.041884
bpe6,max_delays_ns,48.316
bpe6,period_ns,8.316
bpe6,power_mw,65.1453
bpe6,setup_slack_ns,1.12683
bpe6,synth_cells,26754
bpe6,timed_endpoints,44988
bpe6,wire_length_um,2.08114e+06
bpe_eco,bench_track_cycles,1088
bpe_eco,bench_virus_end_ns,90653
bpe_eco,bench_virus_start_ns,27037
bpe_eco,cell_area_um2,753335
bpe_eco,core_area_um2,3.56308e+06
bpe_eco,die_area_um2,3.6452e+06
bpe_eco,excepted_endpoints,4018
bpe_eco,exceptions,15
bpe_eco,hold_slack_ns,0.077792
bpe_eco,max_delays_ns,48.316
bpe_eco,period_ns,8.316
bpe_eco,power_mw,93.113
bpe_eco,setup_slack_ns,1.12929
bpe_eco,synth_cells,32224
bpe_eco,timed_endpoints,54285
bpe_eco,wire_length_um,2.56675e+06
bpe_metal,bench_track_cycles,1088
bpe_metal,bench_virus_end_ns,90653
bpe_metal,bench_virus_start_ns,27037
bpe_metal,cell_area_um2,777155
bpe_metal,core_area_um2,3.56308e+06
bpe_metal,die_area_um2,3.6452e+06
bpe_metal,excepted_endpoints,4018
bpe_metal,exceptions,15
bpe_metal,hold_slack_ns,0.077792
bpe_metal,max_delays_ns,48.316
bpe_metal,period_ns,8.316
bpe_metal,power_mw,93.1239
bpe_metal,setup_slack_ns,1.12885
bpe_metal,synth_cells,32212
bpe_metal,timed_endpoints,54285
bpe_metal,wire_length_um,2.59206e+06
bpe_readback,bench_track_cycles,1088
bpe_readback,bench_virus_end_ns,90653
bpe_readback,bench_virus_start_ns,27037
bpe_readback,cell_area_um2,777155
bpe_readback,core_area_um2,3.56308e+06
bpe_readback,die_area_um2,3.6452e+06
bpe_readback,excepted_endpoints,4024
bpe_readback,exceptions,15
bpe_readback,hold_slack_ns,0.077792
bpe_readback,max_delays_ns,48.316
bpe_readback,period_ns,8.316
bpe_readback,power_mw,93.1436
bpe_readback,setup_slack_ns,1.12885
bpe_readback,synth_cells,32116
bpe_readback,timed_endpoints,54306
bpe_readback,wire_length_um,2.59367e+06
bpe_spare,bench_track_cycles,1088
bpe_spare,bench_virus_end_ns,90653
bpe_spare,bench_virus_start_ns,27037
bpe_spare,cell_area_um2,777155
bpe_spare,core_area_um2,3.56308e+06
bpe_spare,die_area_um2,3.6452e+06
bpe_spare,excepted_endpoints,4018
bpe_spare,exceptions,15
bpe_spare,hold_slack_ns,0.077792
bpe_spare,max_delays_ns,48.316
bpe_spare,period_ns,8.316
bpe_spare,power_mw,93.1234
bpe_spare,setup_slack_ns,1.12885
bpe_spare,synth_cells,32224
bpe_spare,timed_endpoints,54285
bpe_spare,wire_length_um,2.59115e+06
bpe6_ring,bench_track_cycles,1600
bpe6_ring,bench_virus_end_ns,127659
bpe6_ring,bench_virus_start_ns,34237
bpe6_ring,cell_area_um2,641283
bpe6_ring,core_area_um2,2.78189e+06
bpe6_ring,die_area_um2,2.8545e+06
bpe6_ring,excepted_endpoints,3438
bpe6_ring,exceptions,15
bpe6_ring,hold_slack_ns,0.046813
bpe6_ring,max_delays_ns,48.316
bpe6_ring,period_ns,8.316
bpe6_ring,power_mw,65.399
bpe6_ring,setup_slack_ns,1.12369
bpe6_ring,synth_cells,26717
bpe6_ring,timed_endpoints,45024
bpe6_ring,wire_length_um,2.07508e+06
