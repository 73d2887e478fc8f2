.. ==============================================================
.. integration.rst  integration notes for the chip
.. ==============================================================

=======================================
Carnedd-RAW rasterizer: integration
=======================================

1 Design
========

The rasterizer is delivered as a hardened top level, ``rasterizer``, of
5,400 x 2,262.64 um, which holds four instances of one hardened partition,
``raster_partition``, of 2,200 x 1,111.32 um. The function, the registers
and the ports are given in "Carnedd-RAW rasterizer: interface". This
document gives what the chip needs to place, supply, time and test the
block. Figures name the run that gave them. The views come from the
final databases of run R40, which signed off both levels (release 1.7).

The views are built by ``make handoff`` into ``build/handoff``, from the
final databases and the sign-off runs that read them. They are listed in
the following table.

.. table:: Views

   ======================== ============================================================
   View                     Contents
   ======================== ============================================================
   GDS                      each level's final stream, the partition inside the top
   LEF                      abstract of each level, the partition's being the one that
                            the top's flow and sign-off read, with the gate, diffusion
                            and partial metal antenna areas of every signal pin
   Liberty                  timing model of each level at the slow, typical and fast
                            corners, one corner a session, from extracted parasitics
   netlist                  final netlist with and without supply pins
   SPEF                     nominal extraction, and the slow and fast corners scaled
                            from it by 1.12 and 0.88 as sign-off scales them
   SDC                      ``func``, ``shift``, ``capture`` and ``mbist`` at the slow and
                            the fast corner, read with the netlist and Liberty alone,
                            and a copy of each mode's sign-off SDC for reference
   manifest                 run, commit, source database and checksum of every file
   ======================== ============================================================

2 Ports
=======

The signal pins lie on three edges of the top: the sample clock, the reset
and the sample inputs on the west edge, the readout stream on the east
edge, and AHB, JTAG, scan and ``hclk`` on the north edge. Every input is
assumed driven by an ``sg13g2_buf_4`` and every output loaded with 10 fF.
The budgets are given in the following table, as fractions of the clock
period taken outside the block, measured from the mean clock arrival at
the block's own port registers.

.. table:: Port budgets

   ============================================== ============ ================ ================
   Ports                                          Clock        Input delay      Output delay
   ============================================== ============ ================ ================
   ``adc_sample``, ``adc_trigger``                ``clk_smp``  4.0 ns
   ``readout_ready``                              ``clk_smp``  4.5 ns
   ``readout_data``, ``readout_valid``            ``clk_smp``                   5.0 ns
   ``ahb_*`` inputs                               ``hclk``     9.0 ns
   ``ahb_*`` outputs                              ``hclk``                      8.0 ns
   ``tms``, ``tdi``, ``scan_en``, ``scan_in``     ``tck``      25 ns
   ``scan_out``                                   ``tck``                       25 ns
   ``tdo``, ``tdo_enable`` (falling edge)         ``tck``                       12.5 ns
   ``rst_smp_n``, ``hresetn`` in shift, capture   ``tck``      25 ns
   ============================================== ============ ================ ================

``test_mode`` is static. ``tdo_enable`` is the output enable of the
``tdo`` pad (interface, section 7).

3 Clocks
========

The block has three clocks: ``clk_smp`` at 100 MHz, ``hclk`` at 50 MHz and
``tck`` at 20 MHz. In scan shift and capture ``tck`` clocks every register
through the clock muxes. Each clock's tree is built inside the block, and
the port budgets above are referred to the mean arrival at the port
registers, so the chip sees an ideal clock at the pin. In run R40 the mean
``clk_smp`` arrival at the top's port registers, as sign-off counts it, is
4.91 ns at the slow corner, 3.02 ns at the typical and 1.95 ns at the fast
one, and no port register lies more than 0.394 ns from it (limit 0.5 ns).
Inside a partition the mean arrival of all registers is 2.84 ns at the
slow corner, and its port registers lie within 0.074 ns of their own mean
(0.058 ns at the fast corner). Flat, the port registers of the four copies
lie within 0.102 ns of the mean of all copies at the slow corner and
within 0.087 ns at the fast corner (limit 0.30 ns).

4 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer. The minimum lengths are 4 ``clk_smp`` cycles for
``rst_smp_n``, 4 ``hclk`` cycles for ``hresetn`` and 2 ``tck`` cycles for
``trst_n`` (interface, section 5). With ``test_mode`` = 1 the resets act
directly. In shift and capture the tester drives ``rst_smp_n`` and
``hresetn`` on the falling edge of ``tck`` like any other input, and holds
``trst_n`` high, since the TAP takes no part in scan and its registers
shift on the chains. The first accepted transfer after each release is given
in "Carnedd-RAW rasterizer: specification", section 5.3.

5 Scan
======

Eight chains run from ``scan_in[k]`` through a partition chain and then a
segment of the top's own flip-flops to ``scan_out[k]``. Chains 2k and
2k + 1 pass through ``u_partitionk``. The top segments hold 404 flip-flops
each, 397 in chain 7, and the partition chains 962 and 961, so an even
chain shifts 1,366 bits and an odd one 1,365 (1,358 for chain 7; scan
shift of the final netlists of run R40). Every
flip-flop of the block is on a chain except the two falling-edge TAP
output registers of ``tdo`` and ``tdo_enable``.

Shift is run with ``test_mode`` = 1, ``scan_en`` = 1 and ``clk_smp`` and
``hclk`` held low, at up to 20 MHz on ``tck``, with inputs driven on the
falling edge and outputs strobed before the rising edge. Capture is run
with ``scan_en`` = 0 and one ``tck`` pulse. ``scan_en`` is timed as an
input against ``tck`` (section 2) in the top's capture mode, in the
partition's shift mode and in flat timing. ``trst_n`` is held high in
both; ``rst_smp_n`` and ``hresetn`` are held inactive or driven as timed
inputs.

6 Memory BIST
=============

All 20 macros are tested through the TAP with the ``MBIST`` instruction
(interface, section 7). The procedure is: load ``MBIST``, update the data
register with ``ENABLE`` = 1, then with ``ENABLE`` = 1 and ``START`` = 1,
and read the register until ``DONE`` = 1. Bits 7:4 give the capture RAMs
and bits 23:8 the banks. A march takes 10,240 ``clk_smp`` cycles on the
banks and 2,560 on the capture RAMs. On the final netlists of run R40
the time from the ``MBIST`` instruction to ``DONE`` read through the TAP
was 108.9 us, and all 20 macros passed (``make bist-final``). A stuck bit
planted in one bank and one capture RAM set exactly those two flags on
the final netlists of runs R22, R24 and R27 (``make bist-final-fault``);
that run was not made on R39's or R40's netlists.

7 Power
=======

Each rail enters at five TopMetal2 taps of 160 x 30 um on the die edge:
three on the north edge at about 1/6, 1/2 and 5/6 of the width, and two on
the south edge west of the keep-out. The chip's core ring must reach each
tap on TopMetal2. The south-east corner of 960 x 1,111.32 um is kept free
of cells and of every layer below TopMetal2 for the process monitor.

The static IR-drop limit of 2% per rail at 1.25 times the power of the
power virus is shared as 0.5% for a partition and 1.5% for the top
(specification, section 8.4). The virus power is taken over the virus
window alone, 1,024 cycles from 12,550 to 22,790 ns of the ``virus`` run.
In run R40 a partition drops at most 0.016% and the top 0.141% on their
own pins at virus power. Flat, from the five taps of each rail and at
1.25 times virus power (321.9 mW), the worst drop is 8.21 mV (0.684%,
VDD) and 8.36 mV (0.697%, VSS), both in the top's own cells at the east
end of ``C``. The virus power is 257.5 mW for the top with its macros
and 58.1 mW for each partition. Maps of each
rail are in ``runs/images``.

8 Figures
=========

The figures of the delivered databases are those of run R40
(``runs/r40-clean-run.rst``), and the README lists each target with its
figure. Both levels give SIGNOFF PASS there. The top's setup is +0.226 ns
and its hold +0.065 ns, flat setup and hold pass in every mode (+0.226
and +0.034 ns), and the strict antenna reading passes at both levels.

9 Known limitations
===================

The open items of ``signoff/pending`` come first:

* The top's first ECO round reroutes about 800 nets, and its mode changes
  read the extraction again onto the edited netlist. Neither shows in the
  delivered views.

The other limitations are these:

* The partition abstract is used four times, two instances mirrored about
  the x axis. Its timing model has no RAM pins, so the banks are held in
  BIST mode only in the partition's own ``mbist`` mode and in flat timing.
* The slow and fast SPEF views scale the nominal extraction by 1.12 and
  0.88, as sign-off does. The kit's maximum and minimum rule sets give 84
  to 143% more capacitance than the nominal set and are not used.
* The top's sign-off DRC needs about 100 GB of memory and swap at
  ``SIGNOFF_J=4`` (README, Tools).
* The flow databases carry the platform's Metal1 and via resistances,
  which are lower than the technology LEF's for vias and higher for
  Metal1. The flat IR figure rests on them.
* Under the strict antenna reading one ``sg13g2_a21oi_1`` input inside
  the partition (``_09522_/A2``, net ``net1962``) stands at a cumulative
  ratio of 200.4 on Metal4, against the kit's 200; a ratio up to 220 may
  stand. It lies in every partition copy. At the top two more inputs
  stand on Metal3: ``eco2_design_wire6296/A`` (``sg13g2_buf_2``), a buffer
  of the second ECO round on ``partition_bist_fail[7]``, which a
  partition drives, at 204.9, and ``_20405_/A`` (``sg13g2_inv_1``) at
  200.3.
* At the top, tied inputs of the capture RAMs have no diode of their
  own; their tie cell, within 40 um, is their diffusion. The partition's
  tied bank pins have diodes.
* Repair buffers split some diode nets after the diodes were placed. In
  R40's final databases 30 of the top's 816 diodes and 12 of the
  partition's 1,392 sit on a buffer's net away from the pin they were
  placed for, and three untied inputs of the partition copies (their
  ``clk_smp`` pins behind the first ECO round's clock buffers) and two
  BIST address inputs of the banks have no diode on their net. The strict
  antenna reading passes these nets.
* The virus run loads its counters through the bank models of the
  testbench, because hits alone would take 32,767 rounds of 1,024 cycles
  to reach 0x7FFF. Column 255 takes one row a stripe at N = 1, so 96 of
  its 128 counters are not written in the window.

10 Release 1.4
==============

Release 1.4 widens ``HOLDOFF`` to 32 bits as a functional ECO on release
1.3's layout, and is signed off at both levels (release notes, section 6,
runs R33 and R34). ``make signoff`` builds its hand-off views in
``build/handoff``. What it changes for the chip is given in the following
table.

.. table:: Changes of release 1.4

   ======================= =============================================================
   Item                    Change
   ======================= =============================================================
   register ``HOLDOFF``    0x0C holds [31:0] cycles of ``clk_smp``, reset value 0; bits
                           31:16 were reserved and read 0 in release 1.3
   ``ahb_hwdata[31:16]``   read by a write of 0x0C; these inputs were unread before
   ``ahb_hrdata[31:16]``   driven by a read of 0x0C; these outputs were constant before
   LEF and pins            pin shapes, layers, order and outline unchanged (sign-off
                           ``frozen``); the hand-off LEF equals release 1.3's in every
                           line but the ANTENNA* areas of 31 pins: ``ahb_hwdata`` (17),
                           ``ahb_hrdata`` (11), ``clk_smp``, ``hclk`` and ``tck``, whose
                           reached gates and wires the patch changes (``make
                           top-lef-check``, run R35)
   Liberty views           ``ahb_hwdata[31:16]`` take setup and hold arcs to ``hclk``,
                           and ``ahb_hrdata[31:16]`` clock-to-output arcs from it, as the
                           other data bits have; in release 1.3 these pins had no arc
   scan chain 7            453 of the top's flip-flops, 1,414 shift bits with
                           ``u_partition3``'s chain, the longest chain
   partition               unchanged, release 1.3's GDS and abstract
   ======================= =============================================================


11 Release 1.5
==============

Release 1.5 is a new layout of both levels by the full flow from the RTL
of release 1.4 with the changes below, and is signed off at both levels
(release notes, section 7, run R36). What it changes for the chip is
given in the following table.

.. table:: Changes of release 1.5

   ======================= =============================================================
   Item                    Change
   ======================= =============================================================
   ``STATUS.BUSY``         reads 1 while ``rst_smp_n`` is asserted, as the partitions
                           are in reset (``STATUS`` reads 0x002 there from three
                           ``hclk`` cycles after the assertion); it read 0 before
   ``scan_en``             timed against ``tck`` with its 25 ns input delay in the
                           top's capture mode, the partition's shift mode and flat
                           timing; it was held by case analysis in every mode before
   partition Liberty       ``scan_en`` has setup and hold arcs to ``clk_smp``, so a
                           top that instantiates the partition times it
   partition layout        GDS, DEF, netlist, SPEF and LEF equal to release 1.4's
                           (the views are written anew)
   top layout              a new placement, tree and routing; the hand-off LEF equals
                           release 1.4's in every line but its header and the pins'
                           ANTENNA* areas
   power and IR            taken over the virus window alone (section 7)
   ======================= =============================================================


12 Release 1.6
==============

Release 1.6 is a new layout of both levels from the same RTL as release
1.5, with antenna diodes at the pins of the hardened blocks, and is
signed off at both levels (release notes, section 8, run R39). What it
changes for the chip is given in the following table.

.. table:: Changes of release 1.6

   ======================= =============================================================
   Item                    Change
   ======================= =============================================================
   partition layout        a ``sg13g2_antennanp`` beside each of the 1,264 signal
                           inputs of its four banks, tied pins included, and beside
                           each of the 128 gates that the banks drive, placed in the
                           route stage, and a new routing from there on; the stages
                           up to the tree are release 1.5's flow
   top layout              816 diodes: beside each untied input of the partition
                           copies and capture RAMs (584) and each top gate that they
                           drive (232), placed in the route stage, and a new routing
                           from there on; the stages up to the tree are release
                           1.5's flow
   strict antenna          no gate of either GDS above a cumulative ratio of 200 but
                           one ``sg13g2_a21oi_1`` input inside the partition at 200.4,
                           which stands (section 9)
   LEF, Liberty            written anew from the new layouts; each level's LEF
                           equals release 1.5's in every line but its comments and
                           the pins' ANTENNA* areas, which the diodes change (run
                           record of R39, section 7)
   ======================= =============================================================


13 Release 1.7
==============

Release 1.7 is a new layout of the top from the same RTL and floorplans
as release 1.6, around release 1.6's partition, and is signed off at
both levels (release notes, section 9, run R40). What it changes for the
chip is given in the following table.

.. table:: Changes of release 1.7

   ======================= =============================================================
   Item                    Change
   ======================= =============================================================
   partition layout        release 1.6's: final DEF and netlist byte-equal, the GDS
                           equal but for its date stamps
   top layout              a new placement (three cells flipped), routing and ECO
                           rounds; setup +0.226 ns and hold +0.065 ns at sign-off
   strict antenna          at the top two more inputs stand, at 204.9 and 200.3
                           (section 9)
   LEF, Liberty            written anew from the final databases; the partition's
                           LEF is byte-equal to release 1.6's, and the top's equals
                           release 1.6's but for 546 ANTENNA* lines of its pins
   ======================= =============================================================
