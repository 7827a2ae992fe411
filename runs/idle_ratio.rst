.. ===========================================================================
.. idle_ratio.rst
.. Idle ratio on the placed netlist
.. ===========================================================================

==========
Idle ratio
==========

The idle ratio is the standard-cell power of the testbench's idle run over
that of its sustained run, both simulated on the netlist and computed at the
typical corner (1.20 V, 25 C). It is held to 15% by the specification.
scripts/idle_ratio.sh measures it. The first measurement was made on the
placed database of commit ddad0f4, whose netlist has no clock tree and whose
parasitics are estimated from placement, so its figures are estimates. It
gives 23.3%, which misses the limit.

1. Runs
=======

The two windows are listed below. Both runs check themselves and pass on
the netlist.

==========  ===============================  ==========================================
Run         Window                           State in the window
==========  ===============================  ==========================================
idle        3 frame periods and 600 cycles   stream paused, every clock running, no
            (773.1 us)                       port moving, three frame ticks
sustained   2 frame periods (512.0 us)       samples at full rate, two sweeps and FFTs,
                                             one detection pass with two reports
                                             accepted and two refused, a symbol
                                             capture, two packets decoded and sent
==========  ===============================  ==========================================

The idle run (test=idle) is the testbench's existing run. The sustained run
(test=sustained, tb/bench_sustained.svh) starts from the workload case's
state: delay line, coefficients, histories, soft symbols and table. Its two
queued entries are loaded as open entries at index 15, so that the first
frame tick queues them and their decoding falls inside the window. Three
frames of samples are sent (the case's two and its first again), and the
window opens 100 cycles before the first tick, which comes about nine
cycles ahead of run start plus one frame period. The run checks that no
packet leaves before the window, that both packets of the case leave inside
it, that STATUS shows no pause, refill or overflow and DETECT_COUNT equals
the case's at its end, and that LATENCY stays within a frame (12,431
cycles). All eleven runs of the testbench pass on the RTL with the new run
included.

2. Method
=========

The database's netlist is written by OpenROAD and simulated with Verilator
5.046. The cell models come from the kit's typical Liberty through Yosys
read_liberty, except sg13g2_slgcp_1 and sg13g2_dllrq_1, which are modelled
by hand (tests/idle_ratio/cell_models.sv). The macros use the kit's
functional SRAM models. A first run of each test gives the window from its
FIGURE lines. A second run writes a VCD of the netlist's own nets over that
window and must repeat the window and the pass.

OpenROAD reads the database with the typical Liberty of cells and macros,
the functional constraints, and either a typical SPEF or estimated
parasitics. Its read_vcd annotates pins only, while the VCD names nets, so
the script writes the VCD header again with a variable for every pin of
each net under the net's identifier. In both runs 263,898 of 264,056 pins
(99.94%) are annotated. The 158 pins left sit on the nets of the bus ports,
which the VCD holds as vectors, and take the activity that the timer
propagates from the port. The standard-cell power is the design's total
less the macro group, and the ten macros are reported apart.

3. Results
==========

The figures of the placed design are listed below.

==============================  ==========  ===========
Figure                          idle        sustained
==============================  ==========  ===========
standard cells (mW)             1.707       7.322
of which sequential (mW)        1.460       5.495
of which combinational (mW)     0.016       1.216
of which clock network (mW)     0.232       0.611
SRAM macros, apart (mW)         0.003       0.257
pins annotated                  99.94%      99.94%
==============================  ==========  ===========

The ratio is 23.3% against the limit of 15%. The script's verdict line::

    IDLE RATIO FAIL: idle 1.7072 mW, sustained 7.3220 mW, ratio 23.3% against 15%,
    pins annotated 99.94% and 99.94% (estimate, parasitics from placement)

The flip-flops and clock gates are summed below by the clock net at their
CLK pin. Cells behind a load-enable gate are counted under the clock that
feeds the gate.

=========================  =====  =========  ==============
Clock net                  Cells  Idle (mW)  Sustained (mW)
=========================  =====  =========  ==============
core_clk, ungated          274    1.365      1.662
core_clk, load-enable      259    0.000      0.002
chan_clk                   1,236  0.001      2.722
capture_clk                962    0.001      0.339
matcher_clk                1,984  0.002      0.715
decoder_clk                1,160  0.001      0.342
adc_clk, ungated           87     0.106      0.091
adc_clk, load-enable       393    0.000      0.020
apb_clk, ungated           19     0.031      0.031
apb_clk, load-enable       83     0.000      0.000
=========================  =====  =========  ==============

The four branch gates work as planned: their 5,342 cells take about 4 uW in
idle. Idle power is the ungated core clock's, 1.37 of 1.71 mW. Each
flip-flop clocked at 120 MHz takes about 5.3 uW at its clock pin alone, and
253 flip-flops sit on core_clk directly: 198 in frame_ctrl, 26 in
host_access, 19 in sample_fifo, 8 reset synchronizer stages and 2 in
stream_out. The other 21 cells on the net are clock gates. Synthesis adds
load-enable gates only in the modules named by clock_gated_modules in the
block's setup.tcl, and frame_ctrl is not among them, though most of its
registers change once a frame or once a sample (frame and latency registers,
sample data and index, wait and gap counters).

4. Trial with frame_ctrl gated
==============================

A trial build, not committed, added frame_ctrl to clock_gated_modules and
ran synthesis, floorplan and placement with the flow's scripts into a
scratch folder. Synthesis placed ten more load-enable gates, and 164 of
frame_ctrl's flip-flops moved behind them, leaving 34 on core_clk. Both
runs pass on that netlist, and the figures are listed below.

==============================  ==========  ===========
Figure                          idle        sustained
==============================  ==========  ===========
standard cells (mW)             0.872       6.613
core_clk, ungated (mW)          0.535       0.907
core_clk, load-enable (mW)      0.078       0.129
==============================  ==========  ===========

The ratio falls to 13.2%, within the limit. The worst setup endpoint of
that placement remained the matcher's answer_slot, and its timing was not
analysed further. The trial used no clock tree either, so its margin of 1.8
points is an estimate too.

5. Self-test
============

`scripts/idle_ratio.sh --selftest` plants five faults in the results of
the last run, and each must make its check fail with its own message. All
five were caught.

===================  ==========================================================
Fault                Check and message
===================  ==========================================================
bench_fails          an unknown run gives BENCH FAIL, so the bench's verdict fails
window_moved         a window one cycle later does not match the plain run's
scope_wrong          a VCD scope with no nets annotates 0.00% of the pins, below 99%
time_scale_wrong     the VCD in ns for ps: read_vcd's STA-1452, pclk period
                     25000.227 against 25.000
idle_is_sustained    the sustained power as idle gives a ratio of 100.0%, FAIL
===================  ==========================================================

6. Commands and run times
=========================

The measurement on a database, with an optional netlist and typical SPEF,
and the self-test::

    scripts/idle_ratio.sh [-n NETLIST] [-s SPEF] build/pescara_fhr/3_place.odb
    scripts/idle_ratio.sh --selftest

The wall times of the run on the placed database, with four threads, are
listed below. The whole run took 7 min 7 s and the self-test 84 s.

=================================  ========
Step                               Time (s)
=================================  ========
netlist and cell models            2
gate-level bench (Verilator)       266
idle, plain and VCD runs           6 and 13
sustained, plain and VCD runs      7 and 17
idle power (OpenROAD)              62
sustained power (OpenROAD)         54
=================================  ========

The VCDs are 12.6 MB (idle) and 232 MB (sustained).

7. Open points
==============

- The final netlist with extracted parasitics has not been measured, since
  no routed database exists yet. The clock tree's buffers above the gates
  toggle in both runs alike, which adds the same power to both and so
  raises the ratio.
- In the placed netlist each clock mux drives its whole clock net, up to
  the gates and flip-flops (0.16 mW for clk_core in idle). This share moves
  to the tree's buffers once the tree is built.
- The third frame of the sustained run repeats the first frame's samples.

8. Final netlist of run route-3
===============================

On the final netlist of run route-3 with extracted typical parasitics the
script gave 27.9% (idle 4.276 mW, sustained 15.312 mW). The idle figure was
then broken down by cell with OpenSTA's report_power per instance, on the
same database, SPEF and VCDs (scripts kept outside the repository). The
sums below reproduce both totals.

=====================================================  ==========  ===========
Part                                                   Idle (mW)   Sustained
=====================================================  ==========  ===========
clock cells above the gates, clk_core                  3.124       3.130
clock cells above the gates, clk_adc and pclk          0.327       0.327
clock cells below the load-enable gates                0.119       0.176
clock cells below the four branch gates                0.003       4.926
registers clocked every cycle                          0.604       0.578
registers behind load-enable and branch gates          0.083       4.863
logic, hold and repair buffers, tie cells              0.015       1.311
total                                                  4.276       15.312
=====================================================  ==========  ===========

Data hardly move in idle: the frame timer accounts for 643,000 of the
644,000 register and logic toggles. The idle power is the clock that reaches
cells every cycle, which costs about as much in the sustained run. Three
parts of it stand out.

- The ungated clk_core register tree (91 registers from the sample FIFO in
  the west to host_access in the east) has 42 buf_16 and 4.3 pF of wire,
  1.689 mW. Its leaf buffers stand up to 900 um from their registers, and
  20 of the 27 clock pins over 150 ps at typical lie on these leaves.
- The balancing chains above the gates are 131 buf_4 (0.871 mW with the
  13 macro chains below the gates). They delay the 27 load-enable gates
  and the register tree by 10 to 13 stages to the level of the branch
  gates.
- Every tree buffer is a buf_16, about 17.5 uW at 120 MHz whatever it
  drives, and 34 of the 53 above the gates in clk_core drive one or two
  pins.

The changes below were ranked from this breakdown. Only the first was
computed (replace_cell on the same database and activity); the others are
estimates, and timing was not closed for any of them.

======================================================  =============  ==============
Change                                                  Ratio after    Basis
======================================================  =============  ==============
A  size the 100 every-cycle tree buffers by load        24.3%          computed
B  register tree as local clusters                      19.0% (A, B)   estimate
C  one shared chain for the early heads                 16.0% (A to C) estimate
D  load enables on quiet registers (host_access flags,  14.3% (A to D) estimate
   host_men, frame_ctrl gap, adc_capture pins)
======================================================  =============  ==============

Run route-4 puts a buffer beside each group of registers over 200 um from
its leaf driver, which is part of B. A, the rest of B, C and D are not in
the flow or the RTL yet.

9. Final netlist of run route-6
===============================

The clock stage of b3897c3 sizes every tree buffer by its load (change A,
for the whole tree rather than the 100 every-cycle buffers), drives the
branch gates from one hub buffer, and measures the branches without the
tree builder's levels and fixed buffer distance, so that the balancing
chains need fewer cells: 95 delay buffers in route-6's final netlist (57
in clk_core) against 276 (233) in route-4's. On route-6's final netlist at typical with
extracted parasitics the ratio is 24.7% (idle 2.789 mW, sustained 11.292
mW), against 30.8% on route-4's. Changes B to D are not in the flow or
the RTL yet, and no breakdown of route-6's idle power was taken.

10. Balancing chains after the gates (route-8 to route-9)
=========================================================

Route-8's tree database (49fa9e2) read 20.2% with parasitics estimated
from placement (idle 1.990 mW, sustained 9.871 mW). Its idle power was
broken down by cell with the activity and parasitics of that run: the
script of scripts/idle_power.tcl up to the activity read, then
`sta::instance_power` on every cell, summed by name prefix and by master.
That script was a one-off in a scratch folder and is not in the
repository.

=======================================  ==========
Cells, idle run, route-8 tree database   Power (mW)
=======================================  ==========
delaybuf* (balancing chains)             1.066
clkbuf* (tree buffers)                   0.412
u_sample_fifo                            0.122
u_frame_ctrl                             0.094
unnamed cells                            0.091
u_host_access                            0.059
all the rest                             0.146
total                                    1.990
=======================================  ==========

By master the chains and the tree were 1.112 mW of sg13g2_buf_4, 0.232
mW of sg13g2_buf_16 and 0.091 mW of sg13g2_buf_8; the 41 always-on
registers and the gates' latches (sg13g2_sdfrbpq_1 0.356 mW, sg13g2_slgcp_1
0.095 mW) came next. Of the 458 balancing buffers of that database, 196
ended at a clock gate, that is, stood ahead of a branch gate or a
load-enable gate and toggled in every idle cycle; 206 ended at registers,
most of them below a gate, and 56 at the domain muxes, macro clock pins and split buffers. The
balancing made 45 branch heads of clk_core, 40 of them load-enable gates,
whose registers arrive 1.9 to 2.4 ns against a level of 3.2 ns, so most of
those chains were 6 to 10 buffers long.

Since 6805669 a chain whose head is a clock gate stands after the gate, on
its output, and toggles only while the gate is open (flow/lib/balance.tcl,
insert_chain_after_gate). The gate's clock pin then arrives earlier than
its registers by the chain's delay: its enable has that much less time,
and the tree stage's first setup figure fell from -0.889 to -1.084 ns, the
worst endpoint a load-enable gate's enable, which the stage's repair then
mended (-0.209 ns at its end against route-8's -0.165 ns).

Run route-9 (6805669, same netlist and placement as route-8) read 11.9%
on its tree database with the same method and basis (idle 1.070 mW,
sustained 9.031 mW, 99.94% of pins annotated). The figure that counts is
the one on the final netlist with extracted parasitics (section 11 when
measured).

11. Final netlist of run route-9
================================

On route-9's final netlist at typical with extracted parasitics (flow
6805669 to detailed routing, 87e3bfe after it) the ratio is 15.9% (idle
1.671 mW, sustained 10.501 mW, 99.94% of pins annotated), against 24.7%
on route-6's. The tree database's estimate of 11.9% (section 10) read low
by 4 points. No breakdown of the final figure was taken, so which part of
the extracted idle power grew is not known.
