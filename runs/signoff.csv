name,figure,value
jiujiang_pic,bench_cycles_per_chip,36
jiujiang_pic,cell_area_um2,1.8808e+06
jiujiang_pic,core_area_um2,3.67855e+06
jiujiang_pic,die_area_um2,3.79874e+06
jiujiang_pic,excepted_endpoints,35666
jiujiang_pic,exceptions,10
jiujiang_pic,hold_slack_ns,0.090995
jiujiang_pic,max_delays_ns,7.2
jiujiang_pic,period_ns,7.2338
jiujiang_pic,power_mw,120.708
jiujiang_pic,setup_slack_ns,0.847351
jiujiang_pic,synth_cells,86833
jiujiang_pic,timed_endpoints,103917
jiujiang_pic,wire_length_um,4.91041e+06
jiujiang_pic_eco,bench_cycles_per_chip,36
jiujiang_pic_eco,cell_area_um2,1.88747e+06
jiujiang_pic_eco,core_area_um2,3.67855e+06
jiujiang_pic_eco,die_area_um2,3.79874e+06
jiujiang_pic_eco,excepted_endpoints,35666
jiujiang_pic_eco,exceptions,10
jiujiang_pic_eco,hold_slack_ns,0.092241
jiujiang_pic_eco,max_delays_ns,7.2
jiujiang_pic_eco,period_ns,7.2338
jiujiang_pic_eco,power_mw,122.367
jiujiang_pic_eco,setup_slack_ns,0.679255
jiujiang_pic_eco,synth_cells,86833
jiujiang_pic_eco,timed_endpoints,103917
jiujiang_pic_eco,wire_length_um,4.92194e+06
