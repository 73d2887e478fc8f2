.. ==============================================================
.. r36-release.rst  release run of release 1.5
.. ==============================================================

=========================================
Run R36: release 1.5, a new layout
=========================================

1 Runs
======

Release 1.5 mends ``STATUS.BUSY`` in a ``clk_smp`` reset, times
``scan_en`` against ``tck`` and takes sign-off power over the window of a
power virus that meets its definition. Both levels were laid out again by
the full flow from the RTL, which holds release 1.4's 32-bit ``HOLDOFF``,
so the functional ECO of release 1.4 (``flow/eco``, commit ``8a9eaec``)
is no longer part of the build.

The stages were built at 12 threads from an empty ``build/`` on this
machine, in three starts:

.. table:: Build of the stages

   ============ =========== ===============================================================
   Commit       From        Result
   ============ =========== ===============================================================
   ``c66dde6``  empty       partition to its views in 19 minutes; the top's scan stage
                            stopped by hand after 10 minutes, its log at 3.9 GB (section 3)
   ``d658d14``  top scan    the top through its tree; routing stopped on a global-route
                            overflow of 18 (section 3)
   ``206ed79``  top route   routing 64 minutes, first repair round 20, second 11, final
                            views and GDS, ending at 13:06
   ============ =========== ===============================================================

R36 is one ``make signoff NUM_CORES=12 SIGNOFF_J=4 SIGNOFF_RECORD=--record``
of commit ``c86ad72`` in that checkout, from 13:15. The commits after
``206ed79`` change the testbench, the sign-off configurations, the
partition's shift constraints and documents, and no file that a layout
stage reads, and every stage check of R36 found its result current.
Release 1.5 therefore comes from one ``make signoff`` of a single commit,
but not on a clean checkout with an empty ``build/`` (``signoff/pending``).

Two sign-off runs of the partition before R36 were stopped. The first,
from 12:02 on ``5c1188c``, ran the virus with every counter at 0x7FFF,
which leaves the bank data nets still (section 5). The second, from
12:59 on ``02fb65f``, failed ``slack`` in the partition's shift mode
(section 4).

2 Verdicts
==========

.. table:: Verdicts of R36

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks, 13:15 to 13:46
   ``rasterizer``          SIGNOFF PASS, 34 checks, 13:46 to 14:28
   flat timing             FAIL, only the copies' port registers in ``capture`` (section 6); PASS in R37
   flat IR                 PASS, 0.684% (VDD) and 0.696% (VSS), limit 2%
   final targets           PASS
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   SPEF fault check        PASS
   hand-off views          built, SDC check 14 of 14 cases
   memory BIST, final      PASS, 108.9 us
   ======================= ===================================================

.. table:: Main figures of R36

   ==================================== ======================== ================
   Figure                               ``raster_partition``     ``rasterizer``
   ==================================== ======================== ================
   setup slack, slow corner (ns)        +0.368                   +0.109
   hold slack, every corner (ns)        +0.046                   +0.033
   port-register skew, clk_smp (ns)     0.331                    0.477
   power at the virus (mW)              58.0                     257.2
   IR drop at the virus                 0.016%                   0.141%
   placed cells                         10,656                   19,873
   ==================================== ======================== ================

The top's power includes its four partitions at 58.03 mW each and the
capture RAMs. Before, over the whole earlier virus run, a partition took
32.5 mW and the top 152.8 mW (R34).

3 Top build
===========

The scan stage of the new synthesis looped. A chain segment that ends on
the first stage of a synchronizer swaps its tail with the flop before
it, and two first stages of ``u_tap_controller.u_status_sync`` stood
last in chain 0, so they traded places for ever:

.. code-block:: text

   chain 0: u_tap_controller.u_status_sync.stage1\[5\]$_DFF_PN0_ moved ahead of u_tap_controller.u_status_sync.stage1\[2\]$_DFF_PN0_
   chain 0: u_tap_controller.u_status_sync.stage1\[2\]$_DFF_PN0_ moved ahead of u_tap_controller.u_status_sync.stage1\[5\]$_DFF_PN0_

The stage now moves the nearest flop before the tail that is no first
stage to the end (``d658d14``):

.. code-block:: text

   chain 0: u_tap_controller.state\[9\]$_DFF_PN0_ moved to the end, after u_tap_controller.u_status_sync.stage1\[5\]$_DFF_PN0_

The global route then left an overflow of 18 on Metal1, Metal3 and
Metal5 at the slot's corner on channel C (x 958 to 994 um, y 1,109 to
1,152 um), where the segment buses and the capture read data leave the
slot. Three global routes from the tree database, side by side at four
threads, gave the following.

.. table:: Global route from the tree database

   ================================================ ==========
   Settings                                         Overflow
   ================================================ ==========
   Metal3 0.15, Metal5 0.05, 50 iterations (before) 18
   Metal3 0.15, Metal5 0.05, 100 iterations         24
   Metal3 0.10, Metal5 0.05, 100 iterations         11
   Metal3 0.10, Metal5 0, 50 iterations             0
   ================================================ ==========

The last became the setting of the routing, reroute and repair sessions
(``206ed79``). Metal5 then carries 12% of its tracks. The detailed route
ended its first pass with one short on Metal5 over the capture RAMs,
which took 60 iterations, and the antenna rounds and the reroute of the
named nets cleared it. The top's timing through the stages:

.. table:: Top timing through the stages (ns)

   ============================== ============ ===========
   Stage                          slow setup   fast hold
   ============================== ============ ===========
   global route, before repair    -0.195       -0.369
   global route, after repair     +0.082       -0.015
   routed, extracted              -1.739       -0.051
   first repair round, routed     -0.161       -0.056
   second repair round, routed    +0.109       +0.081
   sign-off                       +0.109       +0.033
   ============================== ============ ===========

The routed top missed setup by 1.739 ns into the segment slices of lane
3 of the dispatch; the first round's sizing took it to -0.305 ns there.

4 scan_en at the partition
==========================

With ``scan_en`` free in the partition's shift mode and the 5 ns of the
other ports inside, the second partition run failed:

.. code-block:: text

   FAIL  slack  55 of 57 items passed, 391 s
         fail setup/shift/slow_1p08V_125C: -4.1614 ns (at least 0), scan_en to u_bank1.u_history2_gate.u_cell/SCE; 1992 of 6354 endpoints miss

The path runs through nine fanout buffers (``sg13g2_buf_1`` and
``_2``) with slews up to 1.13 ns, 6.5 ns from the pin to the clock gate.
``scan_en`` has 25 ns of the ``tck`` period inside the die, so the
partition now keeps 15 ns of it (input delay 35 ns) and the top 10 ns
(``b2a06d5``). The partition's shift setup is then +1.168 ns, and the
top's capture mode, which times the whole path through the partition's
arcs, passed.

5 Power virus
=============

The virus run loads every counter through the bank models of the
testbench and then draws 16 records at N = 1, record r on stripe r, so
that each counter is incremented once in the 1,024-cycle window, while a
trigger every 64 cycles with ``PRETRIGGER`` = 31 keeps capture writing.
With every counter at 0x7FFF each increment carried through all 16 bits,
but every bank read 0x7FFF7FFF and wrote 0x80008000 in every cycle, so
the bank data nets and the incrementers did not toggle (toggle rate of
the banks 0.031, as with the earlier virus). The counters now alternate
between 0x7FFF and 0x807F from one column of a partition to the next
(``02fb65f``). The summary of the RTL run (``make virus-activity``):

.. code-block:: text

   Workload in the window

   Partition         segments  per cycle  one stripe
   u_partition0          1024      1.000        1024
   u_partition1          1024      1.000        1024
   u_partition2          1024      1.000        1024
   u_partition3          1024      1.000        1024

   Capture RAM         writes  per cycle
   u_capture_ram0         512      0.500
   u_capture_ram1         512      0.500
   u_capture_ram2         512      0.500
   u_capture_ram3         512      0.500
   64-bit words          1024      1.000

   Bank writes         bank 0    bank 1    bank 2    bank 3  per bank and cycle
   u_partition0          1024      1024      1024      1024               1.000
   u_partition1          1024      1024      1024      1024               1.000
   u_partition2          1024      1024      1024      1024               1.000
   u_partition3          1008      1008      1008      1024               0.988
   all 16 banks                                       16336               0.997

   A counter of a written word is an increment when its value changes, and its carry length is the
   number of its bits that change.

   Increments       32656 in 32672 written counters, 16 written back unchanged, 0 with no earlier value in the VCD
   Counter values   32767 to 32895 before an increment, 32768 to 32896 after it
   Carry length     12.01 bits flipped per increment on average, 8 at least, 16 at most

   Workload against the power virus of the specification

   One-stripe segment per partition and cycle   met, 1.000 segments per cycle in the slowest partition
   Capture writes at full rate                  met, 1.000 words of 64 bits per cycle against 1 (2.000 RAM writes against 2)
   Counter carries                              12.01 bits per increment, 8 at least and 16 at most

6 Own checks
============

The flat timing of R36 failed only its bound on the port registers of
the four copies in capture mode:

.. code-block:: text

   FAIL  capture  slow  u_partition0: 1923 port registers, insertion 4.414 to 5.370 ns (mean 4.948), at most 0.560 ns from the mean of all copies (0.30)

With ``scan_en`` free in capture, every scan flop of a partition is a
port register, and the check applied the 0.30 ns of the ``clk_smp``
port budgets in every mode. Sign-off's own port-skew check gives ``tck``
its setup uncertainty of 1.5 ns. The flat check now takes 0.30 ns in
``func`` and ``mbist`` and 1.5 ns in ``shift`` and ``capture``
(``b806c03``), and R37 ran ``make flat-timing`` again on R36's build
(7 minutes), with this result:

.. table:: Flat timing of R37

   ======== ======= ============ =========== ===================== =======
   Mode     Corner  Setup (ns)   Hold (ns)   Copies' registers     Bound
   ======== ======= ============ =========== ===================== =======
   func     slow    +0.109       +0.190      0.175 ns              0.30
   func     fast    +3.406       +0.046      0.099 ns              0.30
   mbist    slow    +0.109       +0.190      0.175 ns              0.30
   mbist    fast    +3.406       +0.046      0.099 ns              0.30
   shift    slow    +9.806       +0.190      0.174 ns              1.5
   shift    fast    +10.629      +0.046      0.099 ns              1.5
   capture  slow    +9.806       +0.190      0.560 ns              1.5
   capture  fast    +10.629      +0.046      0.279 ns              1.5
   ======== ======= ============ =========== ===================== =======

The other own checks of R36 passed:

* flat IR at 1.25 times virus power (321.5 mW): 8.21 mV (0.684%, VDD)
  and 8.35 mV (0.696%, VSS), both in the top's cells at the east end of
  ``C``, against 7.01 and 7.91 mV in R27;
* final targets, with the partition's port registers within 0.122 ns of
  their mean at the slow corner and 0.054 ns at the fast one (0.20);
* the scan shift of the final netlists, partition 2 of 2 chains and top 8
  of 8, 1,358 to 1,366 shifts a chain;
* the four-state simulation, 15 of 15;
* the SPEF fault check (``top-spef-fails``);
* the hand-off views, read back, with the SDC check at 14 of 14 cases.
  The top LEF equals release 1.3's and 1.4's in every line but its
  header and the ``ANTENNA*`` lines (the digest of R27's, kept in
  ``flow/eco/r27_top_lef.sha256``), and the partition's GDS, DEF,
  netlist, SPEF and LEF equal R27's fingerprints
  (``flow/eco/r27_base.sha256``). The manifest names no run and says
  "uncommitted changes in runs", because ``--record`` rewrote
  ``runs/signoff.csv`` in the checkout;
* memory BIST of all 20 macros on the final netlists, 108.9 us from the
  ``MBIST`` instruction to ``DONE``, every flag as expected.


7 Not run
=========

* A ``make signoff`` on a clean checkout with an empty ``build/``.
* The stopped partition runs gave no verdict.
