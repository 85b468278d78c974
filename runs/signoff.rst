First full sign-off run
=======================

This is the first ``signoff run signoff/louth_beq.toml --record`` on a routed database, with
both modes (``func`` and ``shift``) at the slow, typical and fast corners. It ran on commit
de1adc7, with the flow's results in ``build/louth_beq`` (route repair, fill and GDS of that
commit), 8 cores, and started at 15:33. Its DRC with the kit's extra rules was still running 105 minutes in,
when this record was first written, so DRC, LVS, the verdict and ``signoff.csv`` are not in it
yet. Every miss stands in ``signoff/pending`` with its figure.

Checks
------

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
-----------------------

- DRC: the floorplan places ``snapshot_mem0`` and ``snapshot_mem1`` flush side by side, and
  their Metal1 and n-well shapes at the shared edge (x = 426 um, y = 1241 to 1387 um) break
  M1.b and NW.b1. The next floorplan needs a gap between them. These counts were read from
  the main deck's marker database while the run went on. The Metal4 shorts merge on one
  layer and do not show there.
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
--------------------------------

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
--------------

``make views`` wrote every view. Each corner's session times the design with its own SPEF and
only its own Liberty loaded, from the functional SDC without its driving cell::

    slow  setup WNS   -0.123 ns  TNS     -0.231 ns  hold WNS   -0.003 ns  TNS     -0.003 ns
    typ   setup WNS    2.101 ns  TNS      0.000 ns  hold WNS   -0.024 ns  TNS     -0.024 ns
    fast  setup WNS    2.742 ns  TNS      0.000 ns  hold WNS   -0.051 ns  TNS     -0.052 ns

The LEF abstract is 84 MB, because it keeps every shape as drawn so that the reserved Metal5
tracks stay open.
