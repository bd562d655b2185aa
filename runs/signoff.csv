name,figure,value
brx,bench_decoder_mbps,695
brx,bench_full_end_ns,45835
brx,bench_full_start_ns,15043
brx,bench_idle_end_ns,12883
brx,bench_idle_start_ns,7883
brx,cell_area_um2,756984
brx,core_area_um2,6.9806e+06
brx,die_area_um2,7.10015e+06
brx,excepted_endpoints,751
brx,exceptions,12
brx,hold_slack_ns,0.094774
brx,max_delays_ns,10
brx,period_ns,12.121
brx,power_mw,159.706
brx,setup_slack_ns,0.962799
brx,synth_cells,59966
brx,timed_endpoints,53592
brx,wire_length_um,4.03735e+06
brx_eco1,bench_decoder_mbps,695
brx_eco1,bench_full_end_ns,45835
brx_eco1,bench_full_start_ns,15043
brx_eco1,bench_idle_end_ns,12883
brx_eco1,bench_idle_start_ns,7883
brx_eco1,cell_area_um2,781640
brx_eco1,core_area_um2,6.9806e+06
brx_eco1,die_area_um2,7.10015e+06
brx_eco1,excepted_endpoints,751
brx_eco1,exceptions,12
brx_eco1,hold_slack_ns,0.094756
brx_eco1,max_delays_ns,10
brx_eco1,period_ns,12.121
brx_eco1,power_mw,159.788
brx_eco1,setup_slack_ns,0.963627
brx_eco1,synth_cells,60075
brx_eco1,timed_endpoints,53616
brx_eco1,wire_length_um,4.07703e+06
brx_g100,bench_decoder_mbps,695
brx_g100,bench_full_end_ns,44635
brx_g100,bench_full_start_ns,13843
brx_g100,bench_idle_end_ns,11703
brx_g100,bench_idle_start_ns,6703
brx_g100,cell_area_um2,807635
brx_g100,core_area_um2,6.9806e+06
brx_g100,die_area_um2,7.10015e+06
brx_g100,excepted_endpoints,753
brx_g100,exceptions,12
brx_g100,hold_slack_ns,0.082566
brx_g100,max_delays_ns,17.992
brx_g100,period_ns,9.99
brx_g100,power_mw,182.976
brx_g100,setup_slack_ns,0.815113
brx_g100,synth_cells,60722
brx_g100,timed_endpoints,55449
brx_g100,wire_length_um,4.39403e+06
brx_lp,bench_decoder_mbps,695
brx_lp,bench_full_end_ns,44635
brx_lp,bench_full_start_ns,13843
brx_lp,bench_idle_end_ns,11703
brx_lp,bench_idle_start_ns,6703
brx_lp,cell_area_um2,755548
brx_lp,cell_power_mw,58.9423
brx_lp,core_area_um2,6.9806e+06
brx_lp,die_area_um2,7.10015e+06
brx_lp,excepted_endpoints,755
brx_lp,exceptions,12
brx_lp,hold_slack_ns,0.079534
brx_lp,max_delays_ns,17.992
brx_lp,period_ns,9.99
brx_lp,power_mw,154.503
brx_lp,setup_slack_ns,0.466436
brx_lp,synth_cells,52419
brx_lp,timed_endpoints,57144
brx_lp,wire_length_um,4.20784e+06
brx_r23,bench_decoder_mbps,510
brx_r23,bench_full_end_ns,44675
brx_r23,bench_full_start_ns,13883
brx_r23,bench_idle_end_ns,11743
brx_r23,bench_idle_start_ns,6743
brx_r23,cell_area_um2,767659
brx_r23,cell_power_mw,57.6604
brx_r23,core_area_um2,6.9806e+06
brx_r23,die_area_um2,7.10015e+06
brx_r23,excepted_endpoints,757
brx_r23,exceptions,12
brx_r23,hold_slack_ns,0.078097
brx_r23,max_delays_ns,17.992
brx_r23,period_ns,9.99
brx_r23,power_mw,151.159
brx_r23,setup_slack_ns,0.428728
brx_r23,synth_cells,52647
brx_r23,timed_endpoints,57153
brx_r23,wire_length_um,4.39815e+06
brx_r24,bench_decoder_mbps,510
brx_r24,bench_full_end_ns,44675
brx_r24,bench_full_start_ns,13883
brx_r24,bench_idle_end_ns,11743
brx_r24,bench_idle_start_ns,6743
brx_r24,cell_area_um2,767825
brx_r24,cell_power_mw,57.667
brx_r24,core_area_um2,6.9806e+06
brx_r24,die_area_um2,7.10015e+06
brx_r24,excepted_endpoints,757
brx_r24,exceptions,12
brx_r24,hold_slack_ns,0.078503
brx_r24,max_delays_ns,17.992
brx_r24,period_ns,9.99
brx_r24,power_mw,151.166
brx_r24,setup_slack_ns,0.428728
brx_r24,synth_cells,52346
brx_r24,timed_endpoints,57153
brx_r24,wire_length_um,4.40116e+06
