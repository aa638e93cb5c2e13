Closure pass: record path, AHB read data, SRAM pins and clock trees
===================================================================

The first full pass (`2026-12-20-eco-repair.rst`_, commit ``72ca749``) ended SIGNOFF OPEN with
setup at ss on the record path and on three AHB read-data outputs, 693 slew and 5 capacitance
misses, two antenna nets at SRAM address inputs and the clock report's insertion and skew. This
pass changes the RTL of the record path and the AHB read data, adds SRAM pin buffers, slew
margins and earlier antenna repair to the flow, and reworks the clock trees. The flow was run
from synthesis on 8 threads at the freeze outline.

.. _2026-12-20-eco-repair.rst: 2026-12-20-eco-repair.rst

Record path
-----------

The sign-off run's worst path::

    -0.698 ns  u_arbiter.write_valid -> g_site[3].u_fifo.valid (4 of 27,196 endpoints)

It left a FIFO (valid and head), passed the grant logic and the buffer-space term, and returned
to the FIFO as pop in the same cycle, crossing the record band twice. Each FIFO now moves its
oldest record into a two-entry output stage beside the arbiter against two credits, a grant
returns a credit, and drops are classified into a register before they are counted. At
placement, with ideal clocks, the worst clk_pat path is local to the arbiter::

    +0.109 ns  u_arbiter.write_valid -> u_arbiter.write_record[40]

AHB read data
-------------

The read multiplexer first moved into the address phase, loaded into ``read_data_q`` at its end.
At placement that missed setup::

    -1.337 ns  ahb_haddr[7] (input, 9.0 ns budget) -> u_regs.read_data_q[3]

The readable registers lie across the die, and about 6 ns of the path are wire buffers. Every
read now takes one wait state, in which the multiplexer runs from the registered index, and the
port is driven from ``read_data_q``. hclk then has +3.800 ns at placement.

Placement
---------

Synthesis gives 34,664 cells and 13,499 flops. Utilization at global placement is 46.29% at the
freeze outline (floorplan check). The flops of the five output stages and of the arbiter (689)
are seeded west of the record macros and held during global placement. The placer's region
support was tried first and stopped with GPL-0305 (diverged) in both exclusive and inclusive
mode, since it counted 74,356 um² of fixed area inside a 64,000 um² region.

513 SRAM inputs and outputs with a far driver or load got a ``buf_4`` beside the pin. With 20%
slew and capacitance margins, repair found 6,472 slew and 636 capacitance violations at the
placement estimate and inserted 7,897 buffers. The placed netlist has 43,974 cells
(661,847 um², utilization 48.32%).

Clock trees
-----------

The tree takes the inverter root and feeds of `2026-12-20-inverter-clock-trial.rst`_, gives
clk_drain a trunk of its own, balances with ``clkbuf_4`` and trims the last delay buffer of each
branch. Each estimate below is the clock report with placement parasitics at ss on ``6_cts.odb``.

.. _2026-12-20-inverter-clock-trial.rst: 2026-12-20-inverter-clock-trial.rst

==================  ====================  =========================  =======================
Clock               First pass, routed    Closure, placement (est.)  Limit (plan target)
==================  ====================  =========================  =======================
clk_pat insertion   3.959 ns              3.408 ns                   3.5 ns (3.2 ns)
clk_pat skew        0.771 ns              0.529 ns                   0.6 ns (0.4 ns)
clk_drain           4.000 ns, 0.535 ns    3.231 ns, 0.233 ns         4.0 ns, 0.6 ns
hclk                4.012 ns, 0.186 ns    3.280 ns, 0.249 ns         4.0 ns, 0.6 ns
slew at tt          124 ps                132 ps                     150 ps
==================  ====================  =========================  =======================

After the tree and its repair, setup at ss is +0.224 ns and hold +0.112 ns at ss and +0.051 ns at
ff; shift hold is +0.183 ns at ss and +0.051 ns at ff (16 and 264 hold cells).

clk_pat misses the plan's placement targets. The latest branch before balancing is a FIFO clock
gate group (3.296 ns), and after the trim the branch means lie between 3.170 and 3.379 ns. The
rest of the skew lies inside the gated groups: ``g_site[1].u_fifo.g_entry[21]`` arrives at
2.878 ns, 0.4 ns before its group's mean, because gated entries differ by one cluster level.
Balancing each gated entry as a branch of its own was tried on the first closure placement (the
netlist before the AHB wait state, 4 threads, stopped after the trim, not committed): each gated
root joined the balance as a branch, and the target stayed the latest ungated branch
(3.295 ns). The gated entries then no longer set the skew, but the tile leaves did::

    clk_pat  earliest 2.872 ns at g_tile[6].u_tile.e4_fail[17]
             latest   3.471 ns at g_tile[1].u_tile.e2_addr[7]
    PASS clk_pat insertion 3.471 ns, PASS clk_pat skew 0.598 ns

against 3.533 and 0.619 ns for the same placement with the earlier tree. A tile leaf spans
about 1 mm around its macro, and its inner level drives 0.42 pF with a 0.63 ns edge at ss
(``clk_pat_leaf14_253`` on that placement), so the leaves need a level held to a diameter
before the gated entries pay off.

Holding every level above the clusters to 400 um as well, on top of the entry balancing (same
placement, not committed), added levels across the tree and made it much worse::

    FAIL clk_pat insertion 4.356 ns, FAIL clk_pat skew 0.945 ns
    FAIL clk_drain insertion 4.052 ns, FAIL hclk insertion 4.104 ns

The first form of that trial never ended: where no two clusters lay within the diameter the loop
built new levels without merging, and it was stopped at 15 GB. A diameter for the leaves' inner
level alone remains untried.

A first trim list with ``clkbuf_1`` and delay cells left clock pins at 0.80 to 0.82 ns of slew
at ss after global routing, and a clk_drain tap on the east edge drove one branch 2.26 mm west
at 0.78 ns. The trim now stays between ``clkbuf_2`` and ``clkbuf_16``, and a branch more than
1.5 mm from its tap gets a repeater.

Global route
------------

The global route left no overflow (17.24% of the resources used, met1 21.3%, met5 5.9%). The
incremental routes after repair left four gcells in the column channel one track over
(``reports/congestion.rpt``), which the detailed route must clear. Repair then ran in this
order: slew and capacitance with the 20% margins (603 slew and 12 capacitance violations, 218
buffers), antenna repair in five iterations (1,176 jumpers and 1,791 diodes in the first, 3,009
diodes in all), slew again over the diodes (113 violations, 10 buffers), setup and hold last (80
hold buffers), and diodes for the new nets (31). In the first order of this pass, with hold
before the second slew repair, slew repair sped up SRAM address paths that hold repair had
padded, and hold at ff read::

    -0.10 ns  g_tile[2].u_tile.e2_addr[6] -> g_tile[2].u_tile.u_ram.u_sram/addr1[6]

With hold last the stage ends with::

    worst slack max 0.21
    worst slack min 0.05
    ANT-0002 Found 0 net violations.

The slack is at ss and ff together on global-route parasitics, hold including the flow's extra
0.1 ns at the SRAM inputs. The detailed route was started on this database: setup at ss was
+0.224 ns after the tree and +0.21 ns here, hold met, no overflow.

After hold repair the tile merge loop keeps its setup slack at ss on global-route parasitics:
+1.174 ns into the write registers (``g_tile[5].u_tile.write1_word[5]``) and +0.133 ns into the
macro's ``din0`` (``g_tile[5]``, an estimate on the typical-only SRAM view with its 10% derate).

16 pins remain over the 0.75 ns slew limit at ss. Two are a signal net behind a hold buffer
(``_33231_/Y`` to ``wire1331``, 1.16 ns) and four another (0.80 ns), which the ECO stage's slew
repair on extracted parasitics can reach. The other ten lie on two clock nets
(``clk_pat_register23_690`` at 0.87 to 0.91 ns and ``clk_pat_leaf12_210`` at 0.92 ns). Their
sinks sit in the column channel, the placement estimate gave them 0.24 and 0.33 ns, and their
global-route guides detour around the macros (about 4 mm of guides for a net of 0.4 mm
half-perimeter). Repair leaves clock nets alone. A step that gave each such driver a twin on
the same input, taking the far half of its loads, was tried in this stage: its incremental
route crashed detailed placement (signal 11 in ``grt::GlobalRouter::addDirtyNet``) when the
twins were made before ``global_route -start_incremental``, and made setup repair stop with
``EST-0104 inconsistent parasitics state`` when made after it. It was taken out, and the two
nets stay open for the tree itself to fix.

Detailed route
--------------

The first detailed route of this database ended clean in about an hour (48,494 violations after
the first iteration, 0 at the end)::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 195 net violations.

The antenna check after it found 195 nets over the side-area rule, 109 on met3, 73 on met1, 31 on
met2 and 16 on met4, almost all at standard-cell inputs. The global route had judged every net
clean with its 30% margin, so the detailed router's wiring differs from the guides more than that
margin allows. The first antenna round inserted 954 diodes, and the global router inside it then
stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_pat_trunk2_east
    [ERROR GRT-0183] Net net7921: heap underflow during 3D maze routing.

The stage had written nothing, so the hour was lost. It now saves ``7_1_route.odb`` after the
detailed route and takes the non-default rule off the routed trunks before each antenna round,
and it was started again on the same global route. The detailed route repeated exactly (48,494
violations after the first iteration, 0 at the end, in 60 minutes) and was saved. The first
antenna round then ran through: 954 diodes, a detailed route back to 0 violations, and 27 nets
left over the rule::

    [INFO ANT-0002] Found 27 net violations.
    [INFO GRT-0015] Inserted 249 diodes.

The second round was running when this record was written, so the stage's end, the ECO stage
and everything after it are not part of this record.

Not checked
-----------

Every figure before the detailed route rests on placement or global-route parasitics and on the
typical-only SRAM view, and is an estimate. Nothing of this pass was extracted, and no sign-off
run, clock report, hold report, hold analysis, view read-back, scan simulation or gate-level
simulation was run on it. The items of ``signoff/pending`` keep the first pass's figures.
