.. ===========================================================================
.. route-8.rst
.. Run route-8, design repair aimed at 0.8 ns of slew from placement on
.. ===========================================================================

=======
route-8
=======

Run route-8 took the RTL of route-7 and the flow of 49fa9e2 from synthesis
in a work tree of its own, at 8 threads (detailed routing at its fixed 14),
beside route-7's detailed routing and a CI run. It differs from route-7 in
two changes that came out of route-7's global route (runs/route-7.rst).

- Design repair aims at 0.8 ns of slew, a third of the library's 2.507 ns,
  at placement and in the tree stage as well as on the global routes. In
  route-7 long wires under the library's limit were left unbuffered until
  the global-route stage, which alone took setup from -2.164 to -0.994 ns.
- A load-enable gate whose output reaches more than 50 um gets a buffer
  beside it. In route-8 no gate qualified when the tree stage ran, and on
  the global routes the farthest load of a gate stands 40.7 um away, so
  the change added no cell. Route-7's column gate, which drove 0.42 pF, had
  no counterpart here.

1. Stages
=========

The table below gives each stage's result as its log reports it, with
route-7's figure where it differs. Setup on the global routes is on the
estimate fitted to the sign-off's extraction.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  72  the netlist of route-7
3_place                 407  design repair 2,216 buffers in 759 nets (route-7:
                             1,427 in 221); setup repair ends at +0.017 ns
                             with its 0.1 ns margin (route-7: -0.280 ns)
4_scan                   20  8 chains of 813 to 822 flops, 48 lockups, 195
                             repeaters
5_cts                   531  setup -0.165 ns, TNS -0.5 ns (route-7: -0.572,
                             -78.9); func hold +0.080 ns; shift hold -0.596 ns
                             before repair, +0.075 after; 458 balancing
                             buffers; one EST-0104 renewed
6_groute_routes         174  overflow 0, 7,910,949 um (route-7: 7,797,621)
6_groute                731  before repair setup -2.582 ns, TNS -1,439.6 ns,
                             hold -0.691 ns; design repair 977 buffers in 747
                             nets; after repair setup -0.408 ns, TNS -25.4 ns
                             (route-7: -0.666, -132.0), func hold +0.080 ns,
                             shift hold +0.080 ns, no antenna violation
=================  ========  ==================================================

The worst endpoint after the global-route stage's sizing repair is still a
matcher entry's index register fed from the detector's report
(u_matcher/entry[14].index[2]), with 339 endpoints left by the repair at
-0.436 ns before the shift step.

2. The pin corner
=================

`make congestion` on route-8's global routes counts, in the window 1040 to
1180 by 560 to 700 um at u_hist0's south-east pin corner, 71.1% use on
Metal3 with 33 cells over 90%, against 76.2% and 157 in route-6 (route-7:
69.7% and 28). runs/route-8.congestion.png is the map and
runs/route-8.units.png the placement by unit.

3. Idle ratio, estimated
========================

`scripts/idle_ratio.sh build/pescara_fhr/5_cts.odb` ran on route-8's tree
database, with parasitics estimated from placement and the netlist written
from that database, at low priority beside detailed routing. It reads
20.2% (idle 1.990 mW, sustained 9.871 mW, 99.94% of pins annotated)
against 15%. Route-6's final netlist read 24.7% with extracted
parasitics, so the two figures are not on the same basis, and the check
has to be run on route-8's final netlist.

4. Detailed routing
===================

Detailed routing started at 11:04 UTC from the global-route stage's
database, at 14 threads with the machine otherwise nearly idle. The table
below gives the violations at the end of each round against route-6's.

=====  ========  ========
Round  route-8   route-6
=====  ========  ========
0        96,491   108,776
1        54,577    61,622
2        50,098    57,113
3         5,927     6,509
4         2,181     2,076
5         1,100     1,090
6           783       750
7           591       614
8           501       404
9           443       298
=====  ========  ========

The last round was at 70% of its work with 392 violations at 12:23 UTC
and had not finished when the session stopped, so no routed database and
no violation report exist; the run dies with the session. The early
rounds end about 10% lower than route-6's, the late ones higher, and where
the violations lie, at u_hist0's corner or elsewhere, is not known. The
repair stage, the final stage, the own checks and the sign-off did not
run.

5. Detailed routing again, stopped for route-9
==============================================

In the next session detailed routing started again at 12:51 UTC from the
same global-route database, at 14 threads. Its rounds repeated the first
run's (round 3 ended at 5,925 violations against 5,927). At 13:41 UTC, in
its fourth round, it was stopped for run route-9, which differs from
route-8 only in the tree stage (runs/route-9.rst) and was then the better
candidate for sign-off. Route-8 therefore has no routed database.
