name,figure,value
anteater,bench_cycles,120895
anteater,bench_pixels_per_cycle,2
anteater,cell_area_um2,1.04311e+06
anteater,core_area_um2,3.5138e+06
anteater,die_area_um2,3.5716e+06
anteater,excepted_endpoints,3358
anteater,exceptions,24
anteater,hold_slack_ns,0.048246
anteater,max_delays_ns,35.142
anteater,period_ns,7.142
anteater,power_mw,83.665
anteater,setup_slack_ns,0.581601
anteater,synth_cells,43203
anteater,timed_endpoints,44130
anteater,wire_length_um,4.17236e+06
anteater_a11,bench_cycles,120895
anteater_a11,bench_pixels_per_cycle,2
anteater_a11,cell_area_um2,1.04616e+06
anteater_a11,core_area_um2,3.5138e+06
anteater_a11,die_area_um2,3.5716e+06
anteater_a11,excepted_endpoints,3358
anteater_a11,exceptions,24
anteater_a11,hold_slack_ns,0.055736
anteater_a11,max_delays_ns,35.142
anteater_a11,period_ns,7.142
anteater_a11,power_mw,83.6981
anteater_a11,setup_slack_ns,0.583258
anteater_a11,synth_cells,43517
anteater_a11,timed_endpoints,44130
anteater_a11,wire_length_um,4.21454e+06
anteater_a12,bench_cycles,120895
anteater_a12,bench_pixels_per_cycle,2
anteater_a12,cell_area_um2,1.04744e+06
anteater_a12,core_area_um2,3.5138e+06
anteater_a12,die_area_um2,3.5716e+06
anteater_a12,excepted_endpoints,3358
anteater_a12,exceptions,24
anteater_a12,hold_slack_ns,0.056064
anteater_a12,max_delays_ns,35.142
anteater_a12,period_ns,7.142
anteater_a12,power_mw,83.7162
anteater_a12,setup_slack_ns,0.558744
anteater_a12,synth_cells,43707
anteater_a12,timed_endpoints,44134
anteater_a12,wire_length_um,4.23729e+06
anteater_a13,bench_cycles,120895
anteater_a13,bench_pixels_per_cycle,2
anteater_a13,cell_area_um2,1.05249e+06
anteater_a13,core_area_um2,3.5138e+06
anteater_a13,die_area_um2,3.5716e+06
anteater_a13,excepted_endpoints,3358
anteater_a13,exceptions,24
anteater_a13,hold_slack_ns,0.057654
anteater_a13,max_delays_ns,35.142
anteater_a13,period_ns,7.142
anteater_a13,power_mw,83.7995
anteater_a13,setup_slack_ns,0.262299
anteater_a13,synth_cells,43821
anteater_a13,timed_endpoints,44178
anteater_a13,wire_length_um,4.27065e+06
anteater_b,bench_cycles,120895
anteater_b,bench_pixels_per_cycle,2
anteater_b,synth_cells,43203
anteater_b11,bench_cycles,120895
anteater_b11,bench_pixels_per_cycle,2
anteater_b11,cell_area_um2,1.05478e+06
anteater_b11,core_area_um2,3.5138e+06
anteater_b11,die_area_um2,3.5716e+06
anteater_b11,excepted_endpoints,3358
anteater_b11,exceptions,24
anteater_b11,hold_slack_ns,0.073572
anteater_b11,max_delays_ns,35.142
anteater_b11,period_ns,7.142
anteater_b11,power_mw,83.7444
anteater_b11,setup_slack_ns,0.614064
anteater_b11,synth_cells,43517
anteater_b11,timed_endpoints,44130
anteater_b11,wire_length_um,4.22113e+06
anteater_b12,bench_cycles,120895
anteater_b12,bench_pixels_per_cycle,2
anteater_b12,cell_area_um2,1.05616e+06
anteater_b12,core_area_um2,3.5138e+06
anteater_b12,die_area_um2,3.5716e+06
anteater_b12,excepted_endpoints,3358
anteater_b12,exceptions,24
anteater_b12,hold_slack_ns,0.073194
anteater_b12,max_delays_ns,35.142
anteater_b12,period_ns,7.142
anteater_b12,power_mw,83.7621
anteater_b12,setup_slack_ns,0.627026
anteater_b12,synth_cells,43707
anteater_b12,timed_endpoints,44134
anteater_b12,wire_length_um,4.24383e+06
anteater_b13,bench_cycles,120895
anteater_b13,bench_pixels_per_cycle,2
anteater_b13,cell_area_um2,1.05998e+06
anteater_b13,core_area_um2,3.5138e+06
anteater_b13,die_area_um2,3.5716e+06
anteater_b13,excepted_endpoints,3358
anteater_b13,exceptions,24
anteater_b13,hold_slack_ns,0.098353
anteater_b13,max_delays_ns,35.142
anteater_b13,period_ns,7.142
anteater_b13,power_mw,83.851
anteater_b13,setup_slack_ns,0.279242
anteater_b13,synth_cells,43821
anteater_b13,timed_endpoints,44178
anteater_b13,wire_length_um,4.27373e+06
anteater_c,bench_cycles,120895
anteater_c,bench_pixels_per_cycle,2
anteater_c,cell_area_um2,1.05119e+06
anteater_c,core_area_um2,3.49234e+06
anteater_c,die_area_um2,3.54996e+06
anteater_c,excepted_endpoints,3386
anteater_c,exceptions,24
anteater_c,hold_slack_ns,0.090264
anteater_c,max_delays_ns,35.142
anteater_c,period_ns,7.142
anteater_c,power_mw,37.6279
anteater_c,setup_slack_ns,0.178687
anteater_c,synth_cells,41353
anteater_c,timed_endpoints,44496
anteater_c,wire_length_um,4.23219e+06
anteater_c21,bench_cycles,120895
anteater_c21,bench_pixels_per_cycle,2
anteater_c21,cell_area_um2,1.0701e+06
anteater_c21,core_area_um2,3.49234e+06
anteater_c21,die_area_um2,3.54996e+06
anteater_c21,excepted_endpoints,3386
anteater_c21,exceptions,24
anteater_c21,hold_slack_ns,0.087492
anteater_c21,max_delays_ns,35.142
anteater_c21,period_ns,7.142
anteater_c21,power_mw,38.1833
anteater_c21,setup_slack_ns,0.447298
anteater_c21,synth_cells,41353
anteater_c21,timed_endpoints,44592
anteater_c21,wire_length_um,4.24382e+06
anteater_c22,bench_cycles,120895
anteater_c22,bench_pixels_per_cycle,2
anteater_c22,cell_area_um2,1.0701e+06
anteater_c22,core_area_um2,3.49234e+06
anteater_c22,die_area_um2,3.54996e+06
anteater_c22,excepted_endpoints,3386
anteater_c22,exceptions,24
anteater_c22,hold_slack_ns,0.087492
anteater_c22,max_delays_ns,35.142
anteater_c22,period_ns,7.142
anteater_c22,power_mw,38.1836
anteater_c22,setup_slack_ns,0.447298
anteater_c22,synth_cells,41268
anteater_c22,timed_endpoints,44592
anteater_c22,wire_length_um,4.24431e+06
anteater_d,bench_cycles,121327
anteater_d,bench_pixels_per_cycle,2
anteater_d,cell_area_um2,1.09453e+06
anteater_d,core_area_um2,3.49234e+06
anteater_d,die_area_um2,3.54996e+06
anteater_d,excepted_endpoints,3422
anteater_d,exceptions,24
anteater_d,hold_slack_ns,0.062739
anteater_d,max_delays_ns,34.734
anteater_d,period_ns,6.734
anteater_d,power_mw,43.2
anteater_d,setup_slack_ns,0.218696
anteater_d,synth_cells,42813
anteater_d,timed_endpoints,46036
anteater_d,wire_length_um,4.48213e+06
