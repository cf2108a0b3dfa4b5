====================================================
Run views-2: minimum period of the timing models
====================================================

The func SS timing model of release 1.0 stated a minimum period of 685.6 ps on
core_clk, above the 678 ps period. The session that writes the model (the SS
libraries, the router's SPEF and the func constraints without driving cells)
was run again at commit cd865f2 with 2 layout threads, and
``report_clock_min_period`` gave the same 685.59 ps. It comes from one path::

  Startpoint: u_front_end.u_parser.pre1_next2[182]$_DFF_P_
  Endpoint:   u_front_end.u_parser.pre2_loop_end[1]$_DFF_P_
           -7.591   slack (VIOLATED)

678 + 7.591 gives 685.591 ps. The session's own delay calculation reads this
path 7.6 ps short, where sign-off reads +33.6 ps on the same endpoint. The
macro's clock pin (157 ps), pulse width (+202 ps) and the uncertainty, counted
once, were ruled out, each by a run of its own. The cause of the cell delay
difference between the two timers was not traced.

Every model now states the signed-off period of each clock as its minimum
period, and its port arcs are unchanged byte for byte. The views check reads
every minimum period and fails one above its clock's period. On the release
1.0 models it printed::

  FAIL func slow period core_clk rise_constraint 685.59 ps above the 678 ps period
  VIEWS CHECK FAIL 1 of 19: func slow period

and on the new ones ``VIEWS CHECK PASS``. The cfg_clk figure that the writer
gave (877 ps) was not traced to a single path.
