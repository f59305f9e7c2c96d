Runs
====

Timing is at SS (0.63 V, 100 C) with 5% OCV, in functional mode on clk_dsp, with placement parasitics; runs before the clock tree use ideal clocks.
Hold is the worst of the three modes.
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
