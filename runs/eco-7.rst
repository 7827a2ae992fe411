.. ===========================================================================
.. eco-7.rst
.. Runs eco-7 to eco-9: a second repair round
.. ===========================================================================

==========================
Runs eco-7 to eco-9
==========================

Run eco-6 met clk_core's tree with the clock trim in the repair stage but
missed hold at sign-off (-0.100 ns in shift at fast), where the stage's own
timing had read +0.081 ns, and kept its setup miss (-0.627 ns). The runs
below add a second repair round on the extraction of the first round's
routes, and take the flow's timing to the sign-off's.

Each run starts from a copy of eco-6's build folder and runs only the
second round (stage 7_eco2) on eco-6's 7_eco database, then the final
stage. The checkouts of eco-7 and eco-8 are release 1.3's commit with the
repair-stage commits cherry-picked (branches trialE7 and trialE8); stages
1 to 7_eco of those checkouts have eco-6's scripts except the repair
script and the extraction, so the copied 7_eco stamp was written again by
hand and make ran the rest. eco-9's checkout is 18b65d0, whose scripts
were run by hand (section 4). A clean checkout was not built. Detailed routing ran at its fixed 14 threads, the
rest at 8.

1. The flow's timing against the sign-off's
===========================================

On eco-6's repaired routes the second round read setup at -0.835 ns at
slow where the sign-off read -0.627 ns. A one-off study on eco-6's final
database timed the worst endpoints both ways, each in its own OpenROAD
session, and changed one input at a time:

====================================================  ==========  =========
Session (func, slow)                                  Worst (ns)  Shift hold
                                                                  at fast
====================================================  ==========  =========
flow's way: kit Liberty, flow's SPEF                  -0.8350     -0.0892
the platform's Liberty in place of the kit's          -0.6381     -0.0531
the kit's Liberty without capacitance ranges          -0.6379
the sign-off's SPEF in place of the flow's            -0.8235
the slow corner alone                                 -0.8350
the platform's Liberty and the sign-off's SPEF        -0.6274     -0.1002
the sign-off's own report                             -0.6274     -0.1002
====================================================  ==========  =========

Two inputs differ:

- Liberty, 0.197 ns on the worst path. The flow reads the kit's cell
  Liberty (revision 0.1.4), the sign-off the platform's (0.1.3). Their
  tables agree within 0.1%, but the kit's release gives each input pin a
  capacitance range of about 7 to 15%, and OpenSTA takes its top for late
  paths and its bottom for early ones. The kit's file thus reads setup
  0.197 ns and shift hold 0.036 ns worse than the sign-off.
- Extraction, 0.011 ns on the worst path and up to 0.092 ns on others.
  The flow scaled resistance and capacitance by 1.11 and 0.89, the
  sign-off capacitance alone by 1.12 and 0.88 (C_UNIT in its SPEF), with
  the same rules and via resistances. The old scaling made shift hold
  0.047 ns better than the sign-off's.

The two-corner session, the derates, the order of SDC and SPEF and the
placement estimate under the SPEF changed nothing. 554906c gives the
repair rounds and the final stage the sign-off's scaling
(flow/lib/extraction.tcl); the study found the SPEF that it writes equal
to the sign-off's on every net. The Liberty is not changed: it is read
by every stage from synthesis on, so it waits for a run from an empty
build folder. Both differences make the flow pessimistic on setup and on
hold, so its repairs err on the safe side.

2. Run eco-7: the second round
==============================

d80cc93 adds stage 7_eco2: route_spef.tcl extracts 7_eco, and
route_eco.tcl runs again as its second round, without the removal of
spare hold cells and without the clock trim. Its first attempt also let
the setup repair buffer. On the flow's extraction that took the worst
slack from -0.835 to -0.580 ns, but the failing endpoints from 175 to 611
and their total from -25.0 to -51.3 ns, each buffered net then timed on
the placement estimate. It was stopped there, and 554906c keeps the setup
repair to sizing and pin swaps.

The second attempt (2,008 s) read -0.823 ns of setup and -0.034 ns of
func hold on 7_eco's extraction, and -0.138 ns of shift hold at fast on
u_host_access/write_data[30], the path that eco-6's sign-off failed. The
design repair put 38 repeaters on 36 nets, sizing took setup to -0.770 ns
(TNS -5.8 ns), and the hold repairs reached +0.080 ns in both modes. The
hold cells went from 776 to 930; the log's table for the shift repair
shows no buffers although it fixed 142 endpoints. The downsizing took 250
of 930 hold cells smaller (13,012.9 to 11,581.3 um2). 446 cells changed,
and 822 nets on them and 1,910 more were routed again. Detailed routing
left 24 violations after its seven rounds; the antenna rounds routed
again and went from 4 nets to 0, and the sign-off's routing and drc
checks pass.

The whole sign-off (`signoff run` at 6 jobs) and the own checks ran on
its final database:

====================  =====================================  ===================================
Check                 eco-7                                  eco-6
====================  =====================================  ===================================
slack, setup at slow  -0.642 ns, 14 of 14,519 endpoints,     -0.627 ns, 26 endpoints,
                      TNS -4.7 ns                            TNS -5.4 ns
slack, hold           met, +0.051 ns                         -0.100 ns in shift at fast on 44
electrical, antenna   pass, 0 nets                           pass, 0 nets
routing, drc, lvs     pass                                   pass
ir, power             pass, 4.766 mW                         pass, 4.763 mW
faults                pass, 6 of 6                           pass, 6 of 6
record                fail: power 4.766 mW against the       pass
                      recorded 4.671 mW
clock tree (own)      pass, insertion 2.890 ns at slow       pass, 2.945 ns
hold area (own)       pass, pclk 7.35%, block 0.97%          pass, pclk 7.03%
idle ratio (own)      fail, 16.4% (idle 1.798 mW)            fail, 16.4%
====================  =====================================  ===================================

The verdict was SIGNOFF FAIL with 29 checks passed: slack open on setup
alone, and record failed on the power figure, which release 1.3's row in
runs/signoff.csv holds; eco-7 was not recorded. The second round closed
the hold misses that the trim left. The clock-tree figure is read on the
new extraction, whose resistance is nominal at slow.

The worst setup path, from u_detector/report_phase_held[0] into
u_matcher/entry[3].opener[2], loses 0.93 ns on one o21ai_1 (_086848_),
the kit's only size of that cell. Its load is one buf_8 130 um away, but
the route runs round the congestion below u_hist1 and holds 0.16 pF of
wire, 2.50 ns of slew against the 2.507 ns limit. Sizing cannot help it.

3. Run eco-8: slow drivers buffered
===================================

4238472 puts a buf_8 beside each logic gate on a failing setup path whose
output slew passes 1 ns, in both rounds, before the setup repair; the
buffer takes over the gate's loads, and both nets are timed on their
estimate until routed. On eco-7's 7_eco2 database a one-off session of
the stage's timing found that gate alone, and its buffer took the worst
slack from -0.811 to -0.356 ns (TNS -11.1 to -5.4 ns).

Run eco-8 ran the second round with that rule on eco-6's 7_eco (2,390
s), then the final stage, the GDS and the views, the whole sign-off (at 6
jobs) and the own checks. The round buffered two gates, _086848_ and
_077596_, and took the flow's setup from -0.823 to -0.433 ns before its
repair; sizing then left -0.225 ns (TNS -1.6 ns) and the hold repairs
+0.080 ns, and the stage ended with hold at +0.036 ns in its own timing.
The antenna rounds went from 7 nets to 0.

====================  =====================================  ===================================
Check                 eco-8                                  eco-7
====================  =====================================  ===================================
slack, setup at slow  -0.156 ns, 6 of 14,519 endpoints,      -0.642 ns, 14 endpoints,
                      TNS -0.41 ns                           TNS -4.7 ns
slack, hold           met, +0.054 ns                         met, +0.051 ns
electrical, antenna   pass, 0 nets                           pass, 0 nets
routing, drc, lvs     pass                                   pass
ir, power             pass, 4.766 mW                         pass, 4.766 mW
faults                pass, 6 of 6                           pass, 6 of 6
record                fail: power and setup against          fail: power
                      release 1.3's figures
clock tree (own)      pass, 2.887 and 0.521 ns at slow       pass, 2.890 ns at slow
hold area (own)       pass, pclk 7.35%, block 0.97%          pass, pclk 7.35%
idle ratio (own)      fail, 16.4% (idle 1.798 mW)            fail, 16.4%
views (own)           pass, 1.7 ps at worst                  pass, 1.7 ps at worst
====================  =====================================  ===================================

The verdict was SIGNOFF FAIL with 29 checks passed: slack open on setup
alone, and record failed on figures that moved from release 1.3's row.
`signoff run --only size,power,placement,slack --record` and `--only
routing,constrained,exceptions,bench --record` on eco-8's build then wrote
its figures to runs/signoff.csv.

The worst path, u_detector/report_phase_held[0] into
u_matcher/entry[11].state[1] (-0.156 ns), spreads its delay over 47
cell stages of the report compare and the entry update; its largest stage
is a second o21ai_1 (_071617_, 0.48 ns), driving 32 fF at 0.52 ns of
slew, under the rule's limit. Of the five failing paths in the
sign-off's report, four start at the detector's report and one at
u_host_access/time_tol[1], each into the matcher.

4. Run eco-9: the platform's Liberty
====================================

Run eco-9 ran the second round of 18b65d0, which also times the cells
with the platform's Liberty (743db82) and frees FIRM cells before
legalisation (33424f3), on eco-6's 7_eco again: route_spef.tcl,
route_eco.tcl and final.tcl were run by hand at 8 threads in a copy of
eco-6's build, then the sign-off's slack and electrical checks alone (4
jobs). Its netlist is release 1.3's, since synthesis did not run.

The round's first timing read -0.627 ns of setup (TNS -5.385 ns), -0.008
ns of func hold and -0.100 ns of shift hold at fast, the sign-off's
figures on eco-6's final database. It buffered one slow driver (-0.627 to
-0.261 ns), sizing reached -0.038 ns, the hold cells went to 900 (eco-8:
930), 293 of them taken smaller, and the stage ended at -0.031 ns and
+0.052 ns of hold in its own timing. 427 cells changed, the antenna
rounds went from 8 nets to 0, and the router's final check was clean.

====================  =====================================
Check                 eco-9
====================  =====================================
slack, setup at slow  -0.136 ns, 5 of 14,519 endpoints,
                      TNS -0.36 ns, worst
                      u_detector/report_phase_held[0] into
                      u_matcher/entry[11].state[1]
slack, hold           met, +0.055 ns
electrical            pass
====================  =====================================

Three of the five reported paths start at the detector's report and two
at u_host_access/time_tol[1], all into the matcher. The stage's own
timing is now the sign-off's on the routes it starts from; the 0.10 ns
between its closing -0.031 ns and the sign-off's -0.136 ns comes from the
changed nets, which it times on their placement estimate until they are
routed. The other checks were not run on eco-9.

5. What the repository's flow now is
====================================

No run has taken the present flow from an empty build folder. eco-8's
databases up to 7_droute are release 1.3's, and its first repair round is
eco-6's, without the slow-driver rule and with the old extraction
corners. After eco-8 the flow also times every stage with the platform's
Liberty (743db82), which CI's synthesis maps to 64,952 cells where release
1.3's netlist has 64,959, and its legalisation in the repair rounds frees
FIRM cells (33424f3, found in run hub-1); eco-9 ran both in its second
round alone.

A run of 4edfdaa from an empty build folder (`make signoff`, 8 threads)
was started at the end of this work and stopped in its repair stage. It
synthesized 64,952 cells. Its clock stage ended at +0.003 ns of setup and
+0.076 ns of hold; its global routes read -1.674 ns (TNS -842.9 ns)
before their repair and -0.406 ns (TNS -28.6 ns) after it, and the repair
stage read the detailed routes at -1.299 ns (TNS -295.7 ns), against
release 1.3's -2.282 (TNS -328.2), -0.328 (TNS -7.4) and -1.081 ns (TNS
-35.0 ns) on the kit's Liberty. With the platform's Liberty the stages
before the routes see less pessimistic timing and repair less; their
margins were not revisited, and the run was not finished.
