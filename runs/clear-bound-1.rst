=========================================================
Run clear-bound-1: insertion-delay condition of the clear
=========================================================

``make eco-clear-bound THREADS=4`` ran on the ECO layout of run signoff-5 (the
working build at commit fc34cc1, with the check of the next commit). It
extracted the routed database, read the SPEF back, loaded the func
constraints and both corners, and read::

  corner    cfg_arr       path    setup   core_arr        sum      bound  verdict
  slow         98.3      362.2     23.3      232.0      251.9      678.0  PASS
  fast         61.5      167.2     12.0      152.2       88.5      678.0  PASS
  source: build/eco/pnr/route.odb (extracted, constraints/kohala_lzd_func.sdc)
  CLEAR BOUND PASS

cfg_arr is the late cfg_clk arrival at clear_toggle's clock pin, path the
toggle path from that pin to the data pin of u_clear_sync's first stage,
setup that stage's setup time in the path's check, and core_arr the early
core_clk arrival at that stage's clock pin, all in ps. The toggle path through
six hold buffers equals the same path timed with the views' SPEF
(362.2 ps at SS).

A first version of the check did not read the extraction back and timed the
toggle path at 300.0 ps at SS, without the wires; it was mended before this
run.

The check was seen to fail on two bad inputs:

* On release 1.0's layout, which has no clear logic (``make clear-bound
  CLEAR_DB=build/pnr/route.odb``)::

    CLEAR BOUND FAIL 0 cells match u_regs.clear_toggle*, expected 1

* With the bound lowered below the SS figure (``CLEAR_BOUND=200 make
  eco-clear-bound``)::

    slow         98.3      362.2     23.3      232.0      251.9      200.0  FAIL
    CLEAR BOUND FAIL 1 corners at or above 200 ps

The check is not part of the release run of release 1.1 (commit e262cf3),
which was made before it was written.

Planted fault
=============

The ECO configuration gained a planted fault for the check at commit
6e2b66d: ``clear_bound_no_clear`` puts release 1.0's routed database in
place of the ECO's in the command's copy of the project. Run faults-2 ran the
faults check alone on the working build
(``signoff run signoff/kohala_lzd_eco.toml --only faults -j 5``, 454 s) and
read ``PASS faults 17 of 17 items passed``.
