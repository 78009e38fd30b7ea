Power 05: release 1.1 on the updated extraction, without flops for the reserved record bits
===========================================================================================

Release 1.1 as declared at ``ef68845`` (runs/release-1.1, first run) had
two faults, mended together so that the block was laid out once more:

- Each level's finish stage extracted with the installed kit's rules
  (``$PLATFORM_DIR/rcx_patterns.rules``), and only the routed repairs
  read the updated ones. The lane's Liberty views are timed on the finish
  stage's SPEF, and the top's synthesis, tree, repairs and sign-off read
  those views; flat timing across the levels, the routed checks and the
  top's clock report read the same SPEF files. Every path into or out of
  a lane, and the lane insertion that the top's tree is balanced against,
  therefore took the lane's part from wires 8 to 12% lighter than the
  update's.
- The top registered all 128 bits of each record bus in its two record
  slices, though the record format ignores bits 127:107 and no lane reads
  them: 2 slices x 2 registers x 21 bits, 84 scan flops a lane and 672 in
  the top, with port buffers and hold cells on the 168 reserved inputs.

Changes
-------

- ``a995d07``: the finish stage of each level extracts with the rules
  that ``EXTRACTION_RULES`` names, the updated kit's in release 1.1 (the
  setting that the routed repairs read, formerly named
  ``ROUTED_EXTRACTION_RULES``). Release 1.0 does not set it and extracts
  with the installed kit's rules, as before.
- ``6107dad``: ``rec_slice`` carries bits 106:0, and the top drives each
  lane's ``rec_data[127:107]`` low. The top's ports and pins are unchanged.
  Release 1.0's top and slice stand in ``rtl/release_1_0``.
- ``d769c60``: ``signoff/spb_top_1_1.toml`` lists the 168 inputs
  ``rec<n>_data[127:107]`` as unread, with the record format's reason;
  without the list the sign-off command's structure check failed on them.

The locked bench ran unchanged and passed on the new top (the sign-off
command's bench check, 14 of 14 items). Release 1.0 still rebuilds byte
for byte (``make release-1.0-build`` and its 12 hashes, OK).

Build and runs
--------------

On a new machine with an empty build folder, at ``d769c60``'s code, on
2026-12-27: ``make kit-update``, then ``make lane-gds lane-views
top-gds`` beside ``make release-1.0-build``. The lane's stages up to the
detailed route ran with the same settings as at ``ef68845`` (one of them
renamed). ``signoff run signoff/spb_lane_1_1.toml --record`` gave SIGNOFF
PASS (29 checks) and wrote 14 figures equal to those on record to the last
digit; no hash of the earlier lane's DEF was kept, so the two layouts were
not compared byte for byte. ``signoff run
signoff/spb_top_1_1.toml --record`` passed 30 checks and failed the
structure check alone, on the 168 unread inputs; after the list, ``signoff
run --only structure`` passed (7 of 7 items). The run wrote its 15
figures to ``runs/signoff.csv``. The own steps then ran on this build:
``top-check-floorplan``, ``lane-routed-check``, ``top-routed-check``,
``top-clock-report``, ``check-vt``, ``lane-equivalence``,
``top-equivalence`` (both EQUIVALENT), ``sim-scan-lane``,
``sim-scan-top``, ``sim-reset``, ``release-1.0-banned-bad``, ``handoff``,
``top-views-check``, ``top-views-check-bad``, ``top-flat-timing``,
``top-hold-split`` and ``measure``: all passed. The clean-clone release of
this layout is runs/release-1.1 (second run).

Before and after
----------------

"Before" is the release run of ``ef68845`` (runs/release-1.1, first run)
and its measurements (runs/power-04); "after" is this build.

Extraction rules read:

=============================================== =================== ===================
reader                                          before              after
=============================================== =================== ===================
routed repair, lane and top                     updated             updated
finish stage, lane (its SPEF)                   installed kit's     updated
lane Liberty views (SS, TT, FF), from that SPEF installed kit's     updated
finish stage, top (its SPEF)                    installed kit's     updated
flat timing across the levels, both SPEF files  installed kit's     updated
routed checks, top clock report                 installed kit's     updated
sign-off command, every corner                  updated             updated
hand-off SPEF of 1.1 (``make handoff``)         updated             updated
=============================================== =================== ===================

The lane's sign-off figures are those of before, so its clock insertion
read on the finish SPEF shows what the views gained: the lane registers' mean insertion at SS 185.7 ps
before and 189.3 ps after, the SRAM clock pins 163.3 and 166.1 ps, and at
FF 110.3 and 112.2 ps (``make measure``).

Top flops and hold cells (``make measure``, hold cells named hold<N>,
classed by the worst hold path through each at FF):

======================================= ============== ==============
figure                                  before         after
======================================= ============== ==============
top flops (``top-check-floorplan``)     5,441          4,769
top cells after synthesis               13,254         11,908
hold cells, top: scan hop               339            291
hold cells, top: functional             3,502          2,320
hold cells, top: port                   4,894          4,986
hold cells, top total                   8,735          7,597
hold cells, lane (x8)                   1,341          1,341
hold cells, block                       19,463         18,325
placed cells, top / block               30,126 /       27,473 /
                                        300,662        298,009
top cell area                           4,070.0 um2    3,556.8 um2
top SLVT share                          17.45%         5.80%
top's own cells' power                  11.17 mW       9.30 mW
block power                             192.18 mW      190.30 mW
top registers' insertion at SS, mean    524.8 ps       524.7 ps
lane clock pins at the top, SS, mean    322.5 ps       323.9 ps
======================================= ============== ==============

Of the top's 4,986 port-class hold cells, 4,773 sit on paths from an
input port to a register's D input. The port class did not fall with the
168 inputs that no longer have flops behind them: the top was placed
anew, and its tree and repairs with it, as in runs/power-03 and
runs/power-04.

Setup and hold (ps; sign-off's figures for each level, the project's
flat timing for the levels together, between registers):

================================== ============== ==============
figure                             before         after
================================== ============== ==============
lane setup, func, SS / FF          +57.2 / +137.7 +57.2 / +137.7
lane hold, func and shift, SS / FF +22.8 / +7.8   +22.8 / +7.8
top setup, func, SS / FF           +26.1 / +160.4 +26.9 / +160.2
top setup, shift, SS               +250.6         +239.6
top hold, func and shift, SS / FF  +25.9 / +7.3   +16.3 / +9.3
flat, func, SS setup / hold        +56.1 / +24.1  +54.9 / +28.1
flat, func, FF setup / hold        +325.0 / +8.0  +323.0 / +9.2
flat, shift, SS setup / hold       +868.5 / +24.1 +867.5 / +30.3
flat, shift, FF setup / hold       +933.4 / +8.0  +933.0 / +9.6
================================== ============== ==============

The top's worst setup path at SS is now ``spec_ready`` into the output
slice's ``skid_select`` (+26.9 ps; ``rec7_valid`` at +26.1 ps before); its
worst hold at FF is a scan hop from lane 6's slice to its pin slice
(+9.3 ps). The flow's own readings on the routed levels (the routed
checks) are, on the updated extraction, lane SS setup +53.5 ps and FF hold
+9.2 ps, top SS setup +37.0 ps and FF hold +9.6 ps.

Open
----

- Hold-repair cells of the block: 18,325 against the target of 8,870
  (``signoff/pending``).
- No ECO or metal-change script of release 1.1 existed to be retired:
  release 1.1 was built on the updated kit from synthesis on, and the
  ECO scripts in ``flow/eco`` serve release 1.0, which still rebuilds.

Picture
-------

``doc/images/spb_top_1_1_routed.png`` was scaled down from ``make
top-routed-picture`` on this build (``convert -resize 400x`` to 256
colors). The lane's picture was not drawn again.
