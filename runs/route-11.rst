=================================================
Run route-11: the layout of the RES stage
=================================================

The run lays out the RTL with the RES stage (commit 1194404, netlist of run
synth-2) from synthesis on the floorplan, macro placement, grid, pin plan and
spare groups of release 2.1, at 8 threads in the working build. Synthesis to
the route stage took 50 minutes, the global route stage 20 of them. The ECO
stage ran five times on the same routed database while its script changed,
each time for about 4 minutes; the last one, at commit fecf11f, gives the
layout.

1. Stages
=========

The table gives the figures of the stages. Slacks are the router's own, at
the worst of both modes and of SS, TT and FF.

============================  ================  ======================================
Stage                         Figure            Note
============================  ================  ======================================
Floorplan                     63.62 %           synthesized cells and macros over the
                                                core, listed as open (``own:utilization``)
Placement                     +10.77 ps setup   ideal clocks
Global route                  -6.63 ps setup,   4,813 gcell edges over the adjusted
                              -1.18 ps hold     capacity, all with free tracks (6,651
                                                on route-9)
Route stage                   +3.89 ps setup,   routed repair, then 89 hold cells in
                              +3.18 ps hold     two rounds
ECO stage (last)              +0.01 ps setup,   12 hold cells made BUFx6f, 1 clock
                              +12.00 ps hold    repeater, no new hold cell
============================  ================  ======================================

Detailed routing left no DRC marker and no antenna fault. The cell check reads
11,229 hold buffers, 898.9 um2 of 19,978.7 um2 of standard-cell area (4.50%),
and an SLVT share of 29.58% (limits 7% and 35%).

2. Setup at the macros' write data
==================================

The first ECO pass read setup -62.26 ps at g_bank[3] wdata_in[58], and ten
write-data pins of banks 2 and 3 below zero:

::

    hold9000043137984/Y (HB1xp67_ASAP7_75t_R)  11.1 fF  256.6 ps slew  157.9 ps
    u_back_end.u_history.g_bank[3].u_bank.u_macro/wdata_in[58]   -62.26 (VIOLATED)

Each was driven by a hold cell of the route stage's hold-cell rounds, an
HB1xp67 on the long wire to the macro pin. A session on the routed database
put other cells in their place, on the same wires, and read setup and hold at
the ten pins (ps):

============  ================  ===============
Cell          Setup             Hold
============  ================  ===============
HB1xp67       -62.3 to -5.3     +57.3 to +82.9
HB2xp67       -87.1 to -29.7    +68.4 to +94.0
HB4xp67       -133.8 to -71.4   +89.9 to +118.2
BUFx4, RVT    +6.1 to +50.4     +40.8 to +61.7
BUFx6f, RVT   +28.1 to +69.6    +32.6 to +53.4
============  ================  ===============

The larger hold cells are slower, and a strong buffer keeps both margins.
The ECO stage therefore makes a hold cell that leaves its pin below the routed
setup margin a BUFx6f, and keeps it only where the pin's hold stays above the
routed hold margin (commit fe92988). It changed twelve cells, each pin keeping
28.7 to 53.4 ps of hold, and the router then read setup +0.01 ps and hold
+12.00 ps. The sign-off command's slack check on that layout (run slack-3,
``--only slack -j 8``, 25 minutes) read:

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +0.006410   +0.022577
func   TT      +0.096400   +0.016659
func   FF      +0.142133   +0.007876
shift  SS      +4.842053   +0.022577
shift  TT      +4.895884   +0.016659
shift  FF      +4.924898   +0.007876
=====  ======  ==========  ==========

The worst setup path is ack_good from retry_ack_seq[0], as on release 2.1,
followed by RES paths into rd_address at +8.1 ps. The worst hold is the
macros' write data from the recent-byte buffer.

3. Clock slew
=============

The own clock check on that layout passed every figure but the clock slew:
62.1 ps at SS against the 60 ps limit, at the clock pin of result slot 20's
byte 3. Its leaf, clkbuf_leaf_1 of the slot's gate, is a BUFx12f already, and
its other three sinks read 35 to 42 ps. The routed wire to that pin runs down
to y = 108 um, across and up to y = 154 um, a detour of about 100 um. Three
mends were tried in the ECO stage:

=============================================  ==================================
Mend                                           Result (router)
=============================================  ==================================
Register moved beside its three siblings       slew met, its data input at
                                               -21.36 ps setup
Repeater halfway between leaf and register     68.0 ps of slew at the repeater's
                                               own input
Repeater of the leaf's cell at the leaf        worst clock slew 55.1 ps, setup
(commit fecf11f)                               +0.01 ps, hold +12.00 ps
=============================================  ==================================

The stage now gives each clock pin above a bar of 57 ps a repeater at its
leaf, which drives that branch alone.

4. Final layout
===============

On the final layout sign-off's slack check alone (run slack-4, ``--only
slack -j 6``, 34 minutes beside the release run) read setup +6.48 ps at func SS
(ack_good from retry_ack_seq[0]; RES paths into rd_address from +8.1 ps) and
hold +7.88 ps at func and shift FF (g_bank[3] wdata_in[43] from the recent-byte
buffer); the other corners match slack-3 within 1 ps. The own clock check
(run clock-2) passed every figure:

=========================================  ====================  ==========  ==========
Quantity                                   Limit at SS           SS          FF
=========================================  ====================  ==========  ==========
Largest insertion delay at any sink        380 ps                343.0 ps    223.2 ps
Skew among flops with no scheduled offset  60 ps                 30.2 ps     18.8 ps
History macro clock pins, offset           +70 ps, within 15 ps  +60.5 to    +39.5 to
                                                                 +74.1 ps    +52.3 ps
Port registers (816), mean arrival         250 and 160 ps,       248.3 ps    158.8 ps
                                           within 15 ps
Clock-pin slew, both modes                 60 ps                 55.1 ps     40.1 ps
=========================================  ====================  ==========  ==========

The five clock faults of the sign-off configuration were each made by hand on
this layout and read their required lines (``doc/verification.rst``, section
6.4). The other own checks, the views and the rest of sign-off are left to the
release run.
