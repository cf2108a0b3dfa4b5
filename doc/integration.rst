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
receives. The block is delivered as the views of section 10: the layout
(kohala_lzd.gds), its abstract (kohala_lzd.lef), a timing model for each mode
and corner (kohala_lzd_func_slow.lib, kohala_lzd_func_fast.lib,
kohala_lzd_shift_slow.lib, kohala_lzd_shift_fast.lib), the netlist
(kohala_lzd.v), its parasitics (kohala_lzd_nominal_rc.spef) and the constraints
of both modes (kohala_lzd_func.sdc, kohala_lzd_shift.sdc). The figures that rest
on estimates are listed in section 11.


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

cfg_clk may have any phase against core_clk. Both functional clocks must run
while a reset is asserted, since the minimum reset lengths count their cycles.

core_clk is balanced inside the block so that the registers on its ports
receive it at one agreed arrival for each corner (Kohala-LZD Skew Schedule,
section 3). The arrival counts from the block's core_clk pin and lies midway
between the early and the late arrival. The table gives the agreed figures and
the routed means of release 2.2 (run clock-2 on the layout of run route-11).

=======  =======  =========  ====================  ======================
Corner   Agreed   Tolerance  Port registers (816)  All core_clk registers
=======  =======  =========  ====================  ======================
SS       250 ps   15 ps      248.3 ps              249.0 ps
FF       160 ps   15 ps      158.8 ps              159.0 ps
=======  =======  =========  ====================  ======================

Each neighbour must balance its registers on the ports it shares with this
block to the same figure at each corner, within the same 15 ps, counted from
its own core_clk pin. The chip tree must deliver core_clk to the pins of the
block and of both neighbours in phase. A skew between those pins moves setup
and hold at every port by its full size, as a difference of arrivals does.

The neighbours balance their trees at FF as well, so the figures of the whole
tree are given at both corners in the next table. Insertion and skew are read
from the late arrival at every sink, and each macro offset counts from the mean
late arrival of the flops with no scheduled offset. Both columns are from the
clock check with extracted wires on the layout of release 2.2 (run clock-2).
The limits bind at SS only. The register ack_good of the rollback unit, which
takes the retry inputs' verdict, is held at the mean arrival by a buffer of
its own (offset 0 ps).

=========================================  ====================  ==================  ==================
Quantity                                   Limit at SS           SS                  FF
=========================================  ====================  ==================  ==================
Largest insertion delay at any sink        380 ps                343.0 ps            223.2 ps
Skew among flops with no scheduled offset  60 ps                 30.2 ps             18.8 ps
History macro clock pins, offset           +70 ps, within 15 ps  +60.5 to +74.1 ps   +39.5 to +52.3 ps
ack_good clock pin, offset                 0 ps, within 15 ps    -4.8 ps             +0.4 ps
Clock-pin slew                             60 ps                 55.1 ps             40.1 ps
=========================================  ====================  ==================  ==================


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
  flit is final, and voids the latency bound up to the first flit with output
  that is transferred after it.
* Keep fewer than 128 flits sent and unacknowledged, so that every sequence
  compare modulo 256 is decided.
* On a replay, resend from the flit after the last acknowledged one, with
  flit_replay set on the first resent flit only. A flit sent in the cycle of the
  replay is discarded and its credit is used.

The block stops decoding, and withholds credits, while 32 decoded flits are
unacknowledged. The latency bound of the Kohala-LZD Interface, section 6, is
defined flit by flit. The first byte of flit k leaves no later than 12 cycles
after its transfer, or 1 cycle after the last byte of flit k-1 if that is
later, where a flit without output stands in with its own bound. It holds
under the conditions of that section, which ask for out_ready held high and
acknowledgements within ACK_DELAY, and the sender's replay window is sized for
it.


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
   reset, from shortly after the reset asserts (Kohala-LZD Interface,
   section 8).
3. Write the new size (1 to 16,384) to HIST_SIZE, with bits 31:15 at 0. The
   block checks and stores bits 14:0 alone and ignores the others.
4. Read HIST_SIZE and check that it holds the new size. A rejected write leaves
   the old size, and the change restarts at step 2.
5. Write CTRL with ENABLE set. This clears SIZE_REJECT, and the core loads the new
   size when it starts.

From release 1.1 the sticky bits of STATUS (5:0) are write-one-to-clear, while
the core keeps running. Software reads STATUS, handles the bits that are set,
and writes the same value back to clear them. An event before the write's clear
edge is cleared with the one handled, and an event at or after the clear edge
sets the bit again. The clear takes effect in the core at most 2.71 ns
after the write's reg_ack rises, so a read started after reg_ack falls already
shows it. A write whose reg_ack rose is never repeated after a register-port
reset, because a second clear would remove newer events. IDLE and SIZE_REJECT
are not changed by a write to STATUS (Kohala-LZD Interface, sections 8 and 9).

Credits that the link still holds when ENABLE falls stay valid. A flit sent under
one of them is decoded with the old or the new size according to the edge at
which the core starts (Kohala-LZD Interface, section 8), so the link layer and
the sender must agree on the first flit sent under the new size.


6. Scan
=======

The block has two modes. In functional mode scan_mode and scan_en are 0. In shift
mode both are 1, every register is clocked by scan_clk through the block's clock
muxes, the clock gates pass the clock, and the reset synchronizers are bypassed.
The scan ports are scan_clk, scan_mode, scan_en, scan_in[15:0] and
scan_out[15:0], all on the south edge (section 9). The functional port budgets
also bind in shift mode, where the shift constraints time those ports against
scan_clk or cut them with a written reason.

Chain k runs from scan_in[k] to scan_out[k]. The registers of both clocks are
shared out evenly over the 16 chains. Chains 0 to 14 hold core_clk registers
only. Chain 15 holds the cfg_clk registers first and core_clk registers behind
them, joined by a lockup latch (DLLx1, transparent while its clock is low). The
latch is clocked from the clock net of the last cfg_clk flop, so it holds that
flop's data through the high phase of scan_clk, and the first core_clk flop
takes it at the next rising edge whatever the skew between the two clock trees.
The latch does not invert and takes no shift cycle.

No chain may hold more than 985 flops, which leaves two of the 987 shift cycles
of the test sequence for flops that a later ECO adds. The chains are stitched by
location after placement, and the netlist view gives the order of the flops in
each chain. The ASAP7 scan flop has only an inverted output, so the netlist
also gives where a chain inverts its data.

The table gives the chains of release 2.2 (run route-11), 15,135 flops and one
latch. In release 1.1 the 15 core_clk chains held up to 987 flops, and chain
15 held the 72 cfg_clk flops alone. Release 2.0 had 930 or 931 flops a chain,
and release 2.1 923 or 924.

======================================  ========================================  =====
Chains                                  Registers                                 Flops
======================================  ========================================  =====
0                                       core_clk                                  945
1 to 14                                 core_clk                                  946
15                                      72 cfg_clk, lockup latch, 874 core_clk    946
======================================  ========================================  =====

The reset synchronizers, the ENABLE register, the spare cells and the 16
history macros are in no chain. The macro read data is therefore unknown at
capture and must be masked in the patterns. A test runs as follows:

1. With core_clk, cfg_clk and scan_clk low, set scan_mode to 1, and hold
   core_rst_n and cfg_rst_n at 1. The clock mux is a plain AND-OR select, so
   scan_mode must change only while the clocks at both of its inputs are low,
   to avoid a clock glitch.
2. Set scan_en to 1 and shift for 987 scan_clk cycles, at 100 MHz at most, to
   load every chain. Every chain is shorter than the shift, so each pattern is
   padded at its head.
3. Set scan_en to 0 and give one scan_clk pulse to capture. The clock gates
   then follow the stage load enables as in functional mode.
4. Set scan_en to 1 and shift the result out on scan_out while the next pattern
   shifts in.
5. After the last pattern, set scan_en and then scan_mode to 0 with the clocks
   low, and apply both resets before functional traffic (section 3).

scan_en and scan_mode carry no timing budget, so they change only between
scan_clk pulses, with scan_clk low.

6.1 Capture timing
------------------

In the capture cycle (step 3 above) scan_mode is 1 and scan_en 0, and one
scan_clk pulse reaches every register and history macro through the clock
muxes. The core_clk and cfg_clk registers are then launched and captured by the
same edge, so the crossings between the two domains, which the functional
constraints bound or cut, are timed here with setup and hold. The capture
constraints (kohala_lzd_capture.sdc) keep the shift mode's port budgets,
uncertainty and derates, hold both resets released and cut no path. The test
sequence gives the capture pulse no period of its own, so the cycle is timed at
the 10 ns shift period. A tester that gives the capture pulse a shorter period
must have the cycle timed again at that period.

The cycle was timed on the routed layout of release 1.0 in run capture-1, by
``make capture-timing``, with the router's own extraction and again with that of
sign-off. It is an analysis outside the sign-off run, and the layout was not
changed for it. The table gives the worst slack of each corner and check. The
total negative slack is 0 in every case.

======  =====  =====================  ====================  =================
Corner  Check  Router's extraction    Sign-off extraction   Failing endpoints
======  =====  =====================  ====================  =================
SS      setup  +7,155.2 ps            +7,157.6 ps           0
SS      hold   +16.9 ps               +15.3 ps              0
FF      setup  +7,562.6 ps            +7,562.6 ps           0
FF      hold   +3.6 ps                +2.0 ps               0
======  =====  =====================  ====================  =================

No endpoint fails, so the next table groups by cause the FF hold endpoints that
lie within 20 ps of failing, with the sign-off extraction. The crossings and the
clock gate enables have no endpoint within 20 ps and are given with their worst
path. At SS only two input port endpoints lie within 20 ps, and no setup
endpoint within 7 ns.

===================================  =========  ===========  ==========================================
Cause                                Endpoints  Worst slack  Worst endpoint
===================================  =========  ===========  ==========================================
Scan input port                      6          +2.0 ps      scan_in[9] to a scan input (SI) in the
                                                             copy address generator
Functional input port                154        +3.9 ps      flit_data[174] to the ingress head entry
Chain link (SI of the next flop)     3,797      +8.8 ps      Between two ingress entries
Into a history macro                 29         +9.3 ps      Write data of bank 3
Within core_clk                      300        +10.2 ps     Copy address generator to overlap forward
Reset synchronizer                   2          +16.6 ps     cfg_rst_n synchronizer, stage 1 to 2
Crossing cfg_clk to core_clk         0          +30.3 ps     HIST_SIZE held value
Clock gate enable                    0          +51.0 ps     Ingress input gate
Crossing core_clk to cfg_clk         0          +127.6 ps    Status synchronizer, first stage
===================================  =========  ===========  ==========================================

The timer keeps the scan input checks of every scan flop although scan_en is 0,
so the scan input port and chain link groups are pessimistic in this cycle.
The same paths are timed in shift mode.

A chain flop must be masked in every pattern when any of its capture setup or
hold checks has negative slack at SS or FF. ``make capture-timing`` writes that
list (build/capture/mask.txt), with any failing endpoint that is no chain flop
(a port, a macro pin or a clock gate) listed apart, because masking one flop
does not cover it. On the release 1.0 layout the list is empty, so capture
timing adds no mask to that of the macro read data.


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
(BUFx4_ASAP7_75t_SL, 282 in all) at its pin before any logic, so that the
neighbour's driver sees one known load. The clock inputs lead straight to their
tree roots. The clock uncertainty is 20 ps for setup and 8 ps for hold on every
clock. scan_en and scan_mode are held constant in each mode, and the resets are
asynchronous, so none of them carries a budget.


8. Power
========

The block's total power comes from the workload run on the routed netlist:
261.6 mW at TT in the release run signoff-14 of release 2.2, of which the 16
history macros take 177.5 mW as their views state it.

The supply pins VDD and VSS are the block's M8 and M9 straps over the core. The
table gives them as the LEF view and the routed DEF hold them. The straps of
each net repeat at the pitch, and each VDD strap lies 1.0 um above or to the
right of a VSS strap. Positions are the lower or left edge of the first strap,
in um from the die's lower-left corner.

=====  ==========  ==========  ==========  =========  =========  =======  ================
Layer  Direction   Width (um)  Pitch (um)  First VSS  First VDD  Per net  Extent (um)
=====  ==========  ==========  ==========  =========  =========  =======  ================
M8     Horizontal  1.6         10.8        y 3.36     y 5.96     15       x 2.16 to 203.04
M9     Vertical    1.6         10.8        x 3.36     x 5.96     19       y 2.151 to 162.009
=====  ==========  ==========  ==========  =========  =========  =======  ================

The LEF view obstructs M1 to M7 over the whole outline and leaves M8 and M9
free but for these pin shapes, so the chip grid crosses the block on M8 and M9
and lands on the pins. Its straps there must continue them with the same
direction, width, pitch and positions.

Static IR drop within the block is measured from the supply pins, and the chip
grid's drop up to the pins adds to it. The 3% limit covers both together, so the
table gives the share that the block used in the release run signoff-14, on
the layout of release 2.2, and what it leaves for the chip grid, at 0.70 V
(TT). The worst drop of both rails lies at (78.84, 160.1) um, near the north
edge. Releases 1.0 and 1.1 used 1.63% on VDD and 2.23% on VSS (run
signoff-2), release 2.0 1.94% and 2.90% (run signoff-8), and release 2.1
1.88% and 1.94% (run ir-2). The chip grid must keep its drop to the pins
within 1.03% on VDD and 0.72% on VSS.

=====  =============  =================  =======================
Rail   Limit          Block, signoff-14  Left for the chip grid
=====  =============  =================  =======================
VDD    3% (21.0 mV)   1.97% (13.8 mV)    1.03% (7.2 mV)
VSS    3% (21.0 mV)   2.28% (16.0 mV)    0.72% (5.0 mV)
=====  =============  =================  =======================

The block's share rests on the estimated macro power (section 11).


9. Outline and pins
===================

The outline is a rectangle 1.25 times wider than tall. The first estimate of the
core was 196 x 157 um, and the outline was fixed at RTL freeze from the first
synthesis at 205.200 x 164.160 um (Kohala-LZD Specification, section 8).
Signals use M1 to M7, and M8 and M9 carry power. The pins are grouped by
neighbour, as the table shows.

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

The coordinates of every pin are those of the LEF view (kohala_lzd.lef), which
the routed DEF matches. Each signal pin is 0.024 um wide and 0.084 um deep at
the die edge, and neighbouring pins stand at least 0.144 um (three tracks)
apart. The five data buses keep their bit order, while the pin placement set
the other pins for short wires. The table gives each group's layer, order and
span, as pin centres in um from the die's lower-left corner, along y on the
west and east edges and along x on the south and north edges.

=====  =====  ==================================  ===============================  ======================
Edge   Layer  Ports                               Order                            Span (um)
=====  =====  ==================================  ===============================  ======================
West   M4     retry_ack_valid, retry_ack_seq,     Mixed, as in the LEF view        27.660 to 30.972
              credit_return, flit_seq,
              flit_replay
West   M4     retry_replay                        Single pin                       32.268
West   M4     flit_valid                          Single pin                       65.820
West   M4     flit_data                           Bit 0 south                      114.636 to 151.356
East   M4     out_valid, out_ready                South to north as listed         43.788 to 43.932
East   M4     out_count                           Bits 3 to 0 south of out_data,   44.076 to 44.508,
                                                  bits 4 and 5 north of it         81.516 to 81.660
East   M4     out_data                            Bit 0 south                      44.652 to 81.372
South  M5     reg_write, reg_req, reg_ack,        West to east as listed           19.020 to 19.596
              cfg_rst_n, cfg_clk
South  M5     reg_rdata                           Bit 0 west                       19.740 to 24.204
South  M5     reg_addr                            Bit 0 west                       24.348 to 26.508
South  M5     reg_wdata                           Bit 0 west                       26.652 to 31.116
South  M5     scan_clk, scan_en, scan_mode        West to east as listed           174.108 to 174.396
South  M5     scan_in                             Bits 0, 10 to 15 and 1 to 7      174.540 to 176.412,
                                                  west to east, bits 8 and 9 at    202.764 to 202.908
                                                  the east end
South  M5     scan_out                            Bits 0, 10 to 15 and 1 to 9      180.300 to 182.748
                                                  west to east
North  M5     core_clk, core_rst_n                West to east as listed           97.644 to 97.788
=====  =====  ==================================  ===============================  ======================

The outline, every pin with its direction, layer, shape and position, the
order of the pins along each edge and the M8 and M9 straps of section 8 are
held to the committed pin plan (``flow/pin_plan.csv``). The plan was written
from the routed DEF of release 1.0, whose pins, outline and straps release 1.1
kept, and a later release must keep them exactly to stay a drop-in at the chip.
The floorplan check compares the placed or routed DEF with the plan, and the
views check compares the LEF view's size, pin shapes and supply shapes with it.
A pin moved by one track, two pins swapped, a missing strap or a wider outline
fails both. The plan is written again only from a named DEF, by ``make pin-plan
PIN_PLAN_DEF=<DEF>``.


10. Hand-off views
==================

Every view is built by ``make views`` from the routed database and is read back
by ``make views-check``. The timing models and the parasitics come from the
router's own extraction, with one rule set that serves both corners, because
ASAP7 has only nominal extraction rules. The table lists the views in
build/views, which hold the views of release 2.2. The views check also holds
the LEF's outline, pins and straps to the committed pin plan (section 9).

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
                                                                                        on M1 to M7 and no other layer
kohala_lzd_func_slow.lib      SS      func   Timing model for chip timing               Port arcs against routed paths, and the
                                                                                        minimum period against the clock period
kohala_lzd_func_fast.lib      FF      func   Timing model for chip timing               Port arcs against routed paths, and the
                                                                                        minimum period against the clock period
kohala_lzd_shift_slow.lib     SS      shift  Timing model for scan shift timing         Port arcs against routed paths, and the
                                                                                        minimum period against the clock period
kohala_lzd_shift_fast.lib     FF      shift  Timing model for scan shift timing         Port arcs against routed paths, and the
                                                                                        minimum period against the clock period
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
times each path again at its own table points. In run signoff-3 the four
models came within 0.9 ps.

The func models keep arcs to scan_out, which the func constraints cut, because
the model writer drops exceptions given with -to. The chip must cut them again
in functional mode. The macro paths in every Liberty model rest on the history
macro's typical-only timing view with a 10% derate, so their figures are
estimates.

The minimum period of each clock pin is sign-off's: the clock's period less
the worst setup slack of a path between registers or macros that the clock
launches and captures, in sign-off's timing of the routed layout in the same
mode and corner. ``make views`` runs the sign-off command's slack check for it,
and ``flow/min_period.py`` reads the figure from that check's timing tables.
The figure counts a half-cycle path (the lockup latch of chain 15) as a whole
cycle, so it lies above the true least period there. The model writer's own
figure comes from its session's timer on the router's extraction, and is
replaced. The table compares them for release 2.2 (the views of the release
run signoff-12, built on the layout of run route-11).

======  ======  ========  ================  ===============  ================
Mode    Corner  Clock     Writer's figure   Sign-off slack   Stated
======  ======  ========  ================  ===============  ================
func    SS      core_clk  678.0 ps          +8.1 ps          669.9 ps
func    SS      cfg_clk   918.0 ps          +4,361.8 ps      638.2 ps
func    FF      core_clk  436.4 ps          +247.7 ps        430.3 ps
func    FF      cfg_clk   395.7 ps          +4,704.8 ps      295.2 ps
shift   SS      scan_clk  918.0 ps          +4,842.1 ps      5,157.9 ps
shift   FF      scan_clk  436.4 ps          +4,924.9 ps      5,075.1 ps
======  ======  ========  ================  ===============  ================

The scan_clk figures rest on the shift path from chain 15's lockup latch to the
next flop of the chain (rd_address[31][1] of overlap forwarding), a half-cycle
path, so they lie well above the true least period of shift.

On release 2.0's RTL with the macro check derate (a trial layout), the
writer's session gave core_clk 684.5 ps at SS with the router's extraction and
675.3 ps with sign-off's, while sign-off's own timing gave a worst
register-to-register slack of +11.1 ps (666.9 ps). The writer's worst path
was not the worst setup path, which read +9.0 ps in the same session, and the
cause of the difference inside the writer was not traced.

The views check fails a model whose minimum period on a clock pin is missing,
unparsed or above the clock's period.

Integration also needs the following, which the views check does not cover:

* the hold and early delay arcs of the models, and all arcs of ports other than
  those listed above
* the clock tree arcs of the models
* the parasitic values in the SPEF, of which only the header and ports are read
* the exceptions, case analysis and numbers in the SDC views, of which only the form is
  read
* the obstruction shapes in the LEF, beyond their presence on M1 to M7
* the skew schedule, handed over as the Kohala-LZD Skew Schedule


11. Estimates and unchecked figures
===================================

Some figures of these notes rest on estimates. The table lists them with the
reason for each.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Reason
   * - Timing of every path into or out of the history macros, at SS and FF,
       in the timing models and in the slack of run signoff-2
     - The kit gives the macro a typical timing view only, which serves both
       corners with a 10% derate each way.
   * - Macro power (177.4 mW) and the total power (245.5 mW, run signoff-2)
     - The macro states no power of its own beyond its timing view. The total
       also holds for the workload run at TT alone.
   * - Static IR drop (1.88% VDD, 1.94% VSS, run ir-2) and the share left
       to the chip grid (section 8)
     - The macros draw 72% of the power, so the drop follows their estimate.
   * - Clock figures of section 2 (run route-9)
     - They are read with the router's extraction, not with that of sign-off.
       On the layout of run route-4, sign-off read setup 1.5 ps below the
       router's figure.

Some properties were not checked. The capture cycle of a scan test (scan_mode
1, scan_en 0) is timed by analysis only, at the shift period and outside the
sign-off run (section 6.1), and at-speed capture is not timed.
The GDS holds no layout of the macros, and the layout-versus-schematic check
treats them as black boxes. The sign-off DRC deck ran on 72 of the die's 357
windows, by the sign-off command's own sample rule for an ASAP7 die of this
size, and the router's own check found no violation over the whole die (run
route-4). The parasitics view holds the nominal RC corner only.

The capture cycle was timed on the layout of release 1.0 only (run
capture-1), not on those of releases 1.1, 2.0 and 2.1.

The STATUS clear needs the cfg_clk insertion delay at clear_toggle and the
toggle path together to exceed the core_clk insertion delay at the first stage
of clear_sync by less than one core_clk period (Kohala-LZD Interface, section
9). The constraints bound the path alone. ``make clear-bound`` reads the
routed layout with the router's extraction and timer at both corners (the
constraints have no generated clock). It holds the late cfg_clk arrival at
clear_toggle, plus the toggle path to the first stage and that stage's setup
time, less the early core_clk arrival at the first stage, below the core_clk
period. On the layout of release 2.1 (run route-9) it read:

======  ============  ===========  =======  ==============  ========  =======
Corner  cfg_clk late  Toggle path  Setup    core_clk early  Sum       Bound
======  ============  ===========  =======  ==============  ========  =======
SS      97.4 ps       319.7 ps     16.4 ps  236.5 ps        197.0 ps  678 ps
FF      61.0 ps       149.5 ps     8.9 ps   153.2 ps        66.2 ps   678 ps
======  ============  ===========  =======  ==============  ========  =======

On release 1.1's layout the sum was 251.9 ps at SS (run clear-bound-1).


12. Spare cells
===============

From release 2.0 the block carries spare cells, so that a later fix can be made
in the metal and via layers alone. The spares stand in groups, and every group
is fixed in the layout before the clock tree is built. A spare gate has each
input tied low by the tie cell of its own group and each output open. The gates
and their tie nets are kept from the layout's repair steps. The spare flops are
sinks of the core_clk or cfg_clk tree.

12.1 Group
----------

Every group holds the cells of the table, all of regular threshold voltage.
The hold delay is the kit's HB1xp67, the cell that also stands behind each
scan input's port buffer.

===========  ======  ===========================================================
Cell         Count   Use
===========  ======  ===========================================================
INVx2        2       Inversion
BUFx4        1       Drive
HB1xp67      1       Hold delay, for example at a macro input
NAND2x1      2       Any two-input function, with the inverters
NOR2x1       2       Any two-input function, with the inverters
AOI22x1      1       A select or a compare bit
OAI22x1      1       A select or a compare bit
XOR2x1       1       A compare or a parity bit
TIELOx1      1       Holds every input of the group low
TIEHIx1      1       A constant 1 for a fix, its output open
SDFHx1       0 to 4  A new register bit (section 12.3)
===========  ======  ===========================================================

The cells of a group are named spare_GRID_ROW_COL_CELL_INDEX, where GRID is
main, mouth or dense, ROW and COL count the group's place in its grid from the
south-west, and INDEX counts the cells of one kind in the group (for example
spare_main_03_05_NAND2x1_1). The tie net of the group is
spare_GRID_ROW_COL_tie_low.

12.2 Placement
--------------

The groups are placed after global placement, on three grids that the flow
derives from the core, the macros and their 2 um halos, and the placed cells
of the units. No group lies in a macro keep-out or in the channel between the
facing pin edges of a macro pair. The table gives the grids.

=======  ==========================================================  ===========  ======
Grid     Area                                                        Step         Groups
=======  ==========================================================  ===========  ======
main     Boxes beside and between the two macro bands                18 um at     76
                                                                     most
mouth    At the mouth of each channel, centred two rows outside the  One a        8
         edge of the band's keep-outs                                channel
dense    Middle 80 % of the cells of the register unit (u_regs),     6.5 um       20
         the rollback unit (u_front_end.u_rollback) and the egress
         (u_back_end.u_egress)
=======  ==========================================================  ===========  ======

A dense group that would fall in a band moves to the nearest place outside it.
In release 2.0 the register unit and the rollback unit were placed in the
south-west corner and the egress in the north-east corner, where their dense
groups stand (``doc/spares.png``). In release 2.2 the 109 groups hold 1,451
cells and 141.1 um2, 0.71 % of the other standard-cell area. Half
the diagonal of an 18 um step is 12.7 um, so no logic cell outside the
channels is further from the centre of a group. A cell deep in a channel is
reached from the group at its mouth, within 38 um. The spare check holds the
layout to 13 um and 38 um, and the figures of release 2.2 are given in the
table of section 12.5.

12.3 Spare flops
----------------

The 34 spare flops stand where control registers are, not one in every group.
Each dense group holds one, the register unit's group holds four, and the group
nearest to each single-bit stage-valid register holds one. Before the tree is
built, the clock pin of each spare flop joins the ungated clock net at the
output of its clock mux. The tree builder then gives it a leaf with no clock
gate and no scheduled offset, so a new register bit meets the same clock as the
registers without offset. Two of the register unit's spare flops, the two
nearest to the status synchronizers, take cfg_clk, and the other 32 take
core_clk. The spare flops count among the sinks of the clock figures of
section 2.

The spare flops are in no scan chain. Their D, SI and SE pins are tied low like
every other spare input, so a fix can free any of them without touching a
chain, and the chain lengths and the 987 shift cycles of section 6 stay as they
are. In shift mode a spare flop is clocked by scan_clk like every register and
loads 0. A spare flop that a fix brings into use is therefore not scanned until
a later base revision stitches it.

12.4 Fixes in metal
-------------------

A fix takes the complete group nearest to the logic that it changes. Each
input that the fix uses is cut from the tie net and joined to its new net, and
the output is joined to its loads. The router builds the tie net as one tree,
so before an input is cut the fix must see that no other pin of the group
hangs from it. A new register bit takes a spare flop with its clock already
joined, and keeps SE and SI tied. The fixed layout is then read by ``make
spare-check`` and the sign-off checks, and the groups that the fix used are no
longer complete.

12.5 Figures
------------

``make spare-check`` reads the routed DEF (SPARE_DEF names another) and fails
unless every rule of the table holds. The figures are those of the release 2.2
layout (run route-11).

================================================  ====================  =========
Rule                                              Bound                 Release
                                                                        2.2
================================================  ====================  =========
Complete groups                                   At least 95           109
Spare inputs not on their own group's tie net     None                  0
Spare outputs with a load                         None                  0
Spares in a keep-out or channel                   None                  0
Largest distance of a logic cell outside the      13.0 um               12.3 um
channels to a group centre
Largest distance of a logic cell in a channel to  38.0 um               36.8 um
a group centre
Spare flops whose clock passes a clock gate or    None                  0
an offset buffer
================================================  ====================  =========
