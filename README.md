# Luanda-PHE

Luanda-PHE is the coherent prefetch-hint engine of one DDR5 channel. Core L2 streams send lookahead hints;
the engine hashes each hint to its home slice, filters it against recent hints, allocates a tracker entry and
asks the memory controller early for the line and its directory state. The line waits in the slice until the
home agent demands it, a snoop or writeback removes it, or it times out. The block is built in ASAP7 at 900 MHz
as eight hardened slice partitions (`phe_slice`, four SRAM macros each) inside one hardened, L-shaped top
(`phe_top`), notched at its south-east corner around the channel's memory controller.

![The routed top (run T18): the north row of slices, the spine with its cells, the south-west block and the empty notch](doc/images/phe_top.png)

*The top after routing (run T18, whose cells and wires are T15d's), drawn by `make pictures`: slices in blue, the top's cells by density, placement blockages in grey; fill and the M7 to M9 supply straps are left out.*

**Status: signed off at both levels.** The RTL is frozen at commit `1706ca5`. The slice partition
passes the sign-off command (SIGNOFF PASS, runs S12 and S13), and so does the top (SIGNOFF PASS, run T18:
29 checks in both modes, among them slack, IR drop, DRC, LVS, routing and the constraint audit). T18 is
the placement and routing of T15d, filled with decap cells and given a strap of each net every 5.4 um on
M8 and M9 on the routed layout. The figures below come from run S12 (the slice, RTL of commit `1706ca5`,
flow of commit `685c9e1`; S13 is the same layout rebuilt) and run T18 (the top, flow and configuration of
commit `5d152fd`; the project's own checks on the same layout at `06b9b68`); each names its run, and the
records are in [runs/](runs/README.rst). Items that stay open are listed below; none is a sign-off miss.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `mclk`, setup at SS with 5% OCV | 1.111 ns (900 MHz) | slice +23.6 ps (sign-off); top +12.5 ps (sign-off); flat across both levels +20.8 ps | S12, T18 |
| Hold at FF | met | slice +8.3 ps (sign-off); top +26.7 ps (sign-off); flat +9.4 ps | S12, T18 |
| Scan shift mode (10 ns) | met | slice setup +3,579 ps, hold +8.3 ps (sign-off); top setup +388.4 ps, hold +16.3 ps (sign-off); flat hold +9.4 ps | S12, T18 |
| Scan chains | stitched, shifted | slice 4 chains of 1,131 flops; top 41 chains (32 through the slices, 8 mclk, 1 rclk), all shift | `make scan-check top-scan-check` on S12, T18 |
| Throughput, full load | 8 hints, 8 demands, 8 snoops, 1 read line and 1 return beat a cycle | 8.000, 8.000, 8.000, 1.000, 1.000 | `+test=workload` |
| Demand hit to first beat | at most 7 cycles | 7 (also with one fill waiting; 8 when a second fill takes the port) | `+test=latency` |
| Demand and snoop match with the state update | one cycle | one cycle, response in a fixed cycle 5 | `+test=latency` |
| SLVT share | at most 28% | slice 10.5%, top 13.0%, whole block 11.2% | `make slvt-check` on S12, T18 |
| Idle power against full load | at most 15% | 4.8% (standard cells of the eight routed slices and the routed top, 5.3 of 110.9 mW) | `make power-ratios` on S12, T18 |
| Quarter load against full load | at most 35% | 31.7% (35.1 of 110.9 mW) | `make power-ratios` on S12, T18 |
| SRAM enables in an idle slice | none | none in 40 enables over 2,992 idle cycles | `make power-ratios` on S12, T18 |
| Static IR drop | 3% per rail at 1.25 times full load, from bumps on a 50 um grid | VDD 1.08%, VSS 1.18% (top and slice added, 20 um bumps); sign-off at full load: slice 0.267% (limit 0.6%), top 1.38% on VDD and 1.04% on VSS (limit 1.8%) | `make ir-map` on S12, T18; sign-off S13, T18 |
| Sign-off of the slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks (mutants 27 of 30 and 19 of 20, coverage 100%); with the gating run and the extra bench, mutants 30 of 30 and 20 of 20 | S12, M2 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (slack 36 of 36, gatesim 22 of 22, mutants, coverage 100%, ir, routing, drc, lvs, sdc, exceptions, clocks, constrained, levels, power 314.4 mW); T17 before the denser mesh was OPEN on IR alone | T18, T17 |
| Slice size | about 21,000 instances | 20,503 placed, 25,923 routed (taps and fill apart), ENTRIES = 32 | S5, S12 |
| Top size | about 16,000 instances | 35,777 synthesized, 79,718 routed (taps, decap cells and fill apart) | T18 |

Figures that rest on the SRAM macros (their timing, the macros' share of power and of IR drop) are estimates,
because the fakeram views are typical-only abstracts.

## What is closed and what is open

Closed:
- the specification, interface and review table ([doc/](doc/index.rst)), and the protocol models (`make model`);
- the full RTL of both levels at full size, ENTRIES = 32, frozen at commit `1706ca5`;
- the self-checking testbench: eleven runs that pass in the simulator and in Verilator, with sign-off's
  bench, coverage (100% of lines and branches, in CI from the freeze on), gate-level runs and mutants
  passing, and an extra bench of white-box clock-gate and macro checks; with it every one of the 50 drawn
  mutants is caught at both levels (`signoff run ... --only bench,coverage,mutants`, top and slice);
- the slice from synthesis to GDS with its LEF, Liberty (slow, typical, fast, one corner a session), netlist
  and SPEF, signed off by the sign-off command (SIGNOFF PASS on S12, and again on S13, the same layout rebuilt);
- the top from synthesis to GDS on the slice's views, with no router marker, repaired on its own
  extraction (T15d), filled with decap cells and given a denser M8 and M9 mesh on the routed layout,
  and signed off by the sign-off command (SIGNOFF PASS on T18, 29 checks in both modes);
- the project's own checks on the routed design (`make checks power-ratios ir-map`): scan shift at both
  levels, four-state reset, SLVT share, flat timing across the hierarchy at SS and FF in both modes, the
  power ratios with the top's own cells, and the IR map at 1.25 times full load with the specification's
  20 um bumps (all on T18's layout).

Open (no sign-off miss: [signoff/pending](signoff/pending) holds no row):
- by the design's own bench alone, as a release counts, four of the top's 50 drawn mutants and four of
  the slice's survive (top 93.3% and 90.0%, slice 90.0% and 95.0%, above the bars): they change no port
  (a clock gate held open, a history row renumbered the same way for read and write, stray read data
  that a later fill overwrites), and only the white-box checks of the extra bench
  ([tests/gating/](tests/gating/README.rst)) catch them;
- the shift-mode hold margin of the routed-layout repair (25 ps) pads every shift path, scan paths
  included, where only the input ports needed it: 9,287 hold buffers, 70,303 logic cells against 61,755;
- the top's second set of M8 and M9 straps is drawn by the fill stage on the routed layout, not by the
  floorplan's grid: drawn there, it moved the placer's result and cost 230 ps of setup at global route
  (runs/top_eco.rst), so the grid is defined in two files (`flow/top/pdn.tcl`, `flow/top/fill.tcl`);
- sign-off's release bars (`signoff run ... --release`) have not been run at either level;
- the top's size: 35,777 cells synthesized against the plan's estimate of 16,000 (every ASAP7 scan flop has
  an inverted output only, so each flop brings an inverter).

## Building

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models
need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs: lock, design, bench and coverage sign-off with mutants; the slice through global placement with its floorplan check and equivalence; early sign-off of both levels |
| `make model` | the protocol models (outside CI) |
| `make slice-final slice-views` | the slice to GDS and its hand-off views |
| `make top-final` | the top to GDS, on the slice's views |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | scan shift at both levels, four-state, SLVT and flat timing checks |
| `make power-ratios` | idle and quarter-load power against full load on the routed slices and top |
| `make ir-map` | the IR map at 1.25 times full load, after `make power-ratios` |
| `make pictures` | the layout pictures of this page and of the slice, from the latest DEFs |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

The test command, which CI runs, is `make ci`. Build results go to `build/`, which you may link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `slice/`, `top/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench and reference model |
| `model/` | the protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout stages of both levels |
| `tools/` | tool command lines, synthesis script, tool versions |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models, integration, checks |
| `runs/` | the table of runs and a record of each run that decided something |
