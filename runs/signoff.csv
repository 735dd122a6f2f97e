name,figure,value
jiujiang_pic,bench_cycles_per_chip,36
jiujiang_pic,cell_area_um2,1.57587e+06
jiujiang_pic,core_area_um2,3.19793e+06
jiujiang_pic,die_area_um2,3.31024e+06
jiujiang_pic,excepted_endpoints,31790
jiujiang_pic,exceptions,10
jiujiang_pic,hold_slack_ns,0.061676
jiujiang_pic,max_delays_ns,7.2
jiujiang_pic,period_ns,7.2338
jiujiang_pic,power_mw,106.787
jiujiang_pic,setup_slack_ns,0.431584
jiujiang_pic,synth_cells,68080
jiujiang_pic,timed_endpoints,92285
jiujiang_pic,wire_length_um,4.08025e+06
jiujiang_pic_eco,bench_cycles_per_chip,36
jiujiang_pic_eco,cell_area_um2,1.58045e+06
jiujiang_pic_eco,core_area_um2,3.19793e+06
jiujiang_pic_eco,die_area_um2,3.31024e+06
jiujiang_pic_eco,excepted_endpoints,31790
jiujiang_pic_eco,exceptions,10
jiujiang_pic_eco,hold_slack_ns,0.06188
jiujiang_pic_eco,max_delays_ns,7.2
jiujiang_pic_eco,period_ns,7.2338
jiujiang_pic_eco,power_mw,108.167
jiujiang_pic_eco,setup_slack_ns,0.263438
jiujiang_pic_eco,synth_cells,68080
jiujiang_pic_eco,timed_endpoints,92285
jiujiang_pic_eco,wire_length_um,4.08747e+06
