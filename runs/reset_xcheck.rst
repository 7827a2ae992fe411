.. ===========================================================================
.. reset_xcheck.rst
.. Four-state reset check of the netlists
.. ===========================================================================

======================
Four-state reset check
======================

1. Check
========

The testbench tests/reset_xcheck/reset_xcheck_tb.sv runs a gate-level
netlist of pescara_fhr in Icarus Verilog with the kit's cell and macro
models. Every flip-flop, latch and macro output starts unknown. The three
clocks run at their periods from time 0, and each reset is held low from
time 0 for its minimum from the specification's section 8.2 (rst_core_n
and rst_adc_n 125 ns, presetn 100 ns). test_mode, scan_en and clk_scan stay
at 0, the converter strobes one clk_adc cycle in 16 throughout, and
m_axis_tready stays low, so that an output flop that only a handshake would
load keeps an unknown value. The run continues for 400 clk_core cycles
after rst_core_n rises. The host reads ID in the first pclk cycle after
presetn rises, then ID and STATUS once the core has left reset.

The outputs are judged by the rules below. A data output is only required
to be known where a user of the bus reads it.

=============================================  ======================  =========================================
Output                                         Sampled                 Rule
=============================================  ======================  =========================================
m_axis_tvalid, m_axis_tlast, m_axis_tkeep,     every rising clk_core   0 or 1 in every bit
scan_out                                       edge after rst_core_n
s_apb_pready, s_apb_pslverr                    every rising pclk edge  0 or 1
                                               after presetn
m_axis_tdata                                   as m_axis_tvalid        known whenever m_axis_tvalid is 1,
                                                                       otherwise counted only
s_apb_prdata                                   as s_apb_pready         known at the edge that completes a read,
                                                                       otherwise counted only
ID and STATUS read after reset                 once                    0x46485201 and 0x00000001 without
                                                                       PSLVERR
=============================================  ======================  =========================================

The last rule shows that the netlist runs, since a netlist that never
leaves reset could otherwise pass. The flops, latches, clock gate latches
and macro outputs still unknown at the end are counted and listed, but
they fail the check only through an output above.

The check is run from the repository root as::

    python3 scripts/reset_xcheck.py [NETLIST | DATABASE.odb] [--selftest]

Without an argument it reads build/pescara_fhr/8_final.v. A database is
first written out as Verilog by OpenROAD without its fill, decap, tap and
antenna cells. The run folder is build/xcheck/NAME, with the compile and
simulation logs and unknown_state.txt, the list of unknown state elements.
A missing netlist, model or tool, a crash or a run past 240 s is a failure.

2. Cell models
==============

The kit's flop and latch models change Q in the same time step as their
clock, so a flop behind more clock buffers than its driver would sample the
new value. The script writes a copy of the kit's cell models into the run
folder in which Q and Q_N of every flop and latch switch 10 ps after the
clock. The macros are read where they lie with FUNCTIONAL defined, which
selects their models without timing checks. Icarus ignores the specify
blocks without -gspecify and connects the delayed signals of the timing
checks to the pins.

On the placed netlist, which has no clock tree yet, a run with the kit's
models unchanged gave the same figures as the run below. The delay is there
for the final netlist, where the clock tree stands between the flops.

3. Runs
=======

The runs below were made on the synthesized netlist and the placed database
in the build tree at commit 188d4e3. Times are wall times on one thread.

==========================  ======  ======  ========  ===========  ============  ======
Netlist                     Cells   Flops   Result    Unknown      Unknown       Time
                                                      control      flops at end  (s)
                                                      samples
==========================  ======  ======  ========  ===========  ============  ======
1_synth.v                   64,960  6,417   PASS      0            2,718         7
3_place.odb                 81,317  6,417   PASS      0            2,718         9
==========================  ======  ======  ========  ===========  ============  ======

Each run sampled 400 clk_core and 134 pclk edges. All three reads
returned 0x46485201, 0x46485201 and 0x00000001 without PSLVERR, every
clock gate latch was known, and all ten macro outputs were unknown, since
no macro was read. The 2,718 unknown flops are data registers without
reset, listed below.

======================================  ======
Registers                               Flops
======================================  ======
u_detector                              664
u_polyphase_filter                      528
u_fft512                                343
u_sample_fifo words                     240
u_viterbi                               214
SRAM wrapper output registers           608
u_combiner                              61
u_stream_out skid register              36
u_frame_ctrl sample_data                24
======================================  ======

4. Planted fault
================

With --selftest the script ties RESET_B of the flop behind m_axis_tvalid
high in a copy of the netlist (build/xcheck/NAME_selftest/planted.v) and
passes only if the check then fails on m_axis_tvalid. Both netlists
failed as they should::

    reset_xcheck: planted RESET_B = 1 on u_stream_out/m_axis_tvalid_reg
    reset_xcheck: unknown m_axis_tvalid 400, m_axis_tlast 0, m_axis_tkeep 0, scan_out 0
    reset_xcheck: first unknown m_axis_tvalid at 129.162 ns
    PASS reset_xcheck selftest: planted fault caught, 400 unknown control samples in 400 core and 134 pclk edges, 2719 of 6417 flops unknown (10 s)

The self-test took 8 s on 1_synth.v and 10 s on 3_place.odb.

5. Not run
==========

The final routed netlist (8_final.v) does not exist yet, so the default
run fails for now. The check covers the functional mode only (test_mode
0), starts from unknown state rather than from random values, and never
sets CTRL.RUN, so the gated branches receive no clock after reset.
