Global routing layers on the first clock trees
==============================================

The first placement with a clock tree was routed globally on met1 to met5, clocks on met3 to
met5, with several sets of layer adjustments (the share of each layer's tracks that the global
router keeps back). Each run allowed congestion and stopped after the stated number of extra
iterations, so that the overflow could be read where it stood. The overflow is the total over
all layers from the router's final report.

============================ ============ ============= ================= ===========
Adjustments met1 to met5     Tree         Iterations    Overflow          Runtime
============================ ============ ============= ================= ===========
0.2 on every layer           stock        10            941               52 s
0.1 on every layer           stock        10            437               about 50 s
0.1, 0.1, 0.1, 0, 0          stock        50            0                 49 s
0.1, 0.1, 0.1, 0, 0          step 1       100           0                 7 min
0.5, 0.35, 0.15, 0, 0        step 1       50            not reached       over 25 min
0.6, 0.45, 0.2, 0.15, 0      step 1       50            not reached       over 25 min
0.5, 0.1, 0.1, 0, 0          step 1       50            not reached       over 15 min
0.2, 0.1, 0.1, 0, 0          final        100           0                 8 min
============================ ============ ============= ================= ===========

The trees are those of `2026-12-20-stock-clock-tree.rst`_ and
`2026-12-20-planned-clock-tree.rst`_. With 0.2 on every layer the overflow sat in the column
channel and at the mouths of the row channels, mostly on met4 (499) and met2 (203), where
``flu_align`` and the tile pipelines share the only vertical path through the tile array::

    met2            915826        149579           16.33%             1 /  3 / 203
    met3            690040         95679           13.87%             3 /  1 / 189
    met4            436608         49962           11.44%             1 /  5 / 499

Giving met4 and met5 all their tracks removed it. Detailed routing of the step-1 tree on
0.1, 0.1, 0.1, 0, 0 then started with 43,011 violations, 21,079 of them shorts on met1, and
still had 38,569 after the first iteration, at 13 minutes an iteration on 8 threads. The global
router had put 1.28 m of wire on met1, nearly as much as on met2, because met1 was the layer with
the most free tracks. That run was stopped, and met1 was given 0.2 for the final set. The
higher sets that the kit's notes suggest for the lower layers did not reach zero overflow within
the time above and were stopped.

Detailed routing on the final set
---------------------------------

The placement of the first run with the final tree, routed globally with 0.2, 0.1, 0.1, 0, 0,
was taken through detailed routing on 8 threads. The violations after each iteration were::

    36626 22011 20351 5927 2351 1446 1073 1023 1004 706 452 342 287 219 214 200

Iteration 0 had 15,139 met1 shorts and 4,985 met1 spacing violations; after iteration 7 the
rest was 551 met1 shorts, 304 met1 spacing violations and 161 on met2 and met3. Iterations took
9 minutes at first and 3 to 4 later. The run was stopped after iteration 16, since the
placement it routed was no longer current, and its last figure is the trend for the stitched
placement.

Stitched placement
------------------

On the placement with stitched chains and the tree of `2026-12-20-shift-hold.rst`_, the same
layer set did not reach zero overflow. After 54 extra iterations of the global router the run
was stopped, and a separate run of 30 iterations ended with 764 overflowing edges::

    met3            783202        117628           15.02%             3 /  1 / 227
    met4            595880         62917           10.56%             1 /  5 / 354
    met5            129384          7996            6.18%             1 /  1 / 85

Of the overflow in its congestion report, 317 of 433 lay in cells of zero capacity at the tile
macros' edges beside the column channel, where only the SRAM pins are, and further iterations
do not move it. ``flow/route.tcl`` therefore allows congestion after 30 iterations
(``GRT_ITERATIONS``) and leaves the pin access to the detailed router, whose result must be
clean instead.

In the flow the global router then ran its 30 iterations five times over and was stopped after
1 hour 40 minutes. The clock nets are routed first (2,952 of them), and each time the router
demotes a net with a non-default rule to ease congestion, it starts its iterations again. The
trunk rule then doubled width and spacing on every layer. Limited to met4 and met5, as the plan
has it, the router still restarted a third time in 30 minutes, so the rule is now set after
global routing, for the detailed router only.

With the rule set later, the global route took one round of 30 iterations (15 minutes) and
left 655 overflowing edges (61 on met1, 78 on met2, 246 on met3, 211 on met4, 59 on met5).
Repair on its parasitics then found 652 slew and 27 capacitance violations, 13 setup endpoints
and 370 hold endpoints (175 hold buffers). The first round of antenna repair added 956 jumpers
and 2,123 diodes, and its reroute of the touched nets was still in the global router's maze
iterations 50 minutes later, as a stack trace of the process showed::

    grt::FastRouteCore::mazeRouteMSMD(...)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    grt::GlobalRouter::repairAntennas(...)

The run was stopped, and antenna repair now allows congestion too, in three rounds.

.. _2026-12-20-shift-hold.rst: 2026-12-20-shift-hold.rst
.. _2026-12-20-stock-clock-tree.rst: 2026-12-20-stock-clock-tree.rst
.. _2026-12-20-planned-clock-tree.rst: 2026-12-20-planned-clock-tree.rst

Not checked
-----------

Timing was not read at these global routes, apart from the final set, whose repaired result
is in the routing record.
