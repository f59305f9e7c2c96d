Register port
=============

The register port (``ofdm_regs``) serves the four-phase handshake of the
interface on ``clk_reg`` and keeps the register file in ``clk_dsp``.
``TEST_CTRL`` is the only register in the ``clk_reg`` domain, because the clock
controllers read it while the fast domains are stopped.
Every other address is served in ``clk_dsp`` through a request/done handshake,
and the register map is the one in the interface specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_reg``, ``rst_reg``
     - in
     -
     - port clock and its synchronous reset
   * - ``clk_dsp``, ``rst_dsp``
     - in
     -
     - datapath clock and its synchronous reset
   * - ``reg_*``
     - in, out
     - ``clk_reg``
     - the register port of the interface specification
   * - ``cfg_ctrl``, ``cfg_null``, ``cfg_loop``
     - out
     - ``clk_dsp``
     - ``CTRL``, ``NULL_CFG`` and ``LOOP_CFG``, undefined bits zero
   * - ``st_link``, ``st_stream``, ``st_freq``, ``st_timing``
     - in
     - ``clk_dsp``
     - status words, stream *s* at ``[32s+31:32s]``
   * - ``twd_req``, ``twd_we``, ``twd_addr``, ``twd_wdata``
     - out
     - ``clk_dsp``
     - twiddle table request to the transform
   * - ``twd_ack``, ``twd_rdata``
     - in
     - ``clk_dsp``
     - one-cycle acknowledge, read data valid with it
   * - ``dint_req``, ``dint_we``, ``dint_addr``, ``dint_wdata``
     - out
     - ``clk_dsp``
     - deinterleaver table request to the demapper (128-bit word)
   * - ``dint_ack``, ``dint_rdata``
     - in
     - ``clk_dsp``
     - one-cycle acknowledge, read data valid with it
   * - ``occ_dsp_capture_en``, ``occ_noc_capture_en``
     - out
     - ``clk_reg``
     - ``TEST_CTRL`` bits 0 and 1

Register access
---------------

The ``clk_reg`` side takes a request when ``reg_req`` is high and the previous
access has been released.
An access to ``TEST_CTRL`` (``0xFF00``) is done there, and ``reg_ack`` rises on
the next ``clk_reg`` edge.
For any other address the ``clk_reg`` side raises a request level, which
``clk_dsp`` sees through a two-flop synchronizer.
The ``clk_dsp`` side then samples ``reg_addr``, ``reg_we`` and ``reg_wdata``,
which the requester holds until ``reg_ack``, performs the access, and raises a
done level as it writes the read data into a holding register.
When the ``clk_reg`` side sees done through its synchronizer, it copies the
holding register into ``reg_rdata`` and raises ``reg_ack``.
The holding register does not change while done is high.
At the nominal clocks, ``reg_ack`` for a register rises five ``clk_reg`` cycles
after ``reg_req``, or six when the request follows right after the previous
one.

When ``reg_req`` falls, ``reg_ack`` falls on the next ``clk_reg`` edge and the
request level drops.
The ``clk_dsp`` side drops done once it sees the request low.
A new request is taken only after the ``clk_reg`` side has seen both done and
the ``clk_dsp`` side's copy of the request low, so a request is never mistaken
for the one before it.
An access whose request falls before it completes ends without done.
Requests are served one at a time, in order.

``reg_rdata`` is defined only for reads.
Unmapped addresses read 0, ignore writes and are acknowledged like the others.

Table access
------------

A ``TWIDDLE`` access (``0x1000`` + *a*) raises ``twd_req`` with ``twd_addr`` =
*a* and holds it until ``twd_ack``.
``twd_rdata`` is taken in the cycle of ``twd_ack``, and ``twd_req`` falls on the
next edge.
The transform serves the request in a cycle in which it does not use the table.

A ``DEINT`` write (``0x2000`` + 4 *e* + *p*) to part *p* = 0, 1 or 2 only stores
the part in a staging register.
A write to part 3 writes the whole 128-bit word through the ``dint_*`` port:
part 3 in bits 127:96 and the staged parts 2, 1 and 0 below it.
A read of any part reads the whole word and returns that part.
You must therefore write parts 0, 1 and 2 before part 3 of the same entry.
The staging registers have no reset.

The datapath units serve a table request in the first cycle in which they do
not use the table.
The transform engine frees its table within 2,049 cycles and the demapper
within 2, so a table access is acknowledged within 800 ``clk_reg`` cycles
(4 us), as the Interface document states under Access time.

Resets
------

``rst_reg`` clears ``TEST_CTRL`` and holds ``reg_ack`` low, and no request is
taken while it is high.
A request that is still waiting for done is withdrawn, and the ``clk_dsp`` side
may or may not perform it.
The first request after ``rst_reg`` ends is taken once the ``clk_dsp`` side has
released any withdrawn access, a few ``clk_dsp`` cycles unless a table access
is under way.

``rst_dsp`` returns ``CTRL``, ``NULL_CFG`` and ``LOOP_CFG`` to their reset
values and drops ``twd_req`` and ``dint_req``.
A request seen during ``rst_dsp`` waits, and is performed after it ends.
An access cut by ``rst_dsp`` before done rose is performed again after the
reset, so a write to one of those three registers lands after the reset.
An access whose done had already risen is not repeated, and its
acknowledge completes normally.
