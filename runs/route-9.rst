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

3. Detailed routing
===================

Detailed routing ran from 13:42 to 15:31 UTC (6,525 s) at 14 threads,
beside route-10's early stages at low priority. The table below gives the
violations at the end of each round against route-8's first run.

=====  ========  ========
Round  route-9   route-8
=====  ========  ========
0        82,336    96,491
1        55,524    54,577
2        51,226    50,098
3         5,228     5,927
4         2,242     2,181
5         1,218     1,100
6           749       783
7           643       591
8           613       501
9           293       443
10          158   not run
=====  ========  ========

The last round ran on one thread for about 15 minutes at 70% of its work,
as route-8's had, and then ended. Of the 158 violations (105 shorts, 44
metal spacing, 9 cut spacing; 101 on Metal2) one lies in u_hist0's
south-east pin corner, which held 219 of route-6's 240. The rest stand in
two places: 110 just below u_hist1's south-west corner (x 1400 to 1480 um,
y 560 to 650 um), where u_hist1's first pins face the middle channel, and
48 in the middle channel above u_soft1 (x 1100 to 1200 um, y 200 to 500
um).

4. Repair on the detailed routes
================================

The repair stage read 7_droute with its own extraction. Its first timing
in func read setup -0.838 ns, TNS -158.0 ns and hold +0.051 ns, against
-0.428 ns on the global routes with the fitted estimate. Design repair
added 5 buffers, setup repair resized 324 cells and swapped 154 pins, and
hold repair added 8 buffers, which left setup at -0.397 ns, TNS -16.1 ns,
with hold +0.081 ns in both modes. The worst endpoint is the matcher's
detection answer (u_matcher/answer_slot[1]).

The stage routed the 717 nets on its 313 changed cells and 1,822 nets with
extended wire ends again. Its routing stood at 75 violations after round 7
and its eighth round then ran on one thread for over 40 minutes at 40%
without a change, so that run (flow 6805669) was left and the stage was
run again in a work tree of its own with its routing ended at round 7
(87e3bfe, same repair, same figures). The antenna check then found 216
nets over the ratio; each took a diode, and routing them again undid much
of the routing: 14,297 violations after the first round, 409 after the
sixth.

5. Final stage and sign-off
===========================

The repair stage ended with 338 router violations and 14 nets over the
antenna ratio, and the final stage and GDS followed (40 s and 9 s).
`signoff run signoff/pescara_fhr.toml --record` then ran whole on the
final database and GDS of 87e3bfe's work tree, at 12 cores. The table
below gives its figures against route-6's sign-off.

====================  ===================================  ===================================
Check                 route-9                              route-6
====================  ===================================  ===================================
slack, setup at slow  -0.311 ns, 33 of 14,509 endpoints,   -1.572 ns, 1,903 endpoints,
                      TNS -3.2 ns                          TNS -799 ns
slack, hold           met in both modes at every corner    shift -0.215 ns at slow
electrical            7 capacitance misses on SRAM data    76 slew, 78 capacitance and 6
                      outputs (worst 74.8 fF against 64)   fanout misses
antenna               14 nets (worst ratio 411.6)          305 nets (worst 883)
routing               136 shorts, 243 rule items, at       98 shorts, 232 rule items, at
                      u_hist1's south-west pin corner      u_hist0's south-east pin corner
clocks                clk_core port skew 0.712 ns against  pass
                      0.5 at slow (west_word[28])
lvs                   21 shorts                            18 shorts
drc                   30 errors (M2.b 23, M4.b 4, M5.b 3)  not run (route-4: 271 with the
                      without the kit's extra rules        extra rules)
ir                    0.146% VDD, 0.115% VSS               0.065% VDD, 0.154% VSS
verdict               SIGNOFF FAIL, 22 passed; failed      SIGNOFF PARTIAL, 23 passed
                      clocks and faults
====================  ===================================  ===================================

The drc errors, the LVS shorts and the routing shorts stand below
u_hist1's south-west pin corner (x 1380 to 1490 um, y 577 to 650 um) and
at its south-east corner, across the middle channel from u_hist0's
corner, which is now clear. The faults check could not judge the planted
faults of the clock-tree and hold-area checks, since both fail on the
clean design; clocks and faults had no pending row when the run started.
With the rows added, `signoff run --only clocks,faults` on the same
database read both as open. The whole run took 1,105 s for its longest check (rtl),
with drc at 983 s and lvs at 933 s, at 12 cores.

The 33 setup misses fall in three classes, sorted from the sign-off's
endpoint list at slow (one-off script):

================  =============  =====  ======  =====  ==========================================================
End unit          Start unit     Count  Worst   TNS    Worst path
================  =============  =====  ======  =====  ==========================================================
u_matcher         u_detector        20  -0.311   -1.9  u_detector/report_stamp[7]_reg to u_matcher/answer_slot[1]_reg
u_detector        u_detector         1  -0.276   -0.3  u_detector/phase_lane[0]_reg to u_detector/payload_pass_reg
u_matcher         u_host_access     12  -0.265   -1.0  u_host_access/host_addr[3]_reg to u_matcher/tbl_rdata[29]_reg
================  =============  =====  ======  =====  ==========================================================

The own checks on the final database, run beside the sign-off, gave the
figures below.

==================  ======  ====================================================
Check               Result  Figures
==================  ======  ====================================================
check-scan-flush    pass    8 chains, 6,533 flops shifted, 48 lockups, 1,078
                            cycles
check-reset-x       pass    no control output unknown after reset
check-utilization   pass    60.0% of the core, 41.1% of the free area
check-clock-tree    fail    clk_core at slow 4.045 ns insertion, 1.604 ns skew
                            (typical 2.697 and 1.126, fast 1.869 and 0.808);
                            clk_adc 1.445 and 0.118, pclk 1.343 and 0.114; func
                            only, since the target stops at the first failure
check-hold-area     fail    pclk 11.59% (73 cells, 1,192 um2) against 8%;
                            clk_core 1.51%, clk_adc 2.54%, SRAM inputs none
check-idle-ratio    fail    15.9% (idle 1.671 mW, sustained 10.501 mW,
                            extracted, typical) against 15%
==================  ======  ====================================================

The idle-ratio check was first started beside the clock-tree check under
make, and both targets then rebuilt the same stamp at once and the
idle-ratio target stopped; it was run again by its script alone.

The latest clk_core sinks are u_host_access's west-column words
(west_word), which the host read gathers since f20af8e. They sit behind one
load-enable gate (_069320_) whose tree spans the west column, and on the
extracted wires one of its level-3 buffers takes a stage of 0.832 ns:

.. code-block:: text

   2.159 ^ _069320_/GCLK (sg13g2_slgcp_1)
   2.356 ^ _069320__drive35626/X (sg13g2_buf_8)          0.348 pF
   2.895 ^ clkbuf_0__011655_/X (sg13g2_buf_16)           0.669 pF
   3.727 ^ clkbuf_3_5_0__011655_/X (sg13g2_buf_8)
   4.045 ^ u_host_access/west_word[9]_reg/CLK

The tree stage balanced this branch on its placement estimate, where it
did not stand out (route-8's tree database put the latest sink in
u_detector at 3.393 ns).

6. Views
========

`make views` wrote the hand-off views of route-9's final database and
`make check-views` passed at every mode and corner with a tolerance of 25
ps: 246 figures in func and 262 in shift at each corner, the worst
difference 15.7 ps at slow. The view gives the earliest clock-to-output
up to 63.8 ps later than the block in func (m_axis_tlast) and 112.0 ps in
shift (scan_out[3]) at slow, which the check reports and does not judge;
a chip-level hold check on those outputs would be optimistic by that
much. doc/integration.rst, section 11, still gives route-6's figures.

7. Not done
===========

No fix was tried for the pin corner at u_hist1, the late west-column
clock subtree, the pclk hold cells or the SRAM output loads in this run.
The repair stage's first run, which routed to round 10, was stopped in
its eighth round and left no database.
