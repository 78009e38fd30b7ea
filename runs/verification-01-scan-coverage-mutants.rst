Verification 01: scan shift, coverage, mutants and Vt checks
============================================================

We checked the routed netlists of both levels (``14_finish.v``) for scan
shift, the RTL for coverage and mutants, and the last netlists for the Vt
mix and the cells that the kit update bans. Every command used four threads.

Scan shift
----------

``make sim-scan-lane`` and ``make sim-scan-top`` simulate the last netlist of
a level with the kit's cell models, renamed at run time from RVT to the
flavor that the netlist names, with timing checks off and a 20 ps
clock-to-output delay on the flops. The top links the lane's netlist for all
eight instances. ``scan_en`` is 1, both resets are held, and each chain gets
its own random pattern at 100 MHz. The ``clk`` chains shift first with
``ring_clk`` stopped, then the ``ring_clk`` chains with ``clk`` stopped, so
a flop on the wrong clock breaks its chain. A chain passes when every bit
comes out after exactly its stitched length, inverted or not as its flop
count says.

The stitched lengths come from a walk of the netlist from each ``scan_in``
through scan inputs, buffers, inverters and lane chains to ``scan_out``. The
walk also fails when a scan element is on no chain or on two, and for the
lane when a count differs from the flow's chain report.

======= ========== ======================================= ==========
level   clock      chain lengths (flops)                   inverted
======= ========== ======================================= ==========
lane    clk        0-5: 909, 6: 906                        0-5
lane    ring_clk   7: 72                                   none
top     clk        0, 2, 4, 7, 11: 4018; 1, 3, 6, 8, 10,   1, 3, 5, 6,
                   12, 13: 4015; 5: 4017; 9: 4009          8, 9, 10, 12,
                                                           13
top     ring_clk   14, 15: 338                             none
======= ========== ======================================= ==========

Each top chain of ``clk`` threads four lane chains (3,636 or 3,633 flops)
and 373 to 384 of the top's own flops. Each ``ring_clk`` chain threads four
lane chains of 72 and 50 top flops. All 24 chains pass. The lane's
simulation takes 1 to 3 s (1,493 shift cycles) and the top's 19 to 42 s
(4,868 cycles) on a loaded machine, with about 20 s more for the copies, cell
models and the walk.

``make sim-scan-broken`` runs the lane's check on two damaged copies, made by
the generators in ``tests/cases/``. Both fail, as they must:

.. code-block:: text

   \u_acc.capture_data[97]$_DFF_P_ bypassed; \u_acc.capture_data[124]$_DFF_P_ now takes net6961
   ERROR chain 1: length 908 inverted 0, expected length 909 inverted 1
   u_node.ring_out[3] moved from clknet_leaf_4_ring_clk to clk
   ERROR chain 7: the pattern never comes out (expected length 72)

The walk alone rejects the first copy too, because the net in front of the
bypassed flop then feeds two scan inputs.

Coverage
--------

The benches already reached the bar at both levels. Two points stay
uncovered, and neither can be reached at 32 columns:

- ``unfold_norm`` clamps a shifted sum of exactly 65535, but a record's sum
  is at most 8 x 512 x 4095 = 16,773,120 in magnitude, so the shifted sum
  is at most 65520.
- ``unfold_array`` skips a row with no product in the phase. With 32
  columns every row gets four products in each phase.

We propose an exclusion for the first, with that reason. The second is an
implicit ``else``, and an exclusion would also drop the ``if`` arm, which
every record takes, so it stays counted.

========= ================== ================== ===================
level     lines              branches           with the exclusion
========= ================== ================== ===================
spb_lane  99.35% (306/308)   98.36% (120/122)   100% lines, 99.17% branches
spb_top   99.47% (376/378)   98.65% (146/148)   100% lines, 99.31% branches
========= ================== ================== ===================

Mutants
-------

We reran ``--only mutants`` at both levels. The lane catches 29 of 30 (two
more proved equivalent) and 20 of 20 in control logic. The top catches 30
of 30 and 18 of 20. The three survivors remain, and we found no test within
the interface that can catch them:

- Lane mutant 15 reads ``queued_class`` inverted, so the register also
  toggles on every edge at which it is not loaded. The slot phase runs free
  from the end of reset, so the register is loaded on phase 1 and read by
  the fetch on the next phase 1, after exactly one toggle. The toggle cancels
  the inversion, and a reset clears the valid bits of the values that it
  disturbs.
- Top mutant 97 loads ``core_data`` in every cycle outside a read access,
  so a read returns the register as it is when the ring side completes
  rather than at the access. That is one to three ring cycles later.
  Coefficients cannot change in that window, the control register changes
  only through a core reset (where the bench takes the value from before or
  after it), and the interface fixes no instant for the status bits.
- Top mutant 101 sets ``product_valid`` during the core reset. The row sums
  then take products during the reset, but the first record after it
  restarts every row on phase 0 before the normalizer loads, so no port
  changes.

Mutant 97 could be caught if the interface said that a register read
returns the value at the cycle in which the core takes the request. A status
read at the end of the clear sweep would then tell the two apart.

Vt mix and banned cells
-----------------------

``make check-vt`` reads the last netlist of each level. It counts standard
cells without taps and fillers, and takes the kit's flops, latches and clock
gates from its SLVT Liberty files. ``make check-vt-broken`` makes two copies
of the lane, one with 30% SLVT cells and one with a single SLVT scan flop and
clock gate, and both fail. With ``CHECK_MAX_BANNED=0`` the check also fails
on any banned instance, which is the bar after the kit update.

======== ======= ============== ================ ======= =================
level    cells   SLVT           SLVT sequential  xp33    banned by update
======== ======= ============== ================ ======= =================
spb_lane 36,799  0 (0.00%)      0                12,301  12,301
spb_top  29,832  2,998 (10.05%) 0                5,723   5,723
======== ======= ============== ================ ======= =================

Both levels meet the 28% limit and hold no SLVT flop, latch or clock gate.
The banned count is open until the ECO.

Not run
-------

The scan shift does not capture. It proves the chains, the shift clocks and
the clock gates' test enable only, and it has no timing. The top's flat
shift-mode timing is not part of this check. The netlists changed several
times while these checks ran, so the figures are for the netlists of 11:40.
