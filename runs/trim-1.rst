.. ===========================================================================
.. trim-1.rst
.. Release 1.4's clock tree, pclk hold cells and run trim-1
.. ===========================================================================

========================================================
Release 1.4's clock tree and pclk hold cells; run trim-1
========================================================

Release 1.4 (runs/release-1.4.rst) read clk_core at 3.434 ns of insertion
and 0.978 ns of skew at slow and pclk's hold cells at 10.79% of the
domain, where run eco-8 had read 2.887 ns, 0.521 ns and 7.35%. This
record gives what one-off OpenSTA and OpenDB sessions read on release
1.4's databases, and run trim-1, the first repair round of 9d68e2b on
release 1.4's detailed routes.

1. clk_core along the stages
============================

Each register's clk_core arrival was read at slow without derate, on
each stage's database with the extraction of its own routes
(7_droute.slow.spef for the detailed routes, 7_eco.slow.spef for the
first round's, and so on), one corner loaded:

=============  ==================  =========  ====================================
Database       Sinks (ns)          Mean (ns)  Latest
=============  ==================  =========  ====================================
7_droute       2.103 to 3.001      2.524      u_host_access/target_half
7_eco          2.456 to 3.441      3.119      scan_lockup_1_0 (falling edge)
7_eco2         2.456 to 3.445      3.122      scan_lockup_1_0
8_final        2.456 to 3.445      3.122      scan_lockup_1_0
=============  ==================  =========  ====================================

Every unit came 0.43 to 0.95 ns later in the first repair round, the
matcher's 1,984 registers by 0.451 to 0.479 ns. On the clock path to
u_matcher/entry[12].taken the only changed stage is the hub buffer
clkbuf_gates_core_clk: 0.267 ns on 7_droute, 0.717 ns on 7_eco. Its
input net core_clk, driven by the trunk repeater, had two loads and
read 0.158 pF and 554 ohm on 7_droute; on 7_eco it had three and read
0.510 pF and 1,456 ohm. The third load is clkbuf_1_1__f_core_clk, the
head of half the ungated tree, which the first round's clock trim had
moved onto core_clk (7_eco.clock_trim.rpt), 718 um from the trunk
repeater, its nearest pin on that net. The trim's own retime had timed
the changed net on the placement estimate and put the median 0.10 ns
later. Its second pass then raised 191 subtrees with 342 delay cells
towards the new latest register, so the units outside the matcher came
later than the matcher by up to 0.3 ns more.

The registers that the move was made for were late on 7_droute already:
u_host_access, u_frame_ctrl and u_stream_out had medians of 2.849 to
2.861 ns, where u_detector and u_viterbi had 2.386 and 2.403 ns. The
path to u_host_access/target_half runs through clkbuf_0_core_clk, which
drives a 738 um net to clkbuf_1_1__f_core_clk (0.716 ns), a load-enable
gate and five delay cells that the clock stage had put after it on its
placement estimate. 24 such banks stood behind four or five delay cells.

The first pass made 12 other moves, of 14 to 380 um. The registers
that 11 of the moved cells drive came later on 7_eco by 0.52 to 0.65 ns,
against the matcher's 0.47 ns; whether chains of the second pass stand
above them was not traced.

2. pclk hold cells
==================

A listing of the final database's hold cells by the own check's domain
rule (scripts/hold_area.tcl with a line that prints each pclk cell) gave
the 81 pclk cells as: 68 on the 34 APB outputs (s_apb_prdata, pready,
pslverr), two on each, one delay cell of each size; 11 buf_1 between
s_apb_pwdata inputs and their flops; one on s_apb_psel and one on an
s_apb_paddr input.

In func, s_apb_prdata[4] keeps +0.624 ns of hold at fast with its two
cells. In shift the APB outputs are timed against the mean clk_scan
arrival, a register of the clk_core tree (u_host_access/west_word[14],
1.826 ns at fast), and the same output keeps +0.027 ns: the two cells
hold the output against clk_core's tree. The APB output cells thus grow
with clk_core's mean arrival, which release 1.4's trim raised by 0.6 ns
at slow.

3. Run trim-1
=============

Run trim-1 is the first repair round (7_eco) of 9d68e2b, run by make at
8 threads on copies of release 1.4's build folder up to 7_droute, whose
inputs 9d68e2b leaves as they were, in a worktree whose
flow/lib/place.tcl was kept at release 1.4's (b8af20f changes it, and
make would otherwise have placed again). The round was started three
times: 334326d's bypass used the resizer's remove_buffers, which stopped
with GRT-0703 once the incremental global route had started, and
a9cafdb's gave its chain cells the name of the trim's delay-cell
parameter, which stopped the second pass with STA-0116. A one-off
session of 334326d's trim on release 1.4's 7_droute, without the
incremental route, had passed and made the same choices as the first
pass below.

The trim's report (7_eco.clock_trim.rpt), in derated time on the
extraction with changed nets on their placement estimate:

===========================  ==========================  =====================
Step                         trim-1                      release 1.4
===========================  ==========================  =====================
first pass                   24 chains shortened by 76   13 moves, one of them
                             delay cells (2 to 4 each),  onto the trunk net
                             7 moves of 14 to 48 um,
                             4 moves of 211 to 297 um
                             refused
latest register after it     3.077 ns                    3.175 ns
second pass                  134 subtrees, 240 cells     135 subtrees, 286
                                                         cells
third pass                   22 subtrees, 37 cells       56 subtrees, 56 cells
macro pins                   7 cells                     8 cells
latest sink                  3.072 ns                    3.200 ns
===========================  ==========================  =====================

334326d's commit message gives 72 cells for the one-off session's
bypasses; its report, read again, gives 76, as trim-1's does.

The round took 7,548 s. Its own timing read setup -0.511 ns (TNS
-12.1 ns) and hold +0.057 ns in func on its view (release 1.4's round:
-0.511 ns, TNS -12.0 ns); it changed 1,369 cells, detailed routing
reached no violation, and the antenna rounds went from 117 nets to 13, 1
and 0. route_spef.tcl then extracted its routes (as stage 7_eco2_spef
does), and the one-off session of section 1 read clk_core on them:

=============  ==================  =========  ====================================
Database       Sinks (ns)          Mean (ns)  Latest
=============  ==================  =========  ====================================
trim-1 7_eco   2.251 to 3.007      2.684      u_combiner/entry[3] and entry[4]
               (5 after 3.0 ns)
release 1.4    2.456 to 3.441      3.119      scan_lockup_1_0
7_eco
=============  ==================  =========  ====================================

The matcher's median came at 2.696 ns, u_detector's at 2.710 ns,
u_host_access's at 2.764 ns, the SRAM clock pins at 2.320 to 2.460 ns.
The trim thus kept the trunk as it was and brought the mean 0.44 ns
earlier than release 1.4's round, but the latest sink stays at the
insertion target and the registers spread over 0.756 ns: the second and
third passes raised the other units to the late banks, and the matcher's
lead over the detector is gone. The second repair round, the final stage
and the checks were not run on trim-1.
