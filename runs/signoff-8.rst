================================================
Run signoff-8: release run of release 2.0
================================================

The release run was made on a clean clone of the main repository with an
empty build folder and an empty HOME, in two steps. The clone was made at
commit 8cdd751 and built its layout and views there (``make gds views
THREADS=8``, 32 minutes, beside CI run ci-16 and the recording run signoff-7).
Its routed DEF equals the one of run route-8 byte for byte. The clone was then
moved to commit 2958dd5, which changes only the recorded figures, run records
and documents, and ``make signoff THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--release`` found every stage up to date by content and ran the
sign-off command and the own checks. Commit 2958dd5 is release 2.0.

1. Verdict
==========

The sign-off command read **SIGNOFF PASS** with the release bars: 30 checks passed, and frozen, antenna, rebuilt and levels did not apply. Every check of the command passed or did not apply, and ``signoff/pending`` is empty.

The table gives each check of the release run as the command printed it, with
the time from the start of the run at which it ended.

===========  ======  ========  =============================================
Check        Result  Items     Note
===========  ======  ========  =============================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2
placement    pass    4 of 4
structure    pass    7 of 7    one listed latch
grid         pass    7 of 7
crossings    pass    8 of 8
macros       pass    7 of 7
bench        pass    16 of 16  32.00 bytes a cycle
lvs          pass    7 of 7
coverage     pass    4 of 4
equiv        pass    6 of 6
electrical   pass    13 of 13
parasitics   pass    3 of 3
slack        pass    42 of 42  setup +9.8 ps, hold +7.4 ps
corners      pass    11 of 11
power        pass    4 of 4
rtl          pass    7 of 7
gatesim      pass    24 of 24
drc          pass    3 of 3    the command's window sample
ir           pass    2 of 2    VDD 1.94%, VSS 2.90%
routing      pass    5 of 5
mutants      pass    2 of 2    29 of 30 and 19 of 20
clocks       pass    13 of 13
exceptions   pass    3 of 3
constrained  pass    19 of 19
sdc          pass    21 of 21
goals        pass    4 of 4    setup and hold margins, throughput, die
faults       pass    16 of 16
record       pass    18 of 18  figures within 2% of runs/signoff.csv
levels       N/A               no hardened block
frozen       N/A               the configuration freezes nothing
rebuilt      N/A               no view is listed
antenna      N/A               the kit has no antenna rules
===========  ======  ========  =============================================

2. Own checks
=============

``make signoff`` then ran the project's own checks on the clean clone. Every
one passed but utilization-check, so make ended with exit 2.

=================  ======  ==============================================
Own check          Result  Line
=================  ======  ==============================================
xcheck             pass    XCHECK PASS (seed 1)
floorplan-check    pass    floorplan: 12 passed, 0 failed
scan-shift         pass    SCAN PASS 16 chains, 1974 shifts
cell-check         pass    CELL CHECK PASS
utilization-check  fail    CELL CHECK FAIL starting utilization (60.54%)
clock-check        pass    CLOCK CHECK PASS
views-check        pass    VIEWS CHECK PASS
clear-bound        pass    CLEAR BOUND PASS
spare-check        pass    SPARE CHECK PASS
=================  ======  ==============================================


3. Figures
==========

The figures are those of the recording run signoff-7 except IR drop: setup
+9.8 ps (func SS, retry_ack_seq[6] into ack_good), hold +7.4 ps (FF, both
modes, into a macro's write data), static drop 1.94% on VDD and 2.90% on VSS,
power 247.5 mW.
