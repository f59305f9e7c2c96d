Reference model
===============

The reference model is a DAB mode I transmitter, a channel for each tuner and
a floating-point receiver, written in Python 3.11 with NumPy.
It writes the test cases in ``tests/cases/`` that the testbench plays into the
block, and it confirms that each case can be decoded without bit errors by the
algorithms that the block uses.
Its tests run with pytest.

The unit models that are bit-exact with the RTL stand beside it in ``model/``
and are described with their units.
The bit-accurate chain joins them into the block's receive path and shows what
the block sends for a case, while the floating-point receiver shows that the
case can be decoded at all.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model/dab.py``
     - frame sizes, carrier numbering, frequency interleaving, reference phases, DQPSK mapping
   * - ``model/tables.py``
     - contents of the ``TWIDDLE`` and ``DEINT`` tables
   * - ``model/transmitter.py``
     - complex baseband of a transmitter with random data, at any sample time
   * - ``model/channel.py``
     - frequency offset, start time, sample-clock drift, antenna gain and phase, noise
   * - ``model/receiver.py``
     - floating-point receiver and the case check
   * - ``model/chain.py``
     - the unit models joined into the block's receive chain
   * - ``model/casefiles.py``
     - reading and writing the case files
   * - ``model/cases.py``
     - the case list, the generator and the exact values of each case

Frame
-----

A frame is a null symbol of 2656 samples and 76 symbols of 2552 samples (a
guard of 504 and a useful part of 2048), 196,608 samples or 96 ms at
2.048 MS/s.
Symbol 1 is the phase-reference symbol and symbols 2 to 76 carry data.
The 1536 carriers are *k* = -768 to -1 and 1 to 768, at bin *k* of the
transform for *k* > 0 and bin 2048 + *k* for *k* < 0.

Output position *n* (0 to 1535) is carried by carrier *F(n)* of the frequency
interleaving rule of mode I (Radio broadcasting systems; Digital Audio
Broadcasting (DAB) to mobile, portable and fixed receivers, section 14.6).
Its two bits are ``p[n]`` on the real part and ``p[n+1536]`` on the imaginary
part, and bit 0 is sent as +1.
Each data symbol multiplies the previous symbol's carrier by this increment.

The reference phases are the project's own and are not those of the
broadcast standard.
Carrier *k* of the phase-reference symbol is exp(j*pi/2*v), where v is taken
from a 31-bit linear congruential generator
x = (1103515245 x + 12345) mod 2^31, started at x = 0x0FD0 and stepped once a
carrier in the order -768 to -1, 1 to 768, as the top two bits of x (bits 30
and 29).
The first eight phases are 0, 3, 3, 0, 3, 2, 3, 1.

Tables
------

The tables are loaded through the register port at ``TWIDDLE`` and ``DEINT``.

.. list-table::
   :header-rows: 1

   * - Table
     - Entry
     - Contents
   * - ``TWIDDLE``
     - *a* = 0 to 255
     - [15:0] round(32767 cos(2 pi *a*/2048)), [31:16] round(32767 sin(2 pi *a*/2048)), two's complement
   * - ``DEINT``
     - *j* = 0 to 1535, in word *j*/8 at bits [16(*j* mod 8)+15 : 16(*j* mod 8)]
     - [10:0] output position *n* of the *j*-th used bin, [12:11] its reference phase v, [15:13] 0

The ordinal *j* counts the used bins in the order in which the transform sends
them, which is bit-reversed bin order: bin 512 first, then 1536, 256, 1280, 768
and 1792.
Words 192 to 255 of ``DEINT`` are 0.

Transmitter and channel
-----------------------

The transmitter evaluates each symbol as the sum of its carriers at any
time, so that a channel can take samples at fractional times without an
interpolation filter.
Time counts samples from the start of frame 0's null symbol.
Each carrier has an amplitude of 13, which gives I and Q an rms of 360 and
keeps the peaks of every case below 2048, within 12 bits of the 16-bit sample.
After the rotator's gain of 2G (G = 1.6468) and the transform's division by
2048, a carrier has a magnitude of about 43 at the transform's output, or an
rms of about 30 in each part.
The data bits of a symbol are drawn from the transmitter's seed, the frame
and the symbol, so they do not depend on what else was generated.

A tuner is one transmitter seen through two antennas.
Both antennas share the tuner's start time, frequency offset and sample
clock, and each has its own gain, phase and noise.
Line *n* of a case is taken at transmitter time
``start + n (1 + drift_ppm 1e-6)``.
The frequency offset is given in carrier spacings (1 kHz) and rotates the
samples by ``exp(j 2 pi offset n / 2048)``.
The SNR of an antenna is its own signal power over its noise power across the
whole 2.048 MHz band.
An absent antenna delivers noise alone, at the power that its signal would
have had, as a tuner's gain control would leave it.
A tuner can also start late, and its antennas then deliver such noise alone
up to the line at which its signal starts.
The two tuners have different transmitters and bits but the same reference
phases.

Floating-point receiver
-----------------------

The receiver treats each stream alone and combines the two streams of a tuner
only where both have locked.
It acquires on the last null whose phase-reference symbol the case holds, so
that it decodes the expected frame of a case that runs over two frames.
It works as follows.

1. The null detector forms the sliding sum of \|I\|+\|Q\| over 256 samples and
   a running level of that sum, held while the sum is low.
   A null is a run of at least 1024 sums below a quarter of the level, and its
   end is where the sum rises above a quarter again.
2. The maximum-likelihood cyclic-prefix estimator searches 128 samples either
   side of the null's end for the guard of the phase-reference symbol.
   It maximizes the magnitude of the lag-2048 correlation over 504 samples
   less the energy term of the same samples, and the correlation's angle gives
   the fractional frequency offset.
3. The phase-reference correlation finds the integer offset as the shift, within
   plus or minus 16 carriers, whose differential correlation (each carrier
   times the conjugate of its lower neighbour) best matches the reference.
   A stream locks when the normalized correlation exceeds 0.5.
4. The product of the carriers with the conjugate reference phases is inverse
   transformed, and the peak of the impulse response gives the timing in whole
   samples.
   A line fitted to the remaining phase slope gives the fraction.
   The window moves to the nearest sample and the fraction is kept as a phase
   slope.
5. On each data symbol the receiver predicts the timing from the last change,
   forms the DQPSK products and fits a line to their phase errors after
   decision, which corrects the slope and the common phase.
   When the predicted timing passes half a sample, the window moves by one
   sample and the slope steps back by one sample in the same symbol.
6. The products of a tuner's locked streams are summed, deinterleaved and
   decided.

Bit-accurate chain
------------------

``python3 -m model.chain tests/cases/NAME`` feeds a case line by line through
the unit models of the front end, the loop controller, the transform engine,
the phase-reference unit and the demapper, with the registers at their reset
values and the tables from the case.
It prints the phase-reference results of each stream and, for each expected
symbol that a tuner sends, whether it was combined, whether its window slipped
and the bit errors of its soft bits, where a soft value of 0 counts as an
error.
It then compares this outcome with lines 5, 6 and 8 of ``params.hex``, prints
PASS or FAIL for the case, and exits with 1 on any difference.
A run takes 5 to 10 seconds on a committed case and about 40 on a case of two
frames.

A transform is computed when the loop controller requests it, and its result
takes effect when a simple schedule says that it ends.
The engine has one butterfly and serves one transform at a time in request
order, a forward transform taking 12,912 clk_dsp cycles and an inverse one
13,419.
The phase-reference unit serves the lowest pending stream and takes 21,600
cycles for the offset search.
The stream's inverse transform then joins the engine's queue, behind any
forward transform requested during the search.
The chain also holds, for each stream, the cycle at which its forward
transform will have read the capture memory, 2,100 cycles after the transform
starts, and a symbol gives a fine-frequency angle only when that cycle has
passed by guard sample 128, as in the front end.
In the committed cases no guard sample 128 falls within 1,372 cycles of a
read's end, so the read time need not be exact.
Lines are 128 cycles apart, as in the testbench.
The chain has no link, so it neither stalls nor cuts a symbol, and it pairs
the two streams of a tuner whenever both parked the same frame and symbol.
When a tuner sends a symbol in more than one frame, the last frame counts,
because that is the frame that a case expects.

Case files
----------

``python3 -m model.cases`` writes every case but ``frames``, and
``python3 -m model.cases NAME`` writes one.
``frames`` is written only by name, because its chain run takes about 7 minutes.
The generator builds the samples of a case, runs them through the
bit-accurate chain and writes what the chain sends as the case's exact
values, which takes about 10 seconds a case.
The files are generated, and you should never edit them by hand.
``--lead`` sets the number of lines ahead of the null (default 6,648), and
``--frame 1`` runs the case on into the next frame and expects the same data
symbols of that frame instead.
Use ``--out`` with either, to write to a folder under ``build/``.
A case of two frames holds about 214,000 lines (7 MB) and takes about 27
million clk_dsp cycles at the testbench's rate, so only ``frames`` is
committed with two frames, for a run outside the main testbench.

Each case is a folder ``tests/cases/NAME/`` with these files.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``samples.hex``
     - one per sample time
     - 32 hex digits, {q3, i3, q2, i2, q1, i1, q0, i0}, 16 bits each, stream 0 in the low bits
   * - ``twiddle.hex``
     - 256
     - ``TWIDDLE`` entries, 8 hex digits
   * - ``deint.hex``
     - 256
     - ``DEINT`` words, 32 hex digits, part 3 in the top bits
   * - ``expect0.hex``, ``expect1.hex``
     - 192 per expected symbol
     - hard bits of tuner 0 and tuner 1, 16 hex digits a data word
   * - ``soft0.hex``, ``soft1.hex``
     - 192 per expected symbol
     - data words of tuner 0 and tuner 1 as the chain sends them, 16 hex digits
   * - ``headers.hex``
     - one per tuner and expected symbol, tuner 0 first
     - header words as the chain sends them, 16 hex digits
   * - ``registers.hex``
     - 12
     - ``STREAM_STATUS``, ``STREAM_FREQ`` and ``STREAM_TIMING`` of streams 0 to 3 in turn, as the chain's loops hold them when the case has ended, 8 hex digits
   * - ``params.hex``
     - 9
     - case parameters, 8 hex digits each

In line *w* of a symbol's block of an expect file, bits [8j+7:8j+4] hold the
real-part bit of output position 8w+j and bits [8j+3:8j] its imaginary-part
bit, for j = 0 to 7, which matches the soft-bit positions of data word *w*.
Each nibble is 0 or 1.
A bit of 0 means that the soft bit must be positive.
Both expect files hold the bits that were sent, even for a tuner that is not
expected to send.

The soft files hold exactly the data words that the link must carry, each
nibble being the 4-bit two's complement soft value at the same position as in
the expect files.
The headers follow the header layout of the Interface document, section
Soft-bit link, with the frame count and the flags that the chain gives and
the ``cut`` flag clear, because the chain has no link.
A tuner that the case does not expect has zeros in both files.
When a tuner sends an expected symbol in more than one frame, the last frame
counts, as in the chain's own check.
The testbench compares the status, frequency and timing words of
``registers.hex`` with the block's registers.

.. list-table::
   :header-rows: 1

   * - Line
     - Parameter
   * - 0
     - number of lines of ``samples.hex``
   * - 1
     - number of expected data symbols of each expected tuner
   * - 2
     - symbol index of the first expected data symbol
   * - 3
     - 1, ``soft0.hex``, ``soft1.hex`` and ``headers.hex`` give exact values
   * - 4
     - stream enable mask
   * - 5
     - bit *t* is set when tuner *t* is expected to send combined symbols
   * - 6
     - bit errors allowed per symbol
   * - 7
     - line of the last sample of the first expected symbol's useful part on stream 0
   * - 8
     - bit *t* is set when tuner *t* is expected to send the expected symbols; a clear bit means that it sends nothing

Cases
-----

A stream acquires in the first frame only when its delay line has run for
about 6,500 samples before the null (Loop controller, section Acquisition).
Every case therefore starts 6,648 lines before the null of the earlier tuner,
which is the delay line's warm-up of 2552 samples and one epoch of 4096.
The null detector reports the null about 200 lines after it starts, and that
is the margin.
With ``--lead 6440`` the chain still passes on every case, and with
``--lead 6430`` stream 0 of ``acquisition`` waits for the next frame, so
tuner 0 sends stream 1 alone.
A case ends 32 lines after the useful part of its last expected symbol on the
later tuner.
It expects the first frame's data symbols from symbol 2 on, as many as the
testbench's runs of the case check: one in ``acquisition`` and
``tuner_offset``, three in ``traffic`` and two in the others.
The lines before the first data symbol's useful part ends, about 14,400, are
the same in every case, so each symbol left out saves 2552 lines (326,656
clk_dsp cycles at the testbench's rate).
All four streams are enabled, the SNR is 30 dB and no bit error is allowed.
The timing in the table is the fractional line at which the phase-reference
symbol's useful part starts.
Lines and sizes are those of the files that ``python3 -m model.cases`` writes,
and the seven cases of the main testbench take 4.1 MB.
``frames`` runs into the second frame and expects its symbols 2 to 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Size
     - Tuner 0
     - Tuner 1
     - What it checks
   * - ``workload``
     - 16,993
     - 598 kB
     - +0.031 carriers, timing 9808.3
     - -0.024 carriers, timing 9808.3
     - Generated. Both tuners aligned and combined, small fractional offsets, every antenna at half gain (the nominal carrier level), so that every soft value lies between 3 and 6. The testbench measures ``symbol_cycles`` on it.
   * - ``traffic``
     - 19,545
     - 695 kB
     - as ``workload``
     - as ``workload``
     - Generated. The tuners of ``workload`` with other noise and three expected symbols, for the runs that lose symbols on purpose (link stall and resets) and need a whole symbol after the loss.
   * - ``acquisition``
     - 14,442
     - 501 kB
     - +0.018 carriers, timing 9807.6
     - +3.27 carriers, timing 9809.4
     - Generated. Tuner 1 has an integer offset of 3 carriers and a fraction, and must send nothing in this frame, while tuner 0 decodes.
   * - ``stream_off``
     - 17,087
     - 564 kB
     - +0.018 carriers, timing 9807.6
     - +3.27 carriers, timing 9902.6
     - Generated. The tuners of ``acquisition``, tuner 1 95 lines later, two data symbols. Tuner 1's phase-reference transforms are requested while tuner 0's first one runs; the bench disables stream 3 just after its request.
   * - ``antenna_absent``
     - 16,993
     - 598 kB
     - -0.015 carriers, timing 9808.7, stream 1 noise only
     - +0.022 carriers, timing 9808.7
     - Generated. Tuner 0 sends stream 0 alone (not combined), tuner 1 combines.
   * - ``tuner_offset``
     - 14,910
     - 516 kB
     - +0.027 carriers, timing 9808.4
     - -0.033 carriers, timing 10277.4
     - Generated. Tuner 1 is 469 lines later than tuner 0.
   * - ``low_level``
     - 16,993
     - 598 kB
     - -0.021 carriers, timing 9808.5, antenna gains 0.5 and 0.4
     - +0.017 carriers, timing 9808.5
     - Generated. Tuner 0's soft values lie between 3 and 5 instead of at the limit of 7. Stream 2's phase-reference peak falls between two samples whose imaginary parts lie on either side of 1280.
   * - ``soft_scale``
     - as ``low_level``
     - 13 kB
     - as ``low_level``, combined
     - as ``low_level``, stream 2 alone
     - Generated by ``python3 -m model.cases soft_scale``. Only its expectations are its own: the samples, tables and expected bits are those of ``low_level``, streams 0 to 2 take samples from line 64, and the packets are quantized at soft-bit scales 0 and +3 on tuner 0 and -1 and -4 on tuner 1 (``--scales`` of the model). Played only by the patched bench's run ``soft_scale``.
   * - ``drift``
     - 16,993
     - 598 kB
     - +60 ppm, +0.012 carriers, timing 9807.66
     - -60 ppm, -0.009 carriers, timing 9808.2
     - Generated. Sample-clock drift of opposite signs on the two tuners, decoded in the first frame with the drift uncorrected, and a window slip on each tuner when symbol 3 starts.
   * - ``frames``
     - 216,165
     - 7.2 MB
     - -60 ppm, +0.019 carriers, timing 9808.3
     - -0.026 carriers, timing 206,415.8, noise alone for the first 196,608 lines
     - Generated. The transmitters' second frame, which tuner 0 counts as frame 1 and tuner 1 as frame 0, and tuner 0's drift rate learned in tracking. Played only by the extra run ``frames``.

The testbench presents one line every 128 clk_dsp cycles, so a case of 16,993
lines takes 2.18 million cycles.
The 469 lines of ``tuner_offset`` are 60,032 clk_dsp cycles, which is the
60,000-cycle gap between the two tuners' transforms on frame-aligned
ensembles.
At the DAB rate of 512 cycles a sample the same gap would be 117 samples.

At full level the products of the demapper are far above the soft-value
limit, so nearly every soft value is 7 or -7 and a small arithmetic error goes
unseen.
A carrier of about 43 lies 6 dB above the Demapper document's nominal level of
21, which an antenna gain of 0.5 gives (``NOMINAL_GAIN`` of the generator).
``workload`` has every antenna at that gain, and tuner 0 of ``low_level`` has
gains of 0.5 and 0.4; both divide the products by about four and put the soft
values between 3 and 6.
``python3 -m model.cases NAME --gain G --out DIR`` writes a trial copy of a case
with every antenna's gain multiplied by G.
The timing of 0.5 on both tuners puts the peak of every phase-reference
response between two samples of nearly equal power.
Tuner 1's antenna phases (-1.597 and 0.303 rad) were chosen with the chain so
that the imaginary parts of stream 2's two samples are 1280 and 1279, whose
high bytes (5 and 4) enter the peak search's byte products differently.

Drift of 60 ppm moves the timing by 0.153 samples a symbol, which turns the
edge carriers by 21 degrees from one symbol to the next while it is
uncorrected.
The block learns the drift rate from its second phase-reference result, so it
decodes symbols 2 and 3 of ``drift`` with the drift uncorrected.
Its symbol grid places each window to a whole sample before the null, and the
drift moves the symbols by about 0.4 samples more before the phase-reference
symbol.
The timings of the case make the phase-reference timing of every stream come
out a sample or two off (-1 and -2 on tuner 0, +1 and +1 on tuner 1).
The loop controller slips each window by that amount when symbol 3 starts
(Loop controller, section Sample-clock loop), so both tuners report a slip in
symbol 3, and its soft bits must stay correct.
Because the slip depends on the grid's whole-sample error, tuner 1's timing
was chosen with the chain: at timings of 0.15 and 0.2 both of its streams
slip, from 0.1 to 0.3 one of them does, and at 0.34 neither does.
Drift alone cannot force a slip in a case of this length, because the loop
measures no rate in the first frame, and at 100 ppm the uncorrected drift
already gives bit errors in symbol 2 of the chain.
The floating-point receiver, which follows the drift from symbol to symbol,
finds the phase-reference symbol 0.40 and 0.26 samples from the nearest
sample on the two tuners and slips each window before symbol 3 as well.

``frames`` holds two frames, because a frame count and a drift rate change
only at a phase-reference symbol in tracking.
Tuner 1's antennas carry noise alone for the first 196,608 lines, one frame,
and its signal starts 6,648 lines before the transmitter's second null, so it
acquires there from a symbol grid, as the other cases do in their first frame.
Its frame count starts at 0 on the frame that tuner 0, locked a frame
earlier, counts as 1, so the headers of the expected symbols carry frame 1 on
tuner 0 and frame 0 on tuner 1.
Tuner 0 drifts by -60 ppm, 11.8 samples a frame.
Its second phase-reference symbol gives streams 0 and 1 their first result in
tracking, 12 samples late with no correction pending, so the drift rate of
each takes a step of -1536 (error -192 sixteenths, shifted by the reset value
of ``LOOP_CFG[7:4]``), which needs bit 9 of the step.
At +60 ppm the step is +1536, which needs bit 9 as well.
The case expects three symbols, so that the new rate moves the phase slope at
the starts of symbols 3, 4 and 5 (in the tail) before the registers are read.
Tuner 1 learns no rate, because the case ends before its second
phase-reference symbol.
The chain's run of the case takes about 7 minutes.

Results
-------

``python3 -m model.receiver tests/cases/NAME`` prints what each stream found
and the bit errors of each tuner, and exits with 1 on any bit error.
With ``--hold-timing`` it keeps the timing that the phase-reference symbol
gave and follows no drift.
The margin is the smallest angle between a decision value and a decision
boundary in the symbol.
The floating-point receiver gives these results on the committed cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Tuner 0 errors, margin
     - Tuner 1 errors, margin
     - Notes
   * - ``workload``
     - 0 and 0, 40.8 and 40.8 degrees
     - 0 and 0, 40.7 and 41.3 degrees
     -
   * - ``traffic``
     - 0, 0 and 0, 40.5, 41.1 and 41.1 degrees
     - 0, 0 and 0, 41.4, 41.0 and 41.6 degrees
     -
   * - ``acquisition``
     - 0, 41.9 degrees
     - 0, 40.1 degrees
     - integer offset 3 found on streams 2 and 3
   * - ``stream_off``
     - 0 and 0, 41.5 and 40.8 degrees
     - 0 and 0, 40.8 and 40.9 degrees
     - integer offset 3 found on streams 2 and 3
   * - ``antenna_absent``
     - 0 and 0, 40.2 and 39.9 degrees
     - 0 and 0, 40.9 and 41.4 degrees
     - stream 1 not acquired
   * - ``tuner_offset``
     - 0, 40.8 degrees
     - 0, 40.2 degrees
     - windows 469 lines apart
   * - ``low_level``
     - 0 and 0, 41.4 and 41.2 degrees
     - 0 and 0, 41.5 and 40.6 degrees
     - every timing half a sample from the nearest sample
   * - ``drift``
     - 0 and 0, 31.3 and 32.9 degrees
     - 0 and 0, 30.7 and 32.1 degrees
     - one slip on each stream, before symbol 3
   * - ``drift``, timing held
     - 0 and 0, 12.6 and 14.1 degrees
     - 0 and 0, 10.8 and 14.3 degrees
     - no slip

The floating-point receiver decodes tuner 1 of ``acquisition`` as well, which
shows that the case itself is decodable.
The model has no multipath, no fading and no fixed-point effects, and the
margins above are those of floating-point arithmetic.

``python3 -m model.chain tests/cases/NAME`` passes on every committed case
with these results for the expected symbols of the first frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Tuner 0
     - Tuner 1
   * - ``workload``
     - combined, 0 and 0 errors
     - combined, 0 and 0 errors
   * - ``traffic``
     - combined, 0, 0 and 0 errors
     - combined, 0, 0 and 0 errors
   * - ``acquisition``
     - combined, 0 errors
     - nothing sent, offset 3 reported on streams 2 and 3
   * - ``stream_off``
     - combined, 0 and 0 errors, slip in symbol 3
     - nothing sent, offset 3 reported on streams 2 and 3
   * - ``antenna_absent``
     - stream 0 alone, 0 and 0 errors, no phase-reference result on stream 1
     - combined, 0 and 0 errors
   * - ``tuner_offset``
     - combined, 0 errors
     - combined, 0 errors
   * - ``low_level``
     - combined, 0 and 0 errors, slip in symbol 3, mean soft magnitude 4.1
     - combined, 0 and 0 errors, slip in symbol 3, mean soft magnitude 7.0
   * - ``drift``
     - combined, 0 and 0 errors, slip in symbol 3
     - combined, 0 and 0 errors, slip in symbol 3

The windows of ``workload`` and ``traffic`` slip when symbol 3 starts as
well, on both tuners, because their phase-reference timings are a sample or
two off.

On cases of two frames the chain passes ``workload`` and ``drift``
(``python3 -m model.cases drift --frame 1 --out build/frame1``, then
``python3 -m model.chain build/frame1/drift``).
After a frame with the drift uncorrected, the second phase-reference result
gives a timing of -12 samples on tuner 0 and +12 on tuner 1.
Each window then slips by 12 samples when symbol 3 starts, with the slope
stepped back by the same amount, and symbols 2 and 3 of the second frame are
decoded without error.
The correction itself waits for the next symbol 1.

Tests
-----

``python3 -m pytest tests/model`` checks the tables and the generator, checks
every committed case with the floating-point receiver, and runs every case
through the chain, asserting the outcome of each tuner in the table above.
Two more chain runs drop the first 300 lines of ``workload``, which leaves
tuner 0 silent in the first frame and decodes symbols 2 and 3 of the second,
and one run inverts an expected bit, which the chain must count.
One run takes ``drift`` over two frames and asserts the second frame's
results above.
Two more check that only tuner 0 of ``low_level`` stays below the soft-value
limit, and that ``registers.hex`` of every case holds a state that a stream
can end a case in (1, 4 or 5).
The generator check writes every case again, chain runs included, and
compares each file with the committed one.
The whole set takes about four minutes on one thread, two of them for the
two-frame ``drift`` run, and the test set-up pins the numerical libraries to
one thread.
No test is marked slow, so CI should run the set as one step with this
command.
