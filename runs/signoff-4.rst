=================================================
Run signoff-4: release run of release 1.1
=================================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` ran on a
fresh clone of commit bb58aa7 with an empty build folder and an empty HOME,
from 16:56. It rebuilt release 1.0's layout, applied the ECO, wrote the ECO's
GDS and views, and started the sign-off command on the ECO configuration about
45 minutes in. The command did not reach a verdict. After 4,677 s, with 21 of
its checks reported, the kernel's out-of-memory killer ended it (15.3 GB
resident). A second sign-off session of five checks, on a candidate fix of the
ECO, had been started beside it on the same machine, and the two together
passed the machine's 48 GB. make then ran the own checks as its recipe says.
Release 1.1 is therefore not signed off.

1. Base rebuild
===============

The clean clone rebuilt release 1.0's layout byte for byte. ``make
base-compare`` printed::

  build/pnr/final.def: OK
  build/pnr/final.v: OK
  build/pnr/final.gds: OK

The ECO layout that the clone built is equal byte for byte to that of run eco-1
(final.def), although eco-1 ran with 6 layout threads and this run with 8.

2. Sign-off checks reported
===========================

The table gives every check that the command reported before it was ended.
The routing, clocks, constrained, sdc, exceptions, goals, faults and record
checks had not reported. Record would have failed in any case, because
runs/signoff.csv holds no figures of the ECO configuration and a release run
cannot write them.

===========  =======  ==============================================================
Check        Result   Lines
===========  =======  ==============================================================
lock         pass
design       pass     14 of 14
bench        pass     16 of 16, 32 bytes a cycle
coverage     pass
mutants      pass     survivors 0 and 104, as in release 1.0
gatesim      pass     24 of 24
size         pass
equiv        pass     the routed ECO netlist equals the ECO's synthesis
rtl          pass     10 of 47,479 compare points on random cycles
structure    pass
crossings    fail     reset/core_rst_n: core_rst_n to u_regs.status_core[0] ...
frozen       pass     6 of 6, with 6 swept gates and 10 new sinks excepted
placement    pass
macros       pass
grid         pass
lvs          pass
drc          pass     72 of 357 windows, as in release 1.0
power        pass
ir           pass     1.63% VDD, 2.23% VSS
parasitics   pass
slack        pass     setup +6.1 ps (func SS), hold +1.2 ps (shift FF)
corners      pass
electrical   fail     port_buffers: 1 ports meet logic with no buffer or pad
                      between: reg_addr[2]
===========  =======  ==============================================================

The worst slack of each mode and corner, from the command's timing tables, is
given below.

================  ==========  =========
Mode and corner   Setup       Hold
================  ==========  =========
func SS           +6.1 ps     +25.1 ps
func FF           +138.7 ps   +8.8 ps
shift SS          +7153 ps    +16.1 ps
shift FF          +7561 ps    +1.2 ps
================  ==========  =========

Hold in shift mode at FF fell from +3.2 ps (release 1.0, run signoff-3) to
+1.2 ps. The endpoint was not read before the session ended.

3. Own checks
=============

Every own check but one passed on the ECO layout and the patched copy: the
base comparison, the four-state reset check, the floorplan check (14,875 flops
in 16 chains, 986 to 987 core_clk flops and 72 cfg_clk flops), the scan shift
simulation (0 errors in every chain), the cell check (hold buffers 4.31% of the
cell area, SLVT 24.25%), the clock check and the views check. The clock check
read the figures below, which equal those of release 1.0 within 0.4 ps.

===================================  ==============  ==============
Figure                               SS              FF
===================================  ==============  ==============
Insertion delay, max                 343.4 ps        220.9 ps
Skew without offset                  22.4 ps         20.2 ps
Macro offset                         +57.8..+78.1    +36.2..+52.8
Port-register mean arrival           244.7 ps        156.4 ps
Clock slew                           55.8 ps         48.8 ps
===================================  ==============  ==============

The ECO check failed because ``make signoff`` at this commit did not build the ECO's count
report that it reads::

  ECO CHECK FAIL cannot read build/eco/pnr/eco_counts.rpt: No such file or directory

The same layout passed the ECO check in run eco-1.

4. Causes and fixes
===================

The crossings check found the raw core reset reaching status_core. The cone
import had traced the reset of status_core through the scan bypass of the core
reset synchronizer to core_rst_n, scan_mode and the synchronizer's last stage,
and copied that bypass gate into the layout. The copy computes the same
function, but the raw reset then reaches the new logic beside the
synchronizer. From commit 7ff234c the cones end at the cells of both reset
synchronizers, which are taken from the layout by name.

The electrical check found reg_addr[2] driving a new gate directly. In release
1.0 that port is read through an inverter of its own, which counts as its
buffer, and the import joined the new logic to the port net. From commit
7d88191 the import gives such a port a port buffer for the new logic.

The ECO check needs the count report of ``make eco``, which ``make signoff``
now builds too (commit ab58de8). The clock check stopped on a failed mode before
it printed the names of the failing figures that the five planted clock faults
match, so the faults check would have missed them. It prints them first from
commit d4fc3d5, and all sixteen planted faults were then seen to fail on the
ECO layout by hand (run eco-1).

Two runs checked the fixes on a build of their own, with the sign-off command
limited to some checks. Run eco-2 (commit 7ff234c) passed crossings, frozen,
equiv and structure. Run eco-3 (commit 7d88191, one port buffer more) passed
electrical, crossings, frozen, equiv and structure, and its ECO check read 158
logic cells added against a bound of 164 and 6 removed against 46, with 343
nets rerouted (0.26%). On the layout of run eco-3, at commit 3156ea4, the
clock check (insertion 343.0 ps, skew 22.4 ps, macro offsets +57.8 to +77.8 ps,
port-register means 244.7 and 156.4 ps, clock slew 55.8 and 48.8 ps), the cell
check (4.31% and 24.25%), the scan shift simulation and the views check
passed.

5. Not done
===========

No whole sign-off has run on the mended ECO. The next one must first record
the ECO configuration's figures (``--record``, without the release bars), and
then a release run on a clean clone must read SIGNOFF PASS. Only one sign-off
session must run on the machine while a whole run is in progress.
