# Four-carrier LMS equalizer

Version 1.2.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has 9 SRAM macros and 88,168 placed standard cells over both levels (decap,
fill and antenna cells apart), against about 80,000 planned.

![Routed top level, run T18](runs/equalizer_routed.png)

Release 1.2 shares tie cells among nearby loads in place of one tie cell for every tied pin, lowers the
partition to hold 54% utilization without them, and sets the top's hold margin and the partition's load margin
from the estimate's measured optimism (record `runs/2026-12-21-release-1.2.rst`). The RTL and the testbench are
those of release 1.1. Its release run is `make signoff` from a clean checkout of commit 752fb5c in an
empty build folder, at 8 threads (runs P18 and T18). It gave SIGNOFF PASS at both levels, and
`signoff run --release` afterwards gave SIGNOFF PASS at both levels too. Every own check passed but the RC
check, which misses its per-net target and is listed in `signoff/pending` with its figure and cause. Its WNS
part is met. The design is therefore not signed off by its specification's definition, which wants every own
check to pass as well.

## Targets and results

Every figure comes from the release run unless the row names another. Sign-off figures are extracted; figures
of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.141 ns, hold +0.043 ns (fast), extracted | P18 |
| Clock `clk`, top | as above | setup +0.262 ns, hold +0.128 ns (fast), extracted | T18 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T18 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | T18 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | T18 |
| Partition size | about 17,500 cells | 16,943 after synthesis, `LANES` = 2; 19,657 placed | P18 |
| Top size | about 10,000 cells | 7,960 after synthesis; 9,540 placed, and 88,168 with the four partitions | T18 |
| Utilization in partitions | 54% | 54.1% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 65.0%) | P18 |
| Channels between partitions | at most 20 um | 10.24 um | T18 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 571.88 um | T18 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T18 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | T18 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.930 ns, skew 0.411 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.548 ns, skew 0.311 ns, worst clock pin slew 66.4 ps | T18 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.55 mV (0.129%), top 2.47 mV (0.206%) | P18, T18 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | WNS 0.215 ns (partition) and 0.032 ns (top) from extraction at the flow's slow corner; nets within 10% 59.9% of 1,967 and 53.1% of 1,700 (missed, listed in `signoff/pending`) | P18, T18 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | no stage optimistic at either level (the least pessimistic, the partition's synthesis, by 0.008 ns), with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route) | P18, T18 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass; top lines 99.9%, branches 99.4%, mutants 27 of 30 and 20 of 20; partition lines 100%, branches 99.1%, mutants 30 of 30 and 18 of 20 | P18, T18 |
| Flat timing over both levels | setup and hold met | setup +0.141 ns (slow), hold +0.052 ns (fast), own extraction at sign-off's capacitance scale | T18 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T18 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 17,893 decap and 9,625 fill cells in each partition, 55,742 and 6,261 at the top | P18, T18 |
| Power | none set | partition 26.02 mW, top with four partitions 120.07 mW; leakage 17.5 uW a partition and 45.6 uW at the top's own cells, decap included (sign-off's typical corner) | P18, T18 |
| Antennas | the kit's rules | SIGNOFF's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract | P18, T18 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS at both levels, also with `--release`; every own check passes but the RC check's per-net figure (pending) | P18, T18 |

### Changes since 1.1

Cells by role come from `make cell-roles` on the final databases (`runs/2026-12-21-cell-roles-P14-T14.rst`
and `runs/2026-12-21-cell-roles-P18-T18.rst`).

| Figure | 1.1 (P14, T14) | 1.2 (P18, T18) |
|---|---|---|
| Placed standard cells (partition, top's own, all) | 22,487, 10,192, 100,140 | 19,657, 9,540, 88,168 |
| Tie cells (partition, top) | 3,217, 526 | 457, 138 |
| Data buffers and inverters (partition, top) | 4,241, 2,424 | 4,192, 2,218 |
| Clock buffers and gates (partition, top) | 1,189, 361 | 1,176, 343 |
| Hold buffers (partition, top) | 78, 180 | 70, 140 |
| Other logic (partition, top) | 13,762, 6,701 | 13,762, 6,701 |
| Longest tie net, worst slew at a tie load (partition; top) | 77.7 um, 6 ps; 1,956.9 um, 314 ps | 121.6 um, 14 ps; 117.0 um, 19 ps |
| Partition outline, utilization (own check) | 1,500.80 x 602.12 um, 53.6% | 1,500.80 x 571.88 um, 54.1% |
| Standard-cell area (sign-off, partition, top) | 355,875 um2, 168,119 um2 | 335,005 um2, 160,264 um2 |
| Leakage (sign-off, partition, top's own cells) | 18.8 uW, 33.9 uW | 17.5 uW, 45.6 uW |
| Total power (sign-off, partition, top with four partitions) | 25.95 mW, 120.49 mW | 26.02 mW, 120.07 mW |
| Sign-off setup, hold (partition; top) | +0.188, +0.059 ns; +0.060, +0.117 ns | +0.141, +0.043 ns; +0.262, +0.128 ns |
| Worst stage optimism against sign-off (partition, top) | -0.055 ns, +0.070 ns (synthesis at both) | -0.008 ns (synthesis), -0.102 ns (tree) |
| Long nets within 10%, WNS difference (partition; top) | 55.2% of 2,049, 0.097 ns; 55.3% of 1,913, 0.102 ns | 59.9% of 1,967, 0.215 ns; 53.1% of 1,700, 0.032 ns |
| Routed wire length (partition, top) | 899,150 um, 1,222,951 um | 867,089 um, 1,013,305 um |
| `make signoff` from an empty build folder, 8 threads | 1 h 29 min | 1 h 27 min |

The top's leakage rose although its cells lost 7,855 um2, because the taller south band holds 15,059 more decap
cells. The partition's setup slack fell by 0.047 ns and its hold slack by 0.016 ns in the lower outline. Both
stay met.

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
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, the project's own checks and their bad inputs, the RC error by cause, with the kit's checksums before and after (about an hour and a half at 8 threads) |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `make checks-bad` | each own check on its bad input, which it must reject |
| `make layer-rc` | fits the layer RC files `flow/layer_rc_LEVEL.tcl`, with the track-usage model, to OpenRCX on the current routed databases |
| `make rc-breakdown-LEVEL` | splits the per-net capacitance error that the RC check leaves by cause (an analysis, not a check) |
| `make cell-roles` | tables the standard cells that each stage adds, removes and resizes, by role, and the tie nets, from the current databases or another build folder (`BUILD=`) |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly: release 1.0 rebuilt P9 and T9 to the same global-route and repair-stage slacks, release 1.1's
partition came out of P12 and P14, on two machines, with the same figures in every check, and release 1.2's
release run P18 and T18 repeated P17 and T17 byte for byte in both final databases.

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

The RTL was frozen at commit 6ae9347. Since then only the text of one assertion has changed (DR-22); releases 1.1
and 1.2 change only the flow, the checks, the views and (in 1.1) the bench.

- RC correlation per net (`signoff/pending`): 59.9% of 1,967 of the partition's and 53.1% of 1,700 of the top's
  nets over 100 um are within 10% of extracted capacitance, against 90% (P18, T18). Three attempts have missed it: layer RC fitted to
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
