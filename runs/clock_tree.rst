.. ===========================================================================
.. clock_tree.rst
.. First clock trees and the balancing chains
.. ===========================================================================

==========
Clock tree
==========

The first clock trees were built on the scan database of commit ddad0f4
(placement of 188d4e3 with the chains stitched) by flow/lib/cts.tcl. The
arrivals below are the late rising arrivals at the slow corner, from the
clock port, with parasitics estimated from placement and without derate.
They were read by a short script in an OpenROAD session on the saved
databases.

1. Balancing chains
===================

The tree builder builds one tree under each branch gate and load-enable
gate, and balances the shallow trees against the deep ones by chains of
delay buffers in front of them. It inserted 161 such buffers, 151 on
clk_core. Its estimate overshot. The ungated registers ended up to 1.3 ns
after the gated ones, which is against the specification's rule that the
gated branches are balanced against the ungated branch, and which made the
paths from frame_ctrl into the matcher the worst in the design (-1.42 ns
before repair).

flow/lib/balance.tcl now measures, after the tree is built, the mean
arrival of the sinks behind each chain, and removes chain buffers from the
root side until that mean meets the mean of the registers that no chain
delays (5.160 ns for clk_core). The SRAM clock pins are aimed 0.3 ns
earlier, as the plan asks. Chains nearer the root are trimmed first and the
arrivals are read again after each. The report of each run is
reports/5_cts.balance.rpt. On this tree it removed 10 of the 27 buffers in
front of the ungated registers, 6 of 29 in front of the gate tree, and 2 to
6 from the chains in front of the chan gate and the load-enable gates.

The table below gives the arrivals by branch before and after the trim.

=============  =====  ==================  ==================
Branch         Sinks  Before (ns)         After (ns)
=============  =====  ==================  ==================
core flops       512  5.524 to 6.324      4.382 to 5.301
chan flops      1236  5.392 to 5.638      4.947 to 5.185
chan SRAMs         5  5.527 to 5.693      4.884 to 5.049
capture flops    962  4.762 to 5.267      4.754 to 5.251
capture SRAMs      4  4.777 to 4.783      4.693 to 4.699
matcher flops   1984  5.353 to 5.586      4.801 to 5.038
decoder flops   1160  4.762 to 5.177      4.549 to 4.980
decoder SRAM       1  4.837               4.628
clk_adc flops    463  1.434 to 1.496      1.436 to 1.532
pclk flops       100  1.463 to 1.565      1.487 to 1.599
=============  =====  ==================  ==================

The "before" column is the first tree (buffers up to 16x, repeaters every
100 um, doubled spacing on the root nets). The "after" column is the tree
of the flow as committed (the same settings with the default wire rule,
which gave the same buffers) with the chains trimmed. The spread of clk_core over every sink fell
from 1.6 ns to 0.9 ns.

2. Insertion delay
==================

clk_core still takes about 5.2 ns to its registers at slow, against the
specification's 3.0 ns. The path to a capture flop reads as follows: the
port and its 0.19 pF wire to the domain mux 0.64 ns, the mux 0.65 ns, the
gate tree with its remaining balancing chain 1.8 ns, the branch gate
(sg13g2_slgcp_1, the kit's only size) 0.5 ns, and ten levels of the
branch's own tree 2.1 ns. The mux sits in the middle of the core because
the clk_core pin is on the north edge above u_trace, where no cell can
stand. clk_adc and pclk reach their registers in 1.5 to 1.6 ns, inside
their 2.7 ns.

Two trials did not help. The muxes were moved to their ports before the
tree was built, but the core mux was found back in the middle of the core
after legalization, and the reason was not examined. Buffers of 8x and 4x
only, with repeaters every 200 um, gave a deeper tree (4.6 to 7.1 ns).

3. Chains on the routes
=======================

The next run (placement of a950d67, with frame_ctrl's banks gated) kept
hold at +0.080 ns after the clock tree stage, with placement estimates.
Its first global route read hold at -2.147 ns at fast, inside frame_ctrl,
with setup at -0.652 ns (the figures come from an OpenROAD session on
6_groute.odb with global-route parasitics). The capture clock of the
failing path ran through the remaining 14 buffers of the chain in front of
the ungated registers, and its hops carried 0.22 to 0.37 pF each, about
3 ns in all. The tree builder leaves a chain's buffers in one heap beside
the core mux, which stands just above the middle macro pair, and
legalization had spread them over both sides of the pair, so that every
hop detoured round the macros.

flow/lib/balance.tcl now moves each chain to the cell that it drives and
legalizes it there before it measures and trims. On the first tree that
raises clk_core's level from 5.2 to 6.1 ns by placement estimate, since the
wire from the mux to each chain's head grows, and the spread over all
registers is 5.3 to 6.4 ns. The gain is that each chain crosses the macros
at most once.

4. Still open
=============

- clk_core insertion (about 5.2 ns) and skew over every sink (about 0.9 ns
  at slow) miss 3.0 ns and 0.6 ns. A shallower gated tree (wider clusters
  are barred by the fanout limit of 8), a clock pin away from u_trace and
  a branch gate of higher drive are the candidates.
- The large insertion costs the cross-branch paths about 0.5 ns of the 5%
  derate.

5. Fanout, skew and the always-on tree
======================================

Run route-6 left clk_core at 2.824 ns of insertion and 0.815 ns of skew at
slow on the final database with its extracted SPEF, against 3.0 and 0.6 ns,
and six clock-tree buffers with sixteen loads against the kit's fanout
limit of 8. The trials below took route-6's scan database through the
clock tree stage of this section and a global route, in the folder
h-cts, and were measured by the clock-tree check on the global routes.

5.1 Causes
----------

The six wide nets come from the tree builder itself and are already in
route-6's 5_cts.tree.odb. Since b3897c3 the builder gets no fixed buffer
distance, and it leaves out the buffer of an H-tree level whose segment is
shorter than its wire unit of 18 um. Over a small sink region four levels
go unbuffered, and the level above drives all sixteen leaves. This hit the
pclk register tree (clkbuf_0__001647_, a region of 10 x 7 units), the root
of the clk_adc register tree and the four level-2 buffers of the decoder's
register tree.

The skew lies within the branches, not between them. The table below gives
the clk_core register arrivals of route-6's final database by branch, at
slow with the extracted SPEF and without derate.

=========  =====  =========  =========  =========
Branch     Flops  Min (ns)   Mean (ns)  Max (ns)
=========  =====  =========  =========  =========
core         512  2.032      2.366      2.540
chan        1236  2.117      2.319      2.411
capture      962  2.244      2.518      2.824
matcher     1984  2.217      2.429      2.502
decoder     1160  2.272      2.460      2.691
SRAM pins     10  2.009      2.082      2.196
=========  =====  =========  =========  =========

The branch means lie within 0.2 ns of each other, as the balancing chains
set them. At the early end stand registers that the tree builder hung on
its level-5 and level-6 buffers, one to four a buffer, a stage ahead of the
leaves (2.03 to 2.13 ns). At the late end stand leaves behind a buf_2 or
buf_4 near its load limit, with a stage of 0.26 to 0.33 ns against about
0.17 ns for most leaves, whose input arrives late as well (up to 2.50 ns
against a median of 2.26 ns). Over all 1,031 register nets of clk_core the
leaf means spread from 2.03 to 2.82 ns, 2.27 to 2.57 ns between the 5th and
95th percentiles.

5.2 Changes
-----------

- Wide nets. After the tree is built, each clock net over eight loads has
  its loads split in halves across their longer side until each group
  holds eight or fewer, and each group gets a buf_8 at its centre. Every
  load of such a net gains the same stage. The stage warns of any clock net
  still over the limit.
- Register nets. After the branch heads are balanced, each net that drives
  registers is compared with its domain's mean register arrival. A net more
  than 0.08 ns early gets delay buffers in front of its registers, and one
  more than 0.08 ns late gets its driver, and from the second pass its
  driver's driver, one size up. Three passes run on placement estimates and
  a last one on a global route of the tree stage, which sees the detours
  round the macros that the estimates miss.
- Always-on registers. flow/pescara_fhr/regions.tcl traces the registers
  that clk_core reaches through no clock gate, from u_core_clk_mux through
  buffers and inverters only, and fences them (group always_on_core) in a
  square of twice their area in the middle of the channel between the
  middle pairs, beside the branch gates and their hub buffer. It is meant
  to be sourced at the end of the block floorplan. The clock stage adds the
  scan lockup latches on the same clock to the fence, puts the tree buffers
  of those registers into the group, and drives the root of their tree from
  the hub buffer. The trunk buffers that drove only that tree are removed.
- Hold repair by mode. The stage runs in three sessions: the tree with
  design, setup and hold repair under func.sdc; hold repair under
  shift.sdc; setup repair under func.sdc. Each session reads its mode's SDC
  as the sign-off does. One session can't serve both modes, because
  OpenSTA can't drop an input delay that has a reference pin (the
  sign-off's SDC helper refuses it), so func's port constraints can't be
  cleared for shift's. The shift_hold clock and its exceptions are gone.

5.3 Trials
----------

Three trials ran the clock tree stage on route-6's scan database at four
threads, with the fence added and its registers moved into it at the start
of the stage, since that database was placed without it. Each was then
routed globally (flow/lib/groute.tcl) and measured by the clock-tree check
with global-route parasitics in place of the placement estimate. Trial 1
had the wide-net split, the fence and two passes over the register nets
with a window of 0.1 ns, but its local tree still reached the four scan
lockups outside the fence. Trial 2 added the lockups to the fence, a window
of 0.08 ns and three passes. Trial 3 added the pass on the stage's own
global route. The table below gives clk_core at slow, without derate.

==========================  =========  =========  =========  =========  =========
Database                    Insertion  Skew       Flops      SRAM       Skew typ,
                            (ns)       (ns)       (ns)       offset     fast (ns)
==========================  =========  =========  =========  =========  =========
route-6 8_final, SPEF       2.824      0.815      0.791      0.338      0.536,
                                                                        0.366
route-6 6_groute.routes     3.084      0.872      0.836      0.315      0.684,
                                                                        0.567
trial 1 6_groute.routes     2.958      0.788      0.582      0.329      0.622,
                                                                        0.503
trial 2 6_groute.routes     2.970      0.835      0.631      0.324      0.631,
                                                                        0.509
trial 3 6_groute.routes     3.035      1.059      0.801      0.395      0.918,
                                                                        0.832
==========================  =========  =========  =========  =========  =========

On route-6's own databases the global-route figures exceed the extracted
ones by 0.260 ns of insertion and 0.057 ns of skew at slow, 0.420 and 0.148
ns at typical, and 0.516 and 0.201 ns at fast, so a global-route figure is
a pessimistic estimate at every corner.

The split left no clock net over eight loads in any trial (12 and 14
buffers). In trial 2 the latest sinks were five registers of u_combiner
(symbol[0] to symbol[4], 2.970 ns) on one leaf, and without that leaf the
latest was u_hist0/dout[3] at 2.795 ns, against the earliest SRAM pin
(u_coef, 2.136 ns). Those leaves stand where the routes detour round the
middle pairs, which the placement estimate of the stage does not see. The
pass on the stage's own global route (trial 3) then added 334 delay
buffers and resized 168 drivers, and the skew grew to 1.059 ns, since the
later routes and repairs did not follow that route. That pass was taken
out again. The flow as committed is that of trial 2, with the pass over
the register nets moved into a procedure of its own after the run.

The other figures of trial 2 are listed below, on its global routes unless
stated.

=================================  ============================================
Figure                             Trial 2
=================================  ============================================
clk_adc, slow                      1.606 ns insertion, 0.149 ns skew
pclk, slow                         1.416 ns insertion, 0.092 ns skew
fence                              89 registers and 4 lockup latches, (1204.32,
                                   790.02) to (1310.88, 899.64) um, 18 tree
                                   buffers, root driven from the hub buffer
shift hold in the stage            -0.371 ns before repair, +0.074 ns after,
                                   301 cells (placement estimate)
func hold in the stage             236 cells, +0.080 ns (placement estimate)
hold, func                         -0.008 ns (route-6: -0.027 ns)
hold, shift                        -0.177 ns on six APB inputs into
                                   u_apb_slave/req_wdata and req_strb (route-6:
                                   -0.042 ns)
hold cells                         537 cells, 0.79% of cell area, worst pclk
                                   5.88%; SRAM inputs none
setup at the end of the stage      -0.553 ns at u_apb_slave/req_wdata[1]_reg/SCD
setup                              -0.770 ns, TNS -113.2 ns (route-6: -0.580 ns,
                                   -177.3 ns)
=================================  ============================================

The setup misses at SCD come from the lockup crossings into the APB
domain, which func.sdc now times in the flow as well. The trials also moved
the always-on registers away from the logic that placement had put round
them, so their setup figures are worse than a placement with the fence
would give.

5.4 Still open
--------------

- clk_core skew at slow (0.835 ns on the global routes of trial 2, about
  0.78 ns once extracted by the error above) and at typical (0.631 ns) still
  misses 0.6 ns. The spread among flops fell from 0.836 to 0.631 ns; the
  rest is a few leaves behind macro detours and the 0.3 ns SRAM offset.
- No run has placed the design with the fence from the floorplan on. The
  block floorplan does not source regions.tcl yet.
- No trial was routed in detail or extracted, and the idle ratio was not
  measured on any of them.
- Shift hold on the APB write data inputs (-0.177 ns on the global routes)
  and func hold (-0.008 ns) on the trial's routes.
- Clock-tree slew was not checked, since neither SDC sets a clock-path
  transition limit.

6. Route-9's tree, where the skew lies
======================================

The register arrivals of clk_core on route-9's tree database (6805669) were
listed at slow without derate, with parasitics estimated from placement
(get_property arrival_max_rise on every register clock pin, one-off
script). The 6,010 flops arrive between 3.036 and 3.348 ns from the 1st to
the 99th percentile, with a median of 3.112 ns. The ten SRAM clock pins
arrive between 2.750 and 2.845 ns, 0.27 to 0.36 ns before the median, as
the planned offset sets them. The clock check on route-8's tree database,
on the same basis, read 3.393 ns of insertion and 0.705 ns of skew (flops
0.490 ns, SRAM offset 0.327 ns).

The late tail is one subtree. Of the 123 flops more than 0.15 ns after the
mean, nearly all are u_detector's report and hist1 registers on the
capture branch's leaves 109 to 136, up to 3.43 ns. Their level-3 buffer
(clkbuf_3_5_0_capture_clk_regs) stands at (1600, 1050) um, while its four
level-5 loads stand at y = 548 to 631 um, up to 950 um away, so that
their inputs see a 0.485 ns edge and the subtree comes 0.31 ns after its
sibling level 3. The table below traces it at slow.

======================================  ===========  ==========
Pin                                     Arrival, ns  Slew, ns
======================================  ===========  ==========
clkbuf_3_5_0_capture_clk_regs/X         2.671        0.050
clkbuf_5_23__f_capture_clk_regs/A       2.911        0.485
clkbuf_5_23__f_capture_clk_regs/X       3.190        0.085
clkbuf_3_6_0_capture_clk_regs/X         2.702        0.070
clkbuf_5_27__f_capture_clk_regs/X       2.879        0.045
======================================  ===========  ==========

Every gated branch also passes the hub buffer (clkbuf_gates_core_clk), a
buf_16 that drives 0.43 pF over the channel with a stage of 0.52 ns, which
adds to the insertion of every register behind a gate. A tree that
places each level's buffer at its loads' centre, not at its region's, and
a hub split in two would address both. Neither is in the flow yet, and no
run has tested them.
