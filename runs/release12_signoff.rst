Release 1.2 sign-off run
========================

This run built release 1.1's layout and views, the soft-bit scale ECO on it and the ECO's views, and then both sign-off configurations and the project's checks on both routed databases, from a clean checkout of commit c0a2a15 with an empty build folder, under the sign-off command's release bars, in one command:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --release"

``make signoff`` builds release 1.1's stages to the merged GDS and writes its hand-off views, runs the ECO stage (``make eco``) and writes the ECO's views from ``build/eco/12_hold.odb``, then runs the whole ``signoff run`` of ``signoff/chennai_ofdm.toml`` and of ``signoff/chennai_ofdm_eco.toml`` (no ``--only``, so the gate-level simulation and the mutants are in both) and the project's checks on each routed database.
With ``--release`` the mutant check counts the main bench alone.
The checkout sat beside the locked limits, so the lock check compared them.

The command ran from 22:19:47 UTC on 2026-12-21 to 00:54:42 UTC on 2026-12-22, 2 hours 35 minutes, on a machine that ran nothing else, and ended with status 0.
Both layouts, the ECO stage and both sets of views were built in about 3 minutes.
The sign-off runs took about 74 minutes each with 14 jobs. In each, the mutant check finished last: 4,444 s into the run for release 1.1 and 4,562 s for the ECO.
That is less than the 2 hours 3 and 2 hours 8 minutes of the earlier runs, mainly because the bench and the gate-level runs took about half as long on this machine: the ECO bench took 99 s here and 223 s in the ECO run.

Result
------

* ``signoff/chennai_ofdm.toml`` (release 1.1): ``SIGNOFF PASS chennai_ofdm: 30 passed; not applicable: frozen, antenna, levels, faults``.
* ``signoff/chennai_ofdm_eco.toml`` (release 1.2): ``SIGNOFF PASS chennai_ofdm_eco: 31 passed; not applicable: antenna, levels, faults``.
  It counts 31 checks where the ECO run counted 30 because the record check is judged here. That run wrote the record with ``--record`` and so did not judge it.
* Every project check that ``make signoff`` runs passed on both routed databases:
  * the four-state reset check on the RTL, the synthesized and the routed netlist;
  * the scan shift through the 16 chains;
  * both clock controllers;
  * the SLVT share;
  * the floorplan check;
  * the clock report;
  * the pin orders.
* Both record checks compared the run's 14 figures with ``runs/signoff.csv`` and found each of them within its tolerance. ``--record`` was not given, so the file was not written.
* The ECO's rebuilt check found both pin orders equal to the ones built from its routed database, and its frozen check found no change outside the except lists.

.. list-table:: Release 1.1 and 1.2, both from this run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Verdict
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 31 checks
   * - Synthesized cells, registers
     - 50,974, 11,702
     - 51,481, 11,717
   * - Placed cells, routed
     - 59,823
     - 60,103
   * - Cell area
     - 9,085.7 um2
     - 9,119.5 um2
   * - Wire length, vias
     - 617,086 um, 622,212
     - 620,994 um, 626,665
   * - Setup, func and capture, SS / TT / FF
     - +29.3 / +193.6 / +270.7 ps
     - +29.3 / +193.5 / +270.7 ps
   * - Hold, func and capture, SS / TT / FF
     - +12.7 / +6.2 / +1.1 ps
     - +19.1 / +11.1 / +4.9 ps
   * - Setup, shift, SS / TT / FF
     - +513.2 / +628.0 / +689.5 ps
     - +513.2 / +628.0 / +689.5 ps
   * - Hold, shift, SS / TT / FF
     - +42.8 / +20.5 / +3.7 ps
     - +42.4 / +20.3 / +3.6 ps
   * - Functional hold at the pass-through inputs, FF, hand-off SPEF and constraints (``make views-load`` after this run)
     - -0.2 ps at ``pt_ew_in[14]``
     - +4.9 ps (+5.0 with the source constraints)
   * - Worst slew, SS
     - 312.6 ps at ``u_loops.event_peak`` SE (at most 320)
     - 312.6 ps, the same pin
   * - Port skew of clk_dsp, SS
     - 8.4 ps (at most 47.7)
     - 8.2 ps
   * - Static IR drop, VDD / VSS
     - 2.50% (17.5 mV) / 2.32% (16.2 mV)
     - 2.51% (17.6 mV) / 2.32% (16.2 mV)
   * - Power on the workload, TT
     - 127.016 mW, 99.5 mW of it in the SRAMs
     - 127.055 mW, 99.5 mW of it in the SRAMs
   * - Router violations, opens, shorts; DRC markers beyond stock blocks
     - 0, 0 of 64,059 nets, 0; none
     - 0, 0 of 64,340 nets, 0; none
   * - Bench runs, time
     - 11 runs, 93 s
     - 12 runs, 99 s
   * - Coverage, lines and branches
     - 94.1%, 93.1%
     - 94.1%, 93.1%
   * - Mutants, main bench alone
     - 26 of 30, 17 of 20 in control logic
     - 26 of 30, 18 of 20 in control logic
   * - Gate-level simulation
     - 88 of 88 netlist runs
     - 96 of 96 netlist runs
   * - Frozen figures (goals)
     - not frozen
     - 324 added (at most 1,340), 44 removed (at most 1,000), 0 resized (at most 500), 0 moved (at most 100), 618 nets rerouted (at most 3,000)

Power and IR drop are estimates, as are the paths through the SRAMs, because the SRAMs' timing and power views are typical only.
Every figure of the ECO column equals the one from the ECO run on commit dba3ad1 (``runs/eco_signoff.rst``), and every figure of the release 1.1 column equals the one from release 1.1's release run (``runs/release11_signoff.rst``). The bench and gate-level times are the exceptions.

Lines from the ECO configuration's report (the time is when the check finished, counted from the start of that sign-off run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 163 s
           note: clock_tree: frozen.except allows 15 changes
           note: placement: frozen.except allows 44 changes
   PASS  bench        18 of 18 items passed, 164 s
           note: the runs took 99 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        54 of 54 items passed, 165 s
   PASS  rtl          7 of 7 items passed, 801 s
   PASS  ir           2 of 2 items passed, 2588 s
   PASS  routing      6 of 6 items passed, 3080 s
   PASS  drc          3 of 3 items passed, 3979 s
   PASS  gatesim      24 of 24 items passed, 4554 s
   PASS  mutants      2 of 2 items passed, 4562 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chennai_ofdm_eco: 31 passed; not applicable: antenna, levels, faults

The ECO's mutant survivors are release 1.1's four (1, 2, 4 and 24; Verification document, section Surviving faults) and 93 and 96 in control logic. None of them is in the changed logic.
Release 1.1's configuration in this run has the same four, and 93, 96 and 104 in control logic.
Fault 104 sticks ``finish_first`` of tuner 1 at 1. The ECO's main bench catches it with the ``soft_scale`` run.

The project checks on the ECO's database, from the same ``make``:

.. code-block:: text

   XPROP PASS: 12467 samples of the control outputs, none unknown
   SCAN PASS: 16 chains shift with their lengths and polarities
   occ-netlist: PASS, both controllers
   slvt_share: PASS 4.3% SLVT cells, within the specification's 32%
   check_floorplan: 40 checks, 0 failed
   clock_report: PASS skew within 80 ps, insertion within 350 ps, controller within 50 ps and pin wire and tree within 270 ps

Hand-off views read back
------------------------

``make views-load`` is not part of ``make signoff``. It was run afterwards in the same checkout, on both sets of views:

* On release 1.1's views it passed.
* On the ECO's views (``make views-load VIEWS=build/eco/views VIEWS_DB=build/eco/12_hold.odb FLOW_GDS=build/eco/final.gds``) it failed one of its own comparisons, as in the ECO run:

  .. code-block:: text

     load_views: passthru_out ss: the hand-off constraints give setup 187.012772 and hold 150.179016 ps, the source ones 180.916824 and 150.021744
     load_views: FAIL 1 faults

  The hand-off figure is the same as release 1.1's. The source constraints, which pick a reference register at the corner that they time, now give 6.1 ps less, against the check's tolerance of 5 ps.
  A timing session of its own on the ECO's views (``report_checks -format full_clock_expanded`` to the pass-through outputs, SS netlist and SPEF) found the cause.
  Both sets of constraints give the worst path, ``pt_we_out[150]``, a reference register with almost the same clock arrival:

  * release 1.1's source: ``u_passthru.ew_stage[240]``, 1150.7 ps;
  * the ECO's source: ``u_passthru.we_stage[243]``, 1150.4 ps.

  The two registers hang on different branches of the ``clk_noc`` tree, ``clkbuf_2_3`` and ``clkbuf_2_1``. The reconvergence pessimism credit against the launching flop is therefore 23.1 ps for the first and 17.2 ps for the second, and that gap is the 6 ps.
  Both figures are far positive. The tolerance was not changed, and the item stays open.

CI time
-------

``.ci/run`` ran on a clean checkout of commit c0a2a15 with an empty ``HOME``, after this run and with nothing else on the machine. It passed all nine steps in 39 minutes 15 seconds, from 01:04:24 to 01:43:39 UTC.
The time of each step:

* the mutant check, which runs beside the others: 2,355 s;
* the bench: 196 s;
* the ECO configuration's lock, design and bench: 59 s;
* the early constraint checks: 333 s;
* placement, timing, equivalence and both floorplan checks: 61 s together.

The 20-minute aim is missed, and almost all of the time is the mutant check.
