name,figure,value
brx,bench_decoder_mbps,695
brx,bench_full_end_ns,45835
brx,bench_full_start_ns,15043
brx,bench_idle_end_ns,12883
brx,bench_idle_start_ns,7883
brx,cell_area_um2,755800
brx,core_area_um2,6.9806e+06
brx,die_area_um2,7.10015e+06
brx,excepted_endpoints,763
brx,exceptions,12
brx,hold_slack_ns,0.128708
brx,max_delays_ns,10
brx,period_ns,12.121
brx,power_mw,159.992
brx,setup_slack_ns,1.05302
brx,synth_cells,60142
brx,timed_endpoints,53545
brx,wire_length_um,4.20559e+06
