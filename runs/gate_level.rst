Gate-level simulation time
==========================

Sign-off's gate-level check runs every bench run on the synthesized and on the final netlist, from three random starts and from all ones.
It had never finished: in the first whole run no netlist run ended within its time-out, and one workload run on the final netlist took 55 minutes of processor time for the power check's activity.
This record measures where that time goes, before and after the bench was shortened (Bench length record), and decides what to do with the check.

Every figure here comes from runs by hand of the binaries that sign-off built for the check (``signoff run signoff/chennai_ofdm.toml --only gatesim -j 4``, stopped once both netlists were compiled), started from the ``.cmd`` files beside their logs, on commit 5ae9864 unless stated.
The machine was shared with other work, with a load average between 4 and 17, so processor times carry a few percent of noise.

Measurements
------------

The first window is the start of ``workload`` up to the line ``tables loaded``, 49,509 ``clk_dsp`` cycles of register traffic with the datapath idle, timed from the stamped output lines.
The whole run plays 2.28 million ``clk_dsp`` cycles.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - First 49,509 cycles (s)
     - Whole ``workload`` (processor s)
     - Against the RTL
   * - RTL
     - 
     - 0.6
     - 23.7
     - 1
   * - synthesized netlist
     - 50,984
     - 16.4
     - 794.5, ``BENCH PASS`` with every soft value and header equal to the model's
     - 34
   * - final netlist
     - 59,833 (without fill and taps), 11,702 flops, 6,944 buffers
     - 41.4
     - not finished within 900 s of wall time
     - about 85 (2.5 times the synthesized netlist in the first window)

Profile
-------

``perf record`` on the RTL ``workload`` and on 90 seconds of the synthesized netlist's, grouped by the simulator's scheduling region:

.. list-table::
   :header-rows: 1

   * - Share of samples
     - RTL
     - synthesized netlist
   * - sequential logic, non-blocking region
     - 20%
     - 30%
   * - combinational logic, non-blocking region
     - 4%
     - 24%
   * - logic evaluated to find clock and gate triggers (active region)
     - 37%
     - 42%
   * - bench processes and their scheduling (coroutines, delays, random numbers)
     - about 15%
     - under 2%

On the final netlist (the power check's activity build) the trigger evaluation is split over 37 functions and takes 23% by itself, against 1% on the synthesized netlist.
Its functions hold the sampling of each scan flop's multiplexed data input, one block for each leaf net of the clock trees, so every tree's leaves act as clocks of their own.
The simulator's functions are not named after modules, so the share of the SRAM models could not be read apart from the rest of the netlist.

Two changes to the bench alone were measured on the RTL and on the synthesized netlist's ``workload``:

.. list-table::
   :header-rows: 1

   * - Change
     - RTL (processor s)
     - synthesized netlist (processor s)
   * - none
     - 23.7
     - 794.5
   * - pass-through words inverted every cycle instead of random
     - 22.7
     - 
   * - ``clk_noc`` at 4 ns instead of 1 ns
     - 20.2
     - 
   * - both
     - 21.4
     - 601.5

Cause
-----

The time is the netlist's own evaluation.
A netlist run costs about 34 times the RTL run on the synthesized netlist and about 85 times on the final one, where scan multiplexers, hold buffers and the clock trees' leaf nets add work at every edge.
The bench's own processes take under 2% on a netlist.
The pass-through's random words and ``clk_noc`` at its full rate cost about a quarter of a synthesized netlist run, but ``clk_noc`` must run at its period in the workload, whose activity gives the power, and the words are what the pass-through check compares.

The length of the bench sets the rest.
Every run that demodulates needs 1.85 million ``clk_dsp`` cycles before its first soft bit (Bench length record), so a netlist run lasts 12 to 20 minutes on the synthesized netlist and 30 to 45 on the final one.

Decision
--------

The check runs 80 netlist runs (ten bench runs, two netlists, four starts).
At the measured rates that is about 35 processor hours, or three hours with twelve runs at a time, and the final netlist's longest runs come close to the 40-minute time-out that patience 6 gives.
The check therefore stays open in ``signoff/pending`` with these figures; it is not a fault of the sign-off command.

Runs on both netlists from one start are recorded below instead, with the short runs from every start.
