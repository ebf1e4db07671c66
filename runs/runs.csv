run,rtl,contexts,stage,clk_core_wns_ns,clk_core_tns_ns,clk_half_wns_ns,clk_quarter_wns_ns,clk_ring_wns_ns,hold_wns_ff_ns,overflow,drc,cells,cell_area_um2,utilization,record
place_first_rtl,d76f80a,40,global placement,1.325,0.000,4.480,3.875,14.173,0.016,0.093,not routed,43830,515149,0.4588,place_first_rtl.rst
place_first_rtl,d76f80a,40,detailed placement,2.915,0.000,4.321,3.849,14.201,0.016,not routed,not routed,43786,515253,0.4588,place_first_rtl.rst
place_shared_mux,6fff799,40,global placement,0.616,0.000,3.222,3.619,15.450,0.103,0.095,not routed,39637,492076,0.4596,place_first_rtl.rst
place_shared_mux,6fff799,40,detailed placement,2.460,0.000,4.162,3.358,15.500,0.146,not routed,not routed,39415,492258,0.4596,place_first_rtl.rst
cts_trial_default,d76f80a,40,clock-tree trial,unmeasured,unmeasured,unmeasured,unmeasured,unmeasured,not run,not routed,not routed,unmeasured,unmeasured,0.4588,cts_trial.rst
cts_trial_root_divider,6fff799,40,clock-tree trial,-5.004,-281.868,4.410,6.756,16.480,not run,not routed,not routed,42231,554089,0.4596,cts_trial.rst
cts_trunks,d215110,40,clock trees and repair,0.768,0.000,3.016,2.293,14.924,-1.237,not routed,not routed,45305,539556,0.4597,cts_trunks.rst
groute_first,d215110,40,global route,-0.335,-0.665,1.758,1.593,15.300,0.084,207481,not routed,50324,597785,0.4597,global_route_first.rst
route_trial,d215110,40,detailed route trial,unmeasured,unmeasured,unmeasured,unmeasured,unmeasured,unmeasured,207481,774832,50324,597785,0.4597,global_route_first.rst
groute_first_floorplan,a39e29d,50,global route,-0.295,-0.579,1.996,1.111,15.590,0.094,200942,not routed,52044,598892,0.4596,groute_fences.rst
groute_logic_fenced,a39e29d,50,global route,0.179,0.000,2.500,2.164,14.972,0.098,5790,not routed,44102,552893,0.4596,groute_fences.rst
groute_write_rows,a39e29d,50,global route,-1.240,-1.737,2.308,1.650,15.455,0.101,542,not routed,44811,559651,0.4596,groute_fences.rst
groute_kept_in_fence,a39e29d,50,global route,-1.041,-1.041,2.543,1.985,15.815,0.095,28,not routed,44935,556932,0.4596,groute_fences.rst
groute_chains_north,a39e29d,50,global route,-0.088,-0.165,2.341,1.752,15.755,0.094,9,not routed,45412,561931,0.4596,groute_fences.rst
route_chains_north,a39e29d,50,detailed route,0.461,0.000,2.750,2.247,15.751,0.089,9,0,265930,2982975,0.4596,groute_fences.rst
signoff_first,2f6e1ee,50,detailed route,1.805,0.000,3.044,2.290,15.586,0.099,9,0,265358,2982975,0.4594,signoff_first.rst
port_buffers,2f6e1ee,50,detailed route,1.116,0.000,3.809,3.014,15.199,0.092,17,0,265392,2982975,0.4594,port_buffers.rst
antenna_diode_view,2f6e1ee,50,detailed route,1.116,0.000,3.809,3.014,15.199,0.092,17,0,265392,2982975,0.4594,antenna_diode_view.rst
cts_gate_copies,2f6e1ee,50,detailed route,1.316,0.000,3.632,2.997,15.165,0.058,16,0,265605,2982975,0.4594,cts_gate_copies.rst
clock_trees_leaves_up,e7fdb42,50,detailed route,1.220,0.000,3.105,2.829,15.317,0.046,0,0,264334,2982975,0.4594,clock_trees_rebuilt.rst
clock_eco_first,e7fdb42,50,clock ECO on the routed layout,0.891,0.000,3.092,2.679,15.322,0.067,0,0,264649,2982975,0.4594,clock_trees_rebuilt.rst
descriptor_fifo_fenced,35c12f7,50,global route,1.130,0.000,2.843,2.584,14.893,0.074,247,not routed,50873,665615,0.4593,descriptor_queue.rst
descriptor_fifo_east_banks,35c12f7,50,global route,1.362,0.000,3.344,2.496,15.630,0.085,671,not routed,51553,675037,0.4593,descriptor_queue.rst
descriptor_fifo_unfenced,35c12f7,50,detailed route,1.229,0.000,2.562,2.987,14.715,0.068,0,0,272528,3066470,0.4593,descriptor_queue.rst
signoff_second,19588e9,50,clock ECO on the routed layout,0.958,0.000,3.352,2.765,15.324,0.083,78,0,271455,3066470,0.4596,signoff_second.rst
clock_root_swap,19588e9,50,clock ECO on the routed layout,1.498,0.000,3.703,2.974,15.217,0.098,not recorded,0,273118,3066470,0.4596,clock_inverter_levels.rst
clock_inverter_levels,19588e9,50,clock ECO on the routed layout,1.590,0.000,3.741,2.953,15.201,0.097,566,0,272890,3066470,0.4596,clock_inverter_levels.rst
core_trunk_rule_window_3.32,19588e9,50,clock ECO on the routed layout,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,457,259,not recorded,not recorded,0.4596,core_insertion_margin.rst
core_window_3.32,19588e9,50,clock ECO on the routed layout,0.584,not recorded,not recorded,not recorded,not recorded,0.098,43,0,not recorded,not recorded,0.4596,core_insertion_margin.rst
core_window_3.32_small_leaves,19588e9,50,clock ECO on the routed layout,0.584,not recorded,not recorded,not recorded,not recorded,0.098,43,0,not recorded,not recorded,0.4596,core_insertion_margin.rst
core_window_3.40,19588e9,50,clock ECO on the routed layout,-0.995,not recorded,not recorded,not recorded,not recorded,0.090,569,0,not recorded,not recorded,0.4596,core_insertion_margin.rst
sram_slew_limit_alone,19588e9,50,global route,0.164,0.000,2.512,2.561,15.226,0.065,7 edges short,not routed,50881,667306,0.4596,signoff_fourth.rst
signoff_fourth,19588e9,50,clock ECO on the routed layout,1.379,0.000,2.961,2.784,15.449,0.061,23,0,273386,3070013,0.4596,signoff_fourth.rst
respin_no_spares,3ab0573,50,clock ECO on the routed layout,1.472,0.000,3.434,2.891,14.986,0.073,504,0,274479,3070013,0.4595,spare_cells.rst
spares_stubs_beside_inputs,3ab0573,50,detailed route,not reached,not reached,not reached,not reached,not reached,not reached,679,56,not recorded,not recorded,0.4595,spare_cells.rst
spares_final,e39c48f,50,clock ECO on the routed layout,1.224,0.000,3.650,2.492,14.909,0.081,340,0,275163,3070013,0.4595,spare_cells.rst
spares_supplies,4d23677,50,clock ECO on the routed layout,1.162,0.000,3.636,2.475,14.907,0.083,394,0,275163,3070013,0.4595,spare_cells.rst
tie_loads_local,04cd31f,50,clock ECO on the routed layout,1.162,0.000,3.636,2.476,14.907,0.083,394,0,275173,3070013,0.4595,tie_net_slew.rst
release_1_2,5f04d02,50,clock ECO on the routed layout (release clone),1.162,0.000,3.636,2.476,14.907,0.083,394,0,275173,3070013,0.4595,release_1_2.rst
release_1_3,33061db,50,clock ECO on the routed layout (release clone),1.359,0.000,3.785,2.901,15.966,0.099,103,0,274670,3070013,0.4595,release_1_3.rst
release_1_4,7e6aaaf,50,metal-only ECO on Release 1.3's routed layout (release clone),1.359,0.000,3.816,2.932,15.966,0.099,0,0,274670,3070013,0.4595,release_1_4.rst
release_1_5,d4ff9d6,50,clock ECO on the routed layout (release clone),1.359,0.000,3.641,2.840,13.948,0.096,16,0,274582,3070013,0.4596,release_1_5.rst
release_1_6,78e2874,50,metal-only ECO on Release 1.5's routed layout (release clone),1.359,0.000,3.513,2.713,13.948,0.096,1,0,274582,3070013,0.4596,release_1_6.rst
release_1_7,70290d0,50,clock ECO on the routed layout at 8.990 ns (release clone),0.237,0.000,4.510,4.194,14.649,0.078,0,0,270006,2996526,0.4620,release_1_7.rst
release_1_8,8c0ea5a,50,clock ECO on the routed layout at 8.990 ns (release clone),0.599,0.000,3.569,4.311,14.822,0.079,0,0,269273,2996526,0.504,release_1_8.rst
trial_1_9_scan_trunk,0d29bb5,50,clock ECO on the routed layout at 8.990 ns (working build),-0.015,-0.015,3.701,4.480,14.948,0.092,0,0,not kept,not kept,not kept,release_1_9.rst
trial_1_9_trunk_buffer,0d29bb5,50,clock ECO on the routed layout at 8.990 ns (working build; flow/cts.tcl of 3f10830),-0.073,-0.101,3.885,4.490,14.953,0.092,0,0,not kept,not kept,not kept,release_1_9.rst
trial_1_9_entry_gates,3f10830,50,clock ECO on the routed layout at 8.990 ns (working build),0.319,0.000,3.237,4.462,14.678,0.093,0,0,not kept,not kept,not kept,release_1_9.rst
trial_1_9_groups_of_eight,b107a35,50,clock ECO on the routed layout at 8.990 ns (release clone),0.562,0.000,2.444,4.474,15.277,0.098,0,0,not kept,not kept,not kept,release_1_9.rst
release_1_9,002ea05,50,clock ECO on the routed layout at 8.990 ns (release clone),0.323,0.000,4.026,4.575,14.520,0.068,0,0,273200,2996526,0.511,release_1_9.rst
trial_1_10_third_round,8a5193a,50,clock ECO on the routed layout at 8.990 ns (working build),0.038,0.000,4.121,2.899,15.119,0.087,0,0,not kept,not kept,not kept,release_1_10.rst
trial_1_10_setup_margin,8a5193a,50,clock ECO on the routed layout at 8.990 ns (working build),0.138,0.000,4.117,2.899,15.119,0.054,0,0,not kept,not kept,not kept,release_1_10.rst
trial_1_10_core_window,8a5193a,50,clock ECO on the routed layout at 8.990 ns (working build),0.110,0.000,4.118,2.899,15.119,0.052,0,0,not kept,not kept,not kept,release_1_10.rst
release_1_10,20b846e,50,clock ECO on the routed layout at 8.990 ns (release clone),0.092,0.000,3.543,3.342,15.025,0.071,0,0,271155,2996526,0.512,release_1_10.rst
