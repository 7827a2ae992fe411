.. ===========================================================================
.. route-10.rst
.. Run route-10, the matcher's table request registered, to global route
.. ===========================================================================

========
route-10
========

Run route-10 took the RTL of 59bbc6e, in which the matcher registers the
host's table request before the access (runs/rtl_freeze.rst), through the
flow of 6805669 from synthesis to the global-route stage, in a work tree of
its own at 8 threads and low priority beside route-9's detailed routing and
repair. It was judged at global route and not routed in detail.

1. Stages
=========

The table below gives each stage's result as its log reports it, with
route-9's figure (the RTL before the change, same flow) where it differs.
The stage times are longer than route-9's because the run shared the
machine at low priority.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                 109  matcher 28,354 cells (route-9: 27,673)
3_place                 950  setup repair ends at -0.383 ns at
                             u_matcher/answer_slot[0] (route-8's placement,
                             which route-9 shares: +0.017 ns)
4_scan                   27  8 chains of 821 to 827 flops, 48 lockups
5_cts                  1718  setup -0.538 ns, TNS -91.7 ns (route-9: -0.209,
                             -1.0); func hold +0.081 ns; shift hold -0.405
                             ns before repair, +0.081 after
6_groute_routes         345  overflow 0, 8,231,097 um (route-9: 7,901,164)
6_groute               1024  before repair setup -2.974 ns, TNS -2,288.6 ns;
                             after repair setup -1.434 ns, TNS -624.5 ns
                             (route-9: -0.428, -15.0); hold +0.080 ns in both
                             modes
=================  ========  ==================================================

2. Paths
========

The table below gives the worst setup endpoints of the two kinds at slow on
each run's tree database, timed with parasitics estimated from placement
(report_checks on 5_cts.odb, one-off script).

=======================================  ==========  ==========
Endpoint class                           route-9     route-10
=======================================  ==========  ==========
table read, u_matcher/tbl_rdata          +0.15 ns    +1.51 ns
detection update, u_matcher/entry chan   +0.07 ns    -0.21 ns
detection answer, u_matcher/answer_slot  +0.16 ns    -0.51 ns
=======================================  ==========  ==========

The table read gained 1.36 ns, as intended, and no longer comes near the
worst endpoints. The detection paths, from the detector's report registers
through the compare and select over the 24 entries into the answer and the
entry fields, lost up to 0.67 ns. Their logic is untouched by the change;
route-10's placement put 4% more wire on the die and the report's path
through 35 stages of logic with several long wires (one buffer stage of
0.525 ns). With one placement of each netlist, the loss can't be split
between the 71 new registers and the placer's spread, and it shows that
the detection paths swing by more than half a nanosecond from one
placement to the next.

3. Pin corner
=============

In the window at u_hist0's south-east pin corner Metal3 is at 71.9% with
52 cells over 90% (route-9: 70.4%, 32).

4. Not done
===========

The run was not routed in detail, since its setup on the global routes
was a nanosecond behind route-9's. No idle ratio, clock-tree figure or
sign-off was taken on it.
