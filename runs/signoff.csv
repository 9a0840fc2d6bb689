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
