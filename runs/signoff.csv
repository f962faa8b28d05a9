name,figure,value
avtp_vdec,bench_sustained_mpixel_s,721.9
avtp_vdec,cell_area_um2,12640.0
avtp_vdec,core_area_um2,40590.7
avtp_vdec,die_area_um2,42354.3
avtp_vdec,excepted_endpoints,33408
avtp_vdec,exceptions,11
avtp_vdec,hold_slack_ns,0.013373
avtp_vdec,max_delays_ns,20.2432
avtp_vdec,period_ns,1.1765
avtp_vdec,power_mw,50.1224
avtp_vdec,setup_slack_ns,0.142756
avtp_vdec,synth_cells,67475
avtp_vdec,timed_endpoints,82616
avtp_vdec,wire_length_um,581106
avtp_vdec_1ghz,bench_sustained_mpixel_s,721.9
avtp_vdec_1ghz,cell_area_um2,12673.3
avtp_vdec_1ghz,core_area_um2,40590.7
avtp_vdec_1ghz,die_area_um2,42354.3
avtp_vdec_1ghz,excepted_endpoints,33408
avtp_vdec_1ghz,exceptions,11
avtp_vdec_1ghz,hold_slack_ns,0.012283
avtp_vdec_1ghz,max_delays_ns,20.0667
avtp_vdec_1ghz,period_ns,1
avtp_vdec_1ghz,power_mw,54.5503
avtp_vdec_1ghz,setup_slack_ns,0.053354
avtp_vdec_1ghz,synth_cells,68075
avtp_vdec_1ghz,timed_endpoints,82596
avtp_vdec_1ghz,wire_length_um,574049
avtp_vdec_1ghz_eco1,bench_sustained_mpixel_s,721.9
avtp_vdec_1ghz_eco1,cell_area_um2,12813.2
avtp_vdec_1ghz_eco1,core_area_um2,40590.7
avtp_vdec_1ghz_eco1,die_area_um2,42354.3
avtp_vdec_1ghz_eco1,excepted_endpoints,33396
avtp_vdec_1ghz_eco1,exceptions,11
avtp_vdec_1ghz_eco1,hold_slack_ns,0.009948
avtp_vdec_1ghz_eco1,max_delays_ns,20.0667
avtp_vdec_1ghz_eco1,period_ns,1
avtp_vdec_1ghz_eco1,power_mw,54.6877
avtp_vdec_1ghz_eco1,setup_slack_ns,0.059379
avtp_vdec_1ghz_eco1,synth_cells,68022
avtp_vdec_1ghz_eco1,timed_endpoints,82702
avtp_vdec_1ghz_eco1,wire_length_um,595439
avtp_vdec_eco1,bench_sustained_mpixel_s,721.9
avtp_vdec_eco1,cell_area_um2,12643.4
avtp_vdec_eco1,core_area_um2,40590.7
avtp_vdec_eco1,die_area_um2,42354.3
avtp_vdec_eco1,excepted_endpoints,33396
avtp_vdec_eco1,exceptions,11
avtp_vdec_eco1,hold_slack_ns,0.009795
avtp_vdec_eco1,max_delays_ns,20.2432
avtp_vdec_eco1,period_ns,1.1765
avtp_vdec_eco1,power_mw,50.0166
avtp_vdec_eco1,setup_slack_ns,0.155536
avtp_vdec_eco1,synth_cells,67647
avtp_vdec_eco1,timed_endpoints,82570
avtp_vdec_eco1,wire_length_um,601650
