# Four-carrier LMS equalizer

Version 1.4.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has 9 SRAM macros and 87,785 placed standard cells over both levels (decap,
fill and antenna cells apart), against about 80,000 planned.

![Routed top level, run T23](runs/equalizer_routed.png)

Release 1.4 adds a new-sum flag for each carrier's mean-square error, MSE_NEW in STATUS[15:12], and reads 2 in
the ID's REVISION field (`doc/interface.rst`). It was asked for after release 1.3 and is made as a functional ECO
named eco1 on release 1.3's routed top. The frozen RTL, testbench and flow scripts are unchanged, so `make` still
builds release 1.3's databases. The RTL, model and testbench changes are patches in `eco/eco1/` that make applies
to a copy, and `eco/eco1/eco1.tcl` adds 43 cells and one antenna diode on sites of fill and decap and moves no other cell
(`doc/flow.rst`, record `runs/2026-12-22-release-1.4.rst`). The partitions, the top's ports, pins and outline
are those of release 1.3. Sign-off of the ECO'd top has its own configuration, `signoff/equalizer_eco1.toml`,
with the top's limits, a `[frozen]` table and goals on the ECO's size.

![Cells added by the functional ECO, run E3](runs/equalizer_eco1_cells.png)

The release run of 1.4 is `make signoff` from a clean checkout of commit 6a12415 in an empty build folder, at
8 threads: runs P22 (partition), T24 (frozen top) and E3 (the top after eco1). It gave SIGNOFF PASS for
`carrier_equalizer`, `equalizer` and `equalizer_eco1`, and `signoff run --release` afterwards gave SIGNOFF PASS
for all three. Every own check passed on the design that ships but the RC check, which misses its per-net
target and is listed in `signoff/pending` with its figure and cause. The RC check and the stage margins judge
the global route and the stages before sign-off, which the ECO does not run again, so they keep the frozen
run's figures. The design is therefore not signed off by its specification's definition, which wants every
own check to pass as well.

## Targets and results

Every figure comes from the release run unless the row names another. Sign-off figures are extracted; figures
of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.040 ns, hold +0.043 ns (fast), extracted | P22 |
| Clock `clk`, top | as above | setup +0.165 ns, hold +0.055 ns (fast), extracted | E3 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | E3 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`, patched bench on the patched RTL) | E3 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | E3 |
| Partition size | about 17,500 cells | 16,851 after synthesis, `LANES` = 2; 19,526 placed | P22 |
| Top size | about 10,000 cells | 7,965 after synthesis and 43 added by the ECO (7,978 in the patched RTL's synthesis); 9,724 placed, and 87,828 with the four partitions | E3 |
| Utilization in partitions | 54% | 54.5% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 65.3%) | P22 |
| Channels between partitions | at most 20 um | 10.24 um | E3 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 568.10 um | E3 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | E3 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | E3 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.652 ns, skew 0.388 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.327 ns, skew 0.353 ns, worst clock pin slew 109.5 ps | E3 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.11 mV (0.092%), top 1.55 mV (0.130%) | P22, E3 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | WNS 0.120 ns (partition) and 0.054 ns (top) from extraction at the flow's slow corner; nets within 10% 56.7% of 1,982 and 53.8% of 1,836 (missed, listed in `signoff/pending`); the ECO runs no global route, so the frozen top's figures stand | P22, T24 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | at most +0.093 ns (the partition's synthesis) and +0.002 ns (the top's placement), with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route); the frozen top's stages, which the ECO does not run again | P22, T24 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass on the patched RTL, lines 99.9%, branches 99.1%, mutants drawn in the changed modules 27 of 30 and 15 of 20; on the released RTL and bench 27 of 30 and 20 of 20; partition lines 100%, branches 99.1%, mutants 30 of 30 and 19 of 20 with the partition bench (17 of 20 without it) | E3, T24, P22 |
| Flat timing over both levels | setup and hold met | setup +0.040 ns (slow), hold +0.055 ns (fast), own extraction at sign-off's capacitance scale | E3 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists, the four new flip-flops in top chain 16 | E3 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 17,652 decap and 9,376 fill cells in each partition, 57,654 and 6,535 at the top | P22, E3 |
| Power | at most 114.0 mW for the block and 25.0 mW for a partition (release 1.3's goals, in sign-off's configurations) | block 106.95 mW, partition 24.30 mW; leakage 17.2 uW a partition and 47.0 uW at the top's own cells (sign-off's typical corner; slow and fast in `doc/integration.rst`, for release 1.3's top) | P22, E3 |
| Antennas | the kit's rules | SIGNOFF's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract; the ECO repaired one net | P22, E3 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS for the partition, the frozen top and the ECO'd top, also with `--release`; every own check passes but the RC check's per-net figure (pending) | P22, T24, E3 |

### Changes since 1.3

The partition and the frozen top of 1.4 (P22, T24) are release 1.3's (P21, T23) byte for byte, so the table sets
the frozen top against the ECO'd one (E3). Sign-off's figures are extracted, at the slow corner for setup and
the fast one for hold.

| Figure | 1.3 (T23, as T24) | 1.4 (E3) |
|---|---|---|
| Cells added, removed, resized and moved by the ECO (sign-off's `frozen` figures) | - | 43, 0, 0, 0 (goals 45, 0, 0, 0) |
| Nets rerouted | - | 149 (goal 158), of which the script routes 79 |
| Registers at the top, placed cells of the top's own (own count) | 1,105, 9,681 | 1,109, 9,724 |
| Decap and fill cells at the top | 57,710, 6,504 | 57,654, 6,535 |
| Sign-off setup and hold slack | +0.167, +0.055 ns | +0.165, +0.055 ns |
| Flat timing over both levels, setup and hold | +0.040, +0.055 ns | +0.040, +0.055 ns |
| `clk` insertion and skew, flat; sign-off latency and skew at the top | 2.652 ns, 0.389 ns; 2.326 ns, 0.353 ns | 2.652 ns, 0.388 ns; 2.327 ns, 0.353 ns |
| Static IR drop at the top | 1.55 mV (0.129%) | 1.55 mV (0.130%) |
| Power, block | 106.92 mW | 106.95 mW |
| Scan | 18 of 18 chains intact, top chain 16 of 1,046 flip-flops | 18 of 18 chains intact, top chain 16 of 1,050 |
| `make signoff` from an empty build folder, 8 threads | 1 h 04 min (two levels) | 1 h 38 min (two levels and the ECO, with the two tops' sign-off side by side at 4 threads each) |

The ECO's own step, `make eco1-equalizer`, takes about 8 minutes: the patched synthesis, the edit, incremental
global and detailed routing of 79 nets with one antenna repair, fill, finish and GDS. Its sign-off ran beside
the frozen top's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the floorplan and clocking derivations), interface, integration notes, flow notes (technology set-up and flow configuration), verification notes and the design review (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` (package and partition wrappers), `carrier/` (partition), `top/` (top level) |
| `eco/eco1/` | the functional ECO of release 1.4: patches of the RTL, model and testbench, the design description of the patched copy, the ECO script on the top's database and its make targets |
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
| `make eco1-source` | copies the released RTL, testbench, model and vectors to `build/eco1/source`, applies the patches of `eco/eco1/` and writes the copy's vectors |
| `make eco1-equalizer` | the patched RTL's synthesis and the functional ECO on the frozen top's final database, to GDS (flow variant `eco1`) |
| `make signoff-equalizer_eco1` | `signoff run` on the ECO'd top with `signoff/equalizer_eco1.toml` |
| `make function-equalizer_eco1`, `make four-state-eco1`, `make model-test-eco1` | sign-off's function checks, the four-state simulation and the model's tests on the patched copy |
| `make eco1-bench-bad` | the patched bench on two copies of the RTL with the flag's priorities turned round, which it must reject |
| `make picture-eco1` | the picture of the ECO's cells in `runs/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly: release 1.0 rebuilt P9 and T9 to the same global-route and repair-stage slacks, release 1.1's
partition came out of P12 and P14, on two machines, with the same figures in every check, release 1.2's
release run P18 and T18 repeated P17 and T17 byte for byte in both final databases, and so did release 1.3's
P21 and T23 with P20 and T22, whose sign-off figures they repeat but for the RTL simulation's run time, and
release 1.4's P22 and T24 repeated P21 and T23 byte for byte, and its E3 repeated the trial E2.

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
lane memory's read enable, each called for by a line of the power table; the testbench is unchanged. Release 1.4
changes the function through the ECO eco1, whose RTL and testbench changes stay patches in `eco/eco1/`, so the
locked `rtl/` and `tb/` are release 1.3's.

- RC correlation per net (`signoff/pending`): 56.7% of 1,982 of the partition's and 53.8% of 1,836 of the top's
  nets over 100 um are within 10% of extracted capacitance, against 90% (P22, T24). Three attempts have missed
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
- The top's hold slack fell from +0.128 (T18) to +0.055 ns (T23) because the repair stage's clock reach step
  hung `reg_rdata[5]` 0.178 ns late on a buffer behind a long low-metal wire, on a scan path with no hold buffer
  (release 1.4 record). It stays met, and the repair stage is unchanged.
- DR-25, a `reg_rst_n` that cuts an MSE_LOW read which has reached the `clk` domain, clears the flag without
  the host receiving the sum. The interface tells software to read MSE_LOW again after such a reset. There is no
  test, since the ports show whether the read got there only through the flag.
- The ECO's mutants are drawn in the changed modules; the unchanged modules' run in the released configuration.
