=================================================
Run signoff-13: recording run of release 2.2
=================================================

The sign-off command ran on the layout of run route-11 in the build of the
release clone of run signoff-12 (commit fecf11f), with the clone moved to
commit c640304, which changes no input of any stage, and renewed the block's
rows of ``runs/signoff.csv``::

    signoff run signoff/kohala_lzd.toml --record -j 5 --out build/signoff/record \
      --only lock,design,bench,size,placement,routing,power,slack,electrical,structure,crossings,constrained,exceptions,goals

The clock and sdc audits, coverage, mutants, gate-level simulation,
equivalence, the rtl check, DRC, LVS, IR drop, macros, grid, corners,
parasitics and the planted faults were left to the release run. The run took
55 minutes beside other work on the machine.

1. Results
==========

Every check that ran passed but record, which failed only on the pending row
kohala_lzd:record (nothing failed under it) and wrote the 16 figures without
comparing them. The row is removed with the renewed file.

===========  ======  ===========  ================================================
Check        Result  Items        Figures
===========  ======  ===========  ================================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2       111,354 synthesized cells
placement    pass    4 of 4       cell area 19,978.7 um2, die 33,685.6 um2
structure    pass    7 of 7       one listed latch, 17 listed unread inputs
bench        pass    16 of 16     32.00 bytes a cycle
crossings    pass    8 of 8
electrical   pass    13 of 13
slack        pass    42 of 42     setup +6.48 ps, hold +7.88 ps
power        pass    4 of 4       261.64 mW
routing      pass    5 of 5       wire length 1,442,230 um
exceptions   pass    3 of 3       16 exceptions, 106 excepted endpoints
constrained  pass    19 of 19     63,872 timed endpoints
goals        pass    4 of 4
record       fail    0 of 1       16 figures written
===========  ======  ===========  ================================================

2. Figures renewed
==================

Against release 2.1's recorded figures (run signoff-9), the block's rows moved
as follows; the others are unchanged.

=====================  ==============  ==============
Figure                 Release 2.1     Release 2.2
=====================  ==============  ==============
synth_cells            100,963         111,354
cell_area_um2          18,528.1        19,978.7
power_mw               252.983         261.64
bench_window_end_ns    1,696.4         2,781.2
setup_slack_ns         0.01612         0.006484
hold_slack_ns          0.005012        0.007876
timed_endpoints        62,670          63,872
wire_length_um         1,425,870       1,442,230
=====================  ==============  ==============

The workload window ends later because the workload case gained the four
arrangement streams (1,600 flits).
