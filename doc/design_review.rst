Luanda-PHE design review
========================

The plan was reviewed against the requirements before any design work, in three
independent readings: ordinary operation, limits and mode changes, and budgets. Each
reading worked concrete cases through the plan step by step and recomputed its budgets,
and reported only faults that it could show with a failing case. Rows R1 to R11 are
those findings. Rows N1 to N5 are further failing cases, whose fixes changed the
architecture with the ordering rule in the steering, rule H, ``ret_stale``, the wider
root clock enable and synchronous reset assertion. Those changes were read again in the
same way, and rows C1 to C5 are what that reading found. Rows B1 to B8 are faults that
building the design showed, each found by the run that the row names.

The fixes are part of :doc:`specification` and :doc:`interface`. A test is named as a
testbench run (``+test=NAME``), as the protocol models (``make model``, see
:doc:`protocol_model`), as the four-state check (``make xcheck``, see :doc:`checks`) or
as a layout run recorded in ``runs/`` (S for the slice, T for the top).
All twelve runs of the testbench's list pass in the simulator and in Verilator, as do ``regreset``,
which ``mrst`` runs, and ``poweron``, which the power-on sweep runs. Every named test passes
unless its row says "listed miss", which gives what still fails or has not run.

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
       cycle-1 steering at the same edge at which the closed input register must
       capture the request. A demand then gets no response.
     - high
     - The slice input registers have their own gate, opened by ``wake`` in the cycle
       in which the steered request reaches the slice. The root enable follows one
       cycle later.
     - ``+test=latency`` (first hint, demand and snoop into each quiet slice after
       reset and after a long idle), ``+test=idle``, and the check in every run of one
       response for each demand
   * - R2
     - A synchronous reset does not reach registers behind closed gates. After a lone
       ``mrst_n`` old entries still hit, and from an unknown start the states stay
       unknown.
     - high
     - The synchronized reset is ORed into every gate enable and the root enable flop
       resets to open.
     - ``make xcheck`` (no control output unknown after reset), ``+test=mrst`` (tracker
       empty after the reset)
   * - R3
     - A demand overtakes an older writeback in steering. Snoops on three lanes contend
       for one slice, and a demand for the writeback's filled line, accepted a cycle
       later, hits before the writeback is matched and returns stale data.
     - high
     - Steering keeps port order between demands and snoops for each slice, a pair
       accepted in one cycle is matched snoop first, and both paths have equal stage
       counts.
     - ``+test=order`` (three snoops to one slice and a demand a cycle later; demands
       held by 1 to 8 snoops of their own cycle, and one behind sixteen snoops that must
       miss, each with its exact response cycle), ``make steer-faults`` (two faults in the
       ordering tables, each caught), ``+test=collide``, ``make model``
       (``protocol_demand_passes_snoop``)
   * - R4
     - A snoop on a DEMANDED entry drops a line whose hit response has gone out. The
       line never comes.
     - high
     - A snoop or writeback leaves a DEMANDED or RETURNING entry to finish its return,
       and the entry is freed after read-out.
     - ``+test=order`` (snoop on a demanded entry, then the fill, and returns behind a
       stalling return port), ``make model``
   * - R5
     - Directory state kept in the single-port tracker macro, which has no write mask,
       takes two port cycles a fill. Fills, allocations and hit reads then collide.
     - high
     - Directory state and error flag are in flops. The macro is written only at
       allocation and read only for a return. The read wins, a colliding allocation
       waits in a one-entry write buffer, and one that finds it full is dropped and
       counted.
     - ``+test=collide`` (allocation against a return read, allocation bursts during
       returns, WBUF_DROPS)
   * - R6
     - Two fills in cycles 3 and 4 delay the read of a hit matched in cycle 2, and beat
       0 leaves in cycle 8.
     - medium
     - A demand read wins. A colliding fill waits, and only a second fill during that
       wait takes the port. With the notice on ``rd_next`` (B4) one waiting fill leaves
       the hit at 7 cycles, and a read that a second fill displaces gives cycle 8.
     - ``+test=latency`` (one and then two fills at every offset around a hit) and
       ``+test=workload`` (worst hit 7 cycles), ``+test=collide`` (one and two fills around a
       hit), ``make model`` (``pipeline_held_return_request``).
   * - R7
     - After a lone ``mrst_n`` in mid-traffic an entry is reallocated, the old read for
       its tag returns first, and a demand for the new line gets old data. Credits owed
       from before the reset overfill the counter.
     - high
     - The controller is reset with ``mrst_n``, as an interface requirement. Read data
       for an entry that is not waiting is dropped and counted.
     - ``+test=mrst`` with the controller model reset alongside and requests
       in the first cycle after, and the check in every run that requests come only
       with a credit and for tags that are not out
   * - R8
     - A hint for B overwrites the history row of a live line A, and a repeat hint for
       A allocates a second entry. A demand then matches both, and the encoded hit
       index reads an unrelated row.
     - high
     - Each allocating hint is compared against the live entries one stage after the
       history read, off the match path, and dropped on a match.
     - ``+test=collide`` (history row collisions), the check in every run that hits are
       at most one-hot, ``make model`` (``pipeline_live_compare``)
   * - R9
     - With hashed random addresses, head-of-line blocking holds each interface near
       five requests a cycle, not eight.
     - medium
     - None in the structure. The requirement is one request a cycle for each slice,
       which the conflict-free full-load pattern measures, and the random rate is
       stated in the interface.
     - ``+test=random`` (hints 4.9, demands and snoops 3.1 to 3.4 a cycle),
       ``+test=workload`` (8 of each). Demands and snoops stay below the five that the
       finding expected, because the ordering rule holds them as well.
   * - R10
     - About 2,280 wires cross the busiest cut of the spine against about 1,810 usable
       tracks in 65 um.
     - medium
     - Early reads are OR-merged on each side before the cut, and the height is set
       from global-route congestion. It is 140 um (see the specification).
     - T1 and T2 (80 um overflowed), T3, T4 and T8 (100 to 140 um), T9 and T11 (140 um)
   * - R11
     - With rows in the channels, repeaters and taps bring the top to about 30,000
       instances against its estimate of 16,000.
     - low
     - The channels have no rows. Counts leave out taps and fill, which are reported
       apart.
     - T11: 34,547 cells synthesized and 65,730 placed, taps apart. Listed miss of the
       estimate (not of a limit): the top's queues and tables, and an inverter for
       every flop, bring it to twice the 16,000.
   * - N1
     - The steering still lets a demand pass an earlier snoop. Three snoops for one
       slice are accepted in one cycle and steered one a cycle, and a demand for the
       third snoop's line, accepted a cycle later, is steered before that snoop.
     - high
     - Ordering rule in the steering. A demand never goes before a snoop for its slice
       accepted in the same or an earlier cycle, and a snoop never before an earlier
       demand.
     - ``+test=order``, ``make model`` (``protocol_demand_passes_snoop``)
   * - N2
     - An early read races a demand miss or a writeback. The read returns the line from
       before the change, and the entry holds it as FILLED for a later demand.
     - high
     - Rule H, an interface requirement on the home agent. It sends a snoop for the
       line once later reads see the change and before any further demand.
     - ``make model`` (``protocol_no_rule_h``), and every bench run, whose home agent
       follows rule H
   * - N3
     - A writeback hits a DEMANDED or RETURNING entry, and the line still returns as a
       normal hit with the old data.
     - high
     - ``ret_stale`` marks each beat that the slice loads for return in or after the
       cycle in which the writeback is matched.
     - ``+test=order`` (writebacks on demanded and returning entries),
       ``+test=collide``, ``make model`` (``protocol_no_stale_flag``)
   * - N4
     - The slice clock stops before a lone hint allocates, and a lone miss's response
       valid stays frozen, because the root enable only follows busy entries and
       returns.
     - high
     - The root enable is held while any pipeline stage, buffer, launcher entry or
       output valid is set.
     - ``+test=latency`` (lone hints that must allocate and issue their early read,
       after a long idle), ``+test=idle``
   * - N5
     - Asynchronous reset assertion reaches the neighbours' ready outputs and
       clock-gate enables with no timing relation to their clock.
     - high
     - Assertion is synchronized too, by the same two flops as release, and a reset
       lasts at least 4 cycles.
     - ``+test=mrst``, ``+test=rrst``, sign-off crossing check of the slice (sign-off
       of S8) and of the top (sign-off of T15d and T19)
   * - C1
     - A demand held in steering and a snoop for its line accepted later can be steered
       in one cycle, and are then matched snoop first, against port order.
     - low
     - None. Both outcomes are coherent, because a miss is always a correct response
       and a hit line is marked by ``ret_stale``. The interface states the order free.
     - ``+test=order``, ``make model``
   * - C2
     - If a RETURNING entry is freed when the line macros are read, before a late
       grant, a writeback in the meantime matches nothing and the line returns
       unmarked.
     - high
     - A RETURNING entry becomes FREE only in the cycle in which beat 1 is loaded into
       the slice's return register, and each beat takes the stale flag as it is loaded.
     - ``+test=order`` (writeback on a returning entry, returns behind a stalling
       return port)
   * - C3
     - A stale or error flag left in a freed entry marks the next line that the entry
       holds.
     - medium
     - Both flags are cleared at allocation.
     - ``+test=collide``
   * - C4
     - With synchronous assertion, readies that must fall in the cycle after ``mrst_n``
       is sampled low can only come from the synchronizer's first flop, which can be
       metastable.
     - medium
     - Readies follow the synchronized reset only. The interface allows up to four
       cycles, and a transfer accepted in that window is lost with the rest of the
       state.
     - ``+test=mrst`` (readies fall 3 and rise 4 cycles after ``mrst_n`` is sampled),
       ``+test=rrst``
   * - C5
     - A reset applied while its clock is stopped does nothing, and the outputs stay
       unknown until the clock runs.
     - medium
     - The clocks must run during reset, for at least 4 cycles of each, as an
       integration requirement.
     - ``make xcheck`` (both resets held with their clocks running)
   * - B1
     - The steering decision and the wire across slices 4 and 5 to slice 6 do not fit
       one cycle. Placement missed by 605 ps, about 865 ps of decision through the
       ordering tables and 730 ps of wire (T2).
     - high
     - The steered requests are registered in the spine, which uses the spare repeater
       cycle. A response comes in cycle 5 and the first beat of an uncontended hit in
       cycle 7, the limit.
     - T11 (every path met at placement, +77 ps), ``+test=latency`` (every response in
       cycle 5, every uncontended hit in 7)
   * - B2
     - The snoop ports on the north edge and the demand ports on the east edge both
       reach the ordering tables in the capture cycle. Placement missed by 250 ps from
       the ports into the tables (T9).
     - high
     - The capture cycle registers the request and its home slice only. A request is
       new for one cycle, and its row of the ordering tables comes from the queue
       registers.
     - T11 (placed +77 ps, +51 ps after global routing), ``+test=order``
   * - B3
     - A 7-bit fold of all 46 address bits keeps the address parity, which the
       home-slice hash also fixes. Each slice reaches only 64 of its 128 history rows,
       and hints alias twice as often. Found by the testbench.
     - medium
     - The row folds line-address bits 45:3.
     - ``+test=collide`` (every row bit of the history), and every bench run, which
       sets a line's row and slice independently
   * - B4
     - The slice raises ``ret_req`` in the cycle of the line read. When a fill waits in
       the read-data register and a second fill arrives, the fill takes the macro port,
       and the grant finds no line ready for beat 0. Found by the pipeline model.
     - high
     - The read fan-out captures read data in a port register at the notch and sends
       each slice ``rd_next`` one cycle before ``rd_valid``. ``ret_req`` is held back one
       cycle only when a fill waits at the line read and ``rd_next`` shows a second one
       arriving. One waiting fill then leaves the first beat in cycle 7, and a displaced
       read gives cycle 8.
     - ``make model`` (``pipeline_early_return_request``,
       ``pipeline_held_return_request``, ``pipeline_three``), ``+test=latency`` (one and two
       fills at every offset around a hit)
   * - B5
     - The kit's abstract of ``fakeregfile_128x64`` starts its supply bars 48 nm from
       the macro edge, too close to its pins. Detailed routing of the slice stopped at
       331 markers on that edge (S6).
     - high
     - The layout flow uses a copy of the abstract with the bars moved in and the M4
       obstruction over the whole macro, and sign-off reads the same copy.
     - S7 and S8 (0 router markers), sign-off routing check of S8
   * - B6
     - Top pins beside an M7 mesh strap that stops 2.5 um short of the north edge step
       off their track on M6 inside the north slices, and the M9 supply pins stand 9 nm
       past the die: 235 router markers in T14b.
     - high
     - Pins keep clear of every strap within 20 um of their edge, and supply pins are cut
       back to the die with their straps.
     - T15 (0 router markers)
   * - B7
     - Hold repair on estimated wires pads the return merge's common path for the
       nearest slice, which then costs the farthest slice (6) its setup: -66.8 ps in T14b.
     - high
     - The routed top is repaired on its own extraction in rounds that are taken back
       when they lose, and setup aims 25 ps above the clock there.
     - T15 and T15d, sign-off slack of T15 (+17.2 ps), ``make flat-timing`` on T15d
   * - B8
     - Synthesis builds the reset synchronizer's scan bypass as one OA222 in which
       ``mrst_n`` stays in a consensus term, so the crossing check sees ``mrst_n`` reach
       registers beyond the synchronizer in func.
     - low
     - None in the design: the path cannot change the output while ``scan_mode`` is 0,
       which the equivalence check proves. It is listed as a crossing with its reason.
     - sign-off crossings and equiv of T15d

The reading of the changes also looked for a deadlock in the ordering rule and found
none. A request waits only for an older one, or for a snoop accepted in the same cycle,
which is then at the head of its lane. The oldest request can therefore always be
steered. It found no case in which rule H, ``ret_stale`` and a read error on one entry
conflict, because the error flag and the stale flag are returned independently.
