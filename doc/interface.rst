Louth-BEQ interface
===================

Louth-BEQ is seen from outside through two valid/ready streams, an AHB-Lite slave and an
interrupt. This note gives every port and register, their reset values, and the outcome
wherever two requests can meet. The datapath itself is described in the specification.

Ports
-----

All signal inputs and outputs are registered inside the block unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``samp_valid``
     - in
     - 1
     - clk
     - Sample beat valid
   * - ``samp_ready``
     - out
     - 1
     - clk
     - Sample beat accepted when valid and ready are both high
   * - ``samp_data``
     - in
     - 32
     - clk
     - Sample, I in [31:16] and Q in [15:0], two's complement
   * - ``soft_valid``
     - out
     - 1
     - clk
     - Soft decision valid
   * - ``soft_ready``
     - in
     - 1
     - clk
     - Soft decision taken when valid and ready are both high
   * - ``soft_data``
     - out
     - 32
     - clk
     - Soft decision, see below
   * - ``soft_last``
     - out
     - 1
     - clk
     - High with the soft decision of symbol N-1
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 75 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released by the fabric on an ``hclk`` edge
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 13
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``irq``
     - out
     - 1
     - hclk
     - Level interrupt, ``STATUS.DONE`` and ``CTRL.IRQ_EN``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also forces every clock gate open
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers during test
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``hclk``)
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL until scan insertion

The crossings need a ``clk`` period below two ``hclk`` periods and an ``hclk`` period below
two ``clk`` periods. ``hresetn`` must stay low for at least two ``clk`` periods, so that its
copy into the core domain has reached the core before the release.

Streams
-------

Both streams follow the usual valid/ready rules. A beat moves on a rising ``clk`` edge where
valid and ready are both high. Once valid is high, the data and ``soft_last`` are held until
the beat moves. Ready may change at any time and never depends combinationally on valid.

``samp_ready`` is high only while a job is capturing. The first accepted sample of a job is
sample 0, and capture ends after exactly 2N samples. Samples offered outside a capture are
left waiting.

``soft_valid`` is high only while a job drains. Soft decisions leave in symbol order, 0 to
N-1, and ``soft_last`` marks symbol N-1. A stall on ``soft_ready`` holds the stream and
changes nothing else.

The soft decision word is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [31:20]
     - ``z`` in-phase
     - 12-bit two's complement, derotated equalizer output
   * - [19:8]
     - ``z`` quadrature
     - 12-bit two's complement
   * - [7:0]
     - phase
     - Top 8 bits of the carrier phase accumulator used for the symbol (256 steps a turn)

Register map
------------

Every access is a word access (``ahb_hsize`` = 3'b010) at an aligned address. Any other size,
an unaligned address or an unmapped address gets an ERROR response and changes nothing.
Registers sit at 0x0000 to 0x0FFF and the snapshot window at 0x1000 to 0x1FFF.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C42_5130
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``START``: write 1 to request a job, reads 1 while the request waits for the core.
       Writing 0 has no effect. [1] ``IRQ_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - [0] ``BUSY``. [1] ``DONE``, write 1 to clear. [2] ``CORE_RESET``: the core domain is
       in reset. [3] ``LOST``: a job, or a start request not yet taken by the core, was lost
       to a core reset, write 1 to clear. ``DONE`` and ``LOST`` stay set until written 1.
       ``START`` does not clear them
   * - 0x00C
     - ``CONFIG``
     - RO
     - LANES
     - [1:0] number of MAC lanes built (1 to 3)
   * - 0x010
     - ``JOB_LENGTH``
     - RW
     - 0
     - [10:0] N-1, the burst length in symbols minus one
   * - 0x014
     - ``JOB_MODE``
     - RW
     - 0x0000_0721
     - [1:0] sweeps minus one. [5:4] QAM order: 0 16-QAM, 1 64-QAM, 2 and 3 256-QAM.
       [11:8] slicer grid shift g (grid step 2^g). [14:12] sample shift
   * - 0x018
     - ``JOB_CMA``
     - RW
     - 0
     - [15:0] constant-modulus constant R2
   * - 0x01C
     - ``JOB_STEP``
     - RW
     - 0
     - Step-size shifts. [3:0] forward taps, constant modulus. [7:4] feedback taps, constant
       modulus. [11:8] forward taps, decision directed. [15:12] feedback taps, decision
       directed
   * - 0x020
     - ``JOB_LOOP``
     - RW
     - 0
     - Carrier loop shifts. [3:0] proportional. [11:8] integral
   * - 0x040
     - ``MER_SIGNAL``
     - RO
     - 0
     - Signal power accumulator of the last sweep
   * - 0x044
     - ``MER_ERROR``
     - RO
     - 0
     - Error power accumulator of the last sweep
   * - 0x048
     - ``CARRIER``
     - RO
     - 0
     - [15:0] final phase accumulator, [31:16] final integral term

The exact meaning of each job field, and of the results, is given in the specification. Writes
to read-only registers get an ERROR response. Bits outside the fields read as 0 and ignore
writes.

Bus responses
-------------

``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq`` are driven from flops. IDLE and
BUSY transfers get a zero-wait OKAY. A write to a job register or to ``STATUS`` completes
without wait states. A write to ``CTRL`` and every register read take one wait state, except
a read of ``MER_SIGNAL``, ``MER_ERROR`` or ``CARRIER``, which takes three. A read always
returns the value written by a preceding transfer. A window read takes about 8 to
10 wait states while the snapshot port is free, and up to 8 more while the core writes a
snapshot. An ERROR is the two-cycle response: ``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high. A refused access and a failed one change nothing. A master must accept any
number of wait states.

``BUSY`` is sampled at the rising edge that ends the address phase of a job-register write, and
at the edge that ends the wait state of a ``CTRL`` write or a ``STATUS`` read.

Snapshot window
---------------

The word at 0x1000 + 4 x (32n + t) is tap t (0 to 23) of snapshot n (0 to 31). Taps 0 to 15
are the forward taps and 16 to 23 the feedback taps. Bits [31:16] hold the top 16 bits of the
tap's in-phase component and [15:0] those of its quadrature component. Words with t from 24 to
31 read as 0. Snapshot n holds the taps after the update of symbol 64n+63 in the last sweep,
whatever its direction, so snapshots 0 to floor(N/64)-1 are valid after a job. Others keep
what an earlier job left. A write to the window gets an ERROR response.

A window read is carried out in the core domain and takes several wait states. It may be made
during a sweep. Where the core writes a snapshot word in the same cycle, the core's write goes
first and the read follows, so the read returns either the old or the new snapshot, and the
order between the two is free.

Jobs
----

A job is started by writing ``CTRL.START`` = 1 while ``STATUS.BUSY`` is 0 and
``STATUS.CORE_RESET`` is 0. The core copies the job registers when it sees the request,
captures 2N samples, runs the sweeps, drains N soft decisions and then reports the end of the
job. ``STATUS.DONE`` is then set and ``irq`` is raised if ``CTRL.IRQ_EN`` is 1. The results
and the snapshots stay valid until the next job starts, and the results until a core reset
(see Resets).

``STATUS.BUSY`` is 1 from the write of ``START`` until the core reports the end of the job,
including the copy of the job registers. It is also 1 at the first two rising edges of ``hclk``
after the release of ``hresetn``, until the core's state has been synchronized. ``DONE`` is
set no later than ``BUSY`` falls, so a ``STATUS`` read that shows ``BUSY`` = 0 after a job also
shows its ``DONE`` (or its ``LOST``).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` written while ``BUSY`` is 1
     - ERROR response, the running job is unchanged
   * - A job register written while ``BUSY`` is 1
     - ERROR response, the register and the running job are unchanged
   * - ``START``, a window read or a result read while ``CORE_RESET`` is 1
     - ERROR response
   * - Job registers and ``CTRL`` written while idle
     - OKAY, the write takes effect at once
   * - Result registers read while ``BUSY`` is 1
     - OKAY, read as 0
   * - Window read during a sweep
     - OKAY after wait states, old or new snapshot (order free)
   * - ``STATUS`` written with ``DONE`` = 1 in the cycle the job ends
     - The end of the job wins, ``DONE`` stays 1
   * - ``STATUS`` written with ``LOST`` = 1 in the cycle ``LOST`` is set
     - ``LOST`` stays 1
   * - ``CTRL`` written with ``START`` = 0 while ``BUSY`` is 1
     - OKAY, ``IRQ_EN`` takes the written value
   * - A window read while the core domain enters reset
     - ERROR response, or OKAY with the word stored before the reset
   * - A result read while the core domain enters reset
     - ERROR response when ``CORE_RESET`` reads 1 in one of its wait states, otherwise OKAY
       with the word taken before the reset
   * - A core reset within a few cycles of the end of a job
     - ``DONE``, ``LOST`` or both are set (order free), never neither
   * - ``hresetn`` asserted while a start request waits
     - Either the request is withdrawn and no sample is taken, or the core has taken it and
       the job runs to its ``DONE``. ``BUSY`` shows which after the release
   * - A job-register write or ``START`` at the first two ``hclk`` edges after the release
       of ``hresetn``
     - ERROR response, because ``BUSY`` is 1 there
   * - Stall on ``samp_valid`` or ``soft_ready``
     - The job waits, nothing is lost or repeated

Resets
------

``rst_n`` resets the core domain alone. The job is lost, ``samp_ready`` and ``soft_valid`` go
low at once and stay low. ``CTRL``, the job registers and the flags of ``STATUS`` keep their
contents. The result registers are core-domain flops, so they are cleared and
``MER_SIGNAL``, ``MER_ERROR`` and ``CARRIER`` read 0 until the next job ends. The snapshots
keep their contents. While the core domain is in reset, and for the synchronizer's cycles
after it, ``STATUS.CORE_RESET`` reads 1, and a ``START`` write, a window read or a result
read gets an ERROR response. Other AHB accesses are served as usual. If a job was running, or a start request was waiting, ``STATUS.LOST`` is
set and ``STATUS.DONE`` is not. ``START`` may be written in the first transfer that sees
``CORE_RESET`` = 0. After the release the first sample of a new job may be offered in the
first cycle that ``samp_ready`` is high.

``hresetn`` resets the AHB domain alone. Every AHB register returns to its reset value, and a
transfer in the first ``hclk`` cycle after the release is taken as usual. The results and the
snapshots are held in the core domain and keep their contents. A job that is running
continues with the configuration it copied, and its ``DONE`` is reported after the release. A
start request that the core has not yet accepted is withdrawn, so no job starts from it. The
core accepts a request three core cycles after it copies the job registers. The ``DONE`` of a
job that ends within about four ``hclk`` cycles before ``hresetn`` is asserted can be lost, and
``BUSY`` then reads 0 after the release.

Scan
----

In the shift mode (``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz. Chains 0 to
6 hold the ``clk`` registers and chain 7 the ``hclk`` registers. The scan ports are present in
the RTL so that the netlist, the LEF and the RTL agree.
