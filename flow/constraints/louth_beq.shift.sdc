# CLOCKS
set clk_period 40.0
set hclk_period 40.0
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
# scan_en is left free, so its switch to every scan-enable pin and clock-gate test enable is
# timed here against its port budget, beside the shift paths (scan_en 1) and the capture
# paths (scan_en 0) at the shift period.
# Shift mode: the reset synchronizers are bypassed, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports samp_ready]
set_load 0.040 [get_ports {soft_valid soft_data[*] soft_last}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[*]}]

# Budgets count from the mean clock arrival at our registers, because the chip balances
# its neighbours against our insertion delay. Before the tree this is the ideal clock.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Every port is held to 40% of the shift period in this mode.
set clk_budget [expr {0.4 * $clk_period}]
set hclk_budget [expr {0.4 * $hclk_period}]

# CORE-CLOCK PORTS
set clk_inputs [get_ports {samp_valid samp_data[*] soft_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {samp_ready soft_valid soft_data[*] soft_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# scan_en also reaches the 159 scan-enable pins of chain 7, so it has the same budget against
# hclk.
set_input_delay {*}$hclk_outside -max $hclk_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports scan_en]

# AHB-CLOCK PORTS
# hresetn keeps its recovery and removal checks against hclk, as in the functional mode.
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[7]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[7]}]
set_input_delay {*}$hclk_outside -max $hclk_budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $hclk_budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# CORE RESET
# rst_n has no clock. With the synchronizers bypassed it reaches every core register, and the
# tester holds it steady while shifting, so only its spread is bounded, to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Without a launching clock a hold check on rst_n means nothing.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Chains never cross domains, so in this mode a clk-hclk path is a functional crossing that
# the scan muxes leave open (a reset or clock-gate enable). It keeps the functional bound.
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
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {$hclk_budget + $crossing_bound}]
# scan_en reaches both chains' scan-enable pins and is launched against both clocks, so half
# of its paths cross. Both shift clocks come from the tester's one clock, so every switch is
# bounded to the shift period from its launching edge, budget included, in place of the
# functional crossing bound. The hold checks of the paths within a clock stay.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk] $clk_period
