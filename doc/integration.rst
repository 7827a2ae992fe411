.. ===========================================================================
.. integration.rst
.. Notes for placing pescara_fhr in the chip
.. ===========================================================================

===============================
pescara_fhr integration notes
===============================

1. Block
========

pescara_fhr is one hardened block of 2,515.20 x 1,685.88 um with ten SRAM
macros, signal pins on its four edges and its supply pins on TopMetal1.
TopMetal2 is left to the chip over the whole block. The block runs from
clk_core at 120 MHz, takes the converter's samples on clk_adc, answers the
host on pclk and is tested on clk_scan.

`make views` builds the hand-off views from the final database and its
extracted parasitics into build/pescara_fhr/views/. They are rebuilt with
the database and never committed. The views are listed below.

=================================  ============================================
File                               Content
=================================  ============================================
pescara_fhr.gds                    layout, with the SRAMs and standard cells
pescara_fhr.lef                    abstract with pins, obstructions and supply pins
pescara_fhr.MODE.CORNER.lib        timing model of func or shift at slow, typ
                                   or fast
pescara_fhr.MODE.CORNER.sdc        interface constraints of that mode, with
                                   the port budgets at the pins for that corner
pescara_fhr.v                      netlist without physical-only cells
pescara_fhr.physical.v             netlist of every cell, with supply pins
pescara_fhr.CORNER.spef            parasitics of the final database
=================================  ============================================

The physical-only cells are the fill cells (sg13g2_fill_1, sg13g2_fill_2)
and the antenna diodes (sg13g2_antennanp). They are left out of
pescara_fhr.v, which serves simulation and equivalence. Tie cells
(sg13g2_tiehi, sg13g2_tielo) drive logic and stay in both netlists. The
SPEF names the antenna diodes, so flat timing with the SPEF reads
pescara_fhr.physical.v. The block has no decap cells.

2. Outline and pins
===================

The outline is a rectangle with its origin at the lower left corner. The
standard-cell rows stop 10.08 um inside the east and west edges and
11.34 um inside the north and south edges, and the pins lie in that margin.
Every signal pin is 0.20 um wide and 0.72 um deep from the edge. The pins
are listed below by side, with their positions along the edge (y for east
and west, x for north and south).

=======  =========  ===================================  ===================
Side     Layer      Pins                                 Position (um)
=======  =========  ===================================  ===================
west     Metal3     clk_adc                              1,047.90
west     Metal3     rst_adc_n                            1,064.28
west     Metal3     adc_valid                            1,080.66
west     Metal3     adc_i[0] to adc_i[11]                1,097.04 to 1,276.38
west     Metal3     adc_q[0] to adc_q[11]                1,292.34 to 1,471.68
east     Metal3     pclk                                 21.42
east     Metal3     presetn                              26.04
east     Metal3     s_apb_paddr[0] to [15]               30.66 to 100.38
east     Metal3     s_apb_penable                        105.00
east     Metal3     s_apb_prdata[0] to [31]              109.62 to 253.68
east     Metal3     s_apb_pready, psel, pslverr          258.30 to 267.96
east     Metal3     s_apb_pstrb[0] to [3]                272.58 to 286.44
east     Metal3     s_apb_pwdata[0] to [31]              291.06 to 435.12
east     Metal3     s_apb_pwrite                         439.74
east     Metal3     m_axis_tdata[0] to [31]              459.90 to 801.36
east     Metal3     m_axis_tkeep[0] to [3]               812.28 to 845.46
east     Metal3     m_axis_tlast, tready, tvalid         856.38 to 878.22
north    Metal2     clk_core                             2,254.08
north    Metal2     rst_core_n                           2,273.76
south    Metal2     clk_scan                             1,659.36
south    Metal2     test_mode                            1,702.08
south    Metal2     scan_en                              1,744.80
south    Metal2     scan_in[0] to scan_in[7]             1,787.52 to 2,087.52
south    Metal2     scan_out[0] to scan_out[7]           2,130.24 to 2,430.24
=======  =========  ===================================  ===================

The exact pin boxes are in the LEF abstract. The port functions are given
in the interface specification, section 1.

3. Supplies
===========

3.1 Supply pins
---------------

VDD and VSS are the block's only supply pins. Each is a set of vertical
TopMetal1 stripes, every one of which covers at least y = 11.12 um to
y = 1,674.76 um. They are joined to the block's Metal5 grid and, through
it, to the rails and the SRAM supply bars. The stripes are placed as listed below.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Width                    2.2 um
Pitch of each net        60 um
VSS stripes, west edge   x = 28.54 + 60 k um, k = 0 to 41
VDD stripes, west edge   x = 38.54 + 60 k um, k = 0 to 41
Extra pair over u_trace  VSS at x = 2,458.54 um, VDD at x = 2,468.54 um
Stripes in all           43 for each net
=======================  ==============================================

The pitch and the offset are set in the floorplan script. The offset
(18.46 um from the core's west edge to the first VSS stripe) puts one pair
in the middle of the 40 um channel between the two macro columns. The
extra pair falls halfway between two regular pairs, so that the turned
traceback SRAM in the north-east corner gets straps no more than 30 um
apart.

3.2 Joining the chip's grid
---------------------------

The chip's TopMetal2 straps may run over the block anywhere and join the
stripes with TopVia2 at any height within that span. The abstract
has no shape on TopMetal2. Every stripe must be joined by at least one
TopVia2, since the block's static drop was measured with all 43 stripes of
each net held at the supply.

3.3 IR drop
-----------

The specification holds the static drop to 3% of each rail for the chip,
and the drops of the chip's grid and the block's grid add. The block takes
0.5% of each rail (6 mV at 1.2 V) and leaves 2.5% (30 mV) to the chip,
from its supply to the block's TopMetal1 stripes. The share is about three
times the block's measured drop (section 11.2), because that figure comes
from the average power of a workload run at the typical corner, while the
channelizer branch works for about 40% of each frame and draws more than
the average while it does.

4. Clocks
=========

The clocks that the chip must supply are listed below.

========  =========  ===================================================
Clock     Frequency  Requirement
========  =========  ===================================================
clk_core  120 MHz    exactly 60 times the converter's sample rate, from
                     the chip PLL
clk_adc   32 MHz     from the converter, asynchronous to clk_core
pclk      40 MHz     host APB clock, asynchronous to clk_core
clk_scan  25 MHz     test controller, used only with test_mode at 1
========  =========  ===================================================

The frame timer assumes that clk_core is exactly 60 times the sample rate.
A frequency error between them moves the samples against the frame ticks
by that error and is absorbed by the FIFO only up to one sample a frame.

Each clock enters a clock mux next to its pin, which selects clk_scan when
test_mode is 1, and from there a tree built inside the block. The block
balances clk_core to the specification's 3.0 ns of insertion, so that the
chip can balance it with the neighbouring MAC. The Liberty views carry the
insertion delay of every clock as clock-tree arcs, and section 11.1 gives
the figures of the current database.

5. Port timing
==============

5.1 Budgets
-----------

The port budgets are listed below. The converter inputs are timed at the
pins. The other budgets count from the mean clock arrival at the block's
registers.

===========================  ========  ===========================================
Ports                        Clock     Budget
===========================  ========  ===========================================
adc_i, adc_q, adc_valid      clk_adc   valid 1.0 ns min, 14.0 ns max after the
                                       edge at the pins
m_axis_tdata, tkeep, tlast,  clk_core  output delay 3.75 ns
tvalid
m_axis_tready                clk_core  input delay 4.2 ns
s_apb_*                      pclk      12.5 ns each way
scan_in (func mode)          clk_core  input delay 3.333 ns
scan_*, scan_en, functional  clk_scan  16.0 ns each way (shift mode)
ports and resets
===========================  ========  ===========================================

Each data input is driven as by sg13g2_buf_2 and each output is loaded with
20 fF. The clock ports have no driving cell in the views, since the chip's
tree drives them.

5.2 Interface constraints
-------------------------

pescara_fhr.MODE.CORNER.sdc is the block's own constraint file of that mode,
as the sign-off read it, with the budgets that count from the mean arrival
rewritten at the pins. Each such budget is moved by the insertion delay of
the register that the block's constraints use as the reference, late for
-max and early for -min, so an input budget grows and an output budget
shrinks by that delay. The delay is written above each budget. Every
exception of the block stands in the file with its reason, as a comment
above it.

The resets and the crossings name pins inside the block. They serve flat
timing with pescara_fhr.physical.v and the SPEF. With the Liberty view they
match nothing, and the view already holds the timing that they shape. A
chip that times the block by its Liberty view takes from the file the
clocks, the case analysis of the mode and the port budgets.

The mode is set by case analysis. In func test_mode and scan_en are held
at 0, and in shift test_mode is held at 1 and scan_en is a timed input on
clk_scan.

6. Resets
=========

Each domain has its own active-low reset. A reset is synchronized on entry
as well as on release, so it takes effect only while its domain's clock
runs, at the second edge after it falls (the specification, section 8.2,
gives each domain's edge). The minimum lengths are listed below.

============  =========  ==============================================
Reset         Minimum    Domain
============  =========  ==============================================
rst_core_n    125 ns     core, both sides of the sample FIFO
rst_adc_n     125 ns     converter capture, both sides of the FIFO
presetn       100 ns     APB slave, core half of the APB handshake
============  =========  ==============================================

Each minimum is four cycles of the slowest clock that the reset reaches.
The power-up sequence is:

1. Start clk_core, clk_adc and pclk, with test_mode and scan_en at 0.
2. Hold rst_core_n, rst_adc_n and presetn low for at least their minimum
   lengths with the clocks running. They may rise in any order.
3. Start APB transfers. A transfer that starts before the core's release
   has reached pclk, at most six pclk cycles after rst_core_n rises, ends
   with PSLVERR and has no effect.

Samples are ignored while rst_adc_n or rst_core_n is in effect, from the
edge at which it takes effect, and in the first three clk_adc cycles after
rst_adc_n rises. A reset of one domain alone may
come at any time and is described in the specification, section 8.2. SRAM
contents survive every reset.

The reset pins are asynchronous inputs. Their paths to the first stage of
each synchronizer are bounded to one core period inside the block, and the
share of that bound left at each pin is given in section 11.4. A Liberty
arc cannot hold such a bound, so the views' setup arcs on the reset pins
are drawn against the clock period and must not be used in the func mode.

7. Test
=======

The block has full scan in eight chains, from scan_in[i] to scan_out[i].
Every chain starts in the core domain, passes into the APB domain and ends
in the converter domain, and each change of clock branch in a chain has a
lockup latch (sg13g2_dllrq_1), six in each chain. The chain lengths are in
section 11.3.

The tester sets test_mode to 1, which selects clk_scan at the three domain
roots and passes rst_core_n, rst_adc_n and presetn straight to the
flip-flops' resets. The resets must therefore be held high during shift.
scan_en at 1 opens the four branch clock gates and shifts the chains on
the rising edge of clk_scan at up to 25 MHz. Inputs are applied and
outputs strobed with the 16.0 ns budgets of section 5.1. scan_out is 0
while test_mode is 0. In functional use test_mode and scan_en must be tied
to 0.

8. Idle
=======

Idle is the paused sample stream while the gateway transmits. The block
enters it by itself. When no sample arrives for more than 240 core cycles
while CTRL.RUN is set, it drops the frame being collected and sets
STATUS.PAUSED. All four branch gates then stay closed except the matcher's,
which opens for one cycle at each frame tick so that open transmissions
keep stepping along their hop patterns. An entry that closes at a tick in a
pause is decoded and sent at once, and the capture and decoder gates open
for it. Software need not act. When
samples return, the block restarts at the next frame tick, withholds eight
frames (STATUS.REFILL) and clears PAUSED.

Every clock must keep running in idle, since the frame timer and the
matcher's ticks go on. Software stops the receiver fully by clearing
CTRL.RUN. The frame being collected is then processed and STATUS.STOPPED
is set once the combiner and decoder are idle. Setting CTRL.RUN again
flushes the sample FIFO and restarts the frame timer, followed by eight
withheld frames unless CTRL.WARM is set.

9. Keep-outs
============

The abstract obstructs Metal1 to Metal5 over the whole outline, and the
chip must place no cell and route no wire on those layers or on TopMetal1
inside it. The chip reaches the signal pins from outside the outline, and
the supply stripes from TopMetal2 only. Inside the block every SRAM has a
halo of 10 um free of rows, and the channels between macros side by side
carry soft placement blockages. Neither concerns the chip. The block
needs no halo of its own beyond its outline, since its rows stop at the
core margin of section 2.

10. Views and their checks
==========================

10.1 Timing views
-----------------

Each Liberty view is written by write_timing_model in an OpenROAD session
with one corner loaded, from the final database, that corner's SPEF and
the mode's constraints. The tool sets derates, port delays and loads aside
while it writes, so the views carry the block's delays at each corner
without its 5% derate and without clock uncertainty. The chip applies its
own on-chip variation and uncertainty at the top.

The tool keeps a driving cell, so every setup and hold value would hold
that cell's delay into the port net, which the chip's timer adds again for
its own driver. The views are therefore written with no driving cell, and
each data input carries instead the slew that sg13g2_buf_2 gives it on the
block's port net, measured in a session of its own before the view is
written. The setup and hold values are scalar and hold at that slew. A
driver with another slew moves the first gate's delay by about 0.5 ps for
each ps of slew.

Each arc holds one delay. A clock-to-output arc holds the latest output
change, so the chip reads hold at the block's outputs later than the block
times it. Section 11.4 gives the gap, which must be left as margin on
those hold paths.

10.2 View check
---------------

`make check-views` (scripts/view_check.py) times each Liberty view in a
wrapper at each mode and corner, with ideal clocks at the block's pins, the
same driving cell and load, and no input or output delay. It compares the
result with the block's own timing on the final database with that
corner's SPEF, derates and uncertainty taken out on both sides. For every
input it compares the latest and earliest arrival that setup and hold
allow, and for every output the latest clock-to-output. The check fails on
a difference over 25 ps, half the 50 ps hold uncertainty, so that a view
error that passes leaves at least half of that margin. It also fails on an
arc that one side has and the other lacks. In the func mode the reset
inputs are asynchronous (section 6), so they are reported with their bound
and not judged. In the shift mode they are timed on clk_scan like every
other input.
`make check-views-selftest` removes the first arc of s_apb_psel from the
func view at slow and must see the check fail on it.

10.3 What was run
-----------------

The runs on each view of the current database, and what was not run, are
listed below.

=====================  ======================================================
View                   Runs
=====================  ======================================================
Liberty                the view check at every mode and corner, and its
                       self-test (section 11.4)
Interface constraints  read on the block's own database in place of its
                       constraints, func and shift at slow, where every
                       port's setup and hold slack agreed with the block's
                       within 0.5 ps (run route-6's views, not repeated
                       since); typical and fast not compared, and not read
                       in a chip-level run
LEF                    supply pins compared with the TopMetal1 shapes of the
                       final database, signal pins with the final stage's
                       abstract (run route-6's views, not repeated since);
                       not read into a chip floorplan
GDS                    the sign-off's drc and routing checks, which pass,
                       and its lvs and antenna checks, which find no short,
                       open or antenna violation (release 1.4's
                       record, section 3)
Netlists               the sign-off's gate-level simulation on the final
                       stage's netlist, which also holds the antenna diodes;
                       pescara_fhr.physical.v not read by an LVS run
SPEF                   read by the view check and the clock-tree check
=====================  ======================================================

11. Figures of the current database
===================================

Every figure in this section is from the final database of release 1.4
(the RTL of e4544d0 from an empty build folder, with the 7_fix stage of
98fd004, then the final stage, the views and a whole sign-off, sign-off
B), the latest run with a final database, views and a whole sign-off.
The tables are written by scripts/integration_figures.py from that run's
build, the sign-off's report and the output of the clock-tree check and
the view check. The figures are replaced after each such run, and no
other section holds a measured figure. clk_core's insertion and skew at
slow (3.434 and 0.978 ns) and its skew at typical (0.684 ns) are over the
specification's targets of 3.0 and 0.6 ns; this is an open item of the
block.

11.1 Clock insertion
--------------------

The clock-tree check measured the insertion delay and skew over every
sink, SRAM clock pins included, with the extracted parasitics and without
derate. Its figures are listed below in ns, insertion over skew. clk_scan
has no target in shift and is reported only.

========  =====  =============  =============  =============
Clock     Mode   Slow           Typical        Fast
========  =====  =============  =============  =============
clk_adc   func   1.527 / 0.151  0.955 / 0.094  0.638 / 0.067
clk_core  func   3.434 / 0.978  2.305 / 0.684  1.647 / 0.507
pclk      func   1.285 / 0.130  0.803 / 0.074  0.542 / 0.058
clk_scan  shift  4.405 / 1.518  2.907 / 1.088  2.042 / 0.839
========  =====  =============  =============  =============

The Liberty views give each clock's latest and earliest register clock
arrival as clock-tree arcs, without derate. The table below lists the
rising edge of each, latest over earliest, in ns.

========  =====  =============  =============  =============
Clock     Mode   Slow           Typical        Fast
========  =====  =============  =============  =============
clk_core  func   3.414 / 2.418  2.287 / 1.599  1.636 / 1.127
clk_adc   func   1.502 / 1.349  0.939 / 0.844  0.629 / 0.562
pclk      func   1.249 / 1.112  0.782 / 0.704  0.529 / 0.470
clk_scan  shift  4.165 / 2.794  2.765 / 1.754  1.964 / 1.179
========  =====  =============  =============  =============

The interface constraints move the budgets by the reference register's
arrival as the block's own timing applies it, with derates. The figures
are listed below, late over early, in ns.

========  =====  =============  =============  =============
Clock     Mode   Slow           Typical        Fast
========  =====  =============  =============  =============
clk_core  func   3.309 / 2.988  2.240 / 2.023  1.581 / 1.429
pclk      func   1.267 / 1.140  0.801 / 0.721  0.535 / 0.482
clk_scan  shift  4.198 / 3.792  2.786 / 2.518  1.938 / 1.752
========  =====  =============  =============  =============

11.2 Static IR drop
-------------------

The sign-off's ir check ran on the final database with every TopMetal1
stripe held at the supply and the power of the workload run at the typical
corner (4.824 mW). Its figures are listed below against the block's share
of section 3.3.

====  ================  =====
Rail  Drop              Share
====  ================  =====
VDD   0.099% (1.19 mV)  0.5%
VSS   0.085% (1.02 mV)  0.5%
====  ================  =====

11.3 Scan chains
----------------

The scan stage reported the chains below, 6,533 flip-flops and 48 lockup
latches in all. The scan flush shifted all eight on the final netlist.

=====  ==========  =======
Chain  Flip-flops  Lockups
=====  ==========  =======
0      814         6
1      818         6
2      814         6
3      820         6
4      815         6
5      818         6
6      815         6
7      819         6
=====  ==========  =======

11.4 View check
---------------

The view check passed at every mode and corner. Its results are listed below with the number of figures compared, the
largest difference between view and block, and how much later than the
block the view gives the earliest clock-to-output.

=====  ======  =======  ===============  ======================
Mode   Corner  Figures  Difference (ps)  Earliest output (ps)
=====  ======  =======  ===============  ======================
func   slow    246      0.5              7.0 (s_apb_prdata[7])
func   typ     246      0.4              3.5 (s_apb_prdata[16])
func   fast    246      0.4              1.4 (s_apb_pready)
shift  slow    262      0.8              10.7 (scan_out[3])
shift  typ     262      0.6              9.2 (scan_out[0])
shift  fast    262      0.4              7.9 (scan_out[0])
=====  ======  =======  ===============  ======================

The earliest clock-to-output of the views is later than the block's by up
to 10.7 ps on scan_out in shift and 7.0 ps on s_apb_prdata in func,
which the check reports without judging. A chip-level hold check on those
outputs with the views is optimistic by that much.

In the func mode each reset pin keeps the share of its 8.333 ns bound
listed below, in ns, for the path from the chip's reset source to the pin.

==========  =====  =======  =====
Reset       Slow   Typical  Fast
==========  =====  =======  =====
presetn     7.525  7.866    8.042
rst_adc_n   7.608  7.889    8.046
rst_core_n  7.213  7.641    7.874
==========  =====  =======  =====
