Synthesis repeatability
=======================

Release 1.0 (commit f8abd37) synthesizes to 45,205 cells and release 1.1 (commit d2384e8) to
44,894, both counted by ``flow/scripts/count_cells.py`` without the eight SRAMs. The two
releases have the same logic. The 311 cells come from ABC mapping that logic from a different
input order, and synthesis repeats byte for byte on identical input.

Cause
-----

Between the releases the RTL changed only in ``rtl/core/beq_scalar.sv`` and
``rtl/core/beq_slot_seq.sv``. The flow reads the RTL with ``read_slang -D SYNTHESIS ...
--ignore-assertions``, so the assertions and their new reset guards never reach synthesis.
Synthesis sees one part of the edit only: the ``derotator_strobes`` wire of ``beq_scalar``,
which has no load and is removed. Its concatenation still takes two numbers from the
frontend's count of anonymous nets in that module, so every later anonymous net of
``beq_scalar`` is renamed (``$70y`` becomes ``$72y``). Yosys walks its objects in the hash
order of their names, so the canonical RTLIL of the two releases lists the same objects in a
different order.

- With source attributes dropped and anonymous numbers masked, the sorted lines of
  ``1_1_yosys_canonicalize.rtlil`` match exactly (39,353 lines and 3,533 cells in each).
- After the coarse stage both have the same 2,231 cells by type, and the generic gates
  entering the first ABC call are the same by type.
- The first ABC call gives 34,147 against 34,133 generic cells, and the mapping to the
  library widens that to 311 cells. Registers stay at 4,713, and the change is spread over
  every gate type (``nand2_1`` -324, ``buf_1`` +114, ``a22oi_1`` +44).

The two netlists were proven equal. Every register, clock gate and SRAM (4,750 instances,
with the same names and masters in both) was cut into ports matched by instance name, and
ABC's ``cec`` compared the remaining logic (5,291 inputs, 11,285 outputs)::

   ======== ABC command line "cec -v equiv/r10_r11/gold.aig equiv/r10_r11/gate.aig"
   Networks are equivalent.  Time =    10.52 sec

The same check on the release 1.1 netlist with one ``sg13g2_nand2_1`` swapped for an
``sg13g2_and2_1`` fails (``Verification failed for at least 1 outputs:  po12412``).

Runs
----

Each run is ``make synth`` in a fresh clone with an empty build folder, mostly two at a time
with ``NUM_CORES=1``. The netlist column compares ``1_2_yosys.v`` with the first run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL or setting
     - Cells
     - Netlist
   * - syn-10a
     - f8abd37
     - 45,205
     - reference
   * - syn-10b
     - f8abd37, second clone
     - 45,205
     - byte-identical
   * - syn-10c
     - f8abd37, ``NUM_CORES=2``
     - 45,205
     - byte-identical
   * - syn-10blank
     - f8abd37, eight blank lines at the top of ``beq_scalar.sv``
     - 45,205
     - identical apart from 374 source-location lines
   * - syn-10rename
     - f8abd37, ``z_valid`` renamed
     - 45,205
     - byte-identical
   * - syn-10seq
     - f8abd37 with release 1.1's ``beq_slot_seq.sv``
     - 45,205
     - byte-identical
   * - syn-10wire
     - f8abd37 with only the ``derotator_strobes`` wire added
     - 44,894
     - same as syn-11 apart from source locations
   * - syn-10scalar
     - f8abd37 with release 1.1's ``beq_scalar.sv``
     - 44,894
     - byte-identical to syn-11
   * - syn-11
     - d2384e8
     - 44,894
     - differs, same logic (``cec``)
   * - syn-10a and syn-11 with ``SYNTH_REPEATABLE_BUILD=1``
     - as above
     - 45,205 and 44,894
     - as without it, apart from source locations
   * - syn-10a and syn-11 with an ``autoname`` step after canonicalization
     - as above
     - 44,761 and 44,948
     - differ
   * - syn-10a and syn-10wire with ``autoname; sort``
     - as above
     - 45,316 and 44,944
     - differ

The flow's own synthesis repeats too: route-13a (commit 2570e7b) and route-14 (commit a82e3fc),
from two clones in two build folders, wrote byte-identical ``1_2_yosys.v`` files (sha256
``db65e401...``). The RTL is that of release 1.1 in both.

What is pinned
--------------

Nothing random needs a seed. For the same RTL text, ``config.mk``, SDC, flow scripts, tool
build and Liberty files the netlist is the same in any clone and at any thread count. No
setting keeps the count fixed across edits that leave the logic alone: ``SYNTH_REPEATABLE_BUILD``
strips source attributes only, and renaming every object (``autoname``, with or without
``sort``) moves both releases to new counts and keeps them apart. Over the same logic we saw
44,761 to 45,316 cells (1.2%).

- A cell count change of that size between two RTL versions says nothing about the logic. An
  equivalence check does, and sign-off's own equivalence check runs on every release netlist.
- A release is rebuilt exactly from its commit and the tool versions of the machine; the
  sha256 of its ``1_2_yosys.v`` identifies the netlist.
- ``floorplan_size.py`` sizes the die from the synthesized area, so this noise can move the
  die. Releases 1.0 and 1.1 both gave 2220.96 x 1398.6 um, and one renamed run gave
  2226.72 x 1402.38 um.

Not run: the equivalence check matches registers by name, so it was not used on the renamed
runs, which are compared by count only. Why a stand-alone Yosys session and the flow's
session give different first-ABC results from the same canonical file was not found. The
311 cells were not followed into placement or timing.
