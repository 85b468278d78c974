Integration notes
=================

These notes are for the chip team that places ``louth_beq``. The block is one flat hard macro
in IHP SG13G2 with eight SRAM macros inside. Its ports and registers are given in the
interface note. Figures marked as estimates rest on the placed database or on typical views
only, and are replaced by routed figures as they become available.

Outline and pins
----------------

The die is 2220.96 x 1398.60 um (aspect 1.59), with the core inset by 9.6 um on the west and
11.34 um on the south. Pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges, grouped by interface.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``samp_valid``, ``samp_ready``, ``samp_data[31:0]``, between the two capture memory pairs
   * - East
     - ``soft_valid``, ``soft_ready``, ``soft_data[31:0]``, ``soft_last``, at the soft memory
       channel
   * - North
     - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``
   * - South, near the west corner
     - ``clk``, ``rst_n``
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

The clock enters at the south-west corner, where the chip's clock spine ends. The sample
interface faces the decimator, which abuts on the west. The soft-decision stream drives the
statistics block across the die, so its outputs are registered and given a 4.2 ns budget.

Clocks and budgets
------------------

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
arrival at the block's registers, so the chip should balance its neighbours against the
block's insertion delay rather than against the clock pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay, in and out
     - Load assumed
   * - ``samp_*``
     - 3.4 ns
     - 10 fF
   * - ``soft_*``
     - 4.2 ns
     - 40 fF
   * - ``ahb_*``, ``irq``
     - 6.0 ns
     - 20 fF
   * - test ports
     - 50% of the period (func), 40% (shift)
     - 20 fF

Every input is assumed to be driven by an ``sg13g2_buf_4``. ``rst_n`` is asynchronous and
released inside the block through a synchronizer. ``hresetn`` is timed as an ``hclk`` input,
because the fabric releases it on an ``hclk`` edge. The mode is set by ``scan_en`` and
``test_mode``: both 0 in function, both 1 in scan shift.

Supplies and grid
-----------------

The block's supply pins are the TopMetal1 straps, VDD and VSS, 2.2 um wide, each net every
75.6 um, the two nets 37.8 um apart, running the full height of the die. The chip connects to
them from TopMetal2, which belongs to the chip and carries nothing of the block's. Inside,
Metal5 straps 0.9 um wide cross every SRAM and feed its Metal4 supply pins, and every Metal1
rail is fed at every TopMetal1 strap through its own via stack.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track across the whole die is the chip's. Metal5 is horizontal with a
pitch of 0.42 um and offset 0 from the die origin, so the reserved tracks lie at
y = 0, 1.68, 3.36 um and so on. The block has no shape on Metal5 within 0.31 um of a reserved
centreline, or 0.34 um for shapes at least 0.39 um wide with a parallel run of 1 um or more,
which leaves room for a 0.2 um chip wire at the tech LEF's spacing. The rule report confirms
this on the routed database.

Density
-------

Density is judged where the chip is filled, not on this block. Metal5 fill (2.0 um minimum)
cannot fit between reserved tracks 1.68 um apart, so the chip's own wires on the reserved
tracks and the fill it places elsewhere must bring Metal5 and TopMetal1 to the kit's minimum.

.. list-table:: Density of the placed database (estimate, before routing)
   :header-rows: 1

   * - Layer
     - Block density
   * - Metal5
     - 3.6%
   * - TopMetal1
     - 4.3%

Hand-off views
--------------

``make views`` writes the hand-off set from the routed database into ``build/louth_beq/views``.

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
     - functional mode, each written in a session with only its own corner loaded
   * - Netlists
     - ``louth_beq.v``, ``louth_beq_power.v``
     - without and with supply connections, physical-only cells removed
   * - Parasitics
     - ``louth_beq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted with the platform's rules, which hold one process corner
   * - Constraints
     - ``louth_beq.func.sdc``, ``louth_beq.shift.sdc``
     - written out with the port budgets resolved to numbers and reference pins
   * - Rule report
     - ``build/louth_beq/rule_report.txt``
     - the manufacturability rules on the routed database

The timing models do not carry the driving cell of the block's SDC, since the model writer
would count its delay into every arc of the clock port. The supply pins appear in the models
as inputs without capacitance, as the model writer leaves them. The kit's fast SRAM views are
characterized at -55 C and the standard cells at -40 C, and the fast model combines both.
