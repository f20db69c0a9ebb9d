Luanda-PHE design review
========================

The plan was reviewed against the requirements before any design work, in three
independent readings: ordinary operation, limits and mode changes, and budgets. Each
reading worked concrete cases through the plan step by step and recomputed its budgets,
and reported only faults that it could show with a failing case. Rows R1 to R11 are
those findings. Rows N1 to N5 are further failing cases, whose fixes changed the
architecture with the ordering rule in the steering, rule H, ``ret_stale``, the wider
root clock enable and synchronous reset assertion. Those changes were read again in the
same way, and rows C1 to C5 are what that reading found.

The fixes are part of :doc:`specification` and :doc:`interface`. A test is named as a
testbench run (``+test=NAME``), as the protocol models (``make model``, see
:doc:`protocol_model`) or as a layout run recorded in ``runs/``. An entry marked "to be
run" has no result yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The first request into a quiet slice is lost. The root enable is set from the
       cycle-1 steering at the same edge at which the closed input register must capture
       the request. A demand then gets no response.
     - high
     - The slice input registers have their own gate, opened by ``wake`` in cycle 1. The
       root enable follows from cycle 2.
     - ``+test=latency``, ``+test=idle``, with the check of one response for each demand
       (to be run)
   * - R2
     - A synchronous reset does not reach registers behind closed gates. After a lone
       ``mrst_n`` old entries still hit, and from an unknown start the states stay
       unknown.
     - high
     - The synchronized reset is ORed into every gate enable and the root enable flop
       resets to open.
     - Four-state reset simulation, ``+test=mrst`` (to be run)
   * - R3
     - A demand overtakes an older writeback in steering. Snoops on three lanes contend
       for one slice, and a demand for the writeback's filled line, accepted a cycle
       later, hits before the writeback is matched and returns stale data.
     - high
     - Steering keeps port order between demands and snoops for each slice, a pair
       accepted in one cycle is matched snoop first, and both paths have equal stage
       counts.
     - ``+test=order``, ``+test=collide``, ``make model`` (to be run)
   * - R4
     - A snoop on a DEMANDED entry drops a line whose hit response has gone out. The
       line never comes.
     - high
     - A snoop or writeback leaves a DEMANDED or RETURNING entry to finish its return,
       and the entry is freed after read-out.
     - ``+test=collide`` (demand before data, then snoop, then fill, also behind a busy
       return port), ``make model`` (to be run)
   * - R5
     - Directory state kept in the single-port tracker macro, which has no write mask,
       takes two port cycles a fill. Fills, allocations and hit reads then collide.
     - high
     - Directory state and error flag are in flops. The macro is written only at
       allocation and read only for a return. The read wins, a colliding allocation
       waits in a one-entry write buffer, and one that finds it full is dropped and
       counted.
     - ``+test=collide`` (allocation against return read, allocation burst during
       returns, WBUF_DROPS) (to be run)
   * - R6
     - Two fills in cycles 3 and 4 delay the read of a hit matched in cycle 2, and beat
       0 leaves in cycle 8.
     - medium
     - A demand read wins. A colliding fill waits one cycle, and only a second fill
       during that wait takes the port.
     - ``+test=latency`` (at most 7), worst hit of ``+test=workload`` (to be run)
   * - R7
     - After a lone ``mrst_n`` in mid-traffic an entry is reallocated, the old read for
       its tag returns first, and a demand for the new line gets old data. Credits owed
       from before the reset overfill the counter.
     - high
     - The controller is reset with ``mrst_n``, as an interface requirement. Read data
       for an entry that is not waiting is dropped and counted.
     - ``+test=mrst`` with the controller model reset alongside, and an access in the
       first cycle after (to be run)
   * - R8
     - A hint for B overwrites the history row of a live line A, and a repeat hint for A
       allocates a second entry. A demand then matches both, and the encoded hit index
       reads an unrelated row.
     - high
     - Each allocating hint is compared against the live entries one stage after the
       history read, off the match path, and dropped on a match.
     - ``+test=collide`` (two lines on one row), check that hits are at most one-hot (to
       be run)
   * - R9
     - With hashed random addresses, head-of-line blocking holds each interface near
       five requests a cycle, not eight.
     - medium
     - None in the structure. The requirement is one request a cycle for each slice,
       which the conflict-free full-load pattern measures, and the random rate is stated
       in the interface.
     - ``+test=random``, ``+test=workload`` (to be run)
   * - R10
     - About 2,280 wires cross the busiest cut of the spine against about 1,810 usable
       tracks in 65 um.
     - medium
     - The spine starts at 80 um, early reads are OR-merged on each side before the cut,
       and the height is set from global-route congestion.
     - Global route of the first top placement, congestion and overflow (to be run)
   * - R11
     - With rows in the channels, repeaters and taps bring the top to about 30,000
       instances against its estimate of 16,000.
     - low
     - The channels have no rows. Counts leave out taps and fill, which are reported
       apart.
     - First top synthesis and placement, instance counts (to be run)
   * - N1
     - The steering still lets a demand pass an earlier snoop. Three snoops for one
       slice are accepted in one cycle and steered one a cycle, and a demand for the
       third snoop's line, accepted a cycle later, is steered before that snoop.
     - high
     - Ordering rule in the steering. A demand never goes before a snoop for its slice
       accepted in the same or an earlier cycle, and a snoop never before an earlier
       demand.
     - ``+test=order``, ``make model`` (to be run)
   * - N2
     - An early read races a demand miss or a writeback. The read returns the line from
       before the change, and the entry holds it as FILLED for a later demand.
     - high
     - Rule H, an interface requirement on the home agent. It sends a snoop for the line
       once later reads see the change and before any further demand.
     - ``make model`` (to be run)
   * - N3
     - A writeback hits a DEMANDED or RETURNING entry, and the line still returns as a
       normal hit with the old data.
     - high
     - ``ret_stale`` marks each beat that leaves the slice after the writeback is
       matched.
     - ``+test=collide``, ``make model`` (to be run)
   * - N4
     - The slice clock stops before a lone hint allocates, and a lone miss's response
       valid stays frozen, because the root enable only follows busy entries and
       returns.
     - high
     - The root enable is held while any pipeline stage, buffer, launcher entry or
       output valid is set.
     - ``+test=latency`` (a lone hint and a lone demand into a quiet slice),
       ``+test=idle`` (to be run)
   * - N5
     - Asynchronous reset assertion reaches the neighbours' ready outputs and clock-gate
       enables with no timing relation to their clock.
     - high
     - Assertion is synchronized too, by the same two flops as release, and a reset
       lasts at least 4 cycles.
     - ``+test=mrst``, ``+test=rrst``, sign-off crossing check (to be run)
   * - C1
     - A demand held in steering and a snoop for its line accepted later can be steered
       in one cycle, and are then matched snoop first, against port order.
     - low
     - None. Both outcomes are coherent, because a miss is always a correct response and
       a hit line is marked by ``ret_stale``. The interface states the order free.
     - ``+test=order``, ``make model`` (to be run)
   * - C2
     - If a RETURNING entry is freed when the line macros are read, before a late grant,
       a writeback in the meantime matches nothing and the line returns unmarked.
     - high
     - A RETURNING entry becomes FREE only when beat 1 leaves the slice, and each beat
       takes the stale flag as it leaves.
     - ``+test=collide`` with ``ret_ready`` held low (to be run)
   * - C3
     - A stale or error flag left in a freed entry marks the next line that the entry
       holds.
     - medium
     - Both flags are cleared at allocation.
     - ``+test=collide`` (to be run)
   * - C4
     - With synchronous assertion, readies that must fall in the cycle after ``mrst_n``
       is sampled low can only come from the synchronizer's first flop, which can be
       metastable.
     - medium
     - Readies follow the synchronized reset only. The interface allows up to four
       cycles, and a transfer accepted in that window is lost with the rest of the
       state.
     - ``+test=mrst``, ``+test=rrst`` (to be run)
   * - C5
     - A reset applied while its clock is stopped does nothing, and the outputs stay
       unknown until the clock runs.
     - medium
     - The clocks must run during reset, for at least 4 cycles of each, as an
       integration requirement.
     - Four-state reset simulation (to be run)

The reading of the changes also looked for a deadlock in the ordering rule and found
none. A request waits only for an older one, or for a snoop accepted in the same cycle,
which is then at the head of its lane. The oldest request can therefore always be
steered. It found no case in which rule H, ``ret_stale`` and a read error on one entry
conflict, because the error flag and the stale flag are returned independently.
