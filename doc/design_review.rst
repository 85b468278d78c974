Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second round on the same terms gave S1 to S4. Each finding is a failing case worked
through the plan, with its severity and the fix now in the specification.

The last column names what covers the finding:

- a bench run, ``+test=NAME`` of ``tb/louth_beq_tb.sv``, with its vectors in ``tests/cases``
  and every job compared bit for bit with the model (soft decisions, results and snapshots)
- a model study (``python3 -m model.study``, ``runs/model_study.rst``) or the model's self-test
  (``make model-test``, ``model/selftest.py``)
- a flow check, by script and item name
- a sign-off check of ``signoff run signoff/louth_beq.toml``, by check and item
- a run record in ``runs/``

Where nothing covers a finding, or part of one, the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 32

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
     - Model study "Backward sweeps on late echoes": MER per sweep with and without the stored
       decisions, echoes of 0.3 at two and 0.18 at five symbols. ``+test=echo16`` and
       ``+test=echo64`` (256 symbols, four sweeps, echo 0.316 two symbols late). Not covered:
       the finding's own 256-QAM case, which does not converge blind in the model with either
       echo, and the echo five symbols late, which is in the study only.
   * - R2
     - A synchronized AHB reset drops the transfer in the first cycle after the release.
     - serious
     - The AHB domain takes ``hresetn`` directly. Only the copy sent to the core domain is
       synchronized.
     - ``+test=ahb_reset``: after a reset in mid-job, a ``CTRL`` write in the first ``hclk``
       cycle after the release and its read-back, and after a reset while idle, accesses at the
       first edges. Sign-off ``slack``, items ``recovery`` and ``removal`` (``hresetn`` to the
       AHB registers, both modes, three corners).
   * - R3
     - A job-register write just after start lands before the core has copied the registers,
       and after an AHB reset the busy flag reads 0 for two cycles while the core runs.
     - serious
     - The core copies the registers at start. AHB busy is the pending request or the
       synchronized core busy, whose synchronizer resets to 1. Start or job writes while
       busy get ERROR.
     - ``+test=ahb``: a second START and writes to all five job registers 0 to 3 ``hclk``
       cycles after START, each answered ERROR, the registers read back unchanged and the job
       compared with the model. ``+test=ahb_reset``: job-register writes right after an AHB
       reset in mid-job get ERROR and the job ends as the model's.
   * - R4
     - A tap between 0x7FF800 and 0x7FFFFF rounds to -2048 at the 12-bit lane input.
     - serious
     - The rounding to 12 bits and every tap add saturate.
     - ``+test=saturate`` (a low-level burst that drives the centre tap to 0x7FFFFF). Model
       self-test: every tap from 0x7FF800 to 0x7FFFFF gives operand +2047, and the
       ``saturate`` case reaches 0x7FFFFF with saturated operands.
   * - R5
     - After a reversal the carrier phase is one frequency step off and the last forward
       loop update is still in flight.
     - minor
     - At a reversal the loop waits for that update, subtracts the integral term from the
       phase and negates the integral term.
     - ``+test=freqoffset`` (four sweeps with a frequency offset). The offset is 0.3 degrees a
       symbol, not the finding's 2 degrees, and the run checks the RTL against the model's
       reversal rather than the size of the phase error.
   * - R6
     - A sector edge at zero phase error gives missed and false matches when locked.
     - minor
     - Sectors are offset by half a sector, and of several matches the smallest phase error
       wins.
     - Model study "Phase detector matching" (2,048 symbols of 256-QAM at a fixed 1 degree
       error, loop open: no update 32.8% against 39.3%, false updates 6.2% against 10.7%).
       Every bench run holds the RTL to the model's sectors.
   * - R7
     - The centre tap met sample 2s+2 or 2s+1 instead of the symbol's own first sample.
     - minor
     - Forward tap i meets sample 2s-8+i.
     - ``+test=ideal`` (soft decision s equals transmitted symbol s in sweep 1). Model
       self-test, item "ideal channel".
   * - R8
     - At three lanes the slot came to 29 or 30 cycles.
     - minor
     - Two error buses, and the next slot's filter issue overlaps the tail of the update where
       the tap is already written back.
     - Cycle plan for LANES 1 to 3 in the specification (``doc/spec/slot.rst``).
       Read-after-write assertions in ``rtl/core/beq_slot_seq.sv``, checked in every bench run.
       Sign-off ``goals``, item ``slot_cycles_over_plan``. Not covered: every bench run is at
       LANES = 1, so the 28-cycle slot of three lanes and its overlap are not simulated.
   * - R9
     - Setting LANES from a short estimate could pick 1 or 3 lanes and miss the throughput
       goal.
     - serious
     - LANES is set from the first synthesis's logic-cell count, and the goal follows the
       requirement's formula through the bench's lanes figure.
     - ``runs/lanes.rst`` (``make lanes``, counts at LANES 1 to 3). Sign-off ``goals``, items
       ``bench_lanes`` and ``slot_cycles_over_plan``, in every full run.
   * - R10
     - The reserved-track keep-out did not fit 1.0 um straps or two-cut TopVia1 landings.
     - serious
     - Keep-out of 0.31 um (0.34 um for wide shapes) from each reserved centreline. Straps of
       0.9 um and single-cut landings centred midway, reached by a short Metal4 jog.
     - ``scripts/rule_check.py``, item ``reserved_tracks``, on the placed database in CI
       (``make place-checks``) and on the routed one (``make routed-rules``). Planted fault
       ``tests/faults/strap_on_reserved_track.tcl``, run in CI.
   * - R11
     - The platform's 0.48 um Metal5 track grid puts wires on reserved tracks.
     - serious
     - Metal5 tracks at the tech LEF's 0.42 um pitch, routing blockages over every keep-out
       band.
     - ``scripts/check_floorplan.py``, items ``metal5_tracks`` and ``reserved_blockages``, in
       CI. ``scripts/rule_check.py``, item ``reserved_tracks``, on the routed database. No
       planted fault exercises the two floorplan items.
   * - R12
     - Metal5 and TopMetal1 cannot reach the kit's density minimum on the block.
     - minor
     - Density is judged on the filled chip. The rule report gives each layer's density.
     - ``scripts/rule_check.py``, items ``density_Metal1`` to ``density_TopMetal1``, reported
       and not judged, and the density table of the integration notes. Not covered: no check
       judges density, here or in sign-off.
   * - R13
     - A 0.3 to 0.5 ns SRAM clock lead used most of the skew budget.
     - serious
     - SRAM clock pins are balanced with the registers. Skew split 0.45 ns tree, up to 0.1 ns
       SRAM lead, 0.05 ns margin. SRAM input hold is met with delay cells.
     - ``scripts/clock_report.tcl`` (skew over every ``clk`` sink with the SRAM pins, slow and
       fast, insertion at slow) after the clock stage (``make cts``) and on the sign-off
       parasitics (``make clock-routed``). Sign-off ``slack``, items ``hold`` at three corners.
       The split itself is not judged, only the 0.6 ns total.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 32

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
     - Model study "Re-rotation of stored decisions" (a forced 90 degree slip, with and without
       the rotation). ``+test=qam256`` (30 degree start), ``+test=echo16``,
       ``+test=echo64`` and ``+test=freqoffset``. Not covered: a natural slip, which no burst
       tried in the model produced.
   * - S2
     - An AHB reset alone can start a job: the start toggle returns to 0 and the core sees an
       edge before its handshake end is cleared.
     - serious
     - Start is a level request that resets to 0, and only its rise means start. The core
       begins only if the synchronized request is still high three cycles after it copied
       the registers.
     - ``+test=ahb_reset``: a reset while idle takes no sample, and a reset 0 to 3 ``hclk``
       cycles after START either withdraws the request (no sample, no soft decision) or lets
       the job end as the model's.
   * - S3
     - AHB busy could drop for one cycle between the acknowledge and the core busy, which
       cross through two synchronizers.
     - serious
     - The core's busy level is the acknowledge, so one synchronizer carries both, and the
       AHB side drops its request in the cycle it sees busy.
     - ``+test=ahb``: ``STATUS`` read back to back from START to DONE at two ``hclk`` phases,
       BUSY never falling before DONE. Sign-off ``crossings``, which holds every crossing to
       the schemes of ``signoff/louth_beq.toml``, where core busy is one synchronized level.
       Not covered: the skew between two synchronizers, which RTL simulation cannot show.
   * - S4
     - Snapshot numbering and position were undefined when the last sweep runs backward.
     - minor
     - Snapshot n holds the taps after the update of symbol 64n+63, in either direction.
       Snapshots 0 to floor(N/64)-1 are valid.
     - ``+test=qam256`` (512 symbols) and ``+test=lengths`` (101 symbols), both with the last
       of two sweeps backward: every valid snapshot read through the window and compared with
       the model, and the unused words read as 0.
