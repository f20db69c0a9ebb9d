Luanda-PHE integration
======================

Luanda-PHE is delivered as one hardened, L-shaped block, ``phe_top``, with its eight
slice partitions and 32 SRAM macros inside. It is placed once for each DDR5 channel,
with the channel's memory controller in its notch. This page gives what you need to
place and connect it on the die. Its ports and their behaviour are specified in
:doc:`interface`, and the derivation of its sizes in :doc:`specification`.

Views
-----

``make views`` builds the views from the routed databases of both levels: ``make
slice-final slice-views`` for the slice and ``make top-final top-views`` for the top. Both
levels are signed off (runs S14 and T19). Each Liberty view is written in a session with
one corner loaded, from the constraints without their driving cell. The top's LEF is the
layout tool's abstract redrawn as the L: the device layers and M1 to M7 are obstructed
over the L, the notch is free on every layer, and M8 and M9 carry only the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The top with the eight slices merged in. The SRAM macros have no layout and
       appear as empty cells under their own names.
   * - LEF
     - Outline, pins and routing obstructions of ``phe_top``, signals up to M7 and the
       supply on M8 and M9
   * - Liberty
     - One timing view for each corner, slow (SS, 0.63 V, 100 C), typical and fast (FF)
   * - Netlist
     - Verilog of both levels with the scan chains stitched, slices as instances of
       ``phe_slice``
   * - SPEF
     - Parasitics of each level
   * - SDC
     - Constraints of the top for ``func`` and ``shift``, arranged by clock and
       interface

Outline and pins
----------------

The outline is an L, 496.8 x 492.48 um with a notch of 235.0 x 237.6 um cut from its
south-east corner, 0.189 mm2 in all (run T15; the die is a multiple of the 2.16 um pitch that
the rows and the M8 and M9 mesh share). The notch holds no cells, rows or wires of
the block. A top strip 20.3 um wide runs down the west side of the notch and carries the
controller requests to its west edge. It holds taps but no other cells.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Ports
     - Edge
   * - ``hint_*``, ``snp_*``
     - North, over the whole north row, on M7, each lane's pins together
   * - ``dmd_*``, ``ret_*``
     - East, at the spine, on M4 and M6
   * - ``mc_req_*``
     - West edge of the notch, on M4
   * - ``mc_rd_*``
     - North edge of the notch, near the middle of the spine, on M5
   * - ``reg_*``
     - West, at the spine, on M4 and M6
   * - Clocks, resets and scan
     - North and west

The exact positions are in the LEF. The die routes no signals over the block, because
the block uses the metal layers up to M9.

The ``ret_*`` fields other than ``ret_valid`` leave through two mux levels after their
registers, so their clock-to-output delay is longer than that of the other outputs. The
top's Liberty views give it at each corner.

Supply
------

The block has one supply, VDD and VSS. It has an M8 and M9 mesh over the whole L (1.6 um
straps, one of each net every 5.4 um on each layer), M7 straps over the slices down to
their M6 supply pins, and its own M1 to M6 grid in the spine. The top's row gaps hold
decap cells, and plain fillers under the wires of nets near the slew limit. It must be fed from bumps on a 50 um grid over the whole L, not over the notch,
with VDD and VSS alternating in a checkerboard. Each bump is taken as feed points on its
net's M9 straps under a 20 um pad, which gives about 75 bump sites.

The static drop limit is 3% per rail at 1.25 times full-load power. The block's IR map
is the full-load map scaled by 1.25, and the drop inside the block is held to 2.4% at
full load. Any drop in the die's bumps and package comes on top of that.

Clocks and resets
-----------------

``mclk`` runs at 1.111 ns and ``rclk`` at 10 ns, asynchronous to each other. Both run at
10 ns in ``shift``. Each clock port is timed with a ``BUFx4_ASAP7_75t_R`` driver, and
the port budgets count from the mean clock arrival at the port registers. The die's
clock tree must therefore allow for the clock latency that the Liberty view gives. No
clock is divided or forwarded.

``mrst_n`` and ``rrst_n`` are asynchronous inputs, synchronized inside in assertion and
release. Each must be held low for at least 4 cycles of its clock while the clock runs,
because the registers reset synchronously. The channel's memory controller must be reset
by the same ``mrst_n``. The readies fall up to four ``mclk`` cycles after ``mrst_n`` is
first sampled low, and ``reg_ack`` up to four ``rclk`` cycles after ``rrst_n`` is. The
home agent and the mesh must treat ``mrst_n`` as cancelling every request they sent
before the readies fell, and every demand still waiting for its response.

Scan
----

The block has full scan in 41 chains, all on ``scan_in[40:0]`` and ``scan_out[40:0]``.
Chain 4s + c is chain c of slice s (bits 0 to 31), bits 32 to 39 are the top's own
``mclk`` chains, and bit 40 is the top's ``rclk`` chain. No chain mixes clocks, and none
has a lockup latch. In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1 and both
resets high. ``scan_en`` is the test enable of the clock gates, and ``scan_mode``
bypasses the reset synchronizers. A chain can invert its data, because ASAP7's scan flop
has only an inverted output. Each slice chain holds 1,131 flops and inverts, as the scan
shift simulation of the routed slice shows. The top's eight ``mclk`` chains hold 1,071 or
1,072 flops each and its ``rclk`` chain 55, and all 41 chains shift in the scan shift
simulation of the routed top with the routed slices inside (run T19). Shift runs at 10 ns.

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
each 64x28, as sign-off counts it (:doc:`checks`, full load). Timing
figures through a macro, the IR map and the drop figures are therefore estimates. DRC
and LVS stop at the macro boundaries, because the macros have no layout. The outline,
the spine height and the slice size come from synthesis and global routing (runs S5 and
T1 to T9). Both levels are signed off on their routed layouts (runs S14 and T19).
