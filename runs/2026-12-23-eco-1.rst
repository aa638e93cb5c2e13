ECO 1: first patch routing
==========================

ECO 1 adds STATUS bit 18, DROPPED, as a change in metal alone on the release 1.2 layout
(implementation plan, section *ECO 1: drop summary bit, metal only*). This record covers the
patched RTL's bench, the first runs of the ECO stage and the first runs of its own reports. No
layout of the change is signed off yet.

Patched RTL and bench
---------------------

``make eco-source`` applies ``eco/rtl.patch``, ``eco/interface.patch``, ``eco/model.patch`` and
``eco/tb.patch`` to a copy in ``build/eco1/src``. On that copy, ``signoff run
signoff/flu_eco1.toml --only bench,coverage,mutants -j 6`` ended::

    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 99.737 % (758 of 760), branches 99.138 % (345 of 348)
    PASS  mutants      29 of 30 and 18 of 20 caught

The new lines are counted, and none is uncovered. The default mutant draw holds no mutant in the
new logic and its three survivors are release 1.2's. Draws with ``--seed 2`` to ``5`` were run
to reach the new logic. Seed 4 drew one there, the hclk copy load inverted, which survived until
the arm-against-drops case was added. It is caught now. The survivors of those seeds outside the
new logic were not analysed.

With ``eco/rtl.patch`` left out, the patched bench fails 12 of 17 items, first with
``STATUS.DROPPED reads 0, which the model did not hold in the last 400 ns``. Three faulty copies
were each caught by one run: the snapshot bit reset by ``rst_pat_n`` (reset_pat), a clear that
wins over a drop in its cycle (buffer_full) and the copy load inverted (buffer_full).

Bench weaknesses:

- While a clear sticky is in flight and during the arm trials, the per-read check accepts 0 or
  1, and explicit checks cover those windows. After ``hresetn``, 0 is accepted for 440 ns.
- DROPS saturating at 0xFFFF and drops while ``rst_drain_n`` is asserted are not tested.
- The workload drops nothing, so it sees DROPPED only at 0.

Rebuild of release 1.2
----------------------

A clean checkout of commit ``d52d7c8`` (the release 1.2 flow) was built with ``make finish`` in
1 h 32 min on 8 threads and then ``make views``. ``make rebuild-check`` found every stage from
``1_synth`` to ``10_views`` equal to ``signoff/release_checksums.txt`` (``rebuild matches the
released checksums``).

Patch and routing
-----------------

``make eco1`` on a build whose every stage equals ``signoff/release_checksums.txt`` (``rebuild
matches the released checksums``) connected the patch and routed it::

    patch: 25 cells reconnected, 44 patch nets, 24 of them new
    held as special wiring: 48084 nets, 929429 shapes
    [INFO DRT-0199]   Number of violations = 9.
    [INFO ANT-0002] Found 0 net violations.
    the patch routing left violations: build/eco1/reports/patch_drc.rpt

The patch uses 19 gates, 3 flops and 2 tie outputs of four spare groups (``eco/drop_summary.gates``).
The 44 patch nets are the 24 new nets, 15 existing nets that gain a spare pin, the tie nets of
the four groups and the read-data net whose buffer the new gate now drives. The patch routed in
4 min on 8 threads with 5,046 um of wire on met1 and met2 and no antenna violation. Nine
violations were left, each at a pin whose access a held met1 wire blocks:

==============  ===========================================================  ====================
Kind            Nets                                                         Place (um)
==============  ===========================================================  ====================
met1 spacing    _18151_ (held), _18311_                                      1193.9, 537.5
met1 spacing    g_site[1].u_fifo.drop_full_q, net5638 (held)                 1178.2, 809.9
met1 short      g_site[3].u_fifo.drop_full_q, u_regs.pattern_copy_q[99]      1133.1, 831.4
met1 short (3)  eco1_full_none_02, g_site[2].u_fifo.drop_full_q              1139.1, 831.1
met1 short (2)  _13384_ (held), eco1_burst_any_013_local                     1578.9, 712.1
met1 short      eco1_burst_none_01, g_site[1].u_fifo.drop_burst_q            1579.3, 711.4
==============  ===========================================================  ====================

The stage stops there. A scan of the met1 free area over every spare pin of the groups near the
patch found whole output pins covered (spare_clk_pat_16_nor_a, spare_clk_pat_22_nand_a,
nand_b and nor_b), so the next patch takes cells whose pins are free, and the existing nets that
gain a pin should keep their released wiring with a new branch, since rerouting them whole moved
two of them onto blocked access points.

An earlier trial, in which the held nets were mistakenly given one shape each, routed the patch
through them. ``signoff run signoff/flu_eco1.toml --only frozen,routing,antenna,placement`` on it
passed frozen, placement and antenna, so the splice left every net outside the 44 patch nets
unchanged, and routing failed with 246 shorts.

Own reports
-----------

The three reports of the ECO layout ran on that trial layout and on release 1.2:

- ``make eco-mask-compare``: the trial changed li1, mcon, met1, met2, met3, via and via2. The li1
  change is 9 slivers of 5 nm (0.0069 um2), where an L1M1_PR_MR via's li1 pad lies outside the
  cell pin and the via was removed or moved on a rerouted tie net, one of them at an unused spare
  (spare_clk_pat_22_mux). The tie nets must keep their released vias. Release 1.2 against itself
  passes in 26 s.
- ``make eco-spare-use`` passes on both: only the named spares differ, and the three patch flops
  are on free-running leaves.
- ``make eco-leaf-flop-hold`` fails on both: spare_tile1_port1_flop, below the right leaf
  inverter but on another cluster buffer than the macro's clk1, would give -0.038 ns of hold at
  ff with the 0.1 ns SRAM margin (+0.062 ns without it); the other 15 give +0.058 to +0.115 ns.
  All are estimates on the typical-only SRAM view. ECO 1 uses none of these flops.

Each bad target failed on its prepared case: poly and li1 named by the mask comparison, an
unnamed spare, a gated flop and a changed cell by the spare use listing, and a flop moved to
another leaf by the leaf flop hold report.

Not run
-------

The patched RTL's synthesis ran (``make eco-synth``), but equiv, rtl, gate simulation, crossings,
timing in both modes, the views and the release 1.2 own reports on an ECO layout have not run,
since no ECO layout is routed clean. No ECO checksums are committed and no second clean run
exists.
