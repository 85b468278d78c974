Global routing at the SRAM strips
=================================

The first global routes overflowed badly, and detailed routing has not yet completed on a
database of the committed flow. This records what was found and what the next run must carry.

What the report showed
----------------------

Most overflowing gcells had zero capacity, and almost all lay inside an SRAM, not in its halo
or pin row::

    violation type: Horizontal congestion
        srcs: net:_23542_
        comment: capacity:0 usage:1 overflow:1
        bbox = (1504.8000, 648.0000) - (1512.0000, 655.2000) on Layer -

That gcell lies 9 um inside ``soft_mem0``. Zero horizontal capacity means that Metal5 had no
track there either, although the SRAMs obstruct only Metal1 to Metal4.

Causes
------

- The global router blocks every routing layer over a BLOCK master, whatever its
  obstructions. Metal5 resources were 485,918 with the SRAMs in place, unchanged with every
  SRAM obstruction deleted, and 697,410 with the SRAM masters typed CORE. So the router saw no
  Metal5 over 1.06 mm2 of SRAM, and nets that had to cross a strip had no route at all.
- The placer fills the capture column's pin channels and gaps with core logic (31 to 45% of
  their area: tap registers and their clock gates, lane cells, repair buffers). 523 nets then
  cross an SRAM north to south, where no layer we may use runs north to south (Metal4 is
  obstructed, Metal5 is horizontal, TopMetal1 carries the grid).

Fixes
-----

``flow/louth_beq/route_global.tcl`` (commit 1888feb) types the SRAM masters CORE only for the
call that builds the routing grid, and BLOCK again right after, with Metal4 blocked over each
SRAM except a 14.4 um band along its pin edge. The layer adjustments stay at 0.65 (Metal2),
0.5 (Metal3) and 0.15 above. In scratch runs, partial placement blockages over the channels
steered global placement only and were deleted before detailed placement: 20% over the
capture channels and gaps, 40% over channel C, 25% south of ``soft_mem0`` and north of
``soft_mem1``. They are not in the committed floorplan yet.

.. list-table:: Global-route overflow (Metal2 / Metal3 / Metal4 / Metal5 / total)
   :header-rows: 1

   * - Run
     - Overflow
   * - earlier placement, stock settings
     - 209 / 316 / 129 / 150 / 804
   * - placement of 1fa91a7, stock settings
     - 2,599 / 840 / 6,990 / 5,456 / 15,885
   * - SRAMs typed CORE for the grid
     - 2 / 20 / 1,567 / 1,467 / 3,056
   * - and adjustments 0.3 / 0.3 / 0.15
     - 0 / 5 / 1,065 / 1,890 / 2,960
   * - and 20% blockages on the capture channels
     - 0 / 0 / 75 / 76 / 151
   * - and 40% on channel C, 25% beside the soft pair
     - 0 / 0 / 0 / 0 / 0

The last run routed 3,567,204 um of global wire in under 2 minutes. It ran on a scratch
placement with a stock clock tree without timing repair, so its slack at global route (setup
-1.89 ns, hold -1.93 ns) says nothing about the design. Antenna repair found 119 violations
(49 with the 30% margin), inserted 100 diodes, and left none. Detailed routing went from
10,078 markers after the first iteration to 37 to 54 from the twelfth on, all Metal4 shorts
against the SRAMs' supply pins, from 28 Metal4 guides inside SRAMs. The Metal4 band that
removes those guides was added after that run started and has not been through detailed
routing.

Not done: the blockages in the committed floorplan, a detailed route of the committed flow,
the rule script and the floorplan check on routed wires, extraction, routed timing, the GDS
and the views.
