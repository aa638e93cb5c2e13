Release 1.1, first attempts: column channel, tile leaves on their own taps, balance on the global route
========================================================================================================

This record follows the runs record *Release 1.0: make signoff from a clean checkout*. It holds a
repeat of the release flow on the same machine, two attempts at the clk_pat tree judged at the
global route, the routed run of the second, and the checks of the shift exception and the views
on the release 1.0 layout. All flow runs used 8 threads unless a section says otherwise.

Repeat of the release flow
--------------------------

A clean checkout of commit ``e1d8de1`` (the release flow; the commits after ``46892ed`` change
only records and documents) ran ``make route`` with an empty build folder on this machine, beside
other runs. Its databases were compared with the release run's byte for byte.

==========================  ==================  ====================
Stage database              Release run         Repeat
==========================  ==================  ====================
``synth/flu.v``             equal               equal
``2_floorplan.odb``         ``1c583979fe98``    ``1c583979fe98``
``3_scan.odb``              ``40233c210bcb``    ``40233c210bcb``
``4_global_place.odb``      ``90f15f998045``    ``90f15f998045``
``4_stitch.odb``            ``74f25e6017ef``    ``74f25e6017ef``
``5_place.odb``             ``520cf1fbd4bd``    ``520cf1fbd4bd``
``6_1_cts.odb``             ``6ff474030970``    ``6ff474030970``
``6_cts.odb``               ``a27c4b9543bd``    ``a27c4b9543bd``
``7_global_route.odb``      ``effd4c41315b``    ``effd4c41315b``
``7_1_route.odb``           ``2e50cb9f6711``    ``2e50cb9f6711``
``7_route.odb``             ``a56fe8791e35``    ``a56fe8791e35``
==========================  ==================  ====================

(first 12 hex digits of each SHA-256). The antenna rounds after the detailed route found 205, 21
and 1 nets and placed 954, 230 and 58 diodes in both runs. The run reported in the issue, on
another machine of the same kind, found 195, 19 and 1 nets and placed 954, 243 and 61 diodes,
after a global route whose figures agreed (+0.21 ns, 31 diodes). Two runs on one machine
therefore give one layout up to the antenna rounds, while the run on the other machine left them
at or before the detailed route. Its databases were not kept, so the first stage that differed
there is not known, and no cause was found or removed. The stages after the antenna rounds (ECO,
antenna stage, finish) were not repeated. Each stage now writes the hashes of its databases and
netlists into ``reports/stage_checksums.txt``, so that a pair of runs on two machines names the
stage.

Attempt 1: column channel of 240 um (commit ``5f3c6dd``)
--------------------------------------------------------

**Cause aimed at.** On the release 1.0 layout the global route's overflow lay entirely in the
120 um column channel (``reports/congestion.rpt``: four gcells at x 1,110 to 1,235 um), and the
clk_pat nets that detoured crossed it: ``clk_pat_leaf7_108`` (tile 5's port-1 leaf) ran 2,063 um
over a 756 um span, east round the tile and back along the row channel below;
``clk_pat_leaf12_212`` 2,289 um and ``clk_pat_register23_690`` 2,696 um went west round tile 2
through the west band.

**Change.** The west band gives 120 um to the column channel (``TILE_ARRAY_X`` 300,
``COLUMN_CHANNEL`` 240); the outline, the rows and the record band stay. The same run carried the
RTL change of ``u_record_buffer`` (records-written counter on a registered copy of
``write_valid``).

**Result** (trial build, stopped in the detailed route when attempt 2 was ready):

=====================================================  ===================  ===================
Item                                                   Release 1.0          Attempt 1
=====================================================  ===================  ===================
setup at placement, clk_pat                            +0.109 ns            +1.359 ns
setup, hold after the tree (placement estimates)       +0.224, +0.112 ns    +0.627, +0.305 ns
setup, hold after the global route                     +0.21, +0.05 ns      +0.53, +0.05 ns
global-route overflow                                  4 gcells             none
clk_pat at the global route, insertion and skew        3.753, 1.034 ns      3.315, 0.641 ns
tree nets over 1,000 um at more than twice their span  5 (up to 2,691 um)   3 (up to 1,525 um)
=====================================================  ===================  ===================

The clock figures are the clock report's on the global route's parasitics at ss
(``CLOCK_REPORT_PARASITICS=global_route``), on each run's global-route database. The three long
nets left were the tile parents ``clk_pat_parent14``, ``16`` and ``18``: each joins the tile's
port-0 leaf south of the macro and its port-1 leaf north of it, and routes round the macro
(1,525 um over 509 um). The latest sink was ``g_tile[0].u_tile.read_word_q[1]``, on tile 0's
port-1 leaf in the north strip, which the parent fed from the row channel below the tile. The
write_valid path no longer shows among the worst at placement.

Attempt 2: tile leaves on their own taps, balance on the global route (commit ``426155d``)
-----------------------------------------------------------------------------------------

**Cause aimed at.** The tile parents' nets above, and a balance that was judged on placement
estimates: on the release 1.0 layout the branches read within 0.22 ns of each other after the
tree and 0.64 ns apart at the global route.

**Change** (settings, now the defaults). ``CTS_MACRO_PARENT=0``: each tile leaf takes the tap of
its own channel. ``CTS_BALANCE_PARASITICS=global_route``: the tree is routed globally before the
balance, and every measure of the balance and trim reads the global route's parasitics, with the
router kept in its incremental mode between measures. The clock tree and global route ran on
4 threads from attempt 1's placement (20 minutes).

=====================================================  ===================  ===================
Item at the global route                               Attempt 1            Attempt 2
=====================================================  ===================  ===================
setup, hold after the tree                             +0.627, +0.305 ns    +0.674, +0.338 ns
hold cells from the tree stage                         99                   46
setup, hold after the global route                     +0.53, +0.05 ns      +0.67, +0.05 ns
clk_pat insertion, skew                                3.315, 0.641 ns      3.153, 0.479 ns
clk_drain insertion, skew                              3.195, 0.246 ns      2.988, 0.144 ns
hclk insertion, skew                                   3.182, 0.328 ns      2.966, 0.132 ns
tree nets over 1,000 um at more than twice their span  3                    0
=====================================================  ===================  ===================

Before the balance, on the global route, the tile leaves read 1.94 to 2.56 ns and the eight
clock-gate groups of the record FIFOs 2.91 to 3.07 ns, so the gate groups set the target. The
plan's aims before the detailed route are 3.2 ns and 0.4 ns; insertion met it and skew did not.
The earliest sinks are FIFO entries behind their gates (``g_site[1].u_fifo.g_entry[21]``,
2.674 ns), the latest tile 0's read-data registers (3.153 ns). The detailed route was started
with the skew 0.08 ns above the aim, since every other entry condition held (no overflow, setup
+0.67 ns, hold met) and the limit of 0.6 ns was met with 0.12 ns to spare.

A second run of attempt 2's tree stage and global route, from the same placement with the same
settings and thread count in another build folder, wrote the same ``6_1_cts.odb``, ``6_cts.odb``
and ``7_global_route.odb`` (``3dededc366a2``, ``795da380f3f1``, ``768d917e4cd4``), so the global
router's incremental mode inside the balance repeats exactly.

The tree is drawn in ``2026-12-22-attempt-2-clk_pat-tree.png`` (``make clock-tree-image``) and
the release 1.0 tree in ``2026-12-21-release-clk_pat-tree.png``. Each net is drawn from its driver
to the tree cells and macro pins that it feeds as a right angle, not as its route, so lines cross
the macros where a net runs round them.

Trial: each gated subtree balanced on its own (not taken)
--------------------------------------------------------

**Cause aimed at.** The earliest sinks of attempt 2 were FIFO entries behind their clock gates,
which the balance saw only as part of a group of eleven gates.

**Change.** Each gate's buffer joins the balance as a branch of its own (one line in
``flow/cts.tcl``: the gated root is added to the groups), from attempt 2's placement with its
settings, on 4 threads.

**Result** at the global route: clk_pat 3.321 ns and 0.478 ns, clk_drain 3.061 ns and 0.113 ns,
hclk 3.092 ns and 0.259 ns; setup +0.58 ns, hold +0.06 ns; 237 delay buffers against 163 and 30
hold cells against 46 from the tree stage. The skew stayed where it was and the insertion rose by
0.17 ns, because a gated subtree set a later target (3.259 ns). The earliest sink became a tile
register (``g_tile[4].u_tile.e4_addr[2]``, 2.843 ns), the latest stayed tile 0's read-data
registers: the spread left lies inside the tile leaves, whose clusters stretch along a 683 um
macro edge. The trial was not taken.

Shift exception and views on the release 1.0 layout
---------------------------------------------------

The shift constraints of commit ``26dc0ba`` cut hold from the registers to the scan flops' D
pins. On the release 1.0 database, ``signoff run --only exceptions,constrained,sdc,slack`` ended
with exceptions, constrained and sdc passed and only the pending setup row open; its note names
the new exception as a false path inside one clock in need of the project's proof, which is
``make shift-proof`` (13,499 flops of seven masters and 88 gates with SCE at 1; next_state equal
to SCD with SCE at 1 for every master at ss, tt and ff). ``shift-proof-bad`` failed on both bad
inputs, as it must. A first form of the exception without ``-from [all_registers]`` failed the
constrained check (``port_hold``: 325 ports timed for setup with hold cut). Shift hold read
+0.331, +0.121 and +0.045 ns at ss, tt and ff, against +0.331, +0.105 and +0.033 ns before. The
number of excepted endpoints rose from 2,936 to 15,937, so the sign-off record must be written
again from the next release run.

With the views written for each mode and corner (commit ``3aec582``), the read-back of the
release 1.0 views passed every check, shift hold at ss 0.3310 ns in the views and the block's own
timing. In a first try, made while the shift constraints were being edited, the shift sessions
at tt and ff wrote no skew lines; ``views.sh``'s completeness check stopped on it, and the repeat
passed. The cause of the first failure was not found.

The skew that the shift mode allows between the clock ports, with each path assigned by its own
launch and check clock pins (commit ``9c33a0b``), is set by the two lockup-latch hops alone:

====================  ==========================  ===========================
Ports                 Second port later (ns)      Second port earlier (ns)
====================  ==========================  ===========================
clk_pat, clk_drain    16.720 (ss)                 20.261 (ff)
clk_pat, hclk         35.420 (ss, setup only)     36.173 (ss, setup only)
clk_drain, hclk       17.278 (ss)                 20.027 (ff)
====================  ==========================  ===========================

Attempt 2, routed
-----------------

**Run.** ``make signoff`` from attempt 2's global route, on 8 threads, in a clone of commit
``426155d`` with ``9c33a0b`` applied and the two settings on the command line (the flow of commit
``513f3ca``, where they became the defaults). Stage times beside other runs on the machine:
detailed route 43 minutes, antenna rounds 27 (188, 16 and 5 nets; 819, 179 and 81 diodes), ECO
35 (one round in each mode), antenna stage 2, finish under 1, views 10, and the sign-off run
in the background 2 h 5 min with drc 2,911 s. With placement (18 minutes on attempt 1's run) and
the tree stage and global route (20 minutes on 4 threads), the flow took about 3 h 15 min. The
sign-off run ended

::

    SIGNOFF FAIL flu (not signed off): 27 passed; failed: slack, record; open: electrical; not applicable: frozen, rebuilt, levels, faults

``slack`` failed only on the pending setup row, which has nothing under it any more, and
``record`` on the figures of release 1.0 (excepted endpoints 16,090 against 2,912 with the shift
exception, setup slack, wire length and the number of exceptions). ``electrical`` is open on 28
pins over 0.75 ns at ss in both modes; tt and ff have none. ``signoff run --record --only
size,bench,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions`` then wrote
``runs/signoff.csv`` from this layout, so that the next release run is compared with the flow as
it now stands rather than with release 1.0.

==============================================  =========================  =========================
Item                                            Release 1.0                Attempt 2, routed
==============================================  =========================  =========================
setup at ss, func (sign-off)                    -0.478 ns, 9 endpoints     +0.782 ns
setup at tt, ff, func (sign-off)                +3.518, +4.225 ns          +4.140, +4.763 ns
hold at ss, tt, ff, func (sign-off)             +0.341, +0.105, +0.033 ns  +0.299, +0.113, +0.051 ns
hold at ss, tt, ff, shift (sign-off)            +0.331, +0.105, +0.033 ns  +0.299, +0.113, +0.051 ns
pins over 0.75 ns of slew at ss / tt            94 / 5                     28 / 0
clk_pat insertion, skew at ss (clock report)    4.125, 1.278 ns            3.298, 0.605 ns
clk_drain insertion, skew                       3.400, 0.448 ns            3.062, 0.327 ns
hclk insertion, skew                            3.264, 0.353 ns            3.000, 0.167 ns
clock slew at tt (clock report)                 0.129 ns                   0.121 ns
hold report at tt, hold-cell share              +0.118 ns, 0.56%           +0.113 ns, 0.41%
hold analysis, real violations ff / tt          none                       none
SRAM inputs at ff, hold with margin (estimate)  +0.076 ns                  +0.088 ns
scan hops at ff, hold                           +0.276 ns                  +0.242 ns
views read-back                                 all but shift hold at ss   all six mode and corner
                                                                           pairs
utilization at global placement                 46.24%                     46.24%
cell area, wire length (sign-off)               757,958 um2, 4.360 m       747,872 um2, 4.174 m
power at ss (estimate)                          141.5 mW                   139.0 mW
==============================================  =========================  =========================

The four-state simulation and the shift simulation of the routed netlist (16 chains, three clock
skews) passed; drc, lvs, antenna, ir and the crossings passed in the sign-off run.

**The flow's timing against sign-off's.** The ECO's round in each mode extracted its own result
with the cut resistance and timed it: func +0.782, +4.141 and +4.763 ns of setup and +0.299,
+0.113 and +0.051 ns of hold at ss, tt and ff (``reports/eco_timing_func.txt``). Sign-off read
+0.782, +4.140 and +4.763 ns and +0.299, +0.113 and +0.051 ns on the final layout, within 1 ps at
every corner. The ECO's hold figures include the flow's extra 0.1 ns of hold uncertainty at the
SRAM clock pins, which did not bind. The antenna stage after the ECO placed diodes on no timed
path that changed these figures.

**The misses left.** clk_pat's skew is 5 ps over its limit: the earliest sinks are now tile 0's
read-data registers (2.693 ns, the latest at the global route) and the latest a FIFO entry behind
its gate (``g_site[0].u_fifo.g_entry[9].stored[11]``, 3.298 ns), so the detailed route moved the
two ends of the spread against the global route's estimate. The 28 slew misses at ss are signal
nets (worst ``wire1312/A`` 0.845 ns, a repeater that repair placed on a long wire, with its
diode; six ``u_regs.pin_mask`` scan-enable pins at 0.762 to 0.765 ns), which the ECO's
``repair_design`` judged on estimates with no margin. Commit ``acbf244`` makes the ECO repair
with the global route's 20% margins, start another round while slew or capacitance misses after
extraction, and give clk_pat leaves more than 0.25 ns ahead of the mean a delay cell, as it did
for hclk. A run of that ECO from attempt 2's antenna rounds was started; the next section gives
its result as far as it got.

The layout is ``2026-12-22-attempt-2-routed.png`` and its clk_pat tree
``2026-12-22-attempt-2-clk_pat-tree.png``.

ECO of commit ``acbf244`` on attempt 2 (stopped)
-----------------------------------------------

The ECO stage of commit ``acbf244`` ran from attempt 2's antenna rounds in its own build folder
(``ECO_SKEW_CLOCKS`` hclk and clk_pat, ``ECO_SKEW_EARLY`` 0.25 ns on the command line). Its
functional session gave 35 clock leaves a slower buffer or a delay cell, mostly the gated
subtrees of ``g_site[2]``'s FIFO entries and tile leaves at 2.86 to 2.93 ns against a mean of
3.178 ns (late arrival at ss), and repair with the 20% margins changed 336 cells; 1,726 nets were
routed again. Extracted, round 1 read:

==========  ===============  ==============
Corner      Setup (ns)       Hold (ns)
==========  ===============  ==============
ss          +0.783           +0.352
tt          +4.141           +0.122
ff          +4.762           +0.046
==========  ===============  ==============

with 59 pins over their slew limit in the flow's own count (all three corners, with the SRAM
pins' 0.04 ns limit removed) and none over capacitance, so round 2 started (48 cells changed,
262 nets routed again). The count is higher than attempt 2's, and the slow edges of the delay
cells on clock leaves are a likely cause that was not analysed; delay cells on clock leaves may
also break the 150 ps clock slew limit at tt. The run was stopped in round 2, before the shift
session, when this record was written. No clock report, views or sign-off run exists for it,
and the ECO defaults of commit ``acbf244`` are unproven.

What was not run
----------------

Attempt 1 was not routed. The repeat of the release flow stopped after the antenna rounds.
Release 1.1 (``make signoff`` from a clean checkout of one commit) was not run, and neither were
two such runs side by side for the stage checksums. The clk_pat nets were not routed ahead of the
signal nets as the plan asks; the global router routes all nets in one pass in this flow.

What the 59 pins were
---------------------

The stopped run's first-round database was read again at ss with its extracted parasitics
(``report_check_types -max_slew -violators``). The pins were on signal nets, not on clock nets:
about 30 were antenna diodes that the ECO's own new routes had taken, on the nets that repair
with the margin had changed, and the rest were long wires that the earlier flow had also left
near the limit, among them ``wire3674`` (``buf_12``) into ``_32037_/A2`` at 0.83 ns, the
``a222oi_1`` ``_36986_`` into ``wire2500`` at 0.79 ns (its family has no stronger cell),
``load_slew5858`` (``buf_16``) into eight scan-enable pins at 0.77 ns, and ``wire5310``
(``buf_16``). The margin therefore made the count worse by changing hundreds of nets on estimates,
and resizing alone cannot reach the wire-dominated pins.

ECO of commits ``6db0e88`` to ``a096552`` on attempt 2 (cut off)
----------------------------------------------------------------

**Change.** Each round starts from the extracted parasitics of the round before (the routed
database's in the first): the driver of every pin over its slew limit is resized to the next drive
of its family at least twice as strong, and a driver already at drive 8 or more, resized in an
earlier round, or without a stronger cell gets a ``buf_8`` midway between it and the pins over the
limit. ``repair_design`` runs without a margin again. A clk_pat or hclk leaf qualifies for a slower
cell by its earliest register, only buffer leaves are changed, and the slew at the leaf's clock
pins stays within 0.21 ns at ss; ``ECO_SKEW_EARLY`` is 0.30 ns and the stage runs up to four
rounds. A what-if on attempt 2's routed database, before routing, changed 7 clk_pat leaves
(``clk_pat_leaf16_259`` to ``_266``) and moved clk_pat's skew with the late derate from 0.631 to
0.582 ns (0.30 ns; at 0.25 ns 34 leaves and 0.552 ns).

**Run.** ``flow/eco.tcl`` of commit ``a096552`` from a copy of attempt 2's routed database, in its
own build folder, functional session first. The flow's own figures per round (all corners for
the slew count):

=====  ===========================================  ==============  ===========  ====================
Round  Changes                                      Diodes          Slew pins    Setup ss; hold ss,
                                                                    after        tt, ff (ns)
=====  ===========================================  ==============  ===========  ====================
1      21 drivers: 13 resized, 8 buffered;          26              6            +0.766; +0.351,
       7 clk_pat leaves slower; 31 cells changed                                 +0.125, +0.051
2      3 drivers: 1 resized, 2 buffered             5               not read     +0.766; +0.350,
                                                                                 +0.125, +0.051
3      1 driver buffered, 6 nets routed again       not known       not known    not known
=====  ===========================================  ==============  ===========  ====================

The machine was shut down during round 3, and the folder was lost with it. The shift session,
the antenna stage, the clock report and a sign-off run were not run on this ECO. Release 1.1
(the next record) is the first complete run of it.
