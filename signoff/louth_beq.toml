include = "signoff/louth_beq.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder and ORFS variant; make passes its BUILD with -D build=..., and an
# ECO's database is judged with -D variant=eco.
[vars]
build = "build/louth_beq"
variant = "base"

[files]
synth = "$build/results/ihp-sg13g2/louth_beq/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/louth_beq/$variant/6_final.odb"
gds = "$build/results/ihp-sg13g2/louth_beq/$variant/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/louth_beq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/louth_beq.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow, after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 15, and NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.start_request", "u_window_requester.request"]
reason = "start and window requests are levels held until the core answers, each through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_control.core_busy", "u_job_control.job_done", "u_window_reader.ack"]
reason = "core busy (the start acknowledge), the end-of-job level and the window acknowledge are levels, each through a two-stage synchronizer into hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_crossings.u_core_reset_sync.stage1", "u_crossings.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_crossings.u_host_reset_sync.stage1"]
modes = ["func"]
reason = "the core ends of the handshakes see a copy of the AHB reset through a two-flop synchronizer on clk, so it asserts and releases them only on clk edges"

[[crossing]]
scheme = "reset"
from = ["u_crossings.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the AHB side sees a copy of the core reset, asserted at once and released through a synchronizer on hclk, so CORE_RESET reads 1 before core busy falls"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "with test_mode at 1 the reset synchronizers are bypassed, so the tester drives rst_n and hresetn straight to the registers they reset, and holds them steady while the clocks run"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.job_last_symbol", "u_ahb_slave.job_sweeps_m1", "u_ahb_slave.job_qam", "u_ahb_slave.job_grid_shift", "u_ahb_slave.job_sample_shift", "u_ahb_slave.job_cma_r2", "u_ahb_slave.job_mu_f_cma", "u_ahb_slave.job_mu_b_cma", "u_ahb_slave.job_mu_f_dd", "u_ahb_slave.job_mu_b_dd", "u_ahb_slave.job_loop_kp", "u_ahb_slave.job_loop_ki"]
reason = "the job registers are held while a start request waits (writes then get ERROR) and are copied on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_window_requester.address"]
reason = "the window address is held from the request until the acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_scalar.u_mer.signal_sum", "u_core.u_scalar.u_mer.error_sum", "u_core.u_scalar.u_loop.phase", "u_core.u_scalar.u_loop.freq", "u_memory_ports.window_data"]
reason = "results are static while the synchronized busy is 0 and are read only then, and a result read ends with ERROR when CORE_RESET is seen in the two cycles after the word is taken, so a word that a core reset cleared is never returned; window data has no reset and is held from the acknowledge until the request falls, and is taken on the synchronized acknowledge"

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out:
# on this die they ran for over two hours on two tiles without an end.
[decks]
extra_rules = false

# POWER
[power]
workload = "test=workload"
