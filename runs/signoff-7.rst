=================================================
Run signoff-7: recording run of release 2.0
=================================================

The sign-off command ran on the layout of run route-8 (last route stage at
commit 4b22332) in the working build, with the checks that give the block's
main figures and those that the layout's last changes could touch, and renewed
the block's rows of ``runs/signoff.csv``::

    signoff run signoff/kohala_lzd.toml --record -j 6 --out build/signoff/record \
      --only lock,design,bench,size,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings,goals

Coverage, mutants and gate-level simulation, equivalence and the rtl check,
DRC, LVS, IR drop, antenna, macros, grid, corners, parasitics and the planted
faults were left to the release run. The equivalence proof of the routed
netlist against the synthesized one ran on its own (``make equiv``,
EQUIVALENT), and the faults check alone in run faults-4.

1. Results
==========

The command passed every check that it ran; record wrote the 16 figures. The
table gives each check with its items and the figures it gave.

===========  ======  ===========  ================================================
Check        Result  Items        Figures
===========  ======  ===========  ================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16     32.00 bytes a cycle
size         pass    2 of 2       105,600 synthesized cells
placement    pass    4 of 4       cell area 18,579.7 um2, die 33,685.6 um2
routing      pass    5 of 5       wire length 1,368,440 um
structure    pass    7 of 7       one listed latch (scan_lockup_15)
crossings    pass    8 of 8
electrical   pass    13 of 13     every switching port behind a buffer
slack        pass    42 of 42     setup +9.8 ps, hold +7.4 ps
clocks       pass    13 of 13
power        pass    4 of 4       247.5 mW
sdc          pass    21 of 21
constrained  pass    19 of 19     62,670 timed endpoints
exceptions   pass    3 of 3       16 exceptions over 106 endpoints
goals        pass    4 of 4       setup and hold margins, throughput, die area
record       N/A     written      16 figures
===========  ======  ===========  ================================================

The clock, constraint and exception checks ended 95 minutes into the run,
after their timing audit of each mode. Beside release 1.0's figures, the
excepted endpoints fell from 222 to 106; the cause was not traced.

2. Worst paths
==============

From the command's timing tables (times in ns), the worst setup at func SS and
the worst hold at FF, the same in both modes::

    setup  func SS  0.009760  u_front_end.u_rollback.ack_good$_SDFF_PP0_/D     from retry_ack_seq[6]
    setup  func SS  0.012588  u_back_end.u_egress.u_spare_gate.u_icg/ENA      from out_ready
    hold   FF       0.007408  u_back_end.u_history.g_bank[14].u_bank.u_macro/wdata_in[54]
    hold   FF       0.007440  u_back_end.u_overlap_fwd.recent_buffer[49][1]$_DFF_P_/SI

The retry inputs still set the setup margin, now +9.8 ps against +5.0 ps in
release 1.1, after the successor register, the verdict register and the
clock offset that holds ack_good at the mean arrival. The hold margin sits on
paths into the macros' write data, whose timing is an estimate from the
macro's typical view, and on shift paths between neighbouring flops. The scan
inputs, which set release 1.1's +1.4 ps, are no longer among the worst hold
paths.

3. Earlier runs on the same layout
==================================

Two earlier recording runs on route-8's layout were stopped once they had
found a fault. The first (route stage at commit c12837e) found the crossing of
core_rst_n through the reset synchronizer's consensus select; the second
(route stage at edd3071) found scan_out[14] without a buffer and the stale
cfg_rst_n crossing entry. Each fix is in the record of run route-8, section 2.
