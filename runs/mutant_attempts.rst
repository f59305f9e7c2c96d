Surviving faults at a release
=============================

At a release only the main bench counts in the mutant check, and before this work it caught 25 of the 30 faults drawn over all modules, where the bar is 26.
Its survivors were 1 and 24, which need a second frame and which the two-frame run ``frames`` catches, 2 (tuner 1's ``finish`` raised by any stream's last dropped product), 4 (stream 2's front-end address at 2 while the stream is disabled) and 16 (the transform engine's forward queue taking a request only below two entries instead of six).
This record gives the attempts on 2 and 16 and on the two-frame run, each with what it reached.

Every attempt ran the fault by hand in a copy of the RTL, on the simulator (four-state, two threads a run), against the unchanged RTL on the same input, and compared the link words with their cycles and the stream registers.
The monitors that counted transforms and margins read the design's internal signals, in copies of the bench outside the repository.

Attempt 1: fault 16, a stream disabled while its request waits
--------------------------------------------------------------

With the fault, forward requests beyond the running transform and one queued entry wait in the loop controller, the fourth of four in the stream's own flag, which a cleared enable also clears.
Without it the engine's queue takes every request at once, so a stream disabled after its request keeps its transform.

* Tuner 0's phase-reference symbol ending 10 lines before tuner 1's first data symbol (``tuner_offset``'s tuners), stream 3 disabled 4,000 cycles after its request: with the fault stream 3's transform was lost, and tuner 0's inverse transform and both phase-reference results came 12,912 cycles earlier.
  All 772 link words, their cycles and every stream register were the same, because a phase-reference result of a tracking stream takes effect only at the end of the next symbol.
  The mirror case (tuner 0 ten lines after tuner 1, stream 1 disabled) gave the same outcome on 965 words.
* The acquisition case's tuners with tuner 1 95 lines behind tuner 0, stream 3 disabled 100 to 550 cycles after its phase-reference request: with the fault stream 2's ``STREAM_FREQ`` read 26,403 (``0x6723``), without it 26,543 (``0x67af``), the model's value.
  Tuner 1 is 3.27 carrier spacings off, and stream 2's integer-offset result, which arrived 12,913 cycles earlier with the fault, moved its 3-spacing step inside symbol 2's guard correlation, whose angle then differed (362,736 against 207,394).
  The link words were the same.

The second input became the main bench's run ``stream_off`` (case ``stream_off``), which checks streams 0 to 2's registers against the model.
On the simulator it passes on the RTL and fails with the fault (``stream 2 STREAM_FREQ reads 26403, the model holds 26543``); see the Results below for the mutant check.

Attempt 2: fault 16, most forward transforms outstanding at an inverse request
------------------------------------------------------------------------------

The fault can also let an inverse request overtake a forward request that waits in the loop controller, which needs three forward transforms outstanding when the inverse request comes.
A monitor counted them at every accepted inverse request, on offsets chosen from the schedule (forward transform 12,912 cycles, inverse 13,419, search 21,600, one stream at a time):

.. list-table::
   :header-rows: 1

   * - Input
     - At an inverse request
     - Most at any time
     - Outputs
   * - tuner 0's phase reference 10 lines before tuner 1's first data symbol
     - 2
     - 4
     - the same
   * - both phase references, tuner 1 three lines later
     - 2
     - 4
     - the same
   * - tuner 1's first data symbol 133 lines after tuner 0's phase reference
     - 2
     - 3
     - the same

In each case the two were one running and one queued.
During a search the engine runs only forward transforms, so within 21,600 cycles one of the other three streams' transforms ends; three stay outstanding only if a tuner's two antennas asked more than 8,688 cycles apart, and they were seen 8 to 248 cycles apart.
Two forward requests change places only with five transforms outstanding, which four streams with one forward transform a symbol never reach.

Attempt 3: fault 2, a dropped last product with tuner 1 in flight
-----------------------------------------------------------------

The fault raises tuner 1's ``finish`` when any stream's last product is dropped.
A tuner reads ``finish`` only in states FIRST, SECOND and DROP (``ofdm_demap_tuner``), and is in them only while a symbol of its own has products not yet written or dropped.
Products are dropped only while their own tuner is in DROP, and the demapper takes no carrier of a next symbol until every product of the current one is written or dropped (``pending`` and ``draining`` in ``ofdm_demap``), while the engine always ends a forward job with its last result.
So when a tuner-0 stream's last product is dropped, tuner 1 is in IDLE, WAIT, READY or READ, and within tuner 1 a drop happens in DROP, where the partner's bit is not read.
The fault therefore changes no output after a datapath reset under any input; only a scan load of an unreachable state could show it.

The margin between a stream's last parking write and its memory's capture deadline was measured on three inputs at 128 cycles a sample, the fastest rate:

.. list-table::
   :header-rows: 1

   * - Input
     - Smallest margin (``clk_dsp`` cycles)
     - Outputs with the fault
   * - tuner 1's phase-reference inverse request 34 cycles before tuner 0's data-symbol requests (2,279 lines apart)
     - 24,502
     - the same
   * - tuner 1 five lines ahead, four forward transforms back to back
     - 12,302
     - the same
   * - the same with tuner 1 252 cycles later
     - 11,910
     - the same

The worst case within the specification is four forward transforms back to back, about 63,500 - 4 x 12,912 cycles; no input within it dropped a product.
A deadline forced during stream 0's parking, and samples 64 cycles apart (outside the specification), did drop products, with tuner 1 in IDLE, WAIT and READ; the fault then raised tuner 1's ``finish`` and no output changed.

Fault 4 and the two-frame run
-----------------------------

Fault 4 sets the address that a disabled stream 2 gives the front end, which the front end reads only with an action, and a disabled stream's action is none; no attempt was made on it.

Faults 1 and 24 need a second frame: the two tuners' frame counts differ only once one has passed a phase-reference symbol after the other locked, and the drift rate step only acts on a phase-reference result in tracking.
``frames`` plays 216,165 lines (27.7 million ``clk_dsp`` cycles), 12.7 times a main run.
The gate-level check's binary of the final netlist from the whole sign-off run of commit 3219ead, started by hand on ``+test=frames`` from the all-ones start and stopped after 600 seconds, had presented 7,168 of the 216,165 lines and not yet 8,192.
The whole run would therefore take 4.4 to 5.0 hours of one processor from each of the four starts, against 1,130 to 1,542 seconds for ``workload`` on the same netlist; the check's time-out for a run is 40 minutes with the project's patience of 6, and a whole ``make signoff`` would pass five hours.
``frames`` therefore stays an extra bench.

Results
-------

The mutant check's own netlist of the whole sign-off run of commit 3219ead (``mutated.v``, all faults behind ``+signoff_mutant``) was compiled again with the bench of this change, from the check's command files, and ``stream_off`` run on it with Verilator: with fault 16 it fails on stream 2's ``STREAM_FREQ`` (26,403 against the model's 26,543), and with no fault it passes.
Sign-off's bench check passes all eleven runs (``signoff run signoff/chennai_ofdm.toml --only lock,design,bench,coverage -j 6``).
The release 1.1 sign-off run of commit 94e7f97 (``--release``, main bench alone) then caught 26 of 30 (86.7%, bar 85%) and 17 of 20 in control logic, with fault 16 caught by ``test=stream_off``; its survivors are 1, 2, 4 and 24 (Release 1.1 sign-off run record).
No attempt on faults 2 and 4 caught them, and faults 1 and 24 stay with the two-frame run.
