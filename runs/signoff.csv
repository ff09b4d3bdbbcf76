name,figure,value
yucamane_irc,bench_checksum_f0,1.21695e+08
yucamane_irc,bench_checksum_f1,3.65886e+09
yucamane_irc,bench_checksum_f2,5.01704e+08
yucamane_irc,bench_latency_clocks,10
yucamane_irc,bench_mpixels_per_s,156.801
yucamane_irc,cell_area_um2,425258
yucamane_irc,core_area_um2,3.11082e+06
yucamane_irc,die_area_um2,3.12555e+06
yucamane_irc,excepted_endpoints,160
yucamane_irc,exceptions,10
yucamane_irc,hold_slack_ns,0.092825
yucamane_irc,max_delays_ns,37.755
yucamane_irc,period_ns,12.755
yucamane_irc,power_mw,60.3613
yucamane_irc,setup_slack_ns,0.953035
yucamane_irc,synth_cells,31011
yucamane_irc,timed_endpoints,37415
yucamane_irc,wire_length_um,2.5194e+06
