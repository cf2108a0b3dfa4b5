==============================
Kohala-LZD Design Review
==============================

Before design work the plan was reviewed against the requirements by reviewers
who had no part in it. They worked concrete cases through it, recomputed its
budgets and kept only the faults that a case could show. R1 to R11 come from the
first reading, R12 to R15 from a second reading, and R16 from working the
position arithmetic through a wrap. R17 to R19 were found later, by the
longoffset run, by the latency assertion and by trial synthesis. Each fix now
stands in the Kohala-LZD Specification or the Kohala-LZD Interface. The last
column names the testbench run (by its test argument) or the flow check that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A window took at most LANES pieces. Flits of four copies of 8, 8, 8 and 9
       bytes gave windows of 32 then 25 bytes (28.9 bytes a cycle). Flits of 30,
       2, 2, 2 gave 24 bytes a cycle and 33, 1, 1, 1 gave 18, with no bank
       conflict.
     - High
     - A window has 2 x LANES piece slots. Each output byte has its own source
       descriptor, so the data selects do not grow with the piece count.
     - workload, held to 32.0 bytes a cycle
   * - R2
     - An acknowledgement of sequence 5 in cycle 2 read checkpoint 5 in cycle 3,
       before DEC wrote it in cycle 4. With a backlog every acknowledgement read
       an entry 32 flits old, the committed pointer fell over 1,024 bytes behind
       and DEC stalled for good. After reset the table held random data.
     - High
     - The acknowledged sequence is a register of its own, entries have valid
       bits set by DEC, and the committed pointer is the checkpoint of the
       newest flit both acknowledged and decoded, loaded directly by DEC for a
       flit acknowledged before decode.
     - replay, and the Murphi model of the rollback pipeline
   * - R3
     - Speculative history writes overwrote the oldest history, so the history
       was capped at 15,360 bytes. A legal copy at offset 16,000 after 20 KB of
       output was flagged as malformed.
     - High
     - History writes wait for acknowledgement, a window that straddles the
       acknowledged boundary is cut by per-piece sequence tags, and HIST_SIZE
       accepts 16,384.
     - longoffset, and the Murphi message model
   * - R4
     - Reset granted 8 credits and enable 8 more, so the link held 16 credits
       for 8 entries. A flit squashed in the port register never returned its
       credit, so 8 replays starved the link.
     - High
     - Outstanding credits are counted and a credit is returned only while free
       entries exceed them. Reset and enable grant nothing, a squashed flit
       frees its entry, and the link's count resets with core_rst_n.
     - credits, and the deadlock check of the Murphi message model
   * - R5
     - Sparse flits (one 8-byte copy in eight) with acknowledgements 40 cycles
       late let flit 32 overwrite checkpoint 0 while it was still needed. Past
       128 outstanding flits an 8-bit sequence compare cannot decide.
     - Medium
     - DEC stalls, and credits are withheld, while 32 decoded flits are
       unacknowledged. Sequences compare modulo 256 inside that window.
     - replay (late acknowledgements, empty flits across a sequence wrap)
   * - R6
     - Flits of four 64-byte copies arriving one a cycle gave the second flit's
       first word after 18 cycles and the eighth's after 60. An acknowledgement
       later than about 12 cycles held a first word past any fixed bound.
     - High
     - The bound is defined per flit, with out_ready high and acknowledgements
       within ACK_DELAY, as the later of 12 cycles after the flit and 1 cycle
       after the previous flit's last byte. R18 gives the final form.
     - Latency assertion on every flit of every run where it applies, replay
       (acknowledgements at ACK_DELAY)
   * - R7
     - Flits of 30, 2, 2, 3 made windows unaligned. A copy in window 8 read
       bytes 72 and 73 written by window 3, but word 9 was written by window 4
       on the same edge, so the bank returned unknown data for the whole word.
     - Medium
     - A byte counts as in flight by its 8-byte word. R12 and R13 give the
       final form of the rule.
     - overlap, on the bank model that returns unknown data
   * - R8
     - PRE computed span, next, next2 and next4 in one cycle. With 93 ps of
       clock-to-QN and 46 ps a level, the path was 837 ps in LVT and 696 ps in
       SLVT. The plan's 45 ps flop figure was too low.
     - High
     - PRE is split into PRE1 and PRE2, the crossbar and aligner are merged into
       the per-byte select so the pipeline stays at 11 stages, and budgets use
       the kit's figures.
     - Setup slack at func and SS, path by path for PRE1, PRE2 and LOOP in the
       first placed run's record
   * - R9
     - FWD is a one-cycle loop. A byte copied from the previous window had to be
       selected from that window's result in about 11 levels, 673 ps in LVT
       before wire.
     - Medium
     - FWD makes one select per byte, with sources resolved on positions during
       BANK and RD. The loop has its own budget (505 ps) and the first call on
       SLVT.
     - Setup slack at func and SS for the FWD loop, SLVT share script
   * - R10
     - The next2 and next4 selects alone came to about 10,600 cells against
       10,000 for the parser, and tables kept in the FIFO would triple it. The
       total was 93,000 to 98,000 cells at LANES 4.
     - Medium
     - The FIFO holds flit data only and the tables are recomputed at its head.
       Estimates are re-derived (about 90,000). LANES stays at 4 or above, and
       the planned size is corrected if 4 is above it.
     - First synthesis's count by unit in its run record, sign-off size check
   * - R11
     - The macro has 210 signal pins, not 140, so a face-to-face channel opens
       420 pins. The south band in R0 faced its read data away from the centre.
     - Medium
     - Channels are sized for 420 pins. North pairs are MY and R0, south pairs
       R180 and MX.
     - Global route overflow at the channel mouths at the first placement,
       floorplan check script (orientation)
   * - R12
     - The recent-byte buffer kept a count of windows. Eight one-byte literal
       flits three cycles apart each form a window and fill positions 0 to 7 of
       one word. A one-byte copy at offset 5 then reads position 3 on the edge
       that writes the word, but the last four windows hold only positions 4
       to 7, so position 3 comes back unknown.
     - High
     - The buffer holds the latest 128 positions, indexed by position.
     - overlap
   * - R13
     - A copy at offset 16,384 reads the physical word that holds its own
       output. When a literal just before it wrote part of that word with a
       byte mask on the same edge, the macro returned unknown data, and the
       recent buffer held only the new bytes, not the old ones the copy needs.
     - High
     - The history is written only in complete 8-byte words, so the old word
       stays readable until all eight new bytes exist. Incomplete words are
       served from the recent buffer.
     - longoffset
   * - R14
     - Port budgets counted from the block's own mean clock arrival, never tied
       to the neighbours'. With port registers at 250 ps and a neighbour
       capturing at 380 ps, an output that changes 100 ps after launch arrives
       before the neighbour's capture edge (a hold fault in silicon), and the
       inputs lose 130 ps of setup.
     - High
     - One port-register arrival is agreed for each corner with both
       neighbours, under the 380 ps cap. The port registers are balanced to it,
       the ports are timed from it and the routed mean is checked against it.
       Not built yet, since the tree does not exist.
     - Sign-off port skew check, and the skew script's port-arrival row
       (planned)
   * - R15
     - HIST_SIZE could change while flits accepted under the old size were
       still being decoded, so BEYOND_SIZE changed within a stream.
     - Medium
     - The core loads its copy only when enable rises with FIFO, pipeline and
       egress empty, IDLE is reported, and HIST_SIZE writes are accepted only
       while disabled and idle.
     - regs
   * - R16
     - Positions are 16 bits and wrap after 65,536 bytes. With three 32-byte
       windows ahead of a copy at position 65,664, hw_boundary is 65,568 (32 in
       16 bits). A copy at offset 1,000 reads position 64,664. A plain compare
       takes 64,664 at or above 32 as recent and serves it from buffer entry 24,
       which holds position 65,560, so wrong bytes leave with no status bit.
     - High
     - Every compare of two positions is made on their 16-bit difference (13-bit
       for word numbers), which is unambiguous because no legal source lies
       more than 16,384 + 128 bytes back (Kohala-LZD Specification, section 5).
     - random (111,846 bytes) crosses the wrap, as does overlap (73,879
       bytes). longoffset (22,023 bytes) covers offset 16,384 without crossing
       it.
   * - R17
     - Two queued 256-byte token groups (four 64-byte copies each) wrapped the
       10-bit signed position field of the window queue. The window after them
       came out empty, 32 bytes were lost and the longoffset run stopped.
     - High
     - Queue positions are 11 bits, enough for two full groups and a window up
       to LANES = 6.
     - longoffset
   * - R18
     - The latency bound counted from 1 cycle after the last word of flit k-1,
       which is undefined when flit k-1 has no output. Read as the last flit
       with output, it ignored the parser cycle that each empty flit takes, and
       the replay and resets runs failed it.
     - Medium
     - B_k = max(t_k + 12, L_(k-1) + 1), with B_(k-1) standing for L_(k-1) when
       flit k-1 has no output (Kohala-LZD Interface, section 6).
     - replay, credits, malformed, resets (runs with empty flits)
   * - R19
     - The AGEN split ran from the window register through the piece ranges and
       the pair checks to the sub-window end, about 1.0 ns against 678 ps.
     - High
     - AGEN stores each window with its pair conflict matrix, and BANK finds the
       sub-window end from it in a few gates.
     - Trial synthesis, setup at SS


Release 1.1: STATUS clear
=========================

The STATUS write-one-to-clear of release 1.1 is an ECO on the frozen layout of
release 1.0. Its plan was reviewed before the change was specified, which gave
E1 to E3. The crossing was then specified in the Kohala-LZD Interface and
reviewed once more by a reviewer who had only the requirements, the plan of the
change and the new interface text, and who worked each case of the plan's
table cycle by cycle at several clock phases. That review gave C1 to C6. Its
cases that showed no fault were an event at the clear edge, the hold time of
the mask, the read after reg_ack falls, two writes at the fastest timing, a
core reset and a register-port reset alone at three points of a write, both
resets at their minimum lengths, a clear at the core start, the idle core, a
random power-up state and an all-zero mask.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - New core_clk flops on the nearest leaf near the register unit, a
       bank-address leaf behind a stage-valid clock gate or a macro leaf at
       +70 ps. With the core idle the gate is closed, so a clear written at one
       cfg_clk edge was still unapplied at the read four edges later and later
       wiped a newer event. An unscheduled flop on a +70 ps leaf spreads the
       unscheduled skew past 60 ps.
     - High
     - The new core_clk flops are hung on the ungated, offset-free leaf of the
       register unit's core_clk flops, and the new cfg_clk flops on the leaf of
       the status synchronizers. Each new sink is named in the ECO's frozen
       table.
     - regs run, case c (clear with the core drained and ENABLE 0, read right
       after reg_ack falls); clock check on the ECO layout
   * - E2
     - The routed database is filled, so there are no free rows. Each new cell
       displaces fillers, which the frozen placement check counts as removed
       base cells, about 200 to 390 fillers for a 40-cell patch.
     - Medium
     - The ECO removes the fillers and fills again. The sign-off command's
       frozen placement item counts no fill cell, so the fillers need no
       entry of their own, and the frozen table's reason names them. The ECO
       check counts logic cells only.
     - Frozen and goals checks of the ECO sign-off; ECO check (added, removed
       and moved cells, rerouted nets) in run eco-1
   * - E3
     - Three new core_clk flops in one chain make it 989 or 990 flops long,
       while the test sequence shifts exactly 987 cycles. The balance rule and
       the shift simulation, which follows the chain list, would not see it.
     - Medium
     - No chain grows past 987 flops: at most one new flop in each 986-flop
       chain, the cfg_clk flops in the cfg_clk chain. The scan shift check
       fails any chain longer than the test sequence's shift.
     - Scan shift check on the ECO netlist, with a planted 988-flop chain;
       chain table in the Kohala-LZD Integration Notes, section 6
   * - C1
     - The register-port reset asserts asynchronously. With the toggle at 1
       and the mask at 0x10, the reset reached the toggle's synchronous clear
       before the first cfg_clk edge of the reset and the mask's after it. The
       toggle fell under the old mask, the core cleared bit 4 at about
       2.7 ns, and a NO_CREDIT event was lost, although the reset must apply
       no clear.
     - High
     - The mask takes the reset at every edge, and the toggle only once the
       port's ready register has taken it, one edge later. The toggle never
       changes at the edge where the reset asserts, so a change that the reset
       causes always carries an empty mask.
     - Model test of the register-port reset with a mask that misses the
       first edge (fails on the first design); resets run, case f
   * - C2
     - A STATUS write whose write edge falls in the capture window of the
       register-port reset's assertion. reg_ack may stay 0 while the clear is
       made, or rise while it is not, against the text that a write whose
       reg_ack had not risen is not made.
     - Low
     - No design change, because reg_ack keeps the reset timing of release
       1.0 for every register. The interface states that such a write may be
       made or not, independently of reg_ack, and that the clear then applies
       its own mask or nothing.
     - Not simulated, since a simulation without delays cannot place an
       assertion in a capture window
   * - C3
     - A write whose reg_ack rose just before a register-port reset was made,
       but the text called the transfer lost and had the requester repeat it.
       The repeated clear also removed a later event.
     - Low
     - The interface states that a write whose reg_ack rose was made and is
       not repeated, and that only a transfer whose reg_ack never rose starts
       again.
     - Interface text, section 9
   * - C4
     - The core reset bound said the first stage takes a toggle written before
       core_rst_n rises by the second edge after the rise. With the toggle
       arriving in the capture window of that edge and the stage resolving
       late, the clear edge is the fifth, the same edge as the first event
       that can set a bit.
     - Low
     - The text counts the late stage, so the clear edge comes by the fifth
       edge, where an event is kept, and states the condition on the two
       clocks' insertion delays at the crossing. The constraints bound the
       toggle path, and the clear-bound check of the layout compares the
       insertion delays (run clear-bound-1).
     - Model test of the core reset; resets run, case e (release swept 12
       edges before to 5 after the write)
   * - C5
     - The latency table applied late resolution at edges whose input had
       already settled, and gave no constraint for the path from the sticky
       bits to the status synchronizers.
     - Low
     - The table takes late resolution only at the edge in the capture window
       (clear edge by 2.71 ns, 1.6 ns to spare at the status synchronizer) and
       states that every path between the two clocks is constrained to one
       core_clk period.
     - Model test of the latency; regs run, case b; sign-off slack of the
       func constraints
   * - C6
     - The edges that section 9 gives after a release can come one later when
       a synchronizer stage resolves late.
     - Low
     - The interface states that each edge count of section 9 can grow by one.
     - Interface text, section 9


Release 2.0: base revision with spare cells
===========================================

Release 2.0 folds the STATUS clear into the RTL and lays the block out again
with spare cells for metal-only changes, as a drop-in for release 1.1. Its plan
was reviewed by a reviewer who read the requirements and the whole plan and
looked for faults across the spare cells, the folded RTL and the drop-in
promise, at limits and mode changes, and against the budgets. That review gave
S1 to S5 and the minor findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Release 1.1 has 14,803 core_clk flops in 15 chains that hold at most
       14,805 at 987 flops each. The retry-compare register adds 8 flops, so
       six chains reach 988 and the 987-cycle test sequence misloads them, and
       a later ECO flop has no place in any chain.
     - High
     - The chains are rebalanced over all 16 scan ports. Chain 15 takes the
       cfg_clk flops and then core_clk flops behind a lockup latch. No chain
       holds more than 985 flops, and the shift stays 987 cycles.
     - Scan shift check through all 16 chains and the floorplan check's chain
       rule (run route-8), planted fault scan_chain_too_long; chain table in
       the Kohala-LZD Integration Notes, section 6
   * - S2
     - A spare flop whose clock pin is tied low is an unclocked register to
       the timer in both modes at every corner, and its data pin an
       unconstrained endpoint, so the constraint checks fail.
     - High
     - Each spare flop's clock pin joins the ungated core_clk net, and a few
       in the register unit the cfg_clk net, before the tree is built, so each
       is a balanced sink. Data, scan input and scan enable are tied.
     - Sign-off constrained and clocks checks (run signoff-7); own clock
       check, whose skew and insertion take in the spare flops (run route-8)
   * - S3
     - Spare flops placed one a group before the tree exists end up beside
       gated or +70 ps macro leaves, so a new register bit in the centre of the
       block has only a gated leaf (stalls while idle, finding E1), a macro
       leaf (breaks the 60 ps skew) or a long wire.
     - High
     - Spare flops cluster at the control registers (register unit,
       rollback unit, egress) and are sinks of the ungated tree.
     - Own spare check, rule on spare flop clocks (run route-8), planted
       fault spares_input_retied
   * - S4
     - A pin and outline target measured against release 1.1's DEF cannot run
       on a clean checkout of release 2.0, which no longer builds release 1.1,
       and release 1.1's ECO stage would apply its patch to RTL that already
       holds it.
     - High
     - Pins, pin order, straps and outline are checked against the committed
       pin plan by the floorplan and views checks. The LEF is compared once
       with that of release 1.1 rebuilt from its commit. The ECO stage, its
       patches and its configuration leave the working tree, and the
       crossings of the STATUS clear move into the main configuration.
     - Floorplan and views checks against the pin plan (run route-8); LEF
       comparison with release 1.1 rebuilt from its commit (run lef-1)
   * - S5
     - A hold target of +3 ps leaves a path inside the block at -1 to -3 ps
       when the chip times it flat, which reads hold 4 to 6 ps worse than the
       block alone on ASAP7, and the chip cannot repair inside the block.
     - Medium
     - Hold slack of at least +6 ps in both modes at every corner, a goal of
       the sign-off configuration. In release 1.1 only the scan input paths in
       shift mode at FF were below it, and they now get a hold delay cell
       behind their port buffers.
     - Goals setup_slack_ns and hold_slack_ns of the sign-off configuration
       (run signoff-7); cell check's hold buffer share (run route-8)

The minor findings were fixed in the plan and are covered as the table below
gives.

==================================================  ==============================
Finding                                             Covered by
==================================================  ==============================
Spare names carry a grid and an index, so two       Spare check, names and
cells of one kind in a group never collide          placement rule (run route-8)
Spares are joined to the supplies and placed fixed  Spare check, names and
                                                    placement rule; sign-off grid
                                                    check (run signoff-7)
Each tied input has its own branch from the         Spare check, inputs rule: each
group's tie cell                                    input is on its own group's
                                                    tie net. The router builds
                                                    each tie net as one tree, and
                                                    no check reads its branches.
A hold delay cell joins the group, with groups at   Group mix in the settings;
the channel mouths for fixes at macro inputs        spare check, 8 channel mouth
                                                    groups (run route-8)
Moving the retry compare to the west edge changes   Not needed: the compare stayed
the rollback unit's region, which the floorplan     in the rollback unit, which
then states                                         has no region of its own
==================================================  ==============================
