Release sign-off run
====================

This run built release 1.0's layout and views from a clean checkout of commit 464ee82 with an empty build folder, and judged them with every sign-off check but the gate-level simulation and with the project's own checks:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record" \
     SIGNOFF_CHECKS=lock,design,bench,coverage,mutants,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

Synthesis to the merged GDS took 3 minutes on 8 threads, the hand-off views one more, the sign-off run 2 hours 18 minutes and the project's checks 2 minutes, on a machine shared with a CI run and gate-level simulations (load average 12 to 24).
The gate-level simulation was left out because its 80 netlist runs need about 35 processor hours (Gate-level simulation time record).
The lock check reads N/A here, because a clean checkout has no lock folder beside it; CI compares the lock.

The RTL, constraints and flow are those of the second whole sign-off run, so the layout is the same and every layout figure repeated.
What changed is the bench (ten runs in place of twelve, a link stall longer than a symbol, and the controllers run's pause in shift), the hand-off views with their pin orders, which sign-off now compares with the committed ones, the locked die-area goal, and the project's checks, which now read the routed database.

Result
------

``SIGNOFF PARTIAL``: 26 checks passed, the mutant check is open, and six had nothing to judge.
Every project check passed.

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
     - clock slew 35.8 ps
   * - sdc, constrained, exceptions
     - pass
     - 88,172 timed endpoints, 48 exceptions
   * - drc
     - pass
     - no marker beyond those of stock blocks in 140 of the die's 696 windows
   * - lvs, routing, grid, macros, placement
     - pass
     - 0 router violations, 617,086 um of wire
   * - power
     - pass
     - 127.0 mW at TT on the workload, 99.5 mW of it in the SRAMs (estimate, typical SRAM views)
   * - ir
     - pass
     - 2.50% on VDD (17.5 mV), 2.32% on VSS (16.2 mV), limit 3%
   * - crossings, structure, equiv, rtl, size
     - pass
     - 5,120 crossings, 50,974 synthesized cells
   * - bench, coverage, design
     - pass
     - ten runs in 204 s, ``symbol_cycles`` 54,351, 94.07% of lines and 93.07% of branches
   * - goals
     - pass
     - die 66,315 um2 (at most 66,315), ``bench_symbol_cycles`` 54,351 (at most 60,000)
   * - rebuilt
     - pass
     - both pin orders equal the ones built from the final database
   * - mutants
     - open
     - 25 of 30 (83%, at least 85), 17 of 20 in control logic (85%)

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
     - clk_dsp skew 51.6 ps and insertion 290.5 ps at SS, 42.9 and 193.0 ps at FF; clk_noc 17.6 and 174.4 ps at SS; the same in capture mode

Lines from the report:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1438 s
   PASS  bench        16 of 16 items passed, 1868 s
           note: the runs took 204 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 5213 s
   PASS  power        5 of 5 items passed, 6687 s
   PASS  ir           2 of 2 items passed, 7141 s
   OPEN  mutants      1 of 2 items passed, 8307 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL chennai_ofdm (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record; not run: gatesim

Mutants after the run
---------------------

The two faults that need a second frame survived this run, because commit 464ee82 had no two-frame case.
The ``frames`` run, an extra bench of the mutant and coverage checks (Verification document, section Two-frame run), came in the next commits.
``.ci/run`` on a clean checkout of commit 339613f, which also removed the mutant check's pending row, passed all eight steps in about two hours, the mutant check alone taking 115 minutes with ten jobs:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6898 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   ci: mutants passed in 6901 s
   8 passed, 0 failed

The survivors are mutants 2, 4 and 16 of the whole draw and 93, 96 and 104 of the control draw, each listed with its reason in the Verification document.
At a release only the main bench counts, and it catches 25 of 30, so the release bars would still fail on the mutants.

Not run or not judged
---------------------

* gatesim: not run here; it passed afterwards in a run of its own on the same netlists and bench (Gate-level simulation time record).
* The release bars (``--release``) were not applied, because the gate-level simulation is pending.
* lock: N/A in a clean checkout; the CI run compares it.
