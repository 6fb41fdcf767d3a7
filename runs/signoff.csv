name,figure,value
cirque_cep-base,bench_cycles,190188
cirque_cep-base,bench_pkt_rx_peak_pct,100
cirque_cep-base,bench_pkt_tx_peak_pct,100
cirque_cep-base,bench_stream_load_pct,12.11
cirque_cep-base,cell_area_um2,1.43252e+06
cirque_cep-base,core_area_um2,8.04863e+06
cirque_cep-base,die_area_um2,8.18659e+06
cirque_cep-base,excepted_endpoints,412
cirque_cep-base,exceptions,16
cirque_cep-base,hold_slack_ns,0.049005
cirque_cep-base,max_delays_ns,30
cirque_cep-base,period_ns,10
cirque_cep-base,power_mw,34.7862
cirque_cep-base,setup_slack_ns,0.032949
cirque_cep-base,synth_cells,54757
cirque_cep-base,timed_endpoints,79057
cirque_cep-base,wire_length_um,5.68051e+06
cirque_cep-narrow,bench_cycles,190188
cirque_cep-narrow,bench_pkt_rx_peak_pct,100
cirque_cep-narrow,bench_pkt_tx_peak_pct,100
cirque_cep-narrow,bench_stream_load_pct,12.11
cirque_cep-narrow,cell_area_um2,1.41445e+06
cirque_cep-narrow,core_area_um2,6.65452e+06
cirque_cep-narrow,die_area_um2,6.77673e+06
cirque_cep-narrow,excepted_endpoints,410
cirque_cep-narrow,exceptions,16
cirque_cep-narrow,hold_slack_ns,0.050558
cirque_cep-narrow,max_delays_ns,30
cirque_cep-narrow,period_ns,10
cirque_cep-narrow,power_mw,32.8961
cirque_cep-narrow,setup_slack_ns,0.377988
cirque_cep-narrow,synth_cells,54757
cirque_cep-narrow,timed_endpoints,78988
cirque_cep-narrow,wire_length_um,5.15551e+06
