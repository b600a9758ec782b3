Release 1.4: functional ECO eco1
================================

Software that follows a carrier's mean-square error reads MSE_LOW n and then MSE_HIGH n, and had no way to tell
whether a sum came from a window that it had already read. Release 1.4 adds MSE_NEW in STATUS[15:12], set when
a monitor publishes a sum and cleared by the read of MSE_LOW n that takes its snapshot, by a restart of the
carrier and by ``rst_n``, and ID's REVISION field reads 2. The change came after release 1.3 and is made as a
functional ECO on its routed top. The frozen RTL, testbench and flow scripts stay as they are.

Method
------

* ``eco/eco1/rtl.patch`` adds a ``publish`` output to ``mse_monitor`` (the cycle whose edge loads ``mse``) and
  the flags, their STATUS read and the revision to ``register_file``. A sum published in the cycle of a
  clearing read leaves the flag set, since that read returned the older sum. A restart wins over a publish in
  its cycle.
* ``eco/eco1/model.patch`` lets the model predict STATUS in full, and the vectors come from it.
  ``eco/eco1/tb.patch`` adds the directed checks of DR-23 to DR-27 (``doc/design_review.rst``). The same-cycle
  cases are swept from the ports over ten points a carrier, and ``make eco1-bench-bad`` shows the bench failing
  on RTL with either priority turned round.
* ``eco/eco1/eco1.tcl`` edits the frozen top's final database by hand (the reason is in ``doc/flow.rst``). The
  patched RTL's synthesis is ``files.synth`` of ``signoff/equalizer_eco1.toml``, and ``equiv`` proves all 1,109
  registers of the edited netlist against it.

Trials
------

The first full sign-off of the ECO'd top (run E1, in a copy of release 1.3's build) failed four checks:

.. code-block:: text

   FAIL  routing      48 shorts: eco1_flag_kept_n_1 to metal fill on Metal2 at 732.960 277.905 um, ...
   FAIL  lvs          6 shorts: u_register_file/address[1] ... with u_register_file/address[0] ...
   FAIL  drc          M3Fil.a2 12, M4Fil.c 52, M5Fil.c 93, ... (metal fill rules)
   FAIL  electrical   fanout: 7 pins over; worst u_register_file/fanout967/X 12 (at most 8)

The script had started from the frozen ``6_final.odb``, which already holds the top's metal fill. The new
wires were routed through it, and the finish step drew a second fill over the first (312,986 fill shapes
against 156,628). The script now removes the frozen fill before routing, and the finish step draws it again.
The fanout misses came from the new loads, which had been put on the buffer-tree leaf of each signal with the
most setup slack, already at the limit of 8. The leaf must now have room, and a signal with several new loads
gets a buffer of its own there. Two earlier trials, judged on the flow's own extraction, had shown the timing side
of the same choice: an AND-OR gate in front of ``read_data[12]`` took the top to -0.147 ns, and four gates on
``address[4]`` itself to -0.115 ns.
The set terms now enter the late-arriving input of the NAND that ends each read multiplexer, where 3.8 ns were
free. A partial sign-off of the corrected script, in a second copy of the build, passed routing, DRC, LVS, equiv
and frozen but found two clock leaves over the fanout limit (10 and 9 sinks), so a flag now takes the nearest
leaf with room. The run after that fix (E2) gave SIGNOFF PASS and recorded the ECO's figures.

Release run
-----------

``make signoff`` from a fresh clone of commit 6a12415, ``build/`` linked to an empty folder under
``/var/cache``, 8 threads, empty ``HOME``: runs P22, T24 and E3. The partition's and the frozen top's final
databases are byte for byte those of P21 and T23, and the ECO'd top's that of E2. The run took 1 h 38 min, with
both tops' sign-off side by side at 4 threads each, and left the kit's files unchanged. Then ``signoff run
--release`` on each configuration.

.. code-block:: text

   SIGNOFF PASS carrier_equalizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS equalizer: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS equalizer_eco1: 31 passed; not applicable: lock, rebuilt, faults
   PASS  frozen       7 of 7 items passed
   figures: cells_added=43 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=149

.. list-table::
   :header-rows: 1

   * - Figure
     - T24 (frozen top)
     - E3 (ECO'd top)
   * - Sign-off setup (slow), hold (fast)
     - +0.167, +0.055 ns
     - +0.165, +0.055 ns
   * - Sign-off ``clk`` latency and skew at the top
     - 2.326, 0.353 ns
     - 2.327, 0.353 ns
   * - Flat insertion and skew over both levels (own check)
     - 2.652, 0.389 ns
     - 2.652, 0.388 ns
   * - Flat setup (slow), hold (fast) (own check)
     - +0.040, +0.055 ns
     - +0.040, +0.055 ns
   * - Static IR drop at the top
     - 1.550 mV
     - 1.554 mV
   * - Power, block
     - 106.92 mW
     - 106.95 mW
   * - Registers; top's own placed cells; decap and fill; antenna cells
     - 1,105; 9,681; 57,710 and 6,504; 609
     - 1,109; 9,724; 57,654 and 6,535; 610
   * - Scan (own check)
     - 18 of 18 chains intact, chain 16 of 1,046
     - 18 of 18 chains intact, chain 16 of 1,050
   * - Wire length, vias
     - 1,057,379 um, 72,228
     - 1,064,630 um, 72,854

The ECO script's log gives the choices that it made: the read terms enter inputs with 3.83 to 4.21 ns of setup
slack, each flag sits on a leaf with room (6 to 8 sinks after it), and 64 fill and decap cells gave their
sites. The setup slack fell by 2 ps. The goals on the ECO's size derive from the patch's synthesis in
``signoff/equalizer_eco1.toml``: cells added at most 45 (3.5 times its 13 cells), nets rerouted at most 158
(twice the 79 that the script routes), and nothing removed, resized or moved.

``signoff run --release`` afterwards, in the same clone:

.. code-block:: text

   SIGNOFF PASS carrier_equalizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS equalizer: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS equalizer_eco1: 31 passed; not applicable: lock, rebuilt, faults

``lock`` is not applicable in a clone without the locked files beside it; in the working tree ``signoff lock``
passes with ``rtl/`` and ``tb/`` as released.

Own checks on the ECO'd top (``make -k checks-eco1``): placed cells, outline and pins, flat timing, clock
insertion and skew, scan shift and the four-state simulation of the patched copy all pass. The frozen top's
``make -k checks`` fails only the RC check's per-net target, as in release 1.3.

Hold slack from T18 to T23
--------------------------

Release 1.3's record left the top's hold slack drop from +0.128 ns (T18) to +0.055 ns (T23) untraced. Both runs'
sign-off timing was run again from their final databases, parasitics and constraints, and T23 reproduced
sign-off's paths exactly. The binding path moved:

.. list-table::
   :header-rows: 1

   * - Run
     - Path (hold, func, fast)
     - Launch clock (ns)
     - Capture clock (ns)
     - Slack (ns)
   * - T18
     - ``memory_write_data[31]`` to the master memory's ``A_DIN[31]``, 0.390 ns of memory hold time
     - 1.059
     - 1.127
     - +0.128
   * - T23 before the repair stage
     - ``u_mse_monitor2/sum[3]`` behind its window gate to ``pending_age[17]/SCD`` on a free leaf
     - 0.905
     - 1.045
     - +0.105
   * - T23
     - ``reg_rdata[11]`` to ``reg_rdata[5]/SCD`` (scan, ``reg_clk``)
     - 0.589
     - 0.768
     - +0.055

The cause is the repair stage's clock reach step (``flow/hooks/eco.tcl``, 400 um). In T23 the tree step left the
``reg_clk`` leaves of the northern register-port registers at mid-die, 1.5 mm from their registers, where T18's
lay within 300 um, so the repair stage added 9 ``sg13g2_buf_8`` among far registers against 3 in T18. Each
buffer sits among its registers, and the 1.5 mm wire still runs ahead of it. The incremental route laid
``clknet_4_13_0``, which feeds ``eco_clock_6`` and through it only ``reg_rdata[5]``, on low metal at 1,111 ohm,
where its siblings went on TopMetal1 at 195 and 272 ohm. ``reg_rdata[5]`` is therefore clocked 0.178 ns after its
scan predecessor, on a direct Q to SCD connection with no hold buffer, and the stage's hold margin of 0.02 ns
let the path stand (``RSZ-0033 No hold violations found``). The repair stage's own log shows the step, hold
+0.105 ns before round 1 and +0.055 ns after it.

Not found: why the tree step placed the northern leaves at mid-die (T18's tree database is gone), and why the
router put one of three sibling nets on low metal. The pre-repair figures come from the flow's own extraction.

Not run or not met
------------------

* The RC correlation and the stage margins judge the global route and the stages before sign-off, which the ECO
  does not run again. They keep the frozen run's figures, and the per-net RC target stays missed
  (``signoff/pending``).
* Mutants of the ECO's configuration are drawn in the changed modules only (``[[mutants.keep]]``). The unchanged
  modules' mutants run in the released configuration on the released RTL.
* DR-25 (``reg_rst_n`` cutting an MSE_LOW read that has reached the ``clk`` domain) has no test, because the
  ports show whether the read got there only through the flag.
* ``make eco1-bench-bad`` builds its two bad copies in Verilator with the kit's cell and memory models rather
  than sign-off's, and runs only ``register_map``.
* The cell count's synthesized column for the ECO'd top is the patched RTL's synthesis, not the netlist that the
  ECO'd database was built from.
