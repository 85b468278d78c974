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
