Caelum-SPB
==========

Caelum-SPB is the energy-binning spectrum builder of a photon-counting CT
acquisition chip. Eight lanes, one per detector module, turn pixel-cluster
records into energy spectra, and the top level merges the spectra onto one
output and runs the register ring. It is built on ASAP7 at 1.4 GHz as the
lane partition ``spb_lane``, placed eight times under ``spb_top``.

The documents in this folder are:

- **Specification**, the plan of the block with its units, pipeline, word
  widths, floorplan, clocking and timing, and the derivation of its main
  sizes and margins.
- **Interface**, what is seen at every port and register, including resets
  and the outcome wherever requests meet.
- **Integration notes**, how chip integration places, clocks, resets and
  programs the block, and which views it receives.
- **Design review**, the faults found in reviews of the plan, their fixes and
  the runs that cover them.
