--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -268,6 +268,12 @@
 
 A drop in the same cycle as the clear sticky command leaves its counter at 1.
 
+STATUS.DROPPED, added in release 1.3, tells from STATUS alone whether any record has been lost. It
+is set at the clk_pat edge at which a drop increments any FULL or BURST counter of any site. The clear
+sticky command clears it in the cycle in which it clears the counters, and a pattern reset clears it.
+A drop in the cycle of the clear leaves DROPPED set, as it leaves its counter at 1. DROPPED is 1
+exactly when some DROPS count of the same status snapshot is not zero. Writes to it are ignored.
+
 The FIFO passes records to its stage against credits. It holds two credits after a pattern reset.
 In a cycle that starts with a record in the FIFO and at least one credit, the oldest record moves
 into the stage at the end of the cycle and one credit is spent.
@@ -465,11 +471,15 @@
      - ABORTED
      - sticky, write 1 to clear: a command was aborted by a pattern reset, or a sweep by a
        pattern or drain reset
+   * - 18
+     - DROPPED
+     - read-only, from release 1.3: a record has been dropped since the last clear sticky command
+       or pattern reset
 
 Status delay
 ~~~~~~~~~~~~
 
-ARMED, CONFIGURED, SWEEPING and every read-only register other than ID are copies of
+ARMED, CONFIGURED, SWEEPING, DROPPED and every read-only register other than ID are copies of
 pattern-domain or drain-domain values, refreshed continuously by a handshake. A read returns a
 value that the source held at most 400 ns before the end of the read's first data-phase cycle,
 where the read data is registered, and every bit of one register comes from the same instant.
@@ -484,9 +494,9 @@
 so a STATUS read in the next transfer shows the command as busy. The command crosses to the
 pattern domain, acts there, and is acknowledged. BUSY clears once the acknowledge has reached hclk,
 the handshake has returned to idle and a status refresh requested after the acknowledge has been
-sampled, so that ARMED, CONFIGURED, SWEEPING and the applied set already show the command's effect
-when BUSY reads 0. This takes at most 600 ns, and for a sweep the whole sweep. Only one command is
-in flight at a time, so commands act in the order written.
+sampled, so that ARMED, CONFIGURED, SWEEPING, DROPPED and the applied set already show the command's
+effect when BUSY reads 0. This takes at most 600 ns, and for a sweep the whole sweep. Only one
+command is in flight at a time, so commands act in the order written.
 
 .. list-table::
    :header-rows: 1
@@ -511,8 +521,8 @@
      - sweeps all eight tiles (below)
      - capture is armed, or a sweep is still running (possible only after an hclk reset)
    * - clear sticky
-     - clears the sticky pins and both drop counters of every site; a fail or drop in the same
-       cycle is still counted
+     - clears the sticky pins and both drop counters of every site, and DROPPED; a fail or drop in
+       the same cycle is still counted
      - never
 
 A refused command is acknowledged as usual, so BUSY clears, and REFUSED is set. Apply copies a
@@ -552,8 +562,8 @@
      - Everything on clk_pat returns to its reset state: capture is disarmed, CONFIGURED is
        cleared, the applied set returns to its defaults (masks 0, delay 0, cell fields 0), the
        vectors in the pipelines and the records in the FIFOs and output stages are discarded,
-       each FIFO gets back its two credits, the sticky pins, drop counters, cycle counter and
-       RECORDS_WRITTEN are cleared, and a running sweep is aborted.
+       each FIFO gets back its two credits, the sticky pins, drop counters, DROPPED, cycle counter
+       and RECORDS_WRITTEN are cleared, and a running sweep is aborted.
        The bitmap contents become undefined. The record buffer is emptied on both sides. A record
        already offered on the drain port stays offered until taken. Records taken while
        ``rst_pat_n`` is asserted can still come from before the reset, and at most one record from
@@ -613,3 +623,5 @@
      - the sweep waits, nothing is dropped
    * - STATUS W1C write and a new refusal in the same cycle
      - the bit stays set
+   * - a drop in the cycle of clear sticky
+     - the drop counter reads 1 and DROPPED stays set
