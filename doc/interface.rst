Katowice-FLU interface specification
====================================

Katowice-FLU captures the compare results of four device sites, merges the failing pin groups into
one bitmap per site held in SRAM, and logs a 64-bit record for every newly set bit. Records leave
through a dual-clock buffer on a valid/ready drain port. Software configures the unit, issues
commands and reads its status through a 32-bit AHB-Lite slave. This document specifies what is seen
at every port and register. The implementation plan gives the floorplan, clocking and sizing.

Ports
-----

Every input is sampled on the rising edge of its clock. Vectors are numbered so that bit 0 is the
least significant.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_pat``, ``rst_pat_n``
     - in
     - 1, 1
     -
     - Pattern clock (80 MHz) and its active-low reset
   * - ``clk_drain``, ``rst_drain_n``
     - in
     - 1, 1
     -
     - Drain clock (62.5 MHz) and its active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - AHB clock (50 MHz) and its active-low reset
   * - ``cmp_valid``
     - in
     - 4
     - clk_pat
     - Bit s marks a compare result for site s in this cycle
   * - ``cmp_data``
     - in
     - 256
     - clk_pat
     - Site s occupies bits 64s+63 to 64s, bit 16b+d is DQ d in beat b, 1 means fail
   * - ``pg_addr``
     - in
     - 30
     - clk_pat
     - {bank[2:0], row[16:0], column[9:0]} of the pattern vector
   * - ``pg_start``
     - in
     - 1
     - clk_pat
     - First cycle of a pattern, travels with ``pg_addr``
   * - ``drain_valid``
     - out
     - 1
     - clk_drain
     - A record is offered
   * - ``drain_data``
     - out
     - 64
     - clk_drain
     - The offered record
   * - ``drain_ready``
     - in
     - 1
     - clk_drain
     - The record is taken when ``drain_valid`` and ``drain_ready`` are both high at a rising edge
   * - ``ahb_hsel`` to ``ahb_hready``
     - in
     - 52
     - hclk
     - AHB-Lite slave inputs (``haddr`` is 12 bits)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chain ports, shifted by the test clock on all three clock ports

The three clocks are asynchronous to each other. ``test_mode`` bypasses the two reset
synchronizers so that the resets are controlled directly from the ports during test.
``scan_out`` is driven low until the scan chains are stitched in the layout.

Compare path
------------

Capture
~~~~~~~

For each site the pin mask removes the masked DQs in all four beats. A fail of DQ d in beat b
survives when ``cmp_data`` bit 64s+16b+d is 1 and mask bit d is 0. From the surviving fails the
capture forms:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Result
     - Definition
   * - fail word[d]
     - fail of DQ d in beat 0 or beat 1 (d = 0 to 15)
   * - fail word[16+d]
     - fail of DQ d in beat 2 or beat 3
   * - lane mask[2b+l]
     - any fail of DQ 8l to 8l+7 in beat b (l = 0, 1)
   * - sticky pins[d]
     - set by any fail of DQ d, in any beat, of a vector that is merged

A vector with ``cmp_valid[s]`` high is merged if capture is armed in the cycle after the vector
is sampled at the port. A vector whose fail word is zero is merged without effect and produces no
record.

Address alignment
~~~~~~~~~~~~~~~~~

The pattern generator issues the address up to 32 cycles ahead of the compare result. A compare
result sampled at the port in cycle c is paired with the ``pg_addr`` and ``pg_start`` sampled in
cycle c - DELAY, where DELAY (0 to 32) is the applied delay. With DELAY 0 they are sampled in the
same cycle. After a pattern reset or a change of DELAY, the first DELAY cycles pair compare
results with addresses that were sampled before the event, so a pattern should start at least 32
cycles after either.

A 32-bit cycle counter runs on every clk_pat cycle. It reads 0 for the vector paired with a
``pg_start`` of 1, whether or not any ``cmp_valid`` bit is set in that cycle, and counts up by one
for each following cycle, wrapping at 2\ :sup:`32`. After a pattern reset, until a ``pg_start`` is
paired, the vector sampled at the first clk_pat edge after the domain leaves reset reads 2. A
record carries its low 24 bits.

The cell size is programmed by three applied fields: ROW_SHIFT (0 to 17), COLUMN_SHIFT (0 to 10)
and ROW_BITS (0 to 7). The 7-bit cell index is

``cell = { (row >> ROW_SHIFT)[ROW_BITS-1:0], (column >> COLUMN_SHIFT)[6-ROW_BITS:0] }``

so ROW_BITS 0 takes all seven bits from the column and ROW_BITS 7 all seven from the row.

Bitmap tiles
~~~~~~~~~~~~

Each site owns two 512-word tiles. Tile 2s+bank[0] receives the site's vectors, at word
address {bank[2:1], cell}. Merging ORs the fail word into the bitmap word. The newly set bits are
the fail word AND NOT the bitmap word before the merge. A record is built only when they are
non-zero.

Fixed latencies in clk_pat cycles, counted from the port register:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - fail word, lane mask and aligned address registered
     - 1
   * - tile input register, drives the macro read port
     - 2
   * - macro latches the read address
     - 3
   * - read data registered, merge
     - 4
   * - macro latches the merged word on its write port
     - 5
   * - record registered in the record builder
     - 6
   * - record entered in the site FIFO
     - 7

One vector per site per cycle is merged with no stall, including back-to-back fails to the same
word. Vectors to one word that are zero, one, two or three cycles apart give the same bitmap and
records as if each vector had been merged alone in order: the second vector sees the first
vector's bits as already set.

The bitmap SRAMs are undefined after power-up and after a pattern reset. They must be cleared by a
clear or dump-and-clear sweep before use.

Records
-------

Formats
~~~~~~~

.. list-table:: Fail record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 63:62
     - site
     - 0 to 3
   * - 61:59
     - bank
     - bank[2:0] of the paired address
   * - 58:42
     - row
     - row[16:0]
   * - 41:32
     - column
     - column[9:0]
   * - 31:8
     - cycle
     - low 24 bits of the cycle count
   * - 7:0
     - lane mask
     - byte-lane mask of the vector, never zero in a fail record

.. list-table:: Dump record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 63:62
     - site
     - tile / 2
   * - 61:59
     - bank
     - {word address[8:7], tile[0]}
   * - 58:52
     - cell
     - word address[6:0]
   * - 51:40
     - zero
     -
   * - 39:8
     - word
     - the bitmap word
   * - 7:0
     - lane mask
     - always zero, which marks a dump record

Record FIFOs and drops
~~~~~~~~~~~~~~~~~~~~~~

Each site holds up to RECORD_FIFO_DEPTH records (24 in this design) in a FIFO followed by a
two-entry output stage. A record built in cycle 6 enters its FIFO at the edge that ends cycle 6.
It is dropped when the site already holds RECORD_FIFO_DEPTH records in the FIFO and the stage
together at the start of that cycle, even if one leaves in the same cycle. Each drop increments one
of two 16-bit saturating counters of the site:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Cause
   * - DROPS.FULL
     - the record buffer is full in the cycle of the drop
   * - DROPS.BURST
     - the record buffer has space, but the site's new bits have outrun the buffer's write rate

A drop in the same cycle as the clear sticky command leaves its counter at 1.

The FIFO passes records to its stage against credits. It holds two credits after a pattern reset.
In a cycle that starts with a record in the FIFO and at least one credit, the oldest record moves
into the stage at the end of the cycle and one credit is spent.

The buffer accepts one record per clk_pat cycle. An arbiter grants the oldest records of the four
stages and the sweep's dump queue in round-robin order (site 0 to 3, then the sweep), starting
after the last source granted, and with site 0 after a pattern reset. A grant is made in a cycle
only when the buffer has space in that cycle. The granted record leaves its stage at the end of
that cycle, and the credit returns to the site's FIFO at the same edge. A record entered in an
empty FIFO at the end of cycle 6 is therefore in the stage at the end of cycle 7 and can be
granted in cycle 8 at the earliest. A site that is alone in having records waiting is granted in
every cycle.

Burst bound: with the buffer not full, each site is granted once in four cycles when all four
sites have records waiting. Let four sites each produce a record in every cycle, from vector 0
on, with the arbiter's next search starting at site 0. Site s is then granted in cycles
8 + s + 4j (j = 0, 1, ...), counted from the port register of vector 0, so when the record of
vector n (n at least 3) arrives, the site holds n - floor((n + 1 - s) / 4) records. The first
record dropped is that of the first vector for which this count reaches RECORD_FIFO_DEPTH. At
depth 24 this is vector 32 for site 0 and vector 31 for sites 1, 2 and 3, so the FIFOs absorb
about 4 x RECORD_FIFO_DEPTH / 3 cycles of such a burst. After that about three of every four
records are dropped. Sites that each produce records at a fixed interval, at rates that add up to
at most one record per cycle, drop nothing while the buffer has space.

The bitmap never depends on records: it stays exact while records are dropped.

Record buffer and drain port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 256 records in its two SRAMs, written on clk_pat and read on clk_drain, and up to
four more in the drain read pipeline (three prefetched and the output register). The SRAMs count as
full in a clk_pat cycle when 256 records have been written and not yet seen as read by the pattern
side, so with ``drain_ready`` held low the buffer takes 260 records before fail records start to
wait in the FIFOs. The full flag follows the drain side by a few clk_pat cycles, so with records
being drained the exact cycle of a FULL drop depends on the phase of the two clocks. Records
leave ``drain_data`` in the order in which they were written. ``drain_valid`` stays high and
``drain_data`` stable until the record is taken. With ``drain_ready`` held high the port can
deliver one record per clk_drain cycle.

Registers
---------

Bus protocol
~~~~~~~~~~~~

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high in
its address phase. IDLE and BUSY transfers complete with OKAY and no effect. ``ahb_hsize`` and
``haddr[1:0]`` are ignored: every access is to a whole 32-bit register. Reads of unlisted addresses
return zero, and writes to them or to read-only registers are ignored, both with OKAY.

Read and write transfers complete with an OKAY response. A write completes with zero wait states
and takes effect at the end of its data phase, and a command write at the end of its address
phase.

Every read takes exactly one wait state. ``ahb_hreadyout`` and ``ahb_hresp`` are low in its first
data-phase cycle, and the read data is given with ``ahb_hreadyout`` high in the second. The read
data is registered at the end of the first data-phase cycle, so a read returns the registers'
values as they are at that point and has no side effect. The data phase of a write directly
before the read ends with the read's address phase, so the read returns the new value, whatever
the two addresses are. A read directly before a write returns the old value. ``ahb_hrdata`` is
zero in every cycle other than the second data-phase cycle of a read.

A transfer that the slave refuses gets the two-cycle ERROR response: ``ahb_hreadyout`` low and
``ahb_hresp`` high in the first data-phase cycle, both high in the second. A refused write changes
nothing, and a read whose address phase falls in the second cycle of its ERROR response takes its
one wait state like any other read. The slave refuses:

* a write to a configuration register (PIN_MASKn, DELAY, CELL) while STATUS.ARMED is set,
* a write to a command register while STATUS.BUSY is set,
* a write to CMD_APPLY while STATUS.ARMED is set.

These checks use the hclk copies of the pattern-domain status, which can lag by up to the status
delay below. The pattern domain makes the final decision on every command.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x464C_5501
   * - 0x004
     - STATUS
     - RO, W1C
     - see below
   * - 0x010 + 4s
     - PIN_MASKs
     - RW
     - [15:0] mask of site s; a 1 removes that DQ
   * - 0x020
     - DELAY
     - RW
     - [5:0] address delay, 0 to 32; a larger value of the field is stored as 32
   * - 0x024
     - CELL
     - RW
     - [4:0] ROW_SHIFT (a field value above 17 is stored as 17), [11:8] COLUMN_SHIFT (above 10
       stored as 10), [18:16] ROW_BITS
   * - 0x030 + 4s
     - APPLIED_PIN_MASKs
     - RO
     - pin mask in use by the pattern domain
   * - 0x040
     - APPLIED_DELAY
     - RO
     - delay in use
   * - 0x044
     - APPLIED_CELL
     - RO
     - cell size in use, same layout as CELL
   * - 0x050 + 4s
     - STICKY_PINSs
     - RO
     - [15:0] sticky pin-fail bits of site s
   * - 0x060 + 4s
     - DROPSs
     - RO
     - [15:0] FULL, [31:16] BURST drop counters of site s
   * - 0x070
     - RECORDS_WRITTEN
     - RO
     - records written into the buffer since the last pattern or drain reset, modulo 2\ :sup:`32`;
       a record counts one clk_pat cycle after its write
   * - 0x074
     - RECORDS_DRAINED
     - RO
     - records taken at the drain port since the last drain reset, modulo 2\ :sup:`32`
   * - 0x080
     - CMD_ARM
     - WO
     - any write issues arm
   * - 0x084
     - CMD_DISARM
     - WO
     - disarm
   * - 0x088
     - CMD_APPLY
     - WO
     - apply
   * - 0x08C
     - CMD_DUMP
     - WO
     - dump sweep
   * - 0x090
     - CMD_CLEAR
     - WO
     - clear sweep
   * - 0x094
     - CMD_DUMP_CLEAR
     - WO
     - dump-and-clear sweep
   * - 0x098
     - CMD_CLEAR_STICKY
     - WO
     - clear sticky pins and drop counters

Command registers read as zero. The data written to them is ignored. PIN_MASKn, DELAY and CELL
reset to 0.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - BUSY
     - a command is in flight, or the command channel is not yet idle after an hclk reset
   * - 3:1
     - COMMAND
     - the command in flight while BUSY: 1 arm, 2 disarm, 3 apply, 4 dump, 5 clear,
       6 dump and clear, 7 clear sticky; 0 otherwise
   * - 8
     - ARMED
     - capture is armed
   * - 9
     - CONFIGURED
     - an apply has acted since the last pattern reset
   * - 10
     - SWEEPING
     - a sweep is running in the pattern domain
   * - 16
     - REFUSED
     - sticky, write 1 to clear: the pattern domain refused a command
   * - 17
     - ABORTED
     - sticky, write 1 to clear: a command was aborted by a pattern reset, or a sweep by a
       pattern or drain reset

Status delay
~~~~~~~~~~~~

ARMED, CONFIGURED, SWEEPING and every read-only register other than ID are copies of
pattern-domain or drain-domain values, refreshed continuously by a handshake. A read returns a
value that the source held at most 400 ns before the end of the read's first data-phase cycle,
where the read data is registered, and every bit of one register comes from the same instant.
After an hclk reset they read zero until the first refresh. While the pattern or drain domain is
held in reset, its copies cannot refresh and keep the values from before the reset. They show the
reset values within 400 ns after that domain leaves reset.

Commands
--------

A write to a command register sets STATUS.BUSY and STATUS.COMMAND at the end of its address phase,
so a STATUS read in the next transfer shows the command as busy. The command crosses to the
pattern domain, acts there, and is acknowledged. BUSY clears once the acknowledge has reached hclk,
the handshake has returned to idle and a status refresh requested after the acknowledge has been
sampled, so that ARMED, CONFIGURED, SWEEPING and the applied set already show the command's effect
when BUSY reads 0. This takes at most 600 ns, and for a sweep the whole sweep. Only one command is
in flight at a time, so commands act in the order written.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Command
     - Action
     - Refused (REFUSED set, nothing done) when
   * - arm
     - capture is armed
     - no apply has acted since the last pattern reset, or a sweep is running (possible only after
       an hclk reset)
   * - disarm
     - capture is disarmed; vectors already past the capture stage complete their merge and records
     - never
   * - apply
     - the pattern domain copies PIN_MASK0 to 3, DELAY and CELL, as they were at the apply write,
       including a configuration write directly before the apply write, into the applied set,
       and sets CONFIGURED
     - capture is armed
   * - dump, clear, dump and clear
     - sweeps all eight tiles (below)
     - capture is armed, or a sweep is still running (possible only after an hclk reset)
   * - clear sticky
     - clears the sticky pins and both drop counters of every site; a fail or drop in the same
       cycle is still counted
     - never

A refused command is acknowledged as usual, so BUSY clears, and REFUSED is set. Apply copies a
transfer register that is loaded at the apply write and frozen until the acknowledge, so
configuration writes during an apply change the shadow registers only and are applied by the next
apply.

Sweep
~~~~~

A sweep reads, clears, or reads and clears every word of the eight tiles, in tile order 0 to 7 and
word address order 0 to 511 within a tile. A dump and a dump-and-clear emit exactly one dump record
per word, 4,096 in all, whatever the word holds. A clear emits none. The sweep waits to start
until capture is disarmed, the capture and tile pipelines are idle, the record builders are empty
and the four FIFOs and their output stages are empty, so every fail record of earlier vectors is
written into the buffer before the first dump record. Dump records wait for buffer space and are
never dropped.
SWEEPING is set from the command's arrival until the sweep ends. The command is acknowledged when
the sweep ends, so BUSY stays set for the whole sweep.

Resets
------

Each reset is asserted asynchronously. ``rst_pat_n`` and ``rst_drain_n`` are released inside the
block on the second rising edge of their own clock after the port rises. ``hresetn`` resets the
hclk domain directly and must be released synchronously to ``hclk``, as AHB requires. No port
accepts a transfer while the logic behind it is in reset: ``cmp_valid`` is ignored,
``drain_valid`` stays low and ``ahb_hreadyout`` stays high with no transfer taken.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_pat_n``
     - Everything on clk_pat returns to its reset state: capture is disarmed, CONFIGURED is
       cleared, the applied set returns to its defaults (masks 0, delay 0, cell fields 0), the
       vectors in the pipelines and the records in the FIFOs and output stages are discarded,
       each FIFO gets back its two credits, the sticky pins, drop counters, cycle counter and
       RECORDS_WRITTEN are cleared, and a running sweep is aborted.
       The bitmap contents become undefined. The record buffer is emptied on both sides. A record
       already offered on the drain port stays offered until taken. Records taken while
       ``rst_pat_n`` is asserted can still come from before the reset, and at most one record from
       before the reset leaves the port after its release. A command in flight whose acknowledge had not
       reached hclk is acknowledged without acting and sets ABORTED, and so does a command whose
       request is already high at the first clk_pat edge after the domain leaves reset.
       Arm is refused until the next apply.
   * - ``rst_drain_n``
     - The drain side and the record buffer on both sides are emptied, ``drain_valid`` falls and
       RECORDS_DRAINED and RECORDS_WRITTEN are cleared. Records in the buffer are discarded,
       together with a record granted in the cycle in which the reset reaches the pattern side,
       which is not counted as a drop. A
       running sweep is aborted and sets ABORTED, and a sweep that starts while the buffer's
       pattern side is still held in reset is aborted at once. While the buffer's pattern side is held in
       reset it counts as full, so the FIFOs and stages keep their records and drops count as FULL.
       Capture, the bitmap, the FIFOs and the stages are not affected. A dump-and-clear aborted
       this way leaves the words that it has swept cleared, and their dump records that have not
       been taken at the drain port are lost.
   * - ``hresetn``
     - The registers, STATUS and the status copies return to their defaults, and the command in
       flight is forgotten by hclk. The pattern domain keeps running on its applied
       configuration, and a command already taken there completes, or is aborted by a later
       reset, without setting REFUSED or ABORTED. Until the command channel is seen idle (at least
       three hclk cycles and at most 200 ns after the release), BUSY reads 1
       and command writes get ERROR. Register reads and configuration writes work from the
       first cycle after the release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - fails to one word in consecutive cycles, or 2 or 3 cycles apart
     - as if merged one after the other; the later vector's new bits exclude the earlier's
   * - a vector at disarm
     - merged if capture is armed in the cycle after the vector is sampled, otherwise ignored
   * - sweep command and the compare path
     - the sweep waits until the compare path and record path are empty; a sweep while armed is
       refused
   * - arm while a sweep runs
     - ERROR, because the sweep keeps BUSY set; refused if an hclk reset has cleared BUSY
   * - two commands back to back
     - the second gets ERROR while the first is busy; software retries after BUSY clears
   * - configuration write during an apply
     - the shadow register changes, the applied set is the one written before the apply
   * - configuration write or apply while armed
     - ERROR (hclk copy of ARMED); an apply that passes this check while the pattern domain is
       armed is refused there and sets REFUSED
   * - fail records with the buffer full
     - they wait in the FIFOs and stages, and once a site holds RECORD_FIFO_DEPTH records its new
       records are dropped and counted as FULL
   * - dump records with the buffer full
     - the sweep waits, nothing is dropped
   * - STATUS W1C write and a new refusal in the same cycle
     - the bit stays set
