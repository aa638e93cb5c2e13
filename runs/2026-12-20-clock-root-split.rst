clk_pat insertion: a second root buffer and wider clusters
==========================================================

The tree of `2026-12-20-placement-density.rst`_ balances every branch of all three clocks to the
latest one, the clock gates of the FIFO entries in the record band. Its mean branch latencies
at ss before balancing (``build/flu/reports/cts_balance.txt``, placement parasitics) were 3.66
to 3.89 ns for the gated branches and up to 3.67 ns for the register branches of the west band,
against the plan's 3.5 ns. ``report_clock_latency`` on the tree's database gave a latest late
arrival of 4.068 ns at ``g_site[3].u_fifo.g_entry[20].stored[60]``. The clock path of a gated
FIFO flop at ss::

     15    0.614    0.925    0.831    0.890 ^ clk_pat_root/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.219    0.347    0.778   14.083 ^ clk_pat_trunk3_east_gate/X (sky130_fd_sc_hd__clkbuf_16)
     12    0.066    0.131    0.401   14.484 ^ clk_pat_gate37/X (sky130_fd_sc_hd__clkbuf_16)
      1    0.010    0.116    0.326   14.809 ^ ...u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
      4    0.172    0.277    0.390   15.200 ^ g_site[0].u_fifo.entry_clk[0]_root/X (sky130_fd_sc_hd__clkbuf_16)
      7    0.132    0.222    0.428   15.627 ^ ..._root_2839/X (sky130_fd_sc_hd__clkbuf_16)
      1    0.003    0.045    0.254   15.881 ^ ..._root_2820/X (sky130_fd_sc_hd__clkbuf_16)

One root buffer drives all 15 trunk taps over the 2.4 mm trunk (0.614 pF, 0.925 ns of slew), and
the slow edge costs each tap about 0.78 ns.

Trial
-----

In a second build folder, on 4 threads, from the same placement:

1. the taps of the two lowest levels hang on a second root buffer beside the first, so that
   each drives about half the trunk;
2. ``CTS_FANOUT`` 16 (from 8), ``CTS_CLUSTER_SIZE`` 32 (from 24) and ``CTS_CLUSTER_DIAMETER``
   100 um (from 80), to take a level out of the large branches.

The latest mean branch latency before balancing fell only from 3.891 to 3.813 ns (the gated
branches at the lowest tap level, 3.59 to 3.81 ns; the west register branch 3.50 ns), and the
latest late arrival rose to 4.093 ns, with 1.016 ns between the earliest and latest gated flop.
The second root still drives 2 mm of trunk wire (0.542 pF, 0.816 ns of slew), and the spread
FIFO entries need 14 clusters of at most 100 um each behind one buffer of 0.385 pF::

      6    0.542    0.816    0.703   13.283 ^ clk_pat_root_south/X (sky130_fd_sc_hd__clkbuf_16)
      4    0.266    0.415    0.833   14.116 ^ clk_pat_trunk1_east_gate/X (sky130_fd_sc_hd__clkbuf_16)
     14    0.385    0.585    0.580   15.453 ^ g_site[3].u_fifo.entry_clk[20]_root/X (sky130_fd_sc_hd__clkbuf_16)

The trial was not taken into the flow. The insertion needs a repeated trunk and a shallower
gated tree, which is a change of the tree's structure and was not tried in this pass; the miss
stands in ``signoff/pending`` with the routed figure.

.. _2026-12-20-placement-density.rst: 2026-12-20-placement-density.rst

Not checked
-----------

These figures rest on placement parasitics and the typical-only SRAM view and are estimates.
The trial's tree was neither routed nor timed for hold.
