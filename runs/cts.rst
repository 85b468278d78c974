Scan stitching and clock trees
==============================

The clock-tree stage (``make cts``) stitches the scan chains after detailed placement, builds
the designed ``clk`` trunk and the tree below it, hangs the SRAM clock pins on the register
tree, and repairs setup and hold at both corners. The committed run is that of commit e5f3dd0
in ``build/louth_beq``, on placement parasitics with the platform's clock wire RC. Nothing
here has been checked on routed or extracted parasitics.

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
  to 0.37 ns.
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

Leaf balance and the clock trunk rule
-------------------------------------

The routed databases of de1adc7 and 2ed94a8 fail the rule report's clock trunk item (4,313
and 5,974 um below Metal4 outside pin access). On de1adc7, 2,896 um of it lay on the short
nets that the leaf balance makes: an early leaf net's clock pins move behind a new series
``sg13g2_buf_4``, so the old leaf net becomes a trunk net a few microns long, and the
detailed router wires it on Metal2 and Metal3 inside the pins' own gcells. The global router
had given every trunk net the Metal4 to Metal5 range, and its guides hold Metal2 and Metal3
only in the pins' gcells.

A scratch run on the placement of 2ed94a8 (clock stage and global route only, 4 threads)
tried the other way: each early leaf net's own driver takes the first slower master, from
``sg13g2_buf_2`` through ``sg13g2_dlygate4sd3_1``, that brings it into the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Series buffers (committed)
     - Sized drivers (scratch)
   * - series leaf buffers / drivers sized
     - 940 / 0
     - 28 / 677
   * - trunk nets
     - 1,233
     - 321
   * - skew slow / fast, insertion slow (ns)
     - 0.363 / 0.382, 2.656
     - 0.367 / 0.392, 2.656
   * - worst clock sink slew at slow (ns)
     - 0.175
     - 0.521
   * - global route, slow setup / fast hold (ns)
     - +0.034 / +0.098
     - +0.049 / +0.100

``replace_cell`` drops the estimated parasitics of the swapped cell's nets, so each swap is
followed by a new estimate of both nets. Not checked: detailed routing, hold and slew on
extracted parasitics, and why 72 sinks end above the 0.5 ns slew that the balance allowed.
The change is not in the flow.
