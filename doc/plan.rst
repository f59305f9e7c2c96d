chennai_ofdm specification
==========================

``chennai_ofdm`` demodulates four DAB mode I streams for a car and home radio SoC.
The SoC has two tuners with two antennas each, and every antenna delivers a stream of 16-bit complex samples at 2.048 MS/s.
One front end, shared in time by the four streams, corrects and synchronizes them.
The useful part of each stream's symbol is captured in an SRAM of its own, and one 2048-point transform engine serves the streams in turn.
The demapper forms the DQPSK products, adds the two antennas of each tuner, deinterleaves the carriers and sends 4-bit soft bits south on a 64-bit valid/ready link.
A 2x300-bit fabric link of the SoC passes through the block from west to east in a band of its own.

The block is built in ASAP7 for 1048.576 MHz and holds about 50,000 cells and ten SRAMs.
The signal processing follows the T-MMB receiver thesis, "FPGA implementation of T-MMB receiver demodulation algorithms".
Its chapter 2 gives the mode I frame, and its abstract names the three estimators used here: a null-symbol detector on accumulated \|I\| and \|Q\|, the maximum-likelihood cyclic-prefix estimator and the phase-reference correlation.
The section Estimators below gives them in the form that the hardware computes.

What you see at the ports and registers is specified in the Interface document.
The Integration notes cover the hand-off to the SoC, and the Model document covers the bit-accurate reference.

Frame and rates
---------------

The clock is 512 times the sample rate, so the clk_dsp period is 1/(512 x 2.048 MHz) = 953.674 ps and a stream delivers a sample every 512 cycles.
Every count in this document that is given in cycles follows from the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Samples
     - clk_dsp cycles
   * - Useful part of a symbol
     - 2048
     - 1,048,576
   * - Guard interval
     - 504
     - 258,048
   * - Symbol
     - 2552
     - 1,306,624
   * - Null symbol
     - 2656
     - 1,359,872
   * - Frame (null and 76 symbols, 96 ms)
     - 196,608
     - 100,663,296

Symbol 1 follows the null and is the phase reference.
Symbols 2 to 76 carry data on 1536 carriers, with a carrier spacing of 1 kHz.

Level and sizing parameter
--------------------------

The design is one flat level with the top module ``chennai_ofdm``, signed off by ``signoff/chennai_ofdm.toml``.
About 50,000 cells and ten macros time flat without trouble, while a partition boundary would cut either the transform's one-cycle read path or the pass-through band.
There is therefore no flat-timing script across levels, and the static IR-drop limit of 3% belongs to this level alone.

The sizing parameter ``FFT_BUTTERFLIES`` sets one or two butterflies a cycle and defaults to 1.
It is fixed after the first synthesis to the value whose cell count lies nearer 50,000, and both counts are recorded in the run record.
With two butterflies, the two butterflies of a cycle are paired so that they share one twiddle, because the twiddle table gives one word a cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Controller
     - Logic
   * - ``clk_dsp``
     - 953.674 ps
     - radio PLL
     - ``u_occ_dsp``
     - sample input, front end, capture, transform, phase reference, loops, demapper, FIFO write side, register file
   * - ``clk_noc``
     - 1000 ps
     - fabric PLL, asynchronous
     - ``u_occ_noc``
     - pass-through, FIFO read side, link output
   * - ``clk_reg``
     - 5000 ps
     - peripheral clock, asynchronous
     - test clock mux ``u_clkmux_reg``
     - register port interface, ``TEST_CTRL``
   * - ``scan_clk``
     - 10,000 ps
     - test controller
     - none
     - every scan chain, in shift only

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - functional
     - ``constraints/func.sdc``
     - 0
     - 0
     - clk_dsp, clk_noc, clk_reg
   * - scan shift
     - ``constraints/shift.sdc``
     - 1
     - 1
     - scan_clk alone, through both controllers' bypass and the clk_reg mux
   * - at-speed capture
     - ``constraints/capture.sdc``
     - 1
     - 0
     - clk_dsp and clk_noc through their controllers' gates, scan_clk on the clk_reg domain

Each controller is one instance of ``ofdm_occ`` at the root of its tree.
The PLL clock passes a clock gate and then a plain two-input clock mux, whose other input is scan_clk and whose select is formed from test_mode and scan_en.
The mux switches only while both of its inputs are low.
The test protocol keeps scan_clk low around both edges of scan_en, and the gate stays shut while scan_en is high and until a three-flop synchronizer in the PLL domain has seen it fall.
A glitch-free mux is not used, because it needs edges on the input that it leaves and scan_clk stops after shift.

In the functional mode the gate is open and the mux passes the PLL clock.
In shift the mux passes scan_clk and the gate is shut.
In capture the controller counts a fixed number of PLL cycles after the synchronized fall of scan_en, then opens the gate for exactly two PLL pulses (launch and capture) and keeps it shut until scan_en has risen and fallen again.
The count must cover the scan-enable tree, which the capture constraints bound by a maximum delay with its reason, and the count, synchronizer and two pulses together must fit in 64 PLL cycles.

Each controller has a capture-enable bit, held in ``TEST_CTRL`` by a scan flop of the clk_reg chain, and a controller whose bit is clear gives no pulse.
Patterns set exactly one of the two bits, so clk_dsp and clk_noc pulse in separate patterns.
This is the written reason for the false paths between those two clocks in the capture mode, and in no other mode.
The controllers' own flops are not scanned.

The clk_reg domain has a plain clock mux selected by test_mode alone, so it never switches while a clock runs.
It takes scan_clk in both test modes, and because scan_clk does not pulse during capture the domain holds its state, which keeps the capture-enable bits stable.
The clk_reg logic therefore gets no capture pulse (see Test).
Paths between clk_reg and the two fast domains keep their crossing bounds in every mode.

Resets
------

Each domain has its own active-low reset pin (``rst_dsp_n``, ``rst_noc_n``, ``rst_reg_n``), which may be asserted and released at any time.
The pin reaches only the D input of a two-flop synchronizer in its domain (``ofdm_rstsync``), so both the assertion and the release are synchronous, and inside the domain every flop has a synchronous active-high reset.
The domain clock must run for a reset to act.
In test_mode the synchronizers are bypassed and the resets follow their pins.

The clk_dsp reset is applied in two steps.
The SRAM wrappers' ``quiet`` input is raised first and blocks every chip enable and write enable, and the flops are cleared four cycles later.
Both fall together on release.
This keeps the tables intact, because an SRAM never sees its address or enables change inside its setup window while a reset lands.
The path from the synchronizer to the SRAM pins is an ordinary timed path in every mode.
A reset that has raised ``quiet`` must always go on to clear the flops, whatever the length of the pulse on the pin, so that the SRAMs are never blocked under a running datapath.

The rules for a reset of one domain alone are these.

* No port accepts a transfer while the logic behind it is in reset.
* SRAM contents, the tables included, survive every reset.
  The register file returns to its defaults on the clk_dsp reset.
* The pass-through stages have no reset and keep passing data.
* A reset of either side of the soft-bit FIFO resets both sides through a handshake (section Soft-bit FIFO).
  The symbol in progress is dropped and the next header of each tuner flags the cut.
* A register request that meets a reset is acknowledged exactly once, and one that the clk_dsp side had not finished is served after the reset ends.

The Interface document gives what each reset does at the ports, with its timing.

Ports
-----

Every port name begins with the prefix of its interface, and stream *s* of a sample bus occupies bits ``[16s+15:16s]``.
The Interface document gives every port and register in full.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget
   * - samples
     - north
     - ``smp_valid[3:0]``, ``smp_i[63:0]``, ``smp_q[63:0]``
     - clk_dsp
     - input 430 ps
   * - soft-bit link
     - south
     - ``sb_data[63:0]``, ``sb_first``, ``sb_valid`` out, ``sb_ready`` in
     - clk_noc
     - 500 ps both ways
   * - register port
     - south
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - clk_reg
     - 2.0 ns both ways
   * - pass-through, west to east
     - in west, out east
     - ``pt_we_in[299:0]``, ``pt_we_out[299:0]``
     - clk_noc
     - 500 ps both ways
   * - pass-through, east to west
     - in east, out west
     - ``pt_ew_in[299:0]``, ``pt_ew_out[299:0]``
     - clk_noc
     - 500 ps both ways
   * - test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan_clk in shift
     - 2.0 ns both ways
   * - clocks and resets
     - clk_dsp and rst_dsp_n north, the rest south
     - ``clk_dsp``, ``clk_noc``, ``clk_reg``, ``scan_clk``, ``rst_dsp_n``, ``rst_noc_n``, ``rst_reg_n``
     -
     - resets asynchronous

The 2.0 ns budget of the test ports is the specification's own choice.
Each pass-through direction has exactly two clk_noc register stages from pin to pin and no other logic.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
     - Cells (estimate)
   * - stream front end
     - ``ofdm_frontend``
     - NCO and CORDIC rotator, null detector and cyclic-prefix correlator, for each stream in turn
     - none
     - 9,000
   * - capture
     - ``ofdm_capture``
     - writes the useful part and shares each capture memory between the front end, the transform and the demapper
     - 4 x 2048x39
     - 2,000
   * - transform engine
     - ``ofdm_fft``
     - 2048-point radix-2 decimation in frequency, forward and inverse, with the timing slope applied in its last stage
     - 2 x 256x256, 256x32
     - 12,000
   * - phase reference
     - ``ofdm_phaseref``
     - integer carrier offset, reference product for the inverse transform, peak search
     - the demapper's
     - 5,000
   * - loop controller
     - ``ofdm_loops``
     - acquisition state machine, frequency and sample-clock loops of each stream, transform requests
     - none
     - 4,000
   * - demapper
     - ``ofdm_demap``
     - DQPSK products, antenna-pair sum, soft bits, deinterleaving, headers
     - 2 x 256x256, 256x128
     - 6,000
   * - soft-bit FIFO
     - ``ofdm_sbfifo``
     - 16 words of 64 bits and a first flag, clk_dsp to clk_noc, Gray pointers
     - flops
     - 2,000
   * - register port
     - ``ofdm_regs``
     - clk_reg handshake, crossing to clk_dsp, register file, table access
     - none
     - 4,000
   * - pass-through
     - ``ofdm_passthru``
     - two stages in each direction
     - flops
     - 3,000
   * - clocking and test
     - ``ofdm_occ``, ``ofdm_clkmux``, ``ofdm_sync``, ``ofdm_rstsync``
     - controllers, clk_reg mux, synchronizers
     - none
     - 500

The estimates add up to 47,500 cells.
SRAMs, clock gates and synchronizers are reached only through the wrappers ``ofdm_sram_*``, ``ofdm_icg`` and ``ofdm_sync``.
The transform engine is the hardest unit and is written first.

Symbol schedule
---------------

The schedule below counts from the end of a stream's useful part.

1. The loop controller requests a forward transform for the stream.
   Forward and inverse requests share one queue and are served in the order of arrival.
   Forward requests of one cycle enter in stream order, and a forward request enters ahead of an inverse one of the same cycle.
   A running transform is never interrupted.
2. The first stage reads the capture memory, two reads a butterfly, in 2048 cycles.
   Nine more stages run between the two working stores in 9 x 1024 cycles.
   The last stage needs no twiddle multiply, so the twiddle table and multiplier apply the carrier's timing slope there.
   Its results leave in the transform's bit-reversed carrier order at one used carrier a cycle (1536 cycles) and never return to a working store.
3. On a data symbol the demapper forms each carrier's DQPSK product with the previous symbol.
   ``u_prev0`` and ``u_prev1`` hold the previous symbol in the transform's output order, so that they are read and written a whole word of twelve carriers at a time, because the macros have no write mask.
4. Each stream of a pair parks its products in its own capture memory at each carrier's deinterleaved position (addresses 0 to 1535), since the transform has read that memory by then.
   The readout then reads both memories for each output position, adds the two products, quantizes the sum to two 4-bit soft bits and sends the header and 192 data words to the FIFO while the next stream is transformed.
   The second stream parks its own products instead of reading its partner's and writing soft bits, because the capture port does one access a cycle and that would take two cycles a carrier.
5. On the phase-reference symbol the demapper only stores the carriers in ``u_prev``.
   The phase-reference unit correlates them against the reference phases for the integer offset and then queues one inverse request.
   The inverse transform's first stage reads the carriers from ``u_prev`` and the phases from ``u_deint`` and forms their product as it goes, so that no working store holds data between transforms.
6. Capture of the next useful part begins 504 samples (258,048 cycles) after the end of the last one.
   Every use of a capture memory by the transform and the demapper must end by then.
   A link stall that would break this deadline cuts the rest of the symbol's soft bits, and the next header of that tuner says so.

A forward transform at ``FFT_BUTTERFLIES`` = 1 takes 2048 + 9 x 1024 + 1536 = 12,800 cycles and a pipeline fill of a few hundred more, about 13,000 to 13,500 cycles (estimate).
The readout of the last pair ends about 3,100 cycles after its last carrier, because it reads two memories for each of the 1536 output positions.
With the four streams aligned, the last soft-bit word of both tuners is therefore written about 4 x 13,500 + 3,100 = 57,100 cycles after the end of the useful part (estimate), under the specification's 60,000.
The workload run measures this figure as ``symbol_cycles``.

A forward request finds at most three transforms ahead of it in the queue, one for each other stream.
A stream's inverse request is only made after its own forward transform has finished, so no stream has two entries waiting at once.
The first stage has therefore read the capture memory within 3 x 13,500 + 2,048 = 42,548 cycles of the end of the useful part.
That is before the tracking correlator writes its first guard sample, 128 samples (65,536 cycles) after the end of the useful part, and the transform ends by 54,000 cycles, far inside the capture deadline.

Each reader of a table (the transform engine for ``u_twiddle``, the demapper and the phase-reference unit for ``u_deint``) leaves it free in at least one cycle of every 4,096.
The transform engine meets this without effort, because its stages alternate between single-port working stores and must drain between stages.
A register access to a table takes the first free cycle.

Estimators
----------

Null detector
~~~~~~~~~~~~~

The detector sums a(n) = \|I(n)\| + \|Q(n)\| of the input samples over a window of 256 samples.
The sum S is formed every 32 samples from eight 32-sample partial sums, so no per-sample delay line is needed.
A running level L follows S with a time constant of about 1,024 samples and holds while S is below the threshold.
The threshold is ``NULL_CFG[7:0]``/256 times L, 64/256 by default.
A null is a run of S below the threshold that lasts from 1,536 to 4,096 samples, which rejects fades shorter than the null and a lost signal.
The block at which S rises above the threshold again marks the end of the null to within 32 samples, and the search for the phase-reference symbol starts from it.

Cyclic-prefix estimator
~~~~~~~~~~~~~~~~~~~~~~~

With N = 2048 and a guard of 504 samples, the correlator forms at each sample *n* the sliding sums

.. math::

   \gamma(n) = \sum_{k=n-503}^{n} r(k-N)\, r^*(k), \qquad
   E(n) = \sum_{k=n-503}^{n} |r(k)|^2

and the metric M(n) = \|γ(n)\| - E(n)/2.
M is largest where *n* is the last useful sample of a symbol, and the fractional frequency offset there, in carrier spacings, is -arg γ(n)/2π.
The maximum-likelihood estimator subtracts ρ times the energy of both windows.
The design keeps the energy of the newer window alone, with ρ = 1/2, which gives the same peak while the signal level is steady and needs no second energy sum.
The search for the peak covers 2,048 samples placed after the null, which hold the phase-reference symbol's peak and no other.

In acquisition no transform runs for the stream, and its capture memory is the delay line.
Each word holds the sample at reduced precision and its lag-2048 product, which are the terms that the sums subtract 504 samples later, the energy being recomputed from the reduced sample.
A sample costs three accesses (read the word 2048 back, read the word 504 back, write the new word), one every 512 cycles.
On entry to acquisition the sums are cleared, the subtraction is masked for 504 samples and the lag-2048 product for 2048 samples, because the memory holds older data.

In tracking the first 128 guard samples are skipped, because the channel's echo of the previous symbol falls there.
Guard samples 128 to 503 are written to addresses 1672 to 2047 once the transform has read them, and each is correlated with the useful sample that later lands on the same address.
The sum over the 376 pairs gives the fractional frequency error of each symbol.

Phase reference
~~~~~~~~~~~~~~~

The integer offset comes from a differential correlation against the reference phases over shifts of -16 to +16 carriers.
For a shift *d* the score is the magnitude of the sum, over pairs of adjacent used carriers, of z(k+d) z*(k-1+d) c*(k) c(k-1), where z holds the stored carriers and c the reference phases.
The differential form makes the score insensitive to the timing error.
The shift with the largest score is the integer offset, and a shift other than 0 is applied to the frequency word before the next phase-reference symbol is measured.

With no offset, the inverse transform of z(k) c*(k) gives the channel's impulse response.
The position of its largest magnitude, taken in -1024 to 1023, gives the timing in whole samples.
The measurement counts as good when that peak's squared magnitude is at least 32 times the mean over all 2048 positions.
The last stage of the forward transform has already applied a timing slope to the stored carriers, so the slope applied to the phase-reference symbol is subtracted from the measured position before the loop computes a slip.
Without that, a slip would leave the measured peak where it was, and the window would run away by one correction every frame.

Loops and acquisition
~~~~~~~~~~~~~~~~~~~~~

Each stream has a frequency loop and a sample-clock loop.
The frequency loop drives the NCO with the integer offset plus a fractional part, which the tracking correlator corrects every symbol with a gain of 2^-LOOP_CFG[3:0].
The sample-clock loop keeps the timing as a whole-sample window position plus a phase slope in 1/16 sample, which the last transform stage applies as a phase of 2πkτ/2048 on carrier *k*.
Between phase-reference symbols the loop predicts each symbol's timing from its drift estimate and corrects it by the residual phase slope of the DQPSK products, with a gain of 2^-LOOP_CFG[7:4].
When the estimated timing lies half a sample or more from the target window, the window moves by one sample, and the slope steps back by one sample in the same symbol, so that consecutive symbols keep their carrier phases for the DQPSK product.
The header's slip bit marks that symbol.

A stream moves through these states, numbered as ``STREAM_STATUS`` reports them.

0. Off, while its enable bit in ``CTRL`` is clear.
1. Null search.
   The null detector runs.
   A null starts only at a block below the threshold that follows a block above it in this state, so a run below the threshold that began before the stream entered the state, such as a lost signal's, is never taken for a null.
2. In the null.
   The capture memory becomes the correlator's delay line, and the length of the null is counted.
3. Coarse timing and frequency.
   The correlator searches the phase-reference symbol that follows the null for its peak.
   The peak fixes the symbol timing, and its angle corrects the frequency word in full.
   A stream whose delay line ran for about 6,500 samples before the null already has the symbol timing and the frequency, so it skips this state and takes the phase-reference symbol after the null in state 4.
4. Waiting for the phase reference.
   The next phase-reference symbol (the one after the null, for a stream that skipped state 3) is captured and transformed, and the integer offset and the fine timing are taken as above.
   A clear peak with no integer offset leads to tracking, and an integer offset is applied before the stream waits for the next phase-reference symbol.
5. Tracking.
   Every symbol is transformed and demapped, and every phase-reference symbol repeats the measurement.
   A measurement fails when it finds an integer offset or no clear peak.
   An integer offset sends the stream back to state 4, and the third failed measurement in a row, in state 4 or 5, sends it back to the null search with its frequency word cleared.

Antenna pairs and frame counts
------------------------------

Each tuner keeps one frame count, which advances by one at each phase-reference symbol.
A stream that reaches tracking while its partner tracks takes the partner's count, so both antennas report the same frame.

A pair is combined only when both streams are tracking with the same frame count and symbol index at the moment the first one finishes its transform, and ``CTRL[4]`` is set.
Otherwise exactly one stream sends the symbol, the first to finish, with the one-antenna flag in the header.
The other stream's symbol of the same index is not sent.
If the second stream leaves tracking while the first waits with its products parked, the demapper reads the parked products out alone, sends them with the one-antenna flag and releases the capture memory.
A stream that leaves tracking keeps its capture memory out of delay-line use until its parked products have been consumed.

The quantizer's scale is given by the Model document, which is bit-accurate.

Soft-bit FIFO
-------------

The FIFO holds 16 words of 64 bits with their first flag, written on clk_dsp and read on clk_noc through Gray-coded pointers.
The pointers and the held words cross with a maximum delay of one clk_dsp period.

A reset of either side uses an explicit request and acknowledge between the two sides.
The side in reset raises its request, which the other side sees through a synchronizer.
The other side then stops (the write side stops writing and the read side lowers ``sb_valid``) and acknowledges.
The pointers hold until the acknowledge is seen, and only then are both cleared.
Both sides stay in reset until both domain resets have ended and the handshake has closed.
A Gray pointer therefore never moves by more than one step under a running side, and the read side never sends an old word after a write-side reset.
The demapper learns of the reset from ``sbf_link_reset``, drops the symbol in progress and flags the cut in the next header of each tuner.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Area (um2)
     - Content
   * - ``u_cap0`` to ``u_cap3``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - 4 x 3,387.0
     - useful part as 19-bit I and Q after the rotator and a slip flag, the correlator's delay line in acquisition, the stream's parked products
   * - ``u_fft_ws0``, ``u_fft_ws1``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2 x 2,793.0
     - working store, eight complex values of 2 x 16 bits a word
   * - ``u_twiddle``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - octant twiddles, 16-bit cosine and sine, loaded through the register port, with the angle of π/4 as a constant
   * - ``u_prev0``, ``u_prev1``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2 x 2,793.0
     - previous-symbol carriers, twelve of 2 x 10 bits a word, streams 0 and 1 in ``u_prev0`` and streams 2 and 3 in ``u_prev1``
   * - ``u_deint``
     - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 192 words of eight 16-bit entries (carrier-to-output permutation of 11 bits and reference phase of 2 bits), loaded through the register port

The ten macros cover 26,475.5 um2.
Every macro is single-port with a one-cycle read, 218 ps from clock to output in its only timing view, which is typical.
That view is timed with a 10% derate, and every figure that rests on it is an estimate.

Clocking budget and long paths
------------------------------

Setup is closed at SS, 0.63 V and 100 C with 5% OCV.
A register-to-register stage of clk_dsp leaves about 730 ps for logic.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 953.7
   * - Setup uncertainty
     - -30
   * - Clock to output of a scan flop
     - -110
   * - Setup of the capturing flop (estimate)
     - -25
   * - OCV on the unshared clock paths, 5% of 2 x 350 ps
     - -35
   * - Local skew between launch and capture (estimate)
     - -25
   * - Left for logic
     - about 730

At SS an RVT FO4 inverter takes 33 ps, a NAND2 43 ps, an XOR2 64 ps and a full-adder sum 116 ps.
A stage therefore holds about 22 FO4, or 15 gate levels of ordinary logic.
A 16x16 multiplier needs two or three stages, since its reduction tree alone is six full-adder levels.
Each multiplier's depth is set from the first synthesis at SS, and the twiddle multiplier may take three.

The transform's read must fit in one cycle.
It runs from the working store's clock (240 ps with the derate) over about 30 um of wire and through an 8-to-1 complex select into the butterfly register.
That takes about 450 ps (estimate) against the 860 ps left after uncertainty, setup and clock variation.
The facing pins of the two working stores keep this wire short.

The insertion delay is at most 350 ps from the clock pin, controller included, and is split three ways.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Controller (SLVT clock gate and mux)
     - 50
   * - Wire from the pin and the tree
     - 270
   * - Margin
     - 30

The skew is at most 80 ps within clk_dsp and within clk_noc, in the functional and capture modes.
The controllers' cells and the tree buffers are SLVT, and the tree builder is given those buffers by name.
Flops and logic stay RVT or LVT, because SLVT cells are capped at 32% of all cells.
The capture-mode hold is closed on the same trees.

Floorplan
---------

The core is sized from the first synthesis at 53% utilization, cells and macros over the core, in a 1.2:1 rectangle of width to height.
Before that synthesis the 47,500 estimated cells are taken as about 6,000 um2 (estimate, at about 0.13 um2 a cell), which gives the sizes below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Core area
     - (6,000 + 26,475.5) / 0.53
     - 61,275 um2
   * - Core height
     - square root of 61,275 / 1.2, to whole rows of 0.27 um
     - 837 rows, 225.99 um
   * - Core width
     - 1.2 x height, to the 0.054 um site
     - 271.19 um
   * - Die
     - core and 2.16 um (eight rows) on every side
     - 275.51 x 230.31 um
   * - Effect of more cells
     - every 1,000 um2 of cells adds 1,890 um2 of core
     - about 1.5% on each side

Vertical stack
~~~~~~~~~~~~~~

The centre of the core holds, from the south: the band, the lower macro row, the upper macro row and a north strip.

.. list-table::
   :header-rows: 1

   * - Part
     - Height (um)
   * - Band (pass-through, FIFO read side, link output, register port)
     - 40
   * - Halo
     - 2
   * - Lower row (``u_prev0``, ``u_prev1``, ``u_deint``)
     - 84
   * - Halos between the rows
     - 4
   * - Upper row (``u_fft_ws0``, ``u_fft_ws1``, ``u_twiddle``)
     - 84
   * - North strip, its 2 um halo included
     - 12
   * - Core height
     - 226

The band, the two rows and their halos take 216 um of the 226 um.
The remaining strip is too small for the front end, which also takes the north end of the transform channel above the twiddle table.

Band and pass-through pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The band is sized by the pass-through wires.
Each direction carries 300 bits straight across the core, so 600 wires run the full width on the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch).
At two tracks a wire, a micron of height holds 10.4 wires on M4 and 7.8 on M6, so the wires need at least 600 / 18.2 = 33 um.
The 40 um band leaves the rest for the band's own logic.

Even bits of both directions use M4 and odd bits use M6.
On each of the west and east edges that puts 300 pins on each layer, which take 300 x 0.096 = 28.8 um on M4 and 300 x 0.128 = 38.4 um on M6.
Both fit in the band, and the pins may extend up the edge to the capture macros' lower ends (59.4 um above the core's south edge) if the router needs room.
Bit *b* enters on one edge and leaves on the other at the same height and layer, so no link wire crosses a macro.
The Integration notes give the order.

Each direction's two stages stand in columns at about one third and two thirds of the width (90 um and 181 um), placed by script.
Every pin-to-flop and flop-to-flop wire is then about 90 um long.

Macro placement
~~~~~~~~~~~~~~~

Macros keep the orientation R0 or MY and are never rotated.
At R0 a macro's pins lie on its west edge, so MY turns them east.
Coordinates are the lower-left corners in the core, for the estimated core size.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
     - Placement
   * - ``u_cap0``
     - MY
     - 0
     - 59.4
     - west end, flush with the north edge, pins east
   * - ``u_cap1``
     - R0
     - 32.3
     - 59.4
     - facing ``u_cap0`` across a 12 um channel
   * - ``u_cap2``
     - MY
     - 218.5
     - 59.4
     - east end, pins east
   * - ``u_cap3``
     - R0
     - 250.9
     - 59.4
     - facing ``u_cap2``, flush with the east edge
   * - ``u_fft_ws0``
     - MY
     - 87.3
     - 130.0
     - upper row, pins east into the transform channel
   * - ``u_fft_ws1``
     - R0
     - 150.6
     - 130.0
     - upper row, across a 30 um transform channel
   * - ``u_twiddle``
     - R0
     - 131.4
     - 130.0
     - south end of the transform channel
   * - ``u_prev0``
     - MY
     - 73.0
     - 42.0
     - lower row, pins east into the demapper channel
   * - ``u_prev1``
     - R0
     - 136.2
     - 42.0
     - across a 30 um demapper channel
   * - ``u_deint``
     - R0
     - 181.5
     - 42.0
     - 12 um east of ``u_prev1``

The lower row, ``u_deint`` included, is centred on the core, so it sits 14.4 um west of the upper row.
The demapper and the phase-reference unit stand in the channel between ``u_prev0`` and ``u_prev1``.
``u_deint`` reaches them over ``u_prev1`` on M6, since the macros block only M1 to M4.

Every macro has a 2 um halo, except on an edge flush with the core.
The rows in the capture channels are shorter than the distance between well taps, and the nearest taps outside lie beyond the macros, so the channels carry taps of their own.
Soft blockages keep the placer's first pass out of the capture channels, which are kept for the wrappers and hold buffers, and out of the transform channel beside the twiddle table.

The front end stands below the sample pins at the north centre.
The clk_dsp controller stands in the transform channel, and the clk_noc controller at the centre of the band.
The FIFO read side and the link output are at the south centre, with the register port east of them and the test, clock and reset pins west of them.

Signals route on M2 to M7, with M1 used inside cells only.
M8 and M9 carry power alone.

Power grid
----------

The grid has four parts.

* Followpins on M1 and M2 along every row.
* Straps on M5, 0.12 um wide, one VDD and one VSS every 5.4 um, over the cell rows and over the macros, where they meet the macros' M4 supply pins.
* A mesh on M8 (horizontal) and M9 (vertical), stripes 1.6 um wide at a 20 um pitch for each net, joined to the M5 straps by via stacks.
* The block's supply pins on the M9 stripes.

The static drop is limited to 3% of the 0.7 V supply on each rail, 21 mV.
The macros draw the specification's powers: 8 mW for each 2048x39 and 256x256 macro and 3 mW each for the 256x32 and 256x128, 70 mW together, or 100 mA at 0.7 V.
The cells add about 20 mW (estimate, to be replaced by the workload's power).

.. list-table::
   :header-rows: 1

   * - Part of the path (estimate)
     - Derivation
     - Drop (mV)
   * - Followpins between straps
     - 1 uA a micron of rail (four times the average cell current) over 5.4 um, at about 28 ohm/um for M1 and M2 together
     - 0.1
   * - M5 strap over a 256x256 macro, the densest load
     - 4.1 uA/um2 over a 5.4 um share, 3.9 ohm/um, fed every 20 um
     - 4.2
   * - Via stacks and mesh, to the pins
     - what remains of the limit
     - up to 16

The rail and strap resistances are the ASAP7 platform's per-micron extraction figures, 19.3 ohm/um for a 24 nm M5 wire scaled to the 0.12 um strap.
The mesh and via share is measured, not derived, by the IR-drop run of sign-off on the workload's power.

Test
----

All flops except the controllers' own are scan flops in 16 chains.
Chains 0 to 11 are in clk_dsp, 12 to 14 in clk_noc and 15 in clk_reg.
They are stitched by location after the first global placement.
No chain crosses a domain and none ends on the first stage of a synchronizer.
The scan ports stand in the RTL with their outputs tied low and are listed as inserted.

These parts are not tested at speed, or not at all.

* The clk_reg logic gets no capture pulse.
* Paths between clk_dsp and clk_noc are not captured, because the two domains pulse in separate patterns.
* The controllers' own flops are not scanned.
* The SRAMs are black boxes to the patterns.

Verification plan
-----------------

The specification and a bit-accurate Python model come first.
The model includes a DAB mode I transmitter of its own (random DQPSK data, reference phases of its own choosing, frequency and timing offsets, sample-clock drift and noise).
It writes the test inputs and the expected soft bits to ``tests/cases/``.

The self-checking testbench is written from the specification, not from the RTL.
It drives the four streams, the register port and both links with random stalls.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - sustained traffic on four aligned streams, prints ``FIGURE symbol_cycles N`` against 60,000, gives the activity for power
   * - ``+test=acquisition``
     - every stream reaches tracking from an unknown frequency and timing offset within the time that the Interface document gives
   * - ``+test=resets``
     - each reset alone in mid-traffic, one after the other: rst_noc_n long and short, with no word sent twice or stale and the receiver finding the next header; rst_reg_n during register traffic; rst_dsp_n last, long and shorter than its synchronizer, with the tables intact afterwards; an access in the first cycle after each reset ends
   * - ``+test=backpressure``
     - a link stall longer than a symbol, cut and lost symbols flagged and counted, the receiver finds the next header
   * - ``+test=table_collision``
     - table reads and writes while the datapath uses the tables, with the wait bound and unchanged output
   * - ``+test=antenna``
     - one antenna absent from the start, one dropped mid-frame with products parked, antennas that lock in different frames
   * - ``+test=tuner_offset``
     - the two tuners offset by 60,000 cycles and a few other offsets, fine timing of both
   * - ``+test=drift``
     - sample-clock drift that forces window slips, no wrong soft-bit word near a slip
   * - ``+test=controllers``
     - the clock controllers in shift and capture with each capture-enable bit alone and with neither
   * - ``+test=regmap``
     - every register's reset value, access and address decode

Project scripts cover what the bench cannot see: the scan shift simulation through every chain, the controller simulation on the netlist (exactly two pulses from the enabled controller per capture and none in shift), a four-state simulation in which no control output is unknown after reset, the skew and insertion script for both fast domains in the functional and capture modes, and ``scripts/check_floorplan`` for utilization, keep-outs, pin sides, macro orientation, chains and routing layers.
Unit tests in ``tests/unit/`` cover the FIFO's reset handshake and the timing loop's slip arithmetic.
Everything else, from timing in every mode to the IR drop, is judged by sign-off.
