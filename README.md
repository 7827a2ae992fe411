# pescara_fhr

pescara_fhr is the frequency-hopping fragment receiver of an LPWAN gateway
baseband chip, in IHP SG13G2 at 120 MHz. It splits the converter's 2.0 MS/s
complex stream into 512 channels with a polyphase filter and a 512-point
FFT, finds GMSK fragments by their sync words, follows each transmission
along its hop pattern in a flop table, combines repeated fragments and
decodes them with a 64-state, rate-1/3 Viterbi decoder. Decoded messages
leave on a 32-bit AXI4-Stream, and a host reaches every register, SRAM and
the matcher table over APB. The block is one flat level with ten SRAM
macros.

![Global-route database, run route-1](runs/route-1.png)

The picture shows run route-1 after global routing: the two macro columns
on the west side, the FFT buffer at mid height in the east strip and the
turned traceback memory in the north-east corner, with the cells placed and
the TopMetal1 supply stripes over all.

## Targets and results

The targets of the specification and the figures measured so far are
listed below, each with the commit and run that gave it. Run route-1
(runs/route-1.rst) is the furthest run: it reached global routing, and its
detailed routing had not ended. Every timing figure is therefore an
estimate, from placement or global routes.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sustained rate | one frame every 30,720 cycles | 12,431 cycles from a frame's last sample to the end of its detection | 5232902, test=workload |
| Size | about 31,000 cells | 65,180 cells synthesized, MATCHER_ENTRIES = 24 | a745256, synthesis |
| Setup at slow, 5% OCV | no negative slack | -0.037 ns after the clock tree stage; -6.405 ns as the global route stage printed it (-0.652 ns read again from its database) | 04136a9, route-1 |
| Hold, every corner and mode | no negative slack | +0.080 ns after the clock tree stage; -2.147 ns on the global routes | 04136a9, route-1 |
| clk_core insertion and skew | 3.0 ns, 0.6 ns | 4.886 and 0.911 ns at slow, 3.458 and 0.729 at typical, 2.602 and 0.593 at fast (estimate) | 04136a9, route-1 |
| clk_adc and pclk insertion and skew | 2.7 ns, 0.5 ns | 1.480 and 0.131 ns, 1.447 and 0.055 ns at slow (estimate) | 04136a9, route-1 |
| Hold-buffer area | at most 8% in each domain | 1.06% of cell area, worst domain pclk 2.46%, SRAM inputs 849 um2, before hold repair on the routes | 04136a9, route-1 |
| Idle power ratio | at most 15% | 23.3% (estimate, placed, no clock tree); 13.2% in a trial with frame_ctrl gated, which is now in the flow | ddad0f4, runs/idle_ratio.rst |
| Outline | 3:2, 52% at the start | core 2,495.04 x 1,663.20 um, 52.1% at the start (a745256); 60.1% after global routing in route-1 | a745256; 04136a9, route-1 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | be54b66, CI |
| Scan | eight chains, lockups at branch changes | 8 chains of 800 to 804 flops, 48 lockups; the flush passes on the scan database | be54b66, CI |
| Static IR drop | 3% per rail | not measured: no final database | |
| DRC and LVS | clean | not run: no GDS | |
| Testbench | every run passes | 10 of 10 on RTL; gatesim 20 of 20 on a synthesized and a clock-tree netlist (not the final one) | be54b66, CI; runs/route-1.rst |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | be54b66, CI |
| Coverage | 90% of lines and branches | 99.7%, 98.9% | be54b66, CI |

## Status

The design is not signed off, and the whole sign-off has not run, since no
run has yet reached a final database and GDS. The flow has every stage to
GDS as make targets, CI takes the design through scan stitching with its
checks, and the own checks have their figures on the saved databases.

The RTL is frozen at commit e1d5286 (runs/rtl_freeze.rst). With the flow
of a745256, 65,180 synthesized cells of 831,255 um2 and ten macros of
1,331,028 um2 give, at 52% utilization and 3:2, a core of 2,495.04 x
1,663.20 um and a die of 2,515.20 x 1,685.88 um. Later RTL changes need a reason from a report, a
review finding or a failing test, written in the commit.

Open items:

- Detailed routing of route-1 had not ended: 248 violations after its
  twelfth round. Fill, GDS, the timing views and the whole `signoff run` are
  still to come.
- Hold on the global routes (-2.147 ns in route-1) came from a clock
  balancing chain spread over both sides of the middle macro pair. Commit
  7232b53 gathers the chains and repairs on the global routes, but its
  hold repair at the clock tree stage met 3,000 endpoints and had not ended
  after 90 minutes (route-2).
- clk_core insertion and skew miss 3.0 ns and 0.6 ns at slow and typical
  (runs/clock_tree.rst).
- The sign-off's rtl check failed on register names, since synthesis
  collected the combiner's and decoder's small register arrays into wide
  words (runs/route-1.rst). Commit a745256 maps the arrays first, and rtl
  passes on its floorplan database; route-1 predates it.
- The idle ratio has been measured only on a placed netlist without the
  frame_ctrl gates.
- The block is about twice its planned size, mostly the matcher (about
  1,000 cells an entry) and the Viterbi decoder (runs/first_synthesis.rst).
- The design review's R4 pause of ten hop slots is run as a 16-frame
  pause, since the full length takes over ten minutes of simulation.
- signoff/pending lists the locked size figure, which gives 62,000 planned
  cells where the requirements plan about 31,000.

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off's
function checks (lock, design, bench, coverage, mutants), takes the design
through placement and scan stitching with the constraint, layout and
floorplan checks, runs `signoff run --early` on the scan database, and
runs the planted faults of the floorplan and scan check and of the own
checks. `make model` runs the reference model at full time scale.

`make gds` takes the design from RTL to the final database and GDS, one
database per stage (1_synth to 8_final), and `make views` writes the
timing views by mode and corner. `make signoff` (outside CI) rebuilds
whatever is out of date, runs `signoff run signoff/pescara_fhr.toml` whole
and then the own checks, which cover what the sign-off does not measure:

| Target | Check |
|---|---|
| check-scan-flush | shift simulation through all eight chains (scripts/scan_flush.py) |
| check-reset-x | four-state Icarus simulation, no control output unknown after reset (scripts/reset_xcheck.py) |
| check-clock-tree | insertion and skew of each clock at each corner and mode (scripts/clock_tree.tcl) |
| check-hold-area | hold-cell area by domain, SRAM input cells apart, against 8% (scripts/hold_area.tcl) |
| check-utilization | core, macro and cell areas (scripts/utilization.tcl) |
| check-idle-ratio | idle over sustained standard-cell power at typical, against 15% (scripts/idle_ratio.sh) |

The block has one level, so flat timing across levels has nothing to
judge.

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off), Verilator, Icarus Verilog,
Yosys with read_slang, OpenROAD, KLayout, Python 3 with numpy, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/specification.rst: function, air format, control, clocks and resets,
  physical plan
- doc/interface.rst: ports, registers, host windows and shared resources
- doc/integration.rst: notes for the chip
- doc/design_review.rst: review findings and the tests that cover them
- runs/: the table of runs and a record of each run that decided something
