Demapper
========

The demapper (``ofdm_demap``) takes the forward transform's carriers, forms the
differential product with the previous symbol of the same stream, sums the two
antennas of a tuner, quantizes to 4-bit soft bits, puts the carriers into
deinterleaved order and writes one packet a tuner and symbol to the soft-bit
FIFO.
It owns three memories: ``u_prev0`` and ``u_prev1`` (previous symbol) and
``u_deint`` (deinterleaver and reference phase table).
It uses the four capture memories through the capture unit's demapper port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``, ``sram_quiet``
     - in
     - 1 each
     - ``clk_dsp``, its synchronous reset and the memories' quiet input
   * - ``cfg_ctrl``
     - in
     - 32
     - ``CTRL``, whose bit 4 allows combining
   * - ``cfg_scale``
     - in
     - 32
     - ``SOFT_SCALE``, the soft-bit scale of tuner 0 in bits [2:0] and of tuner 1 in bits [6:4]
   * - ``fo_valid``, ``fo_ready``
     - in, out
     - 1 each
     - forward transform results
   * - ``fo_tag``, ``fo_index``, ``fo_first``, ``fo_last``, ``fo_re``, ``fo_im``
     - in
     - 22, 11, 1, 1, 16, 16
     - tag, ordinal and carrier of a result
   * - ``dm_cap_req``, ``dm_cap_stream``, ``dm_cap_we``, ``dm_cap_addr``, ``dm_cap_wdata``
     - out
     - 1, 2, 1, 11, 39
     - capture memory access
   * - ``dm_cap_gnt``, ``dm_cap_rvalid``, ``dm_cap_rdata``
     - in
     - 1, 1, 39
     - grant and read data
   * - ``trk_tracking``, ``trk_frame``, ``trk_symbol``, ``cap_deadline``
     - in
     - 4, 48, 28, 4
     - stream state from the loop controller
   * - ``dm_cap_hold``
     - out
     - 4
     - capture memory held by the demapper
   * - ``pr_mem_req``, ``pr_mem_sel``, ``pr_mem_addr``
     - in
     - 1, 2, 8
     - phase-reference read request
   * - ``pr_mem_gnt``, ``pr_mem_rvalid``, ``pr_mem_rdata``
     - out
     - 1, 1, 256
     - grant, read data and handover
   * - ``dint_req``, ``dint_we``, ``dint_addr``, ``dint_wdata``
     - in
     - 1, 1, 8, 128
     - table access from the register port
   * - ``dint_ack``, ``dint_rdata``
     - out
     - 1, 128
     - acknowledge and read data
   * - ``sbf_wvalid``, ``sbf_wdata``, ``sbf_wfirst``
     - out
     - 1, 64, 1
     - soft-bit FIFO write
   * - ``sbf_wready``, ``sbf_link_reset``
     - in
     - 1 each
     - FIFO ready and link reset
   * - ``st_link``
     - out
     - 32
     - ``LINK_STATUS``

Carrier input
-------------

Carriers arrive on ``fo_valid``/``fo_ready`` in the transform's output order,
which is the bit-reversed order of bins 1 to 768 and 1280 to 2047.
``fo_index`` is the ordinal *j* (0 to 1535) in that order, ``fo_first`` marks
*j* = 0 and ``fo_last`` marks *j* = 1535.
The demapper uses the tag's stream, symbol, frame and slip fields.

.. list-table::
   :header-rows: 1

   * - Tag symbol
     - Treatment
   * - 1
     - phase reference: stored into ``u_prev`` and handed to the phase-reference unit
   * - 2 to 76
     - data: differential product, stored into ``u_prev``, and sent as below
   * - 0, 77 to 127
     - stored into ``u_prev`` only

``fo_ready`` is registered.
It stays high while fewer than nine accepted carriers wait for the capture
port, so the demapper takes one carrier a cycle unless the capture port refuses
grants.
After the last carrier of a symbol it stays low until every product of that
symbol has been written, about eight cycles, so that the next symbol's role is
chosen on the finished state of its tuner.
It also stays low while the first carrier of a symbol waits whose stream is
reserved by the phase-reference unit (section Reserved carriers).

Previous-symbol memory
----------------------

Stream *s* uses ``u_prev0`` for *s* = 0 and 1 and ``u_prev1`` for *s* = 2 and 3.
Carrier *j* of stream *s* is in word ``128*(s%2) + j/12`` at slot ``j%12``.

.. list-table::
   :header-rows: 1

   * - Bits of the word
     - Content
   * - ``[20i+9:20i]``
     - real part of slot *i* (0 to 11)
   * - ``[20i+19:20i+10]``
     - imaginary part of slot *i*
   * - ``[255:240]``
     - zero

The stored carrier is ``V = min(511, max(-511, Y))`` for each part.
The nominal carrier level on the transform's output is about 21.
The reference model's carrier amplitude of 13 leaves the front end's rotator
multiplied by ``2*G`` (3.29), so a model antenna at gain 1 gives about 43, 6 dB
above nominal, and one at gain 0.5 gives the nominal level.
The limit leaves 27 dB of headroom above it, and its symmetry lets every later
negation fit.
A whole word is read and written at a time.
For a data symbol the first word is read with carrier 0, and each later word is
read with the last carrier of the word before it.
Every symbol writes a word back with its slot 11, one stage later, so a read and
a write never meet in one cycle.

Differential product and soft bits
----------------------------------

For a carrier *Y* and the stored carrier *V* of the previous symbol, the
demapper forms

.. code-block:: text

   L    = min(2047, max(-2047, Y))
   P_re = L_re*V_re + L_im*V_im
   P_im = L_im*V_re - L_re*V_im
   E    = min(2047, max(-2047, P >>> 3))
   S    = E_a + E_b   or   S = E_a    (combined or one antenna)
   soft = min(7, max(-7, (S + 2**(3-k)) >>> (4-k)))

for each part, all in two's complement with arithmetic shifts.
The real part gives the first bit of the carrier and the imaginary part the
second, and a positive value means bit 0.
Here *k* is the tuner's soft-bit scale from ``SOFT_SCALE`` (Interface
document, section Soft-bit scale), from -4 to +3, and the overall scale is
``P*2**k/128``.
At *k* = 0, the reset value, the rounding is ``(S + 8) >>> 4`` as in releases
1.0 and 1.1.
At the nominal carrier level of 21 and *k* = 0, a single antenna gives soft
values of about 2.4 and a combined pair about 5, and a carrier 4.3 dB above
nominal saturates the soft value of one antenna.
The product holds the carrier twice, so a tuner level *D* dB above nominal
raises the soft values by 2\ *D* dB, and one step of *k* (6 dB) makes up for
3 dB of level.
Choose *k* from the tuner's level as in the table below, which brings the soft
values back to within 3 dB of the nominal case.
A combined pair gives about twice the values of one antenna at the same *k*.

.. list-table::
   :header-rows: 1

   * - Tuner level against nominal
     - *k*
     - Soft values of one antenna at that level and *k*
   * - below -7.5 dB
     - +3
     - 1.7 to 3.4 down to -10.5 dB, less below
   * - -7.5 to -4.5 dB
     - +2
     - 1.7 to 3.4
   * - -4.5 to -1.5 dB
     - +1
     - 1.7 to 3.4
   * - -1.5 to +1.5 dB
     - 0
     - 1.7 to 3.4
   * - +1.5 to +4.5 dB
     - -1
     - 1.7 to 3.4
   * - +4.5 to +7.5 dB
     - -2
     - 1.7 to 3.4
   * - +7.5 to +10.5 dB
     - -3
     - 1.7 to 3.4
   * - above +10.5 dB
     - -4
     - 1.7 to 3.4 up to +13.5 dB, more above
The limit on ``E`` lies 18 times beyond the largest soft value at *k* = 0, so
there it only changes a result when both antennas are very strong and disagree.
It moves closer as *k* falls and reaches one antenna's saturation point at
*k* = -4, where a combined result changes whenever one antenna is beyond the
limit and the other disagrees (``E`` of 4000 and -1000 gives 4 in place of 7).
Because each antenna's product is rounded down to ``E`` before the sum, a
combined value leans towards negative by about 0.023 of a step at *k* = 0, and
the lean doubles with each step of *k* above 0 (0.18 of a step at *k* = 3).
A single antenna's value is rounded exactly at every *k*.
The limit on ``L``, 40 dB above nominal, changes a result only when the
previous carrier was below 8, since ``E`` is limited otherwise.
The multiply takes two pipeline stages and the quantizer two more.
The quantizer shifts the sum left by *k* + 4 and rounds at bit 8, which gives
the same value as the formula above, so every setting takes the same two
stages.
The readout takes the tuner's *k* as it starts a packet and keeps it to the
packet's end, and the header carries it in bits [6:4].

Deinterleaver table
-------------------

``u_deint`` holds 192 words of eight 16-bit entries.
Entry *j* is in word ``j/8`` at bits ``[16*(j%8)+15 : 16*(j%8)]``.

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Content
   * - ``[10:0]``
     - output position of carrier *j* (0 to 1535) in deinterleaved order
   * - ``[12:11]``
     - reference phase *v*, the phase-reference carrier being ``exp(j*pi/2*v)``
   * - ``[15:13]``
     - zero

Words 192 to 255 are not used.
You load the table through the register port (``DEINT``) before the first
symbol, and the positions must form a permutation.
A table write during a symbol takes effect for the carriers read after it, and
the outcome of that symbol is undefined, so you should change the table only
while no stream tracks.

Pairing and capture memory use
------------------------------

Streams 2*t* and 2*t*+1 are the two antennas of tuner *t*.
Each data symbol of a stream takes one of three roles when its first carrier is
accepted:

.. list-table::
   :header-rows: 1

   * - Role
     - Condition at the first carrier
     - Action
   * - second
     - the partner's products of the same frame and symbol wait in its memory
     - park the products, then send the combined packet
   * - skip
     - the tuner's packet of this frame and symbol has already been decided,
       or the tuner is still busy with an earlier symbol
     - store into ``u_prev`` only
   * - first
     - any other case
     - park the products

A parking stream writes ``E`` of carrier *j* into its own capture memory at the
address given by the table's output position.
The capture word holds ``E_re`` in bits ``[11:0]``, ``E_im`` in ``[23:12]`` and
0 in bits ``[38:24]``.

When the last product of a first stream has been written, the demapper decides
whether to wait for the partner.
It waits only when ``cfg_ctrl[4]`` is set, both streams are tracking
(``trk_tracking``), and both report the same frame (``trk_frame``) and symbol
index (``trk_symbol``).
Otherwise the first stream sends its products alone, and the partner's symbol, if
it comes, takes the skip role.
The stream that sends a packet alone is therefore the first of the pair to
finish its transform.
While the demapper waits, a partner that leaves tracking makes the first stream
send its products alone at once.

A combined packet is read from both memories: for each output position the first
stream's word and then the second stream's word, so each memory is read once a
carrier.
Together with the parking write, each capture memory sees two accesses a carrier
and a symbol.
The second stream parks its own products instead of reading the partner's and
writing soft bits, because the capture port carries one access a cycle and the
second stream would otherwise take two cycles a carrier.
The extra reads fall in the readout, which overlaps the following transforms
because parking writes have priority on the port.
With four aligned streams the last packet therefore ends about 3,100 cycles after
the last carrier of the fourth transform, about 4 x 13,500 + 3,100 = 57,100
cycles after the end of the useful part, within the 60,000 of the
specification.

``dm_cap_hold[s]`` is high from the first carrier of a parking stream *s* until
its products have been read out or abandoned.

Capture port
------------

The demapper presents one request at a time on ``dm_cap_req`` with
``dm_cap_stream``, ``dm_cap_we``, ``dm_cap_addr`` and ``dm_cap_wdata`` from
registers, and holds it until ``dm_cap_gnt`` is high in the same cycle.
``dm_cap_req`` is the registered request gated by ``dm_cap_hold`` of its memory
and by ``cap_deadline`` one cycle late.
An access can therefore be granted in the first cycle of a deadline but in none
after it, and never to a memory that is not held.
Read data returns on ``dm_cap_rvalid`` and ``dm_cap_rdata`` exactly two cycles
after the grant.
Parking writes go first, and readout reads fill the cycles in between.

Packets
-------

The readout sends the header and then the 192 data words in the format of the
interface document's soft-bit link section.
It reads eight output positions for a data word, quantizes them and writes the
word to the FIFO.

.. list-table::
   :header-rows: 1

   * - Header field
     - Value
   * - tuner
     - *t*
   * - frame, symbol
     - the symbol's tag
   * - slip
     - slip bit of the tag of either stream that contributed
   * - cut
     - the tuner's cut flag, cleared when this header is accepted
   * - antenna
     - stream bit 0 of the sending stream when alone, 0 when combined
   * - combined
     - 1 when both antennas were summed
   * - scale
     - the tuner's *k* from ``cfg_scale``, taken as the readout starts the packet

When both tuners have a packet ready, tuner 0 goes first.
The header enters the FIFO at least one cycle after the readout starts, so it
always carries the packet's own *k*.
The next packet starts only once every position of the current one has been
quantized, so a packet never mixes two values of *k*.

Abandoned symbols
-----------------

``cap_deadline[s]`` high while memory *s* is held abandons the tuner's symbol
that uses it: waiting or queued products are released, a readout stops, and a
stream that is still parking drops the rest of its writes.
``sbf_link_reset`` high drops a readout that has started, and no readout starts
until it falls.
Both set the tuner's cut flag and add one to ``st_link[15:0]``, which saturates
at 65535.
``sbf_link_reset`` sets the cut flag of both tuners, whether or not a readout
was in progress, because the FIFO may still hold the tail of a packet whose
readout has ended (from release 1.2; releases 1.0 and 1.1 set it only for a
tuner whose readout it stopped).
``st_link[31:16]`` reads 0.
A reset of the datapath clears the counter and sets both cut flags, so the first
header of each tuner after ``rst_dsp_n`` reports a cut.
A data symbol that arrives while its tuner still handles an earlier symbol takes
the skip role and also sets the cut flag, without counting.

Table access from the register port
-----------------------------------

``dint_req`` with ``dint_we``, ``dint_addr`` and ``dint_wdata`` is served in the
first cycle in which the carrier pipeline does not read ``u_deint``.
The pipeline reads it at most once in eight cycles, so the access takes place in
the first or second cycle of the request.
``dint_ack`` is high for one cycle after the access, with the word on
``dint_rdata`` for a read.
``dint_req`` is ignored in the cycle of ``dint_ack``, so it must fall in the
cycle after it or carry a new request.

Phase-reference port
--------------------

The phase-reference unit reads ``u_prev0``, ``u_prev1`` and ``u_deint`` through
the ``pr_mem_*`` port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pr_mem_req``, ``pr_mem_sel``, ``pr_mem_addr``
     - read request for word ``pr_mem_addr`` of ``u_prev0`` (``sel`` = 0),
       ``u_prev1`` (1) or ``u_deint`` (2), or the release of stream
       ``pr_mem_addr[1:0]`` (3)
   * - ``pr_mem_gnt``
     - the read or the release takes place in this cycle
   * - ``pr_mem_rvalid``, ``pr_mem_rdata``
     - read data in the cycle after the grant (``u_deint`` in bits
       ``[127:0]``, the rest 0), or a handover

A grant is given in a cycle in which the carrier pipeline reads no memory and
does not write the requested one, and, for ``u_deint``, no register access is
served.
One read data select then serves both units.
The carrier pipeline uses each ``u_prev`` macro at most twice in twelve cycles
and ``u_deint`` once in eight.
A cycle with ``pr_mem_rvalid`` high that does not follow a grant is a handover:
the phase-reference carriers of stream ``pr_mem_rdata[1:0]`` are now complete in
``u_prev``.
The demapper sends it after the last word of that symbol is written and holds
back a grant in the cycle before it.

Reserved carriers
-----------------

A handover reserves the stream's carriers in ``u_prev``, and a release from the
phase-reference unit frees them.
A release is granted in the cycle in which it is requested, whatever the
pipeline does, and returns no data.
While a stream is reserved, the demapper accepts no carrier of any symbol of
that stream, so ``u_prev`` never changes under the unit's reads.
The first carrier waits on ``fo_valid`` with ``fo_ready`` low, and every result
behind it waits in the engine.
``fo_ready`` rises in the second cycle after the release.
While any stream is reserved, ``fo_ready`` rises at a symbol boundary only once
the first carrier of the next symbol is offered and shows a stream that is
free, which costs at most one cycle a symbol.

A stream is reserved from its handover until the unit reads its carriers for the
last time: after the search when the offset is not 0, and after the last
inverse transform input otherwise.
The unit serves one stream at a time, so the longest reservation is that of the
last of four streams handed over close together.
In the unit test's schedule case, with four handovers a forward transform apart
and an inverse transform for every stream, it ends about 107,100 cycles after the
last handover (see the phase-reference unit's specification, section Schedule).
Every forward transform that the engine runs ahead of an inverse request adds
12,912 cycles, so with the four that one symbol of the four streams brings, the
last release comes about 159,000 cycles after the last handover.
A stream's next symbol reaches the demapper one symbol after its
phase-reference symbol, and the handover is late by at most the time that the
reference symbol's transform waited and ran (four transforms, about 52,000
cycles).
At the fastest sample rate a symbol lasts 326,656 cycles, so the next symbol
comes at least about 274,000 cycles after the handover, and no symbol is held
in normal operation.
A hold is seen only when the memories stay busy for a long time or the samples
come faster than the interface allows.

Note that the engine cannot run an inverse transform while a held symbol blocks
its results.
If the held symbol's forward transform is queued ahead of one of the unit's
inverse requests, the demapper and the engine wait for each other until the
datapath is reset.
That needs a stream's next symbol within about 107,000 cycles of its handover,
well under the 274,000 above.

Latency
-------

The parking write of a carrier is presented on the capture port seven cycles
after the carrier is accepted.
A symbol of a stream takes 1,544 cycles at full rate, including the pause after
its last carrier.
When the port and the FIFO are free, a combined packet takes 3,077 cycles from
its header to its last data word, 16 reads a data word, and a packet sent alone
about half of that.
Its first read follows the last parking write of the second stream by a few
cycles.
