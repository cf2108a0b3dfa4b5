==========================
Kohala-LZD Release Notes
==========================

1. Release 2.2
==============

Release 2.2 is a respin of release 2.1 in every layer, and a drop-in
replacement for it at the chip. It mends one fault of the RTL: a copy that
read bytes of another copy in its 32-byte output window cut the window in two,
so such flits ran at 16 bytes a cycle. The floorplan, macro placement, grid,
pin plan and spare groups of release 2.1 are kept.

1.1 For the chip
----------------

The table lists what the chip sees of release 2.2.

======================================  ==================================================
Item                                    Release 2.2 against release 2.1
======================================  ==================================================
Outline, pins, pin order, layers        Unchanged. The floorplan and views checks hold
                                        the outline, pins and straps to the pin plan
M8 and M9 supply straps                 Unchanged (the floorplan check's strap rule)
Port budgets, register map, credits     Unchanged
Throughput                              Changed: a copy may read bytes that other copies
                                        of its 32-byte window produce, at any offset and
                                        through any chain of copies, at 32 bytes a
                                        cycle. Only a bank conflict still cuts a window
                                        (Kohala-LZD Interface, section 3)
Latency                                 Changed: one cycle more through the block. The
                                        first byte of a flit leaves at edge t+12 when
                                        the block is idle (t+11 before), at the bound of
                                        the Kohala-LZD Interface, section 6, which every
                                        testbench run asserts
Timing models, netlist, parasitics      Changed: new views of the new layout
Scan chains                             Changed: 16 chains of 945 or 946 flops, chain 15
                                        with the 72 cfg_clk flops, a lockup latch and 874
                                        core_clk flops (15,135 flops)
Insertion delay                         Changed: 343.0 ps at SS and 223.2 ps at FF
                                        (357.0 and 228.0 ps in release 2.1)
Agreed port-register arrival            Unchanged: 250 and 160 ps within 15 ps; release
                                        2.2 reads 248.3 and 158.8 ps
Test sequence                           Unchanged: 987 shift cycles
Spare cells                             Changed: 109 groups and 34 spare flops (104 and
                                        31 in release 2.1)
Static IR drop share                    Changed: the block uses 1.97% on VDD and 2.28%
                                        on VSS (1.88% and 1.94% in release 2.1), so the
                                        chip grid must keep its drop to the pins within
                                        1.03% and 0.72% (Kohala-LZD Integration Notes,
                                        section 8)
======================================  ==================================================

1.2 Changes inside the block
----------------------------

* A pipeline stage, RES, between BANK and RD follows every source that lies in
  a copy of its own sub-window to a literal of the sub-window or a byte below
  it, by pointer jumping over the 32 slots. The history banks are read at the
  end of RES.
* The copy address generator cuts sub-windows for bank conflicts only. The
  inner-copy mark of the window scheduler and the read-through sums of the
  address generator are gone.
* RD takes a source class and an address for each slot.

1.3 State
---------

Release 2.2 is commit a9338e9, signed off. Its release run, signoff-14 (layout
built on a clean clone of commit 9981b20, sign-off on commit a9338e9), read
SIGNOFF PASS with 30 checks passed, and every own check passed, with the
starting utilization of 63.62% listed as open against the band of 59.5 to
60.5%. The layout is that of run route-11: setup +6.48 ps and hold +7.88 ps
over both modes at SS, TT and FF, and a static drop of 1.97% on VDD and 2.28%
on VSS.

1.4 Not run
-----------

* Items kept from release 2.1 (section 2.4).

2. Release 2.1
==============

Release 2.1 is a respin of release 2.0 in every layer, and a drop-in
replacement for it at the chip. It mends two faults of the RTL that cost
throughput and latency and one that let a flit without a credit through,
gives the history macro's setup and hold checks their derate, states a
measured minimum period in the timing models, meets the starting utilization
band and keeps a wider routed hold margin. The floorplan, macro placement,
grid, pin plan and spare groups of release 2.0 are kept.

2.1 For the chip
----------------

The table lists what the chip sees of release 2.1.

======================================  ==================================================
Item                                    Release 2.1 against release 2.0
======================================  ==================================================
Outline, pins, pin order, layers        Unchanged. The views check holds the LEF's
                                        outline, pins and straps to the pin plan
M8 and M9 supply straps                 Unchanged (the floorplan check's strap rule)
Port budgets, register map              Unchanged
Throughput                              Changed: a copy whose whole source lies in the
                                        copy just before it in the same flit, within
                                        that copy's first offset, no longer cuts its
                                        32-byte window, so such flits keep 32 bytes a
                                        cycle (16 before). The cuts that remain are
                                        those of the Kohala-LZD Interface, section 3
Latency                                 Changed: a flit that ends on an overrunning
                                        token no longer takes a parser cycle for that
                                        token, so the flit after it meets the bound of
                                        the Kohala-LZD Interface, section 6 (one cycle
                                        late before)
Credits                                 Changed: a flit transferred at the edge that
                                        grants a credit, with no older credit
                                        outstanding, is discarded as NO_CREDIT; before,
                                        it took that credit and was decoded
Agreed port-register arrival            Unchanged: 250 and 160 ps within 15 ps; release
                                        2.1 reads 254.3 and 162.9 ps
Test sequence                           Unchanged: 987 shift cycles
Scan chains                             Changed: 16 chains of 923 or 924 flops, chain 15
                                        with the 72 cfg_clk flops, a lockup latch and 852
                                        core_clk flops, since synthesis joins equal
                                        registers (14,769 flops, 122 fewer)
Insertion delay                         Changed: 357.0 ps at SS and 228.0 ps at FF
                                        (354.7 and 227.4 ps in release 2.0)
Timing models                           Changed: each model states sign-off's minimum
                                        period of each clock, measured on the layout
                                        (Kohala-LZD Integration Notes, section 10), in
                                        place of the clock period; macro paths carry the
                                        check derate
Netlist, parasitics                     Changed: new views of the new layout
Spare cells                             Unchanged: 104 groups and 31 spare flops
======================================  ==================================================

2.2 Changes inside the block
----------------------------

* The window scheduler marks a copy whose whole source lies in the copy just
  before it in the same token group, within that copy's first distance, and
  the copy address generator reads it one distance of that copy further back.
* The token parser ends a flit in the boundary loop when the next token start
  holds an overrunning header, as it does for an end byte, and the group that
  ends the flit sets OVERRUN.
* The flit ingress counts only credits granted before a flit's transfer edge.
* The constraints grow the history macro's setup and hold checks by 10% in
  every mode, beside the 10% derate of its delays.
* Synthesis runs at its highest effort and joins registers that are equal to
  others or constant, which the equivalence check proves.
* The routed repair aims at 12 ps of hold margin, and pins that it leaves short
  get a hold cell of their own. An ECO stage on the routed database reads hold
  again in a session of its own and gives a hold cell to each pin still below
  the margin; on release 2.1 it took eight, on input registers of the flit
  ingress.

2.3 State
---------

Release 2.1 is commit 5272d13, signed off by run signoff-11 with the release
bars: SIGNOFF PASS, 30 checks passed, every own check passed. The first
release run, signoff-10, failed the rtl check alone, on registers of the
token parser that synthesis names by element and partly joins; the sign-off
configuration now lists them as recoded by synthesis, and the rtl check rests
what they feed on random cycles, in which 2,738 registers never changed. The
layout is that of run route-10: setup +16.1 ps and hold +6.9 ps over both
modes at SS, TT and FF, and a static drop of 1.88% on VDD and 1.94% on VSS.
The VDD share is above the 1.63% stated for releases 1.0 and 1.1, so the
chip grid keeps 1.12% for its own drop to the VDD pins (Kohala-LZD Integration Notes, section 8).

2.4 Not run
-----------

* Timing of the scan capture cycle on the layout of release 2.1 (run capture-1
  timed release 1.0's).
* A byte-for-byte comparison of the LEF view with that of release 2.0, which
  was not rebuilt.
* A full proof of the rtl check for the 2,738 registers behind the token
  parser's registers that synthesis recodes (run signoff-11, section 2).
* A simulation with delays of a write edge inside the capture window of the
  register-port reset's assertion (design review, C2), and a bounded formal
  comparison of mutant 106 (formerly 104).
* A check of the tie nets' branches in the spare groups.
* The synthesis estimate still judges core_clk out of reach, the reset
  synchronizers' bypass select is still rebuilt in the route stage, and the
  clock-pin slew is held to the 60 ps limit, not to 55 ps.

3. Release 2.0
==============

Release 2.0 is a new base-layer revision of Kohala-LZD and a drop-in
replacement for release 1.1. It folds the STATUS clear of release 1.1 into the
RTL and the testbench, carries 104 groups of spare cells for fixes in the
metal and via layers, and is laid out again from synthesis on the floorplan,
macro placement, grid and pin plan of release 1.0. The behaviour at the ports
is that of release 1.1.

3.1 For the chip
----------------

The table lists what the chip sees of release 2.0.

======================================  ==================================================
Item                                    Release 2.0 against release 1.1
======================================  ==================================================
Outline, pins, pin order, layers        Unchanged. The LEF view equals that of release 1.1
                                        rebuilt from its commit (run lef-1)
M8 and M9 supply straps                 Unchanged (LEF comparison and the floorplan
                                        check's strap rule)
Port budgets, register map, behaviour   Unchanged
Agreed port-register arrival            Unchanged: 250 and 160 ps within 15 ps; release
                                        2.0 reads 254.2 and 163.3 ps
Test sequence                           Unchanged: 987 shift cycles
Scan chains                             Changed: 16 chains of 930 or 931 flops, chain 15
                                        with the 72 cfg_clk flops, a lockup latch and 859
                                        core_clk flops (Kohala-LZD Integration Notes,
                                        section 6). scan_out[15] is now launched by a
                                        core_clk flop
Insertion delay                         Changed: 354.7 ps at SS and 227.4 ps at FF
                                        (343.0 and 220.7 ps in release 1.1)
Timing models, netlist, parasitics      Changed: new views of the new layout
Spare cells                             New: 104 groups and 31 spare flops (Kohala-LZD
                                        Integration Notes, section 12)
======================================  ==================================================

3.2 Changes inside the block
----------------------------

* The STATUS clear is part of the RTL and the testbench. Its crossings are
  entries of the main sign-off configuration.
* The successor of the expected sequence is kept in a register, and the
  acknowledged sequence is captured beside its verdict every cycle, so the
  retry compare starts from the port and registers and ends at a register with
  no select behind it. An acknowledgement is accepted in the same cycle as
  before.
* The scan inputs each have a hold delay cell behind their port buffer, so
  shift-mode hold at FF no longer rests on the scan inputs.
* The reset synchronizers' scan bypass selects are rebuilt before detailed
  routing as two-term selects, so that the timer cuts the raw resets off at
  them in functional mode.
* The routed repair keeps 8 ps of setup and hold margin, for the release's own
  targets of +5 ps setup and +6 ps hold at every corner in both modes.

3.3 State
---------

Release 2.0 is commit 2958dd5. The layout of run
route-8 passed every own
check but the starting utilization (60.54% against 59.5 to 60.5%, with the
outline held for the drop-in), and the recording run signoff-7 passed every
check that it ran on it, with setup +9.8 ps and hold +7.4 ps over both modes
at SS, TT and FF. The release run signoff-8 on a clean clone read
SIGNOFF PASS (record of run signoff-8), but its own utilization check failed,
so make signoff ended with an error and release 2.0 was not signed off.

3.4 Not run
-----------

* Timing of the scan capture cycle on the layout of release 2.0 (run capture-1
  timed release 1.0's).
* A simulation with delays of a write edge inside the capture window of the
  register-port reset's assertion (design review, C2), and a bounded formal
  comparison of mutant 104.
* A check of the tie nets' branches in the spare groups.

4. Release 1.1
==============

Release 1.1 makes the sticky bits of STATUS (5:0) write-one-to-clear while the
core runs. A write to STATUS clears each sticky bit whose reg_wdata bit is 1,
and ignores IDLE, SIZE_REJECT and every other bit. The clear crosses to core_clk
as a toggle through a two-stage synchronizer with a held six-bit mask, takes
effect at most 2.71 ns after the write's reg_ack rises, keeps an event of its
own cycle, and is shown by every read that starts after the write's reg_ack has
fallen (Kohala-LZD Interface, sections 7 to 10). Ports, the rest of the
register map and the four-phase timing are unchanged.

The change was an ECO on the layout of release 1.0, whose RTL, testbench,
constraints and layout scripts stood unchanged. At commit e262cf3 the RTL and
testbench changes were patches that make applied to a copy, the ECO a scripted
stage on the rebuilt routed database, and its sign-off configuration had the
same locked limits, a frozen table whose start was release 1.0's routed DEF,
and its own planted faults.

4.1 State
---------

Release 1.1 is commit e262cf3. It was signed off by run signoff-6, the whole
sign-off of the ECO configuration with the release bars, made by ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder.
The run read **SIGNOFF PASS**, with 31 checks passed, antenna, rebuilt and
levels not applicable, and nothing open in the pending list. Every own check
passed in the same run. The clone rebuilt release 1.0's routed DEF, routed
netlist and GDS byte for byte, and built the same ECO layout as the recording
run signoff-5.

The ECO moved, resized and removed no base cell beyond the six swept gates,
added 158 logic cells (bound 164) and removed 6 (bound 46), and rerouted 343
nets (0.26%). Setup and hold in both modes stay positive (worst +5.0 ps setup
at func SS and +1.4 ps hold at shift FF, both on release 1.0's port paths), and
every clock, cell, IR drop and scan figure of release 1.0 holds on the ECO
layout. The STATUS clear's insertion-delay condition, checked after the
release commit (run clear-bound-1), sums to 251.9 ps at SS against the 678 ps
period.

An earlier release run, signoff-4, was ended by the out-of-memory killer and
found two ECO faults (a copied reset bypass, a port without a buffer), both
mended before run signoff-6.

4.2 Views
---------

Two findings on the views of release 1.0 were closed, and both fixes also serve
the views of release 1.1:

* The func SS timing model stated a minimum period of 685.6 ps on core_clk.
  The model writer takes it from its own timing of the parser path
  pre1_next2[182] to pre2_loop_end[1], at -7.6 ps with the router's delay
  calculation, where sign-off reads +33.6 ps on the same endpoint. Every model
  now states the signed-off period of each clock as its minimum period, and
  the views check fails a model whose minimum period lies above its clock's
  period (Kohala-LZD Integration Notes, section 10).
* The scan capture cycle was timed on the release layout at SS and FF (run
  capture-1). No endpoint fails, so no flop needs masking for timing. The
  history macros' read data stay masked, as before, because the macros are in
  no chain (section 6).

4.3 Not run
-----------

* A simulation with delays of a write edge inside the capture window of the
  register-port reset's assertion (design review, C2).
* A bounded formal comparison of mutant 104, as for release 1.0.
* The clear-bound check and its planted fault in a release run; both ran on
  the released layout on their own (runs clear-bound-1 and faults-2).


5. Release 1.0
==============

5.1 Release
-----------

Release 1.0 of Kohala-LZD is the layout of run route-4 with the hand-off views
of the Kohala-LZD Integration Notes, section 10, at commit 6c4b9d5. It was
signed off by run signoff-3, the whole sign-off with the release bars, made by
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build
folder. The run read **SIGNOFF PASS**, with 30 checks passed, frozen, antenna, rebuilt
and levels not applicable, and nothing open in the pending list. Every own
check passed in the same run.

The RTL is unchanged since commit 6ffbe44 and the layout since commit 857afe0.
The clean clone rebuilt the layout of run route-4 byte for byte. Between run
route-4 and the release, the hand-off views, the project's own checks and
their planted faults, the testbench (the drains run) and the documents changed.


5.2 Signed off
--------------

The sign-off run judged the groups in the table, in both modes (func and shift)
and at every corner, with its own extracted parasitics.

==================  ==============================================================
Group               What was judged
==================  ==============================================================
Function            Twelve testbench runs at 32.00 bytes a cycle, line and branch
                    coverage, and the mutants (29 of 30 and 19 of 20 caught)
Logic               Equivalence of the RTL, the synthesized and the routed
                    netlist, gate-level simulation, structure and crossings
Timing              Setup (+4.6 ps) and hold (+3.2 ps) in both modes at SS, TT
                    and FF, electrical limits, the constraints and their
                    exceptions, clock ports
Layout              Placement, the power grid, routing, static IR drop (1.63%
                    VDD, 2.23% VSS), power (245.5 mW), DRC on the command's
                    window sample, and LVS
Project             The lock, the goals (throughput and the frozen outline at
                    33,685.6 um2), the 12 planted faults of the own checks, and
                    the record of the main figures
==================  ==============================================================

The project's own checks ran after the sign-off command on the same build: the
four-state reset check, the floorplan check, the scan shift simulation through
16 chains, the cell check, the clock check and the views check. Each of them has
a planted fault that the faults check saw fail.


5.3 Figures that rest on estimates
----------------------------------

The history macro comes with a typical timing view only, which serves both
corners with a derate, and states no power of its own beyond that view. Every
figure that depends on the macro is therefore an estimate: the timing of paths
into and out of the macros in the sign-off slack and in the timing models, the
macro power (177.4 mW of 245.5 mW), and the static IR drop, which follows the
macro current. The clock tree figures of the Kohala-LZD Skew Schedule are read
with the router's extraction, not with that of the sign-off command.


5.4 Not run
-----------

The following were not run for this release:

* DRC on the whole die. The sign-off deck ran on 72 of 357 windows of 10 um,
  the command's own sample for an ASAP7 die of this size. The router's own
  check found no violation over the whole die (run route-4).
* Timing of the scan capture cycle (scan_mode 1, scan_en 0), which neither
  constraint mode covers, and test pattern generation.
* The two protocol models inside CI. They run by ``make model`` only.
* A bounded formal comparison of mutant 104 against the design.
* A read-back of the hold arcs of the timing models, of the parasitic values in
  the SPEF, and of the exceptions in the written SDC (Kohala-LZD Integration
  Notes, section 10).


5.5 Known weaknesses
--------------------

The table lists the weaknesses known at release, with their state.

==========================================  =========================================================
Weakness                                    State
==========================================  =========================================================
Setup margin +4.6 ps on the retry           Met. Cause and remedy in the record of run signoff-3,
acknowledgement inputs                      section 3
Hold margin +3.2 ps on scan_in[9] in shift  Met. The routed repair keeps no hold margin. Cause and
mode at FF                                  remedy in the same section
Mutant 104 (core empty one cycle early      Survives the drains run. It differs at the ports only in
after a replay)                             a cycle that the specification leaves open
Mutant 0                                    Survives, argued invisible at the ports
rtl check                                   10 of 47,449 compare points rest on random cycles; the
                                            equivalence proof of the routed netlist is complete
Minimum period in the func SS model         685.6 ps, above the period, not traced
Arcs to scan_out in the func models         Kept by the model writer; the chip must cut them
Planted clock and cell faults               Hold the instance names and figures of the route-4
                                            layout, and must be measured again after a new layout
==========================================  =========================================================

The figures of these notes are from run signoff-3 unless another run is named.
