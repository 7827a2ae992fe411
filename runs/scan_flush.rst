.. ===========================================================================
.. scan_flush.rst
.. Scan shift simulation through the eight chains
.. ===========================================================================

==========
Scan flush
==========

The scan flush (scripts/scan_flush.py) shifts a pattern through the eight
chains of a netlist in shift mode and checks that each chain returns it at
scan_out after as many clk_scan cycles as the chain has flops. The netlist
is simulated in Verilator with cell models that Yosys builds from the kit's
typical Liberty file. Yosys leaves out the clock gate (sg13g2_slgcp_1),
whose function is a state table, so it is written by hand from its Liberty
statement, together with the lockup latch (sg13g2_dllrq_1), in
tests/scan_flush. The SRAM macros are empty stubs, since they are on no
chain.

Usage
=====

The check is run from the top of the checkout::

    python3 scripts/scan_flush.py [NETLIST] [--chains REPORT] [--seed N] [--selftest]

The netlist defaults to build/pescara_fhr/8_final.v and the chain report to
build/pescara_fhr/reports/4_scan.chains.rpt. Given a database (.odb), the
script first writes its netlist into build/flush without fillers, decaps
and antenna diodes. The check prints one line per chain and a final PASS or
FAIL line, and exits non-zero on failure. A missing tool, file or report,
a failed build or a short simulation output is a failure.

Method
======

The testbench holds test_mode and scan_en at 1 and the three resets
deasserted, and clocks clk_scan at 40 ns. scan_in changes after the falling
edge and scan_out is sampled before the rising edge. Every flop and latch
starts from a random state (Verilator's random reset, seed 1 unless given).

Each chain receives eight ones and its chain number in four bits, followed
by 0011 repeated, for 256 cycles beyond the longest chain in the report.
The pattern itself never holds three ones in a row, so the marker fixes
the delay, and the chain number tells two swapped chains of equal length
apart. The shift length of a chain is the smallest delay at which its
scan_out repeats its scan_in for the rest of the run, and it is measured
rather than taken from the report. A chain passes when that length equals
its flop count in the report and no later bit differs.

The check also fails when the report's flop counts do not add up to every
flop of the netlist, when its lockup latch count differs from the
netlist's sg13g2_dllrq_1 cells, or when a chain's first or last flop is
not in the netlist.

Run on the scan database
========================

The final netlist does not exist yet. The check was run on the netlist
written from build/pescara_fhr/4_scan.odb, built at commit 796ad72 with
the scan stitching stage that was then being added to the flow. That
netlist holds 81,480 cells, 6,417 scan flops and 48 lockup latches. The
figures of the run with seed 1 are listed below.

=====  ======  =======  ============  ==========  ==========  ======
Chain  Flops   Lockups  Shift length  Bits        Mismatches  Result
                        (measured)    compared
=====  ======  =======  ============  ==========  ==========  ======
0      800     6        800           260         0           pass
1      803     6        803           257         0           pass
2      803     6        803           257         0           pass
3      801     6        801           259         0           pass
4      802     6        802           258         0           pass
5      803     6        803           257         0           pass
6      801     6        801           259         0           pass
7      804     6        804           256         0           pass
=====  ======  =======  ============  ==========  ==========  ======

::

    PASS scan flush: 8 chains, 6417 of 6417 flops shifted, 48 lockup latches, 1060 cycles, 64 s

A second run from another random start (--seed 2) gave the same figures
in 53 s. The time is mostly the Verilator build (Verilator 5.046, four
threads). Writing the netlist from the database takes about 1 s.

Planted faults
==============

The self-test (--selftest) runs the clean netlist and then two copies with
a planted fault, each of which must fail:

- skip: the flop after the first flop of chain 0 takes that flop's scan
  input, so chain 0 loses one stage.
- swap: scan_in of two chains of equal length trade places.

The results of the self-test on the same netlist are listed below.

=====  ==============================================  ===============================  ======
Fault  Planted                                         Seen                             Result
=====  ==============================================  ===============================  ======
skip   u_host_access/host_men[5]_reg takes the scan    chain 0 shifts 799 stages, the   caught
       input of u_host_access/host_men[7]_reg          report gives 800 (125 bits
                                                       differ at 800)
swap   scan_in[1] and scan_in[2] swapped               chains 1 and 2 repeat their      caught
                                                       pattern at no shift length (2
                                                       bits differ at 803)
=====  ==============================================  ===============================  ======

::

    PASS scan flush self-test: clean netlist passes, 2 of 2 planted faults caught

The whole self-test took 2 min 52 s.

Not covered
===========

The simulation has no delays, so it shows the connection and the shift of
every chain but not its timing. Hold across the lockup latches and the
clock tree skew in shift mode belong to timing analysis of the shift
mode. Verilator simulates two states, so an unknown value at scan_out is
not seen. The final netlist (8_final.v) has not been checked, since the
flow has not reached it.
