# Luanda-PHE

Luanda-PHE is the coherent prefetch-hint engine of one DDR5 channel. Core L2 streams send lookahead hints;
the engine hashes each hint to its home slice, filters it against recent hints, allocates a tracker entry and
asks the memory controller early for the line and its directory state. The line waits in the slice until the
home agent demands it, a snoop or writeback removes it, or it times out. The block is built in ASAP7 at 900 MHz
as eight hardened slice partitions (`phe_slice`, four SRAM macros each) inside one hardened, L-shaped top
(`phe_top`), notched at its south-east corner around the channel's memory controller.

![The routed top (run REL1): the north row of slices, the spine with its cells, the south-west block and the empty notch](doc/images/phe_top.png)

*The top after routing (run REL1, the same layout as T19), drawn by `make pictures`: slices in blue, the top's
cells by density, placement blockages in grey; fill and the M7 to M9 supply straps are left out.*

**State of this commit: not a release.** After release 1.0 the RTL took two mends: a register access that is
open when `mrst_n` falls is served exactly once, before or after the reset (`phe_regs`), and a slice returns its
waiting lines round robin, so that at most `ENTRIES` - 1 other lines pass a line that can be sent
(`phe_slice_return`). The interface and specification state both. The bench's `fairness` run and the
register sweep `regreset` (run inside `mrst`) fail on the RTL of 1.0 and pass on the mended RTL. Both levels
were laid out again from it ([runs/mends.rst](runs/mends.rst)). The slice (run S16) passes the sign-off
command with the plain bars (SIGNOFF PASS, 28 checks). The top (run T21d, the layout that this commit
builds) closes in the flow (setup +25.9 ps, hold +7.9 ps) and passed every check of a whole plain-bar
sign-off run but one, `electrical`: one pin, `load_slew33022/A`, at 321.2 ps against the 320 ps slew limit
at SS (SIGNOFF FAIL, 28 checks passed: setup +30.9 ps, hold +7.9 ps, power 318.6 mW; the project's own
checks and the power ratios passed on the same layout). So the top is not signed off, `make signoff` at this commit fails, and no release
of the mended RTL exists. Release 1.0 below, with its figures and views, is the last signed-off layout, and
it carries the RTL before the mends.

**Release 1.0** ([doc/release.rst](doc/release.rst)). `make signoff` on a clean clone of commit `c9344ec`
(run REL1) built both levels from the RTL, wrote the hand-off views of both, passed the sign-off command
with the release bars at both levels (slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks),
and passed the project's own checks, the power ratios and the IR map on the same layouts. The figures below
come from REL1 unless another run is named, and the records are in [runs/](runs/README.rst). How to place,
connect and time the block is in [doc/integration.rst](doc/integration.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `mclk`, setup at SS with 5% OCV | 1.111 ns (900 MHz) | slice +23.6 ps (sign-off); top +29.1 ps (sign-off); flat across both levels +24.7 ps | REL1 |
| Hold at FF | met | slice +8.3 ps (sign-off); top +9.6 ps (sign-off); flat +9.4 ps | REL1 |
| Scan shift mode (10 ns) | met | slice setup +3,579 ps, hold +8.3 ps (sign-off); top setup +382.3 ps, hold +9.6 ps (sign-off); flat hold +9.4 ps | REL1 |
| Scan chains | stitched, shifted | slice 4 chains of 1,131 flops; top 41 chains (32 through the slices, 8 mclk, 1 rclk), all shift | `make scan-check top-scan-check`, REL1 |
| Throughput, full load | 8 hints, 8 demands, 8 snoops, 1 read line and 1 return beat a cycle | 8.000, 8.000, 8.000, 1.000, 1.000 | `+test=workload` |
| Demand hit to first beat | at most 7 cycles | 7 (also with one fill waiting; 8 when a second fill takes the port) | `+test=latency` |
| Demand and snoop match with the state update | one cycle | one cycle, response in a fixed cycle 5 | `+test=latency` |
| SLVT share | at most 28% | slice 10.5%, top 13.5%, whole block 11.2% | `make slvt-check`, REL1 |
| Idle power against full load | at most 15% | 4.9% (standard cells of the eight routed slices and the routed top, 5.3 of 108.3 mW) | `make power-ratios`, REL1 |
| Quarter load against full load | at most 35% | 31.9% (34.5 of 108.3 mW) | `make power-ratios`, REL1 |
| SRAM enables in an idle slice | none | none in 40 enables over 2,992 idle cycles | `make power-ratios`, REL1 |
| Static IR drop | 3% per rail at 1.25 times full load, from bumps on a 50 um grid | VDD 1.21%, VSS 1.25% at 1.25 times a full load of 313.6 mW (top and slice added, 20 um bumps); sign-off at full load: slice 0.267% (limit 0.6%), top 1.23% on VDD and 1.12% on VSS (limit 1.8%) | `make ir-map` and sign-off, REL1 |
| Sign-off of the slice | SIGNOFF PASS with the release bars | SIGNOFF PASS, 29 checks (mutants, coverage 100%, the die-area goal, record 30 of 30); with the gating run and the extra bench, mutants 30 of 30 and 20 of 20 | REL1, M2 |
| Sign-off of the top | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (slack 36 of 36, gatesim 22 of 22, mutants, coverage 100%, ir, routing, drc, lvs, sdc, exceptions, clocks, constrained, levels, goals, power 312.0 mW, record 31 of 31), from a clean checkout | REL1 |
| Slice size | about 21,000 instances | 20,503 placed, 25,923 routed (taps and fill apart), ENTRIES = 32 | S5, S12 |
| Top size | planned at its synthesized count, 35,777 instances | 35,777 synthesized, 69,650 routed (taps, decap cells and fill apart) | REL1 |
| Die area | slice at most 13,000 um2, top at most 245,000 um2 | slice 12,975 um2 (114.97 x 112.86 um), top 244,664 um2 (496.8 x 492.48 um) | REL1 |

Figures that rest on the SRAM macros (their timing, the macros' share of power and of IR drop) are estimates,
because the fakeram views are typical-only abstracts.

## What is closed and what is open

Closed:
- the specification, interface and review table ([doc/](doc/index.rst)), and the protocol models (`make model`);
  the interface and specification now also state the return order inside a slice, a register access across
  `mrst_n`, the hint history at `mrst_n`, what TIMEOUTS counts, the bit order of `slice_event`, when a slice
  takes its configuration and tick, and when the top may grant a slice
- the full RTL of both levels at full size, ENTRIES = 32, frozen at commit `1706ca5` for release 1.0, with the
  two mends above at commit `93f409e`
- the self-checking testbench: twelve runs (thirteen with `regreset`, which `mrst` runs) that pass in the
  simulator and in Verilator, with sign-off's bench, coverage (100% of lines and branches), gate-level runs
  and mutants passing at both levels on the mended RTL (slice run S16; top in CI), and an extra bench of
  white-box clock-gate and macro checks
- the slice of this commit (run S16): SIGNOFF PASS with the plain bars, 28 checks, setup +31.7 ps, hold
  +8.4 ps, die 12,975 um2, its figures written to [runs/signoff.csv](runs/signoff.csv); its outline is now
  fixed at the hand-off size
- release 1.0 (RTL before the mends): both levels from synthesis to GDS, the top on the slice's views, signed off with the release bars from one
  clean checkout (REL1, [runs/release.rst](runs/release.rst)); the layout is that of S14 and T19
  ([runs/top_closure.rst](runs/top_closure.rst)), rebuilt byte for byte, since each stage runs on a fixed
  thread count
- the hand-off views of both levels (`make views`: GDS, LEF, Liberty at three corners, each written with one
  corner loaded, netlist, SPEF and the SDC of both modes); the top's LEF is the L with the notch free, a
  channel from each notch pin to the notch's edge and the supply pins on M8 and M9, read back against the
  routed DEF (`make top-lef-check`), and its Liberty views are read back against flat timing at each corner
  (`make view-timing`)
- the integration notes ([doc/integration.rst](doc/integration.rst)): views, outline and pins by edge, port
  budgets, clock latency, resets, scan, supply, power and what rests on estimates
- one basis for full-load power, reconciled with sign-off's power in [doc/checks.rst](doc/checks.rst), and the
  project's own checks on the release layout (`make checks power-ratios ir-map`): scan shift at both levels,
  four-state reset, SLVT share, flat timing at SS and FF in both modes, the views' read-back, the power
  ratios with the SRAM enables of idle slices, and the IR map at 1.25 times full load

Open ([signoff/pending](signoff/pending) holds no row; the top of this commit was not run through sign-off):
- the top of the mended RTL is not signed off. Its layout (T21d) misses the slew limit at one pin by 1.2 ps
  in sign-off, on a net from slice 6 that crosses slice 4, where the flow's own extraction reads the net
  below 300 ps; the ECO stage widens only the nets that the flow reads within 2% of the limit. Closing it
  took most of the work after the mends: each new netlist draws a new placement (T20b, T20c, T21 ended at
  -7.3, -9.2 and -79.8 ps), the hold buffers that the input ports need in shift sit on the late func paths
  into the lanes' demand queues, and the scan trees had no slew repair ([runs/mends.rst](runs/mends.rst)).
  No release from a clean checkout has been run on the mended RTL, and the views in
  [doc/integration.rst](doc/integration.rst) are those of release 1.0
- by the design's own bench alone, a mutant of the new round robin survives at the slice: `'!found' stuck
  at 1` at entry 14 of the wrap (S16: 86.7% and 95.0% caught, above the bars), which changes the pick only
  when entry 14 and a lower entry are ready together on the wrap; `collide` now takes every entry below 31
  on the wrap, one at a time, which catches the top's drawn survivor (`'!found' stuck at 0` at entry 30;
  top 93.3% and 90.0% in T21d's run), but not two at once. Release 1.0's own survivors (a clock gate held open, a history row renumbered the same way for
  read and write, stray read data that a later fill overwrites) are caught only by the white-box checks
  of the extra bench ([tests/gating/](tests/gating/README.rst))
- the `fairness` run's pool of 12 lines a slice catches a slice without a bound, but not one bounded
  between 12 and 31 lines, and its traffic keeps clear of three orders that the bench's model does not
  follow ([tb/README.rst](tb/README.rst))
- the top's Liberty views ask less setup than flat timing at `hint_valid[1]` (20.3 ps slow, 6.4 ps typical)
  and at `snp_valid[7]` (8.5 ps slow), on paths through a full adder's carry into its own sum. Both ports keep
  over 700 ps of slack at their budgets, and the cause in the view writer was not traced
- the own IR map reads a lower drop at the top than sign-off's IR check at the same layout; the difference
  lies in the two grid solutions, not in the load, and is not explained
- `make model` needs Debian's `rumur`, which is not installed on the machine that ran REL1, so the protocol
  models were not run again for the release
- the locked limits plan the top's own logic at 32,000 cells (twice the first estimate of 16,000), below
  its synthesized count of 35,777, which the specification now plans

## Building

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys, KLayout, Python 3.11 with numpy, ImageMagick's `convert` (pictures only) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs: lock, design, bench and coverage sign-off with mutants; the slice through global placement with its floorplan check and equivalence; early sign-off of both levels |
| `make model` | the protocol models (outside CI) |
| `make slice-final slice-views` | the slice to GDS and its hand-off views |
| `make top-final top-views` | the top to GDS, on the slice's views, and its hand-off views (LEF with the L outline, Liberty per corner, shift constraints) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | scan shift at both levels, four-state, SLVT, flat timing, the top LEF's read-back and the top's Liberty views against flat timing |
| `make top-size` | the top's cells by unit and its growth by kind, for the specification's tables |
| `make power-ratios` | idle and quarter-load power against full load on the routed slices and top |
| `make ir-map` | the IR map at 1.25 times full load, after `make power-ratios` |
| `make pictures` | the layout pictures of this page and of the slice, from the latest DEFs, and the IR maps made small |
| `make pin-table` | the integration notes' pin table, from the top's LEF |
| `make signoff` | every level from a clean checkout to GDS with its views, then the sign-off command with the release bars and the project's own checks (`SIGNOFF_BARS=` for the plain bars, which also write `runs/signoff.csv`) |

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
