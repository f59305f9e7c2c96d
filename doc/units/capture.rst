Capture
=======

The capture unit (``ofdm_capture``) holds the four capture memories ``u_cap0``
to ``u_cap3`` (one 2048x39 macro each, through ``ofdm_sram_2048x39``) and
shares each of them between the front end, the transform's read port and the
demapper.
It decides nothing about the content: the front end writes the useful parts
and the correlator's delay line, the transform reads the useful part, and the
demapper parks its products and soft bits.
``sram_quiet`` goes to each wrapper's ``quiet`` input.

Useful word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 18:0
     - I after the rotator, two's complement
   * - 37:19
     - Q after the rotator
   * - 38
     - the window of this symbol slipped

Useful sample *n* of a symbol (0 to 2047, the guard dropped) is at address
*n*.
The rotator's scale is given in the front end's specification.

Arbitration
-----------

Each memory takes one access a cycle.
The three ports have a fixed priority for each memory: the front end, then the
transform, then the demapper.
The front end is never refused.

.. code-block:: text

   cap_rd_gnt = cap_rd_req & !(fe_valid & fe_stream == cap_rd_stream)
   dm_cap_gnt = dm_cap_req & !(fe_valid & fe_stream == dm_cap_stream)
                           & !(cap_rd_req & cap_rd_stream == dm_cap_stream)

Both grants are also low while ``rst`` is high, so no access is accepted in
reset.
The grants depend only on the requests of the same cycle, through two gate
levels after a 2-bit compare, because the requesters decide on them in the
same cycle.
A transform request that loses to the front end still blocks the demapper on
that memory.
Requests to different memories never interact.

All three ports have the same timing.
An access that is presented (front end) or granted (transform, demapper) in
cycle *t* is registered, reaches the macro in cycle *t* + 1, and a read
returns its data in cycle *t* + 2 on ``fe_rdata``, ``cap_rd_valid`` and
``cap_rd_data``, or ``dm_cap_rvalid`` and ``dm_cap_rdata``.
Reads return in the order of their grants.
The read data is selected from the macro outputs by registered one-hot flags,
so the transform's read path holds only the macro, its wire and an AND-OR of
four words.
A read and a write of one address can never meet, because each memory takes
one access a cycle: the later access sees the earlier one.

Transform reads
---------------

The unit counts the transform's reads of each memory.
``lp_read_clear[s]`` from the loop controller, raised when it queues a forward
transform of stream *s*, sets the count to 0, and each granted read of memory
*s* adds one up to 2048, in the cycle after its grant.
A read granted in the cycle before a clear is therefore not counted.
``cap_read_done[s]`` is high while the count is 2048, and it is high after
reset.
The front end writes guard copies only while it is high, because the forward
transform reads each address of the memory exactly once.

Verification
------------

The unit test ``tests/unit/sync/tb_capture.sv`` drives all three ports with
random requests on a few addresses, so that reads often follow writes, and
checks each grant against the priority, each read's data and its return two
cycles after the grant, the read count, and that no grant is given in a reset
in mid-traffic.
The capture unit also runs in the closed-loop test of the loop controller.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sram_quiet``
     - in
     - 1
     - blocks every macro access during reset
   * - ``fe_valid``, ``fe_stream``, ``fe_we``, ``fe_addr``, ``fe_wdata``
     - in
     - 1, 2, 1, 11, 39
     - front-end access
   * - ``fe_rdata``
     - out
     - 39
     - front-end read data
   * - ``cap_rd_req``, ``cap_rd_stream``, ``cap_rd_addr``
     - in
     - 1, 2, 11
     - transform read request
   * - ``cap_rd_gnt``
     - out
     - 1
     - transform read grant
   * - ``cap_rd_valid``, ``cap_rd_data``
     - out
     - 1, 39
     - transform read data
   * - ``dm_cap_req``, ``dm_cap_stream``, ``dm_cap_we``, ``dm_cap_addr``, ``dm_cap_wdata``
     - in
     - 1, 2, 1, 11, 39
     - demapper access
   * - ``dm_cap_gnt``
     - out
     - 1
     - demapper grant
   * - ``dm_cap_rvalid``, ``dm_cap_rdata``
     - out
     - 1, 39
     - demapper read data
   * - ``lp_read_clear``
     - in
     - 4
     - a forward transform of the stream was queued
   * - ``cap_read_done``
     - out
     - 4
     - the transform has read the memory
