==============================================
Runs route-5 to route-7: first layouts of 2.0
==============================================

The layout was made from synthesis on at commit 3667c85, in the working build
at 8 threads: the STATUS clear and the retry-compare register in the RTL, the
spare groups, the 16 shared scan chains with the lockup latch, the hold cells
behind the scan inputs and the routed repair margins of 8 ps. It did not close
timing, and two drop-in faults were found in its floorplan. Nothing of it is
released.

1. Results
==========

The table compares the run with route-4, the layout of releases 1.0 and 1.1.

=====================================  ==================  ==================
Quantity                               route-4             route-5
=====================================  ==================  ==================
Synthesis estimate (miss)              4 ps                196 ps
Placed setup at SS, ideal clocks       +1.55 ps            -2.70 ps
Setup before repair at global route    -21.96 ps           -76.18 ps
Setup after repair at global route     +8.77 ps            -23.45 ps
Routed setup, router's extraction      +6.06 ps            -22.04 ps, TNS -0.26 ns
Routed hold, router's extraction       +8.49 ps            +8.74 ps
Spare groups                           none                106 (1,407 cells)
Signal pins off the pin plan           none                about 600 of 663
=====================================  ==================  ==================

2. Causes
=========

Synthesis of the folded RTL judges the clock out of reach (miss 196 ps) and
then aims only at what it can reach, which leaves slower logic across the
block. The same happens with the STATUS clear alone (210 ps), so it is not
the retry change. A trial with the clear synchronizer reset by the core reset
estimated a miss of 38 ps and no relaxing, but that reset would apply an old
clear after a core reset, against the Kohala-LZD Interface, section 9.

At global route the first repair stopped at -40 ps on the retry inputs into
acked_next, whose clock arrives 30 ps before the mean arrival that the input
budget counts from, and the repair judged the rest out of reach. The routed
design misses by 22 ps on acked_next and on the overlap forwarding and read
alignment paths behind the macros.

The pin placer follows the netlist, so the new netlist moved 600 of the 663
signal pins off release 1.0's spots (floorplan check, plan pins and plan
order). The floorplan now places every signal pin from the committed pin plan
(commit 57956b3). A netlist 0.5% larger (an earlier trial) had also grown the
die by one row step, because the outline was sized from the cell area; the
outline is now held at 205.200 x 164.160 um (commit 3667c85).

3. Runs route-6 and route-7
===========================

Both runs started from the same netlist, with the floorplan placing the pins
from the plan and acked_next held at the mean core_clk arrival by a clock
offset of 0 ps (one clock buffer in front of each flop, +1.2 to +5.3 ps from
the mean at the clock tree). Run route-6 (the settings of commit 13ca4e7,
without its lockup change) was stopped in its global route stage once its first repair had reached
-7.2 ps, since the repair had resized the scan lockup latch and the chain
checks no longer found it (the floorplan check traced chain 15 only to the
latch). The latch is now kept from repair. Run route-7 (commit a7a6bf3)
passed the floorplan check with all 12 rules, and was stopped after its
global route stage: the repair there ended at -14.4 ps, TNS -0.20 ns over 44
endpoints, with acked_next still the worst.

============================================  ============  ============
Quantity                                      route-5       route-7
============================================  ============  ============
Placed setup at SS, ideal clocks              -2.70 ps      +4.23 ps
First repair after the clock tree             -38.9 ps      -11.2 ps
Setup before repair at global route           -76.2 ps      -69.8 ps
Setup after repair at global route            -23.5 ps      -14.4 ps
============================================  ============  ============

The retry path of route-5 shows where the time goes. From the router's report
at func SS (times in ps)::

    clock network delay (propagated)      269.1
    input external delay                  340.0   609.1
    port_buf_30624953/Y (BUFx4, SLVT)      32.2   643.3
    u_rollback._1615_/Y (OA332x1)          46.6   689.9
    ...five gates of the compare...
    u_rollback._2210_/Y (AO221x2)          42.0   896.7
    acked_next[1]/D                                898.7
    clock network delay at the capture    239.4   917.4
    slack                                         -22.0

The compare takes 255 ps from the port buffer where release 1.0's took 222,
and the last gate, the select that loads acked_next, takes 42 of them. The
RTL now captures the acknowledged sequence beside its verdict every cycle, and
acked_next selects between that and the held value (commit c12837e), so the
compare ends at the verdict register ack_good, which the clock offset holds at
the mean instead of acked_next.
