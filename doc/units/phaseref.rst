Phase reference
===============

The phase-reference unit (``ofdm_phaseref``) works on the phase-reference symbol
(symbol 1) of each stream after the demapper has stored its carriers in
``u_prev``.
It finds the integer carrier offset by differential correlation against the
reference phases in ``u_deint``.
When the offset is 0 it feeds the product of the carriers and the conjugate
reference phases to an inverse transform and finds the peak of the impulse
response for fine timing.
It has no memory of its own and reads the demapper's memories through the
``pr_mem_*`` port described in the demapper's specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1 each
     - ``clk_dsp`` and its synchronous reset
   * - ``fo_valid``, ``fo_ready``
     - in, out
     - 1 each
     - inverse transform results
   * - ``fo_index``, ``fo_last``, ``fo_re``, ``fo_im``
     - in
     - 11, 1, 16, 16
     - index *n* and value of a result (``fo_tag`` and ``fo_first`` are not used)
   * - ``inv_req_valid``, ``inv_req_stream``, ``inv_req_ready``
     - out, out, in
     - 1, 2, 1
     - inverse transform request
   * - ``pi_valid``, ``pi_re``, ``pi_im``, ``pi_ready``
     - out, out, out, in
     - 1, 16, 16, 1
     - inverse transform input
   * - ``pr_mem_req``, ``pr_mem_sel``, ``pr_mem_addr``
     - out
     - 1, 2, 8
     - read request to the demapper's memories, or a release
   * - ``pr_mem_gnt``, ``pr_mem_rvalid``, ``pr_mem_rdata``
     - in
     - 1, 1, 256
     - grant, read data and handover
   * - ``pr_result_valid``, ``pr_result_stream``, ``pr_result_ok``, ``pr_int_offset``, ``pr_fine_timing``
     - out
     - 1, 2, 1, 6, 12
     - result for the loop controller

Carrier access
--------------

Carrier *k* (-768 to 768, 0 unused) is in bin ``b = k mod 2048``.
Its position in the transform's output order is ``p = bitrev11(b)`` and its
ordinal is

.. code-block:: text

   j = p - ((p + 6) >> 3) - ((p + 1) >> 3) + [p > 6] - [p > 0]

which subtracts the unused positions below *p* (``p%8 = 1`` holds bins 1024 to
1279, ``p%8 = 6`` with ``p > 6`` holds bins 769 to 1023, and ``p = 0`` bin 0).
The carrier is then read from slot ``j%12`` of word ``128*(s%2) + j/12`` of
``u_prev``, and its reference phase *v* from bits ``[12:11]`` of entry ``j%8`` of
word ``j/8`` of ``u_deint``.
The search uses one carrier or one phase from each read, while the inverse
transform input, which walks the ordinals in order, keeps the eight phases of a
table word.

Work order
----------

Handovers from the demapper set a pending bit per stream.
The unit serves the lowest pending stream and finishes it before the next.
You see each stream's result on ``pr_result_*`` in that order.

Integer offset
--------------

For an offset *d* the unit computes

.. code-block:: text

   C(d) = sum over m of  Y[m+1] * conj(Y[m]) * conj(R[m+1-d]) * R[m-d]

over *m* from -769 to 767, where *Y* is the stored 10-bit carrier and
``R[k] = j^v[k]``.
A term counts only when all four carriers are used ones, so bins outside -768 to
768 and bin 0 contribute nothing.
The products are exact (21 bits), the phase factor is a rotation by a multiple
of 90 degrees, and the sums are kept in 32 bits, which cannot overflow.
Because every sum is exact, the order in which the terms are added does not
change a result, and the reference model adds them in the order of *m* for one
*d* at a time.

The search runs in passes of five offsets, *d0* to *d0* + 4 with
*d0* = -16, -11, ..., 14.
For each *m* from -773 to 767 a pass reads the carrier ``Y[m+1]`` and the phase
``v[m+1-d0]`` and keeps the last six phases, which hold ``v[m+1-d]`` and
``v[m-d]`` for all five offsets.
The five sums then take their terms from the same two reads.
The first five values of *m* give no term in any sum, and the unit uses them to
shift the sums of the last pass out to the size comparison.
The sums for *d* = 17 and 18 in the seventh pass are dropped, and a short eighth
pass shifts out the seventh.
Each *m* takes two reads, so a pass takes 3,082 cycles and the search about
21,600 cycles when the demapper leaves the memories free.

The size of ``C(d)`` is taken as ``max(|re|, |im|) + min(|re|, |im|)/2``.
The first *d* with the largest size wins, and ``pr_int_offset`` reports it.
A positive *d* means that the received spectrum lies *d* carriers above its
nominal place.

Inverse transform input
-----------------------

With *d* = 0 the unit raises ``inv_req_valid`` with the stream until
``inv_req_ready``.
It then sends exactly 2048 values on ``pi_valid``/``pi_ready``.
Value *p* (0 to 2047) belongs to bin ``b = bitrev11(p)`` and is the conjugate of
``Y[b] * conj(R[b])`` scaled by 64, or 0 for an unused bin:

.. list-table::
   :header-rows: 1

   * - *v*
     - ``pi_re``
     - ``pi_im``
   * - 0
     - ``64*Y_re``
     - ``-64*Y_im``
   * - 1
     - ``64*Y_im``
     - ``64*Y_re``
   * - 2
     - ``-64*Y_re``
     - ``64*Y_im``
   * - 3
     - ``-64*Y_im``
     - ``-64*Y_re``

The stored carriers lie within -511 to 511, so every value fits 16 bits.
At the nominal carrier level the peak of the impulse response comes out near
1000.
Reading the values in this order walks ``u_prev`` and ``u_deint`` forward, so the
transform gets its input without any working memory held between transforms.
Each used value takes one carrier read.
The unit fetches the next table word of eight phases in the cycle of an unused
position, which every run of eight carriers contains, and keeps it until the
carriers reach it.
It starts reading when the request is accepted, keeps at most four values in
flight, and offers one value a cycle, so the 2048 values take 2,048 cycles and
a few more when the memories are free and the engine takes one value a cycle.

Fine timing
-----------

The inverse results arrive on ``fo_valid`` with ``fo_index`` = *n* in natural
order.
``fo_ready`` is high in every cycle out of reset.
For each result the unit forms ``|h[n]|^2 = re^2 + im^2`` exactly, keeps the
first *n* with the largest value, and sums all 2048 values.
The peak is clear when ``64 * peak >= sum`` and the peak is not 0, that is, when
it is at least 32 times the mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - ``pr_result_ok``
     - ``pr_int_offset``
     - ``pr_fine_timing``
   * - *d* not 0
     - 0
     - *d*
     - 0
   * - *d* = 0, peak not clear
     - 0
     - 0
     - timing of the peak
   * - *d* = 0, clear peak
     - 1
     - 0
     - timing of the peak

The timing of the peak is *n* for *n* below 1024 and ``n - 2048`` otherwise, in
whole samples.
A positive value means that the symbol, as transformed, looked that many samples
late: a symbol delayed by *n* samples within the window gives its carriers the
phase ``exp(-j*2*pi*k*n/2048)`` and its impulse response a peak at *n*.
``pr_result_valid`` is high for one cycle with ``pr_result_stream``.
For *d* not 0 no inverse transform is requested, and the result follows the
search at once.

Release of the carriers
-----------------------

When the unit no longer needs a stream's carriers it releases them, so that
the demapper may overwrite them with the stream's next symbol (see the
demapper's specification, section Phase-reference port).
The release is a request on ``pr_mem_req`` with ``pr_mem_sel`` = 3 and the
stream in ``pr_mem_addr[1:0]``.
It is granted in the cycle in which it is made, returns no data, and takes
priority over any read.

.. list-table::
   :header-rows: 1

   * - Case
     - Release
   * - *d* not 0
     - in the cycle after the search result is known
   * - *d* = 0
     - in the cycle after the read of the last inverse input value is granted

Schedule
--------

A stream takes about 21,600 cycles for the search and, with *d* = 0, one
inverse transform of 13,419 cycles, whose first stage takes the input as it is
read.
The engine runs the inverse transforms in its queue behind the forward
transforms that were requested before them.
The demapper's unit test (schedule case, run with ``+ready=100``) hands over
four phase-reference symbols a forward transform apart, keeps the engine busy
with their forward transforms until the last one has left, and gives every
stream an inverse transform.
The inverse input is then complete, and the results arrive, at these cycles
after the last reference result.

.. list-table::
   :header-rows: 1

   * - Stream
     - Inverse input complete
     - Result
   * - 0
     - 2,022
     - 13,399
   * - 1
     - 37,045
     - 48,422
   * - 2
     - 72,067
     - 83,444
   * - 3
     - 107,090
     - 118,467

The work of all four streams therefore ends within 120,000 cycles of the last
reference result, and their carriers are released by 107,100 cycles.
Each stream after the first adds about 35,000 cycles, and every forward
transform that the engine runs ahead of an inverse request adds its 12,912.
At the fastest sample rate of the interface (one sample every 128 cycles) a
symbol lasts 326,656 cycles, so each stream's carriers are released long before
its next symbol reaches the demapper.
