Lane 01: first placement at full size
=====================================

The lane was taken from synthesis through detailed placement at SS, 0.63 V,
100 C, in LVT cells alone, with scan flops, clock gates, 5% derates on cells
and nets (10% on the SRAMs), 21 ps of setup uncertainty and ideal clocks. The
RTL holds four ``fakeram_256x64`` and, since the specification moved to it, 32
multiplier columns. Four threads were used for every run.

Outline
-------

The first outline was sized from synthesis's cell area (5,513 um2 at 16
columns). It placed at 44% utilization instead of 63%, because the kit's
Liberty areas are twice the cells' LEF outlines. The outline is now sized
from the LEF outlines after the swap to scan flops, which is what placement
counts. The SRAM columns fix the height at 86.4 um.

======= ======= =========================== =================== ================
columns cells   cell area (LEF, with scan)  die (um)            placed util.
======= ======= =========================== =================== ================
16      19,695  3,124 um2                   114.048 x 86.4      64.3%
32      29,472  4,480 um2                   139.536 x 86.4      64.4%
======= ======= =========================== =================== ================

At 32 columns synthesis gives 29,472 cells, 6,432 of them registers, and
estimates that the 714 ps clock is missed by 9 ps. The miss is on the
registered outputs (``rec_ready``, ``spec_*``), where the
estimate counts the clock tree against the port budget. Placement counts the
budget from the mean clock arrival and shows no such miss.

Channel blockage
----------------

A partial blockage (70%) over the 14 um channel between the SRAM columns was
tried to leave room for the SRAM wires. The global placement kept it, but
legalization pushed cells out of it: the largest move was 32.5 um, wire
length grew by 32%, and the accumulator loop fell to -252 ps. Without the
blockage the largest move is 10 um and wire length grows by 2%. The blockage
was dropped. A trial global route of the placement without it leaves one
track of overflow. Its tightest spot (114%) lies in the channel beside the
east column's pin edge, 5 um above the line where the banks meet, at
(28.5, 47.9) um.

Scan stitching
--------------

The rule that no chain ends on a synchronizer's first stage first swapped the
last two flops of a chain. In the run with the blockage two such stages met at
the end of one chain, the swap repeated without end, and the stage ran for 24
minutes until it was terminated. Trailing first stages now move to the start
of the chain.

Results
-------

========================= =============== ===============
figure (ps)               with blockage   without
========================= =============== ===============
WNS                       -270.2          +35.1
TNS                       -13,374.7       0
accumulator loop          -252.1          +64.3
SRAM inputs               +431.6          +458.3
SRAM outputs              +334.0          +345.0
operand fan-out           +4.4            +35.1
========================= =============== ===============

The worst path of the lane runs from a column's operand register through the
first multiplier stage::

    u_array.operand[404]$_DFF_P_/QN -> ... -> u_array.partial_low[31][18]$_DFF_P_/D
    620.7 arrival, 655.8 required, 35.1 slack (MET)

On the trial global route the worst slack is +32.6 ps. Scan chains 0 to 6
hold 909, 909, 909, 909, 909, 909 and 906 ``clk`` flops, chain 7 holds the 72
``ring_clk`` flops. ``scan_en`` reaches its 6,458 pins through 378 buffers and
inverters in nine levels.

Checks
------

Each of the flow's own checks was seen to stop the flow once on a bad input:
an SDC line on a port that does not exist (FLW-1), the spectrum outputs left
without an output delay (FLW-2), one SRAM moved onto another (FLW-3), and one
cell's VDD pin disconnected (FLW-5). The placed netlist was proved equal to
the RTL, and a netlist with one NAND2 changed to a NOR2 was found unequal.

Not run
-------

Clock tree synthesis, hold repair, routing and shift-mode timing in the flow
are not run yet, so all figures rest on ideal clocks and placement
parasitics. The SRAM figures rest on its typical-only view and are estimates.

Reset mask on rec_ready
-----------------------

The lane bench found that ``rec_ready``, a register, was still high at the
edge that first sampled ``rst_n`` low, so the lane took a record inside its
reset. The RTL now masks ``rec_ready`` with ``rst_n``. With ``rst_n``
budgeted at 300 ps (a reset register in the hub) the new feedthrough missed:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rec_ready (output port clocked by clk)
                         300.0  300.0 ^ input external delay
        1   13.4   51.0   41.4  358.3 ^ _33794_/Y (AND2x4_ASAP7_75t_L)
                        -350.0  343.0   output external delay
                                -29.1   slack (VIOLATED)

The last register of each lane's reset pipeline also drives the lane's own
record slice, so it stands beside the lane. The ``rst_n`` budget is now
150 ps, and the top times the path through the lane's view.

======================== ============ ============
figure (ps)              300 ps       150 ps
======================== ============ ============
WNS                      -29.1        +28.6
accumulator loop         n/a          +101.8
SRAM inputs              n/a          +458.9
SRAM outputs             n/a          +343.0
operand fan-out          n/a          +28.6
top WNS with these views n/a          +70.7
======================== ============ ============
