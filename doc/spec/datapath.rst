Datapath
--------

The equalizer is a decision-feedback filter with 16 fractionally spaced forward taps
c\ :sub:`0` to c\ :sub:`15` and 8 feedback taps b\ :sub:`1` to b\ :sub:`8`, followed by a
carrier derotator, a slicer and an error unit. For symbol k the forward sum y\ :sub:`f` is
rotated by the conjugate of the carrier phasor w\ :sub:`k`, and the feedback sum, which works
in the derotated domain on exact constellation points, is added:

   z\ :sub:`k` = y\ :sub:`f` conj(w\ :sub:`k`) + sum over j of b\ :sub:`j` d\ :sub:`k-j`,
   with y\ :sub:`f` = sum over i of c\ :sub:`i` x\ :sub:`2k-8+i`

Forward tap i meets sample 2k-8+i, so the centre tap (i = 8) meets the symbol's own first
sample 2k and the window spans symbols k-4 to k+3. Samples outside the burst are zero. The
slicer gives the decision d\ :sub:`k`, the error unit gives e\ :sub:`k`, and every tap is
updated once per symbol with the same error:

   c\ :sub:`i` -= mu\ :sub:`F` conj(x\ :sub:`2k-8+i`) (e\ :sub:`k` w\ :sub:`k`),
   b\ :sub:`j` -= mu\ :sub:`B` conj(d\ :sub:`k-j`) e\ :sub:`k`

The carrier loop measures the phase error of z\ :sub:`k` and sets w\ :sub:`k+1`. Each stage
below is defined bit for bit. The Python model in ``model/`` follows these rules exactly and
writes the expected results in ``tests/cases/``.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

We use two helper functions throughout.

- rnd(v, n) is v divided by 2\ :sup:`n` and rounded half up: floor((v + 2\ :sup:`n-1`) /
  2\ :sup:`n`) for n > 0, and v itself for n = 0. In hardware it is an add of the
  constant followed by an arithmetic right shift.
- sat\ :sub:`m`\ (v) clamps v to the m-bit two's complement range, -2\ :sup:`m-1` to
  2\ :sup:`m-1`-1.

A *z unit* is one LSB of a 12-bit line sample. The equalizer output z, the decisions, the
errors, the slicer grid and ``JOB_CMA`` are all given in z units (or their square), and a
unit forward gain maps one z unit of sample onto one z unit of output.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
     - Formed as
   * - Input sample s (I or Q)
     - 16
     - integer
     - ``samp_data[31:16]`` and ``samp_data[15:0]``
   * - Line sample x
     - 12
     - 1 z unit
     - sat\ :sub:`12`\ (rnd(s, ``cfg_sample_shift``))
   * - Tap c\ :sub:`i`, b\ :sub:`j` (I or Q)
     - 24
     - 1.0 = 2\ :sup:`22`
     - Held in flops, every write saturated to 24 bits
   * - Tap operand
     - 12
     - 1.0 = 2\ :sup:`10`
     - sat\ :sub:`12`\ (rnd(c, 12))
   * - Real product
     - 24
     - exact
     - 12 x 12 signed
   * - Complex product part
     - 25
     - exact
     - sum or difference of two real products
   * - y\ :sub:`f`, y\ :sub:`b` (I or Q)
     - 29
     - 2\ :sup:`10` per z unit
     - Exact sum of 16 (or 8) complex products, never wraps
   * - Rounded forward sum q
     - 12
     - 1 z unit
     - sat\ :sub:`12`\ (rnd(y\ :sub:`f`, 10))
   * - cos, sin of w
     - 13
     - 1.0 = 2\ :sup:`11`
     - From the sine table
   * - z, d, e, e w (I or Q)
     - 12
     - 1 z unit
     - See the slicer and error unit
   * - Carrier phase phi
     - 24
     - 2\ :sup:`24` per turn
     - Wraps modulo 2\ :sup:`24`. Bits [23:8] are the 16-bit phase
   * - Integral term f
     - 24
     - phi LSBs per symbol
     - Two's complement, wraps modulo 2\ :sup:`24`
   * - Phase error theta, angles
     - 16
     - 2\ :sup:`16` per turn
     - theta lies in -8192 to 8191 (plus or minus 45 degrees)

The rounding of a tap to its 12-bit operand saturates. A tap from 0x7FF800 to 0x7FFFFF
therefore gives +2047, never -2048. One is 2\ :sup:`22`, so the largest gain is just under 2
and a unit centre tap reads as 1024.

The lanes form each complex product with its conjugation written out, so that the negation of
-2048 never has to fit in 12 bits. For a tap operand a and a data operand u the filter product
is (a\ :sub:`I` u\ :sub:`I` - a\ :sub:`Q` u\ :sub:`Q`, a\ :sub:`I` u\ :sub:`Q` + a\ :sub:`Q`
u\ :sub:`I`). The forward sum y\ :sub:`f` adds the 16 products of the forward tap operands
with the line samples, and y\ :sub:`b` adds the 8 products of the feedback tap operands with
the decisions d\ :sub:`k-1` to d\ :sub:`k-8`. Both are delivered to the scalar path exactly, as
29-bit two's complement values (the largest magnitude is 2\ :sup:`27`), so the rounding to
the scalar path's inputs is done there and is given under "Derotator".

The update product of a data operand u (a line sample, or a decision for a feedback tap) with
an error operand v (e w\ :sub:`k` for the forward taps, e for the feedback taps) is
conj(u) v, formed as

   p\ :sub:`I` = u\ :sub:`I` v\ :sub:`I` + u\ :sub:`Q` v\ :sub:`Q`,
   p\ :sub:`Q` = u\ :sub:`I` v\ :sub:`Q` - u\ :sub:`Q` v\ :sub:`I`

which is 25 bits. With the shift m taken from the step-size field of the tap's filter and the
sweep's error kind, each component of the tap is written as

   c <- sat\ :sub:`24`\ (c - rnd(p, m))   for m = 0 to 14

A shift of 15 freezes the update, so the tap keeps its value. The forward taps use
``cfg_mu_f_cma`` on the first sweep and ``cfg_mu_f_dd`` after it, and the feedback taps
``cfg_mu_b_cma`` and ``cfg_mu_b_dd``. Every tap of a symbol is updated with the same e and
e w\ :sub:`k`, with the line samples and decisions that the filter used for that symbol, and
with the tap values that the filter read.

The sample line holds 12-bit samples. A 16-bit input component s becomes
x = sat\ :sub:`12`\ (rnd(s, n)) with n = ``cfg_sample_shift`` (0 to 7), so a shift of 0 only
saturates. The decision line holds 12-bit decisions in z units, zero before symbol 0.

At job start every tap is zero except the centre forward tap, whose in-phase component is
0x400000 (1.0). The taps carry over unchanged from one sweep to the next.

.. include:: slot.rst

Derotator
~~~~~~~~~

The derotator holds w\ :sub:`k` = (C, S), the 13-bit cosine and sine of the carrier phase
(1.0 = 2048). The forward sum is first rounded to a 12-bit sample, q = sat\ :sub:`12`\
(rnd(y\ :sub:`f`, 10)), and then rotated by conj(w\ :sub:`k`) and added to the feedback sum:

   r\ :sub:`I` = q\ :sub:`I` C + q\ :sub:`Q` S,  r\ :sub:`Q` = q\ :sub:`Q` C - q\ :sub:`I` S

   z = sat\ :sub:`12`\ (rnd(r + 2 y\ :sub:`b`, 11))

Both r and 2 y\ :sub:`b` are at 2\ :sup:`11` per z unit. With w = (2048, 0) the rotation is
exact, so a unit centre tap with every other tap at zero gives z = x\ :sub:`2k`.

The derotator's four 12 x 13 multipliers are shared. Besides the forward sum they form the
error power and the signal power for the MER, the products of the constant-modulus error, the error rotated back
into the sample domain and the re-rotation of stored decisions, each in its own cycle of the
slot. The error rotation uses w\ :sub:`k` itself:

   (e w)\ :sub:`I` = sat\ :sub:`12`\ (rnd(e\ :sub:`I` C - e\ :sub:`Q` S, 11)),
   (e w)\ :sub:`Q` = sat\ :sub:`12`\ (rnd(e\ :sub:`Q` C + e\ :sub:`I` S, 11))

Slicer
~~~~~~

The slicer works on each component alone. With g = ``cfg_grid_shift`` and L = 4, 8 or 16
levels a component (16-, 64- or 256-QAM), a component v of z gives

   d = sat\ :sub:`12`\ ((2q + 1) 2\ :sup:`g`), q = clamp(floor(v / 2\ :sup:`g+1`), -L/2,
   L/2 - 1)

so decisions are the odd multiples of the grid step 2\ :sup:`g`, at most (L-1) steps from zero.
The outer decision fits 12 bits for g up to 9 (16-QAM), 8 (64-QAM) and 7 (256-QAM). The
slicer also re-slices stored decisions for a backward sweep.

Error unit
~~~~~~~~~~

After the first sweep the error is decision directed, e = sat\ :sub:`12`\ (z - d) for each
component. On the first sweep it is the constant-modulus error

   P = z\ :sub:`I`\ :sup:`2` + z\ :sub:`Q`\ :sup:`2`,
   D = rnd(floor(P / 2\ :sup:`8`) - R2, 4),
   e = sat\ :sub:`12`\ (rnd(z D, 10))

where R2 is ``JOB_CMA`` in units of 2\ :sup:`8` z units squared. D fits 13 bits without
saturation. R2 is E|a|\ :sup:`4` / E|a|\ :sup:`2` / 256 over the constellation in z units,
for example 3,379 for 16-QAM at g = 8 and 3,795 for 256-QAM at g = 6. Because the error scale is
fixed in z units, the constant-modulus step sizes depend on the grid shift. The slicer decision
d is formed on every sweep, for the decision line, the MER and the soft output.

Carrier loop
~~~~~~~~~~~~

The phase detector follows the theta-matching method of "A New Carrier Recovery Algorithm
Using theta-matching Method for QAM Demodulator", section 2.1, and "Blind Equalizer and Carrier
Recovery Circuit Using theta-matching Algorithm in QAM Signal Demodulator". It measures the
phase of z against the constellation points of the same power, which are known in advance,
and accepts a measurement only when it agrees with the previous symbol's.

Power level. The grid-unit power is p = min(floor(P / 2\ :sup:`2g`), 1023). The first-quadrant
points (a, b), with a and b odd and below L, have K distinct powers a\ :sup:`2` +
b\ :sup:`2` (K = 3, 9 and 32). Level j covers p from t\ :sub:`j-1` up to t\ :sub:`j` - 1, where
t\ :sub:`j` is the mean of powers j and j+1, t\ :sub:`-1` = 0, and the last threshold lies half
the last gap above the largest power (22, 110 and 478). A symbol with p at or above it has no
candidates.

Candidates. Level j lists its points (at most four) by increasing a, each with its angle
A = round(atan2(b, a) 2\ :sup:`16` / 2 pi). The tables are generated by ``model/tables.py``.

Angle of z. z is first turned by a multiple of 90 degrees into the first quadrant (x > 0 and
y >= 0 stay, x <= 0 and y > 0 become (y, -x), x < 0 and y <= 0 become (-x, -y), x >= 0 and
y < 0 become (-y, x), and zero stays zero). A CORDIC in vectoring mode then runs 14
iterations on X = 4x, Y = 4y and an angle register that starts at zero. Iteration i (0 to 13)
does X += Y >> i, Y -= X >> i and adds atan(2\ :sup:`-i`) when Y >= 0, and the opposite
otherwise, with arithmetic shifts of the old values and the arctangents in 16-bit phase units
rounded to the nearest integer (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
1). X and Y fit 16 bits. The result a\ :sub:`z` is taken modulo 2\ :sup:`16`.

Sectors and matching. For each candidate, t = (a\ :sub:`z` - A) mod 2\ :sup:`14`, the phase
error is theta = t, or t - 16384 when t >= 8192, and the sector is ((t + 512) >> 10) mod 16.
The 16 sectors are 5.625 degrees wide and sector 0 is centred on zero. A candidate matches
when its sector equals a sector of the previous symbol's candidates. Of the matching
candidates the one with the smallest \|theta\| gives the phase error, the first in table order
on a tie. With no match, or no candidates, theta = 0. The current sectors then replace the
previous ones (an empty set for a symbol without candidates). The previous set is cleared at
job start only.

Loop filter. With kp = ``cfg_loop_kp`` and ki = ``cfg_loop_ki``, and a shift of 15 turning
the term off,

   f <- f + rnd(256 theta, ki),   phi <- phi + f + rnd(256 theta, kp)

both modulo 2\ :sup:`24`, after every symbol. The integral term is updated first and the new
value is added to the phase. The gains are 2\ :sup:`-kp` and 2\ :sup:`-ki` in 16-bit phase
units, with eight fractional bits kept, so a small integral gain still moves f. A symbol with
theta = 0 still advances the phase by f.

Sine table. w = (C, S) is read from the 16-bit phase h = phi[23:8]. The index is
n = ((h + 32) >> 6) mod 1024, the quadrant n[9:8] and the offset o = n[7:0]. A quarter-wave
table T[0..256] = round(2048 sin(pi i / 512)) gives (T[256-o], T[o]), (-T[o], T[256-o]),
(-T[256-o], -T[o]) and (T[o], -T[256-o]) in quadrants 0 to 3. The table has 1,024 steps a
turn, so the angle error is at most 0.18 degrees, and phase 0 gives (2048, 0) exactly.

At job start phi = 0, f = 0, w = (2048, 0) and the previous sectors are empty.

Sweeps
~~~~~~

Sweep 1 runs forward (symbols 0 to N-1) with the constant-modulus error. Later sweeps run
backward and forward in turn with the decision-directed error. Every sweep writes the soft
decision of each symbol at its symbol index, so soft memory holds the latest sweep.

In every sweep feedback tap j weights the decision of symbol s-j, earlier in time. A forward
sweep shifts its own decision into the line after each symbol. A backward sweep has not yet
decided those symbols, so it takes them from the previous sweep's soft decisions. In the slot
of symbol s it reads the stored word of symbol s-9, which this sweep has not yet overwritten,
re-rotates and re-slices it, and shifts the result in at the far end of the line, so that the
line holds s-2 to s-9 for the next symbol. Symbols below 0 give zero decisions. At the start
of a sweep the line holds what precedes its first symbol: zeros for a forward sweep, and the
re-rotated, re-sliced stored decisions of symbols N-2 down to N-9 for a backward sweep.

Direction change. Every tap keeps its value. After the last loop update of a sweep the phase
is stepped back by one symbol and the frequency reversed, in that order:

   phi <- phi - f,   f <- -f

and w is read again from the new phase.

Re-rotation. A stored z was derotated at the phase that the earlier sweep had at that symbol,
which can differ from the backward loop's phase, for example after a 90 degree slip in the
earlier sweep. Re-slicing it unchanged then corrupts the feedback, so the stored z is first
rotated onto the backward loop's phase extrapolated to the stored symbol. For a stored word
with phase field p, m symbols ahead of the current symbol in the sweep's order (m = 9 in a
slot, 1 to 8 for symbols N-2 down to N-9 at the sweep start),

   h\ :sub:`e` = (phi + m f)[23:8],   h\ :sub:`s` = 256 p + 128,   a = (h\ :sub:`e` -
   h\ :sub:`s`) mod 2\ :sup:`16`

and with (C, S) read from the sine table at a, the re-rotated value is u = sat\ :sub:`12`\
(rnd(z\ :sub:`I` C + z\ :sub:`Q` S, 11)), v = sat\ :sub:`12`\ (rnd(z\ :sub:`Q` C - z\ :sub:`I`
S, 11)), which the slicer turns into the decision. phi and f are the loop's values before the
update of the current symbol. The 128 centres the truncated phase field.

Results
~~~~~~~

Soft decision. Each symbol's soft word is {z\ :sub:`I`, z\ :sub:`Q`, phi[23:16]}, with the
phase that derotated the symbol. The drain sends the last sweep's words in symbol order.

MER. Over the last sweep two 35-bit accumulators add the signal power d\ :sub:`I`\ :sup:`2`
+ d\ :sub:`Q`\ :sup:`2` and the error power e\ :sub:`I`\ :sup:`2` + e\ :sub:`Q`\ :sup:`2` of the
decision-directed error, whatever the sweep's error kind. ``MER_SIGNAL`` and ``MER_ERROR``
are each accumulator shifted right by 2, saturated to 32 bits unsigned. A sum of 2,048 terms
below 2\ :sup:`23` cannot exceed 2\ :sup:`34`, so only a degenerate burst can saturate. MER in
dB is 10 log\ :sub:`10` (``MER_SIGNAL`` / ``MER_ERROR``). Both accumulators clear at job
start.

Carrier. ``CARRIER`` holds f[23:8] in [31:16] and phi[23:8] in [15:0] after the last loop
update of the job.

Snapshots. Snapshot n holds the taps after the update of symbol 64n+63 in the last sweep,
whatever its direction, so snapshots 0 to floor(N/64)-1 are valid. Tap t (0 to 15 forward,
16 to 23 feedback b\ :sub:`1` to b\ :sub:`8`) goes to snapshot memory t mod 2 at word 16n +
floor(t/2), as {c\ :sub:`I`\ [23:8], c\ :sub:`Q`\ [23:8]}.

Job fields
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Meaning
   * - ``JOB_LENGTH``
     - [10:0]
     - N-1
   * - ``JOB_MODE``
     - [1:0]
     - Sweeps minus one
   * - ``JOB_MODE``
     - [5:4]
     - L = 4, 8, 16, 16 levels a component
   * - ``JOB_MODE``
     - [11:8]
     - Grid shift g, decisions at odd multiples of 2\ :sup:`g` z units
   * - ``JOB_MODE``
     - [14:12]
     - Sample shift, from the 16-bit input to the 12-bit line sample
   * - ``JOB_CMA``
     - [15:0]
     - R2 in units of 2\ :sup:`8` z units squared
   * - ``JOB_STEP``
     - [3:0], [7:4], [11:8], [15:12]
     - Update shifts m: forward and feedback on sweep 1, forward and feedback after. 15
       freezes the taps
   * - ``JOB_LOOP``
     - [3:0], [11:8]
     - kp and ki. 15 turns the term off

For a burst scaled so that one z unit is one sample LSB after the sample shift, g = 6, 7 and 8
for 256-, 64- and 16-QAM leave room for a rotated constellation and an echo in the 12-bit
line. The test cases use these values.

Scalar path timing
~~~~~~~~~~~~~~~~~~

The scalar path (``beq_scalar``) takes the two sums from the lanes and returns the errors, the
decision, the soft word and the next phasor. It is driven by strobes and has no LANES
parameter. Let Y be the cycle in which ``yf_valid`` is high and B the cycle of ``yb_valid``,
counted from ``slot_start`` in cycle 0. The core loads each sum into its accumulator at the end
of the cycle before its strobe, so at two lanes Y is cycle 11 and B is cycle 15. B must be at
least Y+3, because the rotated forward sum is ready in cycle Y+3 and z is formed from the
``yb`` inputs in cycle B without a register.

.. list-table::
   :header-rows: 1

   * - Output
     - Valid from
     - At two lanes
     - Held until
   * - ``soft_word``, ``soft_valid`` (one cycle)
     - B+1
     - 16
     - next B+1
   * - ``dec_i``, ``dec_q``
     - B+2
     - 17
     - next B+2
   * - ``err_i``, ``err_q``
     - B+5
     - 20
     - next B+5
   * - ``errw_i``, ``errw_q``
     - B+7
     - 22
     - next B+7
   * - w\ :sub:`k+1` inside the derotator
     - B+23
     - 38
     - used from the next Y
   * - ``redec_i``, ``redec_q``, ``redec_valid`` (one cycle)
     - S+6 for ``stored_valid`` in cycle S
     - 29 for S = 23
     - next result

The results above follow from the schedule of the path's register stages.

- The derotator's operand registers are loaded in the cycle its input is formed, its products
  are registered a cycle later, and the sum with its rounding constant is used in the cycle
  after that. The loads fall in cycle Y (forward sum), B+1 (signal power, last sweep only),
  B+2 (modulus product, first sweep only), B+3 (error power, last sweep only), B+4 (error
  rotation) and S+2 (stored decision).
- The phase detector gives theta in cycle B+18. The loop filter registers the two scaled
  steps, writes f at the end of B+19 and phi at the end of B+20. The sine table is looked up
  in B+21 and its registered output is selected into w in B+22.
- The MER accumulators add \|d\|\ :sup:`2` at the end of B+4 and \|e\|\ :sup:`2` at the end
  of B+6.
- A stored word is re-rotated with phi + 9f in a slot, or with phi + m f during the preload,
  both kept ready in registers before the word arrives. Its angle is registered in cycle S,
  looked up in S+1 and loaded into the derotator in S+2, and its slice is registered in S+5.

We take the following rules on the strobes from this schedule.

- The next slot's Y must come after B+22.
- ``stored_valid`` in a slot must fall in B+3 to B+10 (cycles 18 to 25 at two lanes), so that
  the re-rotation finds the derotator and the sine table free and reads the loop before this
  symbol's update.
- At the start of a backward sweep the eight words of symbols N-2 down to N-9 are presented
  in that order, after ``sweep_start`` and before the first ``slot_start``, at most one a
  cycle. Words for symbols below 0 are not presented, and the core shifts in zero for them.
  Stored words are taken only while ``sweep_backward`` is high.
- ``reverse`` must come after B+20 of the last slot, and ``sweep_start`` must follow it by at
  least one cycle, because the preload phase is formed from phi and f in the cycle of
  ``sweep_start``.

The core meets these rules at every LANES value. It samples ``errw`` from cycle B+7 and sends
``stored_valid`` in cycle B+8 (cycles 22 and 23 at two lanes), and its next Y comes 25 cycles
after B even at three lanes. The MER outputs settle 7 cycles after the last B of the job, and
``carrier_phase`` and ``carrier_freq`` at B+21.

Model and vectors
~~~~~~~~~~~~~~~~~

``model/`` holds the bit-accurate model (``python3 -m model.selftest`` checks it), the
vector generator ``python3 -m model.cases``, which writes ``tests/cases/``, and the studies
(``python3 -m model.study``), recorded in ``runs/model_study.rst``.
