# Four-carrier LMS equalizer

Version 1.6, from release run P36 and T38 (*Release 1.6*). Its layout is built by the flow of commit d55d633,
which later commits leave unchanged. `make signoff` of commit 6ac9675 from a clean checkout (runs P37 and T39)
rebuilt both final databases byte for byte and gave SIGNOFF PASS at both levels. Release 1.6 mends the two faults against the kit's rules that release 1.5's layout has and sign-off does
not show (*Known issues*).

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. Each monitor flags a new sum in STATUS[15:12] (MSE_NEW) until software reads it, and the ID's
REVISION field reads 2 (`doc/interface.rst`). The design has 9 SRAM macros. Release 1.6 placed 88,554 standard
cells over both levels without its spare cells and 92,226 with them (decap, fill and antenna cells apart, runs
P36 and T38), against about 80,000 planned.

![Routed top level, run T38](runs/equalizer_routed.png)

## Releases

| Version | Release run | Change |
|---|---|---|
| 1.0 | P10, T10, commit 605ba12 | the first release, on the RTL frozen at commit 6ae9347 |
| 1.1 | P14, T14, commit 1d42111 | the flow's estimate scaled by global-route track usage, and the partition's bench for STEP sampling |
| 1.2 | P18, T18, commit 752fb5c | area recovery: shared tie cells, and margins cut back to their cause |
| 1.3 | P21, T23, commit fb36da2 | power recovery: clock gates at the top, the top's tree on smaller buffers, the lane memory's read enable |
| 1.4 | P22, T24, E3, commit 6a12415 | MSE_NEW and REVISION 2, as a functional ECO on release 1.3's routed top |
| 1.5 | P31, T33, commit 8404e4a | a new base from the RTL that carries MSE_NEW and REVISION 2, with spare cells at both levels, the register file gated again, setup slack of at least +0.10 ns and clock leaves among their registers |
| 1.6 | P36, T38, commits d55d633 (flow) and 1d3389a (record) | a diode beside every input of a partition or memory and every gate that one drives, at both levels; no rows in the channels between partitions; antenna repair to 90% of the limit |

Release 1.5 is the new base. The flags and the revision of release 1.4 are part of `rtl/`, `model/`, `tb/` and
the vectors in `tests/cases/`, and the repository holds no ECO. Both levels carry spare cells for metal-only
fixes, placed with the floorplan on a staggered grid, so that every standard cell lies within 150 um of a spare
of each kind (specification, *Spare cells*). The register file is gated again behind a registered read path, no
clock gate enable carries `!rst_n`, and the correlators take `run` from a flip-flop of their own. The repair stage
works to 0.12 ns of setup and 1.0 ns of slew in two rounds and then resizes in a third, and a step after the
tree step puts each clock leaf driver among its registers. The release run, `make signoff` from a clean checkout
of commit 8404e4a in an empty build folder at 8 threads (runs P31 and T33, record
`runs/2026-12-23-release-1.5.rst`), gave SIGNOFF PASS at both levels, and `signoff run --release` afterwards
gave SIGNOFF PASS at both levels too. Setup slack is +0.317 ns in the partition and +0.165 ns at the top,
against the +0.10 ns goal that the project's sign-off configurations now hold. Of the project's own checks,
the RC correlation check fails its per-net figure at both levels and its WNS figure in the partition, and the
clock layer check fails on the top's tree nets; `signoff/pending` lists each with its figure and cause, so
release 1.5 is not signed off by its specification's definition either. The spare groups of both levels are
drawn in `runs/equalizer_spares.png` and `runs/carrier_equalizer_spares.png`.

Under the locked limits that bar synthesized cells at 1.5 times the planned counts, 26,250 in the partition and
15,000 at the top, `make signoff` of commit 10a23ba from a clean checkout repeated the release run (runs P33 and
T35, record `runs/2026-12-23-release-1.5-repeat.rst`): SIGNOFF PASS at both levels, also with
`signoff run --release`, and every figure of P31's and T33's record came out the same.

Release 1.4 added the flags and the revision as a functional ECO on release 1.3's routed top (record
`runs/2026-12-22-release-1.4.rst`). It stays buildable from commit 5c9494a, which still holds the ECO's script,
patches and sign-off configuration: `git checkout 5c9494a && make signoff` in an empty build folder rebuilds it
and runs sign-off on all three configurations.

## Release 1.6

Release 1.5's layout breaks two of the kit's rules that neither sign-off nor the flow shows (record
`runs/2026-12-24-kit-rules-release-1.5.rst`, runs P34 and T36 on release 1.5's databases). At the top, the
repair at global route put repeaters between partition pins and their loads after the partitions' diodes had
gone in, and the kit's antenna rule, read on the GDS with each diode or driver counted only where metal joins
it, gives `wire1620/A` a ratio of 284.1 on Metal3 against 200; an ordinary net that OpenROAD reads at 199.45
reads 200.2 there. And the grid generator joined the rails of the rows inside the channels between partitions by
TopMetal2 straps of its own, two of them 2 um apart at y 954 and 962 um, where rule TM2.bR wants 5 um.

Release 1.6 mends both in the flow:

- `flow/hooks/block_antennas.tcl` puts a diode beside every input of a partition or memory and beside every
  gate that one drives, at both levels, before global route, after its repair and in each round of the repair
  stage. Each diode names the pins and gates that it serves, so legalization can't make the step place it twice.
- The floorplan cuts the rows inside the channels back to the spine and the east strip, so the top's grid has
  no TopMetal2 wire but its straps.
- Antenna repair at global route and in the repair stage first works to 90% of the limit.
- Two own checks read each level's final GDS: `make check-antenna-LEVEL` (the kit's antenna deck made strict at
  run time) and `make check-tm2-spacing-LEVEL` (rule TM2.bR as the kit's rule table states it). `make signoff`
  runs both, and CI runs their bad cases.

Runs P36 and T38 are `make signoff` of commit d55d633 from a clean checkout at 8 threads (record
`runs/2026-12-24-release-1.6.rst`). The diodes raise the cell area at both levels, by 2.3% in the partition and
1.9% at the top, so sign-off's record (`runs/signoff.csv`) was renewed from P36 and T38 (commits 71ef309 and
1d3389a), which change no other file that the flow or sign-off reads. With it, sign-off on P36's and T38's
databases gave SIGNOFF PASS at both levels, also with `signoff run --release`, and the rest of `make signoff`
(views, own checks, their bad inputs, the RC error by cause and the power tables) ran on the same databases.
`make signoff` of commit 6ac9675 from a clean checkout at 8 threads (runs P37 and T39) then rebuilt both final
databases byte for byte, gave SIGNOFF PASS at both levels in one run, and its strict antenna checks, views and
own checks gave the same results.

Of the project's own checks, the RC check and the clock layer check's tree part miss as in release 1.5, and the
clock layer check now also misses on one leaf driver of `reg_clk` at the top, 102.0 um from its registers'
centre against 100 um (*Open items*, `signoff/pending`). The flow is unchanged for it in this release.

| Figure | 1.5 (P31, T33) | 1.6 (P36, T38) |
|---|---|---|
| Sign-off | PASS at both levels, also with `--release` | PASS at both levels, also with `--release` |
| Strict antenna check (own), partition and top | no gate over the limit; two gates (284.1 and 200.2 on Metal3) | no gate over the limit at either level |
| TopMetal2 spacing, TM2.bR (own), top | one pair of straps 2.00 um apart along 1,578.46 um | no pair |
| Diodes placed for blocks (own count on the final databases), partition and top | none; 570 at the top, at partition pins and their loads | 342; 800 |
| Antenna cells, partition and top (own cell count) | - | 352, 851 |
| Setup slack, partition and top (sign-off) | +0.317, +0.165 ns | +0.294, +0.130 ns |
| Hold slack, partition and top (sign-off) | +0.053, +0.107 ns | +0.051, +0.077 ns |
| Flat timing over both levels, setup and hold | +0.268, +0.060 ns | +0.130, +0.056 ns |
| Cell area, partition and top (sign-off) | 341,891 um2, 178,989 um2 | 345,794 um2, 182,414 um2 |
| Placed cells, both levels (own count), without and with spares | 87,873, 91,545 | 88,554, 92,226 |
| Partition utilization, core less the lane memories (own floorplan check) | 55.7% | 56.1% |
| Power, block and partition | 106.94 mW, 24.36 mW | 107.05 mW, 24.41 mW |
| Static IR drop, partition and top | 1.97 mV, 1.69 mV | 1.97 mV, 1.61 mV |
| `clk` insertion and skew, flat; sign-off latency and skew at the top | 2.669 ns, 0.432 ns; 2.321 ns, 0.280 ns | 2.653 ns, 0.459 ns; 2.301 ns, 0.308 ns |
| Clock leaf drivers beyond `CTS_BUF_DISTANCE` of their registers (own clock layer check) | none | one at the top, 102.0 um against 100 |
| Top's tree nets' wire on Metal5-TopMetal1 | 87.5% | 88.8% |
| RC correlation, nets over 100 um within 10% | 58.3% of 1,965, 57.1% of 1,828 | 59.5% of 1,969, 54.1% of 1,842 |
| RC correlation, WNS from global route against extraction | 0.356 ns (missed), 0.042 ns | 0.364 ns (missed), 0.159 ns |
| Mutants caught, partition and top (all, control) | 30 of 30, 18 of 20; 27 of 30, 20 of 20 | 30 of 30, 18 of 20; 27 of 30, 20 of 20 |
| `make signoff` from an empty build folder, 8 threads | 1 h 18 min, kit files unchanged | 3 h 0 min with the strict antenna checks beside each level's sign-off (P37, T39), kit files unchanged |

## Targets and results of release 1.6

Sign-off figures are extracted; figures of earlier stages are the flow's estimates. Every figure comes from
release 1.6's runs, P36 for the partition and T38 for the top (record `runs/2026-12-24-release-1.6.rst`), but
the size checks' counts after synthesis, which come from the synthesis runs P32 and T34 of the same RTL and
synthesis settings against the locked limits, and which P36 and T38 repeat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.294 ns, hold +0.051 ns (fast), extracted | P36 |
| Clock `clk`, top | as above | setup +0.130 ns, hold +0.077 ns (fast), extracted | T38 |
| Setup goal for a spare's wire | at least +0.10 ns at both levels (`setup_slack_ns` goals in the project's sign-off configurations) | +0.294 ns and +0.130 ns | P36, T38 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T38 |
| Throughput | one symbol per 8 cycles per carrier | 8 cycles (sign-off's bench figure `bench_symbol_cycles`) | T38 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles, least and most (sign-off's bench) | T38 |
| Partition size | about 17,500 cells; sign-off's size bar 1.5 times that, 26,250 | 16,824 after synthesis, `LANES` = 2, of which the size check counts 15,796 (buffers and ties aside), under its bar; 19,692 placed without spares, 20,253 with them | P36, P32 |
| Top size | about 10,000 cells; sign-off's size bar 1.5 times that, 15,000 | 7,863 after synthesis, of which the size check counts 7,484, under its bar; 9,786 placed without spares, 11,214 with them; with the four partitions 88,554 without spares and 92,226 with them | T38, T34 |
| Spare cells | groups on a regular grid, every cell within 150 um of a spare of each kind, about 1% to 3% of the cells | partition 33 groups, 561 cells (2.8%), at most 133.2 um; top 84 groups, 1,428 cells (12.7% of its own), at most 125.5 um (own spare distance check) | P36, T38 |
| Utilization in partitions | 54% | 56.1% of the core less the lane memories on the final database, spares included (own floorplan check; sign-off's `utilisation_pct`, macros included, 66.8%) | P36 |
| Channels between partitions | at most 20 um | 10.24 um, with no rows inside them | T38 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 568.10 um | T38 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T38 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner (views check 98 and 106 items passed) | P36, T38 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.653 ns, skew 0.459 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.301 ns, skew 0.308 ns, worst clock pin slew 71.4 ps | T38 |
| Clock leaves and layers | every clock net on its layers, each leaf driver among its registers | every leaf driver of the partition within `CTS_BUF_DISTANCE` of its sinks' centre (at most 106.6 um of 150), and every one at the top but one (102.0 um of 100, missed); partition clock wire on its layers; at the top 88.8% of the tree nets' wire on Metal5-TopMetal1 (missed); both listed in `signoff/pending` | P36, T38 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.97 mV (0.164%), top 1.61 mV (0.134%) | P36, T38 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | nets within 10% 59.5% of 1,969 (partition) and 54.1% of 1,842 (top), missed; WNS 0.364 ns apart in the partition, missed, and 0.159 ns at the top (listed in `signoff/pending`) | P36, T38 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | at most -0.161 ns (the partition's synthesis) and +0.019 ns (the top's placement), with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route) | P36, T38 |
| Bench, coverage and mutants | sign-off's bars | sign-off's bench passes (16 items at the top); top lines 100%, branches 99.4%, mutants 27 of 30 and 20 of 20 in control logic; partition lines 100%, branches 99.1%, mutants 30 of 30 and 18 of 20 (survivors' reasons in `doc/verification.rst`) | P36, T38 |
| Flat timing over both levels | setup and hold met | setup +0.130 ns (slow), hold +0.056 ns (fast), own extraction at sign-off's capacitance scale | T38 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists, every scan flip-flop in a chain once | T38 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 16,589 decap and 9,826 fill cells in each partition, 55,664 and 6,980 at the top | P36, T38 |
| Power | at most 114.0 mW for the block and 25.0 mW for a partition (goals in sign-off's configurations) | block 107.05 mW, partition 24.41 mW; leakage 16.6 uW a partition and 45.8 uW at the top's own cells (sign-off's typical corner) | P36, T38 |
| Antennas | the kit's rules | sign-off's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract; the own strict antenna check on both final GDS files, memories and partitions inside, finds no gate over a limit | P36, T38 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS at both levels, also with `--release`; every own check passes but the RC check and the clock layer check's tree part and one leaf driver at the top (pending) | P36, T38 |

### Release 1.5 against release 1.4

Release 1.4's figures are P22's for the partition and E3's for the top. Sign-off's figures are extracted, at the
slow corner for setup and the fast one for hold.

| Figure | 1.4 (P22, E3) | 1.5 (P31, T33) |
|---|---|---|
| Sign-off | PASS at both levels, also with `--release` | PASS at both levels, also with `--release` |
| Placed cells, partition (own count) | 19,526 | 20,097 with spares, 19,536 without |
| Placed cells, top's own (own count) | 9,724 | 11,157 with spares, 9,729 without |
| Placed cells, both levels | 87,828 | 91,545 with spares, 87,873 without |
| Spare groups and cells | none | partition 33 groups, 561 cells (396 gates, 33 flip-flops, 132 tie cells); top 84 groups, 1,428 cells (1,008, 84, 336) |
| Partition utilization, core less the lane memories (own floorplan check) | 54.5% | 55.7%, spares included |
| Spare reach (own spare distance check, at most 150 um) | - | 133.2 um (partition), 125.2 um (top) |
| Setup slack, partition and top | +0.040, +0.165 ns | +0.317, +0.165 ns |
| Hold slack, partition and top | +0.043, +0.055 ns | +0.053, +0.107 ns |
| Flat timing over both levels, setup and hold | +0.040, +0.055 ns | +0.268, +0.060 ns |
| `clk` insertion and skew, flat; sign-off latency and skew at the top | 2.652 ns, 0.388 ns; 2.327 ns, 0.353 ns | 2.669 ns, 0.432 ns; 2.321 ns, 0.280 ns |
| Clock leaf drivers beyond `CTS_BUF_DISTANCE` of their registers (own clock layer check) | not checked | none at either level (14 at the top and 1 in the partition in run T29) |
| Static IR drop, partition and top | 1.11 mV, 1.55 mV | 1.97 mV, 1.69 mV |
| Power, block and partition | 106.95 mW, 24.30 mW | 106.94 mW, 24.36 mW |
| RC correlation, nets over 100 um within 10% | 56.7% of 1,982, 53.8% of 1,836 | 58.3% of 1,965, 57.1% of 1,828 |
| RC correlation, WNS from global route against extraction | 0.120, 0.054 ns | 0.356 ns (missed), 0.042 ns |
| Scan chains (own scan shift on the final netlists) | 18 of 18 intact | 18 of 18 intact, spare flip-flops in none |
| Mutants caught, partition and top (all, control) | 30 of 30, 19 of 20; 27 of 30, 15 of 20 (changed modules) | 30 of 30, 18 of 20; 27 of 30, 20 of 20 (whole RTL) |
| `make signoff` from an empty build folder, 8 threads | 1 h 38 min | 1 h 18 min, kit files unchanged |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with the floorplan and clocking derivations), interface, integration notes, flow notes (technology set-up and flow configuration), verification notes and the design review (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` (package and partition wrappers), `carrier/` (partition), `top/` (top level) |
| `model/` | bit-exact reference model in Python and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench and the four-state simulation |
| `tests/` | the landing checks (`ci.sh`), and in `cases/` the generated vectors and the bad inputs that the bench and the project's own checks must reject |
| `flow/` | technology set-up, fitted layer RC, constraints by level and mode, ORFS configuration, hooks, floorplan scripts, the repair stage, the hand-off views and the project's own checks |
| `signoff/` | sign-off configuration of both levels, the specification's limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, sign-off's recorded figures and layout pictures |

## Tools

The project needs the installed tools of this machine: `signoff` (the sign-off command, which alone decides
whether a level is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`, whose KLayout antenna deck the strict
antenna check copies at run time. Python 3 runs the model and the scripts, with NumPy for the layer RC fit and
KLayout's Python module for the two kit-rule checks' test layouts.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, which runs the steps of `tests/ci.sh` and counts them: the technology set-up, the bad inputs of the cell, strict antenna and TopMetal2 spacing checks, the model's tests, the four-state simulation and its bad input, sign-off's function checks at both levels, the bench on the two bad MSE_NEW priorities, the benches on copies of the RTL with a mutant's change, the partition through global placement with the CI, floorplan and spare distance checks and their bad inputs, and the early sign-off of both levels |
| `make technology` | the technology set-up, generated from the installed kit (`doc/flow.rst`) |
| `make function-LEVEL` | sign-off's lock, design, bench, coverage and mutant checks on a level |
| `make model-test`, `make four-state` | the model's unit tests, and the four-state simulation of the top in Icarus |
| `make bench-mutant-step-load`, `make bench-mutant-lost-resets`, `make bench-mutant-survivors` | the benches on copies of the RTL with a mutant's change (`tests/cases/mutants/`): the first must fail, the other two must pass, in support of the survivors' reasons in `doc/verification.rst` |
| `make bench-bad-mse-new` | the bench on two copies of the RTL with the MSE_NEW priorities turned round (`tests/cases/mse_new/`), which it must reject |
| `make place-carrier_equalizer` | synthesis, floorplan and placement of the partition |
| `make synth-equalizer` | synthesis of the top level with the partition as a hardened block |
| `make early-carrier_equalizer`, `make early-equalizer` | `signoff run --early` on the placed partition and the top's netlist |
| `make final-LEVEL`, `make eco-LEVEL` | a level to GDS, then the repair stage on its routed database (flow variant `eco`, which sign-off reads) |
| `make signoff-LEVEL` | `signoff run` on a level's final database |
| `make views` | the hand-off views of both levels in `build/views/`, read back by the views check |
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the strict antenna check beside each level's sign-off, the hand-off views, the project's own checks and their bad inputs, the RC error by cause and the power tables, with the kit's checksums before and after |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, spare distance, RC correlation, stage margins, scan shift, TopMetal2 spacing beside wide lines |
| `make check-antenna-LEVEL` | the kit's antenna rule on a level's final GDS, memories and partitions inside, counting a diode or driver only at the layers where metal joins it (a stricter copy of the kit's deck, made at run time; about 8 minutes for the partition and 20 for the top at 4 threads) |
| `make check-tm2-spacing-LEVEL` | the kit's rule TM2.bR on a level's final GDS as its rule table states it, which sign-off leaves out and the kit's deck measures with shielding |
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
P21 and T23 with P20 and T22, whose sign-off figures they repeat but for the RTL simulation's run time, and
release 1.4's P22 and T24 repeated P21 and T23 byte for byte, and its E3 repeated the trial E2. Release 1.5's
P31 and T33, on a new machine, repeated the sign-off figures of P30 and T32 that were read (slacks, power,
clock latency and skew, IR drop, placed cells, coverage and mutants); their databases went with that machine.
Release 1.5's P33 and T35 repeated every figure of P31's and T33's record, and P34 and T36 rebuilt P33 and T35
byte for byte in both final databases. Release 1.6's P37 and T39, `make signoff` of commit 6ac9675, repeated
P36 and T38 byte for byte in both final databases, and their GDS files differ only in their timestamps.

## Hand-off views

`make views` writes each level's views into `build/views/LEVEL/` and checks them. Both come from the level's
final database after the repair stage (flow variant `eco`). `doc/integration.rst` describes them for the modem
top's integrator.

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
database. Each corner's timing view is written in an OpenSTA session with only that corner loaded. In release
1.6's run (P36, T38), as in releases 1.5 (P31, T33) and 1.1 (P14, T14), the views check passed 98 items on the
partition and 106 on the top, reading the LEF in OpenROAD and each Liberty in OpenSTA.

## Known issues

Faults against the kit's rules that sign-off does not show, by the names that the checks give them. They are not
on sign-off's pending list, since sign-off passes them.

- Release 1.5 (P34, T36, on databases byte-identical to P33's and T35's): `equalizer:antenna`, two gates over
  the Metal3 limit of 200 in the strict reading, `wire1620/A` on `net301` (284.1, driven from inside carrier 3)
  and `wire1528/A` on `u_mse_monitor2/_0008_` (200.2); and `equalizer:drc:rule/TM2.bR`, one pair of TopMetal2
  straps 2.00 um apart along 1,578.46 um at (887.41, 958.00) um. The partition passes both checks.
- Release 1.6 (P36, T38): none. The strict antenna check finds no gate over a limit at either level, and the
  TopMetal2 spacing check no pair.
- The checks' reach. The strict antenna check changes three lines of the kit's deck at run time and fails if a
  later kit lacks one of them. The TopMetal2 spacing check covers TM2.bR alone. The kit's deck measures its
  wide-line spacing rules of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) with the same shielded separation, so
  two wide lines facing each other pass there too, and no own check repeats those rules.

## Open items

The RTL was frozen at commit 6ae9347. Releases 1.1 and 1.2 changed only the flow, the checks, the views and
(in 1.1) the bench, besides the text of one assertion (DR-22). Release 1.3 added clock gates at the top and the
lane memory's read enable, each called for by a line of the power table; the testbench is unchanged. Release 1.4
changed the function with MSE_NEW and the revision, which release 1.5 carries in `rtl/` and `tb/` themselves.
Release 1.6 changes only the flow and the checks.

- RC correlation per net (`signoff/pending`): 59.5% of 1,969 of the partition's and 54.1% of 1,842 of the top's
  nets over 100 um are within 10% of extracted capacitance, against 90% (P36, T38). Three attempts have missed
  it: layer RC fitted to extraction (R1), the estimate scaled by global-route track usage (R3, R5, now the
  flow's), and double spacing on long nets (R4). R4 was stopped in detailed routing and was never measured.
  Coupling to the actual neighbours, which only the detailed route decides, is the main cause for 59.2% and
  67.3% of the nets still outside and for 96.4% and 97.4% of the error (`make rc-breakdown-LEVEL`, P36 and
  T38). The WNS part is met at the top (0.159 ns) and missed in the partition, 0.364 ns apart. In P31 the
  partition's worst path before the repair stage ran through one 480 um net from an `sg13g2_nand3_1`, whose
  wire the estimate put at 0.070 pF and extraction at 0.121 pF; P36's path was not traced. The repair stage
  repairs it (+0.294 ns in sign-off).
- The clock layer check fails on the top's tree nets (`signoff/pending`): 88.8% of their wire lies on
  Metal5-TopMetal1 (T38). In T33 two thirds of the rest were the detailed router's reach from the clock layers
  down to pins, within 8 um of them, and a third lay in 21 runs on Metal4, most in the spine, beside the
  TopMetal1 guides that the global route and `hooks/clock_guides.tcl` gave. The partition's clock wire is all on
  its layers.
- The clock layer check also fails on one leaf driver at the top (`signoff/pending`, new in release 1.6):
  `clkbuf_4_0_0_clock_register_root_output`, an `sg13g2_buf_16` of `reg_clk`, lies 102.0 um from the centre of
  its four `reg_rdata` registers against 100 um. The tree step's leaf reach step measures from the driver's
  output pin and then upsizes the `reg_clk` buffers; after the tree step the driver reads 100.8 um from its pin.
  Every other leaf driver at both levels lies among its registers.
- OpenSTA's `write_timing_model` drops a hard block's internal clock latency from the `clock_tree_path` arcs
  that it writes, and every derate, also with one corner loaded (`make views-model-case`, `signoff/pending`).
  The top's timing views are written from the flat netlist to avoid it, and they carry no derates
  (`doc/integration.rst`).
- The constraints and two flow hooks source the signoff command's `sdc.tcl` for port budgets that follow the
  built tree and for clock arrivals.
- The spares are 2.8% of the partition's placed cells and 12.7% of the top's own, because the top's cells are
  spread over the spine, the east strip and the band, and the reach sets the number of groups. A fix with a weak
  spare kind must drive long nets through a spare buffer of the same group (DR-30), which no check enforces.
- Besides the lost resets of `y_valid` and `partial_valid`, whose reasons `make bench-mutant-lost-resets`
  supports, the mutant draws of runs T29, T33 and T38 left four survivors that no test catches: a partition's
  `write_enable` reset, an inverted clock gate input in a partition, the lane memory's read enable in epoch 0
  (P31 only) and a stuck case in the register port's request tag. None changes a port in a mode that the
  specification defines. `doc/verification.rst` gives the reasons, and `make bench-mutant-survivors` runs both
  benches on a copy of the RTL with each change, where all 52 runs pass. That supports the reasons but proves
  nothing.
- At the top the repair stage's first round, whose slew repair works to 1.0 ns, lowers setup slack, and the
  next two rounds bring it back: +0.035, -0.867, -0.426 and +0.130 ns in the flow's extraction before the
  rounds and after each (+0.130 ns in sign-off, T38), and +0.251, -0.760 and +0.178 ns in T33 (+0.165 ns in
  sign-off). The goal is met, by 0.030 ns in T38. The worst path is a `scan_out` route across the die on
  `sg13g2_buf_1` repeaters that the repair puts in, and small layout changes move it by about 0.25 ns. Which
  repairs cost the difference was not traced.
- Sign-off's power model treats the lane memory's chip and read enables as independent, which lowers the
  memories' figure; the release 1.3 record gives the block's power at the kit's energy per read, about 109.6 mW.
- The southern partitions' clock pins were reached 0.036 ns after the northern ones at global route in T23
  (0.065 ns in T18). No later run measured it.
- The top's hold slack fell from +0.128 (T18) to +0.055 ns (T23) because the repair stage's clock reach step
  hung `reg_rdata[5]` 0.178 ns late on a buffer behind a long low-metal wire (release 1.4 record). In T33 it is
  +0.107 ns and in T38 +0.077 ns; the causes of these changes were not traced.
- DR-25, a `reg_rst_n` that cuts an MSE_LOW read which has reached the `clk` domain, clears the flag without
  the host receiving the sum. The interface tells software to read MSE_LOW again after such a reset. There is no
  test, since the ports show whether the read got there only through the flag.
- Sign-off compares the specification's locked limits only where they are installed beside the checkout. In
  the clean checkout of release 1.5's release run they were not, so `lock` read "not applicable" in `make
  signoff`; its `--release` runs had them installed and passed `lock`. In release 1.6's runs they were
  installed, and every sign-off run passed `lock`.
