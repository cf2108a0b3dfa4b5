=====================================
Run capture-1: scan capture timing
=====================================

The capture cycle of a scan test (scan_mode 1, scan_en 0, one scan_clk pulse)
was timed on the routed layout of release 1.0, whose DEF and routed netlist are
equal byte for byte to those of run signoff-3. The constraints are
kohala_lzd_capture.sdc at commit 0e2176d: scan_clk at the 10 ns shift period,
since the test sequence gives the capture pulse no period of its own, the shift
mode's port budgets, uncertainty and derates, both resets held released, and no
cut between the core_clk and cfg_clk registers. The layout was not changed.

``make capture-timing THREADS=2`` ran at commit 6149c99 in three sessions of
the router, each under a minute: one lists the functional clock of every
register, macro and clock gate under the func constraints (14,886 registers and
95 clock gates), then one session a corner times the cycle with only that
corner's libraries loaded. The first pass used the router's own extraction with
the kit's rules, the default where no sign-off run has left its parasitics in
the build folder. A second pass read the SPEF that sign-off extracted from the
same layout (one file serves SS and FF) and listed every endpoint below 20 ps.

1. Results
==========

No endpoint fails at either corner with either extraction, and the list of
flops to mask is empty. The summary of the first pass reads::

  CAPTURE slow  setup worst   7155.21 ps  TNS      0.00 ps  failing 0
  CAPTURE slow  hold  worst     16.89 ps  TNS      0.00 ps  failing 0
  CAPTURE fast  setup worst   7562.57 ps  TNS      0.00 ps  failing 0
  CAPTURE fast  hold  worst      3.56 ps  TNS      0.00 ps  failing 0
  CAPTURE mask 0 chain flops, 0 other failing endpoints, in build/capture/mask.txt

The table compares the two extractions.

=================================  ===================  ===================
Quantity                           Router's extraction  Sign-off extraction
=================================  ===================  ===================
Setup at SS, worst                 +7,155.2 ps          +7,157.6 ps
Hold at SS, worst                  +16.9 ps             +15.3 ps
Setup at FF, worst                 +7,562.6 ps          +7,562.6 ps
Hold at FF, worst                  +3.6 ps              +2.0 ps
Failing endpoints, TNS             0, 0                 0, 0
Hold cfg_clk to core_clk, FF       +33.5 ps             +30.3 ps
Hold core_clk to cfg_clk, FF       +126.3 ps            +127.6 ps
Hold at clock gate enables, FF     +53.1 ps             +51.0 ps
=================================  ===================  ===================

The worst hold path at FF runs from scan_in[9] to the scan input of
bank_rbase[1] in the copy address generator, the path that sets the shift
mode's hold margin, where sign-off's own timer read +3.2 ps (run signoff-3). The same session with the shift constraints in place of the
capture ones read the same four worst figures, because the router's timer keeps
both the functional and the scan input checks of a scan flop whatever scan_en
is. The crossings are far from failing at SS (+142.7 ps and +228.1 ps with
sign-off's extraction) and closest at FF, on the held HIST_SIZE value.

2. Groups
=========

The FF hold endpoints below 20 ps, with sign-off's extraction, fall into the
groups below. At SS only two input port endpoints (flit_data[174]) lie below
20 ps, and no setup endpoint lies below 7 ns.

=================================  =========  ===========
Cause                              Endpoints  Worst slack
=================================  =========  ===========
Scan input port                    6          +1.99 ps
Functional input port              154        +3.92 ps
Chain link (SI)                    3,797      +8.76 ps
Into a history macro               29         +9.28 ps
Within core_clk                    300        +10.20 ps
Reset synchronizer                 2          +16.62 ps
=================================  =========  ===========

3. Not checked
==============

The sign-off command did not time the capture cycle, since its configuration
is frozen with the release, so these figures rest on the router's timer alone.
The capture pulse was timed at the shift period only, and at-speed capture at
the core_clk period was not timed. The scan_en and scan_mode changes between
pulses carry no budget and stay untimed. The macro paths rest on the macro's
typical view with its 10% derate. The grouping and the mask list were seen to
fail on an unknown instance, an unreadable line, a missing list and a count
that disagrees with the summary, and the timing sessions on a missing database,
a missing SPEF and a negative slack limit. The check that the listed endpoints
add up to the timer's own TNS has not been seen to fail, because no bad input
for it could be made without changing the timer.
