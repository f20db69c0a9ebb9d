Slice size and the number of entries (S2 to S5)
===============================================

The first placements of the slice ran the real RTL from synthesis through timing-driven global placement
at 52% utilization, with the tracker at 40 entries. Synthesis gave 22,840 cells (5,172 flops, 17,664 other
cells and 4 macros) and placement 24,591 instances without taps, against the 21,000 that the
specification plans for a slice. Most of the entry-dependent logic is the three address comparators
(demand, snoop and the hint's live-entry compare) and the per-entry flops.

The same flow with ENTRIES = 32 (run S5) gave 19,218 synthesized cells and 20,503 placed instances without
taps, so 32 is the legal value nearest the plan. The clock tree, hold repair and port buffers add about
5,000 instances later (run S8: 25,493 cells in the routed netlist), which the instance count of the
specification leaves to the back end.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Synthesized cells
     - Placed instances (taps apart)
     - Taps
     - WNS (ps)
   * - S4
     - 40
     - 22,840
     - 24,591
     - 1,641
     - +31.8
   * - S5
     - 32
     - 19,218
     - 20,503
     - 1,562
     - +29.6

Run S3 also added a 10% derate on the three macros, because their views are typical only, which cost
14 ps. Run S2 to S4 differ only by RTL edits.

Worst placed path of S4, from the placement report::

  req_grant (input port) -> u_launcher.req_bus_addr_q[16]   slack +31.8 ps

The same report shows the inputs ``ret_grant`` and ``mrst_n`` reaching a 45-load select before the
return data register, with about 340 ps used of the 444 ps that the partition budget leaves.
