.. ===========================================================================
.. release-1.4.rst
.. Release 1.4: the held APB request without reset
.. ===========================================================================

===========
Release 1.4
===========

Release 1.4 is the first layout and sign-off of the RTL in which the APB
slave's held request has no reset (e4544d0, design review D15), and the
first run from synthesis of the present flow: every stage times cells
with the platform's Liberty (743db82), the extractions scale capacitance
alone, the repair on the detailed routes runs in two rounds with buffers
on slow drivers, and FIRM cells are freed before legalisation.

It was built in one worktree and one build folder, at 8 threads
(detailed routing at its fixed 14), in four make invocations:

1. `make signoff` in a clean checkout of e4544d0 with an empty build
   folder, from 20:04 UTC on 27 December; it was stopped at 01:28 UTC in
   the second repair round's detailed routing (7_eco2), since no time was
   left for the final stage and the sign-off.
2. `make eco2` at 02:25 UTC on 28 December. Every stage's input hashes
   matched, so make ran 7_eco2 alone, whole, from its start.
3. `make signoff` at e4544d0: the final stage, GDS, views, the whole
   sign-off (sign-off A, section 3) and the own checks (section 4), up to
   the idle-ratio check.
4. The worktree moved to 98fd004, which adds the stage 7_fix between
   7_eco2 and 8_final (slew, capacitance and fanout repaired on the
   extraction of the second round's routes) and changes nothing else that
   a stage reads but final.tcl's input. `make fix`, then `make views`, the
   whole sign-off with `--record` (sign-off B) and `make own-checks`.

Invocation 3's view check and a first `make fix` did not count: the view
check's make, started after the worktree had moved, began to build 7_fix
beside `make fix` in the same build folder. Both were stopped, the
partial 7_fix removed, and `make fix` ran again alone (its 7_fix_spef
time, 46 s, is the third in times.txt). Clean-clone CI runs went beside
parts of the run: on aba32da and e13b319 during invocation 1, and on
98fd004 under nice during invocations 3 and 4 (`ci: 7 passed, 0 failed`,
about 65 minutes).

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
7_eco2                5,629  second round, section 2; setup -0.567 ns, TNS
                             -17.8 ns, hold +0.071 ns on the flow's view
7_fix                 1,312  section 2; its extraction 46 s before it
8_final                  80  fill, netlist, abstract, extraction
views                   552  twelve Liberty views and interface
                             constraints, abstract, netlists, GDS
=================  ========  ==================================================

The clock stage's setup on the placement estimate is not a forecast of the
routed figure: the run of 4edfdaa from an empty build folder
(runs/eco-7.rst, section 5) read +0.003 ns there and -1.674 ns before the
global-route repair. After that repair release 1.4 reads -0.611 ns (TNS
-31.2 ns) against that run's -0.406 ns (TNS -28.6 ns) and release 1.3's
-0.328 ns (TNS -7.4 ns). On the detailed routes the repair stage read
-1.352 ns, TNS -173.2 ns and hold +0.022 ns (that run: -1.299 ns, TNS
-295.7 ns; release 1.3 on the kit's Liberty: -1.081 ns, TNS -35.0 ns).

On 5_cts.odb the worst pclk path was the scan leg from the decoder branch
into the APB domain, which now enters at u_apb_slave/req_strb[1]'s SCD, one
of the flops that lost its reset: -0.37 ns on the placement estimate
(one-off report). On the first repair round's extraction 222 endpoints
failed (one-off report with the flow's func constraints on 7_eco.odb and
its slow SPEF): 214 in the matcher (worst -0.746 ns, from
u_detector/report_phase_held[0] to u_matcher/entry[12].taken), one in
u_detector and 7 in u_apb_slave, all seven the SCD of the first APB flop
of a chain behind the decoder branch's lockup latch, the worst -0.309 ns
(scan_lockup_1_4 through four repeaters). The latch opens on clk_core's
falling edge 2.76 ns down the decoder branch, so the timer gives the leg
4.17 ns less that insertion and the uncertainty. The second round's sizing
closed all seven: no u_apb_slave endpoint fails in either sign-off.

`flow/lib/congestion_map.py` on the window below u_hist1's south-west pin
corner (1370 to 1510 by 560 to 660 um) gives after the global-route stage
Metal2 at 37.3% of its free tracks, Metal3 at 42.6% with no cell over 90%,
Metal4 at 53.4% and Metal5 at 67.5% with 81 cells over 90% (release 1.3:
42.3%, 45.2%, 54.8% and 69.3%). The map is runs/release-1.4.congestion.png,
and the final database by unit runs/release-1.4.units.png.

2. Repair stages
================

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
1211.6) um. The stage took 6,840 s, against 2,756 s in release 1.3.

The second round (7_eco2), run whole in invocation 2, gave the same
figures as the stopped attempt at every step that both reached. It read
the first round's routes on their extraction at setup -0.746 ns, TNS
-40.6 ns and hold -0.038 ns (run eco-8's second round: -0.627 ns, TNS
-5.4 ns, hold -0.100 ns on eco-6's). The slow-driver rule found no gate to
buffer, and the wire repair before it moved setup to -0.772 ns, TNS
-62.4 ns. Sizing and pin swaps took it to -0.546 ns, TNS -19.0 ns, hold
repair inserted 16 cells, and after the repair in shift func read
-0.567 ns, TNS -18.0 ns, hold +0.080 ns. 327 of 1,039 hold cells were
taken smaller (13,649.7 to 11,621.2 um2, 25 undone in func), after which
func read -0.567 ns, TNS -17.75 ns, hold +0.071 ns, on the flow's view
(changed nets on the placement estimate). The round changed 606 cells,
whose 1,157 nets were routed again with 1,822 extended-end nets and 196
nets of hold cells; detailed routing went from 9,999 violations after its
first pass to 1,662, 1,264, 81 and 0. One antenna round gave 4 nets a
diode, and the second found none; no facing cut pair. The router's last
check left the same Metal2 marker on _042294_. The stage took 5,629 s.

The flow's view was 0.24 ns short of the extraction: sign-off A read the
final database of these routes at -0.803 ns (section 3), and the 7_fix
stage's own timing on the second round's extraction read the same
-0.803 ns, TNS -37.051 ns, as the sign-off did.

7_fix (98fd004, specification 9.2) read the second round's routes on
their own extraction. repair_design, with the rounds' 10% margins, found
one fanout and four capacitance pins in func and inserted 2 buffers on 5
nets; in shift it found three capacitance pins within the margin and
changed nothing. Timing stayed at -0.803 ns, TNS -37.051 ns, hold
+0.063 ns in func. The two new cells and the marked net _042294_ made 5
nets to route again; detailed routing went from 105 violations to 16, 23
and 0, the antenna and facing-cut round found nothing, and the router's
last check left no marker (7_fix.drc.rpt empty). The same scripts, run by
hand on the same database before 98fd004 was committed, gave the same
figures.

3. Sign-off
===========

Sign-off A is `signoff run` whole (signoff 1.6d) at e4544d0 on the final
database of 7_eco2's routes, in invocation 3. It read SIGNOFF FAIL with 27
checks passed, failed electrical, faults and record, and slack open.

- slack: setup -0.803 ns at slow in func, 210 of 14,517 endpoints, TNS
  -37.05 ns: 209 in the matcher and one in the detector
  (u_detector/payload_pass, -0.080 ns). The worst path runs from
  u_detector/report_phase_held[0] to u_matcher/entry[12].taken. Hold is
  met in every mode and corner, worst +0.058 ns (shift, fast). Typical and
  fast setup: +1.194 and +1.881 ns.
- electrical: one pin over its limit in both modes at slow,
  fanout45002/X (sg13g2_buf_1, added by the second round) at 303.3 fF
  against 300 fF; its net carries antenna diodes, which count as
  capacitance.
- faults: two planted faults could not be judged, since the own check
  that each is planted into fails without it: hold_cells_added
  (check-hold-area) and typical_spef_cut (check-clock-tree); section 4.
- record: setup_slack_ns -0.803 against eco-8's -0.156 in runs/signoff.csv.
- drc, lvs, routing, antenna, ir, power, clocks, corners, constrained,
  sdc, exceptions, macros, gatesim, mutants, rtl, equiv, bench, coverage,
  crossings, grid, structure, size, design, goals, lock, placement and
  parasitics passed. The drc check found no violation, so the router's
  Metal2 marker on _042294_ is not a violation of the kit's deck.

Sign-off B is `signoff run --record` whole at 98fd004 on the final
database of 7_fix's routes, in invocation 4, beside `make own-checks`. It
read SIGNOFF FAIL with 28 checks passed, failed faults and left slack open;
record was not compared, since the run wrote its 16 figures to
runs/signoff.csv.

- slack: setup -0.804 ns at slow in func, 210 of 14,517 endpoints, TNS
  -37.07 ns, the same endpoints as sign-off A (209 in the matcher and
  u_detector/payload_pass at -0.080 ns). Hold is met, worst +0.058 ns
  (shift, fast, into u_host_access/sync_h[1]); func hold +0.063 ns at fast
  and +0.087 ns at slow.
- electrical: passes; 7_fix removed sign-off A's pin.
- faults: the same two planted faults could not be judged.
- drc (no violation; the kit's extra rules and density not run, the SRAMs
  black boxes), lvs, routing, antenna, ir (1.19 mV, 0.099%, at worst on
  VDD), power (4.824 mW in the workload at typical), clocks, corners,
  constrained, sdc, exceptions, macros, gatesim (20 of 20), mutants, rtl,
  equiv, bench, coverage (99.72% and 99.03%), crossings, grid, structure,
  size, design, goals, lock, placement and parasitics passed.

signoff/pending was brought to these results after sign-off B: the slack
row names release 1.4's figures, and rows were added for the two faults
items and for the own clock-tree and hold-area checks. Only `signoff run
--only faults` on the same build has read the new list since: faults
OPEN, both items under their rows. No whole sign-off has read it.

4. Own checks
=============

`make own-checks` ran on the final database of 7_fix's routes (sign-off
A's run of the same checks, on 7_eco2's, gave the same figures up to the
idle ratio; its view check did not count, above).

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
check-scan-flush    pass    8 chains, 6,533 of 6,533 flops shifted, 48 lockup
                            latches, 1,076 cycles
check-reset-x       pass    0 unknown control samples; 2,814 of 6,533 flops
                            unknown after reset
check-clock-tree    fail    clk_core 3.434 ns and 0.978 ns at slow, 0.684 ns
                            of skew at typical, against 3.0 and 0.6 ns;
                            clk_adc 1.527 and 0.151 ns, pclk 1.285 and
                            0.130 ns at slow
check-hold-area     fail    pclk 10.79% (81 cells, 1,163.0 of 10,783 um2)
                            against 8%; clk_adc 1.69%, clk_core 0.85%, no
                            SRAM input cell
check-utilization   pass    61.2% of the core, 42.9% of the free area
check-idle-ratio    fail    17.3% against 15% (idle 1.850 mW, sustained
                            10.722 mW)
check-views         pass    worst difference 0.5 ps in func and 0.8 ps in
                            shift, within 25 ps
==================  ======  ==================================================

clk_core's sink arrivals at slow without derate, by a one-off OpenSTA
session on sign-off A's final database and slow SPEF (the tree is the
same in both), run from 2.456 ns (u_frame_ctrl/frame_number, behind a
load-enable gate) to 3.434 ns (u_host_access/middle_select). 5,194 of
6,020 clk_core sinks are later than 3.0 ns. The matcher's registers
spread from 3.079 to 3.346 ns, u_viterbi's from 2.642 to 3.178 ns, and
the latest sinks are in u_host_access, u_frame_ctrl and u_stream_out,
each behind a load-enable gate's copy. The first round's clock trim had
measured 2.388 to 3.151 ns on its own extraction (7_eco.clock_trim.rpt).
A second one-off session reported the clock path to the latest sink at
slow without derate: the trunk repeater (clkbuf_repeat_clk_core42174,
buf_16) drives 0.548 pF, the first of three delay buffers after it takes
0.692 ns, and four more delay buffers follow the load-enable gate copy
(_069345__part2) before the register; the worst setup path launches
from u_detector through the capture gate at 2.81 ns. Which stage added which delay chain
(the clock stage's balancing or the first round's trim) and why the tree
ends later than on the trim's extraction was not looked for further.
Which paths the
81 pclk hold cells hold was not traced: a listing of hold-cell chains
that end in u_apb_slave found 13 of them between the APB input ports and
their input buffers.

5. Not done
===========

The cause of the later clk_core tree, of the larger pclk hold-cell share
and of the higher idle ratio was not found; nor why the present flow's
detailed routes start the repair rounds at -1.352 ns where release 1.3's
started at -1.081 ns, or why 3_place, 5_cts, 7_droute and 7_eco took
longer than in release 1.3. The RTL change was not separated from the
flow's in any of these. A whole sign-off with the new pending list,
`signoff run --release` and a rebuild of this layout from a clean
checkout of 98fd004 were not run; the stages up to 7_eco2 were built at
e4544d0, whose inputs to them equal 98fd004's.
