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
scan_clk. The planned size is about 105,000 synthesized standard cells at
LANES = 4 (section 2) and 16 history macros (fakeregfile_128x64, two ports, 128
words of 64 bits, byte write mask).

At 32 bytes a cycle the output rate is 32 x 1.475 GHz = 47.2 GB/s. The first
output byte of a flit leaves 12 cycles after the flit arrives when the block is
idle, at the latency bound of the Kohala-LZD Interface, section 6.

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
set at four tokens a flit, so LANES below 4 would miss the 32 bytes a cycle (at
2, token-dense flits take twice the cycles). LANES is therefore at least 4. The
rule was to take among 4, 5 and 6 the value that comes nearest the planned
80,000 cells, and to correct the planned size and keep LANES at 4 if 4 is
already above it.

Trial syntheses of an earlier RTL gave the counts in the table.

=====  ===========  ==================================================
LANES  Cells        Use
=====  ===========  ==================================================
2      99,700       Below the throughput target
3      107,600      Below the throughput target
4      121,200      Chosen
5      132,700      Above 4 with no gain in throughput
6      142,400      Above 4 with no gain in throughput
=====  ===========  ==================================================

Each lane adds about 8,000 to 14,000 cells. Every legal value is above 80,000,
so LANES stays at 4 and the planned size is corrected to about 105,000
synthesized cells at LANES = 4. The figures below are given at LANES = 4.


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

The message protocol and the rollback pipeline are model-checked in Murphi at
small sizes at which requests collide, and the rules that the models fixed are
listed in section 13.


4. Units
========

The RTL has one module per file, with the prefix lzd\_. The table lists the units
in data-flow order.

=====================================  =====================================================================
Unit                                   Work
=====================================  =====================================================================
lzd_flit_ingress                       Port registers, sequence check, 8-entry flit FIFO (flit data only),
                                       head register loaded straight from the port while the FIFO is empty,
                                       credit counter
lzd_token_parser                       Span of a token at each of 32 byte positions, next-token tables (next,
                                       next2, next4) over two stages, boundary loop, field extraction,
                                       output offsets, literal bytes of a group packed to the front
lzd_window_sched                       Queue of two token groups, cut of the tokens into pieces that fill
                                       32-byte windows, packed literal bytes spread into the window slots,
                                       bytes-written check
lzd_rollback                           Acknowledged sequence, checkpoint table, committed pointer, rewind,
                                       credit hold, acknowledgement check
lzd_copy_agen                          Piece source ranges, bank and row sets, piece-pair conflict matrix,
                                       held window, sub-window cuts, bank addresses, recent classification
lzd_history, lzd_history_bank          Complete-word write path and written boundary, 16 bank wrappers
                                       around the macro
lzd_read_align                         Read data registers (1,024 bits), merged with the recent bytes by
                                       bank
lzd_overlap_fwd                        Source offset of each slot, sources in copies of the sub-window
                                       followed to their origin, source class, decoded final byte select,
                                       result register, OUT stage, recent-byte buffer (128 bytes)
lzd_egress                             Two-word valid/ready skid buffer
lzd_regs                               Four-phase register port, control and status, crossings
Wrappers                               lzd_sync, lzd_reset_sync, lzd_clock_gate and lzd_clock_mux around
                                       kit cells
=====================================  =====================================================================

The first estimates added to about 90,000 cells at LANES = 4, below the trial
counts of section 2. The synthesized cell count of each unit of the current RTL
is kept in the synthesis run records under runs/.


5. Pipeline and history access
==============================

Each stage takes one cycle and registers its result at the end of the cycle. The
table counts edges from edge t, which transfers the flit at the port.

=====  =====  ================================================================  ======================================
Edge   Stage  Work                                                              Unit
=====  =====  ================================================================  ======================================
t      IN     Port registers, FIFO head register loaded from the port while     lzd_flit_ingress
              the FIFO is empty
t+1    PRE1   Sequence check, FIFO write or parser take, token spans, next      lzd_flit_ingress, lzd_token_parser
              and next2
t+2    PRE2   next3 and next4                                                   lzd_token_parser
t+3    LOOP   Boundary loop, up to LANES token starts                           lzd_token_parser
t+4    DEC    Token fields, output positions, size check, literal bytes         lzd_token_parser
              packed to the front of the group
t+5    WIN    Window pieces, literal bytes spread into the slots, byte          lzd_window_sched, lzd_rollback
              source descriptors, checkpoint write, bytes-written check
t+6    AGEN   Piece source ranges, bank and row sets, piece-pair conflict       lzd_copy_agen
              matrix, held window, bank addresses of the first sub-window
t+7    BANK   End of the sub-window from the held matrix, source offset of      lzd_copy_agen, lzd_overlap_fwd
              each slot
t+8    RES    Sources in copies of the sub-window followed to their origin,     lzd_overlap_fwd, lzd_copy_agen,
              macros capture the read address, recent classification           lzd_history
t+9    RD     Read data registered in the centre (1,024 bits), source class     lzd_read_align, lzd_overlap_fwd
              of each slot
t+10   FWD    One select for each output byte into the result register          lzd_overlap_fwd
t+11   OUT    Macros capture complete-word writes, egress register loaded       lzd_history, lzd_overlap_fwd,
                                                                                lzd_egress
t+12          First word transferred (out_ready high)
=====  =====  ================================================================  ======================================

The FIFO head register takes the port flit directly whenever the FIFO is empty
after the edge, so PRE1 reads one register with no bypass multiplexer in front.
The boundary loop is one register, the start byte of the next token. The
next-token tables are computed over the two stages before it, so the loop holds
a single 32-to-1 select of next4 and the end-of-flit test.

DEC packs the literal bytes of each group of up to LANES tokens to the front of
a 31-byte array with a five-step shifter. The window scheduler queues up to two
groups (W0 at the window cursor and W1 behind it) and spreads each packed array
into the window slots with a shifter of its own, so no slot gathers its byte
from 32 flit positions. The positions of queued tokens are kept relative to the
window cursor as 11-bit signed numbers, which covers two groups of
LANES x 64 bytes and a window (576 bytes at LANES = 4). The same width serves
LANES up to 6.

Byte position s lies in bank s[6:3], row s[13:7] and byte s[2:0] of the word, so
one read of all banks returns the 128 bytes indexed by s[6:0]. AGEN splits a
window into sub-windows, one a cycle, each cut at piece boundaries, only for
bank conflicts: a piece starts a new sub-window when its source outside the
window needs a bank that an earlier piece of the sub-window needs at a
different row. AGEN evaluates this for every pair of pieces as the window
arrives and stores the window with its piece ranges, bank sets and the pair
matrix (one bit for each pair p < q, 28 bits at LANES = 4). The end of each
sub-window is found during BANK from these registers with a few gates, which
keeps the cut search off the path from WIN. A window with no slots is taken
and dropped.

A copy may read bytes that another copy of its own sub-window produces, at any
offset and through any chain of copies. RES replaces the source of such a slot
with the source of the slot it reads, until the source is a literal slot of the
sub-window or a byte below the sub-window start. Each step moves to an earlier
piece, so a chain ends within 2 x LANES - 1 steps, and RES follows it by pointer
doubling in three 32-to-1 selects at LANES = 4 (four at LANES = 6), then takes
the source fields of the slot it ends at. Every byte a slot then reads is one
that a piece of the same sub-window reads itself, so the banks of the
sub-window already hold it. A source below the sub-window start is not
followed, since the result register holds the bytes of earlier sub-windows.

agen_ready and the back-end hold are registers, each loaded with its value for
the next cycle, so every stage enable and the handshake from WIN come from
flops. The hold is raised while the sub-window in OUT waits for its
acknowledgement or the egress is full.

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
position bits 6:0, and is updated from the result register as each sub-window
passes OUT. Positions are 16 bits wide and wrap after 65,536 bytes. Every
compare of two positions (recent against hw_boundary, in-window against the
sub-window start, window ranges) is made on their difference modulo 2^16, or
modulo 2^13 for 8-byte word numbers, never as a plain compare. The difference is
unambiguous because no legal source lies more than 16,384 + 128 bytes behind
the position it is compared with.

FWD makes one select for each output byte from the literal data of the window,
the result register and the read data merged with the recent bytes. Sources
inside the window and at short offsets are resolved on positions during BANK,
RES and RD, and the result register enters the select as 32 inputs only, so FWD
holds a single select. The result register feeds the next window's select in
the next cycle, which makes FWD a one-cycle loop (section 11).

OUT passes a sub-window to the egress and the history only when every flit that
owns bytes of it is not after the acknowledged one. Each sub-window leaves as
one output word. The egress is a two-word skid buffer whose outputs come from
flops.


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
synchronized reset as a synchronous reset and data registers have none. The one
exception is the ENABLE register, which the synchronized cfg_clk reset clears
asynchronously. Four core_clk cycles of core reset end before one cfg_clk
cycle, so with both resets at their minimum length a synchronous clear would let
the core take up the ENABLE value of power-up. The cfg_clk copy of HIST_SIZE
returns to 16,384 one cfg_clk cycle after ENABLE clears, so the core never loads
a value that is changing. What a
reset of each domain does, and its minimum length, is given in the Kohala-LZD
Interface, section 9.

The crossings between cfg_clk and core_clk are these:

* ENABLE crosses to core_clk through a two-stage synchronizer.
* HIST_SIZE crosses as held data. The core loads its copy only when the
  synchronized enable rises with the FIFO, pipeline and egress empty, and a
  write to HIST_SIZE is accepted only while ENABLE is 0 and IDLE reads 1.
* The sticky status bits and IDLE cross to cfg_clk through a two-stage
  synchronizer each.
* A write to STATUS crosses to core_clk as a toggle through a
  two-stage synchronizer, with its bit mask as held data that the core uses in
  the cycle in which it sees the toggle change. The timing and the outcome at
  each reset are given in the Kohala-LZD Interface, sections 8 and 9.


7. Scan
=======

The block has full scan on 16 chains of at most 985 flops each. Chains 0 to 14
hold core_clk flops only. Chain 15 holds the 72 cfg_clk flops, then a lockup
latch and core_clk flops. The reset synchronizers and the ENABLE register,
which have asynchronous resets, are left out of the chains, and no chain ends
on the first stage of a synchronizer. Scan flops are swapped in after the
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

At RTL freeze the synthesized cells take 14,893 um2, and the outline is fixed
as the table gives. Cells and macros fill 60.4% of the core.

==============  ============================  ===============
Outline         Width x height                Area
==============  ============================  ===============
Die             205.200 x 164.160 um          33,685.6 um2
Core            200.880 x 159.840 um (2.16    32,108.7 um2
                um margin)
==============  ============================  ===============

The macro pin columns are kept free of M5 over their first 0.12 um. Without
that, the router drops M5 vias straight onto the M4 pins, whose landings crowd
the macro's own M4 supply bars 48 nm inside the edge.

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
the Kohala-LZD Skew Schedule. The first intent was to clock the macros 40 ps
early to lend read data time from the bank address path. The placed timing
showed the opposite need (the write data into the macros short by 37 ps, the
read data 320 ps to spare), so the macros are clocked 70 ps late, where the
tree builder puts them. Scheduled
offsets are also allowed at the loop registers (boundary loop, window
scheduler), and the placed timing decides the final figures.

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
under the cell rows, M5 straps every 3.6 um that feed the rails, M6 straps every
5.4 um, and M8 and M9 straps 1.6 um wide every 10.8 um that carry the block's
supply pins. The rails are 18 nm wide, so the M5 strap pitch sets most of the
drop in the cell rows. The M5 straps reach M8 through via stacks of four rows
of cuts at most, so that their M6 landings stay within the deck's 640 nm limit
on the height of an M6 shape.

Each macro has a grid of its own. Its supply pins are M4 stripes across its
full width at a pitch of 0.768 um, and it blocks M1 to M4 only. Over each macro,
four pairs of 0.312 um M5 straps take the M4 stripes, and 0.544 um M6 and M7
straps every 4.32 um join them to every M8 strap that crosses the macro. The
M5 straps keep 0.35 um clear of both macro edges, where the signal pins lie.
With the core grid alone, the first whole sign-off run (run signoff-1) read a
static drop of 6.05% on VDD and 6.51% on VSS at the macros: each macro's
current (about 16 mA in that analysis) climbed through one or two 0.12 um M5
straps and a few four-row stacks.

Static IR drop stays within 3% of the supply on each rail with the macro power
and the cell power of the workload run. With the macro grids the whole sign-off
run signoff-2 read 1.63% on VDD and 2.23% on VSS.


11. Timing budgets at SS
========================

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The
kit's SS Liberty gives 75 to 95 ps of clock-to-QN for the LVT scan flop, 25 ps of
setup, and about 46 ps a level for AOI22 in LVT (38 ps in SLVT). The macro has a
typical view only, so its delays take a 10% derate each way and its setup and
hold checks grow by 10%, and every figure that rests on that view is an
estimate.

A cycle leaves 678 - 20 (uncertainty) - 95 (clock-to-QN) - 25 (setup) - 34 (5%
OCV of the period) = 504 ps of logic and wire, about ten LVT levels (460 ps) and
44 ps of wire. The four risk paths are budgeted in the table, where every figure
is in ps.

=======================================  ===========================================================  =====  ======
Path                                     Terms                                                        Total  Margin
=======================================  ===========================================================  =====  ======
Boundary loop                            95 clock-to-QN + 230 select of next4 + 90 end of flit and     485    193
                                         head select + 25 setup + 20 uncertainty + 25 OCV
Bank address to macro (estimate)         95 + 60 wire + 55 macro setup (50 typical, 10% derate) +      168    510
                                         20 uncertainty + 8 OCV - 70 lent by the late macro clock
Read data to centre (estimate)           240 access (218 typical, 10% derate) + 60 wire + 25 setup +   430    248
                                         20 uncertainty + 15 OCV + 70 lost to the late macro clock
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
estimate, typical view) plus 8 ps of uncertainty, and the late macro clock adds
70 ps to that need. The fast-corner hold buffers come from the placed timing at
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
            acknowledgement delays within ACK_DELAY, 111,846 output bytes, so
            positions wrap past 65,536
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
cuts        Replays into a pipeline held by acknowledgements, from a refill and from
            steady traffic, with out_ready falling shortly after the
            acknowledgements stop
stalls      out_ready falling while 0 to 120 acknowledged bytes are left around a
            replay, and replays while a window spanning two flits is still on its
            way to OUT
==========  ==========================================================================

The latency bound of the Kohala-LZD Interface, section 6, is asserted on every
flit of every run where it applies. The workload run prints FIGURE
bytes_per_cycle, which must reach 32.0. The Murphi models of section 13 run
outside CI, since they need the model checker.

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


13. Protocol models
===================

Two Murphi models check the link protocol and the rollback pipeline. Each is
explored exhaustively by the Rumur model checker on one thread, with deadlock
detection and a limit of 300 s, and each passes with no error. The table gives
their sizes and run times.

================  ===========================================  =========  ===========  =======  =====
Model             Sizes                                        States     Rules fired  Search   Total
================  ===========================================  =========  ===========  =======  =====
Message model     2 FIFO entries, window of 2 unacknowledged   2,560,390  10,966,041   29 s     149 s
                  decoded flits, 3 decoded flits before the
                  history, sequence modulo 8, each flit empty
                  or one byte of two values
Rollback model    Port register and FIFO of 2 entries, window  367,526    3,828,415    69 s     190 s
                  of 2, sequence modulo 16, flits of 0 to 3
                  output bytes, windows of 2 bytes from at
                  most 2 flits, queue of 2
================  ===========================================  =========  ===========  =======  =====

Total time includes the liveness check. Both models together, with generation
and compilation, take 5 min 45 s.

13.1 Message model
------------------

The message model carries flits (sequence, replay flag, byte), acknowledgements
and replays, with or without a flit in the same cycle, as one ordered stream from
the link to the block, and credits back. The sender keeps its history of
acknowledged bytes and the block its written history. It checks these
properties:

* No message arrives that the state does not expect, which covers NO_CREDIT,
  BAD_SEQ and BAD_ACK from a correct link, FIFO overflow, more credits than
  entries, decoding out of order, and the write of a byte that the link has not
  acknowledged or that differs from the sender's.
* Credits are conserved, so the link's credits, the credits in flight and a flit
  on the wire add up to credits_out. credits_out plus the FIFO occupancy stays
  within the entries, and decoded unacknowledged flits stay within the window.
* The two histories agree whenever every acknowledged byte is written.
* From every state, with the link sending only resends and no replays or enable
  changes, everything drains and the link holds all credits. Enable toggles are
  included.

It leaves out cycles and latency (ACK_DELAY and the latency bound), the
pipeline detail of the rollback model, tokens, copies and HIST_SIZE (one byte
stands for a flit's output), malformed flits from a faulty link, both resets,
out_ready, and sizes above those of the table.

13.2 Rollback model
-------------------

The rollback model fires one rule for each core_clk cycle, with the link's
inputs at that edge as parameters, and the inputs act in the cycle after the
port edge as in the RTL. Sequence numbers and positions are rotated so that
every state lies across the sequence wrap. It checks these properties:

* The committed pointer is the end position of the newest flit that is both
  acknowledged and decoded, and after every replay the decode position equals
  the end of the last acknowledged flit.
* OUT writes only windows whose flits are all acknowledged, in order, and each
  byte inside its own flit's range, so nothing unacknowledged is written and
  nothing is written twice.
* A checkpoint is read only while valid and only for the flit that wrote it.
* Flits are decoded in sequence order, credits_out plus the port register and
  FIFO occupancy stays within the entries, and the link's credits and the grant
  register add up to credits_out.
* From every state, with no new flits, replays or resets, the pipeline drains,
  everything is acknowledged and the link holds all credits. A core reset rule
  is included.

It leaves out PRE1, PRE2 and LOOP (a flit moves from the FIFO to DEC), LANES and
tokens (DEC takes a whole flit a cycle), byte values and copy reads, bank
conflicts and the AGEN stall, the egress and out_ready, the rule that AGEN
issues no new window after a replay until BANK to OUT hold no older window,
enable and running, the malformed outcomes, ACK_DELAY (acknowledgements may come
late or never), and sizes above those of the table. Two states were not
reached: DEC stalled by a full queue, and two FIFO entries with the port
register empty.

13.3 Rules of the design
------------------------

The models fixed the rules in the table, which the RTL follows. R-1 to R-6 come
from the rollback model and M-1 to M-4 from the message model.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Rule
   * - R-1
     - A checkpoint write tests its flit against acked_next, the acknowledged
       sequence with the acknowledgement of the same cycle applied, and loads
       the committed pointer directly when the flit is covered. Against the
       registered value, an acknowledgement that arrives in the cycle of the
       checkpoint write is missed, and a replay rewinds one flit too far.
   * - R-2
     - An acknowledgement of s moves the committed pointer to the checkpoint of
       s when s has been decoded. When s has not been decoded, the pointer is
       kept and marked out of date. A replay then leaves the decode position
       alone, since the acknowledged flits ahead of DEC complete, and DEC loads
       the pointer when it writes the checkpoint of s. A checkpoint write in the
       same cycle wins over the table, because it is the newest.
   * - R-3
     - Each checkpoint entry has a valid bit that marks a decoded, unacknowledged
       flit. DEC sets it, an acknowledgement clears the entries it covers and a
       replay clears all. The table data is not reset. An entry never holds two
       unacknowledged flits, because at most 32 are decoded (R-5).
   * - R-4
     - In the cycle in which the registered replay is high, no parser stage
       takes a new flit or group. Every flit after acked_next is dropped from the
       FIFO, the parser and DEC, and windows are cut at the flit boundary. The flit in the port
       register is dropped without a status bit, counts as received and holds
       no entry. If the last acknowledged flit has been decoded, the decode
       position is reloaded from the committed pointer in the next cycle.
   * - R-5
     - DEC takes a flit only while its sequence is at most 32 after the
       registered acked, so no checkpoint entry is overwritten before the
       acknowledgement that reads it. Without this stall, three empty flits with
       a late acknowledgement overwrite entry 0 before its use.
   * - R-6
     - A credit is granted from registered state, while running, with fewer than
       32 decoded flits unacknowledged, and while credits_out plus the FIFO
       entries held is below 8. This keeps occupancy plus credits_out within 8
       with the grant register and a link that counts the credit one edge later.
   * - M-1
     - Acknowledgements, replays and flits share the port timing and act as one
       ordered stream. An acknowledgement and a replay in one cycle take effect
       in that order. The link can then restart from its own acked+1 and always
       agrees with the block's expected number.
   * - M-2
     - The flit transferred in the cycle of a replay is discarded on purpose. The
       link counts its credit as used and the flit as not acknowledged, and sends
       it again.
   * - M-3
     - The link keeps fewer than 128 flits sent and unacknowledged, half the
       sequence space. The block holds at most 32 decoded flits, 8 in the FIFO,
       the port register and the parser stages, far below that.
   * - M-4
     - After a squash, decoding restarts at acked+1 only when the FIFO holds no
       acknowledged flit. Otherwise the acknowledged flits in the FIFO are
       decoded first.

Each model fails when one of its rules is broken on purpose, as the table shows.

==================================================  ==============================================
Broken rule                                         Result
==================================================  ==============================================
Flit dropped in the replay cycle keeps its credit   Credit conservation fails after 59 states
(Kohala-LZD Design Review, R4)
Checkpoint write tests the registered acked (R-1)   Committed pointer check fails after 310 states,
                                                    with a 5-cycle trace
No DEC stall at 32 unacknowledged (R-5)             Window check fails. Without that check, a
                                                    checkpoint is overwritten before use after
                                                    60,760 states
==================================================  ==============================================
