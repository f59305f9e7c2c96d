Verification
============

The top-level testbench, ``chennai_ofdm_tb`` in ``tb/chennai_ofdm_tb.sv``, checks
``chennai_ofdm`` at its ports against the Interface document.
It was written from the specification and not from the RTL.
It plays a case of the reference model into the four sample streams, loads the
tables and ``CTRL`` through the register port, takes the soft bits off the link
and compares their signs with the bits that the case says were sent.
It also compares every soft value and header with what the reference model's
bit-accurate chain sends for the case.
Every clock runs at its own period, and every reset is applied at its pin.
The design stands once, as ``dut``, with its default parameters, and the bench
never looks inside it.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Role
   * - ``chennai_ofdm_tb``
     - ``tb/chennai_ofdm_tb.sv``
     - bench top, the runs, the case loader and the verdict
   * - ``ofdm_tb_clocks``
     - ``tb/ofdm_tb_clocks.sv``
     - the four clocks and the three reset pins
   * - ``ofdm_tb_regport``
     - ``tb/ofdm_tb_regport.sv``
     - four-phase requester, handshake monitor and access-time bounds
   * - ``ofdm_tb_samples``
     - ``tb/ofdm_tb_samples.sv``
     - plays ``samples.hex`` into ``smp_valid``, ``smp_i`` and ``smp_q``
   * - ``ofdm_tb_link``
     - ``tb/ofdm_tb_link.sv``
     - drives ``sb_ready`` and checks the valid/ready rule and the link under reset
   * - ``ofdm_tb_scoreboard``
     - ``tb/ofdm_tb_scoreboard.sv``
     - checks headers, framing, cut flags and the soft bits of every packet
   * - ``ofdm_tb_passthru``
     - ``tb/ofdm_tb_passthru.sv``
     - drives random words into both pass-through directions and checks the outputs

The simulation models of the four SRAM macros in ``tb/models/`` belong to the
bench's file list, together with the kit's cell models for the clock gate and
the clock mux cells that the RTL instantiates.

Running the bench
-----------------

Each run is selected by ``+test=NAME`` and takes the ``clk_dsp`` period in
nanoseconds from ``+period_ns`` (0.953674 by default).
``clk_noc`` runs at 1.0 ns, ``clk_reg`` at 5.0 ns, and ``scan_clk`` at 10 ns only
while a run shifts.
The bench must be started from the project's root, because it reads the cases
from ``tests/cases/`` by relative path.
``+cases=DIR`` reads them from another folder instead, such as one that the case
generator wrote with ``--out``.

.. code-block:: sh

   verilator --binary --timing --top-module chennai_ofdm_tb -Mdir build/tb/sim \
       CELL_MODELS tb/models/*.sv RTL_FILES tb/ofdm_tb_*.sv tb/chennai_ofdm_tb.sv -o tb
   build/tb/sim/tb +test=workload +period_ns=0.953674

``regmap`` and ``controllers`` finish in about a second.
Every other run plays a case and took 26 to 36 seconds of CPU time with
Verilator on this machine, six runs at a time; the ten runs took 243 seconds
together in sign-off's bench check (run record Bench length), and the eleven
with ``stream_off`` 227 seconds on a machine shared with other simulations,
and 173 seconds in the release 1.1 sign-off run (``runs/release11_signoff.rst``).
The sample driver prints the line and the ``clk_dsp`` cycle every 1024 lines,
so that a slow netlist run shows how far it got.

A run passes when its last line is ``BENCH PASS``.
Every failed check prints a line that starts with ``BENCH FAIL`` and names the
check, and the run then goes on to collect more evidence.
A run stops with ``BENCH FAIL`` after 50 failures, or when its watchdog
expires, which is set from the case's length and allows 400 us besides.
A case that cannot be read fails the run at once.

Checks in every run
-------------------

These checks run in the background of every run.

* The pass-through outputs equal the inputs of exactly two ``clk_noc`` cycles
  before, in both directions, under every reset.
  The bench drives a new random 300-bit word into each direction every cycle.
  The check pauses in test mode and for eight cycles after it, while the
  controller reopens its gate.
* The register port keeps the four-phase handshake.
  ``reg_ack`` rises only on a request, falls only after ``reg_req`` falls, and
  ``reg_rdata`` holds while ``reg_ack`` is high on a read.
  ``reg_ack`` rises within 8 ``clk_reg`` cycles of ``reg_req`` (800 for a table
  entry) and falls within 8 cycles of its fall, unless a reset came within 16
  cycles of the access.
  ``reg_ack`` is low from the fifth ``clk_reg`` edge after ``rst_reg_n`` falls.
* The link keeps the valid/ready rule.
  A word on offer holds its value until it moves, except within 16 ``clk_noc``
  cycles of the fall of ``rst_noc_n`` or ``rst_dsp_n``.
  ``sb_valid`` is never unknown after power-up, and it is low once
  ``rst_noc_n`` has been low for 5 ``clk_noc`` cycles or ``rst_dsp_n`` for 16.
* Every packet is a header word with ``sb_first`` high and up to 192 data words.
  The header has type ``4'hA``, zero reserved bits, a symbol index from 2 to 76,
  and never names an antenna on a combined symbol.
  A data word outside a packet fails, as does a 193rd data word or a soft value
  of -8.
* The ``cut`` flag is held to what the link showed.
  After a packet ends short, after a reset of the link from either side or of
  the datapath, power-up included, and after a tuner skips an expected symbol,
  the tuner's next header must have ``cut`` set.
  A ``cut`` flag with none of these before it fails.
* Each expected symbol arrives at most once and in order, and its soft bits
  have at most the case's number of wrong signs.
  A soft value of 0 counts as wrong, whichever bit was sent.
  A tuner that the case expects to stay silent must send nothing.
* When line 3 of ``params.hex`` is 1, every data word of an expected symbol
  must equal the word of ``soft0.hex`` or ``soft1.hex`` at the same place, and
  the header must equal the line of ``headers.hex`` in every bit but ``cut``.
  The first eight differing soft values are listed with their tuner, symbol,
  word and nibble, and the run counts them all.
  Words of a cut packet that did arrive are compared as well.

The frame count of a tuner starts at an arbitrary value, so the scoreboard
takes the frame of the tuner's first header at the first expected symbol as its
base, and numbers the expected symbols from there at 75 data symbols a frame.
The exact comparison holds the frame field to the model's count as well.
That is stricter than the Interface document, which leaves the first count
free, and it holds because the block and the model both start the count at 0.
``frames`` takes each tuner's base from the model's header of its first
expected symbol instead (see Two-frame run).

The exact comparison runs in every run that plays a case.
In ``resets`` it stops at the long ``rst_dsp_n`` pulse, after which the
datapath starts over.
In ``antenna`` it leaves out tuner 1's second symbol, because the bench
replaces stream 3 by noise of its own there and then disables it.

At the end of ``workload``, ``acquisition``, ``backpressure``,
``table_collision``, ``antenna``, ``tuner_offset`` and ``drift`` the bench reads
``STREAM_STATUS``, ``STREAM_FREQ`` and ``STREAM_TIMING`` of every stream.
All three must equal the words of ``registers.hex``, which the model's loops
hold once the case has ended.
``antenna`` leaves out stream 3, which it disables, and ``table_collision``
leaves out tuner 1's ``STREAM_FREQ`` (see Limits).

A one-step error in the transform or the demapper shows only where a soft value
lies below the limit of 7.
At antenna gain 1 the model's carriers lie 6 dB above the nominal level of the
Demapper document, and nearly every soft value of a combined pair saturates.
``workload`` therefore plays both tuners at the nominal level (gain 0.5), where
every soft value lies between 3 and 6, and tuner 0 of ``low_level`` does too.
The scoreboard prints, for each tuner, how many of the values that it compared
exactly lie at the limit; in the bench run of the commit that made this change:

.. list-table::
   :header-rows: 1

   * - Run
     - Tuner 0 at the limit
     - Tuner 1 at the limit
   * - ``workload``
     - 0 of 6,144
     - 0 of 6,144
   * - ``table_collision``
     - 0 of 6,144
     - 6,144 of 6,144
   * - ``acquisition``
     - 3,072 of 3,072
     - none sent
   * - ``resets``
     - 6,144 of 6,144
     - 4,608 of 4,608
   * - ``backpressure``
     - 4,000 of 4,000
     - 3,072 of 3,072
   * - ``antenna``
     - 6,144 of 6,144
     - 3,072 of 3,072
   * - ``stream_off``
     - 6,144 of 6,144
     - none sent
   * - ``tuner_offset``
     - 3,072 of 3,072
     - 3,072 of 3,072
   * - ``drift``
     - 6,133 of 6,144
     - 6,138 of 6,144

Runs
----

Runs that play a case load both tables and ``CTRL`` first, with every stream
enabled and antenna pairs combined as ``params.hex`` asks.
The case files are described in the Reference model document, section Case
files.
A case holds from 14,441 to 19,545 lines, 1.8 to 2.5 million ``clk_dsp``
cycles at the bench's rate.
About 14,400 of them come before the first data symbol's useful part ends,
because a stream acquires in the first frame only from a symbol grid (Reference
model document, section Cases).
Each case therefore holds only as many data symbols as its runs check, one to
three.
One sample of every enabled stream follows every 128 ``clk_dsp`` cycles, which
is the fastest rate that the block accepts.
``sb_ready`` is high in every cycle unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 30 14

   * - Run
     - Case
     - Drives
     - Checks
     - Review cases
   * - ``regmap``
     - none
     - every register and field, TWIDDLE and DEINT entries at each address bit set and clear, 16 unmapped addresses, requests held past ``reg_ack`` while the other inputs change
     - reset values, read-write fields with reserved bits reading 0, read-only registers unchanged by writes, unmapped addresses reading 0 and aliasing nothing, DEINT staging (parts 0 to 2 reach the table only with part 3, and a staging write ignores its entry), held requests served once
     -
   * - ``controllers``
     - none
     - shift and capture with ``TEST_CTRL`` at 2, 1 and 0, shift with ``scan_clk`` pulses, and back to functional mode
     - the pass-through stands still in shift, moves exactly as two consecutive ``clk_noc`` pulses would in capture with bit 1 set and not at all with bit 1 clear, and passes data again afterwards
     - L2, L3
   * - ``workload``
     - ``workload``
     - all four streams aligned at the nominal level, ``sb_ready`` always high
     - every expected symbol of both tuners combined and without bit errors, every soft value inside the limit and exact, ``LINK_STATUS`` at 0, every stream tracking, and ``FIGURE symbol_cycles``
     - O1
   * - ``acquisition``
     - ``acquisition``
     - tuner 0 at +0.018 and tuner 1 at +3.27 carrier spacings, ``sb_ready`` high in 80% of cycles
     - tuner 0 tracks and sends its symbols, tuner 1 sends nothing and waits in state 4, ``STREAM_FREQ`` within 410 (0.05 carrier spacings) of each offset
     - O5, L6
   * - ``resets``
     - ``traffic``
     - tuner 1 45,000 ``clk_dsp`` cycles behind tuner 0. A 40 ns ``rst_noc_n`` pulse halfway through tuner 0's first packet with a read raised during it, then a pulse of 1.5 ``clk_noc`` cycles halfway through tuner 1's first packet, ``sb_ready`` high in the first cycle after each. A 200 ns ``rst_reg_n`` pulse halfway through tuner 0's second packet with a read raised during it, then a pulse of 1.5 ``clk_reg`` cycles with a read in the first cycle after it. Last, a 600 ns ``rst_dsp_n`` pulse halfway through tuner 0's third packet, with ``TEST_CTRL`` accessed and a ``LOOP_CFG`` write raised during it, then a pulse of 1.5 ``clk_dsp`` cycles with a write in the first cycle after it
     - After ``rst_noc_n``: ``sb_valid`` low during the reset, both first packets cut, no stale or repeated word, ``cut`` on the next header of both tuners, registers intact. After ``rst_reg_n``: ``reg_ack`` low during the reset and the read served once after it, ``TEST_CTRL`` cleared by both pulses (the read in the first cycle after the short one may return either value), the other registers kept, no packet cut. Then the second symbols whole and exact on both tuners and ``LINK_STATUS`` at 2. After ``rst_dsp_n``: ``TEST_CTRL`` served during the reset, the held write not acknowledged until after it and then in effect, the register file and ``LINK_STATUS`` at their reset values, every stream off, tuner 0's third symbol lost, the link silent and resynchronized with ``cut`` on both tuners, the short pulse applied in full (seen by a later read, because the write in the first cycle may land before the reset). Both tables intact at the end
     - L1, L5, L7, S3, S4
   * - ``backpressure``
     - ``traffic``
     - ``sb_ready`` held low for 400,000 ``clk_dsp`` cycles (more than a symbol of 326,656) from tuner 0's 40th data word of the first symbol
     - the outcome of the Interface document, section Long stalls, exactly: tuner 0's first packet cut after at least 40 data words and the only packet cut short, tuner 1's first symbol and both tuners' second symbols never sent, the third symbols whole and exact with ``cut`` set, ``LINK_STATUS`` at 4, and the stream registers equal to the model's
     - L1
   * - ``table_collision``
     - ``low_level``
     - tuner 1 20,000 ``clk_dsp`` cycles behind tuner 0, back-to-back TWIDDLE and DEINT reads, and whole-entry writes of the loaded values, while the transforms and the demapper run, ``sb_ready`` high in 85% of cycles
     - every read returns the loaded value, every access within 800 ``clk_reg`` cycles, the soft bits unchanged, tuner 0's soft values exact at half level, stream 2's window and slope from a phase-reference peak that falls between two samples
     -
   * - ``antenna``
     - ``antenna_absent``
     - stream 1 carries noise alone throughout, stream 3 is replaced by noise from the guard of the second expected symbol on, and its enable is cleared 30,000 ``clk_dsp`` cycles after that symbol's useful part ends
     - one packet per tuner and symbol, tuner 0 sent from stream 0 alone, tuner 1 combined on its first symbol and its second sent from stream 2 alone, stream 3 in state 0, soft bits correct
     - L4, S1, S5
   * - ``stream_off``
     - ``stream_off``
     - tuner 1 95 lines behind tuner 0 and 3.27 carrier spacings off, so that streams 2 and 3 ask for their phase-reference transforms while tuner 0's first one runs; stream 3's enable cleared about 300 ``clk_dsp`` cycles after its request, before that transform ends
     - tuner 0's two symbols combined and exact, tuner 1 silent, stream 3 in state 0, and ``STREAM_STATUS``, ``STREAM_FREQ`` and ``STREAM_TIMING`` of streams 0 to 2 equal to the model's, which keeps stream 3's transform in the schedule: the engine's queue takes a request at once while it holds fewer than six, so the disabled stream's transform still runs and stream 2's integer-offset result, which sets its frequency word, comes when the model says
     -
   * - ``tuner_offset``
     - ``tuner_offset``
     - tuner 1's symbols 469 lines (60,032 ``clk_dsp`` cycles) behind tuner 0's
     - every symbol of both tuners whole and correct, and each stream of tuner 1 on the same window as its partner in tuner 0, with a phase slope within one sample
     - O2
   * - ``drift``
     - ``drift``
     - sample-clock drift of +60 ppm on tuner 0 and -60 ppm on tuner 1
     - every symbol correct, and at least one ``slip`` flag on each tuner
     - O3, S2

The ``symbol_cycles`` figure counts ``clk_dsp`` cycles from the rising edge that
takes the last useful sample of an expected symbol on the four aligned streams
to the last data word of that symbol on the link, over both tuners.
The workload run prints it for each expected symbol and reports the largest as
``FIGURE symbol_cycles``.
The same run gives the activity for the power analysis.

In ``antenna`` stream 1 never tracks, so the transforms of a symbol run for
streams 0, 2 and 3 in turn, 12,912 cycles each.
Stream 3's enable is therefore cleared after stream 2's products are written
and before stream 3's first carrier reaches the demapper.
Stream 2 then waits for a partner that has left tracking, and the Interface
document (section Symbols and antennas) requires it to send its products alone.

In ``controllers`` the bench watches the pass-through, because it is the only
logic in the ``clk_noc`` domain with data paths from pin to pin.
It records the inputs and outputs of 120 ``clk_noc`` cycles after ``scan_en``
falls.
With inputs new in every cycle, two pulses on consecutive edges leave the
output at the input of the first pulse, from the second edge on, and a third
or an earlier pulse would show another input.
The bench enters shift without ``scan_clk`` pulses, so that ``TEST_CTRL`` keeps
its value in a netlist with scan chains as well.
After the pass with ``scan_clk`` pulses it applies the power-on reset again,
because shift replaces the state of every scanned flop.
On a netlist with scan chains the outputs then carry scan data, so the register
port and link monitors pause from the first ``scan_clk`` pulse until the resets
have ended, and the bench asserts the resets while ``test_mode`` still makes
each domain follow its pin.

Two-frame run
-------------

``frames`` plays the ``frames`` case, which holds two frames: 216,165 lines,
or 27.7 million ``clk_dsp`` cycles at the bench's rate.
That is about ten times the length of every other run, and the netlist and
mutant checks repeat the main bench's runs many times, so ``frames`` is not
one of them.
Sign-off runs it as an extra bench of the same top (``[[extra_bench]]`` in
``signoff/chennai_ofdm.toml``, and with the repaired bench's files in
``signoff/chennai_ofdm_eco_repair.toml``), which counts in the coverage and
mutant checks but not in the bench check, nor at a release.
In the repaired configuration's signed-off run it caught mutants 1 and 24,
the two that need a second frame, for 27 of 30.
Start it by hand with ``+test=frames``.
It took 314 seconds of CPU time (384 seconds on a loaded machine) with
Verilator.
With it, sign-off's coverage check (``--only lock,design,bench,coverage``)
reached 94.2% of the RTL's lines and 93.8% of its branches, against 94.1% and
93.1% from the main bench alone.
On the mutant check's netlist the run takes 13 to 31 minutes of CPU time.

Tuner 1 of the case finds no ensemble in the first frame and locks on the
transmitters' second frame, which tuner 0 counts as frame 1 and tuner 1 as
frame 0 (Reference model document, section Cases).
Tuner 0 drifts by -60 ppm, and its second phase-reference symbol, the first in
tracking, sets the drift rate of streams 0 and 1 before the expected symbols.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Drives
     - Checks
     - Review cases
   * - ``sb_ready`` high in 90% of cycles, every stream enabled and both pairs combined
     - symbols 2 to 4 of each tuner whole, combined and exact, with their headers, frame field included (frame 1 on tuner 0, frame 0 on tuner 1), at least one symbol of an earlier frame from tuner 0 and none from tuner 1, every stream in state 5, and ``STREAM_STATUS``, ``STREAM_FREQ`` and ``STREAM_TIMING`` of every stream equal to the model's
     - O3

The scoreboard numbers the expected symbols of a tuner from the frame of the
model's header for its first expected symbol, and not from the first header
that arrives.
A symbol of an earlier frame is held to framing only, because the case has no
exact values for it, and tuner 0 sends the 75 data symbols of its first frame
this way.
Any other symbol outside the expected ones fails, as in every run, so a header
whose frame field differs from the model's either fails as unexpected or
leaves its expected symbol missing.
Before the samples start, the run also fails a case whose model headers give
both tuners the same frame, or whose first header of a tuner is not of the
first expected symbol.

Checks seen failing
-------------------

Each group of checks was made to fail once against a small behavioural
stand-in for the block, with one fault at a time.
The stand-in is not part of the project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - three capture pulses instead of two
     - ``controllers``
     - pass-through changed 3 times in capture
   * - two pulses one cycle apart
     - ``controllers``
     - the last capture pulse did not follow a pulse one ``clk_noc`` cycle before
   * - pulses from the ``clk_dsp`` enable alone
     - ``controllers``
     - pass-through moved in capture without the ``clk_noc`` enable
   * - three pass-through stages in one direction
     - ``regmap``
     - ``pt_we_out`` is not ``pt_we_in`` of two ``clk_noc`` cycles before
   * - ``CTRL`` also decoded at ``0x8001``
     - ``regmap``
     - ``CTRL`` after unmapped writes
   * - ``DEINT`` parts written straight to the table
     - ``regmap``
     - ``DEINT`` with parts staged
   * - ``reg_ack`` dropped while ``reg_req`` is held
     - ``regmap``
     - ``reg_ack`` fell while ``reg_req`` was still high
   * - ``cut`` clear in the first headers
     - ``workload``
     - header lacks the cut flag owed since a cut, a link reset or power-up
   * - one soft bit of the wrong sign
     - ``workload``
     - 1 bit errors, the case allows 0
   * - a soft value of -8
     - ``workload``
     - data word holds the soft value -8
   * - a packet ending after 150 data words
     - ``workload``
     - header lacks the cut flag owed since a cut, a link reset or power-up
   * - a symbol sent twice
     - ``workload``
     - sent expected symbol 0 twice
   * - ``sb_data`` changing while stalled
     - ``backpressure``
     - ``sb_data`` or ``sb_first`` changed before the word was taken
   * - the link ignoring ``rst_noc_n``
     - ``resets``
     - ``sb_valid`` high while ``rst_noc_n`` is low
   * - no case folder
     - ``workload``
     - ``params.hex`` lacks line 0, and the case cannot be read

The exact comparison was seen to fail in ``workload`` on copies of the case
under ``build/``, once with one soft value of ``soft0.hex`` changed from -7 to
-6 (listed as tuner 0, expected symbol 0, word 100, nibble 3), once with the
``slip`` flag of tuner 0's second header cleared, and once with the last line
of ``soft1.hex`` removed, which stops the run because the case cannot be read.
The ``STREAM_FREQ`` comparison was seen to fail in ``workload`` on a copy of
the case with stream 2's word in ``registers.hex`` raised by 2, where the run
reports that stream 2 reads -156 and the model holds -154.

The checks of ``frames`` were seen to fail on copies of its case under
``build/``.

.. list-table::
   :header-rows: 1

   * - Copy of ``frames``
     - First failure
   * - frame field of tuner 0's second header set to 0
     - tuner 0 expected symbol 1 header ``0xa000010300000009``, the model gives ``0xa000000300000009`` apart from cut
   * - frame field of tuner 1's headers set to 1
     - the case gives both tuners frame 1, then tuner 1's three symbols missing and sent as symbols of an earlier frame
   * - symbol index of tuner 0's first header set to 3
     - tuner 0 model header ``0xa000010300000001`` is not of the first expected symbol 2
   * - streams 0 and 1 replaced by noise for the first frame, and tuner 0's headers set to frame 0
     - the case gives both tuners frame 0, 13 soft values off the model, tuner 0 sent no symbol of an earlier frame, and every register of streams 0 and 1 off the model (``STREAM_TIMING`` of stream 0 reads ``0xfffe0060``, the model holds ``0x000c0f85``)

The checks of the long stall were seen to fail on a copy of the bench under
``build/`` whose stall lasted 100,000 cycles, less than a symbol.
The run then reports both tuners' second symbols as sent and their third
symbols without ``cut``, and ``LINK_STATUS`` at 2 instead of 4.
The exact comparison after the stall and after the resets was seen to fail on
copies of ``traffic`` under ``build/`` with one soft value changed by one step.
``backpressure`` names tuner 0's third symbol, word 100, nibble 3, and
``resets`` names tuner 1's second symbol, word 50, nibble 5.
On a copy of ``traffic`` whose ``params.hex`` expects two symbols,
``backpressure`` fails at once because the stall needs three.

The checks of ``low_level``, the stream registers and the disabled partner
were seen to fail on copies of the RTL under ``build/``, each with one fault
of the sign-off mutant check applied by hand, and every run passes on the
unchanged RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - radix-4 recoding of the cosine loses the double multiple of its lowest digit
     - ``table_collision``
     - tuner 0 expected symbol 0 word 22 nibble 0 (position 176 imaginary) is 5, the model gives 4 (46 values and one header)
   * - bit 1 of the addend cleared in the last stage's imaginary difference
     - ``table_collision``
     - tuner 0 expected symbol 1 word 1 nibble 2 (position 9 imaginary) is 5, the model gives 4 (220 values)
   * - bit 2 of the multiple of recoded row 0 (or row 3) set when the row is not single
     - ``table_collision``
     - tuner 0 expected symbol 0 word 38 nibble 1 (position 304 real) is -4, the model gives -5 (3 values, and 38 for row 3)
   * - bit 8 of the imaginary part cleared in one factor of the peak search's high-byte square
     - ``table_collision``
     - stream 2 ``STREAM_TIMING`` reads ``0xffff0050``, the model holds ``0x00000040``
   * - tuner 1 keeps waiting for a partner that has left tracking
     - ``antenna``
     - tuner 1 symbol 1 flags 01, stream 2 should send it alone after stream 3 was disabled
   * - tuner 1's choice of the second role inverted
     - ``antenna``
     - tuner 1 symbol 1 flags 01, stream 2 should send it alone after stream 3 was disabled

Limits
------

* The ``clk_dsp`` controller's pulses cannot be seen at the ports, because no
  ``clk_dsp`` path reaches an output without crossing to another clock.
  Its pulse count is left to the controller's own netlist simulation.
  ``scan_out`` is tied low in the RTL and stitched later, so the bench does not
  check it.
* The main bench's cases expect symbols 2 to 4 at most of one frame, so its
  runs do not see a frame boundary or the frame count advancing.
  Only ``frames`` does, and it sees one boundary on tuner 0.
  No run reaches the three-frame bound on acquisition.
* The first symbol after a datapath reset needs a new acquisition, which the
  ``traffic`` case is too short to reach, so ``resets`` holds the packets after
  ``rst_dsp_n`` to framing only.
* The offsets between the tuners are 60,032 cycles in ``tuner_offset``, 20,000 in
  ``table_collision`` and 45,000 in ``resets``, where the bench delays
  tuner 1 itself.
  ``resets`` checks the soft bits but not the timing registers.
* ``STREAM_FREQ`` is compared exactly only where the bench plays a case with
  the timing that the model gave it.
  ``table_collision`` delays tuner 1 by 20,000 cycles, which moves that
  tuner's forward transforms in the engine's queue and so changes which of its
  symbols give a fine-frequency angle.
  Stream 2 then reads 98 where the model holds 90, so the run leaves out
  tuner 1's word.
  Every other run matches the model's word on every stream it reads.
* Tuner 1 of ``low_level`` stays at full level, where its soft values lie at
  the limit, because its level and phases put stream 2's two phase-reference
  peak samples on either side of 1280, a boundary of the peak search's byte
  products.
  The one-step difference that first kept it there (286 soft values of tuner
  1's second symbol with both tuners of ``workload`` at half level) was a
  fault of the model before commit b0d66b5, whose frequency words for tuner
  1 differed from the block's; the current model and the RTL agree on every
  value at half and at nominal level (``runs/soft_levels.rst``).

Surviving faults
~~~~~~~~~~~~~~~~

In the mutant check of ``.ci/run`` on commit 339613f and in the whole
sign-off run of commit 3219ead the benches caught 27 of 30 (90%) and 17 of 20
in control logic (85%), and the main bench alone 25 of 30 (83%), which is what
counts at a release.
The run ``stream_off`` was then added for the forward queue fault below
(run record Surviving faults at a release, which gives every attempt on the
survivors with what it reached).
With the forward queue fault (mutant 16, ``queue_count < 2`` in place of six)
``stream_off`` fails on the mutant check's own netlist of the whole sign-off run,
rebuilt with the current bench (``stream 2 STREAM_FREQ reads 26403, the model
holds 26543``), and passes with no fault.
In the release 1.1 sign-off run of commit 94e7f97, under the release bars, the
main bench alone caught 26 of 30 (87%) and 17 of 20 in control logic (85%),
fault 16 by ``stream_off`` (``runs/release11_signoff.rst``); the mutant check
of ``.ci/run`` on the same commit, with ``frames``, caught 28 of 30.
These faults pass every run of the main bench and ``frames``:

* Tuner 1's ``finish`` raised by the last dropped product of any stream.
  A tuner reads ``finish`` only in FIRST, SECOND and DROP, while a symbol of
  its own still has products to write or drop, and the demapper takes no
  carrier of the next symbol until every product of the current one has gone.
  When a tuner-0 stream's last product is dropped, tuner 1 is therefore idle,
  waiting or sending, and the fault changes no output under any input after a
  reset.
  Products are dropped at all only when a capture deadline meets a symbol
  whose products are still being written; at the fastest sample rate the
  schedule leaves at least 11,910 cycles between the last product and the
  deadline (four transforms back to back), and a link stall holds back only
  the readout, never the transform or the parking writes.
* The address that stream 2's loop controller gives the front end, at 2
  instead of 0 while the stream is disabled.
  The address is used only with an action, and the action is none in the
  same cycles, so the fault cannot be seen.
* Tuner 1 taking the first stream's products as finished at once.
  A combined symbol still waits for the second stream's last product, which
  comes later, and no case has tuner 1 send a symbol alone before its first
  stream's products are all written, whose readout would then start too early.
* Stream 0's pending lock held set.
  The lock is read only when the next frame's phase-reference symbol starts.

Two faults that pass every run of the main bench are caught by ``frames``,
because they need a second frame.
The header's frame field taken from the other tuner shows only once the two
tuners' frame counts differ, and bit 9 of the drift rate step only in a
phase-reference result in tracking, a frame after acquisition.
``frames`` was run on the mutant check's netlist (mutant numbers of its
``mutants.csv``), built from the check's command files with the current bench
files, on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Verdict
     - First failure
     - CPU time
   * - 1
     - ``tuner`` inverted in ``frame[12*tuner +: 12]`` of the header
     - caught, 10 failures
     - tuner 1 sent frame 1 symbol 2, which the case does not expect, and tuner 0's expected symbols arrive as frame 0
     - 1,836 s
   * - 24
     - ``result_rate_step[9]`` stuck at 0
     - caught, 2 failures
     - stream 0 ``STREAM_TIMING`` reads ``0x000c0f86``, the model holds ``0x000c0f85`` (stream 1 the same), with every soft value still exact
     - 1,775 s
   * - 150
     - none
     - passes
     -
     - 766 s

With the rate step fault the phase slope of streams 0 and 1 ends one
sixteenth of a sample off when the registers are read, and no soft value of
the case changes, so only the exact ``STREAM_TIMING`` comparison catches it.

``backpressure`` was also run on the mutant check's netlist with tuner 1's
``finish`` raised by dropped products, with tuner 1 taking the first stream's
products as finished at once, with stream 0's pending lock held set and with
stream 3's loop event held set in its phase-slope update.
It passes with each of them, as it does with no fault.

Soft-bit scale run
------------------

The soft-bit scale change adds the twelfth run, ``soft_scale``, to the bench
of the patched copy (``eco/tb.patch``, applied by ``make eco-sources``).
The patch also moves the released runs to the new register map: ``ID`` reads
``0x0FD0_0101``, ``regmap`` writes its unmapped ones to ``0x0006`` in place of
``0x0005``, and the scoreboard holds header bit 7 reserved and bits 6 to 4 at
0 in every run that leaves ``SOFT_SCALE`` at its reset value.

The run plays the ``soft_scale`` case, which takes its samples, tables and
expected bits from ``low_level`` and holds only its own ``params.hex``, exact
values and stream registers.
``python3 -m model.cases soft_scale`` writes it, and its README line gives the
settings.
Stream 3 is disabled, so tuner 0 sends combined packets near the nominal level
and tuner 1 sends stream 2 alone, 6 dB above it.
At -1 a combined pair at that level would still saturate every value, while
stream 2 alone gives values from 3 to 5.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Drives
     - Checks
   * - ``ID`` read, ``SOFT_SCALE`` written with ones, ``0xFFFF_FFBC`` and ``0x43``, and ones written to ``0x0006``, ``0x0025`` and ``0x8005``
     - the new revision, ``SOFT_SCALE`` at 0 after power-up and at ``0x77``, ``0x34`` and ``0x43`` after the writes, the addresses beside it reading 0 and aliasing nothing
   * - ``SOFT_SCALE`` left at ``0x77`` when the samples start, then a 300 ns ``rst_dsp_n`` pulse at line 59 with every stream running, a read of ``SOFT_SCALE`` in the first ``clk_reg`` cycle after the domain leaves reset, and ``CTRL`` written between the sample strobes of lines 63 and 64
     - ``SOFT_SCALE`` reads 0 at once, ``CTRL`` is at its reset value, the ``CTRL`` write is acknowledged before line 64, and tuner 0's first header carries scale 0 with the model's soft values at 0
   * - a write of ``0x73`` (tuner 0 at +3, tuner 1 at -1) at data word 96 of tuner 0's first packet, and of ``0x43`` (tuner 1 at -4) at data word 96 of tuner 1's first packet
     - each packet in progress keeps its value to its last word, tuner 1's first packet, whose readout starts after the first write, is at -1, and each tuner's second packet takes the new value; the bench fails if a write was not acknowledged while its packet was still on the link
   * - a 200 ns ``rst_reg_n`` pulse between packets
     - ``SOFT_SCALE`` keeps ``0x43``
   * - a 40 ns ``rst_noc_n`` pulse right after it, with ``sb_valid`` low, both first packets taken whole and neither second header sent
     - ``LINK_STATUS`` reads 0 after 100 ``clk_noc`` cycles, because no readout was stopped, and the second header of each tuner carries ``cut``
   * - ``sb_ready`` low for 16,000 ``clk_dsp`` cycles from data word 96 of tuner 0's second packet
     - tuner 1's second header follows tuner 0's last word within 200 ``clk_dsp`` cycles (5 in the run), so the packets at +3 and -4 run back to back
   * - every packet of both tuners
     - every soft value and header exact against the model apart from ``cut``, ``cut`` set in all four headers (after ``rst_dsp_n`` and after the link reset), the header's scale field held to the value that the bench wrote (0 and +3 on tuner 0, -1 and -4 on tuner 1), tuner 0 combined and tuner 1 from stream 2 alone, ``LINK_STATUS`` at 0, and the twelve stream registers equal to the model's

The case's model takes samples from line 64 with streams 0 to 2 enabled, which
matches the block after the reset, and ``params.hex`` allows 1,136 sign misses
a symbol, because the sign check counts a value of 0 as wrong and tuner 1's
packet at -4 holds that many zeros.
The exact comparison covers every value, so the sign check loses nothing.

The model's headers hold ``cut`` at 0, because the flag depends on the link.
The scoreboard therefore compares headers without that bit and checks it on
its own: after every fall of ``rst_noc_n`` or ``rst_dsp_n`` it expects ``cut``
in the next header of both tuners, and it fails a header that carries ``cut``
when nothing was cut or reset.
The run also checks the flag itself in each of the four headers, so that a
missing flag is reported with the reset that owed it.

.. list-table::
   :header-rows: 1

   * - Packet
     - Scale
     - Soft values
   * - tuner 0, first
     - 0
     - from -5 to 5, none at the limit
   * - tuner 0, second
     - +3
     - all at the limit
   * - tuner 1, first
     - -1
     - from -5 to 5, none at the limit
   * - tuner 1, second
     - -4
     - -1, 0 and 1 (1,136 zeros of 3,072)

The link reset adds no simulated time, and the run still ends at 2.16 ms.
With Verilator it took 17.0 s of CPU time alone, against 15.0 s before the
link reset was added, which is within the spread of the shared machine's load.
In ``signoff run signoff/chennai_ofdm_eco.toml --only design,bench -j 4`` it
took 14.5 s, and the twelve runs 154 s, all passing.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - ``workload``
     - pass
     - 15.2
   * - ``acquisition``
     - pass
     - 14.0
   * - ``resets``
     - pass
     - 21.5
   * - ``backpressure``
     - pass
     - 18.2
   * - ``table_collision``
     - pass
     - 13.1
   * - ``antenna``
     - pass
     - 15.0
   * - ``stream_off``
     - pass
     - 17.3
   * - ``tuner_offset``
     - pass
     - 12.2
   * - ``drift``
     - pass
     - 13.2
   * - ``controllers``
     - pass
     - 0.0
   * - ``regmap``
     - pass
     - 0.1
   * - ``soft_scale``
     - pass
     - 14.5

Broken copies
~~~~~~~~~~~~~

``make eco-fault FAULT=NAME`` copies ``build/eco/src`` to
``build/eco/fault/NAME``, applies ``tests/faults/eco/NAME.patch`` and runs
``soft_scale`` alone with the simulator of the project checks.
It passes only when the run fails with the message on the patch's ``expect``
line, so a copy that does not build also fails.
``make eco-faults`` runs every patch in the folder, and all six failed as
expected.

.. list-table::
   :header-rows: 1

   * - Fault
     - Broken copy
     - First failure
   * - ``early``
     - the quantizer follows the tuner's field as it stands, not the value taken as the packet starts
     - tuner 0 expected symbol 0 word 96 nibble 12 is -7, the model gives -4 (3,036 values)
   * - ``previous``
     - each packet takes the fields as they stood when the previous packet started
     - tuner 1 expected symbol 0 header ``0xa200000200000004``, the model gives ``0xa200000200000070`` (and all 3,072 of its values)
   * - ``round``
     - the rounding constant is 8 before the shift, right only at *k* = 0
     - tuner 1 expected symbol 0 word 0 nibble 7 is 4, the model gives 5 (2,160 values)
   * - ``reset``
     - ``rst_dsp_n`` leaves both fields as they are
     - ``SOFT_SCALE`` read ``0x00000077`` in the first ``clk_reg`` cycle after ``rst_dsp_n``, then tuner 0's first header at scale -1
   * - ``header``
     - the header's scale field stays 0
     - tuner 1 expected symbol 0 header ``0xa200000200000004``, the model gives ``0xa200000200000070``, and the same on two more headers
   * - ``idle_cut``
     - a link reset sets a tuner's ``cut`` flag only while its readout is in progress, the condition of release 1.1
     - tuner 0 expected symbol 1 header lacks the cut flag owed since the ``rst_noc_n`` pulse on the idle link, and the same on tuner 1, after the scoreboard's failure on both second headers

Limits of the run
~~~~~~~~~~~~~~~~~

* At the nominal level every value at +3 saturates, so the packet at +3 shows
  the scale and the saturation but not the rounding or the negative lean of a
  combined pair at that scale.
  The rounding at -1 and -4 and the lean at 0 are compared exactly.
* No antenna reaches the limit on ``E``, so the case of the Demapper document
  at *k* = -4 where that limit changes a combined result is not played.
* The run resets the link only while it is idle.
  A link reset that stops a readout is played by the ``resets`` run, which
  passes on the patched copy with its expectations unchanged, because its
  scoreboard already owed ``cut`` to both tuners after every link reset.
  That run could not show the fault of release 1.1, because each of its link
  resets comes while the other tuner already owes ``cut``.

Repair checks
-------------

The repairs of release 1.2 come with ``eco/repair/tb.patch``, which make
applies after the release's own bench patch.
The bench already holds twelve runs, so the patch adds three checks to existing
runs and no run of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks
   * - ``regmap``
     - after its other checks, 41 writes of ``TWIDDLE`` entry 5, each with a new value, and 41 reads of entry 6, which holds ``0xC0DE_1770``, with ``rst_dsp_n`` falling 0 to 20 ns after ``reg_req`` rises, in steps of 0.5 ns, and low for three ``clk_dsp`` cycles
     - every write read back with its value without a reset, and every read returning the entry
   * - ``backpressure``
     - ``CTRL`` clears stream 2's enable 2,000 ``clk_dsp`` cycles after the third symbol's useful part ends, while its forward transform waits behind those of streams 0 and 1, and sets it again 1,000 cycles after that write is acknowledged, with stream 2 taking noise alone after the case's last line
     - tuner 1's third symbol either not sent, or sent once and whole with ``cut`` set and no bit error, stream 2's registers equal to the model's just before the first write, and stream 2 in state 1, 2 or 3 at the end
   * - ``acquisition``
     - ``STREAM_STATUS`` of the expected tuners' streams read every 100 ``clk_reg`` cycles from the first read in state 4 to the end of the case, and every 2,000 before it
     - from a stream's first read in state 5, a frame that agrees with its tracking partner's and with the tuner's last header, and that never goes back while the stream tracks

The noise after the last line keeps the restarted stream's delay line
writing, as a running front end would, until stream 2's transform reads the
capture memory about 26,000 cycles after the useful part.
Without it the case ends 33 lines after the useful part, and release 1.2 sends
the symbol without a bit error.
``backpressure`` leaves tuner 1's third symbol out of the exact comparison,
because the block sends it from stream 2 alone, and compares the registers of
streams 0, 1 and 3 at the end.
Two counts whose symbol indices lie more than 37 apart straddle a null, so the
frame watch takes the one at the lower index as a frame ahead.

On release 1.2 two of the checks fail:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure
   * - ``regmap``
     - ``TWIDDLE 5 written with 0x5a0d03e8 while rst_dsp_n fell 6.50 ns after reg_req reads 0x5a0c03e8``, with 6 of the 41 writes lost and 5 of the 41 reads wrong (unknown in four states, 0 with Verilator)
   * - ``backpressure``
     - ``tuner 1 sent its third symbol with 48 wrong bits, stream 2 was disabled and enabled again while the symbol waited for the transform`` (49 with Verilator, whose noise differs)

``make repair-release-runs`` plays the repaired ``regmap`` and ``backpressure`` on release 1.2's RTL and passes only when each fails with its message.
The frame watch passes on release 1.2, and it cannot fail in the main bench.
Every count is 0 when its stream is enabled, and it moves only when the
stream enters symbol 1 in state 4 or 5, a frame after its first null, so the
two streams of a tuner can hold different counts only after a second null.

With the repairs every run passes with Verilator and with the simulator of the
project checks.
The CPU times of the changed runs with Verilator, three runs at a time, on
the repaired RTL with the bench before and after the patch:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Before (ms simulated)
     - After (ms simulated)
   * - ``regmap``
     - 0.13
     - 0.17
     - 0.013
     - 0.019
   * - ``acquisition``
     - 15.2
     - 15.9
     - 1.86
     - 1.86
   * - ``backpressure``
     - 21.0
     - 21.1
     - 2.48
     - 2.47

Signal-loss runs
----------------

``signal_loss``, ``signal_silence`` and ``signal_return`` are long runs of the
repaired bench (``eco/repair/long.patch``), which, like ``frames``, are not
among the twelve.
Each case holds about 1.2 million lines (40 MB), or 153 million ``clk_dsp``
cycles at the bench's rate, too large to commit.
``make repair-long`` therefore writes them into ``build/repair/long/cases``
with ``python3 -m model.long_cases --case NAME``, which takes about 20 seconds
a case and gives the same file every time, and then runs the bench on
``build/repair/src`` in the simulator of the project checks, the three runs
side by side.
``make repair-long-release`` runs the same bench on release 1.2's RTL and
passes only when each run fails there, and ``make repair-long-fault`` runs one
of them (``LONG_RUN``) on the repaired RTL broken by a patch of
``tests/faults/repair`` and passes only when it fails with the patch's text.
The targets show the runs' own lines, among them the line and the four states
every 65,536 lines, and keep the whole logs in ``build/repair/long``.
To start a run by hand, give ``+test=signal_loss +cases=build/repair/long/cases``,
``+test=signal_silence`` or ``+test=signal_return``.
The patch also raises the sample driver's limit from 262,144 to 1,310,720 lines.

Both tuners of each case are those of ``traffic``, at 30 dB SNR, and stream 2
loses its signal over the phase-reference symbols of frames 1 to 3.

* In ``signal_loss`` stream 2 delivers noise alone, at the power of its
  signal, as from a front end that keeps its output level, from the guard of
  symbol 70 of frame 0 (line 185,393) to the guard of symbol 4 of frame 3
  (line 606,785). The null detector's sum never falls below its threshold.
* In ``signal_silence`` stream 2 delivers only the noise that it had beside
  its signal, 30 dB below it, as from an antenna that has lost the
  transmitter, from the end of the useful part of symbol 70 of frame 0 (line
  187,945) to that of symbol 4 of frame 3 (line 609,337). The sum stays below
  the threshold for the whole loss, a run far longer than a null, and about
  6,700 samples of it follow the stream's third failed measurement.
* In ``signal_return`` stream 2 delivers the same noise from the same line,
  and the silence lasts two symbols longer, to the end of the useful part of
  symbol 6 of frame 3 (line 614,441).

From the return on, stream 2 carries its signal again.
In ``signal_loss`` and ``signal_silence`` it comes 640 lines later than
before, more than the guard and less than the half symbol that the Interface
document allows between the two antennas of a tuner; in ``signal_return`` it
keeps its old timing.
Each case ends three frames after the return and gives the line at which the
first null after the return ends (796,377 with the move, 795,737 without).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Drives
     - Checks
   * - every stream enabled, both pairs combined, ``sb_ready`` always high, and ``STREAM_STATUS`` of streams 2, 3, 0 and 1 read in turn every 100 ``clk_reg`` cycles
     - symbols 2 and 3 of frame 0 of each tuner whole, combined and without bit errors, every stream tracking before line 185,393, and streams 0, 1 and 3 in state 5 at every read from then on
   * - stream 2 without signal over three phase-reference symbols
     - stream 2 in the null search (state 1 or 2) at the return, after its third failed measurement (Plan, section Loops and acquisition), with ``STREAM_FREQ`` printed
   * - stream 2's signal back, 640 lines later or with its old timing
     - stream 2 in the null search at every read from the return until the first null after it has ended, since only that null may start its acquisition (Plan, sections Null detector and Loops and acquisition); in state 5 within three frames (589,824 lines) of the return; at its first read in state 5 a frame field equal to that of stream 3, read right after it, and to that of the next two headers of tuner 1; the same after those headers; every stream in state 5 at the end

The signal returns with stream 3's timing or later, never earlier, so stream
3 and tuner 1's later headers are never behind stream 2.
A frame field is therefore held one above stream 2's exactly where its symbol
index is lower than that of stream 2's last useful part.
The run stops as soon as these checks are made, and it plays the whole case
only when stream 2 does not track again.

.. list-table::
   :header-rows: 1

   * - Run, RTL
     - Result
   * - ``signal_loss``, release 1.2
     - ``BENCH FAIL: signal_loss: stream 2 STREAM_STATUS 0x00030304 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``. Stream 2 stays in state 4 from its first measurement without signal and reads ``STREAM_FREQ`` 116,029 (14.2 carrier spacings) at the return. It reaches state 5 at line 995,949, in frame 5, from its old window, whose phase-reference peak lies 640 samples off. The run stops at line 1,000,400, after 122.17 ms of simulated time and 1,055 seconds of CPU time, three long runs at a time
   * - ``signal_loss``, repaired
     - ``BENCH PASS``. Stream 2 goes from state 5 to 4 at its first measurement without signal and to state 1 at its third (line 602,632), reads ``STREAM_FREQ`` 0 at the return, stays in state 1 until the first null after the return (state 2 at line 793,953), and tracks again at line 799,514, 192,729 lines after the return, with frame 4 in both streams' ``STREAM_STATUS`` and in the next two headers. The run stops at line 803,691, after 98.15 ms of simulated time
   * - ``signal_loss``, repaired without its change of ``trk_frame`` (``make repair-long-fault FAULT=join_frame``)
     - ``BENCH FAIL: signal_loss: stream 2 joined stream 3 with STREAM_STATUS 0x00030105, stream 3 reads 0x00040105, the frame fields differ``, then the same against both headers
   * - ``signal_silence``, release 1.2 (``make repair-long-release``)
     - ``BENCH FAIL: signal_silence: stream 2 STREAM_STATUS 0x00030404 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``, then the same 5 lines later against the first null. Stream 2 stays in state 4 from its first measurement without signal and reads ``STREAM_FREQ`` 53,107 at the return
   * - ``signal_silence``, repaired
     - ``BENCH PASS``. Stream 2 enters state 1 at its third failed measurement (line 602,632) and stays there through the rest of the silence, since no block above the threshold has come, reads ``STREAM_FREQ`` 0 at the return (line 609,337), enters state 2 at the first null after it (line 793,953) and tracks again at line 799,514, 190,177 lines after the return, with frame 4 in both streams' ``STREAM_STATUS`` and in the next two headers
   * - ``signal_silence``, repaired without the null-start repair (``make repair-long-fault FAULT=null_start LONG_RUN=signal_silence``)
     - ``BENCH FAIL: signal_silence: stream 2 STREAM_STATUS 0x00030103 at line 609410, 73 lines after its signal's return, before the first null after it ended at line 796377; expected the null search (state 1 or 2)``. Stream 2 enters state 2 one block after its third failed measurement, returns to state 1 after 4,095 samples (line 606,752) and enters state 2 again at once; the return ends that piece of the silence 2,580 samples later, which is taken for a null, and the stream enters state 3
   * - ``signal_return``, release 1.2
     - ``BENCH FAIL: signal_return: stream 2 STREAM_STATUS 0x00030604 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``
   * - ``signal_return``, repaired
     - ``BENCH PASS``. Stream 2 enters state 1 at its third failed measurement (line 602,632), reads ``STREAM_FREQ`` 0 at the return (line 614,441), stays in state 1 until the first null after it (state 2 at line 793,314, state 4 at 795,810) and tracks again at line 799,343, 184,902 lines after the return, with frame 4 in both streams' ``STREAM_STATUS`` and in the next two headers
   * - ``signal_return``, repaired without the null-start repair (``make repair-long-fault FAULT=null_start LONG_RUN=signal_return``)
     - ``BENCH FAIL: signal_return: stream 2 STREAM_STATUS 0x00030103 at line 614529, 88 lines after its signal's return, before the first null after it ended at line 795737; expected the null search (state 1 or 2)``. The silence is cut into pieces of 4,095 samples as in ``signal_silence``, and the return ends its third piece about 3,580 samples in, which is taken for a null; the reads saw the second piece start (line 606,757) but not the few lines of state 1 before the third

The run uses the four-state simulator, because ``workload`` took 26 seconds
there, build included, against 26 seconds with Verilator after a build of five
minutes, and 102 seconds with Verilator on four threads.

Limits of the long runs
~~~~~~~~~~~~~~~~~~~~~~~

* Tuner 1's soft bits after the return are held to framing only, because the
  case has expected bits for frame 0 alone.
  With stream 2 640 lines behind, stream 3 finishes each transform before
  stream 2's useful part of the same symbol ends, so tuner 1 sends stream 3
  alone after the join (``antenna`` 1) in ``signal_loss`` and
  ``signal_silence``.
* On release 1.2 stream 2 also tracks again within the three frames of
  ``signal_loss``, from its old window, so only the check of the null search
  finds the fault there.
* ``signal_silence`` and ``signal_return`` catch a null search that takes the
  end of the silence for a null only where the stream has searched long
  enough before the return for the last piece to reach 1,536 samples; on
  the timing of the RTL without the null-start repair the cases place the
  return 2,580 samples into the second piece and about 3,580 into the third.
  Other return times, other seeds, ``FFT_BUTTERFLIES`` at 2, samples 128 to
  144 cycles apart and register and link traffic around the return were not
  run.
  The run does not check the window on which stream 2 tracks.
* The reads lie about four lines apart, so a state that lasts less than that
  can go unseen.
* ``STREAM_FREQ`` of stream 2 is printed at the return and not checked,
  because the Interface document gives it no value in the null search.

Transform queue probe
---------------------

Mutant 16 of the repaired bench's mutant check lets a forward request into
the transform engine's queue only while the queue holds fewer than two
entries, in place of six.
On release 1.2 ``stream_off`` caught it, because a disable then dropped the
request that waited in the loop controller.
The repairs keep every queued request through a disable, so on the repaired
RTL the fault only makes a forward request wait longer in the loop
controller's output register, which offers one request at a time.
By the Plan's schedule it cannot change the order or the start of a
transform:

* a stream has at most one forward request outstanding, so while two entries
  are queued at most two further requests wait, the offered one and one
  behind it, and they enter in the order in which they were offered;
* a waiting request enters in the cycle after the running transform leaves,
  while the entry behind it starts, so no transform starts later;
* an inverse request comes at least 21,600 cycles (the phase-reference
  search) after its own stream's forward transform ended, later than the end
  of any transform that was running or queued when that one ended, so it
  never arrives while a forward request waits.

This holds while the demapper does not hold the engine's results. The
Demapper document (section Reserved carriers) finds that no symbol is held in
normal operation: at the fastest sample rate that the Interface allows, the
longest reservation ends about 159,000 cycles after its handover, and the
stream's next symbol comes at least 274,000 cycles after it.
No bench run can therefore catch the fault, and the miss stands in
``signoff/pending``.

``make repair-queue-probe`` shows this on one case.
It patches a copy of the repaired sources with ``eco/repair/queue_probe.patch``,
which adds a run ``queue_order`` and a monitor that reaches inside the design,
so it is never part of the bench that sign-off runs.
``queue_order`` plays the ``workload`` case with each line's strobes staggered:
streams 2, 1, 3 and 0 take it 0, 30, 60 and 90 ``clk_dsp`` cycles after it
starts, so that on the fault streams 3 and 0 wait behind two queued entries.
The staggered schedule differs from the model's, so the run holds the soft
bits to the sent bits and not to the model's values, and leaves
``STREAM_FREQ`` out of the comparison with the model.
The monitor prints each request that enters the queue and, at the end, a
checksum of ``sb_data``, ``sb_valid``, ``sb_first``, ``reg_ack`` and
``reg_rdata`` in every cycle of their clocks.
``eco/repair/queue_probe.py`` compares the run on the repaired copy with the
run on a copy broken by a patch of ``tests/faults/repair``
(``PROBE_FAULT``, by default ``queue_depth_two``, which is mutant 16).
It needs the fault to have delayed at least one request, and then the same
order of forward and inverse requests and the same printed lines, checksums
included.

.. list-table:: ``make repair-queue-probe`` on commit 214956e, with the simulator of the project checks
   :header-rows: 1

   * - ``PROBE_FAULT``
     - Requests queued later
     - Order
     - Printed lines that differ
     - Verdict
   * - ``queue_depth_two`` (mutant 16)
     - 6 of 12 forward requests, by up to 25,749 cycles
     - the same
     - 0 of 47
     - PASS, the same outputs
   * - ``queue_depth_one`` (a forward request only into an empty queue)
     - 9 of 12, by up to 52,064 cycles
     - another
     - 13 of 47: tuner 0's first packet now comes before tuner 1's
     - PASS, outputs that differ, as its patch says

The script was seen to fail on ``queue_depth_one``'s logs when told to expect
the same outputs (``the broken copy queued the requests in another order``),
and on an empty log (``the run did not end``).
The probe plays one case with one stagger; it does not prove the statements
above, which rest on the schedule.

Project checks
--------------

Six checks of the block are not made by the sign-off command, so the project
makes them with its own benches and scripts, on the routed database.
``make checks`` runs all of them (add ``-k`` to see every verdict), and
``make checks-bad`` runs each one on a broken copy of its input, where it must
fail.
Every target prints its progress and ends with one line that says ``PASS`` or
``FAIL``, and it fails when an input is missing or a tool stops with an error.
The targets read the flow's databases as they stand and never start the flow,
write under ``build/checks/`` and use two threads.
The netlist checks read ``build/checks/final/12_route.v``, which
``scripts/write_scan_netlist.tcl`` writes from ``build/flow/12_route.odb`` with
``scan_out`` on the ports and without taps, fillers and decaps.
``make signoff`` runs them after the sign-off run.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Passes when
   * - ``xprop-rtl``
     - the RTL
     - no control output is unknown after the resets have acted
   * - ``xprop-netlist``
     - the synthesized netlist, ``build/flow/1_synth.v``
     - the same
   * - ``xprop-final``
     - the routed netlist
     - the same
   * - ``scan-shift``
     - the routed netlist
     - every chain shifts a pattern with its own length and polarity
   * - ``occ-netlist``
     - both clock controllers, taken from the routed netlist
     - the controller testbench passes on each
   * - ``slvt-share``
     - the routed netlist
     - at most 32% of the cells are SLVT
   * - ``check-floorplan-final``
     - the routed database
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers meet their targets
   * - ``clock-report-final``
     - the routed database
     - skew at most 80 ps in each fast domain and insertion at most 350 ps, in functional and capture modes at SS and FF

The simulations run in four states with the kit's cell models, which
``tests/unit/infra/cells.sh`` writes for all three threshold flavors, and with
the SRAM models of ``tb/models/``.
Cell timing is off, so every output changes exactly at its clock edge.

Reset check
~~~~~~~~~~~

``tests/xprop/xprop_tb.sv`` runs every clock at its own period and from its own
phase, and holds every input at 0 but ``sb_ready``, which is high.
It applies all three resets for 20 ``clk_reg`` cycles and starts checking
10 ``clk_reg`` cycles after they are released.
From then on it samples the outputs at the falling edge of every clock:

* ``sb_valid``, ``sb_first`` and ``reg_ack`` must be 0 or 1,
* ``sb_data`` must be known while ``sb_valid`` is high,
* ``reg_rdata`` must be known while ``reg_ack`` is high on a read.

Read data is not checked on a write, because a write to a table entry returns
the entry's old content, which no reset defines.
``scan_out`` is not checked, because it is test data: it shows the last flop of
each chain, and six chains of the routed netlist end on datapath flops that no
reset defines.
The bench reads ``ID``, every configuration and status register, an unused
address and ``TEST_CTRL``, writes the two configuration registers, and writes
and reads back one ``TWIDDLE`` entry and one ``DEINT`` entry.
It then applies each reset alone for 4 ``clk_reg`` cycles and repeats the
traffic after each.
An access that is not acknowledged within 1,000 ``clk_reg`` cycles fails the
run, and the rest of the traffic is then skipped.
The run ends with ``XPROP PASS`` or ``XPROP FAIL`` and the number of unknown
samples of each output.

Scan shift
~~~~~~~~~~

``scripts/write_scan_netlist.tcl`` writes the netlist of the routed database
with ``scan_out`` on the ports, which the netlist for the equivalence check
leaves out.
``scripts/scan_chains.tcl`` then traces every chain from ``scan_in[i]`` through
the scan flops, buffers and inverters to ``scan_out[i]``.
It counts the flops and the inversions, and it finds each flop's domain by
following the clock pin back through the tree, the clock gate and the functional
input of the test clock mux to a clock port.
It fails when a chain breaks or branches, when a chain mixes domains, when a
scan flop lies on no chain, or when a length or a domain differs from the
chain list that the scan stitch printed in ``build/flow/logs/6_stitch.log``.
It writes one line a chain, with its number, length, polarity and domain, into
``build/checks/scan/chains.txt``.

``tests/scan/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` high and the resets
released, and keeps ``clk_dsp``, ``clk_noc`` and ``clk_reg`` running, so that both
controllers and the test clock mux must keep them off the trees.
After 100 ns it shifts a pseudo-random bit into every chain on each of
``L + 200`` ``scan_clk`` edges, ``L`` being the longest chain.
The bit that enters before edge *k* must appear at ``scan_out`` before edge
*k* + ``length``, and it is inverted when the chain holds an odd number of
flops, because the kit's scan flop has only the ``QN`` output.
Every bit after the first ``length`` edges is compared, and the run prints each
chain's length, domain, polarity and error count.

Clock controllers
~~~~~~~~~~~~~~~~~

``scripts/extract_occ.tcl`` takes each controller out of the flat netlist.
Starting from its clock mux, it collects the whole fan-in back to the ports and
to the ``TEST_CTRL`` flop that gives the capture enable, and it writes these
cells as a module ``ofdm_occ`` with the ports of the RTL module.
The walk fails if the controller reads any port other than its PLL clock,
``scan_clk``, ``test_mode`` and ``scan_en``, or a flop other than one capture enable.
``tests/unit/infra/occ_tb.sv`` then runs on each controller, checking the
functional clock before and after test mode, the shift pulses, and exactly two
PLL pulses a capture when enabled and none when disabled.
A run passes on ``BENCH PASS`` with no ``FAIL`` line.
``make occ-netlist OCC_NETLIST=build/flow/1_synth.v`` runs the same check on
the synthesized netlist.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.tcl`` counts the kit's cells by their suffix (``_R``, ``_L``
and ``_SL``) and fails when the SLVT share is above the specification's 32%.
Macros are not counted, and neither are taps, fillers and decaps, which carry no
logic, so that a layout full of filler cannot hide its SLVT logic.

Runs on broken inputs
~~~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on the broken copy that its ``-bad`` target makes
in ``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Result
   * - ``xprop-bad``
     - ``ofdm_regs.sv`` without the reset of ``reg_ack``
     - ``reg_ack`` unknown from the release of the resets to the first access
   * - ``xprop-final-bad``
     - the routed netlist with the data input of the ``reg_ack`` flop tied to x
     - ``reg_ack`` unknown
   * - ``scan-shift-bad``
     - the routed netlist with chain 5 cut at its second flop, behind the port buffer
     - chain 5 fails with 107 bits wrong, and the other 15 pass
   * - ``occ-bad``
     - the ``clk_dsp`` controller with its gate enable tied high
     - 55 PLL pulses in a capture instead of 2, and pulses with the enable low
   * - ``slvt-share-bad``
     - the routed netlist with every RVT cell turned into SLVT
     - 88.8% SLVT cells
   * - ``check-floorplan-final-bad``
     - a copy of the routed database with a turned macro, a pin on the wrong edge and a signal wire on M8
     - fails on the orientation, the halos, the pin sides and the routing layers
   * - ``clock-report-bad``
     - the routed database judged against a skew bound of 10 ps
     - 8 misses

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

* The reset check runs with idle samples, so the datapath's own control signals
  are seen only as far as they reach the ports while every stream is disabled.
* The scan shift checks the chains' wiring and polarity, not the capture of
  functional data, which is left to test pattern generation.
* The controllers are checked from the routed netlist as a zero-delay
  simulation, so the clock tree's buffers after the mux add no delay.
