# Luanda-PHE

Luanda-PHE is the coherent prefetch-hint engine of one DDR5 channel. Core L2 streams send lookahead hints;
the engine hashes each hint to its home slice, filters it against recent hints, allocates a tracker entry and
asks the memory controller early for the line and its directory state. The line waits in the slice until the
home agent demands it, a snoop or writeback removes it, or it times out. The block is built in ASAP7 at 900 MHz
as eight hardened slice partitions (`phe_slice`, four SRAM macros each) inside one hardened, L-shaped top
(`phe_top`), notched at its south-east corner around the channel's memory controller.

![The routed top (run T14b): the north row of slices, the spine with its cells, the south-west block and the empty notch](doc/images/phe_top.png)

*The top after routing (run T14b), drawn by `make pictures`: slices in blue, the top's cells by density, placement blockages in grey.*

**Status: not signed off.** The slice partition is signed off (SIGNOFF PASS, run S12); the top is routed to
GDS with 235 router markers, misses setup by 67 ps and has not had a whole sign-off run. The figures below come from run S12 (the slice,
RTL of commit `1706ca5`, flow of commit `685c9e1`) and run T14b (the top, flow of commit `f7dee51`); each names
its run, and the records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `mclk`, setup at SS with 5% OCV | 1.111 ns (900 MHz) | slice +23.6 ps (sign-off); top -66.8 ps after extraction | S12, T14b |
| Hold at FF | met | slice +8.3 ps (sign-off); top +6.7 ps | S12, T14b |
| Scan shift mode (10 ns) | met | slice setup +3,579 ps, hold +8.3 ps (sign-off); top not run | S12 |
| Throughput, full load | 8 hints, 8 demands, 8 snoops, 1 read line and 1 return beat a cycle | 8.000, 8.000, 8.000, 1.000, 1.000 | `+test=workload` |
| Demand hit to first beat | at most 7 cycles | 7 (also with one fill waiting; 8 when a second fill takes the port) | `+test=latency` |
| Demand and snoop match with the state update | one cycle | one cycle, response in a fixed cycle 5 | `+test=latency` |
| SLVT share | at most 28% | slice 10.5%, top 15.5%, whole block 11.8% | `make slvt-check` on S12, T14b |
| Idle power against full load | at most 15% | 1.6% (the eight routed slices; top not included) | `make power-ratios` on S11 |
| Quarter load against full load | at most 35% | 26.9% (slices only) | `make power-ratios` on S11 |
| SRAM enables in an idle slice | none | none in 40 enables over 2,991 idle cycles | `make power-ratios` on S11 |
| Static IR drop | 3% at 1.25 times full load: 1.8% top, 0.6% slice at full load | slice 0.267% (sign-off); top not run | S12 |
| Sign-off of the slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks (mutants 27 of 30 and 19 of 20, coverage 100%) | S12 |
| Sign-off of the top | SIGNOFF PASS | lock, design, bench, mutants (28 of 30, 17 of 20) and coverage (100%) pass; layout checks not run whole | T14b |
| Slice size | about 21,000 instances | 20,503 placed, 25,923 routed (taps and fill apart), ENTRIES = 32 | S5, S12 |
| Top size | about 16,000 instances | 35,777 synthesized, 73,247 routed | T14b |

Figures that rest on the SRAM macros (their timing, the macros' share of power and of IR drop) are estimates,
because the fakeram views are typical-only abstracts.

## What is closed and what is open

Closed:
- the specification, interface and review table ([doc/](doc/index.rst)), and the protocol models (`make model`);
- the full RTL of both levels at full size, ENTRIES = 32;
- the self-checking testbench: ten runs that pass in the simulator and in Verilator, with sign-off's bench,
  coverage (100% of lines and branches) and mutants (28 of 30, 17 of 20) passing at the top;
- both levels placed with setup met at the slow corner (slice +29.6 ps in S5, top +77.0 ps in T11);
- the slice from synthesis to GDS with its LEF, Liberty (slow, typical, fast), netlist and SPEF, signed off by
  the sign-off command (SIGNOFF PASS on S12);
- the top routed to GDS (T14b), and its own scan chains stitched;
- the scan-shift (slice), four-state, SLVT and power-ratio checks (`make checks power-ratios`).

Open, each listed in [signoff/pending](signoff/pending):
- the top's layout: 235 router markers, setup -66.8 ps from slices 5 to 7 into the return merge, 59 slew
  violations on slice 7's inputs across slice 5, and no whole sign-off run yet;
- flat timing across the hierarchy and the IR map at 1.25 times full load: no script yet;
- the power ratios and the scan-shift simulation cover the slices only, not the top's own logic;
- the top's size: 35,777 cells synthesized against the plan's estimate of 16,000 (every ASAP7 scan flop has an
  inverted output only, so each flop brings an inverter);
- RTL freeze is not declared.

## Building

The project needs the installed `signoff` command (the project's sign-off), the team's synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models
need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs: lock, design and bench sign-off with mutants; the slice through global placement with its floorplan check and equivalence; early sign-off of both levels |
| `make model` | the protocol models (outside CI) |
| `make slice-final slice-views` | the slice to GDS and its hand-off views |
| `make top-final` | the top to GDS, on the slice's views |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | scan shift, four-state and SLVT checks |
| `make power-ratios` | idle and quarter-load power against full load on the routed slices |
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
