.. ===========================================================================
.. release-1.2.rst
.. Release 1.2: repair-stage detours found and removed, a clean rebuild
.. ===========================================================================

===========
Release 1.2
===========

Release 1.2 is a clean checkout of 8cbd71b with an empty build folder,
built in one run of `make signoff` at 8 threads (detailed routing at its
fixed 14). Its RTL and synthesized netlist are release 1.1's. 8cbd71b
changes three things in release 1.1's flow: the repair stage destroys
wires only where the global router frees their tracks (section 1), the
APB scan leg stands four chain cells in place of three, and antenna repair
takes up to eight rounds in place of four. While it ran, two trials on
copies of release 1.1's databases shared the machine (trials H and K),
so its stages took longer than release 1.1's.

1. Detours of the repair stage (trial H)
========================================

Release 1.1's repair stage routed 21 nets over 1,000 um longer than
before. The global router's source (OpenROAD 26Q2, GlobalRouter.cpp) shows
the cause. When an incremental route starts on a database with detailed
routes, every wire that stands then counts as a blockage in its grid
(findNetsObstructions). The router frees a net's tracks only when it
destroys that net's wire itself (destroyNetWire and removeWireUsage),
which it does for the nets whose pins changed. The stage destroyed the
wires of about 6,000 nets with odb::dbWire_destroy between the start and
the end of that route, so every one of them stayed a blockage for every
net that it routed.

Trial H ran the repair stage on release 1.1's detailed routes
(7_droute.odb and its SPEF) up to the end of its incremental global route,
once with release 1.1's script (A) and once with 8cbd71b's (B), and
compared each net's guide length after that route with its guide length
from the global-route stage (sum of the longer sides of its guide boxes,
a one-off script). In B the changed cells' nets keep their wires until
the router destroys them, and the extended-end nets lose theirs before the
route starts. The table below gives the result.

==========================  ========================  ========================
Nets whose guides changed   A, release 1.1's script   B, 8cbd71b
==========================  ========================  ========================
count                       1,567                     1,461
guide length before         303,653 um                281,930 um
guide length after          493,272 um                287,539 um
grown by over 500 um        64                        0
grown by over 1,000 um      35                        0
net24227                    1,087 to 5,206 um         1,087 to 1,109 um
net26819                    914 to 5,998 um           914 to 965 um
net28345                    475 to 4,169 um           475 to 454 um
==========================  ========================  ========================

Both variants repaired alike (setup -0.691 ns and hold +0.083 ns in func,
+0.080 ns in shift, 1,602 cells new, resized or moved). In B no wire was
left to destroy after the route: the router had destroyed all of them.

Trial H then ran B's whole repair stage at 6 threads to its first
detailed route (9 violations left) and two antenna rounds (212 and 32
nets), and was stopped in its third round to give the release run the
machine. Its routed database and release 1.1's, each extracted by the
flow's rules at slow and timed in func (a one-off script), read as below.

=========================  ===================  ===================
7_eco.routes.odb           release 1.1          trial H
=========================  ===================  ===================
setup WNS                  -1.279 ns            -0.853 ns
setup TNS                  -160.2 ns            -166.1 ns
slew and capacitance       18 pins, 3 drivers   none
net24227 routed            4,558 um             1,005 um
net26819 routed            5,122 um             816 um
net28345 routed            3,267 um             359 um
worst endpoint             u_matcher/entry[8]   u_matcher/entry[14]
                           .taken               .expect_frame[15]
=========================  ===================  ===================

The three worst endpoints of release 1.1 (-1.28, -1.19 and -1.08 ns on
this extraction) are gone, and the worst left (-0.85 ns) was fourth in
release 1.1 as well. The TNS barely moves, since most of the misses are
the detection path's and were never on a detoured net.

Trial G of release 1.1 (runs/release-1.1.rst, section 7) had destroyed its
36 wires after the incremental route had started. The router never saw
their pins change and left their detoured guides, so it said nothing
about the router's choice.

2. Clock tree (trial K)
=======================

Release 1.1's clk_core read 3.428 ns of insertion and 1.250 ns of skew at
slow on its extraction. On its final database, timed as the clock-tree
check times it (one-off scripts), the latest eight sinks were the
registers of one u_host_access gate copy (3.224 to 3.428 ns), whose group
spanned 731 um, under the copy limit of 800 um, with seven registers south
of the u_coef and u_hist1 pair and one north of it. The copy's tree
crossed the pair twice, and its three crossing nets carried 0.342, 0.369
and 0.259 pF extracted against 0.061, 0.092 and 0.079 pF estimated. The
earliest sink was u_dl0's clock pin (2.178 ns), which the macro aim had
left 0.076 ns short of its target, since the aim stepped by whole delay
cells of about 0.16 ns. The aim also took each SRAM's target from its own
branch before the matcher's delay, so the pins stood 0.44 ns before the
mean of the registers at slow, where the plan has 0.3 ns.

The clock stage had balanced on the platform's clock wire values (2.49
ohm/um, 0.145 fF/um), which made the long trunks slow (the root net 0.459
ns estimated against 0.235 ns extracted) and the leaves round macros fast.
The table below compares estimates on release 1.1's final database with
its slow extraction.

===============================  =========  ========  ===================
Clock wire estimate at slow      Insertion  Skew      Error, 5th to 95th
                                                      percentile
===============================  =========  ========  ===================
platform, 2.49 ohm/um, 0.145     3.202 ns   0.724 ns  +0.118 to +0.377 ns
fF/um
0.70 ohm/um, 0.24 fF/um          3.005 ns   0.785 ns  -0.064 to +0.042 ns
extraction                       3.428 ns   1.250 ns  -
===============================  =========  ========  ===================

a7a42e9 changes the clock stage accordingly. A gate group is also split
where its registers lie on both sides of a macro block (macros under 20
um apart count as one), the clock wires are estimated at 0.70 ohm/um and
0.24 fF/um at slow and scaled to the other corners, the macro pins are
aimed last at the domain's register mean less 0.3 ns with a finer last
step (the pin's own buffer resized, or one more cell), a trunk that
reaches over 1,000 um gets a repeater halfway, and registers across a
macro from their leaf driver get a buffer of their own. The matcher's two
delay cells stay. Without them, on an earlier trial of the same tree, the
worst path into the matcher went from -0.221 to -0.451 ns and its failing
endpoints from 8 to 302 (placement estimate, no repair after the removal).

Trial K ran a7a42e9's clock and global-route stages on release 1.1's scan
database at 4 threads. Its figures below are the clock-tree check on the
global-route database with the calibrated estimate (no SPEF) and the
stages' own log lines.

=======================  ===================  ==========================
Figure                   release 1.1          trial K
=======================  ===================  ==========================
clk_core at slow         3.005 / 0.785 ns     2.857 / 0.561 ns
(estimate)
clk_core at typical      1.902 / 0.475 ns     1.805 / 0.347 ns
clk_core at fast         1.264 / 0.314 ns     1.193 / 0.234 ns
macro offset at slow     0.426 ns             0.294 ns
gate copies              8                    10
macro pins off target    up to 0.076 ns       -0.029 to +0.021 ns
clock stage, setup       -0.142 ns, TNS -8.7  -0.043 ns, TNS -0.1 ns
global-route stage,      -0.589 ns, TNS       -0.328 ns, TNS -7.4 ns
setup after repair       -100.5 ns
global-route stage,      +0.069 ns            +0.047 ns
hold after repair
overflow                 0                    0
=======================  ===================  ==========================

On release 1.1's own databases the calibrated estimate read 0.785 ns of
skew where the extraction read 1.250 ns, mostly for the crossing gate
copy that the split now removes. The estimate still misses detours round
macros by up to 0.4 ns, and trial K keeps only 0.039 ns of skew margin at
slow, with the matcher's registers the latest sinks. Trial K was not
routed in detail, extracted or signed off. a7a42e9 is on main after
release 1.2 and was not part of its run.

3. Stages
=========

The table below gives each stage's result as its log reports it, with
release 1.1's figure where it differs. Stages 1 to 4 and the clock stage
for func are release 1.1's; the global-route stage differs only by the
shift hold cells of the shorter APB leg.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                 132  release 1.1's netlist
3_place                 711  release 1.1's placement
4_scan                   18  8 chains of 813 to 820 flops, 48 lockups
5_cts                 1,190  APB leg 9 chain buffers (release 1.1: 10), APB
                             registers at 3.949 ns on clk_scan (4.078); setup
                             -0.142 ns, TNS -8.7 ns; final hold +0.054 ns
6_groute_routes         172  overflow 0, 7,991,071 um
6_groute                473  after repair -0.581 ns, TNS -93.5 ns (release
                             1.1: -0.589, -100.5); hold +0.077 ns in func,
                             +0.081 ns in shift
7_droute              5,919  eleven rounds, 4 violations left (7)
7_eco                 5,229  see section 4
8_final, GDS             81  final database and GDS
=================  ========  ==================================================

Detailed routing and the repair stage took longer than release 1.1's
(3,803 and 3,816 s), since trials H and K ran beside them.

`flow/lib/congestion_map.py` on the window below u_hist1's south-west pin
corner (1370 to 1510 by 560 to 660 um) gives Metal3 at 61.4% of its free
tracks with 8 cells over 90% after the global-route stage (release 1.1:
61.4% with 9), Metal5 at 94.3% (91.7%), and Metal2 and Metal4 at 46.9%
and 50.0%. The map is runs/release-1.2.congestion.png, and the final
database by unit runs/release-1.2.units.png.

4. Repair stage
===============

The repair stage read the detailed routes at setup -0.693 ns, TNS -322.5
ns and hold +0.007 ns (release 1.1: -0.809, -376.1, +0.015). It removed
510 of 871 hold cells. Sizing and pin swaps took setup to -0.560 ns, and
hold repair left +0.079 ns in func and +0.081 ns in shift. It changed 742
cells (release 1.1: 1,602), and the global router destroyed and routed
again the 1,556 nets on them, with 1,821 extended-end nets and 803 nets of
removed hold cells routed on their earlier guides. Detailed routing
reached 0 violations.

The antenna and facing-cut rounds then ran as below. No facing cut pair
of different nets appeared in any round.

=====  ===========================  =================  ======================
Round  Nets over the antenna ratio  Nets routed again  Router violations left
=====  ===========================  =================  ======================
1      218                          218                0
2      30                           30                 0
3      5                            5                  0
4      0                            -                  -
=====  ===========================  =================  ======================

The final check of the wires (`drt::check_drc`) reports two Metal3
spacing markers, both on net25572 at 958.8, 451.5 um, between shapes of
that one net; the facing-cut report lists no pair.

5. Sign-off
===========

`make signoff` ran `signoff run signoff/pescara_fhr.toml` whole on the
final database and GDS at 8 jobs, with the pending rows of 8cbd71b, which
were release 1.1's. The table below gives its figures against release
1.1's.

====================  =====================================  ===================================
Check                 release-1.2                            release-1.1
====================  =====================================  ===================================
slack, setup at slow  -0.420 ns, 672 of 14,517 endpoints,    -1.175 ns, 489 endpoints,
                      TNS -67.6 ns                           TNS -69.7 ns
slack, hold           met in both modes at every corner      met (+0.037 ns)
                      (+0.064 ns, shift at fast)
electrical            pass; failed only on its pending row   fail: slew at 16 pins, capacitance
                                                             at 2 drivers
antenna               0 nets; failed only on its pending     2 nets (ratios 362.6 and 207.2)
                      row
routing, drc, lvs     pass, no error, no short or open       pass; lvs failed on its pending row
ir                    pass, VDD 1.14 mV, VSS 3.06 mV         pass
power, clocks         pass, 4.616 mW                         pass, 4.644 mW
record                fail: setup slack over 2% from the     fail, the same
                      recorded -1.175 ns
faults                open: the clock-tree and hold-area     open, the same two
                      checks fail on the clean design
verdict               SIGNOFF FAIL, 26 passed; failed        SIGNOFF FAIL, 25 passed
                      antenna, electrical, record; open
                      slack, faults
====================  =====================================  ===================================

Of the 672 setup misses, 671 run from u_detector's report into the
matcher's entries and answer (worst u_detector/report_phase_held[0] to
u_matcher/entry[5].chan[1], -0.420 ns) and one lies inside the matcher
(-0.034 ns); 596 are within -0.2 ns (one-off script on the sign-off's
endpoint list). The worst slack is 0.1 ns better than release 1.0's, the
best so far, and the misses are now the detection path alone. The setup
failure stays under its pending row. Antenna and electrical failed only
because their rows were still pending. With the rows removed, `signoff run
--only antenna,electrical` on the same build passed both.

6. Own checks
=============

`make signoff` then ran the own checks on the final database. The table
below gives their results against release 1.1's.

==================  ======  ===============================================  =================================
Check               Result  release-1.2                                      release-1.1
==================  ======  ===============================================  =================================
check-scan-flush    pass    8 chains, 6,533 flops, 48 lockups, 1,076         pass
                            cycles
check-reset-x       pass    no control output unknown after reset            pass
check-utilization   pass    60.8% of the core, 42.3% of the free area        61.1%, 42.7%
check-clock-tree    fail    clk_core 3.190 ns insertion and 1.182 ns skew    3.428 and 1.250 at slow; 0.855
                            at slow (registers 1.063 ns, SRAM offset 0.449   at typical, 0.601 at fast
                            ns), 2.108 and 0.808 at typical, 1.449 and
                            0.572 at fast; clk_adc 1.418 and 0.084, pclk
                            1.383 and 0.111 at slow
check-hold-area     fail    pclk 14.40% (93 cells, 1,518.7 um2) against 8%;  pclk 12.62% (80 cells)
                            clk_core 0.40%, clk_adc 2.74%; SRAM inputs 1
                            cell
check-idle-ratio    pass    14.8% (idle 1.608 mW, sustained 10.890 mW,       14.9%
                            extracted, typical) against 15%
check-views         pass    worst difference 19.3 ps against 25 ps;          pass, 21.7 ps
                            earliest clock-to-output up to 106.0 ps later
                            in the views (scan_out[5] in shift), reported
==================  ======  ===============================================  =================================

The fourth APB chain cell made pclk's hold cells worse, not better. All 54
APB inputs kept their hold cells, and six read-data outputs took new ones.
On the final database with its fast SPEF in shift, the inputs would keep
-0.010 to 0.106 ns of hold slack without their cells (median 0.028 ns;
release 1.1: 0.053 to 0.168, median 0.087), and the APB registers' clock
arrives at 1.862 ns (release 1.1: 1.740 ns), although the clock stage's
report put them 0.13 ns earlier at slow on its estimate (one-off scripts).
So the leg moved the other way on the extracted routes, and the cause is
not found yet. The clock-tree figures are those of release 1.1's clock
flow, which release 1.2 keeps; its changes are in trial K (section 2).

`make signoff` took 17,070 s in all from the empty build folder (13:11 to
17:56 UTC), with the trials beside it.

7. Pending rows and record
==========================

After the run the antenna and electrical rows were removed from
signoff/pending, and the slack, clock-tree, hold-area and faults rows took
release 1.2's figures. `signoff run --only size,power,placement,slack
--record` and `--only routing,constrained,exceptions,bench --record` on
the same build wrote release 1.2's figures to runs/signoff.csv.

8. Not done
===========

The release bars (`signoff run --release`) were not run, since
signoff/pending is not empty. Trial K's clock flow (a7a42e9)
was not routed in detail or signed off, and the cause of the APB leg's
move on the extracted routes is not found.
