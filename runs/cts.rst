Scan stitching and clock trees
==============================

Release 1.1 has a designed ``clk`` tree, built by ``flow/louth_beq/clock.tcl`` and described
in the physical part of the specification (Clocking). This record gives the skew of release
1.0 by sink group, which led to it, the figures of the designed tree from the release 1.1 run
(``signoff-7``, commit d2384e8, ``make -k signoff`` from an empty build folder at 8 threads),
and, further down, the record of release 1.0's tree and the trees before it.

The tables come from ``scripts/clock_groups.tcl`` (``make clock-groups``), which reads each
corner and each kind of parasitics in an openroad session of its own: the sign-off run's
extracted SPEF at slow and fast, and the clock stage's own placement estimate with
``CLOCK_WIRE_RC``. Its check is seen to fail on a database whose ``clk`` port is left open
(``tests/faults/clk_port_open.tcl``).

Skew of release 1.0 by sink group
---------------------------------

Release 1.0's database was rebuilt for this table from a clean clone of b6c9ce9 with an empty
build folder (``make -k signoff-run`` at 8 threads). Its sign-off run gave the same 16
recorded figures as signoff-6, so these are the signoff-6 parasitics. The clock report's
0.863 ns at slow (0.520 ns at fast) is reproduced.

The groups that set the skew, with extracted arrival at slow (earliest, latest, spread) and the
median of extracted minus estimated arrival:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Extracted slow (ns)
     - Extracted fast (ns)
     - Extracted minus estimate, slow / fast (ns)
   * - ``clk_band_54`` of the drain's clock gate
     - 63
     - 2.571 to 2.595 (0.024)
     - 1.260 to 1.270
     - +0.460 / +0.327
   * - ``clk_band_56`` of the drain's clock gate
     - 57
     - 2.581 to 2.593 (0.012)
     - 1.267 to 1.279
     - +0.444 / +0.324
   * - register tree (below ``clk_tap``)
     - 2,481
     - 2.028 to 2.531 (0.503)
     - 0.887 to 1.135
     - +0.106 / +0.061
   * - ``clk_band_55`` of the drain's clock gate
     - 23
     - 2.399 to 2.402
     - 1.177 to 1.180
     - +0.301 / +0.219
   * - ``clk_band_53`` of the drain's clock gate
     - 100
     - 2.284 to 2.326
     - 1.072 to 1.095
     - +0.119 / +0.122
   * - SRAM clock pins
     - 8
     - 2.070 to 2.210 (0.140)
     - 0.912 to 0.993
     - +0.030 / +0.026
   * - ``clk_band_18`` of tap 13's clock gate (earliest sink)
     - 
     - from 1.731
     - from 0.758
     - 

The register tree by its four branches below ``clk_tap`` spread 0.446 ns (below
``clknet_2_2_0_clk_tap``, 2.085 to 2.531 ns), 0.268, 0.139 and 0.176 ns at slow.

Taking groups out one at a time reads what each end costs. From the late end at slow: 0.863 ns
with all, 0.800 ns without the drain's bands 54 and 56, 0.671 ns without the register tree as
well, then 0.594 and 0.577 ns without the drain's bands 55 and 53, and 0.538 ns after the
tap-10 band. From the early end: 0.863 ns with all, 0.769 ns without tap 13's
``clk_band_18``, then 0.736, 0.670, 0.608 and 0.598 ns as the bands of taps 16, 1, 13 and 0
go. So the 0.863 ns is set by the drain's bands behind the soft-decision SRAMs (latest,
2.595 ns at ``u_drain.fifo_data[2][17]``), the register tree's north-western branch, and the
early tap-bank bands (earliest, 1.731 ns at ``u_core.u_taps.g_tap[13].value[3]``). The drain's
bands are also where the estimate was furthest off (0.44 to 0.46 ns), since their band nets go
round the SRAMs.

The nets with the largest detour (routed length against the half perimeter of their pins):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed / spread (um)
     - Metal2 / 3 / 4 / 5 (um)
   * - ``clk_band_tap_25`` (the drain's band buffers)
     - ``buf_16``
     - 3,330 / 1,764
     - 0 / 0 / 741 / 2,589
   * - ``clknet_7_84__leaf_clk_tap``
     - ``buf_16``
     - 1,821 / 846
     - 3 / 2 / 758 / 1,059
   * - ``clknet_7_87__leaf_clk_tap``
     - ``buf_4``
     - 1,319 / 446
     - 0 / 0 / 440 / 878
   * - ``clknet_7_92__leaf_clk_tap``
     - ``buf_8``
     - 1,261 / 417
     - 0 / 1 / 392 / 868
   * - ``clk_gate_group_3`` (to the drain's gate)
     - ``buf_16``
     - 2,144 / 1,424
     - 7 / 900 / 642 / 595

The designed tree
-----------------

What it changes against release 1.0, each for a cause above:

- Every sink passes the same stages: root, one trunk repeater, centre, quarter, tap, head
  (clock gate or head buffer), local ``buf_16`` and leaf ``buf_8``. Release 1.0's tree was 12
  buffer levels deep with about 1,200 buffers; the new one has 8 buffer stages to every
  register and SRAM pin and 1,007 clock nets from the port (tree by depth below).
- Every gap of an SRAM column has its own tap at its open end, so no tree net joins sinks
  across a column. The drain's gate, whose 243 registers lie in four areas (the soft pair's
  three gaps and the middle), is cloned: 6 groups, 5 on clones (``FLW-1020`` in the clock
  stage log). Cloning per region was chosen over a placement region, because the drain's
  registers sit beside the soft SRAMs that they read and write. 46 clock gates in all, of
  which 17 are clones.
- The SRAM clock pins are sinks of their gap's tap, like registers.
- The balance below the taps keeps ``sg13g2_buf_4`` or stronger on nets longer than 100 um
  (``CLOCK_BALANCE_REACH``). In the release run it moved 54 drivers from ``buf_2`` (head buffers) and 4 from
  ``buf_8`` to delay gates, 1 from ``buf_8`` to ``buf_4``, and 93 from ``buf_16`` to ``buf_8``
  or ``buf_4`` (``FLW-1010`` in the clock stage log).

A variant that cloned the tap-bank gates once for each middle tap was tried on a test run of
commit dff32cd: the estimate's skew rose from 0.201 to 0.286 ns at slow, so it was dropped.

Release 1.1 against its targets
-------------------------------

``make -k signoff`` at commit d2384e8 (signoff-7). The clock stage's estimate is the one that
``make cts`` prints; extracted figures are the clock report on the sign-off run's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Clock stage estimate
     - Extracted, signoff-7
     - Release 1.0 extracted, signoff-6
     - Met
   * - ``clk`` skew at slow
     - 0.5 ns (limit 0.6)
     - 0.201 ns
     - 0.272 ns
     - 0.863 ns
     - yes
   * - ``clk`` skew at fast
     - 0.6 ns
     - 0.095 ns
     - 0.110 ns
     - 0.520 ns
     - yes
   * - ``clk`` insertion at slow
     - 2.5 ns (limit 2.7)
     - 1.976 ns
     - 2.030 ns
     - 2.594 ns
     - yes
   * - Estimate against extraction, skew at slow
     - within 0.05 ns
     - 
     - 0.071 ns apart
     - 0.457 ns apart
     - no
   * - Estimate against extraction, skew at fast
     - within 0.05 ns
     - 
     - 0.015 ns apart
     - 0.301 ns apart
     - yes
   * - ``hclk`` skew at slow
     - 
     - 0.015 ns
     - 0.025 ns
     - 0.026 ns
     - 

The estimate misses its 0.05 ns at slow. The clock-groups table names the cause: the latest
sinks, extracted and estimated alike, are the tap-bank gates' branches (taps 8, 9, 7 and 6,
latest ``u_core.u_taps.g_tap[8].value[44]`` at 2.030 ns), and the tap-bank branches come out
0.04 to 0.09 ns later than estimated (median by branch), while most other heads lie within
0.03 ns of their estimate. Those gates' local nets are the longest of the tree: each drives
eight leaf buffers over a half perimeter of 600 to 700 um (``clk_local_7``: 1,023 um routed
for 652 um of spread, ``clk_local_14``: 1,130 um for 615 um), where the other heads' sinks
are compact. On the path to the latest sink (0.063 ns later than estimated) the estimate puts
the two trunk stages 0.065 ns later than extracted, and every stage from the quarter down
0.010 to 0.025 ns earlier, the leaf stage 0.039 ns earlier. The earliest extracted sink is the capture
SRAMs' read registers (``clk_head_29``, 1.758 ns, within 0.005 ns of the estimate); the
estimate's earliest is a tap-bank branch. A head limit by span as well as by count (64
sinks) would make those groups compact; it was not tried in this release.

Tree by depth on the signoff-7 parasitics (depth is buffer stages from the port, clock gates
not counted; the drivers are those of the nets at that depth):

.. list-table::
   :header-rows: 1

   * - Depth
     - Nets
     - Sinks fed
     - Wire Metal2 / 3 / 4 / 5 (um)
     - Arrival at the loads, slow (ns)
     - Arrival at the loads, fast (ns)
     - Drivers
   * - 0
     - 1
     - 0
     - 0 / 4 / 24 / 0
     - 0.028
     - 0.014
     - the port
   * - 1
     - 1
     - 0
     - 0 / 0 / 0 / 887
     - 0.186
     - 0.088
     - 1 ``buf_16`` (root)
   * - 2
     - 1
     - 0
     - 0 / 0 / 680 / 215
     - 0.388
     - 0.192
     - 1 ``buf_16`` (repeater)
   * - 3
     - 1
     - 0
     - 0 / 4 / 701 / 1,123
     - 0.665 to 0.679
     - 0.323 to 0.334
     - 1 ``buf_16`` (centre)
   * - 4
     - 4
     - 0
     - 29 / 36 / 1,666 / 1,884
     - 0.904 to 0.946
     - 0.429 to 0.456
     - 4 ``buf_16`` (quarters)
   * - 5
     - 40
     - 0
     - 69 / 172 / 3,585 / 7,104
     - 1.065 to 1.377
     - 0.503 to 0.641
     - 20 ``buf_16`` (taps), 20 ``slgcp_1``
   * - 6
     - 112
     - 0
     - 410 / 883 / 8,470 / 13,849
     - 1.253 to 1.717
     - 0.577 to 0.773
     - 1 ``buf_4``, 25 ``buf_8``, 6 ``dlygate4sd1_1``, 54 ``dlygate4sd2_1``, 26 ``slgcp_1``
   * - 7
     - 242
     - 960
     - 10,340 / 20,971 / 25,842 / 18,375
     - 1.598 to 1.955
     - 0.730 to 0.867
     - 9 ``buf_16``, 46 ``buf_4``, 187 ``buf_8``
   * - 8
     - 605
     - 3,605
     - 31,381 / 30,473 / 3,418 / 451
     - 1.758 to 2.030
     - 0.794 to 0.904
     - 605 ``buf_8`` (leaf buffers)

The quarter and tap branches are not matched in length: ``clk_centre`` is routed over 1,828 um
for 1,244 um of spread, and the arrival at the quarter buffers differs by 0.014 ns at slow,
at the tap buffers by 0.042 ns, and at the heads by 0.31 ns (loads of depths 3, 4 and 5). The balance below the taps takes up that difference.

Hold cells and power against release 1.0 (signoff-7 against signoff-6, and the rebuilt
release 1.0 database for the stage counts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers inserted by the repair after the tree
     - 401
     - 244
   * - Hold buffers at global route / route ECO / ECO
     - 41 / 6 / 1
     - 22 / 9 / 0
   * - Hold cells in the final netlist (``hold*``)
     - 573
     - 287
   * - Power over the workload (sign-off)
     - 33.7 mW
     - 27.0 mW
   * - Hold slack, worst (sign-off)
     - +0.025 ns
     - +0.058 ns
   * - Setup slack, worst (sign-off)
     - +0.308 ns
     - +0.160 ns

Compact heads (release 1.2 work)
--------------------------------

A head's sinks are now limited by span as well as by count. ``split_group`` halves a group
across its longer side while it holds more than 64 sinks or spans more than
``CLOCK_HEAD_SPAN`` of half perimeter, so each tap-bank gate is cloned once. On release
1.1's placement (b946fa8 with a span of 700 um, 4 threads, not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Span 700 um
   * - heads, gate clones
     - 102, 17
     - 129, 43
   * - tap buffers by quarter (NW, SW, NE, SE)
     - 7, 5, 4, 4
     - 7, 5, 7, 4
   * - tap-bank local nets, half perimeter
     - 24 nets, 581 to 757 um
     - 48 nets, 291 to 409 um
   * - widest local net routed
     - 1,130 um (``clk_local_14``)
     - 801 um
   * - ``clk`` skew at slow, estimate / route ECO extraction
     - 0.201 / 0.273 ns
     - 0.252 / 0.222 ns
   * - ``clk`` skew at fast, estimate / route ECO extraction
     - 0.095 / 0.110 ns
     - 0.129 / 0.110 ns
   * - insertion at slow, route ECO extraction
     - 2.030 ns
     - 1.961 ns

The extracted figures of that build are the clock report on the route ECO's own SPEF, not
sign-off's. The estimate comes within 0.05 ns of the extraction there (0.030 ns at slow,
0.019 ns at fast), but mostly because the ends of the tree changed places: the tap-bank
branches are still about 0.05 ns later than estimated (median, against 0.053 ns before),
and they are now the early end. Their error sits in the leaf stage (+0.016 ns, long leaf
nets of 227 um median half perimeter, two thirds on Metal2 and Metal3), the local stage
(+0.027 ns, 41 of 50 local buffers slowed to ``sg13g2_buf_4`` by the balance) and the head
(+0.012 ns). A span limit alone does not remove it.

With the soft-stream registers held at their pins the placement changes, and a span of
700 um gives the northwest quarter 9 tap buffers (``FLW-0978``, route-12a's first start).
The span is 750 um: on that placement the tree has 153 heads, 64 gate clones and 7, 7, 7 and
5 tap buffers, and its widest local net spans 599 um. The clock stage's estimate there is
0.311 ns of skew at slow and 0.132 ns at fast, insertion 1.985 ns. On route-13a (commit 2570e7b, clean clone, not a release) the clock report on sign-off's
parasitics reads ``clk`` skew 0.316 ns at slow and 0.159 ns at fast, insertion 1.966 ns at
slow, against the clock stage's estimate of 0.311 and 0.132 ns: 0.005 ns apart at slow and
0.027 ns at fast, inside the 0.05 ns target at both. Tree by depth on those parasitics
(``make clock-groups``; depth is buffer stages from the port, clock gates not counted):

.. list-table::
   :header-rows: 1

   * - Depth
     - Nets
     - Sinks fed
     - Wire Metal2 / 3 / 4 / 5 (um)
     - Arrival at the loads, slow (ns)
     - Arrival at the loads, fast (ns)
     - Drivers
   * - 0
     - 1
     - 0
     - 0 / 0 / 24 / 4
     - 0.028
     - 0.014
     - the port
   * - 1
     - 1
     - 0
     - 0 / 0 / 0 / 887
     - 0.186
     - 0.089
     - 1 ``buf_16`` (root)
   * - 2
     - 1
     - 0
     - 0 / 0 / 672 / 215
     - 0.371
     - 0.182
     - 1 ``buf_16`` (repeater)
   * - 3
     - 1
     - 0
     - 0 / 0 / 617 / 967
     - 0.620 to 0.634
     - 0.296 to 0.307
     - 1 ``buf_16`` (centre)
   * - 4
     - 4
     - 0
     - 0 / 0 / 1,715 / 1,862
     - 0.861 to 0.934
     - 0.403 to 0.455
     - 4 ``buf_16`` (quarters)
   * - 5
     - 88
     - 0
     - 40 / 100 / 4,819 / 8,578
     - 1.025 to 1.337
     - 0.474 to 0.621
     - 26 ``buf_16`` (taps), 62 ``slgcp_1``
   * - 6
     - 162
     - 0
     - 14 / 25 / 13,411 / 10,401
     - 1.221 to 1.691
     - 0.561 to 0.758
     - 1 ``buf_2``, 50 ``buf_4``, 4 ``buf_8``, 6 ``dlygate4sd1_1``, 70 ``dlygate4sd2_1``, 31 ``slgcp_1``
   * - 7
     - 285
     - 1,071
     - 13,048 / 24,385 / 25,926 / 16,037
     - 1.575 to 1.935
     - 0.707 to 0.851
     - 1 ``buf_1``, 4 ``buf_16``, 2 ``buf_2``, 79 ``buf_4``, 187 ``buf_8``, 6 ``dlygate4sd1_1``, 6 ``dlygate4sd2_1``
   * - 8
     - 604
     - 3,494
     - 29,817 / 29,451 / 2,110 / 144
     - 1.752 to 1.966
     - 0.778 to 0.896
     - 604 ``buf_8`` (leaf buffers)

The widest local net now spans 413 um (``clk_local_133``, 685 um routed); in release 1.1
``clk_local_14`` spanned 615 um and was routed over 1,130 um.

Release 1.2 (route-14, commit 8d46710) has the same clock stage: its placement and clock-stage
databases are byte-identical to route-13a's, so the estimate is again 0.311 ns of skew at slow
and 0.132 ns at fast. On signoff-8's parasitics the clock report reads 0.313 ns at slow and
0.155 ns at fast, insertion 1.958 ns at slow (earliest sink 1.645 ns), so the estimate is
0.002 ns from the extraction at slow and 0.023 ns at fast. Every target of the release is met:
skew within 0.5 ns at slow and 0.6 ns at fast, insertion within 2.5 ns, estimate within
0.05 ns. The tree by depth on those parasitics (``make clock-groups``) differs from route-13a's
in the wire of depths 5 and 7 only, where the route ECO and the ECO no longer route trunk nets
again:

.. list-table::
   :header-rows: 1

   * - Depth
     - Nets
     - Sinks fed
     - Wire Metal2 / 3 / 4 / 5 (um)
     - Arrival at the loads, slow (ns)
     - Arrival at the loads, fast (ns)
   * - 0 to 4
     - 8
     - 0
     - as route-13a
     - 0.028 to 0.937
     - 0.014 to 0.456
   * - 5
     - 88
     - 0
     - 9 / 20 / 4,849 / 8,652
     - 1.025 to 1.341
     - 0.474 to 0.622
   * - 6
     - 162
     - 0
     - 0 / 0 / 13,427 / 10,429
     - 1.221 to 1.696
     - 0.561 to 0.760
   * - 7
     - 285
     - 1,071
     - 13,017 / 24,381 / 25,953 / 16,041
     - 1.575 to 1.939
     - 0.707 to 0.852
   * - 8
     - 604
     - 3,494
     - 29,817 / 29,451 / 2,110 / 144
     - 1.752 to 1.958
     - 0.778 to 0.890

The Metal2 and Metal3 wire of depth 5 (9 and 20 um) is on ``clk_tap_7`` and ``clk_tap_14``,
the two trunk nets that the route repair routes again round their diodes (``runs/route.rst``).
The Metal2 and Metal3 wire of depths 7 and 8 is on nets that drive sinks only, which the
trunk rule does not cover.

The reset-crossing mend (route-15, commit 41184b7) changed the netlist, and the clock stage
met two new cases on its placement:

- The window data register lost its reset, and the west stripe of 651 ``clk`` flops then had
  no flop with a reset to end its scan chain (``FLW-1014``). A chain without one now takes the
  reset flop of a neighbouring stripe nearest to its own last flop. Chain 0 ends on
  ``u_memory_ports.capture_select[0]`` from chain 1, 547 um from its last flop (``FLW-1046``).
- The north-west quarter received nine tap buffers, one more than a quarter buffer drives
  (``FLW-0978`` stopped the stage). Such a quarter now gets as many quarter buffers as it
  needs, each at the centre of a west-to-east share of its taps and driven by the centre
  buffer, so every sink keeps the same depth. The north-west quarter has two.

``scan_en`` is still freed ahead of ``repair_design`` and for the hold repair, with its setup
cut in the flow. Sign-off now times it in the shift mode against its port budget (the shift SDC
no longer holds it), so that cut is covered there: +11.703 ns of setup at slow and +0.375 ns of
hold at fast on the 4,805 scan-enable pins (``make scan-enable-timing``, route-15).

.. list-table:: ``clk`` on route-15, the clock stage's estimate against the clock report on the
   sign-off run's parasitics
   :header-rows: 1

   * - Figure
     - Clock stage (estimate)
     - Extracted (signoff-9)
   * - Skew at slow (ns)
     - 0.260
     - 0.311
   * - Skew at fast (ns)
     - 0.110
     - 0.132
   * - Insertion at slow (ns)
     - 1.960
     - 1.972
   * - Sinks, clock gates
     - 4,565, 89
     - 4,565, 89

The skew and insertion targets are met. The estimate is 0.051 ns short of the extraction at
slow, 0.001 ns outside the 0.05 ns aimed at, and 0.022 ns at fast. We did not look into which
branch moved.

Not checked
-----------

- Release 1.1: the span of a head's sinks is not limited, and the tap-bank gates' groups are
  wide; this is the known cause of the estimate's miss at slow (above). Release 1.2 limits
  the span.
- The tree's branch lengths above the taps are not matched; the balance below the taps makes
  up the difference.
- Clock pin slew was not read separately; sign-off's electrical check passes at every corner.

Release 1.0's tree and before
-----------------------------

What follows is the record of the trees up to release 1.0 (signoff-6), as it stood then.

The clock-tree stage (``make cts``) stitches the scan chains after detailed placement, builds
the designed ``clk`` trunk and the tree below it, hangs the SRAM clock pins on the register
tree, balances the tree by the size of its own drivers, and repairs setup and hold at both
corners. The current run is in ``build/clock`` (clock stage and global route, 3 threads), on
placement parasitics with a clock wire RC taken from the sign-off extraction, with a short
detailed route and extraction in ``build/clock_drt``.

What decided the structure
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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
