.. ==============================================================
.. r28-eco.rst  functional ECO of release 1.4, trial runs
.. ==============================================================

==============================================
Run R28: functional ECO of the 32-bit HOLDOFF
==============================================

1 Runs
======

R28 is the trial of the functional ECO of release 1.4 (specification,
section 11) on a copy of a base. It has two parts.

* The base rebuild: ``make base`` in this checkout, which rebuilt release
  1.3's layout of both levels from its commit ``aaaf331`` at 12 threads
  from 13:58 to 15:39 (101 minutes, beside other runs), and compared it with
  run R27's build. All 13 files equal R27's (``base-check``).
* The ECO: on a clean clone with R27's build linked in as its base (hard
  links, so that no base stage ran), ``make top-final LAYOUT=eco`` and then
  the sign-off runs of both levels. It ran four times, as the flow was
  corrected between them (section 3).

Two release runs were started from clean clones and stopped: R29 on
``310787c`` after 14 minutes, once R28 had shown the routing fault of
section 3.1, and R30 on ``c7ee4f6`` after 9 minutes, once R28 had shown
the detours of section 3.3. Neither reached its ECO, and neither is a
release. Release 1.4 has no release run yet.

2 Patch
=======

The patch of the new RTL's synthesis against R27's top is the same in
every part of R28, since the base and the scripts that compute it did not
change (``eco_patch.py`` report):

.. code-block:: text

   patterns: 32768, nets with fewer than 48 ones or zeros are never matched
   changed register, gate and macro pins: 78
   changed output ports: 16
   registers that the old netlist holds merged into another: 3
   new registers: 64
   copied logic cells: 358

Sign-off's equivalence check proved the patched netlist equal to the new
synthesis (6 of 6 items, 3,231 registers' next states, 101 outputs), and
its frozen check passed with the 286 exceptions of
``signoff/rasterizer.toml`` (214 removed cells, 64 added registers and 8
clock leaf buffers), with ports, pins, pin order, outline, placement and
the clock tree otherwise kept. No start cell moved. The cells of the patch
are given in the specification, section 11.3.

3 Routing
=========

3.1 Nets left unplanned
-----------------------

The first ECO built the patch in one session and routed it in the next.
Its route reported no violation, but sign-off found 600 signal nets open
(``routing``, ``lvs`` and ``parasitics`` failed):

.. code-block:: text

   fail opens: 600 of 19860 signal nets open: ahb_hwdata[17] (eco_repair_hold6453/A
     on Metal1 at 864.120 2254.915 um does not reach port ahb_hwdata[17]) ...
   fail opens: 600 opens: eco_clock_leaf_7_net is in 6 pieces ...

The global router plans only the nets that a session edits after its
incremental start. In a later session the new nets, which had no wiring
to destroy, were never planned, and the detailed router routed only nets
that had guides (``GRT-0014 Routed nets: 0`` in a test session). The fix
(``4fb2fca``) opens the incremental window before the first edit of each
stage and routes in the same session, and the stage now stops on any net
of its list left without wiring. Every other check of that run's top
passed, among them ``electrical`` (37 of 37), ``slack`` (84 of 84, on the
unrouted nets' zero parasitics), ``frozen``, ``equiv``, ``structure`` and
``crossings``. The partition gave SIGNOFF PASS (30 checks) on R27's
partition.

3.2 Antenna repair
------------------

Routed in its session, the patch's 736 nets converged to no violation
after 25 minutes of detailed routing, and then ``repair_antennas``
stopped with signal 11 in ``RepairAntennas::setDiodeLoc`` (in
``dbInst::getBBox``). The sweep had destroyed 218 cells inside the
router's window. The fix (``c7ee4f6``) only disconnects the removed cells
there and destroys them once routed. The antenna repair then inserted 13
diodes, and the route ended clean.

3.3 Detours
-----------

With every net routed, setup at the slow corner fell to -14.880 ns in
``func`` and ``mbist`` on the extraction. The detailed router, working in
the full slot, routed some patch nets many times their pins' span:

.. code-block:: text

   eco_net_171        3484.7 um of wire for  126.5 um of span   (0.62 pF, two pins)
   net4493            3444.9 um            for  567.0 um
   eco_net_280        2635.3 um            for   97.1 um
   63 nets over 3 times their span and 200 um (the base top has 1)

   eco_cell_170/Y (sg13g2_a21oi_1)   0.702 pF  slew 9.008 ns  delay 6.323 ns
   path u_mbist_controller.flush -> u_capture_control.post_remaining[0]   slack -14.880 ns

The hold repair of the same run met hold in every mode (func +0.217 and
+0.080 ns, shift +0.164 and +0.080 ns at the slow and fast corners) with
99 cells. The whole sign-off run of that top (commit ``c7ee4f6``, 12
threads) gave the verdicts of the following table.

.. table:: Sign-off of R28's fourth top

   ====================================== =========================================================
   Checks                                 Verdict
   ====================================== =========================================================
   lock, design, size, structure, equiv   pass
   frozen                                 pass, 7 of 7: 592 cells added, 214 removed, 0 resized,
                                          0 moved, 1,460 nets rerouted
   crossings, placement, macros, grid     pass
   routing, antenna, lvs, drc             pass
   parasitics, corners, power, ir         pass
   clocks, constrained, sdc, exceptions   pass
   bench, coverage, mutants, rtl          pass (the bench of the 32-bit ``HOLDOFF``, 12 runs)
   gatesim                                pass, 24 of 24 (synthesized and final, four starts)
   levels, goals                          pass (goals 8 of 8, the ECO's four among them)
   electrical                             FAIL, 13 of 37: 17 pins over the slew limit and 6 over the
                                          load limit at the slow corner, worst ``eco_cell_170/Y``
                                          702 fF and 9.008 ns
   slack                                  FAIL, setup -14.736 ns (slow) and -3.734 ns (typical) in
                                          ``func`` and ``mbist``, 93 endpoints; hold +0.074 ns
   record                                 FAIL, the figures differ from R27's in ``runs/signoff.csv``
   ====================================== =========================================================

The partition, release 1.3's, gave SIGNOFF PASS with 30 checks in the
first part of R28.

The close-up of the fourth top's patch region below shows the new cells
in magenta (``make top-final LAYOUT=eco`` writes it beside the routed
top's picture): the register file's bits in the slot's north-east
corner, and the counter and record-state cones in the channels between
the capture RAMs.

.. image:: images/r28_eco_patch_fourth.png

.. image:: images/r28_rasterizer_routed.png

3.4 Placement out of the RAM band
---------------------------------

263 of the 493 patch cells had been legalized into the band of the
capture RAMs (x 0 to 960 um, y 1,311 to 2,014 um), most of them in the
70 um channel between RAMs 2 and 3. Those channels carry the wires to the
RAMs' pins. The fifth part of R28 (``99760fa`` and ``4a1d78b``) blocks
the band while the patch is legalized: no patch cell lies in it, and the
largest move from the first place grew from 148 to 365 um. The routing
still detoured 53 nets over three times their span (``eco_net_283``
2,934 um for 216 um), so the slot north of the RAMs is as full as its
channels. A detour stage routes them again in a session of its own, which
did not shorten them on the fourth part's database (62 nets after it, 63
before). The repair stage now repairs slew, load and setup on the
extraction before hold, with the base's cells untouched (repair_design,
a ``sg13g2_buf_4`` beside each driver left over its limit, repair_timing
for setup). The flow's own timing of the fifth part, on its extraction at
the slow corner in ``func``, is given in the following table.

.. table:: Fifth part of R28, flow timing

   ======================================= ============ ============ ==================
   Step                                    Setup (ns)   Hold (ns)    Cells added
   ======================================= ============ ============ ==================
   routed, detours routed again            -8.386       -0.347       493 (patch)
   repair_design, drive buffers, setup     -4.860       -0.347       with the next row
   hold repair, every mode                 -5.046       +0.216       176 (repair)
   ======================================= ============ ============ ==================

Of the 29 nets still over their limit after ``repair_design``, most got no
drive buffer (RSZ-3017 and RSZ-3006), since their loads were cells of the
base, held untouchable for the setup repair. Hold was met in every mode
(``shift`` +0.157 and +0.080 ns at the slow and fast corners). The fifth
part's repair stage then routed its 323 nets to no violation and no
antenna violation, and stopped with signal 11 in ``filler_placement``
(``dbInst::create`` under ``Opendp::placeRowFillers``), so the fifth part
has no final views and no sign-off run. The cause of that crash was not
traced.

4 Open
======

Release 1.4 is not signed off and has no release run. The ECO closes
function (equivalence, frozen layout, bench and gate-level runs), the
base, placement, clock, scan records and routing rules, and misses only
the slew, load and setup of the patch nets that the router detours in the
full slot (section 3.3). The best figure is the fifth part's setup of
-4.860 ns after its setup repair, in the flow's timing. The next work is
to trace the filler crash of the fifth part's repair stage and to give
the patch routing room: free sites kept next to capture control
and the register file (the patch needs about 500 sites' worth), drive
buffers that may take loads of base cells, and a second repair round on
the extraction of the first. After that comes the release run, one ``make
signoff NUM_CORES=12 SIGNOFF_J=4`` on a clean checkout with an empty
``build/``.

On the fourth top's final netlist the scan shift simulation passed
through all eight chains, chain 7 returning its bits after 1,414 shifts
(453 of the top's flops and the partition's 961), and the partition's
two chains passed. The segment list one flop long failed the records as
it must (``lists 64 flops for 65``). The four-state simulation of the RTL
passed, 15 of 15. The memory BIST of all 20 macros through the TAP passed
on the fourth top's final netlist (``make bist-final``, 108.9 us from the
``MBIST`` instruction to ``DONE``, as in R27).

Not run in R28: flat timing, flat IR, the final targets, the hand-off
views and the comparison of the top's LEF with release 1.3's. They read
the whole sign-off runs or the hand-off of a top whose timing fails.
