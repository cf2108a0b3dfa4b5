===========================================================
Run function-8: testbench with both resets low together
===========================================================

The function checks (``make signoff-function SIGNOFF_JOBS=4``) ran on the
tree of commit 610e919: the testbench whose step with both resets together
lowers cfg_rst_n at a falling cfg_clk edge and core_rst_n at the next core_clk
edge, on the RTL of release 2.2 (unchanged since commit 1194404). Run lanes6-2 is
``make bench-lanes6`` on the same tree, the twelve runs with the design at
LANES = 6 in the simulator's four states. The resets run alone was also run in
four states with the design at LANES = 4, from a top like that of LANES = 6
with LANES set to 4 (not in the tree), and passed.

=====================  =======================  =============================
Figure                 function-8 (LANES = 4)   lanes6-2 (LANES = 6)
=====================  =======================  =============================
Runs passing           12 of 12                 12 of 12
bench_bytes_per_cycle  32.00                    32.00
Each of the four       400 words in 400         400 words in 400 cycles,
arrangement streams    cycles, 32.00            32.00
Mutants caught         30 of 30, 19 of 20       not run
Lines, branches        100%, 100%               not run
=====================  =======================  =============================

The survivor is control mutant 105, be_empty without agen_busy, as in run
function-7.

Before the change the resets run failed at LANES = 6 in four states at core
cycle 11,451, "no credit within 6 cycles after core_rst_n rose with ENABLE
set" (the step as it stood, run alone on the same tree). In that step
core_rst_n fell at core cycle 11,440 and rose at 11,444, while cfg_rst_n
waited for a falling cfg_clk edge and fell only at 11,446, so the two resets
did not overlap and ENABLE fell two edges after the core's release, before the
ENABLE synchronizer had passed a 1. credit_return, ctrl_enable, enable_sync,
running and core_empty were 0 or 1 throughout, never unknown; no credit was
due by the Interface, sections 4 and 9, and none came. At LANES = 4 the same
step lowered cfg_rst_n two edges before core_rst_n rose, because the step
started at another phase of the two clocks, and the run passed.
