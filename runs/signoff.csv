name,figure,value
bfe_lane,bench_latency_cycles,23
bfe_lane,bench_tone_cycles,8
bfe_lane,cell_area_um2,3328.02
bfe_lane,core_area_um2,5896.59
bfe_lane,die_area_um2,6300
bfe_lane,excepted_endpoints,164
bfe_lane,exceptions,16
bfe_lane,hold_slack_ns,0.00916
bfe_lane,max_delays_ns,2
bfe_lane,period_ns,0.8888
bfe_lane,power_mw,10.9761
bfe_lane,setup_slack_ns,0.014739
bfe_lane,synth_cells,20630
bfe_lane,timed_endpoints,12736
bfe_lane,wire_length_um,95061.8
tourmaline_bfe,bench_latency_cycles,23
tourmaline_bfe,bench_tone_cycles,8
tourmaline_bfe,cell_area_um2,3482.33
tourmaline_bfe,core_area_um2,77956.6
tourmaline_bfe,die_area_um2,79261.2
tourmaline_bfe,excepted_endpoints,76
tourmaline_bfe,exceptions,11
tourmaline_bfe,hold_slack_ns,0.003299
tourmaline_bfe,latency_spread_cycles,0
tourmaline_bfe,max_delays_ns,0.8888
tourmaline_bfe,period_ns,0.8888
tourmaline_bfe,power_mw,181.745
tourmaline_bfe,setup_slack_ns,-0.000788
tourmaline_bfe,synth_cells,18647
tourmaline_bfe,timed_endpoints,22181
tourmaline_bfe,wire_length_um,309405
