Register port and engine timing read in RTL simulation
======================================================

The interface and the specification now give the register port's acknowledge bounds, the engine's job lengths
and the cycles at which flags and partition outputs move. Those sentences were checked against the RTL of
release 1.5 (commit 8404e4a, the same in 10a23ba) in Verilator simulations of the top with a probe bench. The
probe is not in the repository and is not a test of the project: it logged, at each rising edge of ``clk``,
the partitions' accepts, ``acc_ready``, ``coef_swap``, ``coef_bank``, ``swap_overrun``, ``cfg_run``, the
engine's job starts and ends, STATUS.BANK, OVERRUN, MSE and MSE_NEW, and it timed each access at the register
port from the rise of ``reg_req`` to the rise of ``reg_ack``. ``clk`` ran at 7.273 ns and ``reg_clk`` at 20 ns.
The simulation models no synchronizer that resolves late.

Engine and partition timing
---------------------------

Four carriers took samples in phase, one every 8 cycles, with restarts of one carrier at edge 1,400, of three at
3,000 and of two at 5,000, and in another run 600 restarts of single carriers at random times.

===========================================================  ============================  ==================
Event                                                        Two lanes                     Three lanes (copy)
===========================================================  ============================  ==================
``acc_ready`` after the edge that accepts x(32b+33)          11 cycles (96 of 96)          11 cycles
A service's start cycle after the edge of ``acc_ready``      2 cycles                      2 cycles
Four carriers ending together, start cycles                  2, 41, 80, 119                2, 57, 112, 167
A block service                                              39 cycles                     55 cycles
Start-up of one, two, three and four carriers                78, 78, 102, 134 cycles       110, 110, 110, 134
Next job after one ends                                      the next cycle                the next cycle
``coef_bank`` and ``swap_overrun`` after x(32k - 1)'s edge   1 cycle                       1 cycle
STATUS.BANK and OVERRUN after x(32k - 1)'s edge              2 and 3 cycles                2 and 3 cycles
``out_valid`` and ``err_valid`` after x(n)'s edge            9 cycles                      9 cycles
MSE and MSE_NEW after the edge of the window's last sample   12 cycles                     12 cycles
===========================================================  ============================  ==================

The three-lane column comes from a copy of the RTL with ``LANES`` = 3 in the package. With four carriers in
phase no block update overran in either copy; overruns came only after the restarts' start-ups, as the
specification describes. Across the random restarts ``acc_ready`` rose at most one edge after the edge that
lowered ``cfg_run`` (9 of 31 cases at one edge after, none later), and a ``coef_swap`` taken at the edge that
accepts x(32k - 1) flipped the bank one cycle later. A swap taken one edge later was not produced by the engine
in these runs, so the sentence on a later pulse rests on reading ``tap_sequencer``.

Register port
-------------

Accesses of random kind and address ran back to back, with a host that raised each request 0.5 to 40 ns after
``reg_ack`` fell and lowered it 0.5 ns after ``reg_ack`` rose, or one ``reg_clk`` edge later, at five phases of
``reg_clk``; one run pulsed ``rst_n`` 400 times and one pulsed ``reg_rst_n`` 1,500 times, with a request
raised 0.5 to 19.5 ns after each rise of ``reg_rst_n``.

==========================================================  =========================================
Case                                                        Longest, from the rise of ``reg_req``
==========================================================  =========================================
register access, no reset                                   139.5 ns (6 ``reg_clk`` + 5 ``clk``
                                                            cycles is 156.4 ns)
master memory access, engine running                        1,320 ns
register request waiting through ``rst_n``, or raised       167.3 ns from the second rising edge of
before the front end saw the block leave reset              ``clk`` with ``rst_n`` high
register request raised after ``reg_rst_n`` rises           211.5 ns
edge that takes a read's value, before ``reg_ack`` rises    2.0 to 3.0 ``reg_clk`` cycles
==========================================================  =========================================

A register request raised just after the block left reset took up to 166 ns from its own rise, beyond a bound
of 5 ``reg_clk`` plus 8 ``clk`` cycles (158.2 ns), because the front end waits there for the ``clk`` side to
report idle, which it cannot do in reset. The interface therefore gives a bound counted from the later of the
request's rise and the block's leaving reset, 9 ``reg_clk`` plus 7 ``clk`` cycles (231 ns), derived from the
RTL with one late cycle in each synchronizer. Every simulated figure above stays within it, and those after a
``reg_rst_n`` within it plus 5 ``reg_clk`` cycles.
