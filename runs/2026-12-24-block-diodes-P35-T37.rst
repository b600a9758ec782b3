Block diodes and channel rows, first run: P35 and T37
=====================================================

P35 and T37 are ``make signoff`` of commit 31edcd6 from a fresh clone, with an empty build folder and 8 threads.
Commit 31edcd6 places a diode beside each input of a partition or memory and beside each gate that one drives,
at both levels and again after each repair (``hooks/block_antennas.tcl``), and cuts the rows inside the channels
between partitions. In that commit the level targets of the two new own checks were listed as phony, so make
skipped their pattern rule and ``make signoff`` ran neither; they were run by hand on the final GDS files with
the scripts of commit 9ae599b. The run decided two changes of the next commit (d55d633) and one of b2002aa.

Results
-------

===================================  ==========================  ==========================================
Figure                               carrier_equalizer P35        equalizer T37
===================================  ==========================  ==========================================
Diodes placed by the block step      235 before global route,    703 before global route, 48 after its
                                     46 after its repair; 88,    repair; 110, 54 and 43 in the repair
                                     33 and 20 in the repair     stage's three rounds
                                     stage's three rounds
Global route, scaled estimate        setup +0.201, hold +0.054   setup +0.214, hold +0.102 ns
                                     ns (P33: +0.205, +0.051)    (T35: +0.209, +0.108)
Repair stage, flow's extraction      +0.301 ns                   -0.067 ns (T35: +0.178)
Sign-off verdict                     FAIL: record only           FAIL: slack, goals, record, levels
Setup slack, slow, sign-off          +0.3031 ns                  -0.1373 ns, u_carrier2/scan_out[3] to
                                                                 scan_out[11], 1 of 183 output endpoints
Hold slack, fast, sign-off           +0.0555 ns                  +0.0847 ns
Cell area (sign-off's figure)        346,270 um2, against the    183,650 um2, against 178,990 recorded
                                     record's 337,996 +-2%
Power                                24.429 mW                   107.29 mW
Sign-off drc, lvs, antenna           pass                        pass
Strict antenna check                 no gate over a limit         one gate: wire1603/A (net1604, driven by
                                     (8 min 3 s)                 wire1604, a top-level sg13g2_buf_4), 200.7
                                                                 on Metal4, where check_antennas reads 199.97
                                                                 (20 min 6 s)
TopMetal2 spacing                    --                          no pair (the channels have no rows, and the
                                                                 grid no TopMetal2 wire but its straps)
===================================  ==========================  ==========================================

What it decided
---------------

* The block step placed diodes again in every round of the repair stage: legalization had moved earlier diodes
  beyond the 40 um reach, up to 83 um beside the master memory. The third round's diodes and the routes to them
  came after that round's timing repair. The top's worst path, carrier 2's ``scan_out[3]`` through the
  ``sg13g2_buf_1`` repeaters ``wire1679`` and ``wire1559`` (0.268 pF and a 1.685 ns slew on the first), runs
  over nets whose diodes came in those later rounds. Commit d55d633 makes each diode name the pins and gates that
  it serves, so a moved diode still serves them, and places the fanout buffers' diodes before the repair.
* The one gate that the strict check found is an ordinary top-level net that OpenROAD reads just under the
  limit. Commit b2002aa had already made the antenna repair work to 90% of the limit for the same cause on
  release 1.5 (``runs/2026-12-24-kit-rules-release-1.5.rst``).
* The diodes raise the partition's cell area by 2.4% over sign-off's record, so the record is renewed from the
  next release run.
