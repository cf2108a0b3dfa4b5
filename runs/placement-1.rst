================================
Run placement-1: first placement
================================

The full-size netlist (104,280 cells, 13,830 registers, LANES = 4) was placed
through detailed placement with scan swapped and stitched (15 core_clk chains
of 917 to 918 flops, one cfg_clk chain of 65). Starting utilization was 60.0%
and 67.3% after placement. The floorplan check passed its 8 rules.

Setup at SS with ideal clocks missed by 80 ps (TNS -16.5 ns). The worst paths
run from the address stage's remainder registers (``bank_rem``, ``bank_dist5``)
to the read stage (``rd_rel``), about 27 logic levels with short wires, so the
cause is the RTL and not the placement. The next groups are the FWD select
(-59 ps), window register into address generation (-49 ps) and the read
select (-47 ps). Macro paths have over 230 ps of slack.

The early sign-off first failed ``constrained`` because the cfg_clk chain's
scan input was timed on core_clk. Its ports are now timed on cfg_clk.

Not run: timing repair after placement, clock tree, routing, GDS.
