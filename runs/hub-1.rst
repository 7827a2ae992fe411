.. ===========================================================================
.. hub-1.rst
.. Run hub-1: load-enable gates at the gate hub, from an empty build folder
.. ===========================================================================

=======================
Run hub-1
=======================

Run eco-6 failed the idle ratio at 16.4%. Of release 1.3's 1.73 mW of idle
power, 1.56 mW was the clock network that no gate stops, and about 0.42 mW
of it the tree that runs across the die to the load-enable gates standing
beside their registers (runs/idle_ratio.rst and a one-off split of release
1.3's final database by cell role). 9d917c9 placed clk_core's 40
load-enable gates in rows beside the gate hub, ahead of their trees, so
that the long wires to their registers would be gated. Run hub-1 took it
from an empty build folder, as the start of release 1.4, and was stopped
after the final stage, since the clock tree had failed. c1e21ed takes the
change back.

1. How it was run
=================

`make signoff` at 8 threads (detailed routing at its fixed 14), in a clean
clone with an empty build folder. The checkout moved during the run; each
move is listed with the stage that the run was in:

- 9d917c9 built stages 1 to 4. The run was stopped in 5_cts and started
  again at 554906c, whose Makefile adds the second repair round; stages 1
  to 4 have the same inputs in both.
- a839958, 2960f99 (comments in the extraction settings) and 4238472 (the
  slow-driver rule) were pulled during 5_cts to 7_droute, before the
  repair stage started; none of them is an input of those stages.
- The second repair round (7_eco2) stopped in its placement check
  (section 3). 33424f3 mends that in the legalisation, which the first
  round also runs; the first round starts from 7_droute, whose only FIRM
  cells are the macros, so its 7_eco stamp was written again by hand for
  the new script and 7_eco2 was run again.
- After the final stage, make was stopped. The clock-tree, idle-ratio and
  hold-area checks ran on the final database; the GDS, the views and the
  sign-off were not made.

2. Stages
=========

=================  ========  ==================================================
Stage              Time (s)  Result
=================  ========  ==================================================
1_synth                  77  64,959 cells, release 1.3's netlist
3_place                 783
4_scan                   20
5_cts                 1,001  40 load-enable gates at the hub, no gate copies;
                             setup -0.049 ns, TNS -0.4 ns, hold +0.068 ns
                             (release 1.3: -0.043, -0.1, +0.076); latest
                             clk_core sink 3.05 ns on the estimate (3.00)
6_groute_routes         196
6_groute                758  before repair -2.159 ns, TNS -265.8 ns (release
                             1.3: -2.282, -328.2); after -0.337 ns, TNS -7.4
                             ns, hold +0.042 ns (-0.328, -7.4, +0.047);
                             overflow 0, 8,141,875 um
7_droute              2,770  eight rounds to 0 violations (release 1.3: seven,
                             2,256 s)
7_eco                 3,342  see section 3
7_eco2                2,833  see section 3 (the run that completed)
8_final                  54  final database; make stopped here
=================  ========  ==================================================

The run matched release 1.3 at the clock and global-route stages, where
it was judged before detailed routing.

3. Repair rounds and the clock tree
===================================

The first round read the detailed routes at -1.362 ns of setup (TNS
-42.8 ns) and -0.185 ns of hold (release 1.3: -1.081, -35.0, -0.022), and
removed 81 of 908 hold cells. Its first survey of clk_core's registers on
the extraction spread them from 2.409 to 3.661 ns, median 2.604 ns
(derated; eco-6: 2.330 to 2.969 ns), where the clock stage's estimate
had put the latest register at 3.05 ns without derate. Which registers
came latest in that survey was not listed. The trim can only drive a late
subtree from one stage higher or delay the early ones: it moved 4
subtrees and made 303 changes in its first pass and 48 in its second
(eco-6: 2, 25 and 7), and left the registers from 2.671 to 3.468 ns,
median 3.278 ns (eco-6: latest sink 3.080 ns). No gate met the
slow-driver rule. The design repair put 392 repeaters on 351 nets
and took setup to -1.002 ns; sizing reached -0.030 ns (TNS -0.03 ns). The
hold cells went to 1,170, of which 779 were taken smaller (19,105.6 to
13,903.7 um2). The antenna rounds went from 113 nets to 6 and 0.

The own clock-tree check, run by hand on 7_eco with the second round's
extraction at slow, read clk_core insertion 3.591 ns and skew 1.120 ns
against 3.0 and 0.6 ns (latest u_detector/hist1_word[37], earliest a scan
lockup).

The second round read -0.437 ns of setup (TNS -18.8 ns) and -0.047 ns of
hold on 7_eco's extraction. Its design repair (19 fanout, 3 capacitance
and 20 long-wire repairs, 43 buffers) took setup to -0.797 ns, and sizing
back to -0.294 ns (TNS -2.1 ns). Its first attempt stopped in
check_placement: fanout45497, a buf_1 that the first round's antenna
repair had left FIRM beside a diode, was sized up to buf_2 and overlapped
_079224_, since the legaliser does not move FIRM cells (7_eco held 386
FIRM standard cells, 7_eco.routes none). Run again with 33424f3, the
round took the hold cells to 1,410 and 374 of them smaller (17,822.9 to
15,660.1 um2), ended at -0.299 ns of setup (TNS -3.6 ns) and +0.069 ns
of hold in its own timing, changed 617 cells and routed 1,191 nets on
them again, and its antenna rounds went from 6 nets to 1 and 0.

4. Own checks on the final database
===================================

The clock-tree check (`make check-clock-tree`) failed on clk_core:

========  ==============  ==============  ==============
Clock     Slow            Typical         Fast
========  ==============  ==============  ==============
clk_core  3.590 / 1.119   2.393 / 0.763   1.698 / 0.559
clk_adc   1.501 / 0.113   0.939 / 0.068   0.629 / 0.048
pclk      1.301 / 0.090   0.815 / 0.051   0.551 / 0.042
========  ==============  ==============  ==============

(insertion over skew in ns, func, extracted, no derate; eco-8: clk_core
2.887 / 0.521 at slow). The latest sink is u_detector/hist1_word[37], in
the capture branch behind five delay cells, and the earliest a scan
lockup.

The idle-ratio check read 16.3% (idle 1.805 mW, sustained 11.050 mW;
eco-8: 16.4%, 1.798 mW), so the gathered gates gave no idle power back.
Idle power was not split by cell kind, so how much the trim's added cells
drew against what the gating saved is not known. The hold-area
check failed on pclk at 11.39% against 8% (1,179.4 um2; eco-8: 7.35%),
with 1,410 hold cells in the block against eco-8's 930.

5. Outcome
==========

The run with the gathered gates missed clk_core's insertion and skew,
which the repair stage's trim did not mend, and pclk's hold-cell share,
and gave no idle power back; c1e21ed takes the change back. Whether
gating the long clock wires can bring the idle ratio under 15% stays
open: the trees below a gate at the hub would have to keep clk_core's
insertion and skew on the routes, which was not tried.
