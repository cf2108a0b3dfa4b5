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
out_count hold their values.

Each word carries 1 to 32 consecutive bytes of the output stream, in order, in
bytes 0 to out_count-1. How the stream is cut into words is free, and the
testbench compares the byte stream. Full 32-byte words are sustained, so the
block delivers 32 bytes a cycle while flits carry four tokens or fewer and at
least 32 output bytes each, and the copies of an output window do not conflict on
a history bank (Kohala-LZD Specification, section 5).

Output is never speculative. A byte is output, and written to the history, only
once the flit it came from is acknowledged, and the output waits until then.


4. Credits
==========

The block holds an 8-entry flit FIFO. A flit occupies an entry from its transfer
until its last token has been decoded, or until it is discarded. The block counts
the credits outstanding, credits_out, as the credits granted less the flits
received (0 to 8).

The rules for credit_return are these:

* credit_return is high for one cycle for each credit, so at most one credit is
  returned a cycle.
* A credit is returned only while the core is running (section 8), not in reset,
  and while the free entries (8 less the occupied ones) exceed credits_out.
* A flit that is discarded (BAD_SEQ, squashed by a replay, or transferred together
  with a replay) frees its entry like a consumed one.
* A flit without a credit (NO_CREDIT) leaves the credit count unchanged.
* core_rst_n sets credits_out to 0, and the link layer resets its own credit count
  with core_rst_n. Neither a reset nor the enable grants a credit by itself.
* Credits already granted stay valid when ENABLE falls, and the flits sent under
  them are accepted and decoded.

The link therefore never holds more than 8 credits, and while the core is running
it never waits without a credit for more than a few cycles while entries are
free.


5. Sequence numbers, acknowledgements and replay
================================================

After core reset the expected sequence number is 0, the last acknowledged one
(acked) is 255, so that nothing is acknowledged, and replay_pending is 0.

A flit with a credit is accepted when flit_seq equals the expected number and
flit_replay equals replay_pending. The expected number then advances by 1 and
replay_pending becomes 0. Any other flit with a credit is discarded as BAD_SEQ.
Sequence numbers are compared modulo 256.

ACK_DELAY is 8 cycles. The link retry logic acknowledges each good flit within
ACK_DELAY cycles of the edge that transferred it, so a flit transferred at edge t
is acknowledged at an edge no later than t+8. A flit can be acknowledged from the
cycle after its transfer, before it is decoded. An acknowledgement with
retry_ack_seq = s makes flit s and every earlier flit final. It is valid when s
lies in (acked, expected-1] modulo 256, and any other acknowledgement is ignored
and sets BAD_ACK.

The block decodes no further flit, and grants no credit, while 32 decoded flits
are unacknowledged. This window keeps every sequence compare modulo 256
decidable.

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

The latency bound holds in every run with out_ready held high and every
acknowledgement within ACK_DELAY, and it is asserted on every flit that produces
output. If flit k is transferred at edge t, its first output byte is transferred
at an edge no later than max(t+12, u+1). Here u is the edge that transferred the
last byte of the previous flit that produced output. When the block is idle, the
first byte of a flit is transferred at edge t+11.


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
     - The flit is discarded and its entry is freed at once.
   * - 4
     - NO_CREDIT
     - flit_valid while no credit is outstanding
     - The flit is discarded. The credit count is unchanged.
   * - 5
     - BAD_ACK
     - retry_ack_valid with a sequence number outside (acked, expected-1]
       modulo 256
     - The acknowledgement is ignored.

One copy can set both UNWRITTEN and BEYOND_SIZE. The zero bytes that such a copy
outputs enter the history and the byte count like any other output byte.

The sticky bits live in the core_clk domain. They are cleared by core reset and
when the core starts running after ENABLE rises (section 8). Each bit crosses to
cfg_clk through its own two-stage synchronizer, which is safe because each bit
only rises until it is cleared.


8. Registers
============

The register port is a four-phase port on cfg_clk. A transfer runs as follows:

1. The requester drives reg_addr, reg_write and reg_wdata, then raises reg_req,
   and holds all four until reg_ack rises.
2. The block raises reg_ack at least one cfg_clk cycle after it samples reg_req
   high. A write is done, and reg_rdata is valid, while reg_ack is high.
3. The requester lowers reg_req.
4. The block lowers reg_ack after it samples reg_req low.

A new request starts only after reg_ack is low. No transfer is accepted while
cfg_rst_n is asserted, and reg_ack stays 0 then. The register map is given in the
table.

=======  =========  ======  ==========  =============================================================
Address  Name       Access  Reset       Fields
=======  =========  ======  ==========  =============================================================
0x0000   CTRL       rw      0x0000      Bit 0 ENABLE
0x0004   HIST_SIZE  rw      0x4000      Bits 14:0 history size in bytes, 1 to 16,384
0x0008   STATUS     ro      0x0000      Bits 5:0 sticky malformed bits (section 7), bit 8 IDLE,
                                        bit 9 SIZE_REJECT
0x000C   ID         ro      0x4C5A4401  Constant
Others                                  Read 0, writes ignored, acknowledged normally
=======  =========  ======  ==========  =============================================================

ENABLE crosses to core_clk through a two-stage synchronizer (enable_sync). The
core is running when enable_sync is 1 and it has loaded its copy of HIST_SIZE.

* When enable_sync rises, the core waits until its FIFO, pipeline and egress are
  empty. It then loads its copy of HIST_SIZE, clears its sticky status bits and
  starts running.
* When enable_sync falls, the core stops running and grants no more credits.
  Flits sent under credits already granted are still accepted and decoded, and
  the pipeline drains normally.

IDLE is 1 while enable_sync is 0 and the FIFO, pipeline and egress are empty. It
is formed in the core_clk domain and synchronized to cfg_clk.

A write to HIST_SIZE is accepted only while ENABLE is 0, IDLE is 1 and the value
lies in 1 to 16,384. Any other write to HIST_SIZE is ignored and sets
SIZE_REJECT. SIZE_REJECT is cleared by a write to CTRL that takes ENABLE from 0
to 1. The core uses only its own copy of HIST_SIZE, which changes only when it
starts running as above. All 16,384 bytes of the history are usable, so a copy at
offset 16,384 is legal while HIST_SIZE is 16,384.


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
            credit_return are 0 during reset. Register values are kept. After the
            release, if ENABLE is 1, the core loads HIST_SIZE and starts running
            as in section 8, and credits start within 6 core_clk cycles after
            core_rst_n rises.
cfg_rst_n   Sets ENABLE to 0, HIST_SIZE to 16,384 and SIZE_REJECT to 0, clears
            the cfg_clk copies of the status bits and holds reg_ack at 0. The
            status copies follow the core again within 3 cfg_clk cycles after
            the release. The core sees ENABLE fall and drains as in section 8.
==========  ======================================================================

A register request raised in the first cfg_clk cycle after cfg_rst_n rises is
served. core_rst_n does not reset the register port, so a register request in the
first cfg_clk cycle after core_rst_n rises is served normally. When scan_mode is
1 the reset synchronizers are bypassed.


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
   * - Replay while a flit is in the port register or the FIFO
     - The flit, if after acked, is squashed with every other flit after acked.
       No status bit is set, and its entry is freed.
   * - Flit and replay in one cycle
     - The flit is discarded without a status bit, and its entry is freed. Its
       credit counts as used.
   * - Flit in the cycle after a replay
     - It is the first flit of the resent sequence and must carry
       flit_replay = 1 and flit_seq = acked+1, or it is BAD_SEQ.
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
   * - Write clearing ENABLE while traffic runs
     - No further credit is granted. Flits under credits already granted are
       accepted and decoded, and their output is delivered.
   * - Write setting ENABLE while the core drains
     - SIZE_REJECT is cleared at once. The core waits until its FIFO, pipeline
       and egress are empty, then loads HIST_SIZE, clears its sticky bits and
       runs.
   * - Register access in the first cfg_clk cycle after cfg_rst_n rises
     - Served.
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
