================================
Kohala-LZD Integration Notes
================================

1. Block
========

Kohala-LZD is the receive-side LZ history decompressor of one coherent link port,
one flat ASAP7 block for each of the four ports of a die. It sits between the
link layer and its retry logic on the west and the protocol layer on the east,
with the register port and scan on the south. Its behaviour at the ports is
specified in the Kohala-LZD Interface, and its design in the Kohala-LZD
Specification. These notes give what chip integration must provide and what it
receives.


2. Clocks
=========

The block takes three clocks, which the table lists.

=========  =========  ====================  =====  ==============================================
Clock      Frequency  Source                Edge   Relation
=========  =========  ====================  =====  ==============================================
core_clk   1.475 GHz  Port clock generator  North  Main clock, shared with both neighbours
cfg_clk    200 MHz    Management fabric     South  Asynchronous to core_clk
scan_clk   100 MHz    Test controller       South  Scan shift only
=========  =========  ====================  =====  ==============================================

core_clk is balanced inside the block so that the port registers receive it at
one agreed arrival for each corner, the figure to which both neighbours balance
their own port registers: 250 ps at SS and 160 ps at FF, each within 15 ps
(Kohala-LZD Skew Schedule, section 3). The chip tree
delivers core_clk to the block's pin. cfg_clk may have any phase against
core_clk. Both functional clocks must run while a reset is asserted, since the
minimum reset lengths count their cycles.


3. Resets
=========

The block has two resets, both active low, asserted asynchronously and released
through two-stage synchronizers inside the block. Each acts on its own domain
only, so they can be asserted and released in any order, alone or together. The
table gives the domain of each and what else it must reset.

==========  ===============================  ===================================================
Reset       Domain                           Also resets
==========  ===============================  ===================================================
core_rst_n  core_clk                         The link layer's credit count, which must be reset
                                             by the same signal
cfg_rst_n   cfg_clk                          Nothing outside the block
==========  ===============================  ===================================================

A core reset restarts the output byte numbering and the sequence numbers at 0.
The sender must therefore restart its sequence numbers at 0 and its history empty
with core_rst_n, and the protocol layer sees the stream restart. The block
ignores the link inputs during a core reset and at the first two core_clk edges
after it. With ENABLE at 1, the first credit comes at the sixth core_clk edge
after core_rst_n rises, and the link sends nothing before it.

A reset of the cfg_clk domain clears ENABLE at once, without a cfg_clk edge, so
the core drains and stops, and the two resets may be applied together at their
minimum lengths. The core keeps its sticky status bits through a cfg_clk reset,
and STATUS shows them again from the first read after it. The minimum length of
each reset, its effects and the first transfer after it are specified in the
Kohala-LZD Interface, section 9. Shift mode loads every register, so both resets
are applied after scan before functional traffic starts.


4. Link handshakes
==================

The credit, acknowledgement and replay rules are specified in the Kohala-LZD
Interface, sections 4 and 5. The link layer and its retry logic must meet these
obligations:

* Send a flit only under a credit, and count credits from 0 after core_rst_n. A
  flit without a credit is discarded as NO_CREDIT, also when it carries
  flit_replay.
* Acknowledge each good flit within ACK_DELAY, from the cycle after its transfer
  at the earliest. An acknowledgement in the flit's own transfer cycle is
  ignored as BAD_ACK. Acknowledgements may come before the flit is decoded. A
  later acknowledgement delays the output, since bytes leave only when their
  flit is final, and voids the latency bound.
* Keep fewer than 128 flits sent and unacknowledged, so that every sequence
  compare modulo 256 is decided.
* On a replay, resend from the flit after the last acknowledged one, with
  flit_replay set on the first resent flit only. A flit sent in the cycle of the
  replay is discarded and its credit is used.

The block stops decoding, and withholds credits, while 32 decoded flits are
unacknowledged. The latency bound of the Kohala-LZD Interface, section 6, is
defined flit by flit. The first byte of flit k leaves no later than 12 cycles
after its transfer, or 1 cycle after the last byte of flit k-1 if that is
later, where a flit without output stands in with its own bound. It holds with
acknowledgements inside ACK_DELAY and out_ready held high, and the sender's
replay window is sized for it.


5. Register programming
=======================

The register map and the four-phase handshake are specified in the Kohala-LZD
Interface, section 8. A transfer takes at least four cfg_clk edges, and the
first request after cfg_rst_n rises is acknowledged at the fifth cfg_clk edge
after the release. Bring-up runs as follows:

1. Release cfg_rst_n and core_rst_n.
2. If the history size differs from 16,384, change it as below while ENABLE is 0.
3. Write CTRL with ENABLE set. The core starts once its FIFO, pipeline and egress
   are empty, and then grants credits.

A change of the history size runs as follows:

1. Write CTRL with ENABLE clear. No further credit is granted, and the flits under
   credits already granted are decoded and delivered.
2. Read STATUS until IDLE is 1. The egress must be able to deliver its words
   (out_ready) for the block to become idle. IDLE reads 0 while the core is in
   reset.
3. Write the new size (1 to 16,384) to HIST_SIZE, with bits 31:15 at 0. The
   block checks and stores bits 14:0 alone and ignores the others.
4. Read STATUS and check that SIZE_REJECT is 0. A rejected write leaves the old
   size, and the change restarts at step 2.
5. Write CTRL with ENABLE set. This clears SIZE_REJECT, and the core loads the new
   size when it starts.

Credits that the link still holds when ENABLE falls stay valid. A flit sent under
one of them after the core has started again is decoded with the new size, so
the link layer and the sender must agree on the first flit sent under the new
size.


6. Scan
=======

The block has two modes. In functional mode scan_mode and scan_en are 0. In shift
mode both are 1, every register is clocked by scan_clk through the block's clock
muxes, the clock gates pass the clock, and the reset synchronizers are bypassed.
The 16 chains run from scan_in to scan_out bit for bit. Fifteen chains hold the
core_clk registers and one the cfg_clk registers. The chains are stitched after
placement, and the netlist and views show them. The functional port budgets also
bind in shift mode, where the shift constraints time those ports against
scan_clk or cut them with a written reason.


7. Port timing budgets
======================

The budgets are the block's locked limits. Each input delay and output delay is
the time that the neighbour takes outside the block, counted from the agreed
port-register clock arrival, and each has a minimum of 0 ps (the neighbour may
change its output right at the clock edge). The table gives the maximum for each
port group.

============================================  =========  =========  ======  =======
Ports                                         Clock      Direction  Mode    Maximum
============================================  =========  =========  ======  =======
flit_valid, flit_data, flit_seq, flit_replay  core_clk   in         func    305 ps
retry_ack_valid, retry_ack_seq, retry_replay  core_clk   in         func    340 ps
credit_return                                 core_clk   out        func    270 ps
out_ready                                     core_clk   in         func    305 ps
out_valid, out_data, out_count                core_clk   out        func    270 ps
reg_req, reg_write, reg_addr, reg_wdata       cfg_clk    in         func    2.0 ns
reg_ack, reg_rdata                            cfg_clk    out        func    2.0 ns
scan_in                                       scan_clk   in         shift   2.0 ns
scan_out                                      scan_clk   out        shift   2.0 ns
============================================  =========  =========  ======  =======

Every input is driven by BUFx4_ASAP7_75t_R and every output loads 10 fF.
Inside the block each switching input meets a buffer of its own
(BUFx4_ASAP7_75t_R) at its pin before any logic, so that the neighbour's driver
sees one known load; the clock inputs lead straight to their tree roots. The clock
uncertainty is 20 ps for setup and 8 ps for hold on every clock. scan_en and
scan_mode are held constant in each mode, and the resets are asynchronous, so
none of them carries a budget.


8. Power
========

The block's total power comes from the workload run on the routed netlist:
245.5 mW at TT in the whole sign-off run signoff-2, of which the 16 history
macros take 177.4 mW as their views state it. The supply pins are M8 and M9
straps 1.6 um wide, every 10.8 um. Static IR drop within the block stays
within 3% of the supply on each rail, measured from those pins: 1.63% on VDD
and 2.23% on VSS in run signoff-2. The drop of the
chip grid up to the pins adds to it, so the chip's own budget must leave room for
both.


9. Outline and pins
===================

The outline is a rectangle 1.25 times wider than tall. The first estimate of the
core is 196 x 157 um, and the outline is fixed at RTL freeze from the first
synthesis (Kohala-LZD Specification, section 8). Signals use M1 to M7, and M8 and
M9 carry power. The pins are grouped by neighbour, as the table shows.

=====  ==========================================  ==============================================
Edge   Neighbour                                   Ports
=====  ==========================================  ==============================================
West   Link layer and its retry logic              flit_valid, flit_data, flit_seq, flit_replay,
                                                   retry_ack_valid, retry_ack_seq, retry_replay,
                                                   credit_return
East   Protocol layer                              out_valid, out_data, out_count, out_ready
South  Management fabric and test controller       reg_req, reg_write, reg_addr, reg_wdata,
                                                   reg_ack, reg_rdata, scan_in, scan_out, scan_en,
                                                   scan_mode, scan_clk, cfg_clk, cfg_rst_n
North  Port clock generator and reset              core_clk, core_rst_n
=====  ==========================================  ==============================================


10. Hand-off views
==================

Every view is built by ``make views`` from the routed database and is read back
by ``make views-check``. The timing models and the parasitics come from the
router's own extraction, with one rule set that serves both corners, because
ASAP7 has only nominal extraction rules. The table lists the views in
build/views.

============================  ======  =====  =========================================  ==========================================
File                          Corner  Mode   Use                                        Read back by the views check
============================  ======  =====  =========================================  ==========================================
kohala_lzd.gds                any     any    Merged and filled layout, as read by       Equal byte for byte to the GDS of
                                             sign-off DRC and LVS; the history macros   sign-off; one top cell, kohala_lzd, on
                                             are the kit's abstracts                    the die area of the DEF
kohala_lzd.lef                any     any    Abstract for chip floorplan and routing    SIZE against the DEF and 205.200 x
                                                                                        164.160 um; every signal pin on the
                                                                                        edge and layer of the pin plan; VDD and
                                                                                        VSS shapes on M8 and M9; obstructions
                                                                                        on M1 to M7
kohala_lzd_func_slow.lib      SS      func   Timing model for chip timing               Port arcs against routed paths
kohala_lzd_func_fast.lib      FF      func   Timing model for chip timing               Port arcs against routed paths
kohala_lzd_shift_slow.lib     SS      shift  Timing model for scan shift timing         Port arcs against routed paths
kohala_lzd_shift_fast.lib     FF      shift  Timing model for scan shift timing         Port arcs against routed paths
kohala_lzd.v                  any     any    Routed netlist with the scan chains        Equal to the routed netlist of the flow
kohala_lzd_nominal_rc.spef    SS, FF  any    Parasitics of the routed netlist           Header, design name, every port
kohala_lzd_func.sdc           any     func   Signed-off constraints as plain numbers    Clocks, port delays, no source,
                                                                                        variable or file path
kohala_lzd_shift.sdc          any     shift  Signed-off constraints as plain numbers    Clocks, port delays, no source,
                                                                                        variable or file path
============================  ======  =====  =========================================  ==========================================

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output delays and hides hold at the chip level. The model
constraints are the signed-off constraints without set_driving_cell, so that no
port arc holds the delay of the assumed driver. The chip adds its own drivers.
Setup and hold arcs keep the block's derates. Delay arcs do not, because the
chip derates the model's delay arcs itself. The load axis of each output arc
starts at the pin capacitance, which holds the routed port net (26 fF on
out_data[0], for example). The chip's timer must add the external load to that
capacitance, or the arc will be read below its table.

The check compares the model with the routed timing of the same session for one
input setup arc and one output delay arc on each edge, rising and falling. The
ports are flit_data[0] and retry_ack_valid with credit_return on the west edge,
out_ready with out_data[0] on the east edge, and reg_addr[0] with reg_rdata[0]
on the south edge. In shift mode, scan_in[0] and scan_out[0] are compared as
well. Each output arc is compared at 0 fF and at the 10 fF of the constraints.
A model figure must lie within 2 ps of the routed figure. The routed report
gives four significant digits, which is 1 ps on the 2 ns budgets, and the model
times each path again at its own table points. The four models came within
0.9 ps.

The func models keep arcs to scan_out, which the func constraints cut, because
the model writer drops exceptions given with -to. The chip must cut them again
in functional mode. The macro paths in every Liberty model rest on the history
macro's typical-only timing view with a 10% derate, so their figures are
estimates.

Integration also needs the following, which the views check does not cover:

* the hold and early delay arcs of the models, and all arcs of ports other than
  those listed above
* the minimum period and clock tree arcs of the models
* the parasitic values in the SPEF, of which only the header and ports are read
* the exceptions, case analysis and numbers in the SDC views, of which only the form is
  read
* the obstruction shapes in the LEF, beyond their presence on M1 to M7
* the skew schedule, handed over as the Kohala-LZD Skew Schedule
