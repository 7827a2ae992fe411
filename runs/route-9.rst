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
