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

![Final database of run eco-8, cells by unit](runs/eco-8.units.png)

The picture shows the final database of run eco-8 with its cells
coloured by unit: the macro rows in two columns on the west side, the FFT
buffer in the top row, the two middle pairs standing apart with channels
beside them, the matcher filling the lower band and the Viterbi decoder
the north-east, beside the turned traceback memory.

## Targets and results

The targets of the specification and the figures measured so far are
listed below, each with the commit and run that gave it. Every sign-off
and own-check figure in the table is of the RTL before e4544d0, in which
presetn cleared the APB slave's held request (design review D15); the
present RTL differs from it only in the reset of those 53 flip-flops.
Release 1.4 (runs/release-1.4.rst), `make signoff` on a clean checkout of
e4544d0 with an empty build folder, is the first run of the present RTL;
it was stopped in its second repair round, before the final stage, so it
has no sign-off figure yet, and its figures below are the flow's own. Run
eco-8 (runs/eco-7.rst, 4238472's repair stage) is the latest measured
state: a second repair round on the extraction of run eco-6's repaired
routes, then the final stage, the GDS, the views, the whole sign-off and
the own checks. Its databases up to 7_droute are release 1.3's and its
first repair round is eco-6's (runs/eco-6.rst, 361efb2), on a copy of
their build folders; no clean checkout was built. Release 1.3
(runs/release-1.3.rst, 14954bd) is the latest run to GDS and sign-off from
an empty build folder. Run hub-1 (runs/hub-1.rst) took the load-enable
gates to the gate hub from an empty build folder and was stopped after the
final stage when its clock tree failed. The RTL and netlist of every other
run named here are those of releases 1.0 to 1.3, route-12 and route-9
(runs/route-12.rst); the registered table request of runs route-10 and
route-11 was withdrawn (runs/route-11.rst). Releases 1.0 (da70908), 1.1
(e998f27) and 1.2 (8cbd71b) are superseded. Sign-off figures are
extracted; figures marked as estimates are on the global routes or on
placement parasitics.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sustained rate | one frame every 30,720 cycles | 12,431 cycles from a frame's last sample to the end of its detection | 5232902, test=workload |
| Size | estimate of about 31,000 cells | 65,503 cells synthesized at MATCHER_ENTRIES = 24 (route-8, route-9, route-12 and releases 1.0 to 1.3, one netlist; 66,121 with the withdrawn table request of route-10 and route-11); the estimate corrected from the first synthesis is 65,000, mostly the matcher (about 1,000 cells an entry) and the Viterbi decoder (14,500) (runs/first_synthesis.rst). From 743db82 synthesis maps with the platform's Liberty, and CI's netlist holds 64,952 cells where release 1.3's holds 64,959 (the sign-off's synth_cells count); no run to GDS has used it yet | a0a55e3, route-12 synthesis; 743db82, CI |
| Setup at slow, 5% OCV | no negative slack | release 1.4 (e4544d0, the flow's own timing, stopped in its second repair round): -0.567 ns, TNS -18.0 ns after that round's repair; on the first round's extraction 222 endpoints, 214 in the matcher, 7 in u_apb_slave (the APB scan leg, -0.309 ns) and one in u_detector. eco-8: -0.156 ns, 6 of 14,519 endpoints, TNS -0.41 ns (sign-off), into the matcher: of the five paths in the sign-off's report, four start at the detector's report and one at u_host_access/time_tol[1]; the worst into u_matcher/entry[11].state[1]. eco-9 (eco-8 with the platform's Liberty, slack and electrical checks only): -0.136 ns on 5, TNS -0.36 ns; eco-7 (second repair round alone): -0.642 ns on 14; eco-6: -0.627 ns on 26; release 1.3: -0.703 ns on 46, TNS -17.6 ns; release 1.0: -0.523 ns on 463. The registered table request of route-10 and route-11 left the detection paths at -1.434 and -1.364 ns on their global routes and was withdrawn | 4238472, eco-8 |
| Hold, every corner and mode | no negative slack | eco-8: met, +0.054 ns (sign-off); eco-7: +0.051 ns. eco-6, without the second repair round: -0.100 ns in shift at fast on 44 APB write paths; release 1.3: +0.002 ns | 4238472, eco-8 |
| Slew, capacitance, fanout | kit limits | eco-8: pass (sign-off electrical check); the repair stage gives every wire of over 1,000 um a repeater. Release 1.3: slew 2.752 ns against 2.507 ns at slow on three loads of one 1.9 mm net (net24162) | 4238472, eco-8 |
| clk_core insertion and skew | 3.0 ns, 0.6 ns | eco-8: 2.887 and 0.521 ns at slow, 1.940 and 0.424 ns at typical, 1.389 and 0.358 ns at fast in func (SRAM offset 0.187 ns at slow), on extraction scaled as the sign-off's; latest u_matcher/entry[23].accepted[0], earliest u_soft0's clock pin. eco-6: 2.945 and 0.565 ns at slow on the old extraction corners; release 1.3: 2.923 and 0.803 ns; run hub-1: 3.590 and 1.119 ns on its final database | 4238472, eco-8 |
| clk_adc and pclk insertion and skew | 2.7 ns, 0.5 ns | 1.502 and 0.119 ns, 1.310 and 0.101 ns at slow in func | 4238472, eco-8 |
| Port skew and clock slew | sign-off limits | pass (sign-off clocks check) | 4238472, eco-8 |
| Clock-tree fanout | 8 (kit) | passes (sign-off electrical check, fanout items); run eco-2's trim had left two tree buffers at 10 and 9 | 4238472, eco-8 |
| Hold-buffer area | at most 8% in each domain | eco-8: pclk 7.35%, clk_adc 2.51%, clk_core 0.87%, SRAM inputs 23.6 um2 (final database). eco-6: pclk 7.03%; release 1.3: pclk 3.63%; release 1.2: 14.40% | 4238472, eco-8 |
| Idle power ratio | at most 15% | eco-8: 16.4% (idle 1.798 mW, sustained 10.946 mW, final netlist, typical, extracted), over the limit; eco-6: 16.4%; release 1.3: 15.9%; release 1.2: 14.8%; route-6: 24.7%. run hub-1, with the load-enable gates at the gate hub: 16.3%, its clock tree failed | 4238472, eco-8 |
| Outline | 3:2, 52% at the start; die at most 4,240,330 um2 | die fixed at 2,515.20 x 1,685.88 um (4,240,330 um2), core 2,495.04 x 1,663.20 um; 52.4% at the start; 60.9% of the core on eco-8's final database | f75d709, route-7; 4238472, eco-8 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | be54b66, CI |
| Scan | eight chains, lockups at branch changes | 8 chains of 813 to 820 flops, 48 lockups; the flush passes on the final netlist | 4238472, eco-8 |
| Macro supply | every supply bar joined | a via on every Metal4 supply bar of the ten macros (floorplan check) | 4206491, route-4 and CI |
| Static IR drop | 3% per rail | 1.102 mV (0.092%) at worst (sign-off ir check, static, supplies over the TopMetal1 pins) | 4238472, eco-8 |
| Antennas | sign-off limits | none over the ratio (sign-off antenna check); the second repair round's diode rounds went from 7 nets to 0 | 4238472, eco-8 |
| DRC and LVS | clean | drc no error, without the kit's extra rules; sign-off routing check passes; LVS finds no short and no open. Release 1.0's one LVS short was two facing Via1 cuts of different nets at the minimum spacing, which the kit's Magic reading joins; the repair stage routes such pairs again | 4238472, eco-8 |
| Testbench | every run passes | 16 of 16 on e4544d0's RTL (CI), and the APB reset race testbench (tests/apb_reset_race) passes; eco-8: gatesim 20 of 20 on the synthesized and final netlists (sign-off) | e4544d0 and e13b319, CI; 4238472, eco-8 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 in control (sign-off mutants check) | e4544d0, CI |
| Coverage | 90% of lines and branches | 99.72%, 99.03% (sign-off coverage check) | e4544d0, CI |
| Timing views | within 25 ps of the block (integration notes, 10.2) | eco-8: 1.2 ps in func and 1.7 ps in shift at slow, every mode and corner within 1.7 ps; release 1.3: 25.3 ps at slow | 4238472, eco-8 |

## Status

The design is not signed off. The APB slave's held request has no reset
since e4544d0, so that presetn cannot change it under a request that the
core takes (design review D15, specification 8.3); the APB reset race
testbench in CI fails on the slave as it was and passes on the present
one. Release 1.4 (runs/release-1.4.rst) is the run of that RTL from an
empty build folder. It ran from synthesis through detailed routing and the
first repair round, and was stopped in the second, before the final stage.
The flow's own timing, which equalled the sign- off's on the same routes
in run eco-9, read setup -0.746 ns (TNS -40.6 ns) on the first round's
extraction and -0.567 ns (TNS -18.0 ns) after the second round's repair,
with hold met, against eco-8's sign-off figure of -0.156 ns. Beside the
matcher paths, seven endpoints of u_apb_slave fail on the first round's
extraction, the worst the scan leg from the decoder branch into the APB
domain, which now enters at req_strb[1]'s SCD (-0.309 ns).

Run eco-8 (runs/eco-7.rst), on the RTL before e4544d0, is the latest
whole sign-off: a second repair round with the slow-driver buffers on the
extraction of run eco-6's repaired routes, then the final stage, the GDS,
the views, the whole sign-off and the own checks. Its sign-off reads
SIGNOFF FAIL with 29 checks passed: the slack check stays open on setup
alone (-0.156 ns on 6 endpoints at slow, hold met at +0.054 ns), and the
record check failed on figures that moved from release 1.3's row, which
eco-8's now replace in runs/signoff.csv. drc, LVS, routing, antenna,
electrical, ir, power, clocks, faults and every function check pass. The
own checks pass on scan flush, reset-x, utilization, the hold-cell share
(pclk 7.35% against 8%), clk_core's tree (2.887 ns and 0.521 ns at slow,
against 3.0 and 0.6) and the view check (1.7 ps against 25 ps), and fail
on the idle ratio (16.4% against 15%).
`signoff run --release` was not run, since signoff/pending is not empty.

Against eco-6, eco-8 meets hold and cuts the setup misses from 26 to 6
(TNS -5.4 to -0.41 ns), with these changes in its second repair round:

- The repair on the detailed routes runs a second round on the
  extraction of the first round's routes (d80cc93). The first round timed
  the clock trim's new nets and its other changes on the placement
  estimate, where it read shift hold at +0.081 ns against the sign-off's
  -0.100 ns.
- A logic gate on a failing setup path whose output slew passes 1 ns gets
  a buf_8 beside it (4238472). eco-6's worst path lost 0.93 ns on one
  o21ai_1, the kit's only size, whose 130 um connection was routed round
  the congestion below u_hist1 and held 0.16 pF.
- The flow's extractions scale capacitance alone at slow and fast, as the
  sign-off does (554906c).

A one-off study found the rest of the gap between the flow's timing and
the sign-off's: the kit's cell Liberty, which the flow read, gives each
input pin a capacitance range that made setup 0.197 ns and shift hold
0.036 ns pessimistic. 743db82 times every stage with the platform's
Liberty, which the sign-off reads. Run eco-9 ran eco-8's second round
with it: the round's first timing equalled the sign-off's on eco-6's
routes, and its sign-off read -0.136 ns on 5 endpoints (slack and
electrical checks only); no run from synthesis has used it yet. Run
hub-1 gathered clk_core's load-enable gates at the gate hub to cut idle
power, from an empty build folder. On its extraction clk_core's
registers spread up to 3.661 ns (derated) where the clock stage's
estimate had put the latest at 3.05 ns; the final database read 3.590 ns
of insertion and 1.119 ns of skew at slow and an idle ratio of 16.3%,
and c1e21ed took the change back (runs/hub-1.rst).

Before that, run eco-6 gave every wire of over 1,000 um a repeater in the
repair stage (149e403), balanced clk_core again on the extraction
(8e1294a to 361efb2), and wrote the views without the driving cell
(93dea21). Since route-6 the host read is gathered in two registered
stages and quiet registers sit behind load-enable gates. These RTL
changes after the freeze have sign-off paths as their reasons
(runs/rtl_freeze.rst). A registered table request in the matcher was
tried and withdrawn, since it cost the detection paths about a
nanosecond at global route (runs/route-11.rst). The flow keeps rail via
stacks off the macro pin corners, drives every SRAM input from a buffer
at the pin edge, repeats the lockup outputs, shares tie cells, splits
every clock net to 8 loads, fences the always-on registers beside the
branch gates, puts the balancing chain of a gated branch after its gate,
repairs hold in each mode under that mode's SDC, and estimates wires at
placement and on the global routes with values fitted to the extraction.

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
takes the APB scan leg one more cell shorter. Release 1.3 adds a7a42e9's
clock stage (gate copies split at macros, clock wires estimated with
values fitted to the extraction, macro pins aimed last, a repeater on the
long trunk), a full global route after the repairs on the global routes,
and hold cells taken smaller where the margin allows.

Open items:

- The present RTL has no whole sign-off and no own checks on a layout:
  release 1.4 was stopped in its second repair round
  (runs/release-1.4.rst). On the flow's own timing it ends the second
  round's repair at setup -0.567 ns (TNS -18.0 ns), with the matcher paths
  and the APB scan leg failing. The present flow's earlier stages start
  the repair rounds well behind eco-8's: its detailed routes read -1.352
  ns (TNS -173.2 ns), where release 1.3's read -1.081 ns (TNS -35.0 ns). -
  Setup: six paths into the matcher miss by up to 0.156 ns, most of them
  from the detector's report. The matcher's compare and select over all 24
  entries is fixed at one cycle by the specification, and each entry's 78
  registers spread over the whole lower band. The worst path spreads its
  delay over 47 cell stages; its largest stage is an o21ai_1 at 0.52 ns of
  slew, under the slow-driver limit. Attempts before have not closed the
  path: repair at placement and on both kinds of routes (route-9,
  route-12), a reworked select in the entry update (place-4), entry tiles
  at placement (place-5), the matcher's clock branch two delay cells later
  (release 1.0), and the repair rounds and slow-driver buffers (eco-6 to
  eco-8). - Idle ratio (16.4% against 15%): 1.56 of release 1.3's 1.73 mW
  of idle power is the clock network that no gate stops, most of it the
  tree that spans the die to reach load-enable gates placed beside their
  registers. Gathering those gates at the gate hub (run hub-1) missed
  clk_core's insertion and skew and saved no idle power (16.3%); idle
  power was not split by cell there, so how the clock trim's added cells
  weigh against the gating is not known. - Two mutants survive that no
  port shows in a legal sequence (the capture gate's SCE and a CORDIC hold
  bit), and the hold of a tick over a detection pass is reached by no
  legal input (runs/bench.rst, specification 4.3). - The design review's
  R4 pause of ten hop slots is run as a 16-frame pause, since the full
  length takes over ten minutes of simulation. - The views' earliest
  clock-to-output is later than the block's, which the view check reports
  without judging (doc/integration.rst, section 11). - The interface
  constraints and the LEF abstract were compared with the block only on
  run route-6's views (doc/integration.rst, section 10.3).

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off's
function checks (lock, design, bench, coverage, mutants), runs the APB
reset race testbench (tests/apb_reset_race: presetn at every 1 ns of
register, window and table writes, with route delays inside the crossing's
bound) and requires that it fails on the slave whose held request cleared
on presetn, takes the design
through placement and scan stitching with the constraint, layout and
floorplan checks, runs `signoff run --early` on the scan database, and
runs the planted faults of the floorplan and scan check and of the own
checks. `make model` runs the reference model at full time scale.

`make gds` takes the design from RTL to the final database and GDS, one
database per stage (1_synth to 8_final); the final stage reads the repair
on the detailed routes in two rounds (7_eco, 7_eco2). `make views` writes the hand-off views to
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
