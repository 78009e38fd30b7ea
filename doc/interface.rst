Interface
=========

Caelum-SPB is seen from outside through three interfaces on the core clock
``clk`` (eight record inputs and one spectrum output), one register ring on
``ring_clk``, two reset pins and the scan pins. This note gives what is seen at
each port and register, cycle by cycle where it is fixed and with the words
"order is free" where it is not. The lane partition ``spb_lane`` is described
as well, because it is hardened on its own and tested on its own.

All handshakes are the usual valid/ready pair: a transfer happens on a rising
edge of ``clk`` at which both are high. A source keeps valid and data stable
until the transfer. Ready may rise and fall at any time.

Top-level ports
---------------

========================== ===== ===== ===========================================
port                       dir   width meaning
========================== ===== ===== ===========================================
``clk``                    in    1     core clock, 1.4 GHz in ``func``
``ring_clk``               in    1     register ring clock, 100 MHz, asynchronous
``rst_n``                  in    1     core reset, active low, asynchronous
``ring_rst_n``             in    1     ring reset, active low, asynchronous
``rec0_valid`` ..          in    1     record valid, one per lane
``rec7_valid``
``rec0_data`` ..           in    128   record, format below
``rec7_data``
``rec0_ready`` ..          out   1     record ready, registered
``rec7_ready``
``spec_valid``             out   1     spectrum valid, registered
``spec_data``              out   256   spectrum, format below, registered
``spec_ready``             in    1     spectrum ready, used without a register
``ring_in``                in    32    ring word in, on ``ring_clk``
``ring_out``               out   32    ring word out, registered on ``ring_clk``
``scan_en``                in    1     scan enable, 0 in ``func``
``scan_in``                in    16    scan chain inputs (0 to 13 ``clk``, 14 and 15 ``ring_clk``)
``scan_out``               out   16    scan chain outputs
========================== ===== ===== ===========================================

Lane ports
----------

The lane's resets are synchronous inputs. The top drives them from its
synchronizers through two pipeline registers.

======================= ===== ===== ==============================================
port                    dir   width meaning
======================= ===== ===== ==============================================
``clk``                 in    1     core clock
``ring_clk``            in    1     ring clock
``rst_n``               in    1     core reset, active low, synchronous to ``clk``
``ring_rst_n``          in    1     ring reset, active low, synchronous to ``ring_clk``
``rec_valid``           in    1     record valid
``rec_data``            in    128   record
``rec_ready``           out   1     record ready
``spec_valid``          out   1     spectrum valid, registered
``spec_data``           out   138   bins [127:0], cluster [136:128], class [137]
``spec_ready``          in    1     spectrum ready
``ring_in``             in    32    ring word from the previous node
``ring_out``            out   32    ring word to the next node, registered
``scan_en``             in    1     scan enable
``scan_in``             in    8     chains 0 to 6 ``clk``, chain 7 ``ring_clk``
``scan_out``            out   8     chain outputs
======================= ===== ===== ==============================================

Record format
-------------

=================================== ============ ==========================
field                               bits         notes
=================================== ============ ==========================
threshold count ``t[k]``, k = 0..7  [12k+11:12k] 12-bit unsigned
cluster address                     [104:96]     bit 104 selects the bank
region class                        [105]        0 center, 1 edge
last subframe of the view           [106]
reserved                            [127:107]    ignored
=================================== ============ ==========================

Spectrum format
---------------

================ ============= ===========================================
field            top bits      lane bits
================ ============= ===========================================
bin ``k``        [16k+15:16k]  same
cluster address  [136:128]     [136:128]
lane index       [139:137]     not present
region class     [140]         [137]
reserved         [255:141]     driven 0
================ ============= ===========================================

Arithmetic
----------

For each record a lane forms the energy bins ``e[k] = t[k] - t[k+1]`` for
k < 7 and ``e[7] = t[7]``, as 13-bit signed values. With ``M`` the center
matrix (class 0) or the edge matrix (class 1), it computes

- ``u[j] = sum over i of M[j][i] * e[i]``, exact (25 bits signed is enough),
- ``v[j] = max((u[j] + 128) >>> 8, 0)``, an arithmetic shift with negative
  results replaced by zero; ``v[j]`` never exceeds 65,520, so it needs no
  upper clamp,
- ``bin[j] = min(bin[j] + v[j], 65535)`` in the spectrum of the record's
  cluster.

Coefficients are 10-bit two's complement with eight fraction bits, so 256 is
1.0 and the range is -2.0 to +1.996. Every record of a lane updates its
cluster's spectrum in the order in which the lane accepted the records.

On a record with the last-subframe bit set, the lane emits the spectrum after
that record's update and leaves the cluster's bins at zero. The emitted word
carries the record's cluster address and class.

Record input
------------

``rec<n>_ready`` is registered. It is low in every cycle in which the record
slices of lane ``n`` are in reset. After the reset it is high whenever the
slices have room, even while the lane sweeps or is disabled. The two slices
in front of a lane hold up to four records, which enter the lane in order
once it accepts. A core reset discards them.

A lane accepts a record from its slices only while it is enabled and its
clear sweep has ended. The lane's own input holds up to two records. Each
record enters the multiplier array on a slot boundary, once every 64/COLUMNS
cycles counted from the end of the lane's reset. With ``COLUMNS`` = 32 that is
every two cycles, so the lane takes one record every two cycles while its
spectra can leave.

A last-subframe record enters the array only after it has reserved an entry in
the lane's spectrum queue (eight entries). The oldest queue entry is the
lane's output register. A full queue therefore holds
records at the array entry and, once the lane's input is full, holds
``rec<n>_ready`` low through the slices. A record that does not close a view
waits only behind a last-subframe record that waits for an entry, so that the
arrival order is kept.

Disabling a lane stops it accepting records. Records already inside the lane
are still processed and their spectra emitted.

Spectrum output
---------------

The merge tree takes spectra from the eight lanes round-robin, in two groups of
four (lanes 0 to 3 and 4 to 7) and then between the groups. Spectra of one
lane leave in the order of their records. The order between lanes is free.
With ``spec_ready`` held high the output carries one spectrum per cycle while
any lane has one, and when all lanes compete each lane gets at least one of
every eight consecutive transfers. The latency through the tree is free: a
stage whose granted input has nothing takes one cycle to grant another.

The output slice is a two-entry skid buffer. ``spec_valid`` and ``spec_data``
come from its output register, which advances in the same cycle as
``spec_ready``: a spectrum is transferred on every edge at which both are high,
and the next one (if any) is shown after that edge. No spectrum is lost or
repeated under any pattern of ``spec_ready``. ``spec_valid`` is low during a
core reset and until the first spectrum after it.

Register ring
-------------

The ring carries one 32-bit word per ``ring_clk`` cycle. A word sampled at
``ring_in`` on edge ``n`` passes node 0 (the top's node), nodes 1 to 8 (lanes
0 to 7) and the top's output register, and is on ``ring_out`` after edge
``n + 9``.

======== ==================================================
bits     field
======== ==================================================
[31]     valid
[30]     write (1) or read (0)
[29]     done: a node served the word
[28]     refused: the addressed node's bridge was busy
[27:24]  hop count
[23:16]  register address
[15:0]   data
======== ==================================================

A word that is not valid passes every node unchanged. Each node passes every
valid word on with the hop count reduced by one, modulo 16. A node serves a
valid word that arrives with hop 0, whatever its done and refused bits, and
then writes done and refused itself. A word injected with hop ``h`` is
therefore served by node ``h`` and leaves that node at hop 15. It reaches
``ring_out`` at hop ``(h + 7) mod 16`` if served, or ``(h - 9) mod 16`` in
general. A word with a hop count above 8 is not served by any node.

A served word keeps its address and write bit. Its data field carries the
register's value for a read that the node answers at once (node 0, and the
lane's addresses 0xF0 to 0xFF), and is unchanged otherwise.

Node 0 registers
~~~~~~~~~~~~~~~~

Node 0 answers every access at once and never refuses.

========= ====== =========================================================
address   access contents
========= ====== =========================================================
0x00      R      identification, 0x5B01
0x01      RW     scratch, 16 bits, cleared by the ring reset
others    R      0; writes are ignored
========= ====== =========================================================

Lane registers
~~~~~~~~~~~~~~

Addresses 0x00 to 0xEF are in the core domain and are reached through the
lane's bridge. Addresses 0xF0 to 0xFF are in the ring node and are answered at
once.

========= ====== ================================================================
address   access contents
========= ====== ================================================================
0x00-0x3F RW     center matrix ``M[j][i]`` at ``8j + i``, data [9:0]
0x40-0x7F RW     edge matrix ``M[j][i]`` at ``0x40 + 8j + i``, data [9:0]
0x80      RW     control: bit 0 enables the lane; cleared by the core reset
0x81      R      status: bit 0 enable, bit 1 clear sweep running, bit 2 idle,
                 bit 3 spectrum queue empty and no entry reserved
0x82-0xEF R      0; writes are ignored
0xF0      R      read data of the last completed bridge read
0xF1      R      read status: bit 0 read data valid, bit 1 bridge busy
0xF2-0xFF R      0; writes are ignored
========= ====== ================================================================

Bits not listed read 0 and ignore writes.

A coefficient read returns the value sign-extended to 16 bits. Coefficients
have no reset and keep their values through a core reset. ``idle`` is 1 when
the lane's input is empty and no record is in the array, the normalizer or the
accumulator loop.

Bridge accesses
~~~~~~~~~~~~~~~

A valid hop-0 word for a bridge address is served only when the bridge is
free. The node then sets done, loads address, data and direction into its
holding register and raises its request. If the bridge is busy the word is
passed on with refused set and done clear, and has no effect. The bridge is
busy from the request until the core's acknowledge has fallen again. With
both clocks at their ``func`` rates and no reset, the bridge serves a word
again from the sixth ``ring_clk`` edge after the one that served the last,
and 0xF1 shows a read's valid flag from the fourth, before the bridge is free
again.

Writes are posted: the served word only says that the write was taken. A read
clears the read-data valid flag when it is served and sets it when the core's
data is captured. The host collects the value by reading 0xF1 until bit 0 is
set and then reading 0xF0. Register 0xF0 keeps the last value until the next
completed read.

The core applies a coefficient write in one cycle. Each record reads each
coefficient once, so it sees either the old or the new value of a written
coefficient, and never a mixture of the two. Which records see the new value
is free within the bridge's latency. To load a whole matrix that no record
sees half written, the host clears the enable, reads status until ``idle`` is
1, writes the matrix and sets the enable again. Records that wait in the
top's slices meanwhile stay there.

Resets
------

Each reset pin is asynchronous and active low. The top synchronizes ``rst_n``
with three ``clk`` stages and ``ring_rst_n`` with two ``ring_clk`` stages,
and sends each synchronized reset through two pipeline registers to every
lane, so all lanes leave reset on the same edge. Every ring register, node 0
and the ring output register included, takes the pipelined ring reset.

Assertion is synchronized as well, because no flop has an asynchronous reset.
The top's own core logic (merge tree and output slice) is cleared at the
fourth ``clk`` edge after ``rst_n`` falls, so ``spec_valid`` is low after it.
``rec<n>_ready`` is low after the fifth edge, when the record slices and the
lanes see their pipelined reset. Until then the block runs on, so a record can
still be taken and a spectrum can still leave in those first cycles. Release
takes the same number of edges. The ring registers are cleared at the fifth
``ring_clk`` edge after ``ring_rst_n`` falls. Each count can be one edge
longer, because the pins are sampled asynchronously.

The minimum length of each reset is 80 ns, which is 8 ``ring_clk`` cycles
and 112 ``clk`` cycles. That covers the ring reset's four register stages
(40 ns plus one cycle of uncertainty) with room, so that when both resets are
asserted together the core leaves reset only after every bridge request
flop has been cleared. Both clocks must run during a reset. Both resets are
asserted together at power-up.

Core reset alone
~~~~~~~~~~~~~~~~

- Records in the slices, the lanes and the pipeline are discarded, and so are
  queued spectra. ``rec<n>_ready`` and ``spec_valid`` are low while the
  slices are in reset.
- After the reset each lane writes zero to all 512 spectra, 256 cycles with
  both banks in parallel. The lane accepts no record until this sweep has
  ended and it has been enabled.
- Lanes come back disabled. Coefficients are kept.
- A bridge request that is open across the reset is served after it, so a
  write can be applied twice. A read completes with data read after the
  reset.
- The ring is not affected.

Ring reset alone
~~~~~~~~~~~~~~~~

- Ring words in flight are lost. ``ring_out`` carries invalid words (all
  zero) until words sent after the reset arrive.
- ``ring_in`` is ignored at the first four ``ring_clk`` edges after
  ``ring_rst_n`` rises. The word at the fifth edge may or may not be taken,
  because the release is asynchronous, and every word from the sixth edge on
  is taken.
- The scratch register, the read-data valid flag and the bridge requests are
  cleared. The holding registers keep their values, so a request that the
  core has already seen completes, with correct data. The node raises no new
  request until the core's acknowledge has fallen.
- A read that the reset interrupts leaves the valid flag clear. 0xF0 then
  holds the last read's value or the interrupted read's.
- Record traffic is not affected.

Both resets
~~~~~~~~~~~

Asserted together for at least 80 ns from any state, both resets leave the
block as at power-up: every lane disabled and swept, no bridge access made,
ring words invalid, and coefficients as they were (unknown after power-up).
The first record access after the core reset and the first ring word after
the ring reset behave as in the two lists above.

Requests that meet
------------------

=============================================== ===============================================
case                                            outcome
=============================================== ===============================================
two records for one cluster in consecutive      both updates counted, in order; at 32 columns
slots                                           the second takes the first one's result from
                                                the forwarding register
two records for one bank                        both processed at full rate
coefficient write while records are in flight   each record sees the old or the new value;
                                                which records is free within the bridge latency
two spectra from different lanes                order is free, each spectrum leaves once
ring word for a lane whose bridge is busy       refused, no effect, passed on
two ring words for one lane in consecutive      the first is served, the second refused
cycles
read of 0xF0 or 0xF1 while the bridge is busy   answered at once, never refused
bridge request open across a core reset         served after the reset
ring reset during an open bridge read           valid flag stays clear
=============================================== ===============================================

Scan
----

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Lane chains
0 to 6 hold ``clk`` flops and chain 7 the ``ring_clk`` flops. Top chains 0 to
13 are on ``clk`` and 14 and 15 on ``ring_clk``. Each top chain threads four
lane chains of its domain and a share of the top's own flops. ASAP7's scan
flop has only an inverted output, so a chain may invert. The clock gates'
test enable is ``scan_en``. In the RTL of both levels the scan outputs are
driven low and the scan inputs are unread; the chains are stitched after
placement.
