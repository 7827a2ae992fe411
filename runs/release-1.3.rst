.. ===========================================================================
.. release-1.3.rst
.. Release 1.3: the reworked clock stage routed and signed off
.. ===========================================================================

===========
Release 1.3
===========

Release 1.3 is the first run to GDS of the clock stage of a7a42e9 (trial K
in runs/release-1.2.rst). Its RTL and synthesized netlist are those of
releases 1.0 to 1.2. It was built by `make signoff` at 8 threads (detailed
routing at its fixed 14) in a clean checkout with an empty build folder,
in two invocations on the same build folder:

- The first, at c5676d9 (main after release 1.2), built stages 1 to
  6_groute and stopped at the start of detailed routing (section 1).
- The checkout then moved to 9bc2f87, which routes every net globally
  again after the repairs on the global routes, and `make signoff` ran
  again. It rebuilt 6_groute and 7_droute, and kept the earlier stages,
  whose inputs had not changed.
- During detailed routing the checkout moved to 14954bd, which takes hold
  cells smaller in the repair stage (section 2), before that stage
  started. It built 7_eco onwards, the views, the sign-off and the own
  checks.

Each commit changes only the scripts of the stages that it rebuilt, so a
clean checkout of 14954bd runs the same scripts on the same inputs at
every stage. It was not run to confirm that it gives the same databases.

1. Detailed routing refused the global routes
=============================================

The first attempt stopped at the start of detailed routing:

::

    [ERROR DRT-0352] Input route guides are congested.

The global-route stage routes the nets of each repair incrementally and
leaves any congestion to detailed routing. With a7a42e9's clock stage, the
incremental routes after the setup repair and after the shift hold repair
both ended over capacity (GRT-0115), as they had in trial K, which was
never routed in detail. OpenROAD marks the guides of such a route as
congested, and its detailed router stops on any marked guide: 18,188
guides of 1,027 nets carried the mark (one-off odb script). A full global
route of the same repaired database left no overflow on any layer (246 s
at 8 threads).

9bc2f87 therefore routes every net globally again once the repairs are
done, before the antenna repair. Where an incremental route later leaves
congestion (the diodes and jumpers here, the repair stage's routes), the
marked guides are written again without the mark (flow/lib/guides.tcl),
so that the congestion is left to the detailed router, as those stages
intend. In release 1.3 no guide was left marked after the antenna repair.

2. Hold cells of pclk
=====================

Release 1.2 left the cause of pclk's hold cells open. One-off scripts on
the final databases of releases 1.1 and 1.2, timed in shift at fast on
their extraction, found two causes for the APB registers' later arrival:

- The clk_scan trunk from the port to the scan legs (wire42351 to
  load_slew7335) is buffered by design repair, not by the clock stage.
  Release 1.1's global-route repair had put a repeater on it; release
  1.2's had not, and its 0.54 ns slew at load_slew7335 made the trunk
  0.14 ns slower. The trunk is common to both legs, but the slower slew
  also slowed the first chain cell, so the fourth chain cell's removal
  gained only 0.036 ns in place of 0.055 ns.
- The clk_core tree from its mux to the register that the port budgets
  reference came 0.075 ns faster on release 1.2's routes, without a
  change to the tree.

The APB ports in shift are timed against that reference register, whose
clock path earns no common-path credit, so the 5% derates count on both
whole clock paths (about 1.7 ns at fast and 3.4 ns at slow). The table
below gives release 1.2's hold slack in shift without the hold cells on
each path, by kind of path at the APB registers' boundary.

=========================  ====  ==============================  ==============================
Paths                      Ends  Fast: least, median (ns)        Slow: least, median (ns)
=========================  ====  ==============================  ==============================
APB inputs                 53    -0.010, 0.028                   -0.167, -0.054
APB outputs                34    0.142, 0.205                    0.805, 0.960
clk_core registers to APB  42    0.023, 0.048                    0.046, 0.134
APB to clk_core registers  894   0.119, 0.624                    0.365, 1.847
=========================  ====  ==============================  ==============================

The inputs lack hold at slow, where the derates weigh most, and a leg
early enough for them costs the outputs and the paths into clk_core at
fast. A one-off harness of the repair stage on release 1.2's detailed
routes counted the ends short of the 0.08 ns margin at both corners for a
leg moved by whole chain cells (0.049 ns each at fast): 110, 87, 86, 86
and 86 ends for two cells earlier to two cells later. No move helps, so
the leg is left where the clock stage puts it.

What can shrink is the cells themselves. repair_timing uses one hold cell
for every fix, the one with the most delay for its area (dlygate4sd3_1,
16.3 um2), where many paths lack far less. 14954bd gives each hold cell
the smallest cell that keeps the margin on every path through it, in both
modes and at both corners (a buf_1 of 7.3 um2 or a dlygate4sd2_1 of 14.5
um2). On release 1.2's detailed routes this took 291 of 430 hold cells
smaller (7,021.7 to 5,521.2 um2), with setup, hold and TNS after the
repairs unchanged from release 1.2's log. On release 1.2's final database
the hold-cell check then read pclk at 12.11% in place of 14.40%.

On the clock stage's calibrated estimate, the APB leg stands 0.53 ns
before the level at slow with four chain cells taken off (a7a42e9), where
release 1.2's platform estimate had it 0.45 ns before. Trial L ran the
clock and global-route stages of c5676d9 with two cells off in place of
four, on release 1.3's scan database at 8 threads: the hold-cell check on
its global-route database read pclk at 6.41% (38 cells), against 8.12%
(49 cells) for release 1.3's first global-route database, whose cells
the second kept. Neither is
extracted, so the setting stays at four until an extracted run decides.

3. Stages
=========

The table below gives each stage's result as its log reports it. Stages 1
to 4 give release 1.2's netlist and placement again.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  68  release 1.2's netlist, 64,959 cells
3_place                 827  release 1.2's placement
4_scan                   21  8 chains of 813 to 820 flops, 48 lockups
5_cts                   942  10 gate copies, a trunk repeater at (1830, 1269),
                             23 buffers for far registers; APB leg 6 chain
                             cells (release 1.2: 9); setup -0.043 ns, TNS
                             -0.1 ns; hold +0.076 ns
6_groute_routes         217  overflow 0, 7,983,338 um
6_groute                504  first attempt (c5676d9): after repair -0.328 ns,
                             TNS -7.4 ns, hold +0.047 ns in func and +0.081
                             ns in shift; two incremental routes over capacity
6_groute                857  9bc2f87: the same repair, then all nets routed
                             again (overflow 0, 8,110,555 um), antenna repair
                             with 238 jumpers and 280 diodes; no guide left
                             marked
7_droute              2,256  seven rounds to 0 violations (release 1.2: eleven,
                             4 left)
7_eco                 2,756  see section 4
8_final, GDS             51  final database and GDS
views                   291  six Liberty views and interface constraints, the
                             abstract and the netlists
=================  ========  ==================================================

`flow/lib/congestion_map.py` on the window below u_hist1's south-west pin
corner (1370 to 1510 by 560 to 660 um) gives after the global-route stage
Metal2 at 42.3% of its free tracks, Metal3 at 45.2% with no cell over 90%,
Metal4 at 54.8% and Metal5 at 69.3% (release 1.2: 46.9%, 61.4% with 8
cells over 90%, 50.0% and 94.3%). The map is
runs/release-1.3.congestion.png, and the final database by unit
runs/release-1.3.units.png.

The first attempt started at 19:15 UTC and stopped at 20:02 in detailed
routing. The second started at 20:12 and ended with the own checks at
22:47, 9,260 s from the global-route stage on.

4. Repair stage
===============

The repair stage read the detailed routes at setup -1.081 ns, TNS -35.0 ns
and hold -0.022 ns (release 1.2: -0.693, -322.5 and +0.007). It removed 66
of 649 hold cells. Sizing and pin swaps took setup to -0.729 ns, TNS -5.2
ns, and hold repair left +0.082 ns in func and in shift. The new step then
took 378 of 623 hold cells smaller (10,173.3 to 7,905.3 um2), none of them
undone in func, and the stage ended at setup -0.738 ns, TNS -5.3 ns and
hold +0.047 ns in func. It changed 491 cells (release 1.2: 742), whose 980
nets the global router routed again, with 1,811 extended-end nets and 181
nets of removed hold cells on their earlier guides. Detailed routing
reached 0 violations, and no guide was left marked.

The antenna rounds went from 71 nets to 7, 2, 1 and 0, and no facing cut
pair of different nets appeared. The final router check reported no
marker.

5. Sign-off
===========

`make signoff` ran `signoff run signoff/pescara_fhr.toml` whole on the
final database and GDS at 8 jobs, with release 1.2's pending rows. The
table below gives its figures against release 1.2's.

====================  =====================================  ===================================
Check                 release-1.3                            release-1.2
====================  =====================================  ===================================
slack, setup at slow  -0.703 ns, 46 of 14,519 endpoints,     -0.420 ns, 672 endpoints,
                      TNS -17.6 ns                           TNS -67.6 ns
slack, hold           met in both modes at every corner      met (+0.064 ns)
                      (+0.002 ns, shift at fast)
electrical            fail: slew 2.752 ns against 2.507 at   pass
                      3 pins of one net at slow
antenna               0 nets                                 0 nets
routing, drc, lvs     pass, no error, no short or open       pass
ir                    pass, VDD 0.99 mV, VSS 1.13 mV         pass, 1.14 and 3.06 mV
power, clocks         pass, 4.671 mW                         pass, 4.616 mW
record                fail: setup slack over 2% from the     fail, the same
                      recorded -0.420 ns
faults                open: the view check fails on the      open: clock-tree and hold-area
                      clean design, and the SPEF-cut         fail on the clean design
                      fault's expected text matched the
                      clean output
verdict               SIGNOFF FAIL, 27 passed; failed        SIGNOFF FAIL, 26 passed
                      electrical, record; open slack,
                      faults
====================  =====================================  ===================================

Of the 46 setup misses, 32 run from u_frame_ctrl's frame_number into the
matcher entries' expect_frame, 13 from u_detector's report into the
matcher and one from u_host_access (one-off script on the sign-off's
endpoint list). The worst, u_frame_ctrl/frame_number[1] to
u_matcher/entry[8].expect_frame[11] at -0.703 ns, runs through about 30
gates of the frame compare and loses about 1.3 ns on one net of 990 fF
that place23425 drives across the lower band. Release 1.2's 672 misses
are down to 46, and TNS from -67.6 to -17.6 ns, but the worst is 0.28 ns
worse.

The three slew misses are loads of net24162, which a buf_16 (place24162)
at x = 523 um drives to four loads up to 1.9 mm east across the lower
band, at 2.752, 2.691 and 2.690 ns against 2.507 ns. The repair stage saw
them at its start on the flow's extraction (2.90 ns, 7_eco.drv_before.rpt),
and its design repair reported two slew violations but left this net as
it was. Its setup repair then swapped two pins of one load (_087623_, A
to C), so that the net counted as changed and from then on carried the
placement estimate, which read it within the limit (7_eco.drv.rpt is
empty). The net was routed as before, and on the final extraction the
flow reads 3.01 ns (one-off script). So the stage's closing report judges
a changed long net on an estimate that is too low for it, and the design
repair does not mend this net on the extraction.

Hold at fast in shift is +0.002 ns, on s_apb_prdata[31]. With four chain
cells off the APB scan leg on the calibrated estimate, the APB registers
arrive early in shift, and the read-data outputs keep 0.002 to 0.021 ns.

`signoff run --only faults` on the same build, with the SPEF-cut fault
expecting 'SPEF at typ leaves', caught five of the six planted faults; the
view check's stays open, since that check fails on the clean design.

6. Own checks
=============

`make signoff` then ran the own checks on the final database. The table
below gives their results against release 1.2's.

==================  ======  ===============================================  =================================
Check               Result  release-1.3                                      release-1.2
==================  ======  ===============================================  =================================
check-scan-flush    pass    8 chains, 6,533 flops, 48 lockups, 1,076         pass
                            cycles
check-reset-x       pass    no control output unknown after reset            pass
check-utilization   pass    60.6% of the core, 42.0% of the free area        60.8%, 42.3%
check-clock-tree    fail    clk_core 2.923 ns insertion and 0.803 ns skew    3.190 and 1.182 at slow; 0.808
                            at slow (flops 0.701 ns, SRAM offset 0.338       at typical, 0.572 at fast
                            ns), 1.881 and 0.530 at typical, 1.276 and
                            0.374 at fast; clk_adc 1.503 and 0.119, pclk
                            1.308 and 0.097 at slow
check-hold-area     pass    pclk 3.63% (46 cells, 341.1 um2), clk_core       pclk 14.40% (93 cells), fail
                            0.58%, clk_adc 2.62%; SRAM inputs 2 cells
check-idle-ratio    fail    15.9% (idle 1.730 mW, sustained 10.847 mW,       14.8%, pass
                            extracted, typical) against 15%
check-views         fail    25.3 ps at slow in both modes against 25 ps      pass, 19.3 ps
                            (s_apb_pwdata[10]'s setup); 15.1 ps at typical,
                            9.2 ps at fast
==================  ======  ===============================================  =================================

clk_core now meets its insertion at every corner and its skew at typical
and fast. At slow the matcher's registers arrive latest (2.742 to 2.933
ns on 7_droute's extraction, a one-off dump of the check's arrivals),
behind the two delay cells that the clock stage puts on the matcher's
branch for the detection path, and u_dl2's clock pin earliest (2.123 ns).
Without the matcher the flops span 0.609 ns, from a scan lockup at 2.219
ns to u_detector's registers at 2.828 ns, where the plan gives the flops
0.3 ns.

The hold cells of pclk dropped from 14.40% to 3.63% of the domain. The
cells are smaller (section 2), and the APB registers now arrive early in
shift, so the inputs need few. That costs the read-data outputs their
hold margin (section 5).

The idle ratio rose from 14.8% to 15.9%. Idle power grew by 0.122 mW and
sustained power fell by 0.043 mW. a7a42e9's gate copies at macros, trunk
repeater and buffers for far registers add to the part of the tree that
toggles in every idle cycle. The split of idle power by cell kind was not
measured.

7. Pending rows and record
==========================

After the run, signoff/pending took release 1.3's figures: setup, the
slew miss, clk_core skew, the idle ratio and the view check, and the
planted fault that can't be judged. The hold-area row went. `signoff run
--only size,power,placement,slack --record` and `--only
routing,constrained,exceptions,bench --record` on the same build wrote
release 1.3's figures to runs/signoff.csv.

8. Not done
===========

The release bars (`signoff run --release`) were not run, since
signoff/pending is not empty. The cause of the view check's 25.3 ps at
slow was not looked for. Trial L was not routed in detail, so the APB
leg's setting stays as it was. The matcher's branch delay was not
removed, since it trades clk_core skew against the detection path's
setup and neither closes alone.
