Scan stitching and clock trees
==============================

The clock-tree stage (``make cts``) stitches the scan chains after detailed placement, builds
the designed ``clk`` trunk and the tree below it, hangs the SRAM clock pins on the register
tree, balances the tree by the size of its own drivers, and repairs setup and hold at both
corners. The current run is in ``build/clock`` (clock stage and global route, 3 threads), on
placement parasitics with a clock wire RC taken from the sign-off extraction, with a short
detailed route and extraction in ``build/clock_drt``.

What decided the structure
--------------------------

- The 30 um port strip along the south and west edges was held by partial placement
  blockages. The tree builder and the legalizer read them as hard blockages, so tree buffers
  ended on the core edges and the trunk repeaters 200 um outside the strip (latest sink
  5.32 ns). The hook ahead of the tree removes them, and the latest sink fell to about 2.8 ns.
- ``scan_en`` drove 4,742 scan-enable pins unbuffered, because placement saw it under case
  analysis. Setup repair then ground through 1,400 passes at -89.9 ns. The hook now frees
  ``scan_en`` before ``repair_design`` (873 buffers on 31 nets), and the flow-only SDC puts a
  false path on its setup at 8.474 ns, because sign-off times it in the shift mode at 40 ns.
  Hold repair sees the shift paths.
- The register tree alone spread its arrivals over 0.52 to 0.57 ns. A leaf balance (a delay
  buffer ahead of the clock pins of every leaf net more than 0.35 ns early) brought the skew
  to 0.37 ns. It has since been replaced by a balance on the size of the tree's own drivers,
  which adds no trunk net (see the last section).
- The tree builder made the clock-gate tree three levels deep, so the gated branches were the
  latest sinks (2.79 ns). The 29 gates are now grouped by location, up to 8 a buffer, under a
  tap of their own: latest sink 2.51 ns.
- The global router applies the Metal4 to Metal5 layer range only to clock nets without
  register clock pins, so the tree builder's dummy loads were turned off and the 20 nets that
  mixed buffers and clock pins were split.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - clk skew slow / fast (ns)
     - clk insertion slow (ns)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Clock buffers
     - Hold cells
   * - blockages in place
     -
     - 5.32
     -
     -
     -
     -
   * - blockages removed
     - 0.696 /
     - 2.823
     - +0.054
     - +0.102 / +0.099
     - 1,312
     - 602
   * - leaf balance 0.35 ns
     - 0.376 /
     - 2.832
     - +0.065
     - -0.020 / +0.049
     - 2,131
     - 707
   * - gates grouped, legalized before repair
     - 0.366 / 0.387
     - 2.512
     - +0.053
     - +0.222 / +0.098
     - 1,612
     - 658
   * - e5f3dd0
     - 0.366 / 0.392
     - 2.512
     - +0.058
     - +0.123 / +0.097
     - 1,345
     - 646

At commit e5f3dd0 ``scripts/clock_report.tcl`` prints, among others::

    FIGURE clk_insertion_max_ns_slow 2.512
    FIGURE clk_skew_ns_slow 0.366
    FIGURE clk_skew_ns_fast 0.392
    FIGURE hclk_skew_ns_slow 0.139
    FIGURE utilization_pct 58.67

The limits are 0.6 ns of skew over every ``clk`` sink with the SRAM clock pins included, and
2.7 ns of insertion at the slow corner. The clock-gate clock pins are left out of the skew,
because they arrive early by design (1.33 to 1.43 ns), and they count for insertion. The
scan chains are seven of 651 flops on ``clk`` and one of 156 on ``hclk``, and
``make scan-shift`` shifts a pattern through all eight on the netlist of this database.

Not checked: the clock layers on a detailed-routed database, the figures with extracted
parasitics, and the separate trunk branches to each SRAM column that the plan draws (the
centre tap and the tree builder's top levels feed them instead). Fast-corner hold ends at
+0.097 ns, just under the 0.1 ns margin that repair aims at.

Tree balance and the clock estimate
-----------------------------------

The route-3 database failed the rule report's clock trunk item with 6,011 um below Metal4 on
870 of 1,233 trunk nets, most of it on the short nets that the old leaf balance made. That
balance moved an early leaf net's clock pins behind a series ``sg13g2_buf_4``, so the old leaf
net became a trunk net a few microns long between two buffers, and the detailed router wired
it on Metal2 and Metal3 inside the pins' own gcells. Its sign-off run also read 0.557 ns of
``clk`` skew at slow where the clock stage had estimated 0.363 ns.

We first compared the clock stage's estimate with the sign-off extraction on the signed-off
database itself (``eco/6_final.odb`` of ``build/next2``), so that the tree is the same in both.
Two things differ:

- The platform's clock wire RC (2.49 ohm and 0.145 fF a micron) is that of a low signal
  layer. The trunk and tree nets run on Metal4 and Metal5, where the sign-off SPEF gives
  0.44 ohm and 0.136 fF a micron at nominal, plus 20 ohm for every via cut, and sign-off
  scales the capacitance by 1.12 at slow and 0.88 at fast. The estimate put every sink
  0.38 ns late (median), more on branches with long nets.
- Metal4 is blocked over the SRAMs, so a net cannot cross an SRAM column upright and goes
  round the column's open end. The drain's gated branch has registers below, between and
  above ``u_soft_mem0`` and ``u_soft_mem1``, and the tree builder joined them across the
  SRAMs. ``clknet_4_0__leaf_u_drain.gated_clk`` spreads over 578 um and was routed over
  1,988 um. Its sinks were the latest at sign-off (2.397 ns) and 0.35 ns later than estimated.
  No wire RC can show this, so it is mended in the structure.

``CLOCK_WIRE_RC`` in ``config.mk`` now sets the clock wire RC for the clock stage and for the
clock report: 0.70 ohm a micron (the wire and its share of the via stacks, fitted on the
sinks' arrivals) and 0.152 fF at slow, 0.120 fF at fast. On the signed-off database:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - clk skew slow / fast (ns)
     - clk insertion slow / fast (ns)
   * - estimate, platform clock RC
     - 0.363 / 0.382
     - 2.654 / 1.584
   * - estimate, ``CLOCK_WIRE_RC``
     - 0.298 / 0.115
     - 2.143 / 0.950
   * - sign-off SPEF
     - 0.557 / 0.335
     - 2.397 / 1.190
   * - sign-off SPEF, drain branch left out
     - 0.336 / 0.167
     - 2.177 / 1.022

Both extremes of the new estimate lie outside the drain branch. Without that branch the
estimate is within 0.04 ns of the extraction at slow and 0.05 ns at fast, and sink by sink its
error has a spread of 0.04 ns (0.06 ns with the platform RC) about a median of -0.01 ns.

The tree is now built as follows:

- Bands. The sinks of each gated branch are grouped by the stretch of an SRAM column that
  they lie in (between, below or above its SRAMs), with one group for the open core. Where a
  branch has more than one group, a ``sg13g2_buf_16`` beside the clock gate drives one
  ``sg13g2_buf_8`` for each group, placed at the column's open side for a column band and at
  the centre of the sinks in the open core, and the tree builder builds a tree below each. It
  then puts a root buffer beside each of those buffers, which the clock stage removes again
  (``clk_band_*`` drives the root's loads). 26 of the 29 gated branches were split, into 58
  bands.
- Tree balance. In place of the series buffers, the tree's own drivers are slowed through
  ``sg13g2_buf_16`` to ``sg13g2_dlygate4sd2_1``, top down. A driver above the leaves takes the
  slowest master that keeps every leaf below it at least 0.02 ns ahead of the latest leaf,
  with at most 0.8 ns of slew at the next stage's inputs. A leaf driver takes the first master
  that brings its net within 0.25 ns of the latest, with at most 0.2 ns of slew at the clock
  pins (sign-off allows 150 ps at typical, which reads about 0.6 of slow). The balance adds
  no buffer.
- Delay gates count as buffer stages in every walk of the clock tree in ``cts_repair.tcl``.

The tree by depth from the ``clk`` port, with the routed wire by layer and the extracted
arrival at each depth's loads at slow (short detailed route of ``build/clock_drt``):

.. list-table::
   :header-rows: 1

   * - Depth
     - Nets
     - Buffer stages fed
     - Sinks fed
     - Wire Metal2 / Metal3 / Metal4 / Metal5 (um)
     - Arrival at the loads (ns)
   * - 0
     - 1
     - 1 buf_16
     - 0
     - 0 / 4 / 24 / 0
     - 0.028 to 0.028
   * - 1
     - 1
     - 1 buf_16
     - 0
     - 0 / 0 / 1 / 594
     - 0.173 to 0.173
   * - 2
     - 1
     - 1 buf_16
     - 0
     - 0 / 0 / 83 / 506
     - 0.319 to 0.319
   * - 3
     - 1
     - 2 buf_16
     - 0
     - 0 / 13 / 617 / 19
     - 0.489 to 0.490
   * - 4
     - 2
     - 4 buf_16, 1 buf_4
     - 0
     - 7 / 2 / 283 / 541
     - 0.622 to 0.699
   * - 5
     - 5
     - 2 buf_8, 29 clock gates
     - 1
     - 13 / 315 / 1,922 / 2,571
     - 0.823 to 1.003
   * - 6
     - 31
     - 1 buf_16, 24 buf_2, 4 buf_4, 4 buf_8
     - 0
     - 93 / 148 / 429 / 341
     - 1.004 to 1.301
   * - 7
     - 33
     - 12 buf_1, 19 buf_16, 6 buf_2, 4 buf_4, 32 buf_8, 8 dlygate4sd1_1, 1 dlygate4sd2_1
     - 0
     - 17 / 55 / 7,510 / 14,876
     - 1.203 to 1.833
   * - 8
     - 82
     - 307 buf_16, 15 buf_8
     - 98
     - 1,048 / 2,434 / 12,493 / 14,575
     - 1.365 to 2.214
   * - 9
     - 322
     - 93 buf_16, 2 buf_4, 18 buf_8
     - 1,541
     - 17,592 / 24,978 / 20,044 / 4,039
     - 1.522 to 2.411
   * - 10
     - 113
     - 35 buf_16, 93 buf_8
     - 437
     - 3,579 / 3,789 / 5,194 / 7,340
     - 1.678 to 2.233
   * - 11
     - 128
     - 448 buf_16, 34 buf_4, 8 buf_8
     - 0
     - 151 / 466 / 13,178 / 17,620
     - 1.865 to 2.092
   * - 12
     - 490
     - -
     - 2,489
     - 16,802 / 20,502 / 60 / 0
     - 1.986 to 2.302

The figures before are those of the route-3 run (``build/next2``, 8 threads), after are those
of ``build/clock`` (3 threads). Trunk nets are counted as nets with a buffer stage anywhere
below them (a buffer, an inverter or a delay gate, also behind a clock gate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock wire RC of the estimate at slow
     - 2.49 ohm, 0.145 fF a micron
     - 0.70 ohm, 0.152 fF a micron
   * - Series leaf buffers
     - 940
     - 0
   * - Tree drivers slowed
     - 0
     - 189
   * - Band buffers
     - 0
     - 58 on 26 gated branches
   * - Clock buffers in the tree walk
     - 2,092
     - 1,217
   * - Trunk nets
     - 1,237
     - 325
   * - Trunk nets with every pin within 10 um
     - 511
     - 15
   * - clk skew, estimate, slow / fast (ns)
     - 0.363 / 0.382
     - 0.250 / 0.165
   * - clk insertion, estimate, slow (ns)
     - 2.656
     - 2.204
   * - Worst clk sink slew, estimate, slow (ns)
     - 0.175
     - 0.104
   * - Clock stage setup / hold WNS at slow (ns)
     - +0.113 / +0.246
     - +0.082 / +0.214
   * - Clock stage setup / hold WNS at fast (ns)
     - +2.349 / +0.098
     - +2.416 / +0.100
   * - Hold cells from repair after the tree
     - 639
     - 346
   * - Global route setup / hold WNS at slow (ns)
     - -0.040 / +0.241
     - +0.038 / +0.218
   * - Global route setup / hold WNS at fast (ns)
     - +2.347 / +0.100
     - +2.414 / +0.086
   * - Hold buffers from repair at global route
     - 46
     - 176
   * - Global-route wire, overflow
     - 3,713,126 um, 0
     - 3,634,768 um, 0
   * - clk skew, extracted, slow / fast (ns)
     - 0.557 / 0.335
     - 0.475 / 0.361
   * - clk insertion, extracted, slow (ns)
     - 2.397
     - 2.411
   * - Trunk wire below Metal4 (rule report)
     - 6,011 um on 870 of 1,233 nets
     - 1,526 um on 184 of 314 nets

``make cts`` ends in ``CLOCK PASS``, and the tree balance log reads::

    [INFO FLW-0976] 58 band buffers on 26 gated branches.
    [INFO FLW-0979] 56 band nets take over their root buffer's loads.
    [INFO FLW-0985] Tree balance pass 1: latest 2.162 ns, 280 steps to slower masters, 2 leaf nets early, 2 brought into the window.
    [INFO FLW-0985] Tree balance pass 2: latest 2.166 ns, 18 steps to slower masters, 0 leaf nets early, 0 brought into the window.
    [INFO FLW-0985] Tree balance pass 3: latest 2.166 ns, 2 steps to slower masters, 0 leaf nets early, 0 brought into the window.

The 15 trunk nets with every pin within 10 um all join a clock gate to the buffer beside it
(the tree builder's root buffer, or the new ``buf_16`` of a split branch). None joins two
buffers.

The extracted figures after come from a short detailed route of the ``build/clock`` global
routes in ``build/clock_drt`` (ORFS's step with ``DETAILED_ROUTE_END_ITERATION=1``, which left
1,761 markers), extracted with the kit's OpenRCX rules and via resistances and scaled as
sign-off scales them. The trunk nets in that row are the rule report's own count, which does
not yet count delay gates. The figures before are those of sign-off on the ECO database.

The extracted skew (0.475 ns) is 0.22 ns above the estimate (0.250 ns), so on the new tree the
estimate does not yet hold to 0.05 ns. The latest sinks are again in the drain's branch
(``u_drain.read_symbol[1]`` at 2.411 ns), and the longest detours are now on the nets that
the bands add or keep across the soft SRAMs:

- ``clk_band_tap_25`` (the drain's band buffers) is routed over 3,040 um for 1,676 um of
  spread.
- ``clk_gate_group_3`` (trunk, to the drain's gate) is routed over 2,064 um for 1,305 um.
- ``clknet_7_86__leaf_clk_tap`` (register tree) is routed over 1,040 um for 362 um.

Not checked
~~~~~~~~~~~

- The new tree was routed by one pass of the detailed router only, with markers left, and
  not through the route repair, ECO and sign-off. Its extracted skew and trunk wire are
  therefore indicative.
- Why the drain's band nets still detour round the soft SRAMs was not found.
- The balance slows branch drivers that drive long nets (``sg13g2_buf_1`` and delay gates on
  up to 600 um). Their delay rests on the wire capacitance more than the old tree's did, and
  the clock RC was calibrated on a tree of strong drivers.
- The fast-corner capacitance (0.88 of nominal) was checked against the SPEF at fast only on
  the old tree, where the estimate read 0.05 ns less skew than the extraction.
- Clock pin slew was read at slow only: 0.104 ns worst on the estimate and 0.196 ns on the
  short route's extraction. Sign-off's check at typical was not run. The slew at the inputs
  of depth 8 reads 0.864 ns extracted, above the 0.8 ns that the balance allowed on the
  estimate.

The tree on the full run (route-4, signoff-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run built the same tree from an empty build folder and took it through route repair,
the route ECO, the ECO and sign-off. The clock stage's estimate and the clock report on the
signoff-6 parasitics read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage, route-4 (estimate)
     - Extracted, signoff-6
   * - ``clk`` skew at slow (ns)
     - 0.406
     - 0.863
   * - ``clk`` skew at fast (ns)
     - 0.219
     - 0.520
   * - ``clk`` insertion at slow (ns)
     - 2.215
     - 2.594

The skew misses its 0.6 ns limit. The latest sinks at slow are 143 drain registers, 46 core
registers and 7 SRAM clock pins (197 sinks above 2.331 ns), and 213 sinks, most of them in the
tap bank, lie more than 0.57 ns ahead of the latest. The estimate stays 0.46 ns optimistic,
far from the 0.05 ns that was aimed at, so the calibration on the old tree of strong drivers
does not carry over to a tree of slowed drivers on long nets. The earlier tree, balanced by
series leaf buffers, read 0.557 ns on signoff-5 but failed the trunk rule on its short nets.
Setup and hold are met in sign-off with the new tree (+0.308 ns and +0.025 ns).
