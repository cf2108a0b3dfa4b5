==============================================
Run route-10: the ECO stage on release 2.1
==============================================

The run is the layout of run route-9 with the ECO stage after the route stage
(commit bf2b74d). The stages up to global routing were those of route-9,
copied from its clean clone; the route stage ran again at 8 threads, now
writing its database before fill, and the ECO stage (``flow/eco.tcl``) ran on
it. The route stage took 7 minutes and the ECO stage 3.

1. Why
======

Run slack-1 (sign-off's slack check on route-9) read hold +4.9 ps at shift FF
on flit_data[172] into head_entry[172]/D and +5.6 ps on flit_data[88], below
the +6 ps goal. A session of the router of its own on the routed database
read these pins at +7.5 and +6.8 ps at FF, below the 12 ps routed hold
margin, whether both corners or FF alone were loaded, but the route stage's
last hold search, which comes before its last detailed route, had not listed
them. The route stage now writes ``route_base.odb`` before fill; the ECO stage
opens it in a session of its own, extracts the wires, lists every pin below
the routed hold margin at any mode and corner, and puts a hold cell (HB1xp67)
at each one whose setup slack at SS is above the routed setup margin plus
30 ps. It then places and routes the new cells incrementally, fills the
rows and writes the routed layout.

2. Hold cells
=============

The stage listed eight pins, all input registers of the flit ingress. Router
figures are its own extraction, worst of both modes at SS and FF.

=======================================  ==========  ==========  ===========
Pin                                      Hold, FF    Setup, SS   Hold after
=======================================  ==========  ==========  ===========
u_front_end.u_ingress.head_entry[88]/D   +6.83 ps    47.2 ps     see text
u_front_end.u_ingress.head_entry[185]/D  +7.06 ps    64.4 ps     +23.83 ps
u_front_end.u_ingress.head_entry[172]/D  +7.53 ps    68.4 ps     +24.85 ps
u_front_end.u_ingress.head_entry[32]/D   +7.85 ps    61.4 ps     +24.90 ps
u_front_end.u_ingress.in_data[163]/D     +9.27 ps    182.1 ps    not read
u_front_end.u_ingress.in_data[78]/D      +11.43 ps   165.3 ps    not read
u_front_end.u_ingress.head_entry[36]/D   +11.54 ps   56.5 ps     +28.51 ps
u_front_end.u_ingress.head_entry[29]/D   +11.87 ps   48.4 ps     see text
=======================================  ==========  ==========  ===========

The "hold after" column was read in a session of its own on the result of a
first trial with a setup floor of 50 ps. That trial left head_entry[88] and
head_entry[29], and the cells cost 28.6 ps of setup at SS on
head_entry[185]/D (64.4 to 35.8 ps). Sign-off's slack check on that trial
read hold +5.55 ps at shift FF on head_entry[88]/D and nothing else below
+6.88 ps. The floor is therefore the routed setup margin of 8 ps plus 30 ps,
and the stage put a cell at all eight pins.

On the result the router reads setup +7.52 ps and hold +12.01 ps, the
figures of route-9, and lists no pin below the routed hold margin.
Detailed routing of the eight cells left no DRC marker and no antenna fault,
and detailed placement moved no cell.

Cell check on the result: 9,441 hold buffers, 743.1 um2 of 18,528.8 um2 of
standard-cell area (4.01%), and an SLVT share of 28.69%.

3. Sign-off timing (run slack-2)
================================

Run slack-2 is sign-off's slack check alone (``--only slack -j 8``) on the
result. The worst slack of each mode and corner, in ns, from the command's
timing tables:

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +0.016120   +0.024654
func   TT      +0.102238   +0.015425
func   FF      +0.143466   +0.006882
shift  SS      +4.836485   +0.017398
shift  TT      +4.890600   +0.013131
shift  FF      +4.924646   +0.006882
=====  ======  ==========  ==========

The worst hold in both modes at FF is the history macro's write data,
g_bank[6] wdata_in[1] from recent_buffer[48][1], as in run slack-1. The flit
ingress pins now read +17.2 ps (head_entry[172]) and +17.7 ps
(head_entry[88]) at shift FF. The hold goal of +6 ps is met, and its row is
taken off ``signoff/pending``.

4. Not run here
===============

The own clock, spare, scan shift and clear-bound checks, the picture and the
other checks of the sign-off command were not run on this result; the release
run makes them.
