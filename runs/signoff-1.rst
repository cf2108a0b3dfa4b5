==============================
Run signoff-1: whole sign-off
==============================

The whole sign-off command ran on the routed layout of run route-2 (commit
6a899fd, sign-off configuration of commit fa8e00f) in both modes (func and
shift) at every corner, with its own extracted parasitics, on 3 jobs, started with --record. The
table lists every check that had reported when this record was written, 77
minutes into the run. The timing audits of clocks, sdc, constrained and
exceptions were then still running (the shift mode's audit at SS had taken
over 40 minutes on one core), and the checks that follow them (goals, faults,
levels, record) had not reported, so the run has no verdict line and
runs/signoff.csv was not written by this run.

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
antenna      n/a       the kit has no antenna rules
rebuilt      n/a       no rebuilt view is listed
frozen       n/a       the configuration freezes nothing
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
