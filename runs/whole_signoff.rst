Whole sign-off run
==================

This run built the layout, the hand-off views and every sign-off result from a checkout of commit 3219ead with an empty build folder, in one command:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --record"

``make signoff`` builds every stage to the merged GDS, writes the hand-off views, runs the whole ``signoff run`` (no ``--only``, so the gate-level simulation and the mutants with the two-frame run are in it) and then the project's own checks on the routed database.
The checkout sat beside the locked limits, so the lock check compared them.
Synthesis to the merged GDS took 3 minutes 20 seconds on 8 threads, the views a few seconds more, the sign-off run 2 hours 51 minutes with 14 jobs (load average about 14 on 15 cores), and the project's checks 90 seconds: 2 hours 56 minutes in all, from 00:22 to 03:18 UTC on 2026-12-21.
``make`` ended with status 0.

Result
------

``SIGNOFF PASS``: 29 checks passed, and five had nothing to judge (no frozen blocks, no antenna rules in the kit, no hardened macro, no fault list, and the record check, which wrote its figures).
Every project check passed.
The release bars (``--release``) were not applied: under them the mutant check counts the main bench alone, which catches 25 of 30 (83.3%, bar 85%), so a release run would not pass.
``--record`` wrote the same 14 figures as the release run, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 54 of 54
     - setup +29.3 ps (func and capture, SS), hold +1.1 ps (func and capture, FF)
   * - clocks, electrical, corners, parasitics
     - pass
     - clock slew 35.8 ps, port skew of clk_dsp 8.4 ps at SS (limit 47.7)
   * - sdc, constrained, exceptions
     - pass
     - 88,172 timed endpoints, 48 exceptions
   * - drc
     - pass
     - no marker beyond those of stock blocks in 140 of the die's 696 windows
   * - lvs, routing, grid, macros, placement
     - pass
     - 0 opens, 0 shorts, 0 router violations, 617,086 um of wire
   * - power
     - pass
     - 127.0 mW at TT on the workload, 99.5 mW of it in the SRAMs (estimate, typical SRAM views)
   * - ir
     - pass
     - 2.50% on VDD (17.5 mV), 2.32% on VSS (16.2 mV), limit 3%
   * - gatesim
     - pass, 20 of 20
     - ten runs on the synthesized and the final netlist, each from three random starts and all ones: 80 netlist runs
   * - mutants
     - pass, 2 of 2
     - 27 of 30 (90%, at least 85), 17 of 20 in control logic (85%, at least 70); 83.3% and 85.0% by the main bench alone
   * - crossings, structure, equiv, rtl, size
     - pass
     - 50,974 synthesized cells
   * - bench, coverage, design
     - pass
     - ten runs in 200 s; 94.2% of lines and 93.8% of branches with the two-frame run, 94.1% and 93.1% by the main bench alone
   * - goals
     - pass
     - die 66,315 um2 (at most 66,315), ``bench_symbol_cycles`` 54,351 (at most 60,000), SRAM area 26,476 um2
   * - lock, rebuilt
     - pass
     - the locked limits equal the project's copy; both pin orders equal the ones built from the final database

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset check, RTL, synthesized and routed netlist
     - ``XPROP PASS: 12467 samples of the control outputs, none unknown``, each
   * - scan shift through the 16 chains of the routed netlist
     - pass
   * - both clock controllers on the routed netlist
     - pass, two pulses a capture and none in shift
   * - SLVT share of the routed netlist
     - 4.2% (at most 32%)
   * - floorplan check on the routed database
     - 40 checks, 0 failed
   * - clock report on the routed database
     - clk_dsp skew 51.6 ps and insertion 290.5 ps at SS (35.5 ps in the controller), 42.9 and 193.0 ps at FF; clk_noc 17.6 and 174.4 ps at SS; the same in capture mode

Lines from the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 408 s
   PASS  bench        16 of 16 items passed, 411 s
           note: the runs took 200 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 2978 s
   PASS  drc          3 of 3 items passed, 6865 s
   PASS  gatesim      20 of 20 items passed, 7279 s
   PASS  power        5 of 5 items passed, 9455 s
   PASS  ir           2 of 2 items passed, 9727 s
   PASS  mutants      2 of 2 items passed, 10206 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/ofdm_demap.sv:652: 'queue_stream == 2'(s)' stuck at 1 in 'head_drop & head_last & (queue_stream == 2'(s))', in the logic of u_demap.g_tuner[1].u_tuner.finish
           note: survivor 4 (all): rtl/ofdm_loops_stream.sv:457: bit 1 of a constant inverted in 'if (rst || !enable) begin', in the logic of u_loops.g_stream[2].u_stream.address (Yosys's $mux, pin B, bit 1 of 11)
           note: survivor 16 (all): rtl/ofdm_fft.sv:73: bit 2 of a constant inverted in 'queue_count < 4'(QUEUE_DEPTH)', in the logic of u_fft.forward_room (Yosys's $lt, pin B, bit 2 of 3)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS chennai_ofdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Cause and fix since the release run
-----------------------------------

The release run of commit 464ee82 left two checks open: the gate-level simulation, which it did not run, and the mutant check, at 25 of 30.

The gate-level simulation had never finished in a whole run.
Its cost was measured first (Gate-level simulation time record): a netlist run costs about 20 times the RTL run on the synthesized netlist and 55 times on the final one, and the time goes to the netlists' own evaluation, not to the bench or the SRAM models.
The shorter bench (ten runs, 200 s on the RTL) brought the 80 netlist runs to about 17 processor hours, within the check's time-outs.
Its one failure was a bench fault: the ``controllers`` run read scan data with its register-port and link monitors during shift, and let the domains run from shifted state before the resets; the monitors now pause in shift and the resets are asserted in test mode.
Here the check took 2 hours 1 minute beside the rest of the run.

The mutant check missed the header's frame field taken from the other tuner and bit 9 of the drift rate step, both of which need a second frame.
A two-frame case, in which tuner 1 locks a frame later and tuner 0 drifts, runs as the mutant and coverage checks' extra bench (Verification document, section Two-frame run), and catches both.
The other three survivors are explained in the Verification document.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Release run, commit 464ee82
     - This run, commit 3219ead
   * - Verdict
     - ``SIGNOFF PARTIAL``, 26 passed
     - ``SIGNOFF PASS``, 29 passed
   * - lock
     - not applicable (no lock beside a clean checkout)
     - pass
   * - gatesim
     - not run
     - pass, 80 of 80 netlist runs
   * - mutants
     - open, 25 of 30, 17 of 20 in control logic
     - pass, 27 of 30, 17 of 20
   * - bench
     - ten runs, 204 s
     - ten runs, 200 s
   * - slack, power, IR drop, DRC, LVS, goals
     - as in the table above
     - the same figures
   * - project checks
     - all pass
     - all pass, the same figures

Open
----

* At a release the mutant check counts the main bench alone, which catches 25 of 30 (83.3%, bar 85%): the two-frame run that catches the other two cannot join the main bench without making the gate-level simulation's final-netlist runs hours long.
* The bench's ten runs take 200 s against the 40 s that sign-off advises (Bench length record).
* The SRAM power and IR drop figures are estimates, since the kit's SRAM views are typical only and carry no layout.
