.. ==============================================================
.. release.rst  release notes
.. ==============================================================

=======================================
Carnedd-RAW rasterizer: release notes
=======================================

1 Runs
======

Release 1.3 comes from run R27: one ``make signoff NUM_CORES=12
SIGNOFF_J=4 SIGNOFF_RECORD=--record`` on a clean checkout of commit
``bd42bc9`` with an empty ``build/``, which rebuilds both levels from
synthesis to GDS, runs both whole sign-off runs and the project's own
checks, and builds the hand-off views (``make handoff`` is one of its
steps). Every change was first built in the trial run R26, through the
routed top, both whole sign-off runs, flat timing, flat IR and the final
targets. The commits after ``bd42bc9`` change documents, the run records,
``signoff/pending`` and ``runs/signoff.csv`` as R27 wrote it, and no file
that a flow stage reads. The record is ``runs/r25-release.rst``.

2 Verdicts
==========

Both levels are signed off. The verdicts of R27 are given in the
following table.

.. table:: Verdicts of run R27

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 29 checks passed
   ``rasterizer``          SIGNOFF PASS, 30 checks passed
   flat timing             PASS: setup +0.144 ns and hold +0.046 ns in every
                           mode, the copies' port registers at most 0.160 ns
                           from their mean (limit 0.30)
   flat IR                 PASS, 0.584% (VDD) and 0.659% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS, the partition's port registers at most
                           0.122 ns from their mean (limit 0.20)
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   hand-off views          built and read back, SDC check 14 of 14 cases
   ======================= ===================================================

3 Changes from release 1.2
==========================

* The partition holds its port registers within 0.20 ns of their mean at
  both corners. The tree stage moves a trailing port register up its own
  gated tree as well as delaying a leading one, and the ``eco`` stage
  corrects both once more on the extraction and reads its constraints
  after it. ``make final-targets`` judges the bound.
* Each top ECO round buffers the driver of every net that
  ``repair_design`` leaves over its slew or capacitance limit on the
  extraction (a ``sg13g2_nand4_1`` on a detoured net in R24).
* The top's routing stage routes the nets of its last router violations
  again, and a session of its own (``reroute.tcl``) clears what is left.
* The ECO keeps reading the extraction at its mode changes. An estimate
  scaled to the extraction was tried and lost setup once routed (record,
  section 4).

Release 1.2 changed the hand-off SDC (one per mode and corner, checked
against the sign-off SDC), shared the tie cells, put the antenna areas
into both abstracts, balanced the top's tree to the midway latency and
named every ECO cell and net by round and step. All of these stay.

4 Delivered
===========

``make handoff`` writes into ``build/handoff``, for both levels: GDS, LEF
abstract with the antenna areas of its pins (the partition's is the one
the top reads), Liberty at the slow, typical and fast corners (one corner
a session, from extracted parasitics), the final netlist with and without
supply pins, SPEF (nominal, and the slow and fast corners scaled from it
by 1.12 and 0.88), the SDC of each mode (``func``, ``shift``, ``capture``,
``mbist``) at the slow and the fast corner and a copy of each mode's
sign-off SDC, the SDC check, the IR maps of both rails and a manifest with
the run, commit and checksum of every file. The views are generated and
not committed, and R27 built them. The integration notes are
"Carnedd-RAW rasterizer: integration".

5 Open items
============

Two items stand in ``signoff/pending``:

* the top's first ECO round reroutes about 800 nets and ends below its
  hold margin once routed, so a second round is needed;
* the ECO's mode changes read the extraction again onto the edited
  netlist, and the SPEF reader warns of the moved pins there.

Further limitations are listed in the integration notes, section 9: the
top's sign-off DRC needs about 100 GB of memory and swap at
``SIGNOFF_J=4``, and the virus captures at about half rate with short
carries.

The memory BIST of all 20 macros through the TAP passed on R27's final
netlists, run on its build beside its last steps (``make bist-final``,
108.9 us from the ``MBIST`` instruction to ``DONE``), and the two planted
faults set exactly their two flags, capture RAM 2 and partition 2 bank 1
(``make bist-final-fault``; ``make bist-final-fails`` failed as it must).
``make handoff-fails`` and ``make port-registers-fails`` passed on R27's
build.

6 Release 1.4
=============

6.1 Runs
--------

Release 1.4 widens ``HOLDOFF`` to 32 bits as a functional ECO on this
release's layout (specification, section 11), and is signed off at both
levels. It comes from two runs (``runs/r33-release.rst``):

* R33, one ``make signoff NUM_CORES=12 SIGNOFF_J=4
  SIGNOFF_RECORD=--record`` on a clean checkout of ``eb918d6`` with an
  empty ``build/``. It rebuilt this release's layout of both levels from
  its commit ``aaaf331``, equal to R27's in all 13 compared files, built
  the ECO, and gave SIGNOFF PASS at ``raster_partition`` and one failed
  check at ``rasterizer``: ``antenna``, four nets at ratios of 223 to 263
  against 200. It was stopped after the top's verdict.
* R34, the continuation on ``e4a3fc4``, which adds a stage that puts
  diodes beside the pins that the antenna check still names. It ran the
  same command at R33's path on R33's build, so that the base and the ECO
  up to its second repair round were up to date, and ran the antenna
  stage, the fill, the final views and every sign-off step.

One ``make signoff`` of a single commit on a clean checkout is still to
be run (``signoff/pending``). Release 1.3 stays buildable from its commit
``aaaf331``.

6.2 Verdicts
------------

.. table:: Verdicts of release 1.4 (run R34)

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 29 checks passed
   ``rasterizer``          SIGNOFF PASS, 31 checks passed, among them
                           ``equiv`` against the new RTL's synthesis,
                           ``frozen`` (7 of 7) and the ECO's goals
   flat timing             PASS: setup +0.146 ns and hold +0.046 ns in every
                           mode, the copies' port registers at most 0.161 ns
                           from their mean (limit 0.30)
   flat IR                 PASS, 0.580% (VDD) and 0.661% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS, the partition's port registers at most
                           0.122 ns from their mean (limit 0.20)
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   memory BIST, final      PASS, 108.9 us
   hand-off views          built and read back in R35 (on R34's build)
   top LEF                 equal to release 1.3's but for the ANTENNA* areas
                           of 31 pins (R35)
   ======================= ===================================================

6.3 Changes
-----------

* ``HOLDOFF`` holds [31:0] cycles of ``clk_smp`` (interface, section 3.2),
  with its ``hclk`` register, the handshake word (65 bits), the
  ``clk_smp`` copy, the counter and its compare widened.
* The top's layout is release 1.3's with the patch: 656 cells added (493
  of the patch, 163 of the repair rounds, besides 4 antenna diodes), 214
  removed, 5 resized in place, none moved, and 1,749 nets rerouted
  (sign-off's ``frozen`` figures). The ports, pins, pin order, outline
  and clock tree are kept but for the exceptions listed in
  ``signoff/rasterizer.toml``.
* Setup at the slow corner is +0.146 ns (+0.144 ns in R27) and hold
  +0.081 ns (+0.070 ns), every mode met at all three corners.
* The partition is unchanged: its GDS and abstract are this release's.

What changes for chip integration is in the integration notes,
section 10.

7 Release 1.5
=============

7.1 Runs
--------

Release 1.5 is a new layout of both levels by the full flow, and is
signed off at both levels. It comes from run R36 (``runs/r36-release.rst``):
one ``make signoff NUM_CORES=12 SIGNOFF_J=4 SIGNOFF_RECORD=--record`` on
commit ``c86ad72``, in a checkout whose ``build/`` held the stages of both
levels, built at 12 threads by the same flow from an empty ``build/``. The
partition and the top's synthesis and floorplan were built on
``c66dde6``, the top's scan to tree stages on ``d658d14`` and its routing
to final stages on ``206ed79``. The later commits change no file that a
layout stage reads, and every stage check of R36 found its
result current. The functional ECO of release 1.4 is not part of the
build. Its scripts stay in ``flow/eco`` and run at commit ``8a9eaec``.

7.2 Verdicts
------------

.. table:: Verdicts of release 1.5 (run R36)

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks
   ``rasterizer``          SIGNOFF PASS, 34 checks
   flat timing             PASS in R37: setup +0.109 ns and hold +0.046 ns in
                           every mode, the copies' port registers at most
                           0.175 ns from their mean in ``func`` and
                           ``mbist`` (limit 0.30) and 0.560 ns in
                           ``capture`` (limit 1.5); R36 failed that bound
                           in ``capture`` with 0.30
   flat IR                 PASS, 0.684% (VDD) and 0.696% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS, the partition's port registers at most
                           0.122 ns from their mean (limit 0.20)
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   memory BIST, final      PASS, 108.9 us, all 20 macros
   hand-off views          built and read back, SDC check 14 of 14 cases; the
                           top LEF equals release 1.4's but for the pins'
                           ANTENNA* areas
   ======================= ===================================================

7.3 Changes
-----------

* ``STATUS.BUSY`` reads 1 while ``rst_smp_n`` is asserted. The
  ``clk_smp`` register ahead of the status synchronizers resets its
  ``BUSY`` bit to 1, as the partitions are in reset with it. The
  ``resets`` run reads ``STATUS`` through a 40-cycle ``rst_smp_n`` and
  failed before the change with 0x000 in every read.
* ``scan_en`` is timed against ``tck``: at the top in ``capture``, where
  it is free, with its 25 ns input delay, and at the partition in
  ``shift``, where it is free and keeps 15 ns of the period inside. The
  partition's Liberty views carry its arcs. Before, every mode held it by
  case analysis.
* Sign-off power of both levels takes the virus window alone
  (``[power]`` ``from_ns`` and ``to_ns``). The virus run loads every
  counter through the bank models to 0x7FFF or 0x807F, in alternate
  columns, and its 1,024-cycle window gives every partition a one-stripe
  segment each cycle, capture one 64-bit word each cycle, and increments
  that flip 12.01 bits on average (8 at least, 16 at most).
* The flat timing bounds the copies' port registers by 0.30 ns in
  ``func`` and ``mbist`` and by 1.5 ns, the setup uncertainty of ``tck``,
  in ``shift`` and ``capture``, where ``scan_en`` makes every scan flop a
  port register.
* The top's global route keeps 0.10 of Metal3 and none of Metal5 in
  reserve, which cleared an overflow of 18 at the slot's corner on ``C``.
  A chain that ends on first stages of synchronizers takes the nearest
  other flop to its end.
* The partition's layout is release 1.4's, equal in its GDS, DEF, netlist,
  SPEF and LEF. Its power at the virus is 58.0 mW, against 32.5 mW over
  the whole earlier virus run.

What changes for chip integration is in the integration notes,
section 11.

8 Release 1.6
=============

8.1 Runs
--------

Release 1.6 is a new layout of both levels with antenna diodes at the
pins of the hardened blocks, and comes from run R39
(``runs/r38-antenna.rst``): one ``make signoff NUM_CORES=11 SIGNOFF_J=4
SIGNOFF_RECORD=--record`` of commit ``16f5f68``, in a checkout whose
``build/`` held the stages that ``make signoff`` of ``7488a32`` had
built from an empty ``build/`` up to the top's tree. There the top's
route stage stopped (section 8.3). ``16f5f68`` changes the top's route
stage and the shared diode script; the partition's route stage ran again
and gave a byte-equal database, so every later partition stage and the
top's stages up to the tree were current, and R39 built the top from its
route stage on. One ``make signoff`` of a single commit on a clean
checkout with an empty ``build/`` is still to be run
(``signoff/pending``).

8.2 Verdicts
------------

.. table:: Verdicts of release 1.6 (run R39)

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks
   ``rasterizer``          SIGNOFF PASS, 34 checks
   strict antenna          PASS at both levels: one partition input at 200.4
                           stands (up to 220 may), no gate above
   flat timing             PASS: setup +0.086 ns and hold +0.035 ns in every
                           mode, the copies' port registers at most 0.116 ns
                           from their mean in ``func`` and ``mbist`` (limit
                           0.30), 0.119 ns in ``shift`` and 0.609 ns in
                           ``capture`` (limit 1.5)
   flat IR                 PASS, 0.685% (VDD) and 0.697% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS, the partition's port registers at most
                           0.074 ns from their mean (limit 0.20)
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   memory BIST, final      PASS, 108.9 us, all 20 macros
   hand-off views          built and read back, SDC check 14 of 14 cases
   ======================= ===================================================

8.3 Changes
-----------

* Each route stage places a ``sg13g2_antennanp`` beside every signal
  input of a hardened block and beside every standard-cell gate that a
  hardened block drives, before global routing (plan, section 6.4). The
  partition gives its four banks 1,392 diodes: 1,264 at bank inputs, tied
  pins included, and 128 at gates that the banks drive. The top gives the
  partition copies and the capture RAMs 816: 584 at their inputs and 232
  at gates that they drive; its 792 tied inputs keep their tie cell,
  within 40 um, as their diffusion. With diodes at the tied pins too, the
  top's route stage stopped in its repair after global routing.
* The partition's tie nets carry a diode at each tied bank pin, up to 16
  loads on one tie cell.
* The strict antenna reading (plan, section 10.5) runs on the final GDS
  of both levels in ``make signoff``. On release 1.5's partition, rebuilt
  from an empty ``build/`` (run R38), it fails with six gates of three
  bank address pins above 220: ``A_ADDR[6]`` of bank 1 (265.8, Metal4),
  ``B_ADDR[4]`` of bank 2 (235.6, Metal4) and ``B_ADDR[8]`` of bank 0
  (224.6, Metal3), and six more between 200 and 220.

What changes for chip integration is in the integration notes,
section 12.

9 Release 1.7
=============

9.1 Runs
--------

Release 1.7 comes from run R40 (``runs/r40-clean-run.rst``). R40 began
as one ``make signoff NUM_CORES=11 SIGNOFF_J=4 SIGNOFF_RECORD=--record``
of commit ``1728905`` on a clean checkout with an empty ``build/``. It
built and signed off the partition and built the top through its
routing stage; the top's first ECO round then stopped on eight Metal5
shorts. The same ``make signoff`` of commit ``ad06a9b``, which adds the
ECO rounds' second routing session (section 9.3) and changes no file
that an earlier stage reads, then went on in that checkout and
``build/`` from the first ECO round. One ``make signoff`` of a single
commit on a clean checkout with an empty ``build/`` that ends in
SIGNOFF PASS is still to be run (``signoff/pending``).

9.2 Verdicts
------------

.. table:: Verdicts of release 1.7 (run R40)

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks
   ``rasterizer``          SIGNOFF PASS, 34 checks, setup +0.226 ns and hold
                           +0.065 ns
   strict antenna          PASS at both levels: one partition input at 200.4
                           stands (up to 220 may), and at the top two more at
                           204.9 and 200.3; no gate above
   flat timing             PASS: setup +0.226 ns and hold +0.034 ns in every
                           mode, the copies' port registers at most 0.102 ns
                           from their mean in ``func`` and ``mbist`` (limit
                           0.30), 0.106 ns in ``shift`` and 0.601 ns in
                           ``capture`` (limit 1.5)
   flat IR                 PASS, 0.684% (VDD) and 0.697% (VSS) at 1.25 times
                           virus power, limit 2%
   final targets           PASS, the partition's port registers at most
                           0.074 ns from their mean (limit 0.20)
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   memory BIST, final      PASS, 108.9 us, all 20 macros
   hand-off views          built and read back, SDC check 14 of 14 cases
   ======================= ===================================================

9.3 Changes
-----------

* When an ECO round of the top stops on routing violations, a session
  of its own (``flow/rasterizer/eco_reroute.tcl``) takes the wires off
  the nets in them, routes those nets again (``reroute.tcl``, as the
  routing stage does), repairs antennas and places the fill. In R40 the
  first round kept eight Metal5 shorts among six nets after its antenna
  repair; the second session cleared them in 11 minutes (14 in a trial on the same database).
* The partition is release 1.6's layout: R40 rebuilt it from an empty
  ``build/`` with a final DEF and netlist byte-equal to R39's, and a GDS
  that differs only in its date stamps.
* The top is a new layout. Its placement differs from R39's in the
  orientation of three cells, with a synthesized netlist that differs
  only in the source attributes naming the checkout's path, and its
  routing and ECO rounds differ from there on.

What changes for chip integration is in the integration notes,
section 13.
