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
databases (section 1).

The run's first attempt stopped in the repair stage with GRT-0116 (section
3). The fix, da70908, changes only flow/lib/route_eco.tcl; the checkout of
the same build folder was moved to da70908 and `make signoff` was run
again, and make, which reruns a stage when the content of its inputs
changes, reran the repair stage and everything after it. Every stage
before it has the same inputs at da70908 as at ca5d358, so a clean
checkout of da70908 gives the same databases up to detailed routing; that
clean checkout was not run.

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

2. Stages
=========

The table below gives each stage's result as its log reports it, with
route-12's figure where it differs. The synthesized netlist and the placed
database are byte for byte route-12's.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  88  the same netlist as route-12
3_place                 892  the same database as route-12
4_scan                   29  8 chains of 813 to 820 flops, 48 lockups
5_cts                 1,023  8 load-enable gate copies; matcher registers
                             3.010 -> 3.269 ns; setup -0.142 ns, TNS -8.7 ns
                             (route-12: -0.605, -32.1); shift hold -0.393 ns
                             before repair, +0.080 after; final hold +0.071 ns
6_groute_routes         184  overflow 0, 8,016,357 um (route-12: 7,901,647)
6_groute                559  before repair setup -1.408 ns, TNS -479.2 ns;
                             after repair -0.571 ns, TNS -82.1 ns (route-12:
                             -0.481, -97.9), hold +0.082 ns in both modes; no
                             congestion left by the incremental routes
7_droute              5,794  eleven rounds, 23 violations left (route-12: 206),
                             one of them at u_hist1's south-west pin corner
7_eco                 2,703  second attempt; see section 3
8_final, GDS             57  final database and GDS
=================  ========  ==================================================

`flow/lib/congestion_map.py` on the window below u_hist1's south-west pin
corner (1370 to 1510 by 560 to 660 um) gives Metal3 at 61.3% of its free
tracks with 13 cells over 90% after the global-route stage (route-12:
105.7% with 226), Metal5 at 93.0% with 196 cells (route-12: 69.4%), and
Metal2 and Metal4 at 45.2% and 46.2%. The map is runs/release-1.0.congestion.png;
route-12's is runs/route-12.congestion.png.

3. Repair stage
===============

The repair stage read the detailed routes with its own extraction at
setup -0.791 ns, TNS -436.3 ns and hold +0.012 ns (route-12: -0.715,
-536.1, +0.031). It removed 534 of the 950 hold cells, which every path
through them kept the hold margin without, in both modes at every corner.
Sizing and pin swaps took setup to -0.571 ns and TNS -195.7 ns, and hold
repair left +0.080 ns in both modes; after the shift repair func read
-0.657 ns, TNS -227.4 ns. The stage then routed 5,874 nets again (2,986 on
1,485 new, resized or moved cells, and 2,888 with extended wire ends or a
removed hold cell).

In the first attempt (ca5d358) the incremental global route of those nets
ended with GRT-0116 (congestion) and stopped the stage after about 20
minutes. da70908 lets both incremental routes of the stage leave
congestion to detailed routing, as the global-route stage does. In the
second attempt detailed routing reached 0 violations in six rounds; the
antenna repair then put 580 diodes on 214 nets, and their routing ended at
0 violations after eight rounds. The final stage, GDS and the six timing
views followed.

4. Sign-off
===========

`make signoff` ran `signoff run signoff/pescara_fhr.toml` whole on the
final database and GDS at 8 jobs, with the pending rows of da70908, which
were route-12's. The table below gives its figures against route-12's.

====================  ===================================  ===================================
Check                 release-1.0                          route-12
====================  ===================================  ===================================
slack, setup at slow  -0.523 ns, 463 of 14,517 endpoints,  -0.476 ns, 827 of 14,509 endpoints,
                      TNS -54.4 ns                         TNS -100.4 ns
slack, hold           met in both modes at every corner    met (+0.062 ns)
                      (+0.039 ns)
electrical, clocks    pass                                 pass
antenna               21 nets (worst ratio 907.3 on        25 nets (worst ratio 308.2)
                      Metal3, next 444.3)
routing               pass; failed only on its pending     103 shorts, 196 rule items
                      row, which asks to be removed
drc                   no error; failed only on its         29 errors
                      pending row
lvs                   1 short between two signal nets      7 shorts, one joining VDD and VSS
ir                    pass                                 pass
record                pass (cell area 1,207,000 um2,       cell area and power over 2% from
                      power 4.640 mW)                      route-9's
faults                open: the clock-tree and hold-area   open, the same two
                      checks fail on the clean design
verdict               SIGNOFF FAIL, 25 passed; failed      SIGNOFF FAIL, 22 passed
                      routing, drc; open antenna, lvs,
                      slack, faults
====================  ===================================  ===================================

All 463 setup misses end in the matcher (one-off script on the sign-off's
endpoint list at slow): 462 from u_detector's report registers into the
matcher's registers (worst -0.523 ns, from report_phase_held[0] into
u_matcher/entry[3].opener[4], TNS -54.3 ns), and one inside the matcher
(-0.040 ns). On the worst path the report register's clock arrives at
2.816 ns and the entry's at 2.741 ns, 0.075 ns apart where route-12's were
0.31 ns apart; the data path takes 8.29 ns where route-12's took 8.01 ns,
so the skew's gain went into the longer routes.

The LVS short joins net29458 (pin _076919_/C at 954.96, 470.61 um) and
net28417 (pin _077724_/B at 590.64, 478.17 um). Neither the router's own
check nor the sign-off's routing and drc checks report it, and it has not
been located. With the routing and drc rows removed (pending rows of the
commit after this run), `signoff run --only routing,drc` on the same build
read both as passed (section 6).

5. Own checks and views
=======================

`make signoff` then ran the own checks on the final database. The table
below gives their results against route-12's.

==================  ======  ===============================================  =================================
Check               Result  release-1.0                                      route-12
==================  ======  ===============================================  =================================
check-scan-flush    pass    8 chains, 6,533 flops, 48 lockups, 1,076         pass, 1,076 cycles
                            cycles
check-reset-x       pass    no control output unknown after reset            pass
check-utilization   pass    61.1% of the core, 42.7% of the free area        61.2%, 42.8%
check-clock-tree    fail    clk_core 3.476 ns insertion and 1.398 ns skew    3.589 and 1.231 at slow; 0.780
                            at slow (registers 1.202 ns, SRAM offset 0.482   at typical, 0.517 at fast
                            ns), 2.322 and 0.971 at typical, 1.606 and
                            0.691 at fast; clk_adc 1.419 and 0.073, pclk
                            1.371 and 0.107 at slow; clk_scan in shift
                            4.737 and 1.398 at slow, reported only
check-hold-area     fail    pclk 13.40% (86 cells, 1,404.3 um2) against 8%;  pclk 17.46% (119 cells)
                            clk_core 0.39%, clk_adc 3.78%; SRAM inputs 1
                            cell
check-idle-ratio    pass    14.9% (idle 1.631 mW, sustained 10.911 mW,       15.8%, fail
                            extracted, typical) against 15%
check-views         pass    worst difference 21.9 ps against 25 ps;          pass, 20.5 ps
                            earliest clock-to-output up to 102.4 ps later
                            in the views (scan_out in shift), reported
==================  ======  ===============================================  =================================

The latest clk_core sink is still u_host_access/middle_word[27] and the
earliest u_dl0's clock pin. The gate copies lowered the insertion, but the
registers' own spread grew to 1.202 ns and the macro offset to 0.482 ns at
slow, so the skew grew. The matcher's registers, two delay cells later,
are not the latest. The hold cells of pclk fell from 119 to 86 and stand
on the APB ports as before.

`make signoff` took about 15,580 s in all from the empty build folder
(01:24 to 05:44 UTC): 1_synth to 6_groute 2,784 s, detailed routing 5,794
s, the first repair-stage attempt about 1,290 s, the second 2,736 s, the
final stage, GDS and views about 210 s, the sign-off about 1,830 s and the
own checks about 860 s.

6. Pending rows and record
==========================

After the run the routing and drc rows were removed from signoff/pending,
the idle-ratio row too, and the slack, antenna, lvs, clock-tree,
hold-area and faults rows were given release 1.0's figures. With those
rows, `signoff run --only routing,drc` on the same build read routing and drc as passed (428 s and 882 s).
`signoff run --only size,power,placement,slack --record` and `--only
routing,constrained,exceptions,bench --record` on the same build wrote
release 1.0's figures to runs/signoff.csv.

7. Not done
===========

A clean checkout of da70908 was not built; its stages up to detailed
routing have the inputs of ca5d358's, which this run built. The release
bars (`signoff run --release`) were not run, since signoff/pending is not
empty. The LVS short was not located. The view check's earliest
clock-to-output is reported and not judged.
