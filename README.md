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

![Routed top, run R27](runs/images/r27_rasterizer_routed.png)

The picture shows the routed top of run R27 (5,400 x 2,262.64 um): the
slot with the top's logic and the four capture RAMs in the north-west, the
four partitions (drawn as their abstracts) around the channel C in the
middle, and the keep-out of the process monitor in the south-east corner.

## Status

Release 1.4 (`doc/release.rst`, section 6) widens `HOLDOFF` (offset 0x0C)
to 32 bits as a functional ECO on release 1.3's layout (specification,
section 11), and is signed off at both levels. `make signoff` in this
checkout builds it: `make base` rebuilds release 1.3's layout of both
levels from its commit and compares it with R27's, and `make top-final
LAYOUT=eco` patches the base top in scripted stages (`flow/eco`). Its
release run R33 (`runs/r33-release.rst`), one `make signoff` on a clean
checkout of `eb918d6` with an empty `build/`, rebuilt the base equal to
R27's in all 13 compared files, gave SIGNOFF PASS at `raster_partition`,
and failed only the antenna check at `rasterizer` (four nets, ratios 223
to 263 against 200). Its continuation R34 on `e4a3fc4`, which adds a
diode stage, ran the same command on R33's build and gave SIGNOFF PASS at
both levels (29 and 31 checks), and passed flat timing, flat IR, the final
targets, the scan shift of the final netlists through every chain, the
four-state simulation and memory BIST. R35 on the same build built the
hand-off views after two fixes of their assembly for the ECO layout, and
found the top LEF equal to release 1.3's in every line but the antenna
areas of 31 pins (section Hand-off of the run record). The figures of the
table below are R34's, the top LEF's R35's. Release 1.4 thus comes from a clean run and its continuation;
one `make signoff` of a single commit from a clean checkout is still to
be run (`signoff/pending`). The trial R31 (`runs/r31-eco-trials.rst`)
found the fixes that the trial R28 (`runs/r28-eco.rst`) left open.

Release 1.3 comes from run R27, one `make signoff` on a clean checkout of
commit `bd42bc9` (`runs/r25-release.rst`), and stays buildable from its
commit: `git checkout aaaf331` and `make signoff` there rebuild it as R27
did.

`signoff/pending` lists the open items: a clean release run of release
1.4 in one `make signoff`, and two items of the full flow's top ECO, whose first round reroutes about
800 nets and ends below its hold margin once routed, and whose mode
changes read the extraction again onto the edited netlist. The top's
mutant 10 survives in sign-off's draw. It is shown equivalent wherever the
partition reads the bank by a proof in `tests/formal` (`make
mutant-proof`).

The RTL is frozen as of run R5. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit, and coverage runs in
CI.

| Target                                   | Specification             | Measured                         | Run |
|------------------------------------------|---------------------------|----------------------------------|-----|
| Record time at N = 1 (back to back)      | at most 64.5 cycles       | 64.031 cycles                    | R34 |
| Record time at N = 8                     | at most 512.5 cycles      | 512.0 cycles                     | R34 |
| Record time at N = 2 and 4               | 64N                       | 128.06 and 256.03 cycles         | R34 |
| Readout of the raster                    | at most 8,192 cycles      | 8,192 cycles                     | R34 |
| Mutants caught, top (all, control)       | 85% and 70%               | 96.7% and 100%                   | R34 |
| Mutants caught, partition (all, control) | 85% and 70%               | 96.7% and 100%                   | R34 |
| Coverage, lines and branches             | 90% each                  | 100% and 100%                    | R34 |
| Gate-level runs, both levels             | every run, 4 starts       | all passed (synthesized and final) | R34 |
| Partition sign-off                       | SIGNOFF PASS              | SIGNOFF PASS, 29 checks          | R34 |
| Partition setup, slow corner             | WNS 0, every mode         | +0.368 ns                        | R34 |
| Partition hold, every corner             | 0, every mode             | +0.046 ns                        | R34 |
| Partition DRC, LVS, antennas, routing    | clean                     | 0, passed, 0, 0                  | R34 |
| Partition IR at virus power              | at most 0.4%              | 0.016% (0.20 mV)                 | R34 |
| Partition power, virus                   | reported                  | 32.5 mW                          | R34 |
| Partition utilization                    | 53% +- 1 in about 2:1     | 52.6% in 2200 x 1111.32 um       | R34 |
| Partition port-register skew             | within 0.5 ns of the mean | 0.331 ns                         | R34 |
| Partition port registers from their own mean | within 0.20 ns, both corners | 0.122 ns (slow), 0.054 ns (fast) | R34 |
| Top sign-off                             | SIGNOFF PASS              | SIGNOFF PASS, 31 checks (frozen and goals among them) | R34 |
| Top setup, slow corner                   | WNS 0, every mode         | +0.146 ns                        | R34 |
| Top hold, every corner                   | 0, every mode             | +0.081 ns                        | R34 |
| Top slew and load                        | Liberty limits            | 0 pins over at every corner      | R34 |
| Top DRC, LVS, antennas, routing          | clean                     | 0, passed, 0, 0                  | R34 |
| Top port-register skew, clk_smp          | within 0.5 ns of the mean | 0.339 ns (slow corner)           | R34 |
| Top IR at virus power                    | at most 1.2%              | 0.111%                           | R34 |
| Top power, virus                         | reported                  | 152.8 mW (132.2 mW in the macros) | R34 |
| ECO: start cells moved                   | 0 (goal)                  | 0                                | R34 |
| ECO: cells added, removed                | at most 800 and 260 (goals) | 656 and 214 (5 resized in place) | R34 |
| ECO: nets rerouted                       | at most 2,200 (goal)      | 1,749                            | R34 |
| ECO: top LEF against release 1.3's       | equal                     | equal but for the ANTENNA* areas of 31 pins (the patched ports and the clock ports) | R35 |
| Top die                                  | at most 12.6 mm2          | 12.22 mm2 (5400 x 2262.64 um)    | R34 |
| Flat static IR at 1.25 x virus power     | at most 2% per rail       | 0.580% (VDD), 0.661% (VSS)       | R34 |
| Flat timing across both levels           | met in every mode         | setup +0.146 ns, hold +0.046 ns; copies' port registers within 0.161 ns of their mean (0.30) | R34 |
| No control output unknown after reset    | none                      | 15 passed, 0 failed (Icarus)     | R34 |
| Scan shift through every chain           | every chain               | partition 2 of 2, top 8 of 8 (with the partitions' chains; chain 7 1,414 shifts), final netlists | R34 |
| Logic cells, partition and top (synthesis, buffers and ties aside) | 28,000 unique planned     | 7,622 and 14,463 (22,085 unique; 44,951 with the partition four times, sign-off's `all_levels_cells`) | R34 |
| Synthesized cells, partition and top     |                           | 8,263 and 15,456                 | R34 |
| Placed cells, flat (top and four partitions) | about 70,000              | 62,881: 20,257 at the top and 10,656 a partition (R27: 62,439, of them 2,060 tie cells) | R34 |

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
| `flow/`           | constraints by mode, synthesis settings and the Tcl stages of both levels, floorplan check, flat IR estimate |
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
Release 1.4's R33 took 66 minutes for the base rebuild, 69 for the ECO
and 29 for the top's sign-off run:

    make signoff NUM_CORES=12 SIGNOFF_J=4 SIGNOFF_RECORD=--record

## Use

The test command is

    make ci

It runs the reference model's self-test; the testbench, its coverage and
its mutants at both levels under `signoff run --only`; the partition flow
from synthesis through placement with the floorplan check (and a turned-bank
database that must fail it); the partition views and the top's synthesis;
`signoff run --early` on both levels; the four-state simulation, the scan
shift simulation of the placed partition and the mutant proofs, each with a
bad input that must fail it. It takes about twelve minutes.

Other targets:

| Target                 | Result |
|------------------------|--------|
| `make signoff`         | both levels from RTL to GDS (the partition first, since the top reads its routed views), both whole sign-off runs, flat timing, flat IR, final targets, scan shift of the final netlists, the four-state simulation, memory BIST of the final netlists and the hand-off views; it runs every step and fails at the end if one failed |
| `make handoff`         | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of both levels in `build/handoff`, checked against the sign-off runs, with the flat IR maps |
| `make virus-activity`  | VCD of the virus window from the RTL bench and its summary (`tests/handoff/virus_summary.txt`) |
| `make bist-final`      | memory BIST of all 20 macros through the TAP on the final netlists (`bist-final-fault` with two planted faults) |
| `make mutant-proof`    | k-induction proofs that partition mutant 6 equals the design at the splitter's outputs and top mutant 10 at every bank output that the partition reads (`mutant-proof-fails` runs a wrong copy of each, which must fail) |
| `make partition-final` | partition stages to GDS: synthesis, floorplan, scan, grid, placement, clock tree, routing, repair on extracted parasitics, final views and stream-out |
| `make top-final`       | the top's stages to GDS, on the partition's views (`VIEWS_FROM=final` for the routed partition's, `cts` for its built tree): clock tree, routing, two rounds of repair on extracted parasitics scaled as sign-off scales them, in every mode (`top-eco`, `top-eco2`), final views and stream-out |
| `make place`           | both levels placed, flat IR estimate, early sign-off of both placed databases |
| `make flat-timing`     | flat timing across both levels in sta, every mode at both corners, from the whole sign-off runs |
| `make flat-ir`         | flat static IR of the die at 1.25 times virus power, on a database merged from both levels |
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
