Design review
=============

The plan of Caelum-SPB was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
A second review of the plan then worked through the ports, registers and
resets. Every fault below was shown with the failing case given, and the plan
and Interface now carry each fix.

The last column names the testbench run (``spb_lane_tb`` or ``spb_top_tb``
with ``+test=NAME``) or the flow run that covers the case. Every bench run
passes at both levels in the sign-off command's bench check and in
``make sim-lane sim-top``. "Planned" marks a run that has not landed yet.

Design review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - At 16 columns the write of one record from W landed on edge 5, the edge
       on which the next record of the same bank read the single-port SRAM.
     - critical
     - U drives the SRAM write on edge 4, W is only a forwarding copy, and
       records enter the array on slot boundaries. Reads fall on 1, 5, 9 and
       writes on 4, 8, 12.
     - SRAM wrapper assertion in every run, ``+test=back_to_back`` at both
       levels, ``spb_lane_tb +test=gaps``; ``make sim-columns`` repeats them
       at 16 columns
   * - 2
     - A registered ``spec_ready`` lost a spectrum on ready 1 then 0 and sent
       one twice on 0 then 1. Dropping valid after each beat halved the drain
       rate.
     - critical
     - ``spec_slice`` is a two-entry skid buffer whose output register
       advances on the pin (333 ps for 142 enables), with the ready toward
       the merge tree registered.
     - ``+test=spec_ready`` at both levels; ``spb_top_tb +test=workload``
       measures the drain at 1000 records per kcycle
   * - 3
     - A write to lane 2 was served by node 3 and passed on at hop 0, so
       lanes 3 to 7 took it as well. A refused word was served by the next
       node.
     - major
     - Every node passes every valid word with its hop count reduced by one,
       the serving node included, so a served word leaves at hop 15.
     - ``spb_top_tb +test=ring``: one address written in all eight lanes,
       then two writes per lane in consecutive ring cycles
   * - 4
     - With both resets at a 16-cycle minimum, the core left reset about
       30 ns before the ring reset cleared the bridges' requests, and
       performed a random access.
     - major
     - Each reset's minimum length is 80 ns, and both are asserted together
       at power-up.
     - ``+test=both_resets`` at both levels, at ten offsets of a bridge
       transfer and from random starts (``make sim-top``,
       ``make sim-top-fourstate``); ``+test=unknown_start`` and
       ``make sim-reset`` (four states)
   * - 5
     - ``rec*_ready`` showed the slices' free space, so the slices took
       records during the sweep and after a disable, and left reset two
       cycles before the lane.
     - major
     - Both slices of a lane take its pipelined reset. Up to four records
       wait there in order and a core reset discards them.
     - ``spb_top_tb +test=core_reset``, ``+test=disable`` at both levels
   * - 6
     - At 32 columns a one-cycle input gap brought two records of one bank
       to R0 three cycles apart, so the second read on the first one's write
       edge.
     - major
     - Records enter the array only on slot boundaries.
     - ``spb_lane_tb +test=gaps`` with the wrapper assertion. ``COLUMNS`` is
       32 after trial synthesis, so the signed-off bench runs it; the
       harness of ``make sim-columns`` runs it outside that bench at 32 and
       16 columns
   * - 7
     - The kit's SRAM model ORs the write data into the stored word, so 3
       plus 5 read back 11 and a clear left the old spectrum.
     - major
     - The project's own model overwrites, allows one access per edge and returns
       unknown data on a write edge. Both levels name it as the macro's
       model.
     - ``spb_lane_tb +test=back_to_back`` (3 then 8, and zero at all 512
       clusters after the sweep), which fails against an OR-ing model
       (the sign-off fault ``ram_merges_writes``)
   * - 8
     - The update's ban of SLVT flops would cost 18 to 20 ps on a path
       between two of them, plus the added wire capacitance, against a 25 ps
       margin.
     - minor
     - Flops, latches and clock gates are LVT from the first synthesis.
       xp33 cells stay allowed until the update.
     - ``make check-vt``: no SLVT flop, latch or clock gate in either
       routed level; SS slack of the loop, SRAM pins and operand fan-out
       before the update in runs/lane-02 (+79.8, +283.0 and +257.5, +40.8
       ps); the update's capacitance on that layout moves the lane's worst
       setup from +44.7 to +42.3 ps (runs/kit-update-01); after the ECO
       (runs/eco-01, the layout tool's extraction with the updated rules)
       +72.3, +226.8 and +260.1, +41.1 ps, against +81.4, +241.0 and
       +264.9, +40.1 ps on the frozen lane-03 with the kit's rules
   * - 9
     - A ring reset one or two cycles after a node served a read left the
       old read data in place as if it were the answer.
     - minor
     - The read-data register has a valid flag that the ring reset clears.
     - ``+test=ring_reset`` at both levels, a ring reset in each of twelve
       cycles of an open read

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 10
     - Loading a matrix on a running lane takes at least 64 ring cycles (896
       core cycles), so about 224 records or more were unfolded with part
       old and part new coefficients.
     - major
     - The guarantee covers single coefficients. A consistent load disables
       the lane, polls ``idle`` (status bit 2) until its input and pipeline
       are empty, loads and enables again.
     - ``+test=coefficients`` at both levels: single writes in flight and
       whole matrices loaded by the disable and poll sequence
   * - 11
     - The plan did not say how a lane register read returns its data and
       valid flag.
     - major
     - The ring node answers 0xF0 (read data) and 0xF1 (valid, bridge busy)
       at once. Starting a read clears the flag, completion sets it and the
       ring reset clears it.
     - ``+test=ring`` at both levels
   * - 12
     - Node 0 left ring reset two cycles before the lanes, so ring words sent
       just after the reset were lost, some after taking effect.
     - major
     - Node 0 and the ring output register take the lanes' pipelined ring
       reset. The first four edges ignore ``ring_in``, the fifth may take it
       and the sixth does.
     - ``spb_top_tb +test=ring_reset``, a word at each of the first eight
       edges after the release
   * - 13
     - The plan gave ``rec*_ready`` low until the sweep ends and also slices
       that take records during the sweep.
     - minor
     - ``rec*_ready`` is low only while the slices are in reset. Each lane's
       slices then take up to four records before the sweep ends and the
       lane is enabled, and a core reset discards them.
     - ``spb_top_tb +test=core_reset``: exactly four records taken during
       the sweep and processed in order

Review of the release 1.1 clocking
----------------------------------

Release 1.1 clocks each SRAM through a clock gate of its own and cuts the
clock insertion delay. The plan's Clocks and Spectrum memory sections, with
the requirements and Interface, were worked through again with concrete
cases and the kit's Liberty numbers, and without the RTL or the scripts.
Figures for the SRAM pins rest on the macro's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 14
     - The plan's ``clock_gate`` wraps ``ICGx1``. Driving the macro's 26 fF
       clock pin, it gives about 150 ps of slew and 73 ps of delay at FF,
       so the macro is clocked after its pin registers and its inputs miss
       the 50 ps of hold by about 27 ps at FF without delay cells.
     - critical
     - The lane's flow turns each SRAM gate into an ``ICGx8DC`` beside the
       clock pin, with no buffer between them, and taps its clock three
       buffer levels above the pin registers' leaf.
     - ``make lane-hold-split`` on the tree stage: 143 SRAM inputs below
       the 10 ps target (296 with the gate where the placer put it, none
       four levels up, which the top's tree could not take); 192 hold
       cells on SRAM inputs in the routed lane against 808 in release
       1.0; ``spb_lane_1_1`` slack, electrical and clocks checks at FF and
       SS (runs/power-02)
   * - 15
     - The plan defined the macro's lead by tree levels, twice and
       differently, with no figure and no bound. One level of lead leaves
       the FF hold at -14 ps, and too much lead eats the read path's hold
       margin.
     - major
     - The plan now requires a positive lead at FF and bounds it by the
       macro's clock-to-read-data less the read path's hold. The lead is
       measured at every corner with the insertion figures.
     - ``make measure-insertion``: SRAM clock pins against the registers
       at SS and FF (runs/power-02); hold at the SRAM pins and at R1 in
       ``spb_lane_1_1``. No script holds the lead to a window.
   * - 16
     - At 32 columns record B reads a bank on the edge on which record A
       writes the other macro pair's data back. With the macro's edge
       early, a zero-delay netlist simulation could take the macro's
       unknown write-edge read data into R1.
     - minor
     - The lead stays far below the macro's 218 ps from clock to read data,
       so R1's hold holds by timing. The model returns unknown data only on
       a write edge of the same macro.
     - ``+test=back_to_back`` at both levels on the RTL and, in the sign-off
       command's gate-level run, on the netlist; hold at R1 in
       ``spb_lane_1_1``. No timing-annotated simulation is run.
   * - 17
     - The plan did not say that the gate's enable covers the clearing
       sweep and the zero write-back of a last-subframe record. A sweep
       write that bypassed ``enable`` would be suppressed by the gate.
     - major
     - ``enable`` is the only source of ``ce_in``; it loads ``read | write``
       and ``write`` includes the sweep. The plan says so.
     - ``+test=core_reset``, ``+test=both_resets`` and ``+test=workload``
       at both levels; the one-port assertion in every run
   * - 18
     - With ``scan_en`` as the test enable, every shift edge clocks all 32
       macros with shifting address, data and enables, so the spectra and
       the coefficients are lost, and the plan did not say so.
     - minor
     - The plan states that both resets and a coefficient load must follow
       scan before functional use.
     - ``make sim-scan-lane sim-scan-top`` shift every chain through the
       gates. Resuming traffic after a scan pattern is not simulated.
   * - 19
     - The plan gave the enable path as a full cycle less the macro's lead.
       It is a full cycle less the gate's clock lead, and the case that
       fails is the opposite one: a gate clocked after ``enable`` would
       take the next cycle's enable and suppress a read.
     - minor
     - Wording corrected. The gate's clock is taken above the register's
       leaf, so it never arrives after the register's.
     - The clock-gating setup and hold checks at each gate's ``ENA`` at SS
       and FF in ``spb_lane_1_1``
   * - 20
     - The plan set no insertion figures and no order of work for cutting
       the insertion delay, though the top's record-port budgets and its
       tightest path (``rec7_data[91]``, +8.6 ps after the kit update)
       count from the mean clock arrival.
     - major
     - The plan gives the insertion of each level at SS and FF and the
       order: lane first, its views one corner a session, then the top
       balanced against them.
     - ``make measure-insertion``; the port budget and port skew checks of
       ``spb_top_1_1``; ``make top-flat-timing`` in both modes at SS and FF
   * - 21
     - A lane whose insertion changes while the top is balanced against
       stale views clocks its port registers early or late against the
       top's slices; the boundary hold margins are 6 to 8 ps.
     - major
     - The top is synthesized and laid out against the views of the lane
       that it instantiates, rebuilt by make whenever the lane changes.
     - Port skew in ``spb_top_1_1``; ``make top-flat-timing`` (flat hold
       across the levels at FF, scan and ring hops included)
   * - 22
     - The plan did not say how release 1.1 relates to the kit update's
       ECO, which must keep the frozen RTL and scripts.
     - minor
     - Release 1.1 is a new build on the updated kit, with no kit ECO.
       Release 1.0's RTL and settings stay, and make rebuilds its frozen
       and ECO'd databases.
     - ``make release-1.0-rebuild-check``: release 1.0's netlists, DEFs
       and lane GDS equal those of its release build byte for byte
   * - 23
     - The plan claimed that the gate saves half of the SRAMs' clock-pin
       energy. At 32 columns a stream to one bank clocks that bank on
       every edge and saves nothing there.
     - minor
     - The plan ties the saving to the workload's bank split and marks it
       as an estimate of the typical-only view.
     - ``power`` in ``spb_lane_1_1`` and ``spb_top_1_1`` on the sustained
       workload; ``make measure-power`` by group (runs/power-02)
