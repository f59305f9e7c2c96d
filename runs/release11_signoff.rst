Release 1.1 sign-off run
========================

This run built release 1.1's layout, the hand-off views and every sign-off result from a clean checkout of commit 94e7f97 with an empty build folder, under the sign-off command's release bars, in one command:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --release"

``make signoff`` builds every stage to the merged GDS, writes the hand-off views, runs the whole ``signoff run`` (no ``--only``, so the gate-level simulation and the mutants are in it) and then the project's own checks on the routed database.
With ``--release`` the mutant check counts the main bench alone; the two-frame run is not used.
The checkout sat beside the locked limits, so the lock check compared them.
Synthesis to the merged GDS took 2 minutes on 8 threads, the views under a minute, the sign-off run 2 hours 3 minutes with 14 jobs (load average about 14 on 15 cores), and the project's checks about 2 minutes: 2 hours 6 minutes in all, from 11:42 to 13:48 UTC on 2026-12-21.
``make`` ended with status 0.

Two earlier starts of the same command on the same commit were stopped by restarts of the machine, the first after 19 checks had passed; nothing of them is used here.

Result
------

``SIGNOFF PASS`` under ``--release``: 30 checks passed, the record check included, and four had nothing to judge (no frozen blocks, no antenna rules in the kit, no hardened macro, no fault list).
Every project check passed.
The record check compared the run's 14 figures with ``runs/signoff.csv`` and found each within its tolerance; ``--record`` was not given, so the file was not written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 54 of 54
     - setup +29.3 ps (func and capture, SS), hold +1.1 ps (func and capture, FF), shift +513.2 ps and +3.7 ps
   * - clocks, electrical, corners, parasitics
     - pass
     - port skew of clk_dsp 8.4 ps at SS (limit 47.7), worst slew 312.6 ps (limit 320)
   * - sdc, constrained, exceptions
     - pass
     - 88,172 timed endpoints, 48 exceptions, each with a reason
   * - drc
     - pass
     - 258 rules on 140 of the die's 696 windows; no marker beyond those of stock blocks
   * - lvs, routing, grid, macros, placement
     - pass
     - 0 opens of 64,061 nets, 0 shorts, 0 router violations, 617,086 um of wire
   * - power
     - pass
     - 127.0 mW at TT on the workload at the nominal level, 99.5 mW of it in the SRAMs (estimate, typical SRAM views)
   * - ir
     - pass
     - 2.50% on VDD (17.5 mV), 2.32% on VSS (16.2 mV), limit 3%
   * - gatesim
     - pass, 22 of 22
     - eleven runs on the synthesized and the final netlist, each from three random starts and all ones: 88 netlist runs
   * - mutants
     - pass, 2 of 2
     - main bench alone: 26 of 30 (86.7%, at least 85), 17 of 20 in control logic (85%, at least 70)
   * - crossings, structure, equiv, rtl, size
     - pass
     - 50,974 synthesized cells; 699 of 699 outputs equal to the RTL
   * - bench, coverage, design
     - pass
     - eleven runs in 173 s; 94.1% of lines and 93.1% of branches
   * - goals
     - pass
     - die 66,315 um2 (at most 66,315), ``bench_symbol_cycles`` 54,351 (at most 60,000), SRAM area 26,476 um2
   * - lock, rebuilt, record
     - pass
     - the locked limits equal the project's copy; both pin orders equal the ones built from the final database; 14 figures equal to the recorded ones

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check, RTL, synthesized and routed netlist
     - ``XPROP PASS: 12467 samples of the control outputs, none unknown``, each
   * - scan shift through the 16 chains of the routed netlist
     - ``SCAN PASS: 16 chains shift with their lengths and polarities``
   * - both clock controllers on the routed netlist
     - pass, two pulses a capture and none in shift
   * - SLVT share of the routed netlist
     - 4.2% (at most 32%)
   * - floorplan check on the routed database
     - 40 checks, 0 failed
   * - clock report on the routed database
     - clk_dsp skew 51.6 ps and insertion 290.5 ps at SS (35.5 ps in the controller), 42.9 and 193.0 ps at FF; clk_noc 17.6 and 174.4 ps at SS; the same in capture mode

Lines from the report (the time is when the check finished, counted from the start of the sign-off run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 328 s
   PASS  bench        17 of 17 items passed, 5050 s
           note: the runs took 173 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 6028 s
   PASS  gatesim      22 of 22 items passed, 6443 s
   PASS  mutants      2 of 2 items passed, 7356 s
           note: survivor 1 (all): rtl/ofdm_demap_readout.sv:82: u_demap.u_readout.tuner inverted in '12*tuner', in the logic of u_demap.u_readout.header
           note: survivor 2 (all): rtl/ofdm_demap.sv:652: 'queue_stream == 2'(s)' stuck at 1 in 'head_drop & head_last & (queue_stream == 2'(s))', in the logic of u_demap.g_tuner[1].u_tuner.finish
           note: survivor 4 (all): rtl/ofdm_loops_stream.sv:457: bit 1 of a constant inverted in 'if (rst || !enable) begin', in the logic of u_loops.g_stream[2].u_stream.address (Yosys's $mux, pin B, bit 1 of 11)
           note: survivor 24 (all): rtl/ofdm_loops.sv:136: u_loops.result_rate_step[9] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 25)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chennai_ofdm: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check's own table gives fault 16 (``queue_count < 4'(QUEUE_DEPTH)`` with bit 2 of the constant inverted, in ``u_fft.forward_room``) as caught by ``test=stream_off``.

Cause and fix since the whole run
---------------------------------

The whole sign-off run of commit 3219ead passed every check without the release bars; under them its main bench caught 25 of 30 faults, one short of the bar, and its exact comparison of soft values saw almost only values at the limit of 7.

* The forward queue fault (16) is now caught by the main bench's run ``stream_off``, in which a stream disabled just after its phase-reference request keeps its transform only while the engine's queue has room (Surviving faults at a release record, attempt 1).
  This brings the main bench to 26 of 30.
  Faults 1 and 24 need a second frame and the two-frame run, which is too long for the gate-level simulation; faults 2 and 4 cannot be seen at the ports (Verification document, section Surviving faults).
* ``workload`` plays both tuners at the Demapper document's nominal carrier level, so that its exact comparison sees every soft value inside the range, with the headers and all twelve stream registers compared exactly (Soft values inside their range record).
  The 286 differing soft values once seen at half level were a fault of the reference model, fixed before commit 3219ead; the current model and RTL give no difference at half or nominal level, so no RTL change followed and no ECO was made.
* The workload's power moved from 127.022 to 127.016 mW with the lower level, and ``runs/signoff.csv`` was renewed with it before this run.

The RTL, the constraints and the flow are those of release 1.0, so the layout is the same and every layout, timing, power and IR figure repeated.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Whole run, commit 3219ead
     - This run, commit 94e7f97
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed, release bars not applied
     - ``SIGNOFF PASS`` under ``--release``, 30 passed
   * - mutants, main bench alone
     - 25 of 30 (83.3%), 17 of 20 in control logic
     - 26 of 30 (86.7%), 17 of 20
   * - mutants with the two-frame run
     - 27 of 30, 17 of 20
     - not counted at a release
   * - bench
     - ten runs, 200 s
     - eleven runs, 173 s
   * - coverage, main bench
     - 94.1% of lines, 93.1% of branches
     - 94.1% and 93.1%
   * - gatesim
     - 80 of 80 netlist runs, done 2 hours 1 minute into the run
     - 88 of 88 netlist runs, done 1 hour 47 minutes into the run
   * - power on the workload
     - 127.0 mW (full-level case)
     - 127.0 mW (nominal-level case)
   * - slack, IR drop, DRC, LVS, goals, project checks
     - as in the table above
     - the same figures
   * - whole ``make signoff``
     - 2 hours 56 minutes
     - 2 hours 6 minutes

CI time of the release commit
-----------------------------

``.ci/run`` on a clean checkout of commit 94e7f97 with an empty ``HOME``, started by hand after this run on a machine running nothing else, passed all eight steps in 59 minutes (14:35 to 15:35 UTC).
The steps beside the mutant check took 14 minutes (bench 300 s, placement flow 43 s, early sign-off 461 s); the mutant check took 59 minutes with ten jobs and caught 28 of 30 with the two-frame run, 26 of 30 by the main bench alone, and 17 of 20 in control logic.

Open
----

* The bench's eleven runs take 173 s here against the 40 s that sign-off advises (Bench length record).
* Faults 1 and 24 are caught only by the two-frame run, which is not counted at a release; faults 2 and 4 are explained in the Verification document as not observable at the ports.
