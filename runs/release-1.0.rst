.. ===========================================================================
.. release-1.0.rst
.. Release 1.0: the trials that chose its flow changes, and its clean run
.. ===========================================================================

===========
Release 1.0
===========

Release 1.0 is a clean checkout of ca5d358 with an empty build folder,
built by `make signoff` at 8 threads (detailed routing at its fixed 14).
Its RTL and synthesized netlist are route-12's. Its flow adds three
changes to route-12's, each chosen in a trial on route-12's own
databases (section 1). This record holds the trials; the run's results
are added when it ends.

1. Trials on route-12's databases
=================================

Each trial was a copy of route-12's build folder in a worktree of its own,
rebuilt by make from the stage that its change touched to the end of the
global-route stage, and judged there. The figures are the stage logs' own
(placement estimate up to the clock stage, fitted global-route estimate
after it) and `flow/lib/congestion_map.py` on the window below u_hist1's
south-west pin corner (1370 to 1510 by 560 to 660 um).

=====  =====================================  =======  ==============================================================
Trial  Change                                 Threads  Result
=====  =====================================  =======  ==============================================================
A      load-enable gates split where their    8        8 gate copies; clock stage 1,778 s; clk_core latest sink in
       registers lie over 800 um apart; APB            the stage's latency report 3.24 ns (route-12: 3.61); setup at
       scan leg two chain cells shorter; hold          the end of the clock stage -0.374 ns, TNS -83.4 ns (route-12:
       cells removed on the routes where not           -0.605, -32.1); shift hold cells 351 (401); global-route
       needed (9621a51)                                stage -0.692 ns, TNS -215.4 ns, hold +0.082 ns (route-12:
                                                       -0.481, -97.9); window Metal3 107.4%
B      Metal3 at half its tracks in 1370 to   4        routes 8,020,353 um (route-12: 7,901,647), overflow 0;
       1510 by 560 to 646 um in every global           global-route stage -0.496 ns, TNS -118.5 ns, hold +0.081
       route (82fc630)                                 ns; window Metal3 58.7% with 14 cells over 90% (route-12:
                                                       105.7%, 226), Metal5 90.7% (69.4%); the stage's
                                                       incremental routes ended twice with GRT-0115 (congestion
                                                       left to detailed routing)
B0     as B, with Metal2 at 0.60 and Metal4   4        stopped in global routing: the region adjustment raised
       at 0.40 as well                                 Metal2's resources over the die from 469,286 to 1,385,338
                                                       and Metal4's from 667,452 to 1,583,422, and the routes
                                                       grew 2.5%
C      the design routed again in full after  3        routed again -0.800 ns, TNS -610.8 ns, hold -0.579 ns;
       design repair in the global-route               after the timing and hold repairs -4.535 ns; stopped
       stage
D      A with the matcher's branch two delay  4        matcher registers 3.010 -> 3.269 ns; clock stage -0.142 ns,
       cells after the level (ca5d358)                 TNS -8.7 ns; global-route stage -0.516 ns, TNS -67.7 ns
                                                       (625 endpoints, all u_detector into u_matcher), hold +0.082
                                                       ns; window Metal3 107.4%
=====  =====================================  =======  ==============================================================

A and D without B leave the corner as route-12 had it (Metal3 at 107.4%
of its free tracks in the window), so B's adjustment and not the clock
changes clears it. On D's global routes the worst detection path launches
at 2.628 ns from u_detector/report_phase_held[0] and captures at 2.534 ns
at u_matcher/entry[10].state[1], 0.09 ns apart, where route-12's sign-off
read 0.31 ns; its data path takes 8.29 ns. The release takes A, B and D.
C was not taken.
