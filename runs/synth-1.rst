==================================================
Run synth-1: starting utilization of release 2.1
==================================================

The outline is held at 205.200 x 164.160 um for the drop-in, so the starting
utilization (synthesized cells and macros over the core of about 31,960 um2)
follows the netlist alone. Release 2.0 read 60.54% against the own check's
band of 59.5 to 60.5%. The history macro's check derate and the RTL mends of
release 2.1 each moved the netlist up, so synthesis was run in turn on
release 2.0's RTL and on the mended RTL with the settings below, each on three
threads. The figures are synthesis's own (FLOW-040): area in um2, and the
estimated miss of core_clk.

===========================================================  =========  ===========  =======  =========
Netlist                                                      Area       Utilization  Miss     Registers
===========================================================  =========  ===========  =======  =========
Release 2.0 RTL and settings (as route-8)                    19,346.9   60.54%       199 ps   14,896
Release 2.0 RTL, macro check derate, high effort             19,428.9   60.79%       173 ps   14,896
The same with goal area                                      19,438.4   60.82%       178 ps   14,896
The same without the same-polarity rule                      19,428.9   60.79%       173 ps   14,896
The same at maximum effort                                   19,285.4   60.34%       149 ps   14,896
Mended RTL (copy-on-copy, overrun), maximum effort           19,451.4   60.86%       195 ps   14,984
The same, equal and constant registers joined or dropped     19,189.7   60.04%       101 ps   14,804
The same, reg_rdata bits 31:15 kept                          19,251.2   60.23%       103 ps   14,773
Release 2.1 RTL (with the credit mend), final settings       19,049.4   59.61%       177 ps   14,774
===========================================================  =========  ===========  =======  =========

Utilization in the table is the area over the core; the last row is the
figure of the floorplan stage's own check on run route-9 (59.61%). Goal area
and dropping the same-polarity rule gave nothing. Maximum effort, which also
builds at high and medium effort and keeps the best netlist, saved 143 um2
and 24 ps of estimated miss on release 2.0's RTL. The mends of release 2.1
added 88 registers in the copy address generator and the window scheduler,
and 166 um2 with them.

The remaining step lifts the setting that kept every register: registers
that are equal to another or constant go, as in any synthesis. On the mended
RTL that removed 180 to 210 registers, nearly all equal copies in the token
parser (next-token tables pre1_next2 and pre2_next, token copy flags and lane
offsets) and in the copy address generator, plus the 16 read data bits 31:16
of the register port, which always read 0. Those 17 bits (31:15) are kept by
name through a list, so every reg_rdata output stays driven by a flop as
before. The equivalence proof of the routed netlist against the RTL
(``make equiv``) covers the joined registers.

The unit areas of release 2.0 and release 2.1, both as synthesized, are these
(um2):

==================  ============  ============  ========
Unit                Release 2.0   Release 2.1   Change
==================  ============  ============  ========
lzd_overlap_fwd     6,007.0       6,069.6       +62.6
lzd_history_bank    4,427.4       4,423.4       -4.0
lzd_token_parser    2,287.0       2,139.4       -147.6
lzd_copy_agen       2,041.0       1,925.5       -115.5
lzd_window_sched    1,756.7       1,719.5       -37.2
lzd_flit_ingress    986.3         986.8         +0.5
lzd_back_end        473.4         441.4         -32.0
lzd_read_align      434.3         420.3         -14.0
lzd_egress          338.3         327.5         -10.8
lzd_rollback        273.7         277.6         +3.8
==================  ============  ============  ========

Release 1.0's unit areas were not recorded and were not rebuilt for this
table. The synthesized netlist moves by one to two percent with small changes
of the text, so the release 2.1 figure of 59.61% lies 0.11 points above the
band's lower edge, and a later RTL change can move it out either way.
