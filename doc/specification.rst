Luanda-PHE specification
========================

Luanda-PHE is the prefetch-hint engine of one DDR5 channel. Core L2 streams send
lookahead hints for lines they will demand soon. The engine hashes each hint to its home
slice, which filters it against recent hints, allocates a tracker entry and asks the
channel's memory controller for the line and its directory state. The line then waits in
the slice until the home agent demands it, a snoop or writeback removes it, or it times
out. A die carries twelve engines, one for each channel.

The block is built in ASAP7 as eight hardened slice partitions (``phe_slice``) inside
one hardened, L-shaped top (``phe_top``), and it holds 32 SRAM macros. The clock is 900
MHz because one 64-byte line a cycle at that rate is 57.6 GB/s, which matches the
bandwidth of a DDR5-7200 x64 channel (7,200 MT/s times 8 bytes).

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

The plan sizes a slice at 21,000 instances and the top at its synthesized count, 35,777
instances, which are 35,769 cells of the top and the eight slices (run T18). That is about
204,000 in all. The first plan put the top's own logic at 16,000, about what its 8,624
flops and the 7,118 inverters behind them come to alone. A slice synthesizes to about
19,200 cells and has about 25,500 once the clock tree, setup and hold repair and the port
buffers are in (run S8). The top's cells by unit, and what the layout adds to them, are
given in `Size of the top`_. Instance counts leave out tap, decap and fill cells, which
are reported separately. The measured figures are collected at the end of this page.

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
     - ``fakeregfile_128x64``, one row for each 7-bit fold of line-address bits 45:3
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
       robin for each slice, with the ordering rule below. One steering register for
       each slice in the spine.
   * - ``phe_req_arbiter``
     - Round-robin merge of the slices' early reads onto the controller's credit-based
       request channel, one a cycle
   * - ``phe_read_fanout``
     - Read data from the notch to the slices through a port register and one register
       for each side of the notch, with ``rd_next`` one cycle ahead of ``rd_valid``
   * - ``phe_return_merge``
     - Round-robin merge of line returns, two beats a line without interleaving, into an
       east output queue of four beats (an arrival register and a three-slot store), and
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
defined in :doc:`interface`.

``ENTRIES`` is a parameter of ``phe_slice`` and is 32. The plan put it at 40 and allowed
anything from 32 to 48 after trial synthesis. The first placements gave 24,591 placed
instances without taps at 40 entries (run S4) and 20,503 at 32 (run S5), so 32 is the
legal value nearest the planned 21,000. The row index of each memory is the entry
number, and the 64 rows of the tracker and line macros cover the whole range.

Slice boundary
--------------

Slice outputs come straight from registers, and most slice inputs go straight to
registers. ``wake`` and ``rd_valid`` also drive clock-gate enables, and ``rd_next`` goes
through a few gates into the ``ret_req`` register. ``req_grant`` and
``ret_grant`` pop their queues and select what the request-bus and return registers
load, which takes about 340 ps of the slice's budget on the return data (run S4). The
slice acts on its ``mrst_n`` synchronously, because the top sends it the reset that it
has already synchronized.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Slice ports
     - Protocol
   * - ``hint_*``, ``dmd_*``, ``snp_*``
     - A steered request is valid for one cycle and is captured at its end. The slice
       takes one of each a cycle.
   * - ``wake``
     - Registered in the top beside the steering register, and high in the cycle in
       which that register presents a valid hint, demand or snoop to this slice. It is
       the OR of the three steered valids and opens the gate of the slice input
       registers early in the cycle.
   * - ``rd_*``
     - One read line for one cycle, only to the slice named by the tag. ``rd_next`` is
       high in the cycle before ``rd_valid``. There is no back-pressure, and the slice
       must take a line in any cycle.
   * - ``req_valid``, ``req_more``, ``req_grant``, ``req_bus_*``
     - ``req_valid`` is high while the launcher queue is not empty and ``req_more``
       while it holds two or more. The top's grant lasts one cycle. A slice granted in
       cycle g pops its head and drives the request bus in cycle g+1, and drives zeros
       otherwise, which lets the top OR the buses. The same slice is granted in
       consecutive cycles only while ``req_more`` is high. The top grants a slice in
       cycle g only if its ``req_valid`` was high in cycle g-1, and in both g and g+1
       only if ``req_more`` was high in cycle g.
   * - ``rsp_*``
     - Exactly one response for each demand, one cycle, in the cycle after the match
       (cycle 4 in the pipeline below)
   * - ``ret_req``, ``ret_grant``, ``ret_bus_*``
     - ``ret_req`` is high while the slice has a hit whose line it can send. Granted in
       cycle g, the slice drives beat 0 in cycle g+1 and beat 1 (with ``ret_bus_last``)
       in cycle g+2, and zeros otherwise. The top grants at least two cycles apart, and
       only when its east output queue has room for both beats. The top grants a slice
       in cycle g only if its ``ret_req`` was high in cycle g-1.
   * - ``cfg_hint_enable``, ``cfg_timeout``, ``tick``
     - Registered copies of the configuration, and ``tick``, a one-cycle pulse at each
       tick of the free-running prescaler in the top. The slice registers all three and
       uses them one cycle later. A hint takes the hint enable that is at the port in the
       same cycle as the hint. A tick at the port in cycle t acts in cycle t+1 on every
       entry allocated in cycle t or earlier, against the timeout at the port in cycle t.
   * - ``slice_event``
     - Registered one-cycle event pulses, one bit for each event of ``phe_pkg``, counted
       in the top. Bit i is the i-th event of the counter table, from EV_HINT_REPEAT at
       bit 0 to EV_RD_ERR at bit 11.

Pipeline
--------

Cycle 0 is the cycle in which valid and ready are both high at a request port. A request
enters a two-deep queue on its lane, whose head is the lane register. The home slice is
computed in cycle 0 and stored with the request. The steered request of each slice is
registered in the spine, and the wire from there to the slice takes the whole of the next
cycle.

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
     - Steered from the registered lane heads (one demand and one snoop for each
       slice) into the slice's steering register in the spine
     - Steered into the slice's steering register (one hint for each slice)
   * - 2
     - Wire from the spine to the slice, captured in the slice input register at the
       end of the cycle
     - Same as for a demand
   * - 3
     - Match against every entry, state update, response and hit entry registered
     - History read
   * - 4
     - Response leaves the slice and is routed to its lane's output register. Both line
       macros are read at the entry's row, and ``ret_req`` is high.
     - Live-entry compare and allocation
   * - 5
     - ``dmd_rsp_valid`` at the port. The slice sees its return grant and loads beat 0
       from the macro output into its return register.
     -
   * - 6
     - Beat 0 on the slice's return bus, captured in the east output register. Beat 1 is
       loaded, and the entry is freed.
     -
   * - 7
     - ``ret_valid`` with beat 0 at the port, beat 1 follows in cycle 8
     -

The slice reads the line macros in cycle 4 without waiting for the grant, and holds the
line in registers if the grant comes late. A hit is uncontended when the return port is
free and no fill takes the macro port from its line read, and its first beat then comes
in cycle 7, the limit given in :doc:`interface`. A fill that waits in the slice's
read-data register in cycle 4 does not delay the hit, because the read wins the port and
the fill is written later. Only a second fill arriving while the first waits takes the
port, because the register is needed for the new line. The read then repeats in cycle 5,
and the first beat comes in cycle 8. Each further fill that takes the port delays the
beat by one more cycle.

``ret_req`` for cycle 4 is registered at the end of cycle 3, and a grant must never find
its line missing. The slice therefore has to know in cycle 3 whether a second fill will
arrive in cycle 4. The top gives it that notice on ``rd_next``, one cycle before
``rd_valid``. The slice holds ``ret_req`` back only when a fill will be waiting at the
line read and ``rd_next`` is high, and raises it with the repeated read in cycle 5.

A lane that loses steering keeps its request at its head, and each lane is served in
order.

The plan steered a request in cycle 1 straight into the slice input register and kept
one cycle under the latency limit for a repeater stage. Placement of the top showed that
the steering decision and the wire across slices 4 and 5 to slice 6 need about 1.6 ns
(run T2), so the steered requests are registered in the spine and that cycle is used.
Every slice gets the same stage, so all timing inside the slice is as planned and only
the port-to-port latencies grow by one cycle. No further stage fits under the limit.

Steering keeps the order between demands and snoops for each slice. A demand is never
steered before a snoop for the same slice that was accepted in the same or an earlier
cycle, and a snoop is never steered before a demand for the same slice that was accepted
in an earlier cycle. A demand and a snoop steered to one slice in the same cycle are
matched snoop first. Snoops for one slice that wait for no demand, and that no other request
holds at a lane, are steered one a cycle, and a demand held only by such snoops, with no other
demand for its slice queued, is steered in the same cycle as the last of them. A demand
accepted in one cycle with k snoops for its slice, one a lane, into a slice with nothing
else queued, therefore gets its response in cycle 4 + k.
Hints are not ordered against demands or snoops. That is safe
because of the home-agent rule in :doc:`interface`. The port cycle registers only the
request and its home slice. A request is new for one cycle after that, and its row of
the ordering tables is written from the queue registers, so no port reaches the ordering
state in one cycle (run T9).

The hint path continues after allocation. The launcher is a queue of entry numbers,
``ENTRIES`` deep. The arbiter grants one slice a cycle, round robin, and only while it
holds a credit. The controller's read data is captured at the notch in a plain port
register on the ungated clock, because the port budget leaves no time for a clock-gate
enable decoded from ``mc_rd_valid``. In the next cycle ``rd_next`` goes to the slice
named by the tag, and the line moves into one register for each side (the west side
serves slices 0, 1, 4, 5, 6 and 7, the east side slices 2 and 3), which loads only a
line for its own slices. In the cycle after that the slice sees ``rd_valid`` with the
line and captures it in its read-data register. Read data at the ports in cycle t
therefore reaches the slice in cycle t+2, one cycle later than a single side register
would bring it. No latency limit covers that path, and the extra cycle gives the slice
its notice on ``rd_next``.

Entries and memories
--------------------

Each entry holds in flops its line address, state, directory state, error flag, stale
flag and an 8-bit saturating age. The entry states and their transitions are given in
:doc:`interface`. An entry whose read is out is not reused before its data arrives. A
returning entry is freed in the cycle in which beat 1 of its line is loaded into the
slice's return register, so a writeback can still mark it stale until then.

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
``rclk`` while address and data are held stable. ``rrst_n`` is also synchronized into
``mclk`` by two flops of its own: while it is low there and the ``mclk`` domain is in reset,
the acknowledge level is cleared, and no access starts until it has risen. No divided clock is used. ``tick`` is a
one-cycle enable on ``mclk`` and not a clock, and ``mclk`` is the only clock at the
partition boundary.

Each slice is clocked through a root clock gate, whose enable flop sits beside it on the
ungated clock. The enable is set by ``wake`` or ``rd_valid`` and held while any entry is
not FREE, or any pipeline stage, write buffer, launcher entry, return or output register
is valid. The slice input registers have their own gate, enabled by ``wake``, which
captures the first request into a quiet slice at the end of cycle 2. The read-data input
register has its own gate, enabled by ``rd_valid`` or a waiting fill. Entry, history and
datapath registers have their own gates too. The input valid bits are clocked whenever
the slice is open. All gates are ``phe_clock_gate`` instances with ``scan_en`` as their
test enable.

Note that the busy signals that hold the root enable come from registers deep in the
slice, while the enable flop is clocked near the root. Those paths lose the slice's
clock insertion delay, and the busy OR is kept shallow for that reason. The same holds
for ``wake`` and ``rd_valid`` at their gates.

The top's clock tree is balanced against the clock latency that each slice's timing view
reports (216 to 230 ps in run S8), so that the registers on both sides of the partition
boundary see the same mean clock arrival. The partition budgets below rely on that
balance.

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
during reset. The readies are taken from the earlier stages of the reset chain, so they
fall three cycles after ``mrst_n`` is first sampled low, before the rest of the domain is
reset, and rise in the first cycle out of reset. What a reset of one domain alone does at
the ports is given in :doc:`interface`.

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
flow. Each chain of the routed slice holds 1,139 flops and inverts its data, because the
scan flop has only an inverted output (``make scan-check``). The top's own chains are
stitched the same way (``make top-scan-check``).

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
most 0. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The
``ret_*`` fields other than ``ret_valid`` leave through two mux levels after their
registers, the slot select of the return store and the choice between the store and the
arrival register. Placement meets that path with 80 ps to spare (run T11).

Between the top and a slice, each slice input and output gets an external delay of 60%
of the period, 667 ps, which leaves 444 ps inside the slice. The slice side of most
boundary paths is short, because slice outputs leave from flops and most inputs land in
flops. It needs little more than a clock-to-output delay or a setup time and a buffer.
The grant inputs are the exception named above. The top side carries the wire across the
spine, and it gets the larger share. Since 667 ps and 444 ps add up to the period, a
boundary path meets timing whenever each side meets its own budget.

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
     - The top's logic, a horizontal band across the full width, 140 um tall
   * - South-west block
     - Slices 4 and 5 under the west half of the spine, slices 6 and 7 below them
   * - Notch arm
     - A top strip 20 um wide between slices 5 and 7 and the notch, which carries the
       controller requests on its wires and holds no cells but taps
   * - Notch
     - South-east, under the east half of the spine, with no cells, rows or wires

Each slice has all its pins on the edge that faces the spine. Slices 6 and 7 are reached
on M7 over slices 4 and 5. Hint and snoop pins sit on the north edge on M7, spread over
the whole north row with each lane's pins together, and their wires drop over the north
slices into the spine. The plan put them over slices 1 and 2 alone, but the steering then
piled up under them and detailed routing of run T13 stopped at 241,003 markers; spread
over the row, run T14b routed (see runs/top_route.rst). Demand and return pins sit on
the east edge at the spine, and the register port on the west edge at the spine. Read
data reaches both halves in one pipeline stage, because the inner corner of the notch is
near the middle of the spine. Plain channels between slices are 11.61 um wide between
columns and 11.88 um between rows, have no rows, and carry only wires and the supply.

The notch arm has rows, because the taps need them, but it is an exclusive placement
region with no members, so no cell other than a tap is placed there. Without it the
placer filled the arm with the buffers of slices 6 and 7, whose wires then crowded the
channel under slices 4 and 5 (run T9). The pin buffers of slices 6 and 7 are placed in
the spine's first row straight above each pin instead.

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

With the estimated 2,900 um2 of standard cells, a slice needed (3,481 + 2,900) / 0.52 =
12,270 um2, and the plan set it at 112 x 110 um. Synthesis at 40 entries gave 3,262 um2
(run S4), with a core of 114.91 x 112.86 um. At 32 entries synthesis gives about
2,750 um2, so the core is (3,481 + 2,750) / 0.52 = about 12,000 um2, 110.5 x 108.5 um.
With a margin of 2.16 um on each side the slice outline is about 114.9 x 112.86 um, the
longer edge being the pin edge. The placed utilization is 56.2% with the placer's buffers
and taps (run S5) and 60.2% after routing (run S8). The two line macros stand against
the west and east edges in the half away from the pin edge, with their pins facing the
centre. The history and tracker macros stand against the far edge between them. Port
registers line the pin edge.

The L outline follows from the slices and the spine (run T9).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Width, 496.8 um
     - Four slices and three channels, 4 x 114.97 + 3 x 11.61 = 494.7, rounded up to the
       2.16 um grid that the rows and the M8 and M9 mesh share
   * - Height, 492.48 um
     - North row 112.86, spine 142.02, and the south-west block 112.86 + 11.88 + 112.86.
       The spine is 140 um, rounded up so that the die lands on its 2.16 um grid.
   * - Notch, 235.0 x 237.6 um
     - The width left beside slices 4 to 7 (241.5 um) and the arm (20.25 um), and the
       height of the south-west block
   * - Area, 0.189 mm2
     - 496.8 x 492.48 less the notch

The spine height follows from horizontal tracks. The busiest cut is west of the middle,
where the paths to the six slices 0, 1, 4, 5, 6 and 7 cross it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires across the cut
     - Count
   * - Steered lanes, six slices of 172 (``wake``, hint, demand and snoop)
     - 1,032
   * - Read data bus of the west side with six ``rd_valid`` and six ``rd_next``
     - 534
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
     - 2,148

M2, M4 and M6 have pitches of 36, 48 and 64 nm, which is 64 tracks per um, or about 56
after the rails and supply straps. The plan took about half of those as usable, 28 wires
for each um of spine height, which gives 77 um at this count and 82 um at 2,300 wires.
It started the spine at 80 um and left the height to the global route of the first top
placements.

At 80 um the global route overflowed on 13.6% of the die, with 82,404 tracks of overflow,
almost all in the spine (run T2). A typical spine gcell by the notch's inner
corner needed 35 horizontal tracks where 21 were free. The cut therefore carries about
1.7 times the tracks that the plan counted, and at that demand the spine needs about
80 x 35 / 21 = 133 um. The count above holds only the buses that cross the cut. The
spine's own logic (24 lane queues, the ordering tables, the steering registers and the
return queue) wires along the same layers, and its demand follows the steering RTL
closely (20% more wire from run T5 to T6 at the same height).

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Spine
     - Run
     - Die above 100%
     - Overflow (tracks)
   * - 80 um
     - T2
     - 13.6%
     - 82,404
   * - 100 um
     - T4
     - 1.7%
     - 8,481
   * - 120 um
     - T3
     - 0.7%
     - 1,310
   * - 140 um
     - T8
     - 0.3%
     - 1,361

The spine is 140 um from run T9 on, about 5% over what the measured demand asks for. Once
the notch arm was closed to cells (run T11), a trial at 120 um also routed with under 80
overflowing gcell edges, but its placed timing missed by 120 ps where 140 um met with
77 ps to spare, so the spine stays at 140 um. Its cell utilization is low, because its
height is set by wires.

The tightest vertical margin is over slices 4 and 5. Each of slices 6 and 7 has 1,089
signal pins, and their wires cross the slice above on M7, whose 64 nm pitch gives about
1,800 tracks over a 114.9 um slice before the supply straps. That is 61% of the tracks,
more than the half assumed for the spine. The global route bears this out: the tightest
gcells of run T11 (144% of what detailed routing can fill) lie in the channel above
slice 6.

Power
-----

Bumps sit on a 50 um grid over the whole L except the notch, about 75 sites, with VDD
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

RTL freeze
----------

The RTL is frozen at commit ``1706ca5``, the last commit that changed ``rtl/``. The first whole pass of both
levels to GDS and sign-off (slice run S12, top run T15) called for no further RTL change: the top's setup and
slew misses of run T14b were closed in the layout. From the freeze on, a change to ``rtl/`` needs a reason
from a report, a review or a failing test, written in its commit message, and coverage runs in CI beside
the testbench.

Size of the top
---------------

The tables below are generated by ``scripts/top_size.py`` (``make top-size``) from run
T19's synthesized and routed netlists and from a netlist of each of its layout stages. T19
uses the synthesized netlist of T18.
Registers, clock gates and ports belong to a unit by their names. An inverter or buffer
right behind a flop goes with that flop, and other logic goes with the unit whose
registers, ports or slice inputs its fan-out reaches. Logic that reaches two units or more goes with the one unit whose registers feed
it, and is shared where there is none.

.. list-table::
   :header-rows: 1
   :widths: 16 32 9 10 9 8 9

   * - Unit
     - RTL
     - Flops
     - Inverters behind flops
     - Other logic
     - Clock gates
     - Cells
   * - Lane queues
     - ``phe_lane_queue`` (24) and ``phe_hash`` (24) in ``phe_steer``
     - 2,856
     - 2,852
     - 4,073
     - 48
     - 9,829
   * - Ordering tables
     - ``phe_steer``, the rows of waiting demands and snoops and their flags
     - 584
     - 224
     - 4,042
     -
     - 4,850
   * - Steering registers
     - ``phe_steer``, the spine's registers and their round robins (``phe_round_robin``, 24)
     - 1,568
     - 1,474
     - 6,036
     - 24
     - 9,102
   * - Shared logic
     - logic whose fan-out reaches two units or more, 1,207 cells of ``phe_steer``'s requests, grants and pops, read by two or three of the units above, and 3 others
     -
     -
     - 1,210
     -
     - 1,210
   * - Return queue
     - ``phe_return_merge``, its round robin and the demand responses
     - 1,272
     - 395
     - 2,296
     - 4
     - 3,967
   * - Read fan-out
     - ``phe_read_fanout``
     - 1,579
     - 1,579
     - 24
     - 2
     - 3,184
   * - Early-read arbiter
     - ``phe_req_arbiter`` with its round robin
     - 86
     - 76
     - 273
     -
     - 435
   * - Register port
     - ``phe_regs`` with two ``phe_sync``
     - 665
     - 505
     - 1,952
     - 30
     - 3,152
   * - Resets and scan outputs
     - two ``phe_reset_sync``, the reset stages of ``phe_top`` and the ties of the top's scan outputs
     - 14
     - 13
     - 13
     -
     - 40
   * - Slice partitions
     - ``phe_slice`` (8), hardened
     -
     -
     -
     -
     - 8
   * - Total
     -
     - 8,624
     - 7,118
     - 19,919
     - 108
     - 35,777

The kit's flops have an inverted output only, DFFHQN in synthesis as well as its scan
twin SDFH, so synthesis puts an inverter behind 7,113 of the 8,624 flops. The scan flops
and the clock tree come in the layout. The synthesized netlist holds the 108 clock gates,
which are counted with their units, and the reset and scan-output cells.

The routed top of run T19 has 69,650 cells, taps, decap cells and fill apart, 1.9 times
the synthesized count. The synthesized count holds the eight slice instances and the routed
one does not, so the row of slice partitions takes them out. Each added cell is counted
by the name prefix of the step that made it, and with the first stage from which it stays
in every later one, given in brackets. There ``3_place`` is placement, ``6_detail_place``
detailed placement, ``7_cts`` the clock trees, ``8_repair`` the repair after them,
``8_shift_hold`` the hold repair in shift, ``9_global_route`` global routing, and
``11_eco_shift`` and ``12_eco`` the repair on the routed layout in shift and in func. A
buffer is on a slice net or a port net when the tree of added buffers that it stands in
joins a slice pin or a port.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - Kind
     - Added or changed by
     - Cells
     - On slice nets
     - On port nets
   * - Synthesized instances
     -
     - 35,777
     -
     -
   * - Slice partitions, counted apart in the routed figure
     - the eight ``phe_slice`` instances
     - -8
     -
     -
   * - Scan flops and scan outputs
     - 8,624 flops swapped for scan flops in place; 9 scan-output buffers dropped by the stitching
     - -9
     -
     -
   * - Resizing
     - 2,665 kept cells on another drive strength and 4,674 on another threshold voltage
     - 0
     -
     -
   * - Logic cones rebuilt by timing repair
     - 1,330 ``remapN`` cells (3_place 699, 8_repair 572, 9_global_route 59) in place of 1,182 synthesized cells
     - +148
     -
     -
   * - Repeaters on long wires
     - ``max_lengthN``, the repair of long wires (3_place 2,429, 8_repair 809)
     - +3,238
     - 1,836
     - 1,343
   * - Slew and load buffers
     - ``load_slewN``, the repair of slew and load limits (3_place 2,115, 8_repair 463, 12_eco 117)
     - +2,695
     - 1,982
     - 500
   * - Timing-repair buffers
     - ``rebufferN``, timing-driven placement and setup repair (3_place 13,743, 8_repair 1,130, 12_eco 535)
     - +15,408
     - 8,261
     - 2,679
   * - Port buffers
     - ``detail_port_buffer_N`` and ``global_route_port_buffer_N`` (6_detail_place 571, 9_global_route 14)
     - +585
     -
     -
   * - Clock tree cells
     - ``clkbuf_*`` and ``clock_gate_leafN`` (7_cts 664)
     - +664
     -
     -
   * - Hold buffers, func
     - ``holdN`` of the func stages (8_repair 3,411, 9_global_route 360, 12_eco 621)
     - +4,392
     - 63
     - 1,634
   * - Hold buffers, shift
     - ``holdN`` of the shift stages (8_shift_hold 1,276, 11_eco_shift 5,479)
     - +6,755
     - 22
     - 4,296
   * - Other: tie cells, one for each load
     - the repair of limits (3_place 5)
     - +5
     -
     -
   * - Routed cells, taps, decap cells and fill apart
     -
     - 69,650
     -
     -

Buffers on the wires and hold buffers make most of the growth. Repeaters, slew and load
buffers and timing-repair buffers add 21,341 cells, 12,079 of them on the nets into and
out of the slices and 4,522 on the nets of the ports. Hold buffers add 11,147, 4,392 in
func and 6,755 in shift, 4,296 of those on the nets of the ports, where the repair on the routed
layout in shift gives the inputs 20 ps more margin than the other paths. Resizing adds no cell, the
scan swap keeps every flop, and the stitching takes out nine buffers. Run T18, before the
hold repair at global route was left out and the shift margin was taken down to the ports,
had 79,718 cells, 19,539 of them hold buffers (runs/top_closure.rst).

Measured figures
----------------

The figures below come from the layout runs recorded in ``runs/`` (S for the slice, T for
the top), the sign-off runs, the testbench runs and the project checks. Figures marked as
estimates rest on the typical-only views of the SRAM macros (timing, with a 10% derate at
the other corners) or on the SRAM power figures above (drop).

.. list-table::
   :header-rows: 1
   :widths: 34 16 32 18

   * - Figure
     - Planned
     - Measured
     - Source
   * - ``ENTRIES``
     - 40
     - 32
     - S4, S5
   * - Slice cells after synthesis
     - 21,000
     - 19,218 (22,840 at 40 entries)
     - S5 (S4)
   * - Slice instances placed, taps apart
     - 21,000
     - 20,503 (24,591 at 40 entries)
     - S5 (S4)
   * - Slice cells routed, taps and fill apart
     -
     - 26,784
     - REL6
   * - Slice outline and utilization
     - 112 x 110 um, 52%
     - 114.97 x 112.86 um, 52% at the floorplan
     - S5
   * - Slice setup and hold (sign-off, SS and FF)
     - closed
     - setup +31.7 ps, hold +8.4 ps (estimate)
     - sign-off of REL6
   * - Static drop inside a slice, full load
     - at most 0.6%
     - 0.267% (estimate)
     - sign-off of REL6
   * - Top instances after synthesis
     - 35,777, the synthesized count (first estimate 16,000)
     - 35,757, of which 8,627 flops and the eight slices
     - REL6
   * - Top cells routed, taps and fill apart
     -
     - 69,348, of which 8,627 flops
     - REL6
   * - Instances in all, taps and fill apart
     - 204,000
     - 283,620 (eight routed slices and the routed top)
     - REL6
   * - Top setup and hold after extraction, SS and FF
     - closed
     - setup +11.6 ps, hold +9.9 ps (the flow's own extraction); sign-off setup +17.8 ps, hold
       +9.7 ps in func and in shift
     - REL6
   * - Setup and hold across both levels, flat, SS and FF, both modes
     - closed
     - setup +16.3 ps, hold +9.9 ps
     - ``make flat-timing`` on REL6
   * - Spine height
     - 80 um
     - 140 um
     - T1 to T9
   * - Die and area
     - 484 x 422 um, 0.151 mm2
     - 496.8 x 492.48 um, 0.189 mm2
     - T15
   * - SLVT share
     - at most 28%
     - slice 11.8%, top 17.8%, block 13.3%
     - ``make slvt-check`` on REL6
   * - Scan chains
     -
     - slice 4 of 1,139 flops, each inverting; top 41 (32 through the slices, 8 of 1,071 or 1,072
       mclk flops, 1 of 55 rclk flops)
     - ``make scan-check top-scan-check``
   * - Hit to first beat, uncontended
     - at most 7 cycles
     - 7 cycles
     - ``+test=latency``
   * - Full load, requests and lines a cycle
     - 8 hints, demands, snoops, 1 line, 1 beat
     - 8, 8, 8, 1 and 1
     - ``+test=workload``
   * - Idle and quarter-load power ratios
     - at most 15% and 35%
     - 5.0% and 31.9% of 110.1 mW (standard cells, slices and top)
     - ``make power-ratios`` on REL6
   * - Static drop at 1.25 times full load, top and slice added
     - at most 3% per rail
     - VDD 1.21%, VSS 1.28% at 394.3 mW, 1.25 times the full load of 315.4 mW (estimate, 20 um
       bumps)
     - ``make ir-map`` on REL6
   * - Static drop in the top, full load
     - at most 1.8%
     - VDD 1.24%, VSS 1.13% (estimate)
     - sign-off of REL6
