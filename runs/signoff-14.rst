================================================
Run signoff-14: release run of release 2.2
================================================

A clean clone of the main repository, with an empty build folder and an
empty HOME, built synthesis, the layout and the views at commit 9981b20
(``make build/pnr/final.gds build/pnr/final.def views THREADS=8
SIGNOFF_JOBS=5``, 46 minutes). The synthesized netlist, the routed DEF and
the GDS equal those of runs route-11 and signoff-12 byte for byte. The clone
was then moved to commit a9338e9, which adds the recorded figures of run
signoff-13 and changes no input of any stage, and ran ``make signoff
THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release`` (70 minutes); make found
every stage up to date. CI run ci-22 ran beside it.

1. Verdict
==========

The sign-off command read **SIGNOFF PASS kohala_lzd: 30 passed; not
applicable: frozen, antenna, rebuilt, levels**. Every own check that
``make signoff`` runs after it passed, and make ended with exit 0.

===========  ======  ========  =============================================
Check        Result  Items     Note
===========  ======  ========  =============================================
bench        pass    16 of 16  32.00 bytes a cycle
coverage     pass    4 of 4    lines and branches 100%
mutants      pass    2 of 2    30 of 30, 19 of 20 (survivor 105, be_empty)
gatesim      pass    24 of 24
equiv        pass    6 of 6
rtl          pass    7 of 7    not a full proof (section 2)
slack        pass    42 of 42  setup +6.48 ps, hold +7.88 ps
power        pass    4 of 4    261.6 mW
ir           pass    2 of 2    VDD 1.97% (13.8 mV), VSS 2.28% (16.0 mV)
drc, lvs     pass    3, 7      DRC on 72 of the die's 357 windows
clocks       pass    13 of 13
goals        pass    4 of 4    32 bytes a cycle, die, setup and hold
faults       pass    16 of 16
record       pass    18 of 18  within 2% of runs/signoff.csv
===========  ======  ========  =============================================

The lock, design, size, structure, crossings, placement, macros, grid,
routing, corners, parasitics, electrical, sdc, constrained and exceptions
checks passed as well.

Excerpts of the command's items::

    ir drop/VDD pass 1.9737 % (at most 3), 13.8 mV at clock_offset_3531624 (78.84, 160.11)
    ir drop/VSS pass 2.2837 % (at most 3), 16 mV at clock_offset_3531624 (78.84, 160.38)
    goals setup_slack_ns pass 0.006484 (at least 0.005)
    goals hold_slack_ns pass 0.007876 (at least 0.006)
    record bench_window_end_ns pass 2781.2, recorded as 2781.2 (within 55.6)

The worst drop of both rails lies at (78.84, 160.1) um, at a clock cell near
the north edge of the die.

2. Notes the command gave
=========================

* rtl: not a full proof: 3,688 of 45,892 compare points rest on 20,000
  random cycles; registers behind the recoded ones (status_set,
  fifo_count bits) never changed in them.
* mutants: survivor 105 (control), '!agen_busy' stuck at 1 in the logic of
  be_empty.
* drc: the deck ran on 72 of the die's 357 windows; the history macros are
  black boxes taken as their LEF pins.
* slack, power, ir: paths and power of fakeregfile_128x64 are estimates from
  its typical view.

3. Own checks
=============

The four-state reset check (seed 1), the floorplan check (11 passed, the
starting utilization of 63.62% open as listed in ``signoff/pending``), scan
shift (16 chains, 1,974 shifts), the cell check (hold buffers 4.50%, SLVT
29.58%), the utilization check (63.62%, open as listed), the clock check
(insertion 343.0 ps, skew 30.2 ps, macro offsets +60.5 to +74.1 ps,
port-register means 248.3 and 158.8 ps, clock slew 55.1 and 40.1 ps), the
views check (core_clk minimum period 669.95 ps at SS), the clear-bound check
and the spare check (109 complete groups, 34 spare flops) passed.
