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

![Final database of release 1.3, cells by unit](runs/release-1.3.units.png)

The picture shows the final database of release 1.3 with its cells
coloured by unit: the macro rows in two columns on the west side, the FFT
buffer in the top row, the two middle pairs standing apart with channels
beside them, the matcher filling the lower band and the Viterbi decoder
the north-east, beside the turned traceback memory.

## Targets and results

The targets of the specification and the figures measured so far are
listed below, each with the commit and run that gave it. Release 1.3
(runs/release-1.3.rst, 14954bd) is the latest run to GDS and sign-off:
`make signoff` from an empty build folder in two invocations, whose
checkout moved from c5676d9 to 9bc2f87 and 14954bd, each commit changing
only the stages that it rebuilt. Its RTL and netlist are those of releases 1.0
to 1.2, route-12 and route-9 (runs/route-12.rst); the registered table
request of runs route-10 and route-11 was withdrawn (runs/route-11.rst).
Releases 1.0 (da70908), 1.1 (e998f27) and 1.2 (8cbd71b) are superseded.
Sign-off figures are extracted; figures marked as estimates are on the
global routes or on placement parasitics.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sustained rate | one frame every 30,720 cycles | 12,431 cycles from a frame's last sample to the end of its detection | 5232902, test=workload |
| Size | estimate of about 31,000 cells | 65,503 cells synthesized at MATCHER_ENTRIES = 24 (route-8, route-9, route-12 and releases 1.0 to 1.3, one netlist; 66,121 with the withdrawn table request of route-10 and route-11); the estimate corrected from the first synthesis is 65,000, mostly the matcher (about 1,000 cells an entry) and the Viterbi decoder (14,500) (runs/first_synthesis.rst) | a0a55e3, route-12 synthesis |
| Setup at slow, 5% OCV | no negative slack | release 1.3: -0.703 ns, 46 of 14,519 endpoints, TNS -17.6 ns (sign-off); 32 from u_frame_ctrl's frame number into the matcher entries, 13 from the detector's report, 1 from u_host_access. Release 1.2: -0.420 ns on 672, TNS -67.6 ns; release 1.1: -1.175 ns, its worst on nets that its repair stage had detoured; release 1.0: -0.523 ns on 463. The registered table request of route-10 and route-11 left the detection paths at -1.434 and -1.364 ns on their global routes and was withdrawn | 14954bd, release 1.3 |
| Hold, every corner and mode | no negative slack | passes in func and shift at every corner, worst +0.002 ns in shift at fast on the APB read data (sign-off); release 1.2: +0.064 ns | 14954bd, release 1.3 |
| Slew, capacitance, fanout | kit limits | release 1.3: slew 2.752 ns against 2.507 ns at slow on three loads of one 1.9 mm net (net24162), which the repair stage judged on a placement estimate after a pin swap; capacitance and fanout pass (sign-off electrical check). Release 1.2 passed; release 1.1 failed on two nets that its repair stage had detoured | 14954bd, release 1.3 |
| clk_core insertion and skew | 3.0 ns, 0.6 ns | release 1.3: 2.923 and 0.803 ns at slow, 1.881 and 0.530 ns at typical, 1.276 and 0.374 ns at fast in func (flops 0.701 ns, SRAM offset 0.338 ns at slow); insertion meets at every corner, skew misses at slow; latest sinks the matcher's delayed registers, earliest u_dl2's clock pin. Release 1.2: 3.190 and 1.182 ns; release 1.1: 3.428 and 1.250 ns | 14954bd, release 1.3 |
| clk_adc and pclk insertion and skew | 2.7 ns, 0.5 ns | 1.503 and 0.119 ns, 1.308 and 0.097 ns at slow in func | 14954bd, release 1.3 |
| Port skew and clock slew | sign-off limits | pass (sign-off clocks check) | 14954bd, release 1.3 |
| Clock-tree fanout | 8 (kit) | passes (sign-off electrical check, fanout items) | 14954bd, release 1.3 |
| Hold-buffer area | at most 8% in each domain | release 1.3: pclk 3.63% (46 cells, 341.1 um2), clk_core 0.58%, clk_adc 2.62%; SRAM inputs 2 cells, 0.00% (final database). Release 1.2: pclk 14.40%; release 1.1: 12.62% | 14954bd, release 1.3 |
| Idle power ratio | at most 15% | release 1.3: 15.9% (idle 1.730 mW, sustained 10.847 mW, final netlist, typical, extracted), over the limit. Release 1.2: 14.8%; release 1.1: 14.9%; route-6: 24.7% | 14954bd, release 1.3 |
| Outline | 3:2, 52% at the start; die at most 4,240,330 um2 | die fixed at 2,515.20 x 1,685.88 um (4,240,330 um2), core 2,495.04 x 1,663.20 um; 52.4% at the start; 60.6% of the core on release 1.3's final database | f75d709, route-7; 14954bd, release 1.3 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | be54b66, CI |
| Scan | eight chains, lockups at branch changes | 8 chains of 813 to 820 flops, 48 lockups; the flush passes on the final netlist | 14954bd, release 1.3 |
| Macro supply | every supply bar joined | a via on every Metal4 supply bar of the ten macros (floorplan check) | 4206491, route-4 and CI |
| Static IR drop | 3% per rail | 0.99 mV (0.082%) on VDD, 1.13 mV (0.095%) on VSS (sign-off ir check, static, supplies over the TopMetal1 pins) | 14954bd, release 1.3 |
| Antennas | sign-off limits | none over the ratio after four diode rounds in the repair stage (71, 7, 2, 1 nets, then 0). Release 1.1: 2 nets | 14954bd, release 1.3 |
| DRC and LVS | clean | drc no error, without the kit's extra rules; sign-off routing check passes; LVS finds no short and no open. Release 1.0's one LVS short was two facing Via1 cuts of different nets at the minimum spacing, which the kit's Magic reading joins; the repair stage routes such pairs again | 14954bd, release 1.3 |
| Testbench | every run passes | 16 of 16 on RTL; gatesim 20 of 20 on the synthesized and final netlists (sign-off) | 14954bd, release 1.3 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 in control (sign-off mutants check) | 14954bd, release 1.3 |
| Coverage | 90% of lines and branches | 99.72%, 99.03% (sign-off coverage check) | 14954bd, release 1.3 |

## Status

Release 1.3 is made, and the design is not signed off. Release 1.3
(runs/release-1.3.rst) is the first run to GDS of the clock stage of
a7a42e9: `make signoff` from an empty build folder in two invocations,
whose checkout moved from c5676d9 to 9bc2f87 and 14954bd, each commit
changing only the stages that it rebuilt. Its sign-off
reads SIGNOFF FAIL with 27 checks passed. Routing, drc, LVS, antenna,
hold, IR drop, power, clocks and every function check pass. Failed:
electrical, on a slew of 2.752 ns against 2.507 ns at three loads of one
1.9 mm net, and record, on the setup figure, which is recorded since.
Open: setup misses by 0.703 ns on 46 endpoints at slow (TNS -17.6 ns), and
the faults check can't judge the view check's planted fault. The own
checks pass on scan flush, reset-x, utilization and the hold-cell share
(pclk 3.63% against 8%), and fail on clk_core skew at slow (0.803 ns
against 0.6; insertion 2.923 ns meets 3.0), the idle ratio (15.9% against
15%) and the view check (25.3 ps at slow against 25 ps). `signoff run
--release` was not run, since signoff/pending is not empty. The open items
stand in signoff/pending with their figures.

Against release 1.2, release 1.3 meets clk_core's insertion and its skew
at typical and fast (1.182 to 0.803 ns at slow), takes pclk's hold cells
from 14.40% to 3.63%, and leaves 46 setup misses in place of 672 (TNS
-67.6 to -17.6 ns), but with a worse worst path (-0.420 to -0.703 ns), a
new slew miss, an idle ratio over its limit and a view check 0.3 ps over
its tolerance. Its first attempt stopped at detailed routing, since the
global-route stage's incremental routes had ended over capacity and the
detailed router refuses such guides (DRT-0352). 9bc2f87 routes every net
globally again after the repairs, and 14954bd gives each hold cell the
smallest cell that keeps the hold margin.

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
takes the APB scan leg one more cell shorter. Release 1.3 adds a7a42e9's
clock stage (gate copies split at macros, clock wires estimated with
values fitted to the extraction, macro pins aimed last, a repeater on the
long trunk), a full global route after the repairs on the global routes,
and hold cells taken smaller where the margin allows.

Open items:

- Setup: the matcher's compare and select over all 24 entries is fixed
  at one cycle by the specification, and each entry's 78 registers spread
  over the whole lower band. In release 1.3 the worst path runs from
  u_frame_ctrl's frame number through the frame compare into the entries
  (-0.703 ns) and loses about 1.3 ns on one 990 fF net across the band;
  the detector's report into the matcher keeps 13 of the 46 misses. Four
  attempts have not closed it: repair at placement and on both kinds of
  routes (route-9, route-12), a reworked select in the entry update
  (place-4), entry tiles at placement (place-5) and the matcher's clock
  branch two delay cells later (release 1.0).
- clk_core skew at slow (0.803 ns against 0.6): the latest sinks are the
  matcher's registers, behind the two delay cells of its branch, and the
  earliest u_dl2's clock pin. Without the matcher the flops span 0.609 ns,
  where the plan gives them 0.3 ns and the SRAM offset 0.3 ns. Removing
  the matcher's delay cost the detection path 0.23 ns on an earlier trial,
  so the skew and the setup have to be closed together.
- Slew on net24162 (2.752 ns against 2.507 ns at slow): a buf_16 drives
  four loads up to 1.9 mm away. The repair stage saw the miss on its
  extraction and its design repair left the net as it was; a setup pin
  swap then made the net count as changed, and the placement estimate
  that it then carried read it within the limit.
- Idle ratio (15.9% against 15%): the new clock stage's gate copies,
  trunk repeater and far-register buffers add to the tree that toggles in
  every idle cycle; idle power grew by 0.122 mW.
- View check (25.3 ps against 25 ps at slow, s_apb_pwdata[10]'s setup):
  the cause is not found, and the check's planted fault can't be judged
  while it fails.
- Hold in shift at fast keeps only +0.002 ns on the APB read data, since
  the APB scan leg on the calibrated estimate brings the APB registers
  early. Trial L, with two chain cells off in place of four, read pclk's
  hold cells at 6.41% at global route and was not routed in detail.
- Two mutants survive that no port shows in a legal sequence (the capture
  gate's SCE and a CORDIC hold bit), and the hold of a tick over a
  detection pass is reached by no legal input (runs/bench.rst,
  specification 4.3).
- The design review's R4 pause of ten hop slots is run as a 16-frame
  pause, since the full length takes over ten minutes of simulation.
- The views' earliest clock-to-output is later than the block's, which the
  view check reports without judging (doc/integration.rst, section 11).
- The interface constraints and the LEF abstract were compared with the
  block only on run route-6's views (doc/integration.rst, section 10.3).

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
