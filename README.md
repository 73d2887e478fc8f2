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

![Routed partition, run R9](runs/images/r9_partition_routed.png)

The picture shows the routed partition of run R9: the four 1024x32 banks
flush with the north and south edges, their pin edges facing the band in the
middle that holds the bank pipelines, the queue and the drain.

## Status

The design is **not signed off**. The partition now has its outline from
the routed area, 2,200 x 1,111.32 um at 53.0% (run R12), and its whole
sign-off run gives `SIGNOFF FAIL` only on `record` (the recorded figures
were those of the old outline) with `electrical` open on two bank pins
and one register output. Run R13, which bars the smallest buffer from
repair, stopped in its ECO on one scan branch over bank 3. The top was
rebuilt on the new outline (run R14) with the scan segments after the
partitions, new supply taps, the capture RAM pin buffers, test-mode hold
repair and `tdo_enable`; its routing and ECO routing are clean, but the
ECO stopped at the supply join of the pin buffers, so the top's sign-off
figures below are still those of run R11. Every open item stands in
`signoff/pending` with its figure.

The RTL is frozen as of run R5. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit, and coverage runs in
CI.

The targets below show the latest measured figure and the run that gave it.

| Target                                   | Specification             | Measured                         | Run |
|------------------------------------------|---------------------------|----------------------------------|-----|
| Record time at N = 1 (back to back)      | at most 64.5 cycles       | 64.031 cycles                    | R7 |
| Record time at N = 8                     | at most 512.5 cycles      | 512.0 cycles                     | R7 |
| Record time at N = 2 and 4               | 64N                       | 128.06 and 256.03 cycles         | R7 |
| Readout of the raster                    | at most 8,192 cycles      | 8,192 cycles                     | R7 |
| Mutants caught, top (all, control)       | 85% and 70%               | 93.3% and 100%                   | R7 |
| Mutants caught, partition (all, control) | 85% and 70%               | 96.7% and 95%                    | R9 |
| Coverage, lines and branches             | 90% each                  | 100% and 100%                    | R7 |
| Gate-level runs, partition               | every run, 4 starts       | 24 of 24 (synthesized and final) | R9 |
| Partition setup, slow corner             | WNS 0, every mode         | +0.173 ns, extracted             | R12 |
| Partition hold, fast corner              | 0, every mode             | +0.045 ns, extracted             | R12 |
| Partition DRC, LVS, antennas, routing    | clean                     | 0, passed, 0, 0                  | R9 |
| Partition IR at virus power              | at most 0.4%              | 0.016% (0.20 mV)                 | R9 |
| Partition slew and load                  | Liberty limits            | two bank pins at 0.737 ns against 0.595 ns, one output at 305 fF against 300 fF | R12 |
| Clock pin slew (typical), partition      | at most 150 ps            | 123.5 ps                         | R9 |
| Partition port-register skew             | within 0.5 ns of the mean | 0.279 ns                         | R9 |
| Partition utilization                    | 53% in about 2:1          | 53.0% in 2200 x 1111.32 um       | R12 |
| Top setup, slow corner                   | WNS 0 after sign-off      | -0.807 ns on 137 endpoints from `readout_ready`, extracted | R11 |
| Top hold, every corner                   | 0 after sign-off          | -0.053 ns (func, fast), -0.194 ns (shift, slow), extracted | R11 |
| Top routing                              | no overflow, clean        | 0 overflow; 5 shorts on Metal5 over a capture RAM after the ECO | R11 |
| Top DRC and LVS                          | clean                     | DRC: supply tap width, grid and TopVia2 rules at the north edge; LVS: the shorts | R11 |
| Top channels                             | at most 40 um             | 40 um (C, V1, V2)                | R11 |
| Top port-register skew                   | within 0.5 ns of the mean | 0.429 ns                         | R11 |
| Top IR at virus power                    | at most 1.2%              | 0.104% (VDD), 0.100% (VSS)       | R11 |
| Flat static IR at 1.25 x virus power     | at most 2% per rail       | 0.646% (VDD), 0.607% (VSS)       | R11 |
| Flat timing across both levels           | met in every mode         | fails: setup -0.983 ns (func), -3.84 ns on the test-mode reset bypass (shift) | R11 |
| No control output unknown after reset    | none                      | 15 passed, 0 failed (Icarus)     | R3 xcheck |
| Scan shift through every chain           | every chain               | final netlists: partition 2 of 2, top 8 of 8 (with the partitions' chains) | R11 |
| Cells per partition (synthesis)          | about 14,000 planned      | 8,263 (12,858 placed)            | R5 |
| Top cells (synthesis)                    | about 14,000 planned      | 15,179                           | R7 |

The partition cell count falls well short of the plan, because the plan's
estimate was made before any RTL. The queue is at its largest allowed depth (32
entries), and no logic is added to reach a size. The top's figures from the
clock-tree stage use estimated wire parasitics and the routed partition's
timing model, so they are estimates.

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
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit (`$PDK_ROOT`). Builds go to `build/`, which may be a
link to a folder outside the checkout.

## Use

The test command is

    make ci

It runs the reference model's self-test; the testbench, its coverage and
its mutants at both levels under `signoff run --only`; the partition flow
from synthesis through placement with the floorplan check (and a turned-bank
database that must fail it); the partition views and the top's synthesis;
`signoff run --early` on both levels; the four-state simulation and the scan
shift simulation of the placed partition, each with a bad input that must
fail it. It takes about twelve minutes.

Other targets:

| Target                 | Result |
|------------------------|--------|
| `make signoff`         | both levels rebuilt to GDS, both whole sign-off runs, flat timing, flat IR, final targets, scan shift of the final netlists, the four-state simulation and the hand-off views; it runs every step and fails at the end if one failed |
| `make handoff`         | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of both levels in `build/handoff`, checked against the sign-off runs, with the flat IR maps |
| `make virus-activity`  | VCD of the virus window from the RTL bench and its summary (`tests/handoff/virus_summary.txt`) |
| `make bist-final`      | memory BIST of all 20 macros through the TAP on the final netlists (`bist-final-fault` with two planted faults) |
| `make mutant-proof`    | k-induction proof that partition mutant 6 equals the design at the splitter's outputs |
| `make partition-final` | partition stages to GDS: synthesis, floorplan, scan, grid, placement, clock tree, routing, repair on extracted parasitics, final views and stream-out |
| `make top-final`       | top stages to GDS, on the partition's views (`VIEWS_FROM=final` for the routed partition's, `cts` for its built tree): clock tree, routing, repair on extracted parasitics in every mode (`top-eco`), final views and stream-out |
| `make place`           | both levels placed, flat IR estimate, early sign-off of both placed databases |
| `make flat-timing`     | flat timing across both levels in sta, every mode at both corners, from the whole sign-off runs |
| `make flat-ir`         | flat static IR of the die at 1.25 times virus power, on a database merged from both levels |
| `make final-targets`   | utilization, channels, keep-out and taps of the final databases |
| `make bench`           | the testbench on the RTL |
| `make mutants`         | mutant runs of the testbench |
| `make coverage`        | line and branch coverage of the testbench |
| `make xcheck`          | four-state simulation of the RTL in Icarus: no control output unknown after reset |
| `make scan-sim`        | scan shift through every chain of both placed netlists (`scan-sim-final` for the final ones) |

Each own check has a target ending in `-fails` that feeds it a bad input and
passes only when the check fails.

Each flow stage reruns only when the content of one of its inputs changes.
A stage's old result is removed before the stage runs again, so a stage that fails never leaves a result that looks current.
