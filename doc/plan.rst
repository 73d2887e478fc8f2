.. ==============================================================
.. plan.rst  design, floorplan, budgets and verification plan
.. ==============================================================

=======================================
Carnedd-RAW rasterizer: specification
=======================================

1 Design
========

The rasterizer turns the sample stream of one oscilloscope channel into a
256 x 128 raster of 16-bit saturating hit counters and drains that raster
to the display processor. Eight 8-bit samples arrive in each cycle of the
100 MHz sample clock. Each sample is scaled to a screen row, a record of
256N samples around a trigger is captured, and each pair of successive
samples becomes a vertical segment in its column. The segments are
accumulated into the raster, and a drain sends the raster out as 64-bit
words while it clears or decays each counter.

The design has two levels. The top level, ``rasterizer``, holds the sample
path, the capture buffer, the segment crossbar, the readout merge and the
control and test logic. Four copies of the hardened partition,
``raster_partition``, each hold the counters of 64 columns in four SRAM
banks. Partition ``u_partitionK`` owns the columns c with c mod 4 = K, so
each record loads the four partitions equally. Data flows from west to
east. Samples enter on the west edge, segments travel east along the
channel between the partition rows, and the drained words leave on the
east edge.

The ports, registers and transfer rules are specified in "Carnedd-RAW
rasterizer: interface". This document gives the units behind them, the
clocking, memories, floorplan and power grid, the budgets that size them,
and the verification plan.

2 Top level
===========

2.1 Units
---------

The units of ``rasterizer`` are listed in the following table.

.. list-table:: Units of ``rasterizer``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``sample_scaler``
     - Registers ``adc_sample`` and ``adc_trigger`` at the pins and maps
       each sample to a row with an off-screen flag (interface, section
       3.1). Each lane removes the offset in one stage, forms two partial
       products with the two nibbles of the gain in the next, and adds,
       shifts and clamps in the third. With the pin register a sample
       reaches capture four cycles after the pins, and the trigger is
       delayed to match.
   * - ``capture_control``
     - Captures records into the ping-pong buffer of four 256x32 RAMs,
       writing one 64-bit word a cycle. It arms the trigger, applies the
       holdoff, latches N and P with each half and passes full halves to
       the generator (interface, section 3.2). It owns the macro-edge read
       registers, which the generator and the memory BIST share.
   * - ``segment_generator``
     - Reads a full half one word a cycle at most into a buffer of five
       words, and hands each word on with its look-ahead sample (interface,
       section 3.3). It releases the half and counts the record when it
       issues the read of the last word. It starts the next full half
       without a gap, and holds at a record boundary while a drain is
       requested or running.
   * - ``segment_dispatch``
     - The crossbar. It forms the segments of a word, drops those that lie
       wholly off the screen, sorts the rest by partition into
       per-partition lanes and issues one segment to each partition in
       each cycle (section 2.2).
   * - ``readout_merge``
     - Joins the four drain streams into one 64-bit word and drives
       ``readout_data`` and ``readout_valid`` from an output register and
       a skid buffer. It also sequences drains (section 2.3).
   * - ``ahb_registers``
     - The AHB-Lite slave and register file, with the configuration
       crossing to ``clk_smp`` (interface, sections 6 and 6.1).
   * - ``tap_controller``
     - The 1149.1 TAP with ``IDCODE``, ``BYPASS`` and the ``MBIST``
       instruction and data register (interface, section 7).
   * - ``mbist_controller``
     - Runs the entry and exit sequences of BIST mode on the ``clk_smp``
       side, holds the functional units in their reset state while BIST is
       active, runs the engine of the four capture RAMs, starts the
       partition engines, and collects the 20 fail flags.
   * - infrastructure
     - Reset synchronizers, test clock muxes, clock gates, bit
       synchronizers and two-entry valid/ready slices, each behind its
       wrapper.

Each path between the top and a partition is registered at both ends of
its channel run, in two-entry valid/ready slices where it carries a flow,
so backpressure never drops or repeats a word. Controls common to all
partitions (reset, drain configuration, BIST control, ``test_mode`` and
``scan_en``) are driven from top registers as one shared bus along channel
``C``.

2.2 Dispatch
------------

Segment i of a record belongs to column floor(i / N), and so to partition
floor(i / N) mod 4. A column has N segments, so each partition receives
64N segments a record. A partition accumulates one stripe a
cycle, and a record whose segments each fit one stripe therefore takes 64N
cycles, provided that the crossbar delivers one segment to each partition
in each cycle.

A capture word does not spread its segments evenly. At N = 8 all eight
segments of a word belong to one column and one partition, at N = 4 a word
feeds two partitions, and at N = 3, 5, 6 and 7 column boundaries fall
inside words. For each partition, ``segment_dispatch`` holds a lane of two
groups. A group holds the segments, up to eight, that one word gives that
partition, formed from the word and its look-ahead sample (sample 0 of the
next word, or the last sample itself at the end of a record). The
generator reads the next word when each partition that the word feeds has
a free group, and each lane issues one segment a cycle while it holds one.

At N = 8 a lane takes eight cycles to empty a full group, while the
generator needs four words to come round to that lane again. The second
group is filled before the first is empty, so no lane waits. With a single
group a lane would idle between groups, and the record would take longer
than 64N cycles.

A word passes a staging register, where the mask of each lane is formed,
before it is split into the groups. A dropped segment is left out of the
mask, so it never enters a lane and takes no partition cycle. Each lane
ends in its top-side slice of the channel run. The dispatch reports itself
idle to the drain sequencing when the generator is held at a record
boundary with no word reserved, and the staging register, all groups and
all four top-side slices are empty.

2.3 Readout merge and drain sequencing
--------------------------------------

Each partition sends one 16-bit counter a cycle through its skid slice
and a top-side slice at the merge. The merge takes one counter from each
lane when all four hold one, and places partition K in bits 16K + 15 to
16K of the word. Words leave in the order of interface, section 4.

The merge owns the drain request. A ``DRAIN`` command sets the request,
and the request raises the hold of the generator, which stops at its next
record boundary. The merge trusts the idle report of the dispatch only
after the hold has been up for seven cycles, which covers the four cycles
that the hold takes to reach the generator and its report to come back.
It starts the drain when the request is set, no drain is running, the
dispatch reports idle, no BIST is active and all four ``cfg_busy`` are
low. A drain therefore starts at least nine ``clk_smp`` cycles after the
command arrives. The start sends one ``cfg_drain_start`` pulse to all four
partitions, so they start in the same cycle, and loads ``FRAME_RECORDS``
with the difference between ``RECORD_COUNT`` and a base. The base is taken
at every drain start and in every cycle of a BIST entry and exit, so the
frame counts from the later of the two. The drain ends when the 8,192nd
word has left ``readout_data`` and all four ``cfg_busy`` have fallen.

The start clears the request, so a ``DRAIN`` command in the start cycle
merges with the starting drain, and one that arrives while the drain runs
sets it again for one more drain. The merge also forms ``STATUS.BUSY``,
which is 1 when a ``cfg_busy`` is high while no drain runs or when BIST
mode is active, so a drain does not show as busy.

2.4 Control
-----------

The register file holds each ``clk_smp`` register on both sides. Every
handshake carries the whole configuration and the two command bits in one
65-bit holding register, so a handshake started after a reset of either
side also brings the two sides back into agreement. One handshake takes
about ten ``hclk`` cycles, and a write that follows another is held for
about nine wait states, at most twelve. A write is held only while the
``clk_smp`` side is armed, which it is once it has seen the request low
after its reset. While it is not, writes go to the ``hclk`` copies at full
rate and the last values are sent later. After each release of
``rst_smp_n`` or ``hresetn`` the whole configuration is sent to ``clk_smp``
again before capture can start. Commands are cancelled in three cases: a
``COMMAND`` write while ``READY`` reads 0, ``READY`` falling while a
command waits, and a handshake carrying a command that ``rst_smp_n``
drops (interface, section 6.1).

BIST entry and exit follow interface, section 7.2. The sequence of
``mbist_controller`` is given in the following table, in ``clk_smp``
cycles counted from the first cycle of entry and of exit. Entry begins in
the cycle after ``ENABLE`` = 1 is seen through its synchronizer, and exit
in the cycle after ``ENABLE`` = 0 is seen.

.. table:: BIST entry and exit at the top

   ======= ================================================================
   Cycle   Action
   ======= ================================================================
   entry   flush of the functional units and memory enables held at 0
   +2      macros' BIST enables set, shown by ``STATUS.BIST`` and ``ACTIVE``
   +3      the capture RAM engine may access its macros, from the cycle
           after a start has reached it
   +7      earliest march start, so that every partition has ended its own
           entry before its ``bist_start`` arrives
   exit    engine enables gated off
   +1      macros' BIST enables cleared
   +2      memory enables released
   +3      flush released, and the partitions end their own exit and
           start their clear sweep a few cycles later
   ======= ================================================================

The flush returns capture, generation, dispatch, the merge and the drain
control to their reset state, so no data captured before a BIST run is
drawn after it. It leaves the ``clk_smp`` configuration, ``RECORD_COUNT``
and ``FRAME_RECORDS`` alone. ``START`` crosses as a toggle and is used one
cycle after ``ENABLE``, so that a TAP reset, which clears ``ENABLE`` and
may flip the toggle, never starts a march on the way out. The top loads
the 20 fail flags before it raises ``DONE``, so the ``tck`` side never sees
``DONE`` with fail flags still in flight, and holds both until the next
start. The partitions run the same sequence on their registered
``bist_enable``, hold ``bist_done`` only while in BIST, and start their
clear sweep when their exit ends.

3 Partition
===========

3.1 Units
---------

The units of ``raster_partition`` are listed in the following table.

.. list-table:: Units of ``raster_partition``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``segment_queue``
     - FIFO of accepted segments, ``QUEUE_DEPTH`` entries (32, chosen
       from the allowed 8 to 32 in section 9.6), fed from the skid slice at
       the segment pins.
   * - ``stripe_splitter``
     - Splits the head segment into aligned 8-row stripes, one a cycle,
       each with a 2-bit row mask per bank (interface, section 9.1).
   * - ``bank_pipeline``
     - Four copies, ``u_bank0`` to ``u_bank3``, one per bank. Each performs
       the read-modify-write of its bank with the forward window of section
       3.2, and contains the bank's SRAM wrapper.
   * - ``drain_engine``
     - Issues the drain reads in readout order through the bank pipelines,
       collects the pre-modify counters in its output buffer, and sends
       one counter a cycle.
   * - ``clear_sweep``
     - Writes zero to all 1,024 words of each bank after each reset
       release and each BIST exit.
   * - ``mbist_engine``
     - March test of the four banks through their BIST pins, with one
       signature register per bank.

A raster word holds two vertically adjacent counters, and an aligned
stripe touches each bank once at address ``{local column, stripe}``
(interface, section 3.5). A stripe therefore takes one cycle of all four
bank pipelines, one word each, and a bank whose mask is empty does nothing
in that cycle.

3.2 Bank pipeline
-----------------

The macro has a one-cycle access and no conflict handling between its two
ports. Reads are issued on port B, write-backs on port A. The stages of a
stripe issued in cycle n are given in the following table.

.. table:: Bank pipeline stages of a stripe issued in cycle n

   ====== ========== ===============================================================
   Cycle  Register   Action
   ====== ========== ===============================================================
   n      S0         holds the stripe and drives the port B read pins
   n+1    S1         the macro samples the read at edge n+1
   n+2    S2         read data is registered at the macro edge at edge n+2, with no
                     logic before the register, then forward select and the two
                     16-bit saturating increments of the masked counters
   n+3    S3         the result is registered at edge n+3 and drives the port A
                     write pins
   n+4    H1         the macro writes the word at edge n+4, and H1 takes its value
   n+5    H2         H2 takes the value, which leaves the window at edge n+6
   ====== ========== ===============================================================

The read of stripe n samples the macro at edge n+1, so it sees each word
written at edge n or earlier, which covers the write-backs of stripes
issued in cycle n-4 or before. The write-backs of stripes n-3, n-2 and n-1
land at edges n+1, n+2 and n+3, and the read data cannot contain them. In
cycle n+2 those three values are in H2, H1 and S3, which form the forward
window of three write-backs. A stripe whose address matches takes the
youngest matching value in place of its read data, because a younger
value already includes the older increments. Therefore no increment is
lost at any spacing of stripes to one word. Write-back follows read issue
by four cycles, within the limit of five.

The write-back of stripe n-3 falls on the same edge as the read of stripe
n. The pipeline does not enable a read whose address equals that of the
word written on its sampling edge, and the word then comes from H2. This
compare is made in cycle n-1 against the stripe in S2, and the window
compares are made one cycle ahead of the forward stage, so the forward
stage holds only the select, the increments and the saturation.

3.3 Drain and clear sweep
-------------------------

The registered ``cfg_drain_start`` pulse stops the acceptance of segments
and puts the drain engine in a waiting state. The drain start is taken
when the input slice, the queue and the splitter are empty, the clear
sweep has ended and no bank pipeline holds a stripe, so every segment that
the partition holds is accumulated first. The top issues the pulse only
when its own side of the channel is empty (section 2.3), so the two rules
together keep the promise of interface, section 4.1. The drain words pass
through the same pipelines with the modify step set to clear or to a right
shift by the decay shift, so the forward window covers them too, and the
pre-modify value goes to the drain output buffer.
A bank word carries two counters, so the drain reads one word every two
cycles and each bank every eight cycles. A read is issued only when the
output buffer has room for all words in flight, so a low ``drain_ready``
stalls the drain without loss. After its last write-back the partition
returns to accumulation. With ``drain_ready`` held high the 8,192 counters
of a partition leave in 8,192 cycles.

The clear sweep writes zero through port A of all four banks in parallel,
one address a cycle, for 1,024 cycles. Its reset state is a sweep about to
start, and the hold of BIST mode returns it to that state, so it runs
after every release of the partition reset and at the end of every BIST
exit. ``seg_ready`` stays low and ``cfg_busy`` high until it ends, because
the SRAM holds no defined value after power-up, a reset or a BIST run.

4 Throughput
============

A record of 256N samples is 32N capture words. Capture writes one word a
cycle, and the generator reads at most one word a cycle, so each needs at
least 32N cycles a record. The partitions need 64N, which sets the record time
when each segment fits one stripe. The generator starts the next full half
while the queues still hold the last record, so records follow back to back
without a bubble. Capture fills the other half in 32N cycles plus the wait
for a trigger, within the 64N cycles that drawing takes. The record time
and rate at 100 MHz are given in the following table.

.. table:: Accumulation time per record with one-stripe segments

   ===== ============= =====================
   N     Cycles        Waveforms per second
   ===== ============= =====================
   1     64            1,562,500
   2     128           781,250
   3     192           520,833
   4     256           390,625
   5     320           312,500
   6     384           260,417
   7     448           223,214
   8     512           195,313
   ===== ============= =====================

At N = 1 the rasterizer draws 1.56 million waveforms per second. A segment
that spans k stripes holds its partition for k cycles, and the record then
takes longer in proportion. The raster of 256 x 128 counters is 8,192 words
of four counters, and a drain with ``readout_ready`` held high takes 8,192
cycles (81.92 us). Accumulation stalls while the raster is drained.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The three clocks are asynchronous to each other. Their periods and
uncertainties are given in the following table. The ``tck`` uncertainty is
3% of its period, as for the other two.

.. table:: Clocks

   ============ ========= ================= ============= ==========================================
   Clock        Period    Setup uncertainty Hold uncert.  Domain
   ============ ========= ================= ============= ==========================================
   ``clk_smp``  10 ns     300 ps            50 ps         datapath of both levels, memory BIST engines
   ``hclk``     20 ns     600 ps            50 ps         AHB-Lite slave and register file
   ``tck``      50 ns     1.5 ns            50 ps         TAP, and all scan flops when ``test_mode`` = 1
   ============ ========= ================= ============= ==========================================

A test clock mux at each clock root selects ``tck`` in place of
``clk_smp`` and ``hclk`` when ``test_mode`` is 1. The partitions have one
clock port, ``clk_smp``, which is driven from the ``clk_smp`` root and so
carries ``tck`` whenever ``test_mode`` is 1. In the partition constraints
for ``shift`` the clock on that port is named ``tck``.

Register groups with an enable are clocked through clock gates
(``sg13g2_slgcp_1``) whose test enable is ``scan_en``, so gated flops
shift in scan. Each SRAM wrapper gates its macro clock the same way. The
enable of a clock gate comes from registers of the same clock.

5.2 Timing modes
----------------

The design is timed in four modes, given in the following table.

.. table:: Timing modes

   =========== ===================================== ======================================================
   Mode        Clocks                                Case analysis
   =========== ===================================== ======================================================
   ``func``    ``clk_smp``, ``hclk``, ``tck``        ``test_mode`` = 0, ``scan_en`` = 0
   ``shift``   ``tck`` on all scan flops             ``test_mode`` = 1, ``scan_en`` = 1, ``trst_n`` = 1
   ``capture`` ``tck`` on all flops                  ``test_mode`` = 1, ``trst_n`` = 1
   ``mbist``   ``clk_smp``, ``hclk``, ``tck``        ``test_mode`` = 0, ``scan_en`` = 0, macro BIST enables = 1
   =========== ===================================== ======================================================

The ``capture`` mode times the scan capture cycle. There ``tck`` clocks
the flops of all three former domains, so paths that are crossings in
``func`` become synchronous, and hold between the ``clk_smp``, ``hclk``
and ``tck`` clock trees must be met. ``scan_en`` is not held in
``capture``, because the tester lowers it between the last shift pulse
and the capture pulse. Its paths to the scan multiplexers and to the test
enables of the clock gates are timed there against ``tck`` with the input
delay of section 9.4. The partition has a single clock and no ``capture``
mode of its own. Its ``shift`` mode leaves ``scan_en`` free and times it
with the partition's other ports, so that mode covers the partition's
shift and capture paths at the ``tck`` period. The partition's timing
views are written with ``scan_en`` free, so the top's ``capture`` mode
reads its arcs. In ``func`` and ``mbist`` each crossing is bounded
by a maximum delay of 10 ns without clock latency, and its hold check is
removed. No clock group or full false path is used. In ``shift`` and
``capture`` the tester drives ``rst_smp_n`` and ``hresetn`` on the falling
edge of ``tck``, timed like the other inputs, and holds ``trst_n`` high:
the TAP takes no part in scan, and its registers shift on the chains.

5.3 Resets
----------

The behaviour of each reset alone and its minimum length are specified in
interface, section 5. Each reset is asserted asynchronously and released
through a two-stage synchronizer of its own domain at the top, bypassed
when ``test_mode`` is 1. The partitions receive the synchronized
``clk_smp`` reset on the shared bus and release it again through their own
synchronizer next to the pin, so they leave reset two cycles after the
top. Their ``cfg_busy`` is 1 in reset, which keeps the top from starting a
drain in those two cycles.

The handshake flags that cross between domains reset to the value that
keeps the other side waiting. The ``clk_smp`` copy of the request resets
to 1, so a request still high from before a ``clk_smp`` reset is not taken
as new, and the ``hclk`` copy of the acknowledge resets to 1, so the link
stays busy after ``hresetn`` until the ``clk_smp`` side has dropped it.
This is why no reset length has to cover a handshake round trip
(interface, section 5).

An asynchronous assertion of ``rst_smp_n`` drops the memory enables and
the BIST enables of every macro at once. In functional operation it can
leave a stray write, which the clear sweep removes. In BIST mode it breaks
the macros' rule of one quiet cycle on each side of a BIST enable change.
No sequence can keep that rule across an asynchronous reset, so it is
listed as a limitation in interface, section 7.3.

The first edges at which the ports act after a reset are given in the
following table. Edge 0 is the rising edge of the port's clock at which
the first synchronizer stage first samples the reset input high. The
logic behind the port leaves reset just after edge 1, so it acts first on
edge 2. Each entry is the first edge at which the port takes a transfer
or shows a response, and at the edge before it the port does neither.
The partition numbers its own edges from its pin ``rst_smp_n``, which the
top releases after its edge 1, so partition edge n is top edge n + 2.

.. list-table:: First edges after each reset release
   :header-rows: 1
   :widths: 13 25 20 42

   * - Reset
     - Port
     - First edge
     - Condition and earlier edges
   * - ``rst_smp_n``
     - ``adc_sample``, ``adc_trigger``
     - C - 3
     - C is the ``clk_smp`` edge at which the configuration is received
       (``STATUS.READY``). With ``hresetn`` released and the link idle, C
       is 11 or 12, by the phase of ``hclk``. The word sampled at edge
       C - 3 is the first that can be written, if ``ENABLE`` or a
       ``SINGLE`` is set. Words sampled at edges C - 3 to C - 1 pass the
       scaler before the new ``SCALE`` arrives, so they are scaled wholly
       or partly with ``OFFSET`` = 0 and ``GAIN`` = 32.
   * - ``rst_smp_n``
     - ``seg_valid``, ``seg_ready`` (partition)
     - partition edge 1028, top edge 1030
     - ``seg_ready`` = 1 and ``cfg_busy`` = 0 take effect after
       partition edge 1027, at the end of the clear sweep that starts on
       edge 2.
   * - ``rst_smp_n``
     - ``readout_valid``, ``readout_ready``
     - 1043
     - ``readout_valid`` is first 1 at edge 1043, if a ``DRAIN`` has
       reached ``clk_smp`` by edge 1029. A ``DRAIN`` is refused until
       ``STATUS.READY`` is 1, so this also needs ``hresetn`` released.
   * - ``rst_smp_n``
     - AHB, TAP
     - not affected
     - Both take transfers throughout.
   * - ``hresetn``
     - AHB
     - 2
     - The address phase sampled on ``hclk`` edge 2 is the first taken.
       On edges 0 and 1 ``ahb_hreadyout`` is 1 and the transfer is
       ignored.
   * - ``hresetn``
     - ``adc_sample``, ``adc_trigger``
     - see condition
     - The reset configuration is sent on ``hclk`` edge 4 and takes
       effect at the third ``clk_smp`` edge after it. ``ENABLE`` is 0 in
       it, so capture then stops until it is set again.
   * - ``hresetn``
     - segment and readout ports, TAP
     - not affected
     -
   * - ``trst_n``
     - ``tms``
     - 2
     - ``tms`` is first sampled on ``tck`` edge 2. On edges 0 and 1 the
       TAP stays in Test-Logic-Reset whatever ``tms`` is.
   * - ``trst_n``
     - ``tdo``, ``tdo_enable``
     - falling edge after 5
     - Both are 0 until the falling edge after the rising edge that
       enters Shift-IR or Shift-DR. The earliest is Shift-DR, entered on
       edge 5 with ``tms`` = 0, 1, 0, 0 on edges 2 to 5.
   * - ``trst_n``
     - ``clk_smp`` and ``hclk`` ports
     - not affected
     - In BIST mode the TAP reset ends BIST by the exit sequence.

When all three resets are released together, each domain counts its
edges in its own clock, and every figure of the table holds unchanged.
The AHB port takes its first transfer on ``hclk`` edge 2 and the TAP its
first ``tms`` on ``tck`` edge 2. The configuration reaches ``clk_smp`` at
edge C = 11 or 12, but ``ENABLE`` is 0 after ``hresetn``, so capture
starts only after a write of ``ENABLE`` or a ``SINGLE``. The partitions
take segments from top edge 1030 and the readout gives its first word at
edge 1043 at the earliest. A synchronizer that resolves late can add one
edge of its destination clock to any figure that crosses between
domains (C and the ``hresetn`` entry for the sample ports).

Control registers (valid bits, state machines, counters and handshake
flags) have an asynchronous active-low reset. Wide datapath registers
(sample words, segment fields, pipeline words and drain data) have none,
because a valid bit qualifies each of them. The return to the reset state
on BIST entry and exit is a synchronous flush of the same control
registers.

5.4 Crossings
-------------

The crossing schemes are those of interface, section 8. Each first
synchronizer stage is a named register of a wrapper, so the crossings can
be found by query, and no scan chain ends on a first stage.

5.5 Partition clock tree
------------------------

The partition tree is built with leaf clusters of at most eight sinks,
because the kit's Liberty limits every net to a fanout of 8, and with a
buffer every 100 um. The macro clock gates are moved to an earlier tree
net (section 6.3).

Port budgets count from the mean clock arrival, and every register on a
port path must lie within 300 ps of it. At the top that rule is judged
across all four copies (section 10.5), whose ``clk_smp`` pins arrive up to
0.08 ns apart after the top's own balance. The partition therefore holds
each of its port registers within 0.20 ns of the mean of its port
registers at both corners, once routed and extracted, and the final
targets check judges that bound on the sign-off netlist and parasitics.

The tree builder pads every branch to the deepest gated tree, which is
the BIST engine's (162 registers across the width of the banks). The
ungated port registers, the BIST results and the drain slice, lead the
mean, and the few port registers at the ends of the engine tree and
behind the bank read gates trail it. After the tree is built, a register
that leads the mean by more than 0.12 ns gets a ``sg13g2_buf_1`` on its
clock pin, one a round. A register that trails by more than 0.12 ns is
moved, with any buffer of its own, to the net above its leaf that brings
it nearest the mean, never past its own clock gate, and a buffer is placed
beside it where that net's driver lies over 150 um away. A delay cell
would need fewer rounds, but its output slew of about 280 ps at the
typical corner breaks the clock pin limit of 150 ps. Placement
estimates read the long trunk wires slower than they route, while the
delay buffers keep their delay, so the ``eco`` stage corrects every port
register that lies over 0.12 ns from the mean on the extraction once
more, and removes delay buffers from a register that they have made
late.

Clock nets are routed on Metal3 to Metal5. On the lower layers the global
router detoured leaf nets in the crowded band between the banks (0.22 pF
on a net whose sinks span 170 um), each repair round moved them again, and
fast-corner hold did not converge at global route (-0.13 ns after three
rounds). With the clock on the upper layers the total hold miss before
repair fell from -11.0 ns to -1.9 ns.

After detailed routing the partition is extracted in a session of its own
and repaired once more on those parasitics (the ``eco`` stage). That
repair covers slew, setup with a 30 ps margin and hold with a 60 ps
margin, because sign-off extracts the fast corner with less wire
capacitance than the nominal rules. Only the nets of new, resized or moved
cells are routed again.

6 Memories
==========

6.1 Macros
----------

Twenty macros of the IHP SG13G2 SRAM library are used, each behind a
wrapper. They are listed in the following table.

.. table:: SRAM macros

   ======================= ==================================== ===== ================ ==================
   Use                     Macro                                Count Size (um)        Slow-corner read
   ======================= ==================================== ===== ================ ==================
   capture buffer          ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4     702.83 x 136.97  5.25 ns
   raster banks            ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` 16    685.49 x 385.37  7.41 ns
   ======================= ==================================== ===== ================ ==================

The capture RAMs are ``u_capture_ram0`` to ``u_capture_ram3`` in
``capture_control``. RAMs 0 and 1 form half 0 and RAMs 2 and 3 half 1,
with the even RAM holding bits 31 to 0. Each partition holds four banks,
one in each bank pipeline.

In each wrapper ``A_DLY`` and ``B_DLY`` are tied to 1, as the macro's
datasheet requires, and the bit masks are all ones. Port A only writes and
port B only reads. One clock gate in the wrapper, enabled by any of the
four memory enables, drives ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK``. The BIST clocks take that same gated clock because the
Liberty times read data from the functional clock only. All signal pins
lie on the bottom edge of the macro, and the read data is registered at
that edge with no logic before the flop.

6.2 Memory BIST
---------------

One engine serves the four capture RAMs at the top and one serves the
four banks of each partition. Each engine runs at ``clk_smp`` and
performs the March C- test of interface, section 7.1 on all its macros in
parallel. It compacts the difference between each read and its expected
word into a 32-bit multiple-input signature register per macro, as
described in "Optimized Synthesis of Self-Testable Finite State Machines"
(Eschermann and Wunderlich), section 1.3. A macro fails when its signature
is not zero, and the 20 fail flags are read through the TAP.

A march that is running when BIST mode is left is abandoned. From the
first cycle of the exit none of its accesses reaches a macro, and its
result is never reported. An engine has no abort input, so it runs the
abandoned march to its end with its macro enables held at 0. At the top
this ends at most 2,563 cycles after the engine took its start, and the
clock of the capture RAM engine stays on until then. If BIST mode is
entered again before that, the engine may still be in the old march. Each
engine's enables therefore reach its macros only from the cycle after a
start has reached it in the current BIST period, at the top and in every
partition alike. A start clears the signature registers and begins at the
first element, up(w0), at address 0. Every march after an entry is thus
complete from its first element, however soon the entry follows an exit,
and no macro sees a BIST access before the first start of the period.

6.3 Hold at macro inputs
------------------------

The Liberty of both macros asks for up to about 1.0 ns of hold on the
address, data and enable pins at the slow corner and 0.4 ns at the fast
corner, at the slews expected here, while their setup is negative (-0.2 to
-1.3 ns at the slow corner). These pins are driven straight from
registers with no logic between. The skew goes the other way from the
plan's first remedy. The launching registers have only about 0.1 ns of hold
to give on their own inputs, so a later clock on them would move the
failures there. Each bank macro's clock gate and each capture RAM's clock
gate is instead fed from a tree net that arrives at least 0.30 ns earlier at
the fast corner, which costs nothing on a path with almost the whole period
free and also lengthens the read path's window. The same lead is about 0.58
ns at the slow corner, where up to 1.0 ns is asked, so hold buffers close
the rest. They are added only where the skew is not enough, because buffers
would add to the crowding at the macro edge (run R4).

6.4 Antenna diodes at macro pins
--------------------------------

The views of both SRAM macros state the gate area behind each signal pin
and the metal on the pin's own layer inside the macro, and the
partition's abstract states the gate and metal areas behind its pins.
The router's antenna check counts none of the metal inside a macro,
though, and a macro's own wire from a pin to its gates takes up to 41%
of the kit's ratio of 200 on an address pin (``A_ADDR[7]``, by the
bank's view) and up to 89% on a BIST enable. On an input pin that
metal meets no diffusion until the route reaches the net's driver,
which may happen only on Metal4 or above; on an output pin the macro's
driver joins the route only at the pin, so a gate that the macro drives
sees the route's lower metal without it. Each route stage therefore
places a ``sg13g2_antennanp`` beside every signal input of a hardened
block and beside every standard-cell gate that a hardened block drives,
before global routing: the banks in the partition, and the partition
copies and capture RAMs at the top (``flow/macro_diodes.tcl``). The
partition gives the tied bank pins diodes as well. At the top a tied
pin's tie cell, within 40 um of it (section 7.5), is its diffusion, since
with diodes at the tied capture RAM pins too the incremental global
route of the top's repair rounds left pins unreached and the next round
stopped. Without them it warned of unreached pins on ten nets in run
R40 as well, and went on.
``repair_antennas`` treats the other nets.
The repairs after global routing and the top's ECO rounds split some of
these nets with buffers, and a diode then stays on a buffer's net away
from its pin; nothing places it again. ``flow/reports/diode_nets.py``
counts, in a database, the diodes by the net they sit on and the block
inputs whose net holds none (run records of R39, section 8, and R40, section 5).
The strict antenna reading of section 10.5 checks the result on the
GDS of each level.

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition is a rectangle of about 2:1 whose routed cells and macros
fill 53% of its core. The floorplan script derives the outline from the
synthesized netlist, as below. Flip-flops are counted at the size of their
scan equivalents, because scan replacement comes after the outline is
fixed. Placement, the clock tree and timing repair then add about a third
to that area. In run R9 the 173,642 um2 of synthesized cells became
230,940 um2 once routed (fill left out), which filled 55.5% of a core sized
for 53% of the synthesized area. The script therefore scales the
synthesized area by 1.33 before dividing by 0.53. The width is rounded to
a multiple of the 20 um strap pitch, so that the width plus the 40 um
channel is one too (section 8.3). The core is a whole number of 3.78 um
rows, with one spare row at the north and at the south edge that keeps the
via stacks of the outermost rails inside the outline, and it stops one
0.48 um site inside the east and west edges, so that the cells' wells stay
inside the outline too.

.. code-block:: text

   macros          4 x 685.49 x 385.37          = 1,056,669 um2
   cells           synthesized                  =   145,729 um2
                   with scan flip-flops         =   173,642 um2
                   routed, x 1.33               =   230,944 um2
   sum                                          = 1,287,613 um2
   core            1,287,613 / 0.53             = 2,429,459 um2
   width           sqrt(2 x core), to 20 um     = 2,200 um
   rows            core / (2,199.04 x 3.78)     = 292
   height          (292 + 2) rows x 3.78 um     = 1,111.32 um
   outline         2,200 x 1,111.32 um          = 2,444,904 um2
   planned         1,287,613 / 2,427,251        = 53.0 % of the core

The outline lies inside the specification's range of 2,410,000 to
2,490,000 um2. The placed partition fills 51.8% of its core and the routed
one the figure given in the run records.

7.2 Partition placement and pins
--------------------------------

The four banks sit side by side in pairs in the middle of the width. Banks
0 and 1 are flush with the north edge as drawn (R0), with their pins
facing south. Banks 2 and 3 are flush with the south edge, mirrored about
the x axis (MX), with their pins facing north. The band between the two
pin edges is 341 um high (1,111.32 - 2 x 385.37) and holds the four bank
pipelines, each next to its macro, with their read and write buses and
clock buffers. The macros and the 20 um gap between the two of a row take
1,391 um of the width, which leaves about 405 um at each end. The queue
and the splitter lie in the west region next to the input group, and the
drain engine in the east region next to the drain group. Each macro has a placement halo, and no
grid below Metal5 runs over a macro.

Drawn, all ports lie on the south edge in two groups. The input group at
the west end holds the clock, the reset, the segment ports with
``seg_ready``, the configuration ports with ``cfg_busy``, the BIST ports
and the scan ports. The drain group at the east end holds ``drain_data``,
``drain_valid`` and ``drain_ready``. Each port is registered inside next
to its pin.

7.3 Top outline
---------------

The four partitions form two rows with channel ``C`` between them. The
south row is shifted west by one slot width, which leaves the top-logic
slot at the north-west corner and the process-monitor keep-out at the
south-east corner. The top outline is derived from the partition outline
and is not chosen on its own. The slot width s is a multiple of the 20 um
strap pitch (section 8.3), and s = 960 um gives the slot and the keep-out
about a twelfth of the outline each.

.. code-block:: text

   width           s + 2 w + 40 = 960 + 2 x 2,200 + 40     = 5,400 um
   height          2 h + 40 = 2 x 1,111.32 + 40            = 2,262.64 um
   outline         5,400 x 2,262.64                        = 12,218,256 um2
   keep-out        960 x 1,111.32 / (5,400 x 2,262.64)     = 8.73 %

The placement of each item is given in the following table, with x from
the west edge and y from the south edge.

.. table:: Top outline

   ========================= ====================== ====================== ====================
   Item                      x range (um)           y range (um)           Size (um)
   ========================= ====================== ====================== ====================
   outline                   0 to 5,400             0 to 2,262.64          5,400 x 2,262.64
   top slot                  0 to 960               1,151.32 to 2,262.64   960 x 1,111.32
   ``u_partition0``, R0      960 to 3,160           1,151.32 to 2,262.64   2,200 x 1,111.32
   channel ``V1``            3,160 to 3,200         1,151.32 to 2,262.64   40 x 1,111.32
   ``u_partition1``, R0      3,200 to 5,400         1,151.32 to 2,262.64   2,200 x 1,111.32
   channel ``C``             0 to 5,400             1,111.32 to 1,151.32   5,400 x 40
   ``u_partition2``, MX      0 to 2,200             0 to 1,111.32          2,200 x 1,111.32
   channel ``V2``            2,200 to 2,240         0 to 1,111.32          40 x 1,111.32
   ``u_partition3``, MX      2,240 to 4,440         0 to 1,111.32          2,200 x 1,111.32
   keep-out                  4,440 to 5,400         0 to 1,111.32          960 x 1,111.32
   ========================= ====================== ====================== ====================

All channels are 40 um wide. A change of the partition outline moves the
top outline with it by the same arithmetic. The outline lies under the
specification's ceiling of 12,600,000 um2.

.. code-block:: text

   north: AHB, JTAG, scan and hclk, power taps at about 1/6, 1/2 and 5/6
   +----------+----------------------------+--+----------------------------+
   | top      | u_partition0 (R0)          |V1| u_partition1 (R0)          |
   | slot     | in                     out |  | in                     out |
   +----------+--------- channel C ------------------------------- merge --+--> readout
   | in                     out |V2| in                     out | keep-out |
   | u_partition2 (MX)          |  | u_partition3 (MX)          |          |
   +----------------------------+--+----------------------------+----------+
   south: two power taps, both west of the keep-out

7.4 Top placement and pins
--------------------------

The slot holds the four capture RAMs as two upright pairs, one pair per
buffer half, with facing pin edges (R90 with pins east, MXR90 with pins
west) around a 70 um pin channel that holds the 64-bit write data and the
read registers. Half 0 stands at x = 120 to 464 um and half 1 at x = 576
to 920 um, with a 112 um corridor between them, and the RAMs span y =
1,281 to 1,984 um. The RAMs block Metal1 to Metal4, and Metal5, the only
free layer above them for long runs, is horizontal. Laid flat and stacked,
they made about 250 nets between the two halves cross them upright, and
the slot overflowed at global route (run R6). Upright, those buses cross
them on Metal5 (run R8). The sample scaler sits at the west edge of the
slot with the sample pins, and the register file and the TAP sit at its
north edge with their pins. The RAMs take 37% of the slot, and the top's
own cells, at 26.3 um2 a scan cell and 2.8% of buffers, would bring it to
about 74% if all of them sat there (estimate). The readout merge lies in the east end of ``C``, above the
keep-out, and the 66 readout pins lie on the east edge at the mouth of
``C``. Spread over Metal3 and Metal5 they stand on tracks at least two
tracks (0.84 um) apart, which gives each layer 94 tracks in the 40 um mouth
for 33 pins.

The keep-out takes no cells, no wiring below TopMetal2 and no power taps.
Its lower layers are blocked for placement and routing.

Facing ``C``, the input groups are near the top slot and the drain groups
near the merge. The input groups of ``u_partition0``, ``u_partition1`` and
``u_partition3`` run east along ``C`` from the slot, which makes ``C`` the
most crowded route of the top (section 9.5).

7.5 Tie cells
-------------

Pins held at a constant are driven from tie cells (``sg13g2_tiehi`` and
``sg13g2_tielo``), never from a rail. Most of them are the ``RESET_B`` pins
of scan flip-flops that have no functional reset, and the rest are
bit-mask and unused control pins of the SRAMs. The placer first gives each
pin a tie of its own, and each tie then takes over the pins of its nearest
neighbours of the same kind within the bounds of the following table.

.. table:: Tie sharing bounds

   ======================= ========= ==============================================
   Bound                   Value     Reason
   ======================= ========= ==============================================
   Pins per tie            8         Liberty's ``default_max_fanout``
   Tie to pin, Manhattan   40 um     two 18.24 um scan flip-flops along a row and
                                     about ten 3.78 um rows across it
   ======================= ========= ==============================================

A tie net carries no transition, so its length costs neither timing nor
power. The distance bound keeps each one inside a few rows on Metal1 and
Metal2, where it adds no crowding to the partition's bank edges or to
``C``, and its metal stays far below the antenna ratio that the kit
allows for the gate area of eight pins. The cell and area counts before
and after sharing are given in the run records.

8 Power grid
============

8.1 Layers
----------

The grid layers of each level are given in the following table.

.. table:: Power grid layers

   ================ =========================================== =========================================
   Level            Layers                                      Supply pins
   ================ =========================================== =========================================
   partition        Metal1 rails, Metal5 straps, TopMetal1      TopMetal1 (VDD, VSS)
                    straps, Metal5 over the SRAM supply pins
   top              TopMetal2 east to west over the whole die,  five TopMetal2 taps per rail
                    TopMetal1 in the slot and the channels,
                    slot cells as in a partition, TopMetal1
                    straight on the capture RAMs' Metal4 pins
   ================ =========================================== =========================================

The bank supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on
Metal4 and are crossed by Metal5 stripes. The upright capture RAMs turn
the same pins east to west, so the upright TopMetal1 straps cross them and
land on them through via stacks. ``VDDARRAY!`` joins ``VDD`` at both
levels. No grid below Metal5 lies over a macro. Signals route on Metal1
to TopMetal1 at both levels. The top bridges the partition TopMetal1
straps across ``C``, and its TopMetal2 crosses the keep-out.

8.2 Taps
--------

Each rail enters at five TopMetal2 taps from the chip's core ring. Three
lie on the north edge at about 1/6, 1/2 and 5/6 of the width, and two on
the south edge west of the keep-out. Each tap is 160 x 30 um, because the
kit draws TopMetal2 no wider than 30 um without slits, and its edges lie
on a 10 nm grid. Its TopVia2 arrays land only on TopMetal1 straps at least
as wide as the array, so none lands on a strap cut at a partition edge. TopMetal2 runs east to west, so
current reaches the middle of the die north to south on the partition
TopMetal1 straps.

8.3 TopMetal1 strap pitch
-------------------------

A partition starts its straps at the same offset from its west edge in
all copies, and mirroring about the x axis keeps their x positions. A
strap of one row meets a strap of the other row across ``C`` only when the
distance between the west edges of two facing partitions is a multiple of
the pitch p. Those distances are s, w + 40 - s and s + w + 40, for slot
width s and partition width w, so p must divide both s and w + 40.

.. code-block:: text

   pitch           p = 20 um, one VDD and one VSS strap of 5 um each
   coverage        5 / 20 = a quarter of the area per rail
   gap             5 um between straps, room for one 1.64 um signal track
   slot            s = 960 = 48 p
   partition       w + 40 = 2,200 + 40 = 2,240 = 112 p
   offsets         960 = 48 p, 1,280 = 64 p, 3,200 = 160 p

The straps take half of TopMetal1, within the layer's density limit of
70%. The partition floorplan rounds the width to a multiple of p, so the
rule holds for any outline that it derives, and the top floorplan stops
with an error if s or w + 40 is not a multiple of p.

8.4 IR-drop budget
------------------

The static drop is limited to 2% of the supply per rail at 1.25 times the
power of the power virus, flat through the hierarchy. The drops of the two
levels add, so the limit is shared out as in the following table. Static
drop scales with power, so a drop at the virus power is 0.8 of the drop at
1.25 times.

.. table:: IR-drop budget per rail, percent of the supply

   ============ ==================== ====================== ======================
   Level        At 1.25 times virus  At virus power         Design target at
                                     (sign-off limit)       virus power
   ============ ==================== ====================== ======================
   partition    0.5                  0.4                    0.3
   top          1.5                  1.2                    1.0
   sum          2.0                  1.6                    1.3
   ============ ==================== ====================== ======================

Neither level's own analysis sees the current that flows north to south
through the partition TopMetal1 between the tap rows. The design targets
leave 2.0 - 1.25 x 1.3 = 0.375% at 1.25 times for that term, and the
partition straps are dense to keep it there. A flat static analysis of the
whole die at 1.25 times the virus power, both rails, must stay within 2%.
It is run first at the floorplan with estimated power, then at each routed
build.
The power virus is the testbench run in which each partition takes a
one-stripe segment each cycle with counter data that flips carries, while
capture writes at full rate. Its activity drives the power and IR
analyses. Hot spots are cleared with added straps and vias and by spreading
clock buffers, and the grid is not thinned afterwards.

9 Budgets and margins
=====================

9.1 Slow-corner path
--------------------

At the slow corner (1.08 V, 125 C) the 10 ns period less 0.3 ns of
uncertainty leaves 9.7 ns. The 5% late derate on cells and wires reduces
that to 9.7 / 1.05 = 9.2 ns of cell and wire delay, including clock to
output and setup. A loaded gate of the kit takes about 0.3 ns there
(estimate from the Liberty tables), so a register-to-register path has room
for about 25 to 30 gate levels.

9.2 Bank read path
------------------

The bank read access is 7.41 ns at the slow corner, 7.78 ns after derate.
With about 0.1 ns of wire to the capture flop, 0.3 ns of setup and 0.2 ns
of skew between the gated macro clock and the capture flop, the path is
about 8.4 ns against 9.7 ns (estimate). The capture flop must sit at the
pin edge, and the read data is not loaded by anything else before it.

9.3 Forward stage
-----------------

The forward stage holds the select among four words, two 16-bit
incrementers with saturation and the mask select. With the address
compares registered a cycle early, it is about 15 gate levels (estimate),
half of the budget.

9.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers, and
the minimum input and output delay is 0 ns on all budgeted ports. They are
given in the following table.

.. table:: Port budgets

   ============================================== ============= ============= ============
   Ports                                          Input delay   Output delay  Left inside
   ============================================== ============= ============= ============
   ``adc_sample``, ``adc_trigger``                4.0 ns                      6.0 ns
   ``readout_data``, ``readout_valid``                          5.0 ns        5.0 ns
   ``readout_ready``                              4.5 ns                      5.5 ns
   ``ahb_*`` inputs                               9.0 ns                      11.0 ns
   ``ahb_*`` outputs                                            8.0 ns        12.0 ns
   ``tms``, ``tdi``, ``scan_en``, ``scan_in``     25 ns                       25 ns
   ``scan_out``                                                 25 ns         25 ns
   ``tdo``, ``tdo_enable`` (falling edge)                       12.5 ns       12.5 ns
   resets in shift and capture                    25 ns                       25 ns
   partition ports                                7.0 ns        7.0 ns        3.0 ns
   ============================================== ============= ============= ============

The JTAG and scan budgets are half the ``tck`` period, as a tester that
drives on the falling edge and samples on the rising edge gives. ``tdo`` is
launched on the falling edge, half a period before the tester samples it,
and that half period is split equally. ``test_mode`` is static and held by
case analysis. In the shift and capture modes ``test_mode`` bypasses the
reset synchronizers, and the tester drives the three resets like any other
input, so their recovery and removal are timed at every register against
``tck``.

At most 3 ns of the period is spent inside the partition on any port path,
and the top has the other 7 ns. Against ``tck`` the partition keeps 5 ns
on its port paths and 15 ns on ``scan_en``, whose buffer tree reaches
every scan flop and clock gate, so the top's wiring of ``scan_en`` across
the die has 10 ns of the 25 ns that its input delay leaves inside. The longest segment run, from the slot to
the input group of ``u_partition1``, is about 2.2 mm and takes about 2 ns
with a repeater every 0.5 mm (estimate). The longest run of all is
``cfg_busy`` of ``u_partition2``, from its input group at the west end of
the die to the merge at the east end of ``C``, about 5.3 mm or 4.8 ns, and
``cfg_drain_start`` returns the same way. Such a path keeps about 1.1 ns of
slack after uncertainty and derate (estimate).

9.5 Channel C
-------------

A partition's input group carries 32 signals besides the clock: the 22
segment signals including ``seg_ready``, ``cfg_busy``, ``bist_done``, the
four ``bist_fail`` bits and four scan signals. The shared bus carries eleven
controls and the clock, 12 nets. A drain group carries 18 signals.

.. code-block:: text

   worst point     3 input groups x 32 + shared bus 12   = 108 signals
   tracks          40 um / 0.42 um = 95 per layer, Metal3 and Metal5 = 190
   usable          about two thirds, after via stacks of the top grid,
                   pin access at both partition edges and the cells
                   placed in the channel                 = about 128 (estimate)
   use             108 / 128                             = 84 %

The count is an upper bound. The input group of ``u_partition0`` leaves
``C`` close to the slot, and the drain groups of ``u_partition2`` and
``u_partition0`` join ``C`` only further east, where fewer input groups
remain. The global-route congestion map of the top replaces the estimate.

9.6 Cell count
--------------

The plan estimated about 14,000 cells per partition and 14,000 of the
top's own, 28,000 unique. The first synthesis of the partition (Yosys,
flat, before buffering) replaces the partition estimate. The measured
counts are given in the following table.

.. table:: Partition cells at the first synthesis

   ================ =============== ============================
   ``QUEUE_DEPTH``  Cells           Against the estimate
   ================ =============== ============================
   16               about 5,800     41 %
   32               about 6,600     47 %
   ================ =============== ============================

Even the deepest allowed queue leaves the partition far below the
estimate, so ``QUEUE_DEPTH`` is 32, the allowed value nearest the plan.
A synthesized netlist must stay within 1.5 times the counted figure.

The counts of the release run are given in the following table. A
logic cell is a cell of the synthesized netlist other than a buffer or a
tie, as sign-off's ``cells`` check counts it. A placed cell is a standard
cell of the final database other than fill, so it holds the tree, the
repair buffers, the ties and the antenna diodes, and leaves the macros
and, at the top, the partitions out. The flat count takes the partition
four times.

.. table:: Cell counts of run R27

   =================== ========== ========== ======== ============ ==============
   Level               Synthesis  Logic      Placed   Tie cells    Placed, ties
                                                                   aside
   =================== ========== ========== ======== ============ ==============
   partition           8,263      7,622      10,656   383          10,273
   top, own cells      15,212     14,199     19,815   528          19,287
   unique              23,475     21,821     30,471   911          29,560
   flat, four copies   48,264     44,687     62,439   2,060        60,379
   =================== ========== ========== ======== ============ ==============

The plan's 28,000 unique cells (14,000 in each level) compare with the
logic cells, and the specification's 70,000 placed cells with the flat
count. Both fall short because the plan's figures were estimated before
any RTL. No logic is added to reach a size.

10 Verification
===============

10.1 Reference model and cases
------------------------------

The reference model in ``model/`` is written from the specification and
computes the raster and the drained words of a given configuration and
sample stream. It generates the cases in ``tests/cases/`` with fixed
seeds: ``random_n1``, ``random_n3``, ``steep_n8``, ``offscreen`` and
``decay_n4``. Each case gives the configuration, the stimulus and the
words of two successive drains. The model carries a self-test of
hand-worked examples.

10.2 Testbench
--------------

The self-checking testbench instantiates the whole ``rasterizer`` as
``dut`` and is written from the specification independently of the RTL.
It computes its expectations from the specification and compares the case
files word by word. Its SRAM models have the macros'
ports and function, flag a read and a write of one address on the same
edge on the functional and on the BIST ports, flag a clock edge with no
port enabled, count the reads and writes of each bank and of each capture
RAM, and can hold bits of named banks stuck for the fault run. The bench
holds the writes of each bank to the stripes whose mask touches it plus
1,024 per drain, and a clear sweep to 1,024 writes and no read. A counter
gains at most one hit every 32 cycles from the ports, so saturation would
take about 2.6 million cycles. The bank models therefore also take words
from the bench, which loads counters close to 65,535 while the pipelines
are idle and books the same values in its own raster. A monitor follows
the TAP state from ``tck``, ``tms`` and ``trst_n`` and checks ``tdo`` and
``tdo_enable`` on every rising edge of ``tck`` and that they change only
on a falling edge or at the assertion of ``trst_n``. The power-on
sequence releases each reset until its synchronizers have filled and
asserts it again, so that gated registers are cleared from any start
state. Each run has a
watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``, and the twelve
runs together take less than 40 s. The runs are given in the following
table.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``workload``
     - Sustained acquisition at N = 1 with records back to back. Prints the
       steady-state cycles per record over at least 60 records (goal 64.5
       at most), then drains and checks the frame.
   * - ``n8``
     - The same at N = 8 (goal 512.5 at most).
   * - ``n2n4``
     - Throughput at N = 2 and N = 4, each failing above 64N cycles a
       record.
   * - ``readout``
     - Full readout with ``readout_ready`` held high, printing the cycles
       from first to last word (goal 8,192), and the cases ``random_n1``
       and ``decay_n4``.
   * - ``virus``
     - The power virus of section 8.4. Every counter is loaded with
       32,767 through the bank models, and 16 records at N = 1, record r
       on stripe r, increment each counter once with a carry through all
       16 bits. A trigger every 64 cycles with ``PRETRIGGER`` = 31 keeps
       capture writing in every cycle. The run fails unless the window
       (``FIGURE virus_from_ns`` to ``virus_to_ns``) takes 1,024 cycles
       and holds exactly the round's bank writes and two capture RAM
       writes a cycle. Its activity gives the power and IR figures. A
       checked drain and 4,100 records on stripe 0 follow.
   * - ``backpressure``
     - ``readout_ready`` low at random during clear and decay drains, with
       the cases ``random_n3`` and ``offscreen``.
   * - ``hazards``
     - One raster word at every stripe distance from 1 to 3 with gaps, a
       drain started with a stripe in flight on the first and on the last
       drained word, the case ``steep_n8``, and N changed while a captured
       record waits. Then saturation: every counter loaded within 40 of
       65,535, records at N = 8 that hit one word in consecutive cycles
       through the forward path, drains by decay with shift 0, by clear and
       by decay with shift 4 of saturated counters, and a clear drain that
       shows the decayed values.
   * - ``resets``
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends. The resets at their minimum length alone and
       together, from a random start and in each cycle of a crossing. The
       configuration in force after ``rst_smp_n``, a cancelled command,
       a reset in mid-drain followed by a full readout, and a zero raster
       after reset. The first edges of section 5.3 for each reset alone and
       for all three together: the first captured word sampled on edge
       C - 3 (C = 11 or 12), the first readout word on edge 1043, the AHB
       address phase of edge 2 taken and those of edges 0 and 1 ignored,
       and ``tms`` taken from edge 2 in two sequences that reach Shift-DR
       only when edge 1 is ignored and edge 2 is taken. After ``hresetn``
       alone, a record captured across the release carries the reset
       ``SCALE`` in full from the word sampled on the third ``clk_smp`` edge
       after ``hclk`` edge 4, and not in the word before it. After all three
       resets, asserted in traffic from a random state and released on one
       falling edge of ``hclk``, ``STATUS`` is read on every ``hclk`` edge
       from 0. The read of edge 1 has no wait state, and the read of edge 2
       has none and returns 0, because its status synchronizers are still
       refilling. ``READY`` reads 0 in every transfer that ends before the
       reset configuration reaches ``clk_smp`` on the third ``clk_smp`` edge
       after ``hclk`` edge 4, and 1 in every transfer that ends three
       ``hclk`` cycles or more after it. The plusarg ``edge_shift`` moves
       these checks and the ``SCALE`` check by its number of edges, and
       ``make bench-edge-fails`` shows that the run fails with the checks one
       edge early and one edge late. The clear sweep after ``rst_smp_n``
       writes every word once and reads none. Through a 40-cycle
       ``rst_smp_n`` with ``hclk`` running, ``STATUS`` is read every ten
       cycles and reads 0x002 from three ``hclk`` cycles after the
       assertion, and then every 20 cycles through the clear sweep, with
       ``BUSY`` 1 until the sweep ends on edge 1029 and 0 from three
       ``hclk`` cycles later. The reads do not fall within the few cycles
       that ``BUSY`` takes from ``cfg_busy`` to the synchronizers.
   * - ``ahb``
     - Back-to-back writes to each ``clk_smp`` register, readback of all
       32 bits of ``HOLDOFF``, unused addresses, and ``DRAIN`` commands
       while pending, while running and during the clear sweep. Then the
       holdoff checks given below.
   * - ``bist``
     - Instruction and data scans with Pause-IR, Pause-DR and Exit2
       excursions and captures without a shift, ``IDCODE``, then BIST of all
       20 macros entered during full-rate capture and accumulation with all
       fail flags 0, then a TAP reset 300 cycles into a march, while the
       capture RAM march still runs. BIST entered again within that march
       starts no access on any of the 20 macros before a ``START``, and the
       march after it takes a whole march time, reports no fail and makes
       exactly five reads and five writes of every word. Traffic follows
       that must be drawn correctly on a cleared raster, and the first
       record after the first exit is taken with ``HOLDOFF`` = 0xFFFFFFFF.
       ``tdo_enable`` is checked in all 16 TAP states.
   * - ``bist_fault``
     - A stuck bit in one bank of one partition, reported by that fail
       flag alone, then two marches with a stuck bit in every bank at the
       position of its own fail flag, even and odd flags in turn.
   * - ``random``
     - Random configuration and waveforms at several N, against the
       bench's expectation.

The 64N record time is measured at N = 1, 2, 4 and 8. The other values of
N are checked for function by the ``random`` run and the case
``random_n3``.

The holdoff checks send streams at N = 1 with ``PRETRIGGER`` = 0, in which
every word lies on a row that depends on its place in the stream. A record
that starts one word early or late therefore draws other rows, and the
drain that follows shows it. The testbench derives the accepted trigger
words from the rule of interface, section 3.2. A write of ``HOLDOFF`` is
taken to be in force once a second write, which is held until the first
handshake has ended, has completed, and no trigger is placed between the
two. A holdoff of 0xFFFFFFFF lasts 42.9 s, so it is checked over a bounded
window of 70,000 cycles after an accepted trigger. That window contains
triggers 65,535, 65,536 and 65,540 cycles after it, and none of them may be
accepted. The count is never brought to its saturation at 4,294,967,295 in
simulation, which the reference model's self-test covers alone. The checks
are given in the following table, with distances in ``clk_smp`` cycles
from the last accepted trigger word.

.. list-table:: Holdoff checks
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Stimulus and expected result
   * - 65,540
     - After ``rst_smp_n``, a trigger is taken, the triggers at 1,000,
       32,768, 65,535 and 65,539 are held off and the trigger at 65,540 is
       taken.
   * - 0xFFFFFFFF
     - Written at 2,000 and read back. The triggers at 65,535, 65,536,
       65,539, 65,540, 65,541 and 69,000 are held off. The value that it
       replaced, 65,540, would have taken the trigger at 65,540.
   * - 0x00020000
     - Written at 70,000 in the same holdoff. The trigger at 131,071 is held
       off and the one at 131,072 is taken, so the count was not restarted
       by the write.
   * - Below the distance run
     - 0xFFFFFFFF holds off the trigger at 3,000. Then 2,000 is written at
       4,000, and the trigger at 5,000 is taken.
   * - ``rst_smp_n``
     - In mid-holdoff at 0xFFFFFFFF. The first trigger after the reset is
       taken and the one 500 cycles later is held off.
   * - ``hresetn``
     - In mid-holdoff at 0xFFFFFFFF. Once the reset values have been sent,
       ``HOLDOFF`` reads 0 and a trigger at 2,000 is taken. After a second
       ``hresetn``, 4,000 written again holds off the trigger at 3,999 and
       takes the one at 4,000, so the count ran on through the reset.
   * - Across records
     - 300 at N = 1. The triggers at 32, on the first word of the next
       record, at 150 and at 299 are held off and the one at 300 is taken.
   * - No record open
     - 1,000 with ``ENABLE`` = 0 and a ``SINGLE`` sent about 370 cycles
       after the record has ended. The trigger at 999 is held off and the
       one at 1,000 is taken.
   * - BIST exit
     - In the ``bist`` run, 0xFFFFFFFF is written in BIST mode and the
       trigger of the first record after the exit is taken.

10.3 Gate level, mutants and coverage
-------------------------------------

Each run also passes on the synthesized and on the final netlist, from
three random starts and from all ones, which also fills the memories with
those values. The runs must catch 26 of 30 mutants drawn over all modules
and 14 of 20 in control logic, and reach 90% of the RTL's lines and
branches.

10.4 Test logic
---------------

A simulation of the scan netlist shifts a pattern through every chain,
from the scan inputs to the scan outputs, and checks each chain's length
and content. It runs on the placed netlists in CI and on the final
netlists of both levels, with the chain lengths taken from the databases'
scan chain records, to which the final top of release 1.4 adds its ECO's
scan segment list (section 11.4). The TAP's ``tdo`` flop is launched on the falling edge
of ``tck`` and is kept out of scan, since inside a chain of rising-edge
flops it would pass data on in the same cycle. Its only load is the
``tdo`` port, which the tester reads directly. A short four-state
simulation with Icarus Verilog checks that no control output is unknown
after reset.

10.5 Flat timing and flat IR
----------------------------

Timing of the top alone uses the partition's Liberty model and leaves out
the paths inside it. A flat timing run therefore reads the final netlist and
extracted parasitics of both levels, links the top, and times each mode
at both corners. It fails on negative slack, an unconstrained endpoint or
an unannotated loaded net. It also finds the registers on the ports of
each partition copy and holds each of them to within 300 ps of the mean
arrival of all copies' port registers, the rule that the port budgets of
each level follow. In ``shift`` and ``capture``, where ``tck`` times the
ports and ``scan_en`` makes every scan flop a port register, the bound is
the 1.5 ns setup uncertainty of ``tck``, as at sign-off. The flat static IR analysis of section 8.4 runs on the
whole die at 1.25 times the virus power. It merges each partition copy's
cells and grid into the top database, gives every instance its virus
power from the sign-off power runs of both levels, and feeds each rail at
its five TopMetal2 taps.

The kit's antenna deck counts a gate as protected once any diode or
driver lies on its net, even where only a higher metal joins them, and
sign-off does not see the metal inside a macro. The strict antenna
reading runs a copy of the kit's deck, written into the build folder
at each run, that counts a driver or diode only from the metal layer
that joins it to the gate, on the final GDS of each level with the
macros' layouts inside. Each gate's cumulative metal ratio is held to
the kit's limit of 200 for rule Ant.b, and a ratio up to 220 may stand;
the run lists every gate above 200 with the instance and the nearest
input pin around it, and fails on a marker of any other antenna rule.
A floorplan check in CI holds the
placed design and the flow settings to the floorplan and scan targets of
this document: utilization, keep-out, pin sides, macro orientation, strap
alignment across ``C``, routing layers and scan chains.

10.6 Sign-off
-------------

Each level is signed off by the ``signoff`` command with its limits:
first ``raster_partition``, then ``rasterizer``. The partition limits
hold the IR limit of 0.4%. The top limits hold the IR limit of 1.2%, the
port budgets and the throughput goals. Setup and hold are met in each mode
at the slow and fast corners with extracted parasitics and 5% OCV, after
the IR work. The ``capture`` mode is not among the modes of the sign-off
limits, so the flat timing run of section 10.5 times it at both corners
and its result counts as one of the project's checks. The design is signed off when one
run gives ``SIGNOFF PASS`` at every level and the project's checks of
sections 10.4 and 10.5 pass. Until then each miss stands in the pending
list with its figure.

10.7 RTL freeze
---------------

The RTL is frozen from run R5 on. The first full pass of both levels and
the coverage of the bench (100% of lines and branches) called for no RTL
change, and the faults that the pass found were in the bench and the flow.
Coverage runs in CI from the freeze on, beside the mutants of both levels.
A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

11 Functional ECO of release 1.4
================================

Release 1.5 and later are laid out by the full flow from their RTL, and
the ECO of this section is not part of their build. Its scripts stay in
``flow/eco`` and run at commit ``8a9eaec``, where ``make signoff``
rebuilds release 1.4.

Release 1.4 widens ``HOLDOFF`` to 32 bits (interface, section 3.2) as a
functional ECO on the signed-off layout of release 1.3. The partition,
the floorplan, the top's pins and the routed wiring are kept, and only the
patch's cells and nets are new. The figures of this section are those of
the trial runs R28 and R31 on a copy of release 1.3's build (run R27) and
of the release run R33 with its continuation R34 (run records of R28, R31
and R33).

11.1 Change
-----------

The RTL change touches the register file and capture control only, and
the partitions do not change. The changed logic is given in the following
table.

.. table:: Changed registers and logic

   =============================== ============ ===============================================
   Item                            Registers    Change
   =============================== ============ ===============================================
   ``holdoff_cycles`` (``hclk``)   16 new       bits 31:16, loaded through the holdoff clock gate
   ``transfer_config``             16 new       handshake word bits 64:49 (``HOLDOFF[31:16]``)
   ``smp_config`` (``clk_smp``)    16 new       bits 64:49, loaded through the configuration gate
   ``holdoff_count``               16 new       bits 31:16, saturating at 2^32 - 1
   ``holdoff_count[15:0]``         16 changed   saturation at the 32-bit value
   record state                    62 changed   the trigger accept term, through the compare
   ``ahb_hrdata[31:16]``           16 outputs   read data of 0x0C
   =============================== ============ ===============================================

The record state holds the registers that an accepted trigger loads:
``triggered``, ``post_remaining``, ``start_address0`` and
``start_address1``, ``capture_active``, ``capture_half``, ``full``,
``record_spc0`` and ``record_spc1``, ``write_pointer``,
``capture_spc``, ``capture_pretrigger`` and ``pretrigger_remaining``.
The existing bits keep their places in the handshake word, so no existing
register is renamed.

11.2 Base
---------

The start is release 1.3's layout of both levels, rebuilt by ``make
base`` from release 1.3's commit (``aaaf331``) in ``build/base`` at 12
threads, the thread count of its release run R27, since the flow repeats
exactly only at one thread count. ``base-check`` holds 13 files of the
base to the fingerprints of R27's build: the partition's GDS, DEF,
netlist, SPEF, LEF and three Liberty views, and the top's GDS, DEF,
netlist and two SPEF files. GDS write times and SPEF dates are blanked,
and every other byte counts. ``base-check-fails`` moves one cell of the
top's DEF by one site, which must fail it. The partition of release 1.4
is the base's, so its GDS and abstract are release 1.3's.

11.3 Patch
----------

The new RTL is synthesized as the top always is, against the base's
partition views. ``flow/eco/eco_patch.py`` compares the new netlist with
the base top's in a random simulation of 32,768 patterns, in which
registers, macros, partitions and ports of equal names share their
values. In most patterns the bits of one bus share a bias, so that counts
and fields also meet their largest and smallest values. Every input pin
of a register, clock gate, macro or partition and every output port is
compared with its namesake. Where they differ, or the register is new,
the new netlist's fan-in cone is copied back to nets that equal a base
net in every pattern. A net whose cone reaches a new register is never
taken as equal, so a widened function is always copied, and a net that is
nearly constant in the patterns (fewer than 48 ones or zeros) is never
matched. Buffers of the new netlist are not copied. Three registers that
the base's synthesis merged into a neighbour (``product_*[13]`` of lanes
4 and 5 of the sample scaler) keep that neighbour, because their data,
clock and reset equal its own. Sign-off's equivalence check then proves
the whole patched netlist against the new synthesis.

The patch adds and removes the cells of the following table (R28).

.. table:: Cells of the patch

   ============================ ======= ===================================================
   Kind                         Cells   Source
   ============================ ======= ===================================================
   scan flops                   64      the new registers, as ``sg13g2_sdfrbpq_1``
   logic                        358     cones of the compare, the counter, the record state and the read data
   ties                         16      reset pins of the new ``transfer_config`` bits
   output buffers               11      ``ahb_hrdata`` bits that a tie drove
   fanout buffers               22      patch nets over the fanout limit
   clock leaf buffers           8       five ``sg13g2_buf_16``, three ``sg13g2_buf_8``
   reset leaf buffers           8       ``sg13g2_buf_2``
   scan enable leaf buffers     6       ``sg13g2_buf_2``
   added by the patch           493
   added by the repair rounds   163     R33: 44 slow-stage and 14 drive buffers, 4 of ``repair_design``, 101 hold delay cells (section 11.5)
   added by the antenna stage   4       R34: ``sg13g2_antennanp`` diodes (section 11.5)
   removed                      218     old cones, their repair buffers, 11 ties and 4 antenna diodes
   ============================ ======= ===================================================

The sweep removes logic, buffers and ties of the base that drive nothing
once the patch is connected, and the antenna diodes of the nets they
leave. Registers, clock cells and macros are never removed.

11.4 Placement, clock and scan
------------------------------

Every start cell is locked, and only patch cells move to free sites. Each
new cell starts at the mean place of the cells on its data nets, and the
detailed placer takes it to the nearest free sites. A placement blockage
over the band of the capture RAMs, their channels included (0.48 to
960 um by 1,311.32 to 2,014.15 um), holds while the patch is legalized
and is removed after it. The channels carry the wires to the RAMs' pins,
and patch cells first placed there (263 of them in R28) were routed up
to 27 times their span. The new cells therefore take free sites in the
slot's band north of the RAMs, beside the register file and capture
control. The largest move from the first place is 365 um, and no start
cell moves.

A new register's clock, reset and scan enable pins join the leaf net of
their tree nearest to the register that has room under the kit's fanout
limit of 8. Where no leaf within 80 um has room, a new leaf buffer of the
nearest leaf's size hangs from the lowest net above that leaf with room.
In the fourth part of R28 two of the holdoff gate's four leaves (four registers each) took
four more, and a new leaf took the other eight. The configuration gate's
leaves had six or seven loads and took six registers, and two new leaves
under a mid-level net took the other ten. Five of the transfer gate's
eight leaves (seven loads each) took one register each, and its trunk net
is full, so two new leaves hang from the gate's output, one buffer level
above the others, and take the other eleven. The counter bits joined four leaves of the ``clk_smp``
slot tree and three new leaves, one of them a level above its
neighbours. Every leaf and every net above one stays within 8 loads.

The 64 new scan flops form one segment in nearest-neighbour order,
inserted behind the base scan flop nearest to them whose output feeds
its successor's scan input directly (``smp_config[42]`` on chain 7).
Chain 7 grows from 389 to 453 of the top's flops. The database's chain
records are not extended, because its DEF writer stops on a scan record
without a clock name and neither Tcl nor Python can set one. The
segment's list (``scan_chain.txt``) and a chain report with chain 7's
new length stand beside the records, and the scan shift simulation of
the final netlist adds the list to the records and checks the new length
(section 10.4).

11.5 Routing and repair
-----------------------

The router may touch only the nets of new cells, the nets whose pins the
patch changed and the nets of removed cells (736 in R28), which lose
their wiring and are routed again, and the nets whose wires lie over the
sites that the new cells take, which the detailed router rips up. The
patch is placed and routed in one session, since the global router plans
only nets edited after its incremental start in the same session, and
removed cells are only disconnected until the routing and its antenna
repair are done. Violations that a session leaves go to the full flow's
``reroute.tcl``.

The incremental global router counts the routed base's wires against
each tile's capacity already, so the window plans on the free tracks
alone: its layer adjustments are 0.40 on Metal1, whose tracks serve pin
access, 0.10 on Metal2 and none above. With the full flow's adjustments
(0.25 to 0.05) no tile was left in the RAM channels, and R28 routed 53
patch nets to over three times their span (``eco_net_283`` to 0.57 pF for
a span of 208 um, setup -8.386 ns before repair). With the window's own,
trial R31 routed the same patch with 25 such nets, the worst at 3.3 times
its span, and setup at -2.867 ns before repair. Within the window,
antennas are repaired by layer jumpers only, because a diode's placement
there stopped with signal 11 in two sessions of R28 and R31. A detour
stage routes nets still over three times their span and 200 um again in
a session of its own.

Two repair rounds follow, each on an extraction of its own input: the
first on the routed patch, the second on the first round's routed
result. A round times each edited net on its old wiring, so that a
buffer put in beside a driver leaves the long wire on the driver's side
until it is routed; R31 read -8.158 ns in a round's session where the
routed and extracted result was -2.589 ns. A round first reads, on its
extraction and before any edit, every stage over 0.5 ns on the paths
that miss setup at the slow corner, and puts a ``sg13g2_buf_8`` beside
each such driver to take all its loads: patch nets that cross the RAM
band leave small gates driving long wires (in R31 a ``sg13g2_nand2_1``
into 734 um, 1.06 ns). It then runs ``repair_design``, puts a
``sg13g2_buf_4`` beside each driver still over its slew or load limit,
repairs setup by sizing, and repairs hold in every mode. The loads'
untouchable mark is lifted while a buffer goes in before them, since the
mark refused 11 such buffers in R28. ``repair_timing`` does not buffer:
on the routed database it failed on every driver it tried (RSZ-0075) and
stopped R31's second round (RSZ-0074). It may size a base cell that has
free sites beside it, and the cell keeps its new size only where it fits
at its own origin on sites that no other cell takes; otherwise it gets
its own master back, so that no start cell moves. Pins are not swapped
and no buffer is removed. The new ``holdoff_cycles`` bits take their
data straight from the input buffers of ``ahb_hwdata``, where the base's
bits have delay cells, and the new scan segment joins flops of four
clock trees, so the routed patch misses hold by up to 0.350 ns in
``func`` and 0.719 ns in ``shift`` before the repair. A round's nets are
routed again in its own session, its window opened before the round
takes its start state (the window removes the fill, and R28's fifth
part, which took the state first, wrote to freed filler cells and then
crashed in filler placement). An antenna stage then puts a
``sg13g2_antennanp`` beside every pin that ``check_antennas`` still
names, legalized with every other cell locked, and routes those nets in
its own window: the jumpers left four nets over the ratio in R33 (223 to
263 against 200), and the router's own diode repair stopped with signal
11 in ``setDiodeLoc`` on this top even in a fresh session. Fill is placed
in a session of its own at the end.

The bound on rerouted nets is 2,200, about twice the nets that the patch
and the two rounds touch (736, 229 in R31's first round, and the second
round's), because the first ECO round of the full flow (R24) rerouted 798
nets for 800 edits and their neighbours.

11.6 Goals
----------

The ECO's own targets are goals of the top's sign-off configuration, in
the following table.

.. table:: ECO goals

   =================== ======= ================================================
   Figure              Bound   Reason
   =================== ======= ================================================
   ``cells_moved``     0       no start cell moves
   ``cells_added``     800     the patch's 493 cells and up to about 300 of the two repair rounds
   ``cells_removed``   260     the sweep's 214 start cells (diodes aside), with room
   ``nets_rerouted``   2,200   section 11.5
   =================== ======= ================================================

The figures of the trial and the open items are given in the run record
(``runs/r28-eco.rst``), and release 1.4 has no release run yet.
