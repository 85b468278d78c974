Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time later on the same terms. Each finding below is a failing case that was
worked through by hand. The last column names the test or run that covers it, so it can be
found in the testbench (``+test=NAME``), the model studies or the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the feedback taps cleared at a reversal, a backward sweep cannot cancel a late
       echo (0.3 two symbols late) because symbols s-1 to s-8 are not decided yet. MER fell
       from 33 dB after sweep 1 to 9.2 dB after sweep 2.
     - serious
     - All taps carry across sweeps. A backward sweep takes the feedback decisions from the
       previous sweep's soft decisions, re-sliced, reading symbol s-9 once per slot. Every
       sweep writes its soft decisions.
     - Model study of MER per sweep (runs/model_study.rst). Bench runs ``echo16`` and
       ``echo64`` (four sweeps, bit for bit).
   * - R2
     - A synchronized AHB reset drops the transfer in the first cycle after the release.
     - serious
     - The AHB domain takes ``hresetn`` directly. Only the copy sent to the core domain is
       synchronized.
     - Bench run ``ahb_reset`` (write and read-back in the first cycle after release).
       Recovery and removal on ``hresetn`` in the timing sign-off.
   * - R3
     - A job-register write just after start lands before the core has copied the registers,
       and after an AHB reset the busy flag reads 0 for two cycles while the core runs.
     - serious
     - The core copies the registers at start. AHB busy is the pending request or the
       synchronized core busy, whose synchronizer resets to 1. Start or job writes while
       busy get ERROR.
     - Bench runs ``ahb`` (writes in the first four cycles after start) and ``ahb_reset``.
   * - R4
     - A tap between 0x7FF800 and 0x7FFFFF rounds to -2048 at the 12-bit lane input.
     - serious
     - The rounding to 12 bits and every tap add saturate.
     - Bench run ``saturate`` and the model self-test.
   * - R5
     - After a reversal the carrier phase is one frequency step off and the last forward
       loop update is still in flight.
     - minor
     - At a reversal the loop waits for that update, subtracts the integral term from the
       phase and negates the integral term.
     - Bench run ``freqoffset``.
   * - R6
     - A sector edge at zero phase error gives missed and false matches when locked.
     - minor
     - Sectors are offset by half a sector, and of several matches the smallest phase error
       wins.
     - Model match statistics (runs/model_study.rst). Bench runs, bit for bit.
   * - R7
     - The centre tap met sample 2s+2 or 2s+1 instead of the symbol's own first sample.
     - minor
     - Forward tap i meets sample 2s-8+i.
     - Bench run ``ideal`` (soft decision s equals symbol s from sweep 1).
   * - R8
     - At three lanes the slot came to 29 or 30 cycles.
     - minor
     - Two error buses, and the next slot's filter issue overlaps the tail of the update where
       the tap is already written back.
     - Slot plan in the specification. Read-after-write assertion in the tap bank, active in
       every bench run. Goal ``slot_cycles_over_plan``.
   * - R9
     - Setting LANES from a short estimate could pick 1 or 3 lanes and miss the throughput
       goal.
     - serious
     - LANES is set from the first synthesis's logic-cell count, and the goal follows the
       requirement's formula through the bench's lanes figure.
     - runs/lanes.rst. Goal ``slot_cycles_over_plan`` in every sign-off run.
   * - R10
     - The reserved-track keep-out did not fit 1.0 um straps or two-cut TopVia1 landings.
     - serious
     - Keep-out of 0.31 um (0.34 um for wide shapes) from each reserved centreline. Straps of
       0.9 um and single-cut landings centred midway, reached by a short Metal4 jog.
     - Rule script on the placed and routed databases, seen to fail on a strap moved onto a
       reserved track.
   * - R11
     - The platform's 0.48 um Metal5 track grid puts wires on reserved tracks.
     - serious
     - Metal5 tracks at the tech LEF's 0.42 um pitch, routing blockages over every keep-out
       band.
     - Floorplan check in CI (track pitch, blockages). Rule script on the routed database.
   * - R12
     - Metal5 and TopMetal1 cannot reach the kit's density minimum on the block.
     - minor
     - Density is judged on the filled chip. The rule report gives each layer's density.
     - Density figures in the rule report.
   * - R13
     - A 0.3 to 0.5 ns SRAM clock lead used most of the skew budget.
     - serious
     - SRAM clock pins are balanced with the registers. Skew split 0.45 ns tree, up to 0.1 ns
       SRAM lead, 0.05 ns margin. SRAM input hold is met with delay cells.
     - Skew and insertion script after clock tree synthesis. Hold at both corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A backward sweep re-slices stored ``z`` values that were derotated at the previous
       sweep's phase. After a 90 degree slip in sweep 1, or from a 30 degree starting phase,
       the feedback decisions are wrong for hundreds of symbols.
     - serious
     - Before re-slicing, each stored ``z`` is rotated by its stored phase minus the backward
       loop's phase extrapolated to that symbol with the integral term. The initial line
       contents are treated the same way.
     - Model study with and without the rotation (runs/model_study.rst). Bench runs
       ``qam256``, ``echo16``, ``echo64``, ``freqoffset``.
   * - S2
     - An AHB reset alone can start a job: the start toggle returns to 0 and the core sees an
       edge before its handshake end is cleared.
     - serious
     - Start is a level request that resets to 0, and only its rise means start. The core
       begins only if the synchronized request is still high three cycles after it copied
       the registers.
     - Bench run ``ahb_reset`` (reset while idle starts nothing, reset right after a start
       withdraws it or the job completes correctly).
   * - S3
     - AHB busy could drop for one cycle between the acknowledge and the core busy, which
       cross through two synchronizers.
     - serious
     - The core's busy level is the acknowledge, so one synchronizer carries both, and the
       AHB side drops its request in the cycle it sees busy.
     - Bench run ``ahb`` (STATUS polled back to back at both hclk phases). The skew itself cannot be shown in RTL
       simulation. The crossing structure is checked by the sign-off crossings check.
   * - S4
     - Snapshot numbering and position were undefined when the last sweep runs backward.
     - minor
     - Snapshot n holds the taps after the update of symbol 64n+63, in either direction.
       Snapshots 0 to floor(N/64)-1 are valid.
     - Bench runs ``qam256`` and ``lengths`` (N = 101, last sweep backward), window reads
       compared with the model.
