==============================
Run signoff-1: whole sign-off
==============================

The whole sign-off command ran on the routed layout of run route-2 (commit
6a899fd, sign-off configuration of commit fa8e00f) in both modes (func and
shift) at every corner, with its own extracted parasitics, on 3 jobs, in 112 minutes, and recorded its
figures in runs/signoff.csv (written by the sign-off command's --record). The
verdict was SIGNOFF FAIL: 23 checks passed, and electrical, ir, and the stale
pending rows of gatesim, drc and slack failed. Sign-off read setup slack
+7.8 ps and hold slack +4.9 ps over both modes and all corners, 62,564 timed
endpoints, 18,252 um2 of cell area and 244.8 mW for the workload.

1. Results by check
===================

The table gives each check's result and, for a failure, its figure.

===========  ========  ==========================================================
Check        Result    Figure or failing item
===========  ========  ==========================================================
lock         pass
design       pass
size         pass
structure    pass      17 unread register write bits, listed
placement    pass
grid         pass
crossings    pass      one entry (register port reset) taken on its reason
lvs          pass      traced metal and vias; the macros are black boxes
macros       pass
equiv        pass      scan_en and scan_mode held at 0
coverage     pass      lines and branches 100%
electrical   fail      port_buffers: 48 inputs meet logic without a buffer
parasitics   pass
slack        pass      42 of 42 timing items; only the stale pending row failed
corners      pass
bench        pass      11 runs, 32.00 bytes per cycle
rtl          pass
power        pass
ir           fail      drop 6.05% on VDD, 6.51% on VSS, at most 3%
routing      pass
gatesim      pass      22 of 22 runs; only the stale pending row failed
drc          pass      only the stale pending row failed
mutants      pass      29 of 30 and 19 of 20
exceptions   pass
constrained  pass      both resets timed by set_max_delay alone
clocks       pass
sdc          pass
goals        pass      32.00 bytes per cycle against 32.0
antenna      n/a       the kit has no antenna rules
rebuilt      n/a       no rebuilt view is listed
frozen       n/a       the configuration freezes nothing
levels       n/a       no hardened block
faults       n/a       no fault is listed
record       n/a       figures written, nothing to compare with
===========  ========  ==========================================================

2. Failures and their causes
============================

electrical/port_buffers
  48 inputs (cfg_rst_n and 47 bits of flit_data and the link ports) meet
  logic with no buffer between. A trial that put a buffer on every input with
  the flow's port buffering moved the port registers off the ports, and hold
  repair then chased -409 ps at them, so the trial was dropped (Run records
  route-1 and route-2, section 2). The 48 need buffers of their own, placed
  so that the port registers stay the ones that the port budgets count from.

ir
  The static drop reaches 6.05% on VDD (42.4 mV, at bank 5) and 6.51% on VSS
  (45.5 mV, at bank 3), both at the north band, against 3%. The macros are
  fed from their M4 supply bars through 0.12 um M5 straps, which reach M8
  through via stacks of four cut rows. The cause has not been analysed yet.

pending rows
  The rows for slack, gate-level simulation and DRC, written before this run,
  matched nothing, since those checks passed. They are removed.

3. Not run
==========

No ECO stage was run, since the router left no marker and routed timing met.
The hand-off views were written once (make views) and were not read back by
any check.

4. Worst setup path
===================

The worst core_clk setup path of the run, in func at SS, from the sign-off
command's report (times in ns)::

    Startpoint: u_back_end.u_copy_agen.bank_start_phase[33]$_DFF_P_
    Endpoint: u_back_end.u_overlap_fwd.rd_index[13][6]$_DFF_P_
                                            0.8804   data required time
                                           -0.8726   data arrival time
                                            0.0078   slack (MET)

It is the AGEN to RD source offset path of the back end, which the timing
round of commit 6ffbe44 shortened from -80 ps at placement.
