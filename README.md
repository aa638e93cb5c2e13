# Katowice-FLU

Katowice-FLU is the fail capture and logging unit of a memory tester pattern ASIC. Each cycle of
the 80 MHz pattern clock it takes a 64-bit compare result for each of four device sites, merges
the failing pin groups into per-site bitmaps held in eight 512 x 32 SRAMs by read-modify-write, and
logs a 64-bit record for every newly set bit through a 256-record dual-clock buffer (two 256 x 32
SRAMs) to a 62.5 MHz valid/ready drain port. A 50 MHz AHB-Lite slave configures it, issues
commands and dumps or clears the bitmaps. It is implemented flat in sky130hd as the level `flu`,
with a functional mode and a scan shift mode.

![routed layout](runs/flu_routed.png)

The design is **not signed off**. The first full pass (routing, GDS and a whole sign-off run in
both modes at every corner) ends with SIGNOFF FAIL on the items listed in `signoff/pending`:
setup at ss (-0.711 ns), output setup (-0.485 ns), one hold endpoint at ff (-0.001 ns), hclk port
skew, 10 antenna nets, slew and SRAM output capacitance, and the clock insertion and skew targets
of the own clock report. The ECO stage that would repair the timing and electrical misses stopped
in its detailed route (DRT-1231) in three tries, so it is off by default (`ECO_REPAIR=0`); its
route now reroutes the net that DRT-1231 names, which got past the stop, but it has not yet been
seen to end clean.

## RTL freeze

The RTL in `rtl/` is frozen at commit `dbe76c2`, its last change. The reports of the first full
pass call for no RTL change: the worst setup path (the arbiter's registered write into the FIFOs'
valid flags and drop counters) reached +0.001 ns in the ECO stage's repair on the extracted
parasitics, by its own estimate before its route, and the clock misses lie in the tree. Later RTL changes need a reason from a report,
a review finding or a failing test.

## Targets and results

Figures of the routed layout come from the first full pass (runs/2026-12-20-first-full-pass.rst):
the sign-off run (`signoff run signoff/flu.toml --record`, figures in runs/signoff.csv) and the own
reports on `build/flu/final.odb`. Figures that rest on the typical-only SRAM view (paths through
the SRAMs, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 vector per site per cycle | 1.000 | bench, test=workload |
| size | about 38,000 cells, 11,000 flops | 34,183 cells, 13,337 flops at synthesis (`RECORD_FIFO_DEPTH` 24); 51,144 placed cells in the layout | sign-off run |
| utilization at global placement | 46% | 46.05% | utilization report |
| utilization in the final layout | about 48% | 49.26% | utilization report |
| outline | 1.2:1, wide to tall | die 2,921.0 x 2,439.84 um (7.127 mm2), core 2,900.76 x 2,418.08 um | sign-off run |
| setup at ss, func | at least 0 | -0.711 ns (14 endpoints, arbiter into FIFO valid); output setup -0.485 ns (7 AHB read-data ports) | sign-off run |
| hold at ss, tt, ff, both modes | at least 0 | sign-off: -0.001 ns at ff (one FIFO entry input, both modes), +0.048 ns at tt, +0.256 ns at ss; own report at tt: func +0.056 ns, shift +0.024 ns | sign-off run, hold report |
| hold-fix cells | at most 8% of standard-cell area | 330 cells, 0.45% | hold report |
| clk_pat insertion, skew at ss | 3.5 ns, 0.6 ns | 3.893 ns, 0.692 ns | clock report |
| clk_drain insertion, skew at ss | 4.0 ns, 0.6 ns | 4.227 ns, 0.605 ns | clock report |
| hclk insertion, skew at ss | 4.0 ns, 0.6 ns | 4.017 ns, 0.742 ns; port skew 0.666 ns in the sign-off run | clock report, sign-off run |
| clock slew at register and macro clock pins, tt | 150 ps | 124 ps, no pin over | clock report |
| routing layers | signals met1 to met5 | routed clean on met1 to met5 (no router violation, drc and lvs pass); 10 nets break an antenna rule | sign-off run |
| slew and capacitance | Liberty's and the SDC's limits | 1,232 pins over 0.75 ns at ss, 3 SRAM outputs over their capacitance limit | sign-off run |
| static IR drop | 3% per rail | 0.47% (estimate) | sign-off run |
| power at ss | | 138.1 mW on the workload (estimate) | sign-off run |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off run |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | sign-off run |
| scan chains | 16, balanced within one flop | 16 chains of 833 or 834 flops; the shift simulation of the routed netlist passes | make check-scan, make scan-sim |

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
| `make global-route`, `make route` | the flow up to global routing with repair and antenna diodes, and up to the detailed route |
| `make clock-report`, `make hold-report`, `make utilization-report` | the own reports on the final layout; each has a `-bad` target, which passes only when its report fails on a broken layout |
| `make check-scan`, `make scan-sim` | the scan chain check and the shift simulation through every chain; `check-scan-bad` and `scan-sim-bad` show them failing |

The ECO stage repairs slew, setup and hold on extracted parasitics with `ECO_REPAIR=1`; by
default it only renames the clock tree's nets apart from their buffers, which the parasitics
need (runs/2026-12-20-eco-trials.rst says why).

Each flow stage is redone when the hash of its inputs changes, so a fresh checkout reuses a
`build/` folder left by an earlier run only where nothing changed.

## Documents

The documents in `doc/` start from its index. *Katowice-FLU implementation plan* is the
specification of the implementation with its floorplan and clocking. What is seen at the ports and
registers is in *Katowice-FLU interface specification*, the review findings and their fixes in
*Design review*, and the notes for chip integration in *Katowice-FLU integration notes*. `runs/`
holds the table of runs and a record of each run that decided something.
