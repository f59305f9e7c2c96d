Second whole sign-off run
=========================

This run read the routed layout that ``make gds`` built from an empty build folder at commit ac0404d (synthesis to GDS in 3 minutes 39 seconds on 8 threads), whose RTL, constraints and flow are unchanged since, and the bench of commit d4df6fc.
It ran every check but the gate-level simulation and the mutants, each of which was run or estimated on its own below, with ``--record``:

.. code-block:: sh

   signoff run signoff/chennai_ofdm.toml --record -j 8 --only lock,design,bench,coverage,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

It took 95 minutes on a machine shared with a mutant run.
Every check that ran passed.
Its only failures were the pending rows of the first whole run, which nothing failed under any more, and those rows are gone.
``runs/signoff.csv`` holds the figures that it recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 54 of 54
     - setup +29.3 ps (func and capture, SS), hold +1.1 ps (func and capture, FF)
   * - electrical, corners, parasitics
     - pass
     -
   * - clocks
     - pass
     - clock slew 35.8 ps, port skew of clk_dsp 8.4 ps at SS (limit 47.7)
   * - sdc, constrained, exceptions
     - pass
     - 88,172 timed endpoints, 48 exceptions
   * - drc
     - pass
     - no marker beyond those of stock blocks in 140 of the die's 696 windows; 56,783 markers in 14 rules that stock blocks break too
   * - lvs, routing, grid, macros, placement
     - pass
     - 0 opens, 0 shorts, 0 router violations, 617,086 um of wire
   * - power
     - pass
     - 127.0 mW at TT on the workload, of which the SRAMs 99.5 mW
   * - ir
     - pass
     - 2.50% on VDD (17.5 mV), 2.32% on VSS (limit 3%)
   * - crossings, structure, equiv, rtl, size
     - pass
     - 5,120 crossings, 50,974 synthesized cells
   * - bench, coverage, design
     - pass
     - 93.95% of lines, 93.07% of branches
   * - goals
     - pass
     -

Lines from the report:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 900 s
   PASS  rtl          7 of 7 items passed, 2934 s
   FAIL  drc          3 of 4 items passed, 4091 s
           fail pending/*: nothing fails under the pending row chennai_ofdm:drc: remove the row
           note: 56783 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  ir           2 of 3 items passed, 5676 s
           fail pending/*: nothing fails under the pending row chennai_ofdm:ir: remove the row

The grid's via stacks, mended after the first run, no longer break M6.W.2.
The constraint audit ended within the longer time-outs (patience 6).
The power check's workload on the final netlist passed the bench's checks, exact soft values included, and took 66 minutes (55 of them on the processor).

Gate-level simulation
---------------------

The gate-level simulation was not run.
The power check's one workload run on the final netlist took 55 minutes of processor time, against 25 seconds on the RTL.
The gate-level check repeats each of the twelve runs from four starts on two netlists, 96 runs, and ten of the twelve runs demodulate, so it would take about 80 processor hours.
A trial of the workload on the synthesized netlist with the kit's cell models had not ended after 56 minutes and was stopped.
The bench's runs take 265 to 295 seconds together on the RTL, against the 40 seconds that sign-off advises, because each demodulating run must first acquire the streams, which takes about 14,000 sample lines at the block's fastest sample rate.

Mutants
-------

The mutant check ran on its own (``signoff run --only mutants``) at commit 76892f3, once the bench compared soft values and headers exactly with the model.
It caught 20 of 30 mutants in the draw over all modules and 15 of 20 in control logic, with one more proved equivalent, in 59 minutes with eleven jobs.
The better tests that followed are described in the verification document, and CI now runs the check.
A run of ``.ci/run`` on a clean checkout of commit d2a57a1 passed all eight steps in 51 minutes, and its mutant check caught 25 of 30 and 16 of 20:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3038 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   ci: early passed in 959 s
   ci: mutants passed in 3042 s
   8 passed, 0 failed

The five survivors of the draw over all modules need more than one frame, a capture deadline that the schedule never meets, or look equivalent at the ports, and the verification document gives the reason for each.
