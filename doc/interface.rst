Interface
=========

This document gives what you see at the ports and registers of ``chennai_ofdm``.
It is the reference for the testbench and for software.

Ports
-----

Stream *s* (0 to 3) of a sample bus occupies bits ``[16s+15:16s]``.
Streams 0 and 1 are the two antennas of tuner 0, streams 2 and 3 those of tuner 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_dsp``
     - in
     - 1
     -
     - 1048.576 MHz datapath clock from the radio PLL
   * - ``clk_noc``
     - in
     - 1
     -
     - 1000 MHz fabric clock, asynchronous to ``clk_dsp``
   * - ``clk_reg``
     - in
     - 1
     -
     - 200 MHz peripheral clock, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz test clock, pulses in scan shift only
   * - ``rst_dsp_n``, ``rst_noc_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - active-low reset of each domain
   * - ``smp_valid``
     - in
     - 4
     - ``clk_dsp``
     - one strobe per stream, one cycle per sample
   * - ``smp_i``, ``smp_q``
     - in
     - 64 each
     - ``clk_dsp``
     - 16-bit two's complement I and Q of each stream
   * - ``sb_data``
     - out
     - 64
     - ``clk_noc``
     - soft-bit link word
   * - ``sb_first``
     - out
     - 1
     - ``clk_noc``
     - marks the header word of a symbol
   * - ``sb_valid``, ``sb_ready``
     - out, in
     - 1 each
     - ``clk_noc``
     - a word moves in every cycle in which both are high
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``clk_reg``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - register acknowledge and read data
   * - ``pt_we_in``, ``pt_we_out``
     - in, out
     - 300 each
     - ``clk_noc``
     - fabric link, west to east
   * - ``pt_ew_in``, ``pt_ew_out``
     - in, out
     - 300 each
     - ``clk_noc``
     - fabric link, east to west
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``scan_clk``
     - test mode select and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - scan chains

Samples
-------

A sample of stream *s* is taken in every ``clk_dsp`` cycle in which ``smp_valid[s]`` is high.
The DAB rate gives one sample every 512 cycles.
The block accepts one sample per stream every 128 cycles or more slowly, and the streams' strobes may coincide.
A faster stream is not supported, and its samples may be lost.
Samples are ignored while ``rst_dsp_n`` is asserted or its release is still in the synchronizer, and while the stream is disabled in ``CTRL``.

Soft-bit link
-------------

For each demodulated data symbol of a tuner the block sends one header word and then 192 data words.
``sb_first`` is high with the header word and low with every data word.
The transfer rule is the usual valid/ready rule, and ``sb_data`` and ``sb_first`` are held while ``sb_valid`` is high and ``sb_ready`` is low.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - type
     - ``4'hA``
   * - 59:58
     - reserved
     - 0
   * - 57
     - tuner
     - 0 for streams 0 and 1, 1 for streams 2 and 3
   * - 56:52
     - reserved
     - 0
   * - 51:40
     - frame
     - frame count of the tuner, modulo 4096
   * - 39:32
     - symbol
     - symbol index in the frame, 2 to 75 (the phase-reference symbol is 1 and is never sent)
   * - 31:8
     - reserved
     - 0
   * - 7:4
     - reserved
     - 0
   * - 3
     - slip
     - the window of a stream of this symbol slipped by one sample
   * - 2
     - cut
     - the previous symbol of this tuner was cut short or dropped
   * - 1
     - antenna
     - with ``combined`` low, the stream within the pair that was sent (0 or 1)
   * - 0
     - combined
     - both antennas were summed

Data word *w* (0 to 191) carries output positions ``8w`` to ``8w+7``, in deinterleaved order.
Bits ``[8j+7:8j+4]`` hold the soft bit of the real part of position ``8w+j`` and bits ``[8j+3:8j]`` that of the imaginary part.
A soft bit is a 4-bit two's complement value from -7 to +7, and a positive value means bit 0.
The value -8 is never sent.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.
The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises.
For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
The requester then drops ``reg_req``, and ``reg_ack`` falls after it.
A new request may start once ``reg_ack`` is low.
An address that holds no register reads as 0, ignores writes, and is acknowledged like any other.

Addresses count 32-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x0FD0_0100``
     - block identifier and revision
   * - ``0x0001``
     - ``CTRL``
     - RW
     - ``0x0000_0010``
     - [3:0] stream enable, [4] combine antenna pairs
   * - ``0x0002``
     - ``NULL_CFG``
     - RW
     - ``0x0000_0040``
     - [7:0] null threshold as a fraction of the running level, in 1/256
   * - ``0x0003``
     - ``LOOP_CFG``
     - RW
     - ``0x0000_0043``
     - [3:0] frequency loop gain shift, [7:4] timing loop gain shift
   * - ``0x0004``
     - ``LINK_STATUS``
     - RO
     - 0
     - [15:0] symbols cut for link stall, saturating
   * - ``0x0010`` + *s*
     - ``STREAM_STATUS``
     - RO
     - 0
     - [2:0] state, [15:8] symbol index, [27:16] frame count
   * - ``0x0014`` + *s*
     - ``STREAM_FREQ``
     - RO
     - 0
     - frequency correction word of stream *s*
   * - ``0x0018`` + *s*
     - ``STREAM_TIMING``
     - RO
     - 0
     - window position and phase slope of stream *s*
   * - ``0x1000`` + *a*
     - ``TWIDDLE``
     - RW
     - kept
     - entry *a* (0 to 255): [15:0] cosine, [31:16] sine, of angle ``2*pi*a/2048``
   * - ``0x2000`` + 4 *e* + *p*
     - ``DEINT``
     - RW
     - kept
     - entry *e* (0 to 255), part *p* (0 to 3) of the 128-bit table word
   * - ``0xFF00``
     - ``TEST_CTRL``
     - RW
     - 0
     - [0] capture enable of the ``clk_dsp`` controller, [1] of the ``clk_noc`` controller

Resets
------

Each domain has its own reset.
No port accepts a transfer while the logic behind it is in reset.
``rst_reg_n`` resets the register port handshake and ``TEST_CTRL``.
``rst_dsp_n`` resets the datapath and the register file to the values above.
``rst_noc_n`` resets the read side of the soft-bit FIFO.
The pass-through stages have no reset and keep passing data under every reset.
The table memories keep their contents under every reset.
