Katowice-FLU integration notes
==============================

Katowice-FLU is delivered as one hard block, ``flu``, in sky130hd. It contains ten SRAM macros
and about 54,400 placed cells (3,068 of them spare cells) on one supply domain, with signal pins on all four edges and its
own power grid on met4 and met5. The die is 2,921.0 x 2,439.84 um. Behaviour at the ports and
registers is given in the Katowice-FLU interface specification, and the floorplan and clocking
in the Katowice-FLU implementation plan.

Unless a figure names another run, it comes from the release 1.2 layout, ``make signoff`` of
commit 745ac30 from a clean checkout, whose stage checksums equal those of the builds of commit
7e6e7e4 that gave the figures (the runs record *Release 1.2: spare cells and repeatable
builds*): its views stage, the views' read-back, its sign-off runs and the own reports. The
README gives the release's sign-off verdict and what is open. Figures that name the first pass (commit 72ca749) were
not measured again. Figures that rest on the typical-only SRAM view are estimates and are marked
so.

Hand-off views
--------------

``make views`` writes the views from the final database of the run into ``build/flu/views/``, and
``make signoff`` includes it. The stage then reads every view back in the tool that the top level
will use (``make views-readback`` runs that step alone), and it fails when a check fails.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Content
     - Read back in
   * - ``flu.gds``
     - final layout with the SRAM and standard-cell layouts merged, top cell ``flu``
     - KLayout
   * - ``flu.lef``
     - abstract: outline, signal and supply pins, obstructions
     - OpenROAD
   * - ``flu.v``, ``flu_supplies.v``
     - final netlist, without and with the supply connections (ports ``VDD`` and ``VSS``)
     - OpenSTA, KLayout
   * - ``flu_ss_100C_1v60.lib``, ``flu_tt_025C_1v80.lib``, ``flu_ff_n40C_1v95.lib``
     - timing model of the functional mode, one corner each
     - OpenSTA
   * - ``flu_ss_100C_1v60.spef``, ``flu_tt_025C_1v80.spef``, ``flu_ff_n40C_1v95.spef``
     - extracted parasitics: maximum RC with ss, nominal with tt, minimum RC with ff
     - OpenSTA
   * - ``flu_func_ss_100C_1v60.sdc``, ``flu_func_tt_025C_1v80.sdc``, ``flu_func_ff_n40C_1v95.sdc``,
       ``flu_shift_ss_100C_1v60.sdc``, ``flu_shift_tt_025C_1v80.sdc``, ``flu_shift_ff_n40C_1v95.sdc``
     - constraints of each mode, one file for each corner
     - OpenSTA

Each timing model is written in an OpenROAD session with only its own corner loaded, so the fast
model carries fast clock-to-output delays. The model is made from the functional constraints
without port drivers and output loads. A driver on a clock port would be counted into every arc,
and the model adds the constraints' output load to its own clock-to-output tables, which the top
would then count a second time (0.1 ns at ss on the first pass). The models have no OCV derate,
and their check arcs do not depend on the input slew. Timing at the top applies its own derates
and drivers.

The SPEF is extracted with the kit's resistance per cut, as the sign-off run extracts. On the
first pass each corner's SPEF equals the sign-off run's own apart from its date line.

The SDC files are written by OpenSTA, one for each mode and corner, each in a session that has
loaded only that corner's Liberty, the SRAM view and that corner's SPEF. They source no file and
contain no variable, and every number is resolved. The port delays count from the mean clock
arrival at the registers (see Port budgets), and each file names as its ``-reference_pin`` the
register clock pin nearest that mean at its own corner, which is the register that the block's
own timing uses there. The files of one mode differ only in these pins, and they must be read
with the final netlist. The top times each corner with that corner's files, for example
``flu_func_ss_100C_1v60.sdc`` with ``flu_ss_100C_1v60.spef`` and ``flu_ss_100C_1v60.lib``. A top
session that loads several corners reads one SDC for each mode, and its port paths then count
from one register at every corner: in the release 1.0 run, whose single file for each mode kept
one register for all three corners, hold in shift at ss read 5.6 ps below the block's own. The derates of the SRAMs name their Liberty libraries
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib`` and
``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``), which timing of the netlist needs beside
the standard cells. The written files carry no comments. The reason for each exception is given
in the project's constraints (``constraints/``).

Read-back
~~~~~~~~~

The read-back of the release 1.2 layout passed every check, in all six mode and corner pairs.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Check
     - Result
   * - abstract
     - outline, each signal pin's name, direction, shape, edge and layer against the layout,
       supply pins, obstructions over the macros, the grid and the die on met1 to met5
     - 483 signal pins (west 260, north 33, east 68, south 122), supply pins as in the layout,
       no gap over the 10 macros or 114,834 grid shapes
   * - layout
     - one top cell, outline against the abstract, no empty cell, placed cells per master against
       the netlist, pin labels inside the abstract's pins
     - 504 cells, none empty, the netlist's 51,312 cells (10 macros among them) placed as
       listed, 483 signal pins and both supplies labelled
   * - netlists
     - ports against the abstract, supply ports and cells of the second netlist
     - equal
   * - netlist, SPEF, SDC
     - every driver with a load annotated, plain SDC only, worst setup and hold slack and failing
       endpoints against the block's own timing, both modes, each corner
     - equal to the block's own in all six mode and corner pairs (table below)
   * - Liberty
     - voltage and temperature of the corner, pins against the netlist, an arc for every timed
       port, setup and input hold slack at 425 ports against the netlist under the same
       constraints
     - within 0.6 ps at every corner

.. list-table:: Worst slack of the views in OpenSTA against the block's own (ns)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Mode, corner
     - Setup, views
     - Setup, own
     - Hold, views
     - Hold, own
     - Sign-off run
   * - func, ss
     - 0.7053
     - 0.7053
     - 0.3381
     - 0.3381
     - 0.7053, 0.3381
   * - func, tt
     - 4.1399
     - 4.1399
     - 0.1267
     - 0.1267
     - 4.1399, 0.1267
   * - func, ff
     - 4.7943
     - 4.7943
     - 0.0507
     - 0.0507
     - 4.7943, 0.0507
   * - shift, ss
     - 5.9264
     - 5.9264
     - 0.3381
     - 0.3381
     - 5.9264, 0.3381
   * - shift, tt
     - 8.6413
     - 8.6413
     - 0.1291
     - 0.1291
     - 8.6413, 0.1291
   * - shift, ff
     - 9.9082
     - 9.9082
     - 0.0541
     - 0.0541
     - 9.9082, 0.0541

The block's own figures come from an OpenROAD session on the final database with the project's
constraints, one corner a session as the sign-off run times it.

Note that the timing model has one clock-to-output delay per edge, the late one. At an output
fed by paths of different length, hold read from the model is optimistic. On the first pass this
was the case at ``ahb_hrdata`` and ``ahb_hresp``, where the model's hold slack exceeded the
netlist's by up to 6.18 ns at ss (``ahb_hrdata[19]``). In the release 1.1 run, with ``ahb_hrdata``
driven from a register, the largest difference is at ``ahb_hreadyout``: 0.285 ns at ss, 0.156 ns
at tt and 0.088 ns at ff. Hold at
these outputs must be timed with the netlist and SPEF, or taken from the block's constraints, in
which the block meets an output hold requirement of 0.0 ns.

Pins
----

Signal pins are 0.14 x 0.485 um on met2 on the north and south edges and 0.8 x 0.3 um on met3
on the west and east edges. The abstract obstructs met1 to met5 over the whole die, because the
block routes its signals on all five layers, so nothing of the top can be routed over it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Layer
     - Ports
     - Place (um from the block origin)
   * - west
     - met3
     - ``cmp_valid``, ``cmp_data`` (260); site s faces its tile row, site 0 at the north
     - y 582 to 2,012
   * - north
     - met2
     - ``pg_addr``, ``pg_start`` (31)
     - x 391 to 419
   * - north
     - met2
     - ``clk_pat``, ``rst_pat_n``, above the block's column channel
     - x 1,182.0 and 1,182.9
   * - east
     - met3
     - ``drain_valid``, ``drain_data``, ``drain_ready`` (66), beside the record macros
     - y 1,175 to 1,265
   * - east
     - met3
     - ``clk_drain``, ``rst_drain_n``
     - y 1,160.4 and 1,247.5
   * - south
     - met2
     - AHB ports (86)
     - x 420 to 1,492
   * - south
     - met2
     - ``hclk``, ``hresetn``
     - x 1,429.5 and 1,456.1
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (34)
     - x 1,907 to 1,938

Clocks
------

The three clocks are asynchronous to each other in the functional mode. ``clk_pat`` comes from the
chip clock root that also clocks the pattern generator and the pin comparators, which launch
``pg_addr``, ``pg_start``, ``cmp_valid`` and ``cmp_data``, so their trees are balanced against the
block's ``clk_pat`` insertion delay. ``clk_drain`` and ``hclk`` matter only against the trees of the
fail-memory controller and the fabric.

The table gives the insertion delay over every register and macro clock pin of each tree (the
views stage of the release 1.2 layout). Each sink counts with the midway between its
early and late arrival, with the constraints' ``sky130_fd_sc_hd__buf_4`` driving the clock port.
The mean is the reference of the port budgets. The Liberty views carry the earliest and latest
arrival as their clock tree paths, measured from an undriven port, which on the first pass read
0.03 ns (ff) to 0.09 ns (ss) lower.

.. list-table:: Insertion delay (ns)
   :header-rows: 1
   :widths: 16 10 14 12 12 12 24

   * - Clock
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Limit at ss
   * - ``clk_pat``
     - ss
     - 12,672
     - 2.702
     - 2.963
     - 3.185
     - 3.5 (met)
   * - 
     - tt
     - 
     - 1.511
     - 1.683
     - 1.806
     - 
   * - 
     - ff
     - 
     - 1.018
     - 1.141
     - 1.227
     - 
   * - ``clk_drain``
     - ss
     - 417
     - 2.698
     - 2.812
     - 3.083
     - 4.0 (met)
   * - 
     - tt
     - 
     - 1.510
     - 1.580
     - 1.782
     - 
   * - 
     - ff
     - 
     - 1.017
     - 1.068
     - 1.199
     - 
   * - ``hclk``
     - ss
     - 589
     - 2.805
     - 2.918
     - 3.014
     - 4.0 (met)
   * - 
     - tt
     - 
     - 1.538
     - 1.623
     - 1.683
     - 
   * - 
     - ff
     - 
     - 1.012
     - 1.077
     - 1.118
     - 

The sinks include the spare flops (134 on clk_pat, 10 on clk_drain, 12 on hclk). The project's
clock report on the same database reads the same latest arrivals at ss (clk_pat 3.185 ns, skew
0.483 ns; clk_drain 3.083 ns and 0.385 ns; hclk 3.014 ns and 0.209 ns). The sign-off run's
mean arrivals (2.963, 2.812 and 2.918 ns at ss) agree with the table within 1 ps.

Scan shift
~~~~~~~~~~

In shift mode the same 25 MHz test clock drives all three clock ports, and the shift constraints
assume its edge at the three ports at the same time. The block's shift timing includes the
difference between the three trees' latencies (insertion table above). The chains cross domains
at two lockup latches (chain 0 from hclk to clk_drain, chain 1 from clk_drain to clk_pat), which
give those hops about half a shift period.

With ``scan_en`` at 1 every scan flop stores its scan input, so the functional data at its D pin
moves nothing while shifting. The shift constraints therefore take hold from the registers to
the scan flops' D pins out of timing (``make shift-proof`` proves it from the cells' functions
and the case analysis on every scan enable pin); setup stays timed, and so does hold from the
ports. In the release 1.2 layout the only hold checks left between two trees are the two
lockup-latch hops. A skew between
two ports comes straight out of the hold slack of the paths towards the later port and out of
the setup slack of the paths towards the earlier one. The table gives the smallest of these
slacks over the three corners, each path assigned by the clock pins of its own launch and check,
so it is the skew that the top may add between two ports with the block's shift constraints
still met. It includes the 50 ps hold uncertainty and the 5% derates. The figures come from the
views stage of the release 1.2 layout (one corner a session); the release 1.0 run, whose
constraints still timed the D pins, allowed only 0.037 ns at ff.

.. list-table:: Skew between the clock ports in shift mode (ns)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Ports
     - Second port later by at most
     - Second port earlier by at most
     - Set by
   * - ``clk_pat``, ``clk_drain``
     - 16.638 (ss)
     - 20.322 (ff)
     - the lockup hop of chain 1
   * - ``clk_pat``, ``hclk``
     - 36.124 (ss)
     - 36.314 (ss)
     - setup of functional paths; no hold path
   * - ``clk_drain``, ``hclk``
     - 16.243 (ss)
     - 20.412 (ff)
     - the lockup hop of chain 0

The chip's test clock distribution may therefore put up to 16.2 ns between any two clock ports in
either direction for the release 1.2 layout. The ECO 1 layout allows less between ``clk_pat`` and
``hclk`` (section ECO 1: DROPPED status bit). Capture cycles with ``scan_en`` at 0 are not a mode
of the block; a test that pulses the test clock with ``scan_en`` low brings the functional paths
between the trees back into play and needs the functional insertion table above.

Port budgets
------------

The budgets are the specification's. Input delays are the time that the chip takes outside the
block, and output delays the time left outside the block before the receiving register. Both
count from the mean clock arrival at the block's registers, given in the insertion table above.
The block assumes that every input is driven by ``sky130_fd_sc_hd__buf_4`` and that every output
drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 9 12 15 15 17

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Minimum
   * - ``cmp_valid``, ``cmp_data``
     - west
     - clk_pat
     - 5.0 ns
     -
     - 0.5 ns
   * - ``pg_addr``, ``pg_start``
     - north
     - clk_pat
     - 5.6 ns
     -
     - 0.0 ns
   * - ``drain_valid``, ``drain_data``
     - east
     - clk_drain
     -
     - 7.2 ns
     - 0.0 ns
   * - ``drain_ready``
     - east
     - clk_drain
     - 8.0 ns
     -
     - 0.0 ns
   * - AHB inputs, ``hresetn``
     - south
     - hclk
     - 9.0 ns
     -
     - 0.0 ns
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - south
     - hclk
     -
     - 9.0 ns
     - 0.0 ns
   * - ``scan_in``, ``scan_out`` (shift mode)
     - south
     - test clock
     - 20.0 ns
     - 20.0 ns
     - 0.0 ns

In shift mode every functional port is timed to the test clock under the same 20 ns budget,
although it carries no test data. In the release 1.2 layout every port meets its budget in both modes
(on the first pass three ``ahb_hrdata`` outputs had missed by up to 0.175 ns at ss).

Resets and test mode
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Port
     - Assertion
     - Release
   * - ``rst_pat_n``
     - asynchronous
     - at any time. The block releases its clk_pat domain on the second clk_pat edge after the
       port rises. The path into the synchronizer is bounded to 12.5 ns and has no hold check.
   * - ``rst_drain_n``
     - asynchronous
     - at any time. The block releases its clk_drain domain on the second clk_drain edge, with the
       same bound.
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, as AHB requires. The release is timed as recovery and removal,
       with the input delay of the AHB inputs.

Each reset may be asserted alone, and the interface specification states what each one does
(section Resets). No port accepts a transfer while the logic behind it is in reset.

``scan_en`` and ``test_mode`` must be held at 0 in functional operation, and the functional
constraints hold them there by case analysis. In shift mode both are 1. ``test_mode`` bypasses the
two reset synchronizers so that the reset ports reach their flops directly, and the reset ports
must then be held high. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode
of the block's constraints. The 16 chains (843 or 844 flops each) are traced in the final netlist
from ``scan_in`` to ``scan_out``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the ends of the block's straps on the die edge, 1.6 um
wide. The SRAM supplies are joined to them inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Edges
     - Layer
     - Pins per edge
     - Place (um from the block origin)
   * - west, east
     - met5
     - 88 VDD, 89 VSS
     - pitch 27.2 per net, VSS from y 23.68, VDD from y 37.28
   * - north, south
     - met4
     - 106 VDD, 107 VSS
     - pitch 27.14 per net, VSS from x 22.89, VDD from x 36.46

The block's grid expects to be fed at every met5 strap end on the west and east edges, where the
chip's met5 straps continue the block's at the same heights. The sign-off run feeds these pins
alone, and the drop below holds only for them. The met4 strap ends on the north and south edges
may be joined as well, but the figure does not count on them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at ss (1.60 V)
     - Value
     - Run
   * - Static drop, VDD
     - 7.55 mV, 0.47% (estimate)
     - release 1.2 layout, 745ac30
   * - Static drop, VSS
     - 7.54 mV, 0.47% (estimate)
     - release 1.2 layout, 745ac30
   * - Power on the workload
     - 140.3 mW (estimate)
     - release 1.2 layout, 745ac30
   * - SRAM macros
     - 87.1 mW, of which 46.0 mW are the specification's per-macro figures and 41.1 mW the SRAM
       view's own
     - release 1.2 layout, 745ac30
   * - Clock network, registers, other logic
     - 22.9, 21.3 and 9.0 mW
     - release 1.2 layout, 745ac30
   * - Leakage
     - 0.62 mW
     - release 1.2 layout, 745ac30

The power comes from the testbench's sustained workload (173.8 us) on the final netlist at ss,
with the extracted parasitics and 5 mW per bitmap macro and 3 mW per record macro added to the
SRAM view's own power.

The block's limit is the specification's 3% per rail (48 mV at 1.60 V), measured from the feed
points. The drop of the chip's grid up to the feed points adds to it, so the chip's limit is
shared between the two levels. Against the sign-off command's default of 5% of the supply for a
top level, the block's 3% leaves 2% (32 mV) to the chip grid up to the feed points.

Spare cells and metal-only changes
----------------------------------

The block carries groups of spare cells for functional changes made in met1 to met5 and the vias
alone, on a rebuild of the released database. Their names start with ``spare_``, and
``make spares`` lists each of them with its location, orientation, zone and clock in
``build/flu/reports/spares.txt``, with a count and the area by zone. The contents of a group and
the way its sites are chosen are given in the Katowice-FLU implementation plan, section ECO
readiness and repeatable builds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Connections as released
   * - group logic cells (``spare_<clock>_<group>_<role>``)
     - every input tied to the group's tie net ``spare_<clock>_<group>_low``, outputs open
   * - group flops (``..._flop_a``, ``..._flop_b``)
     - ``CLK`` on the clock tree of ``<clock>``, ``D`` and ``RESET_B`` tied low, ``Q`` open
   * - tile leaf flops (``spare_tileN_port0_flop``, ``spare_tileN_port1_flop``)
     - ``CLK`` on the leaf of the macro's ``clk0`` or ``clk1``, ``D`` and ``RESET_B`` tied low
       by their own tie cell
   * - group diodes and filler diodes (``spare_fill_diode_N``)
     - unconnected

A metal-only change proceeds as follows.

1. Rebuild the release commit with ``make`` and run ``make rebuild-check``. The change starts only
   when every stage's checksum, the GDS included, equals the released one.
2. Map each new gate onto a spare of the nearest group. A new register takes a spare flop of its
   own clock domain, and one that launches into an SRAM input takes the tile leaf flop of that
   port, so that hold at the macro sees the same non-common clock path as the existing
   registers. A register made from a spare flop is not on a scan chain, and the change's record
   must say so.
3. Disconnect the used inputs from the tie net and connect them, and connect the outputs. Leave
   the tie cell and the unused spares as they are.
4. Route only the changed nets on the routed database, then run the antenna check. A violation
   is mended by connecting a spare diode of the group or a filler diode near the gate, or by
   moving the long part of the net to a higher layer, never by adding a cell.
5. A hold miss on a new path takes one or both of the group's delay cells.
6. Run ``make signoff`` on the changed database and compare the spare listing before and after:
   only the spares used may differ, and no cell may have moved.

ECO 1: DROPPED status bit
-------------------------

ECO 1 adds STATUS bit 18, DROPPED, in metal alone. The bit is 1 exactly when some DROPS count of
the same status snapshot is not zero; the interface specification gives its behaviour. The ECO
layout is ``make eco1`` on the release 1.2 database, and its masks and spares are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ECO 1
   * - masks to order
     - mcon, met1, via, met2, via2, met3, via3 and met4; met5, via4, li1 and every base layer
       are as released (the mask comparison, and for li1 a plain XOR of the two GDS files, since the
       comparison report still flags li1)
   * - registers outside the scan chains
     - ``spare_clk_pat_16_flop_a`` (the flag, clk_pat, reset with the drop counters),
       ``spare_clk_pat_16_flop_b`` (the snapshot bit, clk_pat, no reset),
       ``spare_hclk_65_flop_a`` (the hclk copy, no reset); a chip test program must not expect
       them in any chain
   * - spares used
     - 30 cells of seven groups (23 gates, 3 flops, 2 tie cells, 2 diodes), listed in
       ``eco/drop_summary.gates``; the unused Q_N of site 0's full drop register now drives a net
   * - spares left
     - 1,262 of the 1,292 group and tile leaf cells, 153 of the 156 spare flops, and the 1,776
       filler diodes
   * - ports, pins, outline, views
     - unchanged; the timing models and SPEF are written again from the ECO layout
   * - shift skew between the clock ports
     - less for ``hclk`` later than ``clk_pat`` (below); the others as in section Scan shift

The copy bit ``spare_hclk_65_flop_a`` is a plain ``dfrtp_1`` on hclk, outside every chain. Its D
comes from the clk_pat snapshot bit ``spare_clk_pat_16_flop_b`` through the group's two delay
cells and a mux, and the shift constraints take hold out of timing only at scan flops' D pins, so
this is a timed hold check from the clk_pat tree to the hclk tree in shift. Its hold slack, and so
the skew by which ``hclk`` may be later than ``clk_pat`` in shift, is 1.123 ns at ff in the views
stage of the ECO layout (1.677 ns at tt, 3.305 ns at ss), with the 50 ps hold uncertainty and the
5% derates. The other figures of the skew table in section Scan shift move by at most 3 ps, and
``hclk`` earlier than ``clk_pat`` is now bounded at 33.684 ns (ss) by the copy bit's setup. The
chip's test clock distribution for the ECO 1 layout may therefore put up to 16.2 ns between any
two clock ports in either direction, except ``hclk`` later than ``clk_pat``, which stays within
this allowance.

What rests on the typical-only SRAM view
----------------------------------------

The SRAMs have a Liberty view at typical only, which the block uses at every corner with a 10%
derate. These figures therefore rest on it and are estimates:

* every path inside the block that starts or ends at an SRAM pin, in particular hold at the SRAM
  inputs at ff, for which the implementation plan keeps 100 ps of margin (section Budgets),
* the power of the macros (41.1 mW of the 140.3 mW) and the static drop, which follows from the
  power,
* the SRAM clock pins' load in the insertion delay of ``clk_pat`` and ``clk_drain``.

No arc of the block's Liberty views passes through an SRAM (views read-back run, commit 72ca749),
so the port timing at the top does not rest on the SRAM view.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Limit
     - Release 1.2 layout, commit 745ac30
   * - Sign-off run, both modes, all corners
     - SIGNOFF PASS
     - SIGNOFF PASS (``make signoff`` and ``--release``)
   * - Setup at ss, func
     - 0
     - +0.705 ns
   * - Hold, both modes, all corners
     - 0
     - +0.051 ns at ff
   * - ``clk_pat`` insertion and skew at ss
     - 3.5 ns, 0.6 ns
     - 3.185 ns, 0.483 ns (clock report)
   * - Pins over the slew limit
     - none
     - none at any corner
   * - Views read back
     - every check
     - every check

The README lists each open item with its cause.
