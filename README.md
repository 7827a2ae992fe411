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

![Final database of release 1.0, cells by unit](runs/release-1.0.units.png)

The picture shows the final database of release 1.0 with its cells
coloured by unit: the macro rows in two columns on the west side, the FFT
buffer in the top row, the two middle pairs standing apart with channels
beside them, the matcher filling the lower band and the Viterbi decoder
the north-east, beside the turned traceback memory.

## Targets and results

The targets of the specification and the figures measured so far are
listed below, each with the commit and run that gave it. Release 1.0
(runs/release-1.0.rst, da70908) is the latest run to GDS and sign-off: a
clean checkout of ca5d358 with an empty build folder, built by `make
signoff`, whose repair stage was run again at da70908 after its first
attempt stopped. Its RTL and netlist are route-12's and route-9's
(runs/route-12.rst); the registered table request of runs route-10 and
route-11 was withdrawn (runs/route-11.rst).
Sign-off figures are extracted; figures marked as estimates are on the
global routes or on placement parasitics.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sustained rate | one frame every 30,720 cycles | 12,431 cycles from a frame's last sample to the end of its detection | 5232902, test=workload |
| Size | estimate of about 31,000 cells | 65,503 cells synthesized at MATCHER_ENTRIES = 24 (route-8, route-9, route-12 and release 1.0, one netlist; 66,121 with the withdrawn table request of route-10 and route-11); the estimate corrected from the first synthesis is 65,000, mostly the matcher (about 1,000 cells an entry) and the Viterbi decoder (14,500) (runs/first_synthesis.rst) | a0a55e3, route-12 synthesis |
| Setup at slow, 5% OCV | no negative slack | release 1.0: -0.523 ns, 463 of 14,517 endpoints, TNS -54.4 ns (sign-off), all ending in the matcher, 462 from the detector's report into the entries and the answer; route-12: -0.476 ns on 827, TNS -100.4 ns; route-9: -0.311 ns on 33. The registered table request of route-10 and route-11 left the detection paths at -1.434 and -1.364 ns on their global routes and was withdrawn | da70908, release 1.0; a0a55e3, route-12 |
| Hold, every corner and mode | no negative slack | passes in func and shift at every corner, worst +0.039 ns (sign-off) | da70908, release 1.0 |
| clk_core insertion and skew | 3.0 ns, 0.6 ns | release 1.0: 3.476 and 1.398 ns at slow, 2.322 and 0.971 at typical, 1.606 and 0.691 at fast in func (registers 1.202 ns, SRAM offset 0.482 ns at slow); latest sink u_host_access/middle_word[27], earliest u_dl0's clock pin; clk_scan in shift 4.737 and 1.398 ns at slow, reported only. Route-12: 3.589 and 1.231 ns at slow | da70908, release 1.0 |
| clk_adc and pclk insertion and skew | 2.7 ns, 0.5 ns | 1.419 and 0.073 ns, 1.371 and 0.107 ns at slow in func | da70908, release 1.0 |
| Port skew and clock slew | sign-off limits | pass (sign-off clocks check) | da70908, release 1.0 |
| Clock-tree fanout | 8 (kit) | passes, with slew and capacitance (sign-off electrical check) | da70908, release 1.0 |
| Hold-buffer area | at most 8% in each domain | pclk 13.40% (86 cells, 1,404.3 um2) over the limit; clk_core 0.39%, clk_adc 3.78%; SRAM inputs 1 cell, 0.00% (final database). Route-12: pclk 17.46% | da70908, release 1.0 |
| Idle power ratio | at most 15% | release 1.0: 14.9% (idle 1.631 mW, sustained 10.911 mW, final netlist, typical, extracted), passes with 0.1 point to spare; route-12: 15.8%; route-6: 24.7% | da70908, release 1.0 |
| Outline | 3:2, 52% at the start; die at most 4,240,330 um2 | die fixed at 2,515.20 x 1,685.88 um (4,240,330 um2), core 2,495.04 x 1,663.20 um; 52.4% at the start; 61.1% of the core on release 1.0's final database | f75d709, route-7; da70908, release 1.0 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | be54b66, CI |
| Scan | eight chains, lockups at branch changes | 8 chains of 813 to 820 flops, 48 lockups; the flush passes on the final netlist | da70908, release 1.0 |
| Macro supply | every supply bar joined | a via on every Metal4 supply bar of the ten macros (floorplan check) | 4206491, route-4 and CI |
| Static IR drop | 3% per rail | 0.093% on VDD, 0.250% on VSS (sign-off ir check, static, supplies over the TopMetal1 pins) | da70908, release 1.0 |
| Antennas | sign-off limits | 21 nets over the ratio, worst 907.3 against 200 on Metal3 (next 444.3), after the repair stage's 580 diodes on 214 nets (route-12: 25, worst 308.2) | da70908, release 1.0 |
| DRC and LVS | clean | drc no error, without the kit's extra rules; sign-off routing check passes; the router's own check ends at 0 violations. LVS 1 short between two signal nets (net29458, net28417), not yet located. Route-12: drc 29 errors, LVS 7 shorts, 103 routing shorts below u_hist1's south-west pin corner, which the Metal3 window there removed | da70908, release 1.0 |
| Testbench | every run passes | 16 of 16 on RTL; gatesim 20 of 20 on the synthesized and final netlists (sign-off) | da70908, release 1.0 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 in control (sign-off mutants check) | da70908, release 1.0 |
| Coverage | 90% of lines and branches | 99.72%, 99.03% (sign-off coverage check) | da70908, release 1.0 |

## Status

Release 1.0 is made, and the design is not signed off. Release 1.0
(runs/release-1.0.rst) is a clean checkout of ca5d358 built by `make
signoff`, with the repair stage run again at da70908 after its first
attempt stopped on congestion in its incremental global route. Its
sign-off reads SIGNOFF FAIL with 25 checks passed. Routing and drc failed
only on their pending rows, which the sign-off asked to remove and which
are removed since: the routes and the GDS are clean of router and drc
errors, and the shorts, drc errors and LVS shorts of route-12 at u_hist1's
south-west pin corner are gone. Open: setup misses by 0.523 ns on 463
endpoints at slow, all in the matcher's detection path (TNS -54.4 ns,
route-12: -100.4 ns); 21 nets break the antenna rule; LVS finds one short
between two signal nets; the faults check can't judge the planted faults
of the clock-tree and hold-area checks, which fail on the clean design.
Hold, slew, capacitance, fanout, port skew, IR drop, power and every
function check pass. The own checks fail on clk_core insertion and skew
(3.476 and 1.398 ns at slow) and the hold-cell share of pclk (13.40%
against 8%); scan flush, reset-x, utilization, the idle ratio (14.9%
against 15%) and the view check pass. `signoff run --release` was not run, since
signoff/pending is not empty. The open items stand in signoff/pending with
their figures.

Since route-6 the host read is gathered in two registered stages and quiet
registers sit behind load-enable gates. These RTL changes after the freeze
have sign-off paths as their reasons (runs/rtl_freeze.rst). A registered
table request in the matcher was tried and withdrawn, since it cost the
detection paths about a nanosecond at global route (runs/route-11.rst).
The flow keeps rail via stacks off the macro pin corners, drives every
SRAM input from a buffer at the pin edge, repeats the lockup outputs,
shares tie cells, splits every clock net to 8 loads, fences the always-on
registers beside the branch gates, puts the balancing chain of a gated
branch after its gate, repairs hold in each mode under that mode's SDC,
estimates wires at placement and on the global routes with values fitted
to the extraction, and repairs again on the detailed routes before the
final stage.

The sign-off's drc leaves out the kit's extra rules, as a release does for
a block of over 10,000 cells (`[decks] extra_rules = false`); with them it
took 3 h 10 min on route-4's GDS.

Release 1.0 adds to route-12's flow a Metal3 window below u_hist1's
south-west pin corner in every global route, copies of the load-enable
gates whose registers lie far apart, an APB scan leg two chain cells
shorter, the matcher's clock branch two delay cells later, and the
removal of hold cells that the extraction does not need.

Open items:

- Setup: the detector's report into the matcher's entries and answer
  (-0.523 ns, TNS -54.4 ns) runs through the compare and select over all
  24 entries in one cycle, as the specification fixes it. Each entry's 78
  registers spread over the whole lower band, so its grant crosses 2 mm at
  the end of the path. Four attempts have not closed it: repair at
  placement and on both kinds of routes (route-9, route-12), a reworked
  select in the entry update (place-4), entry tiles at placement (place-5)
  and, in release 1.0, the matcher's clock branch two delay cells later,
  which took the launch-to-capture skew from 0.31 to 0.075 ns but whose
  routes made the data path 0.28 ns longer. The registered table request
  (route-10, route-11) cost the detection paths about a nanosecond and was
  withdrawn.
- clk_core insertion and skew (3.476 and 1.398 ns at slow, 0.691 ns at
  fast): the latest sink is still u_host_access/middle_word[27], behind a
  word-bank load-enable gate, and the earliest u_dl0's clock pin. The gate
  copies of release 1.0 lowered the insertion from 3.589 ns but the skew
  grew with the macro offset (0.482 ns at slow).
- Idle ratio: 14.9% passes with 0.1 point to spare, so any growth of the
  ungated clock tree takes it over.
- Antennas: 21 nets after the repair stage's 580 diodes (worst ratio
  907.3 on Metal3); the repair puts diodes in free sites only, once.
- LVS: one short between net29458 and net28417, which neither the router
  nor the sign-off's routing and drc checks report; not yet located.
- Hold cells of pclk (13.40% against 8%): the APB ports
  are repaired in shift against clk_scan, which reaches the APB registers
  through the pclk mux's scan-leg chain after the reference register.
- Two mutants survive that no port shows in a legal sequence (the capture
  gate's SCE and a CORDIC hold bit), and the hold of a tick over a
  detection pass is reached by no legal input (runs/bench.rst,
  specification 4.3).
- The design review's R4 pause of ten hop slots is run as a 16-frame
  pause, since the full length takes over ten minutes of simulation.
- The views' earliest clock-to-output is later than the block's, which the
  view check reports without judging (doc/integration.rst, section 11).

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off's
function checks (lock, design, bench, coverage, mutants), takes the design
through placement and scan stitching with the constraint, layout and
floorplan checks, runs `signoff run --early` on the scan database, and
runs the planted faults of the floorplan and scan check and of the own
checks. `make model` runs the reference model at full time scale.

`make gds` takes the design from RTL to the final database and GDS, one
database per stage (1_synth to 8_final); the final stage reads the repair
on the detailed routes (7_eco). `make views` writes the hand-off views to
build/pescara_fhr/views: Liberty and an interface SDC for func and shift at
slow, typical and fast, the LEF abstract, the netlist with and without
physical-only cells, SPEF and GDS (doc/integration.rst). `make units
STAGE=NAME` draws a stage's cells coloured by unit, and `make congestion
STAGE=NAME WINDOW="x0 y0 x1 y1"` maps a window's global-route demand
against free tracks. `make signoff` (outside CI) rebuilds whatever is out
of date, runs `signoff run signoff/pescara_fhr.toml` whole and then the own
checks, which cover what the sign-off does not measure:

| Target | Check |
|---|---|
| check-scan-flush | shift simulation through all eight chains (scripts/scan_flush.py) |
| check-reset-x | four-state Icarus simulation, no control output unknown after reset (scripts/reset_xcheck.py) |
| check-clock-tree | insertion and skew of each clock at each corner and mode (scripts/clock_tree.tcl) |
| check-hold-area | hold-cell area by domain, SRAM input cells apart, against 8% (scripts/hold_area.tcl) |
| check-utilization | core, macro and cell areas (scripts/utilization.tcl) |
| check-idle-ratio | idle over sustained standard-cell power at typical, against 15% (scripts/idle_ratio.sh) |
| check-views | each Liberty view against the block on its extracted database, within 25 ps (scripts/view_check.py) |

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
