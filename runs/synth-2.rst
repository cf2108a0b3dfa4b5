=====================================================
Run synth-2: the RES stage that follows copy sources
=====================================================

A copy that read another copy of its 32-byte window cut the window in two,
except for a copy read one distance of the copy before it further back, so
flits of four arrangements of such copies ran at 16 bytes a cycle (the
workload run's four arrangement streams, commit 944f018). Following a source
through a chain of copies needs up to 2 x LANES - 1 hops, one select each,
which neither BANK (18 ps to spare at sign-off on release 2.1) nor RD (42 ps)
can take. A stage of its own, RES, between BANK and RD, holds the selects.
The bench with its latency bound lowered to 11 cycles passed every run on
release 2.1's RTL, so the cycle that RES adds keeps the bound of 12.

Four forms of RES were synthesized in turn, each with the release
settings on three threads. The figures are synthesis's own (FLOW-040 and
report_estimate): area in um2 with the macros, the estimated miss of
core_clk over the whole block, and the estimated slack of the worst RES
path.

=============================================================  ========  =======  =========  ==========
RES form                                                       Area      Miss     RES path   Registers
=============================================================  ========  =======  =========  ==========
Release 2.1 (no RES)                                           19,049.4  177 ps   none       14,774
Slot pointers in three selects, then the 22-bit source of      21,855.5  not      -196 ps    15,966
the last slot (offset, index, result slot) in a fourth                   read
Sources carried through the selects (offset and far flag),     20,771.1  230 ps   -104 ps    15,588
index and result slot added after them
Class and address carried through the selects, sums before     20,335.0  376 ps   -163 ps    15,174
them, one field for pointer and source
Class and address beside slot pointers, sums before them       20,335.3  135 ps   +1 ps      15,140
(commit 1194404)
=============================================================  ========  =======  =========  ==========

In the first form every slot kept its whole source in the RES registers and
the last select copied 22 bits. In the second, the sums that follow from the
offset (read byte index, result slot and its range) came after three
selects, and the ripple sums took 160 ps. The third formed them first, but
the pointer and the source shared one field, so the sums reached the select
lines. The last form keeps the slot pointers apart: each step squares the
next-slot map and takes the source one map further on, so three selects
reach 2^3 - 1 = 7 hops, and the select lines carry slot numbers only. Its
worst path is back in the window scheduler, as on release 2.1, and the RES
path reads +1 ps. RD now takes a class and an address per slot (11 bits in
place of 24), which pays for part of the stage.

The unit areas of release 2.1 and of the last form, as synthesized, are these
(um2):

==================  ============  ============  ========
Unit                Release 2.1   RES           Change
==================  ============  ============  ========
lzd_overlap_fwd     6,069.6       7,480.8       +1,411.2
lzd_token_parser    2,139.4       2,140.6       +1.2
lzd_copy_agen       1,925.5       1,792.3       -133.2
lzd_window_sched    1,719.5       1,694.0       -25.5
lzd_flit_ingress    986.8         994.3         +7.5
==================  ============  ============  ========

The copy address generator loses the read-through sums and the overlap term of
its pair matrix and gains the RES read address registers; the window
scheduler loses the inner-copy mark.

The netlist fills 63.6% of the core held since release 1.0 (the floorplan
stage's figure on run route-11), outside the own check's band of 59.5 to
60.5%. Synthesis of release 2.1 had already taken the register settings and
effort that save area (run synth-1), and the stage's selects and registers
cannot fit in 0.9 points, so the miss is listed in ``signoff/pending``.

The first three forms were trials in the working tree and were not
committed.
