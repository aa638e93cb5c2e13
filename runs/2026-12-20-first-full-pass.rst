First full pass
===============

The placement and tree of `2026-12-20-placement-density.rst`_ taken through detailed routing,
fill, GDS and a whole sign-off run in both modes at every corner, with the project's own reports
on the routed layout. The ECO stage's repair is not in this layout: its detailed route stops with
DRT-1231 (`2026-12-20-eco-trials.rst`_), so the stage ran with ``ECO_REPAIR`` at 0, which only
renames the clock nets (below). All runs on 8 threads.

Detailed routing
----------------

``make route`` from the saved global route. Violations after each iteration of the first
detailed route, then after each of the three rounds of antenna diodes that follow it::

    first route   41099 21027 19514 2981 555 252 110 78 51 43 31 25 5 5 0
    242 nets break an antenna rule, 1,713 diodes
    round 1       18523 5234 4404 772 165 60 51 49 41 39 14 9 3 3 2 2 0
    61 nets, 630 diodes
    round 2       7028 1549 1204 120 51 23 23 0
    21 nets, 285 diodes
    round 3       2610 388 229 23 16 16 1 1 1 0
    10 nets left

The stage took 2 hours 16 minutes, of which the first route took 1 hour 13 minutes; the tail
iterations with few violations ran on one thread. The route ends clean and the sign-off run's
router check finds no violation; 10 nets still break an antenna rule.

Names of the clock nets
-----------------------

The first extraction of the routed layout gave 1,001 and more STA-1652 warnings when its SPEF was
read::

    [WARNING STA-1652] build/flu/reports/eco_shift_ss.spef line 152554, pin clk_pat_register25_789:159 not found.

The tree script names each buffer and its output net alike, so an internal node of such a net
reads as a pin of the buffer and is dropped. ``flow/net_names.tcl`` renames the 3,362 nets apart
from their buffers at the start of the ECO stage; no warning is left.

Own reports
-----------

The clock and hold reports and the timing views extracted the layout but did not read the
parasitics back into the timer, so the first clock report on this layout read 2.683 ns of clk_pat
insertion. They now write the SPEF and read it back. ``make clock-report``, ``make hold-report``
and ``make utilization-report`` on ``build/flu/final.odb``::

    FAIL clk_pat insertion 3.893 ns, limit 3.5 ns
    FAIL clk_pat skew 0.692 ns, limit 0.6 ns
    FAIL clk_drain insertion 4.227 ns, limit 4.0 ns
    FAIL clk_drain skew 0.605 ns, limit 0.6 ns
    FAIL hclk insertion 4.017 ns, limit 4.0 ns
    FAIL hclk skew 0.742 ns, limit 0.6 ns
    NOTE clock slew at ss 0.195 ns at u_regs.shadow_row_shift_q[1]$_DFF_PN0_/CLK, 1822 of 13359 pins over 0.150 ns
    PASS clock slew at tt 0.124 ns at u_regs.shadow_row_shift_q[1]$_DFF_PN0_/CLK, 0 of 13359 pins over 0.150 ns
    func at tt: 27991 hold endpoints, worst 0.056 ns, total negative 0.000 ns, 0 below 0.000 ns
    shift at tt: 27323 hold endpoints, worst 0.024 ns, total negative 0.000 ns, 0 below 0.000 ns
    PASS hold cell area 0.45%, limit 8.0%
    global placement: 46.05% (cells and taps 572185 um2, macros 2657733 um2, core 7014270 um2)
    final layout: 49.26% (cells and taps 797328 um2, macros 2657733 um2, core 7014270 um2)

A hold report made before the parasitics were read back gave -0.364 ns in the shift mode at
tt, on ``hresetn`` into the hclk registers' resets; with the extracted parasitics both modes hold
at tt. The hold cells are those that the clock tree and global route stages added (330); the ECO
stage added none in this layout. The scan
shift simulation of the routed netlist (``make scan-sim SCAN_ODB=build/flu/final.odb``) passes
every chain under the three clock skews.

Each report was also run on a broken copy of this layout (``make clock-report-bad``,
``hold-report-bad``, ``utilization-report-bad``), and each failed, as it must::

    FAIL clk_pat insertion 7.767 ns, limit 3.5 ns
    FAIL clk_pat skew 4.331 ns, limit 0.6 ns
    FAIL clock slew at tt 1.090 ns at g_tile[0].u_tile.e4_fail[6]$_DFF_P_/CLK, 152 of 13359 pins over 0.150 ns
    FAIL func hold slack at tt -1.969 ns, limit 0.000 ns
    FAIL hold cell area 25.79%, limit 8.0%
    FAIL utilization at global placement 37.93%, target 46.0% within 1.0 points

The clock case cuts tile 0's clock leaves to clkbuf_1 on the routed layout, whose wires then miss
the new pins; extracted, it gives nets without connections, which the SPEF reader rejects, so the
clock case is judged on placement parasitics. Since the good layout already misses insertion and
skew, only the slew line tells the broken layout from the good one by a limit that the good one
meets.

Sign-off run
------------

``signoff run signoff/flu.toml -j 8 --record`` on the routed layout, from the committed
configuration. Its figures are in ``runs/signoff.csv``. The last line and the failing items::

    SIGNOFF FAIL flu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  antenna      10 nets break an antenna rule: net1420 on met2 at _33575_/A1 (ratio 641.19, at most 400.00) ...
    FAIL  electrical   slew/func/ss_100C_1v60: 1232 pins over; worst ANTENNA_5571/DIODE 1.874 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60: 3 pins over; worst g_tile[3].u_tile.u_ram.u_sram/dout1[30] 35.25 fF (at most 27.56)
    FAIL  slack        setup/func/ss_100C_1v60: -0.71056 ns, u_arbiter.write_valid$_DFF_PN0_/Q to g_site[3].u_fifo.valid$_DFF_PN0_/D; 14 of 27188 endpoints miss
                       output_setup/func/ss_100C_1v60: -0.48537 ns, u_regs.data_index_q[5]$_DFFE_PN0P_/Q to ahb_hrdata[11]; 7 of 115 endpoints miss
                       hold/func/ff_n40C_1v95: -0.001364 ns, g_site[1].u_builder.record[36]$_DFFE_PP_/Q to g_site[1].u_fifo.g_entry[6].stored[36]$_DFF_P_/D
                       hold/shift/ff_n40C_1v95: the same endpoint
    FAIL  clocks       port_skew/func/ss_100C_1v60/hclk: 0.66561 ns (at most 0.6), u_regs.error_first_q$_DFF_PN0_/CLK at 3.275, mean 3.94

Each failing item has its row in ``signoff/pending``. The rows were written while this run was
under way, and the run read the list before them, so its verdict is FAIL and not OPEN; a run
with the rows in place was not made.

An earlier run on the same layout, without the record, also failed rtl: 96 of 13,434 registers'
next states differed from the RTL. The record builders load their site number into the top two
record bits, which have no reset, and synthesis replaced the four bits that are 1 by the
constant, so the FIFO entries that read them differed. They are now listed as retimed registers,
and the recorded run passes rtl, with 211 of 40,787 compare points resting on 20,000 random
cycles.

Passed in the recorded run: lock, design, bench, coverage, mutants (96.7% and 90.0%), gatesim
(24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (no router
violation), power (138.1 mW at ss, an estimate, since the SRAM power rests on the typical view
and ``power.macro_mw``), ir (0.47%, 7.5 mV, an estimate), lvs, drc (no violation; density not
checked), corners, parasitics, sdc, constrained, exceptions, goals. The drc check took 56 minutes
of the run's 59.

Figures of the layout: die 2,921.0 x 2,439.84 um (7.127 mm2), core 2,900.76 x 2,418.08 um,
51,144 placed cells, 727,834 um2 of cells, 4.10 m of wire, 440,071 vias.

.. _2026-12-20-placement-density.rst: 2026-12-20-placement-density.rst
.. _2026-12-20-eco-trials.rst: 2026-12-20-eco-trials.rst

Not checked
-----------

Paths through the SRAMs, their power and the IR drop rest on the typical-only SRAM view and are
estimates. The clock report's ss slew is printed for information only; the specification's limit
is at tt.
