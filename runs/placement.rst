Placement at 118 MHz
====================

The first placement of the full design at one lane missed the stage target of -0.42 ns at the
slow corner, and two RTL changes in the core closed it with margin.

First placement
---------------

RTL of commit ec6f8cb (LANES = 1) with the flow as it stood while it was written, so this run
cannot be repeated exactly from a commit. Placement at the slow and fast corners with 5% OCV,
ideal clocks, scan flops swapped in. The report gave::

    slow  setup WNS   -0.535 ns  TNS    -35.787 ns  hold WNS   -0.509 ns
    fast  setup WNS    2.701 ns  TNS      0.000 ns  hold WNS   -0.218 ns

The worst path ran from the slot counter to a lane's tap operand register::

    0.323  u_core.u_slot.cycle[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.420  ^ _44965_/Y (sg13g2_nand2_1)            read-group decode
    5.899  v _45812_/Y (sg13g2_nand2b_1)           after nine buffers
    8.286  v u_core.u_lanes.g_lane[0].u_lane.operand_a_q[3]$_DFF_P_/D
    7.751  data required time

The tap read group was decoded from the slot counter in the same cycle as the 24:1 tap mux, and
the decode fanned out to 24 taps of 48 bits through about 4.5 ns of buffers. The second group of
paths ran from a lane's sum register through the saturating tap add and the write-back mux to
the tap registers (-0.363 ns).

Fix
---

Commit 74de823 changed the RTL, not the flow. The sequencer now computes the next cycle's read
group, and the tap bank and the lanes register it as one-hot selects, so the mux is one AND-OR
level behind a flop. The lane registers its tap-add result and the write-back moves from issue
+ 3 to issue + 4, which still lands before the next read of that tap. The write enables are
registered one-hot. The core stayed bit-exact with the model, and the bench passed.

Result
------

Clean run of commit 1fa91a7 through ``.ci/run`` (``make ci-place``, 8 threads)::

    slow  setup WNS    0.051 ns  TNS      0.000 ns  hold WNS   -0.421 ns
    fast  setup WNS    2.609 ns  TNS      0.000 ns  hold WNS   -0.180 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ec6f8cb
     - 1fa91a7
   * - Slow setup WNS (ns)
     - -0.535
     - +0.051
   * - Slow setup TNS (ns)
     - -35.79
     - 0
   * - Logic cells after synthesis
     - 35,190
     - 36,023
   * - Cells after placement
     - 45,518
     - 44,697

The ten worst paths now start at the job configuration registers (``cfg_sample_shift``,
``cfg_grid_shift``), which are static during a job. We left them as single-cycle paths, because
a multicycle exception would need a proof. Hold at placement is judged with ideal clocks and is
repaired after the clock tree (the SRAM inputs need up to 1.05 ns at the slow corner).

Not checked in this run: global routing (a trial global route on an earlier placement
overflowed at the SRAM pin edges), the clock tree and anything after it.
