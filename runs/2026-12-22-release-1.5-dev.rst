Release 1.5 development runs T27, P25, P26 and T28
==================================================

Two clean ``make signoff`` runs at 8 threads led to the release 1.5 design. Run T27 is the top of commit
9f0542b, the first build of the register file's gates and of the clock enables without ``!rst_n``. Its partition
repeated P24's figures exactly, since the partition's sources were unchanged. Run P25 is the partition of commit
0caf246, the first with the spare groups placed with the floorplan and the repair stage at 0.12 ns of setup. The
top of that run stopped at detailed placement.

Results
-------

==============================  ===============  ===============  ===============
Figure                          P24              P25              T27 (top)
==============================  ===============  ===============  ===============
Setup slack, slow, extracted    +0.062 ns        +0.173 ns        +0.216 ns
Hold slack, fast, extracted     +0.071 ns        +0.051 ns        +0.076 ns
Power                           24.49 mW         24.41 mW         108.10 mW
Clock latency, skew (sign-off)  1.512, 0.167 ns  1.572, 0.207 ns  2.246, 0.485 ns
IR drop                         1.28 mV          2.70 mV          1.93 mV
Placed cells                    19,746           20,078           10,644
Spare cells                     192 (old)        561              192 (old)
Sign-off                        PASS             PASS             FAIL, record only
==============================  ===============  ===============  ===============

T27's sign-off failed only the record, because the register file's new flip-flops change the excepted
endpoints (1,552 against 1,730 recorded). Its power fell by 0.59 mW against T26 with the register file gated.

Partition setup
---------------

P24's worst path, read on the rebuilt database, runs in lane 1's correlator from ``new_carry_i[2]`` through a
carry chain to ``g_tap[4].held_i[8]``. Two single-drive gates carry most of it::

     2    0.119    1.106    0.890    5.347 v _15387_/Y (sg13g2_nand2_1)
     8    0.080    1.048    0.900    7.873 ^ _15496_/Y (sg13g2_a21oi_1)
                                     0.062   slack (MET)

The global-route estimate read +0.210 ns there, so the repair stage, which worked to 0.05 ns, never sized them.
With its setup margin at 0.12 ns it took P25 from -0.003 ns after detailed route to +0.173 ns, adding 10 cells.

Spares at the top
-----------------

The first top floorplan with the new spare hook never ended: the spine's and the east strip's row segments at
one height were paired with each other, and no 32.64 um group fits the strip's 17.76 um rows (design review
DR-28). With both fixed (commit 64c2d40) the hook placed 84 groups in 4.5 s. In run 0caf246 the top then
stopped at detailed placement::

    [WARNING DPL-0006] Site aligned check failed (187).
    [ERROR DPL-0033] detailed placement checks failed.

All 187 cells were spares, snapped to a grid that started at a partition's edge (156.00 um) rather than at the
rows' origin. Commit 1c5b55d snaps them to the rows' common site grid. A run of the hook on both floorplans
then left no spare off the grid.

Clock layers at the top
-----------------------

The clock layer check failed on T27 as on T26: 423 of 466 clock nets leave Metal5-TopMetal1 beyond 2 um of a
pin, and 22 leaf drivers lie beyond 100 um of their sinks' centre. We traced it this far.

* The 237 leaf nets, those with register clock pins, carry 28,514 of their 29,395 um below Metal5. The global
  router gives its clock layer range only to clock nets without register clock pins, so these follow the
  signal layers.
* 186 of the 229 nets above the leaves have wire below Metal5, 9,700 of 39,944 um. A fresh global route of
  T27's tree database with ``set_routing_layers -clock Metal5-TopMetal1`` laid the guides of the partition trunk
  net ``clock_trunk_u_carrier3_output`` on Metal1 to Metal4 and those of ``clock_trunk_spine_output`` mostly on
  Metal4. The range did not hold these nets either, and why was not found.
* ``reg_clk`` has 63 registers, 16 at the spine's north end, 32 in the band and 15 up the spine. Its tree's
  leaf nets span them, such as ``clknet_4_14_0_clock_register_root_output`` with 1,961 um on Metal2.

No fix was made, and the item stays in ``signoff/pending``.

Candidate run P26 and T28
-------------------------

Commit cd6a0bd, with the spares on the rows' site grid, the register file's snapshot flag and the setup goals,
was built the same way. It failed sign-off at both levels on setup, and at the top also on capacitance::

    fail setup/func/slow_1p08V_125C: -0.067807 ns (at least 0), g_lane[1].u_correlator.new_carry_q[2]$_DFF_P_/Q
         to g_lane[1].u_correlator.g_tap[4].held_q[12]$_DFF_P_/D; 7 of 5962 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire1518/X 315.3 fF (at most 300)

The spares moved by up to a site against P25, and the partition's placement came out differently. Its worst
path now ran through a ``sg13g2_nand3_1`` that drove 126 fF at 1.71 ns of slew, and the top's through two
``sg13g2_buf_1`` repeaters to ``scan_out[5]``, the second at 315 fF and 1.99 ns. The kit has
``sg13g2_nand3_1`` and ``sg13g2_o21ai_1`` in one size only, and the repair stage's timing repair did not buffer
either net. With a design limit of 0.75 ns, 349 load pins in the partition and 728 at the top would have been
over, and 109 and 358 over 1.0 ns.

The repair stage now repairs slew to 1.0 ns, 60% inside the kit's 2.507 ns. Run again on P26's and T28's routed
databases, it ended as follows.

==============================  ===============  ===============
Figure, repair stage            Before           Slew at 1.0 ns
==============================  ===============  ===============
Partition setup, hold           -0.068, +0.052   +0.310, +0.052
Partition cells added           5                34
Top setup, hold                 -0.158, +0.095   +0.130, +0.095
Top cells added                 26               124
==============================  ===============  ===============

The top's first round read -1.119 ns on its own new nets, which the second round's sizing took back to +0.130
ns. Sign-off's record was renewed from these runs before the release run: the top's areas, power and endpoint
counts from T28 (``--record --only size,placement,routing,power,constrained,exceptions``) and the partition's
slack from the repeated repair stage (``--record --only slack``).

Not checked
-----------

The own checks of 0caf246 did not run, because the top stopped, and those of cd6a0bd were stopped once its
sign-off had failed. The RC breakdown diagnostic was not looked at
again.
