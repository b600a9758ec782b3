# Four-carrier LMS equalizer

Version 1.5, not yet released. The latest release is 1.4.

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. Each monitor flags a new sum in STATUS[15:12] (MSE_NEW) until software reads it, and the ID's
REVISION field reads 2 (`doc/interface.rst`). The design has 9 SRAM macros. The run of release 1.5's design
placed 87,847 standard cells over both levels without its spare cells and 91,519 with them (decap, fill and
antenna cells apart, runs P27 and T29), against about 80,000 planned.

![Routed top level, run T29](runs/equalizer_routed.png)

## Releases

| Version | Release run | Change |
|---|---|---|
| 1.0 | P10, T10, commit 605ba12 | the first release, on the RTL frozen at commit 6ae9347 |
| 1.1 | P14, T14, commit 1d42111 | the flow's estimate scaled by global-route track usage, and the partition's bench for STEP sampling |
| 1.2 | P18, T18, commit 752fb5c | area recovery: shared tie cells, and margins cut back to their cause |
| 1.3 | P21, T23, commit fb36da2 | power recovery: clock gates at the top, the top's tree on smaller buffers, the lane memory's read enable |
| 1.4 | P22, T24, E3, commit 6a12415 | MSE_NEW and REVISION 2, as a functional ECO on release 1.3's routed top |
| 1.5 | not yet; run P27, T29 of commit a9e234f missed the top's setup goal | a new base from the RTL that carries MSE_NEW and REVISION 2, with spare cells at both levels, the register file gated again and setup slack of at least +0.10 ns |

Release 1.5 is the next base. The flags and the revision of release 1.4 are part of `rtl/`, `model/`, `tb/` and
the vectors in `tests/cases/`, and the repository holds no ECO. Both levels carry spare cells for metal-only
fixes, placed with the floorplan on a staggered grid, so that every standard cell lies within 150 um of a spare
of each kind (specification, *Spare cells*). The register file is gated again behind a registered read path, no
clock gate enable carries `!rst_n`, and the correlators take `run` from a flip-flop of their own. The repair stage
works to 0.12 ns of setup and 1.0 ns of slew, which lifted the partition above the +0.10 ns that a spare's wire
needs. The release run, `make signoff` from a clean checkout of commit a9e234f in an empty
build folder at 8 threads (runs P27 and T29, record `runs/2026-12-22-release-1.5.rst`), gave SIGNOFF PASS for
the partition, with +0.311 ns of setup slack. The top gave SIGNOFF FAIL on its setup goal and on the record:
its best setup slack is +0.027 ns against the +0.10 ns goal, on a scan output path through two
`sg13g2_buf_1` repeaters that the repair stage's first round put in and its second round could only resize.
Every other check of sign-off passed at the top. A third repair round that only resizes, run on T29's routed
database, gave +0.188 ns, and commit 4f0ba56 takes it into the flow, but no full run has built it yet. Of the
own checks, the clock layer check failed at both levels, the RC check and the stage margin check failed, and
`signoff/pending` lists each with its figure and cause. Release 1.5 is therefore not made, and the table below
still gives release 1.4's figures, each with the run that made it; the table after it sets run P27 and T29
against release 1.4. The spare groups of both levels are drawn in `runs/equalizer_spares.png` and
`runs/carrier_equalizer_spares.png`.

Release 1.4 added the flags and the revision as a functional ECO on release 1.3's routed top (record
`runs/2026-12-22-release-1.4.rst`). It stays buildable from commit 5c9494a, which still holds the ECO's script,
patches and sign-off configuration: `git checkout 5c9494a && make signoff` in an empty build folder rebuilds it
and runs sign-off on all three configurations.

## Targets and results of release 1.4

Sign-off figures are extracted; figures of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.040 ns, hold +0.043 ns (fast), extracted | P22 |
| Clock `clk`, top | as above | setup +0.165 ns, hold +0.055 ns (fast), extracted | E3 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | E3 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`, on the RTL with MSE_NEW) | E3 |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | E3 |
| Partition size | about 17,500 cells | 16,851 after synthesis, `LANES` = 2; 19,526 placed | P22 |
| Top size | about 10,000 cells | 7,978 after synthesis of the RTL with MSE_NEW; 9,724 placed (release 1.3's 9,681 and the 43 cells of the ECO), and 87,828 with the four partitions | E3 |
| Utilization in partitions | 54% | 54.5% of the core less the lane memories on the final database (own floorplan check; sign-off's `utilisation_pct`, macros included, 65.3%) | P22 |
| Channels between partitions | at most 20 um | 10.24 um | E3 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600); partition 1,500.80 x 568.10 um | E3 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | E3 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode, met in sign-off and in the hand-off timing views at every corner | E3 |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | insertion at most 2.652 ns, skew 0.388 ns over both levels (own flat check, slow with derates); sign-off at the top: latency 2.327 ns, skew 0.353 ns, worst clock pin slew 109.5 ps | E3 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.11 mV (0.092%), top 1.55 mV (0.130%) | P22, E3 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | WNS 0.120 ns (partition) and 0.054 ns (top) from extraction at the flow's slow corner; nets within 10% 56.7% of 1,982 and 53.8% of 1,836 (missed, listed in `signoff/pending`); the ECO ran no global route, so the top's figures are T24's | P22, T24 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | at most +0.093 ns (the partition's synthesis) and +0.002 ns (the top's placement), with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0.20 ns (global route); the top's stages are T24's, which the ECO did not run again | P22, T24 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass on the RTL with MSE_NEW, lines 99.9%, branches 99.1%, mutants drawn in the three modules that MSE_NEW changed 27 of 30 and 15 of 20 (E3); on release 1.3's RTL and bench 27 of 30 and 20 of 20 (T24); partition lines 100%, branches 99.1%, mutants 30 of 30 and 19 of 20 with the partition bench (17 of 20 without it) (P22) | E3, T24, P22 |
| Flat timing over both levels | setup and hold met | setup +0.040 ns (slow), hold +0.055 ns (fast), own extraction at sign-off's capacitance scale | E3 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists, top chain 16 with the four MSE_NEW flip-flops | E3 |
| Decoupling | decap among the technology set-up's roles | decap first in every gap, plain fill in the rest: 17,652 decap and 9,376 fill cells in each partition, 57,654 and 6,535 at the top | P22, E3 |
| Power | at most 114.0 mW for the block and 25.0 mW for a partition (release 1.3's goals, in sign-off's configurations) | block 106.95 mW, partition 24.30 mW; leakage 17.2 uW a partition and 47.0 uW at the top's own cells (sign-off's typical corner; slow and fast in `doc/integration.rst`, for release 1.3's top) | P22, E3 |
| Antennas | the kit's rules | SIGNOFF's antenna check at both levels, with the partition's inputs seen through the gate areas of its abstract; one net repaired after the ECO's routing | P22, E3 |
| Sign-off | SIGNOFF PASS at both levels and the own checks passing | SIGNOFF PASS for the partition, release 1.3's top and the top after the ECO, also with `--release`; every own check passes but the RC check's per-net figure (pending) | P22, T24, E3 |

### The release 1.5 run against release 1.4

Release 1.4's figures are P22's for the partition and E3's for the top. Sign-off's figures are extracted, at the
slow corner for setup and the fast one for hold.

| Figure | 1.4 (P22, E3) | 1.5 run (P27, T29) |
|---|---|---|
| Sign-off | PASS at both levels | partition PASS; top FAIL on the setup goal and the record |
| Placed cells, partition (own count) | 19,526 | 20,097 with spares, 19,536 without |
| Placed cells, top's own (own count) | 9,724 | 11,131 with spares, 9,703 without |
| Placed cells, both levels | 87,828 | 91,519 with spares, 87,847 without |
| Spare groups and cells | none | partition 33 groups, 561 cells (396 gates, 33 flip-flops, 132 tie cells); top 84 groups, 1,428 cells |
| Partition utilization, core less the lane memories (own floorplan check) | 54.5% | 55.8%, spares included |
| Spare reach (own spare distance check, at most 150 um) | - | 133.2 um (partition), 125.7 um (top) |
| Setup slack, partition and top | +0.040, +0.165 ns | +0.311, +0.027 ns |
| Hold slack, partition and top | +0.043, +0.055 ns | +0.050, +0.076 ns |
| Flat timing over both levels, setup and hold | +0.040, +0.055 ns | +0.074, +0.060 ns |
| `clk` insertion and skew, flat; sign-off latency and skew at the top | 2.652 ns, 0.388 ns; 2.327 ns, 0.353 ns | 2.672 ns, 0.391 ns; 2.370 ns, 0.293 ns |
| Static IR drop, partition and top | 1.11 mV, 1.55 mV | 1.97 mV, 1.72 mV |
| Power, block and partition | 106.95 mW, 24.30 mW | 106.78 mW, 24.37 mW |
| RC correlation, nets over 100 um within 10% | 56.7% of 1,982, 53.8% of 1,836 | 59.6% of 1,962, 53.4% of 1,838 |
| RC correlation, WNS from global route against extraction | 0.120, 0.054 ns | 0.404 ns (missed), 0.202 ns |
| Scan chains (own scan shift on the final netlists) | 18 of 18 intact | 18 of 18 intact, spare flip-flops in none |
| Mutants caught, partition and top (all, control) | 30 of 30, 19 of 20; 27 of 30, 15 of 20 (changed modules) | 30 of 30, 18 of 20; 27 of 30, 20 of 20 |
| `make signoff` from an empty build folder, 8 threads | 1 h 38 min | 1 h 48 min, kit files unchanged |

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
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the model and the
scripts, with NumPy for the layer RC fit.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, which runs the steps of `tests/ci.sh` and counts them: the technology set-up and the cell check's bad input, the model's tests, the four-state simulation and its bad input, sign-off's function checks at both levels, the bench on the two bad MSE_NEW priorities, the benches on copies of the RTL with a mutant's change, the partition through global placement with the CI, floorplan and spare distance checks and their bad inputs, and the early sign-off of both levels |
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
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, the project's own checks and their bad inputs, the RC error by cause and the power tables, with the kit's checksums before and after (1 h 04 min at 8 threads for release 1.3) |
| `make checks` | the project's own checks on the current databases: placed cells, the partition's final utilization and fill, flat timing, clock insertion and skew, outline and pins, spare distance, RC correlation, stage margins, scan shift |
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
release 1.4's P22 and T24 repeated P21 and T23 byte for byte, and its E3 repeated the trial E2.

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
database. In release 1.1's run (P14, T14) the views check passed 98 items on the partition and 106 on the top,
reading the LEF in OpenROAD and each Liberty in OpenSTA.

## Open items

The RTL was frozen at commit 6ae9347. Releases 1.1 and 1.2 changed only the flow, the checks, the views and
(in 1.1) the bench, besides the text of one assertion (DR-22). Release 1.3 added clock gates at the top and the
lane memory's read enable, each called for by a line of the power table; the testbench is unchanged. Release 1.4
changed the function with MSE_NEW and the revision, which release 1.5 carries in `rtl/` and `tb/` themselves.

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
- The top's setup slack is +0.027 ns in run T29, short of the +0.10 ns goal, on scan output paths that the
  repair stage's slew repair buffered with `sg13g2_buf_1` (`signoff/pending`). A third repair round that only
  resizes, which commit 4f0ba56 adds, gave +0.188 ns on T29's routed database. The next full run must build it.
- The clock layer check fails at both levels (`signoff/pending`): at the top the leaf nets follow the signal
  layers, part of the nets above them leave Metal5-TopMetal1 though the global router was given that range, and
  `reg_clk`'s leaf drivers stand up to 514 um from registers that lie at both ends of the spine; in the
  partition one leaf driver lies 160.2 um from its sinks against 150 um.
- The stage margin check fails on the top's placement (+0.179 ns optimistic against 0.15), and the RC check's
  WNS part on the partition (0.404 ns against 0.22), since the repair stage now carries more of the setup repair.
- The spares are 2.8% of the partition's placed cells and 12.8% of the top's own, because the top's cells are
  spread over the spine, the east strip and the band, and the reach sets the number of groups. A fix with a weak
  spare kind must drive long nets through a spare buffer of the same group (DR-30), which no check enforces.
- The top's mutant draw of run T29 left three survivors (a partition's `write_enable` reset, an inverted clock
  gate input in a partition, and a stuck case in the register port's request tag). None changes a port in a
  mode that the specification defines, so no test can catch them. `doc/verification.rst` gives the reasons, and
  `make bench-mutant-survivors` runs both benches on a copy of the RTL with each change, where all 39 runs pass.
  That supports the reasons but proves nothing.
- Sign-off's power model treats the lane memory's chip and read enables as independent, which lowers the
  memories' figure; the release 1.3 record gives the block's power at the kit's energy per read, about 109.6 mW.
- The southern partitions' clock pins are still reached 0.036 ns after the northern ones at global route
  (T23, against 0.065 ns in T18).
- The top's hold slack fell from +0.128 (T18) to +0.055 ns (T23) because the repair stage's clock reach step
  hung `reg_rdata[5]` 0.178 ns late on a buffer behind a long low-metal wire, on a scan path with no hold buffer
  (release 1.4 record). It stays met, and the repair stage is unchanged.
- DR-25, a `reg_rst_n` that cuts an MSE_LOW read which has reached the `clk` domain, clears the flag without
  the host receiving the sum. The interface tells software to read MSE_LOW again after such a reset. There is no
  test, since the ports show whether the read got there only through the flag.
- Release 1.4's mutants on the RTL with MSE_NEW were drawn only in the three modules that it changed (E3), and
  the other modules' on release 1.3's RTL (T24). Run T29 drew them over the whole RTL.
