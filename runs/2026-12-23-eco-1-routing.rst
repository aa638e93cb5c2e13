ECO 1: patch routing and sign-off
=================================

This record follows *ECO 1: first patch routing*. It covers the changes that took the patch
routing from 9 violations to none, the sign-off runs of the ECO layout and what is still open.
Every run was made in one build folder on 8 threads, on the release 1.2 database that ``make
rebuild-check`` found equal to ``signoff/release_checksums.txt``.

Routing
-------

The first routing rerouted every patch net whole. Rerouting a released net moved its access at
its released pins, where the held neighbours leave no room, and a tie net rerouted whole moved
vias whose li1 pads lie outside the cell pins. Three changes to ``eco/eco1_route.py`` and
``eco/eco1_splice.py`` removed both causes:

- A released net that gains a load and loses none keeps its wiring. In the routing session its
  segments nearest the new loads become one pin of the net and the rest are held, and the splice
  adds the routed branch to the whole released wiring. 15 nets are routed so.
- A released net that loses a pin keeps the li1-to-met1 via of every pin that stays, and is
  routed again from the vias' met1. Where a pin had two vias and the routing left the second on a
  met1 island below the minimum area, that via is taken out, since its li1 lies inside the pin.
- The splice checks antennas on the whole spliced layout and the met1 area at every kept via.

The gates file changed with the routing results. Spare pins that held met1 covers (the outputs of
spare_clk_pat_16_nor_a and spare_clk_pat_22_nand_a, an input of spare_clk_pat_16_nor_b) are no
longer used. The first sign-off run of a clean layout then failed the slew limit on six nets,
all long branches from weak drivers, so the first gate of each drop input moved to a group beside
the drop registers (spare_hclk_67), site 0's clear took the buf_8 of spare_clk_pat_48, and site
0's full drop moved to the register's free Q_N (below).

============================================  ==========  =====================================
Run                                           Violations  Cause of what was left
============================================  ==========  =====================================
first routing, nets rerouted whole            9           blocked spare pins, moved released access
released pins keep their vias                 9           the same spare pins, two released nets
branches for nets that gain a load            3           contacts with the net's own wiring
                                                          (one net), reported against the hold net
same-net contacts reported apart, new gates   0           met1 minimum area at two kept vias
second vias taken out, gates near registers   0           none in routing
============================================  ==========  =====================================

The last routing reported::

    patch: 32 cells reconnected, 51 patch nets, 29 of them new, 157 released pin vias kept, 14 released nets kept whole with a branch
    held as special wiring: 48082 nets, 929250 shapes
    routing report: 0 violations, 2 contacts of a branch with its own released wiring
    met1 stubs added at kept vias: 2 spare_clk_pat_51_flop_a/D spare_hclk_67_flop_b/D
    second vias taken out of kept pins: 2 spare_clk_pat_22_oai/A2 spare_hclk_65_tie/LO
    spliced 51 patch nets, each equal to its routed entry with the released vias of 145 pins
    views read-back: PASS

Sign-off of the ECO layout
--------------------------

``signoff run signoff/flu_eco1.toml -j 8 --record`` on the layout of commit ``c8ab8b1`` ended::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  frozen       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS flu_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 27 min beside the own reports. Setup at ss in func is +0.705 ns and hold +0.051 ns
(release 1.2: +0.705 ns and +0.051 ns), with 57,112 timed endpoints against 57,104. The new
registers' own paths were read in an OpenSTA session on the ECO database with the views' SPEF:

===========================  =================  =================  =================
Endpoint                     func setup, ss     hold, ff           shift hold, ff
===========================  =================  =================  =================
spare_clk_pat_16_flop_a/D    +8.425 ns          +0.250 ns          +0.250 ns
spare_clk_pat_16_flop_b/D    +8.079 ns          +0.254 ns          +0.254 ns
spare_hclk_65_flop_a/D       (crossing)         (crossing)         +0.338 ns
read_data_q[18] D            not read           not read           shift setup +29.469 ns at ss
===========================  =================  =================  =================

The hclk copy bit's data and the read-data bit in func were not read in that session (the query
named no path), so their func figures rest on the sign-off run's slack check alone.
The copy bit's shift hold figure is its own load-enable loop through the mux; its path from the
snapshot bit has +1.123 ns at ff (runs record *ECO 1: shift skew between clk_pat and hclk*).

Slew. On the first clean layout, ``electrical`` failed at ss in both modes on six nets: the two
NOR outputs of spare_clk_pat_62, 135 um from the flag, at 1.147 ns and 1.119 ns, and four drop
registers' nets whose branches ran 150 to 230 um, up to 1.064 ns, against 0.75 ns. With the first
gates beside the registers only site 0's full drop net stayed over, at 0.902 ns and then, with
its branch moved to the nearest group (85 um of wire, the shortest way), at 0.7551 ns. That net
already carries a long scan route, so no branch from it fits. The patch now takes that drop from
the register's Q_N, which was unconnected, and inverts it in the XOR of spare_clk_pat_16.

Equivalence. The first sign-off run failed ``equiv`` at ``u_regs.read_data_q[18]`` and gate
simulation of ``files.synth``: ``make eco-synth`` had synthesized the release RTL, because the
calling make exported ``RTL_FILES`` to the flow's make. The target now gives the patched file
list, and checks that the netlist holds the new registers.

Clock report
------------

``make eco1-own-reports`` runs the release 1.2 reports on the ECO layout and compares them. All
pass but the clock report at ss, where hclk moved by 3 ps::

    release 1.2  hclk sinks 589  earliest 2.805 ns  latest 3.014 ns  derated 3.165 ns
    ECO 1        hclk sinks 589  earliest 2.808 ns  latest 3.018 ns  derated 3.168 ns

clk_pat (3.185 ns, 0.483 ns) and clk_drain (3.083 ns, 0.385 ns) are equal, and the tt report is
equal. No clock net's wiring changed (frozen passes), but patch wires run near and across hclk
wires: the extracted capacitance of ``hclk_register47_net`` rose by 3.3 fF and that of
``hclk_root_net`` by 1.9 fF on a layout without the keep-out, which moved hclk by 5 to 6 ps. The
1 um keep-out beside clock wires on met2 to met5 halved the shift, and the rest comes from wires
that cross clock wires or pass them on met1 or near patch pins. Hold at tt (+0.127 ns and
+0.129 ns), the hold-cell share (0.40%), the hold analysis, utilization, the spare listing, the
scan check, the shift proof, the shift simulation, the four-state simulation of the patched RTL
and the views read-back equal release 1.2 or pass.

Masks
-----

``make eco-mask-compare`` lists mcon, met1 to met4, via, via2 and via3 as changed, and met5,
via4 and every base layer as equal. It also reports li1.drawing with 6 XOR polygons of 0.0073 um2
in all and fails. A plain XOR of the whole li1.drawing layer of the two GDS files (klayout,
``Region ^ Region``) finds no polygon; the ECO GDS has 25 li1 shapes more, the li1 pads of new
vias, each inside a cell pin. The two results are not reconciled, so the report's failure stands
as an open item.

``make eco-spare-use`` passes (28 spares differ, all named by the patch; the three flops are on
free-running leaves). ``make eco-leaf-flop-hold`` fails as on release 1.2 (spare_tile1_port1_flop,
-0.038 ns with the 0.1 ns SRAM margin, an estimate), and ECO 1 uses none of those flops.

Second build
------------

The checksums of the stage's named outputs (16 files: databases, DEFs, netlists, GDS, views and
SPEF) are committed in ``signoff/eco1_checksums.txt``. A second build in another checkout, whose
release 1.2 build came from a clean checkout of commit ``d52d7c8`` and passed ``make
rebuild-check``, pulled commit ``c8ab8b1`` and ran ``make eco1``: ``make eco1-rebuild-check`` found
all 16 files equal. Neither build started from an empty build folder at the ECO's commit.

Not run or open
---------------

- ``make signoff`` from a clean checkout with an empty build folder has not run through both
  configurations, and ``signoff run signoff/flu_eco1.toml --release`` has not run.
- The clock report's hclk figures differ from release 1.2 by 3 to 4 ps (above).
- The mask comparison's li1 result (above).
- The tile leaf flop hold estimate, as on release 1.2.
