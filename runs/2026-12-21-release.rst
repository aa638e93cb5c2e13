Release 1.0: make signoff from a clean checkout
===============================================

This record is the release run of the block. A fresh clone of commit ``46892ed`` with an empty
``build/`` folder ran ``make signoff`` on this machine, with the flow's thread count pinned at 8.
Nothing was reused from an earlier run. Every figure in the README's targets table, the
integration notes and the plan's hold-analysis results for this layout comes from this run or
from the two sign-off runs on its database named below. Figures that rest on the typical-only
SRAM view (paths through the SRAMs, power, IR drop) are estimates.

Three sign-off runs read the same final database, GDS and synthesis netlist:

* the run that ``make signoff`` starts itself, beside the views and the own reports (its
  checkout had no copy of the locked limits beside it, so its ``lock`` check compared nothing
  and read N/A);
* ``signoff run signoff/flu.toml --release`` from a second clone of the same commit, which had
  the locked limits beside it, started when the finish stage ended and run beside the first;
* ``signoff run signoff/flu.toml --record --only size,bench,placement,routing,power,ir,parasitics,slack,clocks,constrained,exceptions``
  from a third clone, which wrote this layout's figures to ``runs/signoff.csv`` (the tool
  refuses ``--record`` together with ``--release``).

Verdicts
--------

``make signoff`` ended with::

    SIGNOFF FAIL flu (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
    failed: views clock-report signoff

The ``--release`` run ended with::

    SIGNOFF FAIL flu (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Both runs failed ``slack`` on the setup miss at ss, which is pending, and on the two pending rows
for hold at ff in both modes, under which nothing failed any more (``nothing fails under the
pending row ...: remove the row``). Both failed ``record`` on one figure, the excepted endpoints
(2,912 against the recorded 2,936); the other 15 lay within 2%. The ``--release`` run counts
the pending slew items as failed (``electrical``), where the plain run holds them open, and its
``lock`` check passed. drc took 3,645 s in the first run and 3,562 s in the second; every other
check passed in both. The ``make`` target failed on ``views`` (the read-back below),
``clock-report`` (clk_pat) and ``signoff``. The hold report, the hold analysis, the utilization
report, the four-state simulation and the shift simulation of the routed netlist passed.

The pending rows and the record were renewed after the run: the hold rows and the hold analysis
row were removed, the setup, slew and clock report rows carry this run's figures, a row for the
views read-back was added, and ``runs/signoff.csv`` holds the figures of the ``--record`` run.
``signoff run signoff/flu.toml`` on the same layout with the renewed rows and record (from the
checkout of commit ``c3e2a23``, with the locked limits beside it, its own output folder) then
ended::

    SIGNOFF OPEN flu (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Wall-clock time
---------------

Times from the stage stamps of the build folder, 8 threads, ``make signoff`` started at
13:36:50:

=====================================  ==========
Stage                                  Time
=====================================  ==========
kit copies, synthesis                  39 s
floorplan, scan replacement            33 s
global placement, scan stitching       2 min 42 s
placement with repair                  23 min 42 s
clock trees                            8 min 13 s
global route with repair and diodes    14 min 26 s
detailed route                         58 min 32 s
antenna rounds                         39 min 13 s
ECO (functional and shift sessions)    71 min 26 s
antenna stage                          2 min 38 s
finish with GDS                        39 s
views with read-back                   16 min 17 s
own reports                            about 22 min
sign-off run                           61 min (drc 3,645 s)
whole ``make signoff``                 4 h 43 min 42 s
=====================================  ==========

The finish stage ended 3 h 42 min 43 s after the start. The views and the own reports ran beside
the sign-off run, and the ``--release`` run beside both from 17:20; ``make signoff`` ended at
18:20:32, when its sign-off run did.

The routed stages
-----------------

The global route repaired timing and put 31 diodes, with no antenna violation left on its
estimates. The detailed route ended with no violation in 58 minutes. The antenna rounds found
205, 21 and 1 nets over the rule and placed 954, 230 and 58 diodes; the fourth check found none.

The ECO stage found no net open in extraction before either session (the check that the
release commit added). Its own figures, on extracted parasitics at ss, tt and ff::

    func: worst setup slack -0.423 ns, worst hold slack -0.015 ns
    func after repair: worst setup slack 0.104 ns, worst hold slack 0.050 ns
    shift: worst setup slack 0.000 ns, worst hold slack -0.141 ns
    shift after repair: worst setup slack 4.780 ns, worst hold slack 0.051 ns

The functional session resized 26 cells for setup and placed 36 hold buffers (45 endpoints),
and routed 287 nets again. The shift session, which timed the functional session's routed
changes, placed 25 hold buffers (26 endpoints) and routed 119 nets again. The antenna stage
then found no pin over the rule and no open net. Setup at ss came out at -0.478 ns in the
sign-off run against the ECO's +0.104 ns, which the ECO reads with the nets that it changed on
estimates, before they are routed.

Results
-------

======================================  ====================================  ==========================
Item                                    This run                              Closure pass, routed
======================================  ====================================  ==========================
setup at ss, func                       -0.478 ns, 9 endpoints                -0.715 ns, 16 endpoints
hold at ss, func / shift                +0.341 / +0.331 ns                    +0.169 ns
hold at tt, both modes                  +0.105 ns                             +0.002 ns
hold at ff, both modes                  +0.033 ns                             -0.037 ns (13 endpoints)
pins over 0.75 ns of slew, ss / tt      94 / 5                                87 / 5
capacitance, antennas, drc, lvs         met                                   met
clk_pat insertion, skew (clock report)  4.125 ns, 1.278 ns                    4.100 ns, 1.254 ns
clk_drain insertion, skew               3.400 ns, 0.448 ns                    3.393 ns, 0.442 ns
hclk insertion, skew                    3.264 ns, 0.353 ns                    3.255 ns, 0.342 ns
clock slew at tt                        0.129 ns, no pin over 0.150 ns        0.129 ns
hold report at tt, hold-cell share      +0.118 ns both modes, 0.56%           +0.019 ns, 0.61%
hold analysis, real violations          none at ff or tt in either mode       4 at ff in each mode
SRAM inputs at ff with 0.1 ns margin    +0.076 ns (estimate)                  +0.064 ns (estimate)
scan hops into the lockup latches, ff   +0.293 and +0.276 ns                  +0.292 and +0.276 ns
utilization, global placement / final   46.24% / 49.69%                       46.24% / 49.69%
scan shift simulation                   16 chains of 843 or 844 flops, pass   pass
four-state reset simulation             pass                                  pass
views read-back                         fails once (below)                    pass
======================================  ====================================  ==========================

The setup misses are one ``din0[5]`` input of the ``g_tile[5]`` SRAM from
``g_tile[5].u_tile.e4_addr[7]`` (-0.478 ns) and eight ``u_arbiter.write_record`` inputs from
``u_arbiter.write_valid`` (-0.178 ns at ``write_record[37]`` down to -0.0003 ns at
``write_record[19]``). The arbiter path is the one that the runs record *Closure, third
attempts* describes: ``write_valid`` reaches the synthesis buffer ``_37508_`` through ten
repeaters and comes back through three ``buf_16`` repeaters to the buffer-space select
``_37966_``: 5.5 ns of the 10.7 ns from ``write_valid``'s output to the endpoint. The worst slew is ``clk_pat_leaf12_210/A`` (1.341 ns
at ss, 0.931 ns at tt) and the diode ``ANTENNA_1502`` on the same net.

The worst hold checks: at ff ``g_site[0].u_fifo.g_entry[1].stored[3]`` D (+0.033 ns in both
modes), at tt ``g_site[0].u_fifo.g_entry[18].stored[51]`` D (+0.105 ns), at ss
``g_tile[5].u_tile.write1_word[21]`` SCD in the functional mode (+0.341 ns) and
``g_site[1].u_fifo.g_entry[10].stored[19]`` SCD in shift (+0.331 ns). The hold analysis took
8,169 (func) and 7,789 (shift) endpoints at ff and 1,024 and 1,045 at tt, 421 hold cells listed
and all still in the layout; its worst check under the allowance is +0.038 ns at ff
(``g_site[0].u_fifo.g_entry[1].stored[3]`` D) and +0.091 ns at tt.

Views read-back
~~~~~~~~~~~~~~~

Every view was written. The read-back passed the abstract (483 signal pins, supply pins on met4
and met5, the macros and 114,836 grid shapes covered), the GDS (507 cells, 51,935 netlist cells
of 180 masters placed, 483 pin labels), both netlists, the Liberty models at all three corners
(setup at 425 ports within 0.6 ps of the netlist's) and netlist, SPEF and SDC in five of the six
mode and corner pairs with no difference. In the sixth it failed::

    FAIL netlist shift ss_100C_1v60 hold 0.3254 ns, 0 failing; the block's own 0.3310 ns, 0 failing; difference -5.6 ps

The check there is a port path, ``scan_in[4]`` into ``g_site[1].u_fifo.g_entry[10].stored[19]``
SCD (read in OpenSTA on the written views). Its input delay counts from a reference register
that the written constraints keep for all three corners, while the block's own timing at ss
alone picks the register nearest the mean at ss. The 5.6 ps lie over the read-back's tolerance
of 3 ps; the slack itself is positive at both. ``make views`` therefore left its stamp unwritten,
and the item is in ``signoff/pending``.

What was not run
----------------

The own ``-bad`` targets (the reports seen failing on broken layouts) were not run on this
layout; they ran on the closure layout. The layout was not simulated with SDF delays beyond what
the sign-off run's gate-level simulation does. Nothing here was run at a thread count other
than 8.
