======================================
Runs ci-6 to ci-11: CI on clean clones
======================================

Each run cloned the repository into an empty folder, with an empty HOME, and
ran ``.ci/run``, which installs what it uses and calls ``make ci``.

=====  =======  ======  =======  ===========================================================
Run    Commit   Steps   Time     What it decided
=====  =======  ======  =======  ===========================================================
ci-6   857afe0  10/10   67 min   At 4 layout threads beside other runs. The routed slack,
                                 macro and routing checks took 38 minutes, so CI keeps only
                                 the routed placement and supply checks (commit f4203ef).
ci-7   65bfa96  9/10    25 min   Failed: the routed checks, now in the background, and the
                                 equivalence step each rewrote the routing stage's content
                                 stamp through one file name, and one lost it ("mv: cannot
                                 stat 'build/stamps/route.new'"). Each make run now writes its
                                 stamp under its own process number (commit 2009c6f).
ci-8   2009c6f  10/10   27 min   Synthesis 3, placement 3, routing to GDS 17, equivalence 2
                                 and routed checks 4 minutes; early run and function checks
                                 in the background.
ci-9   93ce4d8  10/10   28 min   Documents only changed since ci-8.
ci-10  6c4b9d5  10/10   21 min   The release commit. Synthesis 2, placement 2, routing to GDS
                                 14 and equivalence 1 minute, routed checks 3 minutes; the
                                 early run (14) and function checks (11, twelve testbench
                                 runs) in the background. It ran beside the release
                                 sign-off run signoff-3.
ci-11  122ea5a  10/10   30 min   Documents and run records only changed since ci-10. Run
                                 alone; routing to GDS took 19 minutes and the early run 21,
                                 against 14 each in ci-10. The cause was not looked into.
ci-12  bb58aa7  11/11   27 min   Release 1.1: the eleventh step judges the lock, design and
                                 testbench of the patched copy (3 minutes, in the
                                 background). Routing to GDS 16 minutes, early run 17. It
                                 ran beside the release run of release 1.1.
ci-13  a091975  11/11   20 min   After the ECO's mends (reset synchronizer boundary, port
                                 buffer, count report, clock check order). Run alone:
                                 routing to GDS 12 minutes, ECO lock and testbench 2.
ci-14  e262cf3  11/11   20 min   The release commit of release 1.1's release run signoff-6,
                                 beside whose layout stages it ran: routing 12 minutes,
                                 early run 13, ECO lock and testbench 2.
ci-15  fdcd1db  11/11   21 min   After the release: the clear-bound check and its fault,
                                 run records and documents. Run alone: routing 13 minutes,
                                 early run 14, ECO lock and testbench 2.
ci-16  8cdd751  11/11   31 min   Release 2.0: the ECO's step gives way to the spare check
                                 on the routed DEF. Beside the recording run signoff-7 and
                                 the layout stages of release run signoff-8: synthesis 2,
                                 placement 2, routing to GDS 23, spare check and
                                 equivalence 1 minute each; early run 17 and function
                                 checks 11 in the background.
ci-17  48d314b  11/11   44 min   Release 2.1, on a clean clone with an empty HOME: synthesis
                                 at maximum effort 3, placement 2, routing to GDS 35 (with
                                 the hold-cell rounds and clock drive), equivalence of the
                                 routed netlist with joined registers 1; early run 12 and
                                 function checks 12 in the background. It ran beside the
                                 layout stages of run route-9.
ci-18  fe14059  11/11   44 min   Release 2.1 with its documents and records, on a clean
                                 clone with an empty HOME, run alone: routing to GDS 35
                                 minutes, the rest as in ci-17. Above the 30 minutes that
                                 CI aims at, because synthesis runs at maximum effort and
                                 the route stage routes two rounds of hold cells.
ci-19  48e5af8  11/11   43 min   Release 2.1 with the ECO stage, on a clean clone with an
                                 empty HOME, beside the views and sign-off of the release
                                 run: synthesis 3, placement 2, routing to GDS 34 (the ECO
                                 stage included), equivalence 1; early run 12 and function
                                 checks 12 in the background.
ci-20  6aa6b74  11/11   54 min   Release 2.2 with the RES stage, on a clean clone with an
                                 empty HOME, beside the layout stages and views of the
                                 release run signoff-12: synthesis 4, placement 3, the
                                 floorplan check with the starting utilization open,
                                 routing to GDS 44 (both layouts at 8 threads on 15
                                 cores), equivalence 1; early run 13 and function checks
                                 13 in the background.
ci-21  4d5f752  11/11   32 min   Release 2.2 with its records, documents and open-item
                                 rows, on a clean clone with an empty HOME, run alone:
                                 synthesis 2, placement 2, routing to GDS 26, equivalence
                                 1; early run 8 and function checks 9 in the background.
ci-22  a9338e9  11/11   30 min   Release 2.2 with both resets low together in the resets
                                 run, the own checks' open-item rows keyed without a colon
                                 and the recorded figures, on a clean clone with an empty
                                 HOME, beside the sign-off command of the release run:
                                 synthesis 2, placement 1, routing to GDS 24, equivalence
                                 1; early run 7 and function checks 8 in the background.
ci-23  94a5569  11/11   31 min   Release 2.2 as signed off, with its records and
                                 documents, on a clean clone with an empty HOME, run alone:
                                 synthesis 2, placement 1, routing to GDS 25, equivalence
                                 1; early run 7 and function checks 9 in the background.
=====  =======  ======  =======  ===========================================================

The routed slack, macro and routing checks that CI leaves out passed in the
whole sign-off runs signoff-2 and signoff-3 on the same layout.
