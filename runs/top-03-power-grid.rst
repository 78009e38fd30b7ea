Top 03: power grid against the bumps
====================================

The top's share of the static drop is 2%. Its grid repeats the lane's rails
and M5 and M6 straps in its own areas, and runs M7, M8 and M9 straps over the
whole L; M9 straps lie under the bump columns, VDD and VSS by turns. The
placer's drop analysis ran on the placed top with the bumps as sources, to
size the straps before sign-off can measure the real workload.

The figures are estimates. They assume SS at 0.63 V, an activity of 0.2 on
every net of the top's own logic, and 40 mW for each lane, drawn at its M6
supply pins; neither the lane's power nor the workload's activity exists yet.
Sources are twelve points on the M9 strap under each bump, as in the list
that the grid stage writes for sign-off.

With the first bump pattern (first VDD bump 25 um from the corner) the
northwest arm had VDD bumps in only two columns, because the third falls
across the notch's vertical edge. Starting the pattern at 15 um gives the
arm five bump columns, three of VDD and two of VSS. VSS keeps one column
and one row fewer there, so it stays the worse rail. The rest came from
metal above M7.

========================================================== ======= =======
grid                                                        VDD     VSS
========================================================== ======= =======
bumps from 25 um; M7 0.544/10.8, M8 1.6/20, M9 4 um         5.12%   5.21%
bumps from 15 um                                            2.75%   4.87%
M9 8 um                                                     2.48%   4.07%
M8 1.6/10                                                   1.67%   2.97%
M8 1.6/10, M7 0.544/6.48                                    1.68%   2.74%
M8 2.0/8                                                    1.57%   2.69%
M8 2.0/8, M7 0.544/6.48                                     1.44%   2.49%
the same with 25 mW a lane                                  1.42%   1.98%
the same, M5 straps at 2.7 um in the top's areas (40 mW)    1.55%   2.04%
M9 straps centred on the bumps (kept, 40 mW)                1.39%   2.33%
the same with 25 mW a lane                                  1.38%   1.88%
========================================================== ======= =======

In all rows but the last two the M9 straps stood 4 um west of the bump
centres, because pdngen counts the offset to a strap's centre and the
script had given it to the strap's edge; the sources then lay partly off the strap.

Widths and pitches are in um (width/pitch of a VDD and VSS pair); M8 allows
no strap wider than 2 um. The worst VSS drop with the kept grid lies at the
clock gates of lane 0's record slices in the spine, at the north tip of the
northwest arm (14.7 mV at 40 mW a lane); the worst lane pin is lane 0's,
10.5 mV (1.7%).
Halving the M5 pitch in the top's own areas cures most of the spine's drop,
but the lane's straps were kept there, as planned, until sign-off measures the
real power.

Not checked: the drop at TT with the workload's activity and the lane's own
power, which sign-off computes, the current density, and DRC of the M6 to M9
vias.
