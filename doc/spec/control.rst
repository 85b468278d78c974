Control
-------

The job units sit around the equalizer core. On the AHB side (``hclk``) are the AHB-Lite
slave with the register file and the requester of snapshot window reads. On the core side
(``clk``) are job control, the capture sequencer, the drain, the window reader and the memory
ports with all eight SRAMs. Every signal that passes between the two domains goes through
``beq_crossings``, which holds all synchronizers and reset synchronizers of the block.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``beq_ahb_slave``
     - hclk
     - Bus protocol, register file, AHB ends of the start, busy and done handshakes
   * - ``beq_window_requester``
     - hclk
     - AHB end of the window handshake
   * - ``beq_crossings``
     - both
     - Reset synchronizers, level synchronizers
   * - ``beq_job_control``
     - clk
     - Start handshake, job copy, phase sequencing, end of job
   * - ``beq_capture``
     - clk, gated
     - Sample stream to capture memory
   * - ``beq_drain``
     - clk, gated
     - Soft memory to soft stream
   * - ``beq_window_reader``
     - clk
     - Core end of the window handshake
   * - ``beq_memory_ports``
     - clk
     - SRAMs, port selection, read data selection, snapshot arbitration

Job flow
~~~~~~~~

A job goes through the following steps.

1. The host writes the job registers and then ``CTRL.START`` = 1. The AHB side raises the
   start request, a level, and ``STATUS.BUSY`` reads 1 from then on.
2. Job control sees the synchronized request, copies the job registers into its own flops
   (the ``cfg_`` outputs to the core) and raises its busy level. Busy is the acknowledge. The
   AHB side drops the request in the cycle it sees the synchronized busy, so ``STATUS.BUSY``
   = request OR synchronized busy has no gap.
3. Three core cycles after the copy, job control checks the synchronized request again. If it
   is still high the job begins, otherwise the core drops busy and returns to idle (see
   "AHB reset alone").
4. Capture. ``samp_ready`` rises and exactly 2N samples are taken.
5. ``sweep_start`` is pulsed and job control waits for ``sweep_done``.
6. Drain. The N soft decisions leave in symbol order, ``soft_last`` with symbol N-1.
7. End. Job control waits until the request is low and the AHB domain has been out of reset
   for at least eight core cycles, raises its done level, and drops busy four cycles later.
   The done level stays high until the next copy. The AHB side sets ``STATUS.DONE`` on the
   rising edge of the synchronized done level, and ``irq`` follows one hclk cycle later when
   ``CTRL.IRQ_EN`` is 1.

The configuration seen by the core is the copy, so it stays stable from ``sweep_start`` to
``sweep_done`` whatever happens on the AHB side.

Capture
~~~~~~~

``samp_ready`` is a flop that is set by the capture start and cleared by the acceptance of
sample 2N-1. A sample is accepted at a rising edge where ``samp_valid`` and ``samp_ready`` are
both high. It is registered with its index and written in the next cycle as one half-word of
the capture memory, using the bit mask. Capture therefore takes one sample per cycle, and the
last write is issued in the cycle after the last acceptance, before ``sweep_start`` rises.

Drain
~~~~~

The drain reads symbols 0 to N-1 from the soft memory and sends them through a five-entry
buffer and an output register. A read needs five cycles to reach the output register (request,
macro, pin register, selection register, buffer). The drain therefore issues a read only while
fewer than five reads are outstanding or in the buffer, and with ``soft_ready`` held high the
stream moves one beat per cycle. ``soft_valid``, ``soft_data`` and ``soft_last`` come from the
output register and are held while ``soft_ready`` is low.

Memory ports
~~~~~~~~~~~~

Every SRAM's read data is registered in its wrapper, beside the pins, two cycles after the
request. The memory ports select among the memories of a group and register the result, so
read data is valid in the third cycle after the request. The SRAM inputs are driven through a
single level of selection from flops in the requesting unit.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents
     - Location of an item
     - Writers and readers
   * - ``u_capture_mem0`` to ``u_capture_mem3``
     - Samples, one symbol per 64-bit word
     - Symbol s in memory s[10:9] at address s[8:0], sample 2s in [31:0], 2s+1 in [63:32]
     - Capture writes, the core reads
   * - ``u_soft_mem0``, ``u_soft_mem1``
     - Soft decisions, two per word
     - Symbol s in memory s[10] at address s[9:1], in [31:0] when s[0] is 0
     - The core writes and reads, the drain reads
   * - ``u_snapshot_mem0``, ``u_snapshot_mem1``
     - Tap snapshots, one tap per word
     - Tap t of snapshot n in memory t mod 2 at address 16n + t/2
     - The core writes, the AHB window reads

Capture writes and core reads of the capture memories never overlap in time, and the same is
true of core and drain reads of the soft memories, so these ports are plain multiplexers. The
snapshot memories are the only shared port. A core write always wins. A pending window read is
issued in the first cycle without a core write, so a read that meets a write of the same word
returns the new value. A snapshot is written in 12 consecutive cycles, which is the longest a
window read can wait for the port.

AHB slave
~~~~~~~~~

Only NONSEQ and SEQ transfers with ``ahb_hsel`` and ``ahb_hready`` high are taken. IDLE and
BUSY transfers get a zero-wait OKAY. ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and
``irq`` are flops.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - Response
   * - Write to a job register or ``STATUS``
     - 0
     - OKAY, the register is written at the end of the data phase
   * - Write to ``CTRL``
     - 1
     - OKAY, or ERROR when ``START`` = 1 while ``BUSY`` or ``CORE_RESET`` is 1
   * - Register read, other than a result register
     - 1
     - OKAY
   * - Result register read (``MER_SIGNAL``, ``MER_ERROR``, ``CARRIER``)
     - 3
     - OKAY, or ERROR when ``CORE_RESET`` is 1 in one of the wait states
   * - Window read
     - about 8 to 10, up to 8 more while a snapshot is written
     - OKAY, or ERROR when ``CORE_RESET`` is 1 during the read
   * - Any access that is refused at its address phase
     - 1
     - ERROR

``CTRL`` takes a wait state because only its write data says whether ``START`` is set. A
write of ``CTRL`` with ``START`` = 0 is accepted while busy and changes ``IRQ_EN`` only. Every
read takes at least one wait state, so a read that follows a write in the pipeline always sees
the new value.

A result register is taken at the end of the first wait state and the transfer ends two
cycles later. The core reset clears the results asynchronously, and it reaches the
``CORE_RESET`` register at most one ``hclk`` cycle later, so a word that was cleared or half
cleared when it was taken always meets ``CORE_RESET`` = 1 before the end and gets ERROR.

The address phase refuses, with the two-cycle ERROR response, a size other than a word, an
unaligned address, an unmapped register, a write to a read-only register or to the window, a
job-register write while ``BUSY`` is 1, and a window read while ``CORE_RESET`` is 1. A refused
or failed access changes nothing.

The window read is carried out as a four-phase handshake. The requester holds the word
address in a register, waits until the synchronized acknowledge of the previous read is low,
and raises its request. The window reader copies the address into the core domain, reads the
snapshot memory through the arbiter, holds the data in the selection register and raises its
acknowledge. When the synchronized acknowledge reaches the AHB side the data is taken into
``ahb_hrdata``, the transfer completes with OKAY and the request falls, after which the
acknowledge falls. Words with t from 24 to 31 do not read the memory and return 0. In our own
simulation, with the port free, a window read took 8 wait states.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Reset of the receiving end
   * - ``rst_n``
     - pin, clk
     - ``beq_reset_sync``, asserted asynchronously, released after two ``clk`` edges
     - (is the core reset)
   * - ``hresetn``
     - pin, clk
     - ``beq_reset_sync`` without asynchronous assertion (two flops), gives the link reset of
       the core ends of the handshakes
     - (is the link reset)
   * - core reset
     - clk, hclk
     - ``beq_reset_sync`` of the core reset, then one flop before any decision (``CORE_RESET``)
     - core reset
   * - Start request
     - hclk, clk
     - ``beq_sync``, level
     - link reset, 0
   * - Job registers
     - hclk, clk
     - Qualified, copied while the synchronized request is high in idle
     - core reset
   * - Core busy
     - clk, hclk
     - ``beq_sync``, level
     - ``hresetn``, 1
   * - Done level
     - clk, hclk
     - ``beq_sync``, level, only its rising edge is taken on the AHB side
     - ``hresetn``, 0
   * - Result registers
     - clk, hclk
     - Qualified, sampled only while ``BUSY`` and ``CORE_RESET`` are 0, and the read fails if
       ``CORE_RESET`` rises before it ends
     - none
   * - Window request and address
     - hclk, clk
     - ``beq_sync`` on the request, address qualified by it
     - link reset, 0
   * - Window acknowledge and data
     - clk, hclk
     - ``beq_sync`` on the acknowledge, data qualified by it. The data register has no reset
     - ``hresetn``, 0

The link reset is the core reset AND the synchronized ``hresetn``, so the core ends of the
start and window handshakes clear when either domain is in reset. The ``hresetn`` copy is
asserted and released on ``clk`` edges, two cycles after the pin. Job control and the memory
ports' window registers load from the core ends but are cleared by the core reset alone, so an
AHB reset must never change those ends between ``clk`` edges. The AHB ends clear on
``hresetn`` and, for the start and window requests, as soon as ``CORE_RESET`` is seen. The
paths into the first stage of each synchronizer and the asynchronous assertion of each reset
synchronizer are timing exceptions. The
qualified multi-bit paths (job registers, result registers, window address and data) are held
stable for at least two cycles of the receiving clock before they are sampled, and are
constrained to one period of the receiving clock as data-path-only maximum delays.

Reset of each domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset alone (``rst_n``):

- Every core-domain flop except the window data register is cleared at once. ``samp_ready``
  and ``soft_valid`` go low asynchronously and stay low until a new job captures or drains.
  The job is lost. The results are cleared with the core, so ``MER_SIGNAL``, ``MER_ERROR``
  and ``CARRIER`` read 0 afterwards. The snapshot memories keep their contents.
- ``CORE_RESET`` is registered from an asynchronously asserted synchronizer, so it reads 1 no
  later than the synchronized busy falls. A running job or a pending request then sets
  ``LOST`` and not ``DONE``, and a pending request is withdrawn. The core reset can only
  lower the done level, so it never sets ``DONE``. When the reset meets the end of a job,
  ``DONE``, ``LOST`` or both are set. A done level that has been high for the four cycles
  before busy falls is always seen, and a reset before busy falls always sets ``LOST``.
  ``BUSY`` stays 1 for the cycle in which a fall of the synchronized busy under
  ``CORE_RESET`` has not yet set ``LOST``, so ``BUSY`` never reads 0 before that ``LOST``.
- The AHB-domain registers keep their contents. ``START``, window reads and result reads get ERROR
  while ``CORE_RESET`` is 1. A result read in progress ends with ERROR, or with OKAY and the
  word taken before the reset when ``CORE_RESET`` rises after its last wait state began. A
  window read in progress ends with ERROR, or with OKAY and the word read before the reset,
  because the window data register has no reset.
- After the release job control ignores requests for eight core cycles. The AHB side has
  withdrawn any stale request by then, because it clears the request within three hclk cycles
  (40 ns) of the reset and the core sees it two cycles later, while the eight cycles and the
  reset synchronizer last at least 76 ns. The same hold-off applies to window reads.

AHB reset alone (``hresetn``):

- The AHB domain is reset directly. The fabric releases ``hresetn`` on an ``hclk`` edge and
  the signal is timed as an ``hclk`` input, so a transfer in the first cycle after the release
  is taken.
- Every register returns to its reset value. The busy synchronizer resets to 1, so ``BUSY``
  is 1 at the first two rising edges after the release (the exact rule is in the interface
  note). After that ``BUSY`` shows the core again.
- For the first three cycles the done edge detector takes the current done level and reports
  no edge, and a fall of busy sets no ``LOST``.
- The link reset clears the core ends of the handshakes at the second ``clk`` edge after
  ``hresetn`` falls. A request that job control has not yet checked (step 3 of the job flow)
  is withdrawn and nothing starts. A job that has passed
  the check runs to its end with the configuration it copied. Its end waits until the AHB
  domain has been out of reset for eight core cycles, so its ``DONE`` is always reported.
  Only a job that ends within about four hclk cycles before ``hresetn`` is asserted can lose
  its ``DONE``, and ``BUSY`` is 0 afterwards in that case.

Derived numbers
~~~~~~~~~~~~~~~

- Start check. The AHB side can drop the request no sooner than three hclk edges after core
  busy rises (two synchronizer stages and the request flop), that is 26.7 ns or 3.1 core
  cycles. The check three cycles after the copy reads the request as it stood one cycle after
  the copy, so a request that was not withdrawn by an AHB reset always passes.
- End of job. Busy falls four core cycles (33.9 ns) after the done level rises, more than
  the two hclk periods (26.7 ns) by which the done and busy synchronizers can differ, so a
  single ``STATUS`` read never shows ``BUSY`` = 0 before ``DONE`` = 1.
- Link hold-off. Eight core cycles after the link reset is released (at least 76 ns after a
  core reset began) against at most 65 ns for a pending request to be withdrawn and seen.
- Drain. Five buffer entries against a five-cycle read-to-output path give one beat per cycle.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

The capture sequencer and the drain each run on their own clock gate (``beq_clock_gate`` on
``sg13g2_slgcp_1``) because both are idle for almost all of a job. The gate is enabled by the
start pulse from job control and then by the unit's own activity, including the cycle of its
done pulse, so every flop returns to its idle value before the clock stops. ``scan_en`` drives
the test enable of each gate, so the gates are open in shift.

In ``test_mode`` the three reset synchronizers pass their asynchronous input straight through,
so every asynchronous reset is controlled from ``rst_n`` or ``hresetn`` during test. The
``hclk`` chain holds the AHB slave, the requester and the hclk halves of the crossings. Every
other flop of the job units, including the registers beside the SRAM pins, is on the ``clk``
chains. ``scan_out`` is tied low in the RTL until the chains are stitched.
