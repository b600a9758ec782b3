Verification notes
==================

The design is verified against the *Four-carrier LMS equalizer specification* by a bit-exact reference model in
Python and a self-checking testbench of the top level. The model (``model/equalizer_model.py``) decides sample
acceptance per clock edge and everything else per symbol, and ``model/make_cases.py`` writes the vectors of
each bench run under ``tests/cases/``. The partition is tested where it stands, inside the top.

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
       value, and a MAIN_TAP write acknowledged just before ``rst_n`` falls with ``reg_req`` held through the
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

The twelve runs take about 7.4 s of RTL simulation together. Coverage is 99.9% of lines (823 of 824) and 99.4%
of branches (319 of 321) at the top, and 100% and 99.1% in the partition. The model has 25 unit tests of its own
against values worked from the specification (``model/test_model.py``).

Mutants
-------

At the top 27 of 30 mutants are caught, and 20 of 20 in control logic, with the bench of DR-20 to DR-22. The
27 include a redrawn mutant in place of the lost reset of ``partial_start`` in a MAC lane, which signoff sets
aside once its analysis finishes. If that analysis does not finish, the score is 26 of 30, which still meets
the bar of 26. The partition's draw passes with 30 of 30 and 17 of 20.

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

A release count with bit 3 inverted, which survived before DR-21, starts the start-up after ``rst_n`` four
cycles early and latches MAIN_TAP before a write that waits through the reset. The ``reset`` run now catches it.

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
     - 18 of 18 chains intact (run T9)
   * - netlist cells by role
     - ``flow/check_cells.py`` in every synthesis and placement target
     - passes, and ``make check-cells-bad`` shows it failing
