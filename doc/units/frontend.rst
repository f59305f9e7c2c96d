Stream front end
================

The front end (``ofdm_frontend``) takes the samples of the four streams, turns
each one by its stream's oscillator, watches the signal level for the null
symbol and correlates the cyclic prefix.
One datapath serves all four streams in turn.
It writes the rotated samples and the correlator's delay line into the capture
memories through the capture unit's front-end port, and it reports each sample
to the loop controller, which decides what the next sample of the stream is
used for.
The null detector follows the T-MMB receiver thesis (abstract): it accumulates
``|I|`` and ``|Q|`` and compares the sum with a running level.
The timing and frequency estimator is the maximum-likelihood cyclic-prefix
estimator named there, in the form derived below.

Sample input and issue
----------------------

The sample ports are registered at the edge of the unit.
A strobe of a stream that ``cfg_ctrl[3:0]`` disables is dropped, and a stream
that is disabled loses its waiting sample.
Each enabled sample waits in a one-deep holding register of its stream until
it is issued.

The datapath issues at most one operation every 8 cycles, in the first cycle
of a slot.
The vectoring requests of the correlator go first, lowest stream first, and
then the waiting samples, lowest stream first.
A stream's sample waits while the stream's previous sample is still being
processed (see the timing below).
With four streams at the fastest rate (one sample every 128 cycles) a sample
waits at most 8 slots, so the holding register is free again well before the
stream's next sample.
A stream that strobes faster than that overwrites its waiting sample.

Rotator
-------

Each stream has a 24-bit phase accumulator.
When a sample is issued it is rotated by the accumulator's value and the
stream's frequency word (``lp_freq``) is then added to it, so sample *k* of a
stream is multiplied by ``exp(-j*2*pi*phase[k]/2**24)``.
The frequency word is the estimated offset of the input in units of
``2**-24`` cycles a sample, so one carrier (1 kHz) is 8192.

The rotator is a CORDIC, shared with the vectoring below.
It has two iteration units of eight iterations each, one after the other, so it
takes a new operation every 8 cycles, which is exactly the issue slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rotation
     - Vectoring
   * - input
     - ``x = I*8``, ``y = Q*8`` (21 bits), ``z = phase[23:4]`` (20 bits, one turn is ``2**20``)
     - ``x = re >>> 1``, ``y = im >>> 1`` of the correlator sum, ``z = 0``
   * - coarse step
     - turn by ``-q`` quarter turns for ``q = z[19:18]``, then ``z = z[17:0]``
     - for ``x < 0`` negate ``x`` and ``y`` and set ``z = 2**19``
   * - iteration *i* (0 to 15)
     - ``d = +1`` for ``z >= 0``, else -1
     - ``d = +1`` for ``y >= 0``, else -1
   * -
     - ``x += d*(y >>> i)``, ``y -= d*(x >>> i)``, ``z -= d*a[i]``
     - ``x += d*(y >>> i)``, ``y -= d*(x >>> i)``, ``z += d*a[i]``
   * - output
     - ``(x + 2) >>> 2`` and ``(y + 2) >>> 2``, 19 bits
     - ``z``, 20 bits

The iteration updates use the values from before the stage.
The angles ``a[i]`` are ``round(atan(2**-i) * 2**20 / (2*pi))``: 131072, 77376,
40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
The rotated sample is therefore the input times ``2*G`` with the CORDIC gain
``G = 1.6467603``, and its magnitude stays below 152,651, inside 19 bits.
No stage overflows its 21 bits: the largest value is ``8*G*sqrt(2)*32768``
for a rotation and ``G*968,688/2`` for a vectoring.

Null detector
-------------

The detector works on the input sample before rotation.
For each sample it adds ``m = |I| + |Q|`` (17 bits) to the stream's block sum.
After 32 samples the block sum is shifted right by 6 (16 bits, truncated) and
pushed into a ring of the last 8 block sums, and the 256-sample sum ``S`` (19
bits) is updated by adding the new block and subtracting the one that leaves
the ring.

The running level ``L`` has 19 integer and 5 fraction bits and starts at 0.
At each block the null condition is

.. code-block:: text

   low = S * 256 < floor(L) * cfg_null[7:0]

and while ``low`` is clear the level follows ``L += (S - L) / 32`` (the
difference is shifted right arithmetically, in fraction units).
The level holds during a null, so the threshold does not sink with the signal.
The block flag and ``low`` go to the loop controller with the sample that
completed the block.
At the reset value of ``cfg_null`` (64) the null condition starts about 192
samples into a null and ends 64 to 96 samples into the phase-reference symbol.
Noise in the null must stay below the threshold, so at 64 the null is found
only above about 12 dB SNR.
In runs of the models a threshold of 128 acquired down to 7 dB and 160 down to
5 dB, with the null condition then ending up to about 100 samples later,
which the search window allows for.

Cyclic-prefix correlator
------------------------

For a guard of ``Ng = 504`` and a useful part of ``N = 2048`` samples the
maximum-likelihood estimator evaluates, at each sample *n*,

.. code-block:: text

   gamma(n) = sum over k = n-503 .. n  of  r(k-2048) * conj(r(k))
   E(n)     = sum over k = n-503 .. n  of  |r(k)|^2
   M(n)     = |gamma(n)| - E(n)/2

``M`` is largest where *n* is the last useful sample of a symbol, and there
the angle of ``gamma`` is ``-2*pi*N*f`` for a residual offset of *f* cycles a
sample, so the residual in carriers is ``-angle/(2*pi)``.
The exact estimator subtracts ``rho`` times the energy of both windows.
The design keeps the newer window only, with ``rho = 1/2``, which gives the
same peak when the signal level is steady and needs no second delay line.

The correlator works on reduced samples ``r``.
Each rotated component is shifted right arithmetically by the stream's scale
``sh`` and clipped to -31 to 31 (6 bits).
The scale is taken when the delay line starts, as ``max(0, msb(floor(L)) -
3)`` where ``msb`` is the index of the highest set bit (0 for a level of 0).
It puts the standard deviation of ``r`` between about 4.5 and 9.

Products are exact: a product's parts lie within -1922 to 1922 (12 bits),
``gamma`` within 21 bits and ``E`` within 20 bits.
``|gamma|`` is taken as ``max + (min >> 2) + (min >> 3)`` of the absolute parts
(within -3% and +7%).
``E/2`` is ``E >> 1``.

Delay line in acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~

In acquisition the stream's capture memory holds the last 2048 samples.
A sample's word is written at address ``a``, its delay-line index modulo 2048:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 5:0
     - reduced I of ``r(n)``
   * - 11:6
     - reduced Q of ``r(n)``
   * - 23:12
     - real part of ``p(n) = r(n-2048) * conj(r(n))``
   * - 35:24
     - imaginary part of ``p(n)``
   * - 38:36
     - 0

For each sample the front end reads address ``a`` (the sample 2048 earlier),
reads address ``a - 504`` (the word of the sample that leaves the window,
whose product is subtracted and whose energy is recomputed from its reduced
sample) and writes the new word at ``a``.
No delay-line word is written while the demapper holds the memory
(``dm_cap_hold[s]``), which covers the samples already in the pipeline when
the loop controller stops the delay line.
The loop controller starts the delay line with a first sample, which clears
``gamma``, ``E``, the best metric and the index.
The product of a sample whose partner was not written since the start is
written as 0 and not added (the first 2048 samples), and the subtraction is
masked for the first 504 samples, because the memory holds older data.

While the loop controller marks a sample as inside a search window, a metric
``M(n)`` that is larger than the best so far becomes the best, ``gamma(n)`` is
kept, and the sample is reported as a peak.
The best is 0 at the start of every window, so only a positive metric counts.
After the last sample of a window the kept ``gamma`` is vectored, its angle is
reported to the loop controller, and the best starts again from 0.

Guard correlation in tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a stream tracks or waits for the phase reference, the memory holds the
useful part for the transform.
Guard sample *j* (from 128 to 503) is the copy of useful sample ``1544 + j``,
and its reduced value is written into bits ``[11:0]`` of that address once the
transform has read the memory.
When useful sample *n* (1672 to 2047) arrives, the word at *n* is read before
the useful sample is written over it, and ``r_guard * conj(r_useful)`` is
added to ``gamma``.
The sum is cleared by each guard sample before the copies.
At the last useful sample ``gamma`` is vectored, and the angle goes to the
loop controller.
When the transform had not finished reading at guard sample 128, the symbol
gives no angle, and neither does a symbol that began while the memory was a
delay line.
The guard copies stay clear of addresses 0 to 1535, which the demapper uses.

Sample actions
--------------

The loop controller gives each stream an action for its next sample, with an
address and a search flag.

.. list-table::
   :header-rows: 1

   * - Code
     - Action
     - Memory accesses
   * - 0
     - none
     - none
   * - 1
     - delay line
     - read ``a``, read ``a - 504``, write ``a``
   * - 2
     - first delay-line sample
     - as 1, after clearing
   * - 3
     - last sample of a search window
     - as 1, then vector the best ``gamma``
   * - 4
     - guard sample before the copies
     - none, clears ``gamma``
   * - 5
     - guard copy
     - write ``lp_addr`` when the transform has read the memory
   * - 6
     - useful sample
     - read ``lp_addr`` if it is 1672 or more, write ``lp_addr``
   * - 7
     - last useful sample
     - as 6, then vector ``gamma``

A useful word holds the rotated I in bits ``[18:0]``, Q in ``[37:19]`` and the
stream's slip flag (``lp_slip``) in bit 38.

Timing of a sample
------------------

Counted from the issue cycle (cycle 0), the rotated sample leaves the CORDIC in
cycle 19.
The sample's accesses are presented on the front-end port in cycles 21 and 22
(and 27 for the delay line's write), the sums are updated at the end of cycle
27, and the sample is reported to the loop controller (``fe_event_valid``) in
cycle 32.
A vectoring request is raised in the same cycle, and its angle is reported 20
cycles after it is issued.
The stream's next sample is issued only after the report, or 6 cycles after
the angle, when the loop controller has applied it, so the action and the
frequency word of every sample are current.
A sample therefore takes at most about 100 cycles from its strobe to its last
report, within the 128 cycles between two samples of a stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - in
     - 4, 64, 64
     - samples, as in the interface document
   * - ``cfg_ctrl``, ``cfg_null``
     - in
     - 32, 32
     - stream enables (bits 3 to 0) and null threshold (bits 7 to 0)
   * - ``lp_freq``
     - in
     - 96
     - frequency word of each stream, 24 bits signed
   * - ``lp_action``, ``lp_addr``, ``lp_search``, ``lp_slip``
     - in
     - 12, 44, 4, 4
     - action of each stream's next sample (3 bits), its address (11 bits),
       the search window flag and the slip flag of the current symbol
   * - ``fe_valid``, ``fe_stream``, ``fe_we``, ``fe_addr``, ``fe_wdata``
     - out
     - 1, 2, 1, 11, 39
     - one access to a capture memory, from registers
   * - ``fe_rdata``
     - in
     - 39
     - read data, two cycles after the access
   * - ``cap_read_done``
     - in
     - 4
     - the transform has read each stream's memory
   * - ``dm_cap_hold``
     - in
     - 4
     - the demapper holds each stream's memory
   * - ``fe_event_valid``, ``fe_event_stream``
     - out
     - 1, 2
     - one cycle for each processed sample
   * - ``fe_event_block``, ``fe_event_low``, ``fe_event_peak``
     - out
     - 1 each
     - the sample closed a block, the null condition, a new best metric
   * - ``fe_angle_valid``, ``fe_angle_stream``, ``fe_angle``
     - out
     - 1, 2, 20
     - a vectored angle, one turn is ``2**20``
