==========================
Kohala-LZD Interface
==========================

Kohala-LZD takes compressed 256-bit flits from the link layer under credit flow
control, rebuilds the byte stream against a 16,384-byte history and hands up to
32 bytes a cycle to the protocol layer on a valid/ready link. A register port on
its own clock holds the enable, the history size and the status. This document
gives what is seen at the ports and registers, and is the reference for the
testbench.


1. Ports
========

All core_clk inputs are sampled at the rising edge of core_clk, and all cfg_clk
inputs at the rising edge of cfg_clk. The table lists every port of the top
module kohala_lzd (parameter LANES = 4).

=================  ===  =====  ========  =====================================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  =====================================================
core_clk           in   1                Core clock, 1.475 GHz (678 ps)
core_rst_n         in   1      async     Core reset, active low, asserted asynchronously,
                                         released through a two-stage synchronizer
flit_valid         in   1      core_clk  A flit is transferred at each edge where it is high
flit_data          in   256    core_clk  Byte i is flit_data[8i+7:8i], byte 0 first
flit_seq           in   8      core_clk  Sequence number of the flit
flit_replay        in   1      core_clk  Set on the first flit after a replay
retry_ack_valid    in   1      core_clk  Acknowledgement from the link retry logic
retry_ack_seq      in   8      core_clk  Sequence number acknowledged
retry_replay       in   1      core_clk  Replay request, a one-cycle pulse
credit_return      out  1      core_clk  One credit for each cycle high, driven from a flop
out_valid          out  1      core_clk  Output word valid, driven from a flop
out_data           out  256    core_clk  Byte i is out_data[8i+7:8i], bytes at and above
                                         out_count are 0
out_count          out  6      core_clk  Valid bytes in the word, 1 to 32 (32 is 6'd32)
out_ready          in   1      core_clk  The protocol layer takes the word
cfg_clk            in   1                Register clock, 200 MHz, asynchronous to core_clk
cfg_rst_n          in   1      async     Register reset, active low
reg_req            in   1      cfg_clk   Four-phase request
reg_write          in   1      cfg_clk   1 for a write, 0 for a read
reg_addr           in   16     cfg_clk   Byte address
reg_wdata          in   32     cfg_clk   Write data
reg_ack            out  1      cfg_clk   Four-phase acknowledge, driven from a flop
reg_rdata          out  32     cfg_clk   Read data from flops, valid while reg_ack is high,
                                         0 otherwise
scan_clk           in   1                Scan shift clock, 100 MHz
scan_en            in   1                Scan enable, 0 in functional mode
scan_mode          in   1                Scan mode, 0 in functional mode
scan_in            in   16     scan_clk  Scan chain inputs
scan_out           out  16     scan_clk  Scan chain outputs, 0 until the chains are stitched
                                         after placement
=================  ===  =====  ========  =====================================================


2. Token format
===============

A flit holds 32 bytes of tokens. Tokens start at byte 0 and follow each other
without gaps, and a token never spans two flits. The first byte of a token
selects its kind as the table shows.

==============================  ============================  ==============  ============
First byte                      Token                         Bytes in flit   Output bytes
==============================  ============================  ==============  ============
0x00                            End of flit                   1               0
0x01 to 0x7F (bit 7 = 0)        Literal run of L = bits 6:0   1 + L           L
bit 7 = 1                       Copy                          3               len
==============================  ============================  ==============  ============

The bytes after an end of flit are ignored. A literal run copies the L bytes that
follow its first byte to the output. A flit whose tokens fill all 32
bytes needs no end byte. A flit whose byte 0 is 0x00 is empty. It is accepted, takes
its sequence number and is acknowledged like any other flit, and it produces no
output.

A copy takes three bytes, b0, b1 and b2 in flit order. The table gives each bit.

=====  ======  ===================================================================
Byte   Bits    Field
=====  ======  ===================================================================
b0     7       1 (copy)
b0     6       Reserved, written 0 by the sender and ignored by the receiver
b0     5:0     len minus 1, so len = b0[5:0] + 1 (1 to 64)
b1     7:6     Reserved, written 0 by the sender and ignored by the receiver
b1     5:0     Bits 13:8 of offset minus 1
b2     7:0     Bits 7:0 of offset minus 1, so offset = {b1[5:0], b2[7:0]} + 1 (1 to 16,384)
=====  ======  ===================================================================

Output bytes are numbered from 0 after core reset. A copy whose first output byte
has the number P outputs out[P+i] = out[P+i-offset] for i = 0 to len-1, in that
order. An offset below len therefore repeats the last offset bytes.


3. Output
=========

A word is transferred at a rising core_clk edge where out_valid and out_ready are
both high. While out_valid is high and out_ready is low, out_valid, out_data and
out_count hold their values. While out_valid is low, out_data is undefined (it
can be unknown after reset) and out_count keeps its last value, which is 0 after
reset.

Each word carries 1 to 32 consecutive bytes of the output stream, in order, in
bytes 0 to out_count-1. How the stream is cut into words is free, also in steady
traffic, and the testbench compares only the byte stream. Full 32-byte words are
sustained, so the block delivers 32 bytes a cycle while flits carry four tokens
or fewer and at least 32 output bytes each, and the copies that fall in the same
32 bytes of output do not read two rows of one history bank. A copy may read
bytes that other copies in those 32 bytes produce, at any offset and through
any chain of copies. Only a bank conflict cuts the 32 bytes into more than one
word (Kohala-LZD Specification, section 5).

Output is never speculative. A byte is output, and written to the history, only
once the flit it came from is acknowledged, and the output waits until then.


4. Credits
==========

The block holds an 8-entry flit FIFO and counts the credits outstanding
(credits_out), which are the credits granted less the flits received, from 0 to
8. A flit counts as received at the edge after its transfer, when the port
register that holds it is checked, so a flit in the port register still counts
as an outstanding credit. An accepted flit then holds a FIFO entry until the
token parser takes it into its first stage. A flit that arrives while the FIFO
is empty and the parser can take it goes straight to the parser and holds no
entry. The occupancy that the credit rule uses is credits_out plus the FIFO
entries held, and it never exceeds 8.

The rules for credit_return are these:

* A credit is granted at a core_clk edge when three conditions hold on the
  registered state before that edge. The core is running (section 8), fewer
  than 32 decoded flits are unacknowledged (section 5), and credits_out plus the
  FIFO entries held is below 8. credit_return is high in the cycle after that
  edge, and credits_out counts the credit from that edge on. A flit transferred
  at that same edge cannot use the credit, because it was sent before the link
  could see it, so the flit is NO_CREDIT unless an older credit is outstanding.
* credit_return is high for one cycle for each credit, so at most one credit is
  returned a cycle. When an edge brings the occupancy below 8 while the other
  two conditions hold, the next edge grants a credit.
* A flit that is discarded holds no FIFO entry. A BAD_SEQ flit and a flit
  transferred in the cycle of a replay use their credit. A NO_CREDIT flit
  leaves credits_out unchanged.
* A replay frees at once the entries of every flit after acked. Acknowledged
  flits keep their entries and are decoded.
* core_rst_n sets credits_out to 0, and the link layer resets its own credit
  count with core_rst_n. Neither a reset nor the enable grants a credit by
  itself.
* With ENABLE at 1, credit_return first rises at the sixth core_clk edge after
  core_rst_n rises, and on an idle link it then stays high for 8 cycles. The testbench allows no later
  first credit.
* Credits already granted stay valid when ENABLE falls, and the flits sent
  under them are accepted and decoded. Because of the crossing, credit_return
  is low from the fifth core_clk edge after ENABLE falls.

The link therefore never holds more than 8 credits, and while the core is
running below the 32-flit window, an entry that is freed returns as a credit at
the next edge.


5. Sequence numbers, acknowledgements and replay
================================================

After core reset the expected sequence number is 0, the last acknowledged one
(acked) is 255, so that nothing is acknowledged, and replay_pending is 0.

A flit with a credit is accepted when flit_seq equals the expected number and
flit_replay equals replay_pending. The expected number then advances by 1 and
replay_pending becomes 0. Any other flit with a credit is discarded as BAD_SEQ.
A flit sent while no credit is outstanding is NO_CREDIT, whatever its flit_seq
and flit_replay, so a NO_CREDIT flit with flit_replay = 1 leaves replay_pending
set. Sequence numbers are compared modulo 256.

ACK_DELAY is 8 cycles. The link retry logic acknowledges each good flit within
ACK_DELAY cycles of the edge that transferred it, so a flit transferred at edge t
is acknowledged at an edge from t+1 to t+8, before or after it is decoded. An
acknowledgement with retry_ack_seq = s makes flit s and every earlier flit
final. It is valid when s lies in (acked, expected-1] modulo 256, with s less
acked and expected less s, each modulo 256, in 1 to 127. Here expected is the
number that holds once every flit transferred before the acknowledgement's own
edge has been checked. Any other acknowledgement is ignored and sets BAD_ACK.
In particular, an acknowledgement that names a flit in that flit's own transfer
cycle is BAD_ACK.

The block decodes no further flit, and grants no credit, while 32 decoded flits
are unacknowledged. This window keeps every sequence compare modulo 256
decidable. With no acknowledgement the link can send at most 43 flits: 32
decoded, 3 in the parser and 8 in the FIFO.

A replay is a one-cycle pulse on retry_replay. It has these effects:

* Every flit after acked is squashed wherever it is held, and none of its bytes
  is output. Acknowledged flits that are still held complete normally.
* The expected number becomes acked+1 and replay_pending becomes 1. This holds
  also when no flit is unacknowledged.
* The output stream continues with the byte that follows the last byte of the
  last acknowledged flit.
* The next accepted flit must carry flit_replay = 1 and flit_seq = acked+1. A flit
  transferred in the cycle after the replay is already checked against these
  values.


6. Latency
==========

Flits are numbered k in the order in which they are accepted, and flit k is
transferred at edge t_k. For every flit the bound B_k is

   B_k = max(t_k + 12, L_(k-1) + 1)

where L_(k-1) is the edge that transferred the last byte of flit k-1 if flit k-1
produced output, and B_(k-1) otherwise, since a flit without output still takes
a parser cycle. The second term is absent for the first flit after a reset. The
first byte of flit k is transferred at an edge no later than B_k.

The bound applies to a flit when, from its transfer to its first output byte,
out_ready is held high and no replay, ENABLE change or reset occurs, and every
acknowledgement from the transfer of the last flit with output before it comes
within ACK_DELAY. An out_ready stall before the transfer is allowed for by the
second term. The bound is required for flits whose copies have no bank
conflicts. The design meets it for every flit, so the testbench asserts it on
every flit that meets these conditions, bank conflicts or not. When the block is idle, the first byte of a
flit is transferred at edge t+12.


7. Malformed input and status
=============================

Each malformed case sets a sticky bit of STATUS and has a defined outcome. The
table lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 13 42 40

   * - Bit
     - Name
     - Condition
     - Outcome
   * - 0
     - OVERRUN
     - A token whose first byte is at byte p extends past byte 31 (p+1+L > 32
       for a literal, p+3 > 32 for a copy)
     - The token and the rest of the flit are discarded. Earlier tokens of the
       flit decode normally.
   * - 1
     - UNWRITTEN
     - Copy offset above the number of bytes output since core reset, counted
       at the copy's first byte and saturating at 16,384
     - The copy outputs len bytes of 0x00.
   * - 2
     - BEYOND_SIZE
     - Copy offset above the core's copy of HIST_SIZE
     - The copy outputs len bytes of 0x00.
   * - 3
     - BAD_SEQ
     - A flit with a credit whose flit_seq differs from the expected number, or
       whose flit_replay differs from replay_pending
     - The flit is discarded and holds no entry.
   * - 4
     - NO_CREDIT
     - flit_valid while no credit is outstanding, whatever flit_replay is
     - The flit is discarded. The credit count is unchanged.
   * - 5
     - BAD_ACK
     - retry_ack_valid with a sequence number outside the valid range of
       section 5, including one that names a flit in its own transfer cycle
     - The acknowledgement is ignored.

One copy can set both UNWRITTEN and BEYOND_SIZE. The zero bytes that such a copy
outputs enter the history and the byte count like any other output byte.

A malformed token sets its bit at edge t+5 (UNWRITTEN at t+6) when its flit
finds the block idle and the token is among its first LANES tokens, later when
the parser waits, and before any later output byte leaves.

The sticky bits live in the core_clk domain. They are cleared by core reset,
when the core starts running after ENABLE rises, and by a write to STATUS with
a 1 in the bit's position (section 8). An event in the cycle in which the core
starts, or in which a clear takes effect, is kept, and only the older bits are
cleared. Each bit crosses to cfg_clk through its own two-stage synchronizer,
which is safe because each bit changes alone and holds each value for many
cycles.


8. Registers
============

The register port is a four-phase port on cfg_clk. A transfer runs as follows:

1. The requester drives reg_addr, reg_write and reg_wdata, then raises reg_req,
   and holds all four until reg_ack rises.
2. The block raises reg_ack at the second cfg_clk edge that samples reg_req
   high, one cycle after it first samples it. A write takes effect, and
   reg_rdata is loaded, at that same edge.
3. The requester lowers reg_req.
4. The block lowers reg_ack, and sets reg_rdata to 0, at the second cfg_clk edge
   that samples reg_req low.

A transfer therefore takes at least four cfg_clk edges, and a new request
starts only after reg_ack is low. reg_rdata is 0 whenever reg_ack is low, and it
is also 0 while reg_ack is high for a write.

The register map is given in the table. reg_addr is decoded on all 16 bits, so
only these four byte addresses are mapped.

=======  =========  ======  ==========  =============================================================
Address  Name       Access  Reset       Fields
=======  =========  ======  ==========  =============================================================
0x0000   CTRL       rw      0x0000      Bit 0 ENABLE
0x0004   HIST_SIZE  rw      0x4000      Bits 14:0 history size in bytes, 1 to 16,384
0x0008   STATUS     rw1c    0x0000      Bits 5:0 sticky malformed bits (section 7), cleared by
                                        writing 1, bit 8 IDLE, bit 9 SIZE_REJECT
0x000C   ID         ro      0x4C5A4401  Constant
Others                                  Read 0, writes ignored, acknowledged normally
=======  =========  ======  ==========  =============================================================

Any other address, including an unaligned one such as 0x0002, reads 0, ignores
writes and is acknowledged like a mapped one. Writes to ID are ignored in the
same way. A write to STATUS clears sticky bits as described below and ignores
its other bits, IDLE and SIZE_REJECT included. Reserved bits read 0 and are
ignored on writes. A write to
CTRL uses bit 0 alone. A write to HIST_SIZE is checked and stored on bits 14:0
alone, and bits 31:15 are ignored, so 0x0001_0200 is accepted as 512 and
0x0000_8000 is rejected as 0.

ENABLE crosses to core_clk through a two-stage synchronizer (enable_sync). The
core is running when enable_sync is 1 and it has loaded its copy of HIST_SIZE.

* When enable_sync rises, the core waits until its FIFO, pipeline and egress are
  empty. At the edge where it starts running it loads its copy of HIST_SIZE
  and clears its sticky status bits. A flit transferred before that edge is
  decoded with the old size, and one transferred at or after it with the new
  size.
* When enable_sync falls, the core stops running at the next edge and grants no
  more credits. Flits sent under credits already granted are still accepted and
  decoded, and the pipeline drains normally.

An idle core starts at the third core_clk edge after the write edge that sets
ENABLE, and grants its first credit at the fourth.

IDLE is 1 while enable_sync is 0 and the FIFO, pipeline and egress are empty,
and 0 while the core is in reset. IDLE is a core_clk register, one cycle behind
the state it reflects, and is then synchronized to cfg_clk.

A write to HIST_SIZE is accepted only while ENABLE is 0, IDLE reads 1 and bits
14:0 lie in 1 to 16,384. Any other write to HIST_SIZE is ignored and sets
SIZE_REJECT. IDLE reads 0 after the second cfg_clk edge that follows the first
core_clk edge of a core reset, so a write whose write edge is no later than that
can still be accepted, and the core loads it when it next starts. SIZE_REJECT is
cleared only by a write to CTRL that takes ENABLE from 0 to 1 and by cfg_rst_n.
An accepted write to HIST_SIZE leaves it as it is. The core uses only its
own copy of HIST_SIZE, which changes only when it starts running as above. All
16,384 bytes of the history are usable, so a copy at offset 16,384 is legal
while HIST_SIZE is 16,384.

A write to STATUS clears each sticky bit (5:0) whose reg_wdata bit is 1, while
the core keeps running. The write is made at the cfg_clk edge at which reg_ack
rises, called the write edge below. At that edge the register port flips a
clear toggle (clear_toggle) and loads reg_wdata[5:0] into a clear mask
(clear_mask), which it holds until the next write to STATUS. The toggle
crosses to core_clk through a two-stage synchronizer (clear_sync), and a
register (clear_seen) holds the synchronizer's value of the cycle before. At a
core_clk edge where the two differ, the core clears the bits of the mask, and
only those. That edge is called the clear edge. An event at the clear edge
sets its bit as usual, so the bit stays 1. Bits set before the clear edge are
cleared.

The toggle and the mask reach the core within one core_clk period (678 ps) of
the write edge, and the sticky bits reach the status synchronizers within one
core_clk period of a clear edge, since every path between the two clocks is
constrained to that delay. A first synchronizer stage takes a changed input at
the next edge, or at the edge after it when the change falls in the capture
window of the first and the stage resolves late. The table derives the latency
of a clear and of its sight at the register port.

=========================================  ==================================  ===========
Step                                       Edge                                Latest time
=========================================  ==================================  ===========
Toggle at the first stage of clear_sync    Write edge and path                 0.68 ns
First stage takes the toggle               Next core_clk edge, or one more     1.36 ns
                                           if it resolves late
Clear edge                                 Two core_clk edges later            2.71 ns
Cleared bits at the status synchronizer    Clear edge and path                 3.39 ns
Status synchronizer takes them             First cfg_clk edge after the write  5 ns
                                           edge
STATUS copy shows them                     One cfg_clk edge later              10 ns
=========================================  ==================================  ===========

A requester lowers reg_req after reg_ack rises at the write edge, so reg_ack
falls at the second cfg_clk edge after the write edge at the earliest. A read
whose reg_req rises after that is first sampled at the third edge, and its data
are loaded at the fourth edge from the STATUS copy as it stands after the
third. The copy is cleared one cfg_clk cycle before that, with 1.6 ns to spare
at the status synchronizer, whose input therefore never changes near its edge.
A read whose request rises after the clearing write's reg_ack has fallen
therefore returns the bits cleared, unless an event at or after the clear edge
set them again.

The next write edge comes four cfg_clk edges (20 ns) after the last at the
earliest, and a clear edge comes at most 2.71 ns after its write edge. Clears
therefore take effect one at a time, in the order of their writes, each with
its own mask. A write to STATUS with reg_wdata[5:0] equal to 0 flips the toggle
and clears nothing.

If the clear edge is the edge at which the core starts running, the start
clears every older bit as in section 7, an event at that edge is kept, and the
clear has nothing left to do. The synchronizer, clear_seen and the sticky bits
are clocked by an ungated core_clk branch, so a clear takes effect whether the
core runs, drains or is idle, and with ENABLE at 0.


9. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer. Each must be held low for at least 4 cycles of its own clock, with
both clocks running. The table gives what each reset does when it is asserted
alone.

==========  ======================================================================
Reset       Effect
==========  ======================================================================
core_rst_n  Clears every core_clk state, which is the FIFO, the pipeline,
            credits_out, the sequence state (section 5), the output byte
            numbering, the count of bytes output, the sticky status bits and the
            running state. The history contents are kept, and no copy can read
            them before they are rewritten (UNWRITTEN). out_valid and
            credit_return are 0 from the first core_clk edge of the reset, so a
            word presented when the reset asserts can still be transferred at
            that edge. Register values are kept. After the release, if ENABLE
            is 1, the core loads HIST_SIZE and starts running as in section 8,
            and credits start as in section 4.
cfg_rst_n   Clears ENABLE at once, without a cfg_clk edge. Clears SIZE_REJECT,
            reg_ack and reg_rdata at the first cfg_clk edge of the reset, and
            sets HIST_SIZE to 16,384 at the second. Clears the cfg_clk copies of
            the status bits and of IDLE. Clears the clear mask at the first
            cfg_clk edge of the reset and the clear toggle at the second. The
            core's own sticky
            bits are kept, and the core sees ENABLE fall and drains as in
            section 8.
==========  ======================================================================

ENABLE is cleared asynchronously because the two resets can be applied together
at their minimum lengths. Four core_clk cycles last less than one cfg_clk cycle,
so the core can leave reset before the cfg_clk domain has seen an edge of its
own reset, and a synchronous clear would let the core take up the ENABLE value
of power-up. HIST_SIZE changes one cfg_clk cycle after ENABLE has cleared, so it
never changes while the core may still be loading its copy.

The first transfers after a release follow these rules:

* core_rst_n. The inputs flit_valid, retry_ack_valid and retry_replay are
  ignored, without a status bit, at every core_clk edge while core_rst_n is low
  and at the first two edges after it rises. The third edge is the first that
  samples them. Credits start as in section 4.
* cfg_rst_n. No transfer is accepted while cfg_rst_n is low, and reg_ack stays
  0 from the first cfg_clk edge of the reset. A request raised at any time from
  the release up to the fourth cfg_clk edge after it is acknowledged at the
  fifth edge. The status copies follow the core again from the fourth edge, so
  the first read of STATUS after the reset already shows the core's sticky
  bits and IDLE.
* A transfer cut by cfg_rst_n is lost. reg_ack and reg_rdata fall at the first
  cfg_clk edge of the reset, and a write whose reg_ack had not yet risen is not
  made. A write whose reg_ack rose was made, and is not repeated. The requester
  lowers reg_req during the reset and starts again after it only a transfer
  whose reg_ack never rose. A request that is still high when the reset ends is
  served after the release as a new transfer. This matters for STATUS, where a
  repeated clear would also clear the events that came after the first.
* The reset asserts asynchronously. A write whose write edge falls in the
  capture window of that assertion may be made or not, and reg_ack may rise or
  not, independently of each other. After such a reset the requester reads the
  register back before it relies on the write.
* Each edge count in this section can grow by one when a release falls in the
  capture window of a synchronizer stage and it resolves late.

core_rst_n does not reset the register port, so a register request in the first
cfg_clk cycle after core_rst_n rises is served normally. When scan_mode is 1 the
reset synchronizers are bypassed.

The resets and the STATUS clear meet as follows.

* core_rst_n. The sticky bits are 0 after the reset. Neither clear_sync nor
  clear_seen is reset, and clear_seen keeps following clear_sync, so a toggle
  change that reaches clear_sync while the core is in reset is used up there
  and clears nothing. A clear written before core_rst_n rises reaches the first
  stage of clear_sync by the second core_clk edge after the rise, or the third
  if it resolves late, so its clear edge comes by the fifth. The first edge at which an event can set a sticky
  bit is the fifth, because inputs are first sampled into the port registers at
  the third edge, the status stage takes an event at the fourth and the sticky
  bit at the fifth. An event at the clear edge is kept, so no clear written
  before the core reset ended changes a bit after it. This holds while the
  cfg_clk insertion delay at clear_toggle and the toggle path together exceed
  the core_clk insertion delay at the first stage of clear_sync by less than
  one core_clk period. The constraints bound the toggle path to that period
  from clear_toggle's clock pin, and a check of the layout holds the whole
  condition, with the first stage's setup time added, at both corners
  (Kohala-LZD Integration Notes, section 11). A clear written after
  core_rst_n rises is applied as in section 8.
* cfg_rst_n. The reset applies no clear. It clears the mask at its first
  cfg_clk edge and the toggle from its second, when the port's ready register
  has already taken the reset, so the toggle never changes at the edge where
  the reset asserts, and a change of the toggle that the reset causes reaches
  the core with an empty mask. A clear whose write edge came before the reset
  asserted takes effect, since its clear edge comes at most 2.71 ns after the
  write edge, before the next cfg_clk edge, which is the first at which the
  reset can clear the mask. A write to STATUS cut by the reset before reg_ack
  rose is not made, and one whose write edge falls in the capture window of
  the assertion applies its own mask or nothing.
* Both resets together, at their minimum lengths and from any state of the
  crossing. No clear is applied that was not written after both resets ended.
  A clear written before is used up in the core reset or reaches the sticky
  bits before the fifth edge, as above, and the toggle change that the register
  port reset may cause carries an empty mask, whether the core is still in
  reset or already running. At power-up the toggle and the mask hold random
  values until the reset clears the mask at its first cfg_clk edge and the
  toggle at its second.


10. Requests that meet
======================

Where two requests can meet on one resource, the outcome is fixed as the table
shows, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Acknowledgement and replay in one cycle
     - The acknowledgement takes effect first, then the replay. The expected
       number becomes the new acked+1.
   * - Acknowledgement in the transfer cycle of the flit it names
     - Ignored, and BAD_ACK is set. The flit can be acknowledged from the next
       cycle.
   * - Replay while a flit is in the port register or the FIFO
     - The flit, if after acked, is squashed with every other flit after acked.
       No status bit is set, and its entry is freed.
   * - Flit and replay in one cycle
     - The flit is discarded without a status bit. Its credit counts as used,
       and it holds no entry.
   * - Flit in the cycle after a replay
     - It is the first flit of the resent sequence and must carry
       flit_replay = 1 and flit_seq = acked+1, or it is BAD_SEQ.
   * - Flit without a credit, with flit_replay = 1
     - NO_CREDIT. The flit is discarded and replay_pending stays set.
   * - Acknowledgement after a replay, before a resent flit arrives
     - No sequence number is valid, since (acked, expected-1] is empty, so it is
       ignored and sets BAD_ACK.
   * - Credit return and flit in one cycle
     - Both count. credits_out rises by one for the credit and falls by one for
       the flit.
   * - Write to HIST_SIZE while traffic runs
     - Ignored, because ENABLE is 1 or IDLE is 0. SIZE_REJECT is set. The core's
       copy is unchanged.
   * - Write to HIST_SIZE while flits are queued
     - Ignored, because IDLE is 0. SIZE_REJECT is set. Queued flits decode with
       the size that the core loaded when it last started.
   * - Write to HIST_SIZE while the core is in reset
     - Ignored once IDLE reads 0 (section 8). SIZE_REJECT is then set.
   * - Write clearing ENABLE while traffic runs
     - No further credit is granted. Flits under credits already granted are
       accepted and decoded, and their output is delivered.
   * - Write setting ENABLE while the core drains
     - SIZE_REJECT is cleared at once. The core waits until its FIFO, pipeline
       and egress are empty, then loads HIST_SIZE, clears its sticky bits and
       runs.
   * - Malformed token in a flit that a replay squashes
     - Whether its sticky bit is set is free.
   * - Malformed event in the cycle in which the core starts running
     - Its sticky bit is kept. Only the older bits are cleared.
   * - Event in the core_clk cycle in which a STATUS clear of its bit takes
       effect
     - The bit stays 1. The clear removes only events of earlier cycles.
   * - STATUS read after a STATUS write, with the read's reg_req rising after
       the write's reg_ack has fallen
     - Returns the cleared bits as 0, unless an event at or after the clear
       edge set them again (section 8).
   * - Two STATUS writes at the fastest four-phase timing
     - Both clears take effect, in the order of the writes, each with its own
       mask.
   * - STATUS write while the core is idle and ENABLE is 0
     - The clear takes effect as in section 8, since its registers are on an
       ungated clock branch.
   * - STATUS clear taking effect at the edge at which the core starts running
     - The start clears every older bit, and an event at that edge is kept.
   * - STATUS write and core_rst_n
     - The bits are 0 after the reset, and no clear written before
       core_rst_n rose changes a bit after it (section 9).
   * - STATUS write and cfg_rst_n
     - The reset applies no clear and leaves the core's bits as they are. A
       clear whose reg_ack rose before the reset asserted takes effect
       (section 9).
   * - STATUS write and both resets together
     - No clear is applied that was not written after both resets ended
       (section 9).
   * - Register access in the first cfg_clk cycle after cfg_rst_n rises
     - Served, with reg_ack at the fifth cfg_clk edge after the release.
   * - Register transfer cut by cfg_rst_n
     - Lost, as in section 9. After the reset ENABLE is 0 and HIST_SIZE is
       16,384, whether or not the write was made.
   * - Register access in the first cfg_clk cycle after core_rst_n rises
     - Served normally.
   * - Cut of the output stream into words
     - Free. Only the byte stream is defined.


11. Scan
========

In functional mode scan_en and scan_mode are 0. In shift mode both are 1, every
register is clocked by scan_clk and shifts along 16 chains from scan_in to
scan_out. The chains are stitched after placement, so the RTL leaves scan_in
unused and drives scan_out with 0.
