name,figure,value
avtp_vdec,cell_area_um2,13927.7
avtp_vdec,core_area_um2,40590.7
avtp_vdec,die_area_um2,42354.3
avtp_vdec,excepted_endpoints,33372
avtp_vdec,exceptions,11
avtp_vdec,hold_slack_ns,0.012876
avtp_vdec,max_delays_ns,20.2432
avtp_vdec,period_ns,1.1765
avtp_vdec,setup_slack_ns,0.133744
avtp_vdec,synth_cells,82557
avtp_vdec,timed_endpoints,80752
avtp_vdec,wire_length_um,602599
