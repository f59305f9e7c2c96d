Soft-bit FIFO
=============

The soft-bit FIFO (``ofdm_sbfifo``) carries the demapper's 64-bit link words and
their header marks from ``clk_dsp`` to ``clk_noc``.
It holds 16 entries of 65 bits (``first`` and 64 data bits) in flops.
The write and read pointers are 5-bit Gray counters, and each side sees the
other's pointer through a two-flop ``ofdm_sync``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_wr``, ``rst_wr``
     - in
     - 
     - write clock (``clk_dsp``) and its synchronous reset
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - ``clk_wr``
     - a word is written in every cycle in which both are high
   * - ``wr_data``, ``wr_first``
     - in
     - ``clk_wr``
     - link word and header mark
   * - ``link_reset``
     - out
     - ``clk_wr``
     - a reset sequence is in progress and the link is cut
   * - ``clk_rd``, ``rst_rd``
     - in
     - 
     - read clock (``clk_noc``) and its synchronous reset
   * - ``rd_data``, ``rd_first``, ``rd_valid``
     - out
     - ``clk_rd``
     - the soft-bit link, driven from flops
   * - ``rd_ready``
     - in
     - ``clk_rd``
     - the receiver takes the word when both ``rd_valid`` and ``rd_ready`` are high

Normal operation
----------------

``wr_ready`` is high while the FIFO has a free entry, the write side runs and
``rst_wr`` is low.
A written word becomes visible to the read side three or four ``clk_rd`` edges
later, once the write pointer has passed the synchronizer.
The read side holds the oldest word in its output flops and refills them in the
cycle in which the word is taken, so the link moves one word a cycle while the
FIFO has data.
``rd_data`` and ``rd_first`` are held while ``rd_valid`` is high and
``rd_ready`` is low.
Words leave in the order they were written, and each exactly once.

Reset sequence
--------------

A reset of either side empties the FIFO on both sides.
Each side only clears its pointer while the other side is stopped, and neither
side runs again until both domain resets have ended and the other side has
cleared, so no Gray pointer ever moves by more than one step while the other
side runs.
The write side leads the sequence, and the read side follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Write side (``clk_wr``)
     - Read side (``clk_rd``)
   * - 1
     - On ``rst_wr``, or on the read side's request, stops writing and raises
       its stop flag.
       Its pointer holds its value.
     - On ``rst_rd`` while running, stops reading, drops ``rd_valid`` and
       raises its request flag.
   * - 2
     -
     - On seeing the stop flag, drops its request, clears its pointer and its
       output word, and raises its acknowledge flag.
   * - 3
     - On seeing the acknowledge flag, clears its pointer.
     -
   * - 4
     - Once ``rst_wr`` is low, drops the stop flag.
     -
   * - 5
     -
     - Once the stop flag is seen low and ``rst_rd`` is low, drops the
       acknowledge flag and runs.
   * - 6
     - Once the acknowledge flag is seen low, runs, or starts a new sequence if
       ``rst_wr`` or a new request is high by then.
     -

``link_reset`` is high from step 1 on the write side until the write side runs
again, and ``wr_ready`` is low during that time.
``rd_valid`` is low from step 1 on the read side (or from step 2, when the write
side started the sequence) until the read side runs again.
Every word that was in the FIFO or in the output flops when the sequence started
is dropped, and no dropped word is ever sent later.
The demapper treats a rise of ``link_reset`` as a cut of the symbol in progress.

Each flag is a flop that changes only as above, so each step waits for the other
side's previous step and none can be missed, whatever the two clock rates.
A side's pointer is cleared at least one cycle before the flag that the other
side waits on, so the cleared pointer is seen no later than the flag.

The handshake state has no plain reset, because a reset of one side must not
cut a sequence that the other side is in.
From any start state the first reset of both sides brings it to a known state.
A four-state simulation of the RTL resolves it too, but a four-state
simulation of the netlist from unknown flops keeps it unknown, so netlist runs
of the FIFO start from random or all-one flop values.

Cases
~~~~~

A reset pulse shorter than the synchronizer latency (one cycle of ``rst_wr`` or
``rst_rd``) still runs the whole sequence, because the stop flag and the request
flag are held until the other side answers.

A long reset of one side while the other runs keeps the running side stopped
for the whole reset.
With ``rst_rd`` held, the write side reaches step 4 and waits in step 6 with
``link_reset`` high.
With ``rst_wr`` held, the read side waits in step 5 with ``rd_valid`` low.

A reset of a side that is already in a sequence extends that sequence.
A reset that arrives on the write side in step 6 starts a new sequence once the
acknowledge flag has fallen.

Timing
~~~~~~

With both clocks near 1 GHz, both sides run again about six cycles after the
later of the two resets ends, and a one-cycle reset is over after about twelve.
A word offered in the first cycle after a reset ends waits for that.
The pin to ``rst_rd`` path adds three or four ``clk_noc`` cycles, so ``sb_valid``
falls no later than the fifth ``clk_noc`` edge after ``rst_noc_n`` falls.
A word taken before that is delivered normally.
