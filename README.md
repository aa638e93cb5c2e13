# Katowice-FLU

Katowice-FLU is the fail capture and logging unit of a memory tester pattern ASIC. Each cycle of
the 80 MHz pattern clock it takes a 64-bit compare result for each of four device sites, merges
the failing pin groups into per-site bitmaps held in eight 512 x 32 SRAMs by read-modify-write, and
logs a 64-bit record for every newly set bit through a 256-record dual-clock buffer (two 256 x 32
SRAMs) to a 62.5 MHz valid/ready drain port. A 50 MHz AHB-Lite slave configures it, issues
commands and dumps or clears the bitmaps. It is implemented flat in sky130hd as the level `flu`,
with a functional mode and a scan shift mode.

![placed layout](runs/flu_placed.png)

The design is **not signed off**. Every open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 vector per site per cycle | 1.000 | bench, test=workload |
| size | about 38,000 cells, 11,000 flops | 33,957 cells, 13,333 flops at synthesis (`RECORD_FIFO_DEPTH` 24) | runs/2026-12-20-synth-fifo-depth.rst |
| utilization at global placement | 46% | 46.09% | runs/2026-12-20-stitched-placement.rst |
| outline | 1.2:1, wide to tall | core 2,900.8 x 2,418.1 um | runs/2026-12-20-first-placement.rst |
| clk_pat setup at placement, ss, ideal clocks | WNS at least -0.63 ns | +0.089 ns | runs/2026-12-20-stitched-placement.rst |
| clk_drain setup at placement | within 5% of the period | +1.815 ns | runs/2026-12-20-stitched-placement.rst |
| hclk setup at placement | within 5% of the period | +0.871 ns | runs/2026-12-20-stitched-placement.rst |
| clk_pat insertion, skew | 3.5 ns, 0.6 ns | 3.874 ns, 0.542 ns (estimate from placement, not routed) | runs/2026-12-20-planned-clock-tree.rst |
| clk_drain, hclk insertion, skew | 4.0 ns, 0.6 ns | 3.683 ns, 0.220 ns; 3.708 ns, 0.174 ns, balanced to clk_pat for shift-mode hold (estimates from placement) | runs/2026-12-20-planned-clock-tree.rst |
| hold at ss, tt, ff, both modes | at least 0 | func +0.090 ns at tt; shift +0.050 ns at ff after its own repair (estimates from placement, not routed) | runs/2026-12-20-shift-hold.rst |
| hold-fix cells | at most 8% of standard-cell area | 79 cells added after the tree; the share is not yet measured by the hold report | runs/2026-12-20-planned-clock-tree.rst |
| routing layers | signals met1 to met5 | global route without overflow on met1 to met5; detailed routing not converged | runs/2026-12-20-global-route-layers.rst |
| static IR drop | 3% per rail | not measured | |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | signoff --only coverage |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | signoff --only mutants |
| scan chains | 16, balanced within one flop | 16 chains of 833 or 834 flops, shift simulation passes | make check-scan, make scan-sim |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, jq and the sky130A PDK with its SRAM
macros at `$PDK_ROOT`, and the OpenROAD flow platform files at `$FLOW_HOME`. Results go to
`build/`, which is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the tile proof and its failing copies, the four-state reset simulation, and the flow through global placement with the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, scan replacement, global placement, scan stitching and placement with repair |
| `make` | the whole flow: the above, clock trees, routing, the ECO stage, finish with GDS, and the hand-off views |
| `make signoff` | the whole flow, then `signoff run signoff/flu.toml` and the project's own reports (clock insertion and skew, hold at tt and hold-cell share, utilization, four-state simulation, scan shift simulation) |
| `make formal`, `make formal-bad` | the bounded proof of the tile merge, and the proof failing on broken copies |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation in Icarus, and its failure on a broken copy |

Each flow stage is redone when the hash of its inputs changes, so a fresh checkout reuses a
`build/` folder left by an earlier run only where nothing changed.

## Documents

The documents in `doc/` start from its index. *Katowice-FLU implementation plan* is the
specification of the implementation with its floorplan and clocking. What is seen at the ports and
registers is in *Katowice-FLU interface specification*, the review findings and their fixes in
*Design review*, and the notes for chip integration in *Katowice-FLU integration notes*. `runs/`
holds the table of runs and a record of each run that decided something.
