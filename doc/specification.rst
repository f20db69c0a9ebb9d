Luanda-PHE specification
========================

Luanda-PHE is the prefetch-hint engine of one DDR5 channel. Core L2 streams send
lookahead hints for lines they will demand soon. The engine hashes each hint to its home
slice, which filters it against recent hints, allocates a tracker entry and asks the
channel's memory controller for the line and its directory state. The line then waits in
the slice until the home agent demands it, a snoop or writeback removes it, or it times
out. A die carries twelve engines, one for each channel.

The block is built in ASAP7 as eight hardened slice partitions (``phe_slice``) inside
one hardened, L-shaped top (``phe_top``). It holds 32 SRAM macros and about 184,000
placed instances. The clock is 900 MHz because one 64-byte line a cycle at that rate is
57.6 GB/s, which matches the bandwidth of a DDR5-7200 x64 channel (7,200 MT/s times 8
bytes).

Everything that you can see at the ports and registers, including the latencies, the
throughput and the outcomes of colliding requests, is specified in :doc:`interface`. The
protocol models are described in :doc:`protocol_model`, the design review in
:doc:`design_review`, and the views for chip integration in :doc:`integration`.

Targets
-------

The block is signed off when both levels meet the following targets. The latency and
throughput targets are given in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - Setup and hold
     - Closed in ``func`` and ``shift`` at the slow corner (SS, 0.63 V, 100 C, with
       OCV), hold also at the fast corner (FF)
   * - SLVT cells
     - At most 28% of the cells of each level
   * - Idle power (no traffic, register port and timers alive)
     - At most 15% of full-load standard-cell power
   * - Quarter-load power (two slices at full rate, six idle)
     - At most 35% of full-load standard-cell power
   * - SRAM enables in an idle slice
     - None asserted
   * - Static IR drop
     - 3% per rail at 1.25 times full-load power, fed from bumps on a 50 um grid
   * - Demand and snoop match with the entry state update
     - One cycle

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Level
     - Module
     - Instances
     - Layers
   * - Slice partition, hardened
     - ``phe_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - Signals and supply on M1 to M6
   * - Top, hardened, L-shaped
     - ``phe_top``
     - one
     - Signals to M7, supply mesh on M8 and M9

The planned sizes are 21,000 instances for a slice and 16,000 for the top's own logic.
Instance counts leave out tap and fill cells, which are reported separately, because the
top's repeaters and taps alone can add more than 10,000 instances.

Each unit is one module. The slice contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Unit
     - Function
     - Memory
   * - ``phe_hint_ingress``
     - History lookup and update for one hint a cycle, drop of repeats, compare of each
       allocating hint against the addresses of live entries, entry allocation
     - ``fakeregfile_128x64``, one row for each 7-bit fold of the line address
   * - ``phe_tracker``
     - ``ENTRIES`` entries with address, state, directory state, error flag, stale flag
       and timeout age in flops
     - ``fakeram7_64x28``, row = entry, requester and stream
   * - ``phe_match``
     - Compares one demand and one snoop against every entry and updates the entry
       state, in one cycle
     -
   * - ``phe_launcher``
     - Queues new entries and requests the top's arbiter
     -
   * - ``phe_line_buffer``
     - Writes a line into both macros at once, reads it for a demand hit, holds beat 1
     - Two ``fakeram7_64x256``, row = entry
   * - ``phe_slice_return``
     - Queues hit returns and sends them when the top grants the slice
     -

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``phe_hash``
     - Home-slice hash of a line address. One module serves hints, snoops and demands,
       which makes all three agree on the home slice.
   * - ``phe_steer``
     - Lane queues and steering of eight lanes to eight slices for each interface, round
       robin for each slice, with the ordering rule below
   * - ``phe_req_arbiter``
     - Round-robin merge of the slices' early reads onto the controller's credit-based
       request channel, one a cycle
   * - ``phe_read_fanout``
     - Read data from the notch to the slices, one register for each side of the notch
   * - ``phe_return_merge``
     - Round-robin merge of line returns, two beats a line without interleaving, and
       routing of demand responses to their lanes
   * - ``phe_regs``
     - Configuration and counter registers in the ``mclk`` domain, reached through a
       request and acknowledge crossing from ``rclk``

Cells that are not plain logic sit behind wrappers in ``rtl/common``: ``phe_clock_gate``
(the ICG cell), ``phe_sync`` (two-flop synchronizer), ``phe_reset_sync``, and
``phe_line_ram``, ``phe_tracker_ram`` and ``phe_history_rf`` for the three macro types.
Widths and constants are in ``phe_pkg``.

Addresses and widths
--------------------

A line address has 46 bits, because a physical address has 52 bits and a line has 64
bytes. The hint flit, the controller tag, the home-slice hash and the history fold are
defined in :doc:`interface`. ``ENTRIES`` is a parameter of ``phe_slice``. It is planned
at 40 and can be set anywhere from 32 to 48 after trial synthesis. The row index of each
memory is the entry number, and the 64 rows of the tracker and line macros cover the
whole range.

Slice boundary
--------------

Slice outputs come straight from registers, and slice inputs go to registers. The
exceptions are ``wake`` and ``rd_valid``, which also drive clock-gate enables. The slice
acts on its ``mrst_n`` synchronously, because the top sends it the reset that it has
already synchronized.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Slice ports
     - Protocol
   * - ``hint_*``, ``dmd_*``, ``snp_*``
     - A steered request is valid for one cycle and is captured at its end. The slice
       takes one of each a cycle.
   * - ``wake``
     - Registered in the top at the end of cycle 0 and high in cycle 1 when a lane head
       or second queue slot of any interface holds a request for this slice. It is a
       superset of the steered valids and opens the gate of the slice input registers
       early in the cycle.
   * - ``rd_*``
     - One read line for one cycle, only to the slice named by the tag. There is no
       back-pressure, and the slice must take a line in any cycle.
   * - ``req_valid``, ``req_more``, ``req_grant``, ``req_bus_*``
     - ``req_valid`` is high while the launcher queue is not empty and ``req_more``
       while it holds two or more. The top's grant lasts one cycle. A slice granted in
       cycle g pops its head and drives the request bus in cycle g+1, and drives zeros
       otherwise, which lets the top OR the buses. The same slice is granted in
       consecutive cycles only while ``req_more`` is high.
   * - ``rsp_*``
     - Exactly one response for each demand, one cycle, in slice cycle 3 of that demand
   * - ``ret_req``, ``ret_grant``, ``ret_bus_*``
     - ``ret_req`` is high while the slice has a hit whose line it can send. Granted in
       cycle g, the slice drives beat 0 in cycle g+1 and beat 1 (with ``ret_bus_last``)
       in cycle g+2, and zeros otherwise. The top grants at least two cycles apart, and
       only when its east output queue has room for both beats.
   * - ``cfg_hint_enable``, ``cfg_timeout``, ``tick``
     - Registered copies of the configuration, and ``tick``, a one-cycle pulse at each
       tick of the free-running prescaler in the top
   * - ``slice_event``
     - Registered one-cycle event pulses, one bit for each event of ``phe_pkg``, counted
       in the top

Pipeline
--------

Cycle 0 is the cycle in which valid and ready are both high at a request port. A request
enters a two-deep queue on its lane, whose head is the lane register. The home slice is
computed in cycle 0 and stored with the request.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Demand or snoop
     - Hint
   * - 0
     - Accepted into its lane queue, home slice computed
     - Accepted into its lane queue, home slice computed
   * - 1
     - Steered to its slice (one demand and one snoop for each slice), captured in the
       slice input register at the end of the cycle
     - Steered to its slice (one hint for each slice)
   * - 2
     - Match against every entry, state update, response and hit entry registered
     - History read
   * - 3
     - Response leaves the slice and is routed to its lane's output register. Both line
       macros are read at the entry's row, and ``ret_req`` rises.
     - Live-entry compare and allocation
   * - 4
     - ``dmd_rsp_valid`` at the port, grant seen by the slice, macro data captured
     -
   * - 5
     - Beat 0 on the slice's return bus, captured in the east output register
     -
   * - 6
     - ``ret_valid`` with beat 0 at the port, beat 1 follows in cycle 7
     -

The slice reads the line macros in cycle 3 without waiting for the grant, and holds the
line in registers if the grant comes late. A lane that loses steering keeps its request
at its head, and each lane is served in order.

Demands and snoops take the same number of stages to all slices. If the floorplan needs
a repeater stage on a path to some slice, the stage is added to the paths to all slices.
It takes the one cycle of margin under the latency limit given in :doc:`interface`, and
a second stage would not fit.

Steering keeps the order between demands and snoops for each slice. A demand is never
steered before a snoop for the same slice that was accepted in the same or an earlier
cycle, and a snoop is never steered before a demand for the same slice that was accepted
in an earlier cycle. A demand and a snoop steered to one slice in the same cycle are
matched snoop first. Hints are not ordered against demands or snoops. That is safe
because of the home-agent rule in :doc:`interface`.

The hint path continues after allocation. The launcher is a queue of entry numbers,
``ENTRIES`` deep. The arbiter grants one slice a cycle, round robin, and only while it
holds a credit. The controller's read data is captured at the notch in one register for
each side (the west side serves slices 0, 1, 4, 5, 6 and 7, the east side slices 2 and
3). Each register loads only a line for its own side and passes it to the one slice
named by the tag in the next cycle.

Entries and memories
--------------------

Each entry holds in flops its line address, state, directory state, error flag, stale
flag and an 8-bit saturating age. The entry states and their transitions are given in
:doc:`interface`. An entry whose read is out is not reused before its data arrives, and
a returning entry stays matchable until beat 1 of its line has left the slice.

The tracker macro row of an entry holds the requester in bits 9:0 and the stream in bits
17:10, and bits 27:18 are written as 0. The row is written only at allocation and read
only for a return. The three macros of a slice are single-port. How their collisions are
resolved (a demand read against a fill, an allocation against a return read, and a
history write against the next lookup) is given with its outcome in :doc:`interface`.
Macro read data is captured in the cycle after the read and is not relied on to hold
after that.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``mclk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Everything except the register-port front end, slices included
   * - ``rclk``
     - 10 ns (100 MHz)
     - 10 ns
     - Register-port front end of the top

The two clocks are asynchronous. Setup uncertainty is 33 ps and hold uncertainty 8 ps in
both modes. In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1, and in ``func``
at 0. The only crossings are the two resets and the register handshake, whose request
level is synchronized into ``mclk`` and whose acknowledge level is synchronized into
``rclk`` while address and data are held stable. No divided clock is used. ``tick`` is a
one-cycle enable on ``mclk`` and not a clock, and ``mclk`` is the only clock at the
partition boundary.

Each slice is clocked through a root clock gate, whose enable flop sits beside it on the
ungated clock. The enable is set by ``wake`` or ``rd_valid`` and held while any entry is
not FREE, or any pipeline stage, write buffer, launcher entry, return or output register
is valid. The slice input registers have their own gate, enabled by ``wake``, which
captures the first request into a quiet slice at the end of cycle 1. The read-data input
register has its own gate, enabled by ``rd_valid`` or a waiting fill. Entry, history and
datapath registers have their own gates too. The input valid bits are clocked whenever
the slice is open. All gates are ``phe_clock_gate`` instances with ``scan_en`` as their
test enable.

Note that the busy signals that hold the root enable come from registers deep in the
slice, while the enable flop is clocked near the root. Those paths lose the slice's
clock insertion delay, and the busy OR is kept shallow for that reason. The same holds
for ``wake`` and ``rd_valid`` at their gates.

The top's clock tree is balanced against the clock latency that each slice's timing view
reports, so that the registers on both sides of the partition boundary see the same mean
clock arrival. The partition budgets below rely on that balance.

Resets and test
---------------

``mrst_n`` resets the ``mclk`` domain and ``rrst_n`` the ``rclk`` domain, both active
low. Each is synchronized in assertion and release by ``phe_reset_sync`` (two plain
flops), which ``scan_mode`` bypasses. A reset must last at least 4 cycles of its own
clock, and the clock must run during it. The top synchronizes ``mrst_n`` once and sends
the same-depth reset to all slices and to its own logic, and the whole domain leaves
reset in the same cycle. All registers reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. The synchronized reset is ORed into every clock-gate
enable and the root enable flop resets to open. Each register therefore sees clock edges
during reset. What a reset of one domain alone does at the ports is given in
:doc:`interface`.

Scan is full, with separate chains for ``mclk`` and ``rclk``. No chain needs a lockup
latch, because none mixes clocks. There are 41 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Chain
   * - 4s + c (0 to 31)
     - ``mclk``
     - Chain c of slice s, declared in the slice RTL as ``scan_in[3:0]`` and
       ``scan_out[3:0]``
   * - 32 to 39
     - ``mclk``
     - The top's own chains
   * - 40
     - ``rclk``
     - The top's register-port chain

In RTL the slice and the top tie their own ``scan_out`` bits to 0, and the top passes
the slice chains through. The chains are inserted and stitched by location in the layout
flow.

Timing budgets
--------------

A port budget is the external delay, counted from the mean clock arrival at the port
registers. What is left inside the block follows by subtracting it from the period, and
the setup uncertainty comes off that.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Clock
     - External
     - Inside
     - After uncertainty
   * - ``mc_*`` (notch edges)
     - ``mclk``
     - 600 ps
     - 511 ps
     - 478 ps
   * - ``dmd_*``, ``ret_*`` (east)
     - ``mclk``
     - 500 ps
     - 611 ps
     - 578 ps
   * - ``hint_*``, ``snp_*`` (north)
     - ``mclk``
     - 400 ps
     - 711 ps
     - 678 ps
   * - ``reg_*`` (west)
     - ``rclk``
     - 5 ns
     - 5 ns
     - 4.967 ns
   * - Every port in ``shift``
     - 10 ns
     - 4 ns
     - 6 ns
     - 5.967 ns

For hold, the external input delay is at most 20 ps and the external output delay at
most 0. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Between the top and a slice, each slice input and output gets an external delay of 60%
of the period, 667 ps, which leaves 444 ps inside the slice. The slice side of each
boundary path is short, because slice inputs land in flops and slice outputs leave from
flops. It needs little more than a clock-to-output delay or a setup time and a buffer.
The top side carries the wire across the spine, and it gets the larger share. Since 667
ps and 444 ps add up to the period, a boundary path meets timing whenever each side
meets its own budget.

Floorplan
---------

Slices own M1 to M6 over their area, and M8 and M9 carry the supply. The top can cross a
slice only on M7, which is vertical. Horizontal top wires therefore run in a top region
or a channel.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North row
     - Slices 0 to 3, west to east, mirrored so that their pin edges face south onto the
       spine
   * - Spine
     - The top's logic, a horizontal band across the full width, 80 um tall
   * - South-west block
     - Slices 4 and 5 under the west half of the spine, slices 6 and 7 below them
   * - Notch arm
     - A top strip 20 um wide between slices 5 and 7 and the notch, which carries the
       controller requests
   * - Notch
     - South-east, under the east half of the spine, with no cells, rows or wires

Each slice has all its pins on the edge that faces the spine. Slices 6 and 7 are reached
on M7 over slices 4 and 5. Hint and snoop pins sit on the north edge over slices 1 and
2, and their wires drop on M7 to the middle of the spine. Demand and return pins sit on
the east edge at the spine, and the register port on the west edge at the spine. Read
data reaches both halves in one pipeline stage, because the inner corner of the notch is
near the middle of the spine. Plain channels between slices are 12 um wide, have no
rows, and carry only wires and the supply.

The slice outline follows from its macros and cells at 52% utilization. The macro areas
come from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Macro
     - Count
     - Size
     - Area
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8 um
     - 3,112 um2
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6 um
     - 281 um2
   * - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.0 um
     - 88 um2
   * - Macros of one slice
     - 4
     -
     - 3,481 um2

With an estimated 2,900 um2 of standard cells, a slice needs (3,481 + 2,900) / 0.52 =
12,270 um2. It is planned at 112 x 110 um (12,320 um2, the 112 um edge being the pin
edge). The cell area will be updated from synthesis. The two line macros stand against
the west and east edges in the half away from the pin edge, with their pins facing the
centre. The history and tracker macros stand against the far edge between them, which
takes 89.5 um of the 112 um. Port registers line the pin edge.

The L outline follows from the slices and the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Width, 484 um
     - Four slices and three channels, 4 x 112 + 3 x 12
   * - Height, 422 um
     - North row 110, spine 80, and the south-west block 110 + 12 + 110
   * - Notch, 228 x 232 um
     - The width left beside slices 4 to 7 (236 um) and the arm (20 um), and the height
       of the south-west block
   * - Area, 0.151 mm2
     - 484 x 422 less the notch

The spine height follows from horizontal tracks. The busiest cut is west of the middle,
where the paths to the six slices 0, 1, 4, 5, 6 and 7 cross it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires across the cut
     - Count
   * - Steered lanes, six slices of 172 (``wake``, hint, demand and snoop)
     - 1,032
   * - Read data bus of the west side with six ``rd_valid``
     - 528
   * - Return bus, OR-merged, with ``ret_req`` and ``ret_grant`` of six slices
     - 303
   * - Early-read bus, OR-merged, with ``req_valid``, ``req_more`` and ``req_grant``
     - 71
   * - Demand responses, six slices of 13
     - 78
   * - Events, six slices of 12
     - 72
   * - Configuration and ``tick``
     - 10
   * - Scan, six slices of 8
     - 48
   * - Total
     - 2,142

M2, M4 and M6 have pitches of 36, 48 and 64 nm, which is 64 tracks per um, or about 56
after the rails and supply straps. About half of those are usable, which gives 28 wires
for each um of spine height. The cut needs 77 um at this count and 82 um at 2,300 wires.
The spine starts at 80 um and is set from the global-route congestion of the first top
placement. Its cell utilization is low, because its height is set by wires.

The tightest vertical margin is over slices 4 and 5. Each of slices 6 and 7 has 1,089
signal pins, and their wires cross the slice above on M7, whose 64 nm pitch gives 1,750
tracks over a 112 um slice before the supply straps. That is 62% of the tracks, more
than the half assumed for the spine, and the same global route checks it.

Power
-----

Bumps sit on a 50 um grid over the whole L except the notch, about 60 sites, with VDD
and VSS alternating in a checkerboard. Each bump is modelled as feed points on its net's
M9 straps under a 20 um pad. The top has an M8 and M9 mesh, M7 straps over the slices
down to their M6 supply pins, and its own M1 to M6 grid in the spine.

Static drop scales with current, and the limit of 3% at 1.25 times full-load power is
therefore 2.4% at full load. The drops of the two levels add, because a slice's cells
see the top's drop at the slice supply pins plus the slice's own. The 2.4% is therefore
shared as 1.8% for the top and 0.6% inside a slice. The IR map at 1.25 times full load
is the full-load map scaled by 1.25. For IR analysis the SRAMs are taken at 5 mW for
each 64x256, 2 mW for each 128x64 and 1 mW for each 64x28, which is 13 mW a slice and
104 mW in all.

The idle and quarter-load ratios are measured from the testbench's ``idle``, ``quarter``
and ``workload`` runs on the routed design, as standard-cell power. An idle slice has
its root gate closed and no SRAM enable asserted, and its power is only the clock up to
the root gate and its leakage. At quarter load six slices are in that state, and the
ratio comes to about a quarter of the slices' active power plus the top's share. Leakage
is the same in all three runs and counts fully in the idle ratio. SLVT cells leak most
and are used only on paths that need them, at most 28% of cells.

Measured figures
----------------

This table is filled from synthesis and layout runs. Any power, drop or timing figure
through a macro is an estimate, because the macro views are typical-only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured
   * - ``ENTRIES`` chosen
     - 40
     - not yet measured
   * - Slice instances after synthesis
     - 21,000
     - not yet measured
   * - Slice standard-cell area
     - 2,900 um2
     - not yet measured
   * - Slice outline and utilization
     - 112 x 110 um, 52%
     - not yet measured
   * - Top instances after synthesis
     - 16,000
     - not yet measured
   * - Placed instances in all, taps and fill apart
     - 184,000
     - not yet measured
   * - Spine height after global route
     - 80 um
     - not yet measured
   * - SLVT share, slice and top
     - at most 28%
     - not yet measured
   * - Scan chain lengths, slice and top
     -
     - not yet measured
