Design review
=============

The plan was reviewed before design work began, by working concrete cases through it and recomputing its budgets.
Every finding below gives its failing case, its severity, the fix now in the specification or the reason for none, and the run or check that covers it.
Bench runs are named by their ``+test`` argument, and sign-off groups by their names.

First review
------------

Ordinary operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - With ``u_prev`` in natural carrier order every carrier needs its own read and write, and parking, summing and reading out on one capture macro cost three accesses a carrier. Four streams then take 4 x (11,264 + 3,072 + 712) + 1,536 = 61,728 cycles, over the 60,000 limit.
     - high
     - ``u_prev`` follows the transform's output order and is accessed a word of twelve carriers at a time. Both streams of a pair park their products in their own capture memories, and the readout adds the two memories while it sends the packet, because the capture port does one access a cycle. About 4 x 13,500 + 3,100 = 57,100 cycles (estimate).
     - ``+test=workload``, its ``symbol_cycles`` figure against the goal at ``FFT_BUTTERFLIES`` = 1
   * - O2
     - The phase-reference product was parked in a working store, which the other tuner's next forward transform overwrites within two stages when the two tuners' frames are about 60,000 cycles apart.
     - high
     - The inverse transform's first stage reads ``u_prev`` and ``u_deint`` and forms the product as it goes. One inverse request is queued, and no working store holds data between transforms.
     - ``+test=tuner_offset`` (offsets of 60,000 cycles and a few others, fine timing of both tuners)
   * - O3
     - A window slip of one sample between two symbols turns carrier *k* of the DQPSK product by 2πk/2048, which flips the decisions on two thirds of the carriers.
     - medium
     - Every slip comes with an opposite step of the phase slope in the same symbol.
     - ``+test=drift`` (no wrong soft-bit word near a slip)
   * - O4
     - With two butterflies a cycle the single-port twiddle table still gives one twiddle a cycle.
     - low
     - The two butterflies of a cycle are paired so that they share a twiddle.
     - every bench run at ``FFT_BUTTERFLIES`` = 2, if that value is chosen
   * - O5
     - The reference thesis names the estimators but does not give the detail that the hardware needs.
     - low
     - The specification states the estimators (section Estimators), and the capture word holds every term that the sliding sums subtract.
     - ``+test=acquisition`` and the model's acquisition test from an unknown offset

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - A cut symbol (deadline reached, or a reset of one side flushing the FIFO) left the link without framing, and a receiver that counts 192 words after a header stayed out of step for good.
     - high
     - ``sb_first`` marks every header word, and the next header flags the cut.
     - ``+test=backpressure`` (a stall longer than a symbol) and ``+test=resets`` (the bench's receiver resynchronizes at the next ``sb_first``)
   * - L2
     - A glitch-free mux at each controller needs edges on the input that it leaves, and scan_clk stops after shift, so capture gave no pulses.
     - high
     - A plain mux after the clock gate, switched only while both inputs are low. The gate stays shut while scan_en is high and until its synchronizer has seen it fall.
     - the controller netlist simulation through both switchovers, ``+test=controllers``
   * - L3
     - Both controllers pulsed in every capture, so the FIFO paths between clk_dsp and clk_noc captured unknown values.
     - high
     - A capture-enable bit for each controller in the clk_reg chain. Patterns set exactly one.
     - the controller netlist simulation with each bit alone and with neither, ``+test=controllers``
   * - L4
     - A stream whose partner antenna was not locked either silenced its tuner or had its parked products overwritten by the delay line.
     - medium
     - A pair is combined only when both streams track the same frame and symbol, and otherwise one antenna is sent with the header flag. A stream that loses lock keeps its capture memory until its parked products are consumed.
     - ``+test=antenna`` (one antenna absent from the start, one dropped mid-frame)
   * - L5
     - A reset of one side moved a Gray pointer by several bits at once under the running side, which then sent stale words.
     - medium
     - A reset handshake between the two sides of the FIFO, with the pointers cleared only when both have stopped.
     - ``+test=resets``, with ``rst_noc_n`` and ``rst_dsp_n`` pulses longer and shorter than the synchronizer, no word sent twice or stale
   * - L6
     - The cyclic-prefix sums of a stream entering acquisition started from stale memory.
     - low
     - The sums are cleared on entry, the subtraction is masked for 504 samples and the lag product for 2048.
     - the four-state reset simulation, ``+test=acquisition``
   * - L7
     - Symbols dropped under rst_dsp_n cannot be counted in a register that the same reset clears.
     - low
     - They are not counted, which the Interface document states. The next header flags the cut.
     - ``+test=resets``
   * - L8
     - The fall of scan_en at the scan-enable pins was untimed in capture.
     - low
     - The controller waits a fixed count of PLL cycles, and the capture constraints bound scan_en to the scan-enable pins by a maximum delay below that wait, with its reason.
     - sign-off's timing group in the capture mode

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - B1
     - A stage of about 35 gate delays cannot close at SS, because 35 RVT FO4 take 1,155 ps against about 730 ps for logic.
     - high
     - A stage holds about 15 gate levels or 22 FO4. Multiplier depth is set from the first synthesis, and the twiddle multiplier may take three stages.
     - placed timing at SS from the flow's global placement and sign-off's early run, then sign-off's timing group
   * - B2
     - The 350 ps insertion cap had no budget, and the controller alone took 121 ps in RVT.
     - high
     - 50 ps for the controller (SLVT gate and mux), 270 ps for the pin wire and the tree with SLVT buffers named for the tree builder, and 30 ps of margin.
     - the skew and insertion script after the first tree, both fast domains, functional and capture modes
   * - B3
     - The clk_reg domain was clocked by scan_clk in capture only in the limits, against scan_clk pulsing in shift only.
     - high
     - scan_clk stays defined on the clk_reg domain in capture, where it does not pulse and the domain holds. The locked clk_reg entry also lists capture, so either clock there meets its own figures.
     - sign-off's sdc check in the capture mode
   * - B4
     - The limit of 100,000 cells is twice the planned 50,000.
     - high
     - No change. Cell counts are estimates and the limit is a ceiling, since synthesis settings alone move the count by half. ``FFT_BUTTERFLIES`` is set to land nearest 50,000.
     - the first synthesis count recorded with both parameter values, sign-off's size check
   * - B5
     - The north strip (about 10 um) was too small for the front end, and a capture pair facing one way left one macro's pins behind its partner.
     - medium
     - The front end also takes the north end of the transform channel, and each capture pair faces a shared channel.
     - ``scripts/check_floorplan`` (keep-outs, pin access) and the density map of the first placement
   * - B6
     - 300 pins of one direction on M6 in a 40 um band left 4% spare.
     - medium
     - Each direction is spread over M4 and M6, and the pins may extend up the edges to the capture macros' lower ends.
     - ``scripts/check_floorplan`` (pin check) and a global route with no overflow at the edges
   * - B7
     - The limits have no goals on insertion delay and skew.
     - low
     - No change. Sign-off's figures take the bounding box and one level's port registers, so the project's own script measures both fast domains in both modes.
     - the skew and insertion script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Both antennas of a tuner lose lock while the first stream's products are parked and the second stream's transform never comes, so the parked capture memory is never released.
     - high
     - If the second stream leaves tracking while the first waits with its products parked, the demapper reads the parked products out alone, sends them with the one-antenna flag and releases the memory.
     - ``+test=antenna`` (an antenna dropped mid-frame)
   * - S2
     - The phase slope applied before storing makes the phase-reference peak keep showing the old offset, so the timing loop cannot see its own slips and the window runs away by one correction every frame.
     - high
     - The slope applied to the phase-reference symbol is subtracted from the measured peak position before the loop computes a slip.
     - ``+test=drift`` and the loops unit test
   * - S3
     - A long reset of one side of the FIFO can hang the link, and a write-side reset can make the read side send old words.
     - high
     - An explicit request and acknowledge reset. The pointers hold until the other side confirms that it has stopped, then both are cleared, and both sides stay in reset until both domain resets have ended.
     - ``+test=resets`` (a long reset and a pulse shorter than the synchronizer latency on each side of the FIFO), the FIFO unit test
   * - S4
     - An asynchronous reset assertion can corrupt the tables that must survive it, because SRAM addresses and enables change inside their setup window.
     - high
     - The clk_dsp reset's assertion is synchronized as well as its release, the SRAMs are quieted four cycles before the flops are cleared, and that path is timed.
     - ``+test=resets`` (tables intact afterwards), sign-off's timing group in every mode
   * - S5
     - Antennas that lock in different frames have different frame counts, so they may never be combined again, and both might send.
     - medium
     - One frame count for each tuner, which a newly locking stream takes from its tracking partner. When a pair cannot be combined, exactly one stream sends (the first to finish) and the other's symbol is not sent.
     - ``+test=antenna``

Later changes
-------------

These findings come from work on the implementation after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - A stream enabled shortly before a null searched for the cyclic-prefix grid only after the null and waited for the next frame's phase-reference symbol, so it sent nothing for a whole frame and every short test case was silent.
     - high
     - The delay line runs while the stream searches for the null, so the symbol grid and the frequency angle are known from the symbols before the null, and the stream captures that frame's phase-reference symbol. Without about 6,500 samples before the null it falls back to the next frame.
     - the loops unit test, ``+test=workload`` and the chain tests of the model
   * - D2
     - At the fastest sample rate (a sample every 128 cycles) the offset search of four streams took about 450,000 cycles, more than a symbol of 326,656 cycles, so the next data symbol overwrote ``u_prev`` while the search still read it.
     - high
     - Five offsets are correlated in each pass (about 21,600 cycles a stream), and the demapper holds a stream's next symbol until the phase-reference unit releases that stream's carriers.
     - the demapper unit test (interlock and schedule cases), ``+test=tuner_offset``
   * - D3
     - The hold of D2 waits for the transform engine's inverse result while a held forward transform can stand ahead of the inverse request in the engine's queue, so both would wait until a datapath reset.
     - low
     - No fix. It needs a stream's next symbol within about 107,000 cycles of its phase-reference handover, while the frame gives at least 274,000 at the fastest sample rate.
     - the demapper unit test (schedule case); not reachable from the ports

Soft-bit scale change
---------------------

The change that adds ``SOFT_SCALE`` was reviewed from the requirements, the plan, the change's text in the Interface and Demapper documents and its RTL patch, by working writes in mid-symbol on each tuner, each domain's reset, the ends of the range, the quantizer's timing and the level table through them.
Every soft value of the patch was compared with the formula for each *k* from -4 to +3 and each sum from -4,094 to +4,094, with no difference, no overflow and no -8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The quantizer now puts a three-level shift, whose selects each drive about 40 inputs, and a 13-bit incrementer between ``sum_re`` and ``pack``. The review estimated the path at 650 to 730 ps against about 730 ps of logic time at SS, where release 1.1's quantizer had about 270 ps to spare.
     - high
     - Measured on the ECO's routed database rather than pipelined ahead of it, since a further stage would move the readout's timing. The worst path from ``sum_re`` to ``pack`` has +88.5 ps of setup slack at SS, and the worst from ``packet_scale`` +97.1 ps, timed on sign-off's extraction (``runs/eco_signoff.rst``), so no stage was added.
     - the ECO configuration's ``slack`` and ``electrical`` checks at SS and FF
   * - S2
     - At *k* = -4 a combined pair with ``E`` of 4,000 (limited to 2,047) and -1,000 gives 4, where the unlimited sum gives 7, though -1,000 is an ordinary value at that scale. The Demapper document said that the limit on ``E`` only matters when both antennas are very strong.
     - low
     - The Demapper document now says that the limit reaches one antenna's saturation point at *k* = -4 and gives this case.
     - the model test of this case (``tests/model/test_soft_scale.py``); ``+test=soft_scale`` compares exactly with the model, but its data never reaches the limit
   * - S3
     - Each antenna's product is rounded down to ``E`` before the sum, so a combined value leans negative: about 0.023 of a step at *k* = 0 and 0.18 at *k* = 3, where 18% of values move one step down.
     - low
     - Documented in the Demapper document. Parking three more fraction bits would remove it, but it would change the capture word and the parking path, which this change leaves as released.
     - the model test of small products at scale 3 (``tests/model/test_soft_scale.py``); ``+test=soft_scale`` compares exactly at scale 0, where the lean also exists
   * - S4
     - The Demapper document's port and header tables had no ``cfg_scale`` input and no scale field, so a unit testbench written from it would leave the input undriven.
     - low
     - Both rows added.
     - the Demapper document
   * - S5
     - If the header could enter the FIFO in the cycle that starts the packet, it would carry the previous packet's scale.
     - none
     - No fault: the header is written once ``busy`` is set, at least one cycle after the start, when the packet's scale is already held. The Demapper document now says so.
     - ``+test=soft_scale`` (headers of both tuners at different scales)
   * - S6
     - If a packet could start while the last positions of the previous one were still being read and summed, those positions would take the next packet's scale.
     - none
     - No fault: a packet starts only with no read outstanding, no full pack word and the previous packet finished, which follows its last word into the FIFO. The Demapper document now says so.
     - ``+test=soft_scale`` (mid-symbol writes with exact comparison of the last words)
   * - S7
     - Release 1.1 set a tuner's ``cut`` flag on a link reset only while that tuner's readout was in progress. A ``rst_noc_n`` pulse after a readout had written its last word into the FIFO, but before the link had sent it, dropped the packet's tail with no ``cut`` in the tuner's next header, against the Interface document's rule for link resets. Seen while writing the scale change's bench, whose first version of ``soft_scale`` failed on an idle link reset.
     - medium
     - The ECO sets the flag of both tuners on every link reset, as the Interface document says.
     - ``+test=soft_scale`` (an idle link reset and both tuners' next headers)
