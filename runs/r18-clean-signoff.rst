.. ==============================================================
.. r18-clean-signoff.rst  first make signoff from a clean checkout
.. ==============================================================

==================================================
Run R18: make signoff from a clean checkout
==================================================

1 Scope
=======

Run R18 is ``make signoff NUM_CORES=12 SIGNOFF_J=4 SIGNOFF_RECORD=--record``
on a clean clone of commit ``b83d5e5``, with an empty ``build/``: both
levels from synthesis to GDS, both whole sign-off runs, flat timing, flat
IR, the final targets, the scan shift of the final netlists, the
four-state simulation and the hand-off views. It started at 16:48 and
ended at 18:35 (106 minutes, exit status 2).

2 What the tool reported
========================

.. code-block:: text

   SIGNOFF PASS raster_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   slew partition_antenna_97/A 2.669 ns (at most 2.507), every mode
                      capacitance/shift input3516/X 722.7 fF (at most 600), input3517/X 642.4 fF
   FAIL  crossings    other/u_partition*.scan_out: matches no crossing that an earlier entry has not taken
   FAIL  slack        setup/func/slow -0.10019 ns, u_segment_dispatch.g_lane[1].read_entry to
                      u_segment_dispatch.g_lane[1].u_segment_slice.main_data[19]; 3 endpoints
                      hold/func/slow -0.012133 ns, u_readout_merge.g_lane[0].u_drain_slice.main_data[11]
                      to u_readout_merge.g_lane[0].u_drain_slice.spare_data[6]/SCD; 1 endpoint
   PASS  drc, lvs, routing, equiv, rtl, structure, gatesim, mutants, ir, power, levels, clocks, sdc
   SIGNOFF FAIL rasterizer (not signed off): 27 passed; failed: crossings, slack, electrical

   FLAT TIMING FAIL   setup -0.100 ns (func, mbist, slow); hold -0.012 ns (every mode);
                      hold -0.058 ns at scan_out[7] (shift and capture, fast); port registers of
                      the four copies at most 0.210 ns from the mean (0.30)
   FLAT IR PASS       VDD 0.581 %, VSS 0.663 % at 1.25 times virus power (limit 2 %)
   FINAL TARGETS PASS partition 53.0 %, 2200 x 1111.32 um, channels 40 um
   scan shift         partition 2 of 2 chains, top 8 of 8 chains (with the partitions')
   xcheck             15 passed, 0 failed
   handoff            views of both levels assembled and read back

3 Diagnosis
===========

* Partition. Signed off from a clean checkout, with every check passing
  (setup +0.231 ns, hold +0.055 ns, 32.2 mW, IR 0.015%).
* Top setup and hold. The first ECO round rerouted 845 nets, and its
  routed result lost 0.16 ns of setup and 0.09 ns of hold against the
  figures its repair reached on the extracted route. A second round of
  the same ECO stage on a copy of R18's databases (run R19) rerouted 26
  nets and ended at +0.178 ns setup and +0.080 ns hold on the flow's
  scaled parasitics. The flow now runs that second round (``top-eco2``).
* Scan inputs. The resizer passes inputs under case analysis by, and
  ``scan_in`` is held at 0 in func; its buffers drove the long nets to
  the partitions' scan pins unrepaired. The repairs now leave ``scan_in``
  free, as they do ``scan_en`` and ``test_mode``.
* Crossings. With the chains stitched in one clock, nothing crosses at
  the partition scan outputs any more, and the entry that named them
  fails. It is removed.
* Flat hold at ``scan_out``. The output budget counts from the mean
  clock arrival, and in flat timing that mean includes the partitions'
  registers, about 0.28 ns later than the top's own. Each chain now ends
  on a delay cell beside its ``scan_out`` port.
* Resolved items of the closure: the DRC of the top's supply taps passes,
  the capture RAM read data and the readout_ready paths are met, equiv
  and rtl pass with the partition scan pins, the reset bypass in shift and
  capture is met flat (+9.64 ns), and the copies' port registers lie within
  0.21 ns of their mean.

4 Result
========

R18 is not a sign-off: the top fails on three checks, each with a fix
committed after it (``aadd247``, ``f577363``), and flat timing fails. The
layout picture is ``runs/images/r18_rasterizer_routed.png``.
