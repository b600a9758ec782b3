# Four-carrier LMS equalizer

This repository holds the implementation of a four-carrier adaptive LMS equalizer for a microwave backhaul
modem, on IHP SG13G2 at 137.5 MHz. Each of the four radio carriers (17.19 MBd) has its own complex transversal
equalizer in the hardened partition `carrier_equalizer`, placed four times. The top level `equalizer` holds the
time-shared coefficient update engine with its master coefficient memory, the mean-square-error monitors and
the register port. The design has about 80,000 placed cells and 9 SRAM macros.

![Routed top level](runs/equalizer_routed.png)

The design is **not signed off**. The partition `carrier_equalizer` gives SIGNOFF PASS on its routed layout
(run P6). The top level is routed and streamed to GDS on the routed partition (run T5), and its sign-off misses
setup by 0.113 ns and one slew limit. Every open item is listed in `signoff/pending`.

## Targets and results

Each figure names the run that gave it (runs are listed in `runs/runs.rst`). Sign-off figures are extracted;
figures of earlier stages are the flow's estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 137.5 MHz (7.273 ns), setup uncertainty 0.22 ns, hold 50 ps, slow corner with 5% OCV | partition signed off: setup +0.199 ns, hold +0.011 ns (fast), extracted | P6 |
| Clock `clk` at the top | as above | setup -0.113 ns on 2 endpoints (missed), hold +0.082 ns, extracted | T5 |
| Clock `reg_clk` | 50 MHz, uncertainty 0.6 ns, hold 50 ps | every reg_clk endpoint meets setup and hold; the two failing endpoints are clk paths | T5 |
| Throughput | one symbol per 8 cycles per carrier | 8.00 cycles (bench `workload`) | bench |
| Latency, sample in to decision out | at most 16 cycles | 9 cycles in every run | bench |
| Partition size | about 17,500 cells | 16,945 after synthesis, `LANES` = 2 | P1, P4 |
| Top size | about 10,000 cells | 7,965 after synthesis | T1 |
| Utilization in partitions | 54% | 53.2% placed, 60.9% after the clock tree and repairs (missed) | P4, P6 |
| Channels between partitions | at most 20 um | 10.24 um | T3 |
| Outline | height 1.6 times width | 1,676.96 x 2,684.90 um (1.601) | T3 |
| Port budgets | samples 2.9 ns, outputs 3.6 ns, register port 9 ns | in the constraints; early sign-off passes at both levels | CI |
| `clk` insertion delay and skew | at most 4.6 ns, skew at most 0.6 ns | 2.056 to 2.507 ns over both levels, skew 0.451 ns (flat, slow with derates) | T5 |
| Static IR drop | 36 mV (3%) per rail, 1.5% per level | partition 1.27 mV (0.106%), top 0.23% | P6, T5 |
| RC correlation after global route | 90% of nets over 100 um within 10%, WNS within 0.22 ns | partition 12.7% and 0.432 ns, top 35.2% and 0.095 ns (missed: layer RC not fitted yet) | P6, T5 |
| Stage margins | no stage optimistic by more than 0.15 ns | partition synthesis 0.458 ns optimistic (missed), placement, CTS and global route pass | P6 |
| Bench, coverage and mutants | the signoff bars | 12 runs pass; lines 99.9%, branches 99.4%; mutants 26 of 30 and 20 of 20 at the top, passing at the partition | CI |
| Flat timing over both levels | setup and hold met | setup +0.375 ns (slow), hold +0.029 ns (fast), own extraction at nominal RC | T5 |
| Scan | four chains per partition, two at the top | 18 of 18 chains shift intact on the final netlists | T5 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL on setup, one slew and its record | P6, T5 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and the design review (reStructuredText) |
| `rtl/` | SystemVerilog: `common/` (package and partition wrappers), `carrier/` (partition), `top/` (top level) |
| `model/` | bit-exact reference model in Python and the generator of the test vectors |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated vectors and the bad inputs that the project's own checks must reject |
| `flow/` | technology set-up, constraints by level and mode, ORFS configuration, hooks and floorplan scripts |
| `signoff/` | sign-off configuration of both levels, the specification's limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and layout pictures |

## Tools

The project needs the installed tools of this machine: `signoff` (the sign-off command, which alone decides
whether a level is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 runs the model and the
scripts.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of function and constraints at both levels, the partition through global placement with its checks, and the early sign-off of both levels |
| `make place-carrier_equalizer` | synthesis, floorplan and placement of the partition |
| `make synth-equalizer` | synthesis of the top level with the partition as a hardened block |
| `make early-carrier_equalizer`, `make early-equalizer` | `signoff run --early` on the placed partition and the top's netlist |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each level, then the project's own checks (hours) |
| `make checks` | the project's own checks on the current databases: flat timing, clock insertion and skew, outline and pins, RC correlation, stage margins, scan shift |
| `python3 model/make_cases.py` | regenerates the vectors under `tests/cases/` |

## Open items

The open items, with their figures, are the rows of `signoff/pending`. In short:

- The top misses setup by 0.113 ns on the register file's read path and one slew limit on an unbuffered
  1.3 mm error net, and has no `runs/signoff.csv` row yet.
- The partition's utilization is 60.9% after its clock tree (53.2% placed) against 54%, because the tree has
  1,104 buffers, mostly `sg13g2_buf_16`.
- Layer RC is still the platform's estimate, so the RC correlation target is missed, and the partition's
  synthesis margin of 0.50 ns is 0.458 ns optimistic against sign-off.
- The top's mutants check caught 25 of 30 in one run that shared the machine with DRC, because the analysis
  that sets aside a mutant reaching no output did not finish; the other runs caught 26.
- The hand-off views of the top (LEF, Liberty) and a `make views` target do not exist yet. RTL freeze is not
  declared.
- Flat timing uses our own extraction at nominal RC for both corners, not the sign-off's max and min RC.
- The flow's SDC gives `scan_en` a multicycle of 5 for setup and 4 for hold, because it changes only while the
  chains shift at 25 MHz; the signed-off modes do not read that SDC.
