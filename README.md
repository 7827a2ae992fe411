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

![Final database of release 1.2, cells by unit](runs/release-1.2.units.png)

The picture shows the final database of release 1.2 with its cells
coloured by unit: the macro rows in two columns on the west side, the FFT
buffer in the top row, the two middle pairs standing apart with channels
beside them, the matcher filling the lower band and the Viterbi decoder
the north-east, beside the turned traceback memory.

## Targets and results

The targets of the specification and the figures measured so far are
listed below, each with the commit and run that gave it. Release 1.2
(runs/release-1.2.rst, 8cbd71b) is the latest run to GDS and sign-off: a
clean checkout of 8cbd71b with an empty build folder, built in one run of
`make signoff`. Its RTL and netlist are those of releases 1.0 and 1.1,
route-12 and route-9 (runs/route-12.rst); the registered table request of
runs route-10 and route-11 was withdrawn (runs/route-11.rst). Releases 1.0
(da70908) and 1.1 (e998f27) are superseded. The clock stage of a7a42e9,
on main after release 1.2, was run only to global route (trial K).
Sign-off figures are extracted; figures marked as estimates are on the
global routes or on placement parasitics.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sustained rate | one frame every 30,720 cycles | 12,431 cycles from a frame's last sample to the end of its detection | 5232902, test=workload |
| Size | estimate of about 31,000 cells | 65,503 cells synthesized at MATCHER_ENTRIES = 24 (route-8, route-9, route-12 and releases 1.0 to 1.2, one netlist; 66,121 with the withdrawn table request of route-10 and route-11); the estimate corrected from the first synthesis is 65,000, mostly the matcher (about 1,000 cells an entry) and the Viterbi decoder (14,500) (runs/first_synthesis.rst) | a0a55e3, route-12 synthesis |
| Setup at slow, 5% OCV | no negative slack | release 1.2: -0.420 ns, 672 of 14,517 endpoints, TNS -67.6 ns (sign-off); 671 from the detector's report into the matcher, 1 inside the matcher (-0.034 ns); 596 within -0.2 ns. Release 1.1: -1.175 ns, its worst on nets that its repair stage had detoured; release 1.0: -0.523 ns on 463. The registered table request of route-10 and route-11 left the detection paths at -1.434 and -1.364 ns on their global routes and was withdrawn | 8cbd71b, release 1.2 |
| Hold, every corner and mode | no negative slack | passes in func and shift at every corner, worst +0.064 ns (sign-off) | 8cbd71b, release 1.2 |
| Slew, capacitance, fanout | kit limits | pass (sign-off electrical check). Release 1.1 failed on two nets that its repair stage had detoured | 8cbd71b, release 1.2 |
| clk_core insertion and skew | 3.0 ns, 0.6 ns | release 1.2: 3.190 and 1.182 ns at slow, 2.108 and 0.808 ns at typical, 1.449 and 0.572 ns at fast in func (registers 1.063 ns, SRAM offset 0.449 ns at slow); latest sink u_host_access/middle_word[27], earliest u_dl0's clock pin. Release 1.1: 3.428 and 1.250 ns. Trial K of a7a42e9's clock stage: 2.857 and 0.561 ns at slow on its calibrated estimate at global route, not routed in detail | 8cbd71b, release 1.2; a7a42e9, trial K |
| clk_adc and pclk insertion and skew | 2.7 ns, 0.5 ns | 1.418 and 0.084 ns, 1.383 and 0.111 ns at slow in func | 8cbd71b, release 1.2 |
| Port skew and clock slew | sign-off limits | pass (sign-off clocks check) | 8cbd71b, release 1.2 |
| Clock-tree fanout | 8 (kit) | passes (sign-off electrical check, fanout items) | 8cbd71b, release 1.2 |
| Hold-buffer area | at most 8% in each domain | pclk 14.40% (93 cells, 1,518.7 um2, all 54 APB inputs and 6 read-data outputs) over the limit; clk_core 0.40%, clk_adc 2.74%; SRAM inputs 1 cell, 0.00% (final database). Release 1.1: pclk 12.62% | 8cbd71b, release 1.2 |
| Idle power ratio | at most 15% | release 1.2: 14.8% (idle 1.608 mW, sustained 10.890 mW, final netlist, typical, extracted), passes with 0.2 point to spare; release 1.1: 14.9%; route-6: 24.7% | 8cbd71b, release 1.2 |
| Outline | 3:2, 52% at the start; die at most 4,240,330 um2 | die fixed at 2,515.20 x 1,685.88 um (4,240,330 um2), core 2,495.04 x 1,663.20 um; 52.4% at the start; 60.8% of the core on release 1.2's final database | f75d709, route-7; 8cbd71b, release 1.2 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | be54b66, CI |
| Scan | eight chains, lockups at branch changes | 8 chains of 813 to 820 flops, 48 lockups; the flush passes on the final netlist | 8cbd71b, release 1.2 |
| Macro supply | every supply bar joined | a via on every Metal4 supply bar of the ten macros (floorplan check) | 4206491, route-4 and CI |
| Static IR drop | 3% per rail | 1.14 mV (0.095%) on VDD, 3.06 mV (0.255%) on VSS (sign-off ir check, static, supplies over the TopMetal1 pins) | 8cbd71b, release 1.2 |
| Antennas | sign-off limits | none over the ratio after three diode rounds in the repair stage (218, 30, 5 nets, then 0). Release 1.1: 2 nets | 8cbd71b, release 1.2 |
| DRC and LVS | clean | drc no error, without the kit's extra rules; sign-off routing check passes; LVS finds no short and no open. Release 1.0's one LVS short was two facing Via1 cuts of different nets at the minimum spacing, which the kit's Magic reading joins; the repair stage routes such pairs again | 8cbd71b, release 1.2 |
| Testbench | every run passes | 16 of 16 on RTL; gatesim 20 of 20 on the synthesized and final netlists (sign-off) | 8cbd71b, release 1.2 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 in control (sign-off mutants check) | 8cbd71b, release 1.2 |
| Coverage | 90% of lines and branches | 99.72%, 99.03% (sign-off coverage check) | 8cbd71b, release 1.2 |

## Status

Release 1.2 is made, and the design is not signed off. Release 1.2
(runs/release-1.2.rst) is a clean checkout of 8cbd71b with an empty build
folder, built in one run of `make signoff`. Its sign-off reads SIGNOFF
FAIL with 26 checks passed. Antenna and electrical failed only on their
pending rows, which are removed since: no net breaks the antenna rule, and
slew, capacitance and fanout pass, as both checks confirmed when run again
without the rows. Routing, drc, LVS, hold, IR drop,
power and every function check pass. Open: setup misses by 0.420 ns on
672 endpoints at slow (TNS -67.6 ns), all but one on the detection path;
the record check failed on the setup figure, which is recorded since; the
faults check can't judge the planted faults of the clock-tree and
hold-area checks, which fail on the clean design. The own checks fail on
clk_core insertion and skew (3.190 and 1.182 ns at slow) and the
hold-cell share of pclk (14.40% against 8%); scan flush, reset-x,
utilization, the idle ratio (14.8% against 15%) and the view check pass.
`signoff run --release` was not run, since signoff/pending is not empty.
The open items stand in signoff/pending with their figures.

Against release 1.1, release 1.2 removes the repair stage's detours (its
incremental global route had kept about 6,000 destroyed wires as
blockages), which clears the electrical misses and takes the worst setup
from -1.175 to -0.420 ns, and its antenna rounds end clean. The fourth APB
scan leg cell made pclk's hold cells worse, for a cause not yet found.

After release 1.2, main carries a reworked clock stage (a7a42e9): gate
copies split at macros, clock wires estimated with values fitted to the
extraction, the macro pins aimed last at the domain's register mean, and a
repeater on the long trunk. Trial K ran it to global route on release
1.1's scan database: clk_core 2.857 ns and 0.561 ns at slow on that
estimate, and setup after the global-route stage -0.328 ns, TNS -7.4 ns
(release 1.1: -0.589, -100.5). It has not been routed in detail or signed
off.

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

Release 1.0 added to route-12's flow a Metal3 window below u_hist1's
south-west pin corner in every global route, copies of the load-enable
gates whose registers lie far apart, an APB scan leg two chain cells
shorter, the matcher's clock branch two delay cells later, and the
removal of hold cells that the extraction does not need. Release 1.1
added antenna repair in rounds, the rerouting of facing via cuts of
different nets, which the kit's Magic reading of the GDS joins, and an
APB scan leg one more chain cell shorter. Release 1.2 lets the global
router destroy the repair stage's wires, allows eight antenna rounds and
takes the APB scan leg one more cell shorter.

Open items:

- Setup: the detector's report into the matcher's entries and answer runs
  through the compare and select over all 24 entries in one cycle, as the
  specification fixes it. Each entry's 78 registers spread over the whole
  lower band, so its grant crosses 2 mm at the end of the path. Four
  attempts have not closed it: repair at placement and on both kinds of
  routes (route-9, route-12), a reworked select in the entry update
  (place-4), entry tiles at placement (place-5) and the matcher's clock
  branch two delay cells later (release 1.0, -0.523 ns). Release 1.2
  leaves -0.420 ns; trial K's clock stage read -0.328 ns after the
  global-route stage.
- clk_core insertion and skew (3.190 and 1.182 ns at slow, 0.808 ns at
  typical): the latest sink is u_host_access/middle_word[27], behind a
  word-bank gate copy that crosses a macro pair, and the earliest u_dl0's
  clock pin, with a macro offset of 0.449 ns at slow. a7a42e9 addresses
  each cause and waits for its run to GDS. Its skew margin at slow was
  0.039 ns on its estimate, with the matcher's delayed registers latest.
- Hold cells of pclk (14.40% against 8%): the APB inputs are repaired in
  shift against clk_scan. With four cells off the APB scan leg the APB
  registers came 0.12 ns later at fast on the extracted routes than with
  three, where the clock stage's estimate had them earlier, so all 54
  inputs and now six outputs keep hold cells. The cause is not found.
- Idle ratio: 14.8% passes with 0.2 point to spare, so any growth of the
  ungated clock tree takes it over.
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
