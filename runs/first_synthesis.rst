First synthesis of the whole RTL
================================

The first synthesis of all units at the slow corner (SS, 0.63 V, 100 C) gave 53,257 cells with ``FFT_BUTTERFLIES`` = 1, and synthesis reported the clock out of reach by 953 ps.
Its latest path ran from ``reg_addr[0]`` to ``u_regs.cmd_addr[0]``.
The log lines stand with the other excerpts in ``tools/``.

The register file samples ``reg_addr``, ``reg_we`` and ``reg_wdata`` in clk_dsp while the four-phase handshake holds them.
The clock-wide bound of 950 ps from clk_reg to clk_dsp also covered these pins, so the 2 ns port budget was counted against one clk_dsp period and the path missed by 1.1 ns.
Because one far miss relaxes the whole clock in synthesis, every other path was built for a slower clock too.

The fix bounds the three held fields from their pins to clk_dsp by the port budget plus one period (2950 ps), in functional and capture mode.
Synthesis then met 954 ps by its estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area (um2, with SRAMs)
     - Estimated slack (ps)
   * - Before
     - 53,257
     - 12,233
     - 33,905
     - -953
   * - After
     - 54,392
     - 12,233
     - 33,992
     - +4
