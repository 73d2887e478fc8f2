.. ==============================================================
.. r25-release.rst  release 1.3 changes and their runs
.. ==============================================================

==============================================
Runs R25 to R27: release 1.3
==============================================

1 Runs
======

R25 is a set of trials on copies of R24's databases, made to find the
causes of R24's two misses. The partition was rebuilt from R24's placed
database through its final stage at eight threads with the new tree and
``eco`` stages, and the top's ECO was run again on copies of R24's routed
top at four threads, once with the slew step of section 3 and three times
with estimated parasitics (section 4).

R26 is the trial build of every change of this release: ``make signoff
NUM_CORES=12 SIGNOFF_J=4`` on a clean clone of commit ``135d6d9`` with an
empty ``build/``. Its partition gave SIGNOFF PASS. Its top routing stage
stopped twice on two Metal5 shorts (section 5). The fix was first run by
hand on R26's routed database, ``reroute.tcl`` at 12 threads as the stage
runs it, and its result was written with the stage key of commit
``de9e837`` so that the flow went on from it. R26's ECO then stopped on a
net name (section 3), and after that fix (commit ``bd42bc9``) the top was
built to GDS and both levels' whole sign-off runs, flat timing, flat IR
and the final targets ran on it. The scan shift, four-state and hand-off
steps were not run in R26.

R27 is the release run: ``make signoff NUM_CORES=12 SIGNOFF_J=4
SIGNOFF_RECORD=--record`` on a clean clone of commit ``bd42bc9`` with an
empty ``build/``, started while R26's top ECO ran. Its verdicts are
those of release 1.3 (section 6).

2 Partition clock tree and port registers
=========================================

2.1 Cause
---------

From R22 to R23 the partition's mean register latency at the slow corner
rose from 2.51 to 2.97 ns and its port-register skew from 0.148 to 0.382
ns. The trees of R22 and R24 were traced from ``clk_smp`` to every port
register on the final databases with their extraction. Placement without
tie cells (section 7.5 of the plan) left the BIST engine's 162 registers
spread wider, and the tree builder's gated tree under the engine gate grew
by two levels:

.. code-block:: text

   R22  CTS-0023  Original sink region: [(467957, 39945), (1739957, 708495)].   engine_clock
   R22  CTS-0034  Segment length (rounded): 16.
   R22  CTS-0036  inserted 57 delay buffers
   R24  CTS-0023  Original sink region: [(526517, 50775), (1949237, 708495)].   engine_clock
   R24  CTS-0034  Segment length (rounded): 18.
   R24  CTS-0036  inserted 71 delay buffers

The tree builder pads every branch to its deepest gated tree, so the 14
extra delay buffers at the root of the ungated and macro branches moved
every register later. In R24 nine ``sg13g2_buf_16`` delay buffers stand
in series ahead of the bank 0 read gate (four in R22), and the engine tree
has nine buffers from its gate to the leaf (seven in R22). The port
registers on the ungated tree (drain slice, BIST results) sit at the mean,
and two port registers at the ends of the gated trees trail it:

.. code-block:: text

   R24 final, slow   port registers 97, mean 2.691, min 2.629, max 3.119 ns
   3.119  u_mbist_engine.g_signature[2].signature[3]   engine gate 1.601, leaf clkbuf_5_0_0_engine_clock 2.908 (826 um net, fanout 8), far_clock_buffer
   3.063  u_bank0.read_register[0]                     9 delay buffers, read gate 2.503, read tree 4 levels

The balancing step of R22 to R24 only delayed registers that led the mean,
so nothing bounded these two. A second bias appears once the tree is
routed. Placement estimates read the long trunk wires slower than they
route, while the buffers keep their delay, so registers behind buffer
chains come out later than balanced. In run R25 the registers that the
tree stage had delayed by two and three ``sg13g2_buf_1`` trailed the mean
by up to 0.26 ns at the slow corner once routed.

2.2 Fix
-------

The partition now holds its port registers within 0.20 ns of their mean
at both corners (plan, section 5.5). The copies' ``clk_smp`` pins arrive
within 0.08 ns of each other after the top's own balance, which leaves the
flat rule of 0.30 ns met with room. The tree stage bounds them on both
sides at 0.12 ns: a leading register gets a ``sg13g2_buf_1`` as before, and
a trailing one is moved, with any buffer of its own, to the tree net above
its leaf that brings it nearest the mean, never past its clock gate. The
``eco`` stage measures the port registers again on the extraction, midway
between early and late arrival as sign-off does, and corrects each one
beyond 0.12 ns once more. It removes delay buffers from a register that
they have made late. It also reads its constraints after the extraction,
because the port budgets refer to the register nearest the mean when they
are read, and read before the extraction they took a register 0.08 ns
after the mean at the fast corner and left ``drain_data[7]`` at 0.020 ns
of hold.

.. code-block:: text

   R25 tree stage  port registers round 1: 97 pins, mean arrival 2.996 ns, 4 early, 2 late
                   port register u_mbist_engine.g_signature[2].signature[3]$_DFFE_PN0P_/CLK moved from
                     clknet_5_0_0_engine_clock to clknet_3_0_0_engine_clock, expected -0.042 ns from the mean
                   port register balance: 12 delay buffers, 3 moves
   R25 eco stage   port registers on the extraction: 97 pins, mean 2.436 ns at the slow corner, 0 early, 3 late
                   port register u_control.fail_register[3]$_DFF_PN0_/CLK: 3 delay buffers removed,
                     expected -0.038 ns from the mean

``make final-targets`` runs the flat timing session on the partition
alone at both corners (``make port-registers``) and holds each port
register to 0.20 ns from the mean. On R24's sign-off netlist and
parasitics it fails at the slow corner (0.446 ns), and
``make port-registers-fails``, which clocks one drain register 0.6 ns late
through ``set_assigned_delay``, fails as it must on R25's final netlist
(0.552 ns) and on R27's sign-off netlist (0.547 ns).

2.3 Before and after
--------------------

The partition's clock figures of R22, R24 and R26 are given in the
following table. Mean latency, port-register skew and clock power are
the sign-off run's. Sign-off's port-register skew is the distance of the
farthest port register from the mean latency of all registers, which
the gated trees hold later than the port registers. The spread rows are
those of ``make port-registers`` on each run's sign-off netlist and
parasitics, against the mean of the port registers themselves.

.. table:: Partition clock tree, R22, R24 and R26

   ========================================== =============== =============== ===============
   Figure                                     R22             R24             R26
   ========================================== =============== =============== ===============
   mean register latency, slow                2.509 ns        2.968 ns        2.794 ns
   port-register skew (sign-off, limit 0.5)   0.148 ns        0.382 ns        0.331 ns
   port registers, slow: range (mean)         2.361 to 2.570  2.586 to 3.097  2.463 to 2.630
                                              (2.396)         (2.651)         (2.508)
   farthest from their mean, slow             0.174 ns        0.446 ns        0.122 ns
   port registers, fast: range (mean)         0.998 to 1.072  1.085 to 1.295  1.029 to 1.118
                                              (1.034)         (1.127)         (1.084)
   farthest from their mean, fast             0.037 ns        0.168 ns        0.054 ns
   clock buffers and delay cells (final)      847             836             835
   clock power                                6.47 mW         6.81 mW         6.80 mW
   setup and hold (sign-off)                  +0.299, +0.055  +0.277, +0.049  +0.368, +0.046
   ========================================== =============== =============== ===============

The placement without ties stays (plan, section 7.5), so the tree
builder's part of the tree is R24's. The mean latency of all registers
came out 0.17 ns below R24's, which was not traced further, and the
sign-off port-register skew still lies well above R22's, because the
bulk of the registers sits behind the deep gated trees.

3 Top slew
==========

The four pins of R24 lie on one net, ``_09862_``, driven by
``sg13g2_nand4_1`` ``_15172_``. Before the ECO it ran 370 um west to
``u_segment_dispatch.staging_data[51]``, and the first round's
``repair_design`` put the repeater ``eco1_design_wire6078`` on it. The
driver's remaining loads lie within 213 um of it (half-perimeter), but the
round's incremental global route, which is allowed congestion at the east
end of ``C``, sent the net 236 um east of its driver, and it was routed in
897 um (0.17 pF):

.. code-block:: text

   route.odb   _09862_ guides x 172.8..547.2 um   loads up to staging_data[51] at x 176.6
   eco.odb     _09862_ guides x 460.8..777.6 um   loads at x 464.6..511.7, driver at x 541.0
   eco.odb     [INFO GRT-0240] Net _09862_ detailed route wire length: 896.54um
   R24 final   eco1_design_wire6078/A  2.51  3.11  -0.60 (VIOLATED)   slow corner

The first round's repair ran before that reroute, so it never saw the
net. The second round read it from the extraction at 3.107 ns and counted
it among its four slew violations, but ``repair_design`` plans repeaters
on the Steiner tree of the pins, where the net is 213 um long and meets
its limit, and ``sg13g2_nand4_1`` has no larger size. The round
reported the net repaired and left it unchanged. The corner was not the
cause: both rounds repair at both corners, and the slow one binds.

Each ECO round now reads the slew and capacitance violators of both
corners after ``repair_design`` and puts a ``sg13g2_buf_4`` beside the
driver of each such net for all its loads. On R24's first-round database
and extraction, a second round with this step found one net (``_09862_``)
and, once routed and extracted, left no slew or capacitance violation at
either corner (setup +0.062 ns, hold +0.082 ns at the fast corner).

In R26 the first round's ``repair_design`` left eight nets over their
limit on the extraction, three behind ``sg13g2_nand4_1`` drivers and five
segment buses from dispatch registers to the partitions, and each got its
buffer. The second round found none. The final stage's extraction shows
no slew or capacitance violation at either corner. Its only limit line
is the fanout of the ``tck`` port, where the timer counts nine antenna
diodes among 12 pins. Sign-off counts the three logic loads (at most 8).

.. code-block:: text

   R26 eco    nets over their limit after repair_design: 8     eco: 787 nets to route again
   R26 eco2   nets over their limit after repair_design: 0     eco: 42 nets to route again
   R26 final  slow  setup   0.144  hold   0.219    fast  setup   3.585  hold   0.083

4 ECO parasitics and reroute
============================

4.1 Calibrated estimate
-----------------------

The edited nets were estimated from placement with the kit's wire RC
scaled by the ratio of extraction to estimate on the unedited nets of the
same half-perimeter, measured at the start of each round, and new cells
were legalized before each mode's parasitics. The SPEF was then never
read onto an edited net. These trials ran on copies of R24's routed top
(``route.odb`` and its extraction) at four threads. The timing of R24's
own first round, measured the same way on its databases, gave R24's
figures exactly. The ratio is nearly flat with length, about 1.19 at
the slow corner and 0.94 at the fast one (1.07 over the corner factors),
so no per-layer fit was made.

.. table:: Wire capacitance of the edited nets, slow corner (fF)

   ================================ ============== ========= ========= ========= =========
   Nets                             Count R24/new  R24 timed R24 extr. Estimate  Extracted
   ================================ ============== ========= ========= ========= =========
   original nets with pins changed  285 / 290      26,957    9,094     8,814     9,066
   repeater nets                    87 / 87        0         16,171    14,720    16,105
   hold buffer nets                 194 / 198      0         1,719     1,644     1,761
   clock balance nets               37 / 39        0         244       248       275
   all                              603 / 614      26,957    27,228    25,426    27,207
   ================================ ============== ========= ========= ========= =========

R24 timed each original net on its whole old wire, three times what it
keeps, and each new net with no wire, so its total matched only by
chance. The estimate came within 7% of the next extraction, where R23's
was 22% short, and every mode change read the extraction without a
reader message. R24's count of 1,001 messages is the reader's limit
(``[WARNING STA-1651] message limit (1000) reached``), and its later mode
reads printed none although they read the same mismatched SPEF.

The worst slack at the end of repair and once routed and extracted is
given in the following table (ns).

.. table:: ECO attempts on R24's routed top

   ======================== =========== ========== ========= ========== =========
   Run                      Stage       Slow setup Slow hold Fast setup Fast hold
   ======================== =========== ========== ========= ========== =========
   R24 first round          repair      +0.099     +0.205    +2.843     +0.080
   R24 first round          routed      +0.075     -0.019    +2.956     -0.063
   estimate, first round    repair      +0.154     +0.205    +2.842     +0.080
   estimate, first round    routed      -0.322     +0.205    +2.927     -0.042
   estimate, second round   routed      -0.096     +0.205    +2.950     +0.080
   estimate with resized    routed      -0.387     +0.210    +2.982     -0.018
   ======================== =========== ========== ========= ========== =========

Hold once routed is better than R24's, and setup is not. Every failing
endpoint of the first round runs through ``_09763_``, from
``sg13g2_nand4_1`` ``_15049_`` to the repeater ``eco1_design_wire6083``,
which spans 290 um and was estimated at 60 fF and extracted at 181 fF
(72 fF in R24). The router took it east through a crowded Metal5 band
near y = 1,430 um, where the last 32 markers of the first passes stayed. It
is the same weak driver that lost R23 its 0.53 ns, and the same detour as
the slew pins of section 3. After a second round the loss lay on a net
whose load had been resized: its pins did not change, so it was timed on
the previous extraction (44 fF), but it was rerouted at 79 fF. Estimating
the nets of resized cells too closed that gap, but the sizing-only setup
repair then could not close ``func`` before routing (-0.122 ns). Every
attempt lost setup once routed, so R24's ECO stays, with the new
drive-buffer step of section 3, and both pending rows stay open.

4.2 First-pass violations
-------------------------

The first detailed-route pass after the estimating round gave 6,255
markers (R24: 5,690), written after iteration 0 and classified by their
distance to the nearest new or resized cell. Unchanged cells are locked,
so none moved.

.. table:: Markers of the first pass after the ECO

   ========================================= ======= =====================
   Location                                  Markers Layers
   ========================================= ======= =====================
   on or within 2 um of a new cell           1,447   Metal1, Metal2
   on or within 2 um of a resized cell       186     Metal1, Metal2
   2 to 10 um from a changed cell            1,245   Metal1 to Metal3
   over 10 um from any changed cell          3,377   Metal3 to Metal5
   ========================================= ======= =====================

The markers at new cells are kept wires of unedited nets over the new
cells' pins, and they clear by the third pass. The far ones are shorts
and spacings between rerouted nets and kept wires along the new paths,
and they clear first. The last 32 lie in the Metal5 band above. Ripping
up the unedited nets that cross a new cell on Metal1 and Metal2 would
remove the first class, but it would reroute more nets away from the
extraction that the round timed, and it does not touch the band that
costs the timing, so it was not made. Global-route parasitics for the
edited nets, which would show a detour that is already in the guides,
were not tried.

5 Top routing shorts
====================

R26's top routing stage ended its detailed route with two Metal5 shorts
over the capture RAMs, where Metal5 is the only signal layer, between a
dispatch net and two hold-buffer nets of the capture channel:

.. code-block:: text

   violation type: Short
     srcs: net:u_segment_dispatch.staging_bases\[0\] net:net5604
     bbox = (391.2400, 1362.3800) - (391.4400, 1362.5800) on Layer Metal5
   violation type: Short
     srcs: net:net5604 net:net5609
     bbox = (393.5200, 1367.4200) - (393.7200, 1367.6200) on Layer Metal5

The stage now routes the nets named in the router's last violations
again, twice at most. In R26 both rounds ended on the same two shorts,
because the same session plans the nets on the congestion of its first
global route and gave them the same guides. What the session leaves goes
to ``reroute.tcl``, which reads the written database in a session of its
own, routes the named nets again and places the fill. On R26's database
at 12 threads it cleared both shorts in one round (644 violations after
the first iteration, 0 after the ninth).

6 Verdicts
==========

R26 and R27 ran the same code from the top's routing stage on, at the
same thread count, and their figures agree. R27's verdicts are given
below.

.. code-block:: text

   R27  SIGNOFF PASS raster_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   R27  SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record
   R27  electrical  37 of 37 items passed
        slew/func/slow_1p08V_125C: 0 pins over; worst u_capture_control.u_capture_ram3.u_macro/A_BIST_DIN[7] 0.3265 ns (at most 0.5952)
   R27  FLAT TIMING PASS   setup +0.144 ns, hold +0.046 ns in every mode
        capture slow u_partition0: 95 port registers, insertion 4.663 to 4.830 ns (mean 4.709),
        at most 0.160 ns from the mean of all copies (0.30)
   R27  FLAT IR PASS (0.584 % VDD, 0.659 % VSS)   FINAL TARGETS PASS   PORT REGISTERS PASS
        raster_partition: 94 port registers, insertion 2.463 to 2.630 ns (mean 2.508), at most 0.122 ns (0.20)
   R27  scan shift: 2 passed, 0 failed (partition); 8 passed, 0 failed (top)
   R27  four-state simulation: 15 passed, 0 failed   top-spef-fails passed   SDC CHECK PASS 14 cases

The run took 153 minutes and ended with status 0. On its build, the
memory BIST through the TAP passed on the final netlists (108.9 us from
the ``MBIST`` instruction to ``DONE``), the planted faults set exactly
their two flags, and ``make bist-final-fails``, ``make
port-registers-fails`` and ``make handoff-fails`` failed their bad inputs
as they must.

The main figures of both levels are given in the following table, with
R24's for comparison.

.. table:: Main figures, R24 and R27

   ========================================= =================== ===================
   Figure                                    R24                 R27
   ========================================= =================== ===================
   partition setup and hold (sign-off)       +0.277, +0.049 ns   +0.368, +0.046 ns
   partition placed cells, utilization       10,663, 52.6%       10,656, 52.6%
   partition power, virus                    32.5 mW             32.5 mW
   top sign-off                              FAIL (electrical)   PASS
   top setup and hold (sign-off)             +0.064, +0.059 ns   +0.144, +0.070 ns
   top slew, slow corner                     4 pins over         0 pins over
   top port-register skew, clk_smp           0.260 ns            0.330 ns
   top placed cells, cell area               19,807, 386,115 um2 19,815, 386,239 um2
   top power, virus                          152.7 mW            152.5 mW
   copies' port registers from their mean    0.495 ns (slow)     0.160 ns (slow)
   flat IR, VDD and VSS                      0.584%, 0.661%      0.584%, 0.659%
   ========================================= =================== ===================

7 Not run or left open
======================

* The cause of the 0.17 ns lower mean register latency of the partition
  against R24 was not traced.
* R26 did not run the scan shift, four-state and hand-off steps, and its
  top routing stage ran its last step by hand (section 1).
* The ECO's mode changes still read the extraction onto the edited
  netlist, and its first round still ends below its hold margin once
  routed (section 4). Both stay in ``signoff/pending``.
* The flow's own limit report counts nine antenna diodes on the ``tck``
  port as fanout (section 3).
* Global-route parasitics for the ECO's edited nets, and ripping up the
  unedited nets over new cells before the reroute, were not tried.

8 Files
=======

* The pictures are ``runs/images/r27_rasterizer_routed.png`` and
  ``runs/images/r27_partition_routed.png``, the IR maps
  ``runs/images/ir_VDD.png`` and ``ir_VSS.png`` and their summary
  ``runs/r27-ir-summary.txt``, all from R27.
* ``runs/signoff.csv`` holds the figures that R27's ``signoff run
  --record`` wrote.
