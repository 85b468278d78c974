Physical design
---------------

The block is one flat level on a core of 3.03 mm\ :sup:`2`. The eight SRAMs are horizontal
strips, placed R0 or MX and never turned. The capture memories stand in a column on the west
edge as two back-to-back pairs, the soft-decision pair sits on the east edge, and the two
snapshot memories run along the north edge over the capture column. Each pair shares one pin
channel. The equalizer core fills the middle. The core clock enters at the south-west corner,
where the chip's clock spine ends, and a designed trunk carries it to the centre of the core.

The clock tree figures in this part (Clocking) are those of the present layout, the run of
commit 41184b7 (route-15) and its sign-off run (signoff-9). The grid and port strip figures
are those of the route-4 database, its ECO (eco-2) and the sign-off run on it (signoff-6), and
were not read again for this part; the integration notes give route-15's. The channel traffic and read-register
figures are those of the earlier route-3 database and its ECO (eco-1), whose floorplan is the
same, and were not counted again.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as (synthesized standard-cell area + macro area) / core area, and starts
at 52%. The macros take 1.060 mm\ :sup:`2`:

- six 512x64 macros of 784.48 x 191.34 um, 0.901 mm\ :sup:`2`
- two 512x32 macros of 416.64 x 191.34 um, 0.159 mm\ :sup:`2`

The frozen RTL synthesizes to 0.515 mm\ :sup:`2` of cells, so the core must be
1.575 / 0.52 = 3.028 mm\ :sup:`2`. At 1.6:1 that is 1,375.8 um high, which rounds up to
364 rows of 3.78 um (1,375.92 um) and 4,587 sites of 0.48 um (2,201.76 um). The rounding
lowers the utilization by less than 0.3 points, so the floorplan check allows 52 +- 1%.
``flow/scripts/floorplan_size.py`` does this from every synthesis.

The die adds 20 sites (9.6 um) on the east and west and three rows (11.34 um) on the north
and south. The core origin then lies on the site grid and on the 0.42 um Metal5 track grid,
which the rail stacks below rely on. The die is 2,220.96 x 1,398.60 um. The margins move its
aspect ratio to 1.588, inside the check's 1.6 +- 0.02, while the core stays at 1.600.

The core height must hold the capture column. From south to north it needs the 30 um port
strip, four macros (765.36 um), two pin channels of 98 um and the snapshot row (191.34 um),
1,182.70 um in all, and two gaps of at least 60 um, one between the pairs for the sample pins
and one under the snapshots, whose pins face down into it. The gaps are whole rows (60.48 um
at least), so the floorplan stops (FLW-943) on a core lower than about 1,304 um. At 1.6:1 and
52% so low a core comes only with less than about 0.35 mm\ :sup:`2` of cells. The 1,375.92 um
core leaves 193.22 um for the two gaps, 94.5 um (25 rows) each before the pin edges are aligned
as described below.

Macros and pin channels
~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its signal pins on Metal2 along its lower edge, so R0 puts the pins down and
MX puts them up, and the pins of a pair face each other across one channel. The floorplan
script finds the macros by name and places them as follows.

.. list-table::
   :header-rows: 1

   * - Memories
     - Orientation
     - Place (lower edge, um)
     - Pins face
   * - ``capture_mem0``, ``capture_mem1``
     - MX, R0
     - west edge, y = 47.26 and 337.40
     - channel A, 98.8 um
   * - ``capture_mem2``, ``capture_mem3``
     - MX, R0
     - west edge, y = 623.26 and 913.40
     - channel B, 98.8 um
   * - ``snapshot_mem0``, ``snapshot_mem1``
     - R0, R0
     - north edge, x = 9.6 and 434.24
     - the 89.5 um gap above ``capture_mem3``
   * - ``soft_mem0``, ``soft_mem1``
     - MX, R0
     - east edge, y = 450.46 and 762.20
     - channel C, 120.4 um

Rows are cut 4 um (one halo) around every macro, and rows narrower than 80 um are dropped.
Macros stand at least 8 um apart, two halos, so no row falls between them. This matters only
for the snapshot pair, the one pair that stands side by side. Placed flush, it carried 202 M1.b
and 2 NW.b1 markers along the shared edge in a marker file of the first sign-off run, which
the completed main deck of the next run did not repeat, so the gap is a precaution against
the kit's extra rules.

An SRAM leaves almost no Metal4 free (supply pins and obstructions cover all but about 54 um
of its 784 um width) and no Metal3. Global routing therefore sees Metal4 blocked over every
SRAM, and a net can cross a strip only on Metal5, which runs east and west. A net that reaches
Metal5 in a channel can leave only along the channel, so every channel must carry its own
traffic out of its open end.

The global router's gcells are 7.2 um, counted from the die origin. Each pin edge is moved
(up, or down at the top of the core) so that it lies 1 um inside the gcell that holds it. The
Metal2 pins reach 0.26 um into the macro, so with the edge 1 um past the gcell boundary the
pins and their access lie in a gcell that is 6.2 um channel and 1 um macro, and the Metal4
blockage over the macro costs that gcell at most a seventh of its capacity. With the edge on
the boundary the pins would lie in a gcell that is all macro, with Metal2 and Metal3
obstructed and Metal4 blocked.

Channel width
^^^^^^^^^^^^^

A channel holds the read registers and the hold delay cells of its two macros. A scan flop is
16.8 um wide, 17.76 um with its padding, so the 64 read registers of one macro take
1,137 um of row, two rows under a 784 um macro. The hold delay cells (``sg13g2_dlygate4sd3_1``,
4.32 um), about one on each ``A_DIN``, ``A_BM`` and ``A_ADDR`` net, or 274 for a pair, take one
more row per macro. These six rows take 22.7 um. The remaining 37 um of a 60 um channel, about
ten rows, hold the second select stage and leave room for the pin routing, and 60 um is the
minimum that the floorplan check holds.

The capture channels are wider because of their traffic. The column is flush with the west
edge, so every net of a capture pair leaves its channel at the east end. The horizontal layers
are Metal3 and Metal5 at 0.42 um. The global router holds back half of Metal3 and 15% of Metal5,
and every fourth Metal5 track is reserved, so an opening of W um carries about

   W / 0.42 x (0.5 + 0.75 x 0.85) = 2.71 W nets.

In the eco-1 database 243 nets leave channel A and 173 leave channel B, so channel A needs
about 90 um. Global routing overflowed with 70 um and 84 um channels and routed without
overflow at 98 um, which the floorplan uses. Rounding to the row grid and the pin-edge
alignment make it 98.8 um as built.

Channel C is flush with the east edge, so all of its nets enter from its west end. Of the 244
nets that leave it, 35 run to the soft-decision pins on the east edge and about 210 cross its
west end. Channel C also holds far more logic than the capture channels (1,609 nets have a pin
in it, against 1,059 in channel A), and the local wiring of that logic uses its horizontal
tracks along the whole macro. With 84 um it overflowed
at its west end and in the rows of the soft pair. It was widened to 120 um in the same step
that took the capture channels to 98 um, and a 98 um channel C was not tried.

Read registers
^^^^^^^^^^^^^^

Each SRAM's read data is registered in the channel with no logic before the register, and a
second stage selects among memories, so nothing goes from a strip to the core in one cycle.
The placer does not put the read registers beside their pins, though. In the eco-1 database
the first load of a read net (the register, or a repair buffer ahead of it) lies a median of
11 to 43 um across the channel from the pin edge, at most 73 um, and 17 to 81 um along it.
About half the read nets of each capture memory (30 to 34 of 64) carry a repair buffer, the
snapshot memories 6 of 64 and the soft memories none. The read paths still meet setup with
0.45 to 0.92 ns to spare at the slow corner (an STA session on the eco-1 database with the
signoff-5 parasitics).

Port strip and pins
~~~~~~~~~~~~~~~~~~~

A 30 um strip along the south core edge is kept for the clock trunk's root and first repeater
and for the test-port buffers, which the clock stage places. The flow holds it with a partial
placement blockage (25% density), not a fence, because repeaters added later join no fence
group, and the clock stage removes the blockage. No macro may enter the south strip. The
capture column stands flush with the west edge, so a west strip exists only in the gaps
between the pairs. The gap beside the sample pins has room for 22 of the 33 sample-port
registers, and the port paths keep over 3 ns of setup slack where the placer puts them, so
the west strip is given back to placement (``runs/placement.rst``).

On the routed eco-2 database the floorplan check finds the south strip 1.2% filled, with the
two trunk buffers of the south leg and the 16 test-port buffers in it, each port buffer
within 30 um of its pin. The west strip carries no blockage and is 12.3% filled.

Pins sit on the die edge, spread evenly over their stretch on the tracks of their layer:
Metal3 (0.72 x 0.2 um) on the west and east edges, Metal2 (0.2 x 0.72 um) on the north and
south. Every pin is fixed before global placement.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Stretch
   * - ``samp_*`` (34)
     - west, Metal3
     - y = 533.7 to 617.7 um, between the capture pairs
   * - ``soft_*`` (35)
     - east, Metal3
     - y = 643.3 to 760.1 um, at channel C
   * - ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` (90)
     - north, Metal2
     - x = 873.5 to 1,403.4 um, between the snapshot row and the soft pair
   * - ``clk``, ``rst_n``
     - south, Metal2
     - x = 24.4 and 34.5 um, at the south-west corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18)
     - south, Metal2
     - x = 69.6 to 409.3 um
   * - ``VDD``, ``VSS``
     - TopMetal1
     - the vertical straps of the grid, full height

Clocking
~~~~~~~~

The ``clk`` tree is designed down to its leaf buffers, and every sink passes the same stages:
root, trunk repeater, centre, quarter, tap, head, local buffer and leaf buffer.

- The root buffer stands at the ``clk`` pin. A trunk of ``sg13g2_buf_16`` repeaters runs east
  along the middle of the south strip and then north to the centre buffer, at the middle of the
  area between the capture column and the soft pair: 1,086 um east and 673 um north, 1,759 um
  in all. A repeater goes in at most every 900 um (``CLOCK_TRUNK_SPACING``), which gives
  ceil(1,759 / 900) = 2 spans of 880 um, so the trunk holds the root, one repeater and the
  centre buffer.
- The centre drives four quarter buffers, one for each quarter of the core, at the centre of
  that quarter's taps. Each quarter drives its tap buffers, at most 8.
- The taps are of two kinds. The middle, 633 um wide between the capture column and the soft
  pair, gets a grid of 2 x 4 taps (``CLOCK_MIDDLE_TAPS``), each 158 um from the middle's side
  and 172 um from its row's edge. Every gap of an SRAM column gets a tap of its own. A gap that
  is closed at both ends (the capture pairs' pin channels and gaps, the soft pair's channel C)
  has its tap 15 um outside its open end, and the soft pair's open gaps, south and north of it,
  have theirs at the centre of their sinks. A sink less than 15 um inside a gap counts as the
  middle's. Metal4 is blocked over the SRAMs, so a net that joined sinks across a column would
  go round its open end, and with a tap a gap no tree net does so.
- Below its tap every sink passes one head. A gated register's head is its clock gate, and a
  free register's or an SRAM's head is an ``sg13g2_buf_2`` (``CLOCK_HEAD_BUFFER``). A head feeds
  at most 64 sinks of one area (``CLOCK_HEAD_SINKS``) within 750 um of half perimeter
  (``CLOCK_HEAD_SPAN``). Free sinks are split by tap, and a tap's sinks are halved across their
  longer side until no part holds more than 64 or spans more than 750 um. A clock gate whose
  registers lie in more than one area, number more than 64 or span more than 750 um is
  cloned, one clone a part, each with the gate's own enable and test inputs. A span of 700 um
  would give the northwest quarter 9 tap buffers. A tap buffer drives at most 8 heads,
  so a tap with more heads gets more tap buffers at the same place.
- Each head stands at the centre of its sinks and drives an ``sg13g2_buf_16`` local buffer
  beside it. The local buffer drives one ``sg13g2_buf_8`` leaf buffer for each cluster of at
  most 8 sinks, the head's sinks halved until no cluster holds more. With 64 sinks at most,
  three halvings always suffice, so a local buffer drives 8 leaf buffers at most.
- The SRAM clock pins are sinks like the registers, each counted a point 2 um outside its
  macro's pin edge.
- The tree is then balanced by the size of its own drivers, top down, and no buffer is added.
  A driver above the leaves takes the slowest master from ``sg13g2_buf_16`` down to
  ``sg13g2_dlygate4sd2_1`` that keeps every leaf below it at least 0.02 ns ahead of the latest,
  with at most 0.8 ns of slew at the next stage. A leaf driver takes the first master that
  brings its net within 0.25 ns of the latest, with at most 0.2 ns of slew at the clock pins. A
  driver of a net longer than 100 um (half perimeter of its pins) keeps ``sg13g2_buf_4`` or a
  stronger master. The top tree is not resized. The stage works on the placement estimate
  with a clock wire RC of 0.70 ohm and 0.152 fF a micron at slow (0.120 fF at fast), fitted
  to the sign-off extraction of Metal4 and Metal5 with its via stacks (``CLOCK_WIRE_RC``).
- ``hclk`` gets its own tree from the tree builder, from its pin on the north edge.

The top tree is a two-level fan-out from the centre rather than an H-tree. An H-tree over
the middle and the soft pair's side would put half its taps over the soft SRAMs, and one over
the middle alone would not reach the gaps. The fan-out reaches every gap at its open end at
the same depth. Its branch lengths are not matched. In release 1.1 (signoff-7 parasitics) the
arrival at the quarter buffers' inputs differs by 0.014 ns at slow and at the tap buffers'
inputs by 0.042 ns; the balance below the taps takes up that difference together with the
differences of load (``runs/cts.rst``).

Every net from the root to the inputs of the last buffer stage must run on Metal4 and Metal5
only, apart from pin access. The flow sets that layer range for clock nets. The global
router applies it only to clock nets without register clock pins, and a clock gate's clock
pin counts as one, so after every global route the flow rewrites the trunk nets' guides onto
Metal4 and Metal5 outside their pin gcells (``flow/lib/trunk_guides.tcl``). The detailed
router has one layer range for all nets and takes a guide as a cost only, so the trunk nets
are detailed-routed first, in a pass of their own with the signal range set to Metal4 and
Metal5 and their Metal1 pins reached by via stacks (``flow/louth_beq/route_trunk.tcl``).
Every later pass holds the routed trunk nets' guides aside, which keeps the router off them.
On a routed database a stage routes the nets that it left open in three passes: the signal
nets first with every trunk net's guides held aside, then the open trunk nets by the trunk
pass, then the signal range again with the whole trunk frozen to clear what remains
(``flow/lib/trunk_route.tcl``, ``runs/route.rst``).

The skew limit of 0.6 ns is measured over every ``clk`` sink, SRAM clock pins included, and
is split as follows:

- 0.45 ns for the tree
- up to 0.1 ns of SRAM clock lead, only where a read path needs it
- 0.05 ns of margin

SRAM clock pins are balanced with the registers, and no lead is used. A larger lead would
leave too little for the tree across 4,500 flops, and it shrinks at the fast corner, where the
SRAM inputs need hold delay cells anyway. Insertion delay is at most 2.7 ns to the latest sink
at the slow corner. The clock gates' own pins are left out of the skew, since they are
clocked early by design, and count for insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate, clock stage of route-15
     - Extracted (signoff-9 parasitics)
   * - ``clk`` skew, slow / fast
     - 0.260 / 0.110 ns
     - 0.311 / 0.132 ns
   * - ``clk`` insertion to the latest sink, slow
     - 1.960 ns
     - 1.972 ns
   * - ``clk`` clock-gate pins, slow
     - 1.064 to 1.383 ns
     - 1.014 to 1.356 ns
   * - ``hclk`` skew, slow
     - 0.014 ns
     - 0.019 ns

On extracted parasitics the ``clk`` tree spreads by 0.311 ns at slow, within the 0.6 ns limit
and the 0.5 ns target. The latest sink is a drain output register
(``u_drain.read_symbol[10]`` at 1.972 ns) and the earliest a tap register
(``u_core.u_taps.g_tap[12].value[19]`` at 1.661 ns). Release 1.2's tree read 0.313 ns with an
estimate 0.002 ns short at slow. Release 1.1's read 0.272 ns, with an estimate 0.071 ns short,
before a head's sinks were limited by span, and release 1.0's read 0.863 ns (signoff-6).
Their records are in ``runs/cts.rst``.

Timing budgets
~~~~~~~~~~~~~~

The SRAM read path sets how far a read register may stand from its pin. At the slow corner the
Liberty gives 6.42 to 6.66 ns from ``A_CLK`` to ``A_DOUT``, and a scan flop needs about
0.33 ns of setup. With the 5% late derate the wire from the pin to its register gets

   8.474 - 0.25 - 1.05 x 6.66 - 0.33 = 0.90 ns

for the wire and any repair buffer, with SRAM and register clocked alike. As placed, the read
paths of eco-1 keep 0.45 ns or more of slack (see Read registers).

The constraints are ``flow/constraints/louth_beq.func.sdc`` and
``flow/constraints/louth_beq.shift.sdc``. Both clocks have 0.25 ns setup and 0.05 ns hold
uncertainty, and every cell and net has a 5% early and late derate. The functional mode holds
``scan_en`` and ``test_mode`` at 0. The shift mode holds ``test_mode`` at 1 and leaves
``scan_en`` free, so its paths to the scan-enable pins of the flops and clock gates are timed
there, beside the shift and capture paths.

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
  releases it on an ``hclk`` edge. Its copy into the core domain passes a two-flop
  synchronizer on ``clk`` and is bounded like a crossing, counted after its input budget.
- ``rst_n`` has no clock. It asserts the core registers asynchronously and is released
  through a synchronizer, so its spread is bounded to one ``clk`` period and it has no hold
  check. In shift the synchronizers are bypassed and ``rst_n`` reaches every core register,
  within one 40 ns period.

Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~

Metal5 is horizontal with a pitch of 0.42 um and an offset of 0 in the tech LEF. The flow
uses exactly these tracks, counted from the die origin, in place of the platform's 0.48 um, and
stops (FLW-941) if the LEF says otherwise. Every fourth track (index 0 mod 4) belongs to the
chip, so a reserved track falls every 1.68 um, 833 of them across the die. The chip's wire is
0.2 um wide, and the LEF's spacing table gives 0.21 um to it, or 0.24 um for a shape at least
0.39 um wide with a parallel run of 1 um or more. No block shape may come nearer to a reserved
centreline than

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
keep-out. A blockage as wide as the keep-out band would be spaced again and cost two of the
three free tracks in every period. The blockages go in after the grid, because pdngen leaves
out every strap near a Metal5 obstruction.

Every rail joins TopMetal1 through its own via stack. Rows are 3.78 um high and start at
11.34 um, on the Metal5 track grid, so the rails fall on Metal5 tracks at 0, 0.42, 0.84 and
1.26 um modulo 1.68 um. A 0.62 um landing centred on a rail would therefore sit on a reserved
track for one rail in four and cross the keep-out for two more. Instead the stack climbs to
Metal4 on the rail (two-cut Via1 to Via3), runs a Metal4 jog of at most 0.84 um to the nearest
band centre, and lands there on a single-cut TopVia1, whose 0.42 um cut with its 0.1 um
enclosure gives the 0.62 um landing. The tracks, the blockages, the grid and the rule report
all take their numbers from one query of the tech LEF (``flow/lib/reserved_tracks.tcl``).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - TopMetal1
     - vertical straps, full height, the block's supply pins (29 VDD, 29 VSS)
     - 2.2 um
     - 75.6 um a net, VSS at 37.8 um from the core edge and VDD 37.8 um after it
   * - Metal5
     - horizontal straps over every macro, crossing its Metal4 supply pins (184)
     - 0.9 um
     - 16.8 um a net, VDD and VSS alternating every 8.4 um
   * - Metal4 to TopVia1
     - rail stacks under every TopMetal1 strap of the rail's net (3,360 VDD, 3,430 VSS)
     - 0.7 um jog, 0.62 um landing
     -
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um

pdngen drops every TopMetal1 strap that crosses no SRAM, since it has nothing there to join
the strap to, and that takes out the straps over the middle of the core between the capture
and snapshot memories and the soft pair. ``grid_finish.tcl`` puts them back before the rail
stacks are built (7 on VDD and 8 on VSS in route-4), so that no rail runs more than one strap
pitch (75.6 um) without a stack. The counts above are those of route-4's grid log.

The sizes follow from the reserved tracks and the rows:

- The Metal5 straps are 0.9 um, which leaves 0.05 um on each side of the 1.00 um
  band for wide shapes, and they stay below the 1.4 um at which the LEF asks for two cuts. The
  8.4 um step is five reserved periods, so every strap stays centred midway between reserved
  tracks, and it puts several VDD and VSS pairs over the 38.8 um long supply pins of the SRAM
  periphery.
- The TopMetal1 pitch of 75.6 um is 20 rows, near the planned 75 um. A 2.2 um strap holds the
  1.26 um TopMetal1 pad of a rail stack (0.42 um cut and 0.42 um enclosure) with room, above
  the layer's minimum width of 1.64 um.
- Rows narrower than 80 um are dropped, because a row must cross a strap of each net with room
  for the 0.7 um jog, which any row longer than 75.6 + 0.7 um does.

The straps are Metal5 and TopMetal1 only, and TopMetal2 belongs to the chip. Metal5 straps over
the standard-cell regions, which the plan allowed where the global-route map leaves room, were
not added. Static IR drop is held to 3% of the supply on each rail, 36 mV at the typical 1.20 V.
This is the block's own share, since the chip's drop adds to it. Density is judged where the
chip is filled, and the integration notes give the block's density on each layer.

Placement padding
~~~~~~~~~~~~~~~~~

Every cell with five or more signal pins gets one site (0.48 um) of padding on each side. The
masters are read from the loaded cell LEF, which gives 19 (all flops, ``mux4`` and the
four-input gates). The padding is not kept in the database, so the flow sets it again ahead of
every legalization: in placement, the clock stage, global routing, the route repair, the route
ECO and the ECO. From global routing on, new cells are legalized with the placed cells locked.
The eco-2 database holds 6,069 padded cells.

Routing
~~~~~~~

Signals route on Metal2 to Metal5, with the global-route capacity cut by 0.65 on Metal2, 0.5
on Metal3 and 0.15 on Metal4 and Metal5. The global router blocks every layer over a BLOCK
master whatever its obstructions, so ``route_global.tcl`` types the SRAMs CORE for the call
that builds the routing grid, with Metal4 blocked over each of them. Partial placement
blockages over the channels (20% over the capture channels and gaps, 40% over channel C, 25%
beside the soft pair) keep the bulk of the logic out of them during global placement and are
deleted ahead of detailed placement. The registers of the ``soft_*`` ports (69, with the
registers that ``soft_ready`` reaches on the way to them) are placed at their pins in
channel C as FIRM cells for global placement and released ahead of detailed placement
(``flow/lib/port_registers.tcl``), because no signal layer crosses ``soft_mem0`` north to
south and a register placed south of it reaches its pin round the SRAM's west end. Detailed routing stops after 16 passes. A route repair then
routes again the nets of any marker, and a route ECO repairs slew, load, setup and hold on
OpenRCX parasitics with 30% margins on slew and load.

Layout checks
~~~~~~~~~~~~~

Two scripts of our own hold the layout to this plan. Both run in OpenROAD, print one line per
item and exit non-zero on any failure.

``scripts/check_floorplan.py`` runs on the placed database in CI and on the routed database
(``make routed-floorplan``):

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
     - cell density within the strip's limit (25%) plus 10 points, read from its blockage
       before the clock stage, no macro in the south strip
   * - ``metal5_tracks``
     - pitch 0.42 um, offset 0 from the die origin, as the LEF
   * - ``reserved_blockages``
     - a Metal5 blockage over every reserved track across the die
   * - ``pin_sides``
     - every port on its planned edge, ``clk`` and ``rst_n`` within 60 um of the south-west
       corner
   * - ``routing_layers``, ``chip_layers``
     - signals end at Metal5, nothing of ours on TopVia2 or TopMetal2
   * - ``chains``
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, 0 to 6 on ``clk``, 7 on
       ``hclk``, every scan flop on one, none ending on a synchronizer's first stage

The chains are stitched in the clock stage, so on the placed database ``chains`` is reported
as information ("none stitched") and not judged. Once any chain is stitched, all eight are
judged.

``scripts/rule_check.py`` writes the rule report on the placed database in CI and on the
routed database (``make routed-rules``, ``build/louth_beq/rule_report.txt``):

- ``clock_trunk``: no wire below Metal4 on the trunk nets, outside pin access. The trunk nets
  are the clock nets that feed at least one clock buffer or inverter, and a net that feeds
  only clock gates and registers is a leaf net. A segment counts as pin access if it lies
  within 1 um of a pin of its net. A placed database has no wire, and the report says so.
- ``reserved_tracks``: no special wire, via landing, routed wire, pin or cell shape of ours
  on Metal5 within the keep-out of a reserved track. Routing blockages are not drawn, so they
  are not counted.
- ``padding``: every placed cell with five or more signal pins has at least one free site to
  each neighbour in its row (fillers aside).
- ``density_*``: wire and strap area over the die area on each layer from Metal1 to
  TopMetal1, reported only.

Each script is seen to fail on a planted fault in CI (``make place-checks``).
``tests/faults/expect_failure.py`` writes a faulty copy of the placed database with a script
from ``tests/faults/`` and expects the check to exit non-zero with the named item failed. One
fault turns a macro R180 for the floorplan check, and the other moves a Metal5 supply strap
onto a reserved track for the rule check. The other items have no planted fault.
