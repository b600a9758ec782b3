Verification notes
==================

The design is verified against the *Four-carrier LMS equalizer specification* by a bit-exact reference model in
Python and a self-checking testbench of the top level. The model (``model/equalizer_model.py``) decides sample
acceptance per clock edge and everything else per symbol, and ``model/make_cases.py`` writes the vectors of
each bench run under ``tests/cases/``. The partition is tested where it stands, inside the top, and a short bench
of its own drives its pins for the one rule that the top's register port cannot place at a given edge.

Bench runs
----------

Every run compares each output with the model, its exact 9-cycle latency and the values held between valid
outputs, checks the ``reg_ack`` handshake at every ``reg_clk`` edge, and compares register reads. The handshake
check lets ``reg_ack`` rise while ``rst_n`` is low only within 40 ns of the fall and for a request that was up
as it fell, and it lets ``reg_ack`` fall under a high request only across a ``reg_rst_n`` pulse. Coefficient
and MSE values polled during traffic must each equal one of the model's values for that word, never a mix.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - four carriers at full rate through a multipath channel with shifted phases, adaptation on, polls of the
       wide registers; prints ``FIGURE symbol_cycles`` and ``FIGURE latency_cycles``
   * - ``workload_shift``
     - the workload with carrier 0 moved by 8 cycles; carrier 1's vectors equal the workload's
   * - ``gaps``
     - random sample spacing, offers inside 8 cycles, QAM 1 to 5 and the fields that act as them, MSE windows,
       configuration changes in a hold, every master coefficient read at the end
   * - ``reset``
     - ``rst_n`` in mid-traffic with samples continuing and lane-memory writes and MAC sums in flight, a read in
       the first ``reg_clk`` cycle after, a reset taken in test mode with every output checked at its reset
       value, a release of ``rst_n`` in test mode in mid-traffic, two cycles ahead of a functional release,
       and a MAIN_TAP write acknowledged just before ``rst_n`` falls with ``reg_req`` held through the
       reset, which must not be performed again. A MAIN_TAP write raised during a 24-cycle ``rst_n`` pulse must
       serve the start-up after it (DR-21). Then 31 writes see ``rst_n`` fall 40 to 130 ns after their request,
       and each must read back as lost with the reset if acknowledged before ``rst_n`` rose and as written
       otherwise. At least one must be acknowledged after the fall (DR-20).
   * - ``port_reset``
     - sixteen ``reg_rst_n`` pulses at different points of an access, including master reads waiting behind
       four block ends, and eight pulses of 3 to 14 ns before, across and after a rising edge of ``reg_clk``,
       four of them in test mode (DR-22). Each is followed by a write in the first cycle and its read-back.
   * - ``error_taps``
     - outputs on decision levels except one symbol per carrier, and the taps that its error reaches
   * - ``transfer``
     - a constant 32-symbol pattern at full rate with every tap read after each block, and restarts of all
       carriers with a swap pending while ``reg_req`` stays high long after the acknowledge
   * - ``step``
     - step size 15 with a small constant correlation over 66 blocks, and STEP written during a transfer
   * - ``saturation``
     - leakage with L of 1, 3 and 15, and saturation of outputs, errors, master and filter coefficients
   * - ``loads``
     - coefficient writes after an update and back to back, ADAPT 0 with leakage set, restarts with new
       MAIN_TAP values
   * - ``register_map``
     - every reset value, field masks, write-1-to-clear, write-only and unlisted addresses
   * - ``overrun``
     - back-to-back restarts that hold off other carriers' updates, OVERRUN and its clearing, and recovery

Partition bench
---------------

The STEP field is taken at the edge that accepts x(32b+1). At the top a STEP write reaches the partition through
the register port's synchronizers, so the bench there cannot make ``cfg_step`` change at one chosen edge, and
the specification only promises the new value for a write acknowledged 8 cycles before that edge. The partition
bench (``tb/carrier/carrier_equalizer_tb.sv``, run ``step_sampling``) drives ``cfg_step`` directly:

* every coefficient in both banks is 0 and QAM is 1, so y is 0, both decisions are 1 and both errors are 16,
  and every output, decision and error is checked with its 9-cycle latency,
* x(n) is (256, -384) every 8 cycles, so x3 is (2, -3) and each product adds -16 to A_i and 80 to A_q,
* ``cfg_step`` changes one edge before, at and one edge after the edge that accepts x(32b+1), in blocks 1 to 4,
  and one of those values lasts a single edge,
* after each of six blocks all 32 holding values are read through ``acc_read`` and compared with
  u_b = A >>> s_b and the remainder A - u_b 2^s_b, worked from the specification in the bench.

It is listed in ``signoff/carrier_equalizer.toml`` as an extra bench. Signoff runs it for mutants (and, by its
help, for coverage) but not in the bench check, and does not count it at a release. The run takes 13 us of
simulated time. With it the partition's coverage is 100% of lines (401 of 401) and 99.1% of branches (110 of
111), the same as the top bench gives alone.

At release 1.0 the twelve runs took about 7.4 s of RTL simulation together, and coverage was 99.9% of lines
(823 of 824) and 99.4% of branches (319 of 321) at the top, and 100% and 99.1% in the partition. The later
sections give the figures after the clock gates and the MSE_NEW flags. The model has 27 unit tests of its own
against values worked from the specification (``model/test_model.py``, ``make model-test``).

Partition assertions and random starts
--------------------------------------

The partition carries three assertions. Simulators evaluate them, and synthesis reads the RTL without them.

.. list-table::
   :header-rows: 1

   * - Module
     - Message
     - Check
   * - ``lane_memory``
     - lane memory ports on one word
     - the write and read ports never reach one word in the same cycle, since the macro has no conflict handling
   * - ``tap_sequencer``
     - bank flip away from a block boundary
     - the read bank changes only between the tap 0 read of symbol 32j - 1 and the tap 7 read of symbol 32j
   * - ``correlator``
     - correlator error index differs from the sample index less two
     - while x(m) is the newest sample, m errors have been loaded modulo 32, so that the correlators apply
       e(m - 2)

Sign-off's gate-level runs start from random register values. In Verilator the same start is
``--x-initial unique`` with ``+verilator+rand+reset+2``, and with it the released RTL fired all three
assertions at the first rising edge of ``clk`` (3.6 ns). Over 200 seeds of the partition bench, 38 runs failed.
The bank flip check fired in 33 of them, the error index check in 11 (21 times over the two lanes) and the lane
memory check in 1. The top bench's ``gaps`` run failed in 10 of 40 seeds, through the bank flip and error index
checks of all four partitions.

The cause lies in how the simulation starts, and not in the design. Both benches hold ``rst_n`` low from time
zero, so the asynchronous resets see no falling edge. Every register therefore keeps its start value until the
first clock edge. This includes the partition's reset register, whose output is ``reset_n``. At that edge the
checks sampled a ``reset_n`` that could read 1, together with random schedule, counter and enable registers.
The reset reaches those registers at that same edge. Each one either takes its reset branch or is cleared as
``reset_n`` falls just after the edge. In silicon the clear acts on the level, so the registers are cleared for
as long as ``rst_n`` is low.

Each check therefore skips the first clock edge. A register used only by the assertion (``clocked``) is 0 at
time zero and is set by the first edge. ``rst_n`` stays low for at least 8 cycles, so from the second edge on
``reset_n`` and every reset register hold their reset values. A simulation that started with ``rst_n`` high
would still see the checks act on the random state, since nothing has reset it.

* ``make bench-random-start`` builds both benches with random starts. It runs ``step_sampling`` from 64 seeds
  and from all ones, and the top bench's ``gaps`` from 16 seeds. All 81 runs pass, and no assertion fires.
* ``make bench-random-start-bad`` runs the same commands on a copy of the RTL in which
  ``tests/cases/random_start/checks_from_first_edge.patch`` takes the skip out. The target requires the bank
  flip and error index messages from both benches. In our run the partition bench reported the bank flip 16
  times, the error index 11 times and the lane memory once, and the top bench reported 5 failed assertions.

The skip does not reach the netlist, and yet the netlist is not unchanged. ``clocked`` has no load besides the
assertion, so synthesis removes it. With the skip only in ``lane_memory`` and ``tap_sequencer``, the netlist of
``make synth-carrier_equalizer`` equals the release's except for its source-line attributes. The register in
``correlator`` is also removed, but adding it changes the order in which Yosys keeps that module's cells, and
ABC then maps the logic differently. Every form of the change that we tried moved the mapping, even a
declaration with its ``initial`` alone. The new netlist has 16,813 logic cells instead of 16,803. It has the same
48 clock cells and the same 2,881 flip-flops, although one of two merged duplicate flip-flops now carries the
other's name. The two netlists were not proved equal, so the partition's back end and sign-off must run again
before this RTL is released.

Mutants
-------

At the top 27 of 30 mutants are caught, and 20 of 20 in control logic, with the bench of DR-20 to DR-22. The
27 include a redrawn mutant in place of the lost reset of ``partial_start`` in a MAC lane, which signoff sets
aside once its analysis finishes. If that analysis does not finish, the score is 26 of 30, which still meets
the bar of 26.

The partition's draw in release run P22 gives the figures below. Sign-off counts the partition bench in a full
run but leaves it out at a release, so ``signoff run --release`` on the same build counts one mutant fewer in
control logic. Both meet the bars of 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run P22
     - ``--release`` on P22
   * - all modules
     - 30 of 30
     - 30 of 30
   * - control logic
     - 18 of 20
     - 17 of 20

``make function-carrier_equalizer`` on the RTL with the assertion change above draws the same mutants. It counts
30 of 30 and 19 of 20, or 18 of 20 without the partition bench, because there sign-off's analysis set mutant 103
aside and redrew mutant 111 in its place.

The analysis runs under a limit of 21 s of CPU time. The sign-off logs show the same limit at patience 1, 3 and
6, so the patience setting does not extend it. The same search, step for step, took 9.7 s, 11.2 s and 16.0 s
of CPU time in three runs as the load of the machine varied, and in a fourth run it did not finish within the
limit and left 25 of 30. The set-aside therefore needs a quiet machine during ``make signoff``'s function checks, and
the bar no longer depends on it.

Three survivors, and the set-aside one, change no output that the specification defines, for the reasons below.
Copies of the RTL with each mutant were compared with the design outside the bench on random stimulus within
the specification, both resets at random times included, for 40 seeds of 300 us each, and these four showed no
difference at any port. These comparisons are not part of the project's checks.

* The lost reset of ``partial_start`` changes the flip-flop only between the fall of the reset and the next
  clock edge. The lane's accumulator is gated off in that time, and the first sum after the reset starts afresh.
* The lost reset of a partition's lane-memory write enable lets a write that is under way when ``rst_n`` falls
  finish at the next edge. The start-up then writes every word of both banks before any read.
* An inverted clock at one correlator state gate writes the tap's state at the falling edge, half a cycle
  early, with the same enable and data. The state is next read at least seven cycles later, because the
  schedule never serves one tap in two cycles in a row.
* The request tag of the register port is redundant at the specified clocks. The front end raises a new request
  only after the ``clk`` side reports idle, the ``clk`` side drops an access whose request falls, and its
  acknowledge falls a cycle before idle rises. An acknowledge of an old request therefore never meets a new
  one, also in test mode, where the front end leaves reset without its synchronizer.

The partition's survivors are mutants 99 and 103 in run P22, and mutant 110 as well at the release.

Mutant 110 inverts ``accept`` in the ``step_load`` of the first lane's correlator. The lane then takes STEP in
every cycle after x(32b) is accepted, up to the edge before the one that accepts x(32b+1), instead of at that
edge. Only a change of ``cfg_step`` at the accepting edge shows the difference. The partition bench makes that
change in block 1 and catches the mutant, in run P22 and in ``make function-carrier_equalizer``. At the top, STEP comes through the register
port, and the specification promises the new value only for a write acknowledged 8 cycles before the edge, so
the top bench cannot catch the mutant within the specification. ``make bench-mutant-step-load`` applies
``tests/cases/mutants/partition_step_load_accept.patch``. On the patched RTL ``step_sampling`` fails with 96
errors, and the first one is ``block 1 (s = 5) lane 0 tap 0 axis 0: u = -64, expected -16``, since the lane
took the step of 3 from the edge before. The patch inverts ``accept`` in both lanes, while the mutant inverts
it in the first lane only.

Mutants 99 and 103 each remove the reset of a valid flag whose own input is reset. The flag is ``y_valid`` in the
lane combine for 99 and ``partial_valid`` in the first MAC lane for 103. Such a flag can differ from the design
only from the fall of ``reset_n`` to the next rising edge of ``clk``, where it takes its input's reset value.
The same holds from a random start until the second edge. ``rst_n`` must stay low for at least 8 cycles, so
everything the flag feeds besides its clock gate is still held in reset at that edge.

* ``y_valid`` reaches only the slicer. There it enables the decision registers, which have no reset, and sets
  ``decision_valid``, which is held in reset. The decision registers can take one more symbol. After the reset
  the output and error registers load only on ``decision_valid``, which follows a new ``y_valid``, and the
  decision registers take that new symbol at the same edge.
* ``partial_valid`` enables the lane accumulator, whose sum and carry have no reset, and it feeds ``sum_valid``,
  which is held in reset. The accumulator can take one more product. After the reset ``lane_combine`` reads the
  accumulator only on ``sum_valid``, and the first sum starts at ``partial_start``, which replaces both the sum
  and the carry.
* In test mode each flip-flop takes its reset from the pin, and the same two points hold. In scan shift, where
  ``scan_en`` is high, the chains carry the patterns and the specification defines no functional output. The
  RTL has no chains, and there it loads every gated register while ``scan_en`` is high, so the extra symbol or
  product can reach ``out_i`` and ``out_q``. In ``make function-carrier_equalizer`` sign-off's analysis found
  103's difference only with a clock gate's test pin high, and set it aside. In P22 that analysis did not
  finish, and 103 stayed a survivor.

``make bench-mutant-lost-resets`` applies ``tests/cases/mutants/partition_y_valid_reset.patch`` and
``partition_partial_valid_reset.patch`` (the second to both lanes). It then runs the partition bench and the top
bench's ``reset`` run on each copy, and all four runs pass. A probe outside the project's checks found that the
``reset`` run lowers ``rst_n`` with ``y_valid`` high 3 times and with ``partial_valid`` high 48 times, counted
over the four partitions and their lanes, so that run reaches the window. An earlier comparison, also outside the
project's checks, drove copies of the partition RTL with each lost reset (for 103 in both lanes) and the unchanged
RTL. Both got random traffic and 1,498 ``rst_n`` pulses of 8 to 30 cycles, a quarter of them in test mode, over
40 seeds of 60,000 cycles each. ``scan_en`` was held low, and neither copy differed from the RTL at any port. The
same comparison with mutant 110 differed in every seed.

A release count with bit 3 inverted, which survived before DR-21, starts the start-up after ``rst_n`` four
cycles early and latches MAIN_TAP before a write that waits through the reset. The ``reset`` run now catches it.

Survivors of the release 1.4 draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw on the RTL that now stands in ``rtl/``, with MSE_NEW and revision 2 (``make function-equalizer``),
catches 27 of 30 and 20 of 20 in control logic. Four mutants, two in each draw, were proved equivalent and the
lost reset of ``partial_start`` was set aside, and all five were redrawn. The three survivors are the same as in
the top's draw of release 1.4, and none of the ECO draw's survivors below is drawn.

The top's draw of release 1.4 left the three survivors of release 1.3 listed above: the lost reset of a
partition's lane-memory write enable, the inverted clock at one correlator state gate, and the request tag held
at 0 (``if (host_request)`` stuck at 0 in the logic of ``request_tag``). Their reasons stand. For the tag we
worked the closest case again, a ``reg_rst_n`` pulse in test mode, shorter than a ``reg_clk`` cycle, that cuts a
request just passed on. The ``clk`` side can still take that request up to three ``clk`` cycles later, after
the front end has sampled idle as high, and the front end then raises its next request at the fourth rising
edge of ``reg_clk`` after the pulse. By then the old request has fallen in the ``clk`` domain, so a master
access is granted in its first cycle of waiting or dropped, and its acknowledge has fallen at least 7 ns before
that edge. No acknowledge of the old request therefore meets the new one at the specified clocks.

The ECO draw of release 1.4, on the RTL that now stands in ``rtl/``, left eight survivors. One is now caught,
and seven change no port in the functional mode or in scan shift:

* ``test_mode`` held at 0 at the top's reset synchronizer makes a reset released in test mode end two cycles
  late, as a functional release does. The ``reset`` run now releases ``rst_n`` in test mode in mid-traffic and
  holds every carrier's valid high at every edge from edge 311, so each carrier's first sample must be taken at
  edge 318, as the interface notes state. ``make bench-mutants`` applies
  ``tests/cases/mutants/reset_test_mode.patch`` to a copy of the RTL, and the ``reset`` run fails there with
  every carrier's first output 17 cycles after its sample.
* ``!rst_n`` dropped from the error gate's enable in a monitor. Behind that gate the errors have no reset and
  the sum of squares is reset asynchronously without a clock edge. The errors are loaded at the edge after
  ``err_valid``, the sum at the next edge, and both are read only while ``square_valid`` is high, which starts at
  that same edge. A value is therefore always loaded before it is read.
* ``scan_en`` inverted at the window gate's test enable, and ``!rst_n`` held at 1 in its enable. Each only
  clocks the window registers in more cycles. In a cycle whose enable is low, with ``run`` high and
  ``square_valid`` low, their process assigns nothing, so they keep their values. The RTL has no scan path
  and ties ``scan_out`` low, so scan shift shows no difference either.
* ``run`` held at 1 in ``error_valid & run``. ``square_valid`` can then rise while ``run`` is low, from the error
  of a symbol in flight at a restart. While ``run`` is low the window logic clears its count and sum ahead of
  ``square_valid`` and ``publish`` stays low. ``run`` stays low for the whole start-up, far longer than the 16
  cycles in which a symbol in flight can give an error, so ``square_valid`` has fallen before ``run`` rises.
* The lost reset of a monitor's ``square_valid``. Its input is reset, so it falls at the first ``clk`` edge in
  reset. Until then ``run``, which is reset, is low, so nothing is published and the window registers are held
  in reset.
* The lost reset of the register file's ``acknowledge_tag``. It is loaded in ACCESS, two edges before
  ``acknowledge`` can rise, and the front end reads the tag only with the acknowledge.
* The register file's request capture inverted, so that address, direction and write data are taken in every
  cycle except the one that first sees the synchronized request. The front end changes them only at the edge
  at which it raises its request, two or three ``clk`` edges before that cycle, and the copy taken in those
  edges equals the one taken in the cycle. They stay stable until the ``clk`` side reports idle again, also
  across a ``reg_rst_n`` pulse, as worked above for the request tag.

Copies of the RTL with each of the ten survivors that we give reasons for, applied in every instance of its
module, pass all twelve runs. These runs support the reasons but prove nothing, and they are not part of the
project's checks.

Survivors of runs T29 and T33
-----------------------------

Run T29 drew mutants over the whole RTL of release 1.5's design. The partition caught 30 of 30 and 18 of 20 in
control logic (P27), the top 27 of 30 and 20 of 20. The partition's two control survivors are the lost resets of
``y_valid`` in the lane combine and ``partial_valid`` in the first MAC lane, the changes of mutants 99 and 103
above, and the reasons there hold for them. The top's three survivors change no port in any mode that the
specification defines, for the reasons below. No port-level test can catch them, so they stand as survivors
with these reasons.

* ``u_carrier2.write_enable`` never reset (``rtl/carrier/carrier_equalizer.sv``, line 158). The flag then holds
  from the fall of ``reset_n`` to the next rising edge of ``clk``, and at that edge the lane memory can take one
  more write, of the word and data of the last coefficient write before the reset. At the same edge the flag
  takes ``coef_write``, which the top's update engine holds low in reset. After every reset the start-up writes
  zeros to every word of both banks of every lane, and then the main taps, before the carrier runs and its lane
  memories are read (``rtl/top/update_engine.sv``, "START-UP SEQUENCE"). The extra write is therefore overwritten
  before any read. From a random start the flag is also random until the first edge, with the same effect.
* A partition correlator's clock inverted at the clock pin of one tap's state gate (``rtl/common/clock_gate.sv``,
  line 9, at ``g_lane[1].u_correlator.g_tap[3].u_state_gate`` of the first carrier). The gate's latch then
  opens while ``clk`` is high and its output rises at the falling edge of ``clk`` in each cycle in which the
  gate's enable is high. The tap's state registers take the same data half a cycle early, since that data
  comes from flip-flops on the rising edge. A reader sees the difference only if it samples the tap's state at
  the rising edge that ends the cycle of the write. The correlator reads a tap's state two cycles before it
  writes it, and the tap's next read comes at least eight cycles later. While ``run`` is low every tap writes
  zeros, and the sum that a read takes then is never written back, since ``new_valid`` follows ``run``.
* The register port's ``if (host_request)`` stuck at 0 in the logic of ``request_tag``
  (``rtl/top/register_port.sv``, line 87). The tag then never toggles, the register file echoes 0, and the
  front end's completion no longer compares tags. On the ``clk`` side ``acknowledge`` falls one edge before
  ``idle`` rises, and both pass one synchronizer, so the front end leaves WAIT_IDLE only after the acknowledge
  of the last request has fallen. In simulation no acknowledge of an older request is ever seen in BUSY, and the
  tag never decides. The tag guards against the synchronizer's bits settling in different cycles after
  metastability, which a two-state simulation does not produce.

Run T33, the release run of commit 8404e4a, drew over the same RTL. The top's draw left the same three
survivors, with 27 of 30 and 20 of 20 caught. The partition caught 30 of 30 and 18 of 20 in control logic (P31).
Its two control survivors are the lost reset of ``y_valid`` in the lane combine, as in P27, and one that P27's
draw did not leave:

* ``'epoch == 2'd0'`` inverted in the logic of the first lane memory's read enable
  (``rtl/carrier/tap_sequencer.sv``, line 116). The memory then reads while the address rests on tap 0 in
  epochs 1 to 3, and does not read in epoch 0, before the first sample of a run. A read at rest gives the word
  that the walk's last read gave, since the address and the bank stay as they were and no write reaches the
  read bank while the carrier runs, so the memory's output does not change. The read that epoch 0 loses gives
  the tap 0 word that the first fetch after the accept of x(-1) takes. That fetch completes the sum of the
  sample before x(-1), which the lane computes only as a by-product: the sequencer raises ``fetch_emit`` first
  at the accept of x(0), and the update takes errors from epoch 2 on. The emitted sum of x(-1) takes its tap 0
  word from the last read of its own walk, which the change leaves in place. No output, error or update
  therefore sees the lost read.

``make bench-mutant-survivors`` applies ``tests/cases/mutants/partition_write_enable_reset.patch``,
``partition_state_gate_clock.patch``, ``partition_read_enable_epoch.patch`` and ``top_request_tag_held.patch``.
The first three change every partition, the second every lane and tap, and the third both lanes where the
draw changed only the first. It runs the partition bench and the top bench's twelve runs on each copy, and all
52 runs pass. The four-state simulation also passes with the third change, with no unknown output. A probe
outside the project's checks, on copies of the RTL, found the following:

* The ``reset`` run lowers ``rst_n`` with a partition's ``write_enable`` high 123 times, so that run reaches the
  first mutant's window.
* Over the twelve runs, no correlator reads a tap's state in the cycle of its write, in 524,480 state reads over
  the correlators.
* No completion in BUSY meets an acknowledge whose tag differs from the request's, in 8,131 completions.

These runs support the reasons but prove nothing, and the probe is not part of the project's checks.

The survivors of the release 1.4 draws above were drawn on the RTL before the register file's gates came back
and before the clock gate enables lost ``!rst_n``, so the entries that name those terms describe that RTL.

Clock gates and the lane memory's read enable
---------------------------------------------

Release 1.3 puts 596 of the top's 1,105 flip-flops behind 12 clock gates and lets a lane memory read only while
its tap address walks. The testbench is unchanged. Each gate opens on the condition under which its registers
loaded before, or, for the monitors' errors and squares, the update engine's holding, merge and capture
registers and the master memory's read data, on the valid flag of the only stage that reads them.

A simulation that holds ``rst_n`` low from time zero gives ``negedge rst_n`` no event, so a flip-flop with an
asynchronous reset is reset there only at a clock edge. We keep every gate's enable free of ``rst_n`` and keep
the benches' reset held from time zero, because the random-start runs and their bad case rely on it:

* The monitors' sum of squares has no reset, since it is read only while ``square_valid``, which is reset, is
  high.
* The window gate opens while ``run`` is low, and ``run`` is reset on the free clock, so the window registers
  are reset from the second edge in reset.
* The start-up gate opens while the release count is away from its end, and at its end the start-up that the
  engine's state and start-up requests ask for in reset opens it, so it is open in reset whatever the count
  holds.
* The register file's gated registers have no reset. Registers with reset values stay on the free clock.

``make four-state`` passes with every gated register's reset term taken out of the enables, and the random
start runs (``make bench-random-start``) pass from 81 random or all-ones starts.

* The twelve runs pass on the RTL, and at the top the coverage is 99.9% of lines (826 of 827) and 99.1% of
  branches (320 of 323). The branch newly missed is the implicit else of the monitor's
  ``else if (square_valid)``, which its gate makes unreachable.
* The mutant scores are those of the release run in the table of the README. A mutant that only holds a
  gate's enable high changes no output, and signoff's proof replaces such a mutant by its own description of
  power-saving enables.
* The register file's request capture and read path are behind two gates again, with the decoded address
  registered in ACCESS and the read data taken in DONE. The twelve runs, coverage and mutants pass
  (``make function-equalizer``), and the ``register_map`` sweeps of MSE_LOW reads now read the newer sum at six
  points and the older at four, since the read takes its snapshot one cycle later after the request arrives.
  ``make bench-bad-mse-new`` still fails each reversed priority at its meeting point.
* A version with two more gates in the register file and the release 1.2 top were simulated side by side
  through the twelve runs outside the bench, comparing every top output and the buses to the partitions at
  every clock edge, with no difference. The same comparison with the holding gate's enable moved a stage early
  gave 613 differences. The register file's gates were taken out afterwards for timing, and the comparison was
  not repeated. It is not part of the project's checks.
* The lane memory's read port was enabled whenever the carrier ran, and re-read tap 0 while waiting for the next
  sample. It is now enabled while the tap address walks and before a run's first sample. The macro keeps its
  last read word while its read port is idle, so the word at rest is the one that the walk's last read gave. A
  running carrier's coefficients are written only into the bank that it does not read, and the start-up writes
  both banks before any read. In release 1.2, whose read port was enabled at rest, the memory's assertion
  against a write to the word being read never fired in the twelve runs. The partition's runs, coverage and
  mutants pass with the change.

MSE_NEW flags
-------------

The model predicts STATUS in full. A window's end sets its carrier's flag, and a read of MSE_LOW, a restart
and ``rst_n`` clear it. The bench's polls read MSE_LOW at times that the vectors do not fix, so after a polled
segment a flag that a window may have set is unknown, and the generator refuses a STATUS read until a read of that
carrier's MSE_LOW, a restart or a reset has made it known again.

The flags added no bench run, and three of the twelve runs carry their checks. Elsewhere the vectors changed
only by the new field and the expected values that the flags move: ID reads 0xE422 in ``register_map``, and the
two STATUS reads of ``port_reset`` expect every flag set by the windows that end with x(255) and x(511).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of the flags
   * - ``register_map``
     - windows of 1, 2, 4 and 8 symbols set every carrier's flag, each carrier's MSE_LOW read clears its own flag
       and no other, and reads of MSE_HIGH, MSE_WINDOW, a coefficient and STATUS, writes of STATUS (0xFFFF) and of
       MSE_LOW leave the flags. A restart of carriers 0 and 2 clears only theirs, which stay clear in the first
       window of 8 symbols and are set at its end. MSE_WINDOW written to 0 four symbols into a window of 8
       leaves that window whole, and every window of one symbol after it sets the flag again. The two sweeps of
       DR-23 and DR-24, and ID.
   * - ``reset``
     - ``rst_n`` falls in mid-traffic with every flag set, two cycles after carrier 0 accepts the last sample of
       a window. A STATUS read raised in the first ``reg_clk`` cycle after the reset reads 0, and the flags stay
       clear in the traffic after it.
   * - ``port_reset``
     - with every flag set, two ``reg_rst_n`` pulses in mid-traffic are each followed by an MSE_LOW read in the
       first ``reg_clk`` cycle, and two more in a hold by a STATUS and an MSE_LOW read. Only the carriers that
       were read lose their flags.

The sweeps need an access to reach the ``clk`` domain in a known cycle, which the two clocks' drift and the
synchronizers decide, and the bench must not look inside the design. A segment with timed requests therefore
starts at the edge where the first request's second rising ``reg_clk`` edge after ``reg_req`` rises, at which
the front end passes it on, falls 2.5 to 4.5 ns into its ``clk`` cycle. Later timed requests of that segment
stand a multiple of 11 ``clk`` cycles (four ``reg_clk`` cycles) away and keep at least 1 ns from every ``clk``
edge, which the bench checks. Each request then reaches the register file in the same cycle of its segment in
every run. The window's last sample moves by one cycle from point to point over ten points, and the bench
requires each carrier's outcomes to change exactly once, from the newer sum to the older. The flag must agree
with the outcome at every point of the read sweep and be clear at every point of the restart sweep. A probe
outside the project's checks looked at the publish pulse, the register file's state and the restart pulse. Over
the read sweep's points the publish fell from 5 cycles before to 4 cycles after the read's snapshot, and over the
restart sweep's from 4 cycles before to 5 cycles after the restart, so both sweeps include the meeting cycle.

Release 1.4's function run (E3) ran on the same RTL and bench, which were then patches applied to a copy. The
twelve runs passed in 5.4 s of RTL simulation, and every sweep of every carrier read the newer sum at five points
and the older at five. Coverage was 99.9% of lines (831 of 832) and 99.1% of branches (320 of 323), with the
points that release 1.3 leaves. Mutants were drawn only in the modules that the flags change (``equalizer``,
``register_file`` and ``mse_monitor``), since the others kept their release 1.3 results. 27 of 30 were caught
and 15 of 20 in control logic, and one more in control logic was proved equivalent. The eight survivors change
no output that the specification defines, or only one that it leaves open:

* three clock gate enables in the monitors (``!rst_n`` held at 0 in the error gate, ``!rst_n`` held at 1 and
  ``scan_en`` inverted in the window gate) change only when the gated flip-flops are clocked. Clocked more often
  they hold their values, and those behind the error gate, left unclocked in reset, are loaded before they are
  read,
* the lost reset of a monitor's ``square_valid``, and ``run`` held at 1 in its ``error_valid & run``, matter
  only while ``run`` is low, when the window logic is cleared and no sum is published,
* the lost reset of the register file's ``acknowledge_tag``, since the request tag is redundant at the
  specified clocks (see the mutants of release 1.3 above),
* the register file's write data taken in every cycle but the one that sees the request, since the front end
  holds the data stable from before the synchronized request rises until the acknowledge,
* ``test_mode`` held at 0 at the top's reset synchronizer, which changes only how the top leaves reset when
  ``rst_n`` rises with ``test_mode`` high. No run of E3's bench released ``rst_n`` in test mode. The ``reset`` run
  now does, and catches this mutant (see Mutants).

``make bench-bad-mse-new`` builds the bench in Verilator on two copies of the RTL with the priorities of DR-23
and DR-24 reversed (``tests/cases/mse_new/``). The ``register_map`` run fails on each with exactly one error,
the STATUS read of the sweep point where the publish meets the read or the restart. It builds with the kit's
cell and memory models rather than sign-off's, and runs only ``register_map``.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - four-state simulation of the top RTL in Icarus, no unknown control output after reset
     - ``make four-state``
     - passes, and ``make four-state-bad`` shows it failing on a reset stage without its clear
   * - scan shift through all 18 chains on the final netlists with ``rst_n`` high
     - ``make check-scan``
     - 18 of 18 chains intact (run T23)
   * - netlist cells by role
     - ``flow/check_cells.py`` in every synthesis and placement target
     - passes, and ``make check-cells-bad`` shows it failing
