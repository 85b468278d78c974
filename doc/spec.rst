Louth-BEQ specification
=======================

Louth-BEQ is the blind adaptive equalizer and carrier tracker of a cable and broadcast test
receiver. It captures a burst of up to 2,048 symbols at two samples per symbol into on-chip
SRAM, runs one to four sweeps of a decision-feedback equalizer and a carrier loop over the
stored burst, and streams the soft decisions out. The block is one flat level,
``louth_beq``, in IHP SG13G2, with a core clock ``clk`` of 118 MHz and an AHB clock ``hclk``
of 75 MHz. Its ports and registers are given in the interface note (``doc/interface.rst``).

.. include:: spec/datapath.rst

.. include:: spec/control.rst

.. include:: spec/physical.rst

Unit boundaries
---------------

The core domain is split into the equalizer core (``beq_core``), which runs the sweeps, and
the job units around it: job control, capture, drain, the memory ports and the crossings. The
boundary between them is fixed as follows, so both sides can be built and tested alone.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (core)
     - Width
     - Meaning
   * - ``cfg_last_symbol``
     - in
     - 11
     - N-1, stable from ``sweep_start`` to ``sweep_done``, like every ``cfg_`` input
   * - ``cfg_sweeps_m1``
     - in
     - 2
     - Sweep count minus one
   * - ``cfg_qam``
     - in
     - 2
     - 0 16-QAM, 1 64-QAM, 2 and 3 256-QAM
   * - ``cfg_grid_shift``
     - in
     - 4
     - Slicer grid step 2^g in ``z`` units
   * - ``cfg_sample_shift``
     - in
     - 3
     - Right shift from the 16-bit sample to the 12-bit line sample
   * - ``cfg_cma_r2``
     - in
     - 16
     - Constant-modulus constant
   * - ``cfg_mu_f_cma``, ``cfg_mu_b_cma``, ``cfg_mu_f_dd``, ``cfg_mu_b_dd``
     - in
     - 4 each
     - Step-size shifts
   * - ``cfg_loop_kp``, ``cfg_loop_ki``
     - in
     - 4 each
     - Loop filter shifts
   * - ``sweep_start``
     - in
     - 1
     - One-cycle pulse once the burst is captured
   * - ``sweep_done``
     - out
     - 1
     - One-cycle pulse after the last soft decision and snapshot of the last sweep are written
   * - ``cap_rd_en``, ``cap_rd_symbol``
     - out
     - 1, 11
     - Capture memory read of one symbol (two samples)
   * - ``cap_rd_data``
     - in
     - 64
     - Read data, from a register, in the third cycle after the request. [31:0] is sample 2s
   * - ``soft_wr_en``, ``soft_wr_symbol``, ``soft_wr_data``
     - out
     - 1, 11, 32
     - Soft decision write at its symbol index
   * - ``soft_rd_en``, ``soft_rd_symbol``
     - out
     - 1, 11
     - Soft decision read. Never in the same cycle as a soft write
   * - ``soft_rd_data``
     - in
     - 32
     - Read data, from a register, in the third cycle after the request
   * - ``snap_wr_en``, ``snap_wr_addr``
     - out
     - 1, 9
     - Snapshot write of two taps, at word 16n + t/2
   * - ``snap_wr_even``, ``snap_wr_odd``
     - out
     - 32 each
     - Tap t (even) to snapshot memory 0, tap t+1 to snapshot memory 1
   * - ``mer_signal``, ``mer_error``
     - out
     - 32 each
     - MER accumulators of the last sweep, stable while idle
   * - ``carrier_phase``, ``carrier_freq``
     - out
     - 16 each
     - Final phase accumulator and integral term, stable while idle

A snapshot write is never refused, because the job units give the core priority over a window
read in the same cycle.
