Luanda-PHE interface
====================

This page specifies what you see at the ports and registers of ``phe_top``, fully enough
to verify the block from it. Hints, snoops and demands arrive on eight lanes each, and a
lane's request can go to any slice. The block answers each demand on its own lane, a hit
or a miss, and returns the line of a hit on one shared return port in two 256-bit beats.
It asks the memory controller for lines over a credit-based request channel and takes
one 512-bit line a cycle back from it. Everything runs on ``mclk`` except the register
port, which runs on ``rclk``.

Conventions
-----------

Lane i of a packed lane bus of width W is bits ``[i*W +: W]``. A line address has 46
bits. The fields below are fixed for both levels and for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Definition
   * - Hint flit
     - Bits 45:0 line address, bits 55:46 requester, bits 63:56 stream
   * - Controller tag
     - {slice[2:0], entry[5:0]}
   * - Home slice
     - XOR of the 3-bit groups of the line address, ``a[2:0] ^ a[5:3] ^ ... ^ a[44:42] ^
       {2'b0, a[45]}``
   * - History row
     - XOR of the 7-bit groups of line-address bits 45:3, ``a[9:3] ^ a[16:10] ^ ... ^
       a[44:38] ^ {6'b0, a[45]}``. Bits 2:0 are left out because the home slice fixes
       the parity of the address, and a fold of all 46 bits would reach only 64 of the
       128 rows in each slice.
   * - Beats of a line
     - Beat 0 is ``mc_rd_data[255:0]`` (bytes 0 to 31), beat 1 is
       ``mc_rd_data[511:256]``
   * - ``ENTRIES``
     - Entries in each slice. An entry index from ``ENTRIES`` to 63 names no entry.

Cycle 0 of a request is the cycle in which its valid and ready are both high. A tick is
one ``mclk`` cycle in every 16, from a prescaler that runs freely from reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Interface
     - Edge
     - Clock
     - Budget
   * - Mesh hints, 8 lanes
     - north
     - ``mclk``
     - 400 ps
   * - Mesh snoops, 8 lanes
     - north
     - ``mclk``
     - 400 ps
   * - Home-agent demands, 8 lanes
     - east
     - ``mclk``
     - 500 ps
   * - Demand responses, 8 lanes
     - east
     - ``mclk``
     - 500 ps
   * - Line returns
     - east
     - ``mclk``
     - 500 ps
   * - Controller requests
     - notch, west edge
     - ``mclk``
     - 600 ps
   * - Controller read data
     - notch, north edge
     - ``mclk``
     - 600 ps
   * - Register port
     - west
     - ``rclk``
     - 5 ns
   * - Clocks, resets and test
     - north and west
     -
     -

A budget is the external delay in ``func``, counted from the mean clock arrival at the
port registers. In ``shift`` every port has 4 ns. The derivation is in
:doc:`specification`.

Mesh hints
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``hint_valid``
     - in
     - 8
     - Lane i offers a hint
   * - ``hint_ready``
     - out
     - 8
     - Lane i can take a hint
   * - ``hint_flit``
     - in
     - 512
     - Hint flit of each lane

Mesh snoops
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``snp_valid``
     - in
     - 8
     - Lane i offers a snoop
   * - ``snp_ready``
     - out
     - 8
     - Lane i can take a snoop
   * - ``snp_addr``
     - in
     - 368
     - Line address of each lane
   * - ``snp_wb``
     - in
     - 8
     - The snoop is a writeback, which changes the line's memory copy

Home-agent demands and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``dmd_valid``
     - in
     - 8
     - Lane i offers a demand
   * - ``dmd_ready``
     - out
     - 8
     - Lane i can take a demand
   * - ``dmd_addr``
     - in
     - 368
     - Line address of each lane
   * - ``dmd_id``
     - in
     - 64
     - 8-bit identifier of each lane, chosen by the home agent
   * - ``dmd_rsp_valid``
     - out
     - 8
     - Response on lane i, one cycle
   * - ``dmd_rsp_hit``
     - out
     - 8
     - The demand hit, and its line follows on the return port
   * - ``dmd_rsp_id``
     - out
     - 64
     - Identifier of the answered demand

Line returns
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ret_valid``
     - out
     - 1
     - A beat is offered
   * - ``ret_ready``
     - in
     - 1
     - The home agent takes the beat
   * - ``ret_lane``
     - out
     - 3
     - Lane of the demand that hit
   * - ``ret_id``
     - out
     - 8
     - Identifier of the demand that hit
   * - ``ret_last``
     - out
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``ret_requester``
     - out
     - 10
     - Requester of the hint that allocated the entry
   * - ``ret_stream``
     - out
     - 8
     - Stream of the hint that allocated the entry
   * - ``ret_dir``
     - out
     - 2
     - Directory state delivered with the line
   * - ``ret_err``
     - out
     - 1
     - The line was read with an error and its data must not be used
   * - ``ret_stale``
     - out
     - 1
     - A writeback for the line was matched after the demand, and memory holds newer
       data
   * - ``ret_data``
     - out
     - 256
     - Beat data

Controller
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``mc_req_valid``
     - out
     - 1
     - Early read request, one cycle
   * - ``mc_req_addr``
     - out
     - 46
     - Line address to read
   * - ``mc_req_tag``
     - out
     - 9
     - Tag of the request
   * - ``mc_req_credit``
     - in
     - 1
     - Returns one credit
   * - ``mc_rd_valid``
     - in
     - 1
     - A line arrives, one cycle
   * - ``mc_rd_tag``
     - in
     - 9
     - Tag of the request that it answers
   * - ``mc_rd_dir``
     - in
     - 2
     - Directory state of the line
   * - ``mc_rd_err``
     - in
     - 1
     - The read failed
   * - ``mc_rd_data``
     - in
     - 512
     - The line

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - Access request, a level
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge, a level
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``mclk``
     - in
     - 1
     - Main clock, 1.111 ns in ``func``
   * - ``rclk``
     - in
     - 1
     - Register-port clock, 10 ns, asynchronous to ``mclk``
   * - ``mrst_n``
     - in
     - 1
     - Reset of the ``mclk`` domain, active low
   * - ``rrst_n``
     - in
     - 1
     - Reset of the ``rclk`` domain, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - Test mode, 0 in ``func``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 41
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 41
     - Scan chain outputs

Handshakes
----------

A hint, snoop or demand lane transfers a request at each clock edge at which its valid
and ready are both high. Ready comes from a register and does not depend on valid in the
same cycle. Each lane has a two-deep queue and serves its requests in order. A lane
whose head waits for its slice holds the requests behind it.

Each accepted demand gets exactly one response on its own lane, with ``dmd_rsp_id``
equal to the demand's identifier. Responses have no back-pressure, and the home agent
must take one on any lane in any cycle. On one lane, responses come in the order that
the lane accepted its demands.

A hit's line follows on the return port as two consecutive transfers, beat 0 with
``ret_last`` = 0 and then beat 1 with ``ret_last`` = 1, with no beat of another line
between them. A beat is transferred at each edge at which ``ret_valid`` and
``ret_ready`` are both high. Once ``ret_valid`` is high, it and the beat stay unchanged
until the transfer. Both beats carry the same lane, identifier, requester, stream,
directory state and error flag. Lines of different demands return in the order that the
return merge grants them, which need not be the order of their responses. Inside a
slice the order is free, but from the cycle in which a line can be sent (a hit on a FILLED
entry, or the fill of a DEMANDED entry) until its beat 0, at most ``ENTRIES`` - 1 other lines
of its slice are returned. Which waiting line a repeated read takes is free. The lane and
identifier tell them apart.

The block issues an early read as a one-cycle pulse on ``mc_req_valid``, at most one a
cycle. It holds 16 credits after reset, uses one for each request, and gets one back for
each cycle in which ``mc_req_credit`` is high. It issues no request without a credit.
The requests issued since reset therefore exceed the credits returned by at most 16. A
line arrives as a one-cycle pulse on ``mc_rd_valid`` with the tag of the request that it
answers, and there is no back-pressure on read data.

The register port uses a four-phase handshake on ``rclk``. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack``,
the master drops ``reg_req``, and the block drops ``reg_ack``. For a read, ``reg_rdata``
is valid while ``reg_ack`` is high. The master must hold address and data stable until
``reg_ack`` rises and must use word-aligned addresses (bits 1:0 at 0).

Latency and throughput
----------------------

A demand that is not held in steering gets its response in cycle 5. One held only by snoops
for its slice, which wait for no demand and are not held behind other requests on their lanes,
is steered with the last of them: accepted in one cycle with k snoops for its slice, one a lane,
into a slice with nothing else queued, it gets its response in cycle 4 + k. A hit on a filled
line is uncontended when the return port is free and no fill takes the macro port from
the line read in its slice. ``ret_valid`` with beat 0 then comes in cycle 7, the limit,
and beat 1 in cycle 8. One fill waiting at the line read does not delay the hit. The
read loses the port only when a second fill arrives while one waits, as with read data
for that slice at the ``mc_rd_*`` ports in cycles 1 and 2 of the demand. The first beat
then comes in cycle 8, and one cycle later for each further fill that takes the port. A
demand that hits an entry still waiting for its data gets its hit response in cycle 5,
and the line follows after the data arrives. The testbench's ``latency`` run reports the
worst uncontended hit as ``hit_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rate
     - Full load
     - Random addresses
   * - Hints a cycle
     - 8
     - about 5
   * - Demands a cycle
     - 8
     - about 3
   * - Snoops a cycle
     - 8
     - about 3
   * - Read lines a cycle
     - 1
     -
   * - Return beats a cycle
     - 1
     -

Full load means that each cycle's eight lanes of each interface go to eight different
slices. The ``workload`` run measures it over a steady window and reports
``hints_per_cycle``, ``demands_per_cycle``, ``snoops_per_cycle``,
``read_lines_per_cycle`` and ``return_beats_per_cycle``. With hashed random addresses,
lanes collide on slices and the head of a lane holds the requests behind it, which keeps
hints near five a cycle. Demands and snoops reach only about three (3.1 to 3.4 over
seeds 1 to 4), because the ordering rule also holds a demand behind the earlier snoops
to its slice and a snoop behind the earlier demands. The ``random`` run reports these
rates.

Entries and outcomes
--------------------

Each slice holds ``ENTRIES`` entries. An entry is FREE, WAIT (read out, no demand),
FILLED (line held), DEMANDED (hit before data, read out), RETURNING (line held, return
queued or under way) or DROPPED (read out, entry dead, data to be discarded). The table
gives the outcome of each event for each state, with the event counted where one is
named.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 14 14 14 14 14 14

   * - Event
     - FREE
     - WAIT
     - FILLED
     - DEMANDED
     - RETURNING
     - DROPPED
   * - Hint, same line
     - allocate, to WAIT (EV_ALLOC)
     - drop hint (EV_HINT_LIVE)
     - drop hint (EV_HINT_LIVE)
     - drop hint (EV_HINT_LIVE)
     - drop hint (EV_HINT_LIVE)
     - drop hint (EV_HINT_LIVE)
   * - Demand
     - miss
     - hit, to DEMANDED
     - hit, to RETURNING
     - miss
     - miss
     - miss
   * - Snoop
     - no match
     - to DROPPED (EV_SNP_DROP)
     - to FREE (EV_SNP_DROP)
     - no change
     - no change
     - no change
   * - Writeback
     - no match
     - to DROPPED (EV_SNP_DROP)
     - to FREE (EV_SNP_DROP)
     - set stale (EV_STALE)
     - set stale (EV_STALE)
     - no change
   * - Read data
     - drop (EV_RD_DROP)
     - to FILLED
     - drop (EV_RD_DROP)
     - to RETURNING
     - drop (EV_RD_DROP)
     - to FREE, data discarded
   * - Read data with ``mc_rd_err``
     - drop (EV_RD_DROP)
     - to FREE (EV_RD_ERR)
     - drop (EV_RD_DROP)
     - to RETURNING with error (EV_RD_ERR)
     - drop (EV_RD_DROP)
     - to FREE
   * - Tick, age at least TIMEOUT
     -
     - to DROPPED (EV_TIMEOUT)
     - to FREE (EV_TIMEOUT)
     - no change
     - no change
     - no change
   * - Beat 1 loaded into the return register
     -
     -
     -
     -
     - to FREE
     -

A demand that hits is counted as EV_DMD_HIT and all other demands as EV_DMD_MISS. Read
data whose entry index is ``ENTRIES`` or more is dropped as EV_RD_DROP. When several
events meet one entry in one cycle, they apply in the order snoop, demand, read data,
tick, each to the state that the one before left.

A hint first looks up its history row. It is a repeat when the row is valid and holds
the same line address, and it is then dropped (EV_HINT_REPEAT). Otherwise the hint
writes its flit into the row and is compared against the line address of each entry that
is not FREE, DROPPED entries included. A match drops it (EV_HINT_LIVE), and otherwise it
allocates the lowest-numbered FREE entry. When no entry is FREE, the hint is dropped
(EV_ALLOC_FULL). While hint enable is 0, hints are still accepted at the port, but the
slice drops them without a history access, and only HINTS_ACCEPTED counts them. Because
a hint never allocates a second entry for one line, a demand or snoop matches at most
one entry.

Every allocated entry gets exactly one early read, even if it is dropped before the read
is issued. An entry's age is set to 0 at allocation and goes up by one at each tick,
stopping at 255. The age is compared with TIMEOUT before the tick adds to it. A WAIT or
FILLED entry therefore times out between 16 x TIMEOUT + 1 and 16 x (TIMEOUT + 1) cycles
after its allocation, which is in cycle 4 of a hint that is not held in steering.

A demand that hits returns its line once, with the demand's lane and identifier, and
with ``ret_dir`` and ``ret_err`` from the read data. A writeback that hits a DEMANDED or
RETURNING entry sets its stale flag, and each beat that the slice loads for return in
or after the cycle of that match carries ``ret_stale``. It is set on both beats if the
writeback was matched no later than the cycle in which beat 0 is loaded, and on beat 1
only if it was matched after that. The entry is freed in the cycle in which beat 1 is
loaded, so a later writeback no longer matches it. The line is therefore stale whenever
beat 1 carries ``ret_stale``. An entry's stale and error flags are cleared when it is
allocated.

While hint enable is 1 and the block has drained, the counters satisfy three balances.
HINTS_ACCEPTED is the sum of HINT_REPEATS, HINT_LIVE, ALLOCATIONS, ALLOC_FULL and
WBUF_DROPS. READS_ISSUED equals ALLOCATIONS. DEMAND_HITS plus DEMAND_MISSES is the
number of demands accepted.

Where requests meet
-------------------

The cases below cover the places where two requests can meet on one line or one
resource. Where the outcome depends on internal timing that the ports do not show, the
order is free and either outcome given is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A demand and a snoop for one line accepted in the same cycle
     - The snoop is matched first. A filled line is freed or a waiting entry dropped,
       and the demand misses. On a DEMANDED or RETURNING entry the demand misses and a
       writeback marks the earlier hit's line stale.
   * - A snoop accepted in an earlier cycle than a demand for its line
     - The snoop is matched first, however long either waits in steering.
   * - A snoop accepted after a demand for its line
     - If the demand's response came in cycle 5, the demand is matched first. If the
       demand was held in steering, the snoop may be steered with it and matched first,
       and the order is free. The demand then either hits (with ``ret_stale`` for a
       writeback) or misses.
   * - A writeback accepted after a hitting demand
     - Sets the stale flag as above. A writeback accepted in the cycle right after the
       demand, with neither held in steering, marks both beats. A later one marks both
       beats, beat 1 only, or neither, depending on when the return port takes the line.
       The order is free there. No beat is marked unless a writeback for the line was
       accepted after the demand and before that beat reached the port.
   * - Two demands for one line
     - The first one matched hits a WAIT or FILLED entry and the others miss. For
       demands accepted in the same cycle on different lanes, which lane hits is free.
   * - Two snoops for one line
     - The outcome is the same in either order.
   * - A snoop or writeback in each entry state
     - As in the table of outcomes above
   * - A hint and a demand or snoop for one line
     - Not ordered. The demand can miss a line whose hint was accepted earlier, and a
       snoop can miss an entry that the hint allocates later. Both are correct under the
       home-agent rule below.
   * - A hint against a live entry for its line
     - Dropped (EV_HINT_LIVE), unless it is a repeat first. If the entry leaves for FREE
       in the cycle of the compare, the order is free. The hint is either dropped or
       allocates a new entry.
   * - Two hints for one history row
     - Each hint's lookup sees the writes of all earlier hints of its slice, because the
       ingress bypasses its pending write. A second hint for one line in the next cycle
       is a repeat.
   * - A fill and a demand read at the line macros
     - Both succeed and the returned data is always the line as filled. The read wins,
       and the fill waits in the slice's read-data input register without delaying the
       hit. Only a second fill arriving during that wait takes the port from the read,
       which is then repeated in the next cycle. The first beat then comes in cycle 8,
       and each further fill that takes the port adds a cycle.
   * - A demand near the read data for its entry
     - Whether the demand meets WAIT or FILLED does not change the outcome. With
       ``mc_rd_err`` the order is free. The demand either misses, or hits and returns
       the line with ``ret_err``.
   * - An allocation and a return read at the tracker macro
     - The read wins and the allocation waits in a one-entry write buffer, which later
       reads bypass. An allocation that finds the buffer full is dropped (EV_WBUF_DROP),
       its entry stays FREE and no early read is issued for it. ``ret_requester`` and
       ``ret_stream`` always belong to the allocating hint.
   * - Read data for a tag that is not out
     - Dropped with no state change (EV_RD_DROP). That covers FREE, FILLED and RETURNING
       entries and entry indices of ``ENTRIES`` or more.
   * - Read data with ``mc_rd_err``
     - As in the table of outcomes. A DEMANDED entry returns its line with ``ret_err``
       on both beats.
   * - Requests with no credit left
     - No ``mc_req_valid`` is issued. Allocated entries wait in their slice's launcher
       queue until a credit returns.
   * - A credit returned while all 16 are held
     - A credit that would raise the count above 16 is ignored and counted in
       CREDIT_OVERFLOWS. With the launchers empty, that is any credit returned beyond
       one for each request issued.
   * - ``ret_ready`` held low
     - Beats wait in the return queue and hit lines wait in their entries. Demands,
       responses and snoops go on unchanged.
   * - A timeout changed while entries live
     - The new value applies at the next tick to all WAIT and FILLED entries. An entry
       whose age is already at least the new value times out at that tick.
   * - Hint enable changed while hints are in flight
     - Hints accepted after the write is acknowledged follow the new value. For hints
       already in the block the order is free.
   * - A counter cleared while its event occurs
     - The order is free. The clearing write takes effect in one ``mclk`` cycle, and the
       events of that cycle are either counted or lost.
   * - ``mrst_n`` alone, during traffic
     - See Resets below.
   * - ``rrst_n`` alone, during traffic
     - See Resets below.
   * - A register access across either reset
     - See Resets below.

Registers
---------

Registers have 8-bit byte addresses and 32-bit data, and are word aligned. They live in
the ``mclk`` domain and reset with ``mrst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 9 9 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - RW
     - 0x1
     - Bit 0 is hint enable
   * - 0x04
     - TIMEOUT
     - RW
     - 0x40
     - Bits 7:0, entry lifetime in ticks of 16 ``mclk`` cycles
   * - 0x08
     - CREDITS
     - RO
     - 16
     - Bits 4:0, controller credits held
   * - 0x10
     - HINTS_ACCEPTED
     - RC
     - 0
     - Hints accepted at the ports
   * - 0x14
     - HINT_REPEATS
     - RC
     - 0
     - EV_HINT_REPEAT
   * - 0x18
     - HINT_LIVE
     - RC
     - 0
     - EV_HINT_LIVE
   * - 0x1C
     - ALLOCATIONS
     - RC
     - 0
     - EV_ALLOC
   * - 0x20
     - ALLOC_FULL
     - RC
     - 0
     - EV_ALLOC_FULL
   * - 0x24
     - WBUF_DROPS
     - RC
     - 0
     - EV_WBUF_DROP
   * - 0x28
     - READS_ISSUED
     - RC
     - 0
     - ``mc_req_valid`` pulses
   * - 0x2C
     - READ_DROPS
     - RC
     - 0
     - EV_RD_DROP
   * - 0x30
     - DEMAND_HITS
     - RC
     - 0
     - EV_DMD_HIT
   * - 0x34
     - DEMAND_MISSES
     - RC
     - 0
     - EV_DMD_MISS
   * - 0x38
     - SNOOP_DROPS
     - RC
     - 0
     - EV_SNP_DROP, snoops and writebacks that drop or free an entry
   * - 0x3C
     - TIMEOUTS
     - RC
     - 0
     - EV_TIMEOUT
   * - 0x40
     - STALE_RETURNS
     - RC
     - 0
     - EV_STALE
   * - 0x44
     - READ_ERRORS
     - RC
     - 0
     - EV_RD_ERR
   * - 0x48
     - CREDIT_OVERFLOWS
     - RC
     - 0
     - Credits returned while all 16 were held

An RC register is a 32-bit counter that wraps. A write of any value clears it and a read
leaves it unchanged. Each counter adds, in each cycle, the number of slices (or lanes,
for HINTS_ACCEPTED) that report its event. A slice reports each entry that times out,
one a cycle, so TIMEOUTS counts entries. Bits outside a register's field and addresses
that are not in the table read 0 and ignore writes. A write to CREDITS is ignored.

The request level is synchronized into ``mclk`` and the acknowledge level into ``rclk``.
An access therefore takes a few cycles of each clock. A write has taken effect before
``reg_ack`` rises, and it applies from then on. A read returns the register's value in
one ``mclk`` cycle between the rise of ``reg_req`` and the rise of ``reg_ack``. Compare
counters only once the block has drained, because events lag their port transfers by a
few cycles.

Resets
------

Each reset is synchronized in assertion and release by two flops of its own clock. It
must last at least 4 cycles of that clock, and the clock must run during it.

``mrst_n`` alone resets the whole ``mclk`` domain, slices included. Lanes, trackers and
the hint history are emptied, 16 credits are held again, and the registers and counters return to their
reset values. The controller must be reset with ``mrst_n``. No credit or read data for an
older request then arrives after it.

Because the assertion is synchronized, the readies do not fall at once. Counting the
cycles after the ``mclk`` edge that first samples ``mrst_n`` low, every ready is low from
the fifth cycle at the latest (from the fourth in this design) and stays low through the
reset. Counting from the edge that first samples ``mrst_n`` high again, every ready is
high by the fourth cycle. Every request accepted before the readies fall, and every
demand that is outstanding at the reset, is cancelled without a response or a return.
The home agent and the mesh must treat ``mrst_n`` as cancelling everything they sent
before it. In the first six cycles the outputs can still carry responses, beats and
early reads of the cancelled traffic, and you must ignore them. After that no response,
beat or early read appears while ``mrst_n`` is low. From the first cycle in which a
ready is high again, requests are accepted and served normally.

``rrst_n`` alone resets only the register-port front end. Traffic on the ``mclk`` ports
goes on unchanged and the registers keep their values. ``reg_ack`` is low from the fifth
``rclk`` cycle after ``rrst_n`` is first sampled low at the latest, and stays low through
the reset. An access whose ``reg_req`` is held high across the reset is served after it,
and a write whose request reached the ``mclk`` side before the reset takes effect
exactly once.

An access that starts while ``mrst_n`` is low is served after the reset ends, against the
reset values, and a write then takes effect; if ``rrst_n`` is low as well, it is served once
both have ended. An access that is open when ``mrst_n`` falls
is served either before the reset acts (a read returns the value from before the reset,
and the reset then clears a write) or after it, as above, and which one is free. Either
way the access gets exactly one acknowledge, and the next access is served normally. An
access that starts in the first cycle after either reset ends is served
normally. At power-on, an access raised before the first clock edge and held across both
resets is served once after them, against the reset values, whichever of the two is released
first.

Requirements on the neighbours
------------------------------

Rule H is an interface requirement on the home agent. After a demand or a writeback
changes a line's memory or directory state, the home agent must send a snoop for that
line once later reads see the change, and before it sends any further demand for the
line. An entry that holds or awaits the line without a demand is then dropped by that
snoop, and any early read issued after the snoop sees the new state. That is why hints
need no ordering against snoops or demands.

The home agent must also take a response on any lane in any cycle, and it should not
reuse a lane and identifier pair while the line of an earlier hit with that pair has not
returned.

The controller must return exactly one line for each request, with its tag, in any
order, and exactly one credit for each request. It must be reset with ``mrst_n``.

In ``func``, ``scan_en`` and ``scan_mode`` must be 0. In ``shift`` both are 1, both
clocks run at 10 ns, and ``mrst_n`` and ``rrst_n`` must be held high.
