Hand-off views read back
========================

The views stage was rewritten and run on the routed database of the first full pass (commit
``72ca749``, the database of `2026-12-20-eco-repair.rst`_), copied into a scratch build folder
with the SRAM run-time views. The ``view-files`` recipe ran there as the stage rule runs it, two
OpenROAD sessions of 4 threads at a time, in 10 min 22 s: 8 min 40 s for the views and 1 min 42 s
for the read-back. The stage rule itself was not run there, since its prerequisites would have
rebuilt the whole flow.

.. _2026-12-20-eco-repair.rst: 2026-12-20-eco-repair.rst

Causes and fixes
----------------

The stage of the first pass copied ``constraints/flu_func.sdc`` and ``flu_shift.sdc`` into the
views. Both source ``/opt/signoff/sdc.tcl`` for their port budgets, which the top level does not
have. ``flow/views_sdc.tcl`` now reads the project's constraints with the three corners loaded and
writes them with ``write_sdc``. The port delays keep the register nearest the mean clock arrival
as ``-reference_pin``, and the read-back reads the files in a session where ``source`` raises an
error::

    PASS netlist shift ff_n40C_1v95 standalone constraints: 0 lines that are not plain SDC

The Liberty views double-counted the output load. The model was written from constraints with
``set_load 0.020`` on the outputs, and ``write_timing_model`` adds that load to the base delay of
its clock-to-output tables, so the top's own load counted a second time. Compared with the
netlist and SPEF under the same constraints, the model's setup slack at the outputs was low by
83 ps (``ahb_hresp``) to 123 ps (``drain_data``) at ss. ``flow/views_liberty.tcl`` now leaves out
the loads as well as the drivers::

    PASS model func ss_100C_1v60 liberty setup slack at 425 ports differs from the netlist's by up to 0.5 ps (ahb_hrdata[21])
    NOTE model func ss_100C_1v60 liberty hold slack at the outputs up to 6.183 ns above the netlist's (ahb_hrdata[19])

The note is a limit of the model, which keeps one clock-to-output delay per edge, the late one.
Hold at ``ahb_hrdata`` and ``ahb_hresp`` read from the model is optimistic, and the integration
notes say so.

The SPEF was extracted without the resistance of the cuts, which the technology LEF does not
give and the sign-off run sets. ``flow/views.tcl`` now sets the kit's figures before extraction,
and each corner's SPEF equals the sign-off run's own apart from its date line. The latest
``clk_pat`` arrival at ss moves from 3.959 to 3.969 ns with it.

The shift sessions assign each register to the clock port that its tree traces back to and time
the paths between two trees at each corner. The smallest slack is 0.103 ns of hold at ff, from
the clk_drain read pointer into ``u_record_buffer.u_read_pointer_sync``, so the three ports may
see about 0.10 ns of skew at the top. The scan data pins alone, which carry the two lockup hops,
leave 16.07 ns.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Stage of the first pass
     - This stage
   * - SDC
     - project's constraints, which source the sign-off command's procedures
     - written by OpenSTA, 1,517 lines (func) and 1,478 (shift), sourcing nothing
   * - Liberty, output setup slack against the netlist at ss
     - 83 to 123 ps low
     - within 0.5 ps
   * - SPEF against the sign-off run's
     - differs (no cut resistance)
     - equal at every corner
   * - netlist with supplies
     - not written
     - ``flu_supplies.v``
   * - read-back
     - none
     - 59 PASS, 3 NOTE, no FAIL
   * - stage time
     - about 4.5 min
     - 10 min 22 s with the read-back

Timing of the views in OpenSTA (``flu.v``, SPEF and the written SDC) against the block's own in
OpenROAD, one corner a session::

    PASS netlist func ss_100C_1v60 setup -0.6978 ns, 7 failing; the block's own -0.6978 ns, 7 failing; difference 0.0 ps
    PASS netlist func tt_025C_1v80 setup 3.8834 ns, 0 failing; the block's own 3.8845 ns, 0 failing; difference -1.1 ps
    PASS netlist func ff_n40C_1v95 hold 0.0137 ns, 0 failing; the block's own 0.0137 ns, 0 failing; difference 0.0 ps
    PASS netlist shift ff_n40C_1v95 hold 0.0137 ns, 0 failing; the block's own 0.0137 ns, 0 failing; difference 0.0 ps

All twelve figures (setup and hold, both modes, three corners) agree with the sign-off run of
`2026-12-20-eco-repair.rst`_ within 0.1 ps, apart from setup at tt in the views, which is 1.1 ps
lower because the written SDC's reference pin for the port paths is chosen for all three corners.

The abstract, layout and netlists::

    PASS lef 483 signal pins (west 260, north 33, east 68, south 122), 0 wrong
    PASS lef 10 macros covered on met1 to met4, 0 gaps
    PASS lef 114836 grid shapes on met1 to met5 covered, 0 gaps
    PASS gds 504 cells, 0 without shapes []
    PASS gds 1168868 placed cells, 52227 of them the netlist's 177 masters, count differs for [], physical only 16 masters
    PASS gds labels on 483 of 483 signal pins, missing []

Bad views
---------

``make views-readback-bad`` builds a view set from the good one
(``tests/cases/views_bad.sh``) and passes only when the read-back fails on each of its faults::

    FAIL lef 482 signal pins (west 259, north 33, east 68, south 122), 1 wrong {cmp_data[5] missing}
    FAIL netlist 483 ports, abstract 482 signal pins, not in the abstract ['cmp_data[5]'], not in the netlist []
    FAIL gds 504 cells, 1 without shapes ['sky130_sram_1kbyte_1rw1r_32x256_8']
    FAIL netlist func ss_100C_1v60 setup 0.2784 ns, 0 failing; the block's own -0.6978 ns, 7 failing; difference 976.2 ps
    FAIL netlist shift ss_100C_1v60 standalone constraints: 13 lines that are not plain SDC {source /opt/signoff/sdc.tcl} ...
    FAIL model func ff_n40C_1v95 liberty at 1.6 V, 100.0 C
    FAIL model func ff_n40C_1v95 liberty setup slack at 425 ports differs from the netlist's by up to -9162.4 ps (ahb_hrdata[12])
    the read-back failed on the bad views, as it must

The faults are a pin dropped from the abstract, the ff SPEF at ss, the ss Liberty at ff (the
fast view with slow delays), the project's shift constraints and an empty record macro.

Not checked
-----------

The read-back was run on the first pass only, and the release run must repeat it. DRC and LVS of
the GDS are left to the sign-off run, and the layout check compares cells, outline and labels,
not shapes. In a trial before ``flow/views.sh`` existed, one tt session ended after its
extraction without its report and without an error line, and the cause was not found. The script
now checks that every view and every figure line exists. Figures at the SRAM pins, the macros'
power and the static drop rest on the typical-only SRAM view and are estimates.
