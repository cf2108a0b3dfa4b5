================================================
Run signoff-10: release run of release 2.1
================================================

The release run was made on a clean clone of the main repository at commit
154d4c5, with an empty build folder and an empty HOME: ``make signoff THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release``, 165 minutes in all (synthesis to GDS
45, the views with their slack check 26, the sign-off command 88, the own
checks 6). CI run ci-19 ran beside it from the views on. The clone built its layout from synthesis; the synthesized
netlist and placed DEF equal those of run route-9 byte for byte, and the
routed DEF equals that of run route-10.

1. Verdict
==========

The sign-off command read **SIGNOFF FAIL**: 29 checks passed, rtl failed, and
frozen, antenna, rebuilt and levels did not apply. Release 2.1 is not signed
off. The rtl item stands in ``signoff/pending``.

===========  ======  ========  =============================================
Check        Result  Items     Note
===========  ======  ========  =============================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2
placement    pass    4 of 4
structure    pass    7 of 7
grid         pass    7 of 7
crossings    pass    8 of 8
macros       pass    7 of 7
bench        pass    16 of 16  32.00 bytes a cycle
equiv        pass    6 of 6
coverage     pass    4 of 4
lvs          pass    7 of 7
electrical   pass    13 of 13
parasitics   pass    3 of 3
slack        pass    42 of 42  setup +16.1 ps, hold +6.9 ps
corners      pass    11 of 11
power        pass    4 of 4    253.0 mW
ir           pass    2 of 2    VDD 1.88%, VSS 1.94%
gatesim      pass    24 of 24
rtl          fail    5 of 6    registers: see section 2
drc          pass    3 of 3    the command's window sample
routing      pass    5 of 5
mutants      pass    2 of 2    29 of 30 and 19 of 20
exceptions   pass    3 of 3
clocks       pass    13 of 13
constrained  pass    19 of 19
sdc          pass    21 of 21
goals        pass    4 of 4    setup and hold margins, throughput, die
faults       pass    16 of 16  the five clock faults aimed at route-9's names
record       pass    18 of 18  figures within 2% of runs/signoff.csv
levels       N/A               no hardened block
frozen       N/A               the configuration freezes nothing
rebuilt      N/A               no view is listed
antenna      N/A               the kit has no antenna rules
===========  ======  ========  =============================================

2. The rtl check
================

The rtl check compares the final netlist with the RTL register by register.
Ports, outputs (297 of 297), clocks, resets and macro inputs passed; the
registers item read "3569 of 14220 registers' next states differ from the
RTL", and the command noted that every difference comes through registers
without a partner: 929 of the RTL and 905 of the final netlist. Of the RTL's,
916 are bits of the token parser's registers pre2_next, loop_after and
loop_select, 3 more of the parser's next_comb, 8 of the copy address
generator's loc_dist[0] and 2 of overlap forwarding's rd_rel[0]. The RTL
names the parser's registers with one flat index (loop_after[31]), the
netlist with two (loop_after[1][10]), and the netlist holds fewer of them
(684 of pre2_next's 693 bits), since synthesis now joins registers that are
equal or constant. Release 2.0, whose synthesis kept every register, passed
this check with the same declarations of these registers (run signoff-8).

The equivalence check (final netlist against the synthesized one), the
gate-level simulation and the testbench passed in the same run. The cause was
not traced further in this run. The plain cures are to keep these registers
in synthesis, or to list them for the check as registers that synthesis
recoded; either needs the whole sign-off again.

3. Own checks
=============

``make signoff`` then ran the project's own checks on the clean clone. Every
one passed; make ended with exit 2 because the sign-off command failed.

=================  ======  ==================================================
Own check          Result  Line
=================  ======  ==================================================
xcheck             pass    XCHECK PASS (seed 1)
floorplan-check    pass    floorplan: 12 passed, 0 failed
scan-shift         pass    SCAN PASS 16 chains, 1974 shifts
cell-check         pass    CELL CHECK PASS (hold buffers 4.01%, SLVT 28.69%)
utilization-check  pass    CELL CHECK PASS (starting utilization 59.61%)
clock-check        pass    CLOCK CHECK PASS (357.0 ps, 41.7 ps skew)
views-check        pass    VIEWS CHECK PASS (core_clk 661.88 ps, func SS)
clear-bound        pass    CLEAR BOUND PASS (197.0 ps SS, 66.2 ps FF)
spare-check        pass    SPARE CHECK PASS (104 of 104 groups)
=================  ======  ==================================================

The clock, scan, spare and clear-bound figures equal those that the own
checks read on route-9, since the ECO stage left the clock tree, the chains
and the spare groups as they were.

4. Figures
==========

The command's figures: setup +16.1 ps (func SS), hold +6.9 ps (func and shift
FF, into a history macro's write data), power 253.0 mW, cell area
18,529 um2, wire length 1.426 m, synth_cells 1.0096e+05, 62,402 timed
endpoints. The record check found each within 2% of ``runs/signoff.csv``
(recorded by run signoff-9 on route-9), so the file was not renewed.

5. After the run
================

The sign-off configuration then listed the parser's registers for the rtl
check as recoded by synthesis, and run signoff-11, on the same clone, passed.
