Slot cycle plan
~~~~~~~~~~~~~~~

Every symbol of a sweep takes one slot of P = 2 ceil(24/LANES) + 12 cycles: 60 cycles at one
lane, 36 at two and 28 at three. The same lanes filter the symbol and then update its taps.
Tap t (0 to 15 forward, 16 to 23 feedback) belongs to issue group g = t / LANES and is always
handled by lane t mod LANES, so there are G = 24 / LANES groups and one group is issued a
cycle. Tap t is written only by its own lane, which keeps the write-back free of lane muxes.

A lane has four register stages and a write-back register, and an operation issued in cycle c
of the slot moves as follows:

- cycle c: operand select. The lane's G:1 tap mux picks its tap of group g and rounds it to
  12 bits, and the data mux picks the matching line sample or decision. For an update the
  error bus (``errw`` for a forward tap, ``err`` for a feedback tap) replaces the tap.
- cycle c+1: the four 12 x 12 partial products.
- cycle c+2: the product sum. An update is also rounded here and shifted right by the
  multiple of four in its step m.
- cycle c+3: accumulate, or, for an update, the remaining shift by m mod 4, which completes
  rnd(p, m), and the tap add with saturation into the lane's write-back register.
- cycle c+4: write-back. The G taps of the lane take the register, and the clock gate of group
  g loads it at the end of this cycle (write-back at issue + 4).

The tap itself travels beside the products through stages 1 to 3, so the tap add uses the
value that the update read. Each complex tap has its own clock gate, which is open only in the
cycle its group is written back. At one and two lanes the forward and feedback sums share one
accumulator, which restarts at group 0 and at the first feedback group. At three lanes group 5
holds taps 15, 16 and 17, so there are separate forward and feedback accumulators.

The selects are decoded a cycle early to keep them off the long paths. The slot sequencer
gives the group of the next cycle, and the tap bank and the lanes register it as one-hot
selects, so the G:1 tap and data muxes are one AND-OR level behind flops. The update flag and
the choice of error bus are registered the same way. The write-back enables are registered
one-hot at the end of cycle c+3 and drive the clock gates directly.

Cycle plan
^^^^^^^^^^

Cycle numbers count from 0 at ``slot_start``. A strobe is high in the cycle given. A sum is
loaded into its accumulator at the end of cycle "last issue + 3", and its strobe and value then
appear together in the next cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - Slot length P
     - 60
     - 36
     - 28
   * - Filter issue, forward taps
     - 0-15
     - 0-7
     - 0-5
   * - Filter issue, feedback taps
     - 16-23
     - 8-11
     - 5-7
   * - ``yf_valid`` with y\ :sub:`f`
     - 19
     - 11
     - 9
   * - ``yb_valid`` with y\ :sub:`b`
     - 27
     - 15
     - 12
   * - ``err`` and ``errw`` sampled (update issue)
     - 34-57
     - 22-33
     - 19-26
   * - Tap write-back
     - 38-61
     - 26-37
     - 23-30
   * - Soft read at s-9 (backward sweep)
     - 32
     - 20
     - 17
   * - ``stored_valid`` with ``stored_word``
     - 35
     - 23
     - 20
   * - Capture read of the next word
     - 56
     - 32
     - 24
   * - ``dec`` or ``redec`` sampled, lines shift
     - 59
     - 35
     - 27
   * - Snapshot writes, when due
     - 2, 4, ... 24
     - 1-12
     - 9-19 and 28

Write-backs that fall at or beyond P land in cycles 0 and 1 of the next slot (0 to 2 at three
lanes), while that slot's filter issue reads groups 0 to 2, whose updates were written back
long before. At three lanes this overlap is what keeps the slot at 28 cycles. The feedback sum
is complete in cycle 11 but is strobed in cycle 12, because the scalar path needs ``yb_valid``
at least three cycles after ``yf_valid``. The update issue then starts in cycle 19, and its last three write-backs run
into the next slot.

The strobes meet the rules of the scalar path (see "Scalar path timing") at every LANES value.
With B the cycle of ``yb_valid``, the update issue starts in cycle B+7, the first cycle in
which ``errw`` is valid, and samples the error buses in its operand-select stage. The stored
word goes out in cycle B+8, inside the window B+3 to B+10, and its re-sliced decision comes
six cycles later, before the end of the slot. At one and two lanes the accumulator restarts
for y\ :sub:`b` right after ``yf_valid``, so y\ :sub:`f` must be taken in the strobe cycle.
The soft write can be delayed by one cycle, which ``soft_word`` allows because it holds until
the next B+1.

Read-after-write order of the taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Symbol k+1 must be filtered with the taps updated by symbol k. The update issues the groups in
the order the filter reads them, so group g is written back at the end of cycle U+g+4 (U is the
first update issue cycle) and read again in cycle P+g, in the next slot. The margin P-U-4 is
22 cycles at one lane, 10 at two and 5 at three. The slot sequencer (``beq_slot_seq``) holds
immediate assertions that no group is issued for filtering while an update of the same group
is in any of stages 1 to 3 or in the write-back register, and the tap bank relies on them. A
further assertion checks the registered update flag against the issue.

Memory reads and writes
^^^^^^^^^^^^^^^^^^^^^^^

All requests leave ``beq_core`` from registers. Read data arrives from a register in the third
cycle after the request. Per slot the sequence is:

- One capture read. A forward sweep at symbol s reads the word of symbol s+4, a backward sweep
  the word of symbol s-5. Its data is scaled to the 12-bit line format as it enters the sample
  line at the end of the slot. A word outside the burst is not read, and the line takes zeros
  instead.
- One soft write at s, in the cycle after ``soft_valid``. It waits one cycle if the soft read
  goes out in that cycle, so the single-port soft memories never see a read and a write
  together.
- In a backward sweep, one soft read at s-9, which this sweep has not yet written. For s < 9
  no read is made and the decision line takes zeros.

Lines
^^^^^

The sample line holds 16 samples and the decision line 8 decisions, each with its own clock
gate, and both shift only at the end of the slot (and during a fill). A forward sweep shifts
the sample line down by two samples and enters symbol s+4 at the top (samples 14 and 15). A
backward sweep shifts it up and enters symbol s-5 at the bottom (samples 0 and 1), so forward
tap i keeps meeting sample 2s-8+i in both directions. The decision line always holds
d\ :sub:`s-1` to d\ :sub:`s-8` in positions 0 to 7. A forward sweep enters its own decision
d\ :sub:`s` at position 0. A backward sweep enters the re-sliced decision of symbol s-9 at
position 7.

Sweeps
^^^^^^

On ``sweep_start`` the sweep controller pulses ``job_start`` to the scalar path and runs one
initialization pass of P cycles, in which the lanes write the job-start taps (group by group,
through the normal write-back). Each sweep then runs as follows:

1. ``sweep_start`` to the scalar path, with ``sweep_first``, ``sweep_backward`` and
   ``sweep_last`` held for the whole sweep. Sweep 1 is forward, and later sweeps alternate
   backward and forward, up to ``cfg_sweeps_m1`` + 1.
2. Fill. Eight capture reads go out in consecutive cycles, for symbols -4 to 3 (forward) or
   N+2 down to N-5 (backward), and the sample line shifts as each word returns. A forward
   sweep clears the decision line with eight zero shifts. A backward sweep reads the soft
   memory at N-2 down to N-9, one word at a time, passes each word to the scalar path and
   waits for its ``redec_valid`` before the next read. A symbol below 0 gives a zero at once.
3. One slot per symbol, from symbol 0 to N-1 or from N-1 to 0, without gaps.
4. A tail of P cycles without issue. It covers the last write-backs, the last soft write, the
   last loop update and the final snapshot of a forward last sweep.
5. For a further sweep, ``reverse`` is pulsed in the cycle after the tail, when the loop update
   of the last symbol is long complete, and ``sweep_start`` of the next sweep follows in the
   next cycle. After the last sweep ``sweep_done`` is pulsed instead.

The fill takes 13 cycles in a forward sweep. In a backward sweep each stored decision takes 11
cycles with the present scalar path (request, three cycles of read latency, six of re-slice
and the shift), about 90 cycles in all. We accept this, because it happens once a sweep.

Snapshots
^^^^^^^^^

In the last sweep, after the update of every symbol s with s mod 64 = 63, the 24 taps form
snapshot n = s / 64. Tap t goes to memory t mod 2 at word 16n + t/2, two taps a write, each as
the top 16 bits of its I and Q components. We take the words from the lanes' stage-1 tap
registers, so no extra tap mux is needed:

- Two lanes: the next slot's filter issue reads exactly two taps a cycle, in order, and each
  pair is written in the following cycle (cycles 1 to 12).
- One lane: the even tap waits one cycle in a 32-bit register for its odd partner.
- Three lanes: the filter issue reads three taps a cycle, faster than the two-tap write. The
  pairs are read instead in the lanes' idle cycles of the next slot, with each lane selecting
  its own group, which puts both taps of every pair on two different lanes in one cycle. Pairs
  0 to 10 are read in cycles 8 to 18, when every tap still holds the snapshot value, and pair
  11 (taps 22 and 23) in cycle 27, before the next update writes group 7 back.

After the last symbol of a forward sweep there is no next slot, so the tail provides the same
cycles without issue.

Status
^^^^^^

All three LANES values are implemented. Each was simulated at core level, with
``beq_scalar`` and memory models that return read data in the third cycle, on the ten bursts of
``tests/cases`` and on seven further bursts with the carrier loop frozen (1 to 2,048 symbols,
one to four sweeps). Soft decisions after every sweep, snapshots, MER sums and the final carrier
state matched the reference model bit for bit, no soft read met a soft write, the
read-after-write assertions held, and the slot measured 60, 36 and 28 cycles. The chip-level
testbench passed its twelve runs at one lane. It was not run at two or three lanes.
