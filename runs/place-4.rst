.. ===========================================================================
.. place-4.rst
.. Runs place-A, place-K and place-4: release 1.4's placement
.. ===========================================================================

===================================
Runs place-A, place-K and place-4
===================================

Release 1.4 (runs/release-1.4.rst) read setup at -0.675 ns (TNS -247.0
ns) after the clock stage, where a run of 4edfdaa from an empty build
folder, the same flow on the RTL before e4544d0, had read +0.003 ns
(runs/eco-7.rst, section 5). The RTL change between them takes the reset
off the 53 flops of the APB slave's held request. The three runs below
separate the RTL from the flow. Each ran `make cts` at 8 threads in a
worktree and build folder of its own, on 28 December.

- place-A: f8566ba with rtl/apb_slave.sv of e4544d0's parent, 1_synth to
  5_cts from an empty build folder.
- place-K: f8566ba with the kit's cell Liberty in liberty_files
  (setup.tcl), as before 743db82, 1_synth to 5_cts from an empty build
  folder.
- place-4: 334326d with the placer's routability mode off (the change
  that b8af20f commits), 3_place to 5_cts and the clock stage's global
  routes, on copies of release 1.4's 1_synth.v and 2_floorplan.odb.

f8566ba's stages up to 5_cts have release 1.4's inputs (e4544d0), and
334326d changes only the repair stage. place-A's synthesis gave 65,496
cells in synthesis's statistics (release 1.4: 65,523, the same at
f8566ba; the 27 cells differ in u_viterbi alone).

1. Results
==========

The placer's routability mode is the count of "Routability iteration"
lines in 3_place.log; the placement repair's result is the last line of
its setup repair; the clock stage's is its last line (placement
estimate, func).

=======================  ===========  ==========  ===========  ==========
Figure                   release 1.4  place-A     place-K      place-4
=======================  ===========  ==========  ===========  ==========
RTL                      e4544d0      before      e4544d0      e4544d0
cell Liberty             platform     platform    kit          platform
routability iterations   18           12          7            off
placement repair, setup  -0.949 ns,   -0.526 ns,  -0.442 ns,   -0.261 ns,
                         1,621        1,244       489          33
                         endpoints
clock stage, setup       -0.675 ns,   +0.003 ns,  -0.088 ns,   -0.032 ns,
                         TNS -247.0   TNS 0       TNS -0.20    TNS -0.03
clock stage, hold        +0.075 ns    +0.076 ns   +0.075 ns    +0.076 ns
3_place, 5_cts (s)       1,798,       1,074,      1,308,       650, 992
                         1,794        1,140       1,381
global routes            8,100,194                             7,779,614
(6_groute_routes)        um, no                                um, no
                         overflow                              overflow
=======================  ===========  ==========  ===========  ==========

place-A gave 4edfdaa's clock-stage figures exactly (+0.003 ns of setup,
+0.076 ns of hold), so the flow repeats at a fixed thread count, and the
RTL change alone moved the clock stage from +0.003 to -0.675 ns. It did
so through the placer's routability mode. On this design the mode reads
about 30% of its tiles over capacity in every iteration (24,600 to
25,300 tiles, weighted congestion 1.16 to 1.29), where the global router
later finds no overflow at all; so each iteration inflates cells and
reverts to a snapshot, and the iteration at which the loop stops decides
how spread the placement is. The kit's Liberty (place-K) gave another
stopping point and another result on the same netlist.

Without the mode (place-4) the placement repair ended at -0.261 ns on 33
endpoints and the clock stage at -0.032 ns, and the clock stage's global
routes were 4.0% shorter with no overflow (Metal2 43.3%, Metal3 49.3%,
Metal4 16.9%, Metal5 25.9% of their resources, against 45.2%, 53.2%,
16.6% and 26.9%). b8af20f takes the mode out of flow/lib/place.tcl. The
stages after the clock stage's global routes were not run in place-4:
the congestion below u_hist1, the global-route repair and detailed
routing of this placement are read in the next run from an empty build
folder.
