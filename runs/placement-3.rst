=================================================
Runs synthesis-2, placement-2 and placement-3
=================================================

Synthesis of the back-end timing round (run synthesis-2, commit 6ffbe44) gave
103,135 cells (14,870 registers, 19,296 um2) and an estimated miss of 4 ps,
against 118 ps before the round. The function run of the same RTL (run
function-2, commit 96ff500) passed 11 runs at 32.00 bytes per cycle, caught
29 of 30 and 19 of 20 mutants, and covered every line and branch.

Placement with ideal clocks at SS then read -37 ps, the worst paths being the
write data into the history macros (-37 ps) while their read data had 320 ps
to spare. That decided the late macro clock of the Kohala-LZD Skew Schedule,
section 2. Run placement-2 (working tree after the SDC's clock slew limit)
read -33.9 ps. Run placement-3 (commit 6a899fd), after the M5 to M8 via stacks
were cut to four rows, read -38 ps with a TNS of -0.90 ns, 4 ps past the -34 ps
bar, which stays in the pending list. The worst paths are in the back end's
source offset logic (AGEN to RD), which repair after the clock tree closes:
routed setup is +1.0 ps by the router (run route-2) and +7.8 ps by sign-off
(run signoff-1).

A front-end timing round was made beside these runs and not taken. The
layout's repair closed the front-end paths, and its registered retry port
left no spare cycle of the acknowledgement delay.
