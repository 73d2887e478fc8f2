.. ==============================================================
.. r16-top-eco-trials.rst  top ECO and sign-off trials R16 and R17
.. ==============================================================

======================================================
Runs R16 and R17: top ECO and sign-off trials
======================================================

1 Scope
=======

Both runs start from the routed top of run R14 and the routed partition
views of run R12, in a build folder of their own, six threads.

* R16 runs the ECO and final stages with the mended supply join and the
  new partition clock balance, and then the whole sign-off run of the top
  (``-j 6``). No sign-off run of the partition was beside it, so the
  ``levels`` check and the partition's part of ``lvs`` could not pass.
* R17 runs the ECO and final stages again on parasitics scaled as
  sign-off scales them (capacitance times 1.12 at the slow corner and
  0.88 at the fast one).

2 What the tool reported
========================

R16, ECO and final stage:

.. code-block:: text

   partition clock round 1: spread 0.269 ns, earliest u_partition0/clk_smp
   partition clock round 3: sg13g2_buf_4 at u_partition0/clk_smp added 0.149 ns
   partition clock round 6: spread 0.029 ns, earliest u_partition0/clk_smp
   eco: 286 nets to route again
   func again  slow setup   0.061 hold   0.242  fast setup   3.000 hold   0.063
   slow  setup   0.091  tns    0.000  hold   0.233  hold tns    0.000

R16, sign-off (excerpt):

.. code-block:: text

   FAIL  structure    fail drivers: 8 nets with drivers that can fight: scan_out[0], ...
   FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry:
                      bist_fail_seen[4] (clk_smp) to scan_out[7] (tck), ...
   OPEN  electrical   slew bist_fail_seen[4]$_DFF_PN0_/D 2.541 ns (at most 2.507)
                      capacitance u_readout_merge.busy_seen[3]$_DFF_PN1_/Q 334.8 fF (at most 300)
                      port_buffers: 8 ports meet logic with no buffer: scan_in[0], ...
   OPEN  slack        setup/func/slow: -0.49884 ns, u_segment_dispatch.g_lane[3].read_entry
                      to u_segment_dispatch.g_lane[3].u_segment_slice.main_data[7]; 50 endpoints
                      recovery/shift/slow: -3.5468 ns, trst_n to u_tap_controller.tdo_enable_bit/RESET_B
                      hold/shift/fast: -0.03254 ns, u_tap_controller.ir_shift[0] to
                      u_segment_generator.tag_valid/SCD
   FAIL  equiv        fail pending/*: nothing fails under the pending row rasterizer:equiv
   FAIL  rtl          fail pending/*: nothing fails under the pending row rasterizer:rtl
   FAIL  routing      fail pending/*: nothing fails under the pending row rasterizer:routing
   FAIL  gatesim      fail final/test=workload: fails from seed2: BIST enable changed 0.0 ns
                      after an access (u_partition3.u_bank2, at 5 ns)
   PASS  ir, clocks, sdc, constrained, corners, parasitics, grid, antenna, macros, mutants

R17, ECO and final stage:

.. code-block:: text

   routed     slow setup  -1.320 hold   0.162  fast setup   3.071 hold  -0.064
   eco: 406 nets to route again
   func again  slow setup   0.032 hold   0.228  fast setup   3.055 hold   0.061
   slow  setup  -0.024  tns   -0.024  hold   0.220  hold tns    0.000
   fast  setup   3.701  tns    0.000  hold   0.024  hold tns    0.000
   u_readout_merge.u_output_slice.main_data[53]$_DFFE_PP_/Q    0.30    0.30   -0.00 (VIOLATED)

3 Diagnosis
===========

* ECO. The supply join of the capture RAM pin buffers works, so the ECO
  and final stages run through, and ``make signoff`` no longer needs an
  input from outside the flow. The partition clock balance converges in
  five steps (R14: no convergence in twelve), since each step is sized to
  the gap.
* Setup. On nominal parasitics R16's ECO read +0.061 ns where sign-off
  read -0.499 ns. Extracted again with the capacitance times 1.12, the
  same database reads -0.498842 ns in OpenSTA, equal to sign-off's figure,
  so the gap is the RC corner and not the tool. The path runs through
  eight ``sg13g2_buf_1`` fan-out buffers of placement, each 0.3 to 0.6 ns.
  On scaled parasitics R17's repair reached +0.032 ns by sizing alone,
  and the rerouted result lost 0.056 ns to -0.024 ns; hold lost 0.037 ns.
* Scan nets. The netlist gave ``scan_out[k]`` two drivers because the
  partition's net kept the port's name once the port was moved to the
  top segment's end. ``scan_in`` had no buffer, since ``buffer_ports``
  passes inputs under case analysis. The long register loads
  (``busy_seen[3]``: a 700 um scan branch) come from the stitcher's
  order on a placement for wirelength alone.
* Crossings. In func and mbist the last top flop of each segment reaches
  ``scan_out``, which these modes time against ``tck`` with a false path.
* Recovery in shift and capture. The tester drives the resets on the
  falling edge of ``tck``, but the constraint counted from the rising
  edge with 25 ns, so the falling-edge TAP flops were timed to the same
  falling edge.
* Gate-level runs. The bench models judged the BIST enable timing from
  time zero. From a random start the registers hold noise until every
  reset has been through its power-on pulse, and the first edge at 5 ns
  showed an access and an enable change together.

4 Fixes, carried by the release run R18
=======================================

* ECO and final stage on scaled parasitics (``write_corner_spefs``,
  ``read_corner_spefs``), with margins of 0.10 ns setup, 0.08 ns hold and
  30% slew and load.
* ``sg13g2_buf_1`` barred from placement on at the top. A trial placement
  gave +0.109 ns against +0.033 ns with it.
* The top's scan segments are ordered again from the placed flops, from
  the partition output at each head, and long hops get a buffer of their
  own. In the trial placement the segments summed to 126.1 mm before and
  to 87.7 mm after the new order.
* ``scan_in`` ports buffered; the partition's scan net renamed.
* A ``[[crossing]]`` entry for ``scan_out`` in func and mbist; the
  test-mode reset inputs timed from the falling edge of ``tck``
  (``signoff run --only crossings,slack`` on R16: crossings pass, the
  recovery misses are gone).
* The bench arms the macro models' BIST enable checks once the power-on
  reset pulses are done (the RTL bench passes, 17 of 17).
* The pending rows that R15 and R16 showed as fixed are removed.

The layout picture of R17 is ``runs/images/r17_rasterizer_routed.png``.
