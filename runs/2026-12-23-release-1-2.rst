Release 1.2: spare cells and repeatable builds
==============================================

This record covers the layout of release 1.2 and the runs that show it rebuilds bit for bit.
Release 1.2 adds spare-cell groups for metal-only changes and removes the host dependence of
release 1.1, with the RTL and the targets of release 1.1 unchanged. Figures that rest on the
typical-only SRAM view (paths through the SRAMs, power, IR drop) are estimates.

The runs
--------

All runs were on machines of the project's kind (15 cores, 48 GB) with the flow pinned at
8 threads: D and A side by side, then R and B side by side (section *The release run and the
second build*).

* **D**: the working build of commit ``7e6e7e4``. Its stages up to the global placement came
  from the build folder of the stitch-order trial of release 1.1 (equal inputs, equal
  checksums), and every later stage ran on this commit's flow. ``make signoff`` on it, then
  ``signoff run signoff/flu.toml --record --only
  size,bench,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions``, which
  wrote ``runs/signoff.csv`` of commit ``745ac30``.
* **A**: ``make views`` from a clean checkout of ``7e6e7e4`` with an empty build folder and the
  C library's vector code paths hidden
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-AVX512F,-FMA4``), beside D. Its
  ``stage_checksums.txt`` is ``signoff/release_checksums.txt`` of commit ``745ac30``.
* **R**: the release run, ``make finish`` from a clean checkout of ``745ac30`` with an empty
  build folder, then ``make signoff`` and ``signoff run signoff/flu.toml --release`` side by
  side, then ``make rebuild-check``.
* **B**: ``make views`` from a second clean checkout of ``745ac30``, vector code paths hidden,
  side by side with R, then ``make rebuild-check``.

``745ac30`` differs from ``7e6e7e4`` in records and documents only (the sign-off record, the
released checksums, comment lines allowed in the checksum comparison, the documents), none of
which a flow stage reads.

Why the layout depended on the host, and the fixes
--------------------------------------------------

Release 1.1 found that the scan stitch removed unused tie cells in the ``lsort -unique`` order of
their OpenDB handles, whose text is a memory address, so the ids of later objects followed the
heap's layout. The stitch now takes them in the order in which stitching met them. Every flow
script was then read for other orders taken from handles, addresses, hashes, dictionaries or
time. Three more orders came from a tool's report rather than from names: the pins that the
antenna stage gives a diode (``flow/antenna.tcl``), the open nets that the ECO and the antenna
stage route again (``flow/open_nets.tcl``) and the pins over their slew limit that the ECO
repairs (``flow/eco.tcl``). They are sorted by name now. Sorts on a position key in the
stitch's serpentine and the tree's bisection break ties by name. The tree's and the spare
stage's own lists are built from names, never from handles. No flow script uses ``glob``,
unsorted ``find``, seeds or the clock. ``PYTHONHASHSEED`` is fixed at 0 for the flow's Python,
although no flow script iterates a set.

The GDS was written with the wall clock in every BGNLIB and BGNSTR record. ``flow/stream_gds.py``
now writes with ``gds2_write_timestamps`` off, and two writes of one layout are byte-identical.
With its dates zeroed, release 1.1's GDS equals the file written so. OpenROAD writes the clock
into the ``*DATE`` line of every SPEF and has no option to leave it out, so a SPEF is hashed
without that line. The stage checksums now cover the databases, netlists, DEF, GDS and SPEF of
every stage.

DRT-1231 in the antenna rounds
------------------------------

The stitch-order layout of release 1.1 stopped the first antenna round with ``[ERROR DRT-1231]
Pin g_site\[3\].u_capture.fail_valid$_DFF_PN0_/RESET_B does not have access point``. Placement
is not the cause. The flop (``sdfrbp_2``, R0 at 907.580, 723.520 um, row 262) is on the site
grid with a tap abutting on its west side, it has not moved since placement, ``check_placement``
is clean before and after ``repair_antennas``, and the nearest new diode lies 25 um away. A
detailed route of the routed database with no diodes at all stops on the same pin.

The cause lies in the wire. The first detailed route ran the reset net on the met1 track at
y = 724.370 um straight through the pin's met1 bar (x 914.025 to 917.755 um) and cut the wire at
x = 917.700 um, a gcell line and a clip edge, leaving two paths whose shared end has no
extension. That end lies 55 nm inside the pin. An incremental route clips on the same lines, and
for a routed net a clip takes a pin from any unextended wire end inside it, then keeps only the
pin's access points inside its own box. All of them lie west of 917.7 um, so none is left, and
the router stops. The first route passed because its pins came from the global route, which
lies on access points. A scan of that database found 20 wire points on clip edges inside pins of
their own nets, and this was the only unextended end.

``flow/clip_edge_ends.tcl`` gives each such end the default extension of half the wire width
(70 nm on met1) before every incremental detailed route (antenna rounds, ECO, antenna stage).
The other half of the cut wire already covers those 70 nm, so no shape changes. On the
stitch-order layout it extended exactly that one end in the first round, and the antenna stage
then ran its three rounds to the end with 0 router violations and 0 antenna violations (a trial
at 4 threads outside the flow). On the release 1.2 layout it found no such end in any route.
The ECO and the antenna stage still keep their fallback of release 1.1, which removes the wires
of a net whose pin the router names in DRT-1231 and routes again; it did not fire in D or A.

Spare cells
-----------

``flow/spares.tcl`` runs after the scan stitch and places 70 groups, 59 for clk_pat, 5 for
clk_drain and 6 for hclk, each of two NAND2, two NOR2, two inverters, a mux, an XOR, an AOI, an
OAI, a ``buf_8``, two delay cells, two diodes, two reset flops and a tie cell, and a tie cell and
a flop beside each of the 16 tile clock pins. The groups are sited greedily at registers near
the centres of 150 um squares, for a reach of 240 um. The finish adds 1,776 unconnected filler
diodes. In the first trial tree two groups (4 and 2 flops) got branches of their own, because
the registers beside them belong to a macro leaf. Each spare flop now joins the tree group of
its nearest ungated register, and no spare-only branch is left (``reports/cts_balance.txt``).

``make spares`` on the final layout::

    spare cells by zone: count of each kind and area
      column_channel flops  36  delay cells  36  group diodes  36  filler diodes   186  other  216    3100.5 um2
      east_strip     flops  10  delay cells  10  group diodes  10  filler diodes   304  other   60    1492.7 um2
      north_strip    flops  10  delay cells   8  group diodes   8  filler diodes   189  other   50    1116.1 um2
      record_band    flops  46  delay cells  42  group diodes  42  filler diodes   400  other  256    4190.3 um2
      row_channel    flops  36  delay cells  30  group diodes  30  filler diodes   196  other  186    2859.0 um2
      south_band     flops   2  delay cells   2  group diodes   2  filler diodes   315  other   12     934.6 um2
      west_band      flops  16  delay cells  12  group diodes  12  filler diodes   186  other   76    1458.9 um2
    PASS fixed: 3068 spare cells, 0 not fixed
    PASS clocked: 156 spare flops, 0 without a clock port
    PASS reach: 13500 registers, 0 further than 300 um from a spare flop of their clock, farthest covered 239.0 um
    PASS leaves: 0 of 16 tile clock pins without a spare flop behind their leaf buffer

The 1,292 group and leaf cells take 10,708 um2, 2.06% of the design's own cell area at global
placement (519,715 um2) and 1.4% of the final standard-cell area. The filler diodes add
4,445 um2. The listing written after every stage from the spares to the finish equalled the
one written where they were placed. The zones follow the macros: the south band lies below
the tile array, the record band between the array and the record macros, and the east strip
east of the record macros' west edge.

Verdicts
--------

D's ``make signoff`` passed every own report (views with their read-back, clock report, hold
report, hold analysis, utilization report, spare listing, four-state simulation, shift
simulation of the routed netlist), and its sign-off run ended::

    SIGNOFF FAIL flu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` failed on the figures of the new layout against release 1.1's record
(``cell_area_um2: 7.6452e+05, recorded as 7.4815e+05``, ``excepted_endpoints: 15922, recorded
as 16120``). Every other check passed, ``equiv``, ``rtl``, ``lvs`` and ``drc`` with the spare
cells present among them; ``drc`` took 1,611 s. The record run then wrote this layout's figures.

The release run and the second build
------------------------------------

R and B were started side by side at 02:36 UTC on a machine of the project's kind whose
``/var/cache`` held nothing of D's or A's build folders; whether it is the same host as theirs
is not recorded. R's ``make finish`` took 1 h 45 min, and ``make signoff`` after it 28 min (the
views, the own reports and the sign-off run, with ``signoff run --release`` beside them), so
``make signoff`` from a clean checkout took 2 h 13 min. B's ``make views`` took 1 h 51 min.

R's ``make signoff`` ended::

    SIGNOFF PASS flu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    all sign-off checks and reports passed or are pending

with ``record`` at 16 of 16 against ``runs/signoff.csv``, ``drc`` in 1,655 s and ``lvs`` in
1,052 s. ``signoff run signoff/flu.toml --release`` on the same build folder ended::

    SIGNOFF PASS flu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs gave the figures of D: setup slack 0.70528 ns, hold slack 0.050652 ns, cell area
7.6452e+05 um2, power 140.26 mW, 57,104 timed and 15,922 excepted endpoints. R's own reports
passed with D's figures: clk_pat 3.185 and 0.483 ns, clk_drain 3.083 and 0.385 ns, hclk 3.014
and 0.209 ns, clock slew at tt 0.124 ns with none of 13,678 pins over 0.150 ns, hold at tt
+0.127 ns (func) and +0.129 ns (shift) with 0.40% hold cells, no real hold violation at ff or tt,
SRAM inputs +0.091 ns at ff with the margin (estimate), scan hops +0.244 ns at ff, utilization
at global placement 46.24%, the spare listing (3,068 fixed, 156 clocked flops, farthest register
239.0 um, every tile leaf with its flop), the four-state simulation (800 samples), the views'
read-back and the shift simulation of every chain of the routed netlist at port skews of 0,0,0,
0,5,10 and 10,5,0 ns.

``make rebuild-check`` in R and in B each ended::

    rebuild matches the released checksums

with every stage from ``1_synth`` to ``10_views`` equal. R's and B's ``stage_checksums.txt`` are
equal to each other line for line and to ``signoff/release_checksums.txt`` (48 files, the GDS,
the SPEF and the views included). So four builds of this layout, two of them with the C
library's vector code paths hidden and two on a machine started after the first two had ended,
wrote the same bytes.

Stage checksums
---------------

D and A wrote the same checksum for every file of every stage, from the synthesis netlist to
the views, the GDS and the SPEF included (48 files). D's own file lists one more line, a
``6_1_cts.odb`` credited to its spare stage, because a clock-tree run of the first trial wrote
that database while the spare stage ran again in the same build folder, so A's file is the one
committed. First 12 hex digits of the main files:

==============  ========================  ============
Stage           File                      D and A
==============  ========================  ============
synthesis       ``synth/flu.v``           aad4a7d43215
floorplan       ``2_floorplan.odb``       48c1271dae86
scan            ``3_scan.odb``            5fa7de59cfe9
global place    ``4_global_place.odb``    530108188889
scan stitch     ``4_stitch.odb``          3f5ef6a353d1
spare cells     ``4_spares.odb``          57de93bf9acb
placement       ``5_place.odb``           5151b20099d9
clock trees     ``6_cts.odb``             f47c148ce665
global route    ``7_global_route.odb``    3f108b9e8d84
detailed route  ``7_1_route.odb``         6d6ca917dc14
antenna stage   ``8_antenna.odb``         8ab36cb66c03
finish          ``final.odb``             8227c0afbe2c
finish          ``final.gds``             d1cfe9c2ccc6
==============  ========================  ============

The stitched database is the one the stitch-order trial of release 1.1 wrote with and without
the vector paths hidden (``3f5ef6a353d1``), so the name tie-breaks changed no chain.

Placement and global route
--------------------------

The spare stage and the tree change were judged at placement and at the global route before
the detailed route:

==========================================  ==========================  ==========================
Item                                        Release 1.2 (D)             Release 1.1
==========================================  ==========================  ==========================
setup at ss after placement, clk_pat        +1.359 ns                   +1.359 ns
cells and area after placement              45,224, 669,986 um2         43,932, 659,279 um2
setup, hold after the trees (ss, ff)        +0.666, +0.050 ns           +0.674, +0.050 ns
global route overflow                       0                           0
setup, hold at the global route             +0.58, +0.05 ns             +0.67, +0.05 ns
clk_pat on global-route parasitics          3.165 ns, 0.533 ns          not read
==========================================  ==========================  ==========================

The ECO's lines (functional session, then shift)::

    func: worst setup slack 0.706 ns, worst hold slack 0.043 ns
    round 1: drivers of pins over their slew limit: 11, resized 5, buffered 6
    clock leaves delayed: 0
    func round 3 extracted at ss: worst setup slack 0.705 ns, worst hold slack 0.338 ns
    func round 3 extracted at tt: worst setup slack 4.138 ns, worst hold slack 0.127 ns
    func round 3 extracted at ff: worst setup slack 4.794 ns, worst hold slack 0.051 ns
    shift round 1 extracted at ss: worst setup slack 5.926 ns, worst hold slack 0.338 ns
    shift round 1 extracted at tt: worst setup slack 8.641 ns, worst hold slack 0.129 ns
    shift round 1 extracted at ff: worst setup slack 9.908 ns, worst hold slack 0.054 ns

These equal the sign-off run's figures within 1 ps in both modes at every corner. The antenna
rounds after the detailed route found 200, 18, 2 and 0 nets and placed 707, 140 and 41 diodes.

Results
-------

======================================  =============================================  =============================================
Item                                    Release 1.2 (D, equal to A)                    Release 1.1
======================================  =============================================  =============================================
setup at ss, func / shift               +0.705 / +5.926 ns                             +0.769 / +5.999 ns
hold at ss, func / shift                +0.338 / +0.338 ns                             +0.342 / +0.381 ns
hold at tt, func / shift                +0.127 / +0.129 ns                             +0.124 / +0.127 ns
hold at ff, func / shift                +0.051 / +0.054 ns                             +0.051 / +0.051 ns
pins over the slew limit, ss / tt / ff  0 / 0 / 0 (both modes), worst 0.676 ns at ss   0 / 0 / 0, worst 0.567 ns
capacitance, fanout, antennas           met                                            met
drc, lvs, equiv, rtl                    met                                            met
clk_pat insertion, skew (clock report)  3.185 ns, 0.483 ns                             3.304 ns, 0.558 ns
clk_drain insertion, skew               3.083 ns, 0.385 ns                             2.986 ns, 0.252 ns
hclk insertion, skew                    3.014 ns, 0.209 ns                             3.000 ns, 0.169 ns
clock slew at tt                        0.124 ns, none of 13,678 pins over 0.150       0.142 ns, none of 13,522
clock sinks (clock report)              clk_pat 12,672, clk_drain 417                  not read
port-register skew at ss (sign-off)     clk_pat 0.234, clk_drain 0.095, hclk 0.113 ns  clk_pat 0.243, clk_drain 0.117, hclk 0.092 ns
hold report at tt, hold-cell share      +0.127 / +0.129 ns, 0.40% (spares left out)    +0.124 / +0.127 ns, 0.45%
hold analysis, real violations          none at ff or tt in either mode                none
SRAM inputs at ff with 0.1 ns margin    +0.091 ns (estimate)                           +0.088 ns (estimate)
scan hops into the lockup latches, ff   +0.244 ns                                      +0.241 and +0.278 ns
utilization, global placement           46.24%, 46.44% with the spare cells            46.24%
utilization, final                      49.78%                                         49.55%
cells placed, standard-cell area        54,377 (3,068 spares), 764,519 um2             51,302, 748,153 um2
wire length, vias                       4.185 m, 453,874                               4.176 m, 450,327
power at ss, static IR drop             140.3 mW, 0.47% (estimates)                    139.0 mW, 0.47% (estimates)
scan check, shift proof                 pass with the spares present                   pass
scan shift simulation                   16 chains of 843 or 844 flops, pass            pass
four-state reset simulation             pass (800 samples)                             pass
views read-back                         pass, all six mode and corner pairs            pass
skew the top may add in shift           at least 16.243 ns (views stage)               at least 16.265 ns
======================================  =============================================  =============================================

The worst setup endpoint at ss is ``g_tile[6].u_tile.new_valid`` D from
``g_tile[6].u_tile.e4_addr[7]`` (+0.705 ns), on the path that was worst in release 1.1 too. The
worst slew is an SRAM address pin, ``g_tile[5]`` ``addr0[2]``, at 0.676 ns against 0.75 ns. The
worst hold at ff is ``g_tile[3].u_tile.e4_fail[25]`` D (+0.051 ns). The own clock report notes
2,177 of 13,678 clock pins over 0.150 ns at ss (worst 0.196 ns), where the specification's bar
is at tt.

Weaknesses seen in these runs
-----------------------------

* The spare listing's zones are drawn from the macros' outline, so a group at a channel mouth
  counts in the zone on whose side its centre falls. The south band holds one group; four of the
  six hclk groups sit in the column channel, where most hclk registers were placed.
* The spare flops' reach is judged from the flops' and registers' centres in Manhattan distance
  on the placed layout; it is not a routed length.
* The trial metal-only connection across a row channel (finding O) and hold of a new register
  made from a tile leaf flop (finding P) are left to the first metal-only change.
* D's stage checksum file holds a line credited to the wrong stage (section above); a stage
  takes every file newer than its start, so runs in one build folder must not overlap.
* No build was made on a host known to differ from D's and A's. The release check at the next
  review, on another machine, is the first such comparison.

Pictures
--------

The routed layout from the finish stage of D (``flow/layout_image.tcl`` on ``final.odb``,
without the supply nets and the filler), and the clk_pat tree over the floorplan
(``make clock-tree-image`` on the same database), each net drawn from its driver to the cells
and macro clock pins that it feeds, coloured by depth:

.. image:: 2026-12-23-release-1-2-routed.png
   :width: 600

.. image:: 2026-12-23-release-1-2-clk_pat-tree.png
   :width: 600
