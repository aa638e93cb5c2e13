# Katowice-FLU

Katowice-FLU is the fail capture and logging unit of a memory tester pattern ASIC. Each cycle of
the 80 MHz pattern clock it takes a 64-bit compare result for each of four device sites, merges
the failing pin groups into per-site bitmaps held in eight 512 x 32 SRAMs by read-modify-write, and
logs a 64-bit record for every newly set bit through a 256-record dual-clock buffer (two 256 x 32
SRAMs) to a 62.5 MHz valid/ready drain port. A 50 MHz AHB-Lite slave configures it, issues
commands and dumps or clears the bitmaps. It is implemented flat in sky130hd as the level `flu`,
with a functional mode and a scan shift mode.

![routed layout](runs/flu_routed.png)

The design is **not signed off**. The last routed layout is the first full pass (commit
`72ca749`, runs/2026-12-20-eco-repair.rst), whose sign-off run ends SIGNOFF OPEN with setup at ss
on the record path and on three AHB read-data outputs, two antenna nets at SRAM address inputs,
slew and capacitance misses, and the clock insertion and skew targets of the own clock report
open. Hold in both modes at every corner and the port skew bars pass there.

The closure pass (runs/2026-12-21-closure-pass.rst) changes the causes of those misses: the RTL
of the record path and of the AHB read data, SRAM pin buffers, slew margins and antenna repair
before the detailed route, and the clock trees. Its layout has been routed in detail without a
router violation, and the route stage's antenna rounds (195 nets, then 27) had not ended when
this was written. It has not been extracted or signed off, so every figure of it below is an
estimate.
The items stay in `signoff/pending` with the first pass's figures until a sign-off run of the new
layout replaces them.

## RTL freeze

The RTL was frozen at commit `dbe76c2`. Two changes followed, each with a report line as its
reason. Commit `e82a2bd` gives each record FIFO a two-entry output stage beside the arbiter with
credit flow control, because the loop from a FIFO through the arbiter back to the FIFO missed
setup by 0.698 ns in the first pass's sign-off run. Commit `2743119` drives `ahb_hrdata` from a
register and gives every read one wait state, because the read multiplexer missed output setup
by 0.175 ns after ECO sizing and, moved into the address phase, missed by 1.337 ns at placement.
The interface specification, the model, the testbench and the review table follow both.

## Targets and results

Figures of the routed layout come from the ECO repair run of the first full pass
(runs/2026-12-20-eco-repair.rst, commit `72ca749`): the sign-off run (`signoff run
signoff/flu.toml --record`, figures in runs/signoff.csv) and the own reports on its
`build/flu/final.odb`. Figures marked *closure* come from the closure pass
(runs/2026-12-21-closure-pass.rst) at this commit, before the detailed route, and are estimates.
Figures that rest on the typical-only SRAM view (paths through the SRAMs, power, IR drop) are
estimates too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 vector per site per cycle | 1.000 | bench, test=workload |
| size | about 38,000 cells, 11,000 flops (ceiling 68,000 cells) | closure: 34,664 cells, 13,499 flops at synthesis (`RECORD_FIFO_DEPTH` 24), 43,974 placed cells; first pass: 34,183 cells, 13,337 flops, 52,217 cells in the routed layout | synthesis report, sign-off run |
| utilization at global placement | 46% | closure: 46.29% at the freeze outline; first pass: 46.05% | floorplan check, utilization report |
| utilization in the final layout | about 48% | 49.37% | utilization report |
| outline | 1.2:1, wide to tall | die 2,921.0 x 2,439.84 um (7.127 mm2), core 2,900.76 x 2,418.08 um | sign-off run |
| setup at ss, func | at least 0 | -0.698 ns (4 endpoints, arbiter into FIFO valid); output setup -0.175 ns (3 AHB read-data ports); closure: +0.224 ns after the tree, +0.21 ns at global route | sign-off run, flow reports |
| hold at ss, tt, ff, both modes | at least 0 | sign-off: +0.014 ns at ff, +0.060 ns at tt, +0.320 ns at ss, in both modes; own report at tt: func +0.065 ns, shift +0.065 ns | sign-off run, hold report |
| hold-fix cells | at most 8% of standard-cell area | 942 cells, 1.27% | hold report |
| clk_pat insertion, skew at ss | 3.5 ns, 0.6 ns | 3.959 ns, 0.771 ns; closure at placement: 3.408 ns, 0.529 ns | clock report |
| clk_drain insertion, skew at ss | 4.0 ns, 0.6 ns | 4.000 ns (over the limit by less than 0.5 ps), 0.535 ns; closure at placement: 3.231 ns, 0.233 ns | clock report |
| hclk insertion, skew at ss | 4.0 ns, 0.6 ns | 4.012 ns, 0.186 ns, port skew passes at every corner in the sign-off run; closure at placement: 3.280 ns, 0.249 ns | clock report, sign-off run |
| clock slew at register and macro clock pins, tt | 150 ps | 124 ps, no pin over | clock report |
| routing layers | signals met1 to met5 | routed clean on met1 to met5 (no router violation, drc and lvs pass); 2 nets break an antenna rule; closure: no router violation, 0 antenna nets at global route, 195 after the detailed route and 27 after the first antenna round | sign-off run, route log |
| slew and capacitance | Liberty's and the SDC's limits | 693 pins over 0.75 ns at ss (the clk_drain root net and antenna diodes on long nets), 5 pins over their capacitance limit; closure at global route: 16 pins over 0.75 ns, 10 of them on two clock nets | sign-off run, global route report |
| static IR drop | 3% per rail | 0.47% (estimate) | sign-off run |
| power at ss | | 138.1 mW on the workload (estimate) | sign-off run |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off run |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20; the three survivors are analysed in the implementation plan (Verification) | sign-off run |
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
| `make signoff` | the whole flow, then `signoff run signoff/flu.toml` and the project's own reports (clock insertion and skew, hold at tt and hold-cell share, hold analysis, utilization, four-state simulation, scan shift simulation) |
| `make formal`, `make formal-bad` | the bounded proof of the tile merge, and the proof failing on broken copies |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation in Icarus, and its failure on a broken copy |
| `make global-route`, `make route` | the flow up to global routing with repair and antenna diodes, and up to the detailed route |
| `make eco`, `make antenna` | the flow up to the ECO repair of the routed database, and up to the extra antenna diodes |
| `make clock-report`, `make hold-report`, `make utilization-report` | the own reports on the final layout; each has a `-bad` target, which passes only when its report fails on a broken layout |
| `make check-scan`, `make scan-sim` | the scan chain check and the shift simulation through every chain; `check-scan-bad` and `scan-sim-bad` show them failing |
| `make hold-analysis` | hold checks split into data path, shared and non-shared clock paths, derate and uncertainty at ff and tt in both modes, classed as real violations or analysis pessimism; `hold-analysis-bad` shows it failing |
| `make views-readback` | the hand-off views read back in OpenROAD, KLayout and OpenSTA against the block's own timing (part of `make views`); `views-readback-bad` shows it failing |

The ECO stage repairs slew, setup and hold on extracted parasitics and delays hclk clock leaves
that run far ahead of the port registers' mean (`ECO_REPAIR=0` leaves the routed database as it
is, apart from renaming the clock tree's nets). The antenna stage that follows adds a diode at
each pin that still breaks an antenna rule and routes the 26 clock trunk nets anew.

Each flow stage is redone when the hash of its inputs changes, so a fresh checkout reuses a
`build/` folder left by an earlier run only where nothing changed.

## Documents

The documents in `doc/` start from its index. *Katowice-FLU implementation plan* is the
specification of the implementation with its floorplan and clocking. What is seen at the ports and
registers is in *Katowice-FLU interface specification*, the review findings and their fixes in
*Design review*, and the notes for chip integration in *Katowice-FLU integration notes*. `runs/`
holds the table of runs and a record of each run that decided something.
