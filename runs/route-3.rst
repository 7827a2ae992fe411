.. ===========================================================================
.. route-3.rst
.. Run route-3, from synthesis to GDS and the whole sign-off
.. ===========================================================================

=======
route-3
=======

Run route-3 took the RTL of e1d5286 with the flow of ad486e9 from
synthesis to the final database and GDS with `make gds`. Synthesis,
floorplan, placement and scan stitching ran at 4 threads, the clock tree
stage at 6, global routing and antenna repair at 8 and detailed routing
at its fixed 14.
Global routing was run by the stage of 5898741, whose routes are the same
commands as ad486e9's global-route stage; its database was kept and the
stage's content stamp marked current (section 3). Timing is at the slow
corner for setup and at the fast corner for hold, with parasitics
estimated from placement up to the clock tree stage and from the global
routes after it.

1. Stages
=========

The table below gives each stage's result as its log reports it.

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  97  65,180 cells (a745256 synthesis)
3_place                 538  placed with scan flops, tie cells after global
                             placement
4_scan                   26  8 chains, 48 lockup latches
5_cts                   690  140 delay buffers of the tree builder removed,
                             branches balanced from their bare arrivals;
                             setup repair from -0.719 ns (1,503 endpoints)
                             to +0.028 ns, 844 hold cells, hold +0.080 ns
6_groute_routes         589  overflow 86 after the congestion rounds,
                             8,061,566 um of wire
6_groute                 68  setup -11.843 ns, TNS -443.0 ns, hold -2.147 ns
                             on the global routes, 708 slew and capacitance
                             violations; 3 antenna violations, 4 diodes
7_droute               5666  nine rounds: 128,174 violations after the
                             first, 14,785 after the fourth, 4,337 after the
                             ninth (3,713 shorts, 624 spacing); 6,519,592 um
                             of wire, 688,682 vias; check_antennas 274 nets
8_final                  41  fill, netlist, DEF, abstract LEF, SPEF at three
                             corners
8_final_gds               9  134 MB, after the fix of 610c9b0
=================  ========  ==================================================

Detailed routing shared the machine with a clean-clone CI run for its
first 27 minutes. The GDS stage of ad486e9 stopped on SRAM cells that are
empty in the kit's own layouts and on its output file name; commit
610c9b0 fixed both, and the GDS was written by that commit's script from
the same DEF.

2. Clock trees
==============

The tree builder balances its branches by chains of delay buffers. Its
chains are tapped part way: in run route-2 the chain ahead of the matcher
gate also fed the chan gate after four of its buffers. The trim of
1d944a3 measured its level over the registers behind no chain's end, which
counted registers that the taps already delayed, so the level followed
the chains (5.78 ns in route-2).

flow/lib/balance.tcl now removes every buffer of the tree builder's
chains, finds the heads of the branches on each domain root's trunk
(branch gates, load-enable gates, register-tree roots), and reads the mean
arrival of the registers below each. The latest head sets the level, and
each earlier head gets a chain of sg13g2_buf_4 cells at its own location,
shared by heads on one net, in three passes that measure the step. Each
SRAM clock pin then gets a chain up to 0.3 ns before the registers'
mean. After the tree is built each branch gate drives a sg13g2_buf_16
beside it, since the slgcp_1 drove the first tree buffer at 0.74 ns and a
slew of 0.86 ns. Root buffers repeat every 200 um.

The table below compares the arrivals by branch on the scan database of
a745256 (slow corner, placement estimate, late rising arrival). The
trials ran flow/lib/cts.tcl's tree commands in a scratch session.

====================  =================  ==================  ==================
Branch                Trim of 1d944a3,   Trim of 1d944a3,    This flow
                      100 um repeaters   200 um repeaters
====================  =================  ==================  ==================
core flops            level 4.830        level 4.308         4.388 to 5.174
chan flops            \-                 4.135 to 4.314      4.419 to 4.648
matcher flops         \-                 4.071 to 4.351      4.437 to 4.649
capture flops         \-                 3.734 to 4.368      4.345 to 4.656
decoder flops         \-                 3.820 to 4.375      4.363 to 4.850
SRAM clock pins       \-                 3.829 to 4.147      4.403 to 4.779
clk_core, all sinks   skew 3.18          skew 2.74           skew 1.01
====================  =================  ==================  ==================

The own clock-tree check on 5_cts.odb (placement estimate) reads clk_core
at 4.917 ns of insertion and 1.013 ns of skew at slow, 3.561 and 0.893 at
typical and 2.758 and 0.812 at fast. The earliest sink is a lockup latch
and the latest an ungated sample_fifo register. clk_adc (1.588, 0.116)
and pclk (1.412, 0.079) meet their targets. The insertion is set by the
bare branches: the clock port and domain mux take about 1.0 ns, the trunk
to the gates 0.8 ns, the gate and its buffer 0.5 ns and a branch tree of
ten stages 1.2 to 1.5 ns.

3. Global routes
================

Repair on the global routes, as 7232b53 added it, ran repair_design under
incremental routing. Each repeater it inserted rerouted its nets at once
(the stack of the running session showed FastRouteCore::mazeRouteMSMD
under EstimateParasitics::ensureWireParasitic), and after 20 minutes it
had not left its first pass, so it was stopped. Commit ad486e9 splits the
stage: flow/lib/groute.tcl writes 6_groute.routes.odb, and
flow/lib/antenna.tcl reports timing and design rules on the routes,
repairs antennas and writes 6_groute.odb. The routes database of the
stopped run was kept, since the new stage runs the same commands on the
same clock-tree database, and its stamp was marked current.

The routes show why timing falls apart after placement. The worst setup
path (-11.843 ns) runs from u_host_access/target[3] through _067783_, a
nand2_1 at y = 586 um that drives a load at y = 1,096 um, and back down
through _068243_. Each hop is 510 um tall, but the SRAMs block Metal2 to
Metal4, the only vertical signal layers, so the router takes each round
the middle macro pair, through about 2 mm of guides. The nets load their
drivers with 0.54 pF (slews of 5 to 7 ns). The worst hold path (-2.147
ns, the figure of route-1 too) is the ungated register tree of clk_core,
whose first net spans the macro pair (0.41 pF, 0.68 ns in one stage), so
that frame_ctrl's registers there arrive 2 ns apart.

Placement estimates these nets as straight wires, so neither placement
nor its timing repair sees the detour. The fix belongs in the floorplan
(vertical channels through the macro band, or the placer's own
blockage of the band for cells whose nets cross it) and in the tree (the
ungated register tree kept on one side), and is left open.

4. Own checks
=============

The own checks ran on the final database, netlist and SPEF by their make
targets (check-clock-tree's shift mode by hand, since make stops at the
failing func mode). The table below gives their results.

=================  ==========================================================
Check              Result
=================  ==========================================================
scan flush         pass: 8 chains, 6,417 of 6,417 flops shifted, 48 lockup
                   latches, 1,060 cycles, 43 s
four-state reset   pass: no unknown control sample in 400 core and 134 pclk
                   edges
clock tree, func   fail: clk_core 2.775 ns insertion and 1.049 ns skew at
                   slow (flops 0.734 ns, macro offset 0.402 ns), 1.746 and
                   0.651 at typical, 1.185 and 0.441 at fast; clk_adc
                   1.207 and 0.079, pclk 0.952 and 0.017 at slow
clock tree, shift  pass (no target): clk_scan 2.959 ns and 1.790 ns at slow
hold area          pass: 844 hold cells, 1.19% of cell area, worst domain
                   pclk 2.01%; SRAM inputs 76 cells, 1,241 um2
utilization        59.9% of the core, 41.0% of the free area, 52.2% at the
                   start
idle ratio         fail: 27.9% (idle 4.276 mW, sustained 15.312 mW, typical,
                   extracted), against 15%
=================  ==========================================================

The first clock-tree run failed on 476 drivers without parasitics. All of
them drive no cell (474 dummy loads of the tree builder and the two
unread PADDR bits), so the check now counts such drivers apart and fails
only on a driver with loads and no parasitics. That branch of the check
has not yet been shown failing on a planted SPEF.

With extracted parasitics the clock trees come out far faster than the
placement estimate read (2.775 against 4.917 ns at slow), so clk_core now
meets its insertion target and misses only its skew, at slow and typical.
The idle ratio is twice the trial figure of runs/idle_ratio.rst. The trial
had no clock tree, and the tree above the gates, its balancing chains and
the 844 hold cells all toggle in idle; the split by cell group has not been
read.

5. Sign-off
===========

`signoff run signoff/pescara_fhr.toml` was started whole at 10 jobs on
the final database and GDS. When this record was written every check but
drc had ended (35 minutes in), and drc was still running, so the run has
no verdict yet. The table below gives every check that had ended.

=============  ======  ===========================================================
Check          Result  Figure
=============  ======  ===========================================================
lock           pass
design         pass    14 of 14
size           pass    2 of 2
structure      pass    48 latches and 2 inputs listed
bench          pass    16 of 16
placement      pass    3 of 3
antenna        fail    274 nets over the ratio, worst 410 against 200
equiv          pass    6 of 6, with scan_en and test_mode at 0
crossings      pass    13 of 13
coverage       pass    3 of 3
grid           pass    7 of 7
parasitics     pass    3 of 3
electrical     fail    519 slew and 220 capacitance misses at slow, worst
                       11.02 ns and 845.8 fF
slack          fail    setup -17.76 ns at slow (1,912 endpoints), -6.79 at
                       typical, -0.86 at fast; hold -0.46 ns func fast
                       (scan_in[0] into host_access), -3.29 ns in shift at
                       slow (apb_slave into host_access's request
                       synchronizer), output hold -2.52 ns on s_apb_prdata
corners        pass    12 of 12
constrained    pass    19 of 19
clocks         fail    clk_core port skew 0.94 ns (at most 0.5), clk_scan 3.36
                       ns at slow; clock slew 339 ps (at most 150) at 20 pins
sdc            pass    25 of 25
exceptions     pass    3 of 3
macros         pass    15 of 15
power          pass    5 of 5
ir             pass    2 of 2, static, supplies fed over the 43 TopMetal1 pins
routing        fail    2,079 shorts and 600 spacing violations, most against
                       the power stripes at x 795 to 822 um
gatesim        pass    20 of 20 on the synthesized and final netlists
lvs            fail    132 shorts; SRAMs checked as black boxes
mutants        pass    2 of 2
rtl            pass    7 of 7; 12 of 22,141 compare points on 20,000 random
                       cycles
drc            -       still running
=============  ======  ===========================================================

The setup misses are the detoured nets of section 3. The shift-mode hold
misses lie between pclk and clk_core registers, whose clocks in shift are
both clk_scan through trees of different depth (pclk 0.95 ns, clk_core
2.8 ns at slow). The routing and LVS shorts lie mostly in the 40 um channel
between the two macro columns, where the nets that detour round the macro
band crowd against the power stripes. The failing checks are listed in
signoff/pending with these figures.

6. Open
=======

- Setup and hold on the routes, from nets and clock wires that cross the
  middle macro pair (section 3).
- clk_core insertion and skew.
- Detailed routing stops after nine rounds with 4,337 violations, left to
  sign-off's DRC.
- Antenna repair after detailed routing, the idle ratio, clk_core skew,
  and the shift-mode hold between the pclk and clk_core trees.
- The verdict of the whole sign-off run, whose drc had not ended.
- Routing and LVS shorts in the channel between the macro columns.
