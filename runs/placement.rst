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

Port strip
----------

The floorplan keeps a 30 um strip along the south and west core edges for the input
registers and the clk trunk, under a partial placement blockage of 25%. Global placement
keeps to that limit, but the legalizer reads a partial blockage as a hard one, so after
detailed placement the strip held no logic at all (0.0% on both sides). The sample-port
registers stood 47 to 474 um east of their pins. We looked at what each side of the strip
is for before moving anything into it.

Where the pins are and what fits:

- The samp_* pins enter the west edge in the 94.5 um gap between the capture pairs. The
  strip there has 22 rows of 30 um, and each row takes one sg13g2_sdfrbpq_1 (16.8 um and a
  site of padding on each side). The sample port has 33 registers of its own
  (``write_data[31:0]`` and ``samp_ready``), each with an enable mux, a port buffer or both.
  So the strip beside the pins holds at most 22 of them.
  ``samp_valid`` enables 59 registers of the capture sequencer and has none of its own.
  The rest of the west strip lies in the SRAM pin channels, about 200 um from the pins.
- The test pins are on the south edge, from x = 100 to 410 um. No register stands behind
  them at placement, because the chains are stitched by location at the clock stage, and
  the stitch puts a sg13g2_buf_2 at each scan pin inside the south strip. ``scan_en`` and
  ``test_mode`` are held by case analysis in func.
- The trunk puts its root buffer (x = 8.6 um) and first repeater (x = 595 um) in the south
  strip, both sg13g2_buf_16, before it turns north at the core's centre. Nothing of the
  trunk runs in the west strip.

The sample paths have over 3 ns of setup slack where the placer leaves their registers.
The ``write_data`` registers have at least 5.9 ns on their way into the SRAMs, whose data
pins they reach round the east end of the capture column. Hold at the fast corner is the
tighter side (down to +0.10 ns after the tree's repair, which works to a margin of
0.1 ns), and a register at the pin would only shorten that path further.

Decision
~~~~~~~~

We gave the west strip back to placement and kept the south strip as it was.
``global_place_setup.tcl`` (the hook ahead of global placement) deletes the west strip's
blockage, and only that one (``remove_strip_blockage`` in ``flow/lib/channels.tcl``). The
south strip keeps its blockage until the clock stage, which places the root, the first
repeater and the 16 test-port buffers in it. No register is moved by the flow.

The floorplan check now tests both sides and the cells of the south strip:

- ``west_strip`` fails if a blockage still covers the whole west strip.
- ``south_strip`` is unchanged (a blockage at placement, cells within the limit).
- ``strip_cells`` fails if the root buffer, a trunk repeater west of the tap or a
  test-port buffer lies outside the south strip, or a port buffer lies more than 30 um from
  its pin. Before the clock stage it only reports that the trunk is not yet built.

Both checks were seen to fail on a planted fault::

    fault: blockage at 25% over the west strip, (9.6, 41.34) to (39.6, 1387.26) um
    fault caught: FAIL  west_strip: a placement blockage still covers the strip, cells fill 8.9% ...
    fault: clk_trunk_buffer_1 moved from y 22.68 to 62.68 um
    fault caught: FAIL  strip_cells: clk_trunk_buffer_1 outside the strip at (610.8, 64.6) um

Figures
~~~~~~~

Both runs used 2 threads, through ``make place place-report place-checks``, ``make cts``
and, after the change, ``make global-route``. The run before the change is the repository's
flow unchanged, and its placed and clock-tree databases are bit for bit those of route-3, so
its global-route figures are route-3's. Slack is in ns, from the flow's own SDC at each stage
(ideal clocks at placement, the built tree after it, and ``scan_en`` left free at the clock
stage, as the flow times it for hold repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slow setup WNS at placement
     - -0.333
     - -0.006
   * - Slow setup WNS after the tree
     - +0.113
     - +0.125
   * - Fast hold WNS after the tree
     - +0.098
     - +0.096
   * - Hold buffers from the tree's repair
     - 639
     - 626
   * - Cells after placement
     - 44,876
     - 44,813
   * - West strip filled at placement
     - 0.0%
     - 8.9%
   * - South strip filled after the tree
     - 1.0%
     - 1.1%
   * - clk skew after the tree, slow / fast
     - 0.363 / 0.382
     - 0.357 / 0.383
   * - Global-route overflow
     - 0
     - 0
   * - Global-route wire length (um)
     - 3,713,126
     - 3,691,296
   * - Slow setup WNS after repair at global route
     - -0.040
     - +0.027

The port paths:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Before, placement / tree
     - After, placement / tree
   * - ``samp_data[31:0]``
     - setup, slow
     - +3.81 / +3.23
     - +3.80 / +3.16
   * - ``samp_data[31:0]``
     - hold, fast
     - +0.155 / +0.102
     - +0.159 / +0.103
   * - ``samp_valid``
     - setup, slow
     - +0.887 / +0.622
     - +0.949 / +0.698
   * - ``samp_ready``
     - setup, slow
     - +3.695 / +3.707
     - +3.729 / +3.719
   * - ``soft_ready``
     - setup, slow
     - +0.511 / +0.294
     - +0.677 / +0.537
   * - ``scan_in[6:0]``
     - setup, slow
     - not stitched / +2.048
     - not stitched / +2.215
   * - ``scan_out[6:0]``
     - setup, slow
     - not stitched / +1.794
     - not stitched / +1.661

Every port path meets its budget in both runs. The worst setup path at placement is still
the static ``cfg_sample_shift`` register into the sample line, and its slack moved with the
placement, not with the ports. Both runs are within the placement target of -0.42 ns. Two of the 32 ``write_data`` registers now stand in the west
strip, and the rest between 24 and 373 um from their pins.

The floorplan check passes on the placed and the clock-tree databases, and the early
sign-off run on the placed database passes its constraint checks (SIGNOFF PARTIAL).

Not checked: the sign-off timing of the ports (its mean-arrival window for registers on
port paths in particular), detailed routing and everything after it.
