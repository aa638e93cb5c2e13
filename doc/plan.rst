Katowice-FLU implementation plan
================================

Katowice-FLU is the fail capture and logging unit of the memory tester pattern ASIC. Each
pattern-clock cycle it takes one 64-bit compare result for each of four device sites, folds the
failing pins into a 32-bit word and merges that word into the site's bitmap, which is held in
SRAM. A merge that sets new bits produces a 64-bit fail record. Records pass through a FIFO per
site and a dual-clock record buffer to the fail-memory controller. Software configures the unit,
arms capture and runs a sweep that dumps and clears the bitmaps through an AHB-Lite slave.

The block is hardened flat as one level, ``flu``, in sky130hd. It holds about 38,000 cells, of
which about 11,000 are flops, and ten SRAM macros. What is seen at the ports and registers is
specified in the Katowice-FLU interface specification and is not repeated here. Figures marked
as estimates have not been measured yet, and figures that rest on the SRAM's typical-only view
are always estimates.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Level and top module
     - ``flu``
   * - Sign-off configuration
     - ``signoff/flu.toml``, which includes the locked ``signoff/flu.limits.toml``
   * - Modes
     - ``func``, ``shift``
   * - Functional clocks
     - ``clk_pat`` 12.5 ns, ``clk_drain`` 16 ns, ``hclk`` 20 ns, asynchronous to each other
   * - Shift clock
     - ``clk_test`` 40 ns, one SDC clock on all three clock ports
   * - Resets
     - ``rst_pat_n``, ``rst_drain_n``, ``hresetn``, active low, asserted asynchronously
   * - Supplies
     - ``VDD``, ``VSS``
   * - Sizing parameter
     - ``RECORD_FIFO_DEPTH``, 24 (8 to 24 accepted, 16 planned before the first synthesis)

The block is not partitioned. At about 38,000 cells it fits one placement and one clock tree per
domain, and a partition would add abstracts, a second latency budget and a flat timing step
without shortening a run.

Units
-----

There is one module per file. Instance names are fixed, because the floorplan, clock and scan
scripts find objects by them. The flop counts are estimates for the first synthesis to confirm.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 32 10

   * - Instance
     - Module
     - Clock
     - Function
     - Flops
   * - ``g_site[s].u_capture``
     - ``flu_capture``
     - clk_pat
     - compare port registers, pin mask, sticky pin-fail bits, fold into the fail word and
       byte-lane mask
     - 4 x 250
   * - ``u_align``
     - ``flu_align``
     - clk_pat
     - address port registers, 32-entry delay line, cycle counter, tile and word address
     - 1,100
   * - ``g_tile[t].u_tile``
     - ``flu_tile``
     - clk_pat
     - read-modify-write merge of one bitmap macro, two forwarded writes, sweep access,
       new-bit detection
     - 8 x 350
   * - ``g_site[s].u_builder``
     - ``flu_record_builder``
     - clk_pat
     - fail and dump records from the site's two tiles
     - 4 x 80
   * - ``g_site[s].u_fifo``
     - ``flu_record_fifo``
     - clk_pat
     - flop FIFO of ``RECORD_FIFO_DEPTH`` - 2 entries of 64 bits, one clock gate per entry,
       credits of the output stage, drop counters
     - 4 x 1,461 (depth 24)
   * - ``g_site[s].u_stage``
     - ``flu_record_stage``
     - clk_pat
     - two-entry output stage of the site's FIFO, beside the arbiter
     - 4 x 132
   * - ``u_dump_stage``
     - ``flu_record_stage``
     - clk_pat
     - two-entry stage of the sweep's dump queue, beside the arbiter, holding the 44 bits of a
       dump record that are not always zero
     - 92
   * - ``u_arbiter``
     - ``flu_record_arbiter``
     - clk_pat
     - round robin over the four output stages and the dump stage
     - 100
   * - ``u_record_buffer``
     - ``flu_record_buffer``
     - clk_pat, clk_drain
     - 256 records in two macros, Gray pointers, drain read pipeline and skid buffer,
       cross-reset synchronizers
     - 250
   * - ``u_sweep``
     - ``flu_sweep``
     - clk_pat
     - dump, clear, and dump and clear of all eight tiles
     - 50
   * - ``u_regs``
     - ``flu_ahb_regs``
     - hclk, clk_pat
     - AHB-Lite slave with registered read data, configuration shadows and transfer register,
       command channel, status snapshots
     - 900
   * - ``u_pat_reset_sync``, ``u_drain_reset_sync``
     - ``flu_reset_sync``
     - its clock
     - reset synchronizers
     - 2 each

The estimates were made for depth 16 and add up to about 10,700 flops. The first synthesis at
the chosen depth of 24 gave 13,337 flops (section FIFO depth and burst bound). Tile ``t`` serves site ``t / 2`` and bank bit ``t % 2``
(``t = 2*site + bank[0]``). Even tiles form the west column and odd tiles the east column, and
site 0 is the north row.

SRAMs, clock gates and synchronizers stand behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Wrapper
     - Contents
     - Connection
   * - ``flu_tile_ram``
     - ``u_sram``, ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - port 0 writes (``clk0``, ``csb0``, ``addr0``, ``din0``), port 1 reads (``clk1``,
       ``csb1``, ``addr1``, ``dout1``), ``wmask0`` tied to 4'hf, ``web0`` tied to 0, ``dout0``
       open
   * - ``flu_record_ram``
     - ``u_sram``, ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - as above, with ``clk0`` on clk_pat and ``clk1`` on clk_drain
   * - ``flu_clock_gate``
     - ``u_cell``, ``sky130_fd_sc_hd__sdlclkp_2``
     - ``CLK`` = clk, ``GATE`` = enable, ``SCE`` = test_enable, ``GCLK`` = gated_clk
   * - ``flu_sync``
     - ``stage1_q``, ``stage2_q``
     - parameters ``WIDTH`` and ``RESET_VALUE``, asynchronous active-low reset
   * - ``flu_reset_sync``
     - ``stage1_q``, ``stage2_q``
     - asserted asynchronously by ``rst_in_n``, released on the second clk edge,
       ``rst_out_n = test_mode ? rst_in_n : stage2_q``

The macro instances are therefore ``g_tile[t].u_tile.u_ram.u_sram``,
``u_record_buffer.u_ram_low.u_sram`` and ``u_record_buffer.u_ram_high.u_sram``. The record RAMs
hold the low and high 32 bits of each record.

Compare pipeline
----------------

Edges are numbered from the port register. A compare result reaches its tile's read port three
cycles and its write port five cycles after the port register, within the seven cycles that the
requirements allow (section Fixed latencies).

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Unit
     - Registered at this edge
   * - E0
     - capture, align
     - ``cmp_valid`` and ``cmp_data`` in ``flu_capture``, ``pg_addr`` and ``pg_start`` in
       ``flu_align``
   * - E1
     - capture, align
     - masked and folded fail word, byte-lane mask, valid (``cmp_valid`` and capture armed).
       The address delayed by ``delay`` cycles (0 bypasses the ring), its bank, row, column, 9-bit
       word address and 32-bit cycle count.
   * - E2
     - tile
     - tile input register, loaded only when this tile receives an operation (E1 valid and
       ``bank[0]`` equal to the tile's bank bit). It drives ``addr1`` and ``csb1``.
   * - E3
     - tile
     - the macro latches the read address, and the tile keeps the operation in its E3 register
   * - E4
     - tile
     - read-data register (``dout1``) and the E4 operation register. The merge runs in this
       cycle.
   * - E5
     - tile
     - the macro latches the merged word on port 0. The tile registers write 1 and write 2 and
       its outputs ``new_valid``, ``dump_valid``, ``dump_addr`` and ``dump_word``.
   * - E6
     - record builder
     - record formed from the E5 outputs of the site's two tiles and the builder's copy of the
       metadata delayed to E5
   * - E7
     - record FIFO
     - FIFO entry written

The E2 data registers of a tile load only with that tile's enable. Synthesis would otherwise
merge the eight equal copies and leave one flop to serve tiles that sit far apart, each beside
its macro.

Sweep operations use the same tile pipeline. A sweep operation enters the E2 register in place of
a compare operation, never in the same cycle as one. It reads the word and, when dumping, outputs
the forwarded old word as dump data at E5. When clearing it writes zero at E5.

SRAM timing and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro latches its inputs on the rising edge, writes on the falling edge, and in the
simulation model delivers read data 3 ns after the falling edge. Its Liberty view gives 0.38 to
0.53 ns from the falling edge, at typical only.

Exactly two earlier writes can be missing from the word that a vector reads. Take vector ``k``
with its E2 edge at cycle ``n``:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Vector
     - Write latched, written
     - Seen by the read of ``k`` (latched at ``n+1``, sensed at ``n+1.5``)
   * - ``k-3``
     - ``n``, falling edge ``n+0.5``
     - yes
   * - ``k-2``
     - ``n+1``, falling edge ``n+1.5``
     - unknown, written at the same falling edge (write 2)
   * - ``k-1``
     - ``n+2``, falling edge ``n+2.5``
     - no, written after the read (write 1)

The tile keeps copies of these two writes (address and word). In the merge cycle the old word is
write 1 if its 9-bit address matches, else write 2 if its address matches, else the read data.
The newer write wins. The merged word is the old word OR the fail word, and the new bits are the
fail word AND NOT the old word. A record is built only when the new bits are non-zero.

Merge loop budget
~~~~~~~~~~~~~~~~~

Back-to-back vectors to one word make a one-cycle loop: write 1, address match, priority select,
OR, and back into write 1 and ``din0``. The macro's input latch serves as the write register. At
ss the loop is budgeted as follows.

=================================================================  ========
Item                                                               ns
=================================================================  ========
Period                                                             12.500
Setup uncertainty, 3% of the period                                -0.375
Skew between launch register and macro clock pin, plan target      -0.300
``din0`` setup, 0.103 typical plus 10% derate, estimate            -0.113
Data path allowed                                                  11.712
Data path allowed under the 5% late derate (11.712 / 1.05)         11.154
Write 1 clock to output                                            0.6
9-bit address match                                                1.0
Two-level priority select                                          1.2
OR and drive to ``din0`` and write 1                               0.8
Wire within the port-0 corner of the macro                         0.4
Loop path, estimate                                                4.0
Left for placement and hold cells, estimate                        about 7
=================================================================  ========

The delays of the loop path are planning estimates at ss, not measured figures. Hold cells on the
loop are paid from its setup slack. The loop's registers therefore share one clock leaf with the
macro's ``clk0`` (see Clock trees), which keeps their hold exposure small.

The read-data path starts at the falling edge. The plan does not rely on the typical-only 0.58 ns
(0.53 ns plus 10%), and the path must also close with the model's 3 ns access. That leaves
12.5 - 6.25 - 3.0 - 0.375 - 0.3 = 2.575 ns for the wire and the register's setup. The read-data
register is therefore placed beside the ``dout1`` pins. The read word then crosses to the port-0 corner as
a register output. With up to 1.5 ns for that wire (estimate), its path into the select takes
about 0.6 + 1.5 + 0.6 + 0.8 = 3.5 ns, below the loop path.

Record path
-----------

The record builder of a site forms at most one record per cycle from its two tiles. A site holds
``RECORD_FIFO_DEPTH`` records of 64 bits, in a FIFO of ``RECORD_FIFO_DEPTH`` - 2 entries at its
row's height and a two-entry output stage beside the arbiter. Each FIFO entry is clock-gated
through ``flu_clock_gate``. A record built while the site holds ``RECORD_FIFO_DEPTH`` records is
dropped and counted in one of two 16-bit saturating counters of the site, the buffer-full counter
if the record buffer is full in that cycle and the burst counter otherwise.

The FIFO moves its oldest record into the stage in a cycle that starts with a record in the FIFO
and at least one credit. It holds two credits after reset, spends one on each move and gets one
back when the arbiter grants a record from its stage. The FIFO reaches ``RECORD_FIFO_DEPTH`` - 2
records only while the stage is full, so the site is full exactly when the FIFO count is at that
value and no credit is left. Both terms are registers of the FIFO.

The arbiter grants round robin over the four stages and the dump stage, one record per clk_pat
cycle, and only when the buffer has space. A record entered into an empty FIFO reaches the stage
one edge later and can be granted in the cycle after that, one cycle later than without the stage.
A site alone is still granted in every cycle, because the grant of one record returns the credit
that the next move needs. The buffer holds 256 records in two 256 x 32 macros (low word and high
word). Its 9-bit Gray pointers cross through ``flu_sync``. The drain side reads through a read
pipeline and a skid buffer into ``drain_valid``, ``drain_data`` and ``drain_ready``. Dump records
wait for buffer space and are never dropped.

Record band timing
~~~~~~~~~~~~~~~~~~

The outer FIFOs lie about 1 mm from the arbiter. In the first routed layout the FIFOs fed the
arbiter directly, and the grant returned to them as the pop in the same cycle. The path from
``u_arbiter.write_valid`` through the buffer-space term and the grant into
``g_site[3].u_fifo.valid`` crossed the record band twice and missed setup at ss by 0.698 ns
(sign-off run of the routed layout, runs record *ECO repair of the routed layout*). The path from
the same register through the buffer-space term into the drop counters crossed the band once but
ended in the counters' increment logic, and missed by 0.305 ns. With the output stages, every
path crosses the band at most once.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Launched by
     - Captured by
   * - move and record
     - FIFO ``valid``, ``credits``, ``read_pointer`` and entries
     - stage ``held``, ``write_slot`` and ``entries``
   * - credit return (grant)
     - stage ``held`` and ``read_slot``, arbiter ``last_granted`` and ``write_valid``, buffer
       space registers
     - FIFO ``credits``
   * - buffer full
     - arbiter ``write_valid``, buffer space registers
     - FIFO ``drop_full_q`` and ``drop_burst_q``
   * - site empty
     - FIFO ``valid`` and ``credits``
     - ``path_idle``
   * - dump move, record and flush
     - sweep ``queue_valid_q``, ``stage_credits_q``, ``read_pointer_q``, queue, ``state_q``
     - dump stage ``held``, slots and ``entries``
   * - dump credit return (grant)
     - as the credit return above
     - sweep ``stage_credits_q``

The drop counters count from the registered classification (``drop_full_q``, ``drop_burst_q``)
one cycle after the drop, and the clear is delayed by one register to match, so a drop in the
cycle of a clear still leaves its counter at 1. The counters reach the bus only through the
status copies, and the extra cycle lies within their status delay.

The stage entries are plain enable flops rather than gated entries. They hang on the arbiter's own
clock leaves, so the short path from a stage into the arbiter's write register sees no clock
gate's extra latency, and the record band gets no further gated branches. This costs a
multiplexer per stage flop, about 600 cells and 0.007 mm2.

The sweep's dump queue lies among the tiles, about 1 mm west of the arbiter in the first routed
layout, and its loop through the grant into ``u_sweep.outstanding_q`` had the same shape (+0.20 ns
in the same sign-off run). The queue therefore feeds the dump stage ``u_dump_stage`` in the same
way. The sweep holds the dump stage's credits, flushes it with the queue when the sweep ends or
is aborted, and ends only when the dump stage is empty, so every dump record is in the buffer
when the sweep is acknowledged. The dump stage holds the site, bank, cell and word fields (44 bits)
and the arbiter sees the zero fields as constants.

A synthesis of this RTL at depth 24 (``make synth``) gives 34,553 cells and 13,499 flops against
34,183 and 13,337 before the stages, and 0.428 mm2 of cells against 0.416 mm2.

FIFO depth and burst bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is written once per clk_pat cycle because each record macro has one write port. When
four sites set new bits in each cycle, each site gains one record per cycle and loses one every
four cycles, a net 0.75 per cycle. A site of depth ``D``, FIFO and stage together, is then full
after about ``D / 0.75`` cycles.

=====  ==============================
Depth  Cycles of four-site burst
=====  ==============================
8      about 11
16     about 21
24     32
=====  ==============================

At depth 24, in those 32 cycles (400 ns) the drain takes at most 25 records at 62.5 MHz. About 7
of the 256 buffer entries are then in use when the first burst drop occurs. No depth within the accepted range
removes burst drops, because the limit is the buffer's write rate. The interface specification
states the bound (section Records).

The depth is the design's sizing parameter. The first synthesis of the whole RTL (the trial run
recorded in the runs folder) gave these flat netlists at the slow corner, before scan replacement:

=====  =======  ======  ===================
Depth  Cells    Flops   Cell area (mm2)
=====  =======  ======  ===================
8      24,495   9,217   0.297
16     27,871   11,250  0.359
24     33,957   13,333  0.416
=====  =======  ======  ===================

Each entry costs 64 flops and its share of the read multiplexer, about 190 cells for the four
sites. Depth 24 comes nearest the requirements' estimate of about 38,000 cells and is the
design's depth. The count stays about 11% below the estimate, while the flop count is about 20%
above the estimate of 11,000, because the synthesized logic between the registers is smaller than
planned. At depth 24 the FIFOs and their stages absorb about 32 cycles of a four-site burst.

Sweep
-----

``u_sweep`` issues at most one operation per cycle into the tile pipelines, in tile order 0 to 7 and
address order 0 to 511. A dump emits exactly one dump record per word, 4,096 in all. Dump records
pass through the dump queue and the dump stage into the arbiter and wait for buffer space, and the
sweep pauses while its queue is full. A clear takes 4,096 cycles (51.2 us). A dump is paced by the
drain port. With ``drain_ready`` held high its last record leaves after about 4,096 x 16 ns = 66 us.

A sweep starts only when capture is disarmed, the capture and tile pipelines are idle, the record
builders and any register between tile and FIFO are empty, and the four FIFOs and their output
stages are empty. All fail records of earlier vectors therefore enter the buffer ahead of the first
dump record. A pattern or drain reset aborts the sweep. The bitmap SRAMs are undefined after
power-up and after a pattern reset, and a clear or dump-and-clear sweep must run before capture.

Commands and configuration
--------------------------

The AHB side of ``u_regs`` runs on hclk and the pattern side on clk_pat. Read data leaves from
the register ``read_data_q``, which drives ``ahb_hrdata`` with no logic after it. Every read takes
one wait state. The word index is registered at the end of the address phase (``data_index_q``),
``read_wait_q`` holds ``ahb_hreadyout`` low in the first data-phase cycle, and the read multiplexer
runs in that cycle and loads ``read_data_q`` at its end. A write takes effect at the end of its data
phase, which comes before that point, so a read directly after a write returns the new value. No
read changes any state.

In the first routed layout the multiplexer ran in the data phase from ``data_index_q`` and drove
the port through logic. With about 4 ns of launch latency the 9.0 ns output budget left it about
6.4 ns, and three ``ahb_hrdata`` ports missed by 0.175 ns after ECO sizing (sign-off run of the
routed layout). Running it in the address phase instead, from ``ahb_haddr`` with its 9.0 ns input
budget, missed setup into ``read_data_q`` by 1.337 ns at placement, because the readable
registers lie across the die and wire buffers alone take about 6 ns of the path (placement of
2026-12-21, ``reports/place_paths.txt``). The wait state gives the multiplexer a whole hclk cycle
between two registers.

There is one command channel, a four-phase request and acknowledge that carries the command code. A
command write while any command is busy gets an AHB ERROR response and is not taken, so commands act
in the order written. Busy shows from the write until the command has acted and the handshake is
idle again. A sweep is acknowledged when it finishes, is refused or is aborted, and stays busy until
then, unless an hclk reset makes hclk forget it: it then runs on without an acknowledge, and arm
and sweeps are refused until it ends.

The pattern side acknowledges without acting, and returns a result that sets the sticky REFUSED
bit in hclk, in these cases:

* arm before the first apply after a pattern reset,
* arm while a sweep runs,
* apply while armed,
* sweep while armed.

Configuration writes and apply get ERROR while the hclk copy of ARMED is set. This early check
can use a stale copy (after an hclk reset, or right after an arm). The pattern side makes the
final decision. Apply loads a transfer register that has no reset and stays frozen until the
acknowledge, and the pattern side copies it as one set.

The hclk request stays high across a pattern reset. On leaving reset the pattern side therefore
acknowledges a request that is already high without acting and reports it as aborted by reset,
and hclk keeps that status bit. Without this rule a pattern reset would restart the sweep that it
aborted.

Counters, sticky bits and status cross to hclk as snapshots. A snapshot register has no reset, so
an asynchronous source reset cannot change it while hclk samples it. It loads only on a fresh
request that follows a request seen low after any source reset.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_pat``
     - 12.5 ns
     - chip clock root, shared with the pattern generator and comparators
     - compare pipeline, tiles, record path up to the buffer's write side, pattern side of
       ``u_regs``
   * - ``clk_drain``
     - 16 ns
     - fail-memory controller
     - buffer read side, drain port
   * - ``hclk``
     - 20 ns
     - fabric
     - AHB side of ``u_regs``

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Synchronizer
     - Rule
   * - ``rst_pat_n``
     - ``u_pat_reset_sync``
     - asserted asynchronously, released on the second clk_pat edge, bypassed under
       ``test_mode``
   * - ``rst_drain_n``
     - ``u_drain_reset_sync``
     - as above, on clk_drain
   * - ``hresetn``
     - none
     - resets the hclk domain directly. AHB releases it on an hclk edge, so its release is timed
       as recovery and removal from an input delay equal to that of the AHB inputs.

A reset of either the pattern or the drain domain empties the buffer's pointers and read prefetch
in both domains through the cross-reset synchronizers in ``u_record_buffer``. After a pattern
reset the drain output register keeps a record that it already offers until it is taken. The
interface specification
gives what each reset alone does (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - From, to
     - Scheme
   * - ``rst_pat_n``, ``rst_drain_n``
     - port, its domain
     - reset synchronizer
   * - pattern and drain resets into the buffer
     - clk_pat, clk_drain both ways
     - reset synchronizer in ``u_record_buffer``
   * - buffer write pointer, 9-bit Gray
     - clk_pat, clk_drain
     - ``flu_sync``
   * - buffer read pointer, 9-bit Gray
     - clk_drain, clk_pat
     - ``flu_sync``
   * - command request and acknowledge
     - hclk, clk_pat both ways
     - ``flu_sync`` each way, four-phase
   * - configuration transfer register, command code
     - hclk, clk_pat
     - held data, qualified by the synchronized request
   * - acknowledge result, counters, sticky bits, status
     - clk_pat or clk_drain, hclk
     - snapshot without reset, qualified by the synchronized acknowledge

Data in the record RAMs is written on clk_pat and read on clk_drain. The macro's Liberty view has
no arc from ``clk0`` to ``dout1``, and no timing path crosses through it. The Gray pointers
order the accesses.

Each crossing path carries ``set_max_delay -ignore_clock_latency`` of 12.5 ns, the
specification's limit, together with ``set_false_path -hold``. 12.5 ns is the shortest period in
the design. Gray pointer bits therefore land within one source period of each other, and held
data, which is stable for at least one source cycle before its qualifier changes, settles before
the qualifier has passed two synchronizer stages. No multicycle path and no false path inside a
clock domain is planned.

Modes
-----

======  ================================  ===============================================
Mode    Case analysis                     Clocks
======  ================================  ===============================================
func    ``scan_en`` 0, ``test_mode`` 0    ``clk_pat``, ``clk_drain``, ``hclk``
shift   ``scan_en`` 1, ``test_mode`` 1    ``clk_test`` 40 ns on all three clock ports
======  ================================  ===============================================

In shift mode the chains cross domains, and each hop between domains is timed against the
difference of the two trees' latencies. The lockup latches described under Scan cover it.

Timing budgets
--------------

All setup figures are at ss (1.60 V, 100 C). Cells and nets carry 5% early and late derates, and
the SRAMs 10%, because they have a typical view only.

==========  ==========  =================  ================
Clock       Period      Setup uncertainty  Hold uncertainty
==========  ==========  =================  ================
clk_pat     12.5 ns     0.375 ns           0.05 ns
clk_drain   16 ns       0.48 ns            0.05 ns
hclk        20 ns       0.6 ns             0.05 ns
clk_test    40 ns       1.2 ns             0.05 ns
==========  ==========  =================  ================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs carry 20 fF. Where the requirements give no
minimum, zero is used. The inside budget is the period less the outside delay and the setup
uncertainty.

=================================  =====  =========  ========  ========  ===========
Ports                              Edge   Clock      Max (ns)  Min (ns)  Inside (ns)
=================================  =====  =========  ========  ========  ===========
``cmp_valid``, ``cmp_data``        west   clk_pat    in 5.0    in 0.5    7.125
``pg_addr``, ``pg_start``          north  clk_pat    in 5.6    in 0.0    6.525
``drain_valid``, ``drain_data``    east   clk_drain  out 7.2   out 0.0   8.32
``drain_ready``                    east   clk_drain  in 8.0    in 0.0    7.52
AHB inputs, ``hresetn``            south  hclk       in 9.0    in 0.0    10.4
AHB outputs                        south  hclk       out 9.0   out 0.0   10.4
=================================  =====  =========  ========  ========  ===========

The scan ports are timed in the shift mode only, with delays set in the shift constraints.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clk_pat limit comes from balancing with the neighbours' trees, which launch the compare bus
and the address from the same root. The plan targets apply to the tree before the detailed
route, judged on the global route's parasitics of the clock nets (``make
clock-report-global-route``), and leave room for the detailed route and the ECO.

==========  ================  ===========  ==========  ===========
Clock       Insertion limit   Plan target  Skew limit  Plan target
==========  ================  ===========  ==========  ===========
clk_pat     3.5 ns            3.2 ns       0.6 ns      0.4 ns
clk_drain   4.0 ns            3.2 ns       0.6 ns      0.4 ns
hclk        4.0 ns            3.2 ns       0.6 ns      0.4 ns
==========  ================  ===========  ==========  ===========

Insertion and skew are measured at ss over registers and macro clock pins by the project's clock
report: on the routed block with extracted parasitics for the limits, and at the global route for
the plan targets. At the global route the second release 1.1 attempt read clk_pat 3.153 ns and
0.479 ns, clk_drain 2.988 ns and 0.144 ns, and hclk 2.966 ns and 0.132 ns (runs record *Release
1.1, first attempts*). clk_pat's skew comes from the FIFO entries behind their clock gates, the
earliest sinks, against the read-data registers of tile 0. Routed and extracted, release 1.1
read clk_pat 3.304 ns and 0.558 ns, clk_drain 2.986 ns and 0.252 ns, and hclk 3.000 ns and
0.169 ns (runs record *Release 1.1: make signoff from a clean checkout*). Release 1.2, with the
spare flops among the sinks, reads clk_pat 3.165 ns and 0.533 ns at the global route, and
routed and extracted clk_pat 3.185 ns and 0.483 ns, clk_drain 3.083 ns and 0.385 ns, and hclk
3.014 ns and 0.209 ns (runs record *Release 1.2: spare cells and repeatable builds*), where the
ECO delayed no leaf. The ECO gives a clk_pat
or hclk buffer leaf whose earliest register arrives more than 0.30 ns ahead of its clock's mean at
ss (with the late derate) the clock or delay buffer that brings its registers nearest that mean,
as long as the slew at their clock pins stays within 0.21 ns at ss; in release 1.1 it gave seven
clk_pat leaves of one parent (``clk_pat_leaf16_259`` to ``_266``) a ``clkdlybuf4s25_2`` or
``clkdlybuf4s18_2``.

Hold budgets
~~~~~~~~~~~~

Hold must be met at ss, tt and ff (1.95 V, -40 C) in both modes, with 50 ps of hold uncertainty.
At the SRAM inputs a further 100 ps of hold slack is kept at ff, because the macro's hold figure
(-0.056 ns) is characterized at typical only. Cells added for hold may take at most 8% of the
standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - Area
   * - Budget, 8% of 0.51 mm²
     - 0.041 mm²
   * - SRAM inputs driven straight from registers (``addr0``, ``addr1``, ``csb1``, about 190
       pins), one ``dlygate4sd3_1`` each at most
     - 0.002 mm²
   * - Inputs with a zero minimum delay (84 bits), one delay cell each
     - 0.001 mm²
   * - Scan paths between neighbouring flops
     - not estimated

The budget is about 4,000 ``dlygate4sd3_1`` cells of 10.0 um². Scan paths from one flop's Q to
the next flop's scan input have almost no logic and take most of the hold cells wherever the two
flops sit on different clock leaves. Stitching by location keeps neighbours on one leaf where
possible. Hold slack at tt and the hold-cell share are also reported by a script of the project,
as the requirements ask (section Exit criteria).

Hold and clock skew
~~~~~~~~~~~~~~~~~~~

In this block hold comes mostly from skew on the parts of the launch and capture clock paths that
are not shared. Data paths into the SRAMs and along scan chains are short, and the difference in
clock arrival decides the check. On-chip variation acts independently on the two non-common
branches, and a corner-based analysis can only cover it with a derate (Variations, Margins, &
Statistics, the sections on device OCV correlations and on hold derate reduction). Common path
pessimism removal takes the derate off the shared part, so the derate's share of a hold check
scales with the length of the branches below the split point.

With 3.0 ns of insertion, a split at the root puts up to 2 x 3.0 x 5% = 0.30 ns of derate into a
hold check. A split at a tile's parent buffer, with leaves of about 0.4 ns (estimate), puts in
2 x 0.4 x 5% = 0.04 ns. When a hold miss is analysed, its slack is split into the nominal skew,
the derate on the non-common clock paths and the data delay. A miss that lies within the derate
share points to a late split in the tree, which is cured by moving the split point rather than
by adding delay cells. The sign-off derates are not relaxed, and each miss is closed in the end.

Hold analysis
~~~~~~~~~~~~~

The hold analysis (``scripts/hold_analysis.tcl``, run by ``make hold-analysis``) separates real
hold violations from the pessimism of the flat derate. It times the routed layout with
parasitics extracted in the session, at ff and tt in both modes, one corner and mode per
session, under the sign-off constraints as they stand. It takes every hold and removal check
within 0.2 ns of a miss and every check behind a cell that hold repair added (the repair records
of the clock tree, global route and ECO stages), and splits each check into the terms below. The
terms add up to the timer's own slack within 0.1 ps, and the script stops where they do not.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Term
     - Content
   * - Data path
     - launch clock pin to endpoint, without derate
   * - Shared clock path
     - clock port to the last pin that both clock paths pass, without derate. Its derate comes
       back as the pessimism removal credit.
   * - Launch and capture branches (L, C)
     - the non-shared clock paths, without derate
   * - Flat derate
     - 5% early on the launch branch and the data path (10% on SRAM cell arcs) and 5% late on
       the capture branch, read from the SDC
   * - Uncertainty and library check
     - 50 ps, and the cell's hold or removal time

The slack is then taken a second time with an allowance in place of the flat derate on the two
branches. The allowance is built from *Variations, Margins, & Statistics*. Its section Device OCV
Correlations and Sensitivities shows uncorrelated variation skewing the non-common paths, and its
section Interconnect Model vs Reality shows metal layers varying independently and gives the skew
of its metal-layer test case as a three-sigma percentage. Its section Hold Derate Reduction gives
the skew that statistical timing measures, 3 to 5% from random device variation and 0 to 3% from
non-correlated metal layers and global variation, and its section What about Voltage? adds up to 5%
of hold derate for skew from IR drop. All three figures are read the same way, as three-sigma skew
between two branches in percent of the branch delay, and the top of each range is used, because an
endpoint may only be called pessimism when it holds against the worst case the reference allows.

* Device and metal variation are independent, so they add in quadrature to
  √(5² + 3²) = 5.83%. On branches of unequal length the random skew follows their quadratic
  mean, 0.0583 × √((L² + C²) / 2).
* IR drop is spatially correlated and is not averaged out, so its 5% is added in full. It hurts
  hold where it delays the capture branch, 0.05 × C.
* The allowance is therefore 0.0583 × √((L² + C²) / 2) + 0.05 × C, against 0.05 × (L + C) for
  the flat derate.

For equal branches the allowance is 10.8% of the branch delay and the flat derate 10.0%. The
allowance is smaller only where the capture branch is shorter than 0.69 times the launch branch.
On this block the flat derate therefore holds little pessimism on the clock paths, and the
allowance costs slack at most endpoints. The reference's figures come from a 65 nm process, and
the block's own static IR drop (0.47%, estimate, sign-off run of the routed layout) lies far below
the drop behind the 5% figure. Neither is scaled down, which keeps the allowance on the safe side.

Each endpoint is a real violation when its slack is negative under both, pessimism when it is
negative under the flat derate only, and met otherwise. Met endpoints that are negative under
the allowance alone are counted apart. A port check counts from the mean clock arrival at a
reference register, whose clock path stands for the outside clock. The timer takes no pessimism
off that path and the reference gives no figure for it, so port checks keep the flat derate in
both columns. The allowance serves this classification only. The sign-off derates, the 50 ps of
uncertainty and every hold cell stay as they are.

The script also lists each scan chain hop between clock domains in shift mode with the latency
difference of the two trees and its hold slack, and the hold slack at every SRAM input at ff in
the functional mode with the 100 ps margin of the typical-only view, as an estimate. It fails on
a real violation, on an SRAM input below the margin, on a hop with negative slack, and on any
missing file, report line or term. ``make hold-analysis-bad`` delays the capture clock of one
tile register by four delay cells and gives the script a record with a truncated line. It
succeeds only when the script fails on both.

Results on the routed layout of commit ``72ca749`` (runs record *ECO repair of the routed
layout*), from ``make hold-analysis``:

=============  =========  ==========  ============  ====  =========  =====  =========  ===============
Mode, corner   Analysed   Within      Behind hold   Real  Pessimism  Met    Worst,     Worst,
                          0.2 ns      cells                                 flat (ns)  allowance (ns)
=============  =========  ==========  ============  ====  =========  =====  =========  ===============
func, ff       9,236      7,752       969           0     0          9,236  +0.017     +0.006
shift, ff      9,121      7,806       1,315         0     0          9,121  +0.017     +0.006
func, tt       1,220      251         969           0     0          1,220  +0.065     +0.048
shift, tt      1,571      256         1,315         0     0          1,571  +0.065     +0.048
=============  =========  ==========  ============  ====  =========  =====  =========  ===============

The records list 942 cells, of which 919 are hold cells, all still in the layout. The other 23
were added by slew and setup repair in the ECO stage and are left out. The functional run at ff
includes the 516 SRAM inputs that are not tied to a constant. No endpoint is negative under
either derate, and none under the allowance alone. The worst check in all four runs ends at
``g_tile[4].u_tile.e3_addr[4]`` D. At ff it has 0.213 ns of data path and shares only the
clk_pat port and root (0.249 ns), because the launch and capture registers hang on different
trunk branches. Its branches of 1.095 and 1.160 ns carry 0.113 ns of flat derate, and the
allowance there is 0.124 ns. Run with the sign-off run's own parasitics at ff
(``HOLD_ANALYSIS_SPEF``), whose extraction sets its own via resistances, the same check gives
+0.014 ns, the sign-off figure, and +0.003 ns under the allowance.

SRAM inputs at ff in the functional mode, 100 ps margin (estimate):

====================================  ===============  =============  ====================
Macro                                 Worst input      Slack (ns)     With margin (ns)
====================================  ===============  =============  ====================
``g_tile[0]``                         ``addr1[5]``     0.285          0.185
``g_tile[1]``                         ``addr1[7]``     0.174          0.074
``g_tile[2]``                         ``addr1[5]``     0.229          0.129
``g_tile[3]``                         ``addr1[2]``     0.202          0.102
``g_tile[4]``                         ``addr1[3]``     0.237          0.137
``g_tile[5]``                         ``addr1[1]``     0.282          0.182
``g_tile[6]``                         ``addr1[0]``     0.321          0.221
``g_tile[7]``                         ``addr1[1]``     0.292          0.192
``u_record_buffer.u_ram_high``        ``din0[12]``     0.310          0.210
``u_record_buffer.u_ram_low``         ``addr1[2]``     0.255          0.155
====================================  ===============  =============  ====================

The 50 inputs tied to a constant (``wmask0`` and ``web0`` of each macro) have no check.

Scan chain hops at ff. The latency difference is the capture tree less the launch tree, taken
as the midpoint of early and late arrival, once as the mean over each domain's chain registers
and once at the hop's own clock pins (the latch's ``GATE_N`` against the next register's
``CLK``).

=====  ======================================  ==========  ==========  ==========  ============
Chain  Hop                                     Tree means  At the hop  Into the    Out of the
                                               (ns)        (ns)        latch (ns)  latch (ns)
=====  ======================================  ==========  ==========  ==========  ============
0      hclk to clk_drain, ``scan_lockup_0_0``  -0.144      +0.029      +0.300      +20.213
1      clk_drain to clk_pat,                   +0.037      +0.134      +0.147      +20.465
       ``scan_lockup_1_0``
=====  ======================================  ==========  ==========  ==========  ============

The chain listing has no other hop between domains. The latch opens on the falling edge, so the
check out of it has half the 40 ns period in hand. The check into it is a same-edge check within
the launching tree. In chain 0 the latch shares the leaf of the register before it, but in chain
1 each of the two clock paths has 0.88 ns of its own, which makes that check the smallest of the
four.

The analysis was not run at ss, where the sign-off run found 0.320 ns of hold slack. The hops
from ``scan_in`` and into ``scan_out`` are port checks and are not listed as hops.

Results on the closure layout of commit ``daa908b`` (runs record *Closure pass, routed*), from
the ``make hold-analysis`` of its ``make signoff``:

=============  =========  ==========  ============  ====  =========  =====  =========  ===============
Mode, corner   Analysed   Within      Behind hold   Real  Pessimism  Met    Worst,     Worst,
                          0.2 ns      cells                                 flat (ns)  allowance (ns)
=============  =========  ==========  ============  ====  =========  =====  =========  ===============
func, ff       8,296      6,949       857           4     0          8,292  -0.014     -0.026
shift, ff      7,929      7,069       874           4     0          7,925  -0.014     -0.026
func, tt       1,193      343         857           0     0          1,193  +0.019     -0.002
shift, tt      1,221      354         874           0     0          1,221  +0.019     -0.002
=============  =========  ==========  ============  ====  =========  =====  =========  ===============

The records list 457 cells, of which 456 are hold cells. The four real violations at ff are the
scan-data inputs of ``g_site[0]`` FIFO entries (worst ``g_entry[9].stored[1]`` SCD), launched
from another site's FIFO: 0.216 ns of data path, 0.977 and 1.107 ns of non-shared launch and
capture clock path. Sign-off's worst hold endpoint at ff is the same input, at -0.037 ns. Three further endpoints at
ff and one at tt are negative under the allowance alone and met under the flat derate, so they
are classed as met. SRAM inputs at ff keep +0.064 ns with the 100 ps margin (``g_tile[2]``
``csb1``, an estimate), and the two scan hops +0.292 and +0.276 ns into their latches.

Results on the release 1.2 layout (runs record *Release 1.2: spare cells and repeatable
builds*), from the ``make hold-analysis`` of its ``make signoff``:

=============  =========  ==========  ============  ====  =========  =====  =========  ===============
Mode, corner   Analysed   Within      Behind hold   Real  Pessimism  Met    Worst,     Worst,
                          0.2 ns      cells                                 flat (ns)  allowance (ns)
=============  =========  ==========  ============  ====  =========  =====  =========  ===============
func, ff       7,559      6,618       436           0     0          7,559  +0.051     +0.042
shift, ff      6,094      5,671       423           0     0          6,094  +0.054     +0.044
func, tt       556        120         436           0     0          556    +0.127     +0.113
shift, tt      487        64          423           0     0          487    +0.129     +0.118
=============  =========  ==========  ============  ====  =========  =====  =========  ===============

The records list 309 hold cells, all still in the layout (the analysis leaves out 24 listed cells
of other repairs), and the spare cells are not among them. No endpoint is negative under either
derate or under the allowance alone. The worst check at ff in the functional mode is
``g_tile[3].u_tile.e4_fail[25]`` D, +0.051 ns under the flat derate (0.216 ns of data path,
0.212 ns of shared clock path, 0.892 and 0.946 ns of non-shared launch and capture path) and
+0.042 ns under the allowance. In shift at ff it is ``g_site[0].u_fifo.g_entry[5].stored[27]``
SCD (+0.054 and +0.044 ns). At tt the worst are ``g_tile[1].u_tile.e4_fail[24]`` D (func,
+0.127 ns) and ``g_tile[0].u_tile.read_word_q[17]`` SCD (shift, +0.129 ns). Sign-off's worst
hold at ff is +0.051 ns (func) and +0.054 ns (shift).

SRAM inputs at ff in the functional mode, 100 ps margin (estimate):

====================================  ===============  =============  ====================
Macro                                 Worst input      Slack (ns)     With margin (ns)
====================================  ===============  =============  ====================
``g_tile[0]``                         ``addr1[7]``     0.314          0.214
``g_tile[1]``                         ``addr1[7]``     0.378          0.278
``g_tile[2]``                         ``addr1[6]``     0.206          0.106
``g_tile[3]``                         ``addr1[6]``     0.264          0.164
``g_tile[4]``                         ``addr0[4]``     0.191          0.091
``g_tile[5]``                         ``addr1[1]``     0.225          0.125
``g_tile[6]``                         ``addr1[1]``     0.352          0.252
``g_tile[7]``                         ``addr1[1]``     0.219          0.119
``u_record_buffer.u_ram_high``        ``addr1[0]``     0.279          0.179
``u_record_buffer.u_ram_low``         ``addr1[1]``     0.341          0.241
====================================  ===============  =============  ====================

Scan chain hops at ff, in the same form as above:

=====  ======================================  ==========  ==========  ==========  ============
Chain  Hop                                     Tree means  At the hop  Into the    Out of the
                                               (ns)        (ns)        latch (ns)  latch (ns)
=====  ======================================  ==========  ==========  ==========  ============
0      hclk to clk_drain, ``scan_lockup_0_0``  -0.010      -0.007      +0.244      +20.412
1      clk_drain to clk_pat,                   +0.074      +0.089      +0.286      +20.322
       ``scan_lockup_1_0``
=====  ======================================  ==========  ==========  ==========  ============

At tt the hops read +0.407 and +0.479 ns into their latches. The analysis was not run at ss,
where the sign-off run found +0.338 ns of hold slack in both modes.

Floorplan
---------

Outline
~~~~~~~

Utilization counts standard cells (scan flops and taps included) and macros over the core, at
global placement. The target is 46% with an outline of 1.2:1, wide to tall.

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Item
     - Value
   * - Bitmap macros, 8 x 683.1 x 416.54 um
     - 2.276 mm²
   * - Record macros, 2 x 479.78 x 397.5 um
     - 0.381 mm²
   * - Macros
     - 2.658 mm²
   * - Standard cells after scan replacement, estimate (11,000 scan flops at 28 um² and 27,000
       other cells at 7.4 um²)
     - 0.51 mm²
   * - Taps, estimate (about 57,000 ``tapvpwrvgnd_1`` of 1.25 um², one per 28 um of row)
     - 0.07 mm²
   * - Core at 46%, (2.658 + 0.51 + 0.07) / 0.46
     - 7.04 mm²
   * - Core at 1.2:1
     - 2,907 x 2,423 um

The outline was fixed at RTL freeze from the measured area: die 2,921.0 x 2,439.84 um
(7,126,773 um²), core 2,900.76 x 2,418.08 um, 10.12 um in from the die edge on the east and west
and 10.88 um on the north and south. The floorplan keeps these corners as constants, so a later
netlist moves only the utilization. The netlist with the FIFO output stages and the registered
AHB read data gives 46.29% at global placement (589,034 um² of cells and taps, floorplan check of
the closure placement, 2026-12-21).

With these figures the standard cells fill only about 13% of the area left free by the macros.
The zones below therefore serve wire length and clock structure rather than congestion.

Zones
~~~~~

Coordinates are in um from the lower left corner of the core. Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Zone
     - Place
     - Contents
   * - West band
     - x 0 to 300
     - compare pins, each site's ``flu_capture`` at the height of its tile row, ``flu_align``
       at mid-height
   * - Tile array
     - x 300 to 1,906, y 250 to 2,276
     - two columns (even and odd tiles) by four rows (site 0 north), 120 um channels between
       rows and a 240 um channel between the columns, each tile's pipeline beside the pins of
       its macro
   * - Record band
     - x 1,906 to 2,350
     - each site's record builder and FIFO at its row's height; the arbiter and the five
       output stages at mid-height, their flops seeded in a 320 x 200 um block 30 um west of the
       record macros and held there during global placement
   * - Record macros
     - x 2,350 to 2,830, y 754 to 1,669
     - the two buffer macros stacked at mid-height with a 120 um channel between them
   * - East strip
     - x 2,830 to 2,907
     - drain read pipeline, skid buffer and drain pins
   * - South band
     - y 0 to 250
     - AHB slave and registers, pattern side of ``u_regs``, scan ports

The tile rows lie at y 250 to 666.5 (site 3), 786.5 to 1,203.1 (site 2), 1,323.1 to 1,739.6
(site 1) and 1,859.6 to 2,276.2 (site 0). The columns lie at x 300 to 983.0 and 1,223.1 to
1,906.2. The column channel is centred at x 1,103.1.

The column channel was 120 um wide in the first floorplan, as wide as the row channels. It
carries the port-1 pins of all eight tiles, the clk_pat trunk and the traffic between the two
tile columns, and on the release 1.0 layout it held all of the global route's overflow; clock
nets that crossed it detoured round whole tiles, at two to seven times their span. The west band
was the sparsest zone, so it gave 120 um to the channel.

Fit
~~~

The tile macros have pins on all four edges. No macro may lie flush with the core edge, and each
macro edge keeps at least 60 um to it. A shorter gap would also hold rows too short for taps.

* Height of the tile array: 250 + 4 x 416.54 + 3 x 120 = 2,276.2 um, which leaves 146.8 um to
  the north edge of the core (2,336.2 um with the 60 um clearance, against 2,423 um).
* Width to the record band: 300 + 2 x 683.1 + 240 = 1,906.2 um.
* Record macros: 2,350 + 479.78 = 2,829.8 um, which leaves 77.2 um to the east edge.
* Record stack: 2 x 397.5 + 120 = 915 um, centred at y 1,211.5.

The earlier floorplan used a 260 um south band and 140 um channels. It needed
260 + 4 x 416.54 + 3 x 140 + 60 = 2,406 um against a core height of 2,396 um, which left site 0's
read pins facing a 50 um strip.

Macro placement
~~~~~~~~~~~~~~~

The bitmap macro has its port-0 pins on the west edge and the west half of the south edge, and
its port-1 pins on the north edge, the east edge and the east end of the south edge. Tiles in the
west column are placed in R0 and tiles in the east column in MY, mirror images about the column
channel. The port-1 side of each tile, with ``clk1``, ``csb1`` and most of ``addr1``, then faces
the column channel and the clk_pat trunk. The port-0 side faces the west band in the west column
and the record band in the east column.

The record macros are mirrored, never rotated. The south macro (``u_ram_low``) is placed in R0
and the north macro (``u_ram_high``) in MX, so that both ``dout1`` edges face the channel between
them, which opens east onto the drain registers. The write port's pins lie on the outer edges,
with ``csb0`` at the outer end of the west edge.

Macros are placed on the manufacturing grid with their top edges on the routing grid. The
channels between macros carry soft placement blockages at their mouths so that the placer cannot
fill them.

Pins
~~~~

=====  =============================================================================  =====
Edge   Pins                                                                           Count
=====  =============================================================================  =====
West   ``cmp_valid``, ``cmp_data``, each site's 65 pins at its tile row's height       260
North  ``pg_addr``, ``pg_start``, ``clk_pat`` and ``rst_pat_n`` above the column       33
       channel (x about 1,103)
East   ``drain_valid``, ``drain_data``, ``drain_ready``, ``clk_drain``,               68
       ``rst_drain_n``, beside the record macros
South  AHB (86), ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``,       122
       ``scan_out``
=====  =============================================================================  =====

Signals are routed on met1 to met5.

SRAM pins
~~~~~~~~~

The kit's SRAM abstracts give their input pins no antenna gate area, so a router and a checker
that read them would see no gate behind a long net into an SRAM. The flow's run-time copy of each
abstract gives every input pin an ``ANTENNAGATEAREA`` of 0.06 um², the gate area of a small
input stage, so that antenna repair treats these pins like any other gate. With so small a gate,
a few hundred microns of met3 or met4 already break the side-area rule, and on the first routed
layout two address inputs still did after three rounds of diodes. Every SRAM input whose driver
lies more than 100 um away therefore gets a ``buf_4`` beside the pin during placement, and so
does every read-data output with a load that far away. The long net then ends on a standard
cell, whose diodes and slew repair work as usual, and the SRAM pin sees a short net with a
sharp edge.

Clock trees
-----------

The flow builds the trees itself on the floorplan (``flow/cts.tcl``) instead of clustering the
sinks by count. The clk_pat pin lies on the north edge above the column channel, and the tree
follows the channels: a spine down the column channel, ribs along the row channels and the north
and south strips, and branches inside one channel segment or band each.

.. list-table:: clk_pat tree
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Cell
     - Place and load
   * - root
     - ``clkinv_16``
     - at the pin; drives the spine
   * - spine taps
     - ``clkbuf_16``
     - on the spine at each of five levels (south strip, three row channels, north strip), one
       for each segment (west band and west column, east column, record band) and one more for
       the segment's clock gates; each drives the rib of its level and segment
   * - branch
     - ``clkinv_16`` (``clkinv_8`` for gates)
     - one for the registers of each level and segment, one for each group of up to 12 clock gates, and one
       leaf for each macro clock pin with the registers that launch into its port or capture
       from it; placed at the centre of its load, a repeater halfway when that lies more than
       1.5 mm from the tap
   * - clusters
     - ``clkbuf_16``
     - at most 24 registers within 80 um, joined eight to a buffer upward until the branch
       drives no more than eight
   * - gated subtree
     - ``sdlclkp_4``, ``clkbuf_16``
     - each FIFO entry's gate, a buffer beside it, and its 64 flops in clusters

Every sink passes an even number of inverters, which the flow checks. An inverter drives the
spine's 0.6 pF with a sharper edge than a buffer of its size. The spine, the taps' nets and the
root net are routed with double width and spacing on met4 and met5, and all clock nets above the
leaves on met3 to met5.

Each tile has two leaves, one for ``clk0`` and the registers around port 0 (south and outer
edges), one for ``clk1`` and the registers around port 1 (north and column edges). The two
leaves lie on opposite sides of the macro, and each takes the tap of its own channel. The first
floorplans joined them at a parent buffer, so that the two leaves shared one more cell, but the
parent's net then ran round the macro (1,090 to 1,525 um over spans of 480 to 510 um at the
global route) and carried the latest arrivals of the tree. Hold at the macro inputs is checked
within one leaf either way, since the registers that launch into a port hang on that port's
leaf.

The branches are balanced to the latest one with ``clkbuf_4`` delay buffers ahead of the branch
cell, and the last delay buffer of each branch is then sized between ``clkbuf_2`` and
``clkbuf_16``, or taken out, toward the target, because one buffer moves a branch by 0.25 to
0.4 ns. The latencies are measured on the global router's routes of the clock nets, which show
their turns round the macros; on the release 1.0 layout the branches read within 0.22 ns of each
other on placement estimates and 0.64 ns apart on the global route. The three clocks share one
target. Shift mode no longer needs that, since hold at the scan flops' D pins is out of its
timing and only the two lockup-latch hops cross trees, with half a shift period. The trees stay
balanced to one target all the same, because the chip's clock roots are balanced against the
block's insertion delay (clk_pat against the pattern generator and comparators) and the port
budgets count from each tree's mean: one target keeps the three means within 0.16 ns of each
other at ss in release 1.2 (2.963, 2.812 and 2.918 ns), so that the top balances one figure, and
it costs no buffer that the limits would not need anyway.

The clock nets are routed in the same global and detailed route as the signal nets, not ahead of
them; the flow has no step that routes a group of nets first. The balance is trimmed on the global
route's parasitics of the clock nets and, after the detailed route, by the ECO's leaf delay
buffers on extracted parasitics.

``clk_drain`` enters on the east edge beside the record macros and serves the buffer's read side
and the drain port, but also registers as far as the south band. It has a trunk of its own down
the east side, since one root buffer for its whole tree drove about 1 pF with a 1.7 ns edge on
the first routed layout. ``hclk`` enters on the south edge and serves the AHB side of ``u_regs``.

Power grid
----------

There is one supply domain, ``VDD`` and ``VSS``. Standard-cell rails run on met1, vertical straps
on met4 and horizontal straps on met5. A macro grid drops met5 straps onto the ``vccd1`` and
``vssd1`` met4 rails of each SRAM. The grid is fed at the met4 and met5 strap ends on the die
edge, where the chip grid joins the block, and the drop figure then covers the block's grid alone.
The same feed points are given to the sign-off drop analysis as its sources.

The static drop limit is 3% per rail at ss, 48 mV of 1.60 V. The macros are taken at 5 mW per
bitmap macro and 3 mW per record macro, 46 mW or 28.8 mA in all. The logic's share comes from the
workload run and is not known yet, nor is the drop. In a hierarchy the limit is shared between
the levels, because their drops add. The drop of the chip grid up to the block's feed points
comes on top of the block's figure.

Scan
----

Flops are replaced by scan flops after the floorplan, and stitched by location after global
placement into 16 chains balanced to within one flop, about 670 flops each (estimate). A load at
25 MHz then takes about 27 us. The SRAMs are in no chain.

* Each domain's flops are contiguous within a chain.
* A chain that passes from one domain to another does so through a ``sky130_fd_sc_hd__dlxtn``
  lockup latch on the launching domain's clock. The latch opens on the falling edge, which gives
  the hop half a shift period (20 ns) against the difference in tree latency.
* The stages of each synchronizer stay consecutive in their chain, so that a first stage feeds
  only its second stage. No lockup latch and no scan output follows a first stage.
* Clock gates take ``scan_en`` on their test enable.
* The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.

ECO readiness and repeatable builds
-----------------------------------

A late functional change is made in metal only, on a rebuild of the released database. The block
therefore carries spare cells, and every stage builds the same database from the same committed
inputs on any host at the pinned thread count of 8.

Spare cells are placed after scan stitching by ``flow/spares.tcl``, as fixed cells whose names
start with ``spare_``. A group holds the cells below, tied low by its own tie cell, so that no
output toggles and every output is open.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Use
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - small logic changes
   * - ``inv_2``
     - 2
     - inversions, polarity fixes
   * - ``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - selects, compares, and-or and or-and terms
   * - ``buf_8``
     - 1
     - a new net across a channel
   * - ``dlygate4sd3_1``
     - 2
     - hold delay on a new path
   * - ``diode_2``
     - 2
     - antenna repair of a new net, unconnected
   * - ``dfrtp_1``
     - 2
     - new registers, clock on the domain's tree, data and reset tied low
   * - ``conb_1``
     - 1
     - the group's tie cell

Groups are sited for each clock domain at the registers nearest the centres of the 150 um grid
squares that hold registers of the domain, chosen greedily until every register lies within
240 um (Manhattan) of a group of its domain. The 60 um between that reach and the 300 um of the
requirement is left for legalization and repair. Each tile also gets one spare flop beside each
macro clock pin, which the clock tree puts on that pin's leaf (``spare_tileN_port0_flop`` and
``spare_tileN_port1_flop``), so that a new register launching into a macro input sees the same
non-common clock path as the existing ones. The spare flops are plain reset flops outside the scan
chains, so a register added in one of them is not scanned. Their clock pins join the tree as
ordinary sinks, and the clock report counts them.

Spare cells other than the flops are marked dont-touch, and so are the tie nets. The flops are
held by their fixed placement only, because the tree builder reconnects every sink. The finish
adds unconnected ``diode_2`` cells in the filler area, one in the first free gap after every
200 um of every fourth row (``spare_fill_diode_N``), so that a metal-only change can mend an
antenna rule by connecting a diode. Spare cells are not hold cells and are left out of the
hold-cell share. Utilization at global placement is reported with and without them, and the 46%
target applies to the design's own cells.

``flow/spare_list.tcl`` lists every spare cell with its location, orientation, placement status,
zone and clock, and checks that every spare is fixed, that every spare flop is clocked, that every
register lies within 300 um of a spare flop of its domain and, after the tree, that each tile
clock pin's leaf holds its spare flop. Each stage from the spares on writes the listing, and the
stage fails unless it equals the listing written where the spares were placed (filler diodes
aside). ``make spares`` lists the final layout, and ``make spares-bad`` shows the check failing.

Repeatable builds rest on three rules. No script orders objects by handle, address, hash or time,
so lists are sorted by name, or by a geometric key with a name tie-break. Every stage writes the
SHA-256 of its databases, netlists, DEF, GDS and parasitics (the SPEF without its date line) into
``build/flu/reports/stage_checksums.txt``, and the GDS is written without time stamps. The
checksums of the released layout are committed in ``signoff/release_checksums.txt``, and
``make rebuild-check`` compares a rebuild with them stage by stage. A metal-only change starts
only from a rebuild that passes it.

ECO 1: drop summary bit
-----------------------

ECO 1 adds STATUS bit 18, DROPPED, to release 1.2 as a change in metal alone. DROPPED is the hclk
copy of a clk_pat flag that is set by the registered drop pulse of any site's FULL or BURST
counter and cleared with the counters by clear sticky, so that it is 1 exactly when some DROPS
count of the same snapshot is not zero. The flag is reset with the drop counters. It travels in
the status snapshot through a snapshot bit and an hclk copy bit, neither of which has a reset,
like the registers beside them. The interface specification gives the register's behaviour.

The frozen design is release 1.2, whose RTL, bench and flow stay as they are. The change is kept
in ``eco/``: patches of the RTL, model, bench and interface specification that ``make
eco-source`` applies to a copy, and the gate-level patch ``eco/drop_summary.gates``, one line for
each spare cell used with the nets of its pins. The patch takes 23 gates, 3 flops, 2 tie outputs
and 2 diodes from seven groups, and the free Q_N output of site 0's full drop register:

================  ==============  ==========================================================
Group             Clock of flops  Function
================  ==============  ==========================================================
spare_clk_pat_22  clk_pat         OR of the burst drops of sites 0, 1 and 3, with its buf_8
spare_hclk_67     (none used)     OR of the full drops of sites 2 and 3, the burst drop of
                                  site 2 and the OR from clk_pat_22, with its buf_8
spare_clk_pat_48  (none used)     buf_8 for site 0's clear sticky
spare_clk_pat_51  (none used)     buf_8 for the Q_N of site 0's full drop register
spare_clk_pat_16  clk_pat         full drops of sites 0 and 1 (site 0's from Q_N through the
                                  XOR), the flag with its clear, the snapshot bit, diodes on
                                  the long inputs from spare_hclk_67 and spare_clk_pat_51
spare_hclk_65     hclk            the copy bit behind both delay cells of the group
spare_clk_pat_35  (none used)     STATUS read data bit 18 into the read-data buffer
================  ==============  ==========================================================

The first gate of each drop input sits near the drop registers, because the registers' flops are
weak and a branch of 150 um or more breaks the 0.75 ns slew limit at ss. Site 0's full drop net
already carries a long scan route, and a branch of 85 um to the flag took it to 0.755 ns, so that
drop is taken from the register's unused Q_N, buffered in the nearest group. Gates whose pins released
met1 covers are not used. The three flops hang below free-running leaves of their clocks. They
are not scanned, so the change adds three registers outside the chains. The snapshot bit joins
the snapshot's qualified crossing under its spare name. In shift the copy bit's data passes the
two delay cells, for the hold check from the clk_pat tree to the hclk tree with the clock-port
skew that the top may add.

``make eco1`` starts from a build that passes ``make rebuild-check`` and reconnects the spare pins
on the routed database. The 51 patch nets are then routed from the DEF in a session of their
own, in which every other net is a special net with its shapes as special wires, so that no other
net moves:

- a released net that gains a load and loses none keeps its wiring, and the router adds a branch
  from its segments nearest the new load;
- a released net that loses a pin (the tie nets, and the read-data net whose buffer the new gate
  drives) keeps the li1-to-met1 via of every pin that stays, so that li1 stays as released, and is
  routed again from those vias;
- clock wires on met2 to met5 keep a 1 um keep-out, so that no patch wire runs beside a clock
  trunk and the clock tree's parasitics stay as released.

The routed patch nets are spliced back into the database, whose DEF must then give each of them
exactly the routed entry. The splice checks antennas and the met1 minimum area at the kept vias,
and the GDS and the hand-off views follow. The changed masks must be mcon, met1 to met5 and their
vias alone. ``signoff/flu_eco1.toml`` signs the change off with the locked limits, the patched
RTL and bench, and a frozen table against release 1.2 with only the patch nets excepted.
``make signoff`` signs off release 1.2 first and then ECO 1, each with its own reports.

Verification
------------

A reference model in SystemVerilog, written from the interface specification, predicts the
bitmap, the records and their order, the drop counts and the register contents. The self-checking
top-level testbench is written from the specification by someone other than the RTL's author,
compares the design with the model, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. The
twelve runs together stay under 40 seconds, because gate-level simulation and mutants repeat
them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained four-site traffic that measures vectors per site per cycle (at least 1.0) and
       gives the activity for power
   * - ``test=random``
     - random vectors, masks, addresses and cell sizes, back-to-back fails to one word
   * - ``test=delays``
     - address alignment at delays 0, 1, 31 and 32
   * - ``test=buffer_full``
     - ``drain_ready`` held low until the buffer fills, buffer-full drop counts
   * - ``test=burst``
     - four-site burst of new bits at the chosen depth, burst drop counts and the cycle of the
       first drop
   * - ``test=sweep``
     - dump, clear, and dump and clear, with fails in each pipeline stage and record builder at
       disarm, record decode by the lane mask
   * - ``test=reset_pat``
     - ``rst_pat_n`` alone in mid-traffic, during a sweep and with a record offered and
       ``drain_ready`` low, arm without apply, an access in the first cycle after release
   * - ``test=reset_drain``
     - ``rst_drain_n`` alone in mid-traffic and during a dump-and-clear
   * - ``test=reset_ahb``
     - ``hresetn`` during an apply and after an arm, a NONSEQ write in the first cycle after
       release
   * - ``test=commands``
     - back-to-back commands, commands while busy, each refusal, status read in the cycle after
       each write
   * - ``test=config``
     - configuration written during an apply, read-back of the applied set, writes while armed
   * - ``test=review``
     - the failing cases of the design review that need a cycle-exact sequence, each replayed
       as written

Mutants run from the first landing whose testbench passes, and coverage from RTL freeze on. A
bounded SymbiYosys proof covers the tile merge, in which the bitmap must stay equal to a reference
under any sequence of addresses, operations and sweep accesses.

Three drawn mutants survive the testbench. Each was analysed, and none is answered by a test:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``u_arbiter.after_last[4]`` stuck at 0 (round-robin mask, the sweep's bit)
     - The grant differs only when a dump record and a fail record wait together. The sweep
       starts only with capture disarmed, the pipelines idle and every FIFO empty, and arm is
       refused while a sweep runs, so the two never wait together. This rests on that argument and
       on a monitor in the twelve runs (no overlap in about 80,000 cycles with dump records
       waiting), not on a proof.
   * - tile 5 loads ``e2_dump`` in every cycle
     - The flag is used only with its stage's valid bit, which is set only after a cycle in which
       the original design loads the same value, so no output changes. A 12-cycle bounded check
       of the tile alone found no difference; an unbounded proof was not completed.
   * - ``drain_started_q`` condition inverted (status refresh after an hclk reset)
     - The first RECORDS_DRAINED copy after ``hresetn`` is requested after one zero reading of
       the acknowledge instead of two, and reads non-zero one hclk cycle sooner. The
       specification gives the copies' maximum age and no earliest refresh time, so a test from
       the specification cannot tell the two apart.

After a pattern reset the bench accepts a record's cycle count one above or below the model's
until the next paired ``pg_start``, so no test checks the count's origin after a reset that the
interface specification states (section Address alignment).

The project's scripts cover what the sign-off command does not measure. Each fails when its
input, its tool or a report section is missing.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Script
     - Checks
     - Runs
   * - Floorplan and scan check
     - utilization at global placement, macro clearances and channels, keep-outs, pin sides,
       macro orientation, chains, routing layers
     - CI
   * - Clock report
     - insertion and skew per domain at ss, clock-pin slew at the macros at tt, hold at the SRAM
       inputs at ff against 100 ps
     - ``make signoff``
   * - Hold report
     - hold slack at tt, area share of hold cells against 8%
     - ``make signoff``
   * - Scan shift simulation
     - a pattern shifted through every chain of the final netlist
     - ``make signoff``
   * - Reset simulation
     - four-state simulation (Icarus) in which no control output is unknown after reset
     - ``make signoff``
   * - Spare listing
     - every spare fixed and clocked, every register within 300 um of a spare flop of its clock,
       a spare flop behind each tile leaf, the listing unchanged after every stage
     - every stage, ``make signoff``
   * - Rebuild check
     - the stage checksums of a rebuild against ``signoff/release_checksums.txt``
     - ``make rebuild-check``

Sign-off is the ``signoff`` command with ``signoff/flu.toml``, at ss, tt and ff in both modes. CI
runs its lock, design and bench checks, adds mutants once the testbench passes and coverage from
RTL freeze on, and runs the flow through global placement, ``signoff run --early`` on the placed
database and the floorplan and scan check. ``make signoff`` rebuilds the block
from a clean checkout to GDS and runs the command and the scripts above. The block is signed off
when one such run gives SIGNOFF PASS and the scripts pass.
