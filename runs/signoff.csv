name,figure,value
jiujiang_pic,bench_cycles_per_chip,36
jiujiang_pic,cell_area_um2,1.58163e+06
jiujiang_pic,core_area_um2,3.19793e+06
jiujiang_pic,die_area_um2,3.31024e+06
jiujiang_pic,excepted_endpoints,31786
jiujiang_pic,exceptions,10
jiujiang_pic,hold_slack_ns,0.046671
jiujiang_pic,max_delays_ns,7.2
jiujiang_pic,period_ns,7.2338
jiujiang_pic,power_mw,106.414
jiujiang_pic,setup_slack_ns,0.536998
jiujiang_pic,synth_cells,67974
jiujiang_pic,timed_endpoints,92265
jiujiang_pic,wire_length_um,4.04787e+06
jiujiang_pic_eco,bench_cycles_per_chip,36
jiujiang_pic_eco,cell_area_um2,1.58626e+06
jiujiang_pic_eco,core_area_um2,3.19793e+06
jiujiang_pic_eco,die_area_um2,3.31024e+06
jiujiang_pic_eco,excepted_endpoints,31786
jiujiang_pic_eco,exceptions,10
jiujiang_pic_eco,hold_slack_ns,0.045691
jiujiang_pic_eco,max_delays_ns,7.2
jiujiang_pic_eco,period_ns,7.2338
jiujiang_pic_eco,power_mw,107.781
jiujiang_pic_eco,setup_slack_ns,0.315826
jiujiang_pic_eco,synth_cells,67974
jiujiang_pic_eco,timed_endpoints,92265
jiujiang_pic_eco,wire_length_um,4.0557e+06
