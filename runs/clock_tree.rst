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
