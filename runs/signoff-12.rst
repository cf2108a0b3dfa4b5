================================================
Run signoff-12: release run of release 2.2
================================================

The release run was made on a clean clone of the main repository at commit
fecf11f, with an empty build folder and an empty HOME: ``make signoff
THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release``, 183 minutes in all. CI run
ci-20 and the checks slack-4 and clock-2 ran beside its layout stages. The
clone built its layout from synthesis; the synthesized netlist, the placed
DEF and the routed DEF equal those of run route-11 byte for byte.

1. Verdict
==========

The sign-off command read **SIGNOFF FAIL**: 28 checks passed, rtl and record
failed, and frozen, antenna, rebuilt and levels did not apply. Release 2.2
is not signed off.

===========  ======  ========  =============================================
Check        Result  Items     Note
===========  ======  ========  =============================================
bench        pass    16 of 16  32.00 bytes a cycle
coverage     pass    4 of 4    lines and branches 100%
mutants      pass    2 of 2    30 of 30, 19 of 20 (survivor 105, be_empty)
gatesim      pass    24 of 24
equiv        pass    6 of 6
rtl          fail    7 of 8    stale pending row (section 2)
slack        pass    42 of 42  setup +6.48 ps, hold +7.88 ps
power        pass    4 of 4    261.6 mW
ir           pass    2 of 2    2.28% (16.0 mV)
drc, lvs     pass    3, 7
clocks       pass    13 of 13
goals        pass    4 of 4    32 bytes a cycle, die, setup and hold
faults       pass    16 of 16
record       fail    14 of 18  figures of runs/signoff.csv (section 3)
===========  ======  ========  =============================================

The lock, design, size, structure, crossings, placement, macros, grid,
routing, corners, parasitics, electrical, sdc, constrained and exceptions
checks passed as well.

2. The rtl check
================

::

    fail pending/registers: nothing fails under the pending row
         kohala_lzd:rtl:registers: remove the row
    note: not a full proof: 3688 of 45892 compare points rest on 20000 random cycles

The registers item passed: with the parser's and FIFO's recoded registers
listed (run rtl-1), no next state differed, where rtl-1 had read 153 bits of
res_rel and res_in_window as different. The row that the configuration had
listed for those bits then had nothing under it, which fails the check. The
row is removed after the run. 3,325 registers behind the listed ones never
changed in the random cycles.

3. The record check
===================

::

    fail bench_window_end_ns: 2781.2, recorded as 1696.4 (within 33.9)
    fail cell_area_um2: 19979, recorded as 18528 (within 371)
    fail power_mw: 261.64, recorded as 252.98 (within 5.06)
    fail synth_cells: 1.1135e+05, recorded as 1.0096e+05 (within 2.02e+03)

``runs/signoff.csv`` holds the figures of the recording run signoff-9 on
release 2.1. The RES stage adds cells and power, and the workload run is
longer, so a recording run (``SIGNOFF_FLAGS=--record``) must renew them.

4. Own checks
=============

Every own check that ``make signoff`` runs after the command passed: the
four-state reset check, the floorplan check (utilization open, as listed),
scan shift (16 chains, 1,974 shifts), the cell check (hold buffers 4.50%,
SLVT 29.58%), the utilization check (63.62%, open as listed), the clock
check, the views check (models within 1.46 ps of the routed paths, core_clk
minimum period 669.95 ps at SS), the clear-bound check and the spare check
(109 complete groups). make ended with exit 2, from the command's verdict.

5. Not run
==========

A recording run and a whole sign-off run of the configuration without the
stale row were not made.
