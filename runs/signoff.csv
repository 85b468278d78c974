name,figure,value
louth_beq,bench_cycles_per_symbol,60
louth_beq,bench_lanes,1
louth_beq,cell_area_um2,695605
louth_beq,core_area_um2,3.02945e+06
louth_beq,die_area_um2,3.10623e+06
louth_beq,excepted_endpoints,1762
louth_beq,exceptions,18
louth_beq,hold_slack_ns,0.069094
louth_beq,max_delays_ns,95.1405
louth_beq,period_ns,8.474
louth_beq,power_mw,27.6023
louth_beq,setup_slack_ns,0.323526
louth_beq,slot_cycles_over_plan,0
louth_beq,synth_cells,44894
louth_beq,timed_endpoints,22583
louth_beq,wire_length_um,2.88561e+06
