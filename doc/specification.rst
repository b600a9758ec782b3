Four-carrier LMS equalizer specification
========================================

The equalizer serves four radio carriers of a microwave backhaul modem, each at 17.19 MBd in a 20 MHz channel.
Every carrier has its own complex transversal equalizer with adaptive coefficients. The block runs on one clock,
``clk`` at 137.5 MHz (7.273 ns), so a carrier delivers at most one symbol every 8 cycles. A register port on its
own clock, ``reg_clk`` at 50 MHz, configures the carriers and reads their state.

The design has two levels. The partition ``carrier_equalizer`` is one carrier's filter, slicer and gradient
correlators. It is hardened once and placed four times (``u_carrier0`` to ``u_carrier3``). The top level
``equalizer`` holds the time-shared coefficient update engine with the master coefficient memory, the four
mean-square-error monitors, the register file and the register port. The adaptation follows the split
accumulation of *An Optimized Coefficient Update Processor for High-Throughput Adaptive Equalizers*
(Lütkemeyer and Noll), sections 1 and 2: fine-grain carry-save accumulators in the filter collect the gradient
over a block, and one master accumulator merges, scales, leaks, saturates and recodes.

Ports, registers and the outcome of concurrent requests are given in the interface description (the document
*Equalizer interface*). This document gives the function, the number formats and the timing that verification
needs.

Sizing
------

``LANES`` sets the number of complex MAC lanes per carrier. Each lane serves eight taps, so the filter has
``8 * LANES`` taps. The design is built with ``LANES = 2`` (16 taps) and also supports 3 (24 taps). Every number
below that depends on it is given for 2 with the rule for 3.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample x, per axis
     - 10 bits, two's complement, full scale 1.0 = 512
   * - filter coefficient c, per axis
     - 10 bits, two's complement, 1.0 = 256
   * - Booth digit of a filter coefficient
     - 3 bits {neg, one, two}, see below
   * - lane memory word
     - real digits in bits 14:0, imaginary digits in bits 30:16, bits 15 and 31 are 0
   * - master coefficient C, per axis
     - 24 bits, two's complement, 1.0 = 2^22
   * - lane sum and filter sum, per axis
     - 24 bits, two's complement, exact (25 for the filter sum with three lanes)
   * - equalized output y, per axis
     - 12 bits, two's complement, 1.0 = 1024
   * - decision d, per axis
     - 6 bits, two's complement, an odd level from -31 to +31
   * - error e, per axis
     - 6 bits, two's complement, half a decision spacing = 16
   * - update sample x3, per axis
     - 3 bits, the upper three bits of the input sample (x >>> 7)
   * - correlator value A, per tap and axis
     - 17 bits, two's complement, exact
   * - transferred update u, per tap and axis
     - 16 bits, two's complement (15 significant)

Here ``>>>`` is an arithmetic shift right, which rounds toward minus infinity, and ``sat_N`` clips to the range
of an N-bit two's complement number.

Booth digits
~~~~~~~~~~~~

A filter coefficient c is stored as five radix-4 digits D0 to D4 with c = D0 + 4 D1 + 16 D2 + 64 D3 + 256 D4.
Digit i is formed from coefficient bits c[2i+1], c[2i] and c[2i-1] (c[-1] = 0) and is stored in word bits
3i+2 down to 3i of its axis as {neg, one, two}:

* one = c[2i] xor c[2i-1]
* two = (c[2i+1] and not c[2i] and not c[2i-1]) or (not c[2i+1] and c[2i] and c[2i-1])
* neg = c[2i+1] and not (c[2i] and c[2i-1])

The digit value is (one + 2 two) times -1 when neg is set. A zero digit is always stored as 000, and the code
111 never occurs in a written word.

Filter
------

Delay line and schedule
~~~~~~~~~~~~~~~~~~~~~~~

Samples are numbered in the order in which the carrier accepts them. The filter output for symbol n is

    y_acc(n) = sum over j = 0 .. 8 LANES - 1 of c(j) x(n - j)

as a complex product, so per axis

    acc_i = sum (c_i(j) x_i(n-j) - c_q(j) x_q(n-j))

    acc_q = sum (c_i(j) x_q(n-j) + c_q(j) x_i(n-j))

computed exactly. Samples that were not accepted since the last start-up count as zero.

Lane L serves taps 8L to 8L+7, one complex tap per cycle, and reads its coefficients from its own lane memory.
Tap 0 needs the newest sample, so the schedule that starts when x(n) is accepted computes tap 0 of symbol n
first and then taps 7 down to 1 of symbol n+1, which use only older samples. The other lanes follow the same
order. A sample may arrive 8 or more cycles after the previous accepted one. A sample offered earlier than that
is discarded. The delay line keeps the ``8 * LANES`` newest complex samples for the filter and the 3-bit
update samples from x(n+2) back to x(n-15) for the correlators (18 entries, 26 with three lanes). It shifts
once per accepted sample behind a clock gate.

Output, decision and error
~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalized output per axis is

    y = sat_12((acc + 64) >>> 7)

so a main tap of 1.0 doubles the sample (x = 100 gives y = 200).

The carrier's constellation is square QAM with 2^m levels per axis, m = 1 to 5 (4-QAM to 1024-QAM), set by the
QAM field (values 0, 6 and 7 act as 1, 5 and 5). The decision spacing is D = 2^(11 - m) output steps and
level d lies at d 2^(10 - m). Per axis, with k = 11 - m,

    d = clip(2 (y >>> k) + 1, -(2^m - 1), 2^m - 1)

    e = sat_6((d 2^(k-1) - y + 2^(k-6)) >>> (k - 5))

The error is the decision minus the output, scaled so that half a decision spacing is 16.

Gradient correlators
~~~~~~~~~~~~~~~~~~~~

The complex LMS rule c(j) += mu e(k) conj(x(k-j)) is accumulated per tap over blocks of 32 symbols. For every
symbol k and tap j the correlator adds

    r_i = e_i(k) x3_i(k-j) + e_q(k) x3_q(k-j)

    r_q = e_q(k) x3_i(k-j) - e_i(k) x3_q(k-j)

to the tap's correlator values A_i(j) and A_q(j). Block b is the errors e(32b) to e(32b+31). The error e(k) is
formed about 8 cycles after x(k), so the correlator applies it during the schedule of symbol k+2, with x3 taken
from the delay line. Between transfers the values are kept in carry-save form. This timing is internal, and the
values depend only on the symbol indices.

When the correlator adds the products of the last symbol of block b to tap j, it resolves the value and splits
it at the block's step size s_b (0 to 15):

    u_b(j) = sat_16(A >>> s_b)

    A = A mod 2^s_b

so the remainder, from 0 to 2^s_b - 1, keeps running into block b+1 and no gradient is lost or biased. The
saturation acts only when STEP falls from 15 to 0 with a large remainder and a large positive block sum. The
values u_b go to a holding array, and the partition raises ``acc_ready`` once tap 0 has been split. The step
size of block b is the carrier's STEP field as the partition samples it when x(32b+1) is accepted, which is
while block b - 1 is still being split. A STEP write acknowledged at least 8 cycles before x(32b+1) is accepted
is certain to take effect in block b. After a start-up every value A is 0.

Update engine
-------------

One engine serves the four carriers. It keeps a pending flag for each carrier, set by ``acc_ready``, and serves
pending carriers in turn from carrier 0 to 3 after the last one served. A requested start-up goes before any
pending update. For each tap of the carrier it reads the
holding values, reads the master coefficient C, computes per axis

    C' = sat_24(C - (C >>> L) + u)          when ADAPT is 1 and L > 0

    C' = sat_24(C + u)                      when ADAPT is 1 and L = 0

    C' = C                                  when ADAPT is 0

writes C' back when ADAPT is 1, forms the filter coefficient

    c = sat_10((C' + 8192) >>> 14)

and writes its Booth digits into the carrier's shadow bank. After the last tap it issues ``coef_swap``. ADAPT
and LEAK (L) are read when the engine starts serving the carrier. With ADAPT at 0 the engine still reads the
holding array, rewrites the shadow bank and swaps, so coefficients written through the register port take
effect and then stay constant.

A complex tap takes two cycles of the single-port master memory. The holding values and the coefficient digits
cross between the levels as 16-bit halves (real, then imaginary) in those two cycles. A carrier takes
16 x 2 = 32 memory cycles with two lanes (48 with three) plus about 15 cycles of pipeline. The engine must finish
a carrier between its ``acc_ready`` and its next bank swap, about 29 symbols or 232 cycles, and four carriers
that end their blocks together need 4 x 47 = 188 cycles (252 with three lanes, which overruns when four
carriers end together at full rate and is accepted only as a measured trial).

Bank swap
~~~~~~~~~

Each lane memory holds two banks. The partition reads the active bank and the engine writes the other one. The
engine keeps a swap-pending flag per carrier, set when it issues ``coef_swap`` and cleared when the carrier's
``coef_bank`` changes, and writes nothing to a carrier while the flag is set.

Coefficients from block b are written during block b+1 and used from symbol 32(b+2). The partition flips the
bank between the tap 0 read of symbol 32(b+2) - 1 and the tap 7 read of symbol 32(b+2), and only after a
``coef_swap``. If no swap has arrived at such a boundary (from the boundary of symbol 64 on) the partition keeps
the bank, raises ``swap_overrun`` for one cycle and flips at the next boundary. The top keeps a sticky OVERRUN
bit.

Block updates alone always fit the budget above. Start-ups can hold the engine longer, since one takes 78
cycles with two lanes and goes first, so RESTART writes that follow each other within 78 cycles hold off every
block update. The engine therefore drops an update that it cannot start within 168 cycles of the carrier's
``acc_ready``, because it would swap after the boundary and then read the holding array while the next block is
written into it. That block's update is lost, the carrier raises OVERRUN at its boundary and keeps its bank, and
the next block's update is swapped at the following boundary as usual.

So output symbol n uses the start-up set for n < 64, and from then on the set after the updates of blocks 0 to
floor(n/32) - 2.

Start-up
--------

After ``rst_n`` rises, the engine writes a default set for every carrier: master coefficient 2^22 + 0j (1.0)
at the carrier's MAIN_TAP position, latched when its start-up begins, and 0 in the carrier's other 31 master
words, and the recoded set into both banks of every lane memory. A MAIN_TAP of 8 LANES or more leaves the filter
with no main tap. Bank 0 is active after start-up. Until a carrier's
start-up is complete its lane memories are not read, it discards samples, and its outputs, error outputs,
correlators, block counter and MSE window are held.

The carrier accepts samples from clock edge 320 on, counted with edge 1 as the first rising edge of ``clk`` at
which ``rst_n`` is high. The first accepted sample is x(-1). It only starts a schedule, and no output is
produced for it. Outputs, errors, correlators and the block count start with x(0), the second accepted sample.

The RESTART register runs the start-up of one carrier again with the MAIN_TAP value written since. The carrier
stops accepting samples within 8 cycles of the write's acknowledge, its delay line, correlators, holding array,
block counter and MSE window in progress are cleared as after reset, samples accepted before the restart
still give their outputs 9 cycles later, and its run resumes within 400 cycles of
the acknowledge as above, with x(-1) the first sample accepted after that. The MSE register keeps its last
value. A restart requested before edge 320 takes effect from edge 320. A restart clears the carrier's pending
update and pending swap, whichever bank is active, and its first update after the restart is used from symbol
64 as after reset. STATUS.RUN shows when a carrier is
running. A pending update of the restarted carrier is dropped.

Mean-square-error monitor
-------------------------

For each carrier the top sums e_i^2 + e_q^2 over windows of 2^w symbols, w from 0 to 15 (the MSE_WINDOW
field). Windows follow each other from x(0), and w is taken when a window's first error arrives. At the end of
each window the sum is latched into the carrier's MSE register, which reads 0 until the first window ends.

Latency and throughput
----------------------

The latency from the edge that takes ``cN_in_valid`` high at the pin to the edge that launches ``cN_out_valid``
is exactly 9 cycles, which leaves 7 of the 16 that the carrier-recovery loop allows. Each carrier sustains one
symbol every 8 cycles with every tap updated once per block.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register at the pin
     - 1
   * - sample to lane 0, tap 0 products into the lane accumulator
     - 2
   * - lane combine
     - 1
   * - carry-propagate add
     - 1
   * - round and saturate
     - 1
   * - slicer and error
     - 1
   * - output register
     - 1
   * - margin for timing fixes
     - 1

Resets
------

``rst_n`` (``clk`` domain) and ``reg_rst_n`` (``reg_clk`` domain) are active low. Each asserts asynchronously
and is released through a two-flop synchronizer in its own domain.

* ``rst_n`` alone resets the filters, the engine, the monitors and the register file. While it is low, every
  ``cN_out_valid`` is low and ``cN_out_i``, ``cN_out_q``, ``cN_out_dec_i`` and ``cN_out_dec_q`` read 0, and they
  stay 0 until the first output after the start-up. The reset reaches the
  partitions through a register at the top and one more in each partition, so all partitions leave reset in
  the same cycle, and the engine starts after them. While ``rst_n`` is low or the top has not left reset, the
  register port does not acknowledge, and a waiting request completes after the reset with reset values.
* ``reg_rst_n`` alone resets only the register port's front end, and ``reg_ack`` is low while it is low. The host must lower ``reg_req`` while
  ``reg_rst_n`` is low. An access that was not acknowledged before the reset has taken effect once or not at
  all. After the reset the front end takes no request until the ``clk`` side reports idle, so a stale
  acknowledge is never taken for a new request, and a request raised in the first cycle after the reset
  completes normally.

Scan and test mode
------------------

Mode ``shift`` holds ``scan_en`` and ``test_mode`` high and runs both clocks at 25 MHz. In ``test_mode`` every
flip-flop takes its reset straight from its domain's reset pin, so no synchronizer or reset register can reset
a flip-flop while a pattern is shifted. A reset asserted in test mode therefore puts every output at its reset
value in the cycle in which the pin falls. Clock gates are held open by their test enable. Each partition has four
chains and the top two, eighteen in all on ``scan_in[17:0]`` and ``scan_out[17:0]``: chain 4n + c is chain c of
carrier n, and chains 16 and 17 are the top's. A chain stays in one clock domain, and no chain ends on a
synchronizer's first stage. The scan ports exist in the RTL of both levels, with ``scan_out`` tied low until
scan insertion.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - lane memory, one per lane
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - words {bank, tap} at addresses 0 to 15. Port B reads the active bank every cycle while the carrier runs,
       port A writes half words from the engine through the bit mask. The macro has no conflict handling, and
       its wrapper asserts that the ports never address one word in the same cycle.
   * - master memory
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - word 32n + t holds tap t of carrier n, real in bits 23:0 and imaginary in bits 47:24. Words of taps
       8 LANES to 31 are written 0 at start-up and are otherwise plain storage.

Both macros have ``A_DLY`` and ``B_DLY`` tied high and their BIST ports tied inactive. The read data of a macro
goes straight into capture flip-flops, because the macro's clock-to-output leaves about 1.1 ns of the cycle.

Clocking and floorplan
----------------------

The die is a rectangle 1.6 times as high as it is wide. The four partitions are stacked from north to south
with carrier 0 northmost, east of a spine along the west edge, and channels between partitions are at most
20 um wide. The spine carries the buses between the engine and the partitions, the clock trunk, the scan
wiring and, at its north end, the register port front end. A band along the south edge holds the engine, the
master memory, the monitors, the register file and the clock root below the mid-south pins.

Inside a partition data flows from west to east. Samples enter at the west edge, the lane memories lie along
the north edge with their pins facing south to the lanes, and the lane sums, slicer and output registers sit
at the east edge.

The ``clk`` insertion delay from the pin to every flip-flop and memory clock pin is at most 4.6 ns, with at
most 0.6 ns of skew over the flat design. The clock trunk at the top runs on Metal5 to the spine and on
TopMetal1 up the spine with large buffers about 1 mm apart, and each partition has a Metal5 trunk. About
1.0 ns is budgeted for the top trunk and 2.2 ns inside a partition.

Static IR drop is limited to 3% of the supply per rail over both levels, 1.5% in the partition and 1.5% at the
top.

Partition interface
-------------------

The partition ``carrier_equalizer`` has the ports below. Every output is driven by a flip-flop and every input
is registered before logic, so paths between the levels run from flop to flop. ``coef_data``, ``coef_addr``,
``acc_addr``, ``rst_n``, ``scan_en`` and ``test_mode`` are shared by the four partitions, and each has its own
strobes and configuration.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``in_i``, ``in_q``, ``in_valid``
     - in
     - 10, 10, 1
     - samples from the top's pins, accepted as at the top
   * - ``out_i``, ``out_q``, ``out_dec_i``, ``out_dec_q``, ``out_valid``
     - out
     - 12, 12, 6, 6, 1
     - outputs to the top's pins
   * - ``coef_write``, ``coef_addr``, ``coef_data``
     - in
     - 1, 7, 16
     - lane memory half-word write. ``coef_addr`` is {half, bank, lane[1:0], tap[2:0]}, half 0 is the real
       digits and half 1 the imaginary ones. ``coef_data`` is {0, digits[14:0]}.
   * - ``coef_swap``
     - in
     - 1
     - one-cycle pulse, the shadow bank is complete
   * - ``coef_bank``
     - out
     - 1
     - the active bank
   * - ``swap_overrun``
     - out
     - 1
     - one-cycle pulse, a block boundary passed with no swap
   * - ``acc_ready``
     - out
     - 1
     - one-cycle pulse, the holding array has a new block
   * - ``acc_read``, ``acc_addr``
     - in
     - 1, 6
     - holding array read, ``acc_addr`` is {half, lane[1:0], tap[2:0]}, half 0 is u_i and half 1 u_q
   * - ``acc_data``
     - out
     - 16
     - the value read, launched at the edge after the one that takes ``acc_read``
   * - ``err_valid``, ``err_i``, ``err_q``
     - out
     - 1, 6, 6
     - e(n) for the monitor, one pulse per output symbol
   * - ``cfg_run``
     - in
     - 1
     - high while the carrier runs. Low holds and clears the filter state as after reset and blocks lane
       memory reads, while coefficient writes to either bank are still taken.
   * - ``cfg_qam``, ``cfg_step``
     - in
     - 3, 4
     - QAM and STEP fields of the carrier's CONTROL register
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the reset distributed by the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

A sample is accepted at an edge that takes ``in_valid`` and ``cfg_run`` high, at least 8 cycles after the last
accepted sample. The top raises ``cfg_run`` so that the partition samples it high first at edge 320 after reset.
The engine addresses the shadow bank explicitly as the inverse of the ``coef_bank`` that it has seen, and
writes both banks during start-up, while ``cfg_run`` is low.
