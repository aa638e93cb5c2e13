Placement density for routing
=============================

The stitched placement at a target density of 0.60 left 764 overflowing edges after 30 extra
iterations of the global router (`2026-12-20-global-route-layers.rst`_), and the detailed
router's first iterations on the earlier tree were mostly met1 shorts and spacing violations
where the logic sat packed in the row and column channels between the tile macros. The core has
room for more spread: the floorplan sizes it for 46% at global placement, and the cells of the
channels were packed to 60% while the west and south strips stayed nearly empty.

``PLACE_DENSITY`` went from 0.60 to 0.40, and nothing else changed. The whole flow ran again from
global placement on 8 threads (``make global-route``).

Placement, ideal clocks, ss, from ``build/flu/reports/place_timing.txt``::

    clk_pat    WNS   -0.077 ns  TNS     -0.077 ns  failing endpoints 1 of 25152
    clk_drain  WNS    1.748 ns  TNS      0.000 ns  failing endpoints 0 of 878
    hclk       WNS    0.339 ns  TNS      0.000 ns  failing endpoints 0 of 1119
    cells 40785, cell area 624212 um2, utilization 47.78%

The one failing endpoint is the path of the stitched placement, the arbiter's registered write
into the buffer occupancy and from there into the four FIFOs' drop counters, now 0.17 ns worse
with the longer wires::

    u_arbiter.write_valid$_DFF_PN0_/Q  g_site[3].u_fifo.drops_full[13]$_DFFE_PN0P_/D   -0.08

The clock tree stage (``build/flu/reports/cts_timing.txt`` and ``cts_shift_timing.txt``)
repaired it with the tree in place::

    ss max worst slack 0.014 ns, total 0.000 ns
    ss min worst slack 0.197 ns, total 0.000 ns
    ff min worst slack 0.050 ns, total 0.000 ns
    hold cells added: 44
    shift ff min worst slack 0.050 ns, total 0.000 ns
    hold cells added: 271

Global route on met1 to met5 with the adjustments 0.2, 0.1, 0.1, 0, 0 reached zero overflow
after 10 extra iterations, in 1 minute 33 seconds::

    met1           1064463        216629           20.35%             0 /  0 /  0
    met2           1007466        201085           19.96%             0 /  0 /  0
    met3            783202        102347           13.07%             0 /  0 /  0
    met4            595880         48967            8.22%             0 /  0 /  0
    met5            129384          7746            5.99%             0 /  0 /  0
    Total          3580395        576774           16.11%             0 /  0 /  0

Repair on the global route's parasitics added 15 hold buffers, and three rounds of antenna
repair 3,904 diodes (1,344 violations before, 71 left for the rounds after detailed routing).
Timing at the end of the stage (``global_route_timing.txt``), worst of both corners::

    worst slack max -0.05
    worst slack min 0.04
    tns max -0.06

The same tree was routed globally with the higher adjustments 0.45, 0.35, 0.15, 0, 0 in a
second build folder, to see whether the lower layers could be kept freer for the detailed
router. It still had 595 overflowing edges after its 30 extra iterations (33 on met1, 103 on
met2, 273 on met3, 143 on met4, 43 on met5) and was stopped there; the flow keeps 0.2, 0.1, 0.1,
0, 0.

.. _2026-12-20-global-route-layers.rst: 2026-12-20-global-route-layers.rst

Not checked
-----------

The placement image in ``runs/flu_placed.png`` is of this run. Timing figures rest on the
typical-only SRAM view and are estimates.
