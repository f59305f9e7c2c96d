Soft-bit scale ECO
==================

Release 1.2 adds a soft-bit scale for each tuner (``SOFT_SCALE``, Interface document, section Soft-bit scale) and sets both tuners' ``cut`` flags on every link reset (design review case S7).
Both are made as an engineering change order on release 1.1's routed database: ``eco/rtl.patch`` and ``eco/tb.patch`` change copies of the released RTL and bench under the build folder, the patched RTL is synthesized with the release's script and settings, and the ECO stage (``make eco``, ``eco/flow.mk``) brings the logic that differs into the routed database.
The ECO has its own sign-off configuration, ``signoff/chennai_ofdm_eco.toml``, which includes the same locked limits and freezes the start's ports, pins, pin order, outline, clock tree and placement.

This record covers the first whole sign-off run of that configuration, on commit dba3ad1:

.. code-block:: sh

   make eco eco-design eco-views THREADS=4
   signoff run signoff/chennai_ofdm_eco.toml -j 14 --record

The run took 2 hours 8 minutes (18:38 to 20:46 UTC, 2026-12-21) and ended in ``SIGNOFF PASS`` with 30 checks passing.
It was made without ``--release``, because the sign-off command writes the record only in a run of its own, and in the working build folder, where the ECO stage had been built step by step; the release run from a clean checkout was made afterwards, on commit c0a2a15 (``runs/release12_signoff.rst``).

Size of the change
------------------

The frozen check's goals were bounded from the synthesized netlists before the first ECO run.
The fan-in cones of the registers that the change reads or writes (``pack``, header bits 4 to 6, ``hold_rdata``, the new fields, the packet's scale and the antenna sums) hold 836 combinational cells in release 1.1's netlist and 1,054 in the patched one, and the patched netlist has 15 more flops (50,984 against 51,424 cells in all).
At most every cell of the new cones is added, with a quarter more for repair buffers, so ``cells_added`` is held to 1,340.
At most the old cones are removed, with room for their hold buffers, so ``cells_removed`` is held to 1,000.
Sizing and moves should touch only the change's neighbours, so ``cells_resized`` is held to 500 and ``cells_moved`` to 100.
Each added or removed cell joins two or three nets, so ``nets_rerouted`` is held to 3,000.
The link-reset fix came later and added one gate's worth of logic to the cones (51,481 synthesized cells).

.. list-table:: Frozen figures
   :header-rows: 1

   * - Figure
     - Goal
     - This run
   * - ``cells_added``
     - at most 1,340
     - 324
   * - ``cells_removed``
     - at most 1,000
     - 44
   * - ``cells_resized``
     - at most 500
     - 0
   * - ``cells_moved``
     - at most 100
     - 0
   * - ``nets_rerouted``
     - at most 3,000
     - 618

Of the 324 added cells, 238 came with the changed netlist (15 of them scan flops), 12 are slew buffers, 59 setup buffers, 4 hold buffers and 11 hold buffers at the pass-through inputs.
The 44 removed cells are release 1.1's round and limit of both sums (30), its read-back multiplexer of ``hold_rdata`` bits 0 to 2, 5 and 6 (11) and its header multiplexer of ``sbf_wdata`` bits 4 to 6 (3), each listed by name with its reason in the configuration's ``[frozen]`` table.

ECO stage
---------

``make eco`` takes release 1.1's routed database to the ECO's GDS in about 2.5 minutes on four threads.
Rebuilt afterwards from an empty ECO folder, ``make eco eco-design eco-views`` took 2 minutes 8 seconds, synthesis and views included, and wrote the same synthesized netlist and a routed DEF equal byte for byte to the one that this run judged.
Each step saves a database under ``build/eco`` and is redone only when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - ``start.txt``
     - record every cell's master and place, every net's pins and the chains' order from ``build/flow/12_route.odb``
     - 58,573 start cells, which later steps lock
   * - ``2_scan``, ``3_reference``
     - swap the patched netlist's flops for scan flops with the flow's own script, and join its chains as the start's
     -
   * - ``4_netlist``
     - bring in the logic that differs, registers paired by name and the rest proved by function
     - 238 cells added (15 flops), 44 removed, none resized
   * - ``5_place``
     - legalize the new cells with every start cell locked
     - 0 start cells moved
   * - ``6_stitch``
     - put each new flop ahead of the nearest flop of a ``clk_dsp`` chain
     - chains 4, 5 and 6 at 864, 862 and 865 flops
   * - ``7_clock``
     - hang each new flop on the leaf net of the nearest register of the same tree
     - 15 flops on four leaves, within 1.7 um of a start register; no clock cell added or moved
   * - ``8_func``, ``9_shift``, ``10_capture``
     - repair slew, setup and hold to 10 ps at SS and FF in each mode, by sizing and buffering the new logic only
     - 75 buffers
   * - ``11_route``
     - fill the rows, strip the wires of every net whose pins changed, and route globally and in detail
     - 495 nets, 0 violations, 0 wiring faults
   * - ``12_hold``
     - pad functional hold to 5 ps on extracted wires with the start cells locked, route again and write the DEF
     - 11 buffers at the pass-through inputs
   * - ``final.gds``
     - merge the DEF with the cells' layouts as the flow does
     -

Before and after
----------------

Release 1.1's figures are those of its release run (``runs/release11_signoff.rst``); the ECO's are those of this run unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Synthesized cells
     - 50,974
     - 51,481
   * - Placed cells, routed
     - 59,823
     - 60,103
   * - Cell area
     - 9,085.7 um2
     - 9,119.5 um2
   * - Wire length
     - 617,086 um
     - 620,994 um
   * - Setup, func and capture, SS / TT / FF
     - +29.3 ps at SS
     - +29.3 / +193.5 / +270.7 ps
   * - Hold, func and capture, SS / TT / FF
     - +1.1 ps at FF
     - +19.1 / +11.1 / +4.9 ps
   * - Setup, shift, SS / TT / FF
     - +513.2 ps at SS
     - +513.2 / +628.0 / +689.5 ps
   * - Hold, shift, SS / TT / FF
     - +3.7 ps at FF
     - +42.4 / +20.3 / +3.6 ps
   * - Worst quantizer path, ``sum_re`` to ``pack``, SS
     - not reported
     - +88.5 ps (own timing session on this run's extraction)
   * - Functional hold at the pass-through inputs, FF, sign-off's extraction
     - +1.1 ps
     - +4.9 ps
   * - Functional hold at the pass-through inputs, FF, hand-off SPEF and constraints (``make views-load``)
     - -0.2 ps at ``pt_ew_in[14]``
     - +4.9 ps (+5.0 with the source constraints); ``pt_ew_in[14]`` at +15.5 ps
   * - Static IR drop, VDD / VSS
     - 2.50% / 2.32%
     - 2.51% (17.6 mV) / 2.32% (16.2 mV), estimates
   * - Power on the workload, TT
     - 127.016 mW
     - 127.055 mW, 99.5 mW of it in the SRAMs (estimate)
   * - Router violations, DRC markers beyond stock blocks
     - 0, none
     - 0, none
   * - Bench runs, time
     - 11, 173 s
     - 12, 223 s (shared machine)
   * - Coverage, lines and branches
     - 94.1%, 93.1%
     - 94.1%, 93.1%
   * - Mutants, main bench alone
     - 26 of 30, 17 of 20 in control logic
     - 26 of 30, 18 of 20 in control logic
   * - Gate-level simulation
     - 88 of 88 netlist runs
     - 96 of 96 (twelve runs, two netlists, four starts)

The shift-mode hold of +3.6 ps at FF is a path inside the ``clk_dsp`` controller's synchronizer, which the change does not touch.

Lines from the report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 367 s
           note: clock_tree: frozen.except allows 15 changes
           note: placement: frozen.except allows 44 changes
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  bench        18 of 18 items passed, 328 s
   PASS  slack        54 of 54 items passed, 344 s
   PASS  rtl          7 of 7 items passed, 2337 s
   PASS  routing      6 of 6 items passed, 4146 s
   PASS  power        5 of 5 items passed, 5749 s
   PASS  drc          3 of 3 items passed, 6153 s
   PASS  ir           2 of 2 items passed, 6268 s
   PASS  gatesim      24 of 24 items passed, 6983 s
   PASS  mutants      2 of 2 items passed, 7271 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chennai_ofdm_eco: 30 passed; not applicable: antenna, levels, faults, record

The mutant check's survivors are release 1.1's four (1, 2, 4 and 24, Verification document, section Surviving faults) and two in control logic (93 and 96, in the loops), none in the changed logic.

Project checks on the ECO's database
------------------------------------

``make eco-checks`` ran every project check on the ECO's routed database and passed: the four-state reset check on the patched RTL, its synthesized and its routed netlist (12,467 samples, none unknown), the scan shift through the 16 chains with their new lengths, both clock controllers, the SLVT share (4.3%), the floorplan check (40 checks) and the clock report (``clk_dsp`` 10,346 sinks, skew 51.6 ps and insertion 290.5 ps at SS, the same as release 1.1).
``make eco-faults`` failed the ``soft_scale`` run on all six broken copies of the patched RTL, as it should (Verification document, section Soft-bit scale run).

CI time
-------

``.ci/run`` on a clean checkout of commit c161dc3 with an empty ``HOME``, started after this run on a machine running nothing else, passed all nine steps in 41 minutes (20:47 to 21:28 UTC).
The new step, the ECO configuration's lock, design and bench checks on the patched copy, took 68 s, the other eight steps beside the mutant check 10 minutes, and the mutant check of the released configuration 41 minutes.

Rehearsal of the release command
---------------------------------

``make signoff THREADS=8 SIGNOFF_CHECKS=lock,design`` on a clean checkout of commit b8a157c, with an empty build folder, built release 1.1's layout and views, ran the ECO stage and wrote the ECO's views, ran both configurations' lock and design checks and every project check on both routed databases, and ended with status 0 in 5 minutes.
Its ECO DEF equals byte for byte the one that this run judged.

Open
----

* The release run, one ``make signoff`` with ``--release`` from a clean checkout, was not part of this record. It was made afterwards on commit c0a2a15, and both configurations passed (``runs/release12_signoff.rst``).
* ``make views-load`` on the ECO's views fails one of its own comparisons: at the pass-through outputs at SS the hand-off constraints give setup +187.0 ps and the source constraints +180.9 ps, 6.1 ps apart against the check's 5 ps.
  The hand-off file names one reference register for both corners (``u_passthru.ew_stage[218]``, in place of release 1.1's ``ew_stage[216]``), while the source file picks the register nearest the mean at the corner it times; the hold buffers at the pass-through inputs moved the ``clk_noc`` arrivals there by a few picoseconds.
  Both figures are far positive, and the check's tolerance was not changed.
* The bench's twelve runs take 223 s on the shared machine against the 40 s that sign-off advises.
* Power, IR drop and the paths through the SRAMs are estimates, because the SRAMs' views are typical only.
