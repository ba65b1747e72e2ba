name,figure,value
ferrara_lks,bench_key_read_cycles,5
ferrara_lks,bench_reply_to_request_cycles,10
ferrara_lks,bench_sustained_cycles,2688
ferrara_lks,bench_sustained_packets,672
ferrara_lks,cell_area_um2,12875.2
ferrara_lks,core_area_um2,32895.5
ferrara_lks,cycles_per_packet,4
ferrara_lks,die_area_um2,33732.4
ferrara_lks,excepted_endpoints,49724
ferrara_lks,exceptions,17
ferrara_lks,hold_slack_ns,0.004552
ferrara_lks,max_delays_ns,11.25
ferrara_lks,period_ns,1.25
ferrara_lks,power_mw,136.998
ferrara_lks,setup_slack_ns,-0.015718
ferrara_lks,synth_cells,78844
ferrara_lks,timed_endpoints,86360
ferrara_lks,wire_length_um,1.1199e+06
