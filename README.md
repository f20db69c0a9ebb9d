# Luanda-PHE

Luanda-PHE is the coherent prefetch-hint engine of one DDR5 channel. Core L2 streams send lookahead hints;
the engine hashes each hint to its home slice, filters it against recent hints, allocates a tracker entry and
asks the memory controller early for the line and its directory state. The line waits in the slice until the
home agent demands it, a snoop or writeback removes it, or it times out. The block is built in ASAP7 at 900 MHz
as eight hardened slice partitions (`phe_slice`, four SRAM macros each) inside one hardened, L-shaped top
(`phe_top`), notched at its south-east corner around the channel's memory controller.

![The routed top (run REL6): the north row of slices, the spine with its cells, the south-west block and the empty notch](doc/images/phe_top.png)

*The top after routing (run REL6, the same layout as T29b), drawn by `make pictures`: slices in blue, the top's
cells by density, placement blockages in grey; fill and the M7 to M9 supply straps are left out.*

**Release 1.3** ([doc/release.rst](doc/release.rst)). Run REL6 cloned commit `4b5036d` into an empty folder,
built both levels from the RTL with their hand-off views (`make views`), signed the slice off with the
release bars (SIGNOFF PASS, 29 checks), ran the project's own checks and the power ratios, renewed the top's
record with a plain sign-off run (commit `2fe8fe6`, which changes no build input), and, fast-forwarded
to it, signed the top off with the release bars (SIGNOFF PASS, 30 checks) and ran the IR map, all on the same layouts.
Against release 1.2 the top's RTL carries one mend: an access that the register port's master raises at
power-on and holds across both resets is served once after them in either order of the two releases
(`phe_regs`); 1.2 could acknowledge it without serving it when `mrst_n` was released first. The top's
routed-layout repair also rebuilds a winding buffer chain into a slice pin, and in `shift` the data input of
the register port's new `mclk` synchronizer of `rrst_n` is held by case analysis. The slice is unchanged.
Every layout figure below is what `4b5036d` builds; later commits change only the record, the documents,
the pin table and the pictures, and the bench's `order` run with its check `make steer-faults` (run M4),
which change no RTL and no layout input: bench, coverage and mutants stand as in REL6 (run M5), and the
gate-level runs pass with the new `order` run on the same netlists (run M6). The figures come from REL6 unless another run is named, and the records are
in [runs/](runs/README.rst). CI (`make ci`) passed on clean clones of `4b5036d` and of `b9ea42a`, the release documents, in 10 and 9 minutes, and on one of `dc2033c`, which adds the held demands and `make steer-faults`, in 9 minutes. How to
place, connect and time the block is in [doc/integration.rst](doc/integration.rst). No ECO script or metal
patch lies outside the flow: the top's repair on the routed layout is part of `make top-final`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `mclk`, setup at SS with 5% OCV | 1.111 ns (900 MHz) | slice +31.7 ps (sign-off); top +17.8 ps (sign-off); flat across both levels +16.3 ps | REL6 |
| Hold at FF | met | slice +8.4 ps (sign-off); top +9.7 ps (sign-off); flat +9.9 ps | REL6 |
| Scan shift mode (10 ns) | met | slice setup +3,587 ps, hold +8.4 ps (sign-off); top setup +343.1 ps, hold +9.7 ps (sign-off); flat hold +9.9 ps | REL6 |
| Scan chains | stitched, shifted | slice 4 chains of 1,139 flops; top 41 chains (32 through the slices, 8 mclk, 1 rclk), all shift | `make scan-check top-scan-check`, REL6 |
| Throughput, full load | 8 hints, 8 demands, 8 snoops, 1 read line and 1 return beat a cycle | 8.000, 8.000, 8.000, 1.000, 1.000 | `+test=workload` |
| Demand hit to first beat | at most 7 cycles | 7 (also with one fill waiting; 8 when a second fill takes the port) | `+test=latency` |
| Demand and snoop match with the state update | one cycle | one cycle, response in a fixed cycle 5 | `+test=latency` |
| Return order inside a slice | at most `ENTRIES` - 1 other lines before a sendable line's beat 0 | at most 29 passes seen | `+test=fairness` |
| Register access held across both resets from power-on | served once after both, either order | 1,200 of 1,200 power-ups from random start states in four orders of the two releases | `make power-on-sweep`, `+test=regs`, `+test=random`, `+test=mrst`, `+test=rrst` |
| SLVT share | at most 28% | slice 11.8%, top 17.8%, whole block 13.3% | `make slvt-check`, REL6 |
| Idle power against full load | at most 15% | 5.0% (standard cells of the eight routed slices and the routed top, 5.5 of 110.1 mW) | `make power-ratios`, REL6 |
| Quarter load against full load | at most 35% | 31.9% (35.1 of 110.1 mW) | `make power-ratios`, REL6 |
| SRAM enables in an idle slice | none | none in 40 enables over 2,992 idle cycles | `make power-ratios`, REL6 |
| Static IR drop | 3% per rail at 1.25 times full load, from bumps on a 50 um grid | VDD 1.21%, VSS 1.28% at 1.25 times a full load of 315.4 mW (top and slice added, 20 um bumps); sign-off at full load: slice 0.267% (limit 0.6%), top 1.24% on VDD and 1.13% on VSS (limit 1.8%) | `make ir-map` and sign-off, REL6 |
| Sign-off of the slice | SIGNOFF PASS with the release bars | SIGNOFF PASS, 29 checks (mutants, coverage 100%, the die-area goal, record 30 of 30) | REL6 |
| Sign-off of the top | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (slack 36 of 36, electrical 13 of 13, crossings 8 of 8, gatesim, mutants, coverage 100%, ir, routing, drc, lvs, sdc, exceptions, clocks, constrained, levels, goals, power 314.0 mW, record 33 of 33), from a clean checkout | REL6 |
| Slice size | about 21,000 instances | 20,503 placed at 32 entries (S5); 26,784 routed (taps and fill apart) | S5, REL6 |
| Top size | planned at its synthesized count | 35,757 synthesized, 69,348 routed (taps, decap cells and fill apart) | REL6 |
| Die area | slice at most 13,000 um2, top at most 245,000 um2 | slice 12,975 um2 (114.97 x 112.86 um), top 244,664 um2 (496.8 x 492.48 um) | REL6 |

Figures that rest on the SRAM macros (their timing, the macros' share of power and of IR drop) are estimates,
because the fakeram views are typical-only abstracts.

## What is closed and what is open

Closed:
- the specification, interface and review table ([doc/](doc/index.rst)), and the protocol models (`make model`);
  the interface and specification state the return order inside a slice, a register access across
  `mrst_n` and one held across both resets from power-on in either order of their releases, the hint history
  at `mrst_n`, what TIMEOUTS counts, the bit order of `slice_event`, when a slice takes its configuration and
  tick, and when the top may grant a slice
- the full RTL of both levels at full size, ENTRIES = 32, with the two mends of release 1.1 (commit
  `93f409e`), the power-on mend of the register port of 1.2 (commit `6aa2b4e`) and its mend for either
  order of the two resets (commit `06517bb`)
- the self-checking testbench: the twelve runs of sign-off's list, `regreset` (which `mrst` runs) and
  `poweron` (which the power-on sweep runs), passing in the simulator and in Verilator, with sign-off's bench, coverage (100% of
  lines and branches), gate-level runs and mutants passing at both levels, and an extra bench of white-box
  clock-gate and macro checks; `fairness` and `regreset` fail on the RTL of 1.0, `mrst` and `rrst` (each from
  power-on with a register access held across both resets, `rrst_n` released first) fail on the register port
  of 1.1, `regs` and `random` (the same with `mrst_n` released first) fail on that of 1.2 in the four-state
  simulator, `collide` catches the round robin's mutants on its wrap, two or more entries ready at once
  included, and `order` checks the exact response cycle of demands held in steering only by snoops (up to
  sixteen) and the miss of one behind snoops for its line, which catches two one-line faults in the steering's
  ordering tables that passed every earlier test (`make steer-faults`, which fails on a bench without those
  sequences: `make steer-faults-broken`; run M4, [runs/bench_mutants.rst](runs/bench_mutants.rst));
  `make power-on-sweep` powers the port up 1,200 times from random start states in four orders of
  the two resets and fails on the port of 1.2 (`make power-on-sweep-broken`)
- release 1.3: both levels from synthesis to GDS, the top on the slice's views, signed off with the release
  bars from one clean checkout (REL6, [runs/release.rst](runs/release.rst)); the layout is that of S16 and
  T29b ([runs/mends.rst](runs/mends.rst)), rebuilt byte for byte, since each stage runs on a fixed thread
  count. The top's ECO stages judge slew by OpenROAD's extractor, which sign-off uses, and route again the
  nets near the limit (the flow's own extraction read a net from slice 6 over slice 4 at 257 ps where
  sign-off read 321 ps, T21d), and rebuild a winding buffer chain into a slice pin as two buffers (T29b)
- the hand-off views of both levels (`make views`: GDS, LEF, Liberty at three corners, each written with one
  corner loaded, netlist, SPEF and the SDC of both modes); the top's LEF is the L with the notch free, a
  channel from each notch pin to the notch's edge and the supply pins on M8 and M9, read back against the
  routed DEF (`make top-lef-check`), and its Liberty views are read back against flat timing at each corner
  (`make view-timing`)
- the integration notes ([doc/integration.rst](doc/integration.rst)): views, outline and pins by edge (the
  east and west pins moved against 1.2), port budgets, clock latency, resets, scan, supply, power and what
  rests on estimates, from REL6
- one basis for full-load power, reconciled with sign-off's power in [doc/checks.rst](doc/checks.rst), and the
  project's own checks on the release layout (`make checks power-ratios ir-map`): scan shift at both levels,
  four-state reset, the power-on sweep, SLVT share, flat timing at SS and FF in both modes, the views'
  read-back, the power ratios with the SRAM enables of idle slices, and the IR map at 1.25 times full load

Open ([signoff/pending](signoff/pending) holds no row):
- the steering cycle of a held demand is checked exactly only where the specification states it: snoops for
  its slice one a lane with nothing else queued (`order`, up to sixteen snoops); a demand held behind a lane's
  other requests or by other demands for its slice is checked for order and outcome but not for its cycle
- by the design's own bench alone some drawn mutants survive at each level, above the bars (top
  93.3% and 90.0% on the RTL of 1.3; slice 90.0% and 95.0%): a clock gate held open, a history row
  renumbered the same way for read and write, stray read data that a later fill overwrites and the like,
  which only the white-box checks of the extra bench catch ([tests/gating/](tests/gating/README.rst))
- `fairness` sees at most 29 passes on a correct slice, not the 31 allowed, so an arbiter that exceeds the
  bound by one to three lines, or one whose excess needs an entry ready again between two reads of its
  slice, can pass; its traffic keeps clear of three orders that the bench's model does not follow
  ([tb/README.rst](tb/README.rst))
- the flow's setup and hold rest on its own extraction, which reads long wires over the slices differently
  from sign-off's; only slew is judged by OpenROAD's extractor in the flow (T29a: -0.7 ps in the flow where
  sign-off read +17.8 ps). The top's closure follows the placement that each new netlist draws (T20b, T20c,
  T21 ended at -7.3, -9.2 and -79.8 ps; the 1.3 netlist first ended 0.5 ps short in flat timing, T29a), so a
  change to its flow or RTL must be closed again ([runs/mends.rst](runs/mends.rst))
- the top's Liberty views ask up to 3.2 ps less setup (`hint_valid[4]`, slow corner) and 3.3 ps less hold
  (`hint_flit[27]`, fast corner) than flat timing, within the check's 10 ps bound; the cause in the view
  writer was not traced
- the crossing of `mrst_n` through a consensus term of its reset synchronizer's scan bypass (one OA222) is
  listed as scheme other, which the crossings check takes on its reason without verifying it; the
  equivalence proof with `scan_mode` at 0 covers it. In shift the data input of the register port's `mclk`
  synchronizer of `rrst_n` is held at 1 by case analysis, which rests on the interface's rule that `rrst_n`
  is held high in shift and on `scan_en` selecting the flop's scan input; no check of the project tests that
  rule
- the own IR map reads the top's own VDD drop at 1.25 times full load (1.01%) below sign-off's IR check at full
  load (1.24%); the difference lies in the two grid solutions, not in the load, and is not explained
- `make model` needs Debian's `rumur`, which is not installed on the machine that ran REL6, so the protocol
  models were not run again for the release
- the locked limits plan the top's own logic at 32,000 cells (twice the first estimate of 16,000), below
  its synthesized count of 35,757, which the specification now plans

## Building

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys, KLayout, Python 3.11 with numpy, ImageMagick's `convert` (pictures only) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs: lock, design, bench and coverage sign-off with mutants; the register port's power-on sweep; the steering faults that the bench must catch; the slice through global placement with its floorplan check and equivalence; early sign-off of both levels |
| `make model` | the protocol models (outside CI) |
| `make slice-final slice-views` | the slice to GDS and its hand-off views |
| `make top-final top-views` | the top to GDS, on the slice's views, and its hand-off views (LEF with the L outline, Liberty per corner, shift constraints) |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | scan shift at both levels, four-state, the power-on sweep, the steering faults, SLVT, flat timing, the top LEF's read-back and the top's Liberty views against flat timing |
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
