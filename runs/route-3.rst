======================================================
Runs placement-4 and route-3: power grid, port buffers
======================================================

The layout was made again from the power grid on, at commit 4408827, after the
first whole sign-off run (run signoff-1) failed static IR drop and the buffers
at the input ports, and after placement had missed the -34 ps bar. The RTL and
the synthesized netlist are those of the freeze (commit 6ffbe44). Each stage
ran at 8 threads: placement took 78 s, the clock tree 18 s, repair and global
routing 686 s, and detailed routing 81 s.

1. Changes
==========

Power grid
  Over each history macro four pairs of 0.312 um M5 straps take the macro's M4
  supply bars, and 0.544 um M6 and M7 straps  every 4.32 um join them to each
  M8 strap that crosses the macro. The core's M5 straps stand 3.6 um apart
  (5.4 before), and M8 and M9 10.8 um (21.6 before). Trial solutions on the
  placement of run route-2 with the cell powers of run signoff-1 put the cause
  of the 6% drop in two places: each macro's current (about 16 mA) climbed
  through one or two 0.12 um M5 straps and a  few four-row stacks to M8, and
  the cell rows drew through 18 nm M2 rails between M5 straps 5.4 um apart.
  Those trials do not repeat sign-off's own analysis, and read 7.0% where
  sign-off read 6.05% on VDD; with the new grid they read 2.0% on both rails.

Setup repair at placement
  repair_timing runs after repair_design and before legal placement, with
  ideal clocks. Before it the placement read -44 ps (TNS -0.95 ns).

Input port buffers
  Before the repair on the clock tree database, each input port whose net
  reaches a cell other than a buffer or inverter gets a BUFx4 at its pin that
  drives all of its loads, kept from the repair steps. 282 ports took one.

2. Results
==========

=====================================  ==========================================
Quantity                               placement-4 and route-3
=====================================  ==========================================
Placed setup at SS, ideal clocks       +1.5 ps, TNS 0 (run placement-4)
Trial global route at placement        2,605 tracks over the adjusted capacity
                                       in 2,563 gcell edges, none over the real
Setup at global route, after repair    -21.7 ps on three endpoints
                                       (bank_phase[100] to [103]), TNS -37 ps
Routed setup, all modes and corners    +0.3 ps, TNS 0 (router's extraction)
Routed hold, all modes and corners     +9.4 ps
Router DRC markers                     0
Cell area (macros aside)               18,289 um2, 71.6% of the core with macros
Hold buffers, SLVT share               4.14% of cell area, 21.5% of cells
Insertion delay, skew at SS            343.3 ps, 29.4 ps
Macro clock offsets                    +58.0 to +77.9 ps (intent +70)
Mean core_clk arrival, SS and FF       245.5 ps and 155.9 ps; port registers
                                       244.7 ps and 155.8 ps
Clock-pin slew, SS and FF              55.7 ps, 46.8 ps
Scan shift, 16 chains                  pass
=====================================  ==========================================

The global route's repair left three endpoints of the AGEN phase registers at
-21.7 ps; the repair on the routed layout closed them.

3. Risk paths at placement
==========================

``make risk-paths`` reports the worst placed setup path of each of the plan's
four risk paths and of the PRE1 and PRE2 stages, at SS with ideal clocks, on
the placement of run placement-4.

=================================  =========  ============================================================
Path                               Slack      Worst path
=================================  =========  ============================================================
PRE1 (into the pre1 registers)     +48.2 ps   ingress head_entry[194] to parser pre1_next2[69]
PRE2 (into the pre2 registers)     +28.8 ps   parser pre1_next2[125] to pre2_loop_end[7]
Boundary loop (token start)        +96.5 ps   token_start[4] to token_start[3]
Bank address to macro              +250.7 ps  copy_agen bank_word[6][5] to bank 6 raddr_in[5]
Read data to centre                +323.8 ps  bank 3 rdata_out[63] to read_align merged[255]
FWD loop, result to next result    +50.6 ps   result slot 6 byte 4 to result slot 23 byte 4
=================================  =========  ============================================================

The macro paths rest on the macro's typical view with a 10% derate, so they
are estimates.

4. Sign-off checks on the route-3 layout (run check-3)
======================================================

The sign-off command ran its grid, routing, electrical, slack, ir and drc
checks on the routed layout of run route-3, with its own extracted parasitics,
on 4 jobs.

===========  ========  ==========================================================
Check        Result    Figure or failing item
===========  ========  ==========================================================
grid         pass
routing      pass
drc          pass      72 windows
ir           pass      drop 1.66% on VDD and 2.03% on VSS (6.05% and 6.51% in
                       run signoff-1), at most 3%
electrical   pass      every switching input meets a buffer; only the stale
                       pending row of port_buffers failed
slack        fail      setup -1.1 ps in mode func at SS, two endpoints; hold
                       +9.0 ps
===========  ========  ==========================================================

The two failing endpoints were u_front_end.u_rollback.acked_next[2] and its
neighbour, from the input retry_ack_seq[1]. On that path the port buffer, an
RVT BUFx4 kept from repair, took 43 ps at SS, and the capturing register's
clock arrived at 227.7 ps against a reference arrival of 272.2 ps. Sign-off's
figure was 1.4 ps below the router's own (+0.3 ps).

A layout with 5 ps of setup margin in the routed repair alone (commit 54ebc48)
read +1.55 ps at the router, with the same endpoint worst; it was stopped
before sign-off, since its margin came from the repair of other cells around a
buffer that it could not change. The port buffers then became SLVT (commit
857afe0), which run route-4 measures.
