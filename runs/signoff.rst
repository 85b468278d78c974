Full sign-off runs
==================

Full runs of ``signoff run signoff/louth_beq.toml`` are listed in ``runs/runs.rst``. Each
covers both modes (``func`` and ``shift``) at the slow, typical and fast corners. The first
ones were:

- signoff-1 and signoff-2 ran on the routed database of commit de1adc7 (``build/louth_beq``).
  signoff-1 included the kit's extra DRC rules and was stopped after more than two hours,
  with two extra-rule tiles still running, so it gave no verdict. signoff-2 ran with
  ``[decks] extra_rules = false``, as a release of over 10,000 cells runs, and completed in
  28 minutes on 7 cores.
- signoff-3 ran on the second routing pass, commit 2ed94a8 (``build/next``, ``runs/route.rst``),
  in 23 minutes on 8 cores, also without the extra rules.
- signoff-4 ran on the third pass, commit e4adb13 (``build/next2``), with repair margins on
  the global routes.
- signoff-5 ran on the ``eco`` variant of that database (``make eco`` of commit 9603039,
  ``runs/route.rst``), with ``-D variant=eco``, in 22 minutes on 8 cores.
- signoff-6a and signoff-6 ran through ``make -k signoff`` in the build folder of a clean clone
  (``build/louth_beq``), on 10 cores. The flow of commit 6470bf8 ran there from an empty folder
  to the GDS (route-4) and through its ECO, and signoff-6a judged that ECO's database. After
  commit f8abd37 the same make ran finish again (a section boundary of ``config.mk`` had
  moved, with the same inputs), then the ECO (eco-2), the routed checks, signoff-6, the
  views (views-2) and our own scripts, among them the exit figures (exit-2). signoff-6 took
  26 minutes and wrote ``runs/signoff.csv`` of that clone.

signoff-9 (the reset-crossing mend)
-----------------------------------

The RTL of release 1.2 had four faults in its reset crossings and one gap in its constraints:

- After a core reset, a ``STATUS`` read 28 to 38 ns after ``rst_n`` fell returned 0x4
  (``BUSY`` 0 with neither ``DONE`` nor ``LOST``), because ``LOST`` was set from the
  registered busy one ``hclk`` edge after ``BUSY`` fell. ``BUSY`` is now held for that cycle.
- A window read that a core reset met in its last ``hclk`` period ended OKAY with 0, because
  the window data register was cleared before the requester's ``CORE_RESET`` could fail the
  read. The register has no reset now.
- A result read could take results that the core reset was clearing, with OKAY. Result reads
  now take the word and end two cycles later, with ERROR when ``CORE_RESET`` was 1 in one of
  the three wait states.
- ``hresetn`` cleared the core ends of the start and window handshakes at any moment against
  ``clk``, while job control's and the memory ports' registers that load from them are
  cleared by ``rst_n`` alone. The link reset's copy of ``hresetn`` is now a two-flop
  synchronizer on ``clk``.
- ``scan_en`` was held by case analysis in both modes, so no path from it was timed. The shift
  mode now leaves it free.

Each fault has its part of the testbench (``core_reset`` and ``ahb_reset`` runs,
``doc/verification.rst``), run on the old RTL of 01801b8 and on the mended one:

.. list-table::
   :header-rows: 1

   * - Fault
     - Old RTL (01801b8)
     - Mended RTL
   * - ``STATUS`` after a core reset (81 tries)
     - ``STATUS read 1 = 00000004, BUSY 0 without DONE or LOST, rst_n 0.25 ns after an hclk
       edge in the capture``
     - pass
   * - Window read met by a core reset (about 159 tries)
     - ``read 1020 met by rst_n 80.25 ns after its address phase = 00000000 with OKAY``
     - pass, 104 tries end with ERROR and the rest with the stored word
   * - Result read met by a core reset (79 tries)
     - ``read 0040 ... = 00000000 with OKAY, expected 00008000 or ERROR``
     - pass, 39 end with ERROR
   * - ``hresetn`` around the start check (48 tries)
     - ``hresetn 9.00 ns after the copy edge withdrew the start request``
     - pass, 32 jobs taken and 16 requests withdrawn

The old RTL was judged with its own one-wait rule for result reads, since the test as
committed stops every old run first on ``read of 0040 took 1 wait states``. Two further checks
were run only in a scratch copy of the testbench, because the sign-off's bench may not reach
inside the design. With ``u_job_control.core_busy`` forced low just before an ``hclk`` edge
and ``rst_n`` asserted just after it, the old RTL gave ``forced order: STATUS read 1 =
00000004`` and the mended one passed 18 tries. On the old RTL ``start_request_core`` and
``link_ready`` changed 0.530 ns after a rising ``clk`` edge, and on the mended one only at
the edge. The scratch bench is not kept in the repository.

The layout is route-15. ``make -k signoff NUM_CORES=8`` in a clean clone of eebd1d3 with an
empty build folder took 80 minutes, 50 of them to the ECO database. Stage times from
``runtime.txt``: synthesis 42 s, floorplan 17 s, placement 164 s, clock stage 99 s, global
route 266 s, trunk pass 159 s, detailed route 491 s, route repair 603 s, route ECO 740 s,
finish 152 s, ECO 233 s. Its sign-off run (signoff-9a) failed setup in the shift mode by
15.82 ns on the 159 scan-enable pins of chain 7: ``scan_en`` was timed against ``clk`` alone,
so its paths into the ``hclk`` chain took the 8.0 ns crossing bound on top of its 16 ns
budget. ``scan_en`` now has the same budget against ``hclk``, and its paths into each clock
are bounded to the 40 ns period. The clone was then advanced to 41184b7 (testbench,
documents, sign-off configuration, shift SDC and own check, no flow input) and ``make -k
signoff`` ran again on the same build in 25 minutes. The flow stages were up to date, and it
ran the routed checks, signoff-9, the views and the own scripts. Make ended with one error,
the rule report. ::

    SIGNOFF PASS louth_beq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable there because the clone lies outside the project's tree.
``signoff run --release`` on the same database, from the working checkout at 41184b7 in its
own output folder, took 15 minutes at 6 threads and passes the lock too::

    SIGNOFF PASS louth_beq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make extra-drc`` was started on route-15's database at 4 threads once the ECO database stood
(21:37). After an hour the front, back and well decks and tiles 1, 2, 3 and 5 had finished
without a marker, and tiles 0 and 4 were still running, so the item has no verdict in this
record.

.. list-table:: By class, against signoff-8
   :header-rows: 1

   * - Class
     - signoff-8 (release 1.2, 8d46710)
     - signoff-9 (41184b7)
   * - Verdict
     - PASS, 29 passed (30 with ``--release``)
     - PASS, 28 passed, lock not applicable in the clone (30 with ``--release``)
   * - Setup slack
     - +0.324 ns (func, slow), ``snapshot_mem0``'s ``A_DOUT[0]`` to its ``rdata_q[0]``
     - +0.287 ns (func, slow), ``u_core.u_taps.g_read[0].select[11]`` to
       ``u_core.u_lanes.g_lane[0].u_lane.operand_a_q[10]``
   * - Setup slack in the shift mode
     - ``scan_en`` held at 1, no path from it timed
     - +3.627 ns (slow, ``hresetn`` to ``u_crossings.u_window_request_sync.stage1`` through the
       bypassed reset); ``scan_en`` to the SCE pins +11.703 ns
   * - Hold slack
     - +0.069 ns (fast), ``scan_in[1]`` to ``u_core.u_sample_line.sample[220]`` (``SCD``)
     - +0.0039 ns (fast), ``u_capture.write_data[21]`` to ``capture_mem0``'s ``A_DIN[21]``
   * - Power (typical, workload)
     - 27.6 mW
     - 27.5 mW
   * - Cell area, synthesized cells, logic cells
     - 695,605 um2, 44,894, 35,713
     - 699,517 um2, 44,735, 35,661
   * - Wire
     - 2,885,610 um
     - 2,874,335 um
   * - Rule report
     - FAIL: 27.5 um below Metal4 on 2 of 355 trunk nets
     - FAIL: 14.5 um below Metal4 on 1 of 342 trunk nets (``clk_tap_15``)
   * - Clock report on the run's SPEF
     - PASS: ``clk`` skew 0.313 ns slow, 0.155 ns fast; insertion 1.958 ns slow
     - PASS: ``clk`` skew 0.311 ns slow, 0.132 ns fast; insertion 1.972 ns slow
   * - IR drop, worst rail
     - 0.166% (VDD, 1.99 mV)
     - 0.141% (VDD, 1.70 mV)
   * - Worst slew at slow
     - 0.440 ns of 0.595 ns (``soft_mem1`` ``A_DIN[24]``)
     - 0.462 ns of 0.595 ns (``snapshot_mem0`` ``A_DIN[25]``)
   * - Timing exceptions, endpoints they cover
     - 18, 1,762
     - 19, 16,117 (the two ``scan_en`` bounds of the shift mode cover the 4,805 SCE pins at
       each corner)

The worst hold path is new. The ECO buffered ``u_capture.write_data[21]``'s output with an
``sg13g2_buf_8`` (its slew was 0.262 ns against the 0.3 ns margin), and the path to the SRAM
pin kept 0.0039 ns at fast on sign-off's extraction. The ECO's hold repair, to 0.08 ns on its
own extraction, inserted 15 hold buffers and did not take this path up. The ECO also reported
10 endpoints inside its 0.3 ns setup margin that it could not repair. Both are met in
sign-off, and neither was worked on further.

signoff-8 (release 1.2)
-----------------------

``make -k signoff NUM_CORES=8`` in a clean clone of commit 8d46710 with an empty build folder
(route-14) ran synthesis, the flow to the GDS, the ECO, the routed checks, the sign-off run
(signoff-8, ``--record``), the views and the own scripts, all at that one commit. It started at
05:55 and reached the ECO database at 07:11 (76 minutes). Probes of 2 to 6 threads ran beside
it for its first 30 minutes. Stage times from ``runtime.txt``: synthesis 70 s, floorplan 28 s,
placement 257 s, clock stage 179 s, global route 462 s, trunk pass 233 s, detailed route
849 s, route repair 1,017 s, route ECO 745 s, finish 237 s, ECO 412 s. Its placement and
clock-stage databases are byte-identical to route-13a's, and so is its synthesized netlist.
Make ended with one error, the rule report (below). ::

    SIGNOFF PASS louth_beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same database, in its own output folder, took 21 minutes at
6 threads::

    SIGNOFF PASS louth_beq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make extra-drc`` was started on the same database at 4 threads after the run (08:07). At
09:46 the front, back and well decks and five of the seven extra-rule tiles had finished with
no marker, and tiles 0 and 4 were still running after 99 minutes. The machine's cache, with
that run, was gone before its end was read, so the item has no verdict.

The design changes against route-13a are in the ECO and in the antenna rounds:

- The ECO buffers a logic cell whose net is within its margins of the slew or load limit, as
  it already did for an SRAM output. On route-14 it gave ``_60325_`` (``sg13g2_a21oi_2``,
  1,790 um round ``soft_mem1``, 2.585 ns of slew on OpenRCX) and ``_60050_`` an
  ``sg13g2_buf_8`` each. sign-off's worst slew at slow is now 0.440 ns on
  ``soft_mem1``'s ``A_DIN[24]`` (limit 0.595 ns).
- The ECO repairs setup to a margin of 0.3 ns and hold to 0.08 ns on the final extraction.
  It started at +0.180 ns of setup and +0.047 ns of hold and ended, on sign-off's
  extraction, at +0.324 and +0.069 ns.
- Every antenna round holds the routed trunk nets that are not in violation aside while
  ``repair_antennas`` and the diodes' legalization run (``runs/route.rst``). The route ECO's
  round (22 nets in violation) took up no trunk net.

.. list-table:: By class, against signoff-7
   :header-rows: 1

   * - Class
     - signoff-7 (release 1.1, d2384e8)
     - signoff-8 (release 1.2, 8d46710)
   * - Verdict
     - PASS, 29 passed (30 with ``--release``)
     - PASS, 29 passed (30 with ``--release``)
   * - Setup slack
     - +0.160 ns (func, slow), ``soft_ready`` to ``u_drain.soft_data[11]``
     - +0.324 ns (func, slow), ``snapshot_mem0``'s ``A_DOUT[0]`` to its ``rdata_q[0]``;
       ``soft_ready``'s worst is +0.381 ns, to ``u_drain.soft_data[27]``
   * - Hold slack
     - +0.058 ns (fast), ``u_core.u_sweep.snapshot_index[0]`` to ``snapshot_mem1``
     - +0.069 ns (fast), ``scan_in[1]`` to ``u_core.u_sample_line.sample[220]`` (``SCD``)
   * - Power (typical, workload)
     - 27.0 mW
     - 27.6 mW
   * - Cell area, synthesized cells
     - 693,821 um2, 44,894
     - 695,605 um2, 44,894
   * - Wire
     - 2,766,780 um
     - 2,885,610 um
   * - Hold cells in the final netlist
     - 287
     - 282
   * - Rule report
     - FAIL: 2,568.3 um below Metal4 on 200 of 248 trunk nets; reserved tracks and padding
       pass
     - FAIL: 27.5 um below Metal4 on 2 of 355 trunk nets (``clk_tap_7`` 15.8 um,
       ``clk_tap_14`` 11.7 um); reserved tracks and padding pass
   * - Clock report on the run's SPEF
     - PASS: ``clk`` skew 0.272 ns slow, 0.110 ns fast; insertion 2.030 ns slow
     - PASS: ``clk`` skew 0.313 ns slow, 0.155 ns fast; insertion 1.958 ns slow
   * - Clock stage's estimate of ``clk`` skew against the extraction
     - 0.201 against 0.272 ns at slow (0.071 ns apart)
     - 0.311 against 0.313 ns at slow, 0.132 against 0.155 ns at fast (0.002 and 0.023 ns apart)
   * - IR drop, worst rail
     - pass, figure not copied from the run (0.18% in signoff-6)
     - 0.166% (VDD, 1.99 mV)
   * - Worst slew at slow
     - pass, figure not copied from the run
     - 0.440 ns of 0.595 ns (``soft_mem1`` ``A_DIN[24]``)

The worst setup path of ``soft_ready``, before and after (func, slow, sign-off's extraction;
the paths in full are in ``runs/timing_paths.txt`` for route-14):

.. list-table::
   :header-rows: 1

   * - Run
     - Path and slack
     - What sets it
   * - signoff-7 (release 1.1)
     - ``soft_ready`` to ``u_drain.soft_data[11]``, +0.160 ns, the block's worst
     - ``_60219_`` (``sg13g2_nand2_2``) drives one load through 325 fF at 1.60 ns of slew,
       1.10 ns of the path: the drain's output register was placed south of ``soft_mem0``, far
       from its port
   * - route-13a
     - ``soft_ready`` to ``u_drain.next_symbol[8]``, +0.130 ns, the block's worst
     - the ``soft_*`` registers sit at their pins, so no net crosses ``soft_mem0``; a
       0.642 ns hold cell (``hold18398``, ``dlygate4sd3_1``) on the port's input and small
       gates (``nand2_1``, ``nor2_1``, ``buf_1``) behind it
   * - route-14 (release 1.2)
     - ``soft_ready`` to ``u_drain.soft_data[27]``, +0.381 ns; the block's worst is +0.324 ns
       (``snapshot_mem0`` to its ``rdata_q[0]``)
     - the same hold cell (0.669 ns) and a chain of seven placement buffers. The ECO started
       at +0.180 ns on ``u_drain.next_symbol[2]``, and its repair to 0.3 ns of margin (5 cells
       resized, 1 pin swap) took ``next_symbol[8]`` to +0.480 ns

The rule report on each database of route-14 (``scripts/rule_check.py``): 0 um on the trunk
stage's and the detailed route's databases, 27.5 um on 2 nets on the route repair's, the
route ECO's and the ECO's. The two nets are the ones that break the antenna rule on their own
after the trunk pass (``runs/route.rst``). The guide check on ``route.guide`` passes (0 um of
guide below Metal4 outside pin gcells on 355 trunk nets), and the planted faults of both
checks were caught in the run: an unrouted trunk net and a gate net moved to Metal2 (rule
report, 227.7 um on 3 nets with the second) and a trunk guide on Metal3 (guide check,
252.0 um on ``clk_centre``).

signoff-7 (release 1.1)
-----------------------

``make -k signoff NUM_CORES=8`` in a clean clone of commit d2384e8 with an empty build folder
ran synthesis, the flow to the GDS, the ECO, the routed checks, the sign-off run (signoff-7,
``--record``), the views and the own scripts, all at that one commit. It took 53 minutes
(11:46 to 12:39), of which 31 minutes to the ECO database, while a rebuild of release 1.0
(signoff-6r) ran beside it at 8 threads as well. Stage times from ``runtime.txt``: synthesis
36 s, floorplan 14 s, placement 109 s, clock stage 74 s, global route 156 s, detailed route
586 s, route repair 271 s, route ECO 329 s, finish 117 s, ECO 167 s. Make ended with one
error, the rule report (below). ::

    SIGNOFF PASS louth_beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same database, in its own output folder, took 10 minutes::

    SIGNOFF PASS louth_beq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make extra-drc`` then ran the DRC item alone with the kit's extra rules on a copy of the
configuration (``extra_rules = true``, patience 16), at 4 threads beside other work. It
passed in 5,374 s (90 minutes)::

    PASS  drc          3 of 3 items passed, 5374 s

.. list-table:: By class, against signoff-6
   :header-rows: 1

   * - Class
     - signoff-6 (release 1.0, f8abd37)
     - signoff-7 (release 1.1, d2384e8)
   * - Verdict
     - PASS, 29 passed
     - PASS, 29 passed (30 with ``--release``)
   * - Setup slack
     - +0.308 ns (func, slow)
     - +0.160 ns (func, slow), ``soft_ready`` to ``u_drain.soft_data[11]``
   * - Hold slack
     - +0.025 ns (fast)
     - +0.058 ns (fast), ``u_core.u_sweep.snapshot_index[0]`` to ``snapshot_mem1``
   * - Power (typical, workload)
     - 33.7 mW
     - 27.0 mW
   * - Cell area, synthesized cells
     - 719,627 um2, 45,205
     - 693,821 um2, 44,894
   * - Wire
     - 2,800,866 um
     - 2,766,780 um
   * - Hold cells in the final netlist
     - 573
     - 287
   * - Rule report
     - FAIL: 2,997.3 um below Metal4 on 202 of 324 trunk nets
     - FAIL: 2,568.3 um below Metal4 on 200 of 248 trunk nets; reserved tracks and padding
       pass
   * - Clock report on the run's SPEF
     - FAIL: ``clk`` skew 0.863 ns slow, 0.520 ns fast; insertion 2.594 ns
     - PASS: ``clk`` skew 0.272 ns slow, 0.110 ns fast; insertion 2.030 ns slow
   * - DRC with the kit's extra rules
     - not run
     - pass (drc-extra-1)

The other own scripts pass on the signoff-7 database: floorplan check, EM, scan shift and
four-state on the final netlist, the exit figures (60 cycles a symbol, MER 26.83 dB on the RTL
and the netlist, both from a random start), the views' model and abstract checks, and the
guide check on ``route.guide`` (0 um of guide below Metal4 outside pin gcells on 248 trunk
nets). Synthesis maps 311 fewer cells than for release 1.0 from the same logic: an unused
wire added beside the assertions renumbers the anonymous nets of ``beq_scalar``, and ABC maps
the same gates from a different order (``runs/synthesis.rst``). Sign-off's equivalence check
passes on the netlist.
The per-item figures (electrical, routing, LVS, IR) are in the run's output folder and were not
copied here. ``runs/signoff.csv`` and ``runs/timing_paths.txt`` are from signoff-7.

signoff-6
---------

The sign-off run on the eco-2 database passes every check::

    SIGNOFF PASS louth_beq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It was run with ``--record``. A second run with ``--release`` on the same database, with its
own output folder, applies the release bars and passes as well::

    SIGNOFF PASS louth_beq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC is the main deck (590 rules) without the kit's extra rules, and the SRAMs are black
boxes in DRC and LVS, as in every run before.

.. list-table:: By class, against signoff-5
   :header-rows: 1

   * - Class
     - signoff-5 (eco-1, 9603039)
     - signoff-6 (eco-2, f8abd37)
   * - Verdict
     - OPEN, 28 passed, electrical open
     - PASS, 29 passed
   * - Setup slack
     - +0.171 ns (func, slow)
     - +0.308 ns (func, slow), ``cfg_sample_shift[0]`` to ``u_sample_line.sample[30]``
   * - Hold slack
     - +0.033 ns (fast), into ``soft_mem0`` ``A_BM[32]``
     - +0.025 ns (fast), ``scan_in[6]`` to ``u_sincos.far[2]`` (``SCD``)
   * - Electrical at slow
     - load on 2 pins over, worst ``place14856/X`` 620.2 fF for 600
     - pass at every corner: worst slew 0.444 ns for 0.595 (``soft_mem1`` ``A_DIN[25]``), load
       59.49 fF for 64 (``capture_mem1`` ``A_DOUT[50]``), fanout 8 of 8
   * - Routing
     - pass, 2,867,341 um of wire
     - pass: 0 of 48,306 nets open, 0 shorts, 0 violations, 2,800,866 um of wire
   * - DRC (main deck), LVS
     - pass
     - pass, LVS over 382,575 instances, 48,308 nets and 181 ports
   * - Antenna
     - pass, 0 nets
     - pass, 0 nets
   * - IR drop, VDD / VSS
     - 1.99% (23.9 mV) / 1.99% (23.8 mV)
     - 0.18% (2.16 mV) / 0.14% (1.71 mV)
   * - Power (typical, workload)
     - 37.4 mW, 19.6 mW of it in the clock network
     - 33.7 mW, 16.0 mW in the clock network
   * - Rule report
     - FAIL: 6,011 um of clock wire below Metal4 on 870 of 1,233 trunk nets
     - FAIL: 2,997.3 um below Metal4 on 202 of 324 trunk nets (counted under the corrected
       trunk definition); reserved tracks and padding pass
   * - Clock report on the run's SPEF
     - PASS: ``clk`` skew 0.557 ns slow, 0.335 ns fast; insertion 2.397 ns slow
     - FAIL: ``clk`` skew 0.863 ns slow (limit 0.6), 0.520 ns fast; insertion 2.594 ns slow
       (limit 2.7); ``hclk`` skew 0.026 ns
   * - EM on the run's grid currents
     - FAIL: two Metal1 segments inside VSS cell pins at 1.027 and 1.011 of the limit
     - PASS: worst Metal1 0.223 (VDD) and 0.153 (VSS) of the limit, vias at most 0.060; the
       planted overload is caught
   * - Scan shift, four-state (final netlist)
     - PASS
     - PASS: eight chains (7 x 651 on ``clk``, 156 on ``hclk``) shift a walking one; no unknown
       control or data output after reset, 315 ``clk`` cycles
   * - Exit figures (RTL and final netlist)
     - eco-1 netlist: 60 cycles a symbol, MER 26.83 dB, as the model
     - exit-2, eco-2 netlist: PASS, 60 cycles a symbol (61,585 for 1,024 symbols), MER
       26.83 dB on RTL and netlist, as the model

Setup
~~~~~

signoff-6a failed on six endpoints at slow. The five in its timing report all start at one
tap read select::

    fail setup/func/slow_1p08V_125C: -0.36109 ns (at least 0), u_core.u_taps.g_read[0].select[9]$_DFF_P_/Q
    to u_core.u_lanes.g_lane[0].u_lane.operand_a_i[0]$_DFF_P_/D; 6 of 10392 endpoints miss, by 0.6739 ns in all

The select drives the lane's operand mux through a chain of ``sg13g2_buf_1`` cells
(``fanout17056`` at 1.07 ns of slew into 170 fF), and the launching register's clock arrives
at 2.231 ns against 1.819 ns at the capturing one, late and early with their derates. The ECO
of 6470bf8 repaired loads and hold only, and it read the route ECO's OpenRCX SPEF at nominal
capacitance, where the worst setup slack was +0.112 ns. Sign-off extracts with nominal rules
as well and scales the capacitance by 1.12 at slow, which weighs most on weak drivers into
long wires.

Commit f8abd37 gives the ECO sign-off's factors (``ECO_CAP_FACTORS``, 1.12 at slow and 0.88
at fast, written into the SPEF's ``C_UNIT``) and repairs setup ahead of hold. eco-2 then read
exactly sign-off's figure, so the factor accounts for the whole 0.47 ns, and two upsizes
mended it::

    worst slack max -0.361
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0991] ECO: 11 drivers upsized, 27 nets routed again.

``fanout17056`` and ``place15565`` became ``sg13g2_buf_2``, and the former worst path now
keeps +0.323 ns. The violator search at 85% of the limits took 17 pins and upsized the eleven
drivers among them. It leaves SRAM outputs, flops and delay gates as they are (six pins). The
detailed router read 212, 17, 8 and 0 markers, and no antenna violation was left.

Other classes that moved
~~~~~~~~~~~~~~~~~~~~~~~~

- Electrical: the two loads of signoff-5 are gone. Repair cells that legalization would have
  put on the far side of an SRAM are moved to their loads' side (17 cells at route-4's global
  route, 3 in its route ECO), new route-ECO buffers on long nets are ``sg13g2_buf_4``, and the
  ECO takes every pin over 85% of its limit (``runs/route.rst``). The pending row for
  electrical was removed in 6470bf8, and nothing fails under it.
- IR drop: pdngen had dropped every TopMetal1 strap that crosses no SRAM, which left no strap
  over the middle of the core between x = 851 and 1,427 um, from the snapshot row to the soft
  pair. signoff-5's worst drop lay there, at (862.5, 1289.2) um. The 15 straps are restored
  with their rail stacks, which gives 29 straps on each net and 6,790 rail stacks (4,052
  before), and the drop fell to under a tenth.
- Power: the clock network takes 3.6 mW less. The tree is balanced by sizing its own drivers
  (215 drivers slowed) in place of 940 series leaf buffers, so route-4's clock stage holds
  1,219 clock buffers and 401 delay cells from repair, against 2,092 and 639 in route-3. The cell area fell
  from 739,671 to 719,627 um2.
- Hold at fast lost 9 ps and stands at +0.025 ns. The worst hold path is now a ``scan_in[6]``
  input into a scan flop, and signoff-6a read the same path at +0.0247 ns.
- Rule report: the trunk nets are now routed again inside Metal2 and Metal3 fences after the
  open detailed route (19,797 obstructions round 1,573 pins of 324 trunk nets in route-4), and
  the leaf balance no longer makes short trunk nets. The item still fails. The longest pieces
  are on ``clk_gate_group_3`` (909.1 um) and ``clknet_7_83__leaf_clk_tap`` (191.3 um). The
  rule script's trunk definition was corrected in ea5a6af, so the two counts are not alike.
- Clock skew and insertion: the new tree was estimated at 0.406 ns of skew and 2.215 ns of
  insertion at slow in route-4's clock stage, and the clock report reads 0.863 ns and
  2.594 ns on the signoff-6 parasitics, so it fails on skew. The earliest sink is the same in
  both (``u_core.u_taps.g_tap[13].value[3]``, 1.731 ns extracted), and the latest is in the
  drain's gated branch (``u_drain.fifo_data[2][17]``), 0.38 ns later than the estimate's latest
  sink. The drain's branch was also the latest on signoff-5, and on the trial route of
  ``runs/cts.rst`` its band nets went round the soft SRAMs. Its routing was not analysed on
  this database. The sign-off run's clocks check passes, because it judges only the port
  registers against their mean arrival (0.389 ns at slow, limit 0.5), while its own
  ``clock_skew_ns`` figure went from 0.520 to 0.808 ns. The clock-pin slew at typical fell
  from 113.8 to 77.7 ps.
- EM: the two Metal1 segments of signoff-5 are gone with the restored straps, and the worst
  Metal1 current fell from 1.027 to 0.223 of the limit. The check failed as it must on a copy
  of the VSS currents with one Metal1 segment raised a hundredfold (6.061 of the limit).

Hand-off views
~~~~~~~~~~~~~~

views-2 was written from the eco-2 database with the signoff-6 parasitics, as its manifest
says. Each corner's session gives::

    slow  setup WNS    0.308 ns  TNS      0.000 ns  hold WNS    0.203 ns  TNS      0.000 ns
    typ   setup WNS    2.023 ns  TNS      0.000 ns  hold WNS    0.125 ns  TNS      0.000 ns
    fast  setup WNS    2.824 ns  TNS      0.000 ns  hold WNS    0.021 ns  TNS      0.000 ns

The fast hold is the ``scan_in[6]`` path of signoff-6, 4 ps tighter. The views time the
inputs without the SDC's driving cell, and this path starts at a port. ``make views-checks`` passes. The model check
caught its planted fault (0.024 ns apart) and then found every port group within 0.003 ns of
the netlist. The abstract check caught both planted faults and passes on 181 pins (110 shapes
on Metal2, 69 on Metal3, 174 on TopMetal1) and 11,798 Metal5 obstructions clear of the
reserved tracks.

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

- The clock report fails on ``clk`` skew at slow (0.863 ns for 0.6), and the rule report on
  ``clock_trunk``. Neither is a check of the sign-off run, so its PASS does not cover them.
- DRC ran the main deck only (the kit's extra rules and density not checked), and DRC and LVS
  treat the SRAMs as black boxes. The release run says the same in its notes.
- The IR drop is static, with every TopMetal1 pin shape at the supply, and the gate-level runs
  behind the power figure have no cell delays.
- ``--record`` wrote ``runs/signoff.csv`` of the release clone, so the views' manifest counts
  one tracked file changed against f8abd37.
- exit-2 ran the netlist from one random start and without delays, and its planted fault
  (``make exit-figures-fault``) is not part of ``make signoff`` and was not run.
- Nothing was run on the database of signoff-6a beyond the sign-off run and the routed checks.

signoff-6a
~~~~~~~~~~

The first sign-off run on route-4 judged the database of the ECO of 6470bf8, which had upsized
four drivers and added no hold buffer. It failed only on setup (above)::

    SIGNOFF FAIL louth_beq (not signed off): 27 passed; failed: slack; not applicable: lock,
    frozen, rebuilt, levels, faults, record

Every other check passed, with the electrical, IR (0.18%) and power (33.7 mW) figures of
signoff-6. Hold at fast was +0.025 ns. Its report is kept
outside the build folder, since signoff-6 emptied ``signoff/full``. The make was stopped during
the views, so no view, own script or exit figure was made on that database.

signoff-5
---------

The ECO on the routed database leaves one open check and no failed one::

    SIGNOFF OPEN louth_beq (not signed off): 28 passed; open: electrical

Electrical is open on two loads at the slow corner only. Slew and fanout are within their
limits at every corner, and so are the loads at typical and fast::

    capacitance/func/slow_1p08V_125C: 2 pins over; worst place14856/X 620.2 fF (at most 600),
    place14389/X 307.8 fF (at most 300)

Slack stands at +0.171 ns for setup and +0.033 ns for hold, routing, LVS and the main DRC
deck pass, and power is 37.4 mW.

.. list-table:: Own scripts on the ECO database
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - Rule report
     - FAIL
     - 6,011 um of clock wire below Metal4 outside pin access on 870 of 1,233 trunk nets;
       reserved tracks clean and padding kept
   * - Floorplan check, routed
     - PASS
     -
   * - Clock report on the run's SPEF
     - PASS
     - clk skew 0.557 ns slow, 0.335 ns fast; insertion 2.397 ns slow
   * - EM on the run's grid currents
     - FAIL
     - two Metal1 segments inside cell VSS pins at 1.027 and 1.011 of the limit, as on
       signoff-4; VDD within it
   * - Scan shift and four-state, final netlist
     - PASS
     -


signoff-4
---------

Every check but one passes. The antenna check failed only on the row that the pending list
still held for it, which is gone, and electrical stays open::

    SIGNOFF FAIL louth_beq (not signed off): 27 passed; failed: antenna; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4
     - signoff-3
   * - slack
     - pass: setup +0.171 ns, hold +0.023 ns
     - pass: setup +0.267 ns, hold +0.032 ns
   * - electrical at slow
     - slew on 13 pins, load on 2
     - slew on 19 pins, load on 42
   * - antenna
     - pass (stale row only)
     - 1 net
   * - routing, lvs, drc (main deck), power, ir, gatesim, rtl and the rest
     - pass (power 37.4 mW)
     - pass

The 13 slew misses are on seven SRAM input nets. Each is driven by a repair buffer that
legalization left on the far side of an SRAM from its loads::

    u_memory_ports.u_capture_mem3.u_macro/A_DIN[26]    0.595200    2.513941   -1.918740 (VIOLATED)
    net18976: wire18977 (sg13g2_buf_1) at (324, 614) um, loads in channel B at y = 814 and 914 um,
    1,064 um of Metal3 round capture_mem2

Own scripts on this database: the rule report fails only on clock-tree wire below Metal4
(6,011 um on 870 of 1,233 trunk nets); padding and reserved tracks pass. The floorplan check,
the clock report (skew 0.557 ns slow and 0.335 ns fast, insertion 2.397 ns slow), scan shift
and four-state pass. EM fails on two Metal1 segments inside cell supply pins on VSS, at
1.027 and 1.011 of the limit; VDD has none. The views time slow setup +0.455 ns, typ hold
+0.133 ns and fast hold +0.049 ns.

signoff-3
---------

Routing, LVS, DRC (main deck) and slack now pass. The verdict was FAIL only because three
of those passes met rows that ``signoff/pending`` still held for them, and because of one
antenna net::

    SIGNOFF FAIL louth_beq (not signed off): 24 passed; failed: routing, antenna, lvs, slack;
    open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - signoff-2
   * - routing
     - pass: no open, no short (stale row only)
     - 126 Metal4 shorts
   * - lvs
     - pass (stale row only)
     - one short group
   * - drc
     - pass, main deck
     - pass, main deck
   * - slack
     - pass in both modes at three corners (stale row only): setup +0.267 ns, hold +0.032 ns
     - setup -0.208 ns, hold -0.065 ns
   * - electrical
     - open: slew on 19 pins and load on 42 at slow; fanout within 8
     - slew on 49, load on 40, fanout on 2 clock buffers
   * - antenna
     - fail: 1 net
     - pass
   * - power, ir, gatesim, every other check
     - pass: 37.3 mW, 24 of 24 gate-level items
     - pass: 37.1 mW

The antenna miss is a net that the route ECO routed again after its one antenna round::

    net17749 on Metal4 at u_drain.u_clock_gate.u_cell/SCE (ratio 355.15, at most 200.00)

The electrical misses are nets whose routed wire is far longer or heavier than the global
route that repair passed::

    slew  u_memory_ports.u_capture_mem0.u_macro/A_DIN[26] 2.084 ns (at most 0.5952)
    load  _63958_/Y 429.1 fF (at most 300), place14378/X 369.7 fF (at most 300)

``A_DIN[26]`` of ``capture_mem0`` is driven by a repair buffer (``sg13g2_buf_1``) that
legalization left north of ``capture_mem1``, so its 1,343 um of wire go round that macro.
``_63958_`` is an ``sg13g2_inv_1`` with seven loads on both sides of the soft pair (2,048 um).

Own scripts on the signoff-3 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - Rule report
     - FAIL
     - reserved tracks clean; 5,974 um of clock wire below Metal4 outside pin access on 862
       of 1,233 trunk nets; 3 antenna diodes abut padded cells
   * - Floorplan check, routed
     - PASS
     - macros at least 8 um apart, narrowest pin channel 89.5 um, strips 1.1% (south) and
       1.0% (west) filled, 8 chains
   * - Clock report on the run's SPEF
     - PASS
     - clk skew 0.549 ns slow, 0.333 ns fast (limit 0.6); insertion 2.386 ns slow (limit
       2.7); hclk skew 0.022 ns
   * - EM on the run's grid currents
     - FAIL
     - every segment placed; 5 Metal1 segments over the limit, up to 1.030 of it, all inside
       the supply pins of cells (a ``sg13g2_buf_16`` clock buffer and its neighbours near
       x = 1,355 um, y = 1,195 um), judged on the narrowest side of the pin shapes they cross
   * - Scan shift, final netlist
     - PASS
     - every chain shifts
   * - Four-state, final netlist
     - PASS
     - no unknown control output after reset

The clock trunk wire below Metal4 lies mostly on the short nets that the leaf balance makes:
each early leaf net gets a series buffer, so the old leaf net becomes a trunk net a few
microns long, which the detailed router wires on Metal2 and Metal3 inside the pins' own
gcells. On the de1adc7 database those nets carried 2,896 of the 4,313 um. Sizing the leaf
driver instead of adding a buffer would remove them.

The hand-off views of this database (``make views``) time the block with one corner a
session::

    slow  setup WNS    0.530 ns  TNS      0.000 ns  hold WNS    0.195 ns
    typ   setup WNS    1.936 ns  TNS      0.000 ns  hold WNS    0.118 ns
    fast  setup WNS    2.602 ns  TNS      0.000 ns  hold WNS    0.058 ns

signoff-2
---------

The verdict was FAIL on three checks that need no layout change, and OPEN on the four misses
that ``signoff/pending`` lists::

    SIGNOFF FAIL louth_beq (not signed off): 23 passed; failed: rtl, drc, record;
    open: routing, lvs, slack, electrical

- rtl (a check that signoff-1 did not have) failed on ``sync/hresetn``: design.json called
  ``hresetn`` synchronous, while it clears the AHB registers asynchronously and only its
  release is timed to ``hclk``. design.json now says ``"sync": false``. A run with ``--only
  design,rtl,bench,gatesim,crossings`` on the same database (``build/louth_beq/signoff/probe_rtl``)
  then passed all five.
- drc and record failed only on their own pending rows. The main deck (590 rules, front end,
  back end and wells) found no marker, and the record was written. Both rows are gone.
- lvs reached its compare and found one short, VDD with VSS and ``net18948``, which the Metal4
  shorts of the routing check make.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2
   * - lock, design, size, structure, bench, equiv, crossings, coverage, mutants
     - pass
   * - placement, grid, antenna, macros, parasitics, corners
     - pass
   * - clocks, constrained, exceptions, sdc, goals
     - pass
   * - gatesim, power, ir
     - pass (24 of 24 items, 37.1 mW, static drop within 3%)
   * - slack
     - open: func setup -0.208 ns at slow, hold -0.065 ns at fast
   * - electrical
     - open: slew on 49 pins, load on 40, fanout on 2 clock buffers
   * - routing, lvs
     - open: 126 Metal4 shorts, one short group in LVS
   * - drc
     - main deck clean; the kit's extra rules were not run
   * - rtl, record
     - fail, mended as above

signoff-2 wrote these figures to ``runs/signoff.csv``, which signoff-3 has since replaced::

    setup_slack_ns=-0.20795 hold_slack_ns=-0.065452 power_mw=37.113 cell_area_um2=7.3537e+05
    wire_length_um=2.8865e+06 synth_cells=45205 timed_endpoints=22455 bench_cycles_per_symbol=60

signoff-1
---------

This run started at 15:33 on 8 cores. Its DRC with the kit's extra rules was still running
105 minutes in, when this record was first written.

The full run read ``signoff/pending`` as it stood before routing, so every check that had a
row there and now passes failed on its own row ("nothing fails under the pending row ...:
remove the row"). Those checks were run again with ``--only`` and ``-v`` on the same
database (runs ``probe``, ``probe2`` and ``probe3`` in ``build/louth_beq/signoff``) to read
their items, and the rows were removed or rewritten.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, size, bench, mutants, coverage
     - pass
     - bench 16 of 16 items; mutants 2 of 2
   * - structure, crossings, equiv, placement, macros, grid, antenna
     - pass (full run: stale row only)
     - confirmed by probe and probe2
   * - sdc, constrained, exceptions, clocks, parasitics, corners
     - pass (full run: stale row only)
     - confirmed by probe and probe2
   * - gatesim, power, ir
     - pass (full run: stale row only), confirmed by probe3
     - gatesim 24 of 24 items on the final netlist; power 37.1 mW (clock 19.4 mW) over the
       workload; static drop 1.97% (VSS), 1.53% (VDD)
   * - slack
     - fail
     - func setup at slow -0.208 ns (6 of 10,379 endpoints, TNS -0.738 ns); hold at fast
       -0.065 ns and typ -0.024 ns (2 endpoints); shift setup +3.887 ns
   * - electrical
     - fail
     - slew on 49 pins, load on 40 pins, fanout on 2 clock buffers at slow
   * - routing
     - fail
     - 126 Metal4 shorts at SRAM supply pins
   * - drc, lvs
     - DRC: fail on the main deck; extra rules and LVS not finished
     - main deck 202 M1.b and 2 NW.b1 markers, all where the two snapshot SRAMs abut;
       extra-rule tiles 1, 2, 3 and 5 clean, tiles 0 and 4 still running after two hours

Misses and their causes
~~~~~~~~~~~~~~~~~~~~~~~

- DRC: while signoff-1 went on, 202 M1.b and 2 NW.b1 markers were read from a marker file
  of its DRC, all on the shared edge of ``snapshot_mem0`` and ``snapshot_mem1``, which the
  floorplan placed flush (x = 426 um). The completed main deck of signoff-2 found none on the
  same GDS. The marker file of signoff-1 was not kept, so the rule set that gave them is not
  known, and the extra rules, which neither run finished, are the likely source. The
  floorplan now leaves 8 um between every two macros.
- Routing and LVS: the Metal4 shorts at the SRAMs' supply pins (``runs/route.rst``).
  Excerpt of the routing check::

      Short/Metal4: VDD and _22546_ at 1511.040 654.780 um
      Short/Metal4: VDD and _37761_ at 1589.760 745.500 um
      Short/Metal4: VDD and net16181 at 685.935 227.778 um

- Setup at slow: the six endpoints are read registers of ``capture_mem2``::

      -0.20795 ns, u_memory_ports.u_capture_mem2.u_macro/A_DOUT[5] to
      u_memory_ports.u_capture_mem2.rdata_q[5]$_DFF_P_/D; 6 of 10379 endpoints miss

  Its clock pin is the latest sink, as at global route before the leaf buffer fix, though by
  less. The SRAM branches need balancing on routed parasitics, or a useful-skew offset on the
  read registers.
- Hold at fast and typical: ``snapshot_mem1`` ``A_DIN[12]`` from a lane's ``held_tap[20]``,
  by 65 ps. Hold stood at +0.086 ns at the fast corner after repair at global route, so the
  loss came with detailed routing and extraction.
- Electrical: slew on SRAM inputs routed round the strips (``capture_mem2`` and
  ``capture_mem3`` ``A_DIN[12]`` at 1.571 ns against 0.595 ns), load on the ``soft_data``
  output registers and their port buffers (421.7 fF against 300 fF), and fanout on the root
  buffers of ``hclk`` (32) and of the capture clock gate (16), which the tree builder gave
  one buffer each. No repair runs after detailed routing yet.

Own scripts on the same database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - Rule report (``make routed-rules``)
     - FAIL
     - reserved tracks clean (0 Metal5 shapes in the keep-out, 5,979 routed wires and 30,518
       via landings counted); 4,313 um of clock wire below Metal4 outside pin access on 612
       of 976 clock-tree nets; 5 antenna diodes abut padded cells
   * - Floorplan check, routed (``make routed-floorplan``)
     - PASS
     - strips 1.1% (south) and 2.3% (west) filled, 8 chains of 651 x 7 and 156 flops
   * - Clock report on the run's SPEF (``make clock-routed``)
     - FAIL
     - clk skew 0.609 ns slow (limit 0.6), 0.335 ns fast; insertion 2.333 ns slow (limit
       2.7); hclk skew 0.070 / 0.082 ns
   * - EM on the run's grid currents (``make em``)
     - FAIL
     - 0 segments or vias over the limit; worst ratios 0.73 (Metal1), 0.26 (Via1 to Via4),
       0.15 (TopVia1); 26,772 VDD and 26,508 VSS Metal1 segments not judged
   * - Scan shift on the final netlist (``make scan-shift-final``)
     - PASS
     - every chain shifts a walking one in 651 (clk) or 156 (hclk) cycles
   * - Four-state on the final netlist (``make fourstate-final``)
     - PASS
     - 0 unknown control or data outputs after reset, 315 clk cycles

The EM script fails because the grid analysis gives Metal1 segments between points inside
the cells' own supply pins, which no Metal1 shape of the database holds. It is written to
fail on any segment that it cannot place, so the rails' own segments are judged and these
are not. The clock trunk rule counts every net from the root to the last buffer stage, and
the leaf and gate nets of the tree were routed on any layer: the global router applies the
Metal4 to Metal5 range only to clock nets without register pins.

Rule report excerpt::

    FAIL  clock_trunk: 4312.8 um below Metal4 outside pin access on 612 of 976 trunk nets:
          clknet_0_hclk 89.0 um, clk 4.5 um, clk_tap 6.9 um, ...
    PASS  reserved_tracks: 0 Metal5 shapes within 0.31 um (or 0.34 um for wide shapes) of a
          reserved track every 1.68 um
    FAIL  padding: 5 neighbours closer than one site (0.48 um) to one of 6069 padded cells:
          ANTENNA_136 and u_core.u_taps.g_tap\[6\].value\[22\]$_DFF_P_ 0.00 um apart, ...
    INFO  density_Metal1: 7.2%   Metal2: 4.4%   Metal3: 7.8%   Metal4: 3.7%
          Metal5: 6.7%   TopMetal1: 4.3%

Hand-off views
~~~~~~~~~~~~~~

``make views`` wrote every view. Each corner's session times the design with its own SPEF and
only its own Liberty loaded, from the functional SDC without its driving cell::

    slow  setup WNS   -0.123 ns  TNS     -0.231 ns  hold WNS   -0.003 ns  TNS     -0.003 ns
    typ   setup WNS    2.101 ns  TNS      0.000 ns  hold WNS   -0.024 ns  TNS     -0.024 ns
    fast  setup WNS    2.742 ns  TNS      0.000 ns  hold WNS   -0.051 ns  TNS     -0.052 ns

The LEF abstract is 84 MB, because it keeps every shape as drawn so that the reserved Metal5
tracks stay open.

The worst setup path of release 1.1 (release 1.2 work)
-------------------------------------------------------

Release 1.1's worst setup path (+0.160 ns at slow in signoff-7) runs from ``soft_ready`` to
``u_drain.soft_data[11]``. The global placer counts wire straight through an SRAM, and had
split the drain across ``soft_mem0``: eight ``soft_data`` registers, ``soft_valid``,
``soft_last`` and the FIFO counters stood south of it, their pins and the rest of channel C
north of it. No signal layer crosses the SRAM north to south (Metal4 is blocked over it and
Metal5 runs east and west), so on the rebuild of b946fa8 the net ``_19361_`` (220.8 um of
half perimeter) was routed 1,776.8 um round the SRAM's west end (Metal5 649.7, Metal4 243.1,
Metal3 867.2 um) and ``net14550`` 1,882.5 um. Repair works to the Liberty's
``default_max_transition`` of 2.5074 ns (the SDC sets none), less 30% in the route ECO and
15% in the ECO, so the 1.60 ns slew of the ``sg13g2_nand2_2`` on ``_19361_`` was legal and
nothing buffered it. The path on the route ECO's extraction at slow::

    6.032 v input external delay (4.200 + 1.832 mean clock)
    0.416 0.270 0.301  7.034 ^ place14551/X (sg13g2_buf_8)
    0.031 0.064 0.623  7.657 ^ place14545/X (sg13g2_buf_16)
    0.325 1.597 1.103  8.760 v _60219_/Y (sg13g2_nand2_2)
    0.004 0.250 0.530  9.290 ^ _60220_/Y (sg13g2_o21ai_1)
    9.476 data required   0.186 slack (MET)

Main now holds the 34 ``soft_*`` output registers and the 35 registers that ``soft_ready``
reaches in one cycle beside their pins as FIRM cells during global placement
(``flow/lib/port_registers.tcl``). Holding the output registers alone left the pop logic
south and two crossings on the path, and adding only ``fill`` and ``read_pointer`` left a
809 um net to ``read_last``. On one run of b946fa8 with the change (4 threads, route ECO and
ECO, not a sign-off run), the path reads on the route ECO's extraction::

    5.995 ^ input external delay
    0.027 0.265 0.290  6.627 v _48655_/Y (sg13g2_nand2_1)
    0.040 0.215 0.345  6.972 v place14530/X (sg13g2_buf_1)
    0.022 0.125 0.258  7.230 v place14529/X (sg13g2_buf_1)
    0.033 0.176 0.267  7.497 v place14521/X (sg13g2_buf_1)
    0.011 0.262 0.279  7.776 ^ _60220_/Y (sg13g2_o21ai_1)
    1.713 slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (route ECO extraction unless marked)
     - b946fa8 rebuild
     - with the change
   * - ``_19361_`` / ``net5145`` routed
     - 1,776.8 / 312.0 um
     - 5.3 / 108.8 um
   * - ``soft_data[11]`` slack at slow
     - +0.186 ns
     - +1.713 ns
   * - worst path from ``soft_ready``
     - +0.186 ns
     - +0.52 ns (``next_symbol[2]``)
   * - worst setup at slow
     - +0.186 ns
     - +0.175 ns (``u_cordic.y[13]``)
   * - worst hold at fast, ECO database
     - +0.058 ns
     - +0.062 ns
   * - routed signal wire
     - 2,580,097 um
     - 2,696,894 um (+4.5%)

The extra wire is mostly full-cycle FIFO paths that now cross the soft pair. Sign-off was not
run on the change; its figures wait for route-12a. On a discarded run of the same change the
route ECO's ``move_to_load_side`` moved ``wire18592`` from south of ``soft_mem0`` to its north
side, which took ``u_cordic.x[4]`` from +0.606 to -0.467 ns; that hazard is not handled yet.

Route-13a's sign-off (commit 2570e7b, clean clone, not a release): ``SIGNOFF FAIL``, 28 items
pass and ``electrical`` fails on slew at slow in both modes: ``_60325_/Y`` 2.525 ns and
``_60327_/A2`` 2.567 ns, against 2.507 ns. The net between them, ``_19458_`` (an
``sg13g2_a21oi_2`` at y = 1,054.6 um into an ``sg13g2_o21ai_1`` at y = 699.3 um that feeds
``u_drain.soft_data[2]``), is 1,789.7 um of wire round the west end of ``soft_mem1``. With
its output and ``soft_ready`` registers held at the pins, the drain's FIFO was still free,
and under channel C's 40% placement blockage it spread from y = 344 to 1,172 um, past both
SRAMs of the soft pair; the read mux then sat beside the entries it reads. The worst setup
path at slow is +0.130 ns, ``soft_ready`` to ``u_drain.next_symbol[8]``: 0.642 ns of it in a
hold cell (``hold18398``, ``sg13g2_dlygate4sd3_1``) on the port's input, and 0.661 ns in two
``sg13g2_buf_1`` repeaters and the ``sg13g2_nor2_1`` that drives them. Hold is +0.060 ns at
fast; ``clk`` skew 0.316 ns at slow on the clock report.

Commit 7f6f1d8 held every other drain register in channel C for global placement too, east
to west from the port registers, each in the row nearest the held registers that it reaches
in one cycle, with 3.84 um of free sites beside each; 174 were held. On that placement every
drain register lay within x = 1,974 to 2,194 um and y = 646 to 752 um (``make place`` alone,
4 threads). Its flow run (route-13b, clean clone, 8 threads) stopped at global routing with
an overflow of 3,008 (Metal2 24, Metal3 378, Metal4 1,990, Metal5 616), against none on
route-13a; the overflowed gcells lie at channel C's east end (x = 1,800 to 2,200 um) and over
the soft pair beside it. With 16 um of free space beside each register global routing still
ended with an overflow of 1,924 (1,461 on Metal4; 4 threads), and one of 30 um moved the clock tree's southwest
quarter to 9 tap buffers (``FLW-0978``), so the change was reverted (commit c339485). The
drain net round ``soft_mem1`` and the worst setup path from ``soft_ready`` are open.
