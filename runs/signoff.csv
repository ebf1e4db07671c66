name,figure,value
crochet_rsq,bench_egress_words_per_kcycle,1000
crochet_rsq,bench_ingress_bytes_per_kcycle,2000
crochet_rsq,bench_max_latency_cycles,20
crochet_rsq,cell_area_um2,671725
crochet_rsq,core_area_um2,5.34279e+06
crochet_rsq,die_area_um2,5.44133e+06
crochet_rsq,excepted_endpoints,13862
crochet_rsq,exceptions,11
crochet_rsq,hold_slack_ns,0.054712
crochet_rsq,max_delays_ns,11.659
crochet_rsq,period_ns,11.659
crochet_rsq,power_mw,91.2526
crochet_rsq,setup_slack_ns,1.36975
crochet_rsq,synth_cells,39584
crochet_rsq,timed_endpoints,49020
crochet_rsq,wire_length_um,3.54229e+06
crochet_rsq-rev1,bench_egress_words_per_kcycle,1000
crochet_rsq-rev1,bench_ingress_bytes_per_kcycle,2000
crochet_rsq-rev1,bench_max_latency_cycles,20
crochet_rsq-rev1,cell_area_um2,671958
crochet_rsq-rev1,core_area_um2,5.34279e+06
crochet_rsq-rev1,die_area_um2,5.44133e+06
crochet_rsq-rev1,excepted_endpoints,13862
crochet_rsq-rev1,exceptions,11
crochet_rsq-rev1,hold_slack_ns,0.054712
crochet_rsq-rev1,max_delays_ns,11.659
crochet_rsq-rev1,period_ns,11.659
crochet_rsq-rev1,power_mw,91.2547
crochet_rsq-rev1,setup_slack_ns,1.36958
crochet_rsq-rev1,synth_cells,39328
crochet_rsq-rev1,timed_endpoints,49020
crochet_rsq-rev1,wire_length_um,3.546e+06
