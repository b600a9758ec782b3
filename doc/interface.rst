Equalizer interface
===================

The equalizer has four sample ports and four output ports on ``clk``, one register port on ``reg_clk`` and the
clock, reset and scan pins. Function and timing are in the *Four-carrier LMS equalizer specification*.

Top-level ports
---------------

In the table n is the carrier number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``cN_in_i``, ``cN_in_q``
     - in
     - 10, 10
     - clk
     - sample, two's complement
   * - ``cN_in_valid``
     - in
     - 1
     - clk
     - the sample is offered in this cycle
   * - ``cN_out_i``, ``cN_out_q``
     - out
     - 12, 12
     - clk
     - equalized symbol
   * - ``cN_out_dec_i``, ``cN_out_dec_q``
     - out
     - 6, 6
     - clk
     - decision, an odd level
   * - ``cN_out_valid``
     - out
     - 1
     - clk
     - the outputs hold a new symbol in this cycle
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     -
     - register port clock and reset
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - reg_clk
     - request and its direction (1 writes)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 10, 16
     - reg_clk
     - address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 16
     - reg_clk
     - acknowledge and read data
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - main clock and reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - clk
     - scan chains, 4n + c for chain c of carrier n, 16 and 17 at the top

Outputs are registered, and every input is registered before it reaches logic. The tester changes ``scan_en``
only while its shift clock is stopped, and ``scan_en`` settles four ``clk`` periods before the budget of the other
test pins, so the implementation times it from that earlier arrival.

Sample ports
------------

A carrier accepts the sample on ``cN_in_i`` and ``cN_in_q`` at a rising edge of ``clk`` where ``cN_in_valid``
is high, provided that

* the carrier is running (STATUS.RUN, from edge 320 after ``rst_n`` rises or after a restart),
* and at least 8 cycles have passed since its last accepted sample.

Other samples are discarded without notice. There is no back pressure. ``cN_out_valid`` is high for one cycle,
exactly 9 cycles after the edge that accepted x(n), for every n from 0 on, and the outputs hold y(n) and d(n)
in that cycle. They keep their values until the next valid output. The first sample accepted after a start-up
produces no output.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and raises ``reg_req`` in the
   same or a later cycle. They stay stable until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read ``reg_rdata`` is valid while ``reg_ack`` is
   high.
3. The host lowers ``reg_req``, and the block then lowers ``reg_ack``. The next request may rise once
   ``reg_ack`` is low.

An access is performed once, however long ``reg_req`` stays high after ``reg_ack``, and an access
acknowledged before ``rst_n`` falls is not performed again after the reset.

From the rise of ``reg_req``, or from the block's leaving reset if that comes later, ``reg_ack`` rises within 9
``reg_clk`` cycles plus 7 ``clk`` cycles for a register (231 ns at 50 and 137.5 MHz), and within 9 ``reg_clk``
cycles plus 1,000 ``clk`` cycles for the master memory, which waits for the engine. These bounds count the
request register and the handshake, the front end's wait for the ``clk`` side to report idle after the previous
access or a reset, two synchronizer stages into ``clk``, three ``clk`` edges in the register file, two stages
back and the acknowledge register, and one more cycle in each crossing for a first stage that resolves late.

``rst_n`` must stay low for at least 8 ``clk`` cycles. While it is low, and until the block leaves reset at the
second rising edge of ``clk`` with ``rst_n`` high, a request waits. It then completes on the reset values,
within the bounds above counted from that edge. The exception is an access that the block performed
just before ``rst_n`` fell, while its acknowledge was still crossing into ``reg_clk``. Its ``reg_ack`` can
still rise up to 40 ns (two ``reg_clk`` periods) after the fall. If it does, the access is not performed again
after the reset, its effect is lost with the reset like that of any access acknowledged earlier, and a read
returns the value from before the reset. Otherwise the access waits as above. No other access is acknowledged
while ``rst_n`` is low.

``reg_rst_n`` may be a pulse of any length, also shorter than a ``reg_clk`` cycle, and the host must hold
``reg_req`` low while it is low. ``reg_ack`` falls as ``reg_rst_n`` falls. In functional mode the front end
stays in reset until the second rising edge of ``reg_clk`` after ``reg_rst_n`` rises, and in test mode it
leaves reset with the pin. An access that was not acknowledged before ``reg_rst_n`` fell has taken effect once
or not at all. A request raised in the first cycle after ``reg_rst_n`` rises is served normally, within 5
``reg_clk`` cycles more than the bounds above.

Resets in test mode
-------------------

With ``test_mode`` high every flip-flop takes its reset straight from its domain's reset pin, both as the pin
falls and as it rises. The synchronizer stages and the reset registers between the top and the partitions are
bypassed in both directions.

* A reset asserted in test mode puts every output at its reset value in the cycle in which ``rst_n`` falls.
* A reset released in test mode ends as ``rst_n`` rises, two ``clk`` cycles before a functional release would
  end it. The block then runs two cycles ahead of a functional release: STATUS.RUN rises and the carriers accept
  samples from edge 318 after ``rst_n`` rises, not 320, and the rest of the start-up moves with them. Outputs,
  latency and registers are otherwise as after a functional release.
* This release is asynchronous to ``clk``, so the tester raises ``rst_n`` clear of a rising edge of ``clk``.
* ``test_mode`` must stay high until the second rising edge of ``clk`` after ``rst_n`` rises. Lowered earlier,
  it hands the reset back to the synchronizer while its output is still low, and the block is reset again and
  leaves reset as after a functional release.
* ``reg_rst_n`` acts in the same way in the ``reg_clk`` domain, as described above for the front end.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - read
     - [15:8] 0xE4, [7:4] LANES, [3:0] REVISION, 2
   * - 0x001
     - STATUS
     - read, write 1 to clear OVERRUN
     - [3:0] RUN per carrier, [7:4] OVERRUN per carrier (sticky), [11:8] BANK per carrier, [15:12] MSE_NEW per
       carrier (read only)
   * - 0x002
     - RESTART
     - write, reads 0
     - [3:0] a 1 restarts that carrier
   * - 0x010 + 16n
     - CONTROL n
     - read and write
     - [2:0] QAM (m), [3] ADAPT, [7:4] STEP (s), [11:8] LEAK (L, 0 for none)
   * - 0x011 + 16n
     - MAIN_TAP n
     - read and write
     - [4:0] main-tap position for the next start-up
   * - 0x012 + 16n
     - MSE_WINDOW n
     - read and write
     - [3:0] w, the window is 2^w symbols
   * - 0x013 + 16n
     - MSE_LOW n
     - read
     - [15:0] of the MSE sum, and takes a snapshot of the whole sum
   * - 0x014 + 16n
     - MSE_HIGH n
     - read
     - [31:16] of the snapshot
   * - 0x200 + 4(32n + t)
     - COEF_RE_LOW n t
     - read and write
     - [15:0] of the real master coefficient of tap t. A read takes a snapshot of the whole word.
   * - 0x201 + 4(32n + t)
     - COEF_RE_HIGH n t
     - read and write
     - [7:0] holds bits 23:16, [15:8] reads as the sign
   * - 0x202 + 4(32n + t)
     - COEF_IM_LOW n t
     - read and write
     - [15:0] of the imaginary master coefficient
   * - 0x203 + 4(32n + t)
     - COEF_IM_HIGH n t
     - read and write
     - [7:0] holds bits 23:16, [15:8] reads as the sign. A write commits the whole word.

Reset values: CONTROL 0x0082 (16-QAM, adaptation off, s = 8, no leakage), MAIN_TAP 4, MSE_WINDOW 8, STATUS
0, BANK 0 after start-up. The master memory holds the start-up set after a start-up. ID reads 0xE422 with
``LANES`` = 2.

New MSE sums
~~~~~~~~~~~~

STATUS bit 12 + n (MSE_NEW n) tells software that carrier n's monitor has published a window's sum that no read
of MSE_LOW n has returned yet. The bit is set at the ``clk`` edge at which the monitor loads the new sum into MSE
n. It is cleared at the edge at which a read of MSE_LOW n takes its snapshot, by the restart of carrier n and by
``rst_n``. Nothing else clears it, neither a read of another carrier's MSE_LOW, of MSE_HIGH n or of STATUS, nor a
write to STATUS or to MSE_LOW n, nor ``reg_rst_n``. A set bit means that at least one sum has been published since
the last read. The block does not count sums that were never read.

Wide values
~~~~~~~~~~~

The master coefficients and the MSE sums are wider than the port. Reading a low half (COEF_RE_LOW or MSE_LOW)
copies the whole value into one snapshot register, and the other halves of that word read from the snapshot,
so a value read low half first is never torn. The block has one snapshot register for all wide values, so a
low-half read of another word replaces it. ``rst_n`` clears the snapshot, and every high half reads 0 until a
low half is read.

The snapshot holds a master word as {imaginary, real} in bits 47:0, and an MSE sum in bits 31:0 with 0 above.
Every high half (COEF_RE_HIGH, COEF_IM_LOW, COEF_IM_HIGH and MSE_HIGH) reads its bits of the snapshot, whatever
word or carrier it addresses: MSE_HIGH after a master word returns that word's bits 31:16, and the COEF halves
after an MSE_LOW return their bits of the sum.

Writes of COEF_RE_LOW, COEF_RE_HIGH and COEF_IM_LOW are staged, and a write of COEF_IM_HIGH writes the staged
halves and its own into the word at its address in one memory cycle. Reads leave the staged halves alone.
Software writes the four halves in address order.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - register port and engine on the master memory
     - The engine has priority. A port access waits for a free cycle and never falls between the engine's read
       and write of one word, so each access sees the word either before or after an update.
   * - a coefficient write and an update of that word, ADAPT = 1
     - The order is free. Either the update is applied to the written value, or the write replaces the updated
       value and the next block's update is applied to it.
   * - a coefficient write with ADAPT = 0
     - The written value stands. The first block service that the engine starts after the write sends it, and
       it is used from the second block boundary after that block, as for an update.
   * - two writes of one word
     - The later write stands.
   * - a STEP write during a block transfer
     - The step size of block b is sampled as x(32b+1) is accepted, so the block in transfer keeps its step
       size and the write takes effect in the next block.
   * - CONTROL, MSE_WINDOW written while samples flow
     - QAM applies from the next symbol that the slicer forms, ADAPT and LEAK from the next block that the engine
       serves, MSE_WINDOW from the next window. Software that needs a fixed symbol holds samples back while it
       writes.
   * - MAIN_TAP written during a start-up
     - The start-up keeps the value latched as it began, and the new value serves the next restart. A write
       acknowledged after a RESTART of its carrier may serve that restart or the next, because the start-up
       begins when the engine is free, so software writes MAIN_TAP before RESTART.
   * - a master word access and a start-up of its carrier
     - The access falls before or after the whole start-up. A write before it is replaced by the start-up set,
       and a read after it returns that set.
   * - MAIN_TAP written while ``rst_n`` is low
     - A write that waits through the reset and was raised at least two ``reg_clk`` cycles before ``rst_n``
       rises is performed before the start-up after the reset latches MAIN_TAP, so that start-up uses the
       written value. A write raised after the first rising edge of ``reg_clk`` that follows the rise of
       ``rst_n`` serves the next restart. Between the two the order is free.
   * - RESTART while the carrier's update is pending or in progress
     - The update is dropped, and the carrier starts afresh.
   * - ``rst_n`` during a register access
     - The access waits and completes after the reset, on reset values. An access already performed as
       ``rst_n`` falls may instead be acknowledged within 40 ns of the fall, and is then not performed again.
   * - ``reg_rst_n`` during a register access
     - The access takes effect once or not at all, also for a pulse shorter than a ``reg_clk`` cycle, and the
       host must lower ``reg_req`` during the reset.
   * - a sum of carrier n published in the cycle in which a read of MSE_LOW n takes its snapshot
     - The read returns the older sum, and MSE_NEW n stays set for the new one. A read that takes its snapshot one
       cycle later returns the new sum and clears MSE_NEW n. The cycle in which a read reaches the ``clk`` domain
       depends on the synchronizers, so software sees either outcome, and in both the set bit and the sum agree.
   * - a restart of carrier n and a sum of carrier n published in the restart's cycle
     - The sum was formed by the run that the restart ends. MSE n takes it, and MSE_NEW n is cleared all the
       same. A sum that would be published after the restart's cycle is dropped with the window in progress.
       MSE_NEW n stays clear until the first window of the new run ends.
   * - ``rst_n`` alone, with MSE_NEW bits set or a sum about to be published
     - Every MSE_NEW bit and every MSE sum is cleared, and windows in progress are dropped. A STATUS read raised
       in the first ``reg_clk`` cycle after ``rst_n`` rises completes after the reset and reads 0.
   * - ``reg_rst_n`` alone, with MSE_NEW bits set
     - The bits keep their values, and windows go on. A read raised in the first ``reg_clk`` cycle after the
       reset is served normally, and a read of MSE_LOW n there clears only MSE_NEW n.
   * - ``reg_rst_n`` during a read of MSE_LOW n
     - A read that reached the ``clk`` domain before the reset takes its snapshot and clears MSE_NEW n, although
       the host never receives the sum. After a ``reg_rst_n`` that cut such a read, software reads MSE_LOW n
       whatever the bit shows.
   * - a write to STATUS with MSE_NEW bits set
     - The write clears only the OVERRUN bits that it writes with 1. MSE_NEW is read only and keeps its value.
