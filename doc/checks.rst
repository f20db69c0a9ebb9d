Project checks
==============

Sign-off does not trace scan chains, run a four-state simulation or count threshold-voltage
flavours, so three short checks of the project cover these. Each is a make target, prints its
progress, and ends with a line that says PASS or FAIL. A check that cannot run (a missing
netlist, a failed build) fails. Generated files go to ``build/checks/``. ``make checks`` runs
all three.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Input
     - Run time
   * - ``make scan-check``
     - Routed slice netlist, else the placed one
     - About a minute, almost all of it the build of the simulation
   * - ``make xcheck``
     - RTL of ``design.json``, macro and clock-gate models of ``sim/``
     - A few seconds
   * - ``make slvt-check``
     - Newest netlist or DEF of each level
     - A few seconds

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
   ``scan_out`` port. The trace fails when a chain forks, stops or loops, when a scan flop is
   on no chain, or when a flop has no scan input. It gives each chain's length and whether the
   chain inverts. Because the kit's scan flop has only an inverted output, a chain inverts when
   it has an odd number of flops and inverters.
#. The netlist is simulated with cell models made from the kit's Liberty files, the behavioural
   models of the macros and the model of the clock gate, at 10 ns with ``scan_en`` high. A
   random pattern runs through all four chains at once, 128 bits longer than the longest chain.
   For each chain the bench finds the shift count and polarity at which ``scan_out`` repeats
   ``scan_in``, and compares both with the trace.

It passes when every chain is traced and every chain's simulated length and polarity match the
netlist. On the current routed slice every chain has 1,131 flops (4,524 in all) and inverts.

The check was seen to fail on a netlist in which the scan input of the 500th flop of chain 2
was tied low. Make that netlist and run the check on it with::

   python3 tests/cases/scan_chain_cut.py --netlist build/phe_slice/final/phe_slice.v \
     --cells build/checks/scan/cells.v --out build/checks/cases/phe_slice_cut.v
   make scan-check SCAN_NETLIST=build/checks/cases/phe_slice_cut.v

The trace reports that chain 2 ends after the flop ahead of the cut, and the simulation reports
that the output of chain 2 never repeats its input, while the other three chains pass.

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

On the current RTL the run sees 8 reads, 8 responses (8 hits) and 16 return beats, with no
unknown output.

To check another copy of the RTL, give its folder with ``XCHECK_ROOT=FOLDER``. The check was
seen to fail on a copy in which the reset of the return merge's reservation count was removed::

   python3 tests/cases/xcheck_reset_removed.py --out build/checks/cases/no_reset
   make xcheck XCHECK_ROOT=build/checks/cases/no_reset

All outputs are known after reset there, because no slice requests a return. At the first hit
the unknown count makes the return grant unknown, and ``ret_valid`` stays X from then on
(114 faults, no return beat).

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

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14 22

   * - Level
     - File
     - Cells
     - SLVT
     - Share
   * - ``phe_slice``
     - routed netlist
     - 25,493
     - 2,905
     - 11.4%
   * - ``phe_top``
     - synthesized netlist
     - 34,539
     - 2,005
     - 5.8%
   * - Block
     - eight slices and the top
     - 238,483
     - 25,245
     - 10.6%

The placed DEF of the top, read on its own, gives 66,411 cells with 6.0% SLVT, and leaves out
7,736 tap cells.

The check was seen to fail on ``tests/cases/slvt_over_limit.v``, a small netlist with 10 counted
cells of which 3 are SLVT (30.0%), beside 4 tap cells and a macro that are left out::

   make slvt-check SLVT_SLICE_NETLISTS=tests/cases/slvt_over_limit.v

Power ratios
------------

``make power-ratios`` measures the standard-cell power of the three testbench runs that the
specification names, on the routed slices, and holds two ratios to the specification's limits:
idle at most 15% of full load, and quarter load at most 35% of full load. It also checks that no
memory macro of an idle slice has a read or write enable asserted. Sign-off measures the power of
one workload only, so neither ratio nor the enables are judged there. The results go to
``build/power/ratios.txt``.

The check works in four steps:

#. The routed netlist and parasitics of ``phe_slice`` are copied from ``build/phe_slice/final/``
   to ``build/power/input/``. A copy is renewed only when its source has changed.
#. The top-level testbench is built with the top as RTL and each of the eight slice instances as
   the routed netlist, with cell models made from the kit's typical Liberty files and the models
   of ``sim/``. A counter block is added to a copy of the netlist. It samples every net of the
   slice a quarter period after each ``mclk`` edge, so glitches are not counted, as in sign-off's
   power, and counts toggles and high samples over the run's steady window.
#. The runs ``+test=workload``, ``+test=quarter`` and ``+test=idle`` are simulated, each to its
   end, and each must end with ``BENCH PASS``. The window is the 1,600 cycles over which the
   workload and quarter runs measure their rates, and cycles 200 to 1,800 of the idle run, in
   which only the register port and the timers are active.
#. OpenSTA reads the slice netlist, its parasitics, ``constraints/phe_slice.sdc`` (functional
   mode, propagated clocks) and the typical-corner Liberty files, which sign-off's power also
   uses. For each slice instance it reads that instance's activity, written as SAIF from the
   counts, and reports power. Standard-cell power is the sum of the sequential, combinational
   and clock groups. Macro power is reported apart.

The memory enables are checked in the simulation. From the end of each slice's reset, the bench
samples ``ce_in`` of the line and tracker macros, and ``ren_in`` and ``wen_in`` of the history
register file, at every ``mclk`` edge. It checks every slice in the idle run and slices 2 to 7
(the six idle ones) in the quarter run. A single asserted sample fails the check.

The check fails when either ratio is over its limit, when an enable is asserted in an idle slice,
when a run does not pass its bench or has no window, or when the activity file covers fewer than
95% of a slice's pins. A check that cannot run (no routed slice, a failed build) fails.

Run it with::

   make power-ratios

It builds the simulation once (about 20 minutes on 3 cores, almost all of it the compilation of
the eight slices' netlists), then runs the three simulations (about 20 seconds each) and three
power analyses (about 7 minutes each, most of it reading the parasitics) side by side, using
``POWER_THREADS`` (3) processes. Later calls build again only when the netlist, the testbench or
the RTL changed. Give another routed slice with ``POWER_NETLIST=FILE POWER_SPEF=FILE``, and another
output folder with ``POWER_OUT=FOLDER``.

On the current routed slice the check passes. All 1,600-cycle windows ran at the rates of the
specification (8 hints, demands and snoops a cycle at full load, 2 in the quarter run), every run
passed its bench on the routed netlist, and the activity covered every pin of every slice.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Run
     - Standard cells (mW)
     - Of which clock (mW)
     - Macros (mW)
     - Against full load
   * - Full load
     - 47.39
     - 7.70
     - 101.03
     - 100%
   * - Quarter load
     - 12.76
     - 2.18
     - 28.35
     - 26.9% (limit 35%)
   * - Idle
     - 0.76
     - 0.34
     - 4.13
     - 1.6% (limit 15%)

The figures are the sums over the eight slices. A slice at full rate takes 5.1 to 6.5 mW in
standard cells, a closed slice about 0.095 mW. In the quarter run, slices 4 to 7 take 0.31 mW
against 0.09 mW for slices 2 and 3, because the read data for slices 0 and 1 also switches the
input buffers of slices 4 to 7, which share the west side's read bus with them. No memory enable was asserted in any idle slice (2,991
cycles checked in the idle run, 1,834 in the quarter run).

The macro figures come from the fakeram Liberty files, which have a typical view only, and are
therefore estimates. The top level is not in the figures yet: its routed netlist is not read by
this check, so the ratios cover the eight slices only, and ``ratios.txt`` says so.

The check was seen to fail on a run in which the idle window was taken from the quarter run and
every slice of that run was declared idle::

   make power-ratios POWER_OUT=build/power/cases/busy_idle POWER_SIM=build/power/sim \
     POWER_TEST_idle=quarter POWER_IDLE_SLICES_quarter=ff
