name,figure,value
voghera_enc,bench_mpixels_per_s,1061.2
voghera_enc,cell_area_um2,8457.68
voghera_enc,core_area_um2,19889.5
voghera_enc,die_area_um2,21550.4
voghera_enc,excepted_endpoints,909
voghera_enc,exceptions,21
voghera_enc,hold_slack_ns,0.00939
voghera_enc,max_delays_ns,0.9
voghera_enc,period_ns,0.9009
voghera_enc,power_mw,46.3964
voghera_enc,setup_slack_ns,0.02221
voghera_enc,synth_cells,41754
voghera_enc,timed_endpoints,52724
voghera_enc,wire_length_um,278132
voghera_enc_eco1,bench_mpixels_per_s,1061.2
voghera_enc_eco1,cell_area_um2,8513.6
voghera_enc_eco1,core_area_um2,19889.5
voghera_enc_eco1,die_area_um2,21550.4
voghera_enc_eco1,excepted_endpoints,909
voghera_enc_eco1,exceptions,21
voghera_enc_eco1,hold_slack_ns,0.009361
voghera_enc_eco1,max_delays_ns,0.9
voghera_enc_eco1,period_ns,0.9009
voghera_enc_eco1,power_mw,46.5127
voghera_enc_eco1,setup_slack_ns,0.0222
voghera_enc_eco1,synth_cells,42110
voghera_enc_eco1,timed_endpoints,52996
voghera_enc_eco1,wire_length_um,283462
voghera_enc_eco2,bench_mpixels_per_s,1061.2
voghera_enc_eco2,bench_mpixels_per_s_lossless,1060.9
voghera_enc_eco2,cell_area_um2,8590.1
voghera_enc_eco2,core_area_um2,19889.5
voghera_enc_eco2,die_area_um2,21550.4
voghera_enc_eco2,excepted_endpoints,912
voghera_enc_eco2,exceptions,21
voghera_enc_eco2,hold_slack_ns,0.009368
voghera_enc_eco2,max_delays_ns,0.9
voghera_enc_eco2,period_ns,0.9009
voghera_enc_eco2,power_mw,47.1473
voghera_enc_eco2,setup_slack_ns,0.022124
voghera_enc_eco2,synth_cells,42330
voghera_enc_eco2,timed_endpoints,52998
voghera_enc_eco2,wire_length_um,284297
voghera_enc_eco3,bench_mpixels_per_s,1061.2
voghera_enc_eco3,bench_mpixels_per_s_lossless,1060.9
voghera_enc_eco3,cell_area_um2,8590.1
voghera_enc_eco3,core_area_um2,19889.5
voghera_enc_eco3,die_area_um2,21550.4
voghera_enc_eco3,excepted_endpoints,912
voghera_enc_eco3,exceptions,21
voghera_enc_eco3,hold_slack_ns,0.009368
voghera_enc_eco3,max_delays_ns,0.9
voghera_enc_eco3,period_ns,0.9009
voghera_enc_eco3,power_mw,47.1473
voghera_enc_eco3,setup_slack_ns,0.022124
voghera_enc_eco3,synth_cells,42330
voghera_enc_eco3,timed_endpoints,53000
voghera_enc_eco3,wire_length_um,284299
voghera_enc_spares,bench_mpixels_per_s,1061.2
voghera_enc_spares,cell_area_um2,8590.1
voghera_enc_spares,core_area_um2,19889.5
voghera_enc_spares,die_area_um2,21550.4
voghera_enc_spares,excepted_endpoints,909
voghera_enc_spares,exceptions,21
voghera_enc_spares,hold_slack_ns,0.009361
voghera_enc_spares,max_delays_ns,0.9
voghera_enc_spares,period_ns,0.9009
voghera_enc_spares,power_mw,46.5134
voghera_enc_spares,setup_slack_ns,0.022124
voghera_enc_spares,synth_cells,42110
voghera_enc_spares,timed_endpoints,52996
voghera_enc_spares,wire_length_um,284098
