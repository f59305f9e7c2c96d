Repairs of release 1.2
======================

Five RTL faults of release 1.2, each seen at the block's ports, were repaired in one engineering change on release 1.2's routed database.
Four were repaired first, and two whole sign-off runs were made of that layout.
The fifth, a null search that took the end of a lost signal for a null, showed once the repair of the lost signal returned such a stream to the null search; its repair joined the same change, and the layout with all five was built and judged in a third whole run.
A fourth whole run, with the two-frame run added to the repaired configuration as an extra bench, ended in ``SIGNOFF PASS``.
This record gives each fault with its cause and repair, the tests that show it, the change stage's figures, and the sign-off runs.

Faults and repairs
------------------

The repairs stand in ``eco/repair/rtl.patch``, which make applies after release 1.2's own patch.

Table access in the reset's quiet window.
A ``TWIDDLE`` access whose ``rst_dsp_n`` pulse fell 6.5 to 9 ns after ``reg_req`` was acknowledged but never made: a write was lost, and a read returned the macro's output after a cycle without an access.
The transform engine served the register port in the four cycles in which the quiet window already blocked the twiddle macro and the reset had not yet risen, and the register file kept the acknowledged access through the reset.
The port is now served only outside the quiet window, as the ``DEINT`` port already was, so the access is made after the reset ends.

A stream restarted with its symbol in flight.
A stream disabled while its forward transform waited in the queue, and enabled again at once, sent that symbol with wrong bits (48 of them in the ``backpressure`` check below).
Its controller restarted the delay line at once, and the front end's delay-line writes overwrote the useful part before the transform read it and the parked products before the readout read them.
The controller now counts its capture memory as held until the transform has read it and while the demapper holds it, stops a running delay line while it is held, and returns a stream in state 2 to state 1.
The front end drops a delay-line write of a held stream, which covers the samples already in its pipeline when the hold rises.
A disable no longer drops a request from the loop controller's queue, because that request had already cleared the read count, which then stayed short of 2048.
A symbol queued just before a disable may therefore be transformed and sent, which the Interface document allows.

A stream that loses its signal.
A tracking stream whose input carried only noise went to state 4 at the first phase-reference symbol and stayed there.
A result with an integer offset took the frequency step without counting a failure, and on noise the phase-reference unit almost always reports an offset.
Such a result now counts as a failed measurement, the third failure in a row returns the stream to the null search without taking the step, and the return clears the frequency word, which noise results had moved by up to 16 carriers each.

The frame count of a joining stream.
A stream that reached tracking while its partner tracked took the partner's count for its headers, but ``STREAM_STATUS`` kept its own old count until its next useful part ended.
The status count is now set together with the header count: to the partner's count on the result path, and to one less on the path that starts at symbol 1.

The end of a lost signal taken for a null.
With the lost-signal repair, a stream whose signal is gone returns to the null search at its third failed measurement, but where its input keeps only its noise, 30 dB below the signal, the null detector's sum stays below the threshold for the whole loss.
State 1 entered state 2 at the next block, state 2 returned to state 1 after 4,095 samples and state 1 entered state 2 again at once, so the loss was cut into pieces of 4,095 samples and its last piece, when it lasted 1,536 samples or more, was judged as a null.
The stream then entered state 3 with no grid, took a data symbol's correlator peak for the phase-reference symbol's, and stayed in state 4 with its frame several symbols off for three frames or more.
The Plan's null detector counts a run below the threshold longer than 4,096 samples as no null at all.
A stream in state 1 now starts a null only after a block above the threshold has come in state 1 since the stream last entered it: at the enable, after its third failed measurement, and at each return from state 2 or 3. Each stream controller gains one flop for it.

Synthesis gives 51,642 cells where release 1.2 gave 51,481, and 11,721 registers where it had 11,717; the four new ones are the null-start flops.

Tests
-----

The bench keeps its twelve runs, so ``eco/repair/tb.patch`` adds the checks of three repairs to existing runs, and ``eco/repair/long.patch`` adds the long runs ``signal_loss``, ``signal_silence`` and ``signal_return`` (Verification document, sections Repair checks and Signal-loss runs).
Each check was run on release 1.2's RTL with the repaired bench, where it must fail, and on the repaired RTL, where it must pass.
The make targets that repeat this are given with each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Release 1.2
     - Repaired
   * - Table access in the quiet window
     - ``regmap``: 41 writes and 41 reads of ``TWIDDLE`` with ``rst_dsp_n`` falling 0 to 20 ns after ``reg_req`` (``make repair-release-regmap``)
     - ``BENCH FAIL: regmap: TWIDDLE 5 written with 0x5a0d03e8 while rst_dsp_n fell 6.50 ns after reg_req reads 0x5a0c03e8, the write was lost``, 11 failures
     - pass
   * - Stream restarted with its symbol in flight
     - ``backpressure``: stream 2 disabled 2,000 cycles after its third useful part and enabled 1,000 cycles after that write (``make repair-release-backpressure``)
     - ``BENCH FAIL: backpressure: tuner 1 sent its third symbol with 48 wrong bits, stream 2 was disabled and enabled again while the symbol waited for the transform``
     - pass, the symbol sent by stream 2 alone with no bit error
   * - Lost signal
     - ``signal_loss``: stream 2 carries noise over three phase-reference symbols and then its signal 640 lines later (``make repair-long-release``, ``make repair-long``)
     - ``BENCH FAIL: signal_loss: stream 2 STREAM_STATUS 0x00030304 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``
     - pass, tracking again 192,729 lines after the return
   * - Frame count of a joining stream
     - ``signal_loss``: stream 2's frame against stream 3's and the headers' when it joins (``make repair-long-fault FAULT=join_frame``); ``acquisition``: every stream's frame against its partner's from its first read in state 5
     - ``signal_loss`` fails on the fault at the lost signal before it reaches the join. On the repaired RTL without the frame-count repair (``tests/faults/repair/join_frame.patch``) it fails with ``stream 2 joined stream 3 with STREAM_STATUS 0x00030105, stream 3 reads 0x00040105, the frame fields differ``. The ``acquisition`` check passes on release 1.2, because two streams of a tuner hold different counts only after a second null, which no run of the main bench reaches.
     - pass
   * - End of a lost signal taken for a null
     - ``signal_silence``: stream 2 keeps only its noise, 30 dB below its signal, from the end of the useful part of symbol 70 of frame 0 to that of symbol 4 of frame 3, and must be in the null search from the return until the first null after it has ended (``make repair-long-fault FAULT=null_start LONG_RUN=signal_silence``, ``make repair-long``); ``signal_loss`` makes the same check
     - On the repaired RTL without the null-start repair (``tests/faults/repair/null_start.patch``, the RTL as the first four repairs left it): ``BENCH FAIL: signal_silence: stream 2 STREAM_STATUS 0x00030103 at line 609410, 73 lines after its signal's return, before the first null after it ended at line 796377; expected the null search (state 1 or 2)``. On release 1.2: ``BENCH FAIL: signal_silence: stream 2 STREAM_STATUS 0x00030404 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``, then the same 5 lines later against the first null. Stream 2 stays in state 4 from its first measurement without signal and reads ``STREAM_FREQ`` 53,107 at the return
     - pass, in state 1 from the third failed measurement to the first null after the return, tracking again 190,177 lines after the return
   * - End of a lost signal taken for a null, the signal back with its old timing
     - ``signal_return``: the same silence two symbols longer, to the end of the useful part of symbol 6 of frame 3, and the signal back with its old timing (``make repair-long-fault FAULT=null_start LONG_RUN=signal_return``, ``make repair-long``)
     - On the repaired RTL without the null-start repair: ``BENCH FAIL: signal_return: stream 2 STREAM_STATUS 0x00030103 at line 614529, 88 lines after its signal's return, before the first null after it ended at line 795737; expected the null search (state 1 or 2)``. On release 1.2: ``BENCH FAIL: signal_return: stream 2 STREAM_STATUS 0x00030604 after three phase-reference symbols without signal, expected the null search (state 1 or 2)``
     - pass, in state 1 from the third failed measurement to the first null after the return, tracking again 184,902 lines after the return

``signal_loss`` took 868 s of CPU time on the RTL of the first four repairs (98.15 ms simulated) and 1,055 s on release 1.2, in the simulator of the project checks; on the RTL of all five it ran to the same line, 98.15 ms, as did ``signal_silence``.
A first ``signal_silence`` case, with the silence from the guard of symbol 70 to that of symbol 4 as in ``signal_loss``, ended the silence 28 lines into its second piece, so the RTL without the null-start repair passed it; the case was moved by a symbol's useful part and guard, which places the return 2,580 samples into that piece.
The three ``signal_return`` runs were made on commit 1fe646f's patches in the working checkout, three side by side, about 12 minutes each.
The target ``repair-release-regmap`` was also run on the repaired RTL, where it failed as it should (``regmap passed on release 1.2``).
The target ``repair-long-fault`` was also run with a patch that changes only a comment, where the run passed and the target failed, as it should.

Change stage
------------

``make repair`` records release 1.2's routed database (``build/eco/12_hold.odb``), synthesizes the patched RTL with the release's settings, and runs the steps of ``eco/flow``: the reference netlist with release 1.2's chains, the netlist step, placement, stitching, clocking, repair in each mode at SS and FF, the incremental route and the hold at the pass-through inputs.
The netlist step replaced the cones that the repairs rebuilt, not only the gates that changed.
With the first four repairs it removed 458 cells and added 1,159, and it gave three start cells another master under their old names, which left them off the sites in the first run (``DPL-0033``). The placement step of the repairs (``eco/repair/flow/place.tcl``) therefore legalizes a start cell whose master changed, and fails on any other start cell that moves.
With all five (commit aff9611) it removes 483 cells and adds 1,054, four of them the null-start scan flops, which the stitch step puts into chain 9 of ``clk_dsp`` (863 flops) beside their neighbours, and it gives five start cells another master; legalizing them moved them by 20 to 58 um, and no other start cell moved.
Timing repair added 230 cells, and the route touched 2,487 nets with no wiring fault.
The stage's own timing on extracted wires, before sign-off, from ``make repair`` in the working checkout of aff9611:

.. code-block:: text

   timing: func     slow  setup    16.3 ps  hold    22.2 ps
   timing: func     fast  setup   269.7 ps  hold     5.3 ps
   timing: shift    slow  setup   508.2 ps  hold    50.2 ps
   timing: shift    fast  setup   687.6 ps  hold    15.1 ps
   changes: added 1284, removed 483, resized 5, moved 5, rerouted 2615

The [frozen] exceptions of ``signoff/chennai_ofdm_eco_repair.toml`` are written from this report by ``eco/repair/frozen.py``. Its goals were set from the first complete run of the four repairs (1,407 added, 458 removed, 3 resized, 3 moved, 2,847 rerouted) and checked again against this report, which they hold with room.

Sign-off run
------------

The run built release 1.1's layout, release 1.2's change, the repairs and the repaired views, and then ran the whole sign-off of the repaired layout, its project checks and ``signal_loss``, from a clean checkout of commit 66e29a5 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 10 --record"

It ran from 07:57 to 11:35 UTC on 2026-12-23, on a machine shared with the long runs and, from 09:30, with CI. The mutant check finished last, 11,715 s into the sign-off run.
The commits after 66e29a5 change only the CI steps, the make targets that run checks on release 1.2's RTL, the documents and the run records. The long run's patch was taken again against the bench patch without offsets, and the patched bench is the same.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 352 s
           note: placement: frozen.except allows 461 changes
   PASS  slack        54 of 54 items passed, 526 s
   PASS  bench        18 of 18 items passed, 2446 s
           note: the runs took 218 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 9756 s
   PASS  gatesim      24 of 24 items passed, 10769 s
   FAIL  mutants      1 of 2 items passed, 11715 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chennai_ofdm_eco_repair (not signed off): 29 passed; failed: mutants; not applicable: antenna, levels, faults, record

The mutant draw follows the RTL, so the repaired RTL drew other mutants than release 1.2's.
The survivors are release 1.1's four (1, 2, 4 and 24), and 16, which inverts bit 2 of the constant in ``queue_count < 4'(QUEUE_DEPTH)`` (``forward_room`` of the transform engine). No run of the main bench detects it. In control logic 18 of 20 were caught (90%).
The miss now stands in ``signoff/pending`` with its figure, which makes the verdict ``SIGNOFF OPEN``, which the second run below, with the row in place, gave.
A run that fills the forward queue cannot catch it on the repaired RTL (section Not done below).

Every project check passed on the repaired database: the reset check on the RTL, the synthesized and the routed netlist (12,467 samples, none unknown), the scan shift through 16 chains, both clock controllers, the SLVT share (4.7%), the floorplan check (40 of 40) and the clock report.
``signal_loss`` passed at the end of the same command.
``make views-load`` on the views of the first four repairs, run in the working checkout on a repaired database built from the same commits, passed, and the pass-through outputs' setups at SS agreed within 0.2 ps (+180.8 ps with the hand-off constraints, +181.0 ps with their sources), where release 1.2's views differed by 6.1 ps.

.. list-table:: Release 1.2 (release 1.2 run, ``runs/release12_signoff.rst``) and the repaired layout (this run)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Repaired
   * - Verdict
     - ``SIGNOFF PASS``, 31 checks
     - ``SIGNOFF FAIL`` on mutants alone, 29 checks passing; ``OPEN`` with the pending row
   * - Synthesized cells, registers
     - 51,481, 11,717
     - 51,754, 11,717
   * - Placed cells, cell area
     - 60,103, 9,119.5 um2
     - 61,052, 9,195.3 um2
   * - Wire length, vias
     - 620,994 um, 626,665
     - 630,257 um, 641,978
   * - Setup, func and capture, SS / TT / FF
     - +29.3 / +193.5 / +270.7 ps
     - +29.3 / +193.2 / +270.3 ps
   * - Hold, func and capture, SS / TT / FF
     - +19.1 / +11.1 / +4.9 ps
     - +19.1 / +11.7 / +6.0 ps
   * - Setup, shift, SS / TT / FF
     - +513.2 / +628.0 / +689.5 ps
     - +513.2 / +628.0 / +689.5 ps
   * - Hold, shift, SS / TT / FF
     - +42.4 / +20.3 / +3.6 ps
     - +42.2 / +20.8 / +3.9 ps
   * - Static IR drop, VDD
     - 2.51% (17.6 mV)
     - 2.51% (17.6 mV)
   * - Power on the workload, TT
     - 127.055 mW
     - 127.093 mW, 99.5 mW of it in the SRAMs
   * - Router violations; DRC markers beyond stock blocks
     - 0; none
     - 0; none
   * - Bench runs, time
     - 12 runs, 99 s
     - 12 runs, 218 s on the shared machine
   * - Coverage, lines and branches
     - 94.1%, 93.1%
     - 94.0%, 93.2%
   * - Mutants, main bench
     - 26 of 30, 18 of 20 in control logic
     - 25 of 30 (missed), 18 of 20 in control logic
   * - Gate-level simulation
     - 96 of 96 netlist runs
     - 24 of 24 items (twelve runs on both netlists from every start)
   * - Frozen figures (goals)
     - 324 added, 44 removed, 0 resized, 0 moved, 618 nets rerouted
     - 1,407 added (at most 1,600), 458 removed (at most 550), 3 resized (at most 10), 3 moved (at most 10), 3,183 nets rerouted (at most 3,300)

Power, IR drop and the paths through the SRAMs are estimates, because the SRAMs' views are typical only.

Second sign-off run
-------------------

After the pending row was written, the whole sign-off of the repaired layout was run again, without ``--record``, so that the record check compares this run's figures with the first run's, from a clean checkout of commit fbd4236 with an empty build folder:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 10"

It started at 15:57 UTC on 2026-12-23, beside CI from 16:32 to 18:18. The layouts, the change stages and the views were built again in 11 minutes, the sign-off command started at 16:08, and it ended at 20:26 with ``SIGNOFF OPEN``: 30 checks passed, the mutant miss is the pending row, and the record check found all 16 main figures within 2% of the first run's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 319 s
   PASS  slack        54 of 54 items passed, 366 s
   PASS  bench        18 of 18 items passed, 464 s
           note: the runs took 205 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 8664 s
   PASS  power        5 of 5 items passed, 10373 s
   PASS  ir           2 of 2 items passed, 10970 s
   PASS  drc          3 of 3 items passed, 13097 s
   PASS  gatesim      24 of 24 items passed, 14385 s
   OPEN  mutants      1 of 2 items passed, 15152 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN chennai_ofdm_eco_repair (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The mutant draw and the survivors were those of the first run (1, 2, 4, 16 and 24; 94 and 97 in control logic, 18 of 20 caught).
The project checks and ``signal_loss``, which ``make signoff`` runs after the sign-off command, had not ended when the work was landed, so this run does not show them; the first run and CI on commit 8791dd4 did.

Sign-off run of the five repairs
--------------------------------

After the null-start repair joined the change, the whole sign-off of the repaired layout was run once more, without ``--record``, from a clean checkout of commit c3eab0a with an empty build folder (the five-repair run):

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 10"

A first start on commit 96a6572 stopped at once, because the configuration's frozen list held the database's escaped names (``g_stream\[0\]``), which TOML does not take; ``eco/repair/frozen.py`` now writes the names as sign-off prints them, and the frozen check alone passed on the working checkout's build before the run started again.
The run started at 03:39 UTC on 2026-12-24, beside CI until 04:36. The layouts, the change stages and the views were built again by 03:44, the sign-off command wrote its report at 06:07, and the project checks and both long runs ended at 06:18.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 193 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 488 changes
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  slack        54 of 54 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  bench        18 of 18 items passed, 397 s
           note: the runs took 132 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 2365 s
   PASS  power        5 of 5 items passed, 3650 s
   PASS  rtl          7 of 7 items passed, 4534 s
   PASS  ir           2 of 2 items passed, 5217 s
   PASS  drc          3 of 3 items passed, 6863 s
   PASS  gatesim      24 of 24 items passed, 7774 s
   OPEN  mutants      1 of 2 items passed, 8561 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 43572, recorded as 43568 (within 0.02)
   SIGNOFF FAIL chennai_ofdm_eco_repair (not signed off): 29 passed; failed: record; open: mutants; not applicable: antenna, levels, faults

The record check compares the endpoints that the timing exceptions cover with the recorded count and fails on any widening. The count rose by four, the number of flops that the fifth repair adds; no exception was changed, and which one covers the new flops was not looked up.
Sign-off's own help asks for ``--record`` after a change that moves the figures, and this run was made without it.
The timing checks ``exceptions``, ``constrained`` and ``slack`` were then run alone with ``--record`` on the same build and checkout, which renews their figures in ``runs/signoff.csv``: all three passed, and the record wrote 7 figures, among them 43,572 excepted and 88,305 timed endpoints and the hold slack of +3.4 ps, each now the value of the whole run. The same four checks were then run again without ``--record`` (``--only exceptions,constrained,slack,record``, 07:08 to 07:45 UTC): all passed, the record check with 8 of 8 figures, which are those that these checks measure. No whole run has judged the record check since, so its other 8 figures were last compared in the five-repair run, where they passed.

The mutant draw follows the RTL. In the control draw, survivor 109 inverts the short-null return's condition where it clears the new flop, so a stream whose null ends too soon keeps the right to start the next one at once. The main draw's survivors are those of the earlier runs (1, 2, 4, 16 and 24), which the pending row gives. In control logic 17 of 20 were caught (85%, bar 70%), with survivors 94, 97 and 109.

Every project check passed on the repaired database: the reset check on the RTL, the synthesized and the routed netlist (12,467 samples, none unknown), the scan shift through 16 chains (11,701 scan flops), both clock controllers, the SLVT share (4.5%), the floorplan check (40 of 40) and the clock report (clk_dsp skew 51.6 ps and insertion 290.6 ps at SS).
``signal_loss`` and ``signal_silence`` passed at the end of the same command.
``make views-load`` on the views of the five repairs, run afterwards in the working checkout on a repaired database built from the same RTL, failed one of its own comparisons, as on release 1.2's views:

.. code-block:: text

   load_views: passthru_out ss: the hand-off constraints give setup 186.561096 and hold 149.881668 ps, the source ones 180.703888 and 150.030273
   load_views: FAIL 1 faults

The gap is 5.9 ps against the comparison's tolerance of 5 ps. The tolerance was not changed, and the item is open. Functional hold at the pass-through inputs at FF is +4.7 ps with the hand-off views.

A timing session of its own on the same views (SS netlist and SPEF, ``report_checks -format full_clock_expanded`` to the pass-through outputs with each set of constraints) found the cause, which is that of release 1.2's gap (``runs/release12_signoff.rst``).
Both sets give the worst setup path, from ``u_passthru.pt_we_out[150]`` to ``pt_we_out[150]``, the same arrival (457.13 ps) and a reference register with almost the same clock arrival, but on different branches of the ``clk_noc`` tree:

* the hand-off constraints: ``u_passthru.ew_stage[158]``, 1150.57 ps, under ``clkbuf_2_3__f__013043_`` as the launching flop, so the reconvergence pessimism credit is 23.13 ps;
* the source constraints at SS: ``u_passthru.pt_ew_out[108]``, 1150.67 ps, under ``clkbuf_2_0__f__013043_``, a credit of 17.16 ps.

The 5.97 ps between the credits is the gap. Both figures are far positive; the hold figures agree within 0.2 ps.

.. list-table:: The four repairs (first run) and the five (this run)
   :header-rows: 1

   * - Figure
     - Four repairs
     - Five repairs
   * - Verdict
     - ``SIGNOFF FAIL`` on mutants alone (made with ``--record``); ``OPEN`` in the second run
     - ``SIGNOFF FAIL`` on the record check; mutants open on the pending row
   * - Synthesized cells, registers
     - 51,754, 11,717
     - 51,632, 11,721
   * - Placed cells, cell area
     - 61,052, 9,195.3 um2
     - 60,904, 9,190.4 um2
   * - Wire length, vias
     - 630,257 um, 641,978
     - 629,914 um, 640,084
   * - Setup, func and capture, SS / TT / FF
     - +29.3 / +193.2 / +270.3 ps
     - +29.3 / +193.0 / +270.2 ps
   * - Hold, func and capture, SS / TT / FF
     - +19.1 / +11.7 / +6.0 ps
     - +19.1 / +11.0 / +5.2 ps
   * - Setup, shift, SS / TT / FF
     - +513.2 / +628.0 / +689.5 ps
     - +513.2 / +628.0 / +689.5 ps
   * - Hold, shift, SS / TT / FF
     - +42.2 / +20.8 / +3.9 ps
     - +40.4 / +20.1 / +3.4 ps
   * - Static IR drop, VDD
     - 2.51% (17.6 mV)
     - 2.51% (17.6 mV)
   * - Power on the workload, TT
     - 127.093 mW
     - 127.099 mW, 99.5 mW of it in the SRAMs
   * - Bench runs, time
     - 12 runs, 218 s on the shared machine
     - 12 runs, 132 s on the shared machine
   * - Coverage, lines and branches
     - 94.0%, 93.2%
     - 93.9%, 93.2%
   * - Mutants, main bench
     - 25 of 30 (missed), 18 of 20 in control logic
     - 25 of 30 (missed), 17 of 20 in control logic
   * - Frozen figures (goals)
     - 1,407 added, 458 removed, 3 resized, 3 moved, 3,183 nets rerouted
     - 1,284 added (at most 1,600), 483 removed (at most 550), 5 resized (at most 10), 5 moved (at most 10), 2,981 nets rerouted (at most 3,300)

Signed-off run of the five repairs
----------------------------------

The repaired configuration then gained the two-frame run of the repaired bench as an extra bench (``[[extra_bench]]``, ``+test=frames``), as the released configuration has had since release 1.1; it counts in the coverage and mutant checks but not in the bench check, and not at a release.
Before that, the two faults of the main draw that need a second frame were put into a copy of the repaired sources by hand and ``frames`` was run on each in the simulator of the project checks: the header's frame field taken from the other tuner failed with ``tuner 1 sent frame 1 symbol 2, which the case does not expect``, bit 9 of the drift rate step held at 0 with ``stream 0 STREAM_TIMING reads 0x000c0f86, the model holds 0x000c0f85``, and the unchanged copy passed, in about 2.5 minutes each.
The mutant row then left ``signoff/pending``.

The whole sign-off of the repaired layout was run again, without ``--record``, from a clean checkout of commit 3bce4da with an empty build folder (signed-off run):

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 10"

A start on commit 05ff47f, without the extra bench, was stopped by hand after 20 minutes, in the layout stages, when the extra bench was added.
The run started at 14:58 UTC on 2026-12-24. The layouts, the change stages and the views were built again by 15:05, the sign-off command wrote its report at 18:07, and the project checks and the long runs ``signal_loss`` and ``signal_silence`` ended at 18:20.
CI ran beside it from 18:04.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 259 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 488 changes
   PASS  slack        54 of 54 items passed, 474 s
   PASS  bench        18 of 18 items passed, 3556 s
           note: the runs took 167 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 5812 s
   PASS  ir           2 of 2 items passed, 7059 s
   PASS  drc          3 of 3 items passed, 8151 s
   PASS  gatesim      24 of 24 items passed, 8336 s
   PASS  mutants      2 of 2 items passed, 10976 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chennai_ofdm_eco_repair: 31 passed; not applicable: antenna, levels, faults

The mutant check caught 27 of 30 (90%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), with one mutant set aside by rule and one proved equivalent in the control draw.
``frames`` caught mutants 1 (``tuner`` inverted in the header's frame field) and 24 (``result_rate_step[9]`` stuck at 0); survivors 2, 4 and 16 of the main draw and 94, 97 and 109 of the control draw are those of the five-repair run.
By the main bench alone the check gives 83.3%, which is what binds at a release, so this run does not show the release bars met, and none was applied.
The record check passed on all 16 figures, against the values that the timing checks renewed after the five-repair run.

Every other figure equals the five-repair run's: 51,632 synthesized cells, 60,904 placed, setup +29.3 ps and hold +3.4 ps (shift, FF), 127.1 mW, 2.51% IR drop, the frozen figures, and the project checks' figures (clk_dsp skew 51.6 ps, SLVT 4.5%, 12,467 reset samples, 16 scan chains, floorplan 40 of 40).
Coverage, now with ``frames``, is 94.1% of lines and 93.9% of branches, and the twelve bench runs took 167 s on the shared machine.
Every project check, ``signal_loss`` and ``signal_silence`` passed at the end of the same command; ``signal_return`` was added after the run's commit and is not part of it.

CI time
-------

``.ci/run`` ran on a clean checkout of commit f794064 with an empty ``HOME``, beside the sign-off run, from 09:30 to 10:57 UTC, and passed all ten steps in 87 minutes.
The mutant check took 5,210 s and the long run 1,026 s, both beside the other steps; the bench took 648 s and the early constraint checks 766 s on the loaded machine.
``.ci/run`` ran again on a clean checkout of commit 8791dd4, which adds the transform queue probe, with an empty ``HOME`` and beside the second sign-off run, from 16:32 to 18:18 UTC, and passed all ten steps in 105 minutes: the mutant check took 6,298 s and the long run 1,035 s, both beside the other steps, and the bench 628 s.
``.ci/run`` ran on a clean checkout of commit c3eab0a, which adds the null-start repair and ``signal_silence``, with an empty ``HOME`` and beside the third sign-off run, from 03:39 to 04:36 UTC on 2026-12-24, and passed all ten steps in 57 minutes: the mutant check took 3,424 s and the two long runs, side by side, 632 s, both beside the other steps; the bench took 267 s and the early constraint checks 527 s.
It ran again on a clean checkout of commit b3190ea, which adds the renewed figures, the run record and the picture, beside the timing checks' record run, from 07:08 to 07:54 UTC, and passed all ten steps in 46 minutes: the mutant check took 2,768 s and the two long runs 577 s.
``.ci/run`` ran on a clean checkout of commit 00e1845, which adds ``signal_return`` and the repaired configuration's extra bench, with an empty ``HOME`` and beside the end of the signed-off run, from 18:04 to 19:01 UTC, and passed all ten steps in 57 minutes: the mutant check took 3,417 s and the three long runs, side by side, 703 s, both beside the other steps; the bench took 265 s and the early constraint checks 472 s.
The 20-minute aim is missed.

Not done
--------

* The release bars. At a release the mutant check counts the main bench alone, which catches 25 of 30 (83.3%, bar 85%). Survivor 16 only keeps a forward request waiting longer in the loop controller, and by the Plan's schedule no input that the Interface allows changes the order or start of a transform, so no bench run can catch it; ``make repair-queue-probe`` shows the same outputs in every cycle on a staggered workload (Verification document, section Transform queue probe). Survivors 1 and 24 need a second frame, which only the two-frame extra bench reaches, a run about ten times as long as the others, which the gate-level simulation could not afford. No run of the repaired layout applied the release bars.
* In the second run the project checks and ``signal_loss`` after the sign-off command had not ended when the work was landed.
* The frame watch in ``acquisition`` cannot fail on release 1.2 within the main bench; the join is shown only by the long run.
* The long runs check tuner 1 after the return for framing only; they do not show that stream 2 tracks on the right window, and ``FFT_BUTTERFLIES`` = 2 and other seeds were not run.
* ``signal_silence`` and ``signal_return`` hold one return time each, 2,580 samples into the second piece of the silence and about 3,580 into the third on the RTL without the null-start repair. Samples 128 to 144 cycles apart with register and link traffic around the return were not run, since the bench drives one sample every 128 cycles.
* ``signal_return`` is not part of the signed-off run's commit; it ran on its own in the working checkout.
* ``make views-load`` on the views of the five repairs fails its comparison at the pass-through outputs by 0.9 ps beyond the tolerance, because the hand-off and the source constraints take reference registers on different branches of the ``clk_noc`` tree; the miss stands in ``signoff/pending``.
* The first run was made with ``--record``, and no run with ``--release``; the second and the signed-off run judged the record check.
