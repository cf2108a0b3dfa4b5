=========================================
Runs route-1 and route-2: first full pass
=========================================

The full-size design was taken from synthesis through clock trees, timing
repair, global and detailed routing, fill cells and the GDS merge, at 8
threads. Run route-1 was the first to route clean. Run route-2 (commit 6a899fd)
is the layout of the whole sign-off run.

1. Results of route-2
=====================

The figures are the router's own, on its extraction at the end of the route
stage, and the project's checks on the routed layout.

=====================================  ==========================================
Quantity                               route-2
=====================================  ==========================================
Placed setup at SS, ideal clocks       -38 ps (TNS -0.90 ns), run placement-3
Global route                           no overflow of real capacity; 1,299
                                       tracks over the adjusted capacity
Routed setup, all modes and corners    +1.0 ps, TNS 0
Routed hold, all modes and corners     +8.0 ps
Router DRC markers                     0
Cell area (macros aside)               18,410 um2, 71% of the core with macros
=====================================  ==========================================

2. What failed on the way, and the fixes
========================================

The first detailed routes left 475 to 1,437 markers, all on M4 and M5 at the
pin columns of the history macros. The router dropped M5 vias straight onto
the 24 nm M4 pins, and their M4 landings crowded the macro's M4 supply bars,
which start 48 nm inside the edge. A trial that moved each macro to put its pin
centres on M4's grid made it worse (1,412), since back-to-back pairs then no
longer abutted. Blocking M5 over the first 0.12 um of each pin column took a
trial route to 18 markers, and the flow to 0.

Fill placement stopped on rows of LVT and SLVT cells (no filler for LVTN), so
the fill list names the fillers of all three threshold flavours.

In route-1 the macro clock pins were hung on the tree net one level above the
nearest register. The sign-off equivalence check found 30 of the 32 macro
clock pins on nets behind clock gates. Only nets that the macros' own clock net
reaches through buffers now qualify, and the routed netlist is proved equal to
the RTL.

Repair in the clock tree stage's own session read the port budgets as if the
clocks were ideal, and hold repair chased -409 ps at the port registers with
8,500 buffers. Repair now runs in the global route stage, which reads both
modes afresh with the tree built. The hold buffers at the end of that stage
came to about 10,400.

A trial that put a buffer on every input port (buffer_ports) was dropped with
the same hold fault in view. The sign-off electrical check still asks for a
buffer at each input that meets logic, which stays open.

The first whole sign-off run (on route-1) found 145 DRC markers of M6.W.2 (an
M6 shape over 640 nm across its direction) at the M6 landings of the M5 to M8
via stacks under the 1.6 um M8 straps. The stacks now take four rows of cuts.

The offset of the macro clock pins was first scheduled at +20 ps. The tree
builder lands the macros 63 to 73 ps after the flops; attempts to hang them on
chosen tree nets spread them from -5 to +58 ps and left one buffer input at
173 ps of slew. The schedule now takes +70 ps (Kohala-LZD Skew Schedule,
section 2).

3. Not run
==========

Antenna repair is not needed: the kit has no antenna rules. No ECO stage was
needed for the router's markers, since the route ended with none.
