============================
Kohala-LZD Specification
============================

1. Design
=========

Kohala-LZD is the receive-side LZ history decompressor of one coherent link port.
The server processor carries four such ports on each die, with one decompressor
each. The block takes compressed 256-bit flits from the link layer, rebuilds the
byte stream against a 16 KB history that mirrors the sender's, and hands 32 bytes
a cycle to the protocol layer. It is one flat block in ASAP7, clocked by core_clk
at 1.475 GHz (678 ps), with a register port on cfg_clk and full scan on
scan_clk. The planned size is about 80,000 placed standard cells and 16 history
macros (fakeregfile_128x64, two ports, 128 words of 64 bits, byte write mask).

At 32 bytes a cycle the output rate is 32 x 1.475 GHz = 47.2 GB/s. The first
output byte of a flit leaves 11 cycles after the flit arrives when the block is
idle, one cycle inside the latency bound of the Kohala-LZD Interface, section 6.

The main sizes follow from the token format and the output rate, as the table
shows.

=========================  ======  ==============================================================
Item                       Size    Derivation
=========================  ======  ==============================================================
History                    16 KB   16 banks x 128 rows x 8 bytes = 16,384 bytes, the whole 14-bit
                                   offset range
Read width                 128 B   One 64-bit word from each of 16 banks, 1,024 bits a cycle
Output window              32 B    One out_data word a cycle
Pieces a window            8       2 x LANES, for the piece carried over from the last window and
                                   the tokens that start in it, from up to two flits
Banks a copy piece reads   5       A piece reads at most 32 consecutive source bytes, which touch at
                                   most 32 / 8 + 1 = 5 consecutive words
Recent-byte buffer         128 B   At most 3 windows of 32 bytes and 7 bytes of an incomplete word,
                                   103 bytes, are not yet in the history when a read is captured.
                                   128 is the next power of two, indexed by position bits 6:0.
Flit FIFO                  8       One entry for each credit
Checkpoint table           32      The window of decoded, unacknowledged flits. It stays far inside
                                   the 127 numbers that a modulo-256 compare can order.
=========================  ======  ==============================================================


2. Sizing parameter
===================

LANES is the number of tokens that the parser resolves in a cycle, and it moves
the size most. A window takes up to 2 x LANES pieces. The throughput target is
set at four tokens a flit, so LANES below 4 would miss it (at 2, token-dense
flits take twice the cycles). LANES is therefore at least 4. The first synthesis
chooses among 4, 5 and 6 the value that comes nearest 80,000 placed cells. If 4
is already above that, the planned size is corrected and LANES stays at 4. The
figures below are given at LANES = 4.


3. Token format and flow control
================================

A flit holds up to 32 bytes of tokens, which never span flits. A literal run
carries 1 to 31 bytes in the flit, a three-byte copy carries a 6-bit length (1 to
64 bytes) and a 14-bit offset (1 to 16,384 bytes back), and a zero byte ends the
flit. The bit layout, the credit, acknowledgement and replay rules, and the
outcome of every malformed case are given in the Kohala-LZD Interface, sections 2
to 7.

The rollback unit holds the last acknowledged sequence number in its own
register. The decode stage (DEC) writes the output position and the count of
bytes written at the end of each flit into a 32-entry checkpoint table indexed by
bits 4:0 of the sequence number, and sets that entry's valid bit. The committed
pointer is the checkpoint of the newest flit that is both acknowledged and
decoded. When DEC writes the checkpoint of a flit that is already acknowledged,
it loads the committed pointer directly.

History writes are never speculative. The OUT stage writes a window into the
history, and passes it to the egress, only when every flit in it is
acknowledged, and the pipeline stalls while it waits. On a replay every piece of
a flit after the last acknowledged one is squashed in the FIFO, the pipeline and
OUT, and a window that holds bytes of both kinds is cut at the flit boundary by
the sequence tag that each piece carries. The decode position returns to the
committed pointer if the last acknowledged flit has been decoded. After a replay
the address stage (AGEN) issues no new window until BANK to OUT hold no older
window.

The message protocol and the rollback pipeline are model-checked in Murphi at the
smallest size at which requests collide, for ownership, data, order and
deadlock.


4. Units
========

The RTL has one module per file, with the prefix lzd\_. The table lists the units
in data-flow order with their first cell estimates at LANES = 4.

=====================================  ====================================================  ======
Unit                                   Work                                                  Cells
=====================================  ====================================================  ======
lzd_flit_ingress                       Port registers, 8-entry flit FIFO (flit data only),    6,000
                                       credit counter
lzd_token_parser                       Span of a token at each of 32 byte positions,         15,000
                                       next-token tables (next, next2, next4) over two
                                       stages, boundary loop, field extraction
lzd_window_sched                       Cuts tokens into pieces that fill 32-byte windows,     7,000
                                       a source descriptor for each output byte
lzd_copy_agen                          Source addresses, bank and row sets, conflicts and     7,000
                                       sub-windows, recent classification
lzd_history, lzd_history_bank          Complete-word write path, 16 bank wrappers around      5,000
                                       the macro
lzd_read_align                         Read data registers (1,024 bits), per-byte select of  13,000
                                       one of 128 read bytes
lzd_overlap_fwd                        Recent-byte buffer (128 bytes), same-window and       22,000
                                       short-offset sources, final byte select
lzd_rollback                           Acknowledged sequence, checkpoint table, committed     2,500
                                       pointer, squash control
lzd_egress                             Two-word valid/ready skid buffer                       1,500
lzd_regs                               Four-phase register port, control and status,          1,500
                                       crossings
Wrappers                               lzd_sync, lzd_reset_sync, lzd_clock_gate and           small
                                       lzd_clock_mux around kit cells
Tree, scan, repair and hold buffers                                                           9,000
=====================================  ====================================================  ======

The estimates add to about 90,000 cells. The first synthesis replaces them with
its count by unit, and the LANES choice of section 2 is made on that count.


5. Pipeline and history access
==============================

Each stage takes one cycle and registers its result at the end of the cycle. The
table counts edges from edge t, which transfers the flit at the port.

=====  =====  ================================================================  ======================================
Edge   Stage  Work                                                              Unit
=====  =====  ================================================================  ======================================
t      IN     Port registers                                                    lzd_flit_ingress
t+1    PRE1   FIFO write or bypass, token spans, next and next2                 lzd_flit_ingress, lzd_token_parser
t+2    PRE2   next4                                                             lzd_token_parser
t+3    LOOP   Boundary loop, up to LANES token starts                           lzd_token_parser
t+4    DEC    Token fields, output positions, checkpoint write                  lzd_token_parser
t+5    WIN    Window pieces and byte source descriptors                         lzd_window_sched
t+6    AGEN   Source addresses, conflicts, bank address registers               lzd_copy_agen
t+7    BANK   Macros capture the read address, recent classification            lzd_history, lzd_read_align
t+8    RD     Read data registered in the centre (1,024 bits)                   lzd_read_align
t+9    FWD    One select for each output byte into the result register          lzd_overlap_fwd
t+10   OUT    Macros capture complete-word writes, egress register loaded       lzd_history, lzd_egress
t+11          First word transferred (out_ready high)
=====  =====  ================================================================  ======================================

The boundary loop is one register, the start byte of the next token and the FIFO
head select. The next-token tables are computed over the two stages before it,
so the loop holds a single 32-to-1 select of next4 and the end-of-flit test.

Byte position s lies in bank s[6:3], row s[13:7] and byte s[2:0] of the word, so
one read of all banks returns the 128 bytes indexed by s[6:0]. AGEN splits a
window into sub-windows, one a cycle, each cut at piece boundaries. A piece
starts a new sub-window when its source outside the sub-window needs a bank that
an earlier piece of the sub-window needs at a different row (a bank conflict),
or when its source inside the sub-window lies in a copy piece.

At the edge that captures a window's read addresses, the three windows ahead of
it are not yet in the history, and the oldest of them is written on that same
edge. The macro returns unknown data for a read of a word written on the same
edge. The history is therefore written only in complete 8-byte words, with the
write mask all ones, at the end of OUT, for the words whose last byte lies in the
acknowledged window leaving OUT. The boundary hw_boundary is the position below
which every word was written before the current edge (the end of the last window
that passed OUT, rounded down to a word). A word at or above hw_boundary is
recent and is served from the recent-byte buffer, never from the macro. An old
word thus stays readable until all eight of its new bytes exist, which keeps a
copy at offset 16,384 correct.

The recent-byte buffer holds the latest 128 output positions, indexed by
position bits 6:0, and is updated from the FWD result register every cycle.
Positions are 16 bits wide and wrap after 65,536 bytes. Every comparison of two
positions (recent against hw_boundary, in-window against the sub-window start)
is made on their 16-bit difference, which is unambiguous because no legal source
lies more than 16,384 + 64 bytes back.

FWD makes one select for each output byte from the literal data of the window,
the recent bytes merged with the last result, and the read data. Sources inside
the window and at short offsets are resolved on positions during BANK and RD, so
FWD holds a single select. The result register feeds the next window's select in
the next cycle, which makes FWD a one-cycle loop (section 11).

OUT passes a window to the egress and the history only when the last flit in it
is not after the acknowledged one. The egress is a two-word skid buffer whose
outputs come from flops, and the pipeline stall is derived from its registered
state.


6. Clocks, resets and modes
===========================

The block has three clocks, which the table lists.

=========  =========  ==========================  ================================
Clock      Frequency  Source                      Use
=========  =========  ==========================  ================================
core_clk   1.475 GHz  Port clock generator        Data path, shared with both
                                                  neighbours
cfg_clk    200 MHz    Management fabric           Register port, asynchronous to
                                                  core_clk
scan_clk   100 MHz    Test controller             Scan shift only
=========  =========  ==========================  ================================

core_clk and cfg_clk each pass a clock mux (lzd_clock_mux) that selects scan_clk
while scan_mode is high. Stage data registers sit behind clock gates
(lzd_clock_gate, ICGx1_ASAP7_75t_R) enabled by the stage load enables, and every
gate passes the clock while scan_en is high. The 16 macros take core_clk on both
ports, ungated. The func mode holds scan_mode and scan_en at 0 and creates
core_clk and cfg_clk. The shift mode holds both at 1 and creates scan_clk only.

Each domain has its own reset synchronizer (lzd_reset_sync, built on
DFFASRHQNx1_ASAP7_75t_R), which asserts at once and releases after two stages.
The synchronizers are bypassed while scan_mode is high. Since the ASAP7 scan flop
has no asynchronous reset and only a QN output, control registers take the
synchronized reset as a synchronous reset and data registers have none. What a
reset of each domain does, and its minimum length, is given in the Kohala-LZD
Interface, section 9.

The crossings between cfg_clk and core_clk are these:

* ENABLE crosses to core_clk through a two-stage synchronizer.
* HIST_SIZE crosses as held data. The core loads its copy only when the
  synchronized enable rises with the FIFO, pipeline and egress empty, and a
  write to HIST_SIZE is accepted only while the core is disabled and idle.
* The sticky status bits and IDLE cross to cfg_clk through a two-stage
  synchronizer each.


7. Scan
=======

The block has full scan on 16 chains. Fifteen chains hold the core_clk flops,
balanced within 5% of each other, and one holds the cfg_clk flops, so no chain
mixes domains. The reset synchronizers are left out of the chains, and no chain
ends on the first stage of a synchronizer. Scan flops are swapped in after the
floorplan and the chains are stitched by location after the first global
placement, so the RTL declares scan_in and scan_out, leaves scan_in unused and
ties scan_out to 0. Shift runs at 100 MHz on scan_clk.


8. Floorplan
============

The outline is a rectangle 1.25 times wider than tall, sized at 60% starting
utilization (cells and macros over the core area). The macro is 8.36 x 33.6 um
(280.9 um2), so 16 macros take 4,494 um2. With a first estimate of 14,000 um2 of
cells the core area is (14,000 + 4,494) / 0.60 = 30,823 um2, and a 1.25:1
rectangle of that area is 196 um wide and 157 um tall. The first synthesis
replaces the cell area, and the outline is fixed at RTL freeze.

The macros stand upright in two bands of eight, one along the north core edge
and one along the south core edge. A band is four face-to-face pairs, 8 x 8.36 =
66.9 um of macro width out of 196 um. The macro has 210 signal pins on M4 along
its left edge in R0, at a pitch of 0.144 um, with the 64 read data pins in the
lowest 9.2 um. The orientations are chosen so that the pins of a pair open into a
shared channel and the read data faces the centre, as the table shows.

====================  ==========================  =================================
Band                  Orientation, west to east   Read data
====================  ==========================  =================================
North (top edge)      MY, then R0                 Lower edge, towards the centre
South (bottom edge)   R180, then MX               Upper edge, towards the centre
====================  ==========================  =================================

Each shared channel holds the pair's bank address registers and write data
multiplexers and is sized for 2 x 210 = 420 pins. The global route overflow at the
channel mouths is checked at the first placement. Keep-outs surround each macro.
The read data registers, the aligner and the forwarding network sit in the middle
of the core between the bands. Ingress and parser are placed west, the egress
east and the register block south.

The ports are placed on the edges that face their neighbours. The table counts
the pins on each edge.

=====  ====  =========================================================================
Edge   Pins  Ports
=====  ====  =========================================================================
West   277   flit_valid, flit_data, flit_seq, flit_replay, retry_ack_valid,
             retry_ack_seq, retry_replay, credit_return
East   264   out_valid, out_data, out_count, out_ready
South  120   reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_in,
             scan_out, scan_en, scan_mode, scan_clk, cfg_clk, cfg_rst_n
North  2     core_clk, core_rst_n
=====  ====  =========================================================================

The 277 west pins on a 157 um edge stand 0.57 um apart on average, well above the
routing pitch.


9. Clock tree
=============

The core_clk tree is rooted near the core centre and fed from the core_clk pin on
the north edge. The macro clock pins are balanced on the same tree as the
registers, with their own scheduled offset. The limits on insertion delay, skew
and offsets, and every scheduled offset with its path and reason, are listed in
the Kohala-LZD Skew Schedule. The first intent is to clock the macros 40 ps early
to lend read data time from the bank address path. Scheduled offsets are also
allowed at the loop registers (boundary loop, window scheduler), and the placed
timing decides the final figures.

The port budgets count from one port-register clock arrival for each corner.
That figure is agreed with both neighbours, lies under the insertion cap, and is
the figure to which the port registers are balanced. The SDC times the ports
from it, and the routed mean arrival at the port registers is checked against
it. Without this rule a block whose port registers average 250 ps, beside a
neighbour that captures at 380 ps, would see an output that changes 100 ps after
launch arrive before the neighbour's capture edge (a hold fault in silicon), and
its inputs would lose 130 ps of setup.


10. Power grid
==============

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails
under the cell rows, M5 straps that also cross the macros and reach their M4
supply pins, M6 straps, and M8 and M9 straps that carry the block's supply pins.
The macro's supply pins are M4 stripes across its full width at a pitch of
0.768 um, and the macro blocks M1 to M4 only, so an M5 strap can cross it
anywhere. Since an upright macro is 8.36 um wide, the M5 strap pitch over the
bands must stay below that width so that every macro gets straps of both nets.

Each macro draws 3 mW at full rate, 48 mW for all 16. Static IR drop stays within
3% of the supply on each rail with that macro power and the cell power of the
workload run.


11. Timing budgets at SS
========================

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The
kit's SS Liberty gives 75 to 95 ps of clock-to-QN for the LVT scan flop, 25 ps of
setup, and about 46 ps a level for AOI22 in LVT (38 ps in SLVT). The macro has a
typical view only, so its arcs take a 10% derate, and every figure that rests on
that view is an estimate.

A cycle leaves 678 - 20 (uncertainty) - 95 (clock-to-QN) - 25 (setup) - 34 (5%
OCV of the period) = 504 ps of logic and wire, about ten LVT levels (460 ps) and
44 ps of wire. The four risk paths are budgeted in the table, where every figure
is in ps.

=======================================  ===========================================================  =====  ======
Path                                     Terms                                                        Total  Margin
=======================================  ===========================================================  =====  ======
Boundary loop                            95 clock-to-QN + 230 select of next4 + 90 end of flit and     485    193
                                         head select + 25 setup + 20 uncertainty + 25 OCV
Bank address to macro (estimate)         95 + 60 wire + 55 macro setup (50 typical, 10% derate) +      278    400
                                         20 uncertainty + 8 OCV + 40 lost to the early macro clock
Read data to centre (estimate)           240 access (218 typical, 10% derate) + 60 wire + 25 setup +   320    358
                                         20 uncertainty + 15 OCV - 40 lent by the early macro clock
FWD loop, result to next result          95 + 280 select of about 300 inputs (one-hot select           505    173
                                         registered) + 60 wire + 25 setup + 20 uncertainty + 25 OCV
=======================================  ===========================================================  =====  ======

The margin is 678 ps less the total. The bank address row carries 5% OCV on its
155 ps of flop and wire, 8 ps. The FWD loop cannot be split, because each window
reads the last one's result in the next cycle. It and the boundary loop are the
first users of the SLVT allowance, and in SLVT the 280 ps select of the FWD loop
falls to about 280 x 38 / 46 = 231 ps.

The port budgets (Kohala-LZD Integration Notes, section 7) leave the internal
port paths the time derived below, counted from the agreed port-register
arrival.

==========================  ==========================================  ======
Port path                   Arithmetic                                  Time
==========================  ==========================================  ======
flit and out_ready inputs   678 - 305 input delay - 20 - 25 setup       328 ps
retry inputs                678 - 340 input delay - 20 - 25 setup       293 ps
credit_return, out outputs  678 - 270 output delay - 20 - 95            293 ps
==========================  ==========================================  ======

Every port budget has a minimum of 0 ps, so each input path must be longer than
the hold of its port register plus 8 ps of hold uncertainty and the register's
arrival above the agreed figure. The macro inputs need 50 ps of hold (an
estimate, typical view) plus 8 ps of uncertainty, of which the early macro clock
covers 40 ps at SS. The fast-corner hold buffers come from the placed timing at
FF and must stay under 7% of the cell area.


12. Verification and sign-off
=============================

The specification and a Python reference model come before the RTL. The model
writes the test streams and the expected output bytes into tests/cases/, and the
self-checking SystemVerilog testbench (kohala_lzd_tb), written from this
specification by someone other than the RTL's author, reads them. The bench's
model of the history macro writes byte-masked data correctly, registers read data
on rclk and returns unknown data for a read of the word written on the same edge.
The runs are listed in the table.

==========  ==========================================================================
Run         Content
==========  ==========================================================================
workload    Sustained token mixes (8, 8, 8, 9 and 30, 2, 2, 2 and 33, 1, 1, 1, and
            23, 3, 3, 3 alternating with 3, 3, 3, 24), acknowledgements within
            ACK_DELAY, out_ready high. Prints the throughput figure and gives the
            activity for power.
random      Random tokens and offsets (bank conflicts), random out_ready, random
            acknowledgement delays within ACK_DELAY
overlap     Short offsets and overlap, the stream 30, 2, 2, 3, and eight one-byte
            literal flits three cycles apart followed by a one-byte copy at offset 5
replay      A replay in every cycle offset of a flit, acknowledgements one cycle
            after the flit, at ACK_DELAY and 40 cycles late, empty flits across a
            sequence wrap, acknowledgement and replay in one cycle, flit and replay
            in one cycle
credits     Credit monitor over 20 or more replays, enable toggles, and a core reset
            alone with ENABLE high
longoffset  Copies at offsets 16,000 and 16,384 after more than 16 KB of output, with
            and without a replay just before them, and a copy at offset 16,384 while
            the same physical word is partly written
malformed   Every malformed case and status bit, out_ready held low for long
regs        Register port, both crossings, the HIST_SIZE change protocol with its
            rejected cases
resets      Each reset alone in mid-traffic with an access in the first cycle after
            it ends, both resets together at minimum length, in each cycle of a
            register transfer
==========  ==========================================================================

The latency bound is asserted on every flit of every run where it applies. The
workload run prints FIGURE bytes_per_cycle, which must reach 32.0. The Murphi
models of the message protocol and of the rollback pipeline run outside CI.

Sign-off is the installed sign-off command, configured for the block with the
locked limits. It checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in both modes at SS and FF
with extracted parasitics and 5% OCV, port budgets and skew at port registers,
slew, capacitance and fanout, placement, routing, the power grid and static IR
drop, DRC and LVS. The project's own scripts cover the rest: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, insertion, skew and offsets against the skew
schedule (including the port-register arrival), hold buffer area, SLVT share,
utilization, and the floorplan and scan rules (keep-outs, pin sides, macro
orientation, chains, routing layers). A target not yet met stands in the pending
list with its figure until it is.
