# Four-carrier LMS equalizer

Version 1.0.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has 9 SRAM macros and 99,914 placed standard cells over both levels (decap,
fill and antenna cells apart), against about 80,000 planned (record of the release run).

![Routed top level, run T9, which T10 repeats with decap in the fill](runs/equalizer_routed.png)

The release run is `make signoff` from a clean checkout of commit 605ba12 in an empty build folder (runs P10
and T10, `runs/2026-12-21-release.rst`). It gives SIGNOFF PASS at both levels. The design is still not signed
off by the specification's definition, because one of the project's own checks fails in that run: the RC
correlation after global route (`signoff/pending`, below). `signoff run --release` on the release run's
databases also gives SIGNOFF PASS at both levels, because the command does not judge the project's own rows in
`signoff/pending`.

## Targets and results

Every figure comes from the release run unless the row names another. Sign-off figures are extracted; figures
of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.040 ns, hold +0.052 ns (fast), extracted | P10 |
| Clock `clk`, top | as above | setup +0.038 ns, hold +0.047 ns (fast), extracted | T10 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T10 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | T10 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | T10 |
| Partition size | about 17,500 cells | 16,943 after synthesis, `LANES` = 2; 22,444 placed | P10 |
| Top size | about 10,000 cells | 7,960 after synthesis; 10,138 placed, and 99,914 with the four partitions | T10 |
| Utilization in partitions | 54% | 53.6% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 64.0%) | P10 |
| Channels between partitions | at most 20 um | 10.24 um | T10 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 602.12 um | T10 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T10 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | T10 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | 2.485 to 2.808 ns over both levels, skew 0.323 ns (own flat check, slow with derates); sign-off at the top: latency 2.407 ns, skew 0.284 ns, worst clock pin slew 72.5 ps | T10 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.19 mV (0.099%), top 3.44 mV (0.287%) | P10, T10 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | partition 47.0% and 0.654 ns, top 37.7% and 0.285 ns at the flow's slow corner (missed, three attempts; the run's own check read 0.456 and 0.047 ns at nominal capacitance, record R2) | P10, T10 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | every stage within +0.093 ns at both levels, with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0 or 0.30 ns (global route, partition or top) | P10, T10 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass; top lines 99.9%, branches 99.4%, mutants 27 of 30 and 20 of 20; partition lines 100%, branches 99.1%, mutants 30 of 30 and 17 of 20 | P10, T10 |
| Flat timing over both levels | setup and hold met | setup +0.038 ns (slow), hold +0.047 ns (fast), own extraction at sign-off's capacitance scale | T10 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T10 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 19,711 decap and 11,467 fill cells in each partition, 40,769 and 6,606 at the top | P10, T10 |
| Power | none set | partition 25.97 mW, top with four partitions 120.5 mW; leakage 18.8 uW a partition and 109.3 uW for the block, mostly the decap's (sign-off's typical corner) | P10, T10 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS at both levels; RC correlation fails | P10, T10 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the floorplan and clocking derivations), interface, integration notes, flow notes (technology set-up and flow configuration), verification notes and the design review (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` (package and partition wrappers), `carrier/` (partition), `top/` (top level) |
| `model/` | bit-exact reference model in Python and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench and the four-state simulation |
| `tests/cases/` | generated vectors and the bad inputs that the project's own checks must reject |
| `flow/` | technology set-up, fitted layer RC, constraints by level and mode, ORFS configuration, hooks, floorplan scripts, the repair stage, the hand-off views and the project's own checks |
| `signoff/` | sign-off configuration of both levels, the specification's limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, sign-off's recorded figures and layout pictures |

## Tools

The project needs the installed tools of this machine: `signoff` (the sign-off command, which alone decides
whether a level is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the model and the
scripts, with NumPy for the layer RC fit.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function and constraints at both levels, the partition through global placement with its checks, and the early sign-off of both levels |
| `make technology` | the technology set-up, generated from the installed kit (`doc/flow.rst`) |
| `make place-carrier_equalizer` | synthesis, floorplan and placement of the partition |
| `make synth-equalizer` | synthesis of the top level with the partition as a hardened block |
| `make early-carrier_equalizer`, `make early-equalizer` | `signoff run --early` on the placed partition and the top's netlist |
| `make final-LEVEL`, `make eco-LEVEL` | a level to GDS, then the repair stage on its routed database (flow variant `eco`, which sign-off reads) |
| `make views` | the hand-off views of both levels in `build/views/`, read back by the views check |
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, the project's own checks and their bad inputs, with the kit's checksums before and after (about three hours) |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `make checks-bad` | each own check on its bad input, which it must reject |
| `make layer-rc` | fits the layer RC files `flow/layer_rc_LEVEL.tcl` to OpenRCX on the current routed databases |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly: the release run rebuilt P9 and T9 to the same global-route and repair-stage slacks.

## Hand-off views

`make views` writes each level's views into `build/views/LEVEL/` and checks them. `doc/integration.rst`
describes them for the modem top's integrator.

| View | Files |
|---|---|
| layout | `LEVEL.gds` |
| abstract | `LEVEL.lef` |
| timing, slow, typical and fast | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist, without and with supplies | `LEVEL.v`, `LEVEL.pg.v` |
| parasitics, three corners | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| constraints of every mode | `LEVEL.sdc`, `LEVEL.func.sdc`, `LEVEL.shift.sdc`, `LEVEL.views.sdc` and each mode resolved |
| manifest | `views.txt` |

In the release run the views check passed 95 items on the partition and 102 on the top, reading the LEF in
OpenROAD and each Liberty in OpenSTA.

## Open items

The RTL was frozen at commit 6ae9347. Since then only the text of one assertion has changed (DR-22), and the
release run is built from commit 605ba12.

- RC correlation (`signoff/pending`): with layer RC fitted to extraction, 47.0% of the partition's and 37.7% of
  the top's nets over 100 um are within 10% of extracted capacitance, against 90%. Per-layer constants cannot
  reach it, because coupling is 16% to 59% of a net's capacitance (record R1). The setup WNS correlation is
  also missed once the check times the flow's slow corner (record R2). Closure at both levels rests on the
  repair stage on the routed database: the partition went from -0.665 to +0.040 ns there and the top from
  -0.033 to +0.038 ns.
- OpenROAD's `write_timing_model` drops a hard block's internal clock latency from the `clock_tree_path` arcs
  that it writes, and every derate (`make views-model-case`, `signoff/pending`). The top's timing views are
  written from the flat netlist to avoid it, and they carry no derates (`doc/integration.rst`).
- The constraints and two flow hooks source the signoff command's `sdc.tcl` for port budgets that follow the
  built tree and for clock arrivals.
- `make signoff`'s first own check, `cell-count`, failed in the release run for a folder that did not exist
  yet; it was fixed in commit a06977c and run again on the release run's databases.
