Release 1.1: make signoff from a clean checkout
===============================================

This record is the release run of release 1.1 and the runs that show it repeats. Every figure in
the README's targets table, the integration notes, the review table and the plan's results for
release 1.1 comes from the release run below. Figures that rest on the typical-only SRAM view
(paths through the SRAMs, power, IR drop) are estimates.

The runs
--------

All runs were on one machine of the project's kind (15 cores, 48 GB), each from a fresh clone
with an empty ``build/`` folder, the flow pinned at 8 threads, and the locked limits beside the
checkout so that ``lock`` compares them.

* **A1 and A2**: ``make signoff`` from two clones of commit ``641e8ac`` (the flow of commit
  ``a096552``; ``641e8ac`` adds only a record and empties ``signoff/pending``), side by side
  from 15:24. A2 ran ``make finish``, then ``signoff run signoff/flu.toml --release`` beside
  ``make views``.
* **Record run**: ``signoff run signoff/flu.toml --record --only
  size,bench,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions`` on A1's
  layout, which wrote ``runs/signoff.csv`` of commit ``2d4b6c1``.
* **Release run R**: commit ``2d4b6c1`` (the release commit), ``make finish``, then
  ``make signoff`` and ``signoff run signoff/flu.toml --release`` side by side, started at
  18:31. ``2d4b6c1`` differs from ``641e8ac`` only in ``runs/signoff.csv``, which no flow stage
  reads.
* **Host trials**: the flow of ``641e8ac`` and of a changed scan stitch, run with the C library's
  AVX, AVX2 and FMA code paths hidden (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-AVX512F,-FMA4``),
  as a host without those features would run it (section *Why runs differed between machines*).

Verdicts
--------

R's ``make signoff`` ended::

    SIGNOFF PASS flu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    all sign-off checks and reports passed or are pending

and its ``signoff run signoff/flu.toml --release`` ended::

    SIGNOFF PASS flu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs passed ``lock`` and ``record`` (16 of 16 figures). ``signoff/pending`` was empty in the
release commit. The views with their read-back, the clock report, the hold report, the hold
analysis, the utilization report, the four-state simulation and the shift simulation of the
routed netlist all passed in R's ``make signoff``. drc took 1,659 s and lvs 957 s in the first
run, 1,561 s and 940 s in the ``--release`` run.

A1's own sign-off run and A2's ``--release`` run, on the same layout with the record of release
1.1 attempt 2 beside them, both ended::

    SIGNOFF FAIL flu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` failed on one figure, ``excepted_endpoints: 16120, recorded as 16090`` (the endpoints
under the shift constraints' exceptions; the other 15 figures lay within 2%). The record run then
wrote this layout's figures, and the release commit carries them. Every other check passed in
both runs, the ``--release`` run's ``lock`` included. A1's ``make signoff`` failed only on that
sign-off run; its views, read-back and own reports passed.

Stage checksums
---------------

Each stage writes the SHA-256 of the databases and netlists that it wrote into
``build/flu/reports/stage_checksums.txt``. First 12 hex digits:

==============  ========================  ============  ============================================
Stage           File                      A1, A2 and R  Same flow, C library's AVX, AVX2, FMA hidden
==============  ========================  ============  ============================================
synthesis       ``synth/flu.v``           aad4a7d43215  aad4a7d43215
floorplan       ``2_floorplan``           48c1271dae86  48c1271dae86
scan            ``3_scan``                5fa7de59cfe9  5fa7de59cfe9
global place    ``4_global_place``        530108188889  530108188889
scan stitch     ``4_stitch``              d78778a94c16  **2b01f0d04346**
placement       ``5_place``               d482807d5e84  stopped
clock trees     ``6_1_cts``               e80a867e2f37  not run
clock trees     ``6_cts``                 ee056c0d0b53  not run
global route    ``7_global_route``        94d4a32b2731  not run
detailed route  ``7_1_route``             68fa428ca5de  not run
antenna rounds  ``7_route``               acb2946eaf09  not run
ECO             ``7_route_named``         5051d24175e2  not run
ECO             ``8_1_eco``               47d395528951  not run
ECO             ``8_eco``                 74830250fa9c  not run
antenna stage   ``8_antenna``             74830250fa9c  not run
finish          ``final.def``             4e17cc5997ec  not run
finish          ``final.odb``             fb1fba59c0cc  not run
finish          ``final.v``               7f8ce9495347  not run
finish          ``final_supplies.v``      93b6f4f99a42  not run
views           ``flu_top.v``             2f887d66e9e9  not run
views           ``views/flu.v``           7f8ce9495347  not run
views           ``views/flu_supplies.v``  93b6f4f99a42  not run
==============  ========================  ============  ============================================

R's file equals A1's and A2's line for line, so R's layout is A1's: the figures below are R's,
and where they come from A1's reports (the ECO log lines and the hold-analysis details) they
were read on the identical databases.

Why runs differed between machines
----------------------------------

The same flow (commit ``a096552``) ran to the end once before on another machine of the same
kind, the cut-off run that the runs record *Release 1.1, first attempts* names; its build folder
was lost with that machine, and its figures here are those its logs showed while it ran. Its
antenna rounds after the detailed route found 184, 12 and 2 nets and placed 796, 168 and 48
diodes; A1 and A2 found 187, 20, 1 and 1 nets and placed 811, 234 and 70. Its clk_pat read
3.293 ns and 0.548 ns (here 3.304 and 0.558 ns), and its ECO ended with setup at ss +0.733 ns
(here +0.769 ns). So two runs on one machine give one layout, and two machines do not.

With the C library's AVX, AVX2 and FMA paths hidden, the flow of ``641e8ac`` wrote the same
synthesis netlist, floorplan, scan and global placement, and a different stitched database: 46
bytes of 47.5 MB differ, all in the order of connections, while its DEF and Verilog written
again are byte-identical to the others. Two clones at paths of different length (16 and 47
characters) wrote A1's stitched database, so the path and the environment's size are not the
cause. The stitch script (``flow/scan_stitch.tcl``) removes the tie cells that stitching left
without a load in ``lsort -unique`` order of their handles, and a handle's text is its memory
address: the order of removal, and so the ids that later objects take, follows the heap's layout,
which the host's code paths change. Taking the ties in the order in which stitching met them
(``runs/2026-12-22-stitch-order.patch``) made the two settings write the same stitched database
(``3f5ef6a353d1``), and two full runs of that change, one with the features hidden, wrote equal
checksums at every stage through the global route and the detailed route. Both then stopped in
the first antenna round with ``[ERROR DRT-1231] Pin g_site\[3\].u_capture.fail_valid$_DFF_PN0_/RESET_B
does not have access point``: the router found no access point on a pin whose neighbourhood the
diodes had not changed (read on the detailed route's database before and after
``repair_antennas``). The change is therefore not in the release, and the host dependence stays
open in ``signoff/pending``. Whether it is the only host-dependent point is not known: the hidden
features change only the C library's code paths, not code that reads the processor's features
itself, and no run was made on a second machine.

Wall-clock time
---------------

Times of run R from its stage stamps, 8 threads, started at 18:31:17, with CI's test command
running beside it from 19:17 to 19:22:

=====================================  ==========
Stage                                  Time
=====================================  ==========
kit copies, synthesis                  16 s
floorplan, scan replacement            16 s
global placement, scan stitching       24 s
placement with repair                  10 min 17 s
clock trees                            5 min 36 s
global route with repair and diodes    3 min 21 s
detailed route                         23 min 54 s
antenna rounds                         17 min 55 s
ECO (functional and shift sessions)    27 min 59 s
antenna stage                          1 min 30 s
finish with GDS                        23 s
views with read-back                   6 min 15 s
sign-off run                           26 min 2 s
whole ``make signoff``                 1 h 57 min 58 s
=====================================  ==========

The finish stage ended 1 h 31 min 51 s after the start; the views, the own reports, the sign-off
run and the ``--release`` run (27 min 45 s) ran beside each other after it. A1 and A2, side by
side, took 2 h 18 min 55 s for ``make signoff``. The release 1.0 run took 4 h 44 min on the
machine of that time; this machine is faster.

The ECO and the antenna stage
-----------------------------

The ECO's own lines (functional session, then shift)::

    func: worst setup slack 0.768 ns, worst hold slack 0.036 ns
    round 1: drivers of pins over their slew limit: 19, resized 11, buffered 8
    clock leaves delayed: 7
    func round 1 extracted: 3 pins over their slew limit, 0 over their capacitance limit
    round 2: drivers of pins over their slew limit: 2, resized 0, buffered 2
    func round 2 extracted: 1 pins over their slew limit, 0 over their capacitance limit
    round 3: drivers of pins over their slew limit: 1, resized 0, buffered 1
    func round 3 extracted: 0 pins over their slew limit, 0 over their capacitance limit
    func round 3 extracted at ss: worst setup slack 0.769 ns, worst hold slack 0.342 ns
    func round 3 extracted at tt: worst setup slack 4.143 ns, worst hold slack 0.124 ns
    func round 3 extracted at ff: worst setup slack 4.774 ns, worst hold slack 0.051 ns
    shift round 1 extracted: 0 pins over their slew limit, 0 over their capacitance limit
    shift round 1 extracted at ss: worst setup slack 5.999 ns, worst hold slack 0.381 ns
    shift round 1 extracted at tt: worst setup slack 8.672 ns, worst hold slack 0.127 ns
    shift round 1 extracted at ff: worst setup slack 9.922 ns, worst hold slack 0.051 ns

The seven clk_pat leaves of one parent (``clk_pat_leaf16_259`` to ``_266``) took
``clkdlybuf4s25_2`` (six) or ``clkdlybuf4s18_2`` (one). The round-1 repair placed 3 hold
buffers. The antenna stage then found no pin over the rule and no open net, and added no diode.

The flow's last figures against the sign-off run, worst slack in ns:

=========  =========================  =========================  ==========
Mode       Setup ss / tt / ff, ECO    Setup, sign-off            Difference
=========  =========================  =========================  ==========
func       0.769 / 4.143 / 4.774      0.7685 / 4.1420 / 4.7742   under 1 ps
shift      5.999 / 8.672 / 9.922      5.9987 / 8.6717 / 9.9223   under 1 ps
=========  =========================  =========================  ==========

=========  =========================  =========================  ==========
Mode       Hold ss / tt / ff, ECO     Hold, sign-off             Difference
=========  =========================  =========================  ==========
func       0.342 / 0.124 / 0.051      0.3421 / 0.1238 / 0.0510   under 1 ps
shift      0.381 / 0.127 / 0.051      0.3805 / 0.1270 / 0.0512   under 1 ps
=========  =========================  =========================  ==========

Results
-------

======================================  =============================================  ===================================
Item                                    Release 1.1                                    Release 1.0
======================================  =============================================  ===================================
setup at ss, func / shift               +0.769 / +5.999 ns                             -0.478 ns (9 endpoints) / +4.780 ns
hold at ss, func / shift                +0.342 / +0.381 ns                             +0.341 / +0.331 ns
hold at tt, func / shift                +0.124 / +0.127 ns                             +0.105 ns
hold at ff, func / shift                +0.051 / +0.051 ns                             +0.033 ns
pins over the slew limit, ss / tt / ff  0 / 0 / 0 (both modes)                         94 / 5 / 0
capacitance, fanout, antennas           met                                            met
drc, lvs                                met                                            met
clk_pat insertion, skew (clock report)  3.304 ns, 0.558 ns                             4.125 ns, 1.278 ns
clk_drain insertion, skew               2.986 ns, 0.252 ns                             3.400 ns, 0.448 ns
hclk insertion, skew                    3.000 ns, 0.169 ns                             3.264 ns, 0.353 ns
clock slew at tt                        0.142 ns, none of 13,522 pins over 0.150       0.129 ns
port-register skew at ss (sign-off)     clk_pat 0.243, clk_drain 0.117, hclk 0.092 ns  not read
hold report at tt, hold-cell share      +0.124 / +0.127 ns, 0.45%                      +0.118 ns, 0.56%
hold analysis, real violations          none at ff or tt in either mode                none
SRAM inputs at ff with 0.1 ns margin    +0.088 ns (estimate)                           +0.076 ns (estimate)
scan hops into the lockup latches, ff   +0.241 and +0.278 ns                           +0.293 and +0.276 ns
utilization, global placement / final   46.24% / 49.55%                                46.24% / 49.69%
cells placed, standard-cell area        51,302, 748,153 um2                            51,925, 757,958 um2
wire length, vias                       4.176 m, 450,327                               not read
power at ss, static IR drop             139.0 mW, 0.47% (estimates)                    141.5 mW, 0.48% (estimates)
scan shift simulation                   16 chains of 843 or 844 flops, pass            pass
four-state reset simulation             pass (800 samples)                             pass
views read-back                         pass, all six mode and corner pairs            failed once (5.6 ps)
skew the top may add in shift           at least 16.265 ns (views stage)               0.037 ns at ff
======================================  =============================================  ===================================

The worst setup endpoint at ss is ``g_tile[6].u_tile.new_valid`` D from
``g_tile[6].u_tile.e4_addr[2]`` (+0.769 ns); ``u_arbiter.write_record`` and the ``g_tile[5]``
``din0`` inputs of release 1.0 are no longer among the misses. The worst slew at ss is an SRAM
address pin, ``g_tile[3]`` ``addr1[3]`` at 0.567 ns against 0.75 ns. The worst hold at ff is
``g_tile[1].u_tile.e4_fail[17]`` D (+0.051 ns).

The hold analysis took 7,647 (func) and 6,115 (shift) endpoints at ff and 602 and 516 at tt,
with 308 listed hold cells, all still in the layout; its worst check under the allowance is
+0.042 ns at ff (``g_tile[6].u_tile.write1_addr[3]`` SCD) and +0.111 ns at tt. The own clock
report notes 2,129 of 13,522 clock pins over 0.150 ns at ss (worst 0.211 ns), where the
specification's 150 ps bar is at tt.

Weaknesses seen in this run
---------------------------

* The ECO's slew repair buffered a driver again in each round where one buffer midway left
  the far pins over the limit; it converged in three rounds here, and in four on the earlier
  machine, where the same drivers got a new ``buf_8`` in each round.
* The clk_pat nets are not routed ahead of the signal nets, as the plan's clock-tree section
  asks; the global router routes all nets in one pass, and the tree is balanced on the global
  route's parasitics of the clock nets.
* The layout depends on the host (section above); the release's figures hold for this machine.

What was not run
----------------

The own ``-bad`` targets were not run on this layout; CI runs those that need no routed
database. The clock report at the global route (``make clock-report-global-route``) was not run
in the release run. Nothing here was run at a thread count other than 8, and no run was made on
a second machine.

Pictures
--------

The routed layout from the finish stage (``flow/layout_image.tcl`` on ``final.odb``, without the
supply nets and the filler), and the clk_pat tree over the floorplan (``make clock-tree-image``
on the same database), each net drawn from its driver to the cells and macro clock pins that it
feeds, coloured by depth:

.. image:: 2026-12-22-release-1-1-routed.png
   :width: 600

.. image:: 2026-12-22-release-1-1-clk_pat-tree.png
   :width: 600
