Runs
====

One row a run that decided something. Timing is at the slow corner unless marked, in ns. Area
is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - lanes
     - cb3f7d2
     - synthesis at LANES 1 to 3
     -
     -
     -
     -
     -
     - 496,402 (L=1)
     - lanes.rst
   * - place-1
     - ec6f8cb
     - global and detailed placement
     - -0.535
     - -35.79
     - -0.509
     - not run
     - not run
     -
     - placement.rst
   * - place-2
     - 1fa91a7
     - global and detailed placement
     - +0.051
     - 0
     - -0.421
     - not run
     - not run
     - 649,214
     - placement.rst
   * - cts-1
     - e5f3dd0
     - scan stitching, clock trees, repair
     - +0.058
     - 0
     - +0.097 (fast)
     - not run
     - not run
     -
     - cts.rst
   * - route-scratch
     - 1888feb (scratch placement)
     - global route, detailed route in progress
     - -1.89
     -
     - -1.93
     - 0
     - 37 to 54
     -
     - route.rst
   * - place-3
     - 39eaede
     - placement with the channel blockages
     - -0.780
     - -2.32
     - -0.397
     - not run
     - not run
     - 652,553
     - route.rst
   * - cts-2
     - bbf1065
     - clock trees, leaf buffers at their load pins
     - +0.058
     - 0
     - +0.081 (fast)
     - not run
     - not run
     -
     - route.rst
   * - route-1
     - de1adc7
     - global route with repair, detailed route, route repair
     - +0.031 (global route)
     - 0
     - +0.086 (fast)
     - 0
     - 122
     -
     - route.rst
   * - signoff-1
     - de1adc7
     - fill, GDS, views, full sign-off run
     - -0.208
     - -0.738
     - -0.065 (fast)
     - 0
     - 122
     -
     - signoff.rst
   * - signoff-2
     - de1adc7
     - full sign-off run without the extra DRC rules, completed
     - -0.208
     - -0.738
     - -0.065 (fast)
     - 0
     - 0 (main deck)
     - 735,371
     - signoff.rst
   * - route-2
     - 2ed94a8
     - floorplan to GDS, Metal4 blocked over the SRAMs, route ECO (build/next)
     - +0.034 (global route), +0.530 (after the route ECO, OpenRCX)
     - 0
     - +0.050 (fast, after the route ECO)
     - 0
     - 0
     -
     - route.rst
   * - signoff-3
     - 2ed94a8
     - full sign-off run without the extra DRC rules
     - +0.267
     - 0
     - +0.032
     - 0
     - 0 (main deck)
     - 737,095
     - signoff.rst
   * - route-3
     - e4adb13
     - floorplan to GDS with repair margins on global routes (build/next2)
     - -0.040 (global route), +0.455 (after the route ECO, OpenRCX)
     - 0
     - +0.049 (fast, after the route ECO)
     - 0
     - 0
     -
     - route.rst
   * - signoff-4
     - e4adb13
     - full sign-off run without the extra DRC rules
     - +0.171
     - 0
     - +0.023
     - 0
     - 0 (main deck)
     - 739,540
     - signoff.rst
   * - eco-1
     - 9603039
     - ECO on the routed database of e4adb13: 7 drivers upsized, 1 hold buffer
     - +0.455 (OpenRCX, before)
     - 0
     - +0.049 (fast, before)
     - 0
     - 0
     -
     - route.rst
   * - signoff-5
     - 9603039
     - full sign-off run on the ECO database, SIGNOFF OPEN
     - +0.171
     - 0
     - +0.033
     - 0
     - 0 (main deck)
     - 739,670
     - signoff.rst
   * - route-4
     - 6470bf8
     - floorplan to GDS from an empty build folder, trunk nets routed again in fences, route
       ECO (release build)
     - +0.016 (global route), +0.112 (after the route ECO, OpenRCX)
     - 0
     - +0.057 (fast, after the route ECO)
     - 0
     - 0
     -
     - signoff.rst
   * - signoff-6a
     - 6470bf8
     - full sign-off run on the ECO database of route-4, FAIL on setup
     - -0.361
     - -0.674
     - +0.025 (fast)
     - 0
     - 0 (main deck)
     - 719,506
     - signoff.rst
   * - eco-2
     - f8abd37
     - ECO on the route-4 database with sign-off's capacitance factors: 11 drivers upsized for
       load, 2 for setup, 1 hold buffer
     - -0.361 (before, sign-off factors)
     - -0.7 (before)
     - +0.052 (before)
     - 0
     - 0
     -
     - signoff.rst
   * - signoff-6
     - f8abd37
     - full sign-off run on the eco-2 database, SIGNOFF PASS
     - +0.308
     - 0
     - +0.025
     - 0
     - 0 (main deck)
     - 719,627
     - signoff.rst
   * - views-2
     - f8abd37
     - hand-off views of the eco-2 database with the signoff-6 parasitics, model and abstract
       checks pass
     - +0.308
     - 0
     - +0.021 (fast)
     -
     -
     -
     - signoff.rst
   * - exit-2
     - f8abd37
     - exit figures on the eco-2 netlist: 60 cycles a symbol, MER 26.83 dB as the model
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - signoff-6r
     - b6c9ce9
     - release 1.0 rebuilt from an empty build folder to its sign-off run (8 threads), for the
       skew by sink group; the same 16 recorded figures as signoff-6
     - +0.308
     - 0
     - +0.025
     - 0
     - 0 (main deck)
     - 719,627
     - cts.rst
   * - signoff-7
     - d2384e8
     - release 1.1: ``make -k signoff`` from an empty build folder, synthesis to views and own
       scripts (8 threads, 53 minutes, beside signoff-6r), SIGNOFF PASS; the rule report fails
       on trunk wire below Metal4
     - -0.058 (global route), +0.160
     - 0
     - +0.058
     - 0
     - 0 (main deck)
     - 693,821
     - signoff.rst
   * - signoff-7r
     - d2384e8
     - ``signoff run --release`` on the signoff-7 database, SIGNOFF PASS (30 checks)
     - +0.160
     - 0
     - +0.058
     - 0
     - 0 (main deck)
     - 693,821
     - signoff.rst
   * - drc-extra-1
     - d2384e8
     - sign-off's DRC with the kit's extra rules on the signoff-7 database (``make extra-drc``,
       4 threads, 90 minutes), passes
     -
     -
     -
     -
     - 0 (main and extra rules)
     -
     - signoff.rst
   * - trunk-scratch
     - b946fa8 (rebuild)
     - detailed-route passes alone on the rebuild's global route: trunk pass, then three main
       passes with the trunk free, marked do-not-touch, made special, or with its guides held
       aside (4 to 6 threads)
     -
     -
     -
     - 0
     - 0 (trunk pass), 63 / 63 / 31 / 64 after three main passes
     -
     - route.rst
   * - route-12a
     - 99cac82
     - clean clone, ``make -k signoff NUM_CORES=8``, restarted at the clock stage; trunk pass
       and detailed route done, route repair's antenna round at 28 markers after eight passes
       when recorded
     -
     -
     -
     - 0
     - 0 after the detailed route; 28 in the route repair
     -
     - route.rst
   * - route-13a
     - 2570e7b
     - clean clone, ``make -k signoff NUM_CORES=8``, 126 minutes; SIGNOFF FAIL (electrical:
       slew 2.567 ns on a drain net round ``soft_mem1``, 28 items pass); rule report 201.3 um of
       trunk wire below Metal4 on 18 trunk nets routed again after the detailed route
     - +0.130
     - 0
     - +0.060
     - 0
     - 0 after every route stage
     - 695,160
     - route.rst, signoff.rst
   * - antenna-round-13
     - 2570e7b, and two trial changes not committed
     - the route repair's antenna round on route-12a's detailed-route database: signal pass first
       (kept), pin clearing, and the trunk free in its own pass (not kept)
     -
     -
     -
     -
     - 0 in each
     -
     - route.rst
   * - route-13b
     - 7f6f1d8
     - clean clone, ``make -k signoff NUM_CORES=8`` with the drain's registers held in channel C;
       stopped at global routing (overflow 3,008 at channel C's east end); the same placement
       change with 16 um and 30 um of free space beside each register (4 threads, to global
       routing): overflow 1,924 at 16 um, and ``FLW-0978`` at the clock stage at 30 um
     -
     -
     -
     - 3,008
     -
     -
     - signoff.rst
   * - antenna-probes-13
     - 2570e7b and d7b72a0
     - route-13a's route ECO repeated up to its first antenna check (4 threads) and with
       ``repair_antennas -diode_only`` (6 threads, stopped); a clean clone with an antenna
       ratio margin of 50 at global routing (6 threads, stopped after the trunk pass)
     -
     -
     -
     -
     -
     -
     - route.rst
   * - syn-10a to syn-11
     - f8abd37 and d2384e8, and edits of them not committed
     - synthesis only, one or two threads, fresh clones and empty build folders
     -
     -
     -
     -
     -
     -
     - synthesis.rst
   * - eco-14
     - a82e3fc
     - the ECO alone on route-13a's route-ECO database (4 threads), then ``signoff run --only
       slack,electrical,clocks``: all three pass, setup +0.324, hold +0.069 (fast)
     - 0.324
     - 0
     - 0.069
     -
     - 0
     -
     - signoff.rst
   * - antenna-probes-14
     - 8d46710 and trial scripts not committed
     - the route ECO's first antenna round repeated on route-13a's database in five sessions
       (2 to 6 threads), and the trunk stage with its own antenna repair (6 threads, stopped on
       ``DRT-1231``)
     -
     -
     -
     -
     - 0 after each routed round
     -
     - route.rst
   * - route-14 (signoff-8)
     - 8d46710
     - release 1.2: ``make -k signoff NUM_CORES=8`` in a clean clone with an empty build folder,
       synthesis to views and own scripts, 124 minutes (76 to the ECO database); SIGNOFF PASS
       (29 checks); the rule report fails on 27.5 um of trunk wire below Metal4 on 2 nets;
       ``make lanes`` and ``make clock-groups`` after it in the same clone
     - +0.324
     - 0
     - +0.069
     - 0
     - 0 after every route stage
     - 695,605
     - signoff.rst, route.rst, cts.rst
   * - signoff-8r
     - 8d46710
     - ``signoff run --release`` on the route-14 database (6 threads, 21 minutes), SIGNOFF PASS
       (30 checks)
     - +0.324
     - 0
     - +0.069
     - 0
     - 0 (main deck)
     - 695,605
     - signoff.rst
   * - drc-extra-2
     - 8d46710
     - sign-off's DRC with the kit's extra rules on the route-14 database (``make extra-drc``,
       4 threads); no verdict: front, back, wells and five of seven tiles finished without a
       marker, two tiles still running after 99 minutes, and the machine's cache with the run
       was gone before its end was read
     -
     -
     -
     -
     - no marker in the finished parts
     -
     - signoff.rst
   * - bench-reset
     - cdba54b
     - the testbench's new reset-crossing parts on the RTL of 01801b8 (each fails) and of
       a01d145 (all twelve runs pass); forced-order and level checks in a scratch copy
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - route-15
     - eebd1d3
     - ``make -k signoff NUM_CORES=8`` in a clean clone, 80 minutes (50 to the ECO database);
       then at 41184b7 (no flow input changed) ``make -k signoff`` again on the same build,
       25 minutes
     - +0.287
     - 0
     - +0.0039 (fast)
     - 0
     - 0 after every route stage
     - 699,517
     - signoff.rst, route.rst, cts.rst
   * - signoff-9a
     - eebd1d3
     - sign-off of route-15's database before the shift SDC's ``scan_en`` change, SIGNOFF FAIL
       on setup in the shift mode (-15.82 ns, ``scan_en`` to the ``hclk`` chain)
     - -15.820 (shift)
     -
     - +0.0039
     - 0
     - 0 (main deck)
     - 699,517
     - signoff.rst
   * - signoff-9
     - 41184b7
     - sign-off of route-15's database (``--record``), SIGNOFF PASS (28 checks, lock not
       applicable in the clone)
     - +0.287
     - 0
     - +0.0039
     - 0
     - 0 (main deck)
     - 699,517
     - signoff.rst
   * - signoff-9r
     - 41184b7
     - ``signoff run --release`` on route-15's database from the checkout (6 threads, 15
       minutes), SIGNOFF PASS (30 checks, the lock among them)
     - +0.287
     - 0
     - +0.0039
     - 0
     - 0 (main deck)
     - 699,517
     - signoff.rst
   * - lanes-bench
     - 9cb9b56
     - ``make lanes-bench``: the twelve bench runs on the RTL built with LANES = 2 and 3, 12 of
       12 pass at each (36 and 28 cycles a symbol); the planted snapshot-writer fault fails all
       twelve at LANES = 3
     -
     -
     -
     -
     -
     -
     - ../doc/verification.rst
   * - route-15r
     - a3704a1
     - ``make eco NUM_CORES=8`` in a clean clone with an empty build folder (52 minutes), then
       at 9cb9b56 (no flow input changed) ``make signoff NUM_CORES=8`` without ``-k`` on the
       same build (31 minutes): every part made, SIGNOFF PASS (28 checks), ``routed-rules``
       the one failed part, exit status 2; figures equal to route-15's
     - +0.287
     - 0
     - +0.0039 (fast)
     - 0
     - 0 (main deck)
     - 699,517
     - signoff.rst
   * - drc-extra-3
     - eebd1d3
     - sign-off's DRC with the kit's extra rules on route-15's database (``make extra-drc``,
       4 threads); no verdict when recorded: front, back, wells and five of seven tiles
       finished without a marker, tiles 0 and 4 still running after an hour
     -
     -
     -
     -
     - no marker in the finished parts
     -
     - signoff.rst
