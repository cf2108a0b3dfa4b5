=======================================
Run route-4: SLVT buffers at the inputs
=======================================

The layout was made again from synthesis on, at commit 857afe0, in an empty
build folder. It differs from run route-3 in one setting: each buffer at an
input port is a BUFx4 of the SLVT flavour, where route-3 had the RVT one (the
cause of the sign-off miss of run check-3), and the routed repair keeps 5 ps of
setup margin (commit 54ebc48). Placement repeats placement-4 exactly (+1.55 ps
and the same design area). The stages ran at 8 threads beside a CI run on a
clean clone, so their times are not those of an idle machine: synthesis about
3 minutes, placement 170 s, the clock tree 39 s, repair and global routing
981 s, detailed routing 208 s and the GDS merge 337 s.

1. Results
==========

=====================================  ==========================================
Quantity                               route-4
=====================================  ==========================================
Placed setup at SS, ideal clocks       +1.55 ps, TNS 0
Setup at global route, after repair    +8.77 ps, hold +10.23 ps
Routed setup, all modes and corners    +6.06 ps, TNS 0 (router's extraction)
Routed hold, all modes and corners     +8.49 ps
Router DRC markers, antenna faults     0, 0
Cell area (standard cells)             18,302.9 um2
Hold buffers, SLVT share               4.31% of cell area, 24.25% of cells
Insertion delay, skew at SS            343.0 ps, 22.5 ps
Macro clock offsets                    +57.8 to +77.8 ps (intent +70)
Mean core_clk arrival, SS and FF       245.4 ps and 156.2 ps; port registers
                                       244.7 ps and 156.4 ps
Clock-pin slew, SS and FF              55.8 ps, 48.8 ps
=====================================  ==========================================

The clock and cell figures are from ``make clock-check cell-check`` on this
layout. The worst routed setup path still ends at acked_next[0] of the rollback
unit, from the retry acknowledgement inputs, now with 6.06 ps to spare.

2. Sign-off slack and electrical checks (run check-6)
=====================================================

The sign-off command ran its slack and electrical checks on this layout with
its own extracted parasitics, on 4 jobs, beside the CI run.

===========  ========  ==========================================================
Check        Result    Figure
===========  ========  ==========================================================
slack        pass      42 of 42 items; setup +4.6 ps, hold +3.2 ps over both
                       modes and every corner
electrical   pass      13 of 13 items
===========  ========  ==========================================================

Setup read 1.5 ps below the router's figure, as in run check-3, and hold
5.3 ps below it. The paths into the history macros are estimates, since the
macro has a typical timing view only.
