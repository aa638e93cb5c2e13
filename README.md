# Katowice-FLU

Katowice-FLU is the fail capture and logging unit of a memory tester pattern ASIC. Each cycle of
the 80 MHz pattern clock it takes a 64-bit compare result for each of four device sites, merges
the failing pin groups into per-site bitmaps held in eight 512 x 32 SRAMs by read-modify-write, and
logs a 64-bit record for every newly set bit through a 256-record dual-clock buffer (two 256 x 32
SRAMs) to a 62.5 MHz valid/ready drain port. A 50 MHz AHB-Lite slave configures it, issues
commands and dumps or clears the bitmaps. It is implemented flat in sky130hd as the level `flu`,
with a functional mode and a scan shift mode.

![routed layout](runs/flu_routed.png)

## Targets and results

The block is released as 1.2, the layout of `make signoff` from a clean checkout of commit
`745ac30` with an empty build folder on 8 threads (runs record *Release 1.2: spare cells and
repeatable builds*). Release 1.1 (commit `2d4b6c1`) stays in the second column and stays
buildable from its commit. Figures that rest on the typical-only SRAM view (paths through the
SRAMs, power, IR drop) are estimates.

| Target | Specification | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| throughput | 1 vector per site per cycle | 1.000 | 1.000 | bench, test=workload |
| size | about 38,000 cells, 11,000 flops (ceiling 68,000 cells) | 34,795 cells, 13,500 flops at synthesis; 54,377 cells placed, 3,068 of them spares | 34,795 cells at synthesis; 51,302 cells placed | synthesis report, sign-off run |
| utilization at global placement | 46% | 46.24% (46.44% with the spare cells) | 46.24% | utilization report |
| utilization in the final layout | about 48% | 49.78% | 49.55% | utilization report |
| outline | 1.2:1, wide to tall | die 2,921.0 x 2,439.84 um (7.127 mm2, the die area goal) | the same | sign-off run |
| setup at ss, func | at least 0 | +0.705 ns | +0.769 ns | sign-off run |
| setup, shift | at least 0 | +5.926 ns at ss | +5.999 ns at ss | sign-off run |
| hold at ss, tt, ff, func | at least 0 | +0.338 / +0.127 / +0.051 ns | +0.342 / +0.124 / +0.051 ns | sign-off run |
| hold at ss, tt, ff, shift | at least 0 | +0.338 / +0.129 / +0.054 ns | +0.381 / +0.127 / +0.051 ns | sign-off run |
| hold report at tt, hold-fix cells | at least 0, at most 8% of standard-cell area | +0.127 ns (func), +0.129 ns (shift), 0.40% (spares left out) | +0.124 ns, +0.127 ns, 0.45% | hold report |
| hold analysis | no real violation | none; SRAM inputs +0.091 ns with the 0.1 ns margin (estimate) | none; +0.088 ns (estimate) | hold analysis |
| clk_pat insertion, skew at ss | 3.5 ns, 0.6 ns | 3.185 ns, 0.483 ns (spare flops counted) | 3.304 ns, 0.558 ns | clock report |
| clk_drain insertion, skew at ss | 4.0 ns, 0.6 ns | 3.083 ns, 0.385 ns | 2.986 ns, 0.252 ns | clock report |
| hclk insertion, skew at ss | 4.0 ns, 0.6 ns | 3.014 ns, 0.209 ns | 3.000 ns, 0.169 ns | clock report |
| clock slew at register and macro clock pins, tt | 150 ps | 124 ps | 142 ps | clock report |
| routing layers | signals met1 to met5 | routed clean, no antenna violation | the same | sign-off run |
| slew and capacitance | Liberty's and the SDC's limits | met at every corner in both modes (worst slew 0.676 ns at ss, an SRAM address pin) | met (worst 0.567 ns) | sign-off run |
| static IR drop | 3% per rail | 0.47% (estimate) | 0.47% (estimate) | sign-off run |
| power at ss | | 140.3 mW (estimate) | 139.0 mW (estimate) | sign-off run |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | the same | sign-off run |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 (survivors analysed in the implementation plan, Verification) | the same | sign-off run |
| scan chains | 16, balanced within one flop | 16 chains of 843 or 844 flops, shift simulation passes with the spares present | the same | make check-scan, make scan-sim |
| skew between clock ports the top may add in shift | at least 0.3 ns each way (plan) | 16.243 ns (lockup-latch hop of chain 0, ss) | 16.265 ns | views stage |
| hand-off views | read back in the top level's tools | clean in all six mode and corner pairs | the same | views read-back |
| spare cells | groups beside the register clusters, every register within 300 um of a spare flop of its clock, 1 to 2% of the cell area | 70 groups and 16 tile leaf flops, 1,292 cells, 10,708 um2 (2.06% of the own cells at global placement, 1.4% of the final cell area), 1,776 filler diodes; farthest register 239 um | none | make spares |
| repeatable build | equal checksums at every stage, GDS included | the release run and a second clean-checkout build with the C library's vector code paths hidden match the released checksums at every stage (48 files) | one machine only | make rebuild-check |
| run time of `make signoff` | about 5 h | 2 h 13 min (beside a second build) | 1 h 58 min | release run |

## Status and release

**Release 1.3 (ECO 1, the DROPPED status bit as a change in metal alone) is not made.** `make
eco1` now builds the ECO layout from a release 1.2 build that passes `make rebuild-check`: the
patch on 30 spare cells (`eco/drop_summary.gates`) routes with no violation while every other
net is held, li1 and the base layers stay as released, and no cell is added, removed, resized or
moved. Its stage checksums are committed in `signoff/eco1_checksums.txt`, and a second build in
another checkout wrote the same 16 files (`make eco1-rebuild-check`), as did a build of a clean checkout of commit `e39481a` with an empty build folder (runs record *ECO 1: shift skew between clk_pat and hclk*). `signoff run signoff/flu_eco1.toml` on that layout ended `SIGNOFF PASS flu_eco1: 30 passed`, with equiv, gate simulation, frozen (no cell added, removed, resized or moved) and the goals passing. In shift, the ECO layout lets the top put `hclk` at most 1.123 ns later than `clk_pat`, through the new copy bit (integration notes, section *ECO 1: DROPPED status bit*). What is not
signed off stands in `signoff/pending`: the clock report of the ECO layout differs from release
1.2 by 3 ps on hclk, because patch wires couple to hclk wires; `make eco-mask-compare` still
reports li1 as changed where a plain XOR of the two GDS files finds li1 equal; the tile leaf
flop hold estimate of release 1.2 stands; and `make signoff` has not run from a clean checkout
through both configurations (runs record *ECO 1: patch routing and sign-off*). Release 1.2 below
is unchanged and `make` still builds it.

**Release 1.2 is signed off.** `make signoff` from a clean checkout of commit `745ac30` with an
empty build folder on 8 threads ended `SIGNOFF PASS flu: 30 passed; not applicable: frozen,
rebuilt, levels, faults` and `all sign-off checks and reports passed or are pending` after
2 h 13 min, with `record` at 16 of 16; `signoff run signoff/flu.toml --release` on the same build
ended `SIGNOFF PASS` too, and `make rebuild-check` found every stage equal to
`signoff/release_checksums.txt`, as it did in a second clean-checkout build with the C library's
vector code paths hidden (runs record *Release 1.2: spare cells and repeatable builds*, section
*The release run and the second build*). `signoff/pending` then was empty; its rows now are ECO 1's. No build has yet been made
on a host known to differ from the one of the release builds.

Changes since release 1.1, the RTL unchanged:

- spare-cell groups for metal-only changes, fixed beside the register clusters of each clock
  domain after scan stitching, with a spare flop on each tile port leaf and unconnected filler
  diodes; every stage lists the spares and fails unless the listing is unchanged (findings O to
  R in *Design review*; integration notes, section *Spare cells and metal-only changes*);
- no flow script orders objects by handle or by a tool's report order, the GDS is written
  without time stamps, the stage checksums cover the GDS and the SPEF, the released checksums
  are committed in `signoff/release_checksums.txt`, and `make rebuild-check` compares a rebuild
  with them (finding N);
- a cut wire end that the detailed route leaves on a clip edge inside a pin of its own net gets
  its half-width extension before every incremental route, which removes the cause of DRT-1231
  in the antenna rounds;
- the hold-cell share leaves the spare cells out, and the utilization report gives the figure at
  global placement with and without them.

## RTL freeze

The RTL was frozen at commit `dbe76c2`. Three changes followed, each with a report line as its
reason. Commit `e82a2bd` gives each record FIFO a two-entry output stage beside the arbiter with
credit flow control, because the loop from a FIFO through the arbiter back to the FIFO missed
setup by 0.698 ns in the first pass's sign-off run. Commit `2743119` drives `ahb_hrdata` from a
register and gives every read one wait state, because the read multiplexer missed output setup
by 0.175 ns after ECO sizing and, moved into the address phase, missed by 1.337 ns at placement.
Commit `81ea4f5` makes the records-written counter count a registered copy of `write_valid`, one
clk_pat cycle after the write, because the shared `write_valid` net put the buffer-space select
behind the counter's wire and `u_arbiter.write_record` missed setup at ss by 0.178 ns in release
1.0. The interface specification, the model, the testbench and the review table follow the
first two changes. For the third the interface specification and the review table changed; the
model and the testbench compare the count only while the record path is idle and needed no
change.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, jq and the sky130A PDK with its SRAM
macros at `$PDK_ROOT`, and the OpenROAD flow platform files at `$FLOW_HOME`. Results go to
`build/`, which is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the tile proof and its failing copies, the four-state reset simulation, the flow through global placement with the early sign-off run, the floorplan check and the shift proof, and the bench of the ECO 1 copy |
| `make place` | synthesis, floorplan, scan replacement, global placement, scan stitching and placement with repair |
| `make` | the whole flow: the above, clock trees, routing, the ECO stage, finish with GDS, and the hand-off views |
| `make signoff` | release 1.2 and then ECO 1: `make signoff-release` (the whole flow, `signoff run signoff/flu.toml` and the project's own reports: clock insertion and skew, hold at tt and hold-cell share, hold analysis, utilization, four-state simulation, scan shift simulation), then `make signoff-eco1` (`make eco1`, `signoff run signoff/flu_eco1.toml`, the same reports on the ECO layout compared with release 1.2 by `make eco1-own-reports`, and `make eco-reports`) |
| `make formal`, `make formal-bad` | the bounded proof of the tile merge, and the proof failing on broken copies |
| `make fourstate`, `make fourstate-bad` | the four-state reset simulation in Icarus, and its failure on a broken copy |
| `make global-route`, `make route` | the flow up to global routing with repair and antenna diodes, and up to the detailed route with its antenna rounds (saved after the detailed route, so that the rounds restart from it) |
| `make eco`, `make antenna` | the flow up to the ECO repair of the routed database, and up to the extra antenna diodes |
| `make clock-report`, `make hold-report`, `make utilization-report` | the own reports on the final layout; each has a `-bad` target, which passes only when its report fails on a broken layout |
| `make check-scan`, `make scan-sim` | the scan chain check and the shift simulation through every chain; `check-scan-bad` and `scan-sim-bad` show them failing |
| `make hold-analysis` | hold checks split into data path, shared and non-shared clock paths, derate and uncertainty at ff and tt in both modes, classed as real violations or analysis pessimism; `hold-analysis-bad` shows it failing |
| `make views-readback` | the hand-off views read back in OpenROAD, KLayout and OpenSTA against the block's own timing (part of `make views`); `views-readback-bad` shows it failing |
| `make shift-proof` | the proof behind the shift mode's one exception: every scan flop stores its scan input with `scan_en` at 1 (cell functions at ss, tt and ff, case analysis on every scan enable pin); `shift-proof-bad` shows it failing |
| `make clock-tree-image` | the clk_pat tree over the floorplan as a picture, each net drawn from its driver to the tree cells and macro clock pins that it feeds (`CLOCK_TREE_ODB`, `CLOCK_TREE_IMAGE`) |
| `make spares` | the listing of every spare cell of the final layout with its place, zone and clock, counts and area by zone, and the checks that every spare is fixed, every register lies within 300 um of a spare flop of its clock and every tile leaf has its spare flop; `spares-bad` shows it failing |
| `make rebuild-check` | the stage checksums of the build compared stage by stage with the released ones in `signoff/release_checksums.txt`; a metal-only change starts only from a rebuild that passes it; `rebuild-check-bad` shows it failing |
| `make eco-source`, `make eco-synth` | the RTL, interface specification, model and bench with ECO 1's patches from `eco/` applied, in `build/eco1/src`, and that RTL synthesized as release 1.2's is |
| `make eco1` | ECO 1 on a rebuild of release 1.2 that passes `make rebuild-check`: the gate-level patch `eco/drop_summary.gates` connected on the spare cells, its nets routed in a session of their own with every other net held as special wiring (released nets that gain a load keep their wiring and get a branch, released pins keep their vias, clock wires keep a 1 um keep-out), spliced back with antenna and met1 area checks, then the GDS, the hand-off views and the checksums of the stage's named outputs, in `build/eco1`; `make eco1-rebuild-check` compares them with `signoff/eco1_checksums.txt` |
| `make eco1-own-reports` | the release 1.2 own reports on the ECO layout, each compared with release 1.2 where ECO 1 must not change it; `eco1-own-reports-bad` shows the comparisons failing |
| `make eco-reports` | the ECO layout's own reports: the masks changed against release 1.2 layer by layer, the spare cells used with each spare flop's clock driver and gating, and the hold that a register made from each tile leaf spare flop would have at ff; `eco-reports-bad` shows them failing |
| `make ci-eco1` | the patched copy's design check and bench through `signoff run signoff/flu_eco1.toml`, part of `make ci` |
| `make clock-report-global-route` | the clock report on the global route's parasitics of the clock nets, against the plan targets before the detailed route, with the tree nets that run at more than twice their span |

The ECO stage repairs slew, setup and hold on extracted parasitics and delays hclk clock leaves
that run far ahead of the port registers' mean (`ECO_REPAIR=0` leaves the routed database as it
is, apart from renaming the clock tree's nets). The antenna stage that follows adds a diode at
each pin that still breaks an antenna rule, extracts its result and routes again each net that
extraction finds open.

Each flow stage is redone when the hash of its inputs changes, so a fresh checkout reuses a
`build/` folder left by an earlier run only where nothing changed. Each stage also writes the
hashes of the databases, netlists, DEF, GDS and parasitics that it wrote into
`build/flu/reports/stage_checksums.txt` (the GDS is written without time stamps, and a SPEF is
hashed without its date line), so that two runs can be compared stage by stage. Each stage from
the spare cells on also lists the spares (`build/flu/reports/spares_STAGE.txt`) and fails unless
the listing equals the one written where they were placed.

## Documents

The documents in `doc/` start from its index. *Katowice-FLU implementation plan* is the
specification of the implementation with its floorplan and clocking. What is seen at the ports and
registers is in *Katowice-FLU interface specification*, the review findings and their fixes in
*Design review*, and the notes for chip integration in *Katowice-FLU integration notes*. `runs/`
holds the table of runs and a record of each run that decided something.
