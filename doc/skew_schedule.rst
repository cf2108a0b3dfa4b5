============================
Kohala-LZD Skew Schedule
============================

The core_clk tree of Kohala-LZD is rooted near the core centre and reaches every
register and history macro clock pin, through the clock gates where a register is
gated. Most sinks are balanced to a common arrival. This schedule lists each sink
that has a scheduled offset, with its path and reason, and the figures measured
on the routed layout.


1. Limits
=========

The tree is held to the limits in the table, at the slow corner (SS, 0.63 V,
100 C) unless the table says otherwise.

===========================================  ===========================================
Quantity                                     Limit
===========================================  ===========================================
Insertion delay at every sink                380 ps or less, scheduled offsets included
Skew among flops with no scheduled offset    60 ps or less
Each scheduled offset                        Within 15 ps of its intent at SS
Port-register arrival                        The agreed figure of section 3, at every
                                             corner
===========================================  ===========================================

Both neighbours balance their core_clk trees to the same insertion figure, so the
cap binds the port registers as much as the rest of the block.


2. Scheduled offsets
====================

An offset is counted from the mean arrival of the flops that have no scheduled
offset, positive when the sink is clocked later. The table lists the offsets in
force.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Sinks
     - Intent
     - Paths
     - Reason
   * - History macro clock pins (rclk and wclk of all 16 macros)
     - +70 ps
     - The write data, write address and enable, and the bank address into
       raddr_in and ren_in gain 70 ps. The macro read data (rdata_out) to the
       read data registers loses 70 ps, and the macro inputs need 70 ps more
       hold.
     - The placed timing with no offset (run placement-2) had the write data
       into the macros 37 ps short, through the write word select behind the
       result register, while the read data had 320 ps to spare at SS. The
       first intent of the plan, the macros 40 ps early, would have taken time
       from the short path, so it was reversed. The tree builder gives each
       macro a leaf buffer of its own for its two 25 fF clock pins, which lands
       the pins 63 to 73 ps after the flops in every trial, so the schedule
       takes 70 ps rather than fighting the tree. Hanging the macros on chosen
       tree nets was tried (run route-1): it reached 20 ps on some macros but
       spread from -5 to +58 ps, and a buffer input on a long upper-level net
       came out at 173 ps of slew.
   * - ack_good clock pin (u_front_end.u_rollback.ack_good, the acknowledgement
       verdict register of the rollback unit)
     - 0 ps
     - retry_ack_valid and retry_ack_seq, from their port buffers through the
       acknowledgement compare against acked_next and the expected sequence
       into ack_good. The input budget counts from the mean arrival, so the
       path keeps it whole.
     - Left to itself, the tree builder hung the rollback unit's registers 30
       to 42 ps early (runs route-4 and route-5). With the capture clock 30 ps
       early the compare, which then ended at acked_next, missed setup by
       22 ps (run route-5). The retry inputs set the worst setup path of the
       block at func SS (+9.8 ps in run signoff-7), so the register is held at
       the mean with a clock buffer of its own.

Offsets are also allowed at the loop registers of the boundary loop and the
window scheduler. None is planned there, and one is added only if the placed
timing shows a need, with its path and reason in the table.

The clock tree stage measures each scheduled sink (the clock pins of one
instance) against the mean arrival of the flops after the tree is built. A sink
that arrives more than 10 ps before its intent gets a BUFx12f in front of its
clock pins, one at a time and up to four. The clock net of each scheduled sink
and its driver are then kept out of timing repair, so that repair cannot move
the offset afterwards.

Before detailed routing, a tree buffer whose loads read above 50 ps of slew at
SS on the global-route estimate takes a BUFx12f, or a BUFx12f repeater beside
those loads where it has one already (``flow/clock_drive.tcl``). This schedules
no offset. In run route-11 it strengthened one leaf. After routing, the ECO
stage gives a clock pin above 57 ps of slew at SS a repeater of its leaf's
cell, placed at the leaf, which then drives that branch alone; in run
route-11 one pin of the result register, whose wire the router had taken
round a detour, took one.


3. Port-register arrival
========================

The port budgets count from the clock arrival at the port registers. For each
corner one arrival figure is agreed with both neighbours, at most 380 ps at SS.
The port registers are balanced to that figure, the SDC times the ports from it,
and the routed mean arrival at the port registers is checked against it. The
reason is that a port is timed against the neighbour's register, not against
this block's own mean. A difference between the two arrivals moves hold and setup
at every port by its full size.

=======  ========================  =========
Corner   Port-register arrival     Tolerance
=======  ========================  =========
SS       250 ps                    15 ps
FF       160 ps                    15 ps
=======  ========================  =========

Each arrival is midway between the early and the late arrival, the way the
port budgets count it. The figures are rounded from the extracted means of
run route-3 (245.5 ps at SS and 155.9 ps at FF), the first routed layout that
measured them, and hold every later layout. The clock check holds two means to
each figure at its corner: that of every core_clk register, from which the SDC
counts the port budgets, and that of the registers on port paths alone.


4. Measured figures
===================

The figures are read from the routed layout of run route-11 with extracted
wires by the project's clock check (run clock-2), which reads the limits, intents and agreed
arrivals from the layout settings and the check's make file. The check reads
each sink's late arrival at SS and at FF. The limits on insertion, skew and
offsets bind at SS only, so the FF figures are given for the neighbours, which
balance their own trees at FF as well. The macro offsets shrink with the tree
at FF.

===========================================  =============================  ==================  ==================
Quantity                                     Limit or intent                SS                  FF
===========================================  =============================  ==================  ==================
Largest insertion delay at any sink          380 ps or less at SS           343.0 ps            223.2 ps
Skew among flops with no scheduled offset    60 ps or less at SS            30.2 ps             18.8 ps
Macro clock pins, offsets                    +70 ps, within 15 ps at SS     +60.5 to +74.1 ps   +39.5 to +52.3 ps
ack_good clock pin, offset                   0 ps, within 15 ps at SS       -4.8 ps             +0.4 ps
Clock-pin slew, both modes                   60 ps or less                  55.1 ps             40.1 ps
Mean arrival, all core_clk registers         Agreed figure (section 3)      249.0 ps            159.0 ps
Port registers (816), mean arrival           Agreed figure (section 3)      248.3 ps            158.8 ps
===========================================  =============================  ==================  ==================
