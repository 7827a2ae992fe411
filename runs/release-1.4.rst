.. ===========================================================================
.. release-1.4.rst
.. Release 1.4: the held APB request without reset
.. ===========================================================================

===========
Release 1.4
===========

Release 1.4 is the first run of the RTL in which the APB slave's held
request has no reset (e4544d0, design review D15), and the first run from
synthesis of the present flow: every stage times cells with the platform's
Liberty (743db82), the extractions scale capacitance alone, the repair on
the detailed routes runs in two rounds with buffers on slow drivers, and
FIRM cells are freed before legalisation. It was built by `make signoff` at
8 threads (detailed routing at its fixed 14) in a clean checkout of e4544d0
with an empty build folder, in one invocation that started at 20:04 UTC and
was stopped at 01:28 UTC in the second repair round, since no time was left
for the final stage and the sign-off. Commits after e4544d0 change tests,
the Makefile's CI targets and documents only, so the flow's inputs at main
are those of the run.

A clean-clone CI ran beside it twice (aba32da and e13b319, both `ci: 7
passed`), the second under nice; stages 3_place and 5_cts took about
twice their release 1.3 times while the first one ran.

1. Stages
=========

The table below gives each stage's result as its log reports it.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                 140  65,533 cells in synthesis's statistics
3_place               1,798  setup -0.949 ns after repair on the placement
                             estimate
4_scan                   37  8 chains of 814 to 820 flops, 48 lockups
5_cts                 1,794  8 gate copies, trunk repeater at (1830, 1263),
                             26 buffers for far registers; setup -0.675 ns,
                             TNS -247.0 ns; hold +0.075 ns
6_groute_routes         363  overflow 0, 8,100,194 um
6_groute              1,078  before repair -1.813 ns, TNS -1,682 ns; after
                             -0.611 ns, TNS -31.2 ns, hold +0.054 ns in func
                             and +0.080 ns in shift; all nets routed again
                             (overflow 0, 8,241,048 um), 245 jumpers and 235
                             diodes in four antenna rounds
7_droute              3,761  0 violations
7_eco                 6,840  first repair round, section 2; setup -0.511 ns,
                             TNS -12.0 ns, hold +0.080 ns on the flow's view
7_eco2                       second round, section 2; stopped in its detailed
                             routing
=================  ========  ==================================================

The clock stage's setup on the placement estimate is not a forecast of the
routed figure: the run of 4edfdaa from an empty build folder
(runs/eco-7.rst, section 5) read +0.003 ns there and -1.674 ns before the global-route repair. After that repair
release 1.4 reads -0.611 ns (TNS -31.2 ns) against that run's -0.406 ns
(TNS -28.6 ns) and release 1.3's -0.328 ns (TNS -7.4 ns). On the detailed
routes the repair stage read -1.352 ns, TNS -173.2 ns and hold +0.022 ns
(that run: -1.299 ns, TNS -295.7 ns; release 1.3 on the kit's Liberty:
-1.081 ns, TNS -35.0 ns).

On 5_cts.odb the worst pclk path is the scan leg from the decoder branch
into the APB domain, which now enters at u_apb_slave/req_strb[1]'s SCD, one
of the flops that lost its reset. Its path from scan_lockup_1_4 through
four repeaters read -0.37 ns on the placement estimate (one-off report on
5_cts.odb). On the first repair round's extraction it still fails, at
-0.309 ns (one-off report with the flow's func constraints on 7_eco.odb and
its slow SPEF). The latch opens on clk_core's falling edge 2.76 ns down the
decoder branch, and the path runs through four repeaters to a flop whose
pclk arrives 1.14 ns down its tree, behind a load-enable clock gate
(_058688_). In that report 222 endpoints fail: 214 in the matcher (worst
-0.746 ns, from u_detector/report_phase_held[0] to
u_matcher/entry[12].taken), 7 in u_apb_slave, the worst this scan leg, and
one in u_detector. Run eco-8's sign-off had no failing endpoint outside the
matcher.

`flow/lib/congestion_map.py` on the window below u_hist1's south-west pin
corner (1370 to 1510 by 560 to 660 um) gives after the global-route stage
Metal2 at 37.3% of its free tracks, Metal3 at 42.6% with no cell over 90%,
Metal4 at 53.4% and Metal5 at 67.5% with 81 cells over 90% (release 1.3:
42.3%, 45.2%, 54.8% and 69.3%). The map is runs/release-1.4.congestion.png,
and the first repair round's database (7_eco.odb) by unit
runs/release-1.4.units.png.

2. Repair stage
===============

The first round (7_eco) read the detailed routes at setup -1.352 ns, TNS
-173.2 ns and hold +0.022 ns in func. It removed 35 of 563 hold cells
that the extraction does not need. The clock trim took setup to -1.378
ns, TNS -134.4 ns, and left hold at -0.292 ns on the trimmed nets'
estimate. The slow-driver rule found no logic gate over 1 ns on a failing
path. Sizing and pin swaps took setup to -0.540 ns, TNS -12.2 ns, with 86
endpoints failing; hold repair left +0.080 ns in both modes, and after
the repair in shift func read -0.511 ns, TNS -12.0 ns. 547 of 712 hold
cells were taken smaller (11,626.7 to 8,319.0 um2, 12 undone in func).
The round changed 1,514 cells, whose 2,652 nets the global router routed
again, with 1,821 extended-end nets and 189 nets of removed hold cells.
Detailed routing reached 0 violations. The antenna rounds went from 113
nets to 11, 1 and 0, and no facing cut pair of different nets appeared.
The router's last check of the final wires (7_eco.drc.rpt) reported one
marker, a Metal2 minimum-width violation on net _042294_ at (142.9,
1211.6) um, near the west edge; the stage does not stop on it. Release 1.3's
repair stage had left none. The stage took 6,840 s, against 2,756 s in
release 1.3; its four antenna rounds, each of which routes again in
detail, ran from about 23:50 to 00:29 UTC.

The second round (7_eco2) read the first round's routes on their extraction
at setup -0.746 ns, TNS -40.6 ns and hold -0.038 ns, where run eco-8's
second round had read -0.627 ns, TNS -5.4 ns and hold -0.100 ns on eco-6's.
The slow-driver rule again found no gate to buffer, and the wire repair
before it moved setup to -0.772 ns, TNS -62.4 ns (360 endpoints). Sizing
and pin swaps took it to -0.546 ns with 168 endpoints left, hold repair
inserted 16 cells, and after the repair in shift func read -0.567 ns, TNS
-18.0 ns, hold +0.080 ns, on the flow's view (changed nets on the placement
estimate). The worst endpoint was u_matcher/refused_count[4]. The round had
changed 606 cells, whose 1,157 nets the global router routed again, and its
detailed routing of them had come down from 9,999 violations after the
first pass to 81 after the fourth when the run was stopped at 01:28 UTC,
before the round's antenna check.

3. Sign-off
===========

Not run. The run was stopped in 7_eco2 before the final stage, so release
1.4 has no final database, GDS, views or sign-off. The flow's own timing,
which on the same routes equalled the sign-off's in run eco-9, gives the
best forecast: setup -0.746 ns (TNS -40.6 ns) on the first round's
extraction, and -0.567 ns (TNS -18.0 ns) after the second round's repair
with its changed nets on the placement estimate. That is well short of
run eco-8's -0.156 ns on the RTL before e4544d0, whose first round
started from release 1.3's detailed routes (-1.081 ns, TNS -35.0 ns). The
detailed routes read -1.352 ns (TNS -173.2 ns) here, and -1.299 ns (TNS
-295.7 ns) in the run of 4edfdaa, the same flow on the old RTL, so the
present flow's earlier stages start the repair rounds well behind
eco-8's. The RTL change was not separated from this.

4. Own checks
=============

Not run, for the same reason. The four-state reset check passed on this
run's synthesized netlist (1_synth.v, 0 unknown control samples, 2,814 of
6,533 flops unknown after reset, run by hand).

5. Not done
===========

The final stage, GDS, views, the whole sign-off, `--record` and the own
checks on a layout of the present RTL are not done. The one router marker
left by the first round was not looked at. The cause of the slower stages
(3_place and 5_cts about twice release 1.3's times while a CI ran beside
them, 7_droute 3,761 s against 2,256 s, 7_eco 6,840 s against 2,756 s)
was not looked for. The earlier stages' setup margins, which decide
where the repair rounds start, were not revisited.
