Runs
====

Every layout run that decided something has a record in this folder, and the table lists those runs,
failed ones too. Runs T6 and T8 are described only in runs/top_spine.rst and doc/specification.rst. Run P1
is the power ratios and IR map on the layouts of S12 and T18, and run P2 is the same checks on S12 and
T19 (doc/checks.rst). Runs V0 and V1 compare the two simulators (tools/README.rst).

Figures are at the slow corner (ASAP7 SS, 0.63 V, 100 C) with 5% derates on cells and nets and
the specification's uncertainty (33 ps setup, 8 ps hold), ideal clocks before the clock tree, and
propagated clocks after it. Slices have ENTRIES = 32 from run S5 on. Overflow is global-route overflow in
tracks, or in gcell edges where the row says so. DRC is the router's marker count. Area is standard-cell
area in um2 (without macros, taps and fill) and, for a slice, the utilization over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S2
     - slice, placement (40 entries)
     - +23.6
     - 0
     - -8.1 (ideal)
     -
     -
     - 3,832
     - :doc:`slice_size`
   * - S3
     - slice, placement (40 entries)
     - +9.2
     - 0
     - -8.6 (ideal)
     -
     -
     - 3,841
     - :doc:`slice_size`
   * - S4
     - slice, placement (40 entries)
     - +31.8
     - 0
     - -8.9 (ideal)
     -
     -
     - 3,859
     - :doc:`slice_size`
   * - S5
     - slice, placement (32 entries)
     - +29.6
     - 0
     - -6.9 (ideal)
     -
     -
     - 3,266 (56.2%)
     - :doc:`slice_size`
   * - S6
     - slice, detailed route
     - +16.6
     - 0
     - +39.1
     - 0
     - 331
     - 3,717 (60.0%)
     - :doc:`slice_route`
   * - S7
     - slice, GDS and views
     - +27.6
     - 0
     - +36.3
     - 0
     - 0
     - 3,716 (60.0%)
     - :doc:`slice_route`
   * - S8
     - slice, GDS and views
     - +25.4
     - 0
     - +30.1
     - 0
     - 0
     - 3,740 (60.2%)
     - :doc:`slice_route`
   * - S9
     - slice, GDS and views
     - +36.2
     - 0
     - +28.6 / +8.5
     - 0
     - 0
     - 3,796 (60.7%)
     - :doc:`slice_signoff`
   * - S10
     - slice, GDS and views
     - +40.2
     - 0
     - +33.0 / +6.6
     - 0
     - 0
     - 3,791 (60.6%)
     - :doc:`slice_signoff`
   * - S11
     - slice, GDS and views, whole sign-off
     - +37.6 (sign-off)
     - 0
     - +1.1 fast (sign-off)
     - 0
     - 0
     - 3,835 (61.0%)
     - :doc:`slice_signoff`
   * - S12
     - slice, GDS and views, whole sign-off: SIGNOFF PASS (read-data look-ahead)
     - +23.6 (sign-off)
     - 0
     - +8.3 fast (sign-off)
     - 0
     - 0
     - 3,760 (60.7%)
     - :doc:`slice_signoff`
   * - S13
     - slice, S12 rebuilt from a clean checkout, whole sign-off: SIGNOFF PASS, same figures
     - +23.6 (sign-off)
     - 0
     - +8.3 fast (sign-off)
     - 0
     - 0
     - 3,760 (60.7%)
     - :doc:`slice_signoff`
   * - T1
     - top, global route (spine 80 um)
     - -327
     - -15.7
     - -20 (ideal)
     - 122,812
     -
     -
     - :doc:`top_spine`
   * - T2
     - top, global route (spine 80 um)
     - -605
     - -487
     - -20 (ideal)
     - 82,404
     -
     -
     - :doc:`top_steering`
   * - T3
     - top, global route (spine 120 um)
     - -455
     - -131
     - -20 (ideal)
     - 1,310
     -
     -
     - :doc:`top_spine`
   * - T4
     - top, global route (spine 100 um)
     - -395
     - -103
     - -20 (ideal)
     - 8,481
     -
     -
     - :doc:`top_spine`
   * - T5
     - top, global route (spine 120 um)
     - -474
     - -86.3
     - -20 (ideal)
     - 1,094
     -
     -
     - :doc:`top_spine`
   * - T6
     - top, global route (T5's spine, 20% more wire than T5, 8.6% of the die over capacity)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_spine`
   * - T7
     - top, global route (spine 120 um, register stage)
     - -423
     - -41.2
     - -20 (ideal)
     - 32,190
     -
     -
     - :doc:`top_steering`
   * - T8
     - top, global route (spine 140 um, 0.3% of the die over capacity)
     - -
     - -
     - -
     - 1,361
     - -
     - -
     - doc/specification.rst
   * - T9
     - top, global route (spine 140 um)
     - -250
     - -60.9
     - -20 (ideal)
     - 1,090 (spine)
     -
     -
     - :doc:`top_steering`
   * - T10
     - top, global route (arm closed, repair)
     - +60.7
     - 0
     - -19.4 (ideal)
     - 75 edges
     - -
     - -
     - :doc:`top_route`
   * - T11
     - top, global route
     - +77.0 (+51.0 routed)
     - 0
     - -20 (ideal)
     - 73 edges
     - -
     - -
     - :doc:`top_route`
   * - T13
     - top, detailed route (stopped)
     - -104.8 (global route)
     - -4.06
     - -69.7 fast
     - 81 edges
     - 241,003
     - 9,489
     - :doc:`top_route`
   * - T14a
     - top, detailed route
     - -
     - -
     - -
     - 7,796
     - 247
     - -
     - :doc:`top_route`
   * - T14b
     - top, GDS (extracted)
     - -66.8
     - -0.491
     - +6.7 fast
     - 5,483
     - 235
     - -
     - :doc:`top_route`
   * - T15
     - top, GDS (extracted, repaired on the routed layout)
     - +32.2
     - 0
     - +10.3 fast
     - 34
     - 0
     - 10,041
     - :doc:`top_eco`
   * - T15d
     - top, GDS (T15 repaired again, shift hold first)
     - +25.8
     - 0
     - +27.6 fast
     - 34
     - 0
     - 10,721
     - :doc:`top_eco`
   * - R1
     - top T15d's DEF, OpenROAD's checker at three gcell grids
     - -
     - -
     - -
     - -
     - 284, 881, 138
     - -
     - :doc:`top_eco`
   * - M1, M2, M3
     - bench, coverage, mutants and gate-level runs with the gating run and the extra bench
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_mutants`
   * - M4, M5, M6
     - the order run's held demands against two steering faults, bench, coverage, mutants and gate-level runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_mutants`
   * - R2
     - top T15d, the sign-off checks that no whole run had reported (stopped before any reported)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_eco`
   * - T16
     - top, T15d rebuilt from a clean checkout, whole sign-off: SIGNOFF FAIL (IR drop 3.33%, constraint audit time-out)
     - +15.4 (sign-off)
     - 0
     - +14.2 shift fast (sign-off)
     - 34
     - 0
     - 10,721
     - :doc:`top_eco`
   * - R3
     - top T16, sign-off's IR check alone with the bumps as 20 um pads: 2.15% VDD, 1.80% VSS (limit 1.8%)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_eco`
   * - T17
     - top, T16 with decap fill (349k fill instances for 2.18 million), whole sign-off: SIGNOFF OPEN (28 passed, IR open)
     - +15.4 (sign-off)
     - 0
     - +14.2 shift fast (sign-off)
     - 34
     - 0
     - 10,721
     - :doc:`top_eco`
   * - R4
     - top T18 (T17 with a strap of each net every 5.4 um on M8 and M9), sign-off's IR check alone: 1.38% VDD, 1.04% VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_eco`
   * - T18
     - top, T17 with a strap of each net every 5.4 um on M8 and M9, whole sign-off: SIGNOFF PASS (29 checks)
     - +12.5 (sign-off)
     - 0
     - +16.3 shift fast (sign-off)
     - 34
     - 0
     - 10,721
     - :doc:`top_eco`
   * - T19a
     - top, T18's netlist; the whole M8 and M9 mesh (a strap of each net every 5.4 um) in the grid script, M7 straps ending at their last via; shift hold 5 ps, inputs 20 ps more; to GDS
     - -6.3 (global route -297.0)
     - -0.010
     - +9.9
     - 694
     - 0
     - 10,169
     - :doc:`top_closure`
   * - T19b
     - top, T19a with the M7 straps run to the die's edges (placement then equal for both meshes); to GDS
     - -79.9 (global route -387.1)
     - -1.05
     - +10.1
     - 6
     - 0
     - 9,986
     - :doc:`top_closure`
   * - T19c
     - top, T19b without hold repair at global route; to GDS, one slew miss after fill
     - +27.3 (global route -62.9)
     - 0
     - +9.7
     - 9
     - 0
     - 9,787
     - :doc:`top_closure`
   * - T19d
     - top, T19c without double spacing on the eight clock nets into the slices; to GDS
     - -64.4 (global route +4.6)
     - -0.069
     - +10.0
     - 14
     - 0
     - 9,853
     - :doc:`top_closure`
   * - T19e
     - top, T19c with the slew margin counted before the repair rounds (round taken back); to GDS
     - -81.3
     - -0.96
     - +9.7
     - 9
     - 0
     - 9,717
     - :doc:`top_closure`
   * - T19
     - top, T19c with a slew pass within 5% of the limit after the rounds; whole sign-off from a clean checkout (``make signoff``): SIGNOFF PASS (29 checks), IR 1.23% VDD, 1.12% VSS
     - +27.3 (+29.1 sign-off)
     - 0
     - +9.6 fast (sign-off)
     - 9
     - 0
     - 9,791
     - :doc:`top_closure`
   * - S14
     - slice, S12's layout built again by ``make signoff`` from a clean checkout, whole sign-off: SIGNOFF PASS (28 checks)
     - +23.6 (sign-off)
     - 0
     - +8.3 fast (sign-off)
     - 1
     - 0
     - 3,760 (60.7%)
     - :doc:`top_closure`
   * - S15
     - slice, S14's layout, whole sign-off with the release bars (``--release``): SIGNOFF PASS (29 checks, the recorded figures compared 30 of 30)
     - +23.6 (sign-off)
     - 0
     - +8.3 fast (sign-off)
     - 1
     - 0
     - 3,760 (60.7%)
     - :doc:`top_closure`
   * - T19r
     - top, T19's layout, whole sign-off with the release bars (``--release``): SIGNOFF PASS (30 checks, the recorded figures compared 31 of 31)
     - +29.1 (sign-off)
     - 0
     - +9.6 fast (sign-off)
     - 9
     - 0
     - 9,791
     - :doc:`top_closure`
   * - R5
     - top T19, sign-off's IR check alone, without the slice's sign-off report, so with no current in the slices: 0.62% VDD, 0.77% VSS (not the layout's drop)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_closure`
   * - REL1
     - release 1.0: ``make signoff`` from a clean clone of ``c9344ec``, both levels rebuilt (the layout of S14 and T19, byte for byte), sign-off with the release bars: slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); own checks, power ratios and IR map pass
     - +29.1 (sign-off)
     - 0
     - +9.6 fast (sign-off)
     - 9
     - 0
     - 9,791
     - :doc:`release`
   * - S15a
     - slice, mended RTL, core sized from the cell area: die 115.02 x 113.13 um, over the 13,000 um2 limit
     - +31.5
     - 0
     - +9.3 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T20a
     - top on S15a, to detailed routing: 292 markers on M4 along the north pin edge of slices 4 and 5, at the VDD M5 straps
     - -220.2 (global route)
     - 3.12
     - -9.7 fast
     - 1,296 edges
     - 292
     - 9,694.0
     - :doc:`mends`
   * - T20b
     - T20a with the VDD straps over that edge trimmed (not kept), to GDS with a first ECO stage; sign-off quick run: setup +9.5, hold +10.0, one slew miss
     - -7.3
     - 0.01
     - +10.3 fast
     - 38 edges
     - 0
     - 10,049.7
     - :doc:`mends`
   * - S15
     - slice with its core fixed at the hand-off outline; sign-off read nine scan_en pins over the slew limit
     - +27.7
     - 0
     - +5.2 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T20c
     - top on S15, to GDS with the ECO stage eco_ports
     - -9.2
     - -
     - +9.7 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - S16
     - slice with the slew mend after routing: whole sign-off, plain bars, SIGNOFF PASS (28 checks)
     - +31.7 (sign-off)
     - 0
     - +8.4 fast (sign-off)
     - -
     - 0
     - 3,839.4 (sign-off)
     - :doc:`mends`
   * - T21
     - top on S16, to GDS
     - -79.8
     - 0.48
     - +7.9 fast
     - 41 edges
     - 0
     - 11,365.5
     - :doc:`mends`
   * - T21b
     - T21's layout up to routing, the input ports' extra hold margin in shift at 10 ps
     - +27.7
     - 0
     - +7.9 fast
     - 41 edges
     - 0
     - 11,322.8
     - :doc:`mends`
   * - T19x
     - release 1.0 rebuilt on this machine, to GDS: the figures of T19
     - +27.3
     - 0
     - +9.7 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T21c
     - T21b with the scan trees in the slew repair; three loads over the slew limit on nets that cross slice 4
     - +25.9
     - 0
     - +7.9 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T21d
     - T21c with those nets routed again under a wide rule: no slew miss in the flow
     - +25.9
     - 0
     - +7.9 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T22a
     - T21c's layout with the nets near the slew limit, as OpenROAD's extractor reads them, routed
       again: sign-off slack and electrical pass
     - +25.9
     - 0
     - +7.9 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T26a
     - top on S16 from the power-on mend of the register port: closed in the flow; sign-off failed
       shift setup on ``rrst_n`` into the new synchronizer and listed its crossings
     - +17.6
     - 0
     - +10.2 fast
     - -
     - 0
     - -
     - :doc:`mends`
   * - T26b
     - T26a with that path false in shift and the crossings listed: func stages repeat T26a; sign-off
       without drc and lvs, writing the record: 25 checks passed (setup +9.4 ps, hold +9.9 ps, power 314.7 mW); levels failed only on the slice's sign-off report, which predates the mend
     - +17.6
     - 0
     - +10.2 fast
     - -
     - 0
     - 10,248
     - :doc:`mends`
   * - REL2
     - release 1.1: ``make signoff`` from a clean clone of ``2c9f186``, both levels rebuilt (the layout of S16 and T22a, byte for byte), sign-off with the release bars: slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); own checks, power ratios and IR map pass
     - +30.9 (sign-off)
     - 0
     - +7.9 fast (sign-off)
     - -
     - 0
     - 11,098
     - :doc:`release`
   * - REL3
     - release 1.2: ``make views`` from a clean clone of ``dd17e48`` (the slice of S16 and the top of T26b, byte for byte), then the rest of ``make signoff`` at ``3abf954`` (the record of T26b): slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); own checks, power ratios and IR map pass
     - +9.4 (sign-off)
     - 0
     - +9.9 fast (sign-off)
     - -
     - 0
     - 10,248
     - :doc:`release`
   * - T29a
     - top on S16 from the mend of the register port's power-on clear in either order: final -0.7 ps in the flow; sign-off setup +17.8, hold +9.7; flat timing -0.5 ps on slice 7's ``snp_addr[27]`` behind a winding buffer chain; crossings failed on a stale scheme-other entry
     - -0.7
     - 0.00
     - +9.9 fast
     - -
     - 0
     - 9,851
     - :doc:`mends`
   * - T29b
     - T29a's routed layout with ``eco_ports`` rebuilding that chain as two buffers: flat timing +16.3 ps, sign-off setup +17.8, hold +9.7; its record run found ``constrained`` failing in shift on ``rrst_n`` into the new synchronizer, mended by case analysis (commit ``4b5036d``), which leaves the layout unchanged
     - +11.6
     - 0
     - +9.9 fast
     - -
     - 0
     - 9,850
     - :doc:`mends`
   * - REL6
     - release 1.3: ``make views`` from a clean clone of ``4b5036d`` (the slice of S16 and the top of T29b, byte for byte), the slice's sign-off with the release bars, the top's record written by a plain sign-off run, then the top's sign-off with the release bars at ``2fe8fe6``: slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks); own checks, power ratios and IR map pass
     - +17.8 (sign-off)
     - 0
     - +9.7 fast (sign-off)
     - -
     - 0
     - 9,624
     - :doc:`release`
