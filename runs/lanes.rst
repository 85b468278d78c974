LANES from the first synthesis
==============================

The plan sets LANES, the number of complex multiply-accumulate lanes, from the first
synthesis: we count logic cells (buffers and ties aside) and take the value from 1 to 3 that
comes nearest the requirement's estimate of 32,000 cells. The slot then follows
2 x ceil(24/LANES) + 12 cycles.

We synthesized the full RTL of commit cb3f7d2 at each value with the flow's synthesis settings (``make lanes``,
Yosys with the ABC area script at the real clock, IHP slow-corner library) and counted the
netlists with ``flow/scripts/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - All cells
     - Cell area (um2)
     - Distance from 32,000
     - Slot (cycles)
   * - 1
     - 35,190
     - 44,012
     - 496,402
     - 3,190
     - 60
   * - 2
     - 41,756
     - 86,611
     - 575,007
     - 9,756
     - 36
   * - 3
     - 50,112
     - 103,484
     - 674,103
     - 18,112
     - 28

LANES = 1 comes nearest, so the RTL default is now 1 and the slot is 60 cycles, or
1.97 Msymbol/s at 118 MHz. The throughput goal of the sign-off configuration follows the
formula through the bench's lanes figure (48/L + 12 = 60).

Two things should be noted. The plan's cell budget expected about 35,000 cells at two lanes,
and the scalar path alone came to about 13,000 to 15,000 cells against its 10,500. The count
at two lanes is therefore about 9,800 cells over the estimate, where one lane is 3,200 over.
The requirements' exit criterion on throughput is written for two lanes (one symbol per 36
cycles). With one lane it is met in the form the formula gives it, one symbol per 60 cycles,
and this is listed as an open point against the requirements.

The buffer counts differ widely (8,800 at one lane, 44,900 at two) because ABC inserts
buffers on the critical paths it maps for delay. They are not logic and are left out of the
count, as the plan asks.
