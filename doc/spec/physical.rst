Physical design
---------------

The block is one flat level on a core of about 2.96 mm\ :sup:`2`. The eight SRAMs are
horizontal strips. The capture and soft-decision memories are placed as back-to-back pairs, so
that each pair shares one pin channel. The capture pairs stand in a column on the west edge next to the sample pins, the soft-decision
pair sits on the east edge next to the soft-decision pins, and the snapshot memories run along
the north edge under the AHB pins. The equalizer core fills the middle, with its sample line
to the west and the slicer, error and carrier units to the east. The core clock enters at the
south-west corner, where the chip's clock spine ends.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as (synthesized standard-cell area + macro area) / core area, and starts
at 52%. The macros take 1.060 mm\ :sup:`2`:

- six 512x64 macros of 784.48 x 191.34 um, 0.901 mm\ :sup:`2`
- two 512x32 macros of 416.64 x 191.34 um, 0.159 mm\ :sup:`2`

With the planned 0.48 mm\ :sup:`2` of synthesized cells the core is 1.54 / 0.52 =
2.96 mm\ :sup:`2`. At 1.6:1 that is 2,177 x 1,361 um. The die adds 20 sites (9.6 um) on the
east and west sides and 24 Metal5 tracks (10.08 um) on the north and south sides, so the core
origin lies on both the site grid and the Metal5 track grid. The die is then about
2,196 x 1,381 um.

The die is recomputed from every synthesis. Rows and sites are rounded up, which lowers the
utilization by less than half a point, so the floorplan check allows 52 +- 1%. The die and
core margins move the aspect ratio by less than 0.01, and the check allows 1.6 +- 0.02.

The core height must hold the capture column. From south to north it needs the 30 um port
strip, four macros (765.36 um), two pin channels (the flow uses 98 um each), the snapshot
row (191.34 um) and two gaps of at least 60 um, one between the pairs for the sample pins and
one under the snapshot pins. That is 1,303 um, so the core may not shrink below about
2.72 mm\ :sup:`2`, which 52% utilization reaches only with less than 0.35 mm\ :sup:`2` of
cells.

Macros and pin channels
~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its signal pins on Metal2 along the lower edge. It is placed R0 (pins down)
or MX (pins up), never turned, so the pins of a pair face each other across one channel.
Macros stand at least 8 um apart, two halos, since the snapshot pair placed flush was marked
for M1.b and NW.b1 along its shared edge.

An SRAM leaves almost no Metal4 free (supply pins and obstructions cover all but about 54 um
of its 784 um width) and no Metal3, so global routing blocks Metal4 over every SRAM. Each pin
edge is then placed 1 um inside an edge of the 7.2 um gcell grid, so that the gcell holding
the pins lies in the channel. A net that runs on Metal5 over an SRAM cannot climb inside it,
so the channels must carry their own traffic: the capture channels are 98 um wide and
channel C, whose nets all enter from its west end, 120 um.

.. list-table::
   :header-rows: 1

   * - Memories
     - Place
     - Orientation
     - Pins face
   * - ``capture_mem0``, ``capture_mem1``
     - west column, lower pair (channel A)
     - MX, R0
     - channel A
   * - ``capture_mem2``, ``capture_mem3``
     - west column, upper pair (channel B)
     - MX, R0
     - channel B
   * - ``soft_mem0``, ``soft_mem1``
     - east edge, mid-height (channel C)
     - MX, R0
     - channel C
   * - ``snapshot_mem0``, ``snapshot_mem1``
     - north edge over the capture column
     - R0, R0
     - the gap above ``capture_mem3``

A channel is at least 60 um wide. A pair of 512x64 macros puts the following in its channel:

- 128 read registers, one beside each data pin. A scan flop is 16.8 um wide, 17.76 um with
  its padding, so the 64 of one macro take 1,137 um of row, two rows under a 784 um macro.
- about 274 hold delay cells (``sg13g2_dlygate4sd3_1``, 4.3 um wide), one on each
  ``A_DIN``, ``A_BM`` and ``A_ADDR`` net, which take one more row per macro.

These six rows take 22.7 um. The remaining 37 um, about ten rows, hold the second select stage
and leave room for the pin routing. Along the channel, 60 um gives 142 horizontal Metal3 tracks
and 107 free Metal5 tracks. The first register row lies within 7.6 um of the pin edge and at
most half a flop (8.4 um) along it, so every read register stays inside the 20 um reach of
the read-path budget below.

Port strip and pins
~~~~~~~~~~~~~~~~~~~

A 30 um strip along the south and west core edges is kept for the port registers and the
clock trunk repeaters. The flow holds it with a partial placement blockage (25% density), not
a fence, because repeaters added later join no fence group. No macro may enter the south
strip. The capture column stands flush with the west edge, so the west strip exists only in
the gaps between the pairs, where the sample pins enter.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``samp_*``
     - west, between the capture pairs
   * - ``soft_*``
     - east, at channel C
   * - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``
     - north, between the snapshot row and the soft-decision pair
   * - ``clk``, ``rst_n``
     - south, within 60 um of the south-west corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south

Clocking
~~~~~~~~

The root buffer at the south-west corner drives a trunk east along the south strip on Metal5
and north into the core on Metal4, to a tap at the core centre. The trunk runs about
1,090 um east and 680 um north. Branches from the trunk feed the two SRAM columns and the
north edge. Every net from the root to the inputs of the last buffer stage is on Metal4 and
Metal5 only, apart from pin access. ``hclk`` has its own small tree in the AHB region.

The skew limit of 0.6 ns is measured over every ``clk`` sink, SRAM clock pins included, and
is split as follows:

- 0.45 ns for the tree
- up to 0.1 ns of SRAM clock lead, only where a read path needs it
- 0.05 ns of margin

SRAM clock pins are balanced with the registers. A larger lead would leave too little of the
budget for the tree across 4,500 flops, and it shrinks at the fast corner, where the SRAM
inputs need hold delay cells anyway. Insertion delay is at most 2.7 ns to the latest sink at
the slow corner.

Timing budgets
~~~~~~~~~~~~~~

The SRAM read path sets the place of the read registers. At the slow corner the Liberty gives
6.42 to 6.66 ns from ``A_CLK`` to ``A_DOUT``, and a scan flop needs 0.33 ns of setup. With
the 5% late derate the wire from the pin to its register gets

   8.474 - 0.25 - 1.05 x 6.66 - 0.33 = 0.90 ns,

which keeps the register within about 20 um of its pin. Nothing goes from an SRAM strip to
the core in one cycle.

The constraints are ``flow/constraints/louth_beq.func.sdc`` and
``flow/constraints/louth_beq.shift.sdc``. Both clocks have 0.25 ns setup and 0.05 ns hold
uncertainty, and every cell and net has a 5% early and late derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (func)
     - Budget (shift)
     - Load
   * - ``samp_*``
     - ``clk``
     - 3.4 ns
     - 16 ns
     - 10 fF (20 fF in shift)
   * - ``soft_*``
     - ``clk``
     - 4.2 ns
     - 16 ns
     - 40 fF
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 6.0 ns
     - 16 ns
     - 20 fF
   * - ``hresetn``
     - ``hclk``
     - 6.667 ns (50%)
     - 16 ns
     -
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 7: ``hclk``)
     - 50% of the period
     - 16 ns (40%)
     - 20 fF

Budgets count from the mean clock arrival at our registers, because the chip balances its
neighbours against our insertion delay. Every input is driven by ``sg13g2_buf_4``, the clock
inputs included. Minimum delays are 0 ns.

Crossings and resets are bounded, never cut:

- Every path between ``clk`` and ``hclk`` has a maximum delay of 8.0 ns, without clock
  latency, and no hold check. A crossing ends in a synchronizer or in a register loaded under
  a synchronized qualifier. The qualifier needs at least one full period of the receiving
  clock to pass its second stage, so data that arrives within 8.0 ns, less than the shorter
  period of 8.474 ns, is settled before it is used.
- ``hresetn`` is an ``hclk`` input with recovery and removal checks, since the fabric
  releases it on an ``hclk`` edge. Its copy into the core domain passes a reset
  synchronizer and is bounded like a crossing, counted after its input budget.
- ``rst_n`` has no clock. It asserts the core registers asynchronously and is released
  through a synchronizer, so its spread is bounded to one ``clk`` period and it has no hold
  check. In shift the synchronizers are bypassed and ``rst_n`` reaches every core register,
  within one 40 ns period.

Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~

Metal5 is horizontal with a pitch of 0.42 um and an offset of 0 in the tech LEF. The flow
uses exactly these tracks, counted from the die origin, in place of the platform's 0.48 um.
Every fourth track (index 0 mod 4) belongs to the chip, so a reserved track falls every
1.68 um. The chip's wire is 0.2 um wide, and the LEF's spacing table gives 0.21 um to it, or
0.24 um for a shape at least 0.39 um wide with a parallel run of 1 um or more. No block shape
may come nearer to a reserved centreline than

- 0.1 + 0.21 = 0.31 um for ordinary shapes
- 0.1 + 0.24 = 0.34 um for wide shapes

The free band between two reserved tracks is therefore 1.06 um for narrow shapes and 1.00 um
for wide ones.

.. list-table::
   :header-rows: 1

   * - Shape, centred midway
     - Keep-out
     - Band
     - Margin each side
   * - signal wire 0.2 um on the tracks next to a reserved one
     - 0.31 um
     - 1.06 um
     - 0.01 um
   * - strap 0.9 um
     - 0.34 um
     - 1.00 um
     - 0.05 um
   * - strap 1.0 um
     - 0.34 um
     - 1.00 um
     - 0
   * - single-cut TopVia1 landing 0.62 um (run under 1 um)
     - 0.31 um
     - 1.06 um
     - 0.22 um

Three of every four Metal5 tracks stay usable for signals. Each reserved track is blocked as
the chip's own 0.2 um wire, and the router adds the LEF spacing, which gives exactly the
keep-out. The Metal5 straps are 0.9 um wide, centred midway between reserved tracks.

Every rail joins TopMetal1 through its own via stack. Rows are 3.78 um high and the core
origin lies on the 1.68 um period, so the rails fall at 0, 0.42, 0.84 and 1.26 um modulo
1.68 um. A Metal5 landing centred on a rail would therefore sit on a reserved track for one
rail in four and cross the keep-out for two more. Instead the stack climbs to Metal4 on the
rail, runs a Metal4 jog of at most 0.84 um to the nearest band centre, and lands there on a
single-cut TopVia1. The tracks, the blockages, the grid and the rule report all take their
numbers from one query of the tech LEF (``flow/lib/reserved_tracks.tcl``).

Power grid
~~~~~~~~~~

- Metal1 rails, 0.44 um, on every row
- TopMetal1 vertical straps of 2.2 um every 75.6 um, which are the block's supply pins
- Metal5 horizontal straps of 0.9 um over every macro, VDD and VSS alternating every 8.4 um,
  crossing the macros' Metal4 supply pins
- the rail stacks above, on every TopMetal1 strap

The straps are Metal5 and TopMetal1 only. TopMetal2 belongs to the chip. Static IR drop is
held to 3% of the supply on each rail, which is 36 mV on VDD and 36 mV on VSS at the typical
1.20 V. This is the block's own share, since the chip's drop adds to it.

Density is judged where the chip is filled. The rule report gives the block's density on each
layer from Metal1 to TopMetal1, and the integration notes say what the block leaves to the
chip's fill.

Layout checks
~~~~~~~~~~~~~

Two scripts of our own hold the layout to this plan. Both run in OpenROAD, print one line per
item and exit non-zero on any failure.

``scripts/check_floorplan.py`` runs on the placed database in CI:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``utilization``
     - synthesized cells and macros over the core, 52 +- 1%
   * - ``aspect``
     - die and core 1.6:1 +- 0.02
   * - ``macro_orientation``, ``macro_placement``
     - eight macros, R0 or MX, fixed, inside the core, on the 0.005 um grid
   * - ``pin_channels``
     - at least 60 um in front of every macro's pin edge
   * - ``macro_gaps``
     - at least 8 um between every two macros
   * - ``south_strip``, ``west_strip``
     - a placement blockage over each, cell density within its limit plus 10 points, no
       macro in the south strip
   * - ``metal5_tracks``
     - pitch 0.42 um, offset 0 from the die origin, as the LEF
   * - ``reserved_blockages``
     - a Metal5 blockage over every reserved track across the die
   * - ``pin_sides``
     - every port on its planned edge
   * - ``routing_layers``, ``chip_layers``
     - signals end at Metal5, nothing of ours on TopVia2 or TopMetal2
   * - ``chains``
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, 0 to 6 on ``clk``, 7 on
       ``hclk``, every scan flop on one, none ending on a synchronizer's first stage

Until the flow stitches the chains, ``chains`` is reported as information ("none
stitched") and is not judged. Once any chain is stitched, all eight are judged.

``scripts/rule_check.py`` writes the rule report (``build/louth_beq/rule_report.txt``) on the
placed or routed database:

- ``clock_trunk``: no wire below Metal4 on the trunk nets, outside pin access. The trunk nets
  are the clock nets that feed at least one clock buffer or inverter, and a net that feeds
  only clock gates and registers is a leaf net. A segment counts as pin access if it lies
  within 1 um of a pin of its net. A placed database has no wire, and the report says so.
- ``reserved_tracks``: no special wire, via landing, routed wire, pin or cell shape of ours
  on Metal5 within the keep-out of a reserved track. Routing blockages are not drawn, so they
  are not counted.
- ``padding``: every placed cell with five or more signal pins has one free site on each
  side in its row.
- ``density_*``: wire and strap area over the die area on each layer, reported only.

Each script is seen to fail on a planted fault. ``tests/faults/expect_failure.py`` writes a
faulty copy of the database with a script from ``tests/faults/`` and expects the check to exit
non-zero with the named item failed. One fault turns a macro R180 for the floorplan check, and
the other moves a Metal5 supply strap onto a reserved track for the rule check.
