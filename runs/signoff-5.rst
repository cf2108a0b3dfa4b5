==============================================================
Run signoff-5: recording run of the ECO configuration
==============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran in the
working build at commit c5e0bd2, from 19:58 to 21:59, with no other sign-off
session on the machine. make rebuilt the patched copy, its synthesis and the
ECO stages on release 1.0's routed database, then the ECO's GDS and views
(about 12 minutes), and the sign-off command ran on
``signoff/kohala_lzd_eco.toml`` for 5,630 s. It was the first whole run of the
mended ECO (the layout of run eco-3). The command wrote the configuration's 16
main figures into runs/signoff.csv. The run was not made with the release bars,
and is not a release run.

1. Verdict
==========

The command read::

  SIGNOFF FAIL kohala_lzd_eco (not signed off): 29 passed; failed: faults, record;
  not applicable: antenna, rebuilt, levels

Record failed only because the pending row of the record was still listed::

  fail pending/*: nothing fails under the pending row kohala_lzd_eco:record: remove the row
  note: 16 figures were written to runs/signoff.csv, not compared

Faults stopped with an error on two of its sixteen faults, before planting
them: the floorplan check failed in the command's copy of the project without
any fault, because the copy leaves out built files over 1 MB and the check
reads release 1.0's synthesis netlist, from which the outline was sized::

  error floorplan_macro_orient: the command fails without the fault
  FAIL input: cannot read netlist build/synth/kohala_lzd.v

Both faults now name that netlist among the files they need (commit e262cf3).
Run faults-1 then ran the faults check alone on the same build at that commit
(``signoff run signoff/kohala_lzd_eco.toml --only faults -j 5``, 383 s) and
read ``PASS faults 16 of 16 items passed``. The pending row was removed in the
same commit.

2. Checks
=========

Every other check passed, the ones that had not reported on an ECO layout
before included: routing, clocks, constrained, sdc, exceptions and goals.

===========  =======  ===============================================================
Check        Result   Lines
===========  =======  ===============================================================
lock         pass
design       pass     14 of 14
bench        pass     12 runs, 32 bytes a cycle
coverage     pass     2 of 633 points left out in the reset synchronizer's scan bypass
mutants      pass     29 of 30 and 19 of 20; survivors 0 and 104, as in release 1.0
gatesim      pass     24 of 24
size         pass
equiv        pass     14,880 registers and 297 outputs equal to the ECO's synthesis
rtl          pass     64 random runs of 20,000 cycles without a difference
structure    pass
crossings    pass     9 of 9
frozen       pass     pins, pin order, outline, placement, clock tree: 0 changes
placement    pass
macros       pass
grid         pass
routing      pass     0 opens of 133,844 signal nets, 0 shorts, 0 rule violations
power        pass     245.5 mW, workload run, func TT
ir           pass     1.628% VDD, 2.229% VSS
drc          pass     72 of 357 windows, as in release 1.0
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
faults       error    14 of 16; see above
record       fail     pending row still listed; see above
===========  =======  ===============================================================

The worst slack of each mode and corner, from the slack check:

================  ==========  =========  ===========================================
Mode and corner   Setup       Hold       Hold endpoint
================  ==========  =========  ===========================================
func SS           +5.0 ps     +25.3 ps   read_align merged[606], scan input
func TT           +94.2 ps    +16.7 ps   window stored_lane, scan input
func FF           +138.3 ps   +8.8 ps    ingress entry_data[135], scan input
shift SS          +7154 ps    +16.2 ps   flit_data[174] to ingress head_entry[174]
shift TT          +7415 ps    +11.3 ps   flit_data[174] to ingress head_entry[174]
shift FF          +7560 ps    +1.4 ps    scan_in[9] to copy_agen bank_rbase[1]
================  ==========  =========  ===========================================

The worst setup path of func SS runs from the port retry_ack_seq[3] into the
rollback unit, as in release 1.0 (+4.6 ps in run signoff-3). The worst hold
path, scan_in[9] in shift mode at FF, is a port path of release 1.0's layout,
which the ECO did not touch; its slack moved from +3.2 ps (signoff-3) to
+1.4 ps.

3. Own checks
=============

Every own check passed on the ECO layout: the base comparison with release
1.0's digests (routed DEF, netlist and GDS), the ECO check (0 base cells moved,
resized or removed unswept; 158 logic cells added against 164, 6 removed
against 46, 343 nets rerouted against 2,677), the four-state reset check, the
floorplan check (16 chains, 986 to 987 core_clk flops and 72 cfg_clk flops),
the scan shift simulation (16 chains, 2,038 shifts), the cell check (hold
buffers 4.31%, SLVT 24.25%), the clock check and the views check (the four
models state the signed-off periods). The clock check read:

===================================  ==============  ==============
Figure                               SS              FF
===================================  ==============  ==============
Insertion delay, max                 343.0 ps        220.7 ps
Skew without offset                  22.4 ps         20.2 ps
Macro offset                         +57.8..+77.8    +36.2..+52.7
Port-register mean arrival           244.7 ps        156.4 ps
Clock slew                           55.8 ps         48.8 ps
===================================  ==============  ==============
