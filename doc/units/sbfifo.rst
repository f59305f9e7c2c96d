Soft-bit FIFO
=============

The soft-bit FIFO (``ofdm_sbfifo``) carries the demapper's 64-bit link words and
their header marks from ``clk_dsp`` to ``clk_noc``.
It holds 16 entries of 65 bits (``first`` and 64 data bits) in flops.
The write and read pointers are 5-bit Gray counters, and each side sees the
other's pointer through a two-flop ``ofdm_sync``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_wr``, ``rst_wr``
     - in
     - 
     - write clock (``clk_dsp``) and its synchronous reset
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - ``clk_wr``
     - a word is written in every cycle in which both are high
   * - ``wr_data``, ``wr_first``
     - in
     - ``clk_wr``
     - link word and header mark
   * - ``link_reset``
     - out
     - ``clk_wr``
     - a reset sequence is in progress and the link is cut
   * - ``clk_rd``, ``rst_rd``
     - in
     - 
     - read clock (``clk_noc``) and its synchronous reset
   * - ``rd_data``, ``rd_first``, ``rd_valid``
     - out
     - ``clk_rd``
     - the soft-bit link, driven from flops
   * - ``rd_ready``
     - in
     - ``clk_rd``
     - the receiver takes the word when both ``rd_valid`` and ``rd_ready`` are high

Normal operation
----------------

``wr_ready`` is high while the FIFO has a free entry, the write side runs and
``rst_wr`` is low.
A written word becomes visible to the read side three or four ``clk_rd`` edges
later, once the write pointer has passed the synchronizer.
The read side holds the oldest word in its output flops and refills them in the
cycle in which the word is taken, so the link moves one word a cycle while the
FIFO has data.
``rd_data`` and ``rd_first`` are held while ``rd_valid`` is high and
``rd_ready`` is low.
Words leave in the order they were written, and each exactly once.

Reset sequence
--------------

A reset of either side empties the FIFO on both sides.
Each side only clears its pointer while the other side is stopped, and neither
side runs again until both domain resets have ended and the other side has
cleared, so no Gray pointer ever moves by more than one step while the other
side runs.
The write side leads the sequence, and the read side follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Write side (``clk_wr``)
     - Read side (``clk_rd``)
   * - 1
     - On ``rst_wr``, or on the read side's request, stops writing and raises
       its stop flag.
       Its pointer holds its value.
     - On ``rst_rd``, stops reading, drops ``rd_valid`` and raises its request
       flag.
   * - 2
     -
     - On seeing the stop flag while ``rst_rd`` is low, drops its request,
       clears its pointer and its output word, and raises its acknowledge flag.
   * - 3
     - On seeing the acknowledge flag, clears its pointer.
     -
   * - 4
     - Once ``rst_wr`` is low, or while the request flag is seen high, drops the
       stop flag.
     -
   * - 5
     -
     - On seeing the stop flag low, drops the acknowledge flag.
       It runs if ``rst_rd`` is low and otherwise keeps its request flag high.
   * - 6
     - Once the acknowledge flag is seen low, runs, or starts a new sequence if
       ``rst_wr`` or the request flag is high by then.
     -

``link_reset`` is high from step 1 on the write side until the write side runs
again, and ``wr_ready`` is low during that time.
``rd_valid`` is low from step 1 on the read side (or from step 2, when the write
side started the sequence) until the read side runs again.
Every word that was in the FIFO or in the output flops when the sequence started
is dropped, and no dropped word is ever sent later.
The demapper treats a rise of ``link_reset`` as a cut of the symbol in progress.

A flag that the other side is answering never changes before the answer has
arrived.
The stop flag does not rise again until the acknowledge has fallen, and a held
acknowledge does not fall until the stop flag has been seen low, even under the
side's own reset, so a side never takes an old flag for the answer to a new
step, whatever the two clock rates.
Under ``rst_rd`` the request rises before a held acknowledge falls, so the write
side never sees that acknowledge fall without the request, and never runs
during a read-side reset.
A side's pointer is cleared at least one cycle before the flag that the other
side waits on, so the cleared pointer is seen no later than the flag.

Cases
~~~~~

A reset pulse shorter than the synchronizer latency (one cycle of ``rst_wr`` or
``rst_rd``) still runs the whole sequence, because the stop flag and the request
flag are held until the other side answers.

A long reset of one side while the other runs keeps the running side stopped
for the whole reset.
With ``rst_rd`` held, the write side waits in step 1 with ``link_reset`` high,
because the read side does not acknowledge during its reset.
With ``rst_wr`` held, the write side waits in step 3 and the read side in step 2
with ``rd_valid`` low.
With both held, the handshake settles with the write side in step 1 and the
read side requesting.

A reset of a side that is already in a sequence extends that sequence.
A reset of the read side during steps 2 to 5 raises the request flag next to the
acknowledge flag, and the write side then goes on to step 4 even if ``rst_wr``
is high.
A reset that arrives on the write side in step 6 starts a new sequence once the
acknowledge flag has fallen.

Power-up
~~~~~~~~

A reset moves the handshake on rather than loading it, because a reset that
changed a flag which the other side is still answering would let that side take
an old answer for a new step.
From any start state, asserting both resets, or either one, leads through the
sequence to the state of the long reset above, and releasing them leads to the
idle state.

A four-state simulation cannot follow that, because each flag waits on the
other one, which is also unknown.
The read side therefore counts the cycles of ``rst_rd`` in a 32-flop shift
register, and after 32 cycles it sets its request flag high and its acknowledge
flag low outright.
This is the state in which a read-side reset has settled, so in the chip it
changes nothing as long as the write side answers the request within that
time, which holds while the ``clk_wr`` period is below four times the
``clk_rd`` period.
Once the read side is known, the write side goes to step 1 from any state, and
every other flop of the FIFO follows.

A four-state simulation of the netlist from unknown flops is therefore known
after both resets, or ``rst_rd`` alone, have been held for 32 ``clk_rd``
cycles.
``rst_wr`` alone, or a shorter reset, leaves the handshake unknown in such a
simulation, although it settles from every two-state start.
The reset check in the Verification document (section Project checks) holds
all resets for 20 ``clk_reg`` cycles, which is 100 ``clk_noc`` cycles.

Timing
~~~~~~

With both clocks near 1 GHz, both sides run again about ten cycles after the
later of the two resets ends, because the read side acknowledges only after its
own reset, and a one-cycle reset is over after about thirteen.
A word offered in the first cycle after a reset ends waits for that.
The pin to ``rst_rd`` path adds three or four ``clk_noc`` cycles, so ``sb_valid``
falls no later than the fifth ``clk_noc`` edge after ``rst_noc_n`` falls.
A word taken before that is delivered normally.

Testbench
---------

``tests/unit/infra/sbfifo_tb.sv`` writes numbered words at random rates, takes
them at random rates and applies resets of every kind listed under Cases, one
or both sides at a time and at random.
It checks every delivered word against the order of writing, allowing a restart
only at the first word written after a rise of ``link_reset``, and it checks the
port rules during resets and that nothing written is missing once the FIFO has
drained.
``tests/unit/infra/sbfifo.f`` lists the RTL with ``sbfifo_probe.sv``, which is
bound into the FIFO and checks the handshake from inside.
The probe fails a Gray pointer that jumps while the other side runs, a read-side
clear while the write side runs, and a long read-side reset that finds the
handshake unsettled, and it takes the cut exactly where the read side clears.
``tests/unit/infra/sbfifo_netlist.f`` lists the bench alone, for a netlist of
``ofdm_sbfifo`` and the kit's cell models that ``tests/unit/infra/cells.sh``
writes.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+wr_period_ps``
     - 954
     - ``clk_wr`` period
   * - ``+rd_period_ps``
     - 1000
     - ``clk_rd`` period
   * - ``+seed``
     - 1
     - seed of every random choice of the bench
   * - ``+first_reset``
     - ``both``
     - the resets that are high from time 0 (``both``, ``wr`` or ``rd``)
   * - ``+first_cycles``
     - 40
     - length of that first reset, in cycles of each clock

The first reset starts from the simulator's power-up state, which is unknown in
a four-state simulation and random in Verilator with ``+verilator+rand+reset+2``.
``rd_valid`` and ``rd_first`` must be known from the eighth ``clk_rd`` edge after
the first reset ends, and every control output must stay known from then on.
Words delivered before that are followed but not judged, because a start from
random flop values may hand over the content of the power-up state.
A run passes when it ends with ``BENCH PASS`` and prints no line that starts with
``FAIL``.

Build the Verilator run as follows, and pass ``+verilator+seed+N`` together with
``+seed=N``.

.. code-block:: sh

   verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY \
       --x-initial unique --x-assign unique --top-module sbfifo_tb \
       -Mdir build/sbfifo -f tests/unit/infra/sbfifo.f -o sim
   build/sbfifo/sim +seed=3 +verilator+seed+3 +verilator+rand+reset+2

For a netlist, replace ``sbfifo.f`` by ``sbfifo_netlist.f`` followed by the netlist
and the cell models, taking the flop models from the ``verilator`` folder that
``cells.sh`` writes.
The four-state simulator runs the same file lists with cell timing off.
The netlist of the FIFO alone is synthesized from ``rtl/ofdm_pkg.sv``,
``rtl/ofdm_sync.sv`` and ``rtl/ofdm_sbfifo.sv`` with the libraries and excluded
cells of the flow (see ``tools/``).

``tests/unit/infra/sbfifo_handshake.py`` explores every state of the handshake
that can be reached from idle, for a FIFO of two entries, with every order of
the two clocks' edges, every reset and traffic choice, and synchronizers that
may see a change made at the other clock's latest edge either way, bit by bit.
It fails a Gray pointer that jumps while the other side runs, a read-side
acknowledge while the write side runs, a word that is read twice, overwritten
before it is read, or read after a sequence dropped it, and any state from which
idle cannot be reached once the resets stay low.
Its transitions are copied from the RTL without the read side's long-reset
setting, which the probe checks instead.
It reaches 6,138 states and passes in about a second, and it ends with
``HANDSHAKE PASS`` or ``HANDSHAKE FAIL``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Simulator and start
     - Clock periods (``clk_wr``/``clk_rd``, ps)
     - Runs
   * - RTL
     - four-state, and Verilator from random flops
     - 954/1000, 954/2000, 954/477, 1907/954, 954/3100, 2861/954
     - seeds 1 to 8 each
   * - RTL
     - Verilator from random flops
     - 954/1000
     - first reset ``wr``, ``rd`` and ``both`` for one cycle, seeds 1 to 8
   * - Netlist
     - four-state from unknown flops
     - 954/1000, 1907/954, 954/3100
     - first reset ``both`` and ``rd``
   * - Netlist
     - Verilator from random flops
     - 954/1000, 1907/954, 954/3100
     - first reset ``both``, and ``wr`` and ``rd`` for one cycle, seeds 1 to 3

Every run passes.
A four-state netlist run with ``+first_reset=wr`` fails the known-output check,
as explained under Power-up.

Each new check was seen to fail on a broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - ``rd_valid`` known after the first reset
     - a netlist of the FIFO whose handshake flops take no value from either
       reset, four-state from unknown flops
     - ``rd_valid unknown 8 clk_rd cycles after the first reset``, and the
       control outputs unknown for the rest of the run
   * - long read-side reset finds the handshake settled
     - the RTL with the reset counter cut to 2 cycles
     - five failures, in the long resets that start inside a sequence and in
       the random resets
   * - handshake exploration
     - ``--design load``, where ``rst_wr`` loads the stop state and ``rst_rd``
       loads the request outright
     - all six faults, among 431,147 states
