Runs
====

Timing is at SS (0.63 V, 100 C) with 5% OCV, in functional mode on clk_dsp, with placement parasitics, or with parasitics extracted by sign-off where marked; runs before the clock tree use ideal clocks.
Hold is the worst of the three modes, at SS until the fast corner was added, then at every corner.
Area is that of the standard cells, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis
     - synthesis
     - 53,257
     - -953 (estimate)
     -
     -
     -
     -
     - 7,429
     - first_synthesis.rst
   * - Register port bound
     - synthesis
     - 54,392
     - +4 (estimate)
     -
     -
     -
     -
     - 7,516
     - first_synthesis.rst
   * - First placement
     - detailed placement
     - not recorded
     - -51.4
     - -585.5
     - -9.3 (shift)
     - 0.10
     - not routed
     - not recorded
     - first_placement.rst
   * - Setup repair at placement
     - detailed placement
     - 58,390
     - +31.2
     - 0
     - -9.2 (shift)
     - 0.10
     - not routed
     - 7,823
     - first_placement.rst
   * - Current RTL, placed
     - detailed placement
     - 54,226
     - +40.5
     - 0
     - -5.0 (shift)
     - 0.10
     - not routed
     - 8,020
     - first_placement.rst
   * - Clock tree, test-mode hold repair
     - clock tree
     - 54,976
     - +16.3
     - 0
     - +9.0 (capture)
     - 0.10
     - not routed
     - 8,122
     - clock_tree.rst
   * - First global route
     - global route
     - 54,976
     - +10.3
     -
     - +3.1 (func)
     - 287 edges over the 25% reserve, none over the tracks
     - not routed in detail
     - 8,122
     - clock_tree.rst
   * - First routed layout, first whole sign-off
     - GDS
     - 58,654
     - +35.7 (extracted)
     - 0
     - -14.3 (shift, FF)
     - 298 edges over the 25% reserve
     - 0 (router); 230 M6.W.2 markers in the deck
     - 8,891
     - routing.rst
   * - Ports buffered, hold and slew margins, grid stacks mended
     - GDS
     - 59,823
     - +29.3 (extracted)
     - 0
     - +1.1 (func, FF)
     - 66 edges over the 25% reserve
     - 0 (router); deck not run
     - 9,086
     - routing.rst
   * - Second whole sign-off, every check but gate-level simulation and mutants
     - GDS
     - 59,823
     - +29.3 (extracted)
     - 0
     - +1.1 (func, FF)
     - 66 edges over the 25% reserve
     - 0 (router); none beyond stock blocks in the deck
     - 9,086
     - second_signoff.rst
   * - Release 1.0 sign-off from a clean checkout, every check but gate-level simulation
     - GDS and hand-off views
     - 59,823
     - +29.3 (extracted)
     - 0
     - +1.1 (func, FF)
     - the same global route as the second whole run, 61 entries in its congestion report
     - 0 (router); none beyond stock blocks in the deck
     - 9,086
     - release_signoff.rst
   * - Whole sign-off from an empty build folder, every check: ``SIGNOFF PASS``
     - GDS and hand-off views
     - 59,823
     - +29.3 (extracted)
     - 0
     - +1.1 (func, FF)
     - the same global route as the second whole run
     - 0 (router); none beyond stock blocks in the deck
     - 9,086
     - whole_signoff.rst
   * - Release 1.1 sign-off from a clean checkout under the release bars (``--release``): ``SIGNOFF PASS``
     - GDS and hand-off views
     - 59,823
     - +29.3 (extracted)
     - 0
     - +1.1 (func, FF)
     - the same global route as the second whole run
     - 0 (router); none beyond stock blocks in the deck
     - 9,086
     - release11_signoff.rst
   * - Soft-bit scale ECO on release 1.1's routed database, whole sign-off of its own configuration with ``--record``: ``SIGNOFF PASS``
     - GDS and hand-off views
     - 60,103
     - +29.3 (extracted)
     - 0
     - +3.6 (shift, FF)
     - incremental route of 495 nets
     - 0 (router); none beyond stock blocks in the deck
     - 9,120
     - eco_signoff.rst
   * - Release 1.2 sign-off from a clean checkout under the release bars (``--release``), both configurations: ``SIGNOFF PASS`` for each
     - GDS and hand-off views of both
     - 60,103
     - +29.3 (extracted)
     - 0
     - +3.6 (shift, FF)
     - the ECO stage rebuilt from release 1.1's database, incremental route of 495 nets
     - 0 (router); none beyond stock blocks in the deck
     - 9,120
     - release12_signoff.rst
   * - Repairs of release 1.2 from a clean checkout (``--record``): ``SIGNOFF FAIL`` on mutants alone (25 of 30), ``OPEN`` with the pending row
     - GDS and hand-off views of the repaired layout
     - 61,052
     - +29.3 (extracted)
     - 0
     - +3.9 (shift, FF)
     - the repair stage on release 1.2's database, incremental route of 2,679 nets
     - 0 (router); none beyond stock blocks in the deck
     - 9,195
     - repair_signoff.rst
   * - Five repairs from a clean checkout (commit c3eab0a): ``SIGNOFF FAIL`` on the record check, mutants open with the pending row (25 of 30)
     - GDS and hand-off views of the repaired layout
     - 60,904
     - +29.3 (extracted)
     - 0
     - +3.4 (shift, FF)
     - the repair stage on release 1.2's database, incremental route of 2,981 nets
     - 0 (router); none beyond stock blocks in the deck
     - 9,190
     - repair_signoff.rst
   * - Five repairs from a clean checkout with the two-frame extra bench (commit 3bce4da): ``SIGNOFF PASS``, mutants 27 of 30
     - GDS and hand-off views of the repaired layout
     - 60,904
     - +29.3 (extracted)
     - 0
     - +3.4 (shift, FF)
     - the repair stage on release 1.2's database, incremental route of 2,981 nets
     - 0 (router); none beyond stock blocks in the deck
     - 9,190
     - repair_signoff.rst
