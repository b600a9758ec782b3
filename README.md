# Four-carrier LMS equalizer

Version 1.1.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has 9 SRAM macros and 100,140 placed standard cells over both levels (decap,
fill and antenna cells apart), against about 80,000 planned.

![Routed top level, run T14](runs/equalizer_routed.png)

Release 1.1 puts the global route's estimate scaled by track usage into the flow, so that the flow's timing
after global route predicts the routed block (record `runs/2026-12-21-release-1.1.rst`). Its release run is
`make signoff` from a clean checkout of commit 1d42111 in an empty build folder, at 8 threads (runs P14 and
T14). It gave SIGNOFF PASS at both levels, and `signoff run --release` afterwards gave SIGNOFF PASS at both
levels too. Every own check passed but the RC check, which misses its per-net target after three attempts and
is listed in `signoff/pending` with its figure and cause. Its WNS part is met. The design is therefore not
signed off by its specification's definition, which wants every own check to pass as well.

## Targets and results

Every figure comes from the release run unless the row names another. Sign-off figures are extracted; figures
of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.188 ns, hold +0.059 ns (fast), extracted | P14 |
| Clock `clk`, top | as above | setup +0.060 ns, hold +0.117 ns (fast), extracted | T14 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T14 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | T14 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | T14 |
| Partition size | about 17,500 cells | 16,943 after synthesis, `LANES` = 2; 22,487 placed | P14 |
| Top size | about 10,000 cells | 7,960 after synthesis; 10,192 placed, and 100,140 with the four partitions | T14 |
| Utilization in partitions | 54% | 53.6% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 64.1%) | P14 |
| Channels between partitions | at most 20 um | 10.24 um | T14 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 602.12 um | T14 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T14 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | T14 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.825 ns, skew 0.371 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.389 ns, skew 0.342 ns, worst clock pin slew 71.3 ps | T14 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.25 mV (0.104%), top 3.23 mV (0.269%) | P14, T14 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | WNS 0.097 ns (partition) and 0.102 ns (top) from extraction at the flow's slow corner; nets within 10% 55.2% of 2,049 and 55.3% of 1,913 (missed, listed in `signoff/pending`) | P14, T14 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | every stage within +0.070 ns at both levels, with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route) | P14, T14 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass; top lines 99.9%, branches 99.4%, mutants 27 of 30 and 20 of 20; partition lines 100%, branches 99.1%, mutants 30 of 30 and 18 of 20 (17 of 20 at a release, where the partition bench does not count) | P14, T14 |
| Flat timing over both levels | setup and hold met | setup +0.060 ns (slow), hold +0.059 ns (fast), own extraction at sign-off's capacitance scale | T14 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T14 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 19,699 decap and 11,326 fill cells in each partition, 40,683 and 6,631 at the top | P14, T14 |
| Power | none set | partition 25.95 mW, top with four partitions 120.49 mW; leakage 18.8 uW a partition and 33.9 uW at the top's own cells (sign-off's typical corner) | P14, T14 |
| Antennas | the kit's rules | SIGNOFF's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract | P14, T14 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS at both levels, also with `--release`; every own check passes but the RC check's per-net figure (pending) | P14, T14 |

### Changes since 1.0

| Figure | 1.0 (P10, T10) | 1.1 (P14, T14) |
|---|---|---|
| Global-route WNS, the flow's estimate | partition -0.053 ns, top +0.252 ns | partition +0.285 ns, top +0.163 ns |
| Repair stage, first extraction | -0.665 ns, -0.033 ns | +0.188 ns, +0.061 ns |
| Repair stage's share (first extraction to its result) | 0.705 ns, 0.071 ns | none (from +0.188 to +0.188 ns), none (from +0.061 to +0.060 ns) |
| Global-route WNS less extracted (slow corner) | 0.654 ns, 0.285 ns | 0.097 ns, 0.102 ns |
| Long nets within 10% of extraction | 47.0%, 37.7% | 55.2% of 2,049, 55.3% of 1,913 |
| Sign-off setup slack | +0.040 ns, +0.038 ns | +0.188 ns, +0.060 ns |
| Placed standard cells (partition, top's own, all) | 22,444, 10,138, 99,914 | 22,487, 10,192, 100,140 |
| Routed wire length | 900,098 um, 1,223,460 um | 899,150 um, 1,222,951 um |
| `make signoff` from an empty build folder, 8 threads | 2 h 35 min (1 h 29 min when rebuilt on another machine) | 1 h 29 min (P12 and T12: 2 h 33 min on an earlier machine) |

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
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, the project's own checks and their bad inputs, the RC error by cause, with the kit's checksums before and after (about two and a half hours) |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `make checks-bad` | each own check on its bad input, which it must reject |
| `make layer-rc` | fits the layer RC files `flow/layer_rc_LEVEL.tcl`, with the track-usage model, to OpenRCX on the current routed databases |
| `make rc-breakdown-LEVEL` | splits the per-net capacitance error that the RC check leaves by cause (an analysis, not a check) |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly: release 1.0 rebuilt P9 and T9 to the same global-route and repair-stage slacks, and release 1.1's
partition came out of P12 and P14, on two machines, with the same figures in every check.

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

Each abstract carries the antenna gate and diffusion areas behind every signal pin, summed from the final
database. In the release run the views check passed 98 items on the partition and 106 on the top,
reading the LEF in OpenROAD and each Liberty in OpenSTA.

## Open items

The RTL was frozen at commit 6ae9347. Since then only the text of one assertion has changed (DR-22); release 1.1
changes only the flow, the checks, the views and the bench.

- RC correlation per net (`signoff/pending`): 55.2% of 2,049 of the partition's and 55.3% of 1,913 of the top's
  nets over 100 um are within 10% of extracted capacitance, against 90% (P14, T14). Three attempts have missed it: layer RC fitted to
  extraction (R1), the estimate scaled by global-route track usage (R3, R5, now the flow's), and double spacing
  on long nets (R4). R4 was stopped in detailed routing and was never measured. Coupling to the actual
  neighbours, which only the detailed route decides, is the main cause for most of the nets still outside
  (`make rc-breakdown-LEVEL`, release 1.1 record). The WNS part of the target is met at both levels.
- OpenSTA's `write_timing_model` drops a hard block's internal clock latency from the `clock_tree_path` arcs
  that it writes, and every derate, also with one corner loaded (`make views-model-case`, `signoff/pending`).
  The top's timing views are written from the flat netlist to avoid it, and they carry no derates
  (`doc/integration.rst`).
- The constraints and two flow hooks source the signoff command's `sdc.tcl` for port budgets that follow the
  built tree and for clock arrivals.
- The partition's worst paths start at `u_input.run` and the top's at the register file's read multiplexer;
  replicating `run` in each lane and registering the address decode are RTL changes left for a later release.
