Bench length
============

Sign-off advises keeping all bench runs under 40 seconds together, because the gate-level simulation and the mutant check repeat them many times.
Before this change the twelve runs took 278 seconds of CPU time in sign-off's bench check, and the mutant check's netlist runs about seven times slower than the RTL.
Both figures below come from ``signoff run signoff/chennai_ofdm.toml -j 6``, with ``--only design,bench`` on commit 5ae9864 (before) and ``--only lock,design,bench,coverage`` on the bench of commit d7522b7 (after), on a machine shared with other work.

Cause
-----

Ten of the twelve runs demodulated a case of about 17,000 lines, at 128 ``clk_dsp`` cycles a line.
About 14,400 of those lines come before the first data symbol's useful part ends, and none of them can go.
A stream acquires in the first frame only from a symbol grid, which its delay line gives after one symbol of warm-up and an epoch of 4096 samples (Loop controller, section Acquisition), so a case starts 6,648 lines ahead of the null.
The null, the phase-reference symbol and the first data symbol's guard and useful part follow.
That is 1.85 million ``clk_dsp`` cycles before the first soft bit, and every further data symbol adds 2552 lines (326,656 cycles).

The RTL simulation ran at about 88,000 ``clk_dsp`` cycles a second of CPU time alone (``workload``, 2.28 million cycles in 25.9 seconds with a load average of 3) and at about 80,000 six runs at a time in sign-off.
A run that demodulates one symbol therefore takes at least 21 seconds, and 40 seconds hold fewer than two acquisitions.
Eight runs demodulate, so the 40-second figure cannot be met without a change to the design, and the RTL is frozen.

Changes
-------

* The three reset runs became one, ``resets``, which applies each reset alone in mid-traffic on a case of three expected symbols.
  ``rst_noc_n`` cuts the first packet of each tuner, ``rst_reg_n`` falls in the second symbol's traffic, and ``rst_dsp_n`` comes last, in tuner 0's third packet, because the datapath starts over.
  Every check of the three runs stays, and the second symbols must still arrive whole and exact after the link and register resets.
  The tables are read back once, at the end, because nothing writes them between the resets.
* ``acquisition`` and ``tuner_offset`` check only the first data symbol, so their cases now end after it (14,442 and 14,910 lines instead of 16,994 and 17,462).
* ``backpressure`` now holds ``sb_ready`` low for 400,000 cycles, longer than a symbol, and needs a third symbol that arrives after the stall.
  It shares the new ``traffic`` case of three symbols with ``resets``.
* ``workload``, ``antenna``, ``drift`` and ``table_collision`` keep two symbols.
  ``antenna`` drops an antenna in the second one, ``drift`` slips the windows when the second one starts, and a fault of the transform's last stage showed only in the second symbol of ``table_collision``.
  ``workload`` keeps the second symbol so that its ``symbol_cycles`` figure covers a data symbol after a data symbol as well as the one after the phase-reference symbol (54,139 and 54,351 cycles), and so that the power check keeps the same activity.

Results
-------

CPU time of each run as sign-off reported it, and the simulated time, which does not depend on the machine's load.
The CPU times of unchanged runs moved by up to 4 seconds between the two runs (``drift``: 27.9 and 31.9 seconds for the same 2.17 ms), so only the simulated time compares exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Before (ms simulated)
     - After (ms simulated)
   * - ``workload``
     - 28.1
     - 30.1
     - 2.17
     - 2.17
   * - ``acquisition``
     - 27.2
     - 26.0
     - 2.17
     - 1.86
   * - ``reset_dsp``, ``reset_noc``, ``reset_reg``
     - 25.2, 27.9, 28.5
     -
     - 1.91, 2.17, 2.19
     -
   * - ``resets``
     -
     - 36.2
     -
     - 2.53
   * - ``backpressure``
     - 28.8
     - 34.1
     - 2.17
     - 2.48
   * - ``table_collision``
     - 27.6
     - 28.5
     - 2.17
     - 2.17
   * - ``antenna``
     - 28.5
     - 28.5
     - 2.15
     - 2.15
   * - ``tuner_offset``
     - 27.8
     - 27.5
     - 2.20
     - 1.89
   * - ``drift``
     - 27.9
     - 31.9
     - 2.17
     - 2.17
   * - ``controllers``, ``regmap``
     - 0.2
     - 0.2
     - 0.01
     - 0.01
   * - total
     - 277.8
     - 243.0
     - 21.48
     - 17.43

Lines from the two reports:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 183 s
           note: the runs took 278 s in all; over 40 s makes gatesim and mutants slow

   PASS  bench        16 of 16 items passed, 210 s
           note: the runs took 243 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 252 s
   figures: bench_symbol_cycles=54351

The simulated time fell by 19%, which is 225 seconds at the earlier run's rate.
Two run slots are free, and coverage stays at 94.1% of lines and 93.1% of branches.

Open
----

* The bench still takes about six times the advised 40 seconds, for the reason above.
* The long stall was also run on the mutant check's netlist with four surviving faults (tuner 1's ``finish`` raised by any dropped product, tuner 1's first stream taken as finished at once, stream 0's pending lock held set, and stream 3's loop event held set in its phase-slope update), and it passes with each of them.
  A link stall holds back only the readout, so no product is dropped, and the first fault needs a transform that runs past its stream's deadline, which no input at a supported sample rate gives.
* The gate-level simulation and the mutant check were not run on the new bench.

Later runs
----------

* With the run ``stream_off`` the main bench has eleven runs.
  Sign-off's bench check gave 173 s for them in the release 1.1 sign-off run of commit 94e7f97, beside the rest of that run (Release 1.1 sign-off run record), which also ran the gate-level simulation and the mutant check on this bench and passed both.
