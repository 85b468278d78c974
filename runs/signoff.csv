name,figure,value
louth_beq,bench_cycles_per_symbol,60
louth_beq,bench_lanes,1
louth_beq,cell_area_um2,699517
louth_beq,core_area_um2,3.02945e+06
louth_beq,die_area_um2,3.10623e+06
louth_beq,excepted_endpoints,16117
louth_beq,exceptions,19
louth_beq,hold_slack_ns,0.00388
louth_beq,max_delays_ns,95.1405
louth_beq,period_ns,8.474
louth_beq,power_mw,27.5351
louth_beq,setup_slack_ns,0.286783
louth_beq,slot_cycles_over_plan,0
louth_beq,synth_cells,44735
louth_beq,timed_endpoints,27337
louth_beq,wire_length_um,2.87434e+06
