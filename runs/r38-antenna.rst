.. ==============================================================
.. r38-antenna.rst  strict antenna reading and release 1.6
.. ==============================================================

=================================================================
Runs R38 and R39: antennas at macro pins, release 1.6
=================================================================

1 Runs
======

All runs here were made on 2026-12-27 on this machine (15 cores, 47 GB
and a 64 GB swap file added by hand), each in a clone of its own with
``build/`` linked to a folder of its own under ``/var/cache``.

.. table:: Runs

   ===== ============ ============== ============================================================
   Run   Commit       Start          What
   ===== ============ ============== ============================================================
   R38   ``10ffced``  04:33          ``make partition-final NUM_CORES=6`` from an empty
                                     ``build/``: release 1.5's partition, 21 minutes to GDS;
                                     then the strict antenna reading of its GDS (section 2)
   --    ``b2e5390``  04:37          ``make signoff NUM_CORES=10``, clean checkout, empty
                                     ``build/``: the partition to its views; the top's route
                                     stage stopped at 05:17 when a diode was joined to a
                                     ``dont_touch`` net (ODB-0373)
   --    ``7488a32``  05:32          ``make signoff NUM_CORES=11``, clean checkout, empty
                                     ``build/``: the partition to its views (05:49), its
                                     sign-off (SIGNOFF PASS) and strict antenna reading
                                     (PASS), the top to its tree; the top's route stage
                                     stopped at 06:27 in its second repair round (section 3)
   R39   ``16f5f68``  06:38          ``make signoff NUM_CORES=11 SIGNOFF_J=4
                                     SIGNOFF_RECORD=--record`` in the same checkout and
                                     ``build/``: release 1.6 (sections 4 to 6)
   ===== ============ ============== ============================================================

``16f5f68`` changes the top's route stage and ``flow/macro_diodes.tcl``,
which both route stages read. In R39 the partition's route stage
therefore ran again and gave a database equal to the one before, so
that every later partition stage, the views and the top's stages up to
the tree were current, and R39 built the top from its route stage on.
R39 is thus one ``make signoff`` of a single commit, but not on a clean
checkout with an empty ``build/``; that run stays in
``signoff/pending``. The commits after ``16f5f68`` change comments of
the two route scripts, the wording of the strict antenna verdict for a
marker inside a subcell, documents and records.

2 Release 1.5's partition under the strict reading (R38)
========================================================

R38 rebuilt release 1.5's partition from an empty ``build/``. Its GDS,
DEF, netlist and SPEF have the fingerprints of run R27's
(``flow/eco/r27_base.sha256``), which releases 1.3 to 1.5 share. The
strict antenna reading of its GDS (``make strict-antenna-partition``)
took 4 minutes and failed:

.. code-block:: text

   gates above the limit: 12, markers of other rules: 0
   FAIL  ratio 265.8 reached on Metal4, above 200 from Metal4: u_bank1.u_sram.u_macro, pin A_ADDR[6] (traced) on net net2355
   FAIL  ratio 235.6 reached on Metal4, above 200 from Metal4: u_bank2.u_sram.u_macro, pin B_ADDR[4] (traced) on net u_bank2.s0_address[4]
   FAIL  ratio 224.6 reached on Metal3, above 200 from Metal3: u_bank0.u_sram.u_macro, pin B_ADDR[8] (traced) on net net2426
   stand ratio 215.8 reached on Metal4, above 200 from Metal4: u_bank1.u_sram.u_macro, pin B_ADDR[1] (traced) on net net2394
   stand ratio 205.8 reached on Metal2, above 200 from Metal2: u_bank0.u_sram.u_macro, pins A_BIST_ADDR[7] and B_BIST_ADDR[7] on net net5895
   STRICT ANTENNA FAIL (6 of 12 markers over what may stand)

Each line stands for two gates 1.8 um apart (the two transistors of one
input stage), and every marker lies inside a bank. The first version of the
verdict named the pin nearest each gate by distance and got three of
the five wrong (``A_ADDR[2]``, ``B_ADDR[5]``, ``B_ADDR[6]``), which is
why ``gate_pins.py`` traces each gate through the metal.

3 Diodes and the top's route stage
==================================

``flow/macro_diodes.tcl`` places a ``sg13g2_antennanp`` beside each
signal input of a hardened block and beside each gate that one drives,
before global routing.

.. table:: Diodes placed

   ==================== ======= ================ ============ ==================
   Level                Diodes  At block inputs  At gates     Tied inputs without
   ==================== ======= ================ ============ ==================
   ``raster_partition`` 1,392   1,264            128          0
   ``rasterizer``       816     584              232          792
   ==================== ======= ================ ============ ==================

On the partition they were legalized with an average displacement of
2.4 um and at most 69.9 um (on R38's tree database).

The first attempt at the top joined each diode with ``connect``, which
refuses a ``dont_touch`` net; the capture RAMs' data nets are such nets
(``place.tcl``). ``7488a32`` lifts the mark for the join and sets it
again. The second attempt placed 1,608 diodes at the top, 792 of them at
tied capture RAM pins. Its global route had no overflow, but after the
first repair round's ``detailed_placement`` the incremental global route
restored ten nets from their guides without reaching one pin each
(GRT-0304): five nets at pins of new fanout buffers, three diodes, a tie
cell's output and a clock load, and the second round's
``repair_design`` stopped on ``fanout4158``'s input net (RSZ-0074). The
same stage without diodes at the tied pins (816 diodes), run from the
same tree database in a scratch folder, passed both rounds and was
stopped in detailed routing once R39 was under way. R39's route stage
then gave:

.. table:: The top's route and repair stages in R39

   ======================= ===================================================
   Step                    Result
   ======================= ===================================================
   global route            no overflow; before repair slow setup -0.359 ns,
                           fast hold -0.368 ns; after two repair rounds slow
                           setup +0.066 ns, fast hold +0.043 ns
   antenna repair          105 violations at global route, 98 jumpers on 75
                           nets and 53 diodes in two rounds, 0 left
   detailed route          1 violation left, cleared by ``reroute.tcl``
                           (2 nets routed again); 06:38 to 07:45 with the
                           global route and repair
   first ECO round         from slow setup -1.788 ns and fast hold -0.077 ns
                           on the route stage's extraction; routed result
                           slow setup +0.076 ns, fast hold -0.033 ns; 1,001
                           SPEF reader messages at its first mode change
   second ECO round        final slow setup +0.086 ns, fast hold +0.081 ns;
                           200 to 236 reader messages at its mode changes
   final views and GDS     08:13
   ======================= ===================================================

The partition's route stage of the same flow had placed its 1,392
diodes and routed clean in the second attempt; in R39 it ran again and
gave a database equal to that one.

4 Verdicts of R39
=================

.. table:: Verdicts of R39, 06:38 to 09:31

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks (28 passed, 6 not
                           applicable), beside the top's route stage
   ``rasterizer``          SIGNOFF PASS, 34 checks (29 passed, 5 not
                           applicable), 08:13 to 08:53
   strict antenna          PASS at both levels (section 5)
   flat timing             PASS, setup +0.086 ns, hold +0.035 ns
   flat IR                 PASS, 0.685% (VDD) and 0.697% (VSS), limit 2%
   final targets           PASS, the partition's port registers at most
                           0.074 ns (slow) and 0.058 ns (fast) from their mean
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8
   four-state simulation   PASS, 15 of 15
   SPEF fault check        PASS: a renamed SPEF stops the reader
   hand-off views          built and read back, SDC check 14 of 14 cases
   memory BIST, final      PASS, all 20 macros, 108.9 us from the ``MBIST``
                           instruction to ``DONE``
   ======================= ===================================================

``make handoff-ir-record HANDOFF_RUN=R39`` then wrote the flat IR maps
(``runs/images/ir_VDD.png``, ``ir_VSS.png``) and
``runs/r39-ir-summary.txt``.

5 Strict antenna reading of R39
===============================

``make signoff`` runs the strict reading of each level beside the
later steps. Both passed:

.. code-block:: text

   strict antenna run of raster_partition: Ant.b limit 200, a ratio up to 220 may stand
   gates above the limit: 2, markers of other rules: 0
   stand ratio 200.4 reached on Metal4, above 200 from Metal4: _09522_ (sg13g2_a21oi_1), pin A2 (traced) on net net1962
   STRICT ANTENNA PASS (2 gates stand)

   strict antenna run of rasterizer: Ant.b limit 200, a ratio up to 220 may stand
   gates above the limit: 2, markers of other rules: 0
   stand ratio 200.4 reached on Metal4, above 200 from Metal4: inside cell raster_partition, in its coordinates
   STRICT ANTENNA PASS (2 gates stand)

The partition's run took 4 minutes and the top's 11 (08:13 to 08:24).
No gate of a bank, a capture RAM or the top's own cells is above 200.
The two standing gates are one ``sg13g2_a21oi_1`` input of the
partition, on a net from a ``sg13g2_buf_2`` about 650 um west and 460 um
north of it, whose gate side meets the buffer only above Metal4; the top reads
them inside the partition's cell, which all four copies share. The
router's own check (``check_antennas``) finds no fault on that net.

6 Figures
=========

.. table:: Figures of R39

   ======================================= ==========================================
   Figure                                  Value
   ======================================= ==========================================
   partition setup, hold                   +0.370 ns, +0.030 ns
   partition power at the virus, IR        58.1 mW, 0.016%
   partition cells, utilization            12,028 placed (1,392 diodes), 52.9%
   partition port registers, own mean      0.074 ns (slow), 0.058 ns (fast)
   top setup, hold                         +0.086 ns, +0.066 ns (func fast +0.081)
   top power at the virus, IR              257.6 mW, 0.142%
   top cells, area                         20,602 placed (816 of them macro
                                           diodes), 394,380 um2
   top port-register skew, ``clk_smp``     0.383 ns (slow corner)
   top mean ``clk_smp`` arrival            4.96 ns (slow), 3.04 ns (typical),
                                           1.96 ns (fast)
   partition mean arrival, all registers   2.84 ns (slow corner)
   flat timing                             setup +0.086 ns, hold +0.035 ns; copies'
                                           port registers 0.116 ns (func, mbist),
                                           0.119 ns (shift), 0.609 ns (capture)
                                           at the slow corner, 0.098 ns (func,
                                           mbist) at the fast corner
   flat IR at 1.25 times virus power       0.685% (VDD), 0.697% (VSS), at
                                           321.9 mW (8.22 mV and 8.37 mV)
   placed cells, flat                      68,714
   ======================================= ==========================================

The mean arrivals are sign-off's port-skew items of R39, which take
the mean over all registers of the clock, at the top's and the
partition's ``func`` mode:

.. code-block:: text

   rasterizer        port_skew/func/slow_1p08V_125C/clk_smp  0.38274 ns (at most 0.5), u_readout_merge.u_output_slice.main_data[50]$_DFFE_PP_/CLK at 4.577, mean 4.96; 0 of 196 port registers over
   rasterizer        port_skew/func/typ_1p20V_25C/clk_smp    0.15854 ns (at most 0.5), u_readout_merge.u_output_slice.main_data[50]$_DFFE_PP_/CLK at 2.878, mean 3.036; 0 of 196 port registers over
   rasterizer        port_skew/func/fast_1p32V_m40C/clk_smp  0.10321 ns (at most 0.5), u_readout_merge.u_output_slice.spare_data[0]$_DFFE_PP_/CLK at 2.062, mean 1.958; 0 of 196 port registers over
   raster_partition  port_skew/func/slow_1p08V_125C/clk_smp  0.28845 ns (at most 0.5), u_drain_slice.main_data[7]$_DFFE_PP_/CLK at 2.55, mean 2.839; 0 of 95 port registers over

The flat IR check of R39 read the virus power as follows:

.. code-block:: text

   virus power 25.3 mW top, 232.3 mW in the partition copies (0.0 mW as abstracts), x 1.25
   pass  VDD analysed at 322.0 mW, virus power x 1.25 is 321.9 mW
   pass  VDD worst static drop 8.22 mV, 0.685 % of 1.20 V at ANTENNA_102 VDD at 5377.2000, 1141.5600 um (2.0 %)

and the flat timing check of R39 the fast corner's spread in ``func``
(``mbist`` reads the same):

.. code-block:: text

   pass  func     fast  u_partition2: 93 port registers, insertion 1.981 to 2.061 ns (mean 2.038), at most 0.098 ns from the mean of all copies (0.30)
   port register spread 0.180 ns over 372 registers, clocks clk_smp

The scan shift of R39's final netlists found these chain lengths
(``make scan-sim-final-top``; the partition's chains hold 962 and 961
bits):

.. code-block:: text

   chain 0 bits 404 follows u_partition0 0        PASS  chain 0: 1622 bits returned after 1366 shifts
   chain 1 bits 404 follows u_partition0 1        PASS  chain 1: 1622 bits returned after 1365 shifts
   chain 7 bits 397 follows u_partition3 1        PASS  chain 7: 1622 bits returned after 1358 shifts

The pictures are ``runs/images/r39_partition_routed.png`` and
``runs/images/r39_rasterizer_routed.png``. ``runs/signoff.csv`` holds the
figures as R39's sign-off runs wrote them.

7 Hand-off LEF of R39
=====================

After R39, each level's LEF was compared with release 1.5's, with the
comment lines and the ANTENNA* lines left out:

* Top: the digest of R39's hand-off ``rasterizer.lef`` by the command
  of ``flow/eco/r27_top_lef.sha256`` equals that file's, which is
  release 1.3's LEF; releases 1.4 and 1.5 were found equal to it in the
  same lines (runs R35 and R36).
* Partition: R38's final database, release 1.5's partition rebuilt, was
  given ``write_abstract_lef -bloat_occupied_layers`` in one OpenROAD
  session, as ``flow/raster_partition/views.tcl`` writes it before it
  adds the antenna areas, and with the ANTENNA* lines left out of R39's
  ``views-final/raster_partition.lef`` the two files are equal (``diff``
  empty).

.. code-block:: text

   57e540f449b713bcb4a42da21440f7a86f94340382ab8273a661ba5ea762ea8d  rasterizer.lef of R39 (r27_top_lef.sha256: 57e540f4...ea8d)
   47cfc7b4a50c6d7ca115f2b446aafb7f418224e659b497cccfd33eb654464dcd  raster_partition.lef of R38
   47cfc7b4a50c6d7ca115f2b446aafb7f418224e659b497cccfd33eb654464dcd  raster_partition.lef of R39

Pin shapes, layers, order, outline and obstructions are thus those of
release 1.5 at both levels; only the pins' antenna areas were not
compared, since the diodes change them.

8 Diodes after repair in R39
============================

The route stages place the macro-pin diodes before global routing, and
the repairs after it and the top's ECO rounds may then split a diode's
net with buffers. ``flow/reports/diode_nets.py`` (a report, with no
verdict) was run after R39 on both final databases, one OpenROAD
session and one thread each:

.. code-block:: text

   openroad -python -no_init -exit -threads 1 flow/reports/diode_nets.py build/rasterizer/final/final.odb macro_antenna
   openroad -python -no_init -exit -threads 1 flow/reports/diode_nets.py build/raster_partition/final/final.odb bank_antenna

Excerpts of its output:

.. code-block:: text

   diode nets of build/rasterizer/final/final.odb, prefix macro_antenna: 816 diodes
     on a block input's net           562
     on a block output's net          225
     on a net without a block pin     29
   block input pins without a macro_antenna diode on their net: 4 untied, 792 tied
     without: u_partition0/clk_smp on eco1_partition_clock_net_4_6094
     without: u_partition0/drain_ready on eco2_hold_func_net6292
     without: u_partition1/clk_smp on eco1_partition_clock_net_3_6093
     without: u_partition2/clk_smp on eco1_partition_clock_net_1_6091
     apart: macro_antenna_157 on net4147, driven by sg13g2_buf_2, 2 loads
     apart: macro_antenna_162 on net4148, driven by sg13g2_buf_2, 2 loads
     apart: macro_antenna_174 on net4149, driven by sg13g2_buf_2, 2 loads
     apart: macro_antenna_181 on net4145, driven by sg13g2_buf_2, 3 loads
   ...
   diode nets of build/raster_partition/final/final.odb, prefix bank_antenna: 1392 diodes
     on a block input's net           1252
     on a block output's net          128
     on a net without a block pin     12
   block input pins without a bank_antenna diode on their net: 2 untied, 0 tied
     without: u_bank2.u_sram.u_macro/A_BIST_ADDR[9] on net2229
     without: u_bank3.u_sram.u_macro/B_BIST_ADDR[6] on net5923
     apart: bank_antenna_603 on net2192, driven by sg13g2_buf_2, 3 loads
     apart: bank_antenna_20 on net2185, driven by sg13g2_buf_1, 2 loads
     apart: bank_antenna_585 on net2192, driven by sg13g2_buf_2, 3 loads
     apart: bank_antenna_663 on net2245, driven by sg13g2_buf_4, 2 loads
   ...

At the top 29 diodes sit on a buffer's net with no block pin: 22 fewer
lie on a block input's net than were placed at block inputs (584), and
7 fewer on a block output's net than were placed at gates that the
blocks drive (232). Four
untied inputs of the partition copies have no diode on their net:
three ``clk_smp`` pins, whose nets the first ECO round's clock buffers
made, and one ``drain_ready``, behind a hold buffer of the second round.
In the partition 12 diodes sit apart, and two BIST address inputs of the
banks have none on their net. The 792 tied inputs at the top have no
diode by design (plan, section 6.4). The strict antenna reading of R39
passed both GDS (section 5), so these nets are within the limit as
routed; nothing in the flow places a diode again after a split.
