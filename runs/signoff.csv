name,figure,value
cubeb_trk,bench_update_cycles,262711
cubeb_trk,bench_update_passes,32
cubeb_trk,cell_area_um2,620545
cubeb_trk,core_area_um2,2.86753e+06
cubeb_trk,die_area_um2,2.94227e+06
cubeb_trk,excepted_endpoints,4406
cubeb_trk,exceptions,17
cubeb_trk,hold_slack_ns,0.076294
cubeb_trk,max_delays_ns,8.146
cubeb_trk,period_ns,8.146
cubeb_trk,power_mw,20.944
cubeb_trk,setup_slack_ns,0.727182
cubeb_trk,synth_cells,28642
cubeb_trk,timed_endpoints,40892
cubeb_trk,update_overhead_cycles,567
cubeb_trk,wire_length_um,1.816e+06
cubeb_trk-eco1,bench_update_cycles,262711
cubeb_trk-eco1,bench_update_passes,32
cubeb_trk-eco1,cell_area_um2,624921
cubeb_trk-eco1,core_area_um2,2.86753e+06
cubeb_trk-eco1,die_area_um2,2.94227e+06
cubeb_trk-eco1,excepted_endpoints,4518
cubeb_trk-eco1,exceptions,17
cubeb_trk-eco1,hold_slack_ns,0.076294
cubeb_trk-eco1,max_delays_ns,8.146
cubeb_trk-eco1,period_ns,8.146
cubeb_trk-eco1,power_mw,21.1635
cubeb_trk-eco1,setup_slack_ns,0.727185
cubeb_trk-eco1,synth_cells,28900
cubeb_trk-eco1,timed_endpoints,41172
cubeb_trk-eco1,update_overhead_cycles,567
cubeb_trk-eco1,wire_length_um,1.85989e+06
cubeb_trk_compact,bench_update_cycles,262711
cubeb_trk_compact,bench_update_passes,32
cubeb_trk_compact,cell_area_um2,626492
cubeb_trk_compact,core_area_um2,2.1418e+06
cubeb_trk_compact,die_area_um2,2.20652e+06
cubeb_trk_compact,excepted_endpoints,4518
cubeb_trk_compact,exceptions,17
cubeb_trk_compact,hold_slack_ns,0.077526
cubeb_trk_compact,max_delays_ns,8.146
cubeb_trk_compact,period_ns,8.146
cubeb_trk_compact,power_mw,20.4906
cubeb_trk_compact,setup_slack_ns,0.726833
cubeb_trk_compact,synth_cells,28900
cubeb_trk_compact,timed_endpoints,41172
cubeb_trk_compact,update_overhead_cycles,567
cubeb_trk_compact,wire_length_um,1.79698e+06
cubeb_trk_fast,bench_update_cycles,262711
cubeb_trk_fast,bench_update_passes,32
cubeb_trk_fast,cell_area_um2,630333
cubeb_trk_fast,core_area_um2,2.1418e+06
cubeb_trk_fast,die_area_um2,2.20652e+06
cubeb_trk_fast,excepted_endpoints,4518
cubeb_trk_fast,exceptions,17
cubeb_trk_fast,hold_slack_ns,0.062934
cubeb_trk_fast,max_delays_ns,7.636
cubeb_trk_fast,period_ns,7.636
cubeb_trk_fast,power_mw,22.1709
cubeb_trk_fast,setup_slack_ns,0.264282
cubeb_trk_fast,synth_cells,28877
cubeb_trk_fast,timed_endpoints,41172
cubeb_trk_fast,update_overhead_cycles,567
cubeb_trk_fast,wire_length_um,1.82128e+06
cubeb_trk_fast_lp,bench_update_cycles,262711
cubeb_trk_fast_lp,bench_update_passes,32
cubeb_trk_fast_lp,cell_area_um2,635764
cubeb_trk_fast_lp,core_area_um2,2.1418e+06
cubeb_trk_fast_lp,die_area_um2,2.20652e+06
cubeb_trk_fast_lp,excepted_endpoints,4518
cubeb_trk_fast_lp,exceptions,17
cubeb_trk_fast_lp,hold_slack_ns,0.069716
cubeb_trk_fast_lp,max_delays_ns,7.636
cubeb_trk_fast_lp,period_ns,7.636
cubeb_trk_fast_lp,power_mw,10.874
cubeb_trk_fast_lp,setup_slack_ns,0.359103
cubeb_trk_fast_lp,synth_cells,29637
cubeb_trk_fast_lp,timed_endpoints,41324
cubeb_trk_fast_lp,update_overhead_cycles,567
cubeb_trk_fast_lp,wire_length_um,1.85212e+06
cubeb_trk_spare,bench_update_cycles,262711
cubeb_trk_spare,bench_update_passes,32
cubeb_trk_spare,cell_area_um2,651241
cubeb_trk_spare,core_area_um2,2.1418e+06
cubeb_trk_spare,die_area_um2,2.20652e+06
cubeb_trk_spare,excepted_endpoints,4518
cubeb_trk_spare,exceptions,17
cubeb_trk_spare,hold_slack_ns,0.069485
cubeb_trk_spare,max_delays_ns,7.636
cubeb_trk_spare,period_ns,7.636
cubeb_trk_spare,power_mw,10.9769
cubeb_trk_spare,setup_slack_ns,0.35459
cubeb_trk_spare,synth_cells,29528
cubeb_trk_spare,timed_endpoints,41324
cubeb_trk_spare,update_overhead_cycles,567
cubeb_trk_spare,wire_length_um,1.89072e+06
cubeb_trk_spare-metal1,bench_update_cycles,262711
cubeb_trk_spare-metal1,bench_update_passes,32
cubeb_trk_spare-metal1,cell_area_um2,651241
cubeb_trk_spare-metal1,core_area_um2,2.1418e+06
cubeb_trk_spare-metal1,die_area_um2,2.20652e+06
cubeb_trk_spare-metal1,excepted_endpoints,4518
cubeb_trk_spare-metal1,exceptions,17
cubeb_trk_spare-metal1,hold_slack_ns,0.069486
cubeb_trk_spare-metal1,max_delays_ns,7.636
cubeb_trk_spare-metal1,period_ns,7.636
cubeb_trk_spare-metal1,power_mw,10.9774
cubeb_trk_spare-metal1,setup_slack_ns,0.35459
cubeb_trk_spare-metal1,synth_cells,29719
cubeb_trk_spare-metal1,timed_endpoints,41324
cubeb_trk_spare-metal1,update_overhead_cycles,567
cubeb_trk_spare-metal1,wire_length_um,1.89098e+06
cubeb_trk_spare-metal2,bench_update_cycles,262711
cubeb_trk_spare-metal2,bench_update_passes,32
cubeb_trk_spare-metal2,cell_area_um2,651241
cubeb_trk_spare-metal2,core_area_um2,2.1418e+06
cubeb_trk_spare-metal2,die_area_um2,2.20652e+06
cubeb_trk_spare-metal2,excepted_endpoints,4230
cubeb_trk_spare-metal2,exceptions,17
cubeb_trk_spare-metal2,hold_slack_ns,0.069494
cubeb_trk_spare-metal2,max_delays_ns,7.636
cubeb_trk_spare-metal2,period_ns,7.636
cubeb_trk_spare-metal2,power_mw,10.9782
cubeb_trk_spare-metal2,setup_slack_ns,0.35459
cubeb_trk_spare-metal2,synth_cells,29733
cubeb_trk_spare-metal2,timed_endpoints,41102
cubeb_trk_spare-metal2,update_overhead_cycles,567
cubeb_trk_spare-metal2,wire_length_um,1.8917e+06
