name,figure,value
shrew_gcd,bench_in_words_per_cycle,1
shrew_gcd,bench_later_stage_cycles,222
shrew_gcd,bench_pass_start_cycles,10
shrew_gcd,bench_stage1_cycles,664
shrew_gcd,cell_area_um2,1.08244e+06
shrew_gcd,core_area_um2,7.26887e+06
shrew_gcd,die_area_um2,7.38985e+06
shrew_gcd,excepted_endpoints,4170
shrew_gcd,exceptions,17
shrew_gcd,hold_slack_ns,0.050873
shrew_gcd,max_delays_ns,82
shrew_gcd,period_ns,12
shrew_gcd,power_mw,161.025
shrew_gcd,setup_slack_ns,0.129995
shrew_gcd,synth_cells,75664
shrew_gcd,timed_endpoints,76406
shrew_gcd,wire_length_um,6.92296e+06
