Hand-off views and their load
=============================

This run wrote the hand-off views from ``build/flow/12_route.odb``, the routed database whose DEF and GDS the second whole sign-off run read (the same ``final.def``), and read each view back as the SoC team would.
Its RTL, constraints and flow scripts are those of the current commit.
``make views`` took 1 minute 50 seconds on two threads, ``make clock-report`` 1 minute 27 seconds and ``make views-load`` 1 minute 45 seconds.

Causes and fixes
----------------

The mode constraints under ``constraints/`` place every port budget at the mean clock arrival through the ``at_mean_arrival`` procedure of the sign-off command's ``sdc.tcl``, which they source from its install folder.
The views used to be plain copies of them, so they did not read anywhere else.
``make views`` now reads each source file on the routed database with both corners and the hand-off SPEF loaded, and writes it again with ``write_sdc``.
Every port delay then names the register nearest the mean arrival at both corners as its reference pin.
The writer named the slow library in 808 ``set_driving_cell`` lines, which would not read in a fast-corner session, so the library name is taken off.

The views also held two netlists, the final one and the scan stitch stage's, and the latter had neither the clock tree nor the repair buffers.
Only the final routed netlist is handed over now: 11,682 scan flops in 16 chains that enter through the port buffers, 281 clock buffers and 3,662 hold buffers.

The pin orders used to be written straight into ``doc/handoff``.
They are now written under ``build/views/handoff`` from the database, ``make pin-order`` copies them into ``doc/handoff``, and sign-off's rebuilt check compares the two.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - constraints
     - copies of ``constraints/``, which source ``sdc.tcl`` from ``/opt/signoff``
     - resolved on the routed database, no sourced file, read and timed in fresh sessions
   * - netlist
     - final netlist and the stitch stage's
     - final routed netlist alone
   * - SPEF
     - written beside each timing model
     - a target of its own at each corner, read by the model and the constraints
   * - pin orders
     - committed only
     - built from the database and compared by sign-off
   * - load
     - none
     - ``make views-load`` and ``make views-load-bad``

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/views``
     - Bytes
   * - ``chennai_ofdm.gds``
     - 91,011,296
   * - ``chennai_ofdm.lef``
     - 235,928
   * - ``chennai_ofdm.v``
     - 7,695,995
   * - ``chennai_ofdm_ss.spef``, ``chennai_ofdm_ff.spef``
     - 88,096,673 and 88,096,723
   * - ``chennai_ofdm_ss.lib``, ``chennai_ofdm_ff.lib``
     - 4,119,402 and 4,326,407
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - 653,530, 286,866 and 654,022
   * - ``handoff/west_pins.csv``, ``handoff/east_pins.csv``
     - 16,715 each

The two SPEF files come from two extractions with the kit's one set of rules and differ only in the numbering of some coupling nodes.

Load
----

``make views-load`` read the final netlist with the SPEF and each mode's hand-off constraints at each corner, each in a fresh layout session, and then again with the source constraints.
No warning or error came while the hand-off files were read, and the search for paths into ``/opt/signoff`` or the build folder found none.

.. code-block:: text

   GDS: top cell chennai_ofdm, 281.664 x 235.440 um; abstract 281.664 x 235.44 um
   abstract and ss model: 281.664 x 235.440 um, 1523 signal pins in the abstract, 1523 in the model, 0 missing from the model, 0 not in the abstract

   mode     corner        setup         hold  setup (src)   hold (src)
   func     ss            +16.3        +15.9        +16.3        +16.0
   func     ff           +271.2         -0.2       +270.4         -0.2
   shift    ss           +508.2        +46.4       +508.2        +46.4
   shift    ff           +687.6         +5.6       +687.6         +5.6
   capture  ss            +16.3        +15.9        +16.3        +16.0
   capture  ff           +271.2         -0.2       +270.4         -0.2
   load_views: PASS every view read without a warning, the hand-off constraints stand alone and time the netlist as their sources do, and the model times every interface

The hand-off and source constraints agree to 3.8 ps at every port.
The largest gap is at the pass-through and soft-bit outputs at FF, because the hand-off file names one clk_noc register for both corners, and the source file picks the one nearest the mean at the corner that is timed.

The same run read the abstract and the timing model of each corner into a fresh session, under a wrapper that the script writes from the abstract's pins, and applied the functional hand-off constraints without their reference pins, derates and drivers.
The model's port slack differs from the netlist's by about the mean clock arrival, because the model counts from the clock pin and the budgets count from the mean arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface, SS
     - Setup, netlist (ps)
     - Setup, model (ps)
     - Hold, netlist (ps)
     - Hold, model (ps)
   * - samples in
     - +45.7
     - +318.2
     - +70.2
     - -155.8
   * - pass-through in
     - +226.0
     - +407.2
     - +15.9
     - -126.5
   * - pass-through out
     - +187.0
     - +49.5
     - +150.2
     - +317.4
   * - soft-bit in
     - +188.9
     - +362.6
     - +62.4
     - -77.7
   * - soft-bit out
     - +226.0
     - +92.3
     - +121.1
     - +286.7
   * - register in
     - +667.6
     - +1003.8
     - +63.7
     - -12.8
   * - register out
     - +2581.1
     - +2513.5
     - +121.8
     - +211.6

Without the hand-off exceptions the model gave -1966.7 ps at the register inputs, because the held address, write flag and data reach clk_dsp registers, and the model leaves out exceptions given with ``-to``.

``make views-load-bad`` broke a copy of the hand-off constraints, naming a clk_dsp reference register that does not exist in the functional file and sourcing ``sdc.tcl`` at the end of the shift file, and the load failed on both:

.. code-block:: text

   load_views: netlist_func_ss_handoff: [WARNING STA-0363] pin 'u_fft.no_such_register/CLK' not found.
   load_views: build/views/load_bad/sdc/shift.sdc:4619 names /opt/signoff
   views-load-bad: PASS, the load failed on a reference pin that matches nothing and on a sourced sdc.tcl

Clock figures
-------------

``make clock-report`` on the same database, with extracted parasitics and without derates:

.. code-block:: text

   clock    mode    corner  sinks   skew insertion controller   tree parasitics
   clk_dsp  func    ss      10331   51.6     290.5       35.5  255.0 extracted
   clk_dsp  func    ff      10331   42.9     193.0       21.6  171.4 extracted
   clk_dsp  capture ss      10331   51.6     290.5       35.5  255.0 extracted
   clk_dsp  capture ff      10331   42.9     193.0       21.6  171.4 extracted
   clk_noc  func    ss       1335   17.6     174.4       35.8  138.6 extracted
   clk_noc  func    ff       1335   10.5     109.6       21.7   87.9 extracted
   clk_noc  capture ss       1335   17.6     174.4       35.8  138.6 extracted
   clk_noc  capture ff       1335   10.5     109.6       21.7   87.9 extracted
   clock_report: PASS skew within 80 ps, insertion within 350 ps, controller within 50 ps and pin wire and tree within 270 ps

Every figure counts from the clock pin with the constraints' BUFx2 driver, which adds about 10 ps at SS and 5 ps at FF.
The mean arrival at the registers, which the port budgets count from, was 255.8 ps (clk_dsp), 165.3 ps (clk_noc) and 94.9 ps (clk_reg) at SS, and 164.6, 104.8 and 58.7 ps at FF, within 2 ps of sign-off's port-skew figures of the second whole run.

Rebuilt check
-------------

``signoff run signoff/chennai_ofdm.toml --only rebuilt -j 2`` compared the committed pin orders with those built here:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
           pass doc/handoff/west_pins.csv: equals build/views/handoff/west_pins.csv
           pass doc/handoff/east_pins.csv: equals build/views/handoff/east_pins.csv

In a scratch copy of the project whose west pin order had the row of ``pt_we_in[5]`` moved down by two, it failed:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail doc/handoff/west_pins.csv: differs from build/views/handoff/west_pins.csv

Open and unchecked
------------------

* With the layout tool's extraction, which the hand-off SPEF holds, functional hold at FF is -0.2 ps from ``pt_ew_in[14]`` to ``u_passthru.ew_stage[14]`` and setup at SS is +16.3 ps.
  Sign-off's own extraction of the same layout gave +1.1 ps and +29.3 ps in the second whole run, and sign-off is the judge.
  An SoC team that times the block with the hand-off SPEF will see the -0.2 ps.
  Two causes were tried on the database of the Whole sign-off run, and neither moved the figure.
  Via resistance: the technology LEF gives the cuts none, and sign-off's extraction sets them from the kit's RC values (17.2 ohm for V1 to V3); setting the same values before the layout tool's extraction left the SPEF byte for byte the same, because that extraction already prices each via (17.1 ohm on ``pt_ew_in[14]``).
  Coupling: the hand-off SPEF holds 1,071,062 coupling and 738,034 grounded capacitors, sign-off's 1,643,698 and 615,069; the layout tool's option that lists couplings by pairs of nets cut them to 384,352 and left every port slack of ``make views-load`` the same.
  The difference lies in the two extraction engines' capacitance: on ``pt_ew_in[14]`` the hand-off SPEF has 0.655 fF and no coupling, sign-off's 0.560 fF with ten couplings.
* The ten SRAM cells are empty in the GDS, because the kit has no layout for them.
* ``make signoff`` did not run ``make views`` at the time of this run, so the rebuilt check of a whole run from an empty build folder found no built pin orders and failed; it builds the views ahead of the sign-off run since, and the rebuilt check passed in the Whole sign-off run.
* The model was read only by the layout tool, in the wrapper above, and not at an SoC level.
