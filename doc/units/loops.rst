Loop controller
===============

The loop controller (``ofdm_loops``) holds one controller for each stream
(``ofdm_loops_stream``) and one timing-step unit (``ofdm_loops_step``) that
the four share.
It finds the frame from the front end's reports, counts samples and symbols,
tells the front end what each stream's next sample is for, requests the
forward transforms, and closes the frequency loop (AFC) and the sample-clock
loop of the stream.
Streams 2*t* and 2*t*+1 belong to tuner *t* and share their frame count.

Stream states
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Memory use
     - Leaves on
   * - 0
     - off (stream disabled)
     - none
     - enable
   * - 1
     - search for the null
     - delay line, while the memory is free
     - a block with the null condition while the memory is free
   * - 2
     - in the null
     - delay line
     - a block without the null condition, or a held memory
   * - 3
     - coarse timing and frequency
     - delay line
     - the end of the search window
   * - 4
     - wait for the phase reference
     - useful parts and guard copies
     - a phase-reference result
   * - 5
     - tracking
     - useful parts and guard copies
     - a failed phase-reference result

Clearing ``cfg_ctrl[s]`` puts the stream in state 0 at once and clears its
controller.

Acquisition
-----------

The stream's memory is free while ``dm_cap_hold[s]`` is low and
``cap_read_done[s]`` is high, that is, when the demapper does not hold it and
the transform has read the last useful part.
In state 1 the stream starts the delay line at the first sample report with
the memory free and keeps it running until it leaves state 3.
If the demapper takes the memory in state 1, the delay line stops and the
epoch count, peak and grid are cleared, so the delay line starts again with a
first sample and a full warm-up once the memory is free.
If it takes the memory in state 2, the stream returns to state 1.
From its 2553rd sample, when the sums are complete, the samples are searched in
epochs of 4096.
The best metric of an epoch marks the end of a symbol, and at the end of each
epoch the stream keeps its distance to the next sample, modulo 2552, as the
grid of symbol ends, together with the angle of its correlator sum, which the
front end vectors then.
An epoch of 4096 samples always holds one whole peak, because the peaks are
2552 samples apart.

A block with the null condition starts state 2, but only once a block without
it has come in state 1 since the stream last entered state 1, at the enable or
at any return to state 1 below.
A run of blocks with the null condition that began before the stream entered
state 1 is thus never taken for a null: a lost signal, whose run outlasts 4095
samples, is not cut into pieces of which the last is judged as a null, and the
stream waits for the first null after the signal returns.
The grid of the last complete epoch is kept, and the count from the last
symbol end before the null runs on.
A block without the null condition ends the null.
When the null lasted fewer than 1536 samples, or when it lasts 4095 samples,
the stream returns to state 1 and starts the delay line again.
Otherwise, when a grid was kept and it places the next sample 0 to 400
samples into symbol 1 (window advance included), the stream enters state 4
in symbol 1 at once and corrects the frequency word by the kept angle in full.
Its slope, pending correction and window position start as after the search
below.
It then captures this frame's phase-reference symbol, so it can track from
symbol 2 of the first frame whose null it sees.
Without such a grid, because the delay line ran for less than about 6,500 samples
before the null, the sample that ended the null becomes the reference (index
0) of state 3, and the stream waits for the next frame's phase-reference
symbol.

In state 3 the samples with index 1400 to 3447 form the search window.
At the reference value of ``cfg_null`` the null ends 64 to 96 samples into the
phase-reference symbol, so its last useful sample, where the correlator's
metric peaks, has index 2455 to 2487, and the window holds no other symbol's
peak.
The best sample of the window is taken as the last useful sample of symbol 1.
The controller then places the window 4 samples early: the sample that follows
the best one by *d* samples gets count ``d + 3`` of symbol 2.
The phase slope starts at 64 (4 samples, see below), the pending timing
correction at 0, the window position at 0, and the stream enters state 4.
When no sample of the window had a positive metric it returns to state 1
instead.
The angle of the best correlator sum arrives shortly after and corrects the
frequency word in full.

Symbol timing
-------------

In states 4 and 5 the stream counts samples within the current symbol.
The null symbol (index 0) has 2656 samples and the others 2552: guard samples
have counts 0 to 503 and useful sample *n* has count ``504 + n``.
After symbol 76 comes the null symbol, and the frame count (12 bits) goes up by
one when symbol 1 begins.

.. list-table::
   :header-rows: 1

   * - Next sample
     - Action (front end code)
     - Address
   * - any sample of symbol 0
     - none (0)
     -
   * - count 0 to 127
     - guard sample before the copies (4)
     -
   * - count 128 to 503
     - guard copy (5)
     - ``1544 + count``
   * - count 504 to 2550
     - useful sample (6)
     - ``count - 504``
   * - count 2551
     - last useful sample (7)
     - 2047
   * - other counts
     - none (0)
     -

In states 1 to 3 the action is the delay line (1) once it runs.
Its first sample has code 2, the last sample of each epoch in state 1 and of
the window in state 3 has code 3, and the search flag marks the epochs and
the window.

``cap_deadline[s]`` is high in states 4 and 5 while the next sample of a symbol
other than 0 has a count from 496 to 504, that is from 8 samples before the
useful part until its first sample has been written.
``trk_tracking[s]`` is high in state 5.
``trk_symbol`` and ``trk_frame`` take the symbol and frame of each last useful
sample.

Transform requests
------------------

After the last useful sample of a symbol the stream queues a forward transform
when it is in state 5 (symbols 1 to 76) or in state 4 (symbol 1 only).
The request carries the tag in the layout of ``ofdm_pkg`` (stream, symbol, frame
and the symbol's slip flag) and the current phase slope on ``fwd_req_slope``.
Queuing raises ``lp_read_clear[s]`` for one cycle.
Every queued request is transformed, also after a disable, so the read count
that it cleared always reaches 2048 again.
Pending requests are offered on ``fwd_req_valid`` one at a time, lowest stream
first, from registers, and each is held until ``fwd_req_ready``.
A stream whose previous request is still pending when the next one is queued
replaces it.

Frequency loop
--------------

The frequency word ``f`` (24 bits signed, units of ``2**-24`` cycles a sample)
is the input's estimated offset, and the front end rotates by ``-f``.
For a vectored angle ``a`` (one turn is ``2**20``) the residual is
``c = -(a >>> 7)``, in the same units.

.. list-table::
   :header-rows: 1

   * - Event
     - Update
   * - angle of the search window's best sum
     - ``f += c``
   * - angle of a symbol's guard correlation (states 4 and 5)
     - ``f += c >>> cfg_loop[3:0]``
   * - phase-reference result with integer offset ``m`` not 0
     - ``f += m * 8192``, and a tracking stream goes to state 4
   * - third failed phase-reference result in a row
     - ``f = 0``

A non-zero ``pr_int_offset`` means that the received spectrum lies that many
carriers above its place.
After it the stream waits in state 4 for the next frame's phase-reference
symbol.

Sample-clock loop
-----------------

The phase slope ``s`` (12 bits signed, 1/16 sample) is sent with each transform
request, and it corrects a window that lies ``-s/16`` samples late.
The window is meant to start 4 samples before the end of the guard, where a
slope of 64 gives a well-placed phase-reference symbol a peak at 0.
The controller also holds a pending correction ``c`` (12 bits signed, 1/16
sample) that the slope has not yet taken, and it estimates the window's
lateness as ``-(s + c)/16``.

``pr_fine_timing`` = *p* says that the phase-reference symbol, as transformed,
looked *p* samples late, so the transformed window started *p* samples early
(Phase-reference unit, section Results).
That transform carried the slope ``s1`` of that symbol and no pending
correction, so the window itself was ``-p - s1/16`` samples late, and the
estimate was wrong by exactly ``-p``.
The controller therefore sets the pending correction to ``16*p``, within 1024
(64 samples), and a larger error is left to the next phase-reference result.
Using *p* as the window's own lateness instead would ignore the slope that
earlier slips left in place, and the window would run away.

The controller also keeps a drift rate ``r`` (16 bits signed, in ``2**-10`` of
1/16 sample a symbol, at most 32767 in size) and its fraction ``q`` (10 bits),
so that the slope follows a sample-clock offset between measurements.
At the start of each symbol it moves the slope by the drift, takes the pending
correction when symbol 1 starts, and then slips the window by whole samples
to where the estimate places it:

.. code-block:: text

   d    = (r + q) >>> 10,  q = (r + q) mod 1024
   step = c  when symbol 1 starts,  else 0
   s1   = s - d + step,  c -= step
   w    = 64 - (s1 + c)                 (lateness beyond the target, 1/16 sample)
   N    = (w + 8) >>> 4                 (at most 127 in size)
   s    = s1 + 16*N                     (12 bits, wrapping)

For ``N > 0`` the symbol starts ``N`` samples early (its first count is ``N``),
and for ``N < 0`` its count stays at 0 for ``-N`` more samples.
Each slip therefore comes with the opposite step of the slope in the same
symbol, so the transform sees the same timing as before the slip, and the
symbol's slip flag is set.

A change of the slope by one sample between two data symbols would turn
carrier *k* of their differential product by ``2*pi*k/2048``, or 135 degrees
on the outermost carriers.
Within a frame the slope therefore changes only by the drift and the slips,
and the correction is taken when symbol 1 starts, where the differential
reference restarts.
The window itself moves at once: the result normally arrives in the guard of
symbol 2, and symbol 3 starts with the window slipped by the correction and
the slope stepped back by the same amount.
Because ``s + c`` changes only by the drift between results, the slips follow
the estimated drift, and the slope stays within 8 of ``64 - c``, well inside
its 12 bits.
The window position (sum of the slips, positive later) is kept for the
status.
The shared unit takes the steps of the streams one at a time, lowest stream
first, in 5 cycles each, so all four are done long before any stream's next
sample.

Phase-reference results
-----------------------

A result (``pr_result_valid``) is used in states 4 and 5 only.

.. list-table::
   :header-rows: 1

   * - Result
     - Action
   * - ``pr_int_offset`` not 0
     - failure count up, and the frequency step as above unless this is the
       third failure in a row
   * - offset 0, ``pr_result_ok``
     - drift rate update (state 5 only), then pending correction ``16*p`` within 1024,
       failure count cleared; a stream in state 4 enters state 5 at once while
       it is still in symbol 2, and otherwise when the next symbol 1 starts
   * - offset 0, not ``pr_result_ok``
     - failure count up

A measurement therefore fails when it reports an integer offset or has no
clear peak.
The third failure in a row returns the stream to state 1 and clears the
frequency word, because on noise the unit still reports its best offset, and
the steps of a few such results can move the word beyond the 16 carriers that
the integer-offset search covers.

The drift rate learns from the part of the error that the pending correction
did not already hold, ``e = c - 16*p``.
When ``|e|`` is below 512 (32 samples), ``r += (e << 7) >>> cfg_loop[7:4]``,
within 32767.
At the reset value of the shift (4) this corrects about 60% of a drift in
one frame.

A stream that enters state 5 takes its partner's frame count when the partner
is tracking: the partner's count, plus one when the partner is in symbol 0 or
in symbols 38 to 76 and has therefore not yet started the stream's frame.
``trk_frame`` takes the partner's count at the same time, less one when the
stream enters state 5 as symbol 1 starts, because its last useful part then
belongs to the previous frame.
Both antennas of a tuner then report the same frame, in ``STREAM_STATUS`` too.

A result is held until its stream is idle, that is, in no cycle of a sample
report, an angle or a timing step of the stream.

Verification
------------

The unit test ``tests/unit/sync/tb_sync.sv`` runs the front end, the capture
unit and the loop controller together in the simulator, with stand-ins for the
transform, the phase-reference unit and the demapper.
``tests/unit/sync/sync_case.py`` builds its case from a DAB mode I transmitter
of its own and runs the models of ``model/frontend.py`` and ``model/loops.py``
closed loop on the same samples.
The test passes when every transform request (sample, tag, slope and a
checksum of the memory that the transform reads) and the final status words
equal the models' own, and no control output is unknown after reset.

The case has 610,000 samples a stream (just over three frames).
Each stream has its own delay, fractional offset and noise, stream 2 also has
an integer offset of 2 carriers, and tuner 1 drifts by 20 ppm.
The phase-reference stand-in reports the fine timing from the true symbol
ends, positive for an early window as the phase-reference unit does, and it
takes stream 3's true window 100 samples early, so that stream 3's correction
is cut to 64 samples and takes two frames.
Streams 0, 2 and 3 acquire from the symbol grid in the first frame.
Stream 1's memory is held by the demapper until too shortly before its next
null for a grid, so it acquires by the search after the null, and it takes
stream 0's frame count when it locks.
Stream 0 is disabled for 100 samples and acquires again, and the stand-in
reports a false integer offset on stream 2 while it tracks.
A second case resets the datapath in mid-traffic.
The samples can be given at any spacing from 128 cycles and with the streams'
strobes apart.
Three failed phase-reference results in a row, the null timeout and a result
that meets a sample in the same cycle are covered by the models only.

Status
------

.. list-table::
   :header-rows: 1

   * - Word of stream *s*
     - Bits
     - Content
   * - ``st_stream``
     - 31:28, 27:16, 15:8, 7:3, 2:0
     - 0, frame, symbol (``trk_*``), 0, state
   * - ``st_freq``
     - 31:0
     - frequency word, sign-extended
   * - ``st_timing``
     - 31:16, 15:12, 11:0
     - window position (samples, signed), 0, phase slope

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cfg_ctrl``, ``cfg_loop``
     - in
     - 32, 32
     - stream enables, loop gain shifts
   * - ``fe_event_*``, ``fe_angle_*``
     - in
     -
     - sample reports and angles from the front end
   * - ``lp_freq``, ``lp_action``, ``lp_addr``, ``lp_search``, ``lp_slip``
     - out
     - 96, 12, 44, 4, 4
     - to the front end, from registers
   * - ``lp_read_clear``
     - out
     - 4
     - to the capture unit
   * - ``cap_read_done``
     - in
     - 4
     - the transform has read the stream's memory
   * - ``fwd_req_valid``, ``fwd_req_ready``, ``fwd_req_tag``, ``fwd_req_slope``
     - out, in, out, out
     - 1, 1, 22, 12
     - forward transform requests
   * - ``pr_result_valid``, ``pr_result_stream``, ``pr_result_ok``, ``pr_int_offset``, ``pr_fine_timing``
     - in
     - 1, 2, 1, 6, 12
     - phase-reference results
   * - ``trk_tracking``, ``trk_frame``, ``trk_symbol``, ``cap_deadline``
     - out
     - 4, 48, 28, 4
     - stream state for the demapper
   * - ``dm_cap_hold``
     - in
     - 4
     - the demapper holds the stream's memory
   * - ``st_stream``, ``st_freq``, ``st_timing``
     - out
     - 128 each
     - status words
