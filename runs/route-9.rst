.. ===========================================================================
.. route-9.rst
.. Run route-9, balancing chains after the clock gates
.. ===========================================================================

=======
route-9
=======

Run route-9 took route-8's netlist, placement and scan database (the
stages up to 4_scan, whose inputs are unchanged, copied with their stamps)
and ran the flow of 6805669 from the tree stage on, in a work tree of its
own at 8 threads (detailed routing at its fixed 14). It differs from
route-8 (runs/route-8.rst) in one change: a balancing chain whose head is
a clock gate stands after the gate, on its output, so that it toggles only
while the gate is open (runs/idle_ratio.rst, section 10).

1. Stages
=========

The table below gives each stage's result as its log reports it, with
route-8's figure where it differs. Setup on the global routes is on the
estimate fitted to the sign-off's extraction.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
5_cts                   667  first setup figure -1.084 ns (route-8: -0.889),
                             worst endpoint a load-enable gate's enable; at
                             the end setup -0.209 ns, TNS -0.97 ns (route-8:
                             -0.165, -0.5); func hold +0.081 ns; shift hold
                             -0.596 ns before repair, +0.081 after; final
                             hold +0.068 ns
6_groute_routes         183  overflow 0, 7,901,164 um (route-8: 7,910,949)
6_groute               1036  before repair setup -3.911 ns, TNS -1,910.5 ns,
                             hold -0.631 ns (route-8: -2.582, -1,439.6,
                             -0.691); design repair 981 buffers in 763 nets;
                             after repair setup -0.428 ns, TNS -15.0 ns
                             (route-8: -0.408, -25.4), func hold +0.082 ns,
                             shift hold +0.081 ns, no antenna violation
=================  ========  ==================================================

The worst endpoint after the global-route stage's sizing repair is the
matcher table's host read (u_matcher/tbl_rdata[30]), with 308 endpoints
left at -0.344 ns before the shift step. The tree stage ran beside
route-8's detailed routing, the global-route stage alone.

`make congestion` on the global routes gives the same whole-die Metal2 to
Metal5 demand as route-8's to within 0.1%. In the window at u_hist0's
south-east pin corner (1040 to 1180 by 560 to 700 um) Metal3 is at 70.4%
with 32 cells over 90% (route-8: 71.1%, 33; route-6: 76.2%, 157).

2. Idle ratio, estimated
========================

`scripts/idle_ratio.sh build/pescara_fhr/5_cts.odb` on the tree database,
with parasitics estimated from placement, reads 11.9% (idle 1.070 mW,
sustained 9.031 mW, 99.94% of pins annotated) against route-8's 20.2% on
the same basis.

3. Detailed routing
===================

Detailed routing ran from 13:42 to 15:31 UTC (6,525 s) at 14 threads,
beside route-10's early stages at low priority. The table below gives the
violations at the end of each round against route-8's first run.

=====  ========  ========
Round  route-9   route-8
=====  ========  ========
0        82,336    96,491
1        55,524    54,577
2        51,226    50,098
3         5,228     5,927
4         2,242     2,181
5         1,218     1,100
6           749       783
7           643       591
8           613       501
9           293       443
10          158   not run
=====  ========  ========

The last round ran on one thread for about 15 minutes at 70% of its work,
as route-8's had, and then ended. Of the 158 violations (105 shorts, 44
metal spacing, 9 cut spacing; 101 on Metal2) one lies in u_hist0's
south-east pin corner, which held 219 of route-6's 240. The rest stand in
two places: 110 just below u_hist1's south-west corner (x 1400 to 1480 um,
y 560 to 650 um), where u_hist1's first pins face the middle channel, and
48 in the middle channel above u_soft1 (x 1100 to 1200 um, y 200 to 500
um).

4. Repair on the detailed routes
================================

The repair stage read 7_droute with its own extraction. Its first timing
in func read setup -0.838 ns, TNS -158.0 ns and hold +0.051 ns, against
-0.428 ns on the global routes with the fitted estimate. Design repair
added 5 buffers, setup repair resized 324 cells and swapped 154 pins, and
hold repair added 8 buffers, which left setup at -0.397 ns, TNS -16.1 ns,
with hold +0.081 ns in both modes. The worst endpoint is the matcher's
detection answer (u_matcher/answer_slot[1]).

The stage routed the 717 nets on its 313 changed cells and 1,822 nets with
extended wire ends again. Its routing stood at 75 violations after round 7
and its eighth round then ran on one thread for over 40 minutes at 40%
without a change, so that run (flow 6805669) was left and the stage was
run again in a work tree of its own with its routing ended at round 7
(87e3bfe, same repair, same figures). The antenna check then found 216
nets over the ratio; each took a diode, and routing them again undid much
of the routing: 14,297 violations after the first round, 409 after the
sixth.
