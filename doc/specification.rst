Specification
=============

Caelum-SPB builds the energy spectra of the eight detector modules of a
photon-counting CT acquisition chip. Each module sends pixel-cluster records
to its own lane. A lane differences the record's eight threshold counts into
energy bins, unfolds the bins through an 8x8 coefficient matrix and adds the
result into the spectrum of the record's cluster. On the last subframe of a
view the lane sends the spectrum out and clears it. The top level retimes the
eight record buses, merges the lanes' spectra onto one output and drives the
register ring that threads every lane.

It is implemented on ASAP7 at 1.4 GHz as one lane partition, ``spb_lane``,
hardened once and placed eight times under the top level ``spb_top``. What is
seen at the ports and registers is specified in Interface. This note is the
plan behind it.

Figures for the design in this note are planned or estimated, and figures
for cells and macros are read from the kit's views, unless a run is named.
Measured results stand in the runs and the README.

==================================== =========================================
item                                 planned
==================================== =========================================
lanes                                8 instances of ``spb_lane``
cells                                38,000 per lane, 27,000 of the top's own,
                                     about 331,000 in all (first estimate);
                                     about 265,000 as placed at 32 columns
                                     (measured, see below)
SRAM macros                          4 ``fakeram_256x64`` per lane, 32 in all
multiplier columns (``COLUMNS``)     32 per lane after trial synthesis
                                     (planned 16, 4 to 32 allowed)
record rate                          one per lane every 2 cycles, 4 per cycle
                                     for the block, 1 per cycle while draining
clusters                             512 per lane
core clock ``clk``                   714 ps (1.4 GHz) at SS, 0.63 V, 100 C
ring clock ``ring_clk``              10 ns, asynchronous to ``clk``
==================================== =========================================

Units
-----

The lane contains the following units, in the order of the data flow.

=================== ==================================================================
module              work
=================== ==================================================================
``lane_input``      two-entry skid buffer with a registered ``rec_ready``
``bin_diff``        energy bins ``e[k]``, one stage
``coef_bank``       center and edge matrices in 2 x 64 x 10-bit flops without reset,
                    write port from the ring bridge, registered operand select by
                    phase and class
``unfold_array``    ``COLUMNS`` multipliers in two stages, per-bin partial sums over
                    the phases
``unfold_norm``     rounding, shift, negative results to zero
``spectrum_acc``    SRAM read-modify-write, saturation, emit and clear, clear sweep
                    after reset
``spectrum_ram``    wrapper of one ``fakeram_256x64``, four per lane
``lane_output``     spectrum queue, entries reserved on entry to the array
``ring_node``       ring register, hop handling, read-data registers
``ring_bridge``     four-phase request and acknowledge between ``ring_clk`` and
                    ``clk``
``clock_gate``      wrapper of the kit's integrated clock gate
``sync_cell``       wrapper of a synchronizer chain
=================== ==================================================================

The top level contains these units.

=================== ==================================================================
module              work
=================== ==================================================================
``rec_slice``       valid/ready register slice, one at the pins and one beside each
                    lane
``spec_merge``      round-robin 4:1 for lanes 0 to 3 and for lanes 4 to 7, then 2:1,
                    each stage a register slice, lane index added on the way
``spec_slice``      two-entry skid buffer whose output register advances directly
                    on ``spec_ready``, with a registered ready toward the merge tree
``ring_top``        node 0 and the ring output register
``reset_sync``      reset synchronizers and the per-lane reset pipelines
=================== ==================================================================

Word widths
-----------

The arithmetic is defined in Interface, section Arithmetic. The widths below
follow from the ranges of its inputs.

- A threshold count is 12-bit unsigned, so ``e[k] = t[k] - t[k+1]`` lies in
  [-4095, 4095] and needs 13 bits signed. ``e[7] = t[7]`` is never negative.
- A coefficient lies in [-512, 511]. A product is at most 4095 x 512 =
  2,096,640 in magnitude, below 2^21, so it fits 22 bits signed. A general
  13x10 multiplier gives 23 bits, but ``e`` never reaches -4096.
- The sum of eight products is at most 8 x 2,096,640 = 16,773,120 in
  magnitude, below 2^24, so ``u`` fits 25 bits signed. Counts that alternate
  between 0 and 4095, with coefficients of matching sign, reach 16,756,740,
  which is above 2^23, so 24 bits would not do.
- ``v = (u + 128) >>> 8`` is at most (16,773,120 + 128) / 256, rounded
  down, which is 65,520, even on the loose bound of eight largest products
  (65,456 on the largest sum that counts can reach). It always fits 16 bits,
  so the normalizer has no upper clamp and only replaces a negative result
  by zero. An earlier clamp at 65,535 could never act and its line was never
  covered; it was removed (see the run record Verification 02).
- The bin update adds two 16-bit values into a 17-bit sum and saturates when
  bit 16 is set.

============== ======================== ==============
value          range                    bits
============== ======================== ==============
``t[k]``       0 to 4095                12 unsigned
``e[k]``       -4095 to 4095            13 signed
``M[j][i]``    -512 to 511              10 signed
product        +-2,096,640              22 signed
``u[j]``       +-16,756,740             25 signed
``v[j]``       0 to 65,456              16 unsigned
bin sum        0 to 130,991             17 unsigned
============== ======================== ==============

Multiplier array
----------------

A record needs 64 products (eight rows of eight). A lane has ``COLUMNS``
multipliers of 13 x 10 bits, so a record takes 64/``COLUMNS`` cycles. That
interval is a slot and each of its cycles a phase. At 16 columns each phase
multiplies two energy bins by the eight coefficients of their matrix columns,
and the array adds the 16 products into eight 25-bit partial sums, one per
output bin.

========= ============ ======================== ============ ===================
COLUMNS   slot         multipliers, lane/block  lane rate    block rate
========= ============ ======================== ============ ===================
4         16 cycles    4 / 32                   1/16         0.5 per cycle
8         8 cycles     8 / 64                   1/8          1 per cycle
16        4 cycles     16 / 128                 1/4          2 per cycle
32        2 cycles     32 / 256                 1/2          4 per cycle
========= ============ ======================== ============ ===================

The planned value was 16, and trial synthesis may move it within 4 to 32
to come nearest the lane estimate of 38,000 cells. Trial synthesis at SS in
LVT cells gave 19,531 cells at 16 columns and 28,071 at 32, so ``COLUMNS`` is
32. A record then takes two cycles, the forwarding path from W is built, and
the lane's rate doubles while the output rate stays one spectrum per cycle.

Even at 32 columns, the top of the range, the block stays below its
estimate of about 330,000 cells. The layout of Lane 03 and Top 08 has
30,364 cells in each lane and 22,554 at the top after detailed placement,
before the clock trees, taps and fill, so 265,466 in all as placed (8 x
30,364 + 22,554). Routed, with the clock trees, repair and 17,296 hold
cells, it has 298,373 (8 x 33,758 + 28,309). The planned size is therefore
about 265,000 cells as placed, about 30,000 per lane and 23,000 at the top.
No logic is added to reach the first estimate, since every cell must serve
the function.

Each energy bin fans out to eight multipliers. Each multiplier input selects
its coefficient from 2 x 64/``COLUMNS`` candidates, by phase and by region
class, which is an 8:1 select of 10 bits at 16 columns. The select is
registered in the O stage, so the wide selects and the operand fan-out each
get a cycle of their own.

Pipeline
--------

A record enters the array on a slot boundary. Slot boundaries fall every
64/``COLUMNS`` cycles, counted from the end of the lane's core reset. The
table gives the edge at which each stage loads, counted from the edge
``s`` at which the record's first phase loads O, for a slot of ``P`` cycles.
The queue depth below rests on this latency.

========== =============================== ================ ============
stage      work                            edge             16 columns
========== =============================== ================ ============
I          input skid buffer               before ``s``
D          energy bins                     before ``s``
O          operand select, one per phase   s to s+P-1       s to s+3
M1, M2     multiply, two stages            up to s+P+1      up to s+5
R0         SRAM address                    s+P+1            s+5
A          partial sums                    s+P+2 (last)     s+6
(read)     SRAM read                       s+P+2            s+6
N          round, shift, zero if negative  s+P+3            s+7
R1         read data                       s+P+3            s+7
U          sum or zero, spectrum to queue  s+P+4            s+8
(write), W SRAM write, forwarding copy     s+P+5            s+9
========== =============================== ================ ============

From O to the write the pipeline never stalls. Back-pressure acts only at the
array entry, and records are processed and emitted in arrival order.

Accumulator loop
----------------

The accumulator loop is the critical structure. The SRAM has a single port,
so a read and a write must never fall on the same edge. For a record whose
address loads R0 at edge 0 the loop runs as follows.

======= ============================================
edge    action
======= ============================================
0       R0 loads the address
1       the SRAM reads
2       R1 loads the read data
3       U loads the saturated sum, or zero
4       the SRAM writes from U, and W copies U
======= ============================================

U drives the SRAM write pins directly, so read to write-back is three edges,
within the four cycles that a record for the same cluster in the next slot
allows. U selects the read data or the forwarded value, adds ``v`` and
saturates, all in one cycle.

Records load R0 on a grid of period ``P``. A record that loads at edge ``r``
reads at ``r+1`` and writes at ``r+4``. The read of one record and the write
of another meet only if their R0 edges differ by exactly 3, which needs ``P``
to divide 3. No allowed slot (2, 4, 8 or 16 cycles) does, so reads and writes
never meet. At 16 columns reads fall on edges 1, 5, 9 and writes on 4, 8, 12.
At 32 columns reads fall on odd edges and writes on even ones.

A record for the same cluster in the next slot reads at ``r+P+1``. For
``P`` of 4 or more that is after the previous write at ``r+4``, so it reads
the updated spectrum and needs no forwarding. At 32 columns it reads at
``r+3``, one edge before the write, and U takes the previous result from W
instead of the read data. That forwarding path is built only when ``P`` is 2.

The grid holds only because records enter the array on slot boundaries. If a
record entered as soon as it arrived, a one-cycle input gap at 32 columns
would bring two records of one bank to R0 three cycles apart, and the second
would read on the first one's write edge.

On a last-subframe record U loads zero and the sum goes to the spectrum
queue on the same edge. The SRAM and W then receive zero, so a following
record for that cluster starts from an empty spectrum.

After the core reset the accumulator writes zero to all 256 addresses of both
banks in parallel, which takes 256 cycles. The sweep only writes and no
record is accepted until it has ended, so it cannot meet a read.

Spectrum memory
---------------

A spectrum is eight bins of 16 bits, 128 bits in all. A ``fakeram_256x64``
holds 256 words of 64 bits, so two macros side by side hold one spectrum per
address, bins 0 to 3 in one and 4 to 7 in the other. Such a pair is a bank of
256 spectra. Two banks, chosen by cluster address bit 8, give the 512 clusters
of a lane.

- 4 macros per lane, 32 in the block
- 64 Kbit per lane, 512 Kbit in the block
- bank select from address bit 8, word address from bits 7 to 0

The kit's simulation model of the macro ORs the write data into the stored
word. The project's own model, which overwrites on a write, allows one access
per edge and returns unknown read data on a write edge, is named as the
macro's model at both levels.

The kit's timing view of the macro has a single typical table (218 ps from
clock to read data and 50 ps of setup, whatever the corner). Every figure for
a path to or from the SRAM pins is therefore an estimate, at every corner.

The kit's view also charges the macro's clock pin on every rising edge,
whether ``ce_in`` is high or not, and sign-off adds 2.5 mW for each macro.
With the clock gate of release 1.1 a macro is charged only on its accesses.
At 16 columns a bank is read once and written once in four cycles, so the
gate removes half of the clock-pin energy. At 32 columns a stream of records
to one bank clocks that bank on every edge and removes nothing there, while
the other bank stays idle. The saving therefore follows the workload's bank
split, and every power figure for the SRAMs, the saving included, is an
estimate: a production macro's view, which would charge an edge with
``ce_in`` low far less, would revise both.

Spectrum queue
--------------

A last-subframe record enters the array only after it has reserved an entry
in the lane's spectrum queue. It holds the entry until its spectrum leaves
the queue, at the earliest one cycle after U, so for ``H = P + 5`` cycles.
At full rate a lane starts a record every ``P`` cycles, so at most
``H/P + 1`` reservations, rounded down, are held while the output takes each spectrum at
once.

========= ============ ================= ====================================
COLUMNS   ``H``        reservations      spare entries of eight
========= ============ ================= ====================================
4         21 cycles    2                 6
8         13 cycles    2                 6
16        9 cycles     3                 5 (20 cycles of output wait)
32        7 cycles     4                 4
========= ============ ================= ====================================

The eight entries cover the records in flight at every allowed ``COLUMNS``
and leave room for a wait on the merge tree, so a lane keeps its full rate
while the output is ready. A stalled output fills the queue, which then holds
records at the array entry and, through the input and the slices, holds
``rec_ready`` low. Records that close no view are never held by the output.

Throughput
----------

A lane takes one record per slot, two cycles at 32 columns (four at the
planned 16), and eight lanes take four records per cycle (two at 16). The merge tree and the output carry one spectrum
per cycle. When every record closes its view, every record produces a
spectrum, so the block then takes one record per cycle. Each lane gets at
least one output slot in eight, a quarter of its rate at 32 columns, and its
queue and input fill until ``rec_ready`` throttles it.

The sustained testbench run measures these rates. Its minimums are the
specification's limits, 1% below the rates at 32 columns.

=============================================== ============ ===================
run                                             planned      minimum
=============================================== ============ ===================
one lane, output ready                          500          495
block, eight lanes fed, output ready            4,000        3,960
block, every record closes its view             1,000        990
=============================================== ============ ===================

Rates are records per 1,000 cycles of ``clk``.

Top level
---------

Each record bus passes two register slices, one at the pins and one beside
its lane, so the wire between them gets a full cycle. The slices carry the
record's bits 106:0. The reserved bits 127:107 have no flops: the top leaves
them unread at its pins and drives each lane's low. The buses to lanes 4
and 7 are the longest, at about 300 um (see Floorplan below).

The merge tree is two levels of register slices ahead of the output slice.
Each merge stage is a two-entry register slice, as the output slice is.
The two 4:1 stages and the 2:1 stage grant round-robin, so every lane gets at
least one output slot in eight when all lanes compete. The lane index is added
to the spectrum word on the way.

The output slice is a two-entry skid buffer. Its output register advances on
the ``spec_ready`` pin in the same cycle, and the ready toward the merge tree
is registered. The pin therefore drives the load enables of the output
register directly. The 128 bin bits, 9 address bits, 3 lane bits, the class
bit and ``spec_valid`` make 142 live flops. The 115 reserved bits are tied
low and have no flops. With 360 ps of input delay and 21 ps of setup
uncertainty the path has

    714 - 360 - 21 = 333 ps

for the buffer tree to 142 enables, the enable multiplexers and setup. The
output slice is placed against the west edge next to the ``spec_*`` pins.

Register ring
-------------

The ring word and what each node does with it are specified in Interface,
section Register ring. Each node holds one 32-bit ring register. Node 0 and
the ring output register sit in the top's hub, and nodes 1 to 8 are the
lanes' ring nodes.

A lane's registers below 0xF0 live in the core domain and are reached through
its bridge. The ring node keeps the address, data and direction of a served
word in a holding register without reset and raises a request. The core
samples the request through a three-stage synchronizer, performs the access
in one cycle and raises an acknowledge, which returns through a two-stage
synchronizer. The ring side then drops the request and waits for the
acknowledge to fall. The holding register is stable while the request is
high, so the core takes it without a synchronizer. A bridge access occupies
the bridge for six ``ring_clk`` edges (Interface, section Bridge accesses),
most of them in the two passes through the ring-side synchronizer.

Read data returns through the node's read-data registers at 0xF0 and 0xF1,
which the node answers at once. Their valid flag is cleared by starting a
read and by the ring reset, and set when the core's data is captured.

A coefficient write is applied in one core cycle. Each record reads each
coefficient in exactly one phase, so it sees either the old or the new value
of that coefficient. Loading a whole matrix is a different matter. One write
per bridge turn gives at least 64 ``ring_clk`` cycles (896 core cycles) for a
matrix and, with the bridge busy six cycles per access, rather 384
(3.8 us). At one record every two cycles, between about 450 and 2,700
records would see part of the old matrix and part of the new. A consistent
load therefore disables the lane and waits for ``idle`` first (Interface,
section Bridge accesses).

Clocks
------

============== ======================== ======================
clock          ``func``                 ``shift``
============== ======================== ======================
``clk``        714 ps (1.4 GHz)         10 ns
``ring_clk``   10 ns                    10 ns
============== ======================== ======================

The clocks are asynchronous to each other. Both have 21 ps of setup and 8 ps
of hold uncertainty, and every analysis adds 5% OCV.

Both clock pins are on the south edge. The top's ``clk`` tree runs from the
pin to the hub and fans out to the eight lane clock pins and to the top's own
registers. Each lane has its own tree inside, and its timing view carries the
lane's insertion delay. The top's tree is built against those delays, so that
a lane's port registers and the top's slice beside it see the same mean clock
arrival. The ``ring_clk`` tree is small. It reaches ten ring registers, the
bridges' ring sides and the scan flops of the ring domain.

Large register groups (coefficient rows, queue entries, pipeline stages) are
clocked through ``clock_gate``, which wraps the kit's LVT ``ICGx1`` with its
test enable tied to ``scan_en``. Synthesis infers gates for the rest.

From release 1.1 each SRAM is clocked through a ``clock_gate`` of its own
inside ``spectrum_ram``. Its enable is the macro's chip-enable register
(``enable``), which alone drives ``ce_in`` and loads ``read | write`` on the
edge before every access. ``write`` covers record write-backs, zero
write-backs on last-subframe records and the 256 writes of the clearing
sweep, so the gate passes exactly the edges on which ``ce_in`` is high. The
gate's test enable is ``scan_en``, as at every other gate, so the macro is
clocked in every shift cycle, as in release 1.0. The gated clock adds no
cycle to the accumulator loop: the read is still on edge 1 and the write on
edge 4.

In the lane the gate is an ``ICGx8DC`` beside the macro's clock pin, with no
buffer between them, and it takes its clock three buffer levels above the
leaf that clocks the SRAM's ``write_enable`` register. An ``ICGx1`` there
would drive the pin's 26 fF with about 150 ps of slew at FF and clock the
macro after its pin registers. The macro sees its edge before its pin
registers (``address``, ``enable``, ``write_enable``) and the write-data
register U. That lead must be positive at FF, where the macro's 50 ps of hold
binds, and it is bounded from above by the read path into R1, whose hold
margin is the macro's 218 ps from clock to read data (typical view) less the
lead. The gate's enable path runs from ``enable`` to the gate's latch with a
full cycle less the gate's clock lead, and its hold is met because the
gate's clock never arrives after the register's. Release 1.0 clocks each
SRAM from a ``BUFx4`` on that leaf and meets the 50 ps with delay cells on
every SRAM input.

Scan shift clocks every SRAM with shifting values on its pins, so the
spectra, and the coefficient rows that have no reset, are lost. After scan,
both resets and a coefficient load must precede functional use.

The lane is built first and its views are written one corner a session.
The top's tree is then balanced against those views, so every change of
the lane's tree is followed by the top's. The views' clock tree paths count
the SRAM clock pins too: with the SRAM gates four levels above the leaf the
lane's view reported a minimum of 100.8 ps at SS, and the top's tree,
balanced against it, ran 284 ps of skew. Release 1.1 reaches these mean
clock arrivals (runs/power-02, ``make measure-insertion``):

=============================== =========== =========== ============
sinks                           SS (ps)     FF (ps)     1.0 SS (ps)
=============================== =========== =========== ============
lane registers                  185.7       110.3       193.4
lane SRAM clock pins            163.0       98.4        258.2
top registers                   463.4       295.7       521.0
lanes' clock pins at the top    279.1       189.4       297.8
=============================== =========== =========== ============

The port registers at the top must stand within 35.7 ps (5% of the
period) of their mean arrival, which sign-off checks at each corner. The
top's flow moves the clock gates of a record or spectrum slice group that
stands more than 20 ps after the mean on the placement one buffer up the
tree.

The only crossings are the bridges' request and acknowledge and the reset
pins. Each passes a ``sync_cell`` chain and is bounded by
``set_max_delay -ignore_clock_latency`` of at most 1 ns with hold cut, and the
constraint carries its reason.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The top synchronizes ``rst_n`` with three ``clk`` stages
and ``ring_rst_n`` with two ``ring_clk`` stages, then sends each through two
pipeline registers to every lane, so all lanes leave reset on the same edge.
The lane's reset ports are synchronous inputs.

Everything in front of a lane takes that lane's pipelined reset, so nothing
leaves reset before the logic behind it:

- the two record slices of a lane take its pipelined core reset,
- node 0 and the ring output register take the pipelined ring reset.

The synchronizer stages carry assertion as well as release, so a reset
reaches the lanes four register stages after its pin. For the ring reset
that is 4 x 10 ns, plus up to one cycle until the first stage samples the
pin, so every bridge's request flop is cleared at most 50 ns after the pin
falls. The core's three-stage request synchronizer has no reset and is
flushed about 2 ns later. The core reset takes five ``clk`` stages, about
4 ns, on its own path.

When both pins are asserted together, the core must stay in reset until the
ring side of every bridge has been cleared, or it would sample a random
request against an unreset holding register and perform a random access
(enabling a lane, for example). The core leaves reset about 4 ns after its
pin rises, so a reset of about 50 ns would just do. It is rounded up to eight
``ring_clk`` cycles, 80 ns, which leaves about three ring cycles of margin.
80 ns is the minimum length of each reset (112 ``clk`` cycles).

After ``ring_rst_n`` rises, its release takes the same four stages to reach
node 0. That is why the first four ``ring_clk`` edges ignore ``ring_in``, the
fifth depends on where the asynchronous release fell, and the sixth is
always taken.

Floorplan
---------

Lane
~~~~

The first estimate of the lane's area counts cells and macros at the starting
utilization of 63%.

================================== ======================
item                               area
================================== ======================
38,000 cells at about 0.11 um2     4,180 um2
4 SRAMs of 16.72 x 42 um           2,809 um2
total placed                       6,989 um2
outline at 63%                     11,090 um2
================================== ======================

The first outline is about 123 x 90 um. The height follows from two SRAMs
stacked in a column (84 um) and a few rows around them. The first synthesis
sets the real outline from its own cell count.

At 32 columns synthesis gives about 4,480 um2 of cells by their LEF outlines
once every flop is a scan flop (the kit's Liberty areas are about twice the
outlines). With the SRAMs that is 7,289 um2, which takes 63% of a core
137.4 um wide. The die is 139.536 x 86.4 um: 312 rows and two 1.08 um
margins high, and a multiple of 0.432 um wide so that copies at the top stay
on their site and track grids (runs/lane-01).

Inside the lane, data flows from east to west.

- The four SRAMs sit at the west end in two columns, bank 0 below bank 1.
  The macro's pins are all on one edge on M4, so the west column is mirrored
  and both pin edges face a 14 um channel between the columns. The
  accumulator sits in that channel. The SRAM block is 16.72 + 14 + 16.72 =
  47.4 um wide.
- The multiplier array and the coefficient bank fill the middle, with the
  operand select between them.
- Records enter at the east end. Spectra leave on the north edge near the
  west end.

Lanes are placed in orientation N or mirrored, never rotated, because the
fins and the preferred routing directions must match the top's.

Top
~~~

The top is an L whose bounding box has its northeast quarter notched out for
the module-link PHY. As a first estimate each quarter is 145 x 300 um, so the
bounding box is 290 x 600 um and the L covers 130,500 um2. With the lane at
139.536 x 86.4 um the flow derives a bounding box of 301.968 x 589.680 um
and an L of 135,738 um2 (runs/top-04).

=================== ===========================================================
quarter             holds
=================== ===========================================================
northwest arm       lanes 0, 1, 2 from north to south, east ends toward the
                    notch's vertical edge
southwest corner    the hub (merge tree, output slice, node 0, reset
                    synchronizers) in its north third, next to the notch
                    corner, and lanes 3 and 4 below
southeast arm       lanes 5, 6, 7 from north to south, lane 5 under the
                    notch's horizontal edge
=================== ===========================================================

Three lanes stacked in a quarter take 3 x 90 + 2 x 10 = 290 um of its 300 um.
The channels between stacked lanes are plain and 10 um wide, within the 12 um
allowed. The strip of about 22 um at each lane's east end holds that lane's
record slices and the record buses, and is not a plain channel. Lanes and top
cells together cover (8 x 6,989 + 27,000 x 0.11) / 130,500, about 45% of the
L.

Pins are placed by edge.

==================================== ========================= =========== ========
group                                edge                      edge length pins
==================================== ========================= =========== ========
``rec0`` to ``rec3``                 notch's vertical inner    300 um      520
                                     edge, facing east
``rec4`` to ``rec7``                 notch's horizontal inner  145 um      520
                                     edge, facing north
``spec_*``                           west, beside the hub      600 um      258
``ring_*``, clocks, resets, scan     south                     290 um      101
==================================== ========================= =========== ========

The horizontal inner edge is the densest, at one pin per 0.28 um. Its pins
are on the vertical layers M5 and M7 (48 and 64 nm pitch), so even on one
layer a pin has about five tracks. Record pins face the east end of their
lane where they can. The buses to lanes 3 and 4 and to lanes 6 and 7 run on
M7 over the lanes (M7 is vertical) and in the strip between the southwest and
southeast quarters.

=========== =============================================
lane        record bus from its pins, estimate
=========== =============================================
0, 1, 2, 5  beside its pins
3, 6        about 100 to 200 um
4, 7        about 200 to 300 um
=========== =============================================

Spectra leave each lane toward the hub, whose west side carries the output
pins.

Layers
~~~~~~

- Lanes route signals on M1 to M6.
- The top routes signals on M1 to M7, and crosses lanes only on M7.
- M8 and M9 carry power only.

Power grid
----------

The lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The SRAMs' M4 supply stripes connect to the lane's M5 straps. The top has
the same grid below M7 in its own areas, and M7, M8 and M9 straps over the
whole L. The M7 straps land on the lanes' M6 supply pins.

The chip's bumps are taken as one VDD and one VSS bump every 50 um in each
direction, 16 um wide, fed on the M9 straps under them: six straps of
1.6 um at a pitch of 2.7 um under each bump column, since the kit allows M9
no wider than 2 um. That is about 52 bumps of each net over the L, and
about four over each lane.

The drops of the two levels add on the way from a bump to a cell, so the 3%
static IR budget per rail is split between them.

============== ======= ============ =========================================
level          share   at 0.63 V    path
============== ======= ============ =========================================
``spb_top``    2%      12.6 mV      bumps to the lanes' M6 supply pins
``spb_lane``   1%      6.3 mV       lane's M6 supply pins to its cells
============== ======= ============ =========================================

Each SRAM is taken at 2.5 mW, about 4 mA at 0.63 V. A lane's four macros
draw about 16 mA within its west 48 x 84 um, which is where its own grid is
most loaded. The logic's power comes from the activity of the sustained
testbench run.

Timing plan
-----------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must
be within 5% of the period before the floorplan is frozen. That is 36 ps of
negative slack at most. Long paths are mended in the RTL.

The ports' external delays leave the following to the block. All count from
the mean clock arrival at the block's registers.

======================= ================================= ====================
path                    budget                            left to the block
======================= ================================= ====================
``rec*`` in, ready out  285 ps each way                   714 - 285 - 21 =
                                                          408 ps
``spec_*`` out          360 ps                            333 ps
``spec_ready`` in       360 ps                            333 ps
``ring_*``              4.5 ns each way                   5,479 ps
every port in shift     4.5 ns each way                   5,479 ps
======================= ================================= ====================

The kit update adds 8 to 12% wire capacitance exactly where the lane is
tightest, on the accumulator loop, the SRAM pins and the operand fan-out. If
wire load accounts for about 30% of such a path's 690 ps, 12% more
capacitance costs about 25 ps (estimate). The frozen design therefore keeps
25 ps of setup slack on those three path groups.

SLVT may be at most 28% of cells. Synthesis maps to LVT, and repair may use
SLVT in combinational cells where needed. Flops, latches and clock gates are
LVT from the first synthesis. At SS the kit's ``SDFHx1`` has 72.9 ps from
clock to output in LVT and 59.1 ps in SLVT (20 ps clock slew, 2.88 fF load),
and about 4 ps more setup. Swapping SLVT flops for LVT at the update would
cost 18 to 20 ps on a path between two of them, which the 25 ps reserve could
not absorb on top of the added capacitance.

Kit update
----------

The update is decided, and it is applied after the frozen design closes. A
script builds an updated platform from the installed kit at build time. It
changes three things alike.

- Cell lists: every xp33 cell and every SLVT flop and latch are banned, the
  integrated clock gates counted as latches.
- Layer RC: unit capacitance x1.12 on M1 to M3 and x1.08 on M4 to M7.
- Extraction rules, scaled the same way.

The kit has 30 xp33 cells per Vt flavor. Twelve of them have a stronger drive
of the same function (``NAND2xp33`` to ``NAND2xp5``, for example). The other
18, such as ``AOI32xp33``, ``OAI333xp33`` and ``A2O1A1Ixp33``, exist only at
xp33, so the ECO must rebuild each of those instances from other cells.

The ECO runs on the routed databases and keeps the frozen outlines, pins and
macro placements. It swaps the banned instances (only xp33 cells, since the
frozen design has no SLVT sequential cells), repairs timing with allowed
cells only and reroutes incrementally. The lane goes first, then the top with
the lane's new views. The frozen RTL and scripts stay as they are, so that
make can rebuild the frozen database.

The update is complete when no banned instance remains at either level and
both levels meet every target under the new capacitance. The hand-over gives the
banned-instance count and the worst setup and hold slack of each level,
before and after the update.

ECO plan
--------

Measured on the frozen databases with sign-off's extraction (run record
"Kit update 01: the update measured on the frozen design"), the added
capacitance alone costs little. The lane keeps
+42.3 ps of setup at SS, down from +44.7 ps, and the top alone falls from
+6.9 to -0.3 ps on one record input, ``rec7_data[91]`` into lane 7's pin
slice. Hold moves by 1.3 ps at most, no slew, capacitance or fanout limit is
broken, and no banned instance lies on the failing path. On the layouts
of the present freeze (Lane 03 and Top 08) nothing fails: the lane goes
from +41.4 to +36.2 ps and the top alone from +16.9 to +8.6 ps. The ECO's
cost therefore comes mostly from the ban itself. The instance counts below
are those of the first measurement; the present freeze has 11,917 banned
instances in the lane and 5,386 at the top.

============================ ======== ======= ================================
banned instances             lane     top     step
============================ ======== ======= ================================
stronger drive, same width   7,347    5,411   swap in place
stronger drive, wider        3,881    80      swap, then legalize
xp33 only                    223      10      rebuild from allowed cells
============================ ======== ======= ================================

Each level takes the steps below in order, the lane first and then the top
with the lane's new views. Every step uses allowed cells only, with the
derived list of banned cells as its don't-use list, and times with the
updated layer RC and extraction rules.

1. Swap. Each instance of the 12 functions with a stronger drive takes the
   next drive of its function in its own Vt flavor. ``NAND2``, ``INV``,
   ``OAI21``, ``OAI22``, ``AOI21`` and ``AOI22`` keep their width, so those
   instances change in place and keep their wires. ``NOR2xp67`` is 0.108 um
   wider than ``NOR2xp33``, and ``NAND3``, ``NOR3``, ``AOI31``, ``OAI31`` and
   ``O2A1O1I`` grow more. These 3,881 lane instances, 3,644 of them ``NOR2``,
   are legalized in their rows and their nets are rerouted.
2. Rebuild. Each instance of the 18 xp33-only functions is rebuilt from two
   allowed cells. Where the kit has the non-inverting twin (``AO32``,
   ``AO33``, ``AO222``, ``OA33`` and others), that cell drives an inverter.
   The others are split after their first stage, for example ``A2O1A1I`` as
   ``AO21`` into ``NAND2`` and ``AOI321`` as ``AO32`` into ``NOR2``. These two
   functions hold 158 of the lane's 223 instances.
3. Resize. The next drives have larger inputs and add 6.27 pF of input
   capacitance in the lane and 1.99 pF at the top, in the lane 2.7 times the
   wire capacitance that the update adds. Setup is repaired by sizing the
   drivers of the swapped cells and the cells of failing paths, starting
   with the top's ``rec7_data[91]`` path.
4. Buffer. Nets near their slew or capacitance limit are buffered. With the
   update alone, the top's smallest slew margin at SS falls from 40.1 to
   18.3 ps, so its long nets are checked first.
5. Hold. Hold is repaired last, at FF, with hold buffers. Sign-off gave
   +9.4 ps in the lane and +6.0 ps at the top before the update, and the
   stronger drives shorten the data paths on which hold depends.
6. Route and sign off. The touched nets are rerouted incrementally, both
   levels are extracted with the updated rules, and the ECO's own sign-off
   configuration runs with the frozen design's limits.

The layout tool's own extraction finds 10% more capacitance in the lane than
sign-off's, and after the update it puts the lane at +37.9 ps and the top
alone at +6.3 ps. The repair must leave positive slack in both extractions,
and the same measurement is repeated on the ECO's databases.

ECO result
----------

The ECO followed the plan above, with the changes that its run record
(ECO 01) gives. The swap kept the wires of 2,028 lane and 3,042 top
instances whose next drive has the same width and pin shapes. The rebuilt
second cell keeps the old instance's name and place. Repair changes only
the cells that it repairs, and the top's hold repair pads only ends that
miss. Both ECO'd levels give SIGNOFF PASS in their own configurations with
no banned instance: the lane at +45.4 ps of setup at SS and +8.0 ps of hold
at FF, against +46.4 and +7.5 ps frozen, and the top at +20.3 and +8.5 ps,
against +16.8 and +8.1 ps.

Checks outside the sign-off command
-----------------------------------

The project's own scripts cover what the sign-off command does not measure:

- utilization of each lane and of the L, channel widths and pin edges,
- SLVT share and the banned-instance count,
- clock skew and insertion at the top,
- flat timing across the levels,
- the top's timing views against flat timing at SS, TT and FF,
- a scan shift simulation through every chain,
- a four-state reset simulation in which no control output is unknown after
  reset.

A timing view's arc may differ from flat timing of the routed design by
5 ps plus 1% of the flat figure. The view holds each arc at a few slews and
loads, and the timer interpolates between them. The SDC's 5 fF load lies
between the table points at 2.88 and 11.52 fF, and on release 1.0's ECO'd
top the ports whose paths stay in the top differed by at most 1.65 ps, so
5 ps covers interpolation with room for the chip's own slews. A path that
enters a lane is timed through the lane's own view, whose error grows with
the path's delay (7.7 ps on 747 ps at SS), which the 1% covers (runs/views-01).
