Project checks
==============

Sign-off does not trace scan chains, run a four-state simulation, power the register port up
from many random states, show the bench catching given faults in the steering, count threshold-voltage flavours, time the two levels flat, or measure
power ratios and IR drop at the specification's load, so short checks of the project cover
these. Each is a make target, prints its progress,
and ends with a line that says PASS or FAIL. A check that cannot run (a missing netlist, a
failed build) fails. Generated files go to ``build/checks/`` and ``build/power/``. ``make
checks`` runs the first seven, the LEF check and the views' timing; ``make signoff`` runs them all after
the layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Input
     - Run time
   * - ``make scan-check``
     - Routed slice netlist, else the placed one
     - About 8 s from clean in run V1, the cell models included
   * - ``make top-scan-check``
     - Routed top and slice netlists
     - About 15 s in V1, 10 s of it the build
   * - ``make xcheck``
     - RTL of ``design.json``, macro and clock-gate models of ``sim/``
     - A few seconds
   * - ``make power-on-sweep``
     - RTL of ``design.json``, the testbench, macro and clock-gate models of ``sim/``
     - About 8 s with the bench already built, at 8 jobs (commit ``06517bb``)
   * - ``make steer-faults``
     - RTL of ``design.json``, the testbench, macro and clock-gate models of ``sim/``
     - About 8 s from clean, three bench builds and five runs (run M4)
   * - ``make slvt-check``
     - Newest netlist or DEF of each level
     - A few seconds
   * - ``make flat-timing``
     - Routed top and slice netlists and SPEF
     - Four sessions, one after the other, not timed in a recorded run
   * - ``make power-ratios``
     - Routed top and slice netlists and SPEF, the testbench
     - About 2 minutes from clean in V1
   * - ``make ir-map``
     - Routed top and slice databases, the full-load activity and figures of ``make power-ratios``,
       sign-off's power of both levels
     - Not timed in a recorded run
   * - ``make top-lef-check``
     - The top's hand-off LEF (``make top-views``), its routed DEF and the technology LEF
     - About 2 minutes on T19's layout
   * - ``make view-timing``
     - The top's Liberty views and the views' constraints (``make top-views``), the routed top and
       slice netlists and SPEF, the slice's Liberty views
     - Nine sessions, about 2 minutes on T19's layout

The checks read build outputs but never start a stage of the layout flow. Build the netlists
first (``make slice-place``, ``make top-place`` or later stages).

Scan shift
----------

``make scan-check`` tests the four scan chains of ``phe_slice`` on its gate netlist. It takes
``build/phe_slice/final/phe_slice.v`` when that exists and ``build/phe_slice/placed.v``
otherwise, and copies it to ``build/checks/scan/`` before reading it. Give another file with
``SCAN_NETLIST=FILE``.

The check works in two steps:

#. The netlist is traced from each ``scan_in`` port through buffers and inverters to the scan
   input of the next flop, and from that flop's output onwards, until it reaches the chain's
   ``scan_out`` port. A lockup latch on the way is passed through and adds no shift. The trace
   fails when a chain forks, stops, loops or ends at another chain's ``scan_out``, when a scan
   flop is on no chain, or when a flop has no scan input. It gives each chain's length and
   whether the chain inverts. Because the kit's scan flop has only an inverted output, a chain
   inverts when it has an odd number of flops and inverters. The clock input of every flop on a
   chain is traced back through buffers, inverters and clock gates to an input port, and the
   trace fails when a chain's flops are not all on one clock.
#. The netlist is simulated with cell models made from the kit's Liberty files, the behavioural
   models of the macros and the model of the clock gate, at 10 ns with ``scan_en`` high. A
   random pattern runs through all four chains at once, 128 bits longer than the longest chain.
   For each chain the bench finds the shift count and polarity at which ``scan_out`` repeats
   ``scan_in``, and compares both with the trace.

It passes when every chain is traced and every chain's simulated length and polarity match the
netlist. On the routed slice of run S12 every chain has 1,131 flops (4,524 in all) and inverts.

The check was seen to fail on a netlist in which the scan input of the 500th flop of chain 2
was tied low. Make that netlist and run the check on it with::

   python3 tests/cases/scan_chain_cut.py --netlist build/phe_slice/final/phe_slice.v \
     --cells build/checks/scan/cells.v --out build/checks/cases/phe_slice_cut.v
   make scan-check SCAN_NETLIST=build/checks/cases/phe_slice_cut.v

The trace reports that chain 2 ends after the flop ahead of the cut, and the simulation reports
that the output of chain 2 never repeats its input, while the other three chains pass.

Top scan shift
~~~~~~~~~~~~~~

``make top-scan-check`` tests the 41 scan chains of ``phe_top`` on the routed top netlist with
the routed slice netlist inside. It takes ``build/phe_top/final/phe_top.v`` and
``build/phe_slice/final/phe_slice.v`` and copies both to ``build/checks/top_scan/`` before
reading them. Give other files with ``TOP_SCAN_NETLIST=FILE`` and
``TOP_SCAN_SLICE_NETLIST=FILE``. A missing netlist fails the check. Its build took 10 seconds
and the whole check 15 seconds in run V1 (``tools/README.rst``).

The two steps are those of the slice check:

#. The slice netlist is traced first. The top netlist is then traced from each of its
   ``scan_in`` ports, as many as the port is wide. Where a chain enters a slice instance on
   ``scan_in[c]`` it goes on from that instance's ``scan_out[c]``, with the length and the
   inversion of slice chain ``c`` added. The slice's clock port is followed to the top's clock
   ports, so a chain fails when it holds both ``mclk`` and ``rclk`` flops. The trace also fails
   when a top scan flop or one of the 32 slice chains is on no top chain.
#. ``tests/scan/phe_top_scan_shift_tb.sv`` holds ``scan_en`` and ``scan_mode`` high and both
   resets released, and shifts each chain with the clock the trace found: ``mclk`` every 10 ns
   and ``rclk`` every 14 ns. Because the two periods differ, a flop on the wrong clock breaks
   its chain's pattern. Random bits run through all chains at once, 256 bits longer than the
   longest chain. The bench prints one line per chain and ends with ``TOP SCAN SHIFT PASS``,
   or ``TOP SCAN SHIFT FAIL`` with the numbers of the failed chains.

On the routed top of run T14b every chain passes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - 0 to 31
     - ``mclk``
     - 1,131, all in the slice
     - inverting
   * - 32
     - ``mclk``
     - 1,072
     - not inverting
   * - 33 to 39
     - ``mclk``
     - 1,071
     - inverting
   * - 40
     - ``rclk``
     - 55
     - inverting

The simulation build reads about 184,000 cell instances. The shift itself runs in under a
second. The build is skipped when neither netlist has changed since the last run.

``make top-scan-check-broken`` shows that the check fails on a broken chain. It ties low the
scan input of the 500th flop of chain 37 in a copy of the top netlist
(``tests/cases/scan_chain_cut.py``), runs the check on that copy in
``build/checks/top_scan/cut/``, and passes only when the check fails and names chain 37. Choose
another chain with ``TOP_SCAN_CUT_CHAIN=N``. The trace reports that chain 37 stops after the
flop ahead of the cut, and the simulation that chain 37 never repeats its input.

The check was also seen to fail on a copy in which the 21st flop of chain 40 (``rclk``) was
moved onto chain 39 (``mclk``)::

   python3 tests/cases/scan_chain_clock_mix.py --netlist build/phe_top/final/phe_top.v \
     --cells build/checks/scan/cells.v --out build/checks/cases/phe_top_clock_mix.v
   make top-scan-check TOP_SCAN_NETLIST=build/checks/cases/phe_top_clock_mix.v \
     TOP_SCAN_BUILD=build/checks/cases/top_scan

The trace reports that chain 39 is clocked by ``mclk`` and ``rclk``, and the simulation that
chain 39 never repeats its input.

Four-state reset
----------------

``make xcheck`` runs ``tests/four_state/phe_x_check_tb.sv`` in the simulator in four states,
on the RTL named in ``design.json`` with the models of ``sim/``. Every register and memory
starts unknown. Every input is held at a known value, and both resets are low from the start.
``rrst_n`` is released after 8 ``rclk`` cycles and ``mrst_n`` one ``mclk`` cycle later, after
73 ``mclk`` cycles low. Both are longer than the specification's minimum pulse of 4 cycles.

From 8 ``mclk`` cycles after the release until the end of the run, the bench checks in the
middle of every cycle that none of these outputs is unknown (X or Z):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Clock
     - Outputs checked in every cycle
   * - ``mclk``
     - ``hint_ready``, ``snp_ready``, ``dmd_ready``, ``dmd_rsp_valid``, ``dmd_rsp_hit``,
       ``ret_valid``, ``ret_last``, ``mc_req_valid``, ``scan_out``
   * - ``rclk``
     - ``reg_ack``

While their valid is high it also checks ``dmd_rsp_id`` of that lane, every ``ret_*`` field and
``ret_data``, ``mc_req_addr`` and ``mc_req_tag``, and ``reg_rdata`` while ``reg_ack`` is high.
To give these outputs some traffic, the bench writes TIMEOUT, reads CREDITS, sends one hint on
each lane, answers each read after 6 cycles with a known line and a credit, then sends a
demand for each of the 8 lines, a snoop and a writeback, and reads DEMAND_HITS. It fails when
the run has no read, fewer than 8 responses or no return beat, because the data checks would
then have nothing to judge. It also fails when the outputs are already known before any reset
has acted, which would mean that the run did not start from X.

On the RTL frozen at commit ``1706ca5`` the run sees 8 reads, 8 responses (8 hits) and 16
return beats, with no unknown output.

To check another copy of the RTL, give its folder with ``XCHECK_ROOT=FOLDER``. The check was
seen to fail on a copy in which the reset of the return merge's reservation count was removed::

   python3 tests/cases/xcheck_reset_removed.py --out build/checks/cases/no_reset
   make xcheck XCHECK_ROOT=build/checks/cases/no_reset

All outputs are known after reset there, because no slice requests a return. At the first hit
the unknown count makes the return grant unknown, and ``ret_valid`` stays X from then on
(114 faults, no return beat).

Power-on sweep of the register port
-----------------------------------

``make power-on-sweep`` builds the top-level bench (``tb/``) in the simulator's Verilator
interface for a random start state, and runs its ``poweron`` run 1,200 times through
``scripts/power_on_sweep.py``. Each case raises a register access before the first clock edge
and holds it across both resets, a write of 0 to CONTROL and a read of TIMEOUT in turn, and
draws its own start state (``+verilator+seed``), an ``rclk`` period of 9.9 to 10.1 ns and the
time of the first rising ``rclk`` edge. The four orders, 300 cases each:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Order
     - Resets
   * - ``mrst_first``
     - Both low from the start; ``mrst_n`` released after 4 to 16 ``mclk`` cycles, ``rrst_n``
       after 6 to 10 ``rclk`` cycles, so ``mrst_n`` first
   * - ``mrst_short``
     - As ``mrst_first`` with ``mrst_n`` after 4 or 5 cycles and the first ``rclk`` edge in
       the last sixth of its period, so that the ``mclk`` domain leaves reset about when the
       front end first samples ``reg_req``
   * - ``random``
     - Both low from the start; ``mrst_n`` after 4 to 120 ``mclk`` cycles, ``rrst_n`` after 4
       to 10 ``rclk`` cycles, either first
   * - ``rrst_first``
     - ``rrst_n`` after 4 to 10 ``rclk`` cycles, then ``mrst_n`` 4 to 16 ``mclk`` cycles later

A case passes when the bench ends with ``BENCH PASS``: one acknowledge, CONTROL reads 0 after
the write, the read returns 0x40, and the next read of TIMEOUT is served normally. A crash, a
time-out or a run with no verdict fails the case, and any failed case fails the sweep. Each
case's plusargs and verdict are in ``build/checks/power_on/sweep.log``.

``make power-on-sweep-broken`` copies the RTL with release 1.2's power-on clear
(``tests/cases/power_on_release_1_2.py``: the front end's reset taken from the ``rclk``
synchronizer's output, and no wait for it) and runs 100 cases of ``mrst_first`` and
``mrst_short`` on it. It passes only if the sweep fails; 36 of the 200 cases failed there when it
was written (commit ``06517bb``).

Faults in the steering
----------------------

``make steer-faults`` shows that the top-level bench catches two one-line faults in the ordering
tables of ``phe_steer``, each by the check that was written for it. ``tests/cases/steer_faults.py``
copies the RTL with one fault:

* ``kept_leaves``: the term that sees the snoop which a demand head waits for leaving in the
  same cycle is left out, so a demand held by snoops is steered one or two cycles after the
  last of them instead of with it;
* ``stays_and``: a snoop slot counts as staying only when it is both kept and shifted, which
  never happens, so every row of the ordering tables clears one cycle after it is written and
  a demand held by four or more snoops overtakes them.

The bench is built on the design's RTL and on each copy, and the ``order`` run is judged by
``scripts/bench_verdict.py``, which wants ``BENCH PASS`` on the design (with and without
``+held_cycle=0``), and ``BENCH FAIL`` on each copy with the first error from the check
written for the fault: the exact response cycle of a demand held by snoops (``held by snoops:
response after``) for both faults, and, with that cycle left unchecked by ``+held_cycle=0``,
the model's expected miss of the demand behind sixteen snoops (``response hit, expected
miss``) for ``stays_and``. A run that crashes, times out, prints no verdict or both, or fails on
another check fails the judgement. The runs and the sequences are described with the ``order``
run in ``tb/README.rst``; the logs are in ``build/checks/steer_faults/``.

``make steer-faults-broken`` runs the check with a copy of the bench whose ``order`` run leaves
out the two sequences of held demands (``tests/cases/order_without_held_demands.py``), and passes
only if the check fails. In run M4 it failed there, since that ``order`` run passes on both
faults.

SLVT share
----------

``make slvt-check`` counts the cells of each level by flavour and fails when SLVT cells are
more than 28% of them, the specification's limit. A cell is an instance of a kit standard cell,
whose name ends in ``_ASAP7_75t_L``, ``_R``, ``_SL`` or ``_SRAM``. SLVT cells end in ``_SL``.
These are not counted:

* tap, fill and decap cells (``TAPCELL*``, ``FILLER*``, ``DECAP*``), which hold no logic
* SRAM macros and hardened slices, which are not kit cells

Clock buffers, clock gates, tie cells and hold buffers are counted.

For each level the check reads the newest of its candidate files, a Verilog netlist or a DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Candidates
     - Variable
   * - ``phe_slice``
     - ``final/phe_slice.v``, ``placed.v``, ``synth/phe_slice.v`` in ``build/phe_slice/``
     - ``SLVT_SLICE_NETLISTS``
   * - ``phe_top``
     - ``final/phe_top.v``, ``placed.def``, ``synth/phe_top.v`` in ``build/phe_top/``
     - ``SLVT_TOP_NETLISTS``

A level with none of its files fails the check. With both levels read, the check also gives the
share of the whole block, each slice counted once for every instance in the top, and holds it
to the same limit.

On the routed slice of run S12 and the routed top of run T19 the check gives 10.5% at the slice,
13.5% at the top and 11.2% for the whole block.

The check was seen to fail on ``tests/cases/slvt_over_limit.v``, a small netlist with 10 counted
cells of which 3 are SLVT (30.0%), beside 4 tap cells and a macro that are left out::

   make slvt-check SLVT_SLICE_NETLISTS=tests/cases/slvt_over_limit.v

Power ratios
------------

``make power-ratios`` measures the standard-cell power of the three testbench runs that the
specification names, on the routed top with the routed slices inside it, and holds two ratios to
the specification's limits: idle at most 15% of full load, and quarter load at most 35% of full
load, both on the sum of the eight slices and the top. It also checks that no memory macro of an
idle slice has a read or write enable asserted. Sign-off measures the power of one workload only,
so neither ratio nor the enables are judged there. The results go to ``build/power/ratios.txt``.

The check works in four steps:

#. The routed netlist, parasitics and typical timing view of ``phe_slice`` are copied from
   ``build/phe_slice/final/``, and the routed netlist and parasitics of ``phe_top`` from
   ``build/phe_top/final/``, to ``build/power/input/``. A copy is renewed only when its source
   has changed.
#. The top-level testbench is built with the routed top netlist in place of the RTL top and the
   routed slice netlist for each of its eight slice instances, with cell models made from the
   kit's typical Liberty files and the models of ``sim/``. A counter block is added to a copy of
   each netlist. It samples every net a quarter period after each ``mclk`` edge, so glitches are
   not counted, as in sign-off's power, and counts toggles and high samples over the run's
   steady window. The ``rclk`` nets of the top change far less often than they are sampled, so
   their counts are exact too.
#. The runs ``+test=workload``, ``+test=quarter`` and ``+test=idle`` are simulated, each to its
   end, and each must end with ``BENCH PASS``. The window is the 1,600 cycles over which the
   workload and quarter runs measure their rates, and cycles 200 to 1,800 of the idle run, in
   which only the register port and the timers are active.
#. The layout tool's timer reads the slice netlist, its parasitics, ``constraints/phe_slice.sdc``
   (functional mode, propagated clocks) and the typical-corner Liberty files, which sign-off's
   power also uses. For each slice instance it reads that instance's activity, written as SAIF
   from the counts, and reports power. It then reads the top netlist with the slices as their
   typical timing view, the top's parasitics and ``constraints/phe_top.sdc`` (functional mode,
   propagated clocks), reads the top's activity and reports power. Standard-cell power is the
   sum of the sequential, combinational and clock groups. Macro power of the slices is reported
   apart. At the top the slice instances fall in the macro group: that group holds only the
   switching of the top's nets driven by slice outputs, which is left out, because each slice's
   figure already loads its outputs with the 25 fF of the slice's constraints.

The memory enables are checked in the simulation. From the end of each slice's reset, seen at
the slice's ``mrst_n`` port, the bench samples ``ce_in`` of the line and tracker macros, and
``ren_in`` and ``wen_in`` of the history register file, at every ``mclk`` edge. It checks every
slice in the idle run and slices 2 to 7 (the six idle ones) in the quarter run. A single asserted
sample fails the check.

The check fails when either ratio is over its limit, when an enable is asserted in an idle slice,
when a run does not pass its bench or has no window, or when the activity file covers fewer than
95% of the pins of a slice or of the top. A check that cannot run (no routed slice or top, a
failed build) fails.

Run it with::

   make power-ratios

It builds the simulation once (31 seconds on 3 cores in run V1), then runs the three simulations
(23 to 52 seconds each in V1) and the power analyses (about 30 seconds a workload) side by side,
using ``POWER_THREADS`` (3) processes. A clean run took 2 minutes in V1. Later calls build again
only when a netlist, the testbench or the RTL changed. Give another routed top with ``POWER_TOP_FINAL=FOLDER`` (the folder holds
``phe_top.v`` and ``phe_top.spef``), another routed slice with ``POWER_NETLIST=FILE
POWER_SPEF=FILE POWER_SLICE_LIB=FILE``, and another output folder with ``POWER_OUT=FOLDER``.

On the top of run T19 (run P2) the check passes too: 108.3 mW of standard cells at full load, idle
4.9% (5.3 mW) and quarter load 31.9% (34.5 mW).

On the routed slice of run S12 and the top of run T18 the check passes (run P1). All 1,600-cycle
windows ran at the rates of the specification (8 hints, demands and snoops a cycle at full load, 2
in the quarter run), every run passed its bench on the routed netlists, and the activity covered
every pin of every slice and of the top.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Slices' cells (mW)
     - Top's cells (mW)
     - Total cells (mW)
     - Slices' macros (mW)
     - Against full load
   * - Full load
     - 47.47
     - 63.42
     - 110.89
     - 101.33
     - 100%
   * - Quarter load
     - 12.78
     - 22.32
     - 35.10
     - 28.43
     - 31.7% (limit 35%)
   * - Idle
     - 0.76
     - 4.53
     - 5.29
     - 4.13
     - 4.8% (limit 15%)

The top takes more than the eight slices together at full load. Its clock tree takes 5.93 mW at
full load and 2.22 mW when idle, half of the top's idle figure; most of the rest of the idle
figure (1.95 mW) is the internal power of the top's registers, whose clocks run while their data
holds. The quarter run keeps 3.23 mW of clock, and its combinational power (14.43 mW) is a third
of the full-load figure (44.71 mW). A slice at full rate takes 5.1 to 6.6 mW
in standard cells, a closed slice about 0.095 mW. In the quarter run, slices 4 to 7 take 0.31 mW
against 0.09 mW for slices 2 and 3, because the read data for slices 0 and 1 also switches the
input buffers of slices 4 to 7, which share the west side's read bus with them. No memory enable
was asserted in any idle slice (2,992 cycles checked in the idle run, 1,835 in the quarter run).

The macro figures come from the fakeram Liberty files, which have a typical view only, and are
therefore estimates.

The check was seen to fail on a run in which the idle window was taken from the quarter run and
every slice of that run was declared idle: the idle ratio came to 31.7%, and ten enables of
slices 0 and 1 were asserted in each run::

   make power-ratios POWER_OUT=build/power/cases/busy_idle POWER_SIM=build/power/sim \
     POWER_TEST_idle=quarter POWER_IDLE_SLICES_quarter=ff

Full load
~~~~~~~~~

Full load is the power of the ``workload`` run over its 1,600-cycle window, with each slice
instance and the top at their own activity, in the typical corner, and each memory macro at its
Liberty power plus the specification's estimate for it. The power ratios take its standard cells,
and the IR map takes all of it. On run P1 (the layouts of S12 and T18) it is 316.2 mW: 110.9 mW
in standard cells, 101.3 mW of Liberty power of the 32 macros and 104.0 mW of estimates. The IR
map loads 1.25 times that, 395.3 mW.

Sign-off's power of the same layouts is 314.4 mW for the top (T18) and 32.0 mW for the slice
(S12), while the IR map used to load 1.25 times 214.9 mW, less than sign-off's figure at full
load. The two tables take the earlier figures step by step to sign-off's. Each step was measured
on the same layouts by running one power analysis again with one input changed: sign-off's
activity (``activity/activity.tcl`` of its run), the project's bench counted over its whole run
instead of its window, sign-off's own parasitics (``parasitics/TT.spef``), or the ports' drivers
and loads in place of the constraints. Sign-off's analysis, repeated in OpenROAD on its own
inputs, gave its figures to 0.001 mW, so no part of the difference is left unexplained.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - From the earlier IR map's full load to sign-off's power of the top
     - Change (mW)
     - Total (mW)
   * - Earlier IR map: the top's cells 63.4, the slices' cells 47.5, the macros at the estimates
       alone 104.0
     -
     - 214.9
   * - The macros' Liberty power, to which sign-off adds the estimates
     - +101.3
     - 316.2, full load (P1)
   * - Every slice at the power of slice 0, the only slice that the slice's own run counts
     - +5.2
     - 321.5
   * - The whole run of 2,142 ns in place of the window (slices -0.7, top -3.3)
     - -4.0
     - 317.5
   * - Changes counted from a start at zero in place of samples from a random start (slices -0.2,
       top -0.2)
     - -0.4
     - 317.1
   * - Sign-off's own extraction in place of the routed SPEF (slices -0.8, top -1.9)
     - -2.7
     - 314.4
   * - Constraints, clocks and analysis tool
     - -0.004
     - 314.4, sign-off (T18)

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - From the earlier IR map's slice to sign-off's power of the slice
     - Change (mW)
     - Total (mW)
   * - Earlier IR map: a mean slice, cells 5.93 and the estimates 13.00
     -
     - 18.93
   * - The macros' Liberty power, to which sign-off adds the estimates
     - +12.67
     - 31.60, a mean slice (P1)
   * - Slice 0 in place of the mean slice
     - +0.65
     - 32.25, the slice analysed alone (P1)
   * - The whole run in place of the window
     - -0.09
     - 32.16
   * - Changes counted from a start at zero in place of samples from a random start
     - -0.02
     - 32.14
   * - Sign-off's own extraction in place of the routed SPEF
     - -0.10
     - 32.03
   * - Constraints, clocks and analysis tool
     - 0.00
     - 32.03, sign-off (S12)

Where the two figures differ in how power is measured, full load keeps the project's way, and
where they differ in what is counted, it counts as sign-off does:

* Window. The specification defines full load by rates that the bench holds only in its window.
  Sign-off averages its whole run, whose first 311 ns (reset, setup and 200 cycles of warm-up)
  and last 52 ns (the drain) lie outside the window, and so reads 3.3 mW less in the top's cells
  and 0.09 mW less in a slice.
* Counting. Neither counts glitches, since both simulate without cell delays. The project samples
  each net a quarter period after each clock edge, and sign-off counts each change at a new time.
  Over the same whole run the counts of a net differ by a few toggles, busy nets and quiet nets
  alike, which fits the project's runs starting from random register values and sign-off's from
  zeros. The difference is an offset at the start, not a rate, so it does not reach the window.
* Macros. Sign-off adds the estimates of the locked limits (``power.macro_mw``) to the Liberty
  power of the fakeram views, which makes 25.7 mW a slice, where the earlier IR map put the
  estimates in place of the Liberty power. Both are estimates, because the views are typical-only
  abstracts. Full load counts both, so that the IR map at 1.25 times never loads less than
  sign-off's IR check, which holds the 1.8% and 0.6% shares of the same budget at full load.
* Slices. Sign-off counts each slice instance of the top with the slice's own run, and that run
  counts slice 0 alone, the busiest slice of the workload. Full load keeps each slice at its own
  power, since the IR map draws each slice's current where the slice stands. The slice analysed
  alone takes the activity of slice 0, as in sign-off.
* Parasitics. The routed SPEF gives 2.7 mW more than sign-off's own extraction of the same
  layout. Full load keeps the routed SPEF, which both checks read and which gives the larger
  figure.
* Constraints and clocks. The project reads the full constraints with propagated clocks, and
  sign-off reads only the ports' drivers and loads, with all activity, clocks included, from its
  simulation. Both give the clock nets their simulated toggles, two a cycle on ``mclk``, and the
  totals differ by 0.004 mW. Both load each slice output with 25 fF and each port of the top with
  5 fF. The top's nets driven by slice outputs (1.3 mW in the layout tool's report) count in
  neither, because the power ratios leave them out and sign-off gives a slice instance only the
  power of its own run.
* Activity annotation. Both annotate every pin. OpenROAD, which sign-off runs, applies a pin's
  activity only where its propagation from the inputs and registers reaches, and that stops at a
  macro's clocked outputs, so sign-off makes the macros' arcs combinational. With the slice's
  clocked arcs, OpenROAD would leave 3.5 mW of the top's cells behind the slice outputs without
  activity. The layout tool applies every pin's activity, and with combinational arcs the two
  tools agree to 0.001 mW.

On this basis full load is above sign-off's power at both levels, 316.2 against 314.4 mW for the
whole block and 32.3 against 32.0 mW for the slice analysed alone (P1, T18, S12). It is not above
it in every part: five of the eight slices take 30.7 to 31.8 mW each against sign-off's 32.0 mW,
and the top's cells 63.4 mW against 58.1 mW. The IR map checks both sums on every run.

IR map
------

``make ir-map`` computes the static IR drop of both supply rails at 1.25 times full-load power and
holds the sum of the top's and the slice's drop to 3% of the 0.7 V supply (21 mV) on each rail.
It uses the power grid analysis of the layout tool on the routed databases,
``build/phe_top/14_final.odb`` and ``build/phe_slice/11_final.odb``, in the typical corner. The
results go to ``build/checks/ir_map/``: ``summary.txt`` and a map of each rail,
``ir_map_VDD.png`` and ``ir_map_VSS.png``.

The slices are not flattened into the top. Each slice instance in the top draws its whole current
through its supply pins, and the slice is analysed once on its own with ideal sources on its M6
pins, one every 10.8 um along each pin, the pitch of the top's M7 straps that land on them. The
worst drop at a slice is the top's drop at that slice plus the slice's own worst drop. The two runs
take about two minutes together, where a flat grid of 1.4 million instances would not fit the
time of a check.

The load is the full load of the power ratios' window, set instance by instance:

* Slice cells take the activity of the testbench's full-load run from ``make power-ratios``
  (``build/power/activity/workload/``). Each slice instance gets its own measured power in the
  top. The slice is analysed alone with the activity of the slice that takes the most power.
* Memory macros take their Liberty power at that activity plus the specification's estimates,
  5 mW for each 64x256, 2 mW for the 128x64 register file and 1 mW for the 64x28, as sign-off's
  power counts them. That is 12.6 to 12.7 mW of Liberty power and 13 mW of estimates in each
  slice.
* The top's own cells take the activity of the same run (``phe_top.saif``), 63.4 mW at full load
  on run P1.

The check holds this load against two other figures. Its standard cells and its macros' Liberty
power must be those of ``build/power/ratios.txt`` within 1%, so that the power ratios and the map
stand on one load. The whole block's load must be at least the power in the top's sign-off report
(``build/signoff/phe_top/report.json``), and the slice analysed alone at least the power in the
slice's (``build/signoff/phe_slice/report.json``), each report of the same layout by the checksum
of its DEF, since the map at 1.25 times would otherwise stand below what sign-off judges at full
load. Give other files with ``IR_RATIOS``, ``IR_SIGNOFF_TOP`` and ``IR_SIGNOFF_SLICE``.

Every power is then multiplied by ``IR_SCALE`` (1.25). The top is fed from bumps on a 50 um grid
(``IR_BUMP_PITCH``), 20 um square (``IR_BUMP_SIZE``), as the specification's pads, that join the M9 straps under them. VDD and
VSS bumps alternate like a checkerboard, so each rail has a bump every 70.7 um along the
diagonals. A bump site whose centre lies in the notch, which is blocked on M9, gets no bump.

The summary also gives each level's drop against its share from the sign-off limits, which is
1.8% for the top and 0.6% for the slice at full load (2.25% and 0.75% at 1.25 times). A level over
its share is noted but does not fail the check on its own.

The check fails when the sum is over the limit on either rail, when the load is below sign-off's
power at either level, and when it cannot run: a missing database, parasitics file or activity, a
missing or unread figure of the power ratios or of sign-off, a sign-off report of another layout,
a load that is not the power ratios', a rail with no sources, an instance set with no power, an
error of the tool, or a line of its reports or output files that the check cannot read.

On the routed slice of run S12 and the top of run T18 (with its denser M8 and M9 mesh) the check
passes at 1.25 times the full load of run P1:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 24 18

   * - Rail
     - Top alone
     - Slice alone
     - Worst sum
     - Limit
   * - VDD
     - 7.69 mV (1.10%)
     - 2.98 mV (0.43%)
     - 9.07 mV (1.30%), at slice 0
     - 21 mV (3%)
   * - VSS
     - 8.52 mV (1.22%)
     - 2.55 mV (0.36%)
     - 8.65 mV (1.24%), at slice 6
     - 21 mV (3%)

The load at 1.25 times is 395.3 mW: 316.0 mW in the eight slices and 79.3 mW in the top's own
cells. The worst sums are now at slices, 6.09 mV of the top at slice 0 plus the slice's own
2.98 mV on VDD, and 6.10 plus 2.55 mV at slice 6 on VSS. The top alone still drops most in its own
cells, on VDD in the spine at (127.8, 241.1 um) and on VSS by the notch's corner at (262.3,
239.8 um), where the notch leaves no bumps to the south-east. Inside the slice the worst drop is
at the tracker's macro on VDD, where sign-off's check of the slice finds it too, and at the
history register file on VSS. With the macros at their estimates alone (269 mW at 1.25 times) the
same layouts read 1.08% on VDD and 1.18% on VSS, and on run T15, with 25 um bumps and a strap of
each net every 10.8 um on M8 and M9, 1.18% and 1.41%.

On the top of run T19, whose whole mesh the grid script draws (run P2, with T19's sign-off reports),
the full load is 313.6 mW and the check passes at 1.25 times it, 392.0 mW: 8.48 mV (1.21%) on VDD at
slice 0 and 8.75 mV (1.25%) on VSS in the top's own cells at (229.9, 240.3 um), where the top alone
drops 1.01% and 1.25%. Sign-off's IR check of T19 reads 8.62 mV (1.23%) on VDD at slice 6 and
7.86 mV (1.12%) on VSS at slice 2, at its load of 312.0 mW.

On the release layout of run REL3 the full load is 316.3 mW and the check passes at 1.25 times it:
8.49 mV (1.21%) on VDD at slice 0 and 8.68 mV (1.24%) on VSS in the top's own cells at
``rebuffer17126`` (100.3, 240.3 um), where the top alone drops 1.17% on VDD and 1.24% on VSS.
Sign-off's IR check of the same layout reads 1.23% on VDD and 1.13% on VSS at its load of 314.7 mW.

On the release layout of run REL6 the full load is 315.4 mW and the check passes at 1.25 times it:
8.49 mV (1.21%) on VDD at slice 0 and 8.98 mV (1.28%) on VSS in the top's own cells at
``load_slew49769`` (252.2, 239.8 um), where the top alone drops 1.01% on VDD and 1.28% on VSS.
Sign-off's IR check of the same layout reads 1.24% on VDD and 1.13% on VSS at its load of 314.0 mW.

.. figure:: images/ir_map_VDD.png
   :width: 360

   VDD drop of the top and slices added, at 1.25 times full load (run REL6), drawn by ``make ir-map``
   and made small by ``make pictures``

.. figure:: images/ir_map_VSS.png
   :width: 360

   VSS drop at the same load (run REL6)

Sign-off's IR check of the top (T18) reads 9.66 mV (1.38%) at slice 6 at its load of 314.4 mW,
more than the top's drop at any slice here at 1.25 times a larger load (6.10 mV). That difference
lies in the two grid solutions, not in the load, and is not explained here.

On the maps, blue is no drop and red is the limit. Magenta marks a drop over the limit, white the
notch and black squares the bumps of that rail. Grey has no instance pin.

Point the check at another top database with ``IR_TOP_DB=FILE IR_TOP_FINAL=FOLDER`` (the folder
holds ``phe_top.spef``). The check was seen to fail with bumps at four times the pitch, where the
top has 2 VDD bumps and 1 VSS bump and VSS drops 51.9%::

   make ir-map IR_BUMP_PITCH=200 IR_OUT=build/checks/ir_map/fail_demo

It was seen to fail on run P1 without the power ratios' full-load figures, and with the
estimates left out, where the load of 212.2 mW is below sign-off's 314.4 mW and the slice's
19.3 mW below sign-off's 32.0 mW::

   make ir-map IR_RATIOS=build/power/missing.txt IR_OUT=build/checks/ir_map/fail_ratios
   make ir-map IR_MACRO_MW="fakeram7_64x256 0 fakeregfile_128x64 0 fakeram7_64x28 0" \
     IR_OUT=build/checks/ir_map/fail_estimates

Flat timing
-----------

Sign-off times the top with each slice as a block, by the slice's Liberty view. ``make
flat-timing`` times the routed top and the eight routed slices as one flat design instead, so
that paths across a slice's edge are timed cell by cell on both sides, and gives the clock
arrival at the registers of both levels.

Each corner and mode is a session of its own, one after the other, on 2 threads: slow and
fast, each in ``func`` and ``shift``. A session reads:

* the kit's cell Liberty of its corner only and the memory macros' Liberty
* the routed netlists ``phe_top.v`` and ``phe_slice.v``, linked as ``phe_top``
* the top's SPEF, and the slice's SPEF once for each instance (``read_spef -path u_slice_N``)
* ``constraints/phe_top.sdc`` with ``SIGNOFF_MODE`` set to the mode, and every clock propagated

The routed files are copied to ``build/checks/flat_timing/input/`` first, so a layout run that
rewrites them meanwhile cannot mix two versions between sessions.

The slice's constraints carry no false, multicycle or bounded paths, so no exception has to be
moved to the slice instances. The check stops if one appears there. It carries over the slice's
10% derate of the memory macros, which have a typical view only. The 5% derates and the
uncertainties are those of the top's constraints, which match the slice's.

The top's port budgets count from the mean clock arrival at the top's own registers, as at the
top's sign-off, where the slices are blocks. Read flat, the constraints would take the mean
over the slices' registers too, which arrive about 70 ps earlier at the slow corner, and every
port budget would move by about 57 ps. The check therefore gives each budget the top register
nearest the top's mean; ``FLAT_PORT_REFERENCE=flat`` keeps the mean over both levels.

Every driver must have parasitics. A driver whose output has no net or no load (unused adder
carries, unused read bits of the macros) has nothing to time and is listed in
``unannotated.txt`` but allowed. Any other driver without parasitics, or a partly annotated one,
fails the check.

For each corner and mode the check gives setup and hold WNS, TNS and the number of failing
endpoints for each path group, the five worst paths of each kind and the five worst across a
slice's edge (``report.txt``, full paths in ``setup_paths.txt`` and ``hold_paths.txt``). For
``mclk`` and ``rclk`` it gives the arrival at every register clock pin of both levels, flops
and macros, midway between early and late: least, mean and most (the insertion delay), their
spread, and ``report_clock_skew`` for setup and hold. Neither limit file nor sign-off's timing
rules bound skew or insertion delay of the flat design, so these are figures only; the check
fails if either limit file gains such a key, until the check applies it. The summary goes to
``build/checks/flat_timing/summary.txt``.

It passes only when every session ran to its end and every path group has setup and hold slack
of 0 or more at every corner and mode. A missing file, a link error, a driven net without
parasitics, an unclocked register, a Tcl error or a crash fails it. The last line is ``FLAT
TIMING PASS`` or ``FLAT TIMING FAIL:`` with the reasons, and make stops on a failure.

Run it with::

   make flat-timing

It reads ``build/phe_top/final`` and ``build/phe_slice/final`` by default. Give another top with
``FLAT_TOP_FINAL=FOLDER`` (or each file with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``,
``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF``), another output folder with ``FLAT_OUT=FOLDER``, and
the top's view-based figures to compare with ``FLAT_VIEW_SUMMARY=FILE`` (by default the top's
``reports/finish_summary.txt`` beside its final folder).

Top LEF
-------

``make top-lef-check`` reads the top's hand-off LEF back against its routed DEF
(``scripts/check_top_lef.py``). The LEF's size must equal the die area, every signal pin must have
the same shapes on the same layers as in the DEF, and the supply pins the DEF's shapes on M8 and M9
with none lower. No obstruction may lie over the notch or on M8 and M9. Every signal pin must touch
the outline, or have a channel on its layer to the notch's edge, as wide as the pin with the layer's
spacing on each side, that no obstruction of the LEF and no wire or via of another net in the DEF
enters. A via is taken as a square of twice the layer's width around its point. A pin of another
orientation than N, or a pin, blockage or route line that it cannot read, fails it. In run REL1 it
passes: 496.8 x 492.48 um, 2,487 pins, obstructions on 13 layers, the notch from (261.792, 0) to
(496.8, 237.6) um, and 582 channels against 686,175 routed shapes on M4 and M5. In run REL2 it passes with the
same outline, pins and channels, against 683,407 routed shapes, in run REL3 against 708,746, and in
run REL6 against 730,627.

``make top-lef-check-broken`` moves the first pin shape of a copy of the LEF by two tracks and passes
only when the check then fails. ``make top-lef-check-channels-broken`` runs the check with a copy of the
technology LEF whose M4 and M5 spacings are 0.3 um, and passes only when the check then finds other
nets' wires in the channels. On T19's layout both fail the check as they should. The layout tool's own
abstract, which obstructs the die's whole rectangle on every layer and has supply shapes down to M1,
fails it at every notch pin.

Top views' timing
-----------------

``make view-timing`` reads the top's Liberty views back against the routed layout
(``scripts/view_timing.mk``). At each corner it times the top three ways in sessions of its own: flat,
with both netlists and the parasitics of every slice; with the slice's Liberty view, as the top's views
are written; and as the top's own Liberty view alone, in a wrapper of the same ports
(``scripts/view_timing.py wrapper``). Each session reads the views' constraints, replaces every port
budget by a zero delay at the clock port and sets no uncertainty. It then writes for each input the
setup and hold that it asks for, and for each output the latest and earliest arrival. The flat and
slice-view sessions add the macros' 10% derate, as the slice's constraints do.

The check fails on a session that does not end cleanly, an unread line, ports or timed ports that differ
between the sessions, or a view that promises more than 10 ps beyond flat timing at any port and corner.
A difference beyond that bound passes only when ``scripts/view_timing_known.txt`` lists it, with its
reason and a limit it does not pass, and a listed difference that is not seen fails too. The list holds
one entry: at the slow corner, ``hint_valid[1]`` asks 20.3 ps less setup in the view than its flat worst
path, which runs through a full adder's carry output into its own sum output. Its cause in the view
writer was not traced.

In run REL1 the view agrees with flat timing within 3.1 ps at every other port and corner but two,
``hint_valid[1]`` at the typical corner (6.4 ps) and ``snp_valid[7]`` at the slow one (8.5 ps), both
under the bound (2,455 timed ports at each corner, 24 untimed in every session). The slice's view agrees
within 2.7 ps.
In run REL2 the view promises at most 7.5 ps beyond flat timing: 6.8 ps less setup at ``snp_valid[7]``
and 7.5 ps less hold at ``dmd_addr[293]``, both at the slow corner, and ``hint_valid[1]`` agrees with
flat timing (0.0 ps against its listed 21 ps). In run REL3 it promises at most 5.0 ps: less hold at
``hint_flit[483]`` (5.0 ps at the fast corner) and 1.4 ps less setup at ``snp_valid[7]`` (typical
corner), with ``hint_valid[1]`` again at 0.0 ps.
In run REL6 it promises at most 3.3 ps: less hold at ``hint_flit[27]`` (fast corner) and 3.2 ps
less setup at ``hint_valid[4]`` (slow corner), with ``hint_valid[1]`` at 0.0 ps.
``make view-timing-broken`` times the slow view as the fast one, the trap of views written with several
corners loaded, and passes only when the check then fails. On T19's views it fails with 143.4 ps of
setup, 45.2 ps of hold and 409.8 ps of earliest arrival promised beyond flat timing.
