.. ==============================================================
.. interface.rst  ports, registers and transfer rules
.. ==============================================================

=====================================
Carnedd-RAW rasterizer: interface
=====================================

1 Overview
==========

The rasterizer accumulates acquired waveforms into a 256 x 128 raster of
16-bit saturating hit counters and drains the raster to the display
processor. This document gives everything that is seen at the ports and
registers of the top level, ``rasterizer``, and of its hardened partition,
``raster_partition``. Every rule here is checked by the testbench and by
the reference model in ``model/``.

Three clocks are used and they are asynchronous to each other. They are
given in the following table.

.. table:: Clocks and resets

   ============ ========= ============== ==============================================
   Clock        Period    Reset          Domain
   ============ ========= ============== ==============================================
   ``clk_smp``  10 ns     ``rst_smp_n``  sample path, raster, readout, memory BIST
   ``hclk``     20 ns     ``hresetn``    AHB-Lite slave and register file
   ``tck``      50 ns     ``trst_n``     TAP controller and scan shift
   ============ ========= ============== ==============================================

2 Top-level ports
=================

All ports are listed in the following table. Input and output delays are
counted from the mean clock arrival at the port registers.

.. table:: Ports of ``rasterizer``

   ======================= ===== ========== ======= ==========================================
   Port                    Dir   Clock      Edge    Function
   ======================= ===== ========== ======= ==========================================
   ``clk_smp``             in    ..         west    sample clock, 100 MHz
   ``rst_smp_n``           in    async      west    ``clk_smp`` domain reset, active low
   ``adc_sample[63:0]``    in    clk_smp    west    eight 8-bit samples, sample k in bits 8k+7 to 8k, k = 0 oldest
   ``adc_trigger``         in    clk_smp    west    trigger flag of the same cycle's samples
   ``readout_data[63:0]``  out   clk_smp    east    four counters, one per partition
   ``readout_valid``       out   clk_smp    east    word valid
   ``readout_ready``       in    clk_smp    east    display processor accepts the word
   ``hclk``                in    ..         north   AHB clock, 50 MHz
   ``hresetn``             in    async      north   ``hclk`` domain reset, active low
   ``ahb_hsel``            in    hclk       north   AHB-Lite slave select
   ``ahb_haddr[31:0]``     in    hclk       north   address, bits 7 to 2 decoded
   ``ahb_htrans[1:0]``     in    hclk       north   transfer type
   ``ahb_hwrite``          in    hclk       north   write
   ``ahb_hsize[2:0]``      in    hclk       north   size, ignored, every transfer is 32-bit
   ``ahb_hburst[2:0]``     in    hclk       north   burst type, ignored
   ``ahb_hprot[3:0]``      in    hclk       north   protection, ignored
   ``ahb_hwdata[31:0]``    in    hclk       north   write data
   ``ahb_hready``          in    hclk       north   previous transfer complete
   ``ahb_hrdata[31:0]``    out   hclk       north   read data
   ``ahb_hreadyout``       out   hclk       north   transfer done
   ``ahb_hresp``           out   hclk       north   always OKAY (0)
   ``tck``                 in    ..         north   test clock, 20 MHz
   ``trst_n``              in    async      north   TAP reset, active low
   ``tms``                 in    tck        north   test mode select
   ``tdi``                 in    tck        north   test data in
   ``tdo``                 out   tck        north   test data out, changes on the falling edge of ``tck``, 0 outside shift
   ``tdo_enable``          out   tck        north   output enable of the ``tdo`` pad, 1 while ``tdo`` carries shifted data
   ``test_mode``           in    static     north   1 selects ``tck`` on every clock root and bypasses reset synchronizers
   ``scan_en``             in    tck        north   scan shift enable
   ``scan_in[7:0]``        in    tck        north   scan chain inputs
   ``scan_out[7:0]``       out   tck        north   scan chain outputs
   ======================= ===== ========== ======= ==========================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. The
scan chains are stitched by the implementation flow. In the RTL,
``scan_out`` follows ``scan_in`` through each partition's scan ports.

3 Sample path
=============

3.1 Scaling
-----------

Each sample s (unsigned, 0 to 255) is mapped to a screen row with the
``OFFSET`` and ``GAIN`` fields of the ``SCALE`` register.

.. code-block:: text

   d   = s - OFFSET                  signed, -255 to 255
   p   = d * GAIN                    GAIN unsigned, 0 to 255
   r   = floor(p / 64)               arithmetic shift right by 6
   row = 0 if r < 0, 127 if r > 127, else r
   off = 1 if r < 0 or r > 127

The flag ``off`` marks an off-screen sample. At reset ``OFFSET`` is 0 and
``GAIN`` is 32, so the row is s / 2. A captured sample is stored as one
byte, ``{off, row[6:0]}``, and eight samples form one 64-bit buffer word.

3.2 Capture
-----------

The capture buffer has two halves. Each half holds 256 words of 64 bits
and is made of two 256x32 RAMs, the lower RAM holding bits 31 to 0. A
record is W = 32N words (256N samples), where N = ``SPC`` + 1 is the number
of samples per column. The pre-trigger length is P = min(``PRETRIGGER``,
W - 1) words.

When acquisition is enabled (``ACQ_CONFIG.ENABLE`` = 1, or a ``SINGLE``
command is pending), the ``clk_smp`` side has received its configuration
(``STATUS.READY``) and the next half in ping-pong order is empty, capture
starts a record in that half. Its first word is the word that arrives in
that cycle. N and P are taken from the configuration of that cycle and
stored with the half, so a later change of ``SPC`` or ``PRETRIGGER`` does
not affect a record that has started. Halves are used alternately, half 0
first after a reset or a BIST exit. While the next half is not empty,
arriving samples are discarded and triggers are ignored.

Capture writes one word every cycle into the half as a circular buffer of
W words. A trigger is accepted on a word whose ``adc_trigger`` is 1 when at
least P words of this record have been written before it and the word
follows the previous accepted trigger word by at least ``HOLDOFF`` cycles.
``HOLDOFF`` is 32 bits wide, 0 to 4,294,967,295 cycles of ``clk_smp``
(42.9 s at 100 MHz), and resets to 0. The holdoff is counted across record
boundaries and while capture waits. The count starts at 1 in the cycle after
an accepted trigger word, rises by one each cycle and stops at its largest
value, 4,294,967,295, so a word at that distance or farther meets any
``HOLDOFF``. The comparison takes the ``HOLDOFF`` that the ``clk_smp`` side
holds in each cycle: a write during a running holdoff takes effect from the
cycle in which its handshake (section 6.1) reaches ``clk_smp``, against the
distance from the previous accepted trigger word, and does not restart the
count. After a reset of ``rst_smp_n`` or a BIST exit it counts as passed, so
the first trigger is not held off. ``hresetn`` alone does not change the
count, but its reset values reach ``clk_smp`` in the next handshake, so
``HOLDOFF`` = 0 holds from then until the next write. After the trigger word, W - P - 1 further words are written.
The record is then the P words before the trigger word, the trigger word
and the W - P - 1 words after it, in arrival order. The half is marked full
and passed to the segment generator.

A ``SINGLE`` command is pending from the cycle after it reaches
``clk_smp`` until a record starts, and that record consumes it. A record
that starts in the cycle in which the command arrives does not consume it,
so the command gives one more record after that one. A second ``SINGLE``
that arrives while one is pending has no further effect.

Setting ``ENABLE`` to 0 prevents further records from starting. A record
that has already started is completed: capture keeps writing, waits for an
accepted trigger however long that takes, and writes the words after it.
Only ``rst_smp_n`` and BIST entry abandon a record being captured.

The samples of one ``adc_sample`` word stay together: the trigger point is
sample 0 of the trigger word.

3.3 Segments
------------

The segment generator reads a full half in record order, one word a
cycle at most, with the N stored for that half. Sample i of the record
(i = 8k + j for word k and byte j) and its successor i + 1 form segment i.
The last sample of the record is paired with itself, so a record has 256N
segments.

.. code-block:: text

   column    = floor(i / N)                0 to 255
   row_low   = min(row(i), row(i+1))
   row_high  = max(row(i), row(i+1))
   dropped   = off(i) and off(i+1) and row(i) = row(i+1)

A dropped segment lies wholly above or below the screen. It is not sent to
a partition and takes no accumulation cycle. Column c belongs to partition
K = c mod 4 at local column c / 4. The half is released in the cycle in
which the read of its last word is issued, and capture may start a new
record in it from the next cycle. The next full half is started without a
gap.

3.4 Accumulation
----------------

A segment adds one to the counter of every row from ``row_low`` to
``row_high`` in its column. Counters saturate at 65535. Increments are
applied in an order that is free, because saturating increments of one
counter commute. ``RECORD_COUNT`` counts a record in the cycle in which the
segment generator issues the read of its last word. Only ``rst_smp_n``
clears ``RECORD_COUNT`` and ``FRAME_RECORDS``, and both keep their values
through ``hresetn`` and memory BIST.

3.5 Raster storage
------------------

A raster word holds two vertically adjacent counters. Row pair q = row / 2
lies in bank q mod 4 of the partition at address ``{local column, q / 4}``
(local column in address bits 9 to 4). Bits 15 to 0 hold the even row and
bits 31 to 16 the odd row. An aligned stripe of eight rows (rows 8s to
8s + 7) touches each bank once, at address ``{local column, s}``.

4 Readout
=========

A drain reads the whole raster in 8,192 words. Word number w carries row
R = w mod 128 of column group J = w / 128, with column 4J + K in bits
16K + 15 to 16K. Words leave on ``readout_data`` with ``readout_valid``
under the usual valid/ready rule. A word is transferred on a rising edge
of ``clk_smp`` where ``readout_valid`` and ``readout_ready`` are both 1.
``readout_valid`` stays 1 and ``readout_data`` stays unchanged until the
word is transferred. With ``readout_ready`` held at 1 the 8,192 words leave
in 8,192 consecutive cycles.

Each counter is written back as it is read. With ``DRAIN_CONFIG.MODE`` = 0
it is cleared to 0. With ``MODE`` = 1 it is shifted right by
``DRAIN_CONFIG.SHIFT`` (0 to 15), so a shift of 0 leaves it unchanged. Mode
and shift are sampled when the drain starts.

4.1 Drain command rules
-----------------------

A ``DRAIN`` command sets the drain request. The generator starts no new
record while a drain is requested or running. The drain starts when all of
the following hold:

* no memory BIST is active and no drain is running,
* every partition has finished its clear sweep and reports itself idle,
* the segment generator has finished the record it was reading,
* every segment it has formed has left the dispatch buffers and the
  top-side slices of the channels.

All four partitions start in the same cycle. Each partition first
accumulates every segment that it holds, then drains (section 9.1). The
drained frame therefore holds every record that ``RECORD_COUNT`` counted
before the drain started. When the drain starts, ``FRAME_RECORDS`` is
loaded with the number of records counted since the previous drain
started, or since the last release of ``rst_smp_n`` or the last BIST exit
if that came later. Accumulation resumes after the last word has left
``readout_data`` and every partition has written back its last word.

A ``DRAIN`` command that reaches ``clk_smp`` while a drain is requested,
up to and including the cycle in which that drain starts, has no further
effect. A ``DRAIN`` command that arrives while a drain is running requests
one more drain, which starts after the running one ends. ``DRAIN``
commands are discarded in BIST mode (section 7.2). Samples keep being
captured into empty halves during a drain, and records wait until it ends.

5 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. With ``test_mode`` = 1 the reset ports act
directly. The effect of each reset alone and its minimum length are given
in the following table.

.. list-table:: Reset behaviour and minimum lengths
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - Every ``clk_smp`` register returns to its reset state. Both halves
       are emptied, queued segments are lost, a running drain is abandoned
       and ``readout_valid`` falls to 0. ``RECORD_COUNT``,
       ``FRAME_RECORDS`` and the BIST results are cleared, and a ``SINGLE``
       or ``DRAIN`` that had already reached ``clk_smp`` is lost. Every
       partition then clears the raster (1,024 cycles). The register file
       sends the whole configuration to ``clk_smp`` again, and acquisition
       follows the configuration that the AHB registers show. A command
       that had not reached ``clk_smp`` is cancelled and
       ``STATUS.CANCELLED`` is set. A reset during BIST mode is described
       in section 7.3.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Every register of the AHB slave returns to its reset value,
       ``CANCELLED`` included, and the reset values are then sent to
       ``clk_smp``, so both sides agree. ``ahb_hreadyout`` is 1 and no
       transfer is accepted during reset. A write or command that was still
       crossing when the reset was asserted may or may not take effect at
       ``clk_smp`` before the reset values arrive. The sample path keeps
       running on the old values until then. ``RECORD_COUNT`` and
       ``FRAME_RECORDS`` keep their values.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - The TAP goes to Test-Logic-Reset, the instruction register to
       ``IDCODE`` and ``ENABLE`` to 0. A running memory BIST is therefore
       ended by the exit sequence of section 7.2, and no march is started.
       ``DONE`` and ``FAIL`` stay readable.

Assertion clears every control register of the domain at once, both
synchronizer stages included, so the clearing needs no clock edge. Each
crossing of section 8 is settled after the release by levels that stay
until the other side has seen them, so no handshake round trip has to fit
inside the reset. The minimum lengths therefore leave a wide margin over
the minimum reset pulse of the flip-flops, and the testbench applies the
resets at these lengths.

The logic behind a port is released just after the second rising edge of
its clock that follows the rise of the reset input. On the AHB port, a
transfer whose address phase is sampled on the first or second rising edge
of ``hclk`` after ``hresetn`` rises is not accepted. ``ahb_hreadyout`` is
1, a write is ignored and the read data are undefined. The transfer
sampled on the third edge is the first to be accepted. The status and
count synchronizers refill during it, so a read in this transfer returns 0
in bits 0 to 6 of ``STATUS`` and in ``RECORD_COUNT`` and
``FRAME_RECORDS``. A write to a ``clk_smp`` register in it is held
until the reset values have been sent (section 6.1). The partitions leave
reset two ``clk_smp`` cycles after the top, and ``seg_ready`` stays 0
until their clear sweep ends.

6 Registers
===========

The register file is an AHB-Lite slave on ``hclk``. Every transfer is
taken as 32-bit, whatever ``ahb_hsize`` shows. ``ahb_haddr[7:2]`` selects
the register and other address bits are ignored. Reads of unused addresses
return 0 and writes to them are ignored. Bits that the register map below
does not name read as 0 and are ignored on write, and writes to read-only
registers are ignored. ``ahb_hresp`` is always OKAY. The registers are
given in the following table.

.. table:: Register map

   ======= ================= ====== ======== =====================================================
   Offset  Name              Access Domain   Fields
   ======= ================= ====== ======== =====================================================
   0x00    ``ID``            RO     hclk     0x52415731
   0x04    ``ACQ_CONFIG``    RW     clk_smp  [2:0] ``SPC`` (N - 1), [15:8] ``PRETRIGGER`` (words),
                                             [16] ``ENABLE`` (continuous acquisition)
   0x08    ``SCALE``         RW     clk_smp  [7:0] ``OFFSET``, [15:8] ``GAIN``
   0x0C    ``HOLDOFF``       RW     clk_smp  [31:0] cycles of ``clk_smp``
   0x10    ``DRAIN_CONFIG``  RW     clk_smp  [0] ``MODE`` (0 clear, 1 decay), [7:4] ``SHIFT``
   0x14    ``COMMAND``       WO     clk_smp  [0] ``SINGLE``, [1] ``DRAIN``; reads 0
   0x18    ``STATUS``        RO/W1C mixed    see below
   0x1C    ``RECORD_COUNT``  RO     clk_smp  [15:0] records read since ``rst_smp_n``, wraps
   0x20    ``FRAME_RECORDS`` RO     clk_smp  [15:0] records in the last drained frame
   ======= ================= ====== ======== =====================================================

Reset values are 0 except ``SCALE.GAIN`` = 32. The fields of ``STATUS``
are given in the following table.

.. table:: ``STATUS`` fields

   ====== =============== ======================================================================
   Bit    Name            Meaning
   ====== =============== ======================================================================
   0      ``READY``       the ``clk_smp`` side is out of reset and has received the configuration
   1      ``BUSY``        a partition is in reset, clearing its raster or in BIST, or BIST mode is active
   2      ``CAPTURING``   a record has started and is being captured
   3      ``DRAWING``     the segment generator is reading a record
   4      ``DRAIN_PEND``  a drain is requested and not yet started
   5      ``DRAINING``    a drain is running
   6      ``BIST``        memory BIST mode is active, the macros' BIST enables are set
   8      ``CANCELLED``   sticky, a command was not carried out (section 6.1), write 1 to clear
   ====== =============== ======================================================================

Bits 0 to 6 are levels synchronized from ``clk_smp`` and lag it by up to
three ``hclk`` cycles. A drain does not set ``BUSY``. ``READY`` does not
show whether a write is still on its way to ``clk_smp``.

``RECORD_COUNT`` and ``FRAME_RECORDS`` are Gray-coded across the crossing
and lag by the same amount. Outside a reset, ``RECORD_COUNT`` changes by
one at a time, so a read returns either the old or the new value.
``FRAME_RECORDS`` changes in one step when a drain starts, and a read
within three ``hclk`` cycles of that change may return a mixture of the old
and the new value. A read of ``FRAME_RECORDS`` issued after a read of
``STATUS`` that returned ``DRAINING`` = 1 returns the new value.
``rst_smp_n`` clears both counts at once, and a read within three ``hclk``
cycles of its assertion may return any value.

6.1 Writes to ``clk_smp`` registers
-----------------------------------

The registers marked ``clk_smp`` are held on both sides. A write updates
the ``hclk`` copy at once, so a read returns the written value. The
``hclk`` side then sends the whole configuration, with the command bits of
a ``COMMAND`` write, to ``clk_smp`` in one four-phase handshake. While that
handshake is in progress or waiting to start, a further write to any
``clk_smp`` register, ``COMMAND`` included, is held with wait states
(``ahb_hreadyout`` = 0) until it ends. A write that follows another at
once is held for about nine wait states, and at most twelve. No write is
lost or torn, and writes reach ``clk_smp`` in the order they were made.
Reads are never held. Writes to other registers, ``STATUS`` included, are
never held.

The ``clk_smp`` side is armed once it has seen the handshake idle after
the release of ``rst_smp_n``. While it is armed, a write that completes on
``hclk`` edge E is sent on edge E + 1 and reaches ``clk_smp`` at the third
``clk_smp`` edge after it. Words sampled on the three ``clk_smp`` edges
before a ``SCALE`` change reaches ``clk_smp`` may be scaled with any mix of
the old and new ``OFFSET`` and ``GAIN``.

While the ``clk_smp`` side is not armed, writes are not held, apart from
the few cycles in which a handshake that was in progress is abandoned. The
``hclk`` copies take the writes, and their last values are sent once the
``clk_smp`` side is ready for a handshake.

A ``COMMAND`` write with ``SINGLE`` or ``DRAIN`` set is carried out only
if ``STATUS.READY`` reads 1 when the write completes. Otherwise it is not
carried out and ``CANCELLED`` is set. ``CANCELLED`` is also set when
``READY`` falls while a command waits to be sent, and when ``rst_smp_n``
drops a handshake that carries a command. A command that has reached
``clk_smp`` and is then lost to ``rst_smp_n`` or discarded in BIST mode
does not set ``CANCELLED``.

7 Test access and memory BIST
=============================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
loads 0001 in Capture-IR. The instructions are given in the following
table.

.. table:: Instructions

   ======= ============ =========== =================================================================
   Code    Instruction  DR length   Function
   ======= ============ =========== =================================================================
   0001    ``IDCODE``   32          0x10524001, selected after reset
   1000    ``MBIST``    24          memory BIST control and status
   1111    ``BYPASS``   1
   others  ``BYPASS``   1
   ======= ============ =========== =================================================================

The ``MBIST`` data register is shifted least significant bit first. In
Capture-DR it loads the status and in Update-DR the control bits are taken
from the shifted value. Its bits are given in the following table.

.. table:: ``MBIST`` data register

   ======== ================================================ ==================================================================
   Bits     Capture                                          Update
   ======== ================================================ ==================================================================
   0        ``ACTIVE``                                       ``ENABLE``: 1 enters and holds BIST mode, 0 leaves it
   1        ``DONE``                                         ``START``: 1 starts a march on every macro (with ``ENABLE`` = 1)
   3:2      0                                                ignored
   7:4      ``FAIL``, bit 4 + K for ``u_capture_ramK``       ignored
   23:8     ``FAIL``, bit 8 + 4P + b for bank b of
            ``u_partitionP``                                 ignored
   ======== ================================================ ==================================================================

Capture RAMs 0 and 1 form half 0 of the capture buffer and RAMs 2 and 3
half 1, and RAMs 0 and 2 hold bits 31 to 0 of the buffer word.

``ACTIVE`` is 1 while BIST mode is active, which ``STATUS.BIST`` also
shows. ``START`` acts once for each Update-DR that sets both ``ENABLE``
and ``START``, and is ignored when ``ENABLE`` is 0 in the same update. A
``START`` taken before entry has finished is carried out once it has, and
a ``START`` during a march restarts every engine. ``DONE`` is 1 once every
engine has finished the march of the last ``START``. ``FAIL`` bits are
valid when ``DONE`` is 1 and read 0 otherwise. The top holds ``DONE`` and
``FAIL`` from the end of a march until the next ``START`` is carried out,
through BIST exit and a TAP reset, and ``rst_smp_n`` clears them. A march
that an exit cuts short is not reported, and ``DONE`` stays 0.

Entering Test-Logic-Reset, through ``trst_n`` or with ``tms`` held at 1,
sets ``ENABLE`` to 0 and selects ``IDCODE``.

``tdo`` and ``tdo_enable`` are registered together on the falling edge of
``tck``. Each falling edge loads them from the TAP state that the
preceding rising edge has entered, as given in the following table.

.. table:: ``tdo`` and ``tdo_enable`` after a falling edge of ``tck``

   ====================================== ================================== ==============
   TAP state at the falling edge          ``tdo``                            ``tdo_enable``
   ====================================== ================================== ==============
   Shift-IR                               bit 0 of the instruction shift     1
   Shift-DR                               bit 0 of the selected register     1
   any other state                        0                                  0
   ``trst_n`` low                         0, at once                         0, at once
   ====================================== ================================== ==============

``tdo_enable`` therefore rises on the first falling edge in Shift-IR or
Shift-DR and falls on the falling edge after the rising edge that leaves
it (Exit1-IR or Exit1-DR). After ``trst_n`` rises it stays 0 until the
TAP has entered a shift state. Both outputs are timed alike. They are
launched on the falling edge and are valid 12.5 ns after it, a quarter of
the ``tck`` period before the rising edge on which the tester samples
``tdo``. The chip drives the ``tdo`` pad from ``tdo`` with ``tdo_enable``
as the pad's output enable (1 drives, 0 leaves the pad in high impedance),
so the pad is inactive outside Shift-IR and Shift-DR as IEEE 1149.1
requires. The register of ``tdo_enable`` is outside the scan chains, as is
that of ``tdo``, and drives the port alone.

7.1 March
---------

Every engine runs March C- over each of its macros, all macros in
parallel, writing through port A and reading through port B of the BIST
pins: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0),
where 0 is an all-zero word and 1 an all-one word. Each read is compared
with the expected word, and the difference is compacted into a 32-bit
multiple-input signature register of that macro, which starts at 0. A
fault-free macro leaves it at 0, so ``FAIL`` = (signature not 0). A march
makes ten accesses a word, 10,240 ``clk_smp`` cycles on a 1024-word bank
and 2,560 on a 256-word capture RAM.

7.2 Entry and exit
------------------

Entry starts when ``ENABLE`` reaches ``clk_smp``. Capture, segment
generation, dispatch, accumulation and drain stop at once and are returned
to their reset state, so both capture halves are empty, the dispatch
buffers and partition queues are empty and a running drain is abandoned
(``readout_valid`` falls to 0 with the remaining words discarded). A
pending ``SINGLE`` and a pending drain request are discarded. Every memory
enable is held at 0 for one cycle, the macros' BIST enables are set, and
every memory enable is held at 0 for one more cycle before an engine may
access a macro. Exit, on ``ENABLE`` = 0 or on a TAP reset, holds every
enable at 0 for one cycle, clears the BIST enables, holds every enable at
0 for one more cycle, returns the functional units to their reset state
again and starts the clear sweep of every partition. ``STATUS.BUSY`` is 1
from entry until the sweep ends.

``SINGLE`` and ``DRAIN`` commands that reach ``clk_smp`` from entry until
the exit sequence has ended are discarded, and ``CANCELLED`` is not set.
BIST keeps the ``clk_smp`` copy of the configuration, ``RECORD_COUNT`` and
``FRAME_RECORDS``. With ``ENABLE`` = 1 in ``ACQ_CONFIG``, acquisition
therefore resumes after exit, and its segments wait until the clear sweep
has ended.

7.3 Reset during BIST
---------------------

``trst_n`` during BIST mode ends it by the exit sequence of section 7.2.
``rst_smp_n`` asserted during BIST mode, in mid-march or not, clears the
BIST enables and every memory enable at once, without the cycle of no
access on each side that the macros require. This is a known limitation:
the rule cannot hold across an asynchronous reset, and the contents of
every macro are undefined afterwards. If ``ENABLE`` is still 1 after the
release, BIST mode is entered again by the sequence of section 7.2, with
``DONE`` and ``FAIL`` at 0, and no march runs until the next ``START``.
The clear sweep follows the next exit, or the release itself if
``ENABLE`` is 0 by then. The sweep writes every raster word and capture
writes a word before it reads it, so the undefined contents never reach
the readout.

8 Crossings
===========

The crossings between the clock domains are given in the following table.

.. table:: Clock-domain crossings

   ====================== ============== ==================================================
   Signal group           Direction      Scheme
   ====================== ============== ==================================================
   configuration update   hclk to smp    four-phase request and acknowledge, data held
   status levels          smp to hclk    two-stage synchronizer per bit
   record counts          smp to hclk    Gray code, two-stage synchronizer per bit
   BIST control           tck to smp     two-stage synchronizer per bit, ``START`` as a toggle
   BIST status            smp to tck     two-stage synchronizer per bit, levels
   ====================== ============== ==================================================

If ``rst_smp_n`` is asserted during a configuration update, the
``clk_smp`` side drops its acknowledge and ignores the request until it has
seen the request at 0. The ``hclk`` side sees the ``clk_smp`` side leave
the handshake, abandons it, and sends the whole configuration again once
the ``clk_smp`` side is ready. If ``hresetn`` is asserted, the request
falls with it, and the ``clk_smp`` side returns its acknowledge to 0
before the ``hclk`` side starts the next handshake.

9 Partition ports
=================

Partition ``u_partitionK`` owns the columns c with c mod 4 = K. All its
ports are registered inside the partition next to the pin. They are given
in the following table.

.. table:: Ports of ``raster_partition``

   ======================== ===== ======================================================================================
   Port                     Dir   Function
   ======================== ===== ======================================================================================
   ``clk_smp``              in    clock (``tck`` in scan shift)
   ``rst_smp_n``            in    reset, active low, asynchronous assertion
   ``seg_valid``            in    segment valid
   ``seg_ready``            out   partition accepts a segment
   ``seg_column[5:0]``      in    local column, 0 to 63
   ``seg_row_low[6:0]``     in    lowest row
   ``seg_row_high[6:0]``    in    highest row, not below ``seg_row_low``
   ``drain_data[15:0]``     out   drained counter
   ``drain_valid``          out   counter valid
   ``drain_ready``          in    top accepts the counter
   ``cfg_decay_shift[3:0]`` in    decay shift, sampled with the ``cfg_drain_start`` pulse
   ``cfg_drain_mode``       in    0 clear, 1 decay, sampled with the ``cfg_drain_start`` pulse
   ``cfg_drain_start``      in    one-cycle pulse that requests a drain
   ``cfg_busy``             out   reset, clear sweep, BIST sequence or drain in progress
   ``bist_enable``          in    BIST mode, level
   ``bist_start``           in    one-cycle pulse, starts the march
   ``bist_done``            out   march finished, level until BIST exit or the third edge after a ``bist_start`` pulse
   ``bist_fail[3:0]``       out   bit b for bank b, valid with ``bist_done``, 0 otherwise
   ``test_mode``            in    test clock and reset control
   ``scan_en``              in    scan shift enable
   ``scan_in[1:0]``         in    scan chain inputs
   ``scan_out[1:0]``        out   scan chain outputs
   ======================== ===== ======================================================================================

Segments and counters use the valid/ready rule of section 4. A segment is
accepted on an edge where ``seg_valid`` and ``seg_ready`` are 1.
``seg_ready`` is 0 during reset and the clear sweep. It also falls two
cycles after ``bist_enable`` rises and stays 0 until the exit sequence has
ended, and it falls two cycles after a ``cfg_drain_start`` pulse and stays
0 until the drain ends. ``cfg_busy`` is 1 exactly while ``seg_ready`` is
held at 0 for one of these reasons, and not when only a full input slice
holds it. Drained counters leave in the order of section 4
for this partition's columns, row 0 to 127 of local column 0 first.

9.1 Partition operation
-----------------------

Accepted segments wait in a queue of ``QUEUE_DEPTH`` entries (32). The head
segment is split into stripes s = ``row_low`` / 8 to ``row_high`` / 8 in
increasing order, one stripe a cycle. Bank b receives the 2-bit row mask of
rows 8s + 2b and 8s + 2b + 1 within the segment, and a bank with an empty
mask does nothing in that cycle.

Each bank pipeline performs read-modify-write. A stripe's read is issued
on port B, its read data is registered at the macro edge, the modify step
adds one (saturating) to each masked counter, and the word is written back
on port A four cycles after its read was issued. A stripe whose word is
also written by a stripe issued to the same bank in one of the three
cycles before it takes the youngest of those write-back values in place of
the read data. So every increment lands, at any spacing of stripes to one
word. Where the read of a stripe would fall on the same edge as the
write-back of the same word three cycles older, the read is not issued and
the word is taken from the forward path, because the macro has no conflict
handling between its ports.

A drain start is taken when the input slice, the queue, the stripe splitter
and the bank pipelines are empty and the clear sweep has ended. Every
segment accepted up to the edge after the ``cfg_drain_start`` pulse, the
last on which ``seg_ready`` is 1, is accumulated before the drain reads its
word. The drain engine then reads each word, passes each counter out once,
and writes the word back cleared or decayed through the same bank pipeline.
It issues a read only when its output buffer has room for every word in
flight, so a low ``drain_ready`` never loses a counter. After its last
write-back the partition returns to accumulation.

After every release of ``rst_smp_n`` and every BIST exit the clear sweep
writes zero to all 1,024 words of each bank, banks in parallel, in 1,024
cycles.

In BIST mode (``bist_enable`` = 1) the functional logic is held in its
reset state. On each change of ``bist_enable`` the partition holds every
memory enable at 0 for one cycle before and one cycle after it changes the
macros' BIST enables. A ``bist_start`` pulse that arrives before the entry
sequence has ended is held until it has. At BIST exit ``bist_done`` and
``bist_fail`` fall to 0, and the top keeps its own copy of the results
(section 7).
