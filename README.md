# Carnedd-RAW rasterizer

Carnedd-RAW is the waveform rasterizer of a digital phosphor oscilloscope ASIC
in IHP SG13G2. It takes eight 8-bit samples a cycle at a 100 MHz sample clock,
captures triggered records into a ping-pong buffer, draws each pair of
successive samples as a vertical segment into a 256 x 128 raster of 16-bit
saturating hit counters, and drains the raster to the display processor over a
64-bit valid/ready stream. The raster is held by four copies of one hardened
partition, `raster_partition`, each with four 1024x32 two-port SRAMs. The top
level, `rasterizer`, holds the sample path, the four 256x32 capture RAMs, the
segment crossbar, the readout merge, an AHB-Lite register file and an IEEE
1149.1 TAP that runs memory BIST on all 20 macros.

![Routed top, run R40](runs/images/r40_rasterizer_routed.png)

The picture shows the routed top of run R40 (5,400 x 2,262.64 um): the
slot with the top's logic and the four capture RAMs in the north-west, the
four partitions (drawn as their abstracts) around the channel C in the
middle, and the keep-out of the process monitor in the south-east corner.

## Status

Release 1.7 (`doc/release.rst`, section 9) is signed off at both levels. It is
release 1.6's RTL and flow with one change: an ECO round of the top that
stops on routing violations routes them again in a session of its own
(`flow/rasterizer/eco_reroute.tcl`). Its release run R40
(`runs/r40-clean-run.rst`) began as one `make signoff` of commit
`1728905` on a clean checkout with an empty `build/`, which built and
signed off the partition and built the top through its routing stage;
the top's first ECO round then stopped on eight Metal5 shorts, and R40
went on from that round in the same checkout and `build/` at commit
`ad06a9b`, which adds the second session. It gave SIGNOFF PASS at
`raster_partition` and `rasterizer` (34 checks each), and passed the
strict antenna reading of both GDS (no gate above 204.9, none above the
220 that may stand), flat timing, flat IR, the final targets, the scan
shift of the final netlists through every chain, the four-state
simulation, memory BIST of the final netlists and the hand-off views.
The figures of the table below are R40's but for the virus rows, which
come from the RTL bench of R36. The partition is release 1.6's layout
again (final DEF and netlist byte-equal to R39's); the top is a new
layout, since its placement did not repeat R39's (three cells flipped).

Release 1.6 (section 8) is release 1.5's RTL laid out again with an
antenna diode beside every signal input of a hardened block and beside
every gate that one drives (plan, section 6.4), and a strict reading of
the kit's antenna deck (plan, section 10.5) in `make signoff`. It was
signed off in run R39 (`runs/r38-antenna.rst`) on a build that an
earlier commit had begun.

Release 1.5 (section 7) was signed off at both levels in run R36
(`runs/r36-release.rst`) and is rebuilt by `make signoff` at commit
`10ffced`; the strict antenna reading fails its partition (run R38).

Release 1.4 was a functional ECO on release 1.3's layout. Its scripts
stay in `flow/eco`, outside the build and CI, and run at commit `8a9eaec`,
where `make signoff` rebuilds it (run R33 and its continuation R34,
`runs/r33-release.rst`). Release 1.3 comes from run R27
(`runs/r25-release.rst`) and is rebuilt by `make signoff` at commit
`aaaf331`.

`signoff/pending` lists the open items: a release run of a single commit
from an empty `build/`, and two items of the full flow's top ECO, whose first round ends
below its hold margin once routed, and whose mode changes read the
extraction again onto the edited netlist. The top's mutant 10 survives in
sign-off's draw. It is shown equivalent wherever the partition reads the
bank by a proof in `tests/formal` (`make mutant-proof`).

The RTL is frozen as of run R5. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit, and coverage runs in
CI.

| Target                                   | Specification             | Measured                         | Run |
|------------------------------------------|---------------------------|----------------------------------|-----|
| Record time at N = 1 (back to back)      | at most 64.5 cycles       | 64.031 cycles                    | R40 |
| Record time at N = 8                     | at most 512.5 cycles      | 512.0 cycles                     | R40 |
| Record time at N = 2 and 4               | 64N                       | 128.06 and 256.03 cycles         | R40 |
| Readout of the raster                    | at most 8,192 cycles      | 8,192 cycles                     | R40 |
| Mutants caught, top (all, control)       | 85% and 70%               | 96.7% and 100%                   | R40 |
| Mutants caught, partition (all, control) | 85% and 70%               | 96.7% and 100%                   | R40 |
| Coverage, lines and branches             | 90% each                  | 100% and 100%                    | R40 |
| Gate-level runs, both levels             | every run, 4 starts       | all passed (synthesized and final) | R40 |
| Power virus: segments                    | one-stripe segment per partition and cycle | 1.000 a cycle in every partition, all one-stripe (window of 1,024 cycles) | R36 |
| Power virus: capture                     | full rate, one 64-bit word a cycle | 1.000 words a cycle (2.000 capture-RAM writes) | R36 |
| Power virus: counter carries             | increments flip carries   | 12.01 bits flipped an increment on average, 8 at least, 16 at most | R36 |
| Partition sign-off                       | SIGNOFF PASS              | SIGNOFF PASS, 34 checks (28 passed, 6 not applicable) | R40 |
| Partition setup, slow corner             | WNS 0, every mode         | +0.370 ns                        | R40 |
| Partition hold, every corner             | 0, every mode             | +0.030 ns                        | R40 |
| Partition DRC, LVS, antennas, routing    | clean                     | 0, passed, 0, 0                  | R40 |
| Partition IR at virus power              | at most 0.4%              | 0.016% (0.19 mV)                 | R40 |
| Partition power, virus                   | reported                  | 58.1 mW (43.0 mW in the banks)   | R40 |
| Partition utilization                    | 53% +- 1 in about 2:1     | 52.9% in 2200 x 1111.32 um       | R40 |
| Partition port-register skew, clk_smp    | within 0.5 ns of the mean | 0.288 ns                         | R40 |
| Partition port registers from their own mean | within 0.20 ns, both corners | 0.074 ns (slow), 0.058 ns (fast) | R40 |
| Top sign-off                             | SIGNOFF PASS              | SIGNOFF PASS, 34 checks (29 passed, 5 not applicable) | R40 |
| Top setup, slow corner                   | WNS 0, every mode         | +0.226 ns                        | R40 |
| Top hold, every corner                   | 0, every mode             | +0.065 ns                        | R40 |
| Top slew and load                        | Liberty limits            | 0 pins over at every corner      | R40 |
| Top DRC, LVS, antennas, routing          | clean                     | 0, passed, 0, 0                  | R40 |
| Strict antenna reading, both GDS         | cumulative ratio at most 200 (Ant.b), up to 220 may stand | PASS at both levels: 2 gates of one partition net at 200.4 stand, inside every partition copy, and at the top 2 gates at 204.9 and 2 at 200.3; none above 220 | R40 |
| Top port-register skew, clk_smp          | within 0.5 ns of the mean | 0.394 ns (slow corner)           | R40 |
| Top IR at virus power                    | at most 1.2%              | 0.141% (1.69 mV)                 | R40 |
| Top power, virus                         | reported                  | 257.5 mW (235.8 mW in the partitions and capture RAMs) | R40 |
| Top die                                  | at most 12.6 mm2          | 12.22 mm2 (5400 x 2262.64 um)    | R40 |
| Flat static IR at 1.25 x virus power     | at most 2% per rail       | 0.684% (VDD), 0.697% (VSS) | R40 |
| Flat timing across both levels           | met in every mode         | setup +0.226 ns, hold +0.034 ns; copies' port registers within 0.102 ns of their mean in func and mbist (0.30), 0.106 ns in shift and 0.601 ns in capture (1.5, the tck uncertainty) | R40 |
| No control output unknown after reset    | none                      | 15 passed, 0 failed (Icarus) | R40 |
| Scan shift through every chain           | every chain               | partition 2 of 2, top 8 of 8 (with the partitions' chains; 1,358 to 1,366 shifts), final netlists | R40 |
| Memory BIST of the final netlists        | all 20 macros pass        | all 20 pass, 108.9 us from the MBIST instruction to DONE | R40 |
| Logic cells, partition and top (synthesis, buffers and ties aside) | 28,000 unique planned     | 7,622 and 14,460 (22,082 unique; 44,948 with the partition four times, sign-off's `all_levels_cells`) | R40 |
| Synthesized cells, partition and top     |                           | 8,263 and 15,451                 | R40 |
| Placed cells, flat (top and four partitions) | about 70,000              | 68,719: 20,607 at the top and 12,028 a partition, antenna diodes included | R40 |

A logic cell is a cell of the synthesized netlist other than a buffer or a
tie. A placed cell is a standard cell of the final database other than
fill. Clock-tree and repair buffers, ties and antenna diodes count, and
macros and partitions do not (plan, section 9.6).

The counts fall short of the plan's and the specification's figures,
because both were estimated before any RTL. The queue is at its largest
allowed depth (32 entries), and no logic is added to reach a size.

## Repository

| Folder            | Contents |
|-------------------|----------|
| `rtl/`            | Verilog of the top (`rtl/top`), the partition (`rtl/partition`) and the wrappers for SRAMs, clock gates, clock muxes and synchronizers (`rtl/common`) |
| `tb/`             | self-checking top-level testbench, SRAM models with conflict and fault checks |
| `model/`          | reference model of the function and the generator of the directed cases |
| `tests/cases/`    | directed cases generated by the reference model |
| `flow/`           | constraints by mode, synthesis settings and the Tcl stages of both levels, floorplan check, flat IR estimate; `flow/eco` holds release 1.4's functional ECO, which is not part of the build and runs at commit `8a9eaec` |
| `signoff/`        | sign-off configuration and locked limits of each level, `signoff/pending` (open items of both levels and of the own checks) |
| `doc/`            | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/`           | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, SymbiYosys with Yices (the mutant proofs), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit (`$PDK_ROOT`). Builds go to `build/`, which may be a
link to a folder outside the checkout.

The top's DRC in its sign-off run starts KLayout decks of 12 to 22 GB
each, as many at once as `SIGNOFF_J` allows. With `SIGNOFF_J=6` on a
machine of 47 GB and no swap the kernel stopped them (run R16); R18, R20
and R22 ran with `SIGNOFF_J=4` and 64 GB of swap added, and no deck was
stopped. A whole `make signoff` took 115 minutes on 15 cores (R22), and 153
minutes in R27, whose first hour shared the machine with another run.
In R40 at 11 threads the partition took 17 minutes from an empty
`build/` to its views, and the top 15 minutes from there to its tree,
58 minutes in its route stage and 58 in its two ECO rounds and final
stage, of which 11 went to the second routing session of the first
round. The top's sign-off run took about 36 minutes, and the strict
antenna reading about 4 minutes for the partition and 11 for the top:

    make signoff NUM_CORES=11 SIGNOFF_J=4 SIGNOFF_RECORD=--record

## Use

The test command is

    make ci

It runs the reference model's self-test; the testbench, its coverage and
its mutants at both levels under `signoff run --only`; the partition flow
from synthesis through placement with the floorplan check (and a turned-bank
database that must fail it); the partition views and the top's synthesis;
`signoff run --early` on both levels; the four-state simulation, the scan
shift simulation of the placed partition and the mutant proofs, each with a
bad input that must fail it; and the strict antenna verdict on a GDS of two
gates with long wires, which must fail. It takes about twelve minutes.

Other targets:

| Target                 | Result |
|------------------------|--------|
| `make signoff`         | both levels from RTL to GDS (the partition first, since the top reads its routed views), both whole sign-off runs, flat timing, flat IR, final targets, scan shift of the final netlists, the four-state simulation, memory BIST of the final netlists, the strict antenna reading of both GDS and the hand-off views; it runs every step and fails at the end if one failed |
| `make handoff`         | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of both levels in `build/handoff`, checked against the sign-off runs, with the flat IR maps |
| `make virus-activity`  | VCD of the virus window from the RTL bench and its summary (`tests/handoff/virus_summary.txt`) |
| `make bist-final`      | memory BIST of all 20 macros through the TAP on the final netlists (`bist-final-fault` with two planted faults) |
| `make mutant-proof`    | k-induction proofs that partition mutant 6 equals the design at the splitter's outputs and top mutant 10 at every bank output that the partition reads (`mutant-proof-fails` runs a wrong copy of each, which must fail) |
| `make partition-final` | partition stages to GDS: synthesis, floorplan, scan, grid, placement, clock tree, routing, repair on extracted parasitics, final views and stream-out |
| `make top-final`       | the top's stages to GDS, on the partition's views (`VIEWS_FROM=final` for the routed partition's, `cts` for its built tree): clock tree, routing, two rounds of repair on extracted parasitics scaled as sign-off scales them, in every mode (`top-eco`, `top-eco2`), final views and stream-out |
| `make place`           | both levels placed, flat IR estimate, early sign-off of both placed databases |
| `make flat-timing`     | flat timing across both levels in sta, every mode at both corners, from the whole sign-off runs |
| `make flat-ir`         | flat static IR of the die at 1.25 times virus power, on a database merged from both levels |
| `make strict-antenna`  | the strict antenna reading of both final GDS (plan, section 10.5): a copy of the kit's antenna deck, written into `build/checks/strict_antenna`, that counts a driver or diode only from the metal that joins it, with the verdict of `flow/checks/strict_antenna.py` (`strict-antenna-partition` and `strict-antenna-top` for one level; `strict-antenna-fails` reads two gates on long Metal1 wires, which must fail) |
| `make final-targets`   | utilization, channels, keep-out and taps of the final databases, and the partition's port registers within 0.20 ns of their mean at both corners (`make port-registers`; `port-registers-fails` clocks one of them 0.6 ns late, which must fail) |
| `make bench`           | the testbench on the RTL (`bench-edge-fails` runs the resets run with its first-edge checks one edge early and one edge late, which must fail) |
| `make mutants`         | mutant runs of the testbench |
| `make coverage`        | line and branch coverage of the testbench |
| `make xcheck`          | four-state simulation of the RTL in Icarus: no control output unknown after reset |
| `make scan-sim`        | scan shift through every chain of both placed netlists (`scan-sim-final` for the final ones) |

Each own check has a target ending in `-fails` that feeds it a bad input and
passes only when the check fails.

Each flow stage reruns only when the content of one of its inputs changes.
A stage's old result is removed before the stage runs again, so a stage that fails never leaves a result that looks current.
