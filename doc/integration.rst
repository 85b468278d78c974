Integration notes
=================

These notes are for the chip team that places ``louth_beq``. The block is one flat hard macro
in IHP SG13G2 with eight SRAM macros inside, a core clock ``clk`` of 118 MHz and an AHB clock
``hclk`` of 75 MHz. Its ports and registers are given in the interface note, and its floorplan,
grid and clock structure in the physical part of the specification.

The current drop is the design of commit 41184b7, laid out by route-15. That run was
``make -k signoff NUM_CORES=8`` in a clean clone of eebd1d3 with an empty build folder, from
synthesis through the ECO. The clone was then advanced to 41184b7, which changes no flow input,
and ``make -k signoff`` ran again on the same build. The flow stages were up to date, and it
ran the routed checks, the sign-off run, the hand-off views and the own scripts. The sign-off
run (signoff-9) gives SIGNOFF PASS with 28 checks passing. The views pass the timing-model
check (``MODEL PASS``, every port within 0.003 ns at slow and fast) and the abstract check.
The floorplan check, scan shift, scan-enable timing, four-state run, exit figures, clock report
and EM check pass as well. One own script fails: the rule report finds 14.5 um of clock trunk
wire below Metal4 on 1 of the 342 trunk nets. The run with the release bars on the same
database (signoff-9r) gives SIGNOFF PASS with 30 checks, ``lock`` and ``record`` among them.

Against release 1.2 (commit 8d46710) the pins, outline and grid are unchanged, and so are the
port budgets of the functional mode. The interface note gives the new behaviour in full. What
the chip sees differently:

- A read of ``MER_SIGNAL``, ``MER_ERROR`` or ``CARRIER`` takes three wait states instead of
  one, and ends with an ERROR response when ``STATUS.CORE_RESET`` reads 1 in one of them.
  Every other register read still takes one.
- A window read that a core reset meets ends with an ERROR response or returns the word stored
  before the reset, because the window data register has no reset.
- After a core reset ``STATUS.BUSY`` is held one ``hclk`` cycle longer, until ``LOST`` is set,
  so a ``STATUS`` read that shows ``BUSY`` at 0 after a lost job also shows ``LOST``.
- The copy of ``hresetn`` into the core domain (the link reset) is a plain two-flop
  synchronizer on ``clk``, so the core side sees it assert and release on ``clk`` edges, and
  ``hresetn`` has a shortest low time (the interface note, after the port table).
- The shift mode no longer holds ``scan_en``. Its paths to every scan-enable pin are timed
  against its 16 ns budget against ``clk`` and against ``hclk`` (see Port budgets and loads).

Runs behind the figures
-----------------------

Every figure below names the run that made it, as listed in ``runs/runs.rst``, and is
route-15's unless it is marked as history of an earlier release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
     - Results
   * - route-15
     - eebd1d3, then 41184b7
     - ``make -k signoff NUM_CORES=8`` in a clean clone of eebd1d3: synthesis to GDS and the
       ECO. Then, at 41184b7 on the same build, ``make -k signoff`` again: the rule report and
       floorplan check on the ECO database, signoff-9, the hand-off views with their checks,
       and the own scripts
     - ``build/louth_beq``, variant ``eco``, the database that these notes describe, and
       ``build/louth_beq/views``
   * - signoff-9
     - 41184b7
     - full sign-off run inside route-15 on its ECO database, and route-15's own scripts on its
       parasitics and grid currents (clock report, EM, scan-enable timing)
     - ``build/louth_beq/signoff/full``
   * - signoff-9r
     - 41184b7
     - ``signoff run --release`` on the same database
     - an output folder of its own, outside the build folder
   * - signoff-9a
     - eebd1d3
     - the first sign-off run on the same database, before the shift SDC's ``scan_en`` change.
       It failed setup in the shift mode on ``scan_en`` into the ``hclk`` chain and is
       replaced by signoff-9
     - not part of this drop
   * - route-14, signoff-8
     - 8d46710
     - release 1.2's run and its sign-off run, kept only for the release 1.2 figures that these
       notes quote as history
     - not part of this drop
   * - eco-2, signoff-6
     - f8abd37
     - release 1.0's ECO database and its sign-off run, kept only for the release 1.0 figures
       that these notes quote as history
     - not part of this drop
   * - eco-1, signoff-5
     - 9603039
     - an ECO database from before release 1.0 and its sign-off run, kept because the OpenRCX
       comparison of the views and the SRAM read-register distances were measured only there
     - not part of this drop

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die
     - 2,220.96 x 1,398.60 um, origin at (0, 0), 3.106 mm\ :sup:`2`
     - signoff-9
   * - Core
     - (9.6, 11.34) to (2,211.36, 1,387.26) um, 364 rows of 3.78 um
     - route-15 (floorplan log)
   * - Aspect ratio
     - die 1.588:1, core 1.600:1
     - route-15 (floorplan check)
   * - Utilization
     - 51.8% at the floorplan, 58.1% placed and routed
     - route-15 (floorplan check), signoff-9
   * - Layers of the block
     - signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopVia2 or TopMetal2
     - signoff-9 (routing), route-15 (floorplan check)

Pins sit on the die edge. Those on Metal3 are 0.72 x 0.2 um and those on Metal2 0.2 x 0.72 um.
The stretches below are between pin centres, as the ECO database's DEF places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Stretch (um)
     - Run
   * - West
     - Metal3
     - ``samp_valid``, ``samp_ready``, ``samp_data[31:0]`` (34)
     - y = 533.82 to 617.82, between the two capture memory pairs
     - route-15 (DEF)
   * - East
     - Metal3
     - ``soft_valid``, ``soft_ready``, ``soft_data[31:0]``, ``soft_last`` (35)
     - y = 643.44 to 760.20, at the soft memory channel
     - route-15 (DEF)
   * - North
     - Metal2
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn`` (90)
     - x = 873.60 to 1,403.52
     - route-15 (DEF)
   * - South, at the west corner
     - Metal2
     - ``clk``, ``rst_n``
     - x = 24.48 and 34.56
     - route-15 (DEF)
   * - South
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - x = 69.60 to 409.44
     - route-15 (DEF)
   * - Whole die
     - TopMetal1
     - ``VDD``, ``VSS`` (see Supplies and grid)
     - full height
     - route-15 (DEF)

The floorplan check of route-15 finds all 179 signal ports on their planned sides. The clock
enters at the south-west corner, where the chip's clock spine ends. The sample interface faces
the decimator, which abuts on the west. The soft-decision stream drives the statistics block
across the die, so its outputs are registered and given a 4.2 ns budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty setup / hold
   * - ``clk``
     - 8.474 ns
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``hclk``
     - 13.333 ns
     - 40 ns
     - 0.25 / 0.05 ns

The two clocks are asynchronous in both modes. Every port budget counts from the mean clock
arrival at the block's registers, so the chip should balance its neighbours against the mean
arrival below rather than against the clock pin. The limits are 0.6 ns of skew over every
``clk`` sink, SRAM clock pins included, 2.7 ns of insertion to the latest sink at slow, and
port registers within 0.5 ns of the mean in the functional mode.

.. list-table:: Clock arrival on extracted parasitics (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - ``clk`` mean arrival at the registers
     - 1.703
     - 1.102
     - 0.756
     - signoff-9
   * - ``clk`` earliest / latest sink
     - 1.661 / 1.972
     -
     - 0.748 / 0.880
     - signoff-9 (clock report)
   * - ``clk`` skew, every sink
     - 0.311
     -
     - 0.132
     - signoff-9 (clock report)
   * - ``clk`` port registers, largest distance from the mean
     - 0.153
     - 0.101
     - 0.067
     - signoff-9
   * - ``hclk`` mean arrival at the registers
     - 0.573
     - 0.366
     - 0.244
     - signoff-9
   * - ``hclk`` earliest / latest sink
     - 0.606 / 0.625
     -
     - 0.256 / 0.271
     - signoff-9 (clock report)
   * - ``hclk`` port registers, largest distance from the mean
     - 0.010
     - 0.007
     - 0.007
     - signoff-9

The ``clk`` skew is inside its 0.6 ns limit at both corners, and the clock report passes
(``CLOCK PASS``). The skew is taken over 4,565 sinks, registers and SRAM clock pins together.
The latest sink at both corners is ``u_drain.read_symbol[10]``, and insertion at slow is
1.972 ns, 0.728 ns inside the 2.7 ns limit. The clock stage estimated 0.260 ns of skew at slow
and 0.110 ns at fast on placement parasitics (route-15), 0.051 ns and 0.022 ns below the
extracted figures. The worst clock-pin slew is 67.0 ps at typical against 150 ps (signoff-9).
The pins of the 89 clock gates are left out of the skew, since they are clocked early by
design.

Release 1.0 missed the skew limit, with 0.863 ns at slow (signoff-6), so its clock report
failed.

Port budgets and loads
----------------------

These are the budgets and loads of ``flow/constraints/louth_beq.func.sdc`` and
``louth_beq.shift.sdc`` at commit 41184b7, as signoff-9 read them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay, in and out (func)
     - Shift
     - Load assumed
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
     - 6.667 ns (50%), recovery and removal timed
     - 16 ns
     -
   * - ``scan_*``, ``test_mode``
     - ``clk`` (chain 7: ``hclk``, ``scan_en`` in shift: both)
     - 50% of the period
     - 16 ns (40%)
     - 20 fF

Every input is assumed to be driven by an ``sg13g2_buf_4``, and every minimum delay is 0 ns.
``rst_n`` is asynchronous and released inside the block through a synchronizer, with its
spread bounded to one ``clk`` period. ``hresetn`` is timed as an ``hclk`` input, because the
fabric releases it on an ``hclk`` edge. Its copy into the core domain passes a two-flop
synchronizer on ``clk``, and its paths into the ``clk`` domain are bounded to the port's
budget plus the 8 ns crossing bound (14.667 ns in function, 24 ns in shift).

The mode is set by ``scan_en`` and ``test_mode``: both 0 in function, both 1 in scan shift. The
shift mode holds only ``test_mode``, so the switch of ``scan_en`` to every scan-enable pin is
timed there, beside the shift and capture paths. The scan-enable pins are the SCE pins of the
4,716 scan flops and of the 89 clock gates. Chain 7 is clocked by ``hclk``, so ``scan_en`` has
its 16 ns budget against ``clk`` and against ``hclk``. Its paths into each clock are bounded to
the 40 ns shift period from the port (``set_max_delay -ignore_clock_latency``) in place of the
crossing bound, because both shift clocks come from the tester's one clock. The chip must
therefore deliver ``scan_en`` within 16 ns against either shift clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack, worst over both modes and three corners
     - +0.287 ns (func, slow, register to register, from
       ``u_core.u_taps.g_read[0].select[11]`` to
       ``u_core.u_lanes.g_lane[0].u_lane.operand_a_q[10]``)
     - signoff-9
   * - Setup slack in the shift mode, worst
     - +3.627 ns (slow, from ``hresetn`` to the reset pin of
       ``u_crossings.u_window_request_sync.stage1``, bounded to 24 ns)
     - signoff-9
   * - ``scan_en`` to the 4,805 scan-enable pins, shift mode
     - +11.703 ns of setup at slow, +0.375 ns of hold at fast
     - route-15 (scan-enable timing)
   * - Hold slack, worst
     - +0.0039 ns (fast, both modes, register to SRAM, from ``u_capture.write_data[21]`` to
       ``A_DIN[21]`` of ``u_memory_ports.u_capture_mem0``)
     - signoff-9
   * - Output setup slack, worst
     - +2.199 ns (func, slow, ``scan_out[1]``)
     - signoff-9
   * - Output hold slack, worst
     - +0.194 ns (fast, ``ahb_hresp``)
     - signoff-9

The worst hold path lies inside the block and meets no port. The views, which time the inputs
without the SDC's driving cell, read the same 0.004 ns on it at fast (route-15). Release 1.2
kept 0.069 ns of hold at fast, on ``scan_in[1]`` into a scan flop (signoff-8).

Supplies and grid
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Supply pins
     - TopMetal1 straps 2.2 um wide over the full die height, 29 on VDD and 29 on VSS, each
       given as three pin shapes (87 a net)
     - route-15 (DEF)
   * - Strap centres
     - VSS at x = 47.4 + 75.6 k um, VDD at x = 85.2 + 75.6 k um (k = 0 to 28)
     - route-15 (DEF)
   * - Inside the block
     - 184 Metal5 straps 0.9 um wide across the SRAMs, feeding their Metal4 supply pins, and
       6,790 rail stacks (3,360 on VDD, 3,430 on VSS) that join every Metal1 rail to every
       TopMetal1 strap of its net
     - route-15 (grid log, DEF, rule report)
   * - Power over the workload
     - 27.5 mW at typical (9.71 mW of it in the clock network)
     - signoff-9

The chip connects to the straps from TopMetal2, which belongs to the chip and carries nothing of
the block's.

IR drop and electromigration
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Static IR drop over the workload, every strap at the supply
     - 0.141% (1.70 mV)
     - 0.114% (1.36 mV)
     - 3% (36 mV)
     - signoff-9
   * - Worst DC current, Metal1
     - 0.192 of the limit
     - 0.120 of the limit
     - 1
     - signoff-9 (EM)
   * - Worst DC current, Via1 to Via4
     - 0.048
     - 0.038
     - 1
     - signoff-9 (EM)
   * - Worst DC current, TopVia1
     - 0.027
     - 0.022
     - 1
     - signoff-9 (EM)
   * - Worst DC current, Metal4, Metal5, TopMetal1
     - under 0.002
     - under 0.001
     - 1
     - signoff-9 (EM)

The drop is the block's own, with every TopMetal1 pin shape held at the supply. The chip's
drop from its supply to the straps adds to it, so the chip must feed every strap and keep its
own drop within its share of the total. The current limits are the tech LEF's
DCCURRENTDENSITY values.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track across the whole die is the chip's. Metal5 is horizontal with a
pitch of 0.42 um and offset 0 from the die origin (3,329 tracks), so the 833 reserved tracks
lie at y = 0, 1.68, 3.36 um and so on (route-15, floorplan check). The block has no shape on
Metal5 within 0.31 um of a reserved centreline, or 0.34 um for shapes at least 0.39 um wide
with a parallel run of 1 um or more, which leaves room for a 0.2 um chip wire at the tech
LEF's spacing. The rule report checks this on the routed database (see Rule report).

Density
-------

Density is judged where the chip is filled, not on this block, and the sign-off DRC of the
block does not check it. Every layer of the block is below the kit's minimum, so the chip's
fill must bring each one up. On Metal5 a filler of the kit is at least 2.0 um wide (MFil.a1)
and keeps 0.42 um from other Metal5 (MFil.c), which no band between chip wires 1.68 um apart
can hold, so the chip's own wires on the reserved tracks and its fill elsewhere must make up
the rest.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block density
     - Kit minimum
     - Run
   * - Metal1
     - 7.2%
     - 35%
     - route-15 (rule report)
   * - Metal2
     - 4.5%
     - 35%
     - route-15 (rule report)
   * - Metal3
     - 8.1%
     - 35%
     - route-15 (rule report)
   * - Metal4
     - 3.6%
     - 35%
     - route-15 (rule report)
   * - Metal5
     - 6.4%
     - 35%
     - route-15 (rule report)
   * - TopMetal1
     - 5.7%
     - 25%
     - route-15 (rule report)
   * - TopMetal2
     - 0
     - 25%
     - route-15 (floorplan check)

The densities are wire and strap area over the die area, with via landings left out, as the
rule report gives them.

Rule report
-----------

The manufacturability rules are judged by ``scripts/rule_check.py`` on the routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Figure
     - Run
   * - ``clock_trunk``
     - FAIL
     - 14.5 um of clock wire below Metal4 outside pin access on 1 of 342 trunk nets
       (``clk_tap_15``)
     - route-15 (rule report)
   * - ``reserved_tracks``
     - PASS
     - 0 Metal5 shapes in the keep-out, counting 184 special wires, 34,994 via landings and
       5,366 routed wires
     - route-15 (rule report)
   * - ``padding``
     - PASS
     - 6,122 cells with five or more signal pins keep one free site on each side
     - route-15 (rule report)
   * - ``density_*``
     - reported
     - see Density
     - route-15 (rule report)

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Verdict
     - SIGNOFF PASS, 28 checks pass. ``lock`` is not applicable, because the build's clone
       lies outside the project tree
     - signoff-9
   * - Verdict with the release bars (``--release``)
     - SIGNOFF PASS, 30 checks pass with ``lock`` and ``record`` among them, on the same
       database file as signoff-9
     - signoff-9r
   * - Size
     - 35,661 logic cells after synthesis, buffers and ties aside (at most 48,000, 32,000
       planned), 44,735 cells in all after synthesis, 48,019 placed, 699,517 um\ :sup:`2` of
       cell area
     - signoff-9
   * - Routing
     - no open on 48,345 signal nets, no short, 0 router violations
     - signoff-9
   * - DRC
     - main deck (590 rules) clean, the kit's extra rules not run, SRAM interiors not checked
     - signoff-9
   * - LVS
     - clean, SRAMs as black boxes
     - signoff-9
   * - Antennas
     - no net over a rule
     - signoff-9
   * - Electrical
     - no slew, load or fanout over its limit at any corner, worst slew at slow 0.462 ns of
       0.595 ns (``A_DIN[25]`` of ``u_memory_ports.u_snapshot_mem0``)
     - signoff-9

Open items
----------

- The rule report fails ``clock_trunk`` (route-15, above). The 14.5 um lie on ``clk_tap_15``.
  On route-15's trunk-route database the same script finds 0 um on all 342 trunk nets, and the
  guide report finds no guide below Metal4 outside pin gcells. The route repair's first antenna
  round found one trunk net among the nets in violation, held the other 341 aside and routed
  that one again by the trunk pass inside the routed design. On route-14 that is where the
  pieces below Metal4 were added. Route-15's detailed-route and route-repair databases were not
  checked again. Release 1.2 had 27.5 um on 2 of 355 trunk nets (route-14), and release 1.0
  2,997.3 um on 202 of 324 (eco-2).
- The kit's extra DRC rules are left out of the sign-off runs (``[decks] extra_rules =
  false``), since they ran past two hours on two tiles in signoff-1. That run's marker file
  showed 204 M1.b and NW.b1 markers where the two snapshot SRAMs abutted, which the main deck
  does not find. The floorplan now keeps every two macros at least 8 um apart (route-15,
  floorplan check). ``make extra-drc`` (4 threads) was started on route-15's database and had
  not ended when these notes were written, so the extra rules have no verdict on this drop.
- Hold at fast keeps only 0.0039 ns (signoff-9), from ``u_capture.write_data[21]`` to
  ``A_DIN[21]`` of ``u_memory_ports.u_capture_mem0``, and 0.0044 ns to the same pin of
  ``u_capture_mem1``. The ECO buffered that register's output for slew, and its hold repair
  did not take these paths up.
- The port registers are not in a strip. The south strip holds the 2 trunk buffers of the
  south leg and the 16 test-port buffers and is 1.3% filled, and the west strip was given back
  to placement and is 8.6% filled (route-15, floorplan check).
- The SRAM read registers are not placed beside their pins. On the eco-1 database the first
  load of a read net lay a median of 11 to 43 um from the pin edge and up to 73 um. These
  distances were not measured again on route-15. No SRAM read is among the five worst setup
  paths of signoff-9's ``clk`` group at slow, which run from register to register in the core
  and reach 0.333 ns.
- The IR drop assumes every strap at the supply, and no drop from the chip's grid was
  analysed.
- The requirements' exit criterion on throughput is written for two lanes (one symbol per 36
  cycles). With the one lane that the cell count selects, the slot is 60 cycles
  (``FIGURE cycles_per_symbol 60`` in signoff-9, and on the RTL and the netlist in route-15's
  exit figures), which the locked goal accepts through the requirement's formula.
- 256-QAM does not converge blind on the strong late echoes of the design review's first case
  (``runs/model_study.rst``), so the backward-sweep benefit is shown on 16- and 64-QAM only.

Hand-off views
--------------

``make views`` writes the hand-off set from the ECO database that the sign-off run judged
(``results/ihp-sg13g2/louth_beq/eco/6_final.odb``) into ``views`` under the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``louth_beq.gds``
     - the finished GDS, SRAM layouts merged
   * - Abstract
     - ``louth_beq.lef``
     - shapes as drawn (no bloating), so the reserved Metal5 tracks stay open; the block's
       own blockages on those tracks are left out
   * - Timing models
     - ``louth_beq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional mode, each written in a session with only its own corner loaded, input
       checks moved by the on-chip derate
   * - Netlists
     - ``louth_beq.v``, ``louth_beq_power.v``
     - without and with supply connections, physical-only cells removed
   * - Parasitics
     - ``louth_beq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off run's extraction of the same database where it exists, else OpenRCX
   * - Constraints
     - ``louth_beq.func.sdc``, ``louth_beq.shift.sdc``
     - written out with the port budgets resolved to numbers and reference pins
   * - Rule report
     - ``louth_beq_rule_report.txt``
     - the manufacturability rules on the same database (``make routed-rules``)
   * - Manifest
     - ``louth_beq.manifest``
     - the commit, the number of files changed against it, the database's sha256, where the
       parasitics came from, and the sha256 of every view above

The sign-off run's parasitics are taken only when its ``report.json`` lists the database with
the same sha256. They carry the sign-off via resistances and the RC of each corner (the
capacitance is scaled by 1.12 at slow and 0.88 at fast). Otherwise each corner is extracted
with the platform's OpenRCX rules, which hold one process corner, so those three files differ
only in name. The manifest says which was taken. On route-15 it names commit 41184b7, the
signoff-9 parasitics, and one tracked file changed against the commit, ``runs/signoff.csv``,
which the sign-off run writes with ``--record`` before the views are made.

.. list-table:: Worst slack of the views (ns)
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - Hold, fast
   * - sign-off run, route-15 (signoff-9 parasitics)
     - +0.287
     - +0.004
   * - sign-off run, eco-1 (signoff-5 parasitics)
     - +0.171
     - +0.033
   * - OpenRCX, platform rules, eco-1
     - +0.455
     - +0.053

With the sign-off run's parasitics the views give its own setup and hold figures. The driving
cell that the views leave out does not reach the worst hold path, which starts at a register.
OpenRCX was not run on route-15, since the signoff-9 parasitics matched the database. On eco-1
it read slow setup 0.28 ns better than the sign-off parasitics of the same database.

The rule report is copied only if it names the same database and is newer than it. The copy
of route-15 fails on 14.5 um of clock trunk wire below Metal4, which is an open item of the
block.

The timing models do not carry the driving cell of the block's SDC, since the model writer
would count its delay into every arc of the clock port. The supply pins appear in the models
as inputs without capacitance, as the model writer leaves them. The kit's fast SRAM views are
characterized at -55 C and the standard cells at -40 C, and the fast model combines both.

The models hold the functional mode, in which ``scan_en`` and ``test_mode`` are held at 0, so
they give those two pins no arcs. The shift mode is timed from the netlist, the SPEF and
``louth_beq.shift.sdc``, which carries ``scan_en``'s 16 ns budget against ``clk`` and ``hclk``
and its 40 ns bounds into each clock.

The model writer leaves out every ``set_timing_derate``, whether it is global or set on
instances, library cells or checks, and it has no option that would take the derate in. The
output arcs can stay underated, because a chip that derates its cells by the same 5% scales
each of them as one path. A setup or hold constraint is the difference between the data path
to a register and that register's clock path, and the derate lengthens one while it shortens
the other, so the chip's derate does not reach it. We therefore move every input check of the
models after the writer:

- In each view session, after the model is written, the worst slack of every input against
  every clock is timed for setup and hold, with the input rising and falling, first with the
  SDC's derates and then without them. Paths to output ports are left out, since they form
  the model's combinational arcs. The budgets count from a reference pin inside the block, so
  the port's arrival is subtracted and only the paths behind the port count.
- ``scripts/model_derate.py`` adds the underated slack minus the derated slack to the
  matching rise or fall constraint of each setup and hold arc. It fails on an arc without a
  measurement and on a measurement without an arc.
- The writer's own file and the measurements stay beside the views as
  ``underated_CORNER.lib`` and ``derate_CORNER.tsv``, and the model's comment attribute says
  that the derate is included.

The writer's constraints are scalars, computed with ideal edges at the ports, and the slacks
are timed under the same conditions, so a moved constraint gives the derated slack exactly
there. A slower edge at the chip lengthens the first stages behind the port, and the derate's
share grows by 5% of that. At slow, a 0.15 ns transition on the inputs or on the clock port
moves the share by up to 4 ps, and on both by up to 8 ps. The scalar itself ignores the up
to 0.09 ns by which the same transition moves the slack, so the correction's own error is
small beside the writer's. These transition figures come from the views of an earlier drop
and were not read again on route-15.

The writer also gives ``hresetn`` a hold arc against ``clk``. The SDC sets the hold of that
crossing false, so there is no derated figure for it, and the arc is left as written.
``rst_n``, and ``hresetn`` against ``clk``, are bounded by ``set_max_delay
-ignore_clock_latency``, so their setup arcs take only the data path's share. The clock
latency arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) are delays and stay
underated, like the output arcs. A chip that also derates cell checks (``-cell_check``)
would derate the moved arcs a second time. On route-15, 317 constraints were moved in each
model. The largest moves are 0.252 ns at slow and 0.101 ns at fast (setup of ``samp_valid``),
and the table below gives them by port group.

Checks of the views
-------------------

``make views-checks`` runs two checks on the views. Each first meets a planted fault in a copy
of the views (``tests/faults``), which it must fail, and then judges the views themselves.

The model check (``scripts/model_check.tcl``) times the port paths of ``samp_`` inputs,
``soft_ready``, ``soft_`` outputs and ``ahb_`` ports for setup and hold, at slow and at fast,
once on the netlist with its SPEF and once on the Liberty model in a top of the same ports.
Both sessions read the clocks, derates, loads, mode and budgets of ``louth_beq.func.sdc``,
with the budgets counted from the clock port, since the model has no internal reference pin.
Each port is timed on its own clock only (``clk`` for the streams, ``hclk`` for AHB). A port
untimed in one view and timed in the other fails, and so does a group without a timed port.

The tolerance is 10 ps on the worst slack of every port. The model is a table of the same
timer's delays, so the only legitimate differences are the interpolation of its load table
and rounding, which stay within 3 ps here. 10 ps is a fifth of the 0.05 ns hold uncertainty
and about an eighth of the worst hold slack of a port path at fast (0.078 ns, ``soft_ready``
into ``u_drain.soft_valid``, in the views of route-15), so an error that passes it cannot take
away the hold margin that the ports keep. The block's worst hold slack (0.0039 ns) is on a
path from a register to an SRAM pin inside the block, which no arc of the model contains.

The planted fault makes the fast model's clock-to-output of ``soft_data[5]`` 25 ps faster.
On route-15 the check reports it at fast setup and hold (27 and 24 ps apart).

The table below is route-15's. The moves are read from the view sessions' measurements
(``derate_slow.tsv``, ``derate_fast.tsv``) and the differences from the model check, which
passed at slow and fast. The model as written was not timed against the netlist on route-15.
Because the moved model agrees with the netlist, the input checks as written are optimistic at
every port by the move, which is the derate's share. Once moved, they agree within 0.01 ps,
except the hold of ``ahb_hwdata[8]`` (0.8 ps at slow, 0.1 ps at fast). The output arcs are not
moved and agree within 3 ps as the writer gives them.

.. list-table:: Largest constraint move and largest difference of the moved model from the netlist, by port group (ns, route-15)
   :header-rows: 1

   * - Group
     - Check
     - Slow, move
     - Slow, model against netlist
     - Fast, move
     - Fast, model against netlist
   * - ``samp_`` inputs
     - setup
     - 0.252
     - 0.000
     - 0.101
     - 0.000
   * -
     - hold
     - 0.143
     - 0.000
     - 0.058
     - 0.000
   * - ``soft_ready``
     - setup
     - 0.225
     - 0.000
     - 0.095
     - 0.000
   * -
     - hold
     - 0.110
     - 0.000
     - 0.049
     - 0.000
   * - ``soft_`` outputs
     - setup
     - none
     - 0.002
     - none
     - 0.002
   * -
     - hold
     - none
     - 0.002
     - none
     - 0.002
   * - ``ahb_`` inputs
     - setup
     - 0.160
     - 0.000
     - 0.065
     - 0.000
   * -
     - hold
     - 0.064
     - 0.001
     - 0.027
     - 0.000
   * - ``ahb_`` outputs
     - setup
     - none
     - 0.003
     - none
     - 0.003
   * -
     - hold
     - none
     - 0.002
     - none
     - 0.002

The moved checks agree this closely because the correction and the check time the same
derated paths. The check still tests it on its own terms, since it reads the netlist and the
hand-off SDC in fresh sessions, where the view session read the database with reference pins.
What neither can see is a transition at the ports, which the scalar constraints ignore (see
above). The inputs ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` are read by no register, and
neither view times them.

The abstract check (``scripts/abstract_check.py``) reads the LEF with OpenROAD and the GDS
with KLayout, and requires the following:

- every LEF pin shape has a pin shape of the same layer and coordinates in the GDS, and a GDS
  label of the pin's name lies inside one of its shapes
- every GDS pin shape and label belongs to a LEF pin
- no Metal5 obstruction lies within the keep-out of a reserved track, with the keep-out for
  each shape's width and run taken from ``flow/lib/reserved_tracks.tcl``
- obstructions stand on Metal1 to Metal5 and TopMetal1 only, and TopMetal2 holds no shape in
  either view

On route-15 it passes: 181 pins (110 shapes on Metal2, 69 on Metal3 and 174 on TopMetal1 for
VDD and VSS) and 12,011 Metal5 obstructions clear of the tracks. Its two planted faults are
``samp_valid`` moved two Metal3 tracks up the west edge (y = 533.72 to 534.56 um), and a
Metal5 obstruction 0.2 um wide on the reserved track at y = 168.00 um, and it fails each.
