# Four-carrier LMS equalizer

Version 1.3.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has 9 SRAM macros and 87,785 placed standard cells over both levels (decap,
fill and antenna cells apart), against about 80,000 planned.

![Routed top level, run T23](runs/equalizer_routed.png)

Release 1.3 recovers power that served no function, on the testbench's unchanged workload: 12 clock gates
hold 596 of the top's 1,105 flip-flops, the top's clock tree is built on smaller buffers, and a lane memory no
longer re-reads its resting word (record `runs/2026-12-21-release-1.3.rst`). The block signs off at 106.92 mW
against 120.07 mW in release 1.2. The testbench is that of release 1.1. Its release run is `make signoff` from
a clean checkout of commit fb36da2 in an empty build folder, at 8 threads (runs P21 and T23). It gave SIGNOFF
PASS at both levels, and `signoff run --release` afterwards gave SIGNOFF PASS at both levels too. Every own
check passed but the RC check, which misses its per-net target and is listed in `signoff/pending` with its
figure and cause. Its WNS part is met. The design is therefore not signed off by its specification's
definition, which wants every own check to pass as well.

## Targets and results

Every figure comes from the release run unless the row names another. Sign-off figures are extracted; figures
of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.040 ns, hold +0.043 ns (fast), extracted | P21 |
| Clock `clk`, top | as above | setup +0.167 ns, hold +0.055 ns (fast), extracted | T23 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T23 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | T23 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | T23 |
| Partition size | about 17,500 cells | 16,851 after synthesis, `LANES` = 2; 19,526 placed | P21 |
| Top size | about 10,000 cells | 7,965 after synthesis; 9,681 placed, and 87,785 with the four partitions | T23 |
| Utilization in partitions | 54% | 54.5% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 65.3%) | P21 |
| Channels between partitions | at most 20 um | 10.24 um | T23 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 568.10 um | T23 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T23 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | T23 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.652 ns, skew 0.389 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.326 ns, skew 0.353 ns, worst clock pin slew 109.5 ps | T23 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.11 mV (0.092%), top 1.55 mV (0.129%) | P21, T23 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | WNS 0.120 ns (partition) and 0.054 ns (top) from extraction at the flow's slow corner; nets within 10% 56.7% of 1,982 and 53.8% of 1,836 (missed, listed in `signoff/pending`) | P21, T23 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | at most +0.093 ns (the partition's synthesis) and +0.002 ns (the top's placement), with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route) | P21, T23 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass; top lines 99.9%, branches 99.1%, mutants 27 of 30 and 20 of 20; partition lines 100%, branches 99.1%, mutants 30 of 30 and 19 of 20 with the partition bench (17 of 20 without it) | P21, T23 |
| Flat timing over both levels | setup and hold met | setup +0.040 ns (slow), hold +0.055 ns (fast), own extraction at sign-off's capacitance scale | T23 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T23 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 17,652 decap and 9,376 fill cells in each partition, 57,710 and 6,504 at the top | P21, T23 |
| Power | at most 114.0 mW for the block and 25.0 mW for a partition (release 1.3's goals, in sign-off's configuration) | block 106.92 mW, partition 24.30 mW, top's own cells 9.74 mW; leakage 17.2 uW a partition and 47.1 uW at the top's own cells (sign-off's typical corner; slow and fast in `doc/integration.rst`) | P21, T23 |
| Antennas | the kit's rules | SIGNOFF's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract | P21, T23 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS at both levels, also with `--release`; every own check passes but the RC check's per-net figure (pending) | P21, T23 |

### Changes since 1.2

Power by kind comes from `make power-table` on sign-off's folders (`runs/2026-12-21-power-P18-T18.rst` and
`runs/2026-12-21-power-P21-T23.rst`), at the typical corner.

| Figure | 1.2 (P18, T18) | 1.3 (P21, T23) |
|---|---|---|
| Power, block | 120.07 mW | 106.92 mW |
| Power, partition: clock network, register clock pins, other register power, combinational, memories, leakage | 4.524, 4.725, 5.090, 4.580, 7.088, 0.017 mW (26.02) | 4.265, 4.727, 5.085, 4.578, 5.629, 0.017 mW (24.30) |
| Power, top's own cells: clock network, register clock pins, other register power, combinational, memories, leakage | 7.461, 5.553, 0.527, 1.235, 1.174, 0.046 mW (15.99) | 3.535, 3.132, 0.550, 1.298, 1.175, 0.047 mW (9.74) |
| Clock gates and flip-flops behind one (partition; top) | 48, 2,679 of 2,881; none | 48, 2,679 of 2,881; 12, 596 of 1,105 |
| Clock buffers and gates (partition; top) | 1,176; 343 | 1,127; 455 |
| Placed standard cells (partition, top's own, all) | 19,657, 9,540, 88,168 | 19,526, 9,681, 87,785 |
| Sign-off setup, hold (partition; top) | +0.141, +0.043 ns; +0.262, +0.128 ns | +0.040, +0.043 ns; +0.167, +0.055 ns |
| `clk` insertion and skew, flat; sign-off latency and skew at the top | 2.930 ns, 0.411 ns; 2.548 ns, 0.311 ns | 2.652 ns, 0.389 ns; 2.326 ns, 0.353 ns |
| Static IR drop (partition, top) | 1.55 mV, 2.47 mV | 1.11 mV, 1.55 mV |
| Long nets within 10%, WNS difference (partition; top) | 59.9% of 1,967, 0.215 ns; 53.1% of 1,700, 0.032 ns | 56.7% of 1,982, 0.120 ns; 53.8% of 1,836, 0.054 ns |
| Worst stage optimism against sign-off (partition, top) | -0.008 ns (synthesis), -0.102 ns (tree) | +0.093 ns (synthesis), +0.002 ns (placement) |
| Partition outline, utilization (own check) | 1,500.80 x 571.88 um, 54.1% | 1,500.80 x 568.10 um, 54.5% |
| `make signoff` from an empty build folder, 8 threads | 1 h 27 min | 1 h 04 min |

The partition's setup slack fell on its known `u_input.run` fanout path, and the top's hold slack fell from
+0.128 to +0.055 ns, for a cause not traced; both stay met. Sign-off's model counts the lane memory's chip and read enables, which are
one signal, as independent, so part of the partition's lower memory power is the model's (release record).
Counted at the kit's energy per read, the block takes about 109.6 mW.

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
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, the project's own checks and their bad inputs, the RC error by cause and the power tables, with the kit's checksums before and after (about an hour at 8 threads) |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `make -k checks-eco1` | the checks that read the top's final database, on the top after the functional ECO eco1 (flow variant `eco1`), and the four-state simulation of the patched sources, in `build/checks_eco1/` |
| `make checks-bad` | each own check on its bad input, which it must reject |
| `make layer-rc` | fits the layer RC files `flow/layer_rc_LEVEL.tcl`, with the track-usage model, to OpenRCX on the current routed databases |
| `make rc-breakdown-LEVEL` | splits the per-net capacitance error that the RC check leaves by cause (an analysis, not a check) |
| `make power-table` | sign-off's power of both levels by kind, unit and register group, with each register group's load share, written to `build/power/` or to `POWER_TABLE_OUT` |
| `make corner-power` | each level's leakage and total power at the slow, typical and fast corners on sign-off's workload, typical checked against sign-off |
| `make cell-roles` | tables the standard cells that each stage adds, removes and resizes, by role, and the tie nets, from the current databases or another build folder (`BUILD=`) |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly: release 1.0 rebuilt P9 and T9 to the same global-route and repair-stage slacks, release 1.1's
partition came out of P12 and P14, on two machines, with the same figures in every check, release 1.2's
release run P18 and T18 repeated P17 and T17 byte for byte in both final databases, and so did release 1.3's
P21 and T23 with P20 and T22, whose sign-off figures they repeat but for the RTL simulation's run time.

## Hand-off views

`make views` writes each level's views into `build/views/LEVEL/` and checks them. The partition's come from
its final database (flow variant `eco`) and the top's from the database after the functional ECO eco1 (flow
variant `eco1`). `make views VIEWS_VARIANT_equalizer=eco` writes the frozen top's views in their place.
`doc/integration.rst` describes them for the modem top's integrator.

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

The RTL was frozen at commit 6ae9347. Releases 1.1 and 1.2 changed only the flow, the checks, the views and
(in 1.1) the bench, besides the text of one assertion (DR-22). Release 1.3 adds clock gates at the top and the
lane memory's read enable, each called for by a line of the power table; the testbench is unchanged.

- RC correlation per net (`signoff/pending`): 56.7% of 1,982 of the partition's and 53.8% of 1,836 of the top's
  nets over 100 um are within 10% of extracted capacitance, against 90% (P21, T23). Three attempts have missed
  it: layer RC fitted to extraction (R1), the estimate scaled by global-route track usage (R3, R5, now the
  flow's), and double spacing on long nets (R4). R4 was stopped in detailed routing and was never measured.
  Coupling to the actual neighbours, which only the detailed route decides, is the main cause for most of the
  nets still outside (`make rc-breakdown-LEVEL`, release 1.1 record). The WNS part of the target is met at both
  levels.
- OpenSTA's `write_timing_model` drops a hard block's internal clock latency from the `clock_tree_path` arcs
  that it writes, and every derate, also with one corner loaded (`make views-model-case`, `signoff/pending`).
  The top's timing views are written from the flat netlist to avoid it, and they carry no derates
  (`doc/integration.rst`).
- The constraints and two flow hooks source the signoff command's `sdc.tcl` for port budgets that follow the
  built tree and for clock arrivals.
- The partition's worst paths start at `u_input.run` and the top's at the register file's read multiplexer;
  replicating `run` in each lane and registering the address decode are RTL changes left for a later release.
  The register file stays ungated (1.22 mW of clock pins that load on 2% of the cycles), because its gates put
  0.38 ns of skew against that read path (T21).
- Sign-off's power model treats the lane memory's chip and read enables as independent, which lowers the
  memories' figure; the release record gives the block's power at the kit's energy per read, about 109.6 mW.
- The southern partitions' clock pins are still reached 0.036 ns after the northern ones at global route
  (0.065 ns in T18).
