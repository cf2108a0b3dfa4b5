=============================================
Run route-9: the layout of release 2.1
=============================================

The layout was made from synthesis on at commit 63b4d1f, on a clean clone with
an empty build folder and 8 threads, the clone that the release run then used.
Its route stage ran three more times, at commits 45bc915 and 51ef190, which
strengthen the clock drive before detailed routing (section 2), and at 39acc82,
which adds a second round of hold cells (section 3). The figures
are those of the last route stage. The RTL holds the mends of release 2.1
(copy-on-copy, the flit after an overrun, the credit at the grant edge), the
constraints the macro check derate, and the flow the 12 ps routed hold margin
and the hold cells at pins that repair leaves short. Synthesis took 5 minutes
at maximum effort, placement 1, the clock tree 1, repair and global routing 20
and each route stage about 9.

1. Results
==========

The table compares the run with route-8, the layout of release 2.0. Router
figures are from its own extraction, both modes at SS and FF; the clock, cell,
spare and clear figures are from the own checks on the routed database.

=====================================  ==================  ==================
Quantity                               route-8             route-9
=====================================  ==================  ==================
Synthesized cells, area                105,616, 19,347     100,979, 19,049
Starting utilization                   60.54%              59.61%
Placed setup at SS, ideal clocks       +13.36 ps           -3.30 ps
Setup at the end of global route       -4.05 ps            -56.61 ps
Routed setup, router's extraction      +6.82 ps, TNS 0     +7.52 ps, TNS 0
Routed hold, router's extraction       +8.10 ps            +12.01 ps
Hold cells at short pins               none                585
Router DRC markers, antenna faults     0, 0                0, 0
Insertion delay, skew at SS            354.7 ps, 38.5 ps   357.0 ps, 41.7 ps
Macro clock offsets at SS              +63.4 to +78.4 ps   +67.0 to +80.6 ps
Port-register arrival, SS and FF       254.2, 163.3 ps     254.3, 162.9 ps
Clock-pin slew, SS and FF              59.6, 44.8 ps       56.7, 43.5 ps
Hold buffers, SLVT share               4.10%, 24.18%       4.01%, 28.70%
Spare groups complete                  104 of 104          104 of 104
Scan chains                            930 or 931 flops    923 or 924 flops
STATUS clear bound, SS and FF          306.1, 115.4 ps     197.0, 66.2 ps
=====================================  ==================  ==================

The global-route figure is the estimate that the stage prints after its last
repair, on global-route wires. The routed repair took it to +7.52 ps on the
router's extraction. The clock, cell, spare, scan and clear figures were read
on the route stage at 51ef190; the last stage added four hold cells. The SLVT share rose by 4.5 points, as the repair met the
new copy address and window scheduler logic and the macro setup check that
grew by 5 ps.

2. Clock slew
=============

The first route stage of the run read 64.9 ps of clock-pin slew at SS in the
own clock check, on out_pos[1] of overlap forwarding. Its leaf,
clkbuf_leaf_6_u_back_end_u_overlap_fwd__02280_, a BUFx4 behind the clock gate
of the output descriptors, drove four flops that repair had moved apart after
the tree was built. The route stage now gives such a leaf the strongest clock
buffer before detailed routing, wherever a load reads above 50 ps on the
global-route estimate (flow/clock_drive.tcl). Two leaves changed, and the
check then read 62.6 ps on the input of clkbuf_3_3__f of the same gated tree,
67 um from its BUFx12f driver. The stage therefore also puts a BUFx12f
repeater beside such loads where the driver is already the strongest, which
added one repeater. The last route stage read 56.7 ps at SS and 43.5 ps at FF.

==========================  ============  ============  ============
Route stage at              Slew, SS      Skew, SS      Insertion
==========================  ============  ============  ============
63b4d1f                     64.9 ps       38.7 ps       353.6 ps
45bc915 (stronger leaves)   62.6 ps       34.5 ps       356.9 ps
51ef190 (and a repeater)    56.7 ps       41.7 ps       357.0 ps
==========================  ============  ============  ============

3. Hold
=======

On a trial layout of release 2.0's RTL with the macro check derate and the
12 ps margin, the routed repair left 1,054 endpoints below its margin, nearly
all scan inputs whose chain neighbour also drives a tight functional path, and
sign-off read -2.4 ps at FF on status_set[1]/SI. The repair weighs room for
delay at the driver, so it passed those pins by. The route stage now puts a
hold cell (HB1xp67) at each pin still below the margin whose own setup slack
exceeds a floor (flow/hold_cells.tcl). At 51ef190, with a floor of 100 ps and
one round, that took 581 cells, and the recording run signoff-9 still read
+5.0 ps at shift FF on flit_data[172] into head_entry[172]/D, whose pin keeps
68 ps of setup slack and which the router read at +7.5 ps only after the
first round was routed. At 39acc82 the floor is 50 ps and a second round
follows the routing of the first, which added four cells.

The second round did not reach the flit_data pins. Run slack-1 (the sign-off
command's slack check alone, ``--only slack -j 8``, on this layout) still read
+4.9 ps at shift FF on flit_data[172] into head_entry[172]/D and +5.6 ps on
flit_data[88]. A fresh session of the router on the routed database reads the
first at +7.5 ps in shift mode at FF, below the 12 ps margin, but the route
session's search did not list it in either round. Commit 48d314b names every
mode and corner for the search and reads each round's SPEF under its own
name. A picture run at 2 threads had remade the floorplan to clock tree
stages on the clone (the stage stamps hold the thread count), so the layout
was made again from the floorplan at 8 threads, and it gave a routed DEF equal byte for byte to the earlier one, so
neither was the cause. The miss stands in ``signoff/pending``.

4. Sign-off timing (run slack-1)
================================

The worst slack of each mode and corner, in ns, from the command's timing
tables:

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +0.016120   +0.021255
func   TT      +0.102238   +0.015425
func   FF      +0.143692   +0.006882
shift  SS      +4.836485   +0.010635
shift  TT      +4.890600   +0.010445
shift  FF      +4.924646   +0.004907
=====  ======  ==========  ==========

5. Planted clock faults
=======================

The clock faults of the sign-off configuration name buffers of the layout,
which the new netlist renamed. They were aimed again (commit 1f6be54) and each
damage was applied by hand to the routed database of the route stage at
51ef190, with the own clock check run on the result. The undamaged layout
passed that check.

==================  ==================================================
Fault               Line the check printed
==================  ==================================================
clock_insertion     func insertion delay, max (399.5 ps)
clock_skew          func skew without offset (88.9 ps)
clock_offset        func offset 70 ps
clock_port_arrival  func port-register mean, slow
clock_slew          shift clock slew, slow (75.5 ps)
==================  ==================================================

The sign-off command's faults check, which plants every fault, was not run
on this layout.

6. Not run here
===============

The scan capture cycle was not timed on this layout, and the release run was
not made.
