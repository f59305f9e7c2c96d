Project checks on the routed database
=====================================

``make signoff`` runs ``make -k checks`` after the sign-off command, and every check in that list now reads the routed database ``build/flow/12_route.odb`` or the netlist written from it, except the reset check on the RTL and on the synthesized netlist.
The netlist is written by ``scripts/write_scan_netlist.tcl`` into ``build/checks/final/12_route.v`` with ``scan_out`` on the ports and without taps, fillers and decaps.
The checks name the database by its full path, which no rule of the flow makes, so a check never starts the layout flow and fails when the database is missing.
The placed variant of the floorplan check stays in CI on ``build/flow/7_place.odb``.

This run read the routed database that the flow built from the layout inputs of commit c8056a1.
The only later change under ``flow/``, ``constraints/`` and ``rtl/`` is to the picture script, and the file hashes in every stage stamp still matched.
The checks are those of commit b5045c1.
Each target ran alone with ``-o build/flow/1_synth.v``, so that make did not look at the synthesis stamp, with two threads for the simulator and the layout tool.
Times are wall-clock on a shared machine, with the routed netlist, the chain list and the extracted controllers already written.
From an empty ``build/checks``, ``make -k checks`` took 178 s and exited with 2, and ``make -k checks-bad`` took 149 s and exited with 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result line
     - Time (s)
   * - ``xprop-rtl``
     - RTL
     - ``XPROP PASS: 12467 samples of the control outputs, none unknown``
     - 2
   * - ``xprop-netlist``
     - ``build/flow/1_synth.v``
     - ``XPROP PASS: 12467 samples of the control outputs, none unknown``
     - 6
   * - ``xprop-final``
     - routed netlist
     - ``XPROP FAIL: 74802 unknown samples or failed accesses`` while ``scan_out`` was sampled, then ``XPROP PASS: 12467 samples of the control outputs, none unknown``
     - 8
   * - ``scan-shift``
     - routed netlist
     - ``SCAN PASS: 16 chains shift with their lengths and polarities``
     - 8
   * - ``occ-netlist``
     - both controllers of the routed netlist
     - ``occ-netlist: PASS, both controllers``
     - 2
   * - ``slvt-share``
     - routed netlist
     - ``slvt_share: PASS 4.2% SLVT cells, within the specification's 32%``
     - 23
   * - ``check-floorplan-final``
     - ``12_route.odb``
     - ``check_floorplan: 40 checks, 0 failed``
     - 4
   * - ``clock-report-final``
     - ``12_route.odb``
     - ``clock_report: PASS skew within 80 ps, insertion within 350 ps, controller within 50 ps and pin wire and tree within 270 ps``
     - 99

The clock figures, in ps, with extracted parasitics:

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

Lines of the floorplan check on the routed database:

.. code-block:: text

   pass  starting utilization: 52.9% of 277.3 x 231.1 um, target 53% unless the macro stack of 226.0 um sets the height
   info  cell utilization: 55.5% in this database, cells and macros without 133089 taps, fillers and decaps, not judged
   pass  SLVT share: 2499 of 59823 cells, 4.2%, limit 32%
   pass  macro halos: 0 cells within 2 um of a macro
   pass  signal wires: shapes and vias on M2 M3 M4 M5 M6 M7, 0 above M7
   pass  scan chains: clk_dsp 12 chains (858/861/863/859/858/859/859/860/858/859/858/859 flops), clk_noc 3 chains (446/439/440 flops), clk_reg 1 chains (46 flops); 0 scan flops off the chains, 0 in the controllers;

Broken inputs
-------------

Each bad-input target was run once on a copy of the routed database or netlist, and each check failed on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Failure seen
     - Time (s)
   * - ``xprop-bad``
     - ``ofdm_regs.sv`` without the reset of ``reg_ack``
     - ``FAIL reg_ack unknown``
     - 3
   * - ``xprop-final-bad``
     - routed netlist with the data input of the ``reg_ack`` flop tied to x
     - ``reg_ack unknown in 26102 samples``, no acknowledge for the first read
     - 13
   * - ``scan-shift-bad``
     - routed netlist with the scan input of chain 5's second flop tied low
     - ``chain  5  clk_dsp    859 flops  inverting  204 bits compared, 107 wrong``
     - 9
   * - ``occ-bad``
     - clk_dsp controller of the routed netlist with its gate enable tied high
     - ``capture with enable 1: 55 PLL, 0 scan and 0 other edges, expected 2 PLL and 0 scan``
     - 2
   * - ``slvt-share-bad``
     - routed netlist with every RVT cell turned into SLVT
     - ``slvt_share: FAIL 88.8% SLVT cells``
     - 23
   * - ``check-floorplan-final-bad``
     - routed database with the twiddle table turned R180, ``smp_valid[0]`` on the south edge and ``sb_valid`` rerouted on M8
     - ``FAIL`` on the orientation, the halos (4388 cells), the pin sides and ``signal wires: ... 1 above M7``
     - 8
   * - ``clock-report-bad``
     - the routed figures against a skew bound of 10 ps
     - ``FAIL 8 misses``
     - 103

On the routed netlist the scan chain's first flop sits behind a port buffer, so the cut is now made by ``tests/scan/cut_chain.tcl``, which follows the chain through buffers to its second flop.

Reset check on the routed netlist
---------------------------------

``xprop-final`` fails because six chain outputs are unknown from the release of the resets to the end of the run:

.. code-block:: text

   xprop: scan_out[1] unknown in 12467 samples
   xprop: scan_out[2] unknown in 12467 samples
   xprop: scan_out[3] unknown in 12467 samples
   xprop: scan_out[5] unknown in 12467 samples
   xprop: scan_out[7] unknown in 12467 samples
   xprop: scan_out[8] unknown in 12467 samples

The RTL and the synthesized netlist tie ``scan_out`` low, but after stitching each ``scan_out`` bit carries the last flop of its chain in every mode.
Those six chains end on datapath flops without reset (``u_fft.u_butterfly.u_cmul.t_im[1]``, ``u_phaseref.u_feed.entry[0][19]``, ``u_capture.address[0][5]``, ``u_phaseref.u_peak.im_low[4]``, ``u_frontend.in_q[3][9]`` and ``in_q[3][11]``), which stay unknown while the bench's streams are idle.
``sb_valid``, ``sb_first``, ``reg_ack`` and the qualified data were known in every sample.
``scan_out`` is test data, valid in shift once a chain has been loaded, and it has no function outside shift, so the reset check no longer samples it.
With that change ``xprop-final`` passes on the same netlist (``XPROP PASS: 12467 samples of the control outputs, none unknown``), and ``xprop-final-bad`` still fails on the acknowledge flop that loads x.

Utilization on the routed database
----------------------------------

The specification's target is the starting utilization, which the Floorplan section of the plan derives from the synthesized cells and the macros over the core.
The check takes it from the area that the floorplan stage recorded and the core of the database, so it reads 52.9% on the placed and the routed database alike.
The cell area of the routed database is larger because of the clock tree and the hold buffers, and fillers and decaps cover every free site, so the check prints that figure (55.5% without fill, 54.9% on the placed database) and does not judge it.
The SLVT share now leaves out fillers and decaps, which had counted 4851 of 183,354 cells (2.6%) on the routed database, as the netlist count does.

Not run
-------

``make signoff`` was not run, because it empties ``build/flow`` and rebuilds it.
The CI targets ``check-floorplan`` and ``check-floorplan-bad`` were not run through make, because they write into ``build/flow``.
Their commands were run by hand on ``7_place.odb`` with the outputs under ``build/checks``: 39 checks passed, and the broken copy failed on the orientation, the halos and the pin sides.
