======================================================
Run function-7: testbench, coverage and mutants of RES
======================================================

The function checks (``make signoff-function SIGNOFF_JOBS=4``) ran on commit
7f3ecfb: the RTL with the RES stage, the workload case with the four
arrangement streams and the overlap case with its chain units. Run lanes6-1
is ``make bench-lanes6`` on commit 1194404, the twelve runs with the design
at LANES = 6 in the simulator's four states.

=====================  =======================  =============================
Figure                 function-7 (LANES = 4)   lanes6-1 (LANES = 6)
=====================  =======================  =============================
Runs passing           12 of 12                 11 of 12 (resets fails)
bench_bytes_per_cycle  32.00                    32.00
Each of the four       400 words in 400         400 words in 400 cycles,
arrangement streams    cycles, 32.00            32.00
Mutants caught         30 of 30, 19 of 20       not run
Lines, branches        100%, 100%               not run
=====================  =======================  =============================

The workload run prints, at both LANES:

::

    arrangement 1: flits 2235 to 2634, 400 words in 400 cycles, 32.00 bytes a cycle
    arrangement 2: flits 2635 to 3034, 400 words in 400 cycles, 32.00 bytes a cycle
    arrangement 3: flits 3035 to 3434, 400 words in 400 cycles, 32.00 bytes a cycle
    arrangement 4: flits 3435 to 3834, 400 words in 400 cycles, 32.00 bytes a cycle

On release 2.1's RTL the same run printed 800 words in 800 cycles, 16.00 bytes
a cycle, for each stream and failed. The surviving control mutant is 105,
be_empty without agen_busy (``doc/verification.rst``, section 6.2); mutant 26
of the RES selects, which survived the case without chain units, is caught by
the overlap and cuts runs (section 6.5).

At LANES = 6 the resets run fails at core cycle 11,453, "no credit within 6
cycles after core_rst_n rose with ENABLE set", on release 2.1's RTL as well.
It passed at LANES = 6 in a two-state build. The cause is the order of the
two resets in the bench's step with both resets together, which at this
phase of the clocks released core_rst_n before cfg_rst_n fell, so that no
credit was due (run function-8). The release run signoff-12 repeated the bench, coverage,
mutants (30 of 30, 19 of 20) and gate-level runs (24 of 24) on fecf11f.
