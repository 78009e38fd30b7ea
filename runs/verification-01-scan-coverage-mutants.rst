Verification 01: scan shift, coverage, mutants and Vt checks
============================================================

This run checked the routed netlists of both levels (``14_finish.v``) for scan
shift, the RTL for coverage and mutants, and the last netlists for the Vt
mix and the cells that the kit update bans. The simulations used four
threads.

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
comes out after exactly its stitched length, inverted where the chain holds
an odd number of inverting elements.

The stitched lengths come from a walk of the netlist from each ``scan_in``
through scan inputs, buffers, inverters and lane chains to ``scan_out``. The
walk also fails when a scan element is on no chain or on two, and for the
lane when a count differs from the flow's chain report.

===== ======== ======== ================================ ==================
level clock    length   chains                           inverted chains
===== ======== ======== ================================ ==================
lane  clk      909      0 to 5                           0 to 5
lane  clk      906      6                                none
lane  ring_clk 72       7                                none
top   clk      4018     0, 2, 4, 7, 11                   none
top   clk      4017     5                                5
top   clk      4015     1, 3, 6, 8, 10, 12, 13           all
top   clk      4009     9                                9
top   ring_clk 338      14, 15                           none
===== ======== ======== ================================ ==================

Each top chain of ``clk`` threads four lane chains (3,636 or 3,633 flops)
and 373 to 384 of the top's own flops. Each ``ring_clk`` chain threads four
lane chains of 72 and 50 top flops. All 24 chains pass. The lane's
simulation takes 1 to 3 s (1,493 shift cycles) and the top's 6 to 42 s
(4,868 cycles) on a loaded machine. With the copies, the cell models and the
walk, the targets take 6 s and 26 to 55 s.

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

An exclusion is proposed for the first, with that reason. The second is an
implicit ``else``, and an exclusion would also drop the ``if`` arm, which
every record takes, so it stays counted.

========= ================== ================== ==========================
level     lines              branches           with the exclusion
========= ================== ================== ==========================
spb_lane  99.35% (306/308)   98.36% (120/122)   100% (304), 99.17% (119/120)
spb_top   99.47% (376/378)   98.65% (146/148)   100% (374), 99.32% (145/146)
========= ================== ================== ==========================

Mutants
-------

``--only mutants`` ran again at both levels. The lane catches 29 of 30 (two
more proved equivalent) and 20 of 20 in control logic. The top catches 30
of 30 and 18 of 20, with one more set aside by sign-off's rule. Against the
earlier run the top's draw has moved by one: the former mutant 97 is now 96,
the former 101 (``product_valid`` set by the core reset) is now 100 and set
aside, and 110 is new. No test within the interface was found that can catch
the three survivors:

- Lane mutant 15 reads ``queued_class`` inverted, so the register also
  toggles on every edge at which it is not loaded. The slot phase runs free
  from the end of reset, so the register is loaded on phase 1 and read by
  the fetch on the next phase 1, after exactly one toggle. The toggle cancels
  the inversion, and a reset clears the valid bits of the values that it
  disturbs.
- Top mutant 96 loads ``core_data`` in every cycle outside a read access,
  so a read returns the register as it is when the ring side completes
  rather than at the access. That is one to three ring cycles later.
  Coefficients cannot change in that window, the control register changes
  only through a core reset (where the bench takes the value from before or
  after it), and the interface fixes no instant for the status bits.
- Top mutant 110 inverts bit 2 of the next ``sweep_address``. The sweep
  then starts at 4 and steps from x to (x + 1) xor 4, which visits all 256
  addresses and reaches 0xFF on the same edge as the clean design. Every
  spectrum is cleared in the same 256 cycles, and the address is unused
  after the sweep. The ``core_reset`` run, whose records for clusters 0 to
  3 of each bank run into a reset, passes with it.

Mutant 96 could be caught if the interface said that a register read
returns the value at the cycle in which the core takes the request. A status
read at the end of the clear sweep would then tell the two apart.

Vt mix and banned cells
-----------------------

``make check-vt`` (targets in ``scripts/checks.mk``) reads the last netlist
of each level. It counts standard cells without taps and fillers, and takes
the kit's flops, latches and clock gates from its SLVT Liberty files. ``make check-vt-broken`` makes two copies
of the lane, one with 30% SLVT cells and one with a single SLVT scan flop and
clock gate, and both fail. With ``CHECK_MAX_BANNED=0`` the check also fails
on any banned instance, which is the bar after the kit update.

======== ======= ============== ================ ======= =================
level    cells   SLVT           SLVT sequential  xp33    banned by update
======== ======= ============== ================ ======= =================
spb_lane 36,368  0 (0.00%)      0                11,451  11,451
spb_top  29,699  4,143 (13.95%) 0                5,145   5,145
======== ======= ============== ================ ======= =================

Both levels meet the 28% limit and hold no SLVT flop, latch or clock gate.
Over the whole block, with the lane placed eight times, the SLVT share is
1.3% and 96,753 instances are banned. The banned count is open until the
ECO.

Not run
-------

The scan shift does not capture. It proves the chains, the shift clocks and
the clock gates' test enable only, and it has no timing. The top's flat
shift-mode timing is not part of this check. The netlists changed several
times while these checks ran (the lane's cell count moved between 36,368
and 37,332 over three routes, with the same chains), so the figures are
those of the last run of each target.

Shared bench code
-----------------

The lane's and the top's benches were found to repeat about 30 runs of
code. Their settings, clocks, ring accesses, sequencing, shared record lists
and end of run now stand once, in ``tb/spb_bench_setup.svh`` and
``tb/spb_bench_tasks.svh``, which each bench includes. The change was
judged by running the same checks before and after it:

======================================= ======================= =======================
check                                   before                  after
======================================= ======================= =======================
lane bench and coverage (sign-off)      PASS, 99.35% / 98.36%   PASS, 99.35% / 98.36%
top bench and coverage (sign-off)       PASS, 99.47% / 98.65%   PASS, 99.47% / 98.65%
lane mutants                            survivor 15             survivor 15
top mutants                             survivor 97             survivor 97
lane faults (OR-ing RAM model)          PASS (lane-02)          PASS
``make sim-lane sim-top sim-columns``   pass                    pass
======================================= ======================= =======================

A probe bound to each design hashed every port at each ``clk`` and
``ring_clk`` edge, and all 21 runs gave the same hashes before and after,
with seeds 1 and 5. The scan benches and the column harness keep their own
port lists. Two comment lines were reworded after these runs.
