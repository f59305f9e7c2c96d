Transform engine
================

The transform engine (``ofdm_fft``) computes the 2048-point transforms of the
block, one at a time, with one radix-2 butterfly a cycle, or two in the
middle stages of a forward transform when the parameter ``BUTTERFLIES`` is 2.
A forward transform turns the useful part of one stream, read from its capture
memory, into the 1536 used carriers, and applies the stream's timing slope on
the way out.
An inverse transform turns the 2048 values of the phase-reference unit into an
impulse response for fine timing.
The engine owns three memories: the working stores ``u_fft_ws0`` and
``u_fft_ws1`` (``ofdm_sram_256x256``) and the twiddle table ``u_twiddle``
(``ofdm_sram_256x32``).
``sram_quiet`` goes to each wrapper's ``quiet`` input.

Requests
--------

Forward requests (``fwd_req_valid``, ``fwd_req_tag``, ``fwd_req_slope``) and
inverse requests (``inv_req_valid``, ``inv_req_stream``) enter one queue of six
entries and are served in arrival order.
The entry at the head of the queue is the transform that runs, and it leaves
the queue when its last result has been taken.
When both requests are accepted in one cycle, the forward one is queued first.
``fwd_req_ready`` is high while fewer than six entries are queued and
``inv_req_ready`` while fewer than five are queued, so that both can always be
accepted together.
Both are low during reset.
``busy`` is high while the queue holds an entry.

Every result carries its request's tag on ``fo_tag``.
For an inverse request the tag holds the stream in its stream field
(``TAG_STREAM_LSB``) and zero elsewhere.

Number format
-------------

Every value inside the engine is a complex number with 16-bit two's complement
parts.
On entry, each part of a capture word (``[18:0]`` I, ``[37:19]`` Q) is clipped
to -32767 to 32767.
The window-slip flag in bit 38 is ignored.
The values of the phase-reference unit already have 16 bits, and only -32768
is raised to -32767.
The range is kept symmetric everywhere, so that ``half(a - b)`` of two values in
it stays in it.

Two rounding operations are used, each on the real and the imaginary part
alone, with ``>>`` an arithmetic shift:

.. code-block:: text

   half(x)   = (x + x[1]) >> 1
   rot(x, w) = ( clip((xr*c - xi*s + 16384) >> 15),
                 clip((xr*s + xi*c + 16384) >> 15) )     for w = (c, s)

``half`` rounds half to even and never overflows.
Rounding half up instead would leave a bias of up to 3 LSB in the lowest bins,
where the bias of every stage adds up.
``rot`` multiplies by ``(c + j*s)/32768``, rounds half up, and ``clip`` limits
each part to -32767 to 32767.
It can clip only when the magnitude of *x* exceeds 32767, which needs parts near
full scale in both I and Q.

Twiddles
--------

The twiddle ``W(i)`` for an angle index *i* (0 to 2047) approximates
``32767 * exp(+j*2*pi*i/2048)``.
``u_twiddle`` holds the first octant, and the rest follows by symmetry.

.. list-table::
   :header-rows: 1

   * - Entry *a*
     - Bits 15:0
     - Bits 31:16
   * - 0 to 255
     - ``round(32767*cos(2*pi*a/2048))``
     - ``round(32767*sin(2*pi*a/2048))``

Software loads the table through the register port before the first transform.
For an index *i* with octant ``o = i[10:8]`` and ``r = i[7:0]``, the engine
reads entry ``r`` for an even octant and entry ``256 - r`` for an odd one.
Entry 256 is not stored: the angle of pi/4 is the constant (23170, 23170).
The pair read, ``(C, S)``, becomes ``(c1, s1) = (C, S)`` for an even octant and
``(S, C)`` for an odd one, and the quadrant ``i[10:9]`` then gives:

.. list-table::
   :header-rows: 1

   * - ``i[10:9]``
     - ``W(i)``
   * - 0
     - ``(c1, s1)``
   * - 1
     - ``(-s1, c1)``
   * - 2
     - ``(-c1, -s1)``
   * - 3
     - ``(s1, -c1)``

The transforms use ``W(-e mod 2048)`` for the exponent *e* of
``exp(-j*2*pi*e/2048)``.

Forward transform
-----------------

The input ``x[i]`` (*i* = 0 to 2047) is the capture memory of the tag's stream at
address *i*, clipped as above.
The transform is radix-2 decimation in frequency in eleven stages.
Stage *t* (1 to 10) has the pair distance ``h = 2**(11-t)`` and replaces each
pair ``i``, ``i+h`` with bit ``11-t`` clear in *i* by

.. code-block:: text

   x[i]   = half(a + b)
   x[i+h] = rot(half(a - b), W(-e mod 2048)),   e = (i mod h) * 2**(t-1)

where ``a = x[i]`` and ``b = x[i+h]`` before the stage.
After stage 10, position *p* holds the pair of bin ``bitrev11(p)``.

Stage 11 (distance 1) writes no memory.
It streams the used bins out in increasing position *p*, which is the
bit-reversed order of the bins, and skips positions whose bin is unused (bin
0 and bins 769 to 1279).
For position *p* with ``a = x[p & ~1]`` and ``b = x[p | 1]``:

.. code-block:: text

   y   = half(a + b)    for even p,   half(a - b)   for odd p
   n   = bitrev11(p), the bin
   k   = n for n < 1024, n - 2048 otherwise
   idx = (k * s) >> 4, its low 11 bits          (s = fwd_req_slope, signed)
   Y'  = rot(y, W(idx))

so that ``Y'[k] = Y[k] * exp(+j*2*pi*idx/2048)`` with ``idx = floor(k*s/16)``.
With ``s = 0`` the rotation is by ``W(0) = (32767, 0)``, which returns *y*
unchanged for every part within -16384 to 16384.
Apart from rounding, the result is the DFT of the clipped input divided by
2048, so a time signal with RMS magnitude *r* gives carriers of about
``r/39``.

Each word of the last store holds six used positions, so the 1536 results
leave one a cycle.
``fo_index`` is the ordinal 0 to 1535 in this order, ``fo_first`` marks 0 and
``fo_last`` marks 1535.

Inverse transform
-----------------

The phase-reference unit sends exactly 2048 values on ``pi_valid``/``pi_ready``.
Value *p* is taken as ``x[p]`` and holds the input for bin ``bitrev11(p)``, so
the sequence is the bit-reversed order that radix-2 decimation in time expects.
Stage *t* (1 to 11) has the pair distance ``h = 2**(t-1)`` and replaces each
pair ``i``, ``i+h`` with bit *t-1* clear in *i* by

.. code-block:: text

   u      = rot(b, W(-e mod 2048)),   e = (i mod h) * 2**(11-t)
   x[i]   = half(a + u)
   x[i+h] = half(a - u)

Stage 1 uses the constant ``W = (32767, 0)`` and does not read the table.
After stage 11, ``x[n]`` is the forward DFT of the bin sequence divided by 2048
and leaves in natural order with ``fo_inverse`` high and ``fo_index = n``
(0 to 2047), ``fo_first`` marking 0 and ``fo_last`` marking 2047.
Stage 11 writes no memory: each result is formed from its own pair as it
leaves.

Working stores
--------------

Each 256-bit word holds eight values, value *j* in bits ``[32j+31:32j]`` with the
real part in the lower half.
The stores are single-ported, so every stage reads one store and writes the
other.
Stage 1 writes ``u_fft_ws0``, the even stages read ``u_fft_ws0`` and write
``u_fft_ws1``, the odd stages read ``u_fft_ws1`` and write ``u_fft_ws0``, and
stage 11 reads ``u_fft_ws1``.

A store is read in every cycle in which a butterfly starts.
The read word holds the butterfly's pair as values ``2k`` and ``2k+1``, and
the engine takes them through a 4-to-1 select straight from the macro
output into its butterfly register.
A word is written once its eight results are complete.
To make this possible, the layout changes from stage to stage.

In the table below *m* is the position *i* of a forward transform and the
bit-reversed position ``bitrev11(i)`` of an inverse one, and a word address
made of the bits that remain keeps them in their order.

.. list-table::
   :header-rows: 1

   * - Written by
     - Word address
     - Value *j* in the word
   * - stage 1
     - ``m[7:0]``
     - ``{m[8], m[10], m[9]}``
   * - stage 2 to 10, reading distance bit *q* (9 to 1)
     - ``m`` without bits *q*-1 to *q*+1
     - ``{m[q+1], m[q], m[q-1]}``

Stage 11 reads word ``m[10:3]``, value ``m[2:0]``.
The bit-reversed storage lets both directions share one address pattern: the
pair distance of an inverse stage is bit ``11 - t`` of *m*, as it is of *i* in
the forward stage with the same number.

With ``BUTTERFLIES`` = 2, stages 2 to 10 of a forward transform run two
butterflies a cycle on the pairs ``2h`` and ``2h+1`` of one word, the values
``4h`` to ``4h+3``.
Those pairs differ only in index bits above the distance bit, so they share one
twiddle, and a word of results is written every second cycle.
In an inverse transform the pairs of a word have different twiddles, so the
inverse and the first and last stages keep one butterfly a cycle.

Timing
------

Three register stages form a butterfly's addresses and twiddle angle.
The twiddle is read in the cycle in which the butterfly is issued, the store
one cycle later, and the result is written to the store, or can leave on
``fo_valid``, seven cycles after the issue.
A stage starts when the previous one has written its last word, so each stage
boundary costs about 10 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, ``BUTTERFLIES`` = 1
     - Cycles, ``BUTTERFLIES`` = 2
   * - stage 1, forward
     - 2048, one capture read a cycle when granted
     - 2048
   * - stage 1, inverse
     - 2048, one value a cycle when offered
     - 2048
   * - stages 2 to 10, forward
     - 1024 each
     - 512 each
   * - stages 2 to 10, inverse
     - 1024 each
     - 1024 each
   * - stage 11, forward
     - 1536, one result a cycle while ``fo_ready`` is high
     - 1536
   * - stage 11, inverse
     - 2048
     - 2048
   * - forward transform, start to last result
     - 12,912
     - 8,304
   * - inverse transform, start to last result
     - 13,419
     - 13,419

The last two rows are measured in the unit test with every grant given, every
value offered and ``fo_ready`` high.
A transform starts two cycles after the previous one has handed over its last
result, so back-to-back transforms follow each other at these intervals.

Capture reads
-------------

In stage 1 of a forward transform the engine reads the capture memory of the
tag's stream on ``cap_rd_req``, ``cap_rd_stream`` and ``cap_rd_addr``.
The reads go in pairs, *i* then *i* + 1024, with
``i = u + 512*(j%2) + 256*(j/2)`` for *u* from 0 to 255 and, within each *u*,
*j* from 0 to 3.
A request is held until it is granted, and each cycle with ``cap_rd_req`` and
``cap_rd_gnt`` high reads one address.
The data of each granted read must return on ``cap_rd_valid``/``cap_rd_data``
exactly two cycles after the grant, in grant order, and the engine takes it
without a ready.
A low grant only slows the stage down.

Results and stalls
------------------

Results leave on ``fo_valid``/``fo_ready`` with the usual rule: a result moves
in each cycle in which both are high, and ``fo_re``, ``fo_im``, ``fo_index``,
``fo_first``, ``fo_last``, ``fo_tag`` and ``fo_inverse`` are held while
``fo_valid`` is high and ``fo_ready`` low.
In stage 11 the engine keeps at most eight results started and not yet taken,
and it parks them in the write register of the stores, which stage 11 does not
use.
``fo_ready`` may stay low for any number of cycles, and the engine then stops
starting butterflies until a result is taken.
With ``fo_ready`` high the results leave one a cycle.
``pi_ready`` is high in stage 1 of an inverse transform until 2048 values have
been taken, and ``pi_valid`` may be low in any cycle.

Table access
------------

The register port reads and writes ``u_twiddle`` on ``twd_req``, ``twd_we``,
``twd_addr`` and ``twd_wdata``, held until ``twd_ack``.
``twd_ack`` is a one-cycle pulse, and for a read ``twd_rdata`` is valid with it.
The engine serves the access in the first cycle in which it does not read the
table itself and ``sram_quiet`` is low, and ``twd_ack`` follows one cycle
later, so an access never delays a transform.
The engine reads the table once a butterfly in stages 2 to 10 (once a cycle
with two butterflies), once a result in stage 11, and once a pair of capture
reads in stage 1 of a forward transform, and it leaves the table free for
about 10 cycles between stages.
The longest run of such reads is stage 11 of an inverse transform, so
``twd_ack`` comes at most 2,049 cycles after ``twd_req`` rises, and at most
1,537 cycles during a forward transform.
A table write during a transform changes that transform's results, so
software should load the table while ``busy`` is low.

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
   * - ``sram_quiet``
     - in
     - 1
     - blocks every macro access during reset
   * - ``fwd_req_valid``, ``fwd_req_ready``
     - in, out
     - 1 each
     - forward request handshake
   * - ``fwd_req_tag``, ``fwd_req_slope``
     - in
     - 22, 12
     - tag and timing slope (signed, 1/16 sample)
   * - ``inv_req_valid``, ``inv_req_ready``, ``inv_req_stream``
     - in, out, in
     - 1, 1, 2
     - inverse request
   * - ``cap_rd_req``, ``cap_rd_stream``, ``cap_rd_addr``
     - out
     - 1, 2, 11
     - capture read request
   * - ``cap_rd_gnt``
     - in
     - 1
     - capture read grant
   * - ``cap_rd_valid``, ``cap_rd_data``
     - in
     - 1, 39
     - capture read data, two cycles after the grant
   * - ``pi_valid``, ``pi_ready``, ``pi_re``, ``pi_im``
     - in, out, in, in
     - 1, 1, 16, 16
     - inverse transform input
   * - ``fo_valid``, ``fo_ready``
     - out, in
     - 1 each
     - result handshake
   * - ``fo_inverse``, ``fo_tag``, ``fo_index``, ``fo_first``, ``fo_last``
     - out
     - 1, 22, 11, 1, 1
     - result identification
   * - ``fo_re``, ``fo_im``
     - out
     - 16 each
     - result
   * - ``twd_req``, ``twd_we``, ``twd_addr``, ``twd_wdata``
     - in
     - 1, 1, 8, 32
     - table access
   * - ``twd_ack``, ``twd_rdata``
     - out
     - 1, 32
     - table acknowledge and read data
   * - ``busy``
     - out
     - 1
     - a transform is queued or running

Reset
-----

A reset empties the queue and stops any transform at once, without results for
it.
The stores and the table keep their contents.
No register access is served while ``sram_quiet`` is high, so an access that
meets a reset is made after it ends.

Unit test
---------

``model/fft.py`` is the bit-accurate model of this document, and run alone it
checks itself against a floating-point transform (at most 2 LSB apart).
``tests/unit/fft/gen_vectors.py DIR`` writes the table, six transforms and
their expected results into *DIR*, and the bench reads ``build/fft/vectors``
unless ``+vectors=DIR`` names another folder.
The bench ``tb_ofdm_fft`` (sources in ``tests/unit/fft/files.f``) loads the
table through the register port, offers the requests as fast as the queue
takes them, a forward and an inverse one together twice, and compares every
result and its flags with the model.

.. list-table::
   :header-rows: 1

   * - Transform
     - Input
     - Slope
   * - forward, stream 1
     - random symbol, carriers of about 76
     - 0
   * - inverse, stream 2
     - random full-scale values, -32768 included
     -
   * - forward, stream 3
     - random values up to 200,000, clipped on entry and in ``rot``
     - -37
   * - forward, stream 0
     - random symbol, carriers of about 230
     - 2047
   * - forward, stream 2
     - full-scale tone in bin 3
     - -2048
   * - inverse, stream 1
     - an impulse response at 5 samples
     -

The plusargs ``+stall=0`` (every grant, value and ``fo_ready``) or
``+stall=1`` (random gaps and stalls of up to 200 cycles, the default), and
``+poke=0`` (no table access during the transforms) select the run,
``+seed=N`` draws other stalls, and the bench's parameter ``BUTTERFLIES`` is
passed down.
The bench also reads and rewrites the table during the transforms and checks
the bound on the wait for ``twd_ack``, also for an access that starts with
the last stage of an inverse transform.
It checks that the control outputs are known after reset, and resets the
engine in the middle of a forward transform, after which the same request,
made in the first cycle, must give the same results.
It prints the cycles between the last results of consecutive transforms,
which give the figures of the timing table with ``+stall=0``.
