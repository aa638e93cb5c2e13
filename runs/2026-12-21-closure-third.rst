Closure, third attempts: ECO sessions that route their own changes, tree levels split by channel, synthesis buffers removed
==========================================================================================================================

This record continues the runs record *Closure pass, routed: antenna rounds, ECO parasitics,
sign-off and the clock nets' detours*. It holds one ``make signoff`` on the closure layout with
a changed ECO stage, two trials of the flow before the detailed route, and one trial of the ECO
stage that was stopped before it ended. All ran on 8 threads unless a section says otherwise.
The trials were run from branches of commit ``6ea8b92``; the two that were not taken are kept as
``2026-12-21-cts-region-trial.patch`` and ``2026-12-21-remove-buffers-trial.patch`` beside this
record (each applies to that commit).

ECO sessions that route their own changes (commit ``6ea8b92``)
---------------------------------------------------------------

**Change.** Each ECO session (functional, then shift) routes the nets that it changed before the
next session reads the database, so that the shift session times the functional session's
changes on extracted parasitics and not on estimates. A clock net keeps its wires unless one of
its own cells changed (clock nets of the cells beside a changed cell were rerouted before). The
antenna stage's loop clears the non-default rule of each net that it routes again. The
``signoff`` target runs ``signoff run`` in the background beside ``make views`` and the own
reports, since the sign-off run reads only the synthesis netlist, the final database and the GDS.

**Run.** ``make signoff`` at that commit. The stages up to the detailed route with its antenna
rounds were the closure pass's: their inputs' hashes were unchanged, so ``make`` reused them. The
ECO stage took 55 minutes, the antenna stage 20 minutes (two tries) and the sign-off run
57 minutes (drc 3,341 s). ``make views`` was run on its own after the sign-off run. Its last
line::

    SIGNOFF FAIL flu (not signed off): 27 passed; failed: slack, record; open: electrical

``record`` failed on the count of excepted endpoints (2,930 against the recorded 2,936); the
record held the closure pass's figures.

============================================  =======================  =======================
Item                                          Closure pass, routed     This run
============================================  =======================  =======================
setup at ss, func                             -0.715 ns, 16 endpoints  -0.469 ns, 9 endpoints
hold at ff, func and shift                    -0.037 ns, 13 endpoints  -0.070 ns, 48 endpoints
hold at tt (sign-off)                         +0.002 ns                -0.030 ns, 6 endpoints
pins over 0.75 ns of slew, ss / tt            87 / 5                   73 / 2
clk_pat insertion, skew at ss (clock report)  4.100 ns, 1.254 ns       4.090 ns, 1.269 ns
clk_drain insertion, skew                     3.393 ns, 0.442 ns       3.393 ns, 0.442 ns
hclk insertion, skew                          3.255 ns, 0.342 ns       3.255 ns, 0.344 ns
clock slew at tt (clock report)               0.129 ns                 0.129 ns
hold report at tt, hold-cell share            +0.019 ns, 0.61%         -0.010 ns (3), 0.55%
hold analysis, real violations ff / tt        4 / 0 each mode          22 / 3 each mode
============================================  =======================  =======================

The setup misses are the same two paths as before: ``g_tile[5].u_tile.e4_addr[7]`` into the
``g_tile[5]`` SRAM's ``din0[5]`` behind the detoured clock net ``clk_pat_leaf7_108``, and
``u_arbiter.write_valid`` into ``u_arbiter.write_record[37]`` (-0.267 ns), ``[27]``
(-0.054 ns), ``[35]`` (-0.049 ns) and ``[34]`` (-0.029 ns). The worst slew is
``clk_pat_leaf12_210/A``, 1.286 ns at ss. The utilization report (46.24% at global placement),
the four-state simulation, the shift simulation of the routed netlist (16 chains of 843 or 844
flops) and the read-back of the views passed. The SRAM inputs read +0.063 ns at ff with the
typical view's margin (estimate), and the scan hops between domains +0.276 ns.

**Diagnosis of the hold misses.** All 48 hold endpoints at ff are scan-data inputs of
``g_site[0]`` FIFO entries launched from the ``g_site[2]`` FIFO, for example
``g_site[0].u_fifo.g_entry[9].stored[1]``. Their capture clock runs through
``clk_pat_trunk2_east_gate_net``, a double-width trunk net. ``flow/open_nets.tcl`` on the
detailed route's database (with the clock nets renamed, as the ECO stage reads it) reports
``open nets: 1``, that net: extraction found it open before the ECO stage began, so the ECO
timed the capture clock without the trunk's wire and padded the paths against a clock that
arrived too early. The antenna stage, which routes again every net that extraction finds open,
then routed the trunk, and at ff the capture clock arrived at 1.425 ns against a launch at
1.115 ns. (On the database before the renaming, the same script counts 2,508 open nets, all of
them name clashes between the router's and the renamed nets; only the renamed database is read.)

**Fix** (commits ``2eebd62`` and ``46892ed``). The ECO stage runs the open-net check on its input
before anything is timed, clears the rule of each open net, routes it again, checks once more and
stops with an error if a net is still open. It then clears the non-default rules of all nets, so
that the antenna stage routes no trunk again after hold repair (the trunks keep their
double-width wires). Each session also times and repairs at tt besides ss and ff, with nominal
extraction at tt, because sign-off and the hold report judge hold at tt and the scan-data paths
that the shift session had repaired to +0.052 ns at ff read -0.010 ns at tt.

**Trial of the fix** (from the same detailed route, its own build folder). The functional
session found and routed ``clk_pat_trunk2_east_gate_net`` again, and its estimate after repair
read +0.201 ns of setup and +0.050 ns of hold with 107 changed cells. The trial was stopped in
the functional session's route, before the shift session, the antenna stage and any
extraction of its result, when the machine stopped. The release run is the first complete run
of the fix; nothing else of it was checked.

Tree levels split by channel (``2026-12-21-cts-region-trial.patch``)
--------------------------------------------------------------------

**Cause aimed at.** The clock report misses clk_pat's 3.5 ns and 0.6 ns on four level nets that
join cluster buffers on two sides of a macro corner (runs record *Closure pass, routed*, Clock
nets that detour). The level above the clusters is split by count, not by channel.

**Change.** ``flow/cts.tcl`` groups the cluster buffers of each level by the channel region that
they stand in before it splits them by fanout, so that no level net below a region's root has
to turn a macro corner.

**Result** at the tree and the global route, against the closure pass:

==========================================  ====================  ====================
Item                                        Closure pass          Split by channel
==========================================  ====================  ====================
clk_pat insertion, skew at the tree (est.)  not split: +0.224     3.418 ns, 0.651 ns
clock net length (HPWL)                     349.2 mm              350.4 mm
setup after the global route                +0.21 ns              -0.00 ns
hold before repair at the global route      -0.276 ns, 83 ends    -1.144 ns, 1,937 ends
hold after repair at the global route       +0.05 ns              -0.379 ns (RSZ-0064)
==========================================  ====================  ====================

Hold repair left ``u_align.column[7]`` at -0.379 ns after 10 buffers and 76 resized cells. The
corner crossing had moved up one level: the roots ``clk_pat_leaf3``, ``leaf5``, ``leaf7`` and
``leaf9`` now span 720 to 754 um by 403 to 433 um with five or six pins each, so the skew
between regions grew instead of shrinking. The run was stopped in the detailed route and not
taken. This is the third attempt at the clock targets, after the inverter trial (runs record
*clk_pat insertion: inverter root and feeds*) and the split root (runs record *clk_pat insertion:
a second root buffer and wider clusters*); the limit of
3.5 ns looks reachable only with level nets kept inside channels and balanced on routed or
global-route parasitics, which the tree builder does not do.

Synthesis buffers removed (``2026-12-21-remove-buffers-trial.patch``)
---------------------------------------------------------------------

**Cause aimed at.** The arbiter's ``write_record`` setup misses. ``u_arbiter.write_valid`` drives
a synthesis buffer (``_37508_``, upsized to ``buf_16``) that serves both the record counter logic
in the west band (about x = 300 um) and the buffer-space select ``_37966_`` beside the arbiter
(x = 2,444 um), with ``write_valid`` itself at x = 2,260 um. Placement put the buffer with the
counter, so the select's input crosses the die and back.

**Change.** ``flow/scan.tcl`` runs ``remove_buffers`` after reading the floorplan, so that repair
buffers each net for its own loads. (In the floorplan stage, where no Liberty is read, the same
command removed nothing.)

**Result.** 2,263 buffers went, and the placed wire length fell from 3.405 m to 3.076 m. Setup at
placement fell from +0.109 ns to -0.044 ns (``records_written[30]``), and after the global
route's repair it read -1.71 ns (TNS -8.84 ns; -2.56 ns at ``records_written[11]`` before the
repair). The worst path runs from ``write_valid`` through three ``and4`` of the counter's carry
and then through 30 ``clkbuf_1`` repeaters that repair strung along it. Hold read +0.034 ns on
15 endpoints. The run was stopped before the detailed route, since the entry criterion
(+0.2 ns of setup) was far off, and not taken. With the two ECO changes above, this is the third
attempt at the ``write_record`` setup misses.

What was not run
----------------

None of the three trials was extracted after a complete routed flow; the ECO fix is first
complete in the release run. The trials' figures are from the flow's own reports at their
stages, not from sign-off.
