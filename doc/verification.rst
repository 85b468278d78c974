Verification
============

The top-level testbench (``louth_beq_tb``) drives ``louth_beq`` only at its ports and checks
everything it can see there against the interface note and the vectors that the bit-accurate
model writes into ``tests/cases/``. It was written from ``doc/interface.rst`` and the
specification, not from the RTL. Verilator builds it with ``--binary --timing``, and each run
is selected by ``+test=NAME``. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every
check that fails prints an ``ERROR:`` or ``MISMATCH`` line first.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/louth_beq_tb.sv``
     - Clocks, resets, the design, a second AHB slave, the job sequence, result and snapshot
       checks, the twelve runs
   * - ``tb/ahb_master.sv``
     - Pipelined AHB-Lite master with a request list and back-to-back polling, protocol
       checks on every response
   * - ``tb/samp_source.sv``
     - Sample stream from ``samples.hex``, optional gaps, ``samp_ready`` checks
   * - ``tb/soft_sink.sv``
     - Soft-decision stream against ``soft.hex``, optional ``soft_ready`` stalls, hold checks

``clk`` takes its period from ``+period_ns`` and ``hclk`` runs at 13.333 ns, starting 2.9 ns
after ``clk`` so the two edges do not line up in a repeating pattern. Every bench input changes
1 ns after a rising edge of its clock, and every output is sampled at the falling edge, where it
already holds what the next rising edge takes. Verilator then never has to order the bench
against the design within one time step. ``scan_en``, ``test_mode`` and ``scan_in`` are held at
0.

Both resets start high and fall at time 0. A two-state simulation started from random values
could otherwise hold a reset low from the start, with no falling edge, and its flops would keep
their start values until the first clock edge. Outputs are judged from the fourth ``clk`` edge
in reset on, so a netlist started from random or all-ones state is not judged before the reset
has acted. Every bench variable is set before it is used, for the same reason.

The assertions in the RTL (the derotator strobes in ``beq_scalar``, the read-after-write order
in ``beq_slot_seq``) are judged only at clock edges where the core reset is high. The core
reset comes from a synchronizer, which can start low from a random start without an edge, so
the flops behind it are only cleared at the first ``clk`` edge.

Vectors
-------

Each case folder holds the job registers, 2N samples, N soft words, the three result
registers, 24 words for each of the floor(N/64) snapshots and the transmitted symbols. The
bench reads them with ``$readmemh`` and fails the run when a file is missing or its length
does not follow from ``JOB_LENGTH``.

.. list-table::
   :header-rows: 1

   * - Case
     - N
     - Sweeps
     - Purpose
   * - ``workload``
     - 1,024
     - 1
     - 256-QAM, sustained forward sweep
   * - ``qam256``
     - 512
     - 2
     - 256-QAM burst of the exit criterion, second sweep backward
   * - ``echo16``, ``echo64``
     - 256
     - 4
     - 16- and 64-QAM with a late echo
   * - ``saturate``
     - 512
     - 2
     - Low-level burst that drives a tap to saturation
   * - ``freqoffset``
     - 256
     - 4
     - Frequency offset across three reversals
   * - ``ideal``
     - 128
     - 1
     - Noiseless ideal channel
   * - ``len1``, ``len101``, ``len2048``
     - 1, 101, 2,048
     - 2, 2, 1
     - Shortest, odd and longest bursts

Checks in every job
-------------------

- Every soft word and ``soft_last`` is compared with ``soft.hex``, and exactly N words leave.
- ``MER_SIGNAL``, ``MER_ERROR`` and ``CARRIER`` equal ``results.hex`` after the job and read 0
  right after ``START``.
- Every valid snapshot is read through the window and compared with ``snapshots.hex``. A few
  words of each older snapshot that an earlier job of the run left must still read back, and
  words 24 to 31 read 0.
- ``samp_ready`` is low outside a capture, stays high from its rise until sample 2N-1 is taken,
  and never takes a word offered after the capture.
- ``soft_valid`` is low outside the drain, and with ``soft_ready`` held high it moves one beat a
  cycle. Data and ``soft_last`` hold while ``soft_valid`` is high and ``soft_ready`` low.
- ``CTRL.START`` reads 1 in the read that follows the ``START`` write, ``STATUS`` reads
  ``BUSY`` only until the job ends, ``DONE`` is set once the drain is complete and ``BUSY``
  falls within a few reads after it.
- ``irq`` rises only with ``DONE`` and ``IRQ_EN``, and falls when ``DONE`` is cleared.
- The cycles from the last accepted sample to the first soft decision are at least N slots a
  sweep and at most two slots and 100 cycles a sweep more, which covers fill, tail, reversal
  and the start of the drain. The slot is 2 ceil(24/L) + 12 cycles for the L read from
  ``CONFIG``.
- Every AHB response follows the protocol: ERROR in two cycles, no wait state on IDLE or BUSY,
  ready and OKAY while the bus is idle. The wait states follow the interface note (none for a
  job-register or ``STATUS`` write, one for a ``CTRL`` write or a register read, three for a
  result register read, at most 40 for a window read).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Cases
     - Adds to the checks above
   * - ``workload``
     - ``workload``
     - Plain job with no stalls. Prints ``FIGURE cycles_per_symbol`` (cycles from the last
       captured sample to the first soft decision, divided by N) and ``FIGURE lanes``. Its
       activity gives the power figure.
   * - ``qam256``
     - ``qam256``
     - Exit case, bit for bit, including MER and all eight snapshots.
   * - ``echo16``, ``echo64``
     - ``echo16``, ``echo64``
     - Four sweeps on a late echo, bit for bit.
   * - ``saturate``
     - ``saturate``
     - Saturating tap, bit for bit.
   * - ``freqoffset``
     - ``freqoffset``
     - Carrier across reversals, bit for bit.
   * - ``ideal``
     - ``ideal``
     - The ``z`` fields of soft decision s equal transmitted symbol s.
   * - ``lengths``
     - ``len2048``, ``len1``, ``len101``
     - Three jobs back to back. The 32 snapshots of the first job must survive the second and
       31 of them the third, and no result of one job appears in the next.
   * - ``stalls``
     - ``len101``
     - Random gaps on ``samp_valid`` (new data on the bus in every gap) and random
       ``soft_ready`` low periods from a fixed seed.
   * - ``ahb``
     - ``len1`` (9 jobs), ``len101``, ``echo16``
     - ERROR for byte, halfword and doubleword sizes, unaligned and unmapped addresses, writes
       to read-only registers and to the window. IDLE and BUSY transfers and transfers to the
       other slave change nothing. Field masks, read right after write, ``STATUS`` write 1 to
       clear. ``START`` and job-register writes at 0 to 3 idle cycles after ``START`` get
       ERROR and change nothing. ``STATUS`` read back to back from ``START`` to ``DONE`` at two
       phases never shows ``BUSY`` low before ``DONE``. ``irq`` against ``IRQ_EN`` and
       ``DONE``. During a four-sweep job, window reads return the old or the new snapshot word
       and never go back to the old one, results read 0 while busy, and writes in capture and
       in the sweeps get ERROR.
   * - ``core_reset``
     - ``len101`` (four lost jobs, one complete)
     - ``rst_n`` asserted between clock edges during capture (cutting a window read, which
       must end with ERROR), in the cycle after sample 2N-1 is taken, during the sweeps,
       during the drain and while idle.
       ``samp_ready`` and ``soft_valid`` are low 0.5 ns later and stay low. The job registers
       and ``CTRL`` keep their values, ``CORE_RESET`` and ``LOST`` are set and ``DONE`` is not,
       ``START`` and window reads get ERROR. An access in the first ``hclk`` cycle after the
       release is served, and ``START`` written as soon as ``CORE_RESET`` reads 0 gives a job
       that matches its vectors. Then three sweeps of ``rst_n`` in 1 ns steps. Against
       ``STATUS`` read back to back, over two ``hclk`` periods in capture, sweep and drain of a
       24-symbol job (81 tries), every read with ``BUSY`` 0 must show ``DONE`` or ``LOST``.
       Across a window read of a non-zero tap (about 159 tries), the read must end with ERROR
       or the stored word, and a result read while ``CORE_RESET`` is 1 with ERROR. Across a
       result read after a ``len1`` job (79 tries, the three registers in turn), ERROR or the
       stored word.
   * - ``ahb_reset``
     - ``len101`` (1 to 5 jobs)
     - ``hresetn`` in mid-job: registers return to their reset values, a ``CTRL`` write and
       read-back at the first edge after the release are taken, ``BUSY`` reads 1 and
       job-register writes get ERROR, and the job still matches its vectors and reports
       ``DONE``. ``hresetn`` while idle three times, with a ``STATUS`` read, a ``START`` and a
       job-register write at the first edge after the release, starts no job (``samp_ready``
       low for 250 cycles). ``hresetn`` 0 to 3 cycles after ``START`` either withdraws the
       request (no sample taken, ``BUSY`` and ``DONE`` read 0) or lets the job complete and
       match its vectors. Then ``hresetn`` in steps of an eighth of a ``clk`` period from one
       period before to five after the edge at which job control copies the job (48 tries).
       It must withdraw the request when it falls before the ``clk`` edge after the copy, and
       otherwise let the job run to ``DONE`` and match its vectors.

Every run has a watchdog. Each wait for the design is bounded by the job's expected length, a
transfer that waits more than 2,000 ``hclk`` cycles stops the run, and a run still going past
its deadline fails. A run stops after ten errors.

Results
-------

All twelve runs pass on the present RTL, built with ``LANES`` = 1, with the SRAM models built
with ``-DFUNCTIONAL`` and the kit's cell model for the clock gate. ``CONFIG`` reads 1 lane and
the workload gives 60 cycles a symbol, which is the planned slot (48/L + 12 = 60). Its 1,024
symbols took 61,585 cycles from the last sample to the first soft decision, so the fixed cost
of a forward sweep and the start of the drain is 145 cycles. An earlier build with two lanes
passed the same runs at 36 cycles a symbol.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``workload``
     - pass
     - 0.5
   * - ``qam256``
     - pass
     - 0.5
   * - ``echo16``
     - pass
     - 0.4
   * - ``echo64``
     - pass
     - 0.4
   * - ``saturate``
     - pass
     - 0.4
   * - ``freqoffset``
     - pass
     - 0.4
   * - ``ideal``
     - pass
     - 0.1
   * - ``lengths``
     - pass
     - 1.6
   * - ``stalls``
     - pass
     - 0.2
   * - ``ahb``
     - pass
     - 1.1
   * - ``core_reset``
     - pass
     - 1.2
   * - ``ahb_reset``
     - pass
     - 0.8

The wall times are from the sign-off's own bench build (``-O1``, one thread a run) in
signoff-9, 28 s for the check in all, beside other runs on the same machine. In ``ahb_reset``
the request was withdrawn for a reset 0 and 1 cycles after ``START`` and taken by the core at
2 and 3 cycles, and the sweep around the start check took 32 jobs and withdrew 16 requests, so
both outcomes were exercised. Two checks of the reset crossings need to reach inside the
design (core busy forced low ahead of the core reset, and the synchronized start request and
``link_ready`` watched for changes between ``clk`` edges), so they ran only in a scratch copy of
the testbench that is not kept (``runs/signoff.rst``).

Before the RTL existed the bench was run against a stand-in of the ports that is not kept in
the repository. A soft word changed in the stand-in gave ``BENCH FAIL`` with its ``MISMATCH``
line, and a sweep that never ended was stopped by the job timeout. We also ran eight single-bit
changes of the job units' RTL (operators and constants, drawn at random). Seven made at least
one run fail. The eighth, the reset value of the capture's done pulse, changes no output (see
below).

Other lane counts
-----------------

The RTL's top sets ``LANES`` = 1, the value that the cell count chose (``runs/lanes.rst``), and
the bench sets no parameter of the design. The sign-off's bench, mutant and coverage checks
therefore build one lane only, and the code that only two or three lanes switch on (the
two-lane snapshot writer, the three-lane writer's reads in the lanes' idle cycles, the lane
array and tap bank at more than one lane) is run by ``scripts/lanes_bench.py`` alone
(``make lanes-bench``, part of ``make test``). It copies the top with its ``LANES`` default set
to 2 and to 3, builds the bench of ``design.json`` on each copy with Verilator as the exit
figures script does, and makes all twelve runs from the same random start. Each run must end
in ``BENCH PASS``, and the workload run must report the lanes it was built with and at most
2 x ceil(24/LANES) + 12 cycles a symbol.

In run lanes-bench (commit 9cb9b56, whose RTL last changed in a01d145) all twelve runs pass
at both values. The workload gives 36 cycles a symbol at two lanes and 28 at three, the
planned slots. Both builds and all 24 runs took 43 s at 4 threads, and 42 s at 8 threads in
CI's run of ``make test`` on the same commit.

Its planted fault (``tests/faults/snapshot_start_or_arm.patch``) starts the three-lane snapshot
writer on either of its two conditions, the slot's start or the snapshot's arm, instead of on
both together. The writer then copies the taps in every slot, its ``busy`` output is high in
the last cycle of every slot, and the sweep never leaves its last state. Every run at three
lanes stops with no end-of-job interrupt. ``make test`` requires the script to fail with it,
with the ``qam256`` run among the failures.

We also made five more single changes to the snapshot writer, as scratch patches that are not
kept, and ran the script on each at the lane count that uses the changed line. Four made all
twelve runs fail: the count ending at cycle 26 instead of 27, pair 11's write dropped, the
two-lane even word taken from lane 1, and the three-lane pair's lane select taken modulo 2.
The fifth, the three-lane ``busy`` without its registered write enable, passed all twelve runs.
We did not prove that change equivalent; this is reasoning only. The sweep reads ``busy`` only
in a slot's last cycle (27 of 0 to 27). The write enable is high in cycles 9 to 19 and in cycle
0 of the next slot, and in the arm's slot the count is still running at cycle 27, so that term
of ``busy`` never holds the sweep.

Mutants
-------

The sign-off's mutant check (``signoff run signoff/louth_beq.toml --only
lock,design,bench,mutants``) was run on the present RTL and bench. It caught 28 of the 30
mutants drawn over all modules and 17 of the 20 in control logic, against bars of 26 and 14.
Five mutants survived, and the proof of equivalence in the check gave up on each of them within
its time limit. We traced each one from its place in the RTL to the ports. None of them changes
an output under any input that the interface note allows, so none has a test of its own. The
mutant numbers are those of the latest run.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Mutant
     - Change
     - Why no output changes
   * - 22, ``beq_mer.sv``
     - Error power added in every sweep, not only the last
     - ``beq_scalar`` loads the error power into the derotator only while ``sweep_last`` is high,
       and ``sweep_last`` cannot fall in the two cycles before the power reaches the
       accumulator, because it holds from the start of the last sweep until the next job is
       copied. The enable in ``beq_mer`` repeats that condition.
   * - 25, ``beq_sincos.sv``
     - Sign bit of the negated far table value stuck at 1 (quadrant 3 sine)
     - The far value is T[256-o] with o from 0 to 255, which lies between 13 and 2,048, so its
       negation always has bit 12 set.
   * - 97, ``beq_capture.sv``
     - Capture done pulse without reset
     - ``done`` is part of the capture clock gate's enable, so the gated clock runs while it is
       high and clears it at the first edge in reset, where ``samp_ready`` is already low. Job
       control stays in reset for at least two more edges and reads ``done`` only while it
       captures. The ``core_reset`` run asserts ``rst_n`` in the cycle where ``done`` is high,
       and with this change made by hand in a scratch copy of the RTL that run still passed.
   * - 98, ``beq_window_reader.sv``
     - ``read_word`` also loaded outside IDLE whenever the request and ``link_ready`` are high
     - The requester holds the address from its request until it sees the acknowledge, so the
       extra loads repeat the same word in READ and WAIT. Only in HOLD, once the AHB side has
       taken the data and registered the next address before the synchronized request falls,
       does ``read_word`` change. It then reaches only the snapshot address pins with the
       macros disabled and a selection register that is not taken, and IDLE loads it again
       before the next read.
   * - 107, ``beq_sweep_ctrl.sv`` (109 in an earlier run)
     - ``soft_pending`` set by every stored read of a backward sweep
     - The extra pending write repeats the slot's soft write, with the same word at the same
       symbol index, because the soft word and the symbol counter hold from ``soft_valid`` to the
       end of the slot. In the fill of a backward sweep it writes symbol N-1 with the word that
       the forward sweep left there. The repeated write never meets a soft read.

What the bench cannot see
-------------------------

- Metastability and synchronizer skew. The simulation has no delays, so every crossing
  resolves in a fixed number of cycles. The one-cycle gap between two synchronizers that the
  ``BUSY`` poll looks for can only appear if the logic allows it, and the crossings check of
  the sign-off covers the structure.
- ``STATUS`` is read once every two ``hclk`` cycles at best, because a read takes one wait
  state. The poll is run at both phases, on two jobs.
- Internal order. The read-after-write order of the taps and the slot plan are not visible at
  the ports. Only their result (bit-exact output and the sweep time) is.
- The exact cycle in which a ``STATUS`` write meets the end of a job, and a core reset within a
  few cycles of the end of a job, are not aimed at. Both outcomes are in the interface note.
- Unknown values. Verilator has two states, so the four-state run in Icarus covers outputs
  left unknown after reset. That run also fails on any assertion of the RTL that fires.
- Scan. Shift is covered by the scan shift simulation, not by this bench.
