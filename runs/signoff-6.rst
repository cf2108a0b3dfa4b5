===================================================
Run signoff-6: release run of release 1.1
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` ran on a
fresh clone of commit e262cf3 with an empty build folder and an empty HOME,
from 22:08 to 00:16 (128 minutes), with no other sign-off session on the
machine. CI run ci-14 ran beside its first twenty minutes. make rebuilt
release 1.0's layout, compared it with release 1.0's files, applied the ECO,
wrote the ECO's GDS and views, ran the sign-off command on
``signoff/kohala_lzd_eco.toml`` with the release bars (about 86 minutes), and
then the own checks on the ECO layout. make ended with exit status 0.

1. Verdict
==========

The sign-off command read::

  SIGNOFF PASS kohala_lzd_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 is signed off by this run. ``signoff/pending`` was empty.

2. Base rebuild and ECO
=======================

The clean clone rebuilt release 1.0's layout byte for byte. ``make
base-compare`` printed::

  build/pnr/final.def: OK
  build/pnr/final.v: OK
  build/pnr/final.gds: OK

The ECO layout that the clone built is equal byte for byte to that of the
recording run signoff-5 (final.def and final.gds compared by digest). The ECO
check read:

================================  ========  ========  =======
Target                            Measured  Bound     Result
================================  ========  ========  =======
Base cells moved                  0         0         PASS
Base cells resized                0         0         PASS
Base cells removed, not swept     0         0         PASS
Logic cells added                 158       164       PASS
Logic cells removed               6         46        PASS
Nets rerouted                     343       2,677     PASS
================================  ========  ========  =======

The bounds are twice what the patch's synthesis adds (82) and removes (23),
and 2% of the design's nets. The sign-off command's own figures count 158
cells added, 6 removed, 0 resized, 0 moved and 327 nets rerouted; it counts
rerouted nets by another rule than the ECO check, which is the stricter of the
two here.

3. Checks
=========

===========  =======  ==============================================================
Check        Result   Lines
===========  =======  ==============================================================
lock         pass
design       pass     14 of 14
bench        pass     12 runs, 32 bytes a cycle
coverage     pass     lines and branches 100%
mutants      pass     29 of 30 and 19 of 20; survivors 0 and 104, as in release 1.0
gatesim      pass     24 of 24
size         pass
equiv        pass     14,880 registers and 297 outputs equal to the ECO's synthesis
rtl          pass     7 of 7
structure    pass
crossings    pass     9 of 9
frozen       pass     pins, pin order, outline, placement, clock tree: 0 changes
placement    pass
macros       pass
grid         pass
routing      pass     0 opens, 0 shorts, 0 rule violations
power        pass     245.5 mW, workload run, func TT
ir           pass     1.628% VDD, 2.229% VSS
drc          pass     0 violations in 72 of 357 windows, as in release 1.0
lvs          pass
corners      pass
parasitics   pass
slack        pass     42 of 42
clocks       pass     13 of 13
electrical   pass     13 of 13
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     32 bytes a cycle; die 33,686 um2 (at most 33,690)
faults       pass     16 of 16
record       pass     18 of 18, every figure equal to run signoff-5's
===========  =======  ==============================================================

The worst slack of each mode and corner equals that of run signoff-5:

================  ==========  =========
Mode and corner   Setup       Hold
================  ==========  =========
func SS           +5.0 ps     +25.3 ps
func TT           +94.2 ps    +16.7 ps
func FF           +138.3 ps   +8.8 ps
shift SS          +7154 ps    +16.2 ps
shift TT          +7415 ps    +11.3 ps
shift FF          +7560 ps    +1.4 ps
================  ==========  =========

The worst setup path runs from the port retry_ack_seq[3] into the rollback
unit, and the worst hold path from the port scan_in[9] to
u_back_end.u_copy_agen.bank_rbase[1] in shift mode at FF. Both paths belong to
release 1.0's layout, which the ECO did not touch.

4. Own checks
=============

Every own check passed on the ECO layout and the patched copy: the base
comparison, the ECO check above, the four-state reset check (seed 1), the
floorplan check (8 of 8; 16 chains, 986 to 987 core_clk flops and 72 cfg_clk
flops), the scan shift simulation (16 chains, 2,038 shifts), the cell check
(hold buffers 4.31%, SLVT 24.25%), the clock check (insertion 343.0 ps, skew
22.4 ps, macro offsets +57.8 to +77.8 ps, port-register means 244.7 and
156.4 ps, clock slew 55.8 and 48.8 ps) and the views check (the four models
state 678 ps and 5,000 ps on the func clocks and 10,000 ps on scan_clk).

The clear-bound check (run clear-bound-1) and its planted fault came after
the release commit and are not part of this run.
