=====================================
Run eco-1: the STATUS clear ECO
=====================================

The ECO of release 1.1 was built by ``make eco`` at commit 8c15961, with 6
layout threads, on the routed database of release 1.0 as make rebuilt it (the
rebuilt routed DEF, routed netlist and GDS equal those of run signoff-3, as
``make base-compare`` read them). Its stages save eco_import.odb, eco_scan.odb,
eco_placed.odb, eco_routed.odb and route.odb in build/eco/pnr, and each took a
few minutes: about 4 minutes from the cone import to the repaired database,
and 8 more for the GDS.

1. Cones and counts
===================

Synthesis of the patched copy gives the fan-in cones of the ten new registers
and of the six changed status_core registers. The import copies the cone gates
into the database, joined to the same registers and ports of the layout, takes
17 cone nets from layout gates that already compute them (matched by structure
through buffers), and sweeps the six status_core data gates that lost all
their loads. The table gives the counts, which the ECO check reads from the
stages' reports.

=========================================  =======  =========  ==========
Figure                                     Value    Bound      Verdict
=========================================  =======  =========  ==========
Cells the patch's synthesis adds           86                  76 gates and 10 registers
Cells the patch's synthesis removes        25                  old status_core cones
Logic cells added in the layout            161      172        PASS
Logic cells removed in the layout          6        50         PASS
Base cells moved or resized                0        0          PASS
Nets rerouted                              353      2,677      PASS (0.26%)
Fillers removed                            273,447
Fillers placed again                       272,917
=========================================  =======  =========  ==========

Of the 161 cells added, 69 come from the import (59 cone gates and 10 flops)
and 92 from the repair of the new paths. The added count lies close to its
bound of twice the patch's 86.

2. Clocks and scan
==================

The three new core_clk flops hang on clknet_leaf_69__1112_, the ungated leaf
without a scheduled offset that clocks both stages of enable_sync and
status_core bits 0, 1 and 5. The seven new cfg_clk flops hang on
clknet_leaf_4__1113_, the leaf of the second stages of the status
synchronizers. The import checks that no clock gate or offset buffer lies above
either leaf and that neither clocks a macro. No tree cell was added or moved.

The second stage of clear_sync went into chain 0, clear_seen into chain 3 and
the first stage of clear_sync into chain 6, each in the middle of its chain,
and the cfg_clk flops into chain 15. Chains 0 to 8, 10, 11, 13 and 14 hold 987
flops, chains 9 and 12 hold 986 and chain 15 holds 72.

3. Repair
=========

The first repaired layout failed sign-off setup at SS in func by -236 ps on
status_core. The new running-start cone had been copied far from the register
unit's flops and drove them over long wires, and the repair session's own
extraction read that path as met, while the extraction read back from a SPEF,
as the views and sign-off read it, did not. The cause of that difference was
not traced. Setup repair now runs on the new cells alone with every base cell
held, and the hold delay of the short path from the new cfg_clk flops goes on
the output of the flop that launches it. status_core[0] then read +77.6 ps
from the SPEF read back, against -266 ps before.

Sign-off, run with only the frozen, placement, routing and slack checks on the
repaired layout, read the figures of the table before the run was stopped. The
routing check and the shift mode at FF had not finished.

================  ==========  =========
Mode and corner   Setup       Hold
================  ==========  =========
func SS           +6.1 ps     +25.1 ps
func FF           +138.7 ps   +8.8 ps
shift SS          +7153 ps    +16.1 ps
================  ==========  =========

Frozen passed 6 of 6 items, with the six swept gates and the ten new sinks
excepted. The placement item counts no fill cell, so the fillers that the ECO
removes and places again need no entry, although its reason names them.

4. Own checks
=============

On this layout the clock check passed (insertion 343.4 ps, skew 22.4 ps,
macro offsets +57.8 to +78.1 ps, mean arrival 245.4 ps at SS and 156.2 ps at
FF), as did the scan shift simulation (16 chains, 2,038 shifts), the cell check
and the views check. The ECO check printed::

  base cells moved                        0          0  PASS
  base cells resized                      0          0  PASS
  base cells removed, not swept           0          0  PASS
  logic cells added                     161        172  PASS
  logic cells removed                     6         50  PASS
  nets rerouted                         353       2677  PASS
  ECO CHECK PASS (build/eco/pnr/final.def)

It was seen to fail on a copy of the ECO DEF with u_regs.request moved by one
site (base cells moved 1, ECO CHECK FAIL) and on a DEF cut short (no
COMPONENTS section). The sixteen planted faults of the ECO sign-off
configuration were then run by hand on this layout, each damage on a fresh copy
of its file. At commit bb58aa7 eleven failed their check with the line that the
configuration expects, but the five clock faults did not: the clock check
stopped on the failed mode before it printed the names of the failing figures,
which those faults match. With that order mended (commit d4fc3d5)
all five printed their line too, for example::

  CLOCK CHECK FAIL func insertion delay, max
  CLOCK CHECK FAIL func skew without offset

5. Not checked
==============

No equivalence proof was run on the ECO netlist here. The structural matching
of cone nets rests on the sign-off equivalence and RTL checks of the release
run. The routing check and shift timing at FF are also left to that run.
