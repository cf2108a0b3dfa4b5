=================================================
Run signoff-11: second release run of release 2.1
=================================================

The clean clone of run signoff-10 (commit 154d4c5, empty build folder, empty
HOME) was moved to commit 5272d13, which changes only the sign-off
configuration (the rtl check's list of registers that synthesis recodes),
``signoff/pending``, run records and documents. ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` found every stage and view up to
date by content and ran the sign-off command and the own checks on the
layout of run route-10, in 84 minutes. Commit 5272d13 is release 2.1.

1. Verdict
==========

The sign-off command read **SIGNOFF PASS** with the release bars: 30 checks
passed, and frozen, antenna, rebuilt and levels did not apply.
``signoff/pending`` is empty, every own check passed, and make ended with
exit 0.

===========  ======  ========  =============================================
Check        Result  Items     Note
===========  ======  ========  =============================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2
placement    pass    4 of 4
structure    pass    7 of 7
bench        pass    16 of 16  32.00 bytes a cycle
grid         pass    7 of 7
coverage     pass    4 of 4
crossings    pass    8 of 8
equiv        pass    6 of 6
lvs          pass    7 of 7
macros       pass    7 of 7
gatesim      pass    24 of 24
electrical   pass    13 of 13
parasitics   pass    3 of 3
slack        pass    42 of 42  setup +16.1 ps, hold +6.9 ps
corners      pass    11 of 11
drc          pass    3 of 3    the command's window sample
mutants      pass    2 of 2    29 of 30 and 19 of 20
power        pass    4 of 4
ir           pass    2 of 2    VDD 1.88%, VSS 1.94%
routing      pass    5 of 5
rtl          pass    7 of 7    not a full proof, see section 2
exceptions   pass    3 of 3
constrained  pass    19 of 19
clocks       pass    13 of 13
sdc          pass    21 of 21
goals        pass    4 of 4    setup and hold margins, throughput, die
faults       pass    16 of 16
record       pass    18 of 18  figures within 2% of runs/signoff.csv
levels       N/A               no hardened block
frozen       N/A               the configuration freezes nothing
rebuilt      N/A               no view is listed
antenna      N/A               the kit has no antenna rules
===========  ======  ========  =============================================

2. The rtl check
================

With the token parser's pre2_next, loop_after and loop_select, three bits of
its next_comb, loc_dist[0] and two bits of rd_rel[0] listed as registers that
synthesis recodes, the rtl check passed 7 of 7 items. It is not a full proof,
and the command says so in two notes:

* 3,761 of 44,803 compare points rest on 20,000 random cycles;
* 2,738 registers lie behind the listed ones and never changed in the random
  cycles (u_front_end.status_set[2], the flit ingress's fifo_count and
  others), so the check compared their next states with the RTL in no cycle.

For those registers the comparison with the RTL rests on the synthesis
tool's own step-by-step proof of its netlist, the equivalence check of the
final netlist against the synthesized one (passed in this run), gate-level
simulation of the testbench's runs (passed) and the testbench itself. Keeping
these registers in synthesis, as release 2.0 did, would let the check pair
them and prove what they feed; that needs a new layout and was not done.

3. Own checks
=============

Every own check passed with the lines and figures of run signoff-10:
XCHECK PASS, floorplan 12 of 12, SCAN PASS (16 chains, 1974 shifts), CELL
CHECK PASS twice (hold buffers 4.01%, SLVT 28.69%, starting utilization
59.61%), CLOCK CHECK PASS (357.0 ps insertion, 41.7 ps skew), VIEWS CHECK
PASS (core_clk 661.88 ps at func SS), CLEAR BOUND PASS and SPARE CHECK PASS.
The command's figures equal those of signoff-10, so ``runs/signoff.csv`` was
not renewed.
