.. ==============================================================
.. r40-clean-run.rst  run record of R40
.. ==============================================================

=====================================================
Run R40: make signoff from a clean checkout
=====================================================

1 Runs
======

R40 was made on 2026-12-27 on this machine (15 cores, 47 GB and a
64 GB swap file added by hand), in a clone of its own under
``/var/cache`` with ``build/`` linked to an empty folder of its own.

.. table:: Runs

   ======= ============ ======= ============================================================
   Run     Commit       Start   What
   ======= ============ ======= ============================================================
   R40a    ``1728905``  13:20   ``make signoff NUM_CORES=11 SIGNOFF_J=4
                                SIGNOFF_RECORD=--record``, clean checkout, empty
                                ``build/``: the partition to its views (13:37), its
                                sign-off (SIGNOFF PASS) and strict antenna reading
                                (PASS), the top through its route stage (13:52 to
                                14:50); the top's first ECO round stopped at 15:26 on
                                eight routing violations (section 3), and ``make -k``
                                began the same round again, which was stopped at 15:40
   R40     ``ad06a9b``  16:01   ``make signoff NUM_CORES=11 SIGNOFF_J=4
                                SIGNOFF_RECORD=--record`` in the same checkout, pulled
                                to ``ad06a9b``, and ``build/``: the top from its first
                                ECO round on (sections 4 to 6)
   ======= ============ ======= ============================================================

``1728905`` is the landed release 1.6 with the documents of R39.
``ad06a9b`` adds the ECO rounds' second routing session (section 3) and
changes nothing that an earlier stage reads, so in R40 every partition
stage and the top's stages up to routing were current from R40a. R40 is
thus one ``make signoff`` of a single commit whose stages up to the
top's routing an empty ``build/`` of a clean checkout gave, but its
first half ran at ``1728905``.

2 Repeatability
===============

R40a rebuilt the partition from an empty ``build/`` and gave a final
DEF and netlist byte-equal to R39's (only the GDS header's date
differs), and the same strict antenna reading: the two gates of
``_09522_/A2`` on ``net1962`` stand at 200.4 on Metal4, none above.

The top did not repeat. Its synthesized netlist differs from R39's only
in the ``src`` attributes, which name the checkout's path
(``/var/cache/carnedd-raw/rel`` in R39), and its placement in the
orientation of three cells:

.. code-block:: text

   R39  - _17116_ sg13g2_nor2b_1 + PLACED ( 270240 1489320 ) S ;
   R40  - _17116_ sg13g2_nor2b_1 + PLACED ( 270240 1489320 ) FS ;
   R39  - u_segment_generator.g_slot\[3\].entry_column\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 267360 1436400 ) S ;
   R40  - u_segment_generator.g_slot\[3\].entry_column\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 267360 1436400 ) FS ;
   R39  - u_segment_generator.g_slot\[3\].entry_spc\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 267360 1508220 ) FN ;
   R40  - u_segment_generator.g_slot\[3\].entry_spc\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 267360 1508220 ) N ;

Whether the path in the attributes causes the difference was not
tried. From there on the top's layout is R40's own. In its route stage
the incremental global route of the repair rounds warned of pins not
reached (GRT-0304) on ten nets, then nine, without diodes at the tied
capture RAM pins, which R39's stage did not; the stage went on and
passed.

3 The first ECO round
=====================

The first ECO round of R40a rerouted 672 nets. Its detailed route
ended clean, the antenna check then found 17 nets and
``repair_antennas`` put in 39 diodes, and the detailed route that
followed kept eight Metal5 shorts among six nets at x 360 to 400 um and
y 1,652 to 1,657 um through all its iterations, west of the capture
RAMs:

.. code-block:: text

   violation type: Short
   	srcs: net:_00673_ net:u_mbist_controller.u_mbist_engine.write_value_register
   	bbox = (366.1600, 1651.7600) - (366.3600, 1651.9600) on Layer Metal5
   violation type: Short
   	srcs: net:_03125_ net:generator_held
   	bbox = (400.3600, 1653.4400) - (400.5600, 1653.6400) on Layer Metal5
   (six more among _03125_, generator_held, capture_bist_read_address\[2\],
    u_mbist_controller.u_mbist_engine.write_value_register and net6015)
   Error: eco.tcl, 515 the rerouted top keeps 8 routing violations

``eco.tcl`` writes ``eco_violations.odb`` before it stops. On that
database ``reroute.tcl``, the routing stage's second session, run in a
session of its own, took the wires off the six nets, routed them again
and ended with no violation in about 5 minutes, and left one antenna
fault on ``net6015``. ``flow/rasterizer/eco_reroute.tcl`` now runs
``reroute.tcl`` and then repairs antennas as ``eco.tcl`` does, and both
ECO rounds call it when ``eco.tcl`` stops on routing violations
(``ad06a9b``). On R40a's database it ended with no routing violation
and no antenna fault after one antenna round (one diode), in 14
minutes. In R40 the first round stopped on the same eight shorts, as
the run repeats at 11 threads, and the second session cleared them.

4 Verdicts of R40
=================

.. table:: Verdicts of R40a and R40

   ======================= ===================================================
   Level or check          Verdict
   ======================= ===================================================
   ``raster_partition``    SIGNOFF PASS, 34 checks (28 passed, 6 not
                           applicable), in R40a and again in R40
   ``rasterizer``          SIGNOFF PASS, 34 checks (29 passed, 5 not
                           applicable), about 17:00 to 17:35
   strict antenna          PASS at both levels (section 5)
   flat timing             PASS, setup +0.226 ns, hold +0.034 ns
   flat IR                 PASS, 0.684% (VDD) and 0.697% (VSS), limit 2%
   final targets           PASS, the partition's port registers at most
                           0.074 ns (slow) and 0.058 ns (fast) from their mean
   scan shift, final       PASS, partition 2 of 2 chains, top 8 of 8, 1,366,
                           1,365 and 1,358 shifts as in R39
   four-state simulation   PASS, 15 of 15
   hand-off views          built and read back, SDC check 14 of 14 cases
   memory BIST, final      PASS, 108.9 us, all 20 macros
   ======================= ===================================================

5 Strict antenna reading of R40
===============================

.. code-block:: text

   strict antenna run of raster_partition: Ant.b limit 200, a ratio up to 220 may stand
   gates above the limit: 2, markers of other rules: 0
   STRICT ANTENNA PASS (2 gates stand)

   strict antenna run of rasterizer: Ant.b limit 200, a ratio up to 220 may stand
   gates above the limit: 6, markers of other rules: 0
   stand ratio   204.9 reached on Metal3    above 200 from Metal3    at 3126.190 1144.330  in eco2_design_wire6296 (sg13g2_buf_2), pin A (traced) on net partition_bist_fail\[7\]
   stand ratio   200.4 reached on Metal4    above 200 from Metal4    at 2145.410 29.080  (inside cell raster_partition, in its coordinates, report multiplicity 1)
   stand ratio   200.3 reached on Metal3    above 200 from Metal3    at 125.035 1184.100  in _20405_ (sg13g2_inv_1), pin A (traced) on net _03881_
   STRICT ANTENNA PASS (6 gates stand)

Each input has two gates in the report. The partition's are R39's
(``_09522_/A2`` on ``net1962``). At the top, ``eco2_design_wire6296`` is
a buffer that the second ECO round put on ``partition_bist_fail[7]``, a
net that a partition drives, after the route stage had placed that
net's diodes, so the buffer's input has none of its own.

``flow/reports/diode_nets.py`` on R40's final databases:

.. code-block:: text

   diode nets of build/rasterizer/final/final.odb, prefix macro_antenna: 816 diodes
     on a block input's net           563
     on a block output's net          223
     on a net without a block pin     30
   block input pins without a macro_antenna diode on their net: 3 untied, 792 tied
     without: u_partition0/clk_smp on eco1_partition_clock_net_4_6090
     without: u_partition1/clk_smp on eco1_partition_clock_net_3_6089
     without: u_partition2/clk_smp on eco1_partition_clock_net_1_6087
   diode nets of build/raster_partition/final/final.odb, prefix bank_antenna: 1392 diodes
     on a block input's net           1252
     on a block output's net          128
     on a net without a block pin     12
   block input pins without a bank_antenna diode on their net: 2 untied, 0 tied

6 Figures
=========

.. table:: Figures of R40

   ======================================= ==========================================
   Figure                                  Value
   ======================================= ==========================================
   partition setup, hold                   +0.370 ns, +0.030 ns
   partition power at the virus, IR        58.1 mW, 0.016%
   partition cells, utilization            12,028 placed (1,392 diodes), 52.9%
   partition port registers, own mean      0.074 ns (slow), 0.058 ns (fast)
   partition mean arrival, all registers   2.84 ns (slow corner)
   top setup, hold                         +0.226 ns, +0.065 ns (func fast +0.065)
   top power at the virus, IR              257.5 mW, 0.141% (1.69 mV)
   top cells, area                         20,607 placed (816 of them macro
                                           diodes), 394,558 um2
   top port-register skew, ``clk_smp``     0.394 ns (slow corner)
   top mean ``clk_smp`` arrival            4.91 ns (slow), 3.02 ns (typical),
                                           1.95 ns (fast)
   flat timing                             setup +0.226 ns, hold +0.034 ns; copies'
                                           port registers 0.102 ns (func, mbist),
                                           0.106 ns (shift), 0.601 ns (capture) at
                                           the slow corner, 0.087 ns (func, mbist)
                                           at the fast corner
   flat IR at 1.25 times virus power       0.684% (VDD), 0.697% (VSS), at
                                           321.9 mW (8.21 mV and 8.36 mV)
   placed cells, flat                      68,719
   ======================================= ==========================================

The top's sign-off port-skew items and the flat checks read:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_smp 0.39394 ns (at most 0.5), u_readout_merge.u_output_slice.spare_data[37]$_DFFE_PP_/CLK at 4.517, mean 4.911; 0 of 196 port registers over
   port_skew/func/typ_1p20V_25C/clk_smp 0.16566 ns (at most 0.5), u_readout_merge.u_output_slice.spare_data[37]$_DFFE_PP_/CLK at 2.851, mean 3.017; 0 of 196 port registers over
   port_skew/func/fast_1p32V_m40C/clk_smp 0.14849 ns (at most 0.5), u_readout_merge.u_output_slice.spare_data[17]$_DFFE_PP_/CLK at 2.099, mean 1.95; 0 of 196 port registers over
   pass  func     slow  setup worst slack 0.226 ns, total negative 0.000 ns
   pass  func     fast  hold worst slack 0.034 ns, total negative 0.000 ns
   pass  func     slow  u_partition0: 93 port registers, insertion 4.865 to 4.966 ns (mean 4.892), at most 0.102 ns from the mean of all copies (0.30)
   pass  func     fast  u_partition0: 93 port registers, insertion 1.964 to 2.044 ns (mean 2.021), at most 0.087 ns from the mean of all copies (0.30)
   virus power 25.2 mW top, 232.3 mW in the partition copies (0.0 mW as abstracts), x 1.25
   pass  VDD worst static drop 8.21 mV, 0.684 % of 1.20 V at ANTENNA_196 VDD at 5377.2000, 1141.5600 um (2.0 %)
   pass  VSS worst static drop 8.36 mV, 0.697 % of 1.20 V at clkbuf_5_29_0_clk_smp_channel4 VSS at 5310.6770, 1129.9170 um (2.0 %)

The top's picture is ``runs/images/r40_rasterizer_routed.png``. R40's
picture of the partition is byte-equal to R39's,
``runs/images/r39_partition_routed.png``. ``runs/signoff.csv`` holds the
figures as R40's sign-off runs wrote them.

7 Hand-off and times
====================

``make signoff`` ended with status 0 at 18:17, 136 minutes after R40's
start. ``make handoff-ir-record HANDOFF_RUN=R40`` then wrote the flat IR
maps (``runs/images/ir_VDD.png``, ``ir_VSS.png``) and
``runs/r40-ir-summary.txt``. The hand-off partition LEF is byte-equal to
R39's. The top's hand-off LEF gives the digest of
``flow/eco/r27_top_lef.sha256`` without its comment and ANTENNA* lines,
and differs from R39's in 546 ANTENNA* lines and no other. The
manifest names commit ``ad06a9b`` "with uncommitted changes in runs",
since ``SIGNOFF_RECORD=--record`` had rewritten ``runs/signoff.csv`` by
then, and no run.

At 11 threads the partition took 17 minutes from an empty ``build/`` to
its views, the top 15 minutes from there to its tree and 58 minutes in
its routing stage (R40a). In R40 the first ECO round took 36 minutes to
its stop (16:01 to 16:37) and 11 in its second routing session, the second round and
the final stage 11, the top's sign-off run about 36 and the strict
antenna readings about 4 (partition) and 11 minutes (top).
