=============================================
Run signoff-3: release sign-off, clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
6c4b9d5, whose build folder was a link to a new, empty cache folder, with an
empty HOME, THREADS = 8 for the layout and 5 sign-off jobs. It built the design
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off command
with the release bars and then the project's own checks. This commit holds the
layout of run route-4 (unchanged since commit 857afe0), the frozen outline as a
locked goal, the planted faults of every own check, the views of each mode and
corner, and the drains run of the testbench.

The run took 146 minutes: 19 for synthesis to GDS, 1 for the views, 120 in
the sign-off command on 5 jobs and 7 for the own checks. The verdict was
**SIGNOFF PASS** with the release bars: 30 checks passed, and frozen, antenna,
rebuilt and levels did not apply. Every own check passed. The record check
found all 18 recorded figures within its bound of runs/signoff.csv, so the
file was not renewed.

Two earlier starts of this run were stopped during the layout stages, so they
gave no figures. The start at commit 18c4975 was stopped to take a comment
change of the views script into the release commit. The start at commit
25118a9 was stopped when the LEF view was found to obstruct M8, M9 and the
implant layers over the whole outline. The LEF now keeps obstructions on M1
to M7 only, and the views check fails on any other layer (commit 6c4b9d5).


1. Repeatability
================

The clean clone rebuilt the layout of run route-4 exactly. The synthesized
netlist, the placed DEF, the routed DEF, the routed netlist and the scan chain
list were equal byte for byte to those of the build of run signoff-2.

The GDS was not. A first clean-clone build (run clone-1, commit e3e1e5f, made
before the changes above and stopped after 12 checks had passed, so that this
run could start) gave a GDS that differed from that of run signoff-2 in 1,740
bytes, all of them the dates in the library and structure records. The GDS
merge now writes no dates (commit 18c4975), and two merges of the same DEF a
minute apart gave equal files. The GDS of this run equals such a merge of the
route-4 DEF.


2. Results by check
===================

The table gives each check of this run beside run signoff-2, made on the same
layout in the main build folder.

===========  ========  ====================================================  ==========================
Check        Result    Figure or note, signoff-3                             signoff-2
===========  ========  ====================================================  ==========================
lock         pass      the outline goal included                             pass, without the goal
design       pass
size         pass      102,374 cells, buffers and ties aside                 102,370
structure    pass      17 unread register write bits, listed                 same
placement    pass                                                            same
grid         pass                                                            same
crossings    pass                                                            same
equiv        pass      scan_en and scan_mode held at 0                       same
bench        pass      12 runs (drains added), 32.00 bytes per cycle         11 runs, 32.00
coverage     pass      lines and branches 100%                               same
lvs          pass      macros as black boxes                                 same
macros       pass                                                            same
electrical   pass      13 of 13; worst slew 248 ps (limit 320) at SS         same
parasitics   pass                                                            same
slack        pass      setup +4.6 ps (func, SS), hold +3.2 ps (shift, FF)    same
power        pass      245.5 mW at TT, 177.4 mW of it in the macros          same
corners      pass                                                            same
ir           pass      VDD 1.63% (11.4 mV), VSS 2.23% (15.6 mV)              same
rtl          pass      10 of 47,449 compare points on random cycles          same
gatesim      pass      24 of 24                                              22 of 22
routing      pass      0 violations                                          same
drc          pass      258 rules on 72 of 357 windows                        same
mutants      pass      29 of 30 and 19 of 20 (survivors 0 and 104)           same
exceptions   pass                                                            same
constrained  pass                                                            same
clocks       pass      port skew 13.5 ps at core_clk (at most 33.9)          same
sdc          pass                                                            same
goals        pass      32.00 bytes per cycle; die 33,686 um2 (at most        throughput only
                       33,690)
faults       pass      12 of 12 planted faults caught, 638 s                 not applicable
record       pass      18 of 18 figures within the bound                     not applicable
===========  ========  ====================================================  ==========================

The figures that the record check holds (cell area, areas, slack, power,
throughput, exceptions and wire length) are equal to those of run signoff-2 to
the last recorded digit.

Own checks: four-state reset (pass, seed 1), floorplan (8 of 8), scan shift (16
chains, 2,038 shifts, on the final netlist), cells (hold buffers 4.31%, SLVT
24.25%, starting utilization 60.38%), clocks (insertion 343.0 ps, skew 22.5 ps,
offsets +57.8 to +77.8 ps, port-register arrival 244.7 and 156.4 ps, clock slew
55.8 and 48.8 ps, and at FF insertion 220.7 ps, skew 20.1 ps, offsets +36.3 to
+52.7 ps) and hand-off views (15 of 15, with the LEF obstructions on M1 to M7
only). The port arcs of the four timing models lay within 0.86 ps of the
routed paths.

3. Margins and their causes
===========================

Both margins are positive and no margin target applies. Each has one cause,
and a known remedy if a later change of layout loses it.

The setup margin is set by the acknowledgement acceptance compare. retry_ack_seq
enters through its SLVT port buffer (30 ps at SS) and then two modulo-256
distance compares, against acked_next and against the expected number (selected
by flit_accept), each checked to lie in 1 to 127. Their AND with retry_ack_valid
and the replay term is the enable of acked_next. That is about 222 ps of logic
behind the 340 ps input budget of the retry inputs and the port buffer, with
the library setup time (19 ps) and the clock uncertainty taking the rest. The routed repair
closes setup to a 5 ps margin in the router's view, and the sign-off command's
own extraction reads about 1.5 ps less.

If the margin were lost, the retry inputs would be captured in port registers
before the compare. The compare would then run a cycle later from a register,
with a whole cycle for it. The cost is in the acknowledgement timing of the
Kohala-LZD Interface, section 5: an acknowledgement is judged against the
expected number that holds at its own edge, so the registered stage needs that
number and flit_accept of the same edge kept beside it, and a replay in the
cycle after an acknowledgement must still see that acknowledgement first. The
release of acknowledged windows to OUT moves one cycle later, which must be
checked against the latency bound of section 6 of the same document. A change
inside one cycle comes first: placing the compare and acked_next next to the
west edge, or keeping expected+1 and expected in registers so that the compare
starts only from the port and from registers.

The hold margin is set by scan_in[9] into the scan input of bank_rbase[1] in
the address generator, in shift mode at FF. The input has a minimum delay of 0
on scan_clk and reaches the flop through its port buffer and 33 ps of wire,
while the flop's clock arrives through the gated branch of the address
generator's registers, 32 ps after the launch reference. The routed repair
keeps no hold margin, so paths end near zero in the router's view and the
sign-off extraction reads a little more.

If the margin were lost, the routed repair would be given a hold margin of a
few picoseconds. Every path inside that margin would get a delay buffer, which
costs hold-buffer area (4.31% now, against the 7% cap) and can cost setup on
paths that share the buffered nets. The scan inputs alone could instead take a
delay cell behind their port buffers, since their budget in shift mode leaves
most of the 10 ns period free.


The worst paths of this run are the same as in run signoff-2. From the sign-off
command's timing reports (times in ns), mode func at SS::

    Startpoint: retry_ack_seq[3] (input port clocked by core_clk)
    Endpoint: u_front_end.u_rollback.acked_next[0]$_DFFE_PP_
        0.6094 v retry_ack_seq[3] (in)
        0.6397 v port_buf_27024863/Y (BUFx4_ASAP7_75t_SL)
        0.8617 v u_front_end.u_rollback.acked_next[0]$_DFFE_PP_/D
        0.9056 ^ u_front_end.u_rollback.acked_next[0]$_DFFE_PP_/CLK
       -0.0193   library setup time
        0.8663   data required time
        0.0046   slack (MET)

Mode shift at FF::

    Startpoint: scan_in[9] (input port clocked by scan_clk)
    Endpoint: u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_
        0.2047 v scan_in[9] (in)
        0.2196 v port_buf_28224875/Y (BUFx4_ASAP7_75t_SL)
        0.2528 v u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_/SI
        0.2368 ^ u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_/CLK
        0.0080   clock uncertainty
        0.0048   library hold time
        0.2496   data required time
        0.0032   slack (MET)


4. Not run or not judged
========================

* The DRC deck ran on 72 of the die's 357 windows of 10 um, the sign-off
  command's own sample for an ASAP7 die of this size. 63,637 markers in 14
  rules that stock blocks also break were not judged by the command.
* The macro paths rest on the macro's typical view, and the macro power and IR
  drop on what its view states, so all three are estimates.
* Run clone-1 was stopped before its timing, layout and project checks, so it
  gave no figures beyond the layout files compared in section 1.
