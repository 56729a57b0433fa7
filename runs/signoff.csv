name,figure,value
voghera_enc,bench_mpixels_per_s,1061.2
voghera_enc,bench_mpixels_per_s_lossless,1060.9
voghera_enc,cell_area_um2,8717.28
voghera_enc,cell_power_mw,10.1589
voghera_enc,core_area_um2,19889.5
voghera_enc,die_area_um2,21550.4
voghera_enc,excepted_endpoints,861
voghera_enc,exceptions,21
voghera_enc,hold_slack_ns,0.009041
voghera_enc,max_delays_ns,0.9
voghera_enc,period_ns,0.9009
voghera_enc,power_mw,23.7522
voghera_enc,setup_slack_ns,0.122499
voghera_enc,synth_cells,41220
voghera_enc,timed_endpoints,57036
voghera_enc,wire_length_um,279147
voghera_enc_1250,bench_mpixels_per_s,1061.2
voghera_enc_1250,bench_mpixels_per_s_lossless,1060.9
voghera_enc_1250,cell_area_um2,8717.28
voghera_enc_1250,cell_power_mw,10.9486
voghera_enc_1250,core_area_um2,19889.5
voghera_enc_1250,die_area_um2,21550.4
voghera_enc_1250,excepted_endpoints,861
voghera_enc_1250,exceptions,21
voghera_enc_1250,hold_slack_ns,0.009041
voghera_enc_1250,max_delays_ns,0.8
voghera_enc_1250,period_ns,0.8
voghera_enc_1250,power_mw,24.6237
voghera_enc_1250,setup_slack_ns,0.028037
voghera_enc_1250,synth_cells,41220
voghera_enc_1250,timed_endpoints,57036
voghera_enc_1250,wire_length_um,279147
