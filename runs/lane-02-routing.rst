Lane 02: clock tree, routing and first sign-off
===============================================

The lane (32 multiplier columns, four ``fakeram_256x64``, 29,168 cells from
synthesis) was taken from detailed placement through the clock tree, repair,
global and detailed routing, fill, extraction and GDS, and then through a
whole sign-off run. The figures are those of the RTL with bit-slice column
indices and of the constraints with the 150 ps ``rst_n`` budget. From the clock
tree on, every stage times SS and FF together, with the SDC read after the
tree is built so that the port budgets count from the mean clock arrival.
All stages run on four threads, the detailed route on eight.

=================== ============ ======================================================
stage               time         what it does
=================== ============ ======================================================
10_clock_tree       5 s          trees for clk and ring_clk, SRAM clock buffers
11_repair           17 s         port buffers, repair of slew, setup and hold
12_global_route     11 s         global route, incremental repair, antenna check
13_detail_route     9 s          detailed route on M2 to M6
14_finish           5 s          fill, DEF, database, netlist, extraction, reports
GDS merge           5 s          KLayout stream of the routed DEF with the cell GDS
views               16 s         abstract LEF and SS, TT and FF Liberty
=================== ============ ======================================================

The routed lane (``make lane-routed-picture``, without the supply grid and
the fill) was in ``doc/images/spb_lane_routed.png``, which now shows the
lane of Lane 03.

Clock tree
----------

The tree builder would give the four SRAMs a tree of their own. Their clock
pins are taken off ``clk`` before the tree is built, and each SRAM then gets
a BUFx4 on the leaf that clocks its write-enable register, so that its
25 fF stays off the registers' leaf. Clock wires are estimated on M5, the
root is a BUFx12f, and the tree aims at 45 ps of slew with 25 ps of skew.

=========== ================ ========== ================== =========
clock       latency (ps)     skew (ps)  slew at registers  buffers
=========== ================ ========== ================== =========
clk         206.5 to 220.8   14.4       44.9 ps            292
ring_clk    107.0 to 111.9   5.0        22.4 ps            10
=========== ================ ========== ================== =========

The timer sees the registers of clk 48.6 ps apart, derates included. On the
first netlist the operand fan-out fell from +35 ps (ideal clocks) to +2.3 ps
with the tree. The 5% derates on a 240 ps tree take about 24 ps from each
path whose launch and capture share little of the tree::

    u_array.operand[343]$_DFF_P_/CLK   257.9 (launch)
    u_array.partial_low[26][16]$_DFF_P_/CLK   220.1 (capture)
    2.3   slack (MET)

Setup is therefore repaired to 30 ps after the tree and 25 ps after the
global route, which gave the operand fan-out +32.8 ps for 0.6% more area.

Port buffers and hold buffers
-----------------------------

A first sign-off of timing and layout failed two electrical items:

::

    fail slew/func/SS: 16 pins over; worst hold11325/Y 0.359 ns (at most 0.32)
    fail port_buffers: 19 ports meet logic with no buffer or pad between: rec_ready, rec_valid, ...

The slew misses were hold buffers (HB2xp67, HB3xp67) added at the global
route on the write data that feeds two SRAMs 43 um apart. Slew is now
repaired after the hold repair. That sizes some of those buffers up, and on
the next netlist the SRAMs' 50 ps of hold then failed at sign-off::

    fail hold/func/FF: -0.037022 ns (at least 0), u_acc.update_data[89]$_SDFF_PP0_/QN
      to u_acc.g_bank[1].g_half[1].u_ram.u_macro/wd_in[25]; 164 of 13198 endpoints miss

Hold was then repaired once more after the slew repair, and that brought
the slew misses back, now on 87 pins (worst 0.388 ns at ``hold11002/Y``),
because the new hold cells were again delay cells on the same nets. The
second hold repair now may not use the HB cells and puts BUFx2 cells there.
Sign-off's electrical and slack checks then passed. Each hold repair also
pads ends that already meet (about 1,000 cells a call). Every port now has a BUFx2 of its own. Left to choose,
``buffer_ports`` took HB1xp67, a delay cell. The two buffers on the path
from ``rst_n`` to ``rec_ready`` cost it 31 ps (-45.4 to -76.3 ps, routed).

The lane holds about 4,800 delay cells (HB1xp67 to HB4xp67) and 1,000 BUFx2
from hold repair, most of them on the scan paths at FF, where each ``QN`` feeds the next flop's ``SI``
directly. Ordering the chains by clock leaf would remove most of them.

``rst_n`` to ``rec_ready``
--------------------------

``rec_ready`` is masked by ``rst_n`` without a register between them, so the
path runs from port to port. With the first budget of 300 ps on ``rst_n`` it
had 714 - 300 - 350 - 21 = 43 ps, and it missed by 65 ps after the tree and
by 45 ps routed, where about 110 um of wire from the south edge to the east
edge, the AND2 and the two port buffers take 86 ps. The router's timer adds
23 ps for the derates on the reference register's clock, for which port
paths get no credit::

    rst_n (in)            533.4
    _33794_/Y (AND2x4)    585.3
    rec_ready (out)       615.9   data arrival
                          539.6   data required
                          -76.3   slack (VIOLATED)

The constraints now take ``rst_n`` from a reset register beside the lane at
150 ps, and the path has +59.8 ps routed.

Results
-------

Slack in ps from the router's own timer, on placement and global-route
estimates, then on extraction. TNS is 0 at every step.

============================= ============ ============= ============
figure                        after tree   global route  routed
============================= ============ ============= ============
setup WNS, SS                 +25.5        +36.0         +40.8
setup WNS, FF                 +108.7       +114.6        +118.9
hold WNS, SS                  +22.9        +27.5         +24.9
hold WNS, FF                  +6.7         +10.0         +9.7
accumulator loop (SS)         +72.2        +76.8         +79.8
SRAM inputs (SS)              +308.4       +285.8        +283.0
SRAM outputs (SS)             +246.7       +241.1        +257.5
operand fan-out (SS)          +41.8        +36.0         +40.8
utilization                   67.9%        69.1%         69.1% (before fill)
============================= ============ ============= ============

========================== ==========================================
figure                     value
========================== ==========================================
global-route overflow      0 (tightest 102% of detailed capacity, in the channel at (27.4, 44.5) um)
router DRC violations      0 (1,827 in the first pass)
antenna violations         0 (the kit's LEF has no antenna rules)
signal wire                156,930 um, 284,879 vias
instances before fill      39,140
========================== ==========================================

GDS
---

The GDS is streamed by ``scripts/merge_gds.py`` in KLayout, with every LEF
named by its full path, because the kit's technology file finds its LEF
beside the DEF. The first GDS failed LVS on every shape::

    fail gds/wires: 1677063 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 313002 cells differ between the GDS and the database

The DEF had been read at 1 nm and the cell GDS at 0.25 nm, and the second
read changed the unit without scaling the first, so the routed lane shrank
to a quarter. The DEF is now read at the kit's 0.25 nm, and the script
stops if a GDS has another unit. It also stops on a cell without layout
(seen with the SRAM not allowed to stay empty, and with the SLVT cell GDS
in place of the LVT one). The GDS carries no time stamps, so a rebuild gives
the same bytes.

Sign-off
--------

Four whole runs were made. The first two were stopped or failed on faults
that were then mended:

============================ ================================================ ==========================================
run                          failed                                           cause and fix
============================ ================================================ ==========================================
1 (first RTL)                lvs gds/wires, gds/cells                         GDS unit, above
                             rtl (reader killed at 42 GB)                     division in the column index, mended in the RTL
                             structure unread_input (21)                      ``rec_data[127:107]`` are reserved, listed under ``[[allow]]``
2 (bit-slice RTL)            hold at the SRAM write data, -37 ps at FF        second hold repair after the slew repair
3                            slew on 87 hold cells; record                    no delay cells in the second hold repair; ``--record``
4                            nothing                                          
============================ ================================================ ==========================================

The last run, with ``--record`` and six jobs, took 20 minutes::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       16 of 16 items passed, 617 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 126 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 972 s
            note: survivor 15 (all): rtl/spectrum_acc.sv:80: u_acc.queued_class inverted
    SIGNOFF PASS spb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================== ============ ============ ============
sign-off figure                    SS           TT           FF
================================== ============ ============ ============
setup slack, func (ps)             +44.8        +120.1       +136.4
hold slack, func (ps)              +23.2        +15.0        +9.4
setup slack, shift (ps)            +194.0       +429.7       +563.9
mean clock arrival, clk (ps)       189.0        139.9        112.7
================================== ============ ============ ============

Clock skew is 16.1 ps, port-register skew 9.7 ps and the worst clock slew
30.8 ps. Static drop is 0.35% (2.5 mV) with 2.5 mW for each SRAM, and power
is 34.7 mW in the workload. The netlist holds no SLVT cell, and 11,451 xp33
cells that the kit update will ban.

Not run
-------

- The SRAM has a typical view only, so every figure on its pins is an
  estimate.
- The deck checked 36 of the 126 windows of 10 um.
- The lane was not timed flat inside the top. Hold at FF has 9.4 ps here,
  and flat timing has lost 4 to 6 ps on other blocks.
- The scan paths were not simulated here, and chains were not reordered to
  save hold cells.
