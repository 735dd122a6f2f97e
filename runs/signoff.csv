name,figure,value
jiujiang_pic,bench_cycles_per_chip,36
jiujiang_pic,cell_area_um2,1.58015e+06
jiujiang_pic,core_area_um2,3.19793e+06
jiujiang_pic,die_area_um2,3.31024e+06
jiujiang_pic,excepted_endpoints,31818
jiujiang_pic,exceptions,10
jiujiang_pic,hold_slack_ns,0.06538
jiujiang_pic,max_delays_ns,7.2
jiujiang_pic,period_ns,7.2338
jiujiang_pic,power_mw,106.963
jiujiang_pic,setup_slack_ns,0.687059
jiujiang_pic,synth_cells,68148
jiujiang_pic,timed_endpoints,92349
jiujiang_pic,wire_length_um,4.13154e+06
jiujiang_pic_eco,bench_cycles_per_chip,36
jiujiang_pic_eco,cell_area_um2,1.58514e+06
jiujiang_pic_eco,core_area_um2,3.19793e+06
jiujiang_pic_eco,die_area_um2,3.31024e+06
jiujiang_pic_eco,excepted_endpoints,31818
jiujiang_pic_eco,exceptions,10
jiujiang_pic_eco,hold_slack_ns,0.065977
jiujiang_pic_eco,max_delays_ns,7.2
jiujiang_pic_eco,period_ns,7.2338
jiujiang_pic_eco,power_mw,108.369
jiujiang_pic_eco,setup_slack_ns,0.526398
jiujiang_pic_eco,synth_cells,68148
jiujiang_pic_eco,timed_endpoints,92349
jiujiang_pic_eco,wire_length_um,4.13993e+06
