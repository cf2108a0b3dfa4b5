============================
Kohala-LZD Skew Schedule
============================

The core_clk tree of Kohala-LZD is rooted near the core centre and reaches every
register and history macro clock pin, through the clock gates where a register is
gated. Most sinks are balanced to a common arrival. This schedule lists each sink
that is clocked apart on purpose, with its path and reason, and the figures
measured on the routed layout.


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
offset, negative when the sink is clocked earlier. The table lists the offsets
planned so far.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Sinks
     - Intent
     - Paths
     - Reason
   * - History macro clock pins (rclk and wclk of all 16 macros)
     - -40 ps
     - The macro read data (rdata_out) to the read data registers in the centre
       gains 40 ps. The bank address registers to raddr_in and ren_in, and the
       write address, data and enable into the macro, lose 40 ps.
     - Lends read data time from the bank address path. The read path carries
       the 240 ps macro access and up to 60 ps of wire to the centre. The early
       clock also covers 40 ps of the 50 ps hold that the macro inputs need. Both
       figures rest on the macro's typical view and are estimates.

Offsets are also allowed at the loop registers of the boundary loop and the
window scheduler. None is planned there, and one is added only if the placed
timing shows a need, with its path and reason in the table.


3. Port-register arrival
========================

The port budgets count from the clock arrival at the port registers. For each
corner one arrival figure is agreed with both neighbours, at most 380 ps at SS.
The port registers are balanced to that figure, the SDC times the ports from it,
and the routed mean arrival at the port registers is checked against it. The
reason is that a port is timed against the neighbour's register, not against
this block's own mean. A difference between the two arrivals moves hold and setup
at every port by its full size. The figure is agreed before the tree is built.


4. Measured figures
===================

The figures are read from the routed layout by the project's own script. No
layout has been routed yet, so every measured cell of the table reads not
measured.

===========================================  =============================  ============  ============
Quantity                                     Limit or intent                SS            FF
===========================================  =============================  ============  ============
Largest insertion delay at any sink          380 ps or less at SS           not measured  not measured
Skew among flops with no scheduled offset    60 ps or less                  not measured  not measured
Macro clock pins, mean offset                -40 ps, within 15 ps at SS     not measured  not measured
Macro clock pins, worst offset               Within 15 ps of -40 ps at SS   not measured  not measured
Port registers, mean arrival                 Agreed figure (section 3)      not measured  not measured
===========================================  =============================  ============  ============
