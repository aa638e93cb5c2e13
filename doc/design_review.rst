Design review
=============

Before design work started, concrete cases were worked through the implementation plan against the
requirements, its budgets were recomputed, and only faults that a failing case could show were
reported. Findings 1 to 15 are the result. Cases A to E were found afterwards by reading the plan,
and each of them held for it. Cases F and G come from the sign-off run of the first routed layout
and changed the RTL after its freeze. Cases H to M come from the release 1.0 layout and a repeat of
its run, and cases N to R from a review of the plan for metal-only changes and repeatable builds. The fixes below are part of the design as the implementation
plan and the Katowice-FLU interface specification describe it.

No fault was found in the forwarding of two writes against the SRAM model, the record widths, the
port and pin counts per edge, the port budgets, the SRAM read and write setup with the 10% derate,
or the drop analysis with feeds at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Disarm is written and sweep follows on the next bus cycle. With a single pending command
       the sweep is lost. A status read 20 ns after a sweep write still shows idle, so a
       following arm is refused with OKAY and the pattern runs disarmed.
     - serious
     - One command channel. Busy shows from the write until the command has acted and the
       handshake is idle, and a command write while busy gets ERROR. A refused command sets
       REFUSED. (A pending bit per command was tried first and replaced, see B.)
     - ``test=commands``, ``test=review``
   * - 2
     - Disarm at cycle n and sweep at n+1. A vector still in E2 to E5 writes word w at n+3,
       after the dump has read w at n+1. Its bit is never dumped, or is cleared undumped, and its
       fail record lands among the dump records.
     - serious
     - The sweep starts only when capture is disarmed, the capture and tile pipelines are idle,
       the record builders are empty (see E) and the FIFOs and their output stages (see F) are
       empty.
     - ``test=sweep``, ``test=review``
   * - 3
     - The configuration changes while the pattern domain copies it. A delay written as 15 and
       then 16 on the next bus cycle can be taken as 31. An hclk reset just before the copy edge
       mixes new and default fields. After a pattern reset the applied delay is 0 while the
       shadow still reads 17, and every fail is paired with the wrong address.
     - serious
     - Apply loads a transfer register with no reset, frozen until the acknowledge, and the
       pattern side copies it as one set. Configuration writes while armed get ERROR. After a
       pattern reset arm is refused until the next apply. The applied set reads back.
     - ``test=config``, ``test=reset_ahb``, ``test=reset_pat``, ``test=review``
   * - 4
     - Four sites set a new bit in every cycle. Each FIFO gains 0.75 records per cycle and is
       full after about 21 cycles, with about 5 of 256 buffer entries in use. No depth from 8 to
       24 avoids this, because each record macro has one write port.
     - serious
     - Both drop causes and the burst bound are specified, and each site counts them apart
       (buffer full and burst). The buffer-full drop of the requirements is unchanged.
     - ``test=burst``, ``test=buffer_full``
   * - 5
     - One clock leaf drives both pins of a tile macro. ``clk0`` (west edge) and ``clk1`` (north
       edge) lie about 1,029 um apart around the macro. About 0.22 pF of wire plus the registers
       gives 0.17 to 0.35 ns of slew at tt, against the 150 ps limit.
     - serious
     - One parent buffer per tile at the macro, driving a leaf for ``clk0`` and its port-0
       registers and a leaf for ``clk1`` and its port-1 registers.
     - clock report (macro clock-pin slew at tt, insertion, skew, SRAM input hold at ff),
       sign-off run
   * - 6
     - The clk_pat trunk and the root of an H-tree land on macros. The die centre lies inside a
       tile, a pin at the middle of the north edge lies above the odd column, and the first
       branch points fall inside even tiles, where met1 to met4 are blocked.
     - serious
     - The clk_pat pin lies above the column channel, the trunk runs down that channel on met4
       and the branches run along the row channels.
     - CI floorplan check (pin sides, channels), clock report
   * - 7
     - ``hresetn`` passes a two-flop synchronizer. A NONSEQ write in the first cycle after the
       release is sampled while the slave is still in reset and completes OKAY with its data
       lost.
     - serious
     - ``hresetn`` resets the hclk domain directly, since AHB releases it on an hclk edge. Its
       recovery and removal are timed.
     - ``test=reset_ahb``, sign-off run (recovery, removal)
   * - 8
     - The tile array does not fit with 60 um of clearance.
       260 + 4 x 416.54 + 3 x 140 + 60 = 2,406 um against a core height of 2,396 um, so site 0's
       read pins face a 50 um strip.
     - moderate
     - South band 250 um and channels 120 um. Each macro edge keeps at least 60 um to the core
       edge (2,336 um needed against 2,423 um).
     - CI floorplan check (clearances, channel widths)
   * - 9
     - The core was sized without taps, and the stage at which 46% applies was not fixed. About
       55,500 taps add 0.069 mm², giving 47.0% at global placement and about 48% in the final
       layout.
     - moderate
     - 46% at global placement, taps and macros included, which gives a core of about
       7.04 mm². The final figure is reported as well.
     - CI floorplan check (utilization at global placement), routed figure in the README
   * - 10
     - A pattern reset while a record is offered and ``drain_ready`` is low. Clearing the skid
       buffer drops ``drain_valid`` without a handshake, and keeping the prefetch lets up to
       three old records out.
     - moderate
     - The cross reset clears the pointers and the read prefetch only. The output register keeps
       its record until it is taken, so at most one record from before the reset follows it.
     - ``test=reset_pat``
   * - 11
     - Scan stitching puts a lockup latch or another flop's scan input after a synchronizer's
       first stage. That stage then feeds more than its second stage in functional mode, and the
       crossing check fails.
     - moderate
     - The stages of each synchronizer stay consecutive in their chain, and no lockup latch or
       scan output follows a first stage.
     - CI scan check, scan shift simulation, crossings in the sign-off run
   * - 12
     - A 32-entry ring has 33 delay settings (0 to 32), so two settings would select the same
       entry.
     - minor
     - Delay 0 bypasses the ring.
     - ``test=delays``
   * - 13
     - A dump of word 0x0000_00A5 reads at the drain port as a fail record with cycle 0 and lane
       mask 0xA5.
     - moderate
     - A dump record has a zero lane mask, which no fail record has, and carries site, bank,
       cell index and word in other fields.
     - ``test=sweep``
   * - 14
     - A dump-and-clear with ``drain_ready`` low holds 200 dump records in the buffer when
       ``rst_drain_n`` is asserted. Their words are already cleared in the tiles, and the flush
       discards them without a trace.
     - moderate
     - A reset of either domain aborts the sweep and sets ABORTED, unless an hclk reset has
       already made hclk forget the sweep. The interface specification states which records a
       reset discards and that the words already swept stay cleared.
     - ``test=reset_drain``, ``test=reset_pat``
   * - 15
     - The FIFO depth is chosen to reach a cell count, which adds cells for size alone.
     - none
     - No change. The requirements name the depth as the sizing parameter with a range of 8 to
       24, and each entry lengthens the burst that the FIFOs absorb (about 21 cycles at 16, 32
       at 24). The burst bound of the chosen depth is specified.
     - ``test=burst`` at the chosen depth
   * - A
     - The hclk check of apply uses a stale copy of ARMED, after an hclk reset or directly after
       an arm. An apply is accepted while capture is armed and changes the configuration under a
       running pattern.
     - serious
     - The pattern side refuses apply while armed and sets REFUSED. The AHB ERROR stays as the
       early check.
     - ``test=reset_ahb``, ``test=commands``
   * - B
     - With a pending bit per command served in a fixed order, disarm and arm written in that
       order can act as arm then disarm, and the pattern runs disarmed.
     - serious
     - A command write while any command is busy gets ERROR, so commands act in the order
       written.
     - ``test=commands``
   * - C
     - A pattern reset during a sweep. The hclk request stays high, so the pattern side sees it
       again after the reset and restarts the sweep that the reset should abort.
     - serious
     - On leaving reset the pattern side acknowledges a request that is already high without
       acting and reports it as aborted by reset. hclk keeps the status bit.
     - ``test=reset_pat``
   * - D
     - Status snapshots are reset asynchronously by their source domain while hclk samples them,
       so hclk can read a mix of old and reset bits.
     - moderate
     - Snapshot registers have no reset and load only on a fresh request that follows a request
       seen low.
     - ``test=reset_pat``, ``test=reset_drain``, crossings in the sign-off run
   * - E
     - Disarm while a record sits in a record builder. The sweep start condition sees idle
       pipelines and empty FIFOs, starts, and the held fail record enters the FIFO after dump
       records have begun.
     - serious
     - The start condition also requires empty record builders and an empty register between
       tile and FIFO. With one command in flight at a time (case B), a sweep command reaches the
       pattern domain at least one command round trip (about 300 ns) after the disarm has acted,
       so the builders have emptied long before, and the window cannot be reached from the ports.
       A copy of the RTL without the builder term passes every bench run.
     - ``test=review`` holds the four records in the full FIFOs instead, which checks the FIFO
       term
   * - F
     - The arbiter's grant returns to the FIFO that it serves as the pop in the same cycle. The
       outer FIFOs lie about 1 mm from the arbiter, so the path from ``u_arbiter.write_valid``
       through the buffer-space term and the grant into ``g_site[3].u_fifo.valid`` crosses the
       record band twice and misses setup at ss by 0.698 ns. The buffer-full term reaches the drop
       counters' increment logic across the band (-0.305 ns), and the sweep's dump queue, about
       1 mm from the arbiter, has the same loop (+0.20 ns).
     - serious
     - Each FIFO feeds a two-entry output stage beside the arbiter against two credits, and the
       grant returns a credit. A site holds ``RECORD_FIFO_DEPTH`` records in its FIFO and stage
       together, and a record reaches the arbiter one cycle later. The drop classification is
       registered in the FIFO and counted a cycle later. The dump queue feeds a dump stage in the
       same way. No path crosses the band twice in one cycle.
     - ``test=burst`` (first drop of each site by the new rule), ``test=buffer_full``,
       ``test=sweep``, ``test=workload``, sign-off run (setup at ss)
   * - G
     - The read multiplexer runs in the data phase from ``data_index_q`` and drives
       ``ahb_hrdata`` through logic. With about 4 ns of launch latency the 9.0 ns output budget
       leaves about 6.4 ns for it, and three ports miss output setup at ss by 0.175 ns after ECO
       sizing (0.485 ns before).
     - serious
     - ``ahb_hrdata`` is driven from a register. Every read takes one wait state, in which the
       multiplexer runs from the registered word index, so a read directly after a write
       returns the value written.
     - every run (wait states of each read checked against the rule), ``test=config``
       (a write followed directly by a read of the same register), sign-off run (output setup)
   * - H
     - clk_pat's level nets join cluster buffers on two sides of a macro, and the tile parents
       join leaves on its north and south sides. The column channel, which carries the port-1
       pins of all eight tiles and the trunk, holds all of the global route's overflow, and the
       nets that must cross it detour round whole tiles (``clk_pat_leaf7_108`` at 2,063 um over
       a 756 um span). The tree was balanced on placement estimates, which see no detour, and
       clk_pat reads 4.125 ns and 1.278 ns at ss against 3.5 ns and 0.6 ns, with 94 pins over the
       slew limit on those nets.
     - serious
     - The column channel is 240 um wide, taken from the west band. Each tile leaf takes the tap
       of its own channel, and the branches are balanced on the global route's parasitics of the
       clock nets.
     - clock report at the global route and on the routed layout, sign-off run (slew)
   * - I
     - ``u_arbiter.write_valid`` serves the buffer-space select beside the arbiter and the
       records-written counter about 2 mm west through one synthesis buffer, which placement puts
       with the counter, and ``write_record`` misses setup at ss by 0.178 ns.
     - serious
     - The counter counts a registered copy of ``write_valid``, so RECORDS_WRITTEN counts a record
       one clk_pat cycle after its write, and the select keeps a short net.
     - ``test=workload`` and every run that reads RECORDS_WRITTEN, sign-off run (setup at ss)
   * - J
     - The ECO judges its changed nets on estimates and reads +0.104 ns of setup where sign-off
       reads -0.478 ns on the same layout, and the own reports extract without the resistance of
       the cuts (clk_pat 4.125 ns against sign-off's 4.153 ns).
     - moderate
     - Every extraction sets the kit's resistance per cut. Each ECO round routes its changes,
       extracts them, times ss, tt and ff again and starts another round while they miss.
     - ``reports/eco_timing_MODE.txt`` against the sign-off run
   * - K
     - Shift mode times functional data into the scan flops' D pins between the three trees, so
       the top may put only 0.037 ns between the clock ports at ff, which no test clock network
       holds.
     - serious
     - Hold from the registers to the scan flops' D pins is out of the shift timing, proved from
       the cells' functions and the case analysis; the lockup-latch hops stay timed.
     - ``make shift-proof``, ``make shift-proof-bad``, the views' skew figures
   * - L
     - The written shift constraints keep one reference register for all three corners, and hold
       at ss reads 5.6 ps below the block's own.
     - minor
     - The constraints are written for each mode and corner, each with its corner alone loaded.
     - views read-back
   * - M
     - Two clean-checkout runs of the release commit give different layouts from the same
       inputs, so the released figures cannot be reproduced.
     - serious
     - Each stage writes the hashes of its databases and netlists into the run's record, so that
       two runs can be compared stage by stage; the first stage that differs between hosts is
       the scan stitch (runs record *Release 1.1: make signoff from a clean checkout*).
     - ``reports/stage_checksums.txt`` of two runs
   * - N
     - A metal-only change is made on a rebuild of the released database. Release 1.1 rebuilt on
       another machine with other antenna diodes and so other cell places, and an ECO made there
       passes its own checks while its metal fits no mask set.
     - serious
     - Repeatable builds are a release bar. No flow script orders objects by handle, address,
       hash or time. The GDS is written without time stamps and checksummed with every stage, the
       released checksums are committed, and ``make rebuild-check`` fails a rebuild that differs
       from them.
     - two clean-checkout runs of the release commit, one with the C library's vector code paths
       hidden, equal at every stage with the GDS; ``make rebuild-check``, ``rebuild-check-bad``
   * - O
     - A nand2 input reaches the antenna ratio after about 60 um of met3, so most connections
       to a spare break the antenna rule, and the flow's only repair adds a diode, which a
       metal-only change cannot.
     - serious
     - Each group carries two unconnected diodes, and the finish leaves unconnected diodes in the
       filler area. A change connects one of them or moves the net to a higher layer.
     - ``make spares`` (diodes by zone); a trial connection is left to the first metal-only
       change
   * - P
     - A new register launching into an SRAM input from a spare flop on a channel branch sees a
       clock path that splits from the macro's at the branch, and at ff the derate, uncertainty
       and 100 ps margin can exceed its clock-to-output.
     - serious
     - Each group has two delay cells, and each tile port leaf carries its own spare flop.
     - ``make spares`` (leaf check), clock report with the spare flops as sinks, hold at ff
   * - Q
     - Spare scan flops present at stitching change the chains, and added later their tied scan
       enables fail the scan check and the shift proof.
     - serious
     - Spare flops are plain reset flops added after stitching, outside the chains. A register
       made from one is not scanned.
     - scan check, shift proof and shift simulation with the spares present
   * - R
     - A group with no register nearby gets a lightly loaded branch of its own, and the tree
       builder, which reconnects every sink, refuses a dont-touch flop.
     - serious
     - Groups sit beside register clusters of their domain, and each spare flop joins the tree
       group of its nearest register. Spares are held by fixed placement and a listing compared
       after every stage; the flops carry no dont-touch.
     - clock report with the spares counted, the spare listing of every stage
   * - S
     - A spare flop beside the record FIFOs may sit on an entry's gated leaf. A record dropped
       with the buffer and the site's FIFO full writes no entry, so the gate stays closed, the
       flag gets no edge and DROPPED reads 0 beside DROPS 1.
     - serious
     - New registers take spare flops on free-running leaves of their clock, and the spare use
       listing gives each spare flop's clock driver and whether it is gated.
     - ``make eco-spare-use``; bench drops with the buffer full and no FIFO write, on RTL and on
       the ECO netlist
   * - T
     - A snapshot bit reset by ``rst_pat_n`` splits DROPPED from the counts when the reset lands
       between the load and the copy (DROPPED 0 beside DROPS0 5).
     - moderate
     - The flag is reset with the drop counters; the snapshot and copy bits have no reset.
     - bench: ``rst_pat_n`` during a refresh with drops counted, and the DROPPED rule held in
       every snapshot
   * - U
     - The copy bit is a plain flop outside the shift hold exception, and between the clk_pat
       and hclk trees at ff with the 0.3 ns port allowance it misses hold by about 0.2 ns; under
       spare names the snapshot crossing entry does not match it.
     - serious
     - The copy bit's data passes both delay cells of its group, and the snapshot bit is listed
       with the snapshot's qualified crossing under its spare name.
     - sign-off crossings and shift timing on the ECO layout; shift port-skew allowance from the
       views stage; shift proof
   * - V
     - With met1 to met5 held and no exception every patch wire fails the frozen check, and the
       router moves neighbouring nets and clock trunks of a routed database, fixed or not.
     - serious
     - Every wiring layer from mcon to met5 is held with only the patch nets excepted. The patch
       nets are routed in a session from the DEF with every other net held as special wiring,
       and spliced back.
     - sign-off frozen check (nets rerouted equal to the patch nets); clock report equal to
       release 1.2
   * - W
     - The kit's signal pins are on li1, so a mask set from met1 to met5 and their vias leaves
       every used spare output open while LVS on the GDS passes.
     - serious
     - The changed masks are mcon, met1 to met5 and their vias; li1 and below stay as released.
     - base-layer comparison in the frozen check; ``make eco-mask-compare``, the layer-by-layer
       comparison of the GDS with release 1.2

Results on the routed layout
----------------------------

The findings whose fix names the clock report, the scan check or the sign-off run were measured
on the release 1.2 layout (runs record *Release 1.2: spare cells and repeatable builds*), after
earlier measurements on the first routed layout, the release 1.0 and 1.1 layouts and the release
1.1 attempts (runs records *First full pass*, *ECO repair of the routed layout*, *Release 1.0:
make signoff from a clean checkout*, *Release 1.1, first attempts* and *Release 1.1: make
signoff from a clean checkout*).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Result
   * - 5
     - Clock slew at tt holds at every register and macro clock pin (worst 0.124 ns, none of
       13,678 pins over 0.150 ns). Insertion and skew at ss: clk_pat 3.185 ns and 0.483 ns,
       clk_drain 3.083 ns and 0.385 ns, hclk 3.014 ns and 0.209 ns, all within 3.5 or 4.0 ns
       and 0.6 ns. Hold passes in both modes at every corner in the sign-off run (+0.051 ns at
       ff), at the SRAM inputs too (+0.091 ns with the margin, an estimate).
   * - 6
     - The CI floorplan check passes. The spine runs down the column channel as planned.
   * - 7
     - Recovery and removal on the hclk domain pass in the sign-off run in both modes at every
       corner.
   * - 9
     - Utilization is 46.24% at global placement (46.44% with the spare cells) and 49.78% in the
       final layout (utilization report).
   * - 11
     - The CI scan check passes, the scan shift simulation of the routed netlist passes every
       chain under the three clock skews, and the crossings check passes.
   * - D
     - The crossings check passes.
   * - H
     - clk_pat 3.304 ns and 0.558 ns at ss in release 1.1 and 3.185 ns and 0.483 ns in release
       1.2 (release 1.0: 4.125 and 1.278 ns), clk_drain and hclk met, no pin over the slew limit
       at any corner in either mode. The clock nets are not routed ahead of the signal nets, as
       the plan asks; the tree is balanced on the global route's parasitics of the clock nets.
   * - I
     - Setup at ss +0.705 ns in release 1.2 (+0.769 ns in release 1.1);
       ``u_arbiter.write_record`` is not near the worst endpoints. The bench, coverage and
       mutants pass with the change.
   * - J
     - The ECO's last figures at ss, tt and ff in both modes equal the sign-off run's within
       1 ps (setup at ss +0.705 ns against +0.70528 ns).
   * - K
     - ``make shift-proof`` passes and ``shift-proof-bad`` fails, in CI too, with the spares
       present; the sign-off checks exceptions, constrained and sdc pass; the top may put
       16.243 ns between any two clock ports (views stage).
   * - L
     - The read-back passes in all six mode and corner pairs, each within 0.6 ps of the block's
       own timing.
   * - M, N
     - Two clean-checkout builds of commit 7e6e7e4, one with the C library's AVX, AVX2 and FMA
       paths hidden, wrote the same checksum for every file of every stage, the GDS and SPEF
       included. The release run of commit 745ac30 and a second clean-checkout build of it with
       the vector paths hidden, side by side on 8 threads each, matched those checksums at every
       stage with ``make rebuild-check`` (48 files). The causes removed: tie cells removed in
       handle order by the scan stitch, three orders taken from tool reports, and GDS time
       stamps. No build was made on a host known to differ from the first builds'.
   * - O
     - Each of the 70 groups holds two unconnected diodes and the finish left 1,776 in the filler
       area, listed by zone (``make spares``). No trial connection was made.
   * - P
     - Each of the 16 tile clock pins has its spare flop behind its own leaf buffer (spare
       listing), the clock report counts the spare flops as sinks, and hold at ff is +0.051 ns.
       Hold of a register made from a spare flop was not tried.
   * - Q
     - With the 156 spare flops present, the scan check (13,500 scan flops in 16 chains of 843 or
       844), the shift proof and the shift simulation pass.
   * - R
     - The first trial tree gave two groups branches of their own (4 and 2 sinks); with each
       spare flop joining its nearest register's group, none is left. clk_pat skew is 0.483 ns,
       and the spare listing was unchanged after every stage.

Results of ECO 1
----------------

Measured on the ECO layout of commit c8ab8b1 (runs record *ECO 1: patch routing and sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Result
   * - S
     - The three spare flops of the patch hang below free-running leaves (``make eco-spare-use``
       passes). The bench, with drops while the buffer is full and no FIFO write, passes on the
       patched RTL and in gate simulation of the ECO netlist (gatesim 24 of 24).
   * - T
     - The bench cases for ``rst_pat_n`` during a refresh pass on the patched RTL and on the ECO
       netlist, and fail on a copy whose snapshot bit is reset.
   * - U
     - Sign-off crossings pass with the snapshot bit under its spare name, and shift timing
       passes at every corner. In shift at ff the copy bit's hold slack is +1.123 ns from the
       snapshot bit, which the views stage of the ECO layout gives as the skew by which hclk may
       be later than clk_pat (integration notes, section ECO 1: DROPPED status bit), and
       +0.338 ns on its own hold loop through the mux. The shift proof passes.
   * - V
     - Frozen passes with 51 nets rerouted, all patch nets, and no cell added, removed, resized or
       moved. The clock report at ss differs from release 1.2 by 3 to 4 ps on hclk, through
       coupling from patch wires; this stays open.
   * - W
     - A plain XOR of li1 between the two GDS files finds no difference, while ``make
       eco-mask-compare`` still reports 6 li1 polygons (0.0073 um2); this stays open.

