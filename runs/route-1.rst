.. ===========================================================================
.. route-1.rst
.. First routed run, from placement to GDS and the whole sign-off
.. ===========================================================================

=======
route-1
=======

Run route-1 took the design of commit 04136a9 from synthesis through scan
stitching and clock trees to global routing with `make gds THREADS=8`.
Detailed routing of its global-route database then started with the
detailed-route script of commit 86b0599 at 10 threads, and had not ended
when this record was written, so the run has no final database, no GDS and
no whole sign-off yet. The figures below come from the stage logs, from
the own checks run on the saved databases and from the sign-off checks run
on the clock-tree database. The picture runs/route-1.png is the global-route
database drawn by flow/lib/layout_image.py.

1. Stages
=========

The table below gives each stage's result as its log reports it. Timing
is at the slow corner for setup and at the fast corner for hold, with
parasitics estimated from placement up to the clock tree stage and from
the global routes after it.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  93  65,290 cells, frame_ctrl's banks behind 10 gates
3_place                 509  placed with scan flops, tie cells after global
                             placement
4_scan                   22  8 chains of 800 to 804 flops, 48 lockup latches
5_cts                  1165  balancing chains trimmed (level 4.830 ns at slow,
                             29 buffers removed), 381 hold cells; setup
                             -0.037 ns, TNS -0.050 ns, hold +0.080 ns
                             (placement estimate)
6_groute                  -  overflow 0 after the congestion rounds; antenna
                             repair in three rounds (297, 46 and 2 diodes,
                             616 jumpers by the tool's counts), none left;
                             setup -6.405 ns, TNS -3,324 ns, hold -2.147 ns
                             (global-route estimate, as the stage printed it)
7_droute                  -  started; 71,129 violations after the first
                             round, 50,866 after the third, 2,063 after the
                             sixth, 248 after the twelfth; not finished
=================  ========  ==================================================

A separate OpenROAD session on 6_groute.odb, with the guides read back from
the database, read setup at -0.652 ns (reset recovery into the matcher and
the decoder) and hold at -2.147 ns. The difference from the stage's own
setup figure was not resolved. The hold miss is the clock balancing chain
described in section 2.

2. Global routing
=================

The first global route of a clock-tree database (layer adjustments of
0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) did not converge: after two
rounds it had 36,337 overflow, of which 26,000 lay in cells of zero
capacity over the macros. The router reads each macro's obstructions on a
layer as one box around all of them, so the SRAMs block Metal2, Metal3 and
Metal4 over their whole area, and Metal5 in the router's own capacity
table as well. Every net between the upper band (channelizer) and the
lower band (detector) has to go round the middle macro pair, through the
40 um channel between the columns or the east strip. The overflow map read
from the congestion report showed the vertical overflow over the whole
middle pair (y 625 to 1,125 um, x 0 to 1,625 um).

With adjustments of 0.05 on every layer, Metal3 and Metal5 overflow fell to
8 and 10 after two rounds. With 0.2 on Metal2 and 0.05 above, 50 rounds
took the total to 446 (Metal3 186, Metal5 242), all at the east end of the
lower band (x 1,375 to 1,625 um, y 125 to 750 um), where the detours meet
the matcher. The stage keeps that result and leaves the rest to detailed
routing.

In run route-1 the global route itself converged (overflow 0, the route
stage of 04136a9 with those adjustments), but it moved the timing: hold
read -2.147 ns inside frame_ctrl, caused by a clock balancing chain whose
hops crossed the macros (runs/clock_tree.rst). Commit 7232b53 gathers the
chains at their loads and repairs design rules, setup and hold again on the
global routes. Its run (route-2, same placement settings) passed the clock
tree and setup repair (+0.054 ns) but met 3,000 hold endpoints (-0.788 ns,
TNS -594 ns, the worst an SRAM data input), and its hold repair had not
ended after 90 minutes, so route-2 was stopped there.

3. Sign-off
===========

The whole sign-off has not run, since no final database exists. Some of
its checks were run with -D stage pointing at clock-tree databases, whose
netlists differ from a final one only by repair and routing cells:

=============  ===================  =======================================
Check          Database             Result
=============  ===================  =======================================
structure      5_cts tree, 7232b53  pass, 48 latches and 2 inputs listed
crossings      5_cts tree, 7232b53  pass, 13 of 13
size           5_cts tree, 7232b53  pass, 64,746 cells
equiv          5_cts tree, 7232b53  pass, 6 of 6
rtl            5_cts tree, 7232b53  fail, 727 of 6,474 registers differ
gatesim        5_cts tree, ddad0f4  pass, 20 of 20 (849 s at 4 jobs)
early          4_scan, be54b66      pass: constrained, sdc, exceptions
=============  ===================  =======================================

The rtl check fails on naming, as far as read. Synthesis collects the small
register arrays of the combiner and the Viterbi decoder (sums, five bits by
15, and branch, six bits by 8) into wide words, so the netlist has
registers such as u_combiner/sums[0][38] and u_viterbi/branch[0][10]
where the RTL's words have five and six bits.
The check then pairs registers by name wrongly and reports 727 registers
whose next states differ, 24 RTL registers without a partner and 19
netlist registers without one. equiv against the synthesized netlist and
gatesim on the netlists pass. Commit a745256 maps each array to registers
before the memory passes of synthesis (proc,
memory_collect and memory_map ahead of synthesis), and the rtl check then
passes on a floorplan database of that synthesis, with 12 of 22,141 compare
points resting on random cycles.

4. Own checks
=============

The own checks were run on the saved databases, with parasitics estimated
from placement where no SPEF exists.

=================  ============================  ==========================================
Check              Database                      Result
=================  ============================  ==========================================
scan flush         4_scan (ddad0f4 placement)    pass, 8 chains at their lengths
four-state reset   3_place and 1_synth           pass, no control output unknown
clock tree, func   6_groute of route-1           fail: clk_core 4.886 ns and 0.911 ns at
                                                 slow, 3.458 and 0.729 at typical, 2.602
                                                 and 0.593 at fast, against 3.0 and 0.6;
                                                 clk_adc 1.480 and 0.131, pclk 1.447 and
                                                 0.055 at slow, inside 2.7 and 0.5; macro
                                                 offset 0.174 ns at slow
hold area          6_groute of route-1           pass: 766 hold cells, 12,509 um2, 1.06%
                                                 of cell area; worst domain pclk 2.46%;
                                                 SRAM inputs 52 cells, 849 um2
utilization        6_groute of route-1           60.1% of the core, 41.4% of the free
                                                 area, 52.0% at the start
idle ratio         3_place (ddad0f4)             fail, 23.3% (estimate, no clock tree);
                                                 13.2% with frame_ctrl gated (trial)
=================  ============================  ==========================================

The hold figures are those of the global-route database, before the hold
repair on the routes that 7232b53 adds, and before detailed routing.

The detailed routing of route-1 was started again from its global-route
database in a later session, at 8 threads, and stopped after its first
round to free the machine for run route-3 (runs/route-3.rst), which
replaces it.

5. Open
=======

- Detailed routing, fill, GDS, the hand-off views and the whole sign-off.
- Hold on the global routes (-2.147 ns in route-1), and the slow hold
  repair of route-2.
- clk_core insertion and skew at slow and typical (runs/clock_tree.rst).
- The rtl check on a final netlist of the new synthesis (section 3).
- The idle ratio on the final netlist, with frame_ctrl gated.
- Antenna diodes beside the SRAM pins, which the sign-off does not judge,
  have not been placed.
