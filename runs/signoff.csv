name,figure,value
mudskipper_cpr,bench_cycles,40227
mudskipper_cpr,bench_lane_msym_per_s,160
mudskipper_cpr,cell_area_um2,2.55467e+06
mudskipper_cpr,core_area_um2,4.59842e+06
mudskipper_cpr,die_area_um2,4.69293e+06
mudskipper_cpr,die_aspect,1.39055
mudskipper_cpr,excepted_endpoints,5553
mudskipper_cpr,exceptions,17
mudskipper_cpr,hold_slack_ns,0.065769
mudskipper_cpr,max_delays_ns,58.75
mudskipper_cpr,period_ns,6.25
mudskipper_cpr,power_mw,123.646
mudskipper_cpr,setup_slack_ns,0.117262
mudskipper_cpr,synth_cells,129663
mudskipper_cpr,timed_endpoints,77334
mudskipper_cpr,wire_length_um,8.61033e+06
