name,figure,value
cirque_cep-base,bench_cycles,190188
cirque_cep-base,bench_pkt_rx_peak_pct,100
cirque_cep-base,bench_pkt_tx_peak_pct,100
cirque_cep-base,bench_stream_load_pct,12.11
cirque_cep-base,cell_area_um2,1.45057e+06
cirque_cep-base,core_area_um2,8.04863e+06
cirque_cep-base,die_area_um2,8.18659e+06
cirque_cep-base,excepted_endpoints,412
cirque_cep-base,exceptions,16
cirque_cep-base,hold_slack_ns,0.047933
cirque_cep-base,max_delays_ns,30
cirque_cep-base,period_ns,10
cirque_cep-base,power_mw,36.9144
cirque_cep-base,setup_slack_ns,0.045089
cirque_cep-base,synth_cells,54606
cirque_cep-base,timed_endpoints,78406
cirque_cep-base,wire_length_um,5.76235e+06
cirque_cep-narrow,bench_cycles,190188
cirque_cep-narrow,bench_pkt_rx_peak_pct,100
cirque_cep-narrow,bench_pkt_tx_peak_pct,100
cirque_cep-narrow,bench_stream_load_pct,12.11
cirque_cep-narrow,cell_area_um2,1.46665e+06
cirque_cep-narrow,core_area_um2,6.7316e+06
cirque_cep-narrow,die_area_um2,6.85467e+06
cirque_cep-narrow,excepted_endpoints,412
cirque_cep-narrow,exceptions,16
cirque_cep-narrow,hold_slack_ns,0.033656
cirque_cep-narrow,max_delays_ns,30
cirque_cep-narrow,period_ns,10
cirque_cep-narrow,power_mw,36.2706
cirque_cep-narrow,setup_slack_ns,0.048272
cirque_cep-narrow,synth_cells,54606
cirque_cep-narrow,timed_endpoints,78403
cirque_cep-narrow,wire_length_um,5.52583e+06
