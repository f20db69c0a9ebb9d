Luanda-PHE integration
======================

Luanda-PHE is delivered as one hardened, L-shaped block, ``phe_top``, with its eight
slice partitions and 32 SRAM macros inside. It is placed once for each DDR5 channel,
with the channel's memory controller in its notch. This page gives what you need to
place, connect and time it on the die. Its ports and their behaviour are specified in
:doc:`interface`, and the derivation of its sizes in :doc:`specification`.

The figures on this page come from run REL6, ``make signoff`` on a clean clone of the
release commit (:doc:`release`), unless another run is named.

Views
-----

``make views`` builds the views of both levels from their routed databases. ``make
slice-final slice-views`` builds the slice's, and ``make top-final top-views`` the top's,
which is built on the slice's. Both levels pass sign-off with the release bars (run
REL6). The files are in ``build/phe_slice/final`` and ``build/phe_top/final``.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - Files
     - Contents
   * - GDS
     - ``phe_top.gds``, ``phe_slice.gds``
     - The top with the eight slices merged in. The SRAM macros have no layout and
       appear as empty cells under their own names.
   * - LEF
     - ``phe_top.lef``, ``phe_slice.lef``
     - Outline, pins and routing obstructions. The top's signals are on M4 to M7 and its
       supply on M8 and M9.
   * - Liberty
     - ``phe_top_slow.lib``, ``phe_top_typical.lib``, ``phe_top_fast.lib`` and the same
       three of ``phe_slice``
     - One timing view for each corner, slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF)
   * - Netlist
     - ``phe_top.v``, ``phe_slice.v``
     - Verilog of each level with the scan chains stitched, the slices as instances of
       ``phe_slice``
   * - SPEF
     - ``phe_top.spef``, ``phe_slice.spef``
     - Parasitics of each level
   * - SDC
     - ``phe_top.sdc`` and ``phe_top_shift.sdc``, the same two of ``phe_slice``
     - Constraints of the ``func`` and ``shift`` modes

Each Liberty view is written in a session with one corner loaded, from the constraints
without their driving cell, because with several corners loaded the fast view takes the
slow clock-to-output, and a driving cell on the clock port would be counted into every
arc. The views hold no clock uncertainty. Their delay arcs carry no derate, so you apply
your own derates to them, while their setup and hold arcs already hold the block's 5%
derate on its inner paths.

The top's LEF is the layout tool's abstract redrawn as the L. The device layers and M1 to
M7 are obstructed over the L, the notch is free on every layer, and M8 and M9 carry only
the supply pins. ``mclk`` and ``rclk`` are marked as clock pins.

Views read back
~~~~~~~~~~~~~~~

``make top-lef-check`` reads the top's LEF back against the routed DEF. Every pin has the
DEF's shapes, the outline is the die, no obstruction lies over the notch or on M8 and M9,
and each notch pin's channel is free of obstructions and of the block's other wires. In
REL6 it read 2,487 pins and 582 channels against 730,627 routed shapes on M4 and M5.

``make view-timing`` times the routed top at each corner three ways, flat with both
netlists and every slice's parasitics, with the slice's Liberty view, and as its own
Liberty view in a wrapper of the same ports. Each port budget is replaced by a zero delay
at the clock port, so the figures are the setup and hold that each input asks for and the
latest and earliest arrival at each output.

.. list-table:: Top's Liberty view against flat timing (view less flat, ps, run REL6)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Input setup
     - Input hold
     - Output latest
     - Output earliest
   * - slow
     - -3.2 to +0.7
     - -3.2 to +0.7
     - -1.4 to +2.4
     - -3.1 to +0.3
   * - typical
     - -2.3 to +0.6
     - -2.8 to +0.6
     - -2.2 to +1.8
     - -3.0 to +0.2
   * - fast
     - -0.5 to +0.5
     - -3.3 to +0.6
     - -2.7 to +1.2
     - -2.5 to +0.1

Of 2,455 timed ports, the view promises at most 3.3 ps beyond flat timing, within the
check's 10 ps bound: less hold than the flat worst path at ``hint_flit[27]`` (3.3 ps at the
fast corner, 2.8 ps at the typical one) and ``hint_flit[168]`` (3.2 ps at the slow corner),
less setup at ``hint_valid[4]`` (3.2 ps at the slow corner) and ``hint_valid[6]`` (2.3 ps at
the typical one), and an earlier latest arrival at ``scan_out[30]`` (2.7 ps at the fast
corner). The cause inside the view writer was not traced. ``hint_valid[1]``, which the check
lists as a known difference of up to 21 ps, agrees with flat timing in this layout. The
Liberty views as written (view less flat) agree within 3.1 ps everywhere. Twenty-four ports
(``reg_wdata[31:8]``) reach no
register and are untimed in every session.

Outline and pins
----------------

The outline is an L, 496.8 x 492.48 um with a notch of 235.0 x 237.6 um cut from its
south-east corner, 0.189 mm2 in all (run T15, unchanged since). The die is a multiple of
the 2.16 um pitch that the rows and the M8 and M9 mesh share. The notch holds no cells,
rows or wires of the block. A top strip 20.3 um wide runs down the west side of the notch
and carries the controller requests to its west edge. It holds taps but no other cells.

The pins along the notch stand 0.2 um inside its edges. The LEF leaves a channel on each
such pin's layer from the pin to the edge, as wide as the pin with the layer's spacing on
each side, so your router can reach it from the notch. Every other signal pin lies on
the outline. The die routes no signals over the block, because the block uses the metal
layers up to M9.

.. include:: top_pins.inc

The span is the pins' centres along their edge, counted from the die's west edge on the
north and notch north edges and from its south edge on the others. The flow places the
pins of the east and west edges with the layout, so they move when the top is laid out
anew: against release 1.2 the east edge's ``dmd_*`` and ``ret_*`` pins moved by up to 22 um
and the west edge's register port by up to 60 um (``reg_wdata``); the north and notch pins
stayed.

Port budgets
------------

The block is closed with the input and output delays below in ``func``. Each counts from
the mean clock arrival at the block's own port registers, not from the clock port, so
your side of each path ends where the budget starts. What is left inside the block is the
period less the budget and the 33 ps setup uncertainty. In ``shift`` every port has
4 ns of its 10 ns; ``rrst_n``, which must be held high there, is timed only into ``rclk``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 30

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Left inside for setup
   * - ``hint_*``, ``snp_*``
     - ``mclk``
     - 20 and 400 ps
     - 0 and 400 ps
     - 678 ps
   * - ``dmd_*``, ``ret_*``
     - ``mclk``
     - 20 and 500 ps
     - 0 and 500 ps
     - 578 ps
   * - ``mc_*``
     - ``mclk``
     - 20 and 600 ps
     - 0 and 600 ps
     - 478 ps
   * - ``reg_*``
     - ``rclk``
     - 0 and 5 ns
     - 0 and 5 ns
     - 4,967 ps
   * - ``scan_in``, ``scan_out``
     - ``mclk`` (chain 40 ``rclk``)
     - 20 and 400 ps
     - 0 and 400 ps
     - no data in ``func``
   * - ``mrst_n``, ``rrst_n``
     - none
     - 0 at the clock port
     - none
     - 1,111 ps from the port to the synchronizers, no hold check

The mean clock arrival that the budgets count from is given under clocks below. The
``ret_*`` fields other than ``ret_valid`` leave through two mux levels after their
registers, so their clock-to-output delay is longer than that of the other outputs. The
Liberty views give every port's figure at each corner.

Clocks and resets
-----------------

``mclk`` runs at 1.111 ns and ``rclk`` at 10 ns, asynchronous to each other. Both run at
10 ns in ``shift``. No clock is divided or forwarded. The block's clock trees start at
its clock ports, and your clock tree must allow for the latency below, which the
Liberty views give as their clock tree paths (rising edge, no slew at the port).

.. list-table:: Clock latency at the ports (ps, Liberty views of run REL6)
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Corner
     - ``mclk`` min
     - ``mclk`` max
     - ``rclk`` min
     - ``rclk`` max
     - ``mclk`` minimum period
   * - slow
     - 453.8
     - 619.6
     - 51.0
     - 54.5
     - 1,072.3
   * - typical
     - 341.1
     - 463.1
     - 38.2
     - 40.9
     - 782.5
   * - fast
     - 276.1
     - 376.4
     - 30.9
     - 33.1
     - 617.8

The latency spread covers the slices' and the top's registers. The budgets count from the
mean arrival at the top's own port registers, which sign-off's timing check of REL6 reads
as follows.

.. list-table:: Mean clock arrival at the port registers (ps, sign-off of run REL6)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typical
     - fast
   * - ``mclk``
     - 639.8
     - 472.2
     - 376.9
   * - ``rclk``
     - 62.2
     - 45.5
     - 36.2

``mrst_n`` and ``rrst_n`` are asynchronous inputs, synchronized inside in assertion and
release. Each must be held low for at least 4 cycles of its clock while the clock runs,
because the registers reset synchronously. The channel's memory controller must be reset
by the same ``mrst_n``. The readies fall up to four ``mclk`` cycles after ``mrst_n`` is
first sampled low, and ``reg_ack`` up to four ``rclk`` cycles after ``rrst_n`` is. The
home agent and the mesh must treat ``mrst_n`` as cancelling every request they sent
before the readies fell, and every demand still waiting for its response. The two resets
may be released in either order: a register access held across both is served once after
both have ended.

Scan
----

The block has full scan in 41 chains, all on ``scan_in[40:0]`` and ``scan_out[40:0]``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 36

   * - Chains
     - Clock
     - Flops a chain
     - Where
   * - 0 to 31
     - ``mclk``
     - 1,139
     - Chain 4s + c is chain c of slice s
   * - 32 to 39
     - ``mclk``
     - 1,071 or 1,072
     - The top's own ``mclk`` flops
   * - 40
     - ``rclk``
     - 55
     - The top's register port

Shift runs at 10 ns (100 MHz) on both clocks. In ``shift``, ``scan_en`` and ``scan_mode``
are held at 1 and both resets high. ``scan_en`` is the test enable of the clock gates,
and ``scan_mode`` bypasses the reset synchronizers. No chain mixes clocks, and none has
a lockup latch. A chain can invert its data, because ASAP7's scan flop has only an
inverted output. All 41 chains shift in the scan shift simulation of the routed top with
the routed slices inside (``make top-scan-check``, run REL6).

Supply
------

The block has one supply, VDD and VSS. It has an M8 and M9 mesh over the whole L (1.6 um
straps, one of each net every 5.4 um on each layer), M7 straps over the slices down to
their M6 supply pins, and its own M1 to M6 grid in the spine. The top's row gaps hold
decap cells, and plain fillers under the wires of nets near the slew limit. The block
must be fed from bumps on a 50 um grid over the whole L, not over the notch, with VDD
and VSS alternating in a checkerboard. Each bump is taken as feed points on its net's M9
straps under a 20 um pad, which gives about 75 bump sites.

The static drop limit is 3% per rail at 1.25 times full-load power. The IR map of run
REL6 (``make ir-map``) loads the mesh with 1.25 times a full load of 315.4 mW, the top's and
every slice's own drop added, and reads 1.21% on VDD and 1.28% on VSS. Sign-off's own IR
check reads 1.24% on VDD and 1.13% on VSS at full load for the top, against its 1.8% share,
and 0.267% on VDD and 0.244% on VSS for a slice, against 0.6%. Any drop in the die's bumps and package comes on top.

.. list-table:: IR maps at 1.25 times full load (run REL6)
   :header-rows: 0

   * - .. image:: images/ir_map_VDD.png
          :width: 320
     - .. image:: images/ir_map_VSS.png
          :width: 320

Power
-----

.. list-table:: Power of the standard cells of the routed block (mW, TT, run REL6, ``make power-ratios``)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Load
     - Slices
     - Top
     - Total
     - Against full load
   * - Full (8 hints, demands and snoops a cycle)
     - 47.9
     - 62.3
     - 110.1
     - 100%
   * - Quarter (2 a cycle, two slices busy)
     - 12.9
     - 22.2
     - 35.1
     - 31.9% (limit 35%)
   * - Idle (no request)
     - 0.8
     - 4.7
     - 5.5
     - 5.0% (limit 15%)

With the SRAM macros at their Liberty power (101.3 mW at full load) and the estimate below
(104.0 mW) added, full load is 315.4 mW, which the IR map takes. Sign-off's power of the top is
314.0 mW, and its leakage at TT 0.23 mW. No SRAM enable is asserted in an idle slice (40 enables
over at least 2,992 idle cycles each in the idle run, 30 over 1,835 in the quarter run).

Obligations of the neighbours
-----------------------------

The home agent must follow rule H, take a demand response on any lane in any cycle, and
drive ``ret_ready``. Together with the mesh it must treat ``mrst_n`` as cancelling its
outstanding requests. The memory controller must answer each request with exactly one
line and one credit, in any order, and must be reset with ``mrst_n``. These rules are
given in full in :doc:`interface`. The mesh lanes use plain valid and ready handshakes.

Estimates
---------

The SRAMs are fakeram macros, whose views are typical-only. Their timing at the slow and
fast corners is the typical view with a 10% derate, and their power at full load is their
Liberty power plus an estimate of 5 mW for each 64x256, 2 mW for each 128x64 and 1 mW for
each 64x28, as sign-off counts it (:doc:`checks`, full load). The following figures are
therefore estimates:

* the timing of every path into or out of a macro, at every corner
* each arc of the Liberty views of both levels that such a path sets
* the power at full load with the SRAMs, the IR maps and every drop figure

DRC and LVS stop at the macro boundaries, because the macros have no layout. The outline,
the spine height and the slice size come from synthesis and global routing (runs S5 and
T1 to T9).
