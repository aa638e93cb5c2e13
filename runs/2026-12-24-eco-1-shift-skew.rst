ECO 1: shift skew between clk_pat and hclk
==========================================

This record gives the figure behind the integration notes' limit for ``hclk`` later than
``clk_pat`` in shift on the ECO 1 layout (section ECO 1: DROPPED status bit), and explains the
two figures that *ECO 1: patch routing and sign-off* and the design review (case U) gave for the
copy bit's shift hold.

The build
---------

``make eco1`` ran on a clean checkout of commit ``e39481a`` with an empty build folder on 8
threads. It rebuilt release 1.2 and ended the rebuild with::

    rebuild matches the released checksums

then wrote the ECO layout::

    patch: 32 cells reconnected, 51 patch nets, 29 of them new, 157 released pin vias kept, 14 released nets kept whole with a branch
    held as special wiring: 48082 nets, 929250 shapes
    spliced 51 patch nets, each equal to its routed entry with the released vias of 145 pins

``make eco1`` took 2 h 01 min. ``make eco1-rebuild-check`` then printed ``rebuild matches the
released checksums``: the ECO layout's 16 named outputs equal ``signoff/eco1_checksums.txt``.
Neither sign-off run nor the own reports ran on this build.

The views stage
---------------

The views stage of the ECO layout (``build/eco1/reports/views_shift_*.txt``) gives, for paths
launched in the clk_pat tree and checked in the hclk tree::

    skew clk_pat hclk ff_n40C_1v95 hold 1.1229 setup 37.2044 scan_hold none scan_setup none
    skew clk_pat hclk tt_025C_1v80 hold 1.6771 setup 36.3217 scan_hold none scan_setup none
    skew clk_pat hclk ss_100C_1v60 hold 3.3050 setup 33.6837 scan_hold none scan_setup none

The release 1.2 layout has ``hold none`` on these lines, since the shift constraints take hold
out of timing at the scan flops' D pins and no other register of the hclk tree is fed from the
clk_pat tree. The setup figures of these lines are now set by the copy bit's path (release 1.2:
38.0053, 37.5434 and 36.3136 ns). Every other line of the ECO layout is within 3 ps of release
1.2's. The smallest allowance for ``hclk`` later than ``clk_pat`` is therefore
1.123 ns at ff, and for ``hclk`` earlier than ``clk_pat`` 33.684 ns at ss (release 1.2:
36.314 ns).

The copy bit's two hold paths
-----------------------------

An OpenSTA run on the ECO database with the views' ff SPEF and the shift constraints read
the two hold paths into ``spare_hclk_65_flop_a/D``:

=========================================================  ===========  ================
Path                                                       Clocks       Hold slack, ff
=========================================================  ===========  ================
``spare_clk_pat_16_flop_b`` through both delay cells, mux  clk_pat to   +1.1229 ns
                                                           hclk
``spare_hclk_65_flop_a`` Q through the mux (its own load   hclk to      +0.3384 ns
enable loop)                                               hclk
=========================================================  ===========  ================

The +0.338 ns that *ECO 1: patch routing and sign-off* gives as the copy bit's shift hold at ff
is the second path, the worst at that pin. Only the first path depends on the skew between the
two ports, and its slack equals the views stage's figure. The design review's earlier 1.10 ns was
read on an earlier layout of the patch, the first without routing violations. The layout of this
build, equal to the ECO checksums of commit ``c8ab8b1``, gives 1.123 ns.
