name,figure,value
msch_chan,bench_cycles_per_line,2
msch_chan,bench_held_cycles_per_line,2.286
msch_chan,bench_read_latency_cycles,10
msch_chan,cell_area_um2,4894.01
msch_chan,core_area_um2,8200.07
msch_chan,die_area_um2,8611.57
msch_chan,excepted_endpoints,0
msch_chan,exceptions,4
msch_chan,hold_slack_ns,0.009887
msch_chan,period_ns,1.111
msch_chan,power_mw,5.87495
msch_chan,setup_slack_ns,0.014365
msch_chan,synth_cells,28013
msch_chan,timed_endpoints,29544
msch_chan,wire_length_um,215550
yuma_msch,bench_cycles_per_line,2
yuma_msch,bench_held_cycles_per_line,2.286
yuma_msch,bench_read_latency_cycles,10
yuma_msch,cell_area_um2,9999.43
yuma_msch,core_area_um2,176987
yuma_msch,die_area_um2,180870
yuma_msch,excepted_endpoints,2784
yuma_msch,exceptions,18
yuma_msch,hold_slack_ns,0.002228
yuma_msch,max_delays_ns,1
yuma_msch,multicycles,29
yuma_msch,period_ns,1.111
yuma_msch,power_mw,140.264
yuma_msch,setup_slack_ns,0.022658
yuma_msch,synth_cells,34679
yuma_msch,timed_endpoints,55537
yuma_msch,wire_length_um,1.88076e+06
