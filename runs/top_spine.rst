Spine height (T1 to T5, T9)
===========================

The plan starts the spine at about 80 um and sets its height from global-route congestion. The first
top runs placed the real top netlist between the eight slices' views and ran global routing on M1 to M7.

At 80 um (T1, T2) global routing overflowed badly. In T1 11% of the die was above capacity, with a peak of
335% over slice 1 on M7, and the first 20,000 congested gcell edges were almost all in the spine (68,134
horizontal and 44,081 vertical tracks of overflow). A typical spine gcell by the notch's inner corner had a
horizontal capacity of 21 against a usage of 35. The wire demand of the steering, the read fan-out and the
return merge is larger than the plan's estimate of 2,000 to 2,300 wires at the busiest cut.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Die (um)
     - Die above 100%
     - Overflow (tracks)
   * - T2
     - 80
     - 511.9 x 445.0
     - 13.6%
     - 82,404
   * - T4
     - 100
     - 511.9 x 464.4
     - 1.7%
     - 8,481
   * - T3
     - 120
     - 511.9 x 483.8
     - 0.7%
     - 1,310
   * - T9
     - 140
     - 494.6 x 492.5
     - 1.3%
     - 1,090 in the spine

The same runs found two faults of the supply grid: the M9 straps ended 9 nm past the die's north edge, and
the arm's bottom rows put rail vias 23 nm below the die. The grid is now clipped to the die and the arm rows
start one halo above its edge. The north row was moved flush with the die's north edge, because the 0.27 um
strip above it held the worst gcells (205% in T6).

The spine is 140 um from T9 on. The wire demand follows the steering RTL closely (T5 to T6: 20% more wire
and 8.6% of the die over capacity at the same spine), so the height was checked again once the notch arm was
closed to cells (run T11). A trial at 120 um then missed timing, and the spine stays at 140 um
(doc/specification.rst).
