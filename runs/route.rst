Routing
=======

Routing of the committed flow (``make route``) runs in three stages: global routing with
timing and antenna repair (``route_global.tcl``), ORFS's detailed routing, and a repair that
routes again every net left in a marker (``route_repair.tcl``). The runs below are those of
commits 39eaede and bbf1065 in ``build/louth_beq``.

Overflow at the SRAM strips
---------------------------

The first global routes overflowed badly. Most overflowing gcells had zero capacity and lay
inside an SRAM, not in its halo or pin row::

    violation type: Horizontal congestion
        srcs: net:_23542_
        comment: capacity:0 usage:1 overflow:1
        bbox = (1504.8000, 648.0000) - (1512.0000, 655.2000) on Layer -

We found two causes.

- The global router blocks every routing layer over a BLOCK master, whatever its
  obstructions. Metal5 resources were 485,918 with the SRAMs in place, unchanged with every
  SRAM obstruction deleted, and 697,410 with the SRAM masters typed CORE. So the router saw no
  Metal5 over 1.06 mm2 of SRAM.
- The placer filled the capture column's pin channels and gaps with core logic (31 to 45% of
  their area), so 523 nets had to cross an SRAM north to south, where no allowed layer runs
  that way.

``route_global.tcl`` types the SRAM masters CORE for the call that builds the grid, with
Metal4 blocked over each SRAM except a 14.4 um band along its pin edge. The floorplan carries
partial placement blockages over the channels (20% over the capture channels and gaps, 40%
over channel C, 25% beside the soft pair), which steer global placement and are deleted
ahead of detailed placement (``flow/lib/channels.tcl``).

.. list-table:: Global-route overflow (Metal2 / Metal3 / Metal4 / Metal5 / total)
   :header-rows: 1

   * - Run
     - Overflow
   * - placement of 1fa91a7, stock settings
     - 2,599 / 840 / 6,990 / 5,456 / 15,885
   * - SRAMs typed CORE for the grid
     - 2 / 20 / 1,567 / 1,467 / 3,056
   * - and the channel blockages (scratch placement)
     - 0 / 0 / 0 / 0 / 0
   * - committed flow, 39eaede
     - 0 / 0 / 0 / 0 / 0, after 29 extra iterations

Timing at global route
----------------------

The first global route of the committed flow read -2.236 ns of setup slack at the slow
corner, against +0.058 ns after the clock tree. Two things caused it. Nets that go round the
SRAM strips came out far longer than placement estimated (an ``o21ai_1`` driving 0.27 pF with
4 ns of slew). And the clock pins of ``capture_mem2`` and ``capture_mem3`` arrived 0.9 ns
after their read registers::

    u_memory_ports.u_capture_mem2.u_macro  pin (396 811)  driver clk_leaf_delay_433 sg13g2_buf_4 at (402 609)
    2.506 ns  clock network delay at A_CLK, 0.760 ns slew
    1.611 ns  clock network delay at rdata_q[6]

The clock stage's leaf balance had placed its delay buffer at the centre of the load cells,
which for an SRAM lies deep inside the macro, and the legalizer moved it to the far edge,
200 um from the pin. The buffer now goes to the mean of its load pins (``cts_repair.tcl``),
and global routing repairs slew, setup and hold on the global routes before antenna repair.

.. list-table:: Slack at global route (ns)
   :header-rows: 1

   * - Run
     - Slow setup WNS
     - Slow setup TNS
     - Hold WNS slow / fast
   * - 39eaede, no repair at global route
     - -1.559
     - -46.07
     - -0.609 / -0.399
   * - and repair at global route
     - -0.654
     - -4.54
     - +0.191 / +0.071
   * - bbf1065, leaf buffers at their load pins, before repair
     - -2.236
     -
     -
   * - bbf1065, after repair
     - +0.031
     - 0
     - +0.204 / +0.086

Antenna repair then found 106 violations (41 with the 30% margin), inserted 85 diodes in
three rounds and left none.

Detailed routing
----------------

Detailed routing fell from about 4,300 markers after the first pass to 1,564 after the second
and about 130 from the twelfth on, at four minutes a pass. Every one left was a Metal4 short
between a signal and an SRAM's VDD or VSS pin inside the pin band::

    violation type: Short
        srcs: net:net18244 net:VDD
        bbox = (619.5800, 229.1750) - (619.7800, 232.6800) on Layer Metal4

The guide of ``net18244`` drops to Metal4 inside ``capture_mem0``'s pin band and climbs to
Metal5 to cross the SRAM. The SRAM's Metal4 supply pins cover the first 38.8 um of the macro
from its pin edge, and a CORE master's pins are free track to the global router. Two changes
to the band were tried at global route only, on the same database:

.. list-table::
   :header-rows: 1

   * - Metal4 over the SRAMs at global route
     - Overflow
   * - blocked except the 14.4 um band (committed)
     - 0
   * - blocked up to the gcell that holds the pin edge (1.1 to 6.5 um left open)
     - 21 (Metal4 19, Metal5 2)
   * - band kept, obstructions added over the supply pins in it
     - 0, with the Metal4 resources unchanged (463,980), so the router did not count them

Detailed routing now stops after 16 passes (``DETAILED_ROUTE_END_ITERATION``). ORFS's antenna
loop after it inserted 51 and then 8 diodes, each followed by another 16 passes, and ended at
348 markers. The route repair (``make route-repair``) routes every signal net of those markers
again on a grid where the SRAMs block every layer, then runs detailed routing for 10 passes
and checks antennas.

.. list-table:: Detailed-routing markers (commit de1adc7)
   :header-rows: 1

   * - Step
     - Markers
     - Time
   * - detailed routing, pass 0 / 2 / 12 / 16
     - 4,296 / 1,564 / 130 / 127
     - 35 min
   * - after the two antenna rounds
     - 348
     - 75 min
   * - route repair, 58 nets routed again
     - 122, all Metal4 shorts at SRAM supply pins
     - 13 min
   * - antenna violations after the repair
     - 0
     -

The repair removes two thirds of the shorts, but the detailed router puts new ones in the band
while it reroutes the neighbours. The 122 left are the routing and DRC misses of the first
full sign-off run. What the next run needs is a global route that counts the SRAMs' Metal4
supply pins in the band as taken, so that no guide drops to Metal4 over them: the
obstructions tried above were not counted by the router, and a full Metal4 blockage left 21
overflow.

Not done: a route with zero markers, timing on the routed database before sign-off (the
sign-off run's extraction is the first).

Second pass: SRAM Metal4 and the pin rows
-----------------------------------------

The SRAM LEF explains the shorts. Its Metal4 obstructions cover 44% of the macro, and the
VDD and VSS pins (2.81 um stripes, each every 11.24 um) another 49%, so about 54 um of the
784 um width is free Metal4. Metal3 is obstructed over the whole macro and Metal2 everywhere
but the 0.52 um along the pin edge, where the Metal2 signal pins sit. The pin band that the
first pass left open on Metal4 was therefore almost all supply pin, and no route needs it: a
pin is reached on Metal2 from outside the macro.

The second pass blocks Metal4 over the whole of every SRAM for the grid build, and the
floorplan places each pin edge 1 um inside a gcell edge (gcells of 7.2 um from the origin),
so the gcell that holds a macro's pins lies almost wholly in its channel. Two other ways of
cutting the band's capacity failed:

- ``set_global_routing_region_adjustment`` over the band (0.6 on Metal4) made the router's
  Metal4 resources 63,178,669 instead of about 460,000. The cut is taken from the original
  capacity, and where the macro's obstructions had already lowered it the capacity wrapped
  round. Restricted to whole gcells of the band it wrapped again.
- Obstructions over the supply pins in the band were not counted (first pass).

With Metal4 blocked, global routing overflows where a net runs on Metal5 over an SRAM and
must climb inside it, which happens only where the channel beside it is full:

.. list-table:: Global-route overflow, Metal4 blocked over the SRAMs (build/next)
   :header-rows: 1

   * - Channels (capture pairs / soft pair)
     - Overflow (Metal3 / Metal4 / Metal5)
     - Where
   * - 70 / 70 um
     - 1 / 57 / 8
     - top rows of capture_mem0, bottom rows of capture_mem1, channel C
   * - 84 / 84 um
     - 2 / 85 / 6
     - mostly the soft pair's rows and the west mouth of channel C
   * - 98 / 120 um (committed)
     - 0 / 0 / 0, after 11 extra iterations
     -

Channel C carries every net of both soft SRAMs, and all of them enter it from its west end,
since the pair is flush with the east edge.

The run of commit 2ed94a8 in ``build/next`` then went from floorplan to GDS in 59 minutes on
8 threads, against about three hours before:

.. list-table:: Stages of the second pass
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree and repair
     - slow setup +0.113 ns, fast hold +0.098 ns; 10 buffers for the fanout limit
       (``clknet_0_hclk`` 32 loads, two clock-gate roots 16 and 32)
     - 3.6 min
   * - global route and repair
     - 0 overflow; slow setup +0.034 ns, hold +0.241 / +0.098 ns (slow / fast); 102 diodes
     - 6.8 min
   * - detailed route
     - 10,154 / 1,911 / 1,365 / 36 / 1 / 0 markers after passes 0 to 5
     - 18 min
   * - route repair
     - 0 markers to reroute; 32 antenna violations, 45 diodes, 0 markers and 0 violations
       after one round
     - 7 min
   * - route ECO on OpenRCX parasitics
     - before: slow setup -0.001 ns, fast hold -0.019 ns, 27 slew and 21 load misses;
       after: slow setup +0.530 ns, fast hold +0.050 ns, 7 slew and 18 load misses; 30 cells
       new or resized, 71 nets routed again, 0 markers, 1 antenna violation left
     - 15 min
   * - fill, final report, GDS
     -
     - 3.5 min

The route ECO's repair of slew and load works on parasitics read from a SPEF, and the
resizer then reports that it has no estimate of its own (EST-0027), so the new nets that it
makes are judged without wire. Most load misses stand after it. Its placement check finds
one flop of the sample line whose padding a diode breaks, and its last antenna check one
net. Both remain for the next pass.

The ECO stage was first tried on the database of de1adc7 in a scratch folder. There the
detailed router stopped at once with DRT-1010 (a non-orthogonal wire) on 26 nets that the ECO
had not touched, after ``extract_parasitics`` had run in the same session. OpenRCX orders the
wires that it extracts, so the extraction now runs in a session of its own
(``route_extract.tcl``), and the ECO reads its SPEF.

Third pass: repair margins
--------------------------

signoff-3 found 19 slew and 42 load misses at slow on routed nets that repair on the global
routes had passed (an ``sg13g2_inv_1`` with 429 fF over 2,048 um, its loads on both sides of
the soft pair). Commit e4adb13 gives ``repair_design`` 30% margins on slew and load at global
route and in the route ECO, and legalizes the diodes of every later antenna round with the
other cells locked and the padding in force. Run ``route-3`` in ``build/next2``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (2ed94a8)
     - route-3 (e4adb13)
   * - global route, slow setup / fast hold (ns)
     - +0.034 / +0.098
     - -0.040 / +0.100
   * - markers after detailed routing
     - 0
     - 6, rerouted to 0 by the route repair
   * - OpenRCX before the route ECO: slew / load misses
     - 27 / 21
     - 0 / 9
   * - after the route ECO: slew / load misses, slow setup, fast hold
     - 7 / 18, +0.530 ns, +0.050 ns
     - 13 / 0, +0.455 ns, +0.049 ns
   * - sign-off at slow: slew / load misses
     - 19 / 42
     - 13 / 2
   * - antenna violations, padding misses
     - 1, 3
     - 0, 0

The route ECO adds slew misses (0 to 13 on OpenRCX) while it clears the load misses. The
resizer works there without a wire estimate of its own for the nets it makes (EST-0027).

ECO on the routed database
--------------------------

signoff-4 left slew over the limit on 13 pins of seven SRAM input nets, each driven by an
``sg13g2_buf_1`` that repair had inserted (``wire*`` and ``load_slew*`` instances) and that
legalization had left on the far side of an SRAM from its loads, and load over the limit on
two pins. ``make eco`` (``eco.tcl``) runs on ``6_final.odb`` of the base variant with ORFS's
OpenRCX SPEF and writes the ``eco`` variant, whose final report and GDS are ORFS's:

- every driver of a net that OpenRCX reads over its slew or load limit at slow is upsized, a
  buffer to ``sg13g2_buf_8``; hold is repaired again with the route ECO's margin;
- the edited cells are legalized with every other cell locked and the padding in force, the
  fillers are removed first and placed again at the end;
- the nets are routed again incrementally, with up to three antenna rounds.

On the database of e4adb13 it upsized the seven buffers and added one hold buffer. The
detailed router read 194, 12, 7 and 0 markers, and no antenna violation was left, in 8
minutes. OpenRCX read the two load misses of signoff-4 as within their limits, so the ECO did
not see them. The log reports ``0 nets routed again`` for the eight cells that it moved. The
routing check of the sign-off run on the ECO database (signoff-5, ``runs/signoff.rst``) found
no open and no short.


Repair buffers beside the SRAMs
-------------------------------

The 13 slew misses of signoff-4 were on seven SRAM input nets whose last buffer had been
inserted by the route ECO (``route_eco.tcl``). Two things combined there:

- The resizer places a new buffer on its net's Steiner tree. For a net from the gap between
  ``capture_mem1`` and ``capture_mem2`` to the pin channel above ``capture_mem2`` that point
  lies over the SRAM, or just short of it, and the legalizer then took the nearest row, on the
  far side from the loads. Four of the seven nets were of this kind.
- The resizer judges the nets that it makes there without wire (EST-0027), so every new
  buffer was an ``sg13g2_buf_1``. The other three nets had their buffer on the loads' side and
  still missed, because a ``buf_1`` cannot drive 400 to 600 um of wire into an SRAM pin.

The worst of them, on the base database of route-3::

    wire18977     sg13g2_buf_1 at (322.1, 612.4), 10.9 um below capture_mem2
    driven by     load_slew17033, sg13g2_buf_8 at (323.0, 570.8)
    loads         capture_mem2 A_DIN[26], capture_mem3 A_DIN[26], place14939, all above capture_mem2
    slew at slow  2.256 ns (OpenRCX), 2.514 ns (sign-off), limit 0.595 ns

Repair on the global routes did the same with its ``buf_8`` wire buffers: 17 of the new
cells within 20 um of an SRAM had an output route over 1.5 times their net's spread, 14 of
them on the side away from their loads. None of them drove a miss of signoff-4.

The fix is in ``flow/lib/padding.tcl`` (``move_to_load_side``), called before every
legalization of new repair cells, at global route after ``repair_design`` and after
``repair_timing``, and in the route ECO:

- A new cell within ``ROUTE_MACRO_REACH`` (25 um) of a macro, whose nearest macro edge is
  opposite the edge nearest its loads' centre, is moved to the loads' edge. The legalizer
  finishes the job from there. A cell at a side edge stays, since its wire turns only one
  corner. The wire round the macro is then driven by the cell ahead of it.
- In the route ECO, every new ``sg13g2_buf_1`` whose net spreads over
  ``ROUTE_ECO_BUFFER_SPREAD`` (150 um) becomes an ``sg13g2_buf_4`` before timing repair. On
  route-3 a ``buf_1`` read 8.4 ns/pF of slew at slow, so it meets the SRAM inputs' 0.595 ns
  with a 30% margin over about 230 um of wire.

We also tried choosing the side by drive strength, so that the stronger of a cell and its
driver drives the wire round the macro (the drive number of the master's name). At global
route it moved 20 cells to their drivers' side and left 10 slew misses and -0.040 ns of
setup on the global routes, against none and +0.040 ns with the loads' side, so it was
dropped.

Global route on the clock-tree database of route-3 (``build/elec_grt``, 3 threads, and
again with the committed scripts in ``build/elec_grt_final``, with the same 22 moves and
figures), with the same counts taken on route-3's own ``5_1_grt.odb``:

.. list-table:: Global route, 4_cts.odb of route-3
   :header-rows: 1

   * - Figure
     - route-3
     - loads' side (committed)
     - drive strength (dropped)
   * - new cells moved, after repair_design / repair_timing
     -
     - 22 / 0
     - 20 / 0
   * - new driving cells, within 20 um of an SRAM
     - 291, 89
     - 281, 93
     - 291, 90
   * - of those, output route over 200 um and 1.5 times the net's spread
     - 17 (14 on another side than their loads)
     - 5 (none with its loads across an SRAM)
     - 31
   * - slow setup WNS, fast hold WNS (ns)
     - -0.040, +0.100
     - +0.040, +0.100
     - -0.040, +0.100
   * - slew / load misses on the global routes, no margin
     - not reported
     - 0 / 0
     - 10 / 0
   * - overflow, diodes, antenna violations
     - 0, 107, 0
     - 0, 101, 0
     - 0, 114, 0

The five long routes left with the loads' side are two ``buf_16`` cells at the west end of
``soft_mem0`` (one corner) and three cells on their loads' side whose loads spread along the
channel. For the 22 moved cells the output route is now 1.1 to 1.7 times the net's spread
(``wire18697``: 626 um for 513, against 1,699 um for 716 on route-3), and the detour has
moved to the input, whose driver is the cell ahead. Among those drivers are ``buf_1``,
``dlygate4sd3_1`` and an ``inv_1`` on routes of up to 1,900 um. They pass on the global
routes and were not judged after detailed routing.

The route ECO ran on a copy of route-3's ``5_2_route_repair.odb`` and its SPEF
(``build/elec_route_eco``, 3 threads). Its repair made the same 59 buffers as on route-3,
of which 52 became ``buf_4`` for their spread, and four were moved to their loads' side::

    [INFO FLW-0907] wire18977 moved from (321.855, 629.132) to (321.855, 814.6).
    [INFO FLW-0907] wire18943 moved from (333.817, 604.189) to (333.817, 814.6).
    [INFO FLW-0907] wire18942 moved from (342.046, 549.163) to (342.046, 333.62).
    [INFO FLW-0907] wire18938 moved from (532.108, 700.486) to (532.108, 814.6).

.. list-table:: Route ECO on route-3's route repair database
   :header-rows: 1

   * - Figure
     - route-3
     - this run
   * - OpenRCX after the ECO: slew / load misses
     - 13 / 0
     - 0 / 0
   * - slow setup WNS, fast hold WNS (ns)
     - +0.455, +0.049
     - +0.456, +0.049
   * - new cells with an output route over 200 um and 1.5 times the spread
     - 7, three of them ``buf_1`` round ``capture_mem2`` (up to 1,613 um)
     - 4, none round an SRAM (up to 698 um)
   * - markers, antenna rounds
     - 0, one (26 diodes for 8 nets)
     - 0, one (17 diodes for 6 nets)

The electrical check of sign-off on that ``5_2_route.odb`` (copied as ``6_final.odb``,
without fill) found no slew or fanout miss at any corner, against 13 slew misses on
route-3's base database. Three loads at slow remain, on nets from placement that cross the
capture column or the soft pair::

    place14856/X   600.000000  619.675781  -19.675776 (VIOLATED)
    place14389/X   300.000000  307.796936   -7.796931 (VIOLATED)
    _69460_/Y      300.000000  302.341339   -2.341335 (VIOLATED)

OpenRCX reads them at 90 to 93% of their limits on route-3, within the route ECO's 30%
margin, and they stand after it. We did not find out why the resizer leaves them. The ECO
with its new margin upsizes all three (below). The worst slew left is 0.456 ns for 0.595 at
``snapshot_mem1/A_WEN``.

ECO on the base database of route-3
-----------------------------------

``eco.tcl`` with the margins ran on a copy of route-3's base ``6_final.odb`` and its OpenRCX
SPEF (``build/elec``, 3 threads, 31 minutes). It took 19 pins over 85% of their limits,
upsized 11 buffers and the inverter ``_69460_`` (the seven buffers of eco-1, ``place14389``,
``place13689``, ``place14393`` and ``place14856``), added one hold buffer and reported
``12 drivers upsized, 26 nets routed again``. The detailed router read 273, 15, 8 and 0
markers, and no antenna violation was left. The electrical check of sign-off
(``signoff run --only electrical``) on that database:

.. list-table:: Electrical at slow, sign-off extraction
   :header-rows: 1

   * - Figure
     - signoff-5 (eco-1)
     - this ECO
   * - slew misses, worst
     - 0, ``snapshot_mem1/A_ADDR[0]`` at 0.550 ns for 0.595
     - 0, the same pin at 0.550 ns
   * - load misses, worst
     - 2, ``place14856/X`` at 620.2 fF for 600
     - 0, ``capture_mem2/A_DOUT[50]`` at 59.3 fF for 64
   * - fanout, worst
     - 3 of 8
     - 3 of 8

Every item at every corner and in both modes passed. The run failed only on the pending row
``louth_beq:electrical``, under which nothing fails any more. ``6_final.odb`` of that run is
a copy of the ECO's ``6_1_fill.odb``, since ORFS's final report and GDS were not run on it,
and no other sign-off check was run.

Not run: detailed routing, route repair and the route ECO on the new global route, so the
whole chain from the committed ``route_global.tcl`` was not judged after routing, and its
weak drivers on the longer input routes were not checked on extracted wires. The route ECO
and the ECO were judged by the electrical check alone. Their timing was read only by
OpenRCX, and ORFS's final report, the GDS and every other sign-off check were not run on
them. The ECO run took pins from a report with two decimals, since ``-digits 4`` was added
after it started. The search of the committed script, run again on the same database up to
its edits, took the same 19 pins and the same 12 drivers.

Clock trunk below Metal4
------------------------

The clock trunk (324 nets from the roots to the inputs of the last buffer stage) must run
on Metal4 and Metal5, and the rule check allows a low segment only where it lies wholly
within 1 um of a pin box of its own net. The newest full run failed it::

    FAIL  clock_trunk: 2997.3 um below Metal4 outside pin access on 202 of 324 trunk nets
    (4 of them into clock gates only): clk_gate_group_3 909.1 um, clknet_7_83__leaf_clk_tap
    191.3 um, clk_band_46 66.8 um, clk_band_14 46.0 um, clk_band_3 42.5 um and 197 more

There were two causes, one in each router.

Global route. A guide check on ``route.guide`` (``build/scripts/guide_check.py``, which
counts Metal1 to Metal3 gcells of a trunk net's guides outside the gcells of its own pins)
found 144 such gcells on three nets: ``clk_gate_group_3`` 136, ``clk_band_tap_25`` 6 and
``hclk`` 2. ``clk_gate_group_3`` drives the clock pins of five ``slgcp`` gates only. We take
it that the global router keeps a clock net to the clock range only when no register clock
pin is on it and counts a gate's clock pin as one, so that net was routed on the signal
range. The
detailed router then followed its Metal3 guides (y = 388.4 um from x = 1,428 to 2,066 um).
We tried routing every trunk net again at the end of ``route_global.tcl``, incrementally,
with the signal range narrowed to Metal4 to Metal5 for that call and a load pin of each net
reconnected to mark it (dont-touch lifted for that moment). The stage ran without error in
8.5 min, but the guide check on its ``route.guide`` read the same 144 gcells on the same
three nets, so the incremental router appears to keep the layer range it was started
with. The change
is not kept (``build/route_global_tried.tcl``). ``clk_gate_group_3`` still needs either a
global route of its own on Metal4 and Metal5 or obstructions on Metal2 and Metal3 along it.

Detailed route. The pin gcell of every guide is open on all layers, so the trunk leaves its
pins on Metal2 and Metal3 wherever the rings around the pins have a gap. The rings had a gap
at every wire already in place. ``trunk_reroute`` now removes the wires of every other net
that comes within 0.3 um of a ring instead, builds the rings without those gaps and routes
the trunk with those nets disconnected (guides held aside). It then connects them again and
removes the rings, and ``detail_route_finish.tcl`` routes them in a second pass. Marking the
nets special was tried first: the router stopped on their guides (DRT-0218), and with the
guides held aside it crashed writing pin access (``dbITerm::setAccessPoint``).

The trunk pass was judged on a copy of the newest ``5_2_route_drt.odb`` in ``build/finish``
at 5 threads, with its own guides:

.. list-table:: Trunk reroute on 5_2_route_drt.odb
   :header-rows: 1

   * - Figure
     - rings with gaps at wires (newest run)
     - rings without gaps, other nets out
   * - other nets whose wires were removed
     - 0
     - 4,951 (22,457 pins)
   * - ring obstructions on Metal2 and Metal3
     - 19,797
     - 13,230
   * - trunk pass markers, pass 0 / 1 / 2 / 5
     - 0 at the end
     - 499 / 33 / 22 / 0
   * - trunk pass time, pin access included
     - 6 min (10 threads)
     - 9.1 min
   * - ``clock_trunk`` below Metal4 outside pin access
     - 2,997.3 um on 202 nets
     - 1,301.1 um on 53 nets
   * - the same without ``clk_gate_group_3``
     - 2,088 um on 201 nets
     - 392.7 um on 52 nets

Of the 392.7 um left (``build/scripts/low_diagnosis.py``), 90 um start at the net's own pin
and leave through the window of another trunk net's pin, which the rings must keep open.
The other 299 um are Metal3 segments 1 um or more from every pin of the net that cross no
window, so the trunk drops to Metal3 outside the rings but inside the pin gcell. Fences over
the whole pin gcell outside the window would be the next step.

The second pass, for the 4,951 nets taken off the rings, does not work yet. It left 10,991
markers after its first pass (Metal2 and Metal3 shorts and spacing around the trunk pins),
at 9.6 min a pass plus 3 min of pin access, and was stopped in its second pass. The open
route of all nets read 4,296 after its first pass. So the whole finish hook took well over
the 20 minutes allowed, and no database with every net routed came out of it.

Not done: a detailed route from a new global route, the route repair and the route ECO on
the changed hook, and a marker count on a fully routed database. ``clock_trunk`` still
fails, and the figure above was read after the trunk pass with the 4,951 nets unrouted.

Trunk guides (release 1.1)
--------------------------

OpenROAD's global router gives a clock net the clock layer range only when no pin on it is a
register clock pin, and the Liberty marks a clock gate's clock pin as one, so every net into a
clock gate was routed on the signal layers (release 1.0's ``clk_gate_group_3``, 909.1 um
below Metal4). ``flow/lib/trunk_guides.tcl`` now rewrites the guides of every trunk net after
each global route, in the first one and in the incremental ones of the route repair, the route
ECO and the ECO (``FLW-1023``, ``FLW-1024``): each guide below Metal4 is lifted two layers with
its box, and each pin gcell keeps its own guides under a stack up to Metal5.
``scripts/guide_check.py`` reads ``route.guide`` after the global route; its check is seen to
fail on a guide planted on Metal3 (``tests/faults/trunk_guide_on_metal3.tcl``, 381.6 um on
``clk_tap_17``). In the release 1.1 run (signoff-7) it reads::

    PASS  trunk_guides_present: every one of 248 trunk nets has guides
    PASS  trunk_guides_low: 0 um of guide below Metal4 outside pin gcells on 248 trunk nets
    PASS  trunk_guides_connected: the guides of every trunk net form one piece

The rule report on the routed database still finds 2,568.3 um below Metal4 outside pin
access on 200 of 248 trunk nets, the same figure right after the detailed route with its
fenced trunk reroute, after the route repair, after the route ECO and on the ECO database (the
figure before the fenced reroute was not read). The detailed router leaves the guides' layer
inside their area: on ``clk_local_14`` (321.1 um) it runs 116 um of Metal3 at y = 723 um from
x = 1,141 to 1,257 um and on to 1,297 um, where the guide of that gcell row is on Metal5 only.
The largest shares are on the tap-bank gates' local nets, whose eight leaf buffers lie
600 to 700 um apart (half perimeter). A test of the guides on release 1.0's placement with the
trunk reroute had read 244.8 um on 42 of 324 nets; on the new tree the full flow does not
repeat that, and why was not found in this release.

Trunk pass (release 1.2)
------------------------

We read the cause on scratch copies of a rebuild of release 1.1 (commit b946fa8, which
reproduced signoff-7's 2,568.3 um) and with OpenROAD's detailed router alone, at 4 threads.

- The detailed router has one layer range for every net. Given ``-bottom_routing_layer``, it
  stops with ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers
  command instead.``, and it takes the range that ``set_routing_layers -signal`` leaves in
  the block (Metal2 to Metal5). The clock range of ``set_routing_layers -clock`` is read by
  the global router only.
- A guide is a cost to it, not a bound. Routed alone on the global route database with
  every other net's guides held aside, ``clk_local_14`` follows its guides on Metal2 to
  Metal5 (4 um of Metal3, 1,126 um in all). In the flow, among the other nets, it ran
  321.1 um below Metal4. The trunk reroute of release 1.1 run again by itself on that
  database (``-output_guide_coverage``) reads 43.85% coverage of ``clk_local_14``'s Metal3
  guides and leaves 376.9 um below Metal4 on 57 trunk nets. Inside the detailed-route step,
  after the open route, the same pass had left 2,568.3 um on 200 nets. Why the pass does
  worse in the step's session was not found.

The trunk now gets a detailed-route pass of its own (``flow/louth_beq/route_trunk.tcl``,
``flow/lib/trunk_route.tcl``), right after the global route and before any other net has
wire. The signal range is set to Metal4 and Metal5 for the pass, and the router reaches
the Metal1 pins by via stacks (``-via_access_layer Metal2``). The router routes only nets
that have guides, so the guides of every other net are held aside and put back after. Every
later pass (the main detailed route, the route repair, the route ECO and the ECO) holds the
routed trunk nets' guides aside in the same way, which keeps the router off them, and a trunk
net that a stage leaves without wire is routed by the trunk pass before the other nets. The
fenced reroute (``trunk_reroute``) and ``detail_route_finish.tcl`` are gone. The guide
rewrite stays, since the trunk pass needs every trunk guide on Metal4 or Metal5.

.. list-table:: Scratch runs on the release 1.1 rebuild's global route (4 to 6 threads)
   :header-rows: 1

   * - Run
     - Markers by pass
     - Trunk wire below Metal4
   * - trunk pass, ``clk_local_14`` only
     - 1, 0
     - 0 um (288 um Metal4, 838 um Metal5, 9 stacks Metal1 to Metal4)
   * - trunk pass, 248 trunk nets
     - 323, 3, 2, 0
     - 0 um on 248 nets
   * - main pass after it (3 passes and the guide-tile pass), trunk not held
     - 10,509, 1,311, 929, 63
     - 29.2 um on ``clk_local_55``
   * - same, trunk nets marked do-not-touch
     - identical
     - identical (the router ignores the mark)
   * - same, trunk nets made special with their wire as special wiring
     - 9,788, 1,774, 1,431, 31
     - stops at the end with ``DRT-0300 Preferred access point is not found``
   * - same, trunk guides held aside
     - 11,018, 1,328, 891, 64
     - 0 um on 248 nets, no open net

Routing one trunk net again by the trunk pass into the fully routed release 1.1 database
left 12 Metal3 and Metal4 shorts with its neighbours (``clk_local_14`` with
``clk_leaf_27_2`` and others), because the neighbours had no guides in that pass and stayed
put. In the flow a trunk net is routed again only where the neighbours in its markers have
lost their wires too (the route repair) or where its own cells changed.

The first flow run with the trunk pass (route-12a, commit 99cac82, ``make -k signoff
NUM_CORES=8`` in a clean clone, restarted at the clock stage after ``CLOCK_HEAD_SPAN`` was
raised) read, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Markers by pass
     - Trunk figures
   * - trunk pass (230 s)
     - 352, 9, 3, 0
     - 355 trunk nets, 34,461 um Metal4 and 37,795 um Metal5, 0 um on Metal2 and Metal3
   * - detailed route (877 s)
     - 11,864, 1,511, 1,035, 54, 4, 4, 4, 0
     - rule report on ``5_2_route_drt.odb``: ``PASS  clock_trunk: 0 um below Metal4 outside
       pin access on 355 trunk nets``
   * - route repair, antenna round 1
     - 28 nets with antenna violations, 2 of them trunk nets; trunk pass on those 2: 1, 0;
       the other nets: 1,937, 135, 126, 60, 30, 28, 28, 28
     - 

The main detailed route ends with no marker, where release 1.1's stopped near 130 after 16
passes and left them to the route repair. The guide check passes as before (0 um of guide
below Metal4 outside pin gcells on 355 trunk nets).

The route repair's first antenna round does not converge. Its passes from the fourth on
take 15 to over 25 minutes each on one thread, and 28 markers stay from the sixth pass on.
We repeated the round on a copy of route-12a's detailed-route database with a marker report
after every pass. After the second pass every one of its 126 markers has one of the 28 nets
that the antenna repair changed on it: shorts with other signal nets, 21 with clock nets
(``clk_local_60`` alone in 8) and 15 with SRAM obstructions on Metal3 and Metal4
(``net18523`` with ``capture_mem2`` and ``capture_mem3``). Release 1.1's antenna round went
from 739 markers to 0 in four passes of about a minute. There, the marker reroute ahead of
it had run the global router's incremental mode in the same session; on route-12a no net
was in a marker, so the antenna repair ran with no global route loaded. Two more repeats of
the round on the same copy settle where the markers come from:

.. list-table:: Antenna round repeated on route-12a's detailed-route database (6 threads)
   :header-rows: 1

   * - Repeat
     - Markers by pass
   * - as in the flow: diodes, trunk pass on the 2 trunk nets, main pass with the trunk frozen
     - 1,937, 135, 126
   * - the same inside an incremental global route with the trunk guide rewrite
     - 1,937 (stopped)
   * - no trunk pass and no freeze, every net's guides held aside and put back first
     - 511, 12, 0 (5.5 minutes)

The missing global route is not the cause, nor is putting the guides back. The round
converges when the two trunk nets are routed with the other changed nets in one pass, and
stalls when the trunk pass routes them first into the routed design and the trunk is then
frozen. The third repeat routes those two trunk nets on the signal layers, so it is no fix.
A fourth repeat (commit 2570e7b, 8 threads, the round exactly as ``route_repair.tcl`` runs it)
routes the changed signal nets first with the two trunk nets left open, then the trunk pass,
then a main pass with the whole trunk frozen:

.. list-table:: Antenna round with the signal pass first (route-12a's detailed-route database, 8 threads)
   :header-rows: 1

   * - Pass
     - Markers by pass
   * - signal pass: 26 open signal nets, every trunk net's guides held aside (353 routed, 2 open)
     - 271, 20, 9, 0
   * - trunk pass on the 2 open trunk nets
     - 5, 0
   * - main pass, trunk frozen
     - 0
   * - ``check_antennas`` before and after
     - 28 nets before (32 diodes inserted), 0 after

The round took 10 min 41 s, most of it the pin access that each of the three passes
computes again. ``route_with_trunk`` now takes this order on any database that already has
trunk wire, and keeps the trunk pass first on a database without any (the main detailed
route).

Route-13a: the trunk pass on routed databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-13a is ``make -k signoff NUM_CORES=8`` in a clean clone of commit 2570e7b with an empty
build folder (126 minutes in all). Its trunk pass and detailed route repeat route-12a's
exactly (352, 9, 3, 0 markers; 0 markers after the detailed route). Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Passes (markers by pass)
     - Trunk nets routed again
   * - route repair (733 s): no marker to route again; one antenna round, 28 nets, 32 diodes
     - signal pass 271, 20, 9, 0; trunk pass 5, 0; main pass 0; then 0 antenna violations
     - 2 (``clk_tap_7``, ``clk_tap_14``, each given a diode)
   * - route ECO (1,760 s): 109 cells new, moved or resized, 222 nets routed again
     - main pass 1,778, 206, 175, 0; antenna round 1 (20 nets, 36 diodes): signal pass 467, 31,
       11, 0, trunk pass 17, 0, main pass 0; round 2: signal pass 33, 1, 1, 0, trunk pass 7, 0,
       main pass 0
     - 16 in round 1, 2 in round 2
   * - ECO (311 s): 10 drivers upsized, 3 SRAM outputs buffered, 28 nets
     - 159, 7, 4, 0
     - none

The rule report (``scripts/rule_check.py --routed``, run on each database of the run):

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk wire below Metal4 outside pin access
   * - ``5_2_route_drt.odb`` (detailed route)
     - 0 um on 355 trunk nets: PASS
   * - ``5_2_route_repair.odb`` (route repair)
     - 27.5 um on 2 nets: ``clk_tap_7`` 15.8 um, ``clk_tap_14`` 11.7 um
   * - ``5_2_route.odb`` (route ECO) and ``6_final.odb`` (ECO)
     - 201.3 um on 18 nets: ``clk_split_5`` 25.9 um, ``clk_tap_6`` 19.2 um, ``clk_tap_7``
       15.8 um, ``clk_gated_8`` 15.0 um and 14 more

Only the trunk nets that a stage routes again carry the low wire; a wire comparison of every
trunk net between the databases finds the others unchanged, so the freeze holds. The low
wire is short: Metal2 and Metal3 pieces of 0.6 to 12.4 um that leave a pin sideways before
the stack to Metal4, where the trunk pass, run into a routed design, finds the tracks above
the pin taken. At ``clk_head_buffer_4``'s input (1,166.1, 757.8 um) the Metal4 tracks from
x = 1,165.3 to 1,167.9 um carry ``clk_local_75``, ``clk_head_4`` and ``clk_local_97``
(frozen trunk) and two signal nets, and ``clk_tap_7`` runs 7.4 um on Metal3 to a free track.
On the antenna diode's pin the pass lays 4.4 um of Metal2. In the empty design of the first
trunk pass the same pins were reached by straight stacks. The router keeps to its layer
range for the trunk nets' runs but still lays planar Metal2 and Metal3 inside the guides of
the pin gcells.

Two changes to the pass were tried on the antenna round of route-12a's detailed-route
database (the same round as route-13a's route repair) and are not kept:

.. list-table::
   :header-rows: 1

   * - Try
     - Passes (markers by pass)
     - Low wire on ``clk_tap_7`` / ``clk_tap_14``
   * - the wire of every signal net within 1.5 um of an open trunk net's pins, up to Metal4,
       taken up before the trunk pass (200 nets; 8 threads)
     - trunk pass 0; main pass 661, 25, 12, 0; 5 new antenna violations after
     - 11.8 / 11.2 um
   * - every other trunk net given its guides in the trunk pass, so that the pass may move
       them on Metal4 and Metal5 (6 threads)
     - trunk pass 5, 0; main pass 0
     - 15.8 / 11.7 um, the same wire as the flow's

Clearing the signal wire does not free the tracks that the frozen trunk holds, and with its
guides back the rest of the trunk is never in a marker, so the router keeps its jogs.

The route ECO's first antenna round took up 16 trunk nets whose pins did not change: it
inserted 36 diodes on 20 nets and none on those 16 (their pins in the route ECO's database
are the route repair's), and they had been frozen through the route ECO's main pass. A
fresh session's ``check_antennas`` finds no violation on the route repair's database nor on
the route ECO's. A probe repeated the route ECO on route-13a's route-repair database up to
its first antenna check (``check_antennas -verbose``, 4 threads): the 20 violating nets are
none of them trunk nets. Eleven of the 23 violating pins are the ``GATE`` and ``SCE`` pins
of clock-gate clones (``clk_gate_clone_17``, ``_27``, ``_30``, ``_32``, ``_36``, ``_41``,
``_43``, ``_49`` and ``_8``), on nets that the route ECO's repair had just made. The trunk
nets taken up are the ``clk_tap``, ``clk_split`` and ``clk_gated`` nets at the same gates'
clock pins, beside which the diodes went. The same repeat with ``repair_antennas -diode_only`` (6 threads,
stopped after the round's signal pass) inserted the same 36 diodes and took up the same 60
signal and 16 trunk nets, so jumpers are not the cause. How ``repair_antennas`` chooses the
nets whose wire it takes up was not read.

A larger ratio margin for the antenna repair at global routing (50 in place of 30 in
``route_global.tcl``, a clean clone of d7b72a0 at 6 threads, stopped after the trunk pass)
found and repaired the same violations: 143, 83, then 156 diodes, 6 and 2 more, as with 30.
The margin gives the detailed route no more room, so it does not keep later antenna rounds
off the trunk.
Not tried: diodes on the clock gates' enable
pins and on the trunk's loads ahead of the trunk pass, so that later antenna rounds leave the
trunk alone; routing a trunk net again only when its own cells change; and trimming an open
trunk net's pin-gcell guides on Metal2 and Metal3 for the pass.

Antenna rounds in the session of a detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk nets that route-13a's route ECO routed again were taken up by ``repair_antennas``
only because it ran in the session of a detailed route. We repeated the route ECO's first
antenna round on its database from just before that round (route-13a, saved by the probe of
the last section) in five ways, at 2 to 6 threads:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets without wire after ``repair_antennas`` and the diodes' legalization
     - Rule report after the round
   * - fresh session, no global route loaded
     - no trunk net (signal nets not counted)
     - 27.5 um on ``clk_tap_7`` and ``clk_tap_14``, the route repair's; 0 markers, no open
       net, 2 antenna violations left for the next round
   * - the same with two sites of padding on every clock cell
     - no trunk net (signal nets not counted)
     - not routed
   * - fresh session with the route ECO's global route loaded (``global_route
       -start_incremental`` and ``-end_incremental``)
     - the 20 nets in violation, no trunk net
     - not routed
   * - the same with ``grt::clear_route_guides`` before the repair, counted before the
       legalization
     - the 20 nets in violation, no trunk net
     - not routed
   * - one ``route_with_trunk`` call in the session first, as in the route ECO
     - 76 nets, 16 of them trunk (``clk_gated_8``, ``_10``, ``_17``, ``_27``, ``_30``,
       ``_36``, ``_41``, ``_43``, ``_49``, ``clk_local_15``, ``_61``, ``_64``,
       ``clk_split_5``, ``clk_tap_11``, ``_12``, ``_13``)
     - not routed
   * - the same, with the routed trunk nets that are not in the antenna report detached from
       their wire (``dbWire detach``) for ``repair_antennas`` and the legalization, and
       attached again after (commit 8d46710)
     - the 20 nets in violation, no trunk net; 355 trunk nets routed after every round
     - 27.5 um on ``clk_tap_7`` and ``clk_tap_14``; antenna rounds of 20, 1, then 0
       violations; 0 markers after each round; no open net

The route repair, the route ECO and the ECO now run their antenna rounds so
(``trunk_repair_antennas`` in ``flow/lib/trunk_route.tcl``). A trunk net that is itself in
violation is still repaired and routed again by the trunk pass.

The 27.5 um left on ``clk_tap_7`` and ``clk_tap_14`` is of that kind. Both nets violate the
antenna rule on the trunk stage's own database (``check_antennas`` on route-13a's
``5_1_trunk.odb``: 2 nets, these two), so the route repair gives them diodes and the trunk
pass reaches the diodes inside a routed design. Repairing them in the trunk stage did not
work. A second trunk pass after ``repair_antennas``, for the two nets beside the routed trunk
or for the whole trunk with every trunk wire removed, in the same session or in a fresh one,
stops with ``DRT-1231`` (no access point) on the same 51 signal pins (``_75515_/A1``,
``u_drain.fifo_data[0][6]``'s ``SCD`` and others), none of them on a trunk net. The first
trunk pass of the stage meets no such error. Why the router finds no access to those pins
after the diodes are placed was not found.

Route-15 (the reset-crossing mend)
----------------------------------

Route-15 routed the mended netlist with the same stages (commit 41184b7's flow, 342 trunk
nets). The trunk stage's database reads 0 um in the rule report. The rule report was not run
on the detailed route's or the route repair's database this time. The route repair's first
antenna round found 25 nets in violation and held 341 routed trunk nets
aside (``FLW-1045``), so one trunk net broke the antenna rule on its own after the trunk pass,
as two did in route-14. The ECO database reads::

    FAIL  clock_trunk: 14.5 um below Metal4 outside pin access on 1 of 342 trunk nets (19 of them into clock gates only): clk_tap_15 14.5 um

The cause is the one described above, and the repair in the trunk stage was not tried again.
The guide check on ``route.guide`` passes, and the planted faults of both checks were caught.
