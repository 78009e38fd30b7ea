Integration notes
=================

Caelum-SPB reaches the chip as one hard block, ``spb_top``, which holds its
eight ``spb_lane`` instances. Chip integration places it with the module-link
PHY in its notch, connects the eight record buses to the PHY and the spectrum
output to the DMA, drives the two clocks and the two resets, and programs the
lanes over the register ring. The behaviour at every port and register is
specified in Interface. The plan behind the block is in Specification.

Instantiation
-------------

The block has no parameters. The multiplier count of the lanes is fixed when
the lane is hardened.

.. code-block:: systemverilog

   spb_top u_spb (
     .clk        (spb_clk),
     .ring_clk   (cfg_clk),
     .rst_n      (spb_rst_n),
     .ring_rst_n (cfg_rst_n),
     .rec0_valid (phy_rec_valid[0]),
     .rec0_data  (phy_rec_data[0]),
     .rec0_ready (phy_rec_ready[0]),
     // rec1 to rec7 in the same way
     .spec_valid (dma_spec_valid),
     .spec_data  (dma_spec_data),
     .spec_ready (dma_spec_ready),
     .ring_in    (cfg_ring_to_spb),
     .ring_out   (cfg_ring_from_spb),
     .scan_en    (scan_en),
     .scan_in    (scan_in[15:0]),
     .scan_out   (scan_out[15:0])
   );

Bits 255 to 141 of ``spec_data`` are driven low and can be left unconnected.

Placement
---------

The block is an L with a bounding box of 301.968 x 589.680 um. Its
northeast corner, 145.152 x 291.600 um above y = 298.080 um and east of
x = 156.816 um, is notched out for the module-link PHY. The outline is
frozen, the ECO kept it, and the LEF view gives it.

- The block may be placed in orientation N or mirrored, never rotated,
  because the fins and the preferred routing directions must match.
- It routes signals on M1 to M7 and uses M8 and M9 for its supply straps over
  the whole L, so the chip routes no signal across it.
- The notch is left to the chip. The block puts no cell, wire or strap there.

Pin edges
~~~~~~~~~

==================================== =================================================
pins                                 edge
==================================== =================================================
``rec0_*`` to ``rec3_*``             notch's vertical inner edge, facing east
``rec4_*`` to ``rec7_*``             notch's horizontal inner edge, facing north
``spec_*``                           west edge, at the height of the block's hub
``ring_*``, clocks, resets, scan     south edge
==================================== =================================================

The PHY therefore sits against both inner edges of the notch. Its record
registers should sit next to the record pins, because the record budget
below leaves the chip only two fifths of a cycle. The order of the
pins along each edge is given by the LEF view.

Clocks
------

=============== =============== =============== =======================================
clock           ``func``        ``shift``       note
=============== =============== =============== =======================================
``clk``         1.4 GHz         100 MHz         core, record and spectrum ports
``ring_clk``    100 MHz         100 MHz         register ring, asynchronous to ``clk``
=============== =============== =============== =======================================

The block's timing assumes 21 ps of setup and 8 ps of hold uncertainty on
each clock. Both clocks must run whenever a reset is asserted. Either clock
may stop while no reset is asserted; an open bridge access completes once
both run. The timing
views carry the block's clock insertion delay, and every port budget below
counts from the mean clock arrival at the block's registers. The chip's
``clk`` tree should be balanced against that delay at the PHY's and the DMA's
registers.

Port budgets
------------

Each budget is the external part of the path, the delay that the chip may
use. The block uses the rest of the cycle.

======================================== ====================== ================
ports                                    budget                 clock
======================================== ====================== ================
``rec*_valid``, ``rec*_data`` in         285 ps input delay     ``clk``
``rec*_ready`` out                       285 ps output delay    ``clk``
``spec_valid``, ``spec_data`` out        360 ps output delay    ``clk``
``spec_ready`` in                        360 ps input delay     ``clk``
``ring_in`` in, ``ring_out`` out         4.5 ns each way        ``ring_clk``
every port in ``shift``                  4.5 ns each way        its clock
======================================== ====================== ================

The budgets assume that inputs are driven by ``BUFx2_ASAP7_75t_L`` and that
every output drives 5 fF. ``rst_n`` and ``ring_rst_n`` are asynchronous and
have no budget. ``spec_ready`` is used without a register inside the block,
so it must arrive within its budget in every cycle.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and
the block synchronizes each one. Each must be held low for at least the
minimum length given in Interface, section Resets, with both clocks running.
At power-up both must be asserted together. Later either may be asserted
alone, with the effects that Interface gives for each.

Power-up
--------

1. Bring up the supplies and start both clocks.
2. Assert ``rst_n`` and ``ring_rst_n`` together and hold them for at least
   the minimum length.
3. Release both. Send no ring word before the sixth ``ring_clk`` edge after
   ``ring_rst_n`` rises.
4. Read node 0's identification register and check its value, which shows
   that the ring is closed.
5. Load both matrices of every lane. The coefficients have no reset and are
   unknown after power-up. The lanes come out of reset disabled, so no
   record can see a half-loaded matrix.
6. Enable the lanes that are in use.

Records can be presented as soon as the core reset has ended. Up to four
per lane wait in the block's slices until the lane has finished its clear
sweep and has been enabled. A lane that is never enabled holds its
``rec<n>_ready`` low once its slices are full.

Register ring
-------------

The ring word is defined in Interface, section Register ring. A host builds a
word for lane ``n`` with hop count ``n + 1``. Node 0 is reached with hop 0.

- A write is ``0xC000_0000 | hop << 24 | address << 16 | data``.
- A read is ``0x8000_0000 | hop << 24 | address << 16``.

A word returns on ``ring_out`` after the ring's latency (Interface, section
Register ring), and a served or refused word comes back with its hop count
raised by seven, modulo 16. The host checks bit 29 (done) and bit 28
(refused), and sends a refused word again. For example, enabling lane 2 is
the word ``0xC380_0001``. It returns as ``0xEA80_0001`` when served and as
``0xDA80_0001`` when the lane's bridge was busy.

A lane's bridge serves one access at a time, and serves a word again from
the sixth ``ring_clk`` edge after the one that served the last (Interface,
section Bridge accesses). A host that waits for each word to return before it
sends the next one to the same lane is rarely refused. Words to different
lanes can be sent in consecutive cycles, because each lane has its own
bridge.

Reading a lane register
~~~~~~~~~~~~~~~~~~~~~~~

Registers below 0xF0 are read through the bridge, and the value comes back
through the lane's read-data registers.

1. Send the read. The returned word only shows that the read was taken.
2. Read 0xF1 until bit 0 (read data valid) is 1. These reads are answered at
   once and never refused.
3. Read 0xF0, which carries the value.

A ring reset clears the flag; a read open across it is sent again.

Node 0's registers and the lane's 0xF0 and 0xF1 return their value in the
data field of the word itself.

Enabling and disabling a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to bit 0 of the control register (0x80) enables the lane, and
writing 0 disables it. Writes are posted, so a host that needs to know that a
write has been applied reads the register back. A disabled lane still
finishes and emits the records already inside it. Records in its slices
wait there.

Loading a matrix
~~~~~~~~~~~~~~~~

A single coefficient can be written while the lane runs. Each record then
sees either the old or the new value of that coefficient. A whole matrix
cannot be loaded that way, because the 64 writes span hundreds of records,
and those records would see part of the old matrix and part of the new.
To load a matrix consistently:

1. Disable the lane.
2. Read the status register (0x81), as described above, until bit 2 (idle)
   is 1, so that the lane's input and pipeline hold no record.
3. Write the 64 coefficients, row-major at ``8j + i`` (center matrix from
   0x00, edge matrix from 0x40), each as a 10-bit two's complement value.
4. Read the coefficients back if the host needs to confirm them.
5. Enable the lane.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The block
has 16 chains. Chains 0 to 13 are on ``clk`` and chains 14 and 15 on
``ring_clk``, and no chain mixes the two. A chain may invert, because
ASAP7's scan flop has only an inverted output. The chain lengths come with
the netlist.

Every shift edge also clocks the 32 SRAMs with shifting address, data and
enables, so the spectra and the coefficients are lost in scan. Before
functional use after scan, assert both resets for the minimum length and
load both matrices of every lane again, as at power-up.

Power
-----

The block expects one VDD and one VSS bump every 50 um in each direction,
16 um wide, over its whole L, each over a group of six 1.6 um M9 straps of
its net at a pitch of 2.7 um (the kit allows M9 no wider than 2 um). Of the
3% static IR budget per rail, 2% is taken by the top from the bumps to the
lanes and 1% inside each lane. The drop in the package and the bumps is
outside the block's budget. Each SRAM macro is taken at 2.5 mW.

Hand-off views
--------------

The block is handed over as release 1.1, the views to integrate. ``make
handoff`` builds every view of both levels into
``build/release-1.1/handoff/release-1.1/LEVEL/`` (``spb_lane`` or
``spb_top``). Release 1.0, its frozen design and the same design after the
kit update's ECO, stays available: ``make RELEASE=1.0 handoff`` builds its
views into ``build/handoff/VERSION/LEVEL/`` (``frozen`` or ``eco``).

============================ ================================================ ==========================
view                         contents                                         made by
============================ ================================================ ==========================
``LEVEL.gds``                layout merged with the kit's cells; the SRAMs    ``make lane-gds top-gds``,
                             are empty cells, as the kit has no layout        ``lane-eco top-eco``
``LEVEL.lef``                abstract with outline, pins and obstructions;    lane views stage, hand-off
                             the top's obstructions follow the L, so the
                             notch stays free
``LEVEL_ss/tt/ff.lib``       timing at SS, TT and FF, each written in a       lane views stage, hand-off
                             session with its corner alone, from the SDC
                             without the driving cell
``LEVEL.v``                  routed netlist with scan chains                  finish stage
``LEVEL_ss/tt/ff.spef``      parasitics extracted by OpenRCX as sign-off      hand-off
                             extracts; the kit has one set of rules, so the
                             three files hold the same extraction
``LEVEL.func.sdc``,          constraints of the two modes                     ``constraints/``
``LEVEL.shift.sdc``
``LEVEL.odb``, ``LEVEL.def`` routed database of the layout tool and its DEF   finish stage
============================ ================================================ ==========================

Release 1.1's views come from the layouts signed off in runs/release-1.1,
and every one of them, the lane's Liberty views included, rests on wires
extracted with the updated rules. The frozen views come from the layouts
signed off in runs/lane-03 and runs/top-08, extracted with the kit's rules. The ECO'd views come from the
layouts signed off in runs/eco-01, extracted with the updated rules. The
build of release 1.0 (runs/release-1.0) gave the same four layouts, byte
for byte in their DEFs, and signed them off again under the release bars. The
frozen top is given with the frozen lane's views, the ECO'd top with the
ECO'd lane's. The lane's views are the ones that the top was built and signed
off with. The top's timing views were timed against the flat design at
SS, TT and FF (runs/views-01).

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-views-check`` reads each corner's view of the top in the timer,
as the one instance of a harness, and times the routed top with every lane
read from its own netlist and parasitics, both under the functional SDC
without the driving cell and with the scan enable free, as the view was
written. Each side drops the clock uncertainty, which the view leaves to
the chip, and the 1,000 ps bound of the reset ports, which a view cannot
hold, so each reset port is held to its synchronizer's setup. Port delays
are zero against one clock at a time. The check compares:

- each input's setup and hold requirement against ``clk`` and
  ``ring_clk``, rising and falling,
- each output's delay from its clock, the latest at setup analysis and the
  earliest at hold analysis,
- arcs from an input to an output (there are none), and the port list.

The view's delay arcs are nominal and take the 5% derate where the chip
applies it, while its setup and hold values already hold the derate, so
the view agrees with the flat design only when the chip times the block
with the same derates. The outputs ``spec_data[255:141]`` are tied low and
have no arc on either side.

The check fails on a missing port, an arc on one side only, a difference
beyond the tolerance or an incomplete report. ``make
top-views-check-bad`` requires it to fail on two faulty copies of the SS
view.

Estimates
~~~~~~~~~

The kit's ``fakeram_256x64`` view has a single typical table, which serves
every corner. Every figure of a path to or from an SRAM is therefore an
estimate: the lane's SRAM paths, the arcs of the lane's and the top's
timing views that pass through them, and the IR drop and power, which take
2.5 mW per SRAM macro. The SRAMs have no layout, so the GDS holds empty
cells in their place and the DRC and LVS figures do not cover them.
