# Four-carrier LMS equalizer

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has about 80,000 placed cells and 9 SRAM macros.

![Routed top level](runs/equalizer_routed.png)

Both levels are routed, repaired on their routed databases and streamed to GDS. The partition
`carrier_equalizer` gives SIGNOFF PASS on its layout (run P9). The top level `equalizer`, built on the routed
partition, gives SIGNOFF PASS on its layout (run T9), so both levels are signed off. The project's own checks that stay open are listed in `signoff/pending`.

## Targets and results

Each figure names the run that gave it (runs are listed in `runs/runs.rst`). Sign-off figures are extracted;
figures of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk`, partition | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | setup +0.018 ns, hold +0.052 ns (fast), extracted | P9 |
| Clock `clk`, top | as above | setup +0.038 ns, hold +0.047 ns (fast), extracted | T9 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | met at every corner in both modes (sign-off's slack items) | T9 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | bench |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | bench |
| Partition size | about 17,500 cells | 16,943 after synthesis, `LANES` = 2 | P9 |
| Top size | about 10,000 cells | 7,960 after synthesis | T9 |
| Utilization in partitions | 54% | 53.6% of the core less the lane memories on the final database, 50.9% placed (own floorplan check; sign-off's `utilisation_pct`, macros included, 64.0%) | P9 |
| Channels between partitions | at most 20 um | 10.24 um | T9 |
| Outline | height 1.6 times width, partitions stacked north to south | 1,687.04 x 2,700.02 um (1.600) | T9 |
| Pins | samples west and outputs east in carrier order, register port north, clock and scan mid-south | all groups on their sides and in order (own outline check) | T9 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints of every mode; early sign-off passes at both levels | CI |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | 2.485 to 2.808 ns over both levels, skew 0.323 ns (own flat timing, slow with derates); sign-off at the top: latency 2.407 ns, skew 0.284 ns, worst clock pin slew 72.5 ps at typical | T9 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.35 mV (0.113%), top 3.45 mV (0.288%) | P9, T9 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | partition 47.0% and 0.456 ns, top 37.7% and 0.047 ns, with layer RC fitted to extraction (missed) | P9, T9 |
| Stage margins | no stage optimistic by more than 0.15 ns against sign-off | every stage within +0.115 ns at both levels, with margins of 1.20 ns (synthesis), 0.30 (placement), 0.15 (tree) and 0 or 0.30 ns (global route, partition or top) | P9, T9 |
| Bench, coverage and mutants | sign-off's bars | 12 runs pass; top lines 99.9%, branches 99.4%, mutants 26 of 30; partition lines 100%, branches 99.1%, mutants 30 of 30 | P9, T9 |
| Flat timing over both levels | setup and hold met | setup +0.018 ns (slow), hold +0.047 ns (fast), own extraction at sign-off's capacitance scale | T9 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T9 |
| Power | none set | partition 25.95 mW, top with four partitions 120.4 mW (sign-off's typical corner) | P9, T9 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF PASS | P9, T9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification notes and the design review (reStructuredText) |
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
| `make place-carrier_equalizer` | synthesis, floorplan and placement of the partition |
| `make synth-equalizer` | synthesis of the top level with the partition as a hardened block |
| `make early-carrier_equalizer`, `make early-equalizer` | `signoff run --early` on the placed partition and the top's netlist |
| `make final-LEVEL`, `make eco-LEVEL` | a level to GDS, then the repair stage on its routed database (flow variant `eco`, which sign-off reads) |
| `make views` | the hand-off views of both levels in `build/views/` (see `doc/integration.rst`) |
| `make signoff` | both levels from the checkout to GDS and repair, `signoff run` at each level, the hand-off views, then the project's own checks (hours) |
| `make checks` | the project's own checks on the current databases: the partition's final utilization, flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `make layer-rc` | fits the layer RC files `flow/layer_rc_LEVEL.tcl` to OpenRCX on the current routed databases |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

A full `make signoff` starts with an empty `build/`. Runs use 8 threads (`NUM_CORES`), at which they repeat
exactly.

## Open items

The RTL is frozen at commit 6ae9347; runs P9 and T9 are built from it. The items below stay open.

- RC correlation (`signoff/pending`): with layer RC fitted to extraction, 47.0% of the partition's and 37.7% of
  the top's nets over 100 um are within 10% of extracted capacitance, against 90%. Per-layer constants cannot
  reach it, because coupling is 16% to 59% of a net's capacitance (record R1). The partition's global-route WNS
  reads 0.456 ns better than extraction, so closure at both levels rests on the repair stage on the routed
  database: P9 went from -0.665 to +0.018 ns and T9 from -0.033 to +0.038 ns there.
- The top's mutant score is 26 of 30 against a bar of 26. It rests on the tool setting one mutant aside, which
  its analysis can fail to do on a loaded machine; four survivors change no port that the specification defines
  (`doc/verification.rst`).
- Two questions for the specification, found by random comparison outside the bench (`doc/design_review.rst`):
  `reg_ack` can rise up to about 40 ns after `rst_n` falls for an access performed just before (DR-20), and which
  start-up a MAIN_TAP write waiting through `rst_n` serves (DR-21). The same runs fired the RTL assertion
  `ack_held_until_request_falls` on a `reg_rst_n` pulse shorter than one `reg_clk` cycle in test mode.
- The top's timing models give `clock_tree_path` arcs whose minimum exceeds the maximum at typical and fast;
  integrators should take the clock figures from the runs' records (`doc/integration.rst`).
- `make signoff` has not run end to end from a clean checkout in one go. P9 and T9 come from the same targets
  run stage by stage; T9's repair stage ran in a copy of the top's build folder while an earlier sign-off read the
  original, and its results were copied in before the recorded sign-off run.
- The constraints and two flow hooks source the signoff command's `sdc.tcl` for port budgets that follow the
  built tree and for clock arrivals.
