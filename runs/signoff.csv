name,figure,value
shrew_gcd,bench_in_words_per_cycle,1
shrew_gcd,bench_later_stage_cycles,222
shrew_gcd,bench_pass_start_cycles,10
shrew_gcd,bench_stage1_cycles,664
shrew_gcd,cell_area_um2,1.21174e+06
shrew_gcd,core_area_um2,7.26887e+06
shrew_gcd,die_area_um2,7.38985e+06
shrew_gcd,excepted_endpoints,4134
shrew_gcd,exceptions,17
shrew_gcd,hold_slack_ns,0.016571
shrew_gcd,max_delays_ns,82
shrew_gcd,period_ns,12
shrew_gcd,power_mw,168.866
shrew_gcd,setup_slack_ns,-3.11873
shrew_gcd,synth_cells,75237
shrew_gcd,timed_endpoints,76298
shrew_gcd,wire_length_um,1.33811e+07
