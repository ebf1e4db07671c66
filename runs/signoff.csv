name,figure,value
crochet_rsq,bench_egress_words_per_kcycle,1000
crochet_rsq,bench_ingress_bytes_per_kcycle,2000
crochet_rsq,bench_max_latency_cycles,20
crochet_rsq,cell_area_um2,760044
crochet_rsq,core_area_um2,5.34279e+06
crochet_rsq,die_area_um2,5.44133e+06
crochet_rsq,excepted_endpoints,15159
crochet_rsq,exceptions,11
crochet_rsq,hold_slack_ns,0.097701
crochet_rsq,max_delays_ns,11.659
crochet_rsq,period_ns,11.659
crochet_rsq,power_mw,71.606
crochet_rsq,setup_slack_ns,2.23688
crochet_rsq,synth_cells,43340
crochet_rsq,timed_endpoints,57754
crochet_rsq,wire_length_um,4.12566e+06
crochet_rsq-rev2,bench_egress_words_per_kcycle,1000
crochet_rsq-rev2,bench_ingress_bytes_per_kcycle,2000
crochet_rsq-rev2,bench_max_latency_cycles,20
crochet_rsq-rev2,cell_area_um2,674643
crochet_rsq-rev2,core_area_um2,5.34279e+06
crochet_rsq-rev2,die_area_um2,5.44133e+06
crochet_rsq-rev2,excepted_endpoints,13863
crochet_rsq-rev2,exceptions,11
crochet_rsq-rev2,hold_slack_ns,0.035447
crochet_rsq-rev2,max_delays_ns,11.659
crochet_rsq-rev2,period_ns,11.659
crochet_rsq-rev2,power_mw,67.6499
crochet_rsq-rev2,setup_slack_ns,1.39313
crochet_rsq-rev2,synth_cells,39664
crochet_rsq-rev2,timed_endpoints,49225
crochet_rsq-rev2,wire_length_um,3.55586e+06
crochet_rsq-rev3,bench_egress_words_per_kcycle,1000
crochet_rsq-rev3,bench_ingress_bytes_per_kcycle,2000
crochet_rsq-rev3,bench_max_latency_cycles,20
crochet_rsq-rev3,cell_area_um2,680274
crochet_rsq-rev3,core_area_um2,5.34279e+06
crochet_rsq-rev3,die_area_um2,5.44133e+06
crochet_rsq-rev3,excepted_endpoints,13869
crochet_rsq-rev3,exceptions,11
crochet_rsq-rev3,hold_slack_ns,0.094469
crochet_rsq-rev3,max_delays_ns,11.659
crochet_rsq-rev3,period_ns,11.659
crochet_rsq-rev3,power_mw,67.9261
crochet_rsq-rev3,setup_slack_ns,1.41294
crochet_rsq-rev3,synth_cells,39479
crochet_rsq-rev3,timed_endpoints,49242
crochet_rsq-rev3,wire_length_um,3.54889e+06
crochet_rsq_eurodocsis,bench_egress_words_per_kcycle,1000
crochet_rsq_eurodocsis,bench_ingress_bytes_per_kcycle,2000
crochet_rsq_eurodocsis,bench_max_latency_cycles,20
crochet_rsq_eurodocsis,cell_area_um2,760044
crochet_rsq_eurodocsis,core_area_um2,5.34279e+06
crochet_rsq_eurodocsis,die_area_um2,5.44133e+06
crochet_rsq_eurodocsis,excepted_endpoints,15159
crochet_rsq_eurodocsis,exceptions,11
crochet_rsq_eurodocsis,hold_slack_ns,0.097701
crochet_rsq_eurodocsis,max_delays_ns,8.99
crochet_rsq_eurodocsis,period_ns,8.99
crochet_rsq_eurodocsis,power_mw,84.1251
crochet_rsq_eurodocsis,setup_slack_ns,0.090942
crochet_rsq_eurodocsis,synth_cells,43340
crochet_rsq_eurodocsis,timed_endpoints,57754
crochet_rsq_eurodocsis,wire_length_um,4.12566e+06
