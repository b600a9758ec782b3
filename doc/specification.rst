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
cross between the levels as 16-bit halves (real, then imaginary) in those two cycles. The engine starts its next
job in the cycle after one ends. A block service takes 16 LANES + 7 cycles, two memory cycles for each of the
carrier's 8 LANES taps and the pipeline, and a start-up of k carriers max(32 k, 32 LANES + 8) + 6 cycles (78 for
one or two carriers with two lanes). A carrier's ``acc_ready`` rises 11 cycles after the edge that accepts
x(32b+33), and its service can start 2 cycles later.

The engine must finish a carrier between its ``acc_ready`` and its next bank swap, about 29 symbols or 232
cycles. Four carriers that end their blocks together start their services 2, 41, 80 and 119 cycles after their
common ``acc_ready`` and need 4 x 39 = 156 cycles of the engine. With three lanes a service takes 55 cycles, and
four carriers need 220, also within that budget.

Bank swap
~~~~~~~~~

Each lane memory holds two banks. The partition reads the active bank and the engine writes the other one. The
engine keeps a swap-pending flag per carrier, set when it issues ``coef_swap`` and cleared when the carrier's
``coef_bank`` changes, and writes nothing to a carrier while the flag is set.

Coefficients from block b are written during block b+1 and used from symbol 32(b+2). The partition flips the
bank between the tap 0 read of symbol 32(b+2) - 1 and the tap 7 read of symbol 32(b+2), and only after a
``coef_swap``. If no swap has arrived at such a boundary (from the boundary of symbol 64 on) the partition keeps
the bank, raises ``swap_overrun`` for one cycle and flips at the next boundary. The top keeps a sticky OVERRUN
bit. STATUS.BANK changes 2 cycles and OVERRUN 3 cycles after the edge that accepts x(32k - 1).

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
with no main tap. A MAIN_TAP write that waits through ``rst_n`` is performed before the start-up after the reset
latches MAIN_TAP, so that start-up uses the written value. The interface gives how early the write must be
raised. Bank 0 is active after start-up. Until a carrier's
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
value, and the carrier's MSE_NEW flag is cleared. A restart requested before edge 320 takes effect from edge 320.
A restart clears the carrier's pending update and pending swap, whichever bank is active, and its first update
after the restart is used from symbol 64 as after reset. STATUS.RUN shows when a carrier is
running. A pending update of the restarted carrier is dropped.

Mean-square-error monitor
-------------------------

For each carrier the top sums e_i^2 + e_q^2 over windows of 2^w symbols, w from 0 to 15 (the MSE_WINDOW
field). Windows follow each other from x(0), and w is taken when a window's first error arrives. At the end of
each window the sum is latched into the carrier's MSE register, which reads 0 until the first window ends.
MSE n and MSE_NEW n change 12 cycles after the edge that accepts the window's last sample.

The monitor also tells software that a sum is new. The edge that latches a sum sets the carrier's MSE_NEW flag
in STATUS, and the edge at which a read of MSE_LOW takes its snapshot clears it:

* A sum latched at the edge of the clearing read's snapshot leaves the flag set, because that read returns the
  older sum. A read whose snapshot comes one cycle later returns the new sum and clears the flag.
* A restart of the carrier clears the flag, also against a sum latched at the same edge, which the ending run
  formed. A window that would end later is dropped, and the flag stays clear until the first window of the new
  run ends.
* ``rst_n`` clears the flags with the sums. ``reg_rst_n`` leaves them, since they are kept in the ``clk``
  domain.

Reads of other registers, MSE_HIGH and other carriers' MSE_LOW leave the flag, and so does a write to STATUS.
The interface gives the fields and the outcome of each meeting.

Register file
-------------

The register file serves one access at a time in the ``clk`` domain. It takes the request's address, direction
and data in the cycle that first sees the synchronized request, decodes the address in the next cycle (ACCESS),
and registers the decoded source there. Writes land at that edge. A read takes its value one edge later, at the
edge that raises the acknowledge, so the read of MSE_LOW takes its snapshot and clears MSE_NEW there too. At the
pins that edge lies 2 to 4 ``reg_clk`` cycles before ``reg_ack`` rises.

* The request capture and the read path (decoded source, read data, snapshot) sit behind two clock gates. The
  decode register keeps the path from the request's address to the read data down to the decode, so the skew
  between the two gated branches has a short path to absorb.
* The control registers and the write staging keep their reset values and stay on the free clock. A gate
  closed in reset would leave them unset in a simulation that holds ``rst_n`` low from time zero, where the
  asynchronous reset sees no edge.
* The snapshot has no reset value. A flag on the free clock, cleared by ``rst_n`` and set when a low half loads
  the snapshot, makes every high half read 0 until then, as the interface specifies.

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
  register port performs no access, and a waiting request completes after the reset with reset values. Only
  an access performed just before the fall can still be acknowledged shortly after it, and it is then not
  performed again. The interface gives that bound and the shortest ``rst_n`` pulse.
* ``reg_rst_n`` alone resets only the register port's front end, and ``reg_ack`` is low while it is low. A pulse
  of any length does this, also one shorter than a ``reg_clk`` cycle. The host must lower ``reg_req`` while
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

Spare cells
-----------

Both levels carry spare cells, so that a later logic fix can be made in the metal layers alone. They are
placed with the floorplan, before any data cell, and are fixed: no placement, tree or repair step moves, sizes
or removes them, and fill and decap cells go around them.

Mix
~~~

A group holds the cells that a small fix needs most, sized to drive a few hundred micrometres of wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - Number
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity changes
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - gating and merging terms
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to an existing one
   * - ``sg13g2_mux2_2``, ``sg13g2_xor2_1``
     - 1 each
     - selection, comparison
   * - ``sg13g2_buf_4``
     - 2
     - a longer wire, a split fanout
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit or a retimed signal
   * - ``sg13g2_tielo``
     - 4
     - the group's own input ties, at most eight inputs each

Release 1.4's functional fix used 4 scan flip-flops, 34 gates with 82 inputs and 5 buffers, spread over about
525 x 190 um of the top. Mapped onto the mix it needs about 48 two-input merges, where a group offers 11, so it
would take six to eight groups. About eleven groups lie within the reach of that area.

Every input of a group is tied low by one of its own tie cells, and every output is left open. The flip-flop's
data, scan data, scan enable, clock and reset pins are all tied low. It is therefore held in reset with a
defined output, stays off the clock tree, draws no clock power and joins no scan chain. A fix that uses it moves
its reset pin to its domain's reset net, its data pin to the new logic, its clock pin to the nearest leaf of its
domain, and its scan pins into a chain or leaves them tied, all of which are metal changes.

The cells of a group form a block two rows high and 32.64 um wide. The technology set-up gives the spare
kinds a role of their own, a subset of the data cells, and the cell-role check holds every spare instance to it.

Reach and grid
~~~~~~~~~~~~~~

A fix that takes a spare adds up to two nets, from the old driver to the spare and from the spare to the old
load. We budget their wire against the setup headroom of +0.10 ns at sign-off's slow corner, with its
capacitance scale of 1.12 and its 5% derate (1.176 together). Output resistances are the slopes of each cell's
worst delay arc between 46.8 and 129.6 fF in the kit's slow Liberty, and Metal3 wire has 0.146 fF/um (the
fitted layer capacitance of the flow).

* A long net from a spare is driven by one of the strong kinds, ``sg13g2_buf_4`` (1.20 kohm) or
  ``sg13g2_inv_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2`` and ``sg13g2_mux2_2`` (2.17 to 2.19 kohm). Over 150 um
  they add 0.031 ns and 0.056 ns, so two such nets, one from a buffer, add 0.087 ns. The wire's own resistance
  adds less than 1 ps at these lengths.
* The weaker kinds drive only short nets: ``sg13g2_nand2_2`` 3.5 kohm, ``sg13g2_nor2_2`` and ``sg13g2_a21oi_2``
  4.5, the flip-flop 4.3, ``sg13g2_xor2_1`` 9.1 and ``sg13g2_o21ai_1`` 10.6 kohm, which would add 0.27 ns over
  150 um. A fix that needs one of them on a long load net puts a spare ``sg13g2_buf_4`` or ``sg13g2_inv_2`` of
  the same group in front of that net.
* The net into a spare is driven by the old logic, which may be weaker (a data ``sg13g2_nand2_1`` shows
  6.8 kohm, 0.12 ns per 100 um). A fix takes the spare's input from the point of the old net nearest the spare
  where it can. Where the old driver itself must reach the spare on a critical path, the headroom covers about
  85 um from such a driver.

The specification therefore puts every standard cell within 150 um (Manhattan) of a spare of each kind.

The groups stand on a staggered grid: rows of groups a pitch apart, groups two pitches apart along a row, and
every other row shifted by one pitch, which puts any point within one pitch of a group's centre. A cell lies
at most half a group (16.32 um) from that centre, and the flow checks the grid on samples 10 um apart along
every row, which can miss by 5 um more. The pitch is therefore 150 less 21.32 um, rounded down to 125 um. A grid
point on a macro or a blockage moves to the nearest free place, and where a macro's edge leaves cells beyond
the reach of every group the flow adds a group there.

Groups stand in the top's spine and east strip too, although soft blockages keep data cells out of them at
global placement, because the repeaters and pin buffers there need spares within reach as well. The strip's
rows are 17.76 um wide, so its groups are four rows high and 16.80 um wide, and they take about an eighth of its
sites.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - lane memory, one per lane
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - words {bank, tap} at addresses 0 to 15. Port B reads the active bank while the tap address walks and,
       after ``cfg_run`` rises, until the first sample. Resting on tap 0 it keeps the word last read. Port A
       writes half words from the engine through the bit mask. The macro has no conflict handling, and its
       wrapper asserts that the ports never address one word in the same cycle.
   * - master memory
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - word 32n + t holds tap t of carrier n, real in bits 23:0 and imaginary in bits 47:24. Words of taps
       8 LANES to 31 are written 0 at start-up and are otherwise plain storage.

Both macros have ``A_DLY`` and ``B_DLY`` tied high and their BIST ports tied inactive. The read data of a macro
goes straight into capture flip-flops, because the macro's clock-to-output leaves about 1.1 ns of the cycle.

Clocking and floorplan
----------------------

The die is a rectangle 1.6 times as high as it is wide. The four partitions are stacked from north to south
with carrier 0 northmost, east of a spine along the west edge. The spine carries the buses between the engine
and the partitions, the clock trunk, the scan wiring and, at its north end, the register port front end. A band
along the south edge holds the engine, the master memory, the monitors, the register file and the reset
synchronizers, with the clock root below the mid-south pins. A strip east of the partitions holds the output
pins' buffers.

The floorplan script computes every size from the netlist and the flow's settings, so the sizes follow the RTL.
The table gives them as built in runs P21 (partition) and T23 (top).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - partition, four times
     - 1,500.80 x 568.10 um
     - one ``carrier_equalizer`` each, orientation R0, so its pins keep their sides
   * - spine
     - 145.92 um wide
     - the buses to the partitions and their repeaters, the clock trunk, the scan wiring, the register port
       front end
   * - channels between partitions
     - 10.24 um
     - the grid and a few nets, no cells
   * - east strip
     - 20 um wide
     - the output pins' buffers and repeaters
   * - south band
     - 374.22 um high
     - the engine, the master memory, the monitors, the register file, the reset synchronizers, the clock root
   * - die
     - 1,687.04 x 2,700.02 um
     - a 10 um margin around the core

Partition outline
~~~~~~~~~~~~~~~~~

Inside a partition data flows from west to east. Samples, coefficient writes and accumulator reads enter on the
northern half of the west edge, the clock, reset and test pins at its middle, errors and configuration on its
southern half. The lane memories lie side by side along the north edge with their pins facing south to the
lanes, and the lane sums, slicer and output registers sit at the east edge, where the outputs leave.

We size the partition as follows.

* The width holds the two lane memories (702.83 um each) and three 25 um halos, which gives 1,480.80 um of core
  on the site grid.
* The height gives the standard cells 54% of the core less the lane memories. The floorplan script measures the
  synthesized cells with each flip-flop at the area of its scan twin and without the buffers that ABC leaves,
  298,300 um2 (P21). Release 1.1 grew the measured area by 19% to 355,782 um2 on its final database (P14), of
  which 23,348 um2 were 3,217 tie cells, one for each tied pin. Shared tie cells (about 460, 3,300 um2) bring
  the growth to 12%, so the flow plans for 1.12 times the measured area, 334,096 um2.
* At 54% those cells need 618,696 um2. With the 192,533 um2 of the lane memories the core is 547.8 um high,
  which is rounded up to 145 rows of 3.78 um, 548.10 um.
* A 10 um margin on every side gives the outline of 1,500.80 x 568.10 um, 34.02 um lower than release 1.1's.
  Release 1.2's partition measured 298,808 um2 and took one row more.

On the final database the cells take 54.5% of the core less the lane memories (P21, own floorplan check).
Sign-off's ``utilisation_pct`` counts the macros too and reads 65.3%. The outline's goal in the sign-off limits
is 912,000 um2, and the built die has 852,604 um2.

Top-level outline
~~~~~~~~~~~~~~~~~

* Spine. Every net between the top's logic and a partition runs up the spine, except the samples and outputs,
  which cross from the west and east pins, and the clock, which has its own trunk. T23 has 236 such nets. The
  vertical layers Metal2 and Metal4 give 2.92 tracks per um after the global router's 30% adjustment, and the
  nets may fill 70% of them, which takes 115.6 um. Another 30 um hold the clock trunk with its
  ``sg13g2_buf_16`` stages, the bus repeaters and a pair of straps, so the spine is 145.92 um wide on the site
  grid (426 tracks).
* Width. The spine, one partition and the east strip make 1,666.72 um, so the core is 1,667.04 um wide on the
  site grid and the die 1,687.04 um.
* Height. The die is 1.6 times as high as it is wide, with the core rounded to whole rows, which gives
  2,700.02 um (1.6004).
* Channels. The partitions stand on the row grid with 10 um asked between them, which comes to 10.24 um
  against the specification's 20 um. A placement blockage keeps cells out of each channel, and the rows that
  lie wholly inside a channel are cut back to the spine and the east strip, so that the grid generator has no
  rails there to join by straps of its own (see *Power grid and IR drop*).
* South band. The stacked partitions leave 374.22 um at the south, 136.08 um more than with release 1.1's
  partitions. At the floorplan the top's 127,122 um2 of cells have 986,433 um2 of free area (T23), against
  782,204 um2 in release 1.1 (T14), so the band's logic spreads at 12.9% in place of 16.2%. The top's routed
  wire was 1,222,951 um in T14 and is 1,057,379 um in T23. The master memory lies in the band's south-west
  corner, flipped so that its pins face north to the engine, and the middle of the south edge stays free for
  the clock root.
* East strip. It was 10 um wide until a repeater there found no free site (T7) and is now 20 um.
* Keep-outs. Soft blockages keep global placement out of the spine, except for 80 um at its north end for the
  register port front end, and out of the east strip, so both stay free for repeaters and pin buffers. Without
  them the placer spread the monitors and the register file up the spine (T2, 4,454 overflows in the trial
  global route) and drew the monitors into the strip (T8).
* Pins. Samples enter on the west edge and outputs leave on the east edge, on Metal3, each carrier's pins
  facing its own partition. The register port is on the north edge above the spine, and ``clk``, ``rst_n`` and
  the scan pins are in the middle of the south edge, both on Metal2.

Clock distribution
~~~~~~~~~~~~~~~~~~

The ``clk`` insertion delay from the pin to every flip-flop and memory clock pin is at most 4.6 ns, with at
most 0.6 ns of skew over the flat design. Both levels have a trunk built by script, and the tree builder makes
only the leaves below it.

At the top a ``sg13g2_buf_16`` root under the ``clk`` pin drives a repeater on the way to the spine and a centre
buffer in the spine. The centre drives one buffer midway between each pair of partition clock pins, and each of
those drives one buffer beside each of its two pins. The stages stand up to about 1 mm apart, and the trunk is
routed on Metal5 and TopMetal1. The split is symmetric, so the four partitions' clock roots are reached within
2 ps of each other without padding (T35). A group of the top's registers beside a partition takes its clock from that
partition's tap. In T18 it hung on the southern split, whose branch then clocked the two southern partitions
0.06 ns after the northern ones.

The top's own registers form groups (the south band, the master memory, and the registers up the spine beside
a partition). Each group has its own root, padded with ``sg13g2_buf_2`` stages so that its registers are
clocked with the partitions' flip-flops. The padding is set at the tree step and trimmed again on the global
routes, where the trunk's upper layers are known. The band's tree is built on ``sg13g2_buf_8`` with
``sg13g2_buf_4`` leaves. Fourteen clock gates, the register file's two among them with 88 flip-flops, hold 684
of the top's 1,123 flip-flops (T35). Each
gate hangs on the net of the band's tree or of its root's padding that clocks its registers with the free ones
(the flow notes, *Clock gates and the top's tree*). ``reg_clk`` has a root of its own beside its pin and a tree
on ``sg13g2_buf_16``.

In a partition the clock enters at the middle of the west edge.

* A ``sg13g2_buf_16`` root at the pin drives a centre buffer, and the centre drives eight ``sg13g2_buf_16``
  taps. All of them stand on the middle row of the cell area, joined by a Metal5 trunk at the default width and
  spacing.
* The taps drive the 48 clock gates, seven ``sg13g2_buf_8`` leaf drivers for the 202 ungated flip-flops, and
  one driver for the two clock pins of each lane memory.
* The tree builder makes the 55 leaf nets below the gates and leaf drivers on ``sg13g2_buf_4``, with a buffer
  every 150 um and clusters of eight.
* Branches that arrive early get ``sg13g2_buf_2`` padding in front of their gate or leaf driver. The lane
  memories are clocked 0.2 ns ahead of the flip-flops, which widens their read path.

The tree builder's own choice of ``sg13g2_buf_16`` throughout took 47,069 um2 and put the partition at 60.9%
(P6). On ``sg13g2_buf_4`` at 300 um spacing the tree took 12,184 um2 (P7), but the root of a large leaf tree
then drove 16 buffers, over the kit's fanout limit of 8 (P8). At 150 um no clock net drove more than 8
(15,718 um2 in the trial on P8's placement) until release 1.2's lower outline, where a compact leaf net's root
drove 16 again (P15). The tree step now clones such a buffer, so each copy drives eight (P16 on). The trunk
keeps the default rule because the repair stage's incremental route left wires with a double-width rule open
(P8).

We budget the insertion from the measured parts, all at the slow corner with 5% derates.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Run
   * - ``clk`` pin to the partitions' clock root buffers
     - 0.971 to 0.973 ns
     - T35, flat, extracted, with the 5% derates
   * - partition clock pin to its flip-flops and memories
     - 1.247 to 1.597 ns
     - P33, the partition's timing view
   * - ``clk`` pin to the top's own registers, padded and gated
     - 2.236 to 2.531 ns
     - T35, own flat check
   * - both levels, flat, extracted
     - 2.236 to 2.669 ns, skew 0.432 ns
     - T33, own check

The first budget gave about 1.0 ns to the top's trunk and 2.2 ns to a partition. The trunk takes at most
0.973 ns with derates and a partition's timing view at most 1.597 ns without, and the flat design stays
1.93 ns below the 4.6 ns limit and 0.17 ns below the skew limit. Sign-off reads a mean latency of 1.541 ns and
a skew of 0.205 ns in the partition (P33), 2.321 ns and 0.280 ns at the top (T33), and a worst clock pin slew
at typical of 70.9 ps and 62.6 ps against its 150 ps (P33, T33).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

* Partition. Metal1 rails are joined directly to TopMetal1 straps (2.2 um wide at a 75.6 um pitch), which are
  the partition's supply pins. Metal5 straps of the same width and pitch form a second grid joined only to
  TopMetal1, because in the rails' grid each row between two Metal5 straps was a channel that pdngen could not
  repair (P3). A Metal5 grid crosses each lane memory's Metal4 supply pins.
* Top. Metal1 rails join TopMetal1 straps in the spine and the band. TopMetal2 straps, 6 um wide at a 75.6 um
  pitch, run the full width over the partitions, join the partitions' TopMetal1 pins by vias, and are the
  top's supply pins, fed at their ends on the east and west edges. No other wire lies on TopMetal2. A row
  inside a channel between partitions would have rails that no TopMetal1 strap reaches, and the grid
  generator joined such rails by TopMetal2 straps of its own across the channel, two of them 2 um apart,
  where the kit's rule TM2.bR wants 5 um beside a line over 5 um wide. The floorplan therefore leaves no row
  inside a channel.

Static IR drop is limited to 3% of the 1.2 V supply per rail, 36 mV. The drops of the two levels add, so each
level gets half, 18 mV (1.5%).

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - VDD
     - VSS
     - Run
   * - partition
     - its TopMetal1 pins
     - 1.10 mV (0.092%)
     - 1.35 mV (0.113%)
     - P9
   * - top
     - the ends of its TopMetal2 straps, each partition a 25.95 mW load
     - 3.19 mV (0.266%)
     - 3.45 mV (0.288%)
     - T9

Both are static analyses with ideal supplies at the level's pins. Together the two levels drop at most
4.80 mV (0.40%).

Stage margins
~~~~~~~~~~~~~

Each stage times against its own estimate and works to a fixed setup margin, which stands in the flow
configuration. A stage's slack less its margin should then predict the extracted sign-off slack, and the
specification allows it to be optimistic by at most 0.15 ns. Each margin was set from the gap that the stage
showed against extraction, and the project's margin check reads the gaps again on every full run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Partition slack (P33)
     - Optimism (P33)
     - Top slack (T35)
     - Optimism (T35)
   * - synthesis
     - 1.20 ns
     - +1.333 ns
     - -0.184 ns
     - +1.330 ns
     - -0.035 ns
   * - placement
     - 0.30 ns
     - +0.404 ns
     - -0.213 ns
     - +0.460 ns
     - -0.005 ns
   * - clock tree
     - 0.15 ns
     - +0.231 ns
     - -0.236 ns
     - +0.272 ns
     - -0.043 ns
   * - global route
     - 0.20 ns at both levels, from the gaps of R6 and R7
     - +0.205 ns
     - -0.312 ns
     - +0.209 ns
     - -0.156 ns
   * - sign-off, extracted
     -
     - +0.317 ns
     -
     - +0.165 ns
     -

* Synthesis times neither wires nor a clock tree, and it reads 1.0 ns (partition) and 1.2 ns (top) more slack
  than sign-off. ABC's area script does not read its delay target, so the margin only sets what synthesis's own
  timing must keep.
* From global route on, the flow times on the estimate scaled by track usage. Each level's global-route margin
  is that estimate's optimism at its worst endpoint, measured on a rebuild of the release 1.0 layouts: 0.196 ns in
  the partition (R6) and 0.185 ns at the top (R7, with the 30% floor of the scaled estimate), so 0.20 ns at both.
* The partition's worst paths ran from ``u_input.run`` through its fanout tree into the correlators until the
  correlators took ``run`` from a flip-flop of their own (global route +0.207 ns against +0.140 ns in P23).
  They now end at the correlators' held products, where a single-drive gate fans out to the eight taps.
* The repair stage repairs the routed database against its own extraction at sign-off's capacitance scale with
  a 0.12 ns setup and a 0.05 ns hold margin. The setup margin is the +0.10 ns aim that leaves room for a spare
  cell's wire. At 0.05 ns the stage left the partition at +0.062 ns (P24), with 1.1 ns of slew on a
  ``sg13g2_nand2_1`` that drives 119 fF. Release 1.0 rested on the stage for 0.705 ns in the partition (P10,
  from -0.665 to +0.040 ns).

Port budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ports have the specification's budgets outside the block, 2.9 ns for the samples, 3.6 ns for the
outputs and 9 ns each way for the register port. A partition's ports get the budget outside the partition, which
adds the top's share of each path. Every budget counts from the mean clock arrival at the level's own registers,
as the sign-off command's ``at_mean_arrival`` procedure places it, with 0 ns as the least delay, an
``sg13g2_buf_4`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget outside the partition
     - Reason
     - Worst setup slack (P9, slow)
   * - ``in_i``, ``in_q``, ``in_valid``
     - input 3.5 ns
     - the top's 2.9 ns and 0.6 ns for its pin buffer and the spine crossing
     - +2.006 ns
   * - ``out_i``, ``out_q``, ``out_dec_i``, ``out_dec_q``, ``out_valid``
     - output 4.1 ns
     - the top's 3.6 ns and 0.5 ns for its wire and pin buffer
     - +2.165 ns
   * - ``coef_write``, ``coef_addr``, ``coef_data``, ``coef_swap``, ``acc_read``, ``acc_addr``, ``cfg_*``,
       ``rst_n``
     - input 4.8 ns
     - the top keeps 4.8 ns for its clock to output and up to 2.6 mm of repeated spine wire, which leaves the
       partition 7.273 - 0.22 - 4.8 = 2.25 ns to its pin register
     - +0.660 ns
   * - ``coef_bank``, ``swap_overrun``, ``acc_ready``, ``acc_data``, ``err_*``
     - output 4.8 ns
     - as for the inputs, in the other direction
     - +0.200 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 4.8 ns in and out
     - wired through the spine from the mid-south pins
     - +1.026 ns in, +1.568 ns out

At the top the same paths end at the partitions' timing views. There the samples reach the partition pins with
+2.129 ns and the outputs leave the block with +2.314 ns at the slow corner (T9). The flat check times both
levels together without these budgets and reads +0.018 ns of setup slack at slow and +0.047 ns of hold slack at
fast (T9).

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
     - one-cycle pulse, the shadow bank is complete. A pulse taken at or before the edge that accepts
       x(32k - 1) flips the bank at that boundary, a later one at the next.
   * - ``coef_bank``
     - out
     - 1
     - the active bank. Changes one cycle after the edge that accepts x(32k - 1).
   * - ``swap_overrun``
     - out
     - 1
     - one-cycle pulse, a block boundary passed with no swap. Rises one cycle after the edge that accepts
       x(32k - 1).
   * - ``acc_ready``
     - out
     - 1
     - one-cycle pulse, the holding array has a new block. Rises 11 cycles after the edge that accepts
       x(32b+33).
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
     - e(n) for the monitor, one pulse per output symbol, with ``out_valid``, 9 cycles after the edge that accepts
       x(n)
   * - ``cfg_run``
     - in
     - 1
     - high while the carrier runs. Low holds and clears the filter state as after reset and blocks lane
       memory reads, while coefficient writes to either bank are still taken. An ``acc_ready`` of the ending
       run can still rise at the edge after the one that lowers ``cfg_run``.
   * - ``cfg_qam``, ``cfg_step``
     - in
     - 3, 4
     - QAM and STEP fields of the carrier's CONTROL register. STEP is taken at the edge that accepts
       x(32b+1), QAM at the edge 7 cycles after the one that accepts the symbol's sample.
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
