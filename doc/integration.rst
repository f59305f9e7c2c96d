Integration notes
=================

``chennai_ofdm`` is one hard block with a single instance in the SoC.
It takes four sample streams from the digital front end on its north edge, and sends soft bits and serves the register port on its south edge.
The SoC's 2x300-bit fabric link between the audio DSP cluster and the memory controller crosses it from west to east, so its west and east neighbours connect straight through it.

The figures below come from runs on the same routed layout.
Power, IR drop and the sign-off slack are those of the second whole sign-off run, and the release sign-off run, which rebuilt the same layout from a clean checkout for release 1.0, gave the same figures.
The whole sign-off run, which rebuilt the layout once more from an empty build folder at a later commit with the same RTL, constraints and flow, ran every check, the gate-level simulation and the mutants included, gave the same figures again, and ended in ``SIGNOFF PASS``: the block is signed off.
The release 1.1 sign-off run rebuilt the same layout again from a clean checkout and an empty build folder, ran every check under the sign-off command's release bars, where the mutant check counts the main bench alone (26 of 30), gave the same layout, timing, power and IR figures, and ended in ``SIGNOFF PASS``.
Clock, port and model figures are those of the views run, which wrote the views and read them back.
Their records under ``runs/`` are titled Second whole sign-off run, Release sign-off run, Whole sign-off run, Release 1.1 sign-off run and Hand-off views and their load.
Figures that rest on the SRAMs' timing or power views, which are typical only, are estimates.

Views
-----

``make views`` writes every view into ``build/views/`` from the routed database (``build/flow/12_route.odb``), and ``make views-load`` reads them back as described below.
Neither target starts the layout flow.
Only the pin orders are committed, in ``doc/handoff/``.

Release 1.2 is release 1.1's layout changed by an engineering change order that adds the ``SOFT_SCALE`` register and the scale field of the soft-bit header (Interface document), and the repaired layout is release 1.2's changed again by five RTL repairs that add no feature.
``make repair-views`` writes the same files from the repaired database (``build/repair/12_hold.odb``) into ``build/repair/views/``, and these are the views to integrate.
The repaired layout is signed off without the release bars (repair run record, signed-off run). ``make views-load`` on its views fails its own comparison at the pass-through outputs at SS, where the hand-off constraints give a setup 5.9 ps above their sources' (+186.6 against +180.7 ps), 0.9 ps beyond its tolerance, because the two take reference registers on different branches of the ``clk_noc`` tree.
The outline, pins, pin orders, supplies and clock tree are those of release 1.1, so the figures below still hold, with these differences measured on the repaired layout (repair run record): functional hold at the pass-through inputs at FF is +4.7 ps with the hand-off views where release 1.1's gave -0.2 ps, the workload draws 127.1 mW, and the static drop on VDD is 2.51%.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``chennai_ofdm.gds``
     - the routed block with the standard cells' layouts merged in
     - the flow's GDS, unchanged
   * - ``chennai_ofdm.lef``
     - abstract: outline, signal pins, M9 supply pins, M1 to M8 blocked over the whole block
     - the routed database
   * - ``chennai_ofdm.v``
     - final scan-inserted netlist, with the clock tree, the repair buffers and the 16 chains, without taps, fillers and decaps
     - the routed database
   * - ``chennai_ofdm_ss.spef``, ``chennai_ofdm_ff.spef``
     - parasitics of the routed wires
     - the layout tool's extraction with the kit's rules
   * - ``chennai_ofdm_ss.lib``, ``chennai_ofdm_ff.lib``
     - timing model of the functional mode at SS and at FF
     - see Timing model
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - constraints of each mode, in ps and fF, standing alone
     - see Constraints
   * - ``doc/handoff/west_pins.csv``, ``doc/handoff/east_pins.csv``
     - pass-through pins of each edge from south to north, with layer and height
     - the routed database, checked so that every bit leaves at the height and on the layer where it enters

The ten SRAM cells are empty in the GDS, because the kit has no layout for its memories.
Merge their own layouts into the SoC's GDS under the same cell names (``fakeram7_2048x39``, ``fakeram7_256x256``, ``fakeram7_256x32`` and ``fakeram_256x128``).

Outline, supplies and layers
----------------------------

The block is 281.664 um wide and 235.44 um tall.
Its own cells stand at least 2.16 um (eight rows) inside that outline, so the block asks for no halo beyond it.
The abstract blocks M1 to M8 over the whole outline.
M9 is left free between the supply stripes, but the specification keeps M8 and M9 for power, so route no SoC signal across the block.

The supplies are VDD and VSS at 0.7 V (0.63 V at SS).
Their pins are the block's M9 stripes, 1.6 um wide, which run from 2.151 um to 233.289 um above the south edge.

.. list-table::
   :header-rows: 1

   * - Supply
     - Stripes
     - Left edge of stripe *k*
   * - VDD
     - 13
     - 21.36 + 20 *k* um, *k* = 0 to 12
   * - VSS
     - 14
     - 11.36 + 20 *k* um, *k* = 0 to 13

Each stripe is joined to the block's M8 mesh, 20 um apart both ways, by via stacks.
Your grid may land on a stripe anywhere along it.

On the bench's sustained workload the block draws 127.0 mW at TT, of which the SRAMs take 99.5 mW (estimate).
The static IR drop at that power is 2.50% on VDD (17.5 mV) and 2.32% on VSS (16.2 mV), against the specification's 3% per rail.
The analysis holds every M9 stripe at its supply where it crosses an M8 stripe of the same net (143 points for VDD and 168 for VSS), and gives the SRAMs the specification's 8 mW for each 2048x39 and 256x256 macro and 3 mW for the other two.
Both figures are estimates, because the SRAMs' power rests on these figures and on their Liberty.
Your drop from the bumps to the block's M9 stripes comes on top of the block's own, so budget it separately.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Provide
   * - ``clk_dsp``
     - 1048.576 MHz (512 x 2.048 MHz) from the radio PLL, the clock of the sample interface
   * - ``clk_noc``
     - 1000 MHz from the fabric PLL, the clock of both pass-through neighbours and of the soft-bit receiver
   * - ``clk_reg``
     - 200 MHz peripheral clock, the clock of the register port
   * - ``scan_clk``
     - 100 MHz at most from the test controller, low in the functional mode and throughout capture

The three functional clocks are asynchronous to each other, and the block synchronizes every crossing itself.
Its setup uncertainty (30 ps on clk_dsp and clk_noc, 150 ps on clk_reg) must cover the jitter of each source.

Each fast clock passes its controller (a clock gate and a clock mux) and then its tree.
The table gives the arrival at the block's registers and SRAM clock pins from the clock pin, with extracted wires and without derates.
The functional and capture modes use the same trees and give the same figures.
The mean is taken over the registers alone, and every port budget counts from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Controller (ps)
   * - clk_dsp
     - SS
     - 238.9
     - 255.8
     - 290.5
     - 51.6
     - 35.5
   * - clk_dsp
     - FF
     - 150.1
     - 164.6
     - 193.0
     - 42.9
     - 21.6
   * - clk_noc
     - SS
     - 156.8
     - 165.3
     - 174.4
     - 17.6
     - 35.8
   * - clk_noc
     - FF
     - 99.1
     - 104.8
     - 109.6
     - 10.5
     - 21.7
   * - clk_reg
     - SS
     -
     - 94.9
     -
     -
     -
   * - clk_reg
     - FF
     -
     - 58.7
     -
     -
     -

Every figure includes the BUFx2 that the constraints assume as each clock's driver, about 10 ps at SS and 5 ps at FF.
``make clock-report`` gives the earliest and latest arrivals and judges them against the specification's 350 ps of insertion and 80 ps of skew, and ``make views-load`` gives the means.
In test mode scan_clk reaches the registers through all three trees, at a mean of 462.8 ps (SS) and 251.5 ps (FF) in shift.

Balance your trees so that a neighbour's registers are clocked at the block's mean arrival, that is, so that the block's clock pin is reached about that much earlier than the neighbour's registers.
Any offset from that comes out of the neighbour's half of the budget.

Port budgets
------------

Every delay counts from the mean arrival of the port's clock at the block's registers.
Inputs are driven by a BUFx2_ASAP7_75t_R and outputs see 3 fF.
A minimum delay of 0 means that an input must not change before the clock edge and that an output may change as early as the edge.
The slack is the worst over the interface's ports in the views run, setup at SS and hold at FF, which bind.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - samples
     - ``smp_valid``, ``smp_i``, ``smp_q``
     - clk_dsp
     - 430 / 0
     -
     - +45.7
     - +19.3
   * - pass-through in
     - ``pt_we_in``, ``pt_ew_in``
     - clk_noc
     - 500 / 0
     -
     - +226.0
     - -0.2
   * - pass-through out
     - ``pt_we_out``, ``pt_ew_out``
     - clk_noc
     -
     - 500 / 0
     - +187.0
     - +69.2
   * - soft-bit link
     - ``sb_ready`` in, ``sb_data``, ``sb_first``, ``sb_valid`` out
     - clk_noc
     - 500 / 0
     - 500 / 0
     - +188.9 in, +226.0 out
     - +20.8 in, +50.6 out
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - clk_reg (scan_clk in capture)
     - 2000 / 0
     - 2000 / 0
     - +667.6 in, +2581.1 out
     - +24.1 in, +52.0 out
   * - scan
     - ``scan_in``, ``scan_out``
     - scan_clk, in shift
     - 2000 / 0
     - 2000 / 0
     -
     -

The register port's held address, write flag and data must also reach the clk_dsp register file within 2950 ps of their pins, which the constraints bound as a crossing.
The resets are asynchronous, and each is bounded to its synchronizer in 950 ps.

The -0.2 ps of hold at FF (``pt_ew_in[14]``) is what the hand-off SPEF gives.
Sign-off's own extraction of the same layout gives +1.1 ps of hold at FF and +29.3 ps of setup at SS over the whole block, where the hand-off SPEF gives +16.3 ps of setup.

Pass-through link
-----------------

Each direction has exactly two clk_noc register stages from pin to pin and no other logic, so the link's latency through the block is two clk_noc cycles.
The stages stand in columns at about one third and two thirds of the block's width, about 90 um apart and about 90 um from each edge.
The neighbours' budgets count from the block's mean clk_noc arrival, 165.3 ps after the pin at SS.

.. list-table::
   :header-rows: 1

   * - Segment
     - Owner
     - Budget
   * - launching flop to the input pin
     - west or east neighbour
     - 500 ps, its clock-to-output and wire included
   * - input pin to the first stage
     - block
     - the remaining 500 ps less uncertainty and setup, with 226.0 ps to spare at SS
   * - first stage to second stage
     - block
     - one clk_noc cycle
   * - second stage to the output pin
     - block
     - 500 ps, with 187.0 ps to spare at SS
   * - output pin to the capturing flop
     - east or west neighbour
     - the remaining 500 ps, less its setup and uncertainty

The stages have no reset.
After power-up their outputs are unknown until two clk_noc edges after the inputs are valid, and a reset of any domain leaves them passing data.
The pass-through flops are scan flops in the clk_noc chains, so ``pt_we_out`` and ``pt_ew_out`` carry chain data during shift, and the neighbours must ignore the link while test_mode is high.

Pin orders
----------

The pass-through pins stand on the west and east edges in the lowest 40 um of the block, on M4 and M6, one pin on every second track.
Even bits use M4 and odd bits use M6.
Bit *b* of a direction enters on one edge and leaves on the other at the same height and on the same layer.
Counting slots *n* upward on each layer, slot *n* lies at these heights above the block's south edge.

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
If a neighbour places its facing pins at the same heights and on the same layers, every link wire runs straight across the abutment.
``doc/handoff/west_pins.csv`` and ``east_pins.csv`` list every pin with its layer and height, and the exact shapes are those of the abstract.
``make pin-order`` writes them again from the routed database, and sign-off compares the committed copies with the ones that ``make views`` builds.

The other pins stand in three groups.
The samples, ``clk_dsp`` and ``rst_dsp_n`` are on the north edge within 60 um of its centre.
On the south edge the soft-bit link is within 20 um of the centre, the register port lies 25 to 80 um east of the centre, and the test, clock and reset pins lie 25 to 80 um west of it.

Resets
------

Each domain has its own active-low reset, which may be asserted and released at any time and in any order.
A reset pin is sampled on its domain's clock, so the clock must run for the reset to act.
At power-up, assert all three resets with every clock running for at least 16 cycles, then release them in any order.
The tables in the SRAMs keep their contents under every reset and are unknown after power-up until software loads them.
The Interface document gives the timing of each reset at the ports.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What you see
     - What the SoC must do
   * - ``rst_dsp_n``
     - datapath, register file, soft-bit FIFO (both sides, through its handshake)
     - samples ignored, ``sb_valid`` low, register requests other than ``TEST_CTRL`` held until the reset ends
     - keep clk_noc running so that the link recovers, drop the word on offer when ``sb_valid`` falls, expect a header with the cut flag first, and load the registers and enable the streams again
   * - ``rst_noc_n``
     - soft-bit FIFO (both sides, through its handshake)
     - ``sb_valid`` low, the pass-through unaffected
     - keep clk_dsp running so that the link recovers, drop the word on offer when ``sb_valid`` falls, and expect a header first
   * - ``rst_reg_n``
     - register port handshake and ``TEST_CTRL``
     - ``reg_ack`` low
     - hold a request until its acknowledge, which comes exactly once, and write ``TEST_CTRL`` again before the next test pattern

No port accepts a transfer while the logic behind it is in reset.
A request that meets a reset is acknowledged exactly once, and a write to a register that the reset clears must be made again after it.
In test_mode the reset synchronizers are bypassed and each domain is in reset exactly while its pin is low.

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
     - 16 chains
   * - ``scan_clk``
     - shifts every chain, low in the functional mode and throughout capture

A capture pattern runs in these steps.

1. Hold test_mode high for the whole test, and hold the resets steady around every shift and capture pulse.
2. Raise scan_en while scan_clk is low, and shift every chain on scan_clk.
   The shift loads ``TEST_CTRL`` in chain 15, whose bit 0 enables the clk_dsp controller and bit 1 the clk_noc controller.
   Set exactly one of the two bits.
3. Lower scan_en while scan_clk is low, with both PLLs running.
   The enabled controller sees the fall through its three-flop synchronizer, waits sixteen of its PLL's cycles and then gives exactly two PLL pulses, launch and capture.
   The other controller gives none.
4. Hold scan_en low for at least 100 ns, so that both pulses have passed, and keep scan_clk low.
5. Raise scan_en while scan_clk is low, and shift the result out while the next pattern shifts in.

The controllers switch their clock muxes only while both inputs are low, which is why scan_clk must stay low around both edges of scan_en.
Inside the block the fall of scan_en reaches every scan-enable pin within 7.6 ns of its pin, which the capture constraints bound, well inside the sixteen cycles of the wait.

A pattern with bit 0 set captures in the clk_dsp chains (0 to 11) and one with bit 1 set in the clk_noc chains (12 to 14).
The two domains therefore pulse in separate patterns, and that is the written reason why paths between clk_dsp and clk_noc go unchecked in capture mode.
The clk_reg chain (15) takes scan_clk in both test modes, gets no capture pulse and holds the capture-enable bits through capture.
The clk_reg logic, the paths between clk_dsp and clk_noc, the controllers' own flops and the SRAMs are not covered by the at-speed patterns, as the specification's Test section explains.

The chains below are those that the scan shift check (``make scan-shift``) traces and shifts in the final netlist.
An inverting chain gives out the complement of what entered.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Inverting
   * - 0 to 11
     - clk_dsp
     - 858, 861, 863, 859, 858, 859, 859, 860, 858, 859, 858 and 859
     - 1, 2, 3, 5, 6, 9 and 11
   * - 12 to 14
     - clk_noc
     - 446, 439 and 440
     - 13
   * - 15
     - clk_reg
     - 46
     - none

Constraints
-----------

The constraints in ``constraints/`` are the source, and the sign-off run, the layout flow and synthesis read them.
Each sources the sign-off command's ``sdc.tcl`` from its install folder, whose ``at_mean_arrival`` procedure places the port budgets at the mean clock arrival, and only this machine has that file.
``make views`` therefore reads each mode's source file on the routed database, with the hand-off SPEF and both corners loaded, and writes it again.
In the written file every port delay names one register as its reference pin, the one nearest the mean arrival at both corners (for clk_noc, ``u_passthru.ew_stage[216]$_DFF_P_/CLK``), and every other value is resolved.
The file names no library, so it reads at either corner alone.
Times are in ps and capacitances in fF, the units of the kit's Liberty.

Change the source files, never the written ones, and run ``make views`` again after every change of the layout, because the reference registers belong to this netlist.

``make views-load`` checks the written files.
It searches them for a path into the sign-off command's install or the build folder and for a sourced file, reads each into a fresh session with the final netlist and the SPEF at each corner, fails on any warning while it is read, and compares the worst slack and the port slack with those that the source file gives.
In the views run the written files read without a warning and matched their sources within 3.8 ps at every port, the gap of one reference register against one for each corner.
``make views-load-bad`` shows that the check fails on a reference pin that matches nothing and on a file that sources ``sdc.tcl``.

Timing model
------------

The model covers the functional mode, at SS (0.63 V, 100 C) and at FF.
It does not cover shift and capture, so time the test modes on the netlist with the hand-off shift and capture constraints.

Each corner's model is written in a session of its own, from the routed database, the hand-off SPEF of that corner and the hand-off functional constraints without ``set_driving_cell``, with propagated clocks.
With both corners loaded the fast model would take the slow clock-to-output and hide hold misses at the SoC, and with the driver the model would count the driver's delay into every arc.

The port arcs count from the block's clock pin.
A setup or hold arc holds the tree from the pin to the capturing register, and a clock-to-output arc the tree to the launching register.
Each clock pin also carries the earliest and the latest arrival at the block's clock sinks as ``min_clock_tree_path`` and ``max_clock_tree_path``, which a tree builder can balance to.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - clk_dsp
     - 229.0 to 278.4
     - 145.9 to 187.9
   * - clk_noc
     - 146.6 to 162.0
     - 94.7 to 104.4
   * - clk_reg
     - 80.3 to 87.4
     - 52.3 to 56.0

These are the model's figures for a 10 ps edge at the pin, without a driver.
The arcs carry the block's 5% derates, and 10% on the SRAMs, so leave the block's cell out of your own derates.
Arcs through the SRAMs rest on their typical-only views and are estimates.

The model leaves these out.

* Exceptions given with ``-to``.
  The held address, write flag and data of the register port have setup and hold arcs to clk_dsp, which stand for their crossing into the register file.
  Give them the hand-off constraints' bound of 2950 ps to clk_dsp, with no hold check, or they fail by about 2 ns.
* The loose bound of 2000 ps on the scan ports, whose arcs are therefore ordinary and tighter than the constraints make them.
* Every path inside the block, and the crossings between its clocks.
* Any arc of ``test_mode``, ``scan_en`` and ``scan_clk``, which the functional mode holds constant or leaves unclocked, and the hold of the resets, which have setup arcs only.

In the views run the model was read with the abstract under a wrapper, with ideal clocks at the block's pins and the functional hand-off constraints without their reference pins.
The input slack came out larger and the output slack smaller than the netlist's by about the mean clock arrival, because the model counts from the pin and the budgets from the mean arrival.
For the samples at SS that is +318.2 ps of setup against +45.7 ps on the netlist, and -155.8 ps of hold against +70.2 ps.
Your neighbours see the netlist's figures once your tree reaches the block's pin one mean arrival ahead of their registers.
The model has not been read at an SoC level yet.

What the neighbours must budget
-------------------------------

* Their outputs must reach the block's input pins within their budget of the clock edge, measured at the block's mean arrival, and must not change before that edge.
* The block's outputs reach their pins within 500 ps of the edge and may change as early as the edge, so their capturing flops must meet setup in the remaining 500 ps and hold against a change at the edge.
* Any offset between their tree and the block's mean arrival comes out of their half of the cycle.
* The link's latency is their own stages plus two clk_noc cycles in the block.
* The block's IR drop of 3% is its own, and the SoC's drop down to the block's M9 stripes must be budgeted on top of it.
