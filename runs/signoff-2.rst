=================================
Run signoff-2: whole sign-off
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of run route-4
(commit 857afe0, built in an empty build folder, sign-off configuration
unchanged since commit d36dbaf). It wrote the hand-off views, ran the whole
sign-off command in both modes (func and shift) at every corner with its own
extracted parasitics, on 4 jobs, and then the project's own checks. It took 140
minutes: 132 of them in the sign-off command, the rest in the views and own
checks. The figures are in runs/signoff.csv, written by the command's
--record.

The verdict was **SIGNOFF PASS**: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record did not apply. Every own check passed.

1. Results by check
===================

===========  ========  ==========================================================
Check        Result    Figure or note
===========  ========  ==========================================================
lock         pass
design       pass
size         pass      102,370 cells, buffers and ties aside
structure    pass      17 unread register write bits, listed
placement    pass
grid         pass
crossings    pass      one entry (register port reset) taken on its reason
equiv        pass      scan_en and scan_mode held at 0
bench        pass      11 runs, 32.00 bytes per cycle
coverage     pass      lines and branches 100%
lvs          pass      traced metal and vias; the macros are black boxes
macros       pass
electrical   pass      13 of 13; worst slew 248 ps (limit 320) at SS
parasitics   pass
slack        pass      42 of 42; setup +4.6 ps (func, SS), hold +3.2 ps (shift,
                       FF)
power        pass      245.5 mW on the workload at TT, 177.4 mW of it in the
                       macros
corners      pass
ir           pass      VDD 1.63% (11.4 mV), VSS 2.23% (15.6 mV), at most 3%
rtl          pass      10 of 47,449 compare points rest on 20,000 random cycles
gatesim      pass      22 of 22
routing      pass      0 opens in 133,692 nets, 0 violations
drc          pass      258 rules on 72 of 357 windows
mutants      pass      29 of 30 and 19 of 20 (survivors 0 and 104)
exceptions   pass
constrained  pass      both resets timed by set_max_delay alone
clocks       pass      port skew 13.5 ps at core_clk (at most 33.9)
sdc          pass
goals        pass      32.00 bytes per cycle against 32.0
===========  ========  ==========================================================

Own checks: four-state reset (pass, seed 1), floorplan (8 of 8), scan shift
(16 chains, 2,038 shifts, on the final netlist), cells (hold buffers 4.31%,
SLVT 24.25%, starting utilization 60.38%), clocks (insertion 343.0 ps, skew
22.5 ps, offsets +57.8 to +77.8 ps, port-register arrival 244.7 and 156.4 ps,
clock slew 55.8 and 48.8 ps) and hand-off views (9 of 9).

2. Margins
==========

The run passes with thin margins, which a later change of layout can lose:

* Setup +4.6 ps, on the retry acknowledgement inputs into acked_next of the
  rollback unit, behind the SLVT input port buffer (30.3 ps at SS).
* Hold +3.2 ps in shift mode at FF, from scan_in[9] into the scan input of
  bank_rbase[1] of the address generator, where the capture flop's gated
  clock branch arrives 33 ps after the launch reference.
* The DRC deck ran on 72 of the die's 357 windows, by the command's own sample
  rule for an ASAP7 die of this size; 63,637
  markers in 14 rules that stock blocks also break were not judged by the
  command.
* The macro paths rest on the macro's typical view, and the macro power on
  what its view states, so both are estimates.

3. Worst setup path
===================

From the sign-off command's report, mode func at SS (times in ns)::

    Startpoint: retry_ack_seq[3] (input port clocked by core_clk)
    Endpoint: u_front_end.u_rollback.acked_next[0]$_DFFE_PP_
        0.6094 v retry_ack_seq[3] (in)
        0.6397 v port_buf_27024863/Y (BUFx4_ASAP7_75t_SL)
        0.8617 v u_front_end.u_rollback.acked_next[0]$_DFFE_PP_/D
        0.9056 ^ u_front_end.u_rollback.acked_next[0]$_DFFE_PP_/CLK
       -0.0193   library setup time
        0.8663   data required time
       -0.8617   data arrival time
        0.0046   slack (MET)

4. Worst hold path
==================

Mode shift at FF::

    Startpoint: scan_in[9] (input port clocked by scan_clk)
    Endpoint: u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_
        0.2047 v scan_in[9] (in)
        0.2196 v port_buf_28224875/Y (BUFx4_ASAP7_75t_SL)
        0.2528 v u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_/SI
        0.2368 ^ u_back_end.u_copy_agen.bank_rbase[1]$_DFF_P_/CLK
        0.0080   clock uncertainty
        0.0048   library hold time
        0.2496   data required time
       -0.2528   data arrival time
        0.0032   slack (MET)
