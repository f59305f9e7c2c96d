Clocking, resets and pass-through
=================================

The block has two on-chip clock controllers (``u_occ_dsp`` on ``clk_dsp`` and
``u_occ_noc`` on ``clk_noc``), a plain test clock mux for ``clk_reg``, one reset
synchronizer per domain and the fabric pass-through.
Clock gates, clock muxes and synchronizers are used only through the wrappers
listed here, so that the cells on clock and crossing paths are known by name.

Clock controller
----------------

``ofdm_occ`` passes the PLL clock through a clock gate (``ofdm_icg``) and then
through a two-input clock mux (``ofdm_clkmux``).
The other mux input is ``scan_clk``, and the mux selects it while
``test_mode & scan_en`` is high.
The clock path therefore holds one gate and one mux, both SLVT, within the
controller's 50 ps share of the insertion delay.
At SS with a 20 ps input slew, a rising edge takes 35 ps through both into
2 fF (one tree buffer) and 54 ps into 10 fF, so the first buffer of the tree
must sit next to the mux.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_pll``
     - in
     - free-running PLL clock
   * - ``scan_clk``
     - in
     - shift clock
   * - ``test_mode``, ``scan_en``
     - in
     - mode pins
   * - ``capture_enable``
     - in
     - from ``TEST_CTRL``, static during capture
   * - ``clk_out``
     - out
     - clock tree root

The gate's enable comes from a flop in the PLL domain, and the gate's latch
keeps it glitch-free.
The controller's flops have no reset and are not in a scan chain.
Every shift of at least four PLL cycles leaves them in a known state.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - ``clk_out``
   * - 0
     - any
     - PLL clock, gate open
   * - 1
     - 1
     - ``scan_clk``, gate shut
   * - 1
     - 0
     - low, apart from one capture pulse pair after each shift

Capture sequence
~~~~~~~~~~~~~~~~

A three-flop synchronizer samples ``scan_en`` on the PLL clock.
While it reads 1 the controller is armed, its counter is cleared and the gate is
shut.
Once it reads 0, the counter runs for ``WAIT_CYCLES`` PLL cycles (default 16).
If ``capture_enable`` is 1, the gate then opens for exactly two PLL cycles, so
exactly two rising edges (launch and capture) reach ``clk_out``.
The gate stays shut after that until ``scan_en`` has risen and fallen again.
With ``capture_enable`` at 0 no pulse is sent.

Counted from the fall of ``scan_en``, the two pulses are rising PLL edges
``WAIT_CYCLES + 4`` and ``WAIT_CYCLES + 5``, or one edge later when the
synchronizer resolves late.
``scan_en`` must therefore reach every scan flop of the domain within
``WAIT_CYCLES + 3`` PLL cycles, which the capture constraints bound.

You must keep these rules in a test pattern:

* ``scan_clk`` is low whenever ``scan_en`` changes, so the mux switches while
  both its inputs are low.
* ``scan_en`` stays high for at least four PLL cycles, so that the controller
  rearms.
* ``scan_en`` stays low until both pulses are over, ``WAIT_CYCLES + 6`` PLL
  cycles after its fall.
* Exactly one of the two ``TEST_CTRL`` capture enables is set, because the
  domains pulse in separate patterns.

Test clock mux
--------------

``ofdm_clkmux`` returns ``clk_b`` while ``sel_b`` is high, else ``clk_a``.
The kit has no mux cell, so the wrapper instantiates an AND-OR cell
(``AO22x2_ASAP7_75t_SL``) for both clocks and an inverter
(``INVx1_ASAP7_75t_SL``) for the other select.
It is not glitch-free, and its select may change only while both clocks are low.
The ``clk_reg`` instance selects ``scan_clk`` by ``test_mode`` alone, so it
never switches while a clock runs.
The ``clk_reg`` domain therefore gets no capture pulse, and its logic is tested
by shift alone.

Clock gate
----------

``ofdm_icg`` instantiates ``ICGx1_ASAP7_75t_SL``.
Its latch is open while ``CLK`` is low, and ``GCLK`` passes a ``CLK`` pulse when
``ENA | SE`` was high just before the rising edge.
The controllers tie ``SE`` low, because their gate must stay shut in shift.

Synchronizer
------------

``ofdm_sync`` is a chain of ``STAGES`` flops (default 2) for a ``WIDTH``-bit
level (default 1), without reset.
A bus may pass it only when at most one of its bits changes at a time, as a Gray
pointer does.

Reset synchronizer
------------------

``ofdm_rstsync`` turns an active-low reset pin into the domain's synchronous,
active-high ``rst``, and an earlier ``quiet`` that blocks SRAM access.
The pin reaches only the D input of a two-flop synchronizer.
Assertion is synchronized as well as release, because an asynchronous clear of
the flops that drive SRAM addresses and enables could corrupt the tables, which
must survive every reset.

.. list-table::
   :header-rows: 1

   * - Event (domain clock edges)
     - ``quiet``
     - ``rst``
   * - pin falls, 3 or 4 edges later
     - rises
     - low
   * - ``QUIET_CYCLES`` edges after that
     - high
     - rises
   * - pin rises, 3 or 4 edges later
     - falls
     - falls together with ``quiet``

A pin pulse that the synchronizer catches always runs to at least one cycle of
``rst``, so the memories are never quiet without a reset.
A pulse shorter than one clock cycle may be missed, and then nothing happens.
``u_rstsync_dsp`` uses ``QUIET_CYCLES = 4``, the other two use 0, so for them
``quiet`` equals ``rst``.

In test mode the synchronizer is bypassed: ``rst`` and ``quiet`` both equal the
inverted pin, so that the resets are controllable from the pins during scan.

Pass-through
------------

``ofdm_passthru`` registers each 300-bit direction twice on ``clk_noc``, pin to
pin, with no reset and no other logic.
A word on ``pt_we_in`` appears on ``pt_we_out`` two ``clk_noc`` edges later, and
likewise from ``pt_ew_in`` to ``pt_ew_out``.
The stages keep passing data under every reset.
