First placement
===============

The whole RTL was synthesized with ``FFT_BUTTERFLIES`` = 1 and taken through floorplan, power grid, scan swap, global placement, scan stitch and detailed placement.
Timing is at the slow corner with ideal clocks and placement parasitics, so it foretells the clock tree only roughly.

Sizing parameter
----------------

Both values were synthesized from the same RTL.
One butterfly lies nearer the planned 50,000 cells, so ``FFT_BUTTERFLIES`` stays at 1.

.. list-table::
   :header-rows: 1

   * - FFT_BUTTERFLIES
     - Cells
     - Registers
     - Area (um2, with SRAMs)
   * - 1
     - 50,664
     - 11,556
     - 33,451
   * - 2
     - 55,347
     - 12,096
     - 34,095

Timing repair at placement
--------------------------

The first placement had only slew and load repair, and missed clk_dsp in the two complex multipliers:

.. code-block:: text

   u_demap.u_cmul.re_im[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  883.8  935.2  -51.4 (VIOLATED)
   u_fft.u_butterfly.u_cmul.im_s_high[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  881.8  905.5  -23.7 (VIOLATED)

Setup repair after legalization, followed by a second legalization, sized and buffered these paths.
It moved most cells to other thresholds, yet the SLVT share stayed at 4.9% of cells, against the limit of 32%.
The placed netlist with its scan chains still proves equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - func WNS (ps)
     - func TNS (ps)
     - shift hold (ps)
   * - Without setup repair
     - -51.4
     - -585.5
     - -9.3
   * - With setup repair
     - +31.2
     - 0
     - -9.2

After later RTL changes the worst clk_dsp endpoints are spread over the FFT multiplier, the phase-reference peak search and the front end's CORDIC, all within 52 ps of each other:

.. code-block:: text

   u_fft.u_butterfly.u_cmul.half_im_s_low[22]$_DFF_P_/D  878.5  838.0   40.5 (MET)
   u_phaseref.u_peak.im_cross[15]$_DFF_P_/D              881.0  839.5   41.6 (MET)
   u_frontend.u_cordic.second_x[20]$_DFF_P_/D            883.0  838.6   44.4 (MET)
   u_demap.u_cmul.im_im_high[15]$_DFF_P_/D               877.5  826.5   50.9 (MET)

Hold is not repaired before the clock tree, and shift mode shows -5 ps.

Scan chains
-----------

The floorplan check caught two chains that ended on a synchronizer's first stage, ``u_sbfifo.u_wr_gray_sync.stage[0][4]`` and ``u_regs.u_done_sync.stage[0]``.
The stitch kept only the stages of synchronizers named ``u_sync`` together, so the others were ordered flop by flop.
It now keeps the stages of every synchronizer together, first stage first, and no chain ends on a first stage.
