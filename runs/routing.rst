Routing, GDS and the first whole sign-off
=========================================

The layout now runs on from the global route to a detailed route on M2 to M7, with fill cells in every row, an antenna check, the routed DEF and a GDS merged by KLayout.
The router's own log lines stand with the excerpts in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``8_cts``
     - ``flow/clock_tree.tcl``
     - builds the register trees without the SRAMs, gives each SRAM a leaf buffer of its own, repairs setup, then hold at SS and FF
   * - ``9_shift_hold``, ``10_capture_hold``
     - ``flow/test_hold.tcl``
     - hold in each test mode at SS and FF, 20 ps in hand
   * - ``11_groute``
     - ``flow/global_route.tcl``
     - global route, then slew, setup and hold repair on its parasitics at both corners, and an incremental route of what moved
   * - ``12_route``
     - ``flow/detail_route.tcl``
     - fill and decap cells, detailed route, antenna check and repair, wiring check
   * - ``final.def``, ``final.gds``
     - ``Makefile``
     - the DEF that sign-off reads, and the GDS merged from it and the kit's cell layouts

From the placed database, the stages to the GDS take about 8 minutes on 8 threads, of which the detailed route takes under a minute.
``make signoff`` builds every stage from an empty build folder and then runs the whole sign-off and ``make -k checks``.

SRAM pins off the tracks
------------------------

The first detailed route stopped before routing, because the router found no way into any of the 2,766 SRAM pins.
The SRAM pins sit 0.012 um above a multiple of the 0.048 um M4 track pitch, and the floorplan had put each macro's lower edge on a row, which is not on that pitch.
The floorplan now puts each lower edge on the 0.048 um pitch from the die's origin.
A capture macro then stands at most 0.048 um below the core's north edge, within the floorplan check's 0.27 um.

SRAM clocks
-----------

The tree builder had given each SRAM a buffer of its own on a level apart from the registers.
The clock tree stage now takes the SRAMs' clock pins off their nets before the tree is built.
It then gives each SRAM a BUFx12f leaf beside its clock pin, driven from the net that drives the register leaf nearest to the pin, so that the SRAMs take the registers' depth.
A first try that joined each SRAM to the nearest register leaf net put 464 ps of insertion on u_cap0, whose nearest leaf was 135 um away and also drove u_cap1, so the SRAM's own leaf was kept.

The clock report (``make clock-report``) on the routed layout, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Skew (ps)
     - Insertion (ps)
     - Controller (ps)
     - Pin wire and tree (ps)
   * - clk_dsp
     - SS
     - 51.6
     - 290.5
     - 35.5
     - 255.0
   * - clk_dsp
     - FF
     - 42.9
     - 193.0
     - 21.6
     - 171.4
   * - clk_noc
     - SS
     - 17.6
     - 174.4
     - 35.8
     - 138.6
   * - clk_noc
     - FF
     - 10.5
     - 109.6
     - 21.7
     - 87.9

The figures are the same in func and capture, and every one is within the specification's bounds of 80 ps skew, 350 ps insertion, 50 ps in the controller and 270 ps for the pin wire and tree.

Pass-through columns at global route
------------------------------------

Each direction's two link stages had stood in two columns, five flops to a row, from the core's south edge up to 32 um.
Every flop takes its data wire from one side and sends its output to the other, so each row of a column ends about ten horizontal wires in 0.27 um, and the gcells inside the columns ran over the share of tracks that the global route leaves.
Spreading the flops evenly over the band's 148 rows, four or five to a row, cut the crowded edges by more than half.
Splitting each column into one column for each stage, 12 um apart, means that every column ends wires from one side only, which cut them again.

.. list-table::
   :header-rows: 1

   * - Layout of the columns
     - Edges over the adjusted capacity
     - Setup at global route (ps)
     - Hold at global route (ps)
   * - Two columns, five flops a row, up to 32 um
     - 298
     - +12.2
     - -7.5
   * - Two columns over the band's 40 um
     - 119
     - +32.0
     - +5.8
   * - Four columns, one a stage, over the band
     - 91
     - +40.6
     - +6.6
   * - Same, with the register port's pins drawn together
     - 86
     - +19.7
     - +7.2
   * - Same, with soft blockages over the columns
     - 104
     - +33.3
     - +8.0
   * - Four columns, ports buffered, grid mended
     - 89
     - +28.1
     - +20.0
   * - Same, with scan enable's port buffer (the routed layout)
     - 66
     - +15.2
     - +20.0

The last two tries were taken back.
Every crowded edge is over the adjusted capacity by one or two tracks, and none is over the tracks that exist.
Most of those left lie in the column of ``ew_stage`` at about 181 um, where the loop controller's logic also stands.
The detailed route ended with no violation on each of these layouts, so the remaining crowding was not pursued further.
Setup and hold above are the router's estimates at SS and FF together, after repair on the global routes.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fill, decap and taps
     - 59,823
   * - Cell area
     - 9,086 um2
   * - Router violations
     - 0
   * - Antenna violations
     - 0 (the kit has no antenna rules)
   * - Opens and dead ends in the wiring check
     - 0
   * - Setup, SS, estimated from the routes
     - +12.8 ps
   * - Hold, SS and FF, estimated from the routes
     - +19.1 ps

First whole sign-off run
------------------------

The first whole run (``signoff run signoff/chennai_ofdm.toml``) read the first routed layout, before the fixes below.
It started as soon as the GDS existed, on a machine shared with other runs, and had not given its verdict when this record was written, after more than two hours, because the mutant runs were still going.
The checks that had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - lock, design, size, structure, placement, grid, corners, macros
     - pass
     -
   * - equiv, rtl, parasitics, lvs, routing, antenna
     - pass
     - only their stale pending rows (rtl: 505 of 37,208 compare points rest on 20,000 random cycles)
   * - drc
     - open
     - 230 markers of M6.W.2 in the grid's via stacks; 63,032 markers in 15 rules that stock blocks break too; 140 of 696 windows checked
   * - slack
     - open
     - hold, func and capture: -10.7 ps at SS, -8.7 at TT, -13.0 at FF, pt_ew_in[32] to ew_stage[32]; shift: -5.1 ps at TT and -14.3 at FF, scan_in[6] to a chain's first flop
   * - electrical
     - open
     - 316 scan-enable pins of the pass-through flops at 0.45 ns slew (limit 0.32) in every mode and corner; 298 ports with no buffer
   * - crossings
     - fail
     - reset/rst_dsp_n: rst_noc_n reaches u_sbfifo.rd_ack and 78 more flops through logic that synthesis added
   * - bench, coverage
     - fail, error
     - test=tuner_offset: streams 0 and 2 end with timing 0x00020020 and 0xfffe0060; coverage stops at that run
   * - sdc, exceptions, constrained, clocks
     - error
     - the constraint audit timed out at 60 minutes, 754 of 1,501 ports done
   * - power, ir
     - open
     - the workload on the final netlist had no verdict after 40 minutes
   * - gatesim
     - open
     - every run had no verdict after 20 minutes

Lines from the report:

.. code-block:: text

   OPEN  slack        46 of 54 items passed, 827 s
           fail hold/func/FF: -0.012969 ns (at least 0), pt_ew_in[32] to u_passthru.ew_stage[32]$_DFF_P_/D; 79 of 24743 endpoints miss, by 0.4261 ns in all
   OPEN  electrical   9 of 19 items passed, 794 s
           fail slew/func/SS: 316 pins over; worst u_passthru.pt_ew_out[1]$_DFF_P_/SE 0.4505 ns (at most 0.32)
           fail port_buffers: 298 ports meet logic with no buffer or pad between: pt_ew_in[104], pt_ew_in[106], ...
   OPEN  drc          3 of 4 items passed, 7434 s
           fail rule/M6.W.2: 230 of 'Max. vertical width of M6 : 640nm' at (121.45, 82.16) in chennai_ofdm, ...; stock blocks have none
   ERROR sdc          0 of 1 items passed, 4386 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The crossing and the tuner_offset run are in the RTL, which other changes address.

Fixes after the run
-------------------

Each miss of the layout had one cause, and each fix went into the flow:

* The pass-through inputs met hold by only the flow's 5 ps margin on estimated wires, and extracted wires took up to 15 ps more. The hold repairs after the tree, in the test modes and on the global routes now keep 20 ps in hand.
* Nothing repaired slew after placement, and the scan-enable nets into the pass-through columns grew with the routes. Slew is now repaired on the global routes with a fifth of the limit in hand.
* The ports had no buffers of their own. Placement now buffers every port, and scan enable, which port buffering leaves out under case analysis, gets a buffer by name.
* The grid's stacks from M5 to M8 were as tall as the 1.6 um M8 stripes, so their M6 pads were 1.5 um tall. The stacks now have at most seven rows of cuts, which leaves pads of 0.52 um (the database's via shapes, 46 by 522 nm and 54 by 500 nm on M6).

Timing and limits of the routed layout, by ``--only electrical,slack`` on the final DEF, extracted by sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +29.3
     - +12.7
   * - func
     - TT
     - +193.6
     - +6.2
   * - func
     - FF
     - +270.7
     - +1.1
   * - capture
     - SS
     - +29.3
     - +12.7
   * - capture
     - FF
     - +270.7
     - +1.1
   * - shift
     - SS
     - +513.2
     - +42.8
   * - shift
     - FF
     - +689.5
     - +3.7

TNS is 0 in every mode and corner, slack passes all 54 items and electrical all 19.
The same layout without the scan-enable buffer also passed lvs and routing by ``--only``.
Capture is timed alike to func because the same trees clock it.

Static IR drop
--------------

The specification makes each supply's M9 stripes the block's pins, and the SoC may join a stripe anywhere along it.
``[power] sources`` therefore feeds each rail on all its M9 stripes, at every crossing with an M8 stripe of the same net, where the via stacks into the mesh stand: 143 points for VDD, from 22.16 um at a 20 um pitch both ways, and 168 for VSS, from 12.16 um.
The macros draw the specification's powers through ``[power] macro_mw`` of the limits file.

The drop has not been measured yet.
The ir check needs the workload's power on the final netlist, and that simulation timed out in the first whole run.
A run of its own with six times the time-out was still simulating the workload when this record was written.

Not checked
-----------

* DRC on the mended grid: the deck has not been run since the via stacks changed.
* IR drop, power and gate simulation: the workload and gate-level runs did not end within their time-outs.
* The constraint audit (sdc, exceptions, constrained, clocks) on the routed layout: it timed out in the first whole run and had not ended in a later one.
* The mutant, goals and record checks of the first whole run, which had not ended.
* The first whole run was not made with ``--record``, so ``runs/signoff.csv`` does not exist yet.
