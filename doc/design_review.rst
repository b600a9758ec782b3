Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
A second set of cases was found later by reading the plan and the requirements, with nothing run. Each finding
below has its failing case, its severity, the fix that the specification now carries, and the test or run that
covers it. The state column says what has been run so far.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - At 8 cycles per symbol the error e(k) is formed about 8 cycles after x(k). A correlator one symbol
       behind updates 10 to 12 of 16 taps with e(k-1), so those taps adapt on their neighbour's gradient.
     - high
     - The correlator applies e(k) during the schedule of symbol k+2 from its own register, with 3-bit update
       samples back to x(k-15) (18 entries, 26 with three lanes).
     - bench run ``error_taps`` (one nonzero error, the taps that it reaches), the workload against the
       model, and the RTL assertion on the error index
     - bench passes, assertion in the RTL
   * - DR-2
     - The swap of carrier 1 moved by 4 symbols when carrier 0's phase moved by 8 cycles, because the engine's
       service order decided it. An idle swap at 12-cycle spacing mixed two banks in one symbol.
     - high
     - Coefficients from block b are written during block b+1 and used from symbol 32(b+2). The partition
       swaps only at its own block boundary once the shadow bank is marked complete.
     - bench runs ``workload`` and ``workload_shift`` (carrier 0 moved by 8 cycles, carrier 1 unchanged),
       ``gaps``, and the RTL assertion that the bank flips only at a block boundary
     - bench passes, assertion in the RTL
   * - DR-3
     - At full rate the correlator writes a state entry every cycle, so a bulk copy at the block boundary
       meets one tap's write and either counts its upper bits twice or loses its newest product.
     - medium
     - The split happens in the correlator's own read-modify-write for the block's last symbol.
     - bench run ``transfer`` (constant error and sample pattern at full rate, every block against the model)
     - bench passes
   * - DR-4
     - A 24-bit coefficient read as two halves about 40 cycles apart straddles an engine update in about 15%
       of reads.
     - medium
     - A low-half read takes a snapshot of the whole value, and a write commits with its last half.
     - the workload's polls of coefficients and MSE sums, each assembled value against the model
     - bench passes
   * - DR-5
     - After ``rst_n`` in mid-traffic the lanes read memory while start-up writes it, unwritten words hold
       the illegal Booth code 111, and the top's first write met a partition still in reset.
     - high
     - Lane memories are not read and outputs, correlators and block counter are held until start-up is
       complete. The engine starts after the partitions leave reset. The wrapper asserts that the two ports
       never meet on one word.
     - bench run ``reset`` (rst_n in mid-traffic), repeated by gate-level simulation from random and all-ones
       starts, and the lane memory assertion
     - bench passes on RTL, and on the partition's netlists from random and all-ones starts (run P6)
   * - DR-6
     - A read waits behind four block ends, ``reg_rst_n`` pulses, the host writes in the next cycle, and the
       old read's acknowledge is taken for the write.
     - high
     - A tag echoed with the acknowledge, the ``clk`` side drops an access whose request falls, the front end
       waits for a synchronized idle after reset, and held registers have no reset.
     - bench run ``port_reset``
     - bench passes
   * - DR-7
     - In ``shift`` the reset passed through the top's distribution register and the partition's reset
       register, so the first 0 shifted into either cleared a partition.
     - high
     - In ``test_mode`` flip-flops take the reset straight from the pin at both levels.
     - scan shift simulation through all 18 chains on the scan-inserted netlists
     - all 18 chains shift intact on the placed netlists; the bench's reset run raises test_mode during a reset
   * - DR-8
     - With the split fixed at bit 8 and s = 12, a block sum of +100 gives no update and -100 gives -1, so a
       zero-mean gradient walks the tap to negative saturation.
     - medium
     - The split follows the block's step size, latched at each block start, and the remainder keeps running.
     - bench run ``step`` (s = 15 over 64 blocks, and a STEP write during a transfer)
     - bench passes
   * - DR-9
     - About 470 wires had to pass a 130 um spine against about 405 usable tracks.
     - high
     - Shared broadcast fields, 16-bit halves for the wide buses, and a spine sized from the netlist's count.
     - the floorplan script's wire count against the tracks, and a top-level global route without overflow
     - spine sized at 146 um for 236 nets; trial global route of the placed top without overflow (run T3)
   * - DR-10
     - About 2,800 scan flops at 63.5 um2 make a partition of about 345,000 um2, and 54% read as
       ``utilisation_pct`` (macros included) would need a larger die.
     - medium
     - Utilization is standard-cell area over the core less the macros' outlines, reported beside
       ``utilisation_pct``, and the partition is sized from a scan-inserted trial synthesis.
     - the trial synthesis's cell area and flop count, and the placed partition's figures in the floorplan
       check
     - trial synthesis 2,881 flip-flops (run P1); placed partition 53.2% (run P4)
   * - DR-11
     - With the kit's fanout limit of 8 and 50 to 200 um buffer spacing the stock tree needs about 4.7 ns with
       derates, over the 4.6 ns cap.
     - medium
     - Scripted trunks (TopMetal1 up the spine, Metal5 in each partition) and leaf trees only.
     - clock tree trials at both levels and the flat insertion delay and skew script
     - flat over both levels, slow corner with derates: 2.485 to 2.808 ns, skew 0.323 ns (run T9)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-12
     - The holding array kept both carry-save vectors at 15 bits per axis, 60 bits a complex tap, but the plan
       moved 32 bits a tap. At small s the upper bits were lost, and four cycles a tap overran the engine's
       window.
     - high
     - The correlator resolves the carry-save pair in the transfer cycle, so one 16-bit value per axis moves in
       the engine's two cycles a tap.
     - bench runs ``saturation`` and ``transfer``
     - bench passes
   * - DR-13
     - With adaptation off, either ``acc_ready`` never rose and a load never took effect, or leakage kept
       shrinking the frozen coefficients.
     - medium
     - ADAPT is the engine's alone. The partition raises ``acc_ready`` every block, and with ADAPT at 0 the
       engine applies neither update nor leakage but still rewrites the shadow bank and swaps.
     - bench run ``loads`` (ADAPT = 0 with leakage set, the loaded set stays constant)
     - bench passes
   * - DR-14
     - Samples kept arriving through ``rst_n``. The first sample after start-up released an output whose
       schedule had started before the lane memories could be read, so it lacked most taps.
     - high
     - The first accepted sample only starts a schedule, and outputs, errors, correlators and the block count
       start with the second.
     - bench run ``reset``
     - bench passes
   * - DR-15
     - Transferring the upper bits of each carry-save vector made the master coefficient depend on how the
       compressor was built (a total of 16 at s = 4 transferred 0 or 1).
     - medium
     - The transferred value is floor(A / 2^s) of the resolved sum, and the remainder stays.
     - bench runs ``transfer`` and ``step`` against the model
     - bench passes
   * - DR-16
     - Start-up ran on the MAIN_TAP reset value, and a write waiting through the reset changed the position
       while start-up was writing, leaving no main tap or two.
     - medium
     - MAIN_TAP is latched as start-up begins, and RESTART runs one carrier's start-up again with the value
       written since.
     - bench runs ``loads`` (two restarts with new MAIN_TAP values) and ``transfer`` (restarts with a swap pending)
     - bench passes
   * - DR-17
     - A request held high through ``reg_rst_n`` was issued again after the reset and written twice.
     - medium
     - The host lowers ``reg_req`` while ``reg_rst_n`` is low, and an unacknowledged access takes effect once
       or not at all.
     - bench run ``port_reset``
     - bench passes

Cases found in verification
---------------------------

These were found by directed simulation of the RTL and changed the specification, so they are kept with the
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-18
     - RESTART writes less than a start-up (78 cycles) apart kept the engine from a carrier's update past its
       boundary. Served late, the update swapped a block late and then read the holding array while the next
       block was written into it, so the carrier stayed a block behind with mixed gradients.
     - medium
     - The engine drops an update that it cannot start within 168 cycles of ``acc_ready``. The carrier raises
       OVERRUN, keeps its bank, and takes the next block's update as usual.
     - bench run ``overrun``
     - bench passes
   * - DR-19
     - A write acknowledged just before ``rst_n`` fell was performed again after the reset while the host
       still held ``reg_req``, because the front end kept its request to the ``clk`` side up until ``reg_req``
       fell.
     - medium
     - The front end lowers its request as soon as the access is acknowledged.
     - bench run ``reset``: a MAIN_TAP write acknowledged just before a 10-cycle ``rst_n`` pulse, with
       ``reg_req`` held 30 ``reg_clk`` cycles after the reset; the register must read its reset value and the
       outputs follow the model
     - bench passes; the run fails with 44 errors on a copy of the RTL with the earlier front end
   * - DR-20
     - Under random stimulus within the specification (8 seeds of a comparison run outside the bench),
       ``reg_ack`` rose while ``rst_n`` was low 21 times, up to about 40 ns after it fell. Each time the access
       had been performed just before the reset and its acknowledge was still crossing into ``reg_clk``. The
       interface said that no request is acknowledged while ``rst_n`` is low.
     - low
     - The interface lets an acknowledge that is already crossing complete. ``reg_ack`` may rise up to 40 ns
       (two ``reg_clk`` periods) after ``rst_n`` falls, only for an access performed before the fall, which is
       then not performed again. ``rst_n`` must stay low for at least 8 ``clk`` cycles, longer than that window.
       The RTL is unchanged.
     - bench run ``reset``: 31 writes with ``rst_n`` falling 40 to 130 ns after the request. Each must read back
       as lost with the reset if acknowledged before ``rst_n`` rose and as written otherwise, and the protocol
       check allows a late ``reg_ack`` only within 40 ns of the fall
     - bench passes, 14 of the 31 writes acknowledged 1 to 40 ns after the fall. With the earlier check the
       run fails with 14 errors. In a run with 3-cycle ``rst_n`` pulses, outside the project's checks, 5 writes
       were acknowledged after ``rst_n`` rose and not performed again, which the 8-cycle minimum rules out.
   * - DR-21
     - A MAIN_TAP write that waits through ``rst_n`` is performed one cycle before the first start-up latches
       MAIN_TAP, so that start-up uses the new value. The specification did not say which start-up such a
       write serves, and a mutant that starts the first start-up four cycles early (``release_count``) used the
       old value and survived the bench.
     - low
     - A write that waits through ``rst_n`` and was raised at least two ``reg_clk`` cycles before it rises
       serves the start-up after the reset. One raised after the first ``reg_clk`` edge that follows the rise
       serves the next restart, and between the two the order is free. The latch of DR-16 stays, and the RTL
       meets the rule with one cycle of margin.
     - bench run ``reset``: a MAIN_TAP write of carrier 2 raised during a 24-cycle ``rst_n`` pulse in
       mid-traffic, with the outputs and master coefficients against the model for a main tap at 13
     - bench passes, and the top's mutant check catches the ``release_count`` mutant in the ``reset`` run
   * - DR-22
     - In test mode the front end takes ``reg_rst_n`` straight from the pin. Under the random stimulus of DR-20 a
       pulse shorter than one ``reg_clk`` cycle, while ``reg_ack`` and ``reg_req`` were high, fell between two
       falling edges of ``reg_clk``. The RTL assertion ``ack_held_until_request_falls``, which samples there,
       saw ``reg_ack`` fall with no reset and fired. The interface gave no pulse width.
     - low
     - The interface allows a ``reg_rst_n`` pulse of any length. It resets the front end as a longer one does,
       and ``reg_ack`` falls with the pin. The assertion is also disabled while the reset synchronizer's second
       stage is low, which it is until the second rising edge of ``reg_clk`` after any pulse. Only the
       assertion changed.
     - bench run ``port_reset``: eight pulses of 3 to 14 ns before, across and after a rising edge of
       ``reg_clk``, four of them in test mode, each followed by a write in the next cycle and its read-back
     - bench passes. With the earlier assertion the run stops at its first test-mode pulse.

The MSE_NEW flags
-----------------

Each carrier has a flag in STATUS that a published MSE sum sets and a read of MSE_LOW clears. The flags came in
release 1.4, where they were made as a functional ECO on release 1.3's routed top, and the RTL carries them from
release 1.5 on. Their meetings were worked through cycle by cycle on the RTL change and the interface. The states
come from release 1.4's function run (E3), which ran the bench, coverage and mutants on the RTL that ``rtl/`` now
holds, with the bench of ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-23
     - A window's sum is published in the cycle in which a read of MSE_LOW n takes its snapshot, so the read
       returns the older sum. If the read's clear won, the flag would end clear and the new sum would never be
       announced, and software that polls by the flag would skip it.
     - medium
     - The publish wins over the read, so the flag stays set for the new sum. A read one cycle later returns the
       new sum and clears the flag. The interface gives both outcomes.
     - bench run ``register_map``: for every carrier, ten points that move the window's end by one cycle
       against an MSE_LOW read timed from the ports. At each point the flag must be set exactly when the read
       returned the older sum, and over the ten points the newer sum must come back up to one point and the
       older sum from the next on.
     - bench passes, newer sum at five points and older at five for every carrier. A copy of the RTL with the
       read winning fails at one point only (``make bench-bad-mse-new``).
   * - DR-24
     - A restart of carrier n falls in the cycle in which carrier n publishes a sum, which the run that the
       restart ends formed. If the publish won, the flag would announce that sum after the restart, and
       software would take it for the new run's first window.
     - medium
     - The restart wins. A window that would end after the restart's cycle is dropped, and the flag stays clear
       until the first window of the new run ends.
     - bench run ``register_map``: ten points for every carrier that move the window's end against a timed
       RESTART write. Every flag must be clear after each restart, MSE n must hold the older or the newer sum,
       and the newer sum must be kept up to one point and the older from the next on. The same run checks the
       flag clear within the first window of 8 symbols after a restart and set at its end.
     - bench passes, newer sum kept at five points and older at five for every carrier. A copy of the RTL with
       the publish winning fails at one point only (``make bench-bad-mse-new``).
   * - DR-25
     - ``reg_rst_n`` pulses while a read of MSE_LOW n is in flight. A read that reached the ``clk`` domain takes
       its snapshot and clears the flag, but the host never receives the sum.
     - low
     - None in the RTL, since the access takes effect once or not at all like any other. The interface tells
       software to read MSE_LOW n after such a reset whatever the flag shows.
     - no test. Whether the cut read reached the ``clk`` domain depends on the synchronizers and shows at the
       ports only through the flag.
     - not run
   * - DR-26
     - ``rst_n`` or ``reg_rst_n`` alone in mid-traffic with flags set, and an access in the first cycle after
       each. A flag cleared by ``reg_rst_n`` would hide a sum that software never read, and one left by ``rst_n``
       would announce a sum that the reset cleared.
     - low
     - The flags are kept in the ``clk`` domain's register file and reset only by ``rst_n``. A STATUS read in the
       first cycle after ``rst_n`` reads 0, and one after ``reg_rst_n`` reads the flags as they were.
     - bench run ``reset``: ``rst_n`` in mid-traffic with every flag set and a STATUS read raised in the first
       ``reg_clk`` cycle after it. Run ``port_reset``: ``reg_rst_n`` pulses in mid-traffic and in a hold, each
       followed by an MSE_LOW or STATUS read in the first cycle, with STATUS read in the hold after.
     - bench passes
   * - DR-27
     - Software clears OVERRUN by writing ones to STATUS. If MSE_NEW took such a write, a write of 0xFFFF would
       clear the flags of sums not yet read.
     - low
     - MSE_NEW is read only, and a STATUS write changes only the OVERRUN bits that it writes with 1.
     - bench run ``register_map``: STATUS written with 0xFFFF, and MSE_LOW of every carrier written, with every
       flag set, then STATUS read
     - bench passes

Release 1.5 changes
-------------------

The spare plan, the register file's gates and registered read path, the clock gate enables without
``!rst_n`` and the correlators' own ``run`` flip-flop were reviewed before the release run against the
requirements and the changed specification alone, by working concrete cases through them and running the
hook, the bench and small simulations on copies.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-28
     - The spare hook on the top's floorplan never ends. Row segments at one height (the spine and the
       17.76 um east strip) were paired with each other, so no group stood in the spine, and a 32.64 um group
       cannot stand in the strip. The coverage loop added groups far from a sample that it could never reach,
       until its stop at 1,000 groups.
     - high
     - Segments at one height form one row, a four-row group 16.80 um wide stands where no two-row group comes
       nearer, and a sample with no free place within a pitch is reported, not chased.
     - the top's floorplan in the release run; ``make check-spare-distance`` on both final databases
     - hook ends in 4.5 s with 84 groups on the top floorplan of the dev run of 9f0542b. In runs P27 and T29,
       and in the release run P31 and T33, it placed 33 and 84 groups, and the spare distance check passed at
       both levels (at most 133.2 and 125.2 um in P31 and T33)
   * - DR-29
     - The spare flip-flops' clock pins are tied low, so the CI check's ``check_setup`` reports 33 unclocked
       register pins and CI fails.
     - high
     - The CI check takes out a spare flip-flop's clock pin only while it sits on its group's tie net. Any
       other unclocked pin still fails.
     - CI step ``ci-flow``, and a probe that moved a functional flip-flop onto a spare tie net
     - CI passes, the probe fails
   * - DR-30
     - The reach rested on ``sg13g2_inv_2`` as the weakest driver and on two 150 um nets within 0.10 ns. The
       mix holds weaker cells (``sg13g2_o21ai_1`` 10.6 kohm, ``sg13g2_xor2_1`` 9.1 kohm), and with sign-off's
       capacitance scale and derate even two nets from ``sg13g2_inv_2`` add 0.112 ns. An old driver such as a
       data ``sg13g2_nand2_1`` adds 0.17 ns over 150 um of new wire.
     - medium
     - The specification budgets at sign-off's scale and derate. Long nets from a spare are driven by the strong
       kinds (two nets, one from ``sg13g2_buf_4``, add 0.087 ns), a weak kind drives a spare buffer of its own
       group, and the input is taken from the old net nearest the spare. A weak old driver on a critical path
       reaches about 85 um.
     - none. A rule for how a fix uses the mix, checked only when a fix is made
     - not run
   * - DR-31
     - The register file's snapshot lost its reset when it moved behind the read gate. After ``rst_n``, MSE_HIGH
       of a carrier read with no MSE_LOW before it returns the upper half of a sum that the reset cleared.
     - medium
     - A flag on the free clock, cleared by ``rst_n`` and set when a low half loads the snapshot, makes every
       high half read 0 until then. The interface says so.
     - bench run ``reset``: after the second reset, MSE_HIGH of every carrier and COEF_RE_HIGH of one word are
       the first wide reads
     - bench passes. The RTL before the fix fails five reads (0x06ff for 0x0000 at MSE_HIGH 0)
   * - DR-32
     - The specification told a fix to move only the spare flip-flop's clock pin. With its reset tied low it
       would stay at 0.
     - low
     - The specification names every pin that a fix moves: reset, data, clock and scan.
     - none, a rule for the fix
     - not run
   * - DR-33
     - The mix was argued from release 1.4's fix, but four groups can't hold it. Its 34 gates have 82 inputs
       and need about 48 two-input merges, where a group offers 11.
     - low
     - The specification gives the number of groups that the fix needs, six to eight, against about eleven
       within the reach of its area.
     - none, arithmetic in the specification
     - not run
   * - DR-34
     - The specification kept the spine and the east strip free for repeaters and pin buffers, while the hook
       places spares there.
     - low
     - The specification says that spares stand there too, because those cells need spares within reach, and
       that the strip's groups take about an eighth of its sites.
     - the top's placement in the release run, which must place every repeater and pin buffer
     - T29 and the release run's T33 placed every cell, and sign-off's placement check passed

State at the release run
------------------------

Release 1.4's run of commit 6a12415 (runs P22, T24 and E3), ``make signoff`` from a clean checkout, ran every
bench run, gate-level simulation, scan shift, floorplan check, global route and flat clock check that the entries
above name. DR-1 to DR-22 ran on release 1.3's RTL and bench, and DR-23 to DR-27 on the RTL and bench with the
flags, which that commit applied as patches to a copy. All of them passed. The partition and release 1.3's top
repeated their databases byte for byte, and the top with the flags caught 27 of 30 mutants and 15 of 20 control
mutants drawn in the three modules that the flags changed. All three configurations gave SIGNOFF PASS, and
``signoff run --release`` gave SIGNOFF PASS on each afterwards. Of the project's own checks only the RC
correlation check fails, on its per-net target, which ``signoff/pending`` lists with its figure and cause, so
release 1.4 is not signed off by its specification's definition. Release 1.5's release run will take every
entry on the one RTL.

Release 1.5's run of commit a9e234f (runs P27 and T29) ran every bench run and gate-level simulation that the
entries above name on the one RTL, and all of them passed. The partition gave SIGNOFF PASS, and the top failed
only its setup goal and the record (``runs/2026-12-22-release-1.5.rst``), so release 1.5 is not yet made.

Release 1.5's release run of commit 8404e4a (runs P31 and T33), ``make signoff`` from a clean checkout, ran
sign-off's bench runs and gate-level simulations at both levels, the scan shift, the floorplan, outline and spare
distance checks, the global routes and the flat clock check, and all of these passed. The landing checks of
``tests/ci.sh``, which other entries name, passed on a clean checkout of the same commit. Both levels gave SIGNOFF
PASS, and ``signoff run --release`` gave SIGNOFF PASS on each afterwards (``runs/2026-12-23-release-1.5.rst``).
DR-25 has no test, and DR-30, DR-32 and DR-33 are rules for a later fix; none of them was run. Of the project's own
checks the RC correlation check and the clock layer check's tree part at the top fail, which ``signoff/pending``
lists with their figures and causes.
