===========================================
Run route-8: the layout of release 2.0
===========================================

The layout was made from synthesis on at commit c12837e in the working build at
8 threads. Its route stage ran again at commit edd3071, which rebuilds the
reset synchronizers' bypass selects before detailed routing, and once more at
commit 4b22332, which buffers an output port driven by a flop (section 2).
The figures are those of the last route stage unless the table says
otherwise. The
RTL holds the STATUS clear and the retry-compare registers, and the layout the
spare groups, the 16 shared scan chains, the hold cells behind the scan inputs,
the pin plan of release 1.0, the held outline and the clock offset that keeps
ack_good at the mean arrival. Synthesis took 4 minutes, placement 3, the clock
tree 1, repair and global routing 17 and the route stage 8.

1. Results
==========

The table compares the run with route-4, the base layout of releases 1.0 and
1.1. Router figures are from its own extraction, both modes at SS and FF; the
clock, cell, spare and clear figures are from the own checks on the routed
database.

=====================================  ==================  ==================
Quantity                               route-4             route-8
=====================================  ==================  ==================
Synthesized cells, area                103,135, 19,296     105,616, 19,347
Placed setup at SS, ideal clocks       +1.55 ps            +13.36 ps
Setup after repair at global route     +8.77 ps            -4.05 ps
Routed setup, router's extraction      +6.06 ps, TNS 0     +6.82 ps, TNS 0
Routed hold, router's extraction       +8.49 ps            +8.10 ps
Router DRC markers, antenna faults     0, 0                0, 0
Insertion delay, skew at SS            343.0 ps, 22.5 ps   354.7 ps, 38.5 ps
Macro clock offsets at SS              +57.8 to +77.8 ps   +63.4 to +78.4 ps
Port-register arrival, SS and FF       244.7, 156.4 ps     254.2, 163.3 ps
Clock-pin slew, SS and FF              55.8, 48.8 ps       59.6, 44.8 ps
Hold buffers, SLVT share               4.31%, 24.25%       4.10%, 24.18%
Starting utilization                   60.38%              60.54%
Spare groups complete                  none                104 of 104
Scan chains                            15 of up to 987,    16 of 930 or 931
                                       and 72
STATUS clear bound at SS and FF        251.9, 88.5 ps      306.1, 115.4 ps
                                       (release 1.1)
=====================================  ==================  ==================

The worst routed setup path ends at agen_ready of the address generator; the
retry inputs no longer set the margin. The routed repair kept 8 ps of setup and
hold margin, but the hold buffers it added for the 8 ps took setup back from
+7.7 to +6.1 ps in the router's view (second route stage).

2. Findings
===========

* The crossing check of the recording run traced core_rst_n to 220 core_clk
  flops. Synthesis had built the core reset synchronizer's scan bypass select as
  an OA222 with the consensus term of its two data inputs, through which the
  timer cannot cut the raw reset with scan_mode held at 0. The cfg_clk
  synchronizer's select had the same form in releases 1.0 and 1.1, where a
  crossing entry covered it. The route stage now rebuilds such a select as the
  OA22 of its two select terms, once it has checked that the two select inputs
  are complements, and the equivalence checks prove the netlist unchanged in
  function. The stale entry was removed, and the crossing check then passed
  alone (run crossings-1).
* The electrical check of the same run failed scan_out[14]: the last flop of
  chain 14 drove the port and a functional inverter on one net, with no
  buffer. The route stage now gives an output port whose driver is no buffer
  or inverter a buffer of its own at the pin; here it buffered scan_out[14]
  alone.
* The starting utilization reads 60.54% against the cell check's 59.5 to
  60.5%. The outline is held for the drop-in, so the figure follows the
  netlist, whose cells grew 1.1% over release 1.0's. It is a listed miss.

3. Checks on this layout
========================

=====================  ======  ================================================
Check                  Result  Figure
=====================  ======  ================================================
floorplan-check        pass    12 of 12 rules, pins and straps as planned
scan-shift             pass    16 chains, two loads of 987 cycles
cell-check             pass    hold buffers 4.10%, SLVT 24.18%
utilization-check      fail    60.54%, limit 59.5 to 60.5%
clock-check            pass    figures above
clear-bound            pass    figures above
spare-check            pass    104 complete groups, reach 12.2 and 36.7 um
views-check            pass    LEF as the pin plan; models, SDC, netlist, GDS
xcheck                 pass    RTL, seed 1
=====================  ======  ================================================
