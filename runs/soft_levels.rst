Soft values inside their range
==============================

The exact comparison of soft values shows a one-step error of the transform or the demapper only where a value lies below the limit of 7.
Before this change every demodulating run but ``table_collision`` had 99.8% or more of its soft values at the limit, and with both tuners of ``workload`` at half level 286 soft values of tuner 1's second symbol had once differed from the model by one step.
This record plays ``workload`` at half level and at the Demapper document's nominal level on the current model and RTL, finds the cause of the old difference, and moves ``workload`` to the nominal level.

Level of the cases
------------------

At antenna gain 1 the reference model's carriers leave the transform at a median magnitude of 36 to 43 (the carrier amplitude of 13 times the front end's ``2*G`` of 3.29), 6 dB above the nominal level of 21 that the Demapper document gives, section Differential product and soft bits.
A combined pair then saturates nearly every soft value.
The document credited the amplitude with the rotator's gain ``G`` alone; its sentence now names ``2*G`` and the model gain of the nominal level, 0.5.

Runs
----

The cases were written with ``python3 -m model.cases workload --gain G --out DIR`` and played on the RTL with the simulator (four-state, ``+test=workload +cases=DIR``), on commit 2ac394f's model and RTL.
Gain 0.5 multiplies every antenna of ``workload`` by one half (half level); gain 0.49 puts the strongest antenna's carriers at 21 (nominal).

.. list-table::
   :header-rows: 1

   * - Case
     - Soft values at the limit
     - Values compared
     - Differences
     - Headers, stream registers
   * - both tuners at half level
     - none; tuner 0 between 3 and 5, tuner 1 between 3 and 6
     - 12,288
     - 0
     - 4 of 4 equal, every ``STREAM_FREQ``, ``STREAM_TIMING`` and ``STREAM_STATUS`` equal
   * - both tuners at nominal level
     - none; between 3 and 5
     - 12,288
     - 0
     - 4 of 4 equal, every stream register equal

Neither level shows a difference, on either tuner, symbol or carrier.

Cause of the old difference
---------------------------

The difference was seen before commit b0d66b5, whose model took a guard angle from every symbol and booked each inverse transform ahead of the forward transforms requested during the search.
The model of the commit before it, fed the same half-level samples, gives tuner 1's streams other frequency words than the block does (stream 2: -156 against -147, stream 3: -151 against -138, in units of 2\ :sup:`-24` cycles a sample).
Its soft values then differ from the current model's, which the RTL matches exactly, in 286 values of tuner 1's second symbol, each by one step, first at positions 1, 16, 17 and 28; tuner 0 and tuner 1's first symbol are equal.
These are the 286 values that were seen.
Both models were then traced carrier by carrier on those samples, at the transform's output (``Y``) and at the stored previous carrier (``V``) of every stream and data symbol.
Every ``V`` is equal, and so is every ``Y`` but those of tuner 1's second symbol, where 590 carriers of stream 2 and 622 of stream 3 differ by up to 3 LSB.
The difference therefore enters before the transform, with the frequency word that rotates the symbol's samples, and not in the demapper's product, limit, sum or quantizer.
It was a fault of the model, fixed by b0d66b5, and no RTL change follows from it.

Change
------

* ``workload`` plays both tuners at the nominal level (gain 0.5 on every antenna, ``NOMINAL_GAIN`` in the case generator).
  Its exact comparison now sees every soft value inside the range, on both tuners, with the headers and all twelve stream registers compared exactly.
  Its ``symbol_cycles`` figure stays at 54,351 cycles.
* The scoreboard prints, for each tuner of a run with an exact comparison, how many of the compared soft values lie at the limit.
* ``low_level`` keeps tuner 1 at full level.
  The one-step difference that first kept it there is explained above; its phases and level put the imaginary parts of stream 2's two phase-reference peak samples on either side of 1280, a boundary of the peak search's byte products, which the level sets.
* The model test of the case files bounds each case's peak sample by its strongest antenna's gain.

Saturated share of each run
---------------------------

From the bench's logs in ``signoff run signoff/chennai_ofdm.toml --only lock,design,bench,coverage -j 6`` on the changed bench (all 16 items passed).

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Tuner 0 at the limit
     - Tuner 1 at the limit
   * - ``workload``
     - ``workload``
     - 0 of 6,144 (0%)
     - 0 of 6,144 (0%)
   * - ``table_collision``
     - ``low_level``
     - 0 of 6,144 (0%)
     - 6,144 of 6,144 (100%)
   * - ``acquisition``
     - ``acquisition``
     - 3,072 of 3,072 (100%)
     - none sent
   * - ``resets``
     - ``traffic``
     - 6,144 of 6,144 (100%)
     - 4,608 of 4,608 (100%)
   * - ``backpressure``
     - ``traffic``
     - 4,000 of 4,000 (100%)
     - 3,072 of 3,072 (100%)
   * - ``antenna``
     - ``antenna_absent``
     - 6,144 of 6,144 (100%)
     - 3,072 of 3,072 (100%)
   * - ``tuner_offset``
     - ``tuner_offset``
     - 3,072 of 3,072 (100%)
     - 3,072 of 3,072 (100%)
   * - ``drift``
     - ``drift``
     - 6,133 of 6,144 (99.8%)
     - 6,138 of 6,144 (99.9%)

``regmap`` and ``controllers`` play no case.
