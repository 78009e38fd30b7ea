Runs
====

Each run that decided something has a record beside this table. Slack is at
SS (0.63 V, 100 C) with scan flops, clock gates, 5% derates and 21 ps of
setup uncertainty, with ideal clocks until a level has a clock tree. Overflow
is from a trial global route where one was made.

=============================== ============= ======== ======== ========= ============ ===== ===========================
run                             stage reached WNS (ps) TNS (ps) hold (ps) overflow     DRC   area
=============================== ============= ======== ======== ========= ============ ===== ===========================
lane-01 (16 columns)            placement     +43.7    0        n/a       n/a          n/a   114.048 x 86.4 um, 64.3%
lane-01 (32 columns, blockage)  placement     -270.2   n/a      n/a       n/a          n/a   139.536 x 86.4 um
lane-01 (32 columns)            placement     +35.1    0        n/a       1 track      n/a   139.536 x 86.4 um, 64.4%
lane-01 (reset mask, 300 ps)    placement     -29.1    -29.1    n/a       n/a          n/a   139.536 x 86.4 um
lane-01 (reset mask, 150 ps)    placement     +28.6    0        n/a       n/a          n/a   139.536 x 86.4 um, 64.2%
lane-02 (SIGNOFF PASS)          routed, GDS   +44.8    0        +9.4      0            0     139.536 x 86.4 um, 69.1%
top-01                          floorplan     n/a      n/a      n/a       n/a          n/a   L of 113,111 um2
top-02 (platform wire estimate) placement     -80.0    -150.7   n/a       n/a          n/a   250.992 x 589.680 um
top-02 (M4/M7 wire estimate)    placement     +58.9    0        +15       n/a          n/a   250.992 x 589.680 um
top-03                          power grid    n/a      n/a      n/a       n/a          n/a   250.992 x 589.680 um
top-04 (32-column lane)         placement     +34.3    0        +14.8     n/a          n/a   301.968 x 589.680 um, 73.8%
top-04 (lane with reset mask)   placement     +70.7    0        +15.0     n/a          n/a   301.968 x 589.680 um, 73.8%
top-05 (lane resets in the hub) routed        -54.0    -103.8   +4.4      0            0     301.968 x 589.680 um
top-05 (resets beside lanes)    routed        +11.6    0        +4.3      2 tracks     0     301.968 x 589.680 um
top-06 (SIGNOFF PASS)           routed, GDS   +6.9     0        +6.0      2 tracks     0     301.968 x 589.680 um
top-07 (pin slice regions)      tree repair   -164.5   -4,154.4 -2.6      n/a          n/a   301.968 x 589.680 um
top-07 (regions, lanes 3, 4)    global route  -76.5    -354.1   -51.3     3 tracks     n/a   301.968 x 589.680 um
top-07 (spare hold buffers out) global route  +20.4    0        +7.9      2 tracks     n/a   301.968 x 589.680 um
lane-03 (SIGNOFF PASS)          routed, GDS   +46.4    0        +7.5      0            0     139.536 x 86.4 um, 67%
top-08 (SIGNOFF PASS)           routed, GDS   +16.8    0        +8.1      0            0     301.968 x 589.680 um
kit-update-01 lane (new RC)     routed        +42.3    0        +9.6      n/a          n/a   as lane-02
kit-update-01 top (new RC)      routed        -0.3     -0.3     +5.0      n/a          n/a   as top-06
kit-update-01 lane-03 (new RC)  routed        +36.2    0        +8.8      n/a          n/a   as lane-03
kit-update-01 top-08 (new RC)   routed        +8.6     0        +8.2      n/a          n/a   as top-08
eco-01 lane (SIGNOFF PASS)      routed, GDS   +45.4    0        +8.0      0            0     139.536 x 86.4 um, 78.8%
eco-01 top (SIGNOFF PASS)       routed, GDS   +20.3    0        +8.5      0            0     301.968 x 589.680 um
release-1.0 lane (PASS)         routed, GDS   +46.4    0        +7.5      0            0     as lane-03
release-1.0 top (PASS)          routed, GDS   +16.8    0        +8.1      0            0     as top-08
release-1.0 lane ECO (PASS)     routed, GDS   +45.4    0        +8.0      0            0     as eco-01
release-1.0 top ECO (PASS)      routed, GDS   +20.3    0        +8.5      0            0     as eco-01
power-02 lane 1.1 (goal FAIL)   routed, GDS   +43.6    0        +8.0      0            0     139.536 x 86.4 um
power-02 top, gates 4 up        global route  -72.5    -503.8   +5.5      0            n/a   as top-08
power-02 top 1.1 at f2c53fc     routed, GDS   +42.0    0        +1.5      0            0     as top-08
power-02 top 1.1 at e52a302     routed, GDS   +46.4    0        +3.4      0            0     as top-08
power-03 top 1.1 at 30c2062     routed, GDS   +14.2    0        +5.5      0            0     as top-08
power-04 top 1.1 at afb8e98     routed, GDS   +26.1    0        +7.3      0            0     as top-08
release-1.1 lane (ef68845)      routed, GDS   +57.2    0        +7.8      0            0     139.536 x 86.4 um, 76.8%
release-1.1 top (ef68845)       routed, GDS   +26.1    0        +7.3      0            0     301.968 x 589.680 um
power-05 top 1.1 at d769c60     routed, GDS   +26.9    0        +9.3      0            0     as top-08
release-1.1 lane (PASS)         routed, GDS   +57.2    0        +7.8      0            0     139.536 x 86.4 um, 76.8%
release-1.1 top (PASS)          routed, GDS   +26.9    0        +9.3      0            0     301.968 x 589.680 um
=============================== ============= ======== ======== ========= ============ ===== ===========================

DRC is the router's count of violations after detailed routing, and hold is
at FF once a level has a clock tree. Routed figures are the sign-off
command's timing where a sign-off run reached it (lane-02, the last top-05
row, top-06, lane-03, top-08, eco-01 and release-1.0), otherwise the flow's own. The kit-update
rows time the frozen layouts with the updated capacitance, extracted as
sign-off extracts. Hold-01 and verification-02 have no row, since their
layouts are those of lane-03 and top-08. The release-1.0 rows are the
sign-off command's runs under its release bars on a build from a clean
clone, whose layouts are those of lane-03, top-08 and eco-01. The power-02 rows
are release 1.1, built on the updated kit: the sign-off command's timing
for the lane and both top builds, the flow's own for the trial. The
power-03, power-04 and power-05 rows are the sign-off command's runs with
``--record``, the release-1.1 rows its runs under the release bars on a
clean clone: first of ``ef68845``, then of ``d769c60``, the release.
