==============================
Kohala-LZD Verification
==============================

1. Testbench
============

The block is verified at its ports by one self-checking SystemVerilog
testbench, kohala_lzd_tb, which instantiates kohala_lzd once as dut and runs in
Verilator (--binary --timing). The bench stands in for the three neighbours of
the block. A link model sends flits under credits with sequence numbers and the
replay flag, acknowledges them after a chosen delay and raises replays. A
protocol-layer model drives out_ready high, randomly or low. A register
requester runs the four-phase handshake on cfg_clk. The expected output comes
from case files that the reference model writes, so the bench holds no decoder
of its own and compares the byte stream only, whatever the cut into words.

A plusarg selects the run (+test=NAME). Every run loads its case, applies both
resets, enables the core, drives its traffic and ends with the same final
checks: every flit sent, acknowledged and output, the sticky STATUS bits equal
to those the case and the injected faults raised, IDLE low while enabled, and
IDLE high again after the final disable. A run passes when its last line is
BENCH PASS. core_clk runs at 0.678 ns and cfg_clk at 5.0 ns, with a cfg_clk
phase of its own in each run so that the crossings are met at different
alignments.

The sign-off bench builds the design at its default LANES of 4 and cannot set
a parameter. A second top, kohala_lzd_lanes6_tb, instantiates the testbench and
sets dut.LANES to 6 by defparam, and ``make bench-lanes6`` runs the twelve runs
from it in the simulator, in four states with the kit's cell models. The target
fails unless every run passes. The top is not in the sign-off bench's file
list.

The history macro is simulated by the bench's own model of fakeregfile_128x64.
It writes byte-masked data correctly, registers read data on rclk and returns
inverted unknown data for a read of the word written on the same edge, so that a
two-state simulator also sees wrong data there.


2. Reference model and case files
=================================

The Python reference model holds a decoder of the token format and the
malformed cases of the Kohala-LZD Interface, sections 2 and 7, and an encoder
that writes legal flits from a byte stream. Its own unit tests cover the token
fields, overlap, the end byte, the history wrap at 16,384 bytes and every
malformed case. The case generator builds one stream for each case, decodes it
with the model and with a separate byte-by-byte decoder, and stops if the two
differ in any byte, flit length or status bit.

Each case has four files in tests/cases/, read with $readmemh: the flits, the
expected output bytes, one line a flit with its first output byte, output
length, status bits and throughput group, and the parameters (flits, bytes,
HIST_SIZE, final sticky STATUS). Flit i carries sequence number i modulo 256.
The bench fills its arrays with a value one bit wider than the data before it
reads them, so a missing or short file fails the run instead of leaving zeros.
The cases and their content are listed in Testbench case files, section 2.


3. Runs
=======

The bench has twelve runs. The cuts and stalls runs take the overlap case,
every other run takes the case of its own name. The table gives the content of
each run and its length in the function run of 2026-12-24.

==========  =================================================================  ======  =======
Run         Content                                                            Flits   Cycles
==========  =================================================================  ======  =======
workload    Sustained four-copy flits (8,8,8,9 / 30,2,2,2 / 33,1,1,1 /          3,835   5,923
            23,3,3,3 alternating with 3,3,3,24), then 600 three-copy flits
            of one window each whose second copy reads the first, then four
            arrangement streams of 400 one-window flits in which a copy reads
            another copy of the window, acknowledgements within ACK_DELAY,
            out_ready high, throughput over the last 2,624 cycles of
            saturated input and over each arrangement stream
random      Random tokens and offsets with bank conflicts, random out_ready     1,692   7,311
            with long low spells, random acknowledgement delays, random
            sending, 111,846 output bytes so positions wrap past 65,536
overlap     Short offsets and overlap, the 30,2,2,3 stream, 320 chain units     1,946   4,680
            whose last window holds eight pieces that read each other
            through chains of 1 to 7 hops, one-byte literal flits three
            cycles apart followed by a one-byte copy at offset 5
replay      Replay in every cycle offset of a flit with acknowledgements one    423     1,585
            cycle after the flit and at ACK_DELAY, acknowledgement and replay
            on one edge, replay with nothing unacknowledged, a replay before
            decode in each of the 32 checkpoint entries, late (40-cycle)
            acknowledgements across the sequence wrap, random replays
credits     Credit monitor over 24 replays with random out_ready, three         400     2,721
            ENABLE toggles in traffic, a core reset alone with ENABLE set
longoffset  Copies at offsets 16,000 and 16,384 after more than 16 KB of        621     1,237
            output, every second one right after a replay, and a copy at
            offset 16,384 while its physical word is partly written
malformed   Every malformed case and status bit, BAD_SEQ by number and by      419     10,018
            flag (also after a replay), NO_CREDIT with the FIFO full, BAD_ACK
            ahead and already acknowledged, out_ready low for 1,500 cycles,
            then from an idle block 47 bursts sent one flit an edge: three
            pairs of a flit that overruns after 4, 8 or 12 one-byte literals
            and a normal flit, and 44 bursts of three flits of eight
            one-byte literals, a flit whose overrunning token starts a group
            after 4 or 8 tokens (every byte from 8 or 16 to 31) and a normal
            flit, with the latency bound on every flit and OVERRUN of the
            overrunning one
regs        Reset values, ID, unmapped and read-only addresses, HIST_SIZE      120     3,156
            accepted from 1 to 16,384 only while disabled and idle,
            SIZE_REJECT set and cleared, ENABLE crossing, sticky bits cleared
            by ENABLE
resets      Each reset alone in traffic with an access in the first cycle      200     12,288
            after it, a cfg reset in each cfg_clk cycle of an ENABLE write, a
            core reset in each of 32 cycles of the ENABLE crossing, both
            resets low together at minimum length, inputs toggling during
            core reset
cuts        Replays into a pipeline held by acknowledgements: from a refill,   1,946   11,229
            from steady traffic with the replay edge acknowledging 0 to 11
            flits more, and with out_ready falling 0 to 11 cycles after the
            acknowledgements stop
stalls      Replays with out_ready falling once 0 to 120 acknowledged bytes    1,946   12,098
            are left to output and kept low 2 to 5 cycles past the replay
            edge, and replays made once 0 to 120 acknowledged bytes are left,
            while the straddling window is still on its way to OUT
drains      Conflict flits replayed 3 to 9 cycles after their transfer, sent    1,200   73,693
            0 to 23 cycles after a write that clears ENABLE or 0 to 22
            cycles after one that sets it, out_ready low for 2 or 80 cycles
            from 0 to 6 cycles after the replay edge, STATUS and HIST_SIZE
            accessed back to back through each drain (section 6.2)
==========  =================================================================  ======  =======

The drains run was added after that function run. Its length is from run
function-3 (command as in section 5, with -j 3), in which it
took 2.3 s of simulation.

The lengths of the overlap, cuts and stalls runs are from a bench run
(``make bench``) on the RTL with the RES stage and the overlap case with its
chain units, in which the twelve runs took 5.5 s of simulation together. The
table compares them with the same bench on the case without the chain units
(984 flits).

=======  =================  ===================
Run      Cycles, 984 flits  Cycles, 1,946 flits
=======  =================  ===================
overlap  3,080              4,680
cuts     6,480              11,229
stalls   7,098              12,098
=======  =================  ===================

The sign-off tool reported 1.7 s of simulation for the eleven runs together in
that function run, well inside the 40 s budget.

The workload and malformed runs were extended later. The workload length is
from a bench run (``make bench``) on the RTL of release 2.1, in which it fails
as section 8 gives and the twelve runs took 3.5 s of simulation together (the
workload run 0.30 s). The malformed length is from a bench run on the RTL of
commit 63b4d1f.

The four arrangement streams of the workload case are given in Testbench case
files, section 2. Each flit fills one 32-byte window from at most four tokens
and reads no bank at two rows, so the requirement of 32 bytes a cycle applies to
every one of them. Group 1 has a copy that reads an earlier copy across a
literal, group 2 a copy that reads a copy at an offset shorter than its length,
group 3 a copy that reads a copy which reads a copy, and group 4 a copy that
reads a copy at an offset of 16,352 or more. The streams follow the
copy-on-copy flits, at the end of the case.

The throughput window ends where the input stops being saturated. At one flit a
cycle the last 1,024 cycles held the end of the mixes and the 600 copy-on-copy
flits, and the 1,600 arrangement flits add one cycle each, so the window is
1,024 + 1,600 = 2,624 cycles. It starts at the same cycle as before (1,478).
Each arrangement stream is also measured on its own, from the cycle of the word
that holds the first byte of its first flit to the cycle of the word that holds
the last byte of its last flit. Its rate is its 12,800 bytes divided by those
cycles, and the run prints one line a stream with its words, cycles and bytes
a cycle.


4. Checks
=========

Every run applies the checks of the table wherever its traffic allows. A failed
check prints BENCH FAIL with the run, the time and the core cycle, and the run
stops after eight failures.

=========================  =====================================================================
Check                      Rule
=========================  =====================================================================
Output bytes               Each transferred byte equals the case's byte at its position, bytes at
                           and above out_count are 0, out_count is 1 to 32 and known
Output order               No byte past the end of the stream and no byte of a flit not yet
                           acknowledged (Kohala-LZD Interface, section 3)
Held word                  out_valid, out_data and out_count hold while out_valid is high and
                           out_ready low
Idle count                 While out_valid is low, out_count keeps the count of the last word
                           transferred, and is 0 from core reset until the first word
Latency                    Bound B_k of the Kohala-LZD Interface, section 6, on every flit whose
                           transfer is not followed by a stall (out_ready low, replay, late or
                           held acknowledgement, ENABLE change, reset) before its first byte.
                           In the malformed run every flit of each overrun burst must be
                           checked, each sent at the edge after the one before. Behind three
                           lead flits of two groups each, the flit after the overrunning one
                           is due one cycle after its last byte, so a group spent on the
                           overrunning token alone fails the bound
Credits                    The link never holds more than 8 credits, no credit while ENABLE is 0,
                           a credit within 6 cycles after core_rst_n rises with ENABLE set, and
                           no wait of more than 16 cycles without a credit while the bench's own
                           occupancy count shows a free entry
Throughput                 workload run: at least 32.0 bytes a cycle over its window, printed as
                           FIGURE bytes_per_cycle, and over each arrangement stream (section 3)
Reset outputs              out_valid and credit_return low during core reset and known after it,
                           reg_ack low during cfg reset and known after it
Register handshake         reg_ack not within one cfg_clk cycle of reg_req, reg_ack rises and
                           falls within 64 cycles, reg_rdata 0 while reg_ack is low
Register values            ID, reset values, unmapped addresses, HIST_SIZE acceptance,
                           SIZE_REJECT, IDLE and the sticky bits as the regs and resets runs set
                           them up
Sticky status              Bits seen in traffic are a subset of those raised so far, and the
                           final bits equal those raised since the last enable. OVERRUN is
                           cleared before each overrun burst and must read 1 after it
Progress                   No flit, credit or output for 3,000 cycles, a stream that stops, or a
                           run that exceeds its cycle limit fails
=========================  =====================================================================


5. Coverage
===========

In run function-6 (``make signoff-function``, which runs ``signoff run
signoff/kohala_lzd.toml --only lock,design,bench,coverage,mutants``) on the RTL
of release 2.1, the twelve runs together covered 100% of the RTL's lines
(1,222 of 1,222) and 100% of its branches (406 of 406). The bar is 90% each.

One exclusion is configured. The bypass arm of the reset synchronizer
(``scan_mode ? rst_n_in : reset_released``, 2 points) is reached only with
scan_mode = 1, which is outside functional mode (Kohala-LZD Interface, section
11). Four points in constant functions are not counted by the tool.

Before the stalls run and the idle count check were added, the function run of
the same day with the same command, on the same RTL, gave 99.74% of lines (1,149 of 1,152) and
98.72% of branches (387 of 392). The points then missed were the replay cuts
in FWD while the pipeline holds, the cut of a window that moves from RD or FWD
in the replay cycle, and the scan bypass.


6. Mutants
==========

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic. The bench must catch 26 of 30 and 14 of 20. In run function-6 (command
as in section 5, on the RTL of release 2.1) it caught 29 of 30 and 19 of 20,
with two control mutants proved equivalent and replaced. The draw comes from
each expression's text, so the RTL changes of release 2.1 renumbered some
mutants: the be_empty mutant, 104 in earlier releases, is now 106.

The table gives every mutant that survived, and the one that the overrun
bursts of the malformed run were added for, numbered as the tool numbers them
in run function-6, with its change and status.

=====  ==========  ===============================================================  ======================================
No.    Pool        Change                                                           Status
=====  ==========  ===============================================================  ======================================
0      all         In lzd_copy_agen, bit 0 of loc_lo[0] inverted where bank 8       Invisible, see 6.1
                   chooses its row for a later sub-window
2      all         In lzd_token_parser, the overrun term of flit_stop stuck at 0    Caught by the malformed run (overrun
                                                                                    bursts behind a busy parser)
106    control     be_empty no longer waits for agen_busy                           Survives the drains run, see 6.2
=====  ==========  ===============================================================  ======================================

6.1 Mutant 0
------------

The bank row for a sub-window after the first is taken from the held pieces at
or after cut_piece, the first piece of the next sub-window. A cut is always made
after the first piece of a sub-window, so cut_piece is at least 1 whenever a
sub-window is issued, and piece 0 is chosen only when no cut is found. In that
case no sub-window is issued: bank_ren is loaded with 0 and bank_valid stays 0.
The row register of bank 8 then holds a value that no read uses, and the next
issue reloads it before rd_recent or the macro address is used again. The
change is therefore not seen at any port, for any legal or malformed input.

6.2 Mutant 106
--------------

agen_busy is the flag that more sub-windows of the held window remain. Without
a replay it is set only while a sub-window is in BANK, so be_empty is
unchanged. After a replay, AGEN issues nothing until BANK to OUT are empty, and
the last window to leave them is either pushed into the egress, which keeps
be_empty low, or dropped together with every newer sub-window. The flag can
therefore stand alone only for one cycle after a replay: a window taken at the
replay edge and dropped, or a sub-window issued at that edge and cut, leaves
the flag set with no slot below the cut limit. The cycle after, AGEN finds no
cut and clears the flag without issuing anything. A traced run of the first
eleven runs found two such cycles (both in the stalls run, with the core
running) and no sub-window ever issued after one.

The mutant therefore makes the core count as empty one core_clk cycle earlier
after such a replay, with nothing left to issue. This reaches the ports only as
a one-cycle earlier rise of IDLE, or an earlier start of a re-enabled core (its
first credit and the clear of the sticky bits), when the replay falls next to
a disable or an enable.

The drains run (section 3) was added to reach exactly these cycles. Its case
is made of flits whose four copies read one bank lane at four rows, so that
every such window leaves AGEN in several sub-windows. It runs three sweeps,
given in the table below.

=================  ==========================================================  =====
Sweep              Sequence                                                    Steps
=================  ==========================================================  =====
ENABLE falling     One conflict flit sent 0 to 23 cycles after a write that      168
                   clears ENABLE starts, never acknowledged and replayed 3 to
                   9 cycles after its transfer. STATUS, a HIST_SIZE write of
                   2,048 or 16,384 and a HIST_SIZE read run back to back from
                   the write until a HIST_SIZE write is accepted after the
                   drain.
out_ready          The same with an acknowledged flit ahead of the replayed       42
                   one and out_ready low for 2 cycles from 0 to 6 cycles
                   after the replay edge (35 steps), or for 80 cycles (7
                   steps).
ENABLE rising      From a disabled and idle core, the conflict flit sent 0 to     91
                   22 cycles after a write that sets ENABLE starts, replayed
                   3 to 9 cycles after its transfer (84 steps), and an
                   acknowledged flit held by 80 cycles of out_ready low (7
                   steps).
=================  ==========================================================  =====

The checks of the run come from the Kohala-LZD Interface, sections 4 and 8.
IDLE at 1 means that the FIFO, the pipeline and the egress are empty, and a
HIST_SIZE write is accepted only while IDLE reads 1. A credit needs a running
core, which starts only when the same three are empty. IDLE is judged only
when the last flit is more than 32 core_clk cycles older than the access,
because IDLE reaches STATUS through a two-stage synchronizer.

=================================  ================================================================
Check                              Rule
=================================  ================================================================
IDLE read 1                        Every acknowledged byte has been output when reg_ack rises, and
                                   no word is output until the next flit is sent
HIST_SIZE accepted                 The same, at the write's reg_ack
HIST_SIZE rejected                 Fails when the previous STATUS read gave IDLE 1, ENABLE is 0 and
                                   no flit has been sent since
SIZE_REJECT                        Equal to the bench's own record of rejected writes at every
                                   STATUS read
First credit after ENABLE rises    out_valid low and every acknowledged byte output
=================================  ================================================================

The results are given in the table below. Two copies of the RTL with a
deliberate fault stand in for a bad input, and show that the checks can fail.
Neither copy is part of the project.

=======================================================  ==========================================
Design                                                   drains run
=======================================================  ==========================================
kohala_lzd as written                                    Pass, 73,693 cycles
Mutant 106 (be_empty without agen_busy)                  Pass
IDLE formed without core_empty                           Fail at core cycle 44,524: "HIST_SIZE
                                                         accepted with 13376 of 13423 acknowledged
                                                         bytes output"
Core started without waiting for core_empty              Fail at core cycle 56,981: "first credit
                                                         after ENABLE with output left: out_valid
                                                         1, 18425 of 18457 acknowledged bytes
                                                         output"
=======================================================  ==========================================

The run reaches the mutant. A probe outside the bench counted 78 cycles in
which agen_busy alone kept be_empty low, 46 of them with the synchronized
enable at 0 and 9 with the core enabled but not yet running. With the port
values of the design and of the mutant recorded in every cycle of an earlier
version of the run, the two differed in two STATUS reads, which gave IDLE 1 in
the mutant and 0 in the design, and in nine re-enables, where the first credit
came one core_clk cycle earlier in the mutant. Every other port value, every
output byte and the total length of the run were the same.

In runs function-3 and function-6 the mutant passed all twelve runs in the
mutant netlist of the sign-off tool, the drains run among them, and the bench
again caught 29 of 30 and 19 of 20 mutants.

Mutant 106 is therefore visible at the ports, but only in the cycle at which
the core counts as empty after a replay. The Kohala-LZD Interface, section 8,
ties IDLE and the start of the core to the empty pipeline and gives no cycle for
it, and every difference seen keeps to the rules that the bench checks. No
check written from the specification can separate the mutant from the design,
so it stays open. Closing it needs a bound in the specification on the cycle
at which the pipeline is empty after a replay, which the bench would then
assert.

A bounded formal comparison of the design and the mutant at the ports was not
run. The smallest unit that holds be_empty and its users is the whole block,
whose two clocks, clock gates and 16 history macros must be modelled for it,
and the first difference lies more than 30 core_clk cycles from reset (reset
release, an ENABLE write, a credit, a flit through the front end and a replay).
The simulation above already gives inputs under which the ports differ, so a
counterexample would not add a check.

6.3 Checks shown to fail
------------------------

Both checks added for the mutants of section 6 fail on their mutant in the
mutant netlist of the tool. With mutant 7 the resets run fails at core cycle
206 ("out_count 32 while out_valid is low, last word had 0") and the credits
run at cycle 1,892. With mutant 106 the stalls run fails at cycle 1,786
("output stopped at byte 17590 of 17593").

6.4 Own checks shown to fail
----------------------------

Every own check that the sign-off target runs has faults of its own in the
Faults section of the sign-off configuration. The
faults check of the sign-off plants each fault in a fresh copy of the project
and its build, runs the check there and requires it to fail with the given
line. The same command must pass on a clean copy. A fault is either a patch to the RTL or
a script under tests/cases/faults that rewrites one built file of the copy.

The clock faults move chosen clock buffers of the routed database to their
regular-Vt twins. A twin has the same footprint and pin shapes, so the routed
wires still reach its pins. With a buffer of another drive strength the
extraction stops on the open clock net. The clock faults run one mode each
(CLOCK_MODES), which halves their run.

Run faults-1 (commit 570c97d) ran the faults check alone on 2 jobs and took
988 s. All 11 faults of that commit passed: each check passed on a clean copy
and failed on its damaged copy with the expected line. The clock check took
about 3 minutes for each fault and for each clean mode, and the other checks
under a minute. Run faults-2 (commit 15d151c, with the views check's fault
added) passed all 12 in 920 s on 3 jobs, and the release run signoff-3
(commit 6c4b9d5) caught all 12 again in 638 s on 5 jobs.

The table gives every fault, what it plants and the line that the check
printed for it in run faults-1, and in run faults-2 for the views check.

================  ======================  ==================================  ==================================
Check             Fault                   Planted                             Printed
================  ======================  ==================================  ==================================
Four-state reset  xcheck_dropped_reset    out_count of the egress keeps no    ``XCHECK FAIL 200 of 200 cycles``,
                                          reset on either path (mutant 7      with ``out_count=xxxxxx`` from
                                          drops it on the pop path only)      23.034 ns
Floorplan         floorplan_macro_orient  History macro g_bank[5] mirrored,   ``g_bank[5].u_bank.u_macro in the
                                          N to FN, in the placed DEF          north band is FN, expected N``
Floorplan         floorplan_pin_edge      core_rst_n moved to the south edge  ``core_rst_n is on the south edge,
                                          of the placed DEF                   expected north``
Scan shift        scan_enable_tied        SE of flop 500 of chain 3 tied low  ``SCAN FAIL 2106 errors``, all on
                                          in the final netlist                chain 3
Cells             cells_hold_share        Every hold buffer made a BUFx12f    ``hold buffer area 12.97 %``,
                                          in the routed DEF                   FAIL against 7.0 %
Cells             cells_slvt_share        Every RVT cell made SLVT in the     ``SLVT share 77.77 %``, FAIL
                                          routed DEF                          against 35.0 %
Clocks            clock_insertion         clkbuf_0_core_clk, clkbuf_0__1122_  ``func insertion delay, max
                                          and the first three offset          380.8``, FAIL against 380 ps
                                          buffers of g_bank[13] in RVT
Clocks            clock_skew              The five buffers from               ``func skew without offset
                                          clkbuf_3_0__f__1122_ down to        82.1``, FAIL against 60 ps
                                          clkbuf_leaf_70__1122_ in RVT
Clocks            clock_offset            The four offset buffers of          ``func offset 70 ps
                                          g_bank[0] in RVT                    +60.5..+106.6``, FAIL against
                                                                              70 +- 15 ps
Clocks            clock_port_arrival      clkbuf_0_core_clk and               ``func port-register mean, slow
                                          clkbuf_0__1122_ in RVT              272.0``, FAIL against 250 +- 15 ps
Clocks            clock_slew              clock_offset_5131640, the last      ``shift clock slew, slow 75.5``,
                                          offset buffer of g_bank[6], in      FAIL against 60 ps (fast 40.1 ps
                                          RVT                                 passes)
Hand-off views    lef_pin_off_plan        flit_valid mirrored to the east     ``1 pins off the plan: flit_valid
                                          edge of the LEF view                planned [('west', 'M4')] found
                                                                              [('east', 'M4')]``
================  ======================  ==================================  ==================================

Some damages fail more than the figure that they aim at. The insertion fault
also moves the offset of g_bank[13] to +86.2 ps and both slow mean arrivals
past 265 ps. The skew fault also fails the insertion delay (380.1 ps) and the
offsets (+56.3 to +107.2 ps, and +67.6 ps at ack_good). The port-register
fault fails the slow mean arrival of all registers (272.7 ps) beside the
port-register mean, as any shift of the whole tree does. The offset fault
also fails the slow clock slew (75.5 ps).

The clock faults name the cells of the route-11 layout, and the clock lines
of the table were read on it by running each damage and the clock check by
hand (run clock-2, commit fecf11f). The other lines are those of runs
faults-1 and faults-2. After a new layout the clock faults must be chosen
and measured again, because their instance names change with it.

6.5 RES selects
---------------

RES follows chains of copies inside a sub-window with three selects at
LANES = 4 (Kohala-LZD Specification, section 5). With f the next-slot map,
the last select compares slot x with f^4(x), the second f^4(x) with f^6(x),
and the first f^6(x) with f^7(x). The first select therefore compares a slot
with an earlier one only on a chain of seven hops, and the second only on a
chain of five or more. Such chains need more than four pieces, which means
two groups in one window. The chain units of the overlap case (Testbench
case files, section 2) are built for this. A probe on the RES registers of
the design, outside the bench, counted the sub-windows and slot pairs of the
table in the runs that take the overlap case.

=======  ============  ====================  ==================================
Run      Sub-windows   With a seven-hop      Distinct pairs j > s compared by
                       chain                 the first, second and last select
=======  ============  ====================  ==================================
overlap  4,168         160                   82, 189, 496
cuts     4,259         152                   79, 184, 496
stalls   4,377         158                   82, 189, 496
=======  ============  ====================  ==================================

On the case without the chain units no sub-window of these runs held a chain
longer than three hops, and the first two selects compared no pair.

Mutant 26 of the function run below inverts bit 3 of hop_next[0][10] in the
first select's compare against slot 7, which the tool lists as
hop_next[428] (it counts the flattened array from the last element). Slot
10 then misses the source of slot 7 when f(10) = 7, which reaches an output
byte only through a chain of seven hops whose sixth hop is slot 10. The
overlap run fails on it at core cycle 3,508:

::

    BENCH FAIL: run overlap, 2378.424 ns, core cycle 3508: byte 100543 (flit 1414,
    seq 134, byte 14 of its output) expected 1d seen 00, word of 32 bytes at lane 31

The cuts run fails at cycle 8,944 on the same byte, and the stalls run
passes. Run function-7 (command as in section 5, commit 7f3ecfb) on the
RTL with the RES stage and the chain units caught 30 of 30 mutants and 19 of 20 control
mutants, with mutant 0 set aside by rule and redrawn and control mutant 99
proved equivalent. The control survivor is 105, the be_empty mutant of
section 6.2 under its new number. The runs covered 100% of lines (1,220 of
1,220) and of branches (417 of 417).


7. STATUS clear
===============

STATUS bits 5:0 are write-one-to-clear (Kohala-LZD Interface, sections 7 to
10). The clear came in with release 1.1 as an ECO, whose testbench patch added
the cases of this section; from release 2.0 on they stand in the testbench
itself. The sign-off allows twelve runs, which the other cases already use, so
the directed cases extend the regs and resets runs after their own final
checks, and the random clears go into the random run. The plusargs
+test=status_clear and +test=status_resets run the same directed cases alone
after the power-up resets.

7.1 Clear edge and status model
-------------------------------

The bench reaches no signal inside the design, so it derives every edge from
its own clocks. Rising core_clk edge n lies at 2n+1 half periods and is the
edge that the bench's core cycle count names. The write edge is the cfg_clk
edge at which reg_ack rises for a STATUS write. In a simulation without delays
the first stage of clear_sync takes the toggle at the first core_clk edge
after the write edge, and the clear edge is the second edge after that one. An
injected event (NO_CREDIT, BAD_ACK, BAD_SEQ) sets its sticky bit at the second
edge after the edge that samples its input (Kohala-LZD Interface, section 9).
The first credit after ENABLE rises is granted at the edge after the start
edge, which gives the start edge. A core reset removes every event before the
second edge after its release.

The bench records each event with its edge and each STATUS write with its
clear edge. A bit is expected at 1 when one of its events lies at or after the
last clear edge whose mask holds the bit, and at or after the last start or
core reset. A read shows the core's bits as the status synchronizer took them
two cfg_clk edges before reg_ack rises, or three if it resolved late, so an
event in that window may be seen or not. A directed case places its events by
the same arithmetic before the write is made, and the clear edge found at
reg_ack is compared with the one the events were placed for.

The random run judges every read with the crossing windows instead. Each clear
edge may lie anywhere from the edge above to the last core_clk edge within
2.71 ns of the write edge (Kohala-LZD Interface, section 8). A bit must read 1
when an event of it lies before the read window and no clear of the bit can
fall after that event. It must read 0 when every one of its events lies before
the first possible edge of a later clear. Otherwise it may read either value,
and the final check after the stream uses the same rule.

7.2 Cases
---------

The table gives each case, the run that holds it and the edge that it aims at.
Events are placed by the bench's clock arithmetic and swept over the edges
named, which the bench checks were met. A sweep that misses its target fails
the run.

=====  ======  =============================================================  ===========================
Case   Run     Sequence                                                       Edge aimed at
=====  ======  =============================================================  ===========================
a      regs    Core idle, ENABLE 0. NO_CREDIT or BAD_ACK placed -3 to +3      Clear edge, one edge before
               edges from the clear edge of a write that clears that bit      and one after
               alone, after older events of both bits (14 steps)
b      regs    A read whose reg_req rises at the falling cfg_clk edge where   Fourth cfg_clk edge after
               reg_ack is seen low, after every write of a and d, and after   the write edge
               8 clears in traffic with random out_ready (BAD_ACK and
               BAD_SEQ before each, masks 0x3F, 0x28, 0x08)
c      regs    After the stream, with IDLE read 1 and ENABLE 0, BAD_ACK, a    As b
               write of 0x3F and a read right after it, which must also give
               IDLE 1
d      regs    Write edges 20 ns apart with masks 0x30 then 0x20, 0x20 then   Both clear edges
               0x30, and 0x10 then 0x00. NO_CREDIT placed -1 to +1 edges
               from the first clear edge, BAD_ACK from the second (9 steps)
e      resets  4-cycle core reset released from 12 edges before to 5 after    Fifth edge after the
               the first core_clk edge after the write edge of a NO_CREDIT    release
               clear, BAD_ACK older, NO_CREDIT sampled at the third edge
               after the release (18 steps). The clear edges must fall in
               the reset, between the release and the event, and after it
f      resets  4-cycle cfg reset asserted 0.3 to 4.3 ns after the write edge  First cfg_clk edges of the
               of a BAD_ACK clear, with the toggle even and odd (12 steps),   reset
               2.0 and 6.5 ns after reg_req of a write of 0x3F rose (write
               cut), and alone with the toggle odd, mask 0x30 held and
               NO_CREDIT and BAD_ACK set
g      resets  Both resets at minimum length, asserted 3.5 ns after reg_req   Fifth edge after the core
               of a write of 0x3F rose (write cut) and 0.1, 0.9, 1.7, 2.5     release
               and 4.5 ns after its write edge, with NO_CREDIT at the third
               edge after the core release and a clear written after both
               resets. From power-up, NO_CREDIT at the third edge after the
               core release, read after the first ID read
h      regs    A flit of at most 32 bytes sent with ENABLE 0 and held by      Start edge equal to the
               out_ready low, BAD_SEQ and BAD_ACK older, ENABLE written 1, a  clear edge
               BAD_ACK clear, out_ready raised 0 to 8 edges before the clear
               edge until the start edge meets it, then BAD_ACK one edge
               before and one after the clear edge
Mixed  random  Between traffic blocks, BAD_ACK (40%), BAD_SEQ (30%),          Windows of 7.1
               NO_CREDIT in half the out_ready low spells, and 0 to 3 STATUS
               writes with random masks, chained or 0 to 2 cfg_clk cycles
               apart, 60% of them followed by a chained read
=====  ======  =============================================================  ===========================

7.3 Results
-----------

On the RTL of release 2.0, with the clear and the retry-compare registers in
the block's own sources, run function-5 (commit c12837e, ``make
signoff-function``) passed all twelve runs at 32.00 bytes a cycle, with
lines and branches covered to 100% and 29 of 30 mutants and 19 of 20 control
mutants caught. The survivors are mutants 0 and 104, as below. Run function-4
gave the same figures on the earlier retry compare (commit ff344b7). The
figures that follow come from the ECO's runs of release 1.1.

The sign-off tool ran the ECO configuration with the testbench patch on the
patched copy. Run eco-bench-1 (commit d13c789, ``signoff run
signoff/kohala_lzd_eco.toml --only lock,design,bench -j 3``) passed all twelve
runs. Run eco-function-1 (commit 0789f01, the same command with mutants added,
after the random window was narrowed to the revised interface's 2.71 ns)
passed them again and gave the mutant figures below. The table gives the three
runs that hold the new cases, in run eco-function-1.

======  ======  ===================  =============  ============  ================
Run     Result  Cycles (new from)    STATUS writes  Judged reads  Simulation time
======  ======  ===================  =============  ============  ================
regs    Pass    9,194 (3,156)        47             67            0.25 s
resets  Pass    16,866 (12,325)      48             46            0.49 s
random  Pass    7,244                21             29            0.30 s
======  ======  ===================  =============  ============  ================

In the regs run the start case met the clear edge with out_ready raised one
edge ahead of it. The random run injected 12 events.

With the same bench on the RTL of release 1.0, where a STATUS write clears
nothing, three runs fail and the other nine pass. Four copies of the patched
RTL with a fault in the clear stand in for further bad inputs. None of these
copies is part of the project. The table gives the first line that each failed
run printed.

==============================  ======  ==============================================================
Design                          Run     First failure
==============================  ======  ==============================================================
Release 1.0 RTL                 regs    Core cycle 3,235: "read right after a clear of bit 4 with an
                                        event -3 edges from the clear edge: STATUS sticky bits 30,
                                        expected 20 with 00 free (bits 10 wrong)"
Release 1.0 RTL                 resets  Core cycle 12,412: "core reset released -12 edges from the
                                        write edge, clear edge 10 from the first event: STATUS sticky
                                        bits 10, expected 00 with 00 free (bits 10 wrong)"
Release 1.0 RTL                 random  Core cycle 2,183: "read after a random clear: STATUS sticky
                                        bits 28, expected 00 with 00 free (bits 28 wrong)"
Clear applied after the set     regs    Core cycle 4,076: "read right after a clear of bit 4 with an
                                        event 0 edges from the clear edge: STATUS sticky bits 20,
                                        expected 30 with 00 free (bits 10 wrong)"
Clear applied after the set     resets  Core cycle 13,289: "core reset released -2 edges from the write
                                        edge, clear edge 0 from the first event: STATUS sticky bits
                                        00, expected 10 with 00 free (bits 10 wrong)"
Clear ahead of the core start   regs    Core cycle 8,368: "clear 0 edges from the start edge, BAD_ACK
                                        0 edges from the clear edge: STATUS sticky bits 28, expected
                                        20 with 00 free (bits 08 wrong)"
Mask kept through cfg reset     resets  Core cycle 15,679: "cfg reset with the toggle odd and
                                        NO_CREDIT and BAD_ACK set: STATUS sticky bits 00, expected 30
                                        with 00 free (bits 30 wrong)"
Three-stage clear_sync          regs    Core cycle 4,076, the same line as the clear applied after the
                                        set
Three-stage clear_sync          resets  Core cycle 13,289, the same line as the clear applied after
                                        the set
==============================  ======  ==============================================================

In run eco-function-1 the bench caught 29 of 30 mutants and
19 of 20 in control logic, with one control mutant (99) proved
equivalent and replaced. The survivors are mutant 0 and mutant 104 of release
1.0 (sections 6.1 and 6.2), whose reasons stand. The draw placed one mutant in
lzd_regs (2, clear_seen inverted), and the regs run caught it.


8. Not verified
===============

The bench leaves the following to other checks or leaves them open.

* Gate-level simulation of the synthesized and final netlists, from random and
  all-ones start states, is a separate sign-off step and was not part of the
  function run.
* Scan mode and scan shift are not simulated (scan_mode and scan_en stay 0). The
  four-state reset check and the scan shift simulation are separate scripts
  (Kohala-LZD Specification, section 12).
* Crossings are exercised at eleven fixed cfg_clk phases, without metastability
  injection. Their structure is left to the crossing check of the sign-off.
* Verilator simulates two states, so unknown values in the RTL show only where
  the macro model inverts read data.
* The latency bound is not asserted for flits whose first byte follows a stall.
  The throughput figure is measured on the workload mixes, the
  copy-on-copy flits and the four arrangement streams only, and sustained
  throughput with bank conflicts is not checked.
* The sign-off bench runs the design at LANES = 4 only. LANES = 6 is run by
  ``make bench-lanes6``, outside sign-off and CI, and LANES 2, 3 and 5 are not
  run.
* The instant at which the core counts as empty (IDLE, the start of a
  re-enabled core) is not checked to the cycle, which leaves mutant 106 open.
* The STATUS clear cases take the clear edge of a simulation without delays.
  A late-resolving synchronizer stage, and a write edge in the capture window
  of a reset assertion, are not simulated. The random run's windows allow for
  a late clear edge at its reads, but no run produces one.
* The mutant draw placed one mutant in the clear logic, so the four faulty
  copies of section 7.3 stand in for the rest.
* Streams are decoded with HIST_SIZE 16,384 and 4,096, and in the drains run
  also 2,048. Other values are written and read back in the regs run, but no
  stream is decoded with them.

On the RTL of release 2.1, which cut a window wherever a copy read another copy
of it outside one narrow case, the workload run fails and the other eleven
pass. Its first failure is at core cycle 5,923, "sustained throughput 16.00
bytes per cycle, below 32". Every window of the four arrangement streams
leaves as two words, so each stream runs at half the required rate. The run
prints the lines below.

::

    arrangement 1: flits 2235 to 2634, 800 words in 800 cycles, 16.00 bytes a cycle
    arrangement 2: flits 2635 to 3034, 800 words in 800 cycles, 16.00 bytes a cycle
    arrangement 3: flits 3035 to 3434, 800 words in 800 cycles, 16.00 bytes a cycle
    arrangement 4: flits 3435 to 3834, 800 words in 800 cycles, 16.00 bytes a cycle

On the RTL with the RES stage every run passes, and each stream reads 400
words in 400 cycles, 32.00 bytes a cycle, at LANES = 4 (``make bench``) and at
LANES = 6 (``make bench-lanes6``).

In the resets run the step with both resets together lowers cfg_rst_n at a
falling cfg_clk edge and core_rst_n at the next core_clk edge, so that both
are low before either rises; core_rst_n, four core_clk cycles long, rises
first, after ENABLE has fallen, and the run expects no credit after it. The
resets run passes at LANES = 4 and at LANES = 6 in four states, and at LANES =
4 in two states (runs function-8 and lanes6-2).

A copy of the case in which the copy that makes each arrangement is a literal
of the same length (the first copy in groups 1 and 3, the reading copy in
groups 2 and 4) ran at 400 words in 400 cycles, 32.00 bytes a cycle, for each
stream on the RTL of release 2.1, and the run passed.

Two runs fail on the RTL of release 2.0, and the other ten pass. Each failed
run fails only the check given in the table, which quotes its first failure.

=========  ================================================================================
Run        First failure
=========  ================================================================================
workload   Core cycle 3,320: "sustained throughput 16.00 bytes per cycle, below 32". Every
           window of the copy-on-copy flits leaves as two words.
malformed  Core cycle 3,151: "latency: flit 196 (seq 196) sent at cycle 3138 gave its first
           byte at cycle 3151, bound 3150 (last byte of flit 195 at cycle 3149)". The pair
           with 8 one-byte literals gives flit B's first byte one cycle past B_k, and the
           pair with 12 fails the same way. The pair with 4 passes.
=========  ================================================================================
