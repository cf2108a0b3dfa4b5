=================================================
Run signoff-9: recording run of release 2.1
=================================================

The sign-off command ran on the layout of run route-9 as its route stage stood
at commit 51ef190, in the release clone's build, and renewed the block's rows
of ``runs/signoff.csv``::

    signoff run signoff/kohala_lzd.toml --record -j 6 --out build/signoff/record \
      --only lock,design,bench,size,placement,routing,power,slack,electrical,structure,crossings,goals

The clock, constraint, exception and sdc audits, coverage, mutants, gate-level
simulation, equivalence, the rtl check, DRC, LVS, IR drop, antenna, macros,
grid, corners, parasitics and the planted faults were left to the release run.
Their recorded figures (timed and excepted endpoints, exceptions, the longest
maximum delay) were kept. The slack check's own tables held 62,399 timed
endpoint lines at func SS, 0.4% fewer than on release 2.0's layout.

1. Results
==========

The command passed every check that it ran but the goals; record wrote the 12
figures. The table gives each check with its items and the figures it gave.

===========  ======  ===========  ================================================
Check        Result  Items        Figures
===========  ======  ===========  ================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16     32.00 bytes a cycle
size         pass    2 of 2       100,963 synthesized cells
placement    pass    4 of 4       cell area 18,528.1 um2, die 33,685.6 um2
routing      pass    5 of 5       wire length 1,425,870 um
structure    pass    7 of 7       one listed latch, 17 listed unread inputs
crossings    pass    8 of 8
electrical   pass    13 of 13
slack        pass    42 of 42     setup +16.1 ps, hold +5.0 ps
power        pass    4 of 4       253.0 mW
goals        fail    3 of 4       hold_slack_ns 0.005012, at least 0.006
record       N/A     written      12 figures
===========  ======  ===========  ================================================

2. Worst paths
==============

From the command's timing tables (times in ns), the worst setup at func SS and
the worst hold of each mode at FF::

    setup  func SS   0.016120  u_back_end.u_read_align.merged[388]$_DFF_P_/D  from g_result[0].slot_byte[4]
    hold   func FF   0.006882  u_back_end.u_history.g_bank[6].u_bank.u_macro/wdata_in[1]
    hold   shift FF  0.005012  u_front_end.u_ingress.head_entry[172]$_DFF_P_/D  from flit_data[172]
    hold   shift FF  0.005660  u_front_end.u_ingress.head_entry[88]$_DFF_P_/D   from flit_data[88]

The two flit_data paths had been read at +7.5 ps and above by the router only
after the first round of hold cells was routed, and their capture pins keep
53 to 71 ps of setup slack, below the stage's floor of 100 ps. The hold-cell
stage now runs a second round after routing its cells, with a floor of 50 ps
(commit 39acc82), and the route stage was run again for the release. The
recorded figures are those of this run. The release run compares its own
figures with them within 2% (2% of the period for a slack).
