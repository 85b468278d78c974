Model studies
=============

These are the studies run on the bit-accurate model (``python3 -m model.study``, about 12 s).
Every burst is generated with a fixed seed, so the figures below repeat exactly. MER is given
twice where it matters: from the slicer decisions (what ``MER_SIGNAL`` / ``MER_ERROR`` report)
and against the transmitted symbols, allowing for a 90 degree turn. The first flatters a
burst whose decisions are wrong, and the gap between them shows it.

Backward sweeps on late echoes
------------------------------

Bursts of 512 symbols at 35 dB SNR, four sweeps, with an echo of 0.3 two symbols late or
0.18 five symbols late (outside the forward window). Each burst runs twice: with the backward
sweeps taking their feedback from the previous sweep's stored decisions, as specified, and with
a zero decision line in backward sweeps, as a plan that cleared the feedback would behave.

.. list-table:: MER per sweep, decision / against the symbols (dB)
   :header-rows: 1

   * - Burst
     - Feedback in backward sweeps
     - Sweep 1 (fwd)
     - Sweep 2 (bwd)
     - Sweep 3 (fwd)
     - Sweep 4 (bwd)
   * - 16-QAM, 0.3 at 2
     - stored decisions
     - 13.3 / 13.0
     - 21.5 / 21.5
     - 33.4 / 33.4
     - 34.3 / 34.3
   * - 16-QAM, 0.3 at 2
     - zero
     - 13.3 / 13.0
     - 20.2 / 20.2
     - 30.1 / 30.1
     - 28.3 / 28.3
   * - 16-QAM, 0.18 at 5
     - stored decisions
     - 14.7 / 14.6
     - 18.3 / 18.3
     - 27.1 / 27.1
     - 32.9 / 32.9
   * - 16-QAM, 0.18 at 5
     - zero
     - 14.7 / 14.6
     - 13.9 / 13.8
     - 18.7 / 18.7
     - 14.7 / 14.7
   * - 64-QAM, 0.3 at 2
     - stored decisions
     - 17.0 / 12.8
     - 23.6 / 22.7
     - 34.0 / 34.0
     - 34.2 / 34.2
   * - 64-QAM, 0.3 at 2
     - zero
     - 17.0 / 12.8
     - 21.5 / 20.4
     - 32.1 / 32.1
     - 28.8 / 28.8
   * - 256-QAM, 0.3 at 2
     - stored decisions
     - 19.7 / 8.9
     - 21.3 / 10.2
     - 21.2 / 8.2
     - 21.0 / 6.4

With stored decisions the backward sweeps improve the burst every time the equalizer has
converged at all, and with a zero line they lose what the forward sweep gained (16-QAM at five
symbols falls from 27.1 to 14.7 dB in sweep 4). The fix of the feedback line works as
intended.

Two cases did not converge in 512 symbols and are not evidence either way. 64-QAM with the
echo five symbols late stays at 17 dB (11 to 13 dB against the symbols) with the step sizes of
the ``echo64`` case. 256-QAM does not acquire blind with either echo: the constant-modulus
sweep leaves the eye closed (8.9 dB against the symbols), and the decision-directed sweeps and
the phase detector cannot work from there. The 33 dB after sweep 1 that finding R1 of the design review
(doc/design_review.rst) assumed for this burst was not reached with any step size tried (constant-modulus shifts 4 to 12 at g = 6, loop
shifts kp 4 to 6). With a weaker echo (0.03, the ``qam256`` case) 256-QAM reaches 26.8 dB.

Phase detector matching
-----------------------

A 256-QAM burst of 2,048 symbols at 35 dB with a fixed 1 degree offset, taps frozen and the
loop open, so every symbol sees the same true phase error. An update is counted as false when
the chosen theta is more than half a sector (2.8 degrees) from the true error.

.. list-table::
   :header-rows: 1

   * - Sectors
     - No update
     - False update
   * - centred on zero, smallest \|theta\| wins
     - 32.8 %
     - 6.2 %
   * - edge at zero, first match wins
     - 39.3 %
     - 10.7 %

Centring a sector on zero and preferring the smallest match cut both figures, as expected.
The false updates that remain come mostly from the inner points, whose phase noise at 35 dB
(about 6 degrees on the (1,1) point) spans more than one sector. They set the loop jitter: a
closed loop with kp = 5 and ki = 12 holds about 0.5 to 0.7 degrees rms on 256-QAM, which costs
1 to 2 dB of MER at 35 dB.

Re-rotation of stored decisions
-------------------------------

The loop cannot produce a 90 degree slip on demand, so the study forces one: 90 degrees are
added to the phase accumulator after symbol N/2 of sweep 1. The detector is blind to 90
degree turns, so the loop stays there, as after a real slip. The backward sweep then reaches
the first half of the burst with a phase 90 degrees from the one its stored decisions were
made with. Echo 0.3 (16-QAM) or 0.2 (64-QAM) two symbols late, 10 degree start.

.. list-table:: Decision MER of the backward sweeps (dB)
   :header-rows: 1

   * - Burst
     - No slip
     - Slip, re-rotated
     - Slip, not re-rotated
   * - 16-QAM, N=512, sweeps 2 and 4
     - 22.8, 29.4
     - 22.9, 29.4
     - 21.9, 29.2
   * - 16-QAM, N=1024, sweep 2
     - 27.4
     - 27.3
     - 25.9
   * - 64-QAM, N=1024, sweep 2
     - 27.3
     - 27.3
     - 26.9

With re-rotation a slip costs nothing. Without it the backward sweep loses 0.4 to 1.5 dB and,
for the four-sweep burst, sweep 3 drops from 28.7 to 26.9 dB. The loss is smaller than the
corrupted feedback suggests, because the feedback taps adapt within the sweep.

Not covered
-----------

- A natural 90 degree slip was not found in any burst tried, so only the forced slip was run.
- The 256-QAM late-echo cases do not converge blind, so the backward-sweep result rests on
  16- and 64-QAM.
