Gate-level simulation time
==========================

Sign-off's gate-level check runs every bench run on the synthesized and on the final netlist, from three random starts and from all ones.
It had never finished: in the first whole run no netlist run ended within its time-out, and one workload run on the final netlist took 55 minutes of processor time for the power check's activity.
This record measures where that time goes, before and after the bench was shortened (Bench length record), and what the netlist runs showed.

Every figure comes from runs by hand of the binaries that sign-off built for the check (``signoff run signoff/chennai_ofdm.toml --only gatesim -j 4``, stopped once both netlists were compiled), started from the ``.cmd`` files beside their logs.
The first measurements used the bench of commit 5ae9864, and the runs of every bench run used the bench of commit 464ee82, rebuilt on the same netlists.
The machine was shared with other work, with a load average between 4 and 24, and the same run took up to 60% more processor time under the heavier load, so the ratios below are rough.

First measurements
------------------

The first window is the start of ``workload`` up to the line ``tables loaded``, 49,509 ``clk_dsp`` cycles of register traffic with the datapath idle, timed from the stamped output lines.
The whole run plays 2.28 million ``clk_dsp`` cycles.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - First 49,509 cycles (s)
     - Whole ``workload`` (processor s)
   * - RTL
     - 
     - 0.6
     - 23.7
   * - synthesized netlist
     - 50,984
     - 16.4
     - 794.5 at a load of about 8, ``BENCH PASS``
   * - final netlist
     - 59,833 (without fill and taps), 11,702 flops, 6,944 buffers
     - 41.4
     - not finished within 900 s of wall time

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

Every run on both netlists
--------------------------

Each demodulating run of the bench of commit 464ee82 was run on both netlists from random start 1, and ``regmap`` and ``controllers`` from all four starts.
Every run ended ``BENCH PASS``, with every soft value, header and stream register equal to the model's where the run compares them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (processor s, release run)
     - synthesized netlist (processor s)
     - final netlist (processor s)
   * - ``workload``
     - 25.2
     - 499 (20 times)
     - 1,508 (60 times)
   * - ``resets``
     - 33.3
     - 594 (18 times)
     - 1,761 (53 times)
   * - ``backpressure``
     - 26.9
     - 621 (23 times)
     - 1,782 (66 times)
   * - ``table_collision``
     - 23.0
     - 508 (22 times)
     - 1,514 (66 times)
   * - ``antenna``
     - 27.1
     - 493 (18 times)
     - 1,249 (46 times)
   * - ``drift``
     - 24.4
     - 511 (21 times)
     - 1,228 (50 times)
   * - ``tuner_offset``
     - 22.5
     - 426 (19 times)
     - 1,065 (47 times)
   * - ``acquisition``
     - 21.7
     - 446 (21 times)
     - 1,062 (49 times)
   * - ``regmap``, four starts
     - 0.1
     - 3.8 to 4.3
     - 8.1 to 9.5
   * - ``controllers``, four starts
     - 0.01
     - 0.3
     - 0.7 to 0.8
   * - all
     - 204
     - 4,100
     - 11,200

The ``controllers`` run failed on the final netlist from every start at first.
Shift with ``scan_clk`` pulses moved scan data through ``reg_ack`` and ``sb_valid``, and the bench's port monitors took it for traffic, then the domains ran for eight cycles from the shifted state before the resets.
The bench now pauses those monitors from the first pulse until the resets have ended, and asserts the resets while ``test_mode`` still makes each domain follow its pin, as the Interface document allows; the run then passed from every start.

Cause
-----

The time is the netlists' own evaluation.
A netlist run costs about 20 times the RTL run on the synthesized netlist and about 55 times on the final one, where the scan multiplexers, the hold buffers and the clock trees' leaf nets add work at every edge.
The bench's own processes take under 2% on a netlist.
The pass-through's random words and ``clk_noc`` at its full rate cost about a quarter of a synthesized netlist run, but ``clk_noc`` must run at its period in the workload, whose activity gives the power, and the words are what the pass-through check compares.
The length of the bench sets the rest: every run that demodulates needs 1.85 million ``clk_dsp`` cycles before its first soft bit (Bench length record).

Decision
--------

With the shortened bench the check needs about 61,000 processor seconds (four starts of 4,100 and 11,200 seconds), or about 17 processor hours, and its longest run, about 30 minutes on the final netlist, lies within the 40-minute time-out that patience 6 gives.
The check was therefore run as sign-off runs it, with twelve jobs:

.. code-block:: sh

   signoff run signoff/chennai_ofdm.toml --only gatesim -j 12

Result
------

It passed, 80 of 80 netlist runs, in 108 minutes on commit 6e0282e, whose netlists are those of the release run and whose bench adds only the two-frame run, which this check does not play.
Its only failure was the pending row itself, which nothing failed under any more, and the row is gone:

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 6475 s
           fail pending/*: nothing fails under the pending row chennai_ofdm:gatesim: remove the row
