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
The symbol schedule needs about 60,000 cycles within each guard interval of 504 samples, so the block keeps up at any steady rate down to 128 cycles a sample.
The testbench uses that fastest rate to shorten its runs.
Samples are ignored while ``rst_dsp_n`` is asserted or its release is still in the synchronizer, and while the stream is disabled in ``CTRL``.

Setting a stream's enable bit in ``CTRL`` starts the stream in the null search with its next sample.
Clearing the bit returns the stream to the off state at once.
A symbol of that stream already in the transform engine or the demapper may then be sent, alone or combined, or not sent.
Every symbol that is sent is complete and correctly flagged.
A sample that arrives in the cycle in which its enable bit changes may be taken or ignored.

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
     - symbol index in the frame, 2 to 76 (the phase-reference symbol is 1 and is never sent)
   * - 31:8
     - reserved
     - 0
   * - 7
     - reserved
     - 0
   * - 6:4
     - scale
     - the tuner's soft-bit scale with which the symbol was quantized, two's complement (see ``SOFT_SCALE``)
   * - 3
     - slip
     - the window of a stream of this symbol slipped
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

Symbols and antennas
~~~~~~~~~~~~~~~~~~~~

The 193 words of a symbol are sent together, so the symbols of the two tuners never interleave.
A tuner's symbols are sent in the order of their index.
When both tuners have a symbol ready at once, tuner 0 goes first.
Within one frame a tuner sends each symbol index at most once.

The two streams of a tuner must carry the same ensemble, with their useful parts ending less than half a symbol (1,276 samples) apart.
A tuner's two streams are combined (``combined`` set) when ``CTRL[4]`` is set and both streams are tracking with the same frame count and symbol index at the moment the first of them finishes its transform.
Otherwise exactly one stream sends the symbol, the first of the pair to finish, with ``combined`` clear and ``antenna`` naming it.
Streams whose useful parts end in the same cycle are transformed in stream order, so when both windows end in the same cycle the lower-numbered stream of a pair finishes first.
The windows of aligned antennas may differ by a sample or two.
The other stream's symbol of the same index is not sent.
If the second stream leaves tracking before its products are added, the first stream's products are sent alone in the same way.

The frame count of a tuner takes an arbitrary value when the tuner's first stream reaches tracking.
It then advances by one at each phase-reference symbol, modulo 4096, and a stream that reaches tracking while its partner tracks takes the partner's count.
The two antennas of a tuner therefore always report the same frame.

``slip`` is set when the window of a contributing stream moved at this symbol.
A slip is usually one or two samples, and at most 64 after a phase-reference symbol that measured a large timing error.
The slip does not disturb the DQPSK product, so the soft bits of that symbol are as good as those of its neighbours.

Cut symbols
~~~~~~~~~~~

A tuner's soft bits wait in a capture memory until they have entered the FIFO, and they must leave it before the next useful part is captured there.
If the link stalls past that deadline, the symbol is cut.
A cut symbol has fewer than 192 data words after its header, and the next word on the link is a header (``sb_first`` high).
A receiver resynchronizes by discarding words until the next ``sb_first``.

The ``cut`` bit is set in the next header of a tuner after each of these events.

* A symbol of the tuner was cut at the deadline.
* A data symbol of the tuner was not sent because the tuner's earlier symbol was still being read out.
* The link was reset from either side, whether or not a word was lost (both tuners).
* The ``clk_dsp`` domain left reset (both tuners).

``LINK_STATUS`` counts the symbols cut at the deadline and the symbols whose readout a link reset stopped.
Symbols lost to a reset of the ``clk_dsp`` domain are not counted, because the counter is cleared by that reset.
A symbol dropped because its stream was disabled is not counted in ``LINK_STATUS``, and the next header may or may not have ``cut`` set.

No symbol is cut while the receiver accepts every offered word within 250 ``clk_noc`` cycles at the DAB rate.
A stall of 300 us with ``sb_valid`` high always cuts the symbol on offer if fewer than 160 of its words have been accepted.

Long stalls
~~~~~~~~~~~

The block never waits for the link: its streams go on demodulating while ``sb_ready`` is low.
The deadline of a data symbol falls 8 samples before its stream's next useful part, which is 496 samples (253,952 ``clk_dsp`` cycles at the DAB rate) after the end of its own (3,152 for symbol 76).
A symbol whose 192 data words have not all entered the FIFO by then is cut at the deadline, whether its readout had started or was still waiting behind the other tuner's.
A stall longer than a symbol therefore loses every symbol of both tuners whose deadline falls within it.

.. list-table::
   :header-rows: 1

   * - Symbol
     - What you see on the link
     - ``LINK_STATUS``
   * - on offer when the stall began
     - its header and the data words that entered the FIFO before the deadline, which are sent once ``sb_ready`` rises, so the packet ends short
     - plus 1
   * - waiting for the readout, or demodulated during the stall
     - nothing, and a cut symbol is never sent later
     - plus 1 each
   * - first whose readout starts after the link resumes and ends before its deadline
     - whole, with ``cut`` set in its header
     -

The link resumes with the words left in the FIFO and then that symbol's header.
Each tuner that lost a symbol sets ``cut`` in its next header, and ``LINK_STATUS`` counts one for each tuner and symbol that was cut.
The soft bits of the symbols sent after the stall are the same as without it, because the previous-symbol memory and the loops are updated from every symbol, sent or not.

``sb_valid`` falls without a transfer only at the start of a link reset, within the times given under Resets.
A receiver must then drop the word that was on offer.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.
The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises.
For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
The requester then drops ``reg_req``, and ``reg_ack`` falls after it.
A new request may start once ``reg_ack`` is low.
An address that holds no register reads as 0, ignores writes, and is acknowledged like any other.
A write to a read-only register or to a reserved field is acknowledged and has no effect, and reserved fields read as 0.

Requests are served one at a time, in the order given.
``reg_we``, ``reg_addr`` and ``reg_wdata`` are ignored from the rise of ``reg_ack`` until the next request, and a request held high after ``reg_ack`` rises is not repeated.
A write takes effect before its ``reg_ack`` rises, so a read that follows a write to the same address returns the written value.
A read returns every field of a register as it stood in one ``clk_dsp`` cycle.
No register is written by both software and hardware, so a register write never meets a hardware update.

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
     - ``0x0FD0_0101``
     - [31:16] block identifier ``0x0FD0``, [15:0] revision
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
   * - ``0x0005``
     - ``SOFT_SCALE``
     - RW
     - 0
     - [2:0] soft-bit scale of tuner 0, [6:4] of tuner 1, each two's complement from -4 to +3
   * - ``0x0010`` + *s*
     - ``STREAM_STATUS``
     - RO
     - 0
     - [2:0] state, [15:8] symbol index, [27:16] frame count
   * - ``0x0014`` + *s*
     - ``STREAM_FREQ``
     - RO
     - 0
     - frequency correction word of stream *s*, 24 bits signed and sign-extended, in units of 2\ :sup:`-24` cycles a sample (8192 a carrier spacing)
   * - ``0x0018`` + *s*
     - ``STREAM_TIMING``
     - RO
     - 0
     - window position and phase slope of stream *s*, with [31:16] the window position in samples (signed, positive later) and [11:0] the phase slope that the last transform stage applies, in 1/16 sample (signed), 64 at the target window and carrying a timing correction until the next phase-reference symbol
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

The state field of ``STREAM_STATUS`` takes these values.
The symbol index and frame count are those of the stream's last useful part.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - 0
     - off, the stream is disabled in ``CTRL``
   * - 1
     - searching for the null symbol
   * - 2
     - in the null symbol
   * - 3
     - coarse timing and frequency on the phase-reference symbol (skipped when the timing was found before the null)
   * - 4
     - waiting for the next phase-reference symbol
   * - 5
     - tracking, soft bits are sent
   * - 6, 7
     - not used

``LINK_STATUS`` saturates at 65535 and is cleared only by the ``clk_dsp`` reset.
The revision is ``0x0100`` in releases 1.0 and 1.1 and ``0x0101`` from release 1.2, which added ``SOFT_SCALE``.

Soft-bit scale
~~~~~~~~~~~~~~

Each tuner has a soft-bit scale *k*, set in ``SOFT_SCALE``, which multiplies the gain of its soft values by 2\ :sup:`k` (6.02\ *k* dB).
The reset value 0 gives the scale of releases 1.0 and 1.1, so the block's output is unchanged until software writes the register.
The Demapper document gives the rounding and how you choose *k* from the tuner's level.

A tuner's symbol is quantized whole with one value of its field.
That value is the one the field holds in the ``clk_dsp`` cycle in which the demapper starts to read the symbol's products out of the capture memory, which comes just before its header enters the FIFO.
The header's scale field carries the value, so you can tell from the link which symbols took the new setting.
A write takes effect in ``clk_dsp`` before ``reg_ack`` rises, and the first symbol of the tuner quantized with the new value is the first whose readout starts after that.
A write made while a symbol of the tuner is being read out, that is after its header has entered the FIFO, therefore applies from the tuner's next symbol, and a write made before a symbol's readout starts applies to that symbol.
A write never changes a symbol whose readout has started.
The other tuner's symbols keep its own field's value.

A reset of ``clk_dsp`` returns both fields to 0, as it does every register that it clears.
A reset of ``clk_reg`` or of ``clk_noc`` alone leaves them unchanged.
A write that meets a ``clk_dsp`` reset may be lost, as for ``CTRL``, so write the register again after the reset ends.
Software normally sets ``CTRL`` last, after the tables and the loop settings.
``NULL_CFG`` and ``LOOP_CFG`` may be changed at any time, and a change takes effect at each stream's next null-detector block or loop update.

Access time
~~~~~~~~~~~

``reg_ack`` rises at most 8 ``clk_reg`` cycles after ``reg_req`` rises, and falls at most 8 ``clk_reg`` cycles after ``reg_req`` falls, while no reset is in progress.
``TEST_CTRL`` is held in the ``clk_reg`` domain, so an access to it does not involve ``clk_dsp`` and is served even while the ``clk_dsp`` domain is in reset.
An access to a ``TWIDDLE`` or ``DEINT`` entry also waits for a cycle in which the datapath leaves the table free.
No unit keeps a table busy for more than 4,096 consecutive ``clk_dsp`` cycles, so such an access is acknowledged within 800 ``clk_reg`` cycles (4 us).

Tables
~~~~~~

A ``TWIDDLE`` entry is written and read whole.
A ``DEINT`` entry is written in four parts, part *p* holding bits ``[32p+31:32p]`` of the 128-bit word.
Writes to parts 0, 1 and 2 are held in one staging register and do not change the table, and the entry number of such a write is ignored.
A write to part 3 of entry *e* writes the staged parts and the new part 3 to entry *e* in one access.
You must therefore write parts 0, 1 and 2 of an entry before its part 3, with no other ``DEINT`` write in between.
A read of part *p* returns that part of the stored entry, never the staged value.
The staging register has no reset, so it keeps its value across every reset and is unknown after power-up.

Load the tables while every stream is disabled.
A register access never delays the datapath, and reading a table or writing an entry with the value that it already holds never changes the block's output.
A write that changes an entry while a stream runs takes effect from an unspecified carrier or butterfly on.
The soft bits of the symbols in progress are then unspecified, but their headers and framing are not affected.

Resets
------

Each domain has its own reset, and no port accepts a transfer while the logic behind it is in reset.
A reset pin is sampled on its domain's clock, so the clock must run for the reset to act.
The domain enters reset three or four cycles of its clock after the pin falls and leaves it three or four cycles after the pin rises.
The table memories keep their contents under every reset, and the pass-through stages have no reset and keep passing data under every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - At the ports
   * - ``rst_dsp_n``
     - the datapath, the register file (to the reset values above), the FIFO write side and, through the FIFO's handshake, its read side
     - every SRAM, ``TEST_CTRL``, the register port handshake
     - Samples are ignored. ``sb_valid`` falls within 16 ``clk_noc`` cycles. A register request other than ``TEST_CTRL`` waits.
   * - ``rst_noc_n``
     - the FIFO read side and, through the FIFO's handshake, its write side
     - everything else
     - ``sb_valid`` falls within 5 ``clk_noc`` cycles. The pass-through is unaffected.
   * - ``rst_reg_n``
     - the register port handshake and ``TEST_CTRL``
     - everything else
     - ``reg_ack`` falls within 5 ``clk_reg`` cycles.

The ``clk_dsp`` reset blocks the SRAMs' enables first and clears the flops four cycles later, so that the tables survive it.
After it, every stream is disabled and the first header of each tuner has ``cut`` set.

The soft-bit FIFO is emptied by a reset of either of its domains.
Words on offer or in the FIFO are dropped and never sent later, and no word is sent twice.
The link stays idle until both domain resets have ended and the FIFO's handshake has closed, which takes about 16 cycles of the slower clock.
``clk_noc`` must therefore run for the link to recover from a ``clk_dsp`` reset, and ``clk_dsp`` from a ``clk_noc`` reset.
The first word sent afterwards is a header.

A register request that meets a reset is acknowledged exactly once.
A request that the ``clk_dsp`` side had not finished when the reset came is served after the reset ends.
Its access is made at least once, before or after the reset, and a write may be made twice with the same data.
A read returns a value from before or after the reset.
A write to a register that the reset clears may therefore be lost, so write it again after the reset ends.

A pulse on a reset pin that the synchronizer does not see is ignored, and a pulse of two clock cycles or more is always seen.
A pulse that is seen is applied in full, however short it is.
The ``clk_dsp`` reset then clears the flops after blocking the SRAMs, and the FIFO's handshake runs to its end.

Resets may be asserted and released in any order and at any time relative to each other.
The outcome once all have ended does not depend on the order.
When ``rst_dsp_n`` and ``rst_noc_n`` overlap or end in the same cycle, the link starts empty and its first word is a header with ``cut`` set.
When ``rst_dsp_n`` and ``rst_reg_n`` overlap, a held request is served once both have ended.

At power-up assert all three resets with every clock running for at least 16 cycles.
The tables hold unknown values until software loads them.

In ``test_mode`` the synchronizers are bypassed and each domain is in reset exactly while its pin is low.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - samples of one stream
     - one every 512 ``clk_dsp`` cycles at the DAB rate, at least 128 cycles apart
   * - soft bits of one tuner
     - 193 link words for each data symbol, 386 words for both tuners every 1,306,624 ``clk_dsp`` cycles
   * - ``symbol_cycles``: from the edge that takes the last sample of a data symbol's useful part on four aligned streams, to the transfer of the last data word of both tuners with ``sb_ready`` held high
     - at most 60,000 ``clk_dsp`` cycles at ``FFT_BUTTERFLIES`` = 1
   * - time from enabling a stream to tracking (state 5), for a frequency offset of up to 16 carrier spacings either way
     - at most three frames (288 ms)
   * - register access
     - see Access time above
   * - pass-through
     - exactly two ``clk_noc`` cycles from pin to pin in each direction, a word every cycle, no flow control
