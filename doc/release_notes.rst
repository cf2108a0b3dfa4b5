=================================
Kohala-LZD Release 1.0 Notes
=================================

1. Release
==========

Release 1.0 of Kohala-LZD is the layout of run route-4 with the hand-off views
of the Kohala-LZD Integration Notes, section 10, at commit 6c4b9d5. It was
signed off by run signoff-3, the whole sign-off with the release bars, made by
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build
folder. The run read **SIGNOFF PASS**, with 30 checks passed, frozen, antenna, rebuilt
and levels not applicable, and nothing open in the pending list. Every own
check passed in the same run.

The RTL is unchanged since commit 6ffbe44 and the layout since commit 857afe0.
The clean clone rebuilt the layout of run route-4 byte for byte. Between run
route-4 and the release, the hand-off views, the project's own checks and
their planted faults, the testbench (the drains run) and the documents changed.


2. Signed off
=============

The sign-off run judged the groups in the table, in both modes (func and shift)
and at every corner, with its own extracted parasitics.

==================  ==============================================================
Group               What was judged
==================  ==============================================================
Function            Twelve testbench runs at 32.00 bytes a cycle, line and branch
                    coverage, and the mutants (29 of 30 and 19 of 20 caught)
Logic               Equivalence of the RTL, the synthesized and the routed
                    netlist, gate-level simulation, structure and crossings
Timing              Setup (+4.6 ps) and hold (+3.2 ps) in both modes at SS, TT
                    and FF, electrical limits, the constraints and their
                    exceptions, clock ports
Layout              Placement, the power grid, routing, static IR drop (1.63%
                    VDD, 2.23% VSS), power (245.5 mW), DRC on the command's
                    window sample, and LVS
Project             The lock, the goals (throughput and the frozen outline at
                    33,685.6 um2), the 12 planted faults of the own checks, and
                    the record of the main figures
==================  ==============================================================

The project's own checks ran after the sign-off command on the same build: the
four-state reset check, the floorplan check, the scan shift simulation through
16 chains, the cell check, the clock check and the views check. Each of them has
a planted fault that the faults check saw fail.


3. Figures that rest on estimates
=================================

The history macro comes with a typical timing view only, which serves both
corners with a derate, and states no power of its own beyond that view. Every
figure that depends on the macro is therefore an estimate: the timing of paths
into and out of the macros in the sign-off slack and in the timing models, the
macro power (177.4 mW of 245.5 mW), and the static IR drop, which follows the
macro current. The clock tree figures of the Kohala-LZD Skew Schedule are read
with the router's extraction, not with that of the sign-off command.


4. Not run
==========

The following were not run for this release:

* DRC on the whole die. The sign-off deck ran on 72 of 357 windows of 10 um,
  the command's own sample for an ASAP7 die of this size. The router's own
  check found no violation over the whole die (run route-4).
* Timing of the scan capture cycle (scan_mode 1, scan_en 0), which neither
  constraint mode covers, and test pattern generation.
* The two protocol models inside CI. They run by ``make model`` only.
* A bounded formal comparison of mutant 104 against the design.
* A read-back of the hold arcs of the timing models, of the parasitic values in
  the SPEF, and of the exceptions in the written SDC (Kohala-LZD Integration
  Notes, section 10).


5. Known weaknesses
===================

The table lists the weaknesses known at release, with their state.

==========================================  =========================================================
Weakness                                    State
==========================================  =========================================================
Setup margin +4.6 ps on the retry           Met. Cause and remedy in the record of run signoff-3,
acknowledgement inputs                      section 3
Hold margin +3.2 ps on scan_in[9] in shift  Met. The routed repair keeps no hold margin. Cause and
mode at FF                                  remedy in the same section
Mutant 104 (core empty one cycle early      Survives the drains run. It differs at the ports only in
after a replay)                             a cycle that the specification leaves open
Mutant 0                                    Survives, argued invisible at the ports
rtl check                                   10 of 47,449 compare points rest on random cycles; the
                                            equivalence proof of the routed netlist is complete
Minimum period in the func SS model         685.6 ps, above the period, not traced
Arcs to scan_out in the func models         Kept by the model writer; the chip must cut them
Planted clock and cell faults               Hold the instance names and figures of the route-4
                                            layout, and must be measured again after a new layout
==========================================  =========================================================

The figures of these notes are from run signoff-3 unless another run is named.
