# CLOCKS
set clk_period 8.474
set hclk_period 13.333
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Once the tree is built every clock is timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports samp_ready]
set_load 0.040 [get_ports {soft_valid soft_data[*] soft_last}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[*]}]

# Budgets count from the mean clock arrival at our registers, because the chip balances
# its neighbours against our insertion delay. Before the tree this is the ideal clock.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# SAMPLE STREAM
set samp_inputs [get_ports {samp_valid samp_data[*]}]
set_input_delay {*}$clk_outside -max 3.4 $samp_inputs
set_input_delay {*}$clk_outside -min 0.0 $samp_inputs
set_output_delay {*}$clk_outside -max 3.4 [get_ports samp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports samp_ready]

# SOFT-DECISION STREAM
set soft_outputs [get_ports {soft_valid soft_data[*] soft_last}]
set_input_delay {*}$clk_outside -max 4.2 [get_ports soft_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports soft_ready]
set_output_delay {*}$clk_outside -max 4.2 $soft_outputs
set_output_delay {*}$clk_outside -min 0.0 $soft_outputs

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 6.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 6.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# hresetn is released by the fabric on an hclk edge and resets the AHB registers directly,
# so its recovery and removal are timed like any hclk input.
set_input_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# TEST PORTS
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
set_input_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n has no clock. It asserts the core registers asynchronously and is released through
# a synchronizer, so only its spread is bounded, to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Without a launching clock a hold check on rst_n means nothing.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Every clk-hclk path ends in a synchronizer or in a register loaded under a synchronized
# qualifier. The qualifier takes at least one full period of the receiving clock to pass its
# second stage, so a bound of 8.0 ns, below the shorter period, lets the data settle first.
set crossing_bound 8.0
# Qualified results, busy, done, snapshot acknowledge and the core reset copy into the AHB domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# The clocks are unrelated, so the hold check of a crossing compares arbitrary edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Start request, qualified job registers and snapshot request into the core.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# The clocks are unrelated, so the hold check of a crossing compares arbitrary edges.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn also reaches the core ends of the handshakes, through a two-flop synchronizer on
# clk. That path crosses into clk after the port's own hclk budget, so it gets the crossing
# bound on top of that budget.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {0.5 * $hclk_period + $crossing_bound}]
