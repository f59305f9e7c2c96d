Clock tree and hold in the test modes
=====================================

The clock tree stage builds both fast trees from SLVT buffers and reads the constraints again with the tree built, so that port budgets count from the mean clock arrival.
It then repairs setup and hold in functional mode.
Timing here uses placement parasitics at SS, since the design is not routed yet.
The tree builder's own figures stand with the log excerpts in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from the pin (ps)
     - Skew (ps)
     - Limit
   * - clk_dsp
     - 239 to 287
     - 48
     - 350 ps, 80 ps
   * - clk_noc
     - 151 to 182
     - 32
     - 350 ps, 80 ps

Measured from the clock pins, controllers included and with the 5% derates, clk_dsp reaches its registers in 239 to 287 ps (48 ps of skew) and clk_noc in 151 to 182 ps (32 ps), within the 350 ps and 80 ps of the specification.
The trees are the same in functional and capture mode.

Hold in shift
-------------

In shift, scan_clk reaches every register through the three trees, whose insertion delays differ by about 170 ps.
The first shift constraints timed the functional ports on scan_clk against the mean arrival of all its registers, and the layout then missed hold at 850 endpoints:

.. code-block:: text

   u_regs.u_request_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  507.9  203.2 -304.7 (VIOLATED)
   reg_ack (output)                      499.4  222.4 -277.0 (VIOLATED)

Of these, 700 were output ports (600 of them the pass-through outputs) and most of the rest were input paths into the front end.
In shift every flop takes its scan input, so the functional ports neither launch nor capture a value.
The shift constraints now bound these ports by set_max_delay with their hold unchecked, as the resets already were.
A hold repair in each test mode, each reading its own constraints, then pads what remains, mostly the crossings between the trees and the chain outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold endpoints missed
     - Hold buffers added in shift
     - func WNS (ps)
     - func hold (ps)
     - shift hold (ps)
     - capture hold (ps)
   * - Ports timed on scan_clk
     - 897
     - 4,457
     - +16.3
     - +10.6
     - +11.9
     - +10.0
   * - Ports bounded
     - 21
     - 104
     - +16.3
     - +9.8
     - +9.6
     - +9.0

Not checked yet: the fast corner, routed and extracted parasitics, and the SRAM clock pins, which still share the register tree's balance.

First global route
------------------

A global route of the same layout, with a quarter of each layer's tracks kept for the detailed router, leaves 287 grid edges over that adjusted capacity, all of them horizontal and none beyond the tracks that exist.
The congestion report lists 214 crowded grid cells, and they gather around the two pass-through columns in the band, where 1,200 link wires meet 600 flops in a column 7 um wide:

.. list-table::
   :header-rows: 1

   * - Region (20 um squares, x and y of the lower-left corner in um)
     - Crowded grid cells
   * - 180, 0 and 180, 20 (east column)
     - 112
   * - 80, 0 and 80, 20 (west column)
     - 72
   * - 100, 0 to 120, 20
     - 24
   * - 60, 20 and 160, 20
     - 6

A try with a gap of one flop width between the flops of each column, which doubles the column's width, made it worse: 375 edges over the adjusted capacity, setup +6.8 ps and hold +1.4 ps.
The columns stay five flops wide.

On the global routes, functional setup is +10.3 ps and hold +3.1 ps at SS.
Detailed routing has not been run, so whether the columns route clean is open.
