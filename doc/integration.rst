Integration notes
=================

``chennai_ofdm`` is one hard block with a single instance in the SoC.
It takes four sample streams from the digital front end on its north edge and sends soft bits and serves the register port on its south edge.
The SoC's 2x300-bit fabric link between the audio DSP cluster and the memory controller crosses it from west to east, so its west and east neighbours connect straight through it.
These notes list what you receive, what the block needs from the SoC and what its neighbours must budget.

Views
-----

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with the macros merged in
   * - LEF
     - size, pins, obstructions on M1 to M7, and the supply pins on the M9 stripes
   * - netlist
     - the scan-inserted Verilog netlist of the routed block
   * - Liberty
     - timing model of the block at the slow and fast corners, from the functional constraints
   * - SPEF
     - parasitics of the routed block
   * - constraints
     - SDC for the functional, scan shift and capture modes, with their written reasons
   * - pin orders
     - the west and east tables below, which the LEF follows

Timing figures that rest on the SRAMs' typical-only views are estimates.
The timing model gives the mean clk_noc and clk_dsp arrival at the port registers, to which every port budget refers.

Pin orders for the neighbours
-----------------------------

The pass-through pins stand on the west and east edges in the lowest 40 um of the block, on M4 and M6, one pin on every second track.
Even bits use M4 and odd bits use M6.
Bit *b* of a direction enters on one edge and leaves on the other at the same height and on the same layer.
Counting slots *n* upward on each layer, slot *n* lies at these heights above the die's south edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Slot *n* at
     - Highest slot
   * - M4
     - 0.096 um
     - 1.068 + 0.096 *n* um
     - 299, at 29.772 um
   * - M6
     - 0.128 um
     - 1.040 + 0.128 *n* um
     - 299, at 39.312 um

.. list-table::
   :header-rows: 1

   * - Layer
     - Slot (*i* = 0 to 149)
     - West edge, to and from the west neighbour
     - East edge, to and from the east neighbour
   * - M4
     - 2 *i*
     - ``pt_we_in[2i]``
     - ``pt_we_out[2i]``
   * - M4
     - 2 *i* + 1
     - ``pt_ew_out[2i]``
     - ``pt_ew_in[2i]``
   * - M6
     - 2 *i*
     - ``pt_we_in[2i+1]``
     - ``pt_we_out[2i+1]``
   * - M6
     - 2 *i* + 1
     - ``pt_ew_out[2i+1]``
     - ``pt_ew_in[2i+1]``

The west neighbour drives ``pt_we_in`` and receives ``pt_ew_out``, and the east neighbour drives ``pt_ew_in`` and receives ``pt_we_out``.
If a neighbour places its facing pins at the same heights and layers, every link wire runs straight across the abutment.
The exact coordinates are those of the LEF.

The other pins stand in three groups.
The samples, ``clk_dsp`` and ``rst_dsp_n`` are on the north edge within 60 um of its centre.
On the south edge the soft-bit link is within 20 um of the centre, the register port lies 25 to 80 um east of the centre, and the test, clock and reset pins lie 25 to 80 um west of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Provide
   * - ``clk_dsp``
     - 1048.576 MHz (512 x 2.048 MHz) from the radio PLL, the clock of the sample interface
   * - ``clk_noc``
     - 1000 MHz from the fabric PLL, the clock of both pass-through neighbours and of the soft-bit receiver
   * - ``clk_reg``
     - 200 MHz peripheral clock
   * - ``scan_clk``
     - 100 MHz at most from the test controller, low in the functional mode and throughout capture
   * - ``rst_dsp_n``, ``rst_noc_n``, ``rst_reg_n``
     - active low, asynchronous, each held low for at least 16 cycles of its domain's clock with that clock running

The three functional clocks are asynchronous to each other, and the block synchronizes every crossing itself.
The block's setup uncertainty (30 ps on clk_dsp and clk_noc, 150 ps on clk_reg) must cover the jitter of each source.
Each reset acts only while its domain's clock runs, because the reset is sampled on that clock.
The soft-bit link recovers from a reset of either of its domains only when both clk_dsp and clk_noc run.
At power-up assert all three resets with every clock running, then release them in any order.
The Interface document gives what each reset does at the ports.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``test_mode``
     - high in both test modes, static
   * - ``scan_en``
     - high in shift, low in capture
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, 0 to 11 in clk_dsp, 12 to 14 in clk_noc and 15 in clk_reg
   * - ``scan_clk``
     - shifts every chain

Shift runs on scan_clk with both clock controllers bypassed.
Keep scan_clk low around both edges of scan_en, because the controllers switch their clock muxes only while both inputs are low.
A capture pattern sets exactly one of the two capture-enable bits, which stand in chain 15 (``TEST_CTRL``).
After scan_en falls, the enabled controller waits a fixed count of its PLL's cycles and then gives exactly two pulses, launch and capture.
Hold scan_en low for at least 100 ns in each capture so that both pulses have passed.
The PLLs must run during capture, and scan_clk must not pulse.

The pass-through flops are scan flops in the clk_noc chains, so ``pt_we_out`` and ``pt_ew_out`` carry chain data during shift.
The neighbours must ignore the link while test_mode is high.
The clk_reg logic, the paths between clk_dsp and clk_noc, the controllers' own flops and the SRAMs are not covered by the at-speed patterns, as the specification's Test section explains.

Pass-through budget
-------------------

Each direction has exactly two clk_noc register stages from pin to pin and no other logic, so the link's latency through the block is two clk_noc cycles.
The stages stand at one third and two thirds of the block's width, about 90 um apart and about 90 um from each edge.
Every figure below counts from the mean clk_noc arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Owner
     - Budget
   * - launching flop to the input pin
     - neighbour
     - 500 ps, its clock-to-output and wire included
   * - input pin to the first stage
     - block
     - 1000 - 500 - 30 uncertainty - setup, about 440 ps for 90 um
   * - first stage to second stage
     - block
     - 1000 - 30 - 110 clock to output - setup, about 835 ps for 90 um
   * - second stage to the output pin
     - block
     - 1000 - 500 - 30 - 110, about 360 ps for 90 um and the output buffer
   * - output pin to the capturing flop
     - neighbour
     - the remaining 500 ps, less its setup and uncertainty

About 90 um of buffered wire takes under 100 ps at SS (estimate), so each segment inside the block keeps most of its budget.
The stages have no reset, and after power-up their outputs are unknown until two clk_noc edges after the inputs are valid.

What the neighbours must budget
-------------------------------

* Their outputs must reach the block's input pins within 500 ps of the clk_noc edge, measured at the block's mean arrival, and must not change before that edge, because the block's constraints take a minimum input delay of 0.
* The block's outputs reach their pins within 500 ps of the edge and may change as early as the edge itself, so their capturing flops must meet setup in the remaining 500 ps and hold against a change at the edge.
* Any offset between their clk_noc tree and the block's mean arrival comes out of their half of the cycle.
* The link's latency is their own stages plus two cycles in the block.
* The block's static IR drop of 3% is its own.
  The SoC's grid down to the block's M9 pins must be budgeted separately, because the two drops add.

Hand-off views
--------------

``make views`` writes every view below into ``build/views/`` from one layout database.
By default that is the final database once the flow has written it, and until then the latest stage that exists.
Set ``VIEWS_DB`` to take another one, for example ``make views VIEWS_DB=build/flow/8_cts.odb``.
The targets never start the layout flow themselves, so build the stage first.
Only the pin orders are committed, in ``doc/handoff/``, and ``make pin-order`` writes them again.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``chennai_ofdm.lef``
     - abstract with the size, the signal pins on M4 to M6, the supply pins on the M9 stripes, and every layer in use up to M8 blocked over the block
     - the database
   * - ``chennai_ofdm.v``
     - final netlist with the clock tree, the repair buffers and the scan chains, without taps, fillers and decaps
     - the database
   * - ``chennai_ofdm_scan.v``
     - scan-inserted netlist as the chains were stitched, before the clock tree and repair
     - the scan stitch stage (``6_stitch.odb``)
   * - ``chennai_ofdm_ss.lib``, ``chennai_ofdm_ff.lib``
     - timing model of the block at SS and at FF
     - the database with that corner's cell libraries and the SRAMs' typical view, timed with the functional constraints and propagated clocks
   * - ``chennai_ofdm_ss.spef``, ``chennai_ofdm_ff.spef``
     - parasitics of the routed block
     - the routed wires, extracted with the kit's rules (written only once the database is routed)
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - constraints of each mode
     - copies of the committed constraints
   * - ``chennai_ofdm.gds``
     - the routed block with the macros merged in
     - a copy of the flow's GDS, made only when the flow has written one
   * - ``doc/handoff/west_pins.csv``, ``doc/handoff/east_pins.csv``
     - pass-through pins of each edge from south to north, with layer and height above the die's south edge
     - the database, checked so that every bit leaves at the height and on the layer where it enters

M9 is left free outside the supply pins, which are the block's only shapes on it, so that the SoC's grid can land on them anywhere along the stripes.

Each corner's timing model is written in a session that has only that corner's libraries loaded.
With both corners loaded, the fast model would take the slow clock-to-output and hide hold misses at the SoC.
The model is written from a copy of the functional constraints without ``set_driving_cell``, because the model would otherwise count the assumed driver of each clock port into every arc (about 25 ps) and make hold at the block look better than it is.
The model leaves out the exceptions given with ``-to``, such as the loose bound on the scan outputs, so those arcs are timed as ordinary paths and can look tighter than the constraints make them.
Before routing, the model rests on the placement estimate of the wires, and no SPEF is written.
The kit has one set of extraction rules, so both SPEF files hold the same parasitics and differ only in the corner that was timed with them.

The constraints set the port delays from the mean clock arrival at the port registers through the ``at_mean_arrival`` procedure of the sign-off command's ``sdc.tcl``.
A tool that reads the copies must source that file too.

Clock figures
~~~~~~~~~~~~~

``make clock-report`` measures clk_dsp and clk_noc in the functional and capture modes at SS and FF, each in a session of its own, and judges them against the bounds in the specification's section Clocking budget and long paths.
It takes the rising edge at every register and SRAM clock pin of a domain, the controller's own flops included, with propagated clocks and without the constraints' derates.
Skew runs from the earliest early arrival to the latest late one, as the timer's latency report counts it.
Insertion is the latest late arrival from the clock pin.
The controller's share runs from its clock gate's input to its mux output, and the rest of the insertion is the pin wire and the tree.
Before routing the wires are estimated from the placement, and once routed they are extracted.
The table goes to ``build/views/clock/report.txt``, and the target fails on any figure over its bound, on a missing database and on a session that gives no figures.
