Top closure with the grid in one place (T19)
============================================

Run T18 passed sign-off, but its second set of M8 and M9 straps was drawn by the fill stage on the routed
layout, it carried 19,539 hold buffers, and its worst setup path passed by 12.5 ps. The runs below start
from T18's synthesized netlist and the slice views of S12, and end at run T19, the top of this record's
commit. Figures are the flow's own (SS for setup, FF for hold) unless sign-off is named.

The grid in one place
---------------------

The grid script now draws a strap of each net every 5.4 um on M8 and M9, with their via arrays, and the
fill stage only fills. Drawn so in run T19a, with the rest of the flow unchanged, the timing-driven
global placement put 62,022 of its 69,766 instances elsewhere than on T18's grid, and setup at global
route fell from -70.5 ps (T15d's placement, rebuilt) to -297.0 ps.

Layers that carry no signal should not move the placer, so the placement stage was run alone on the
databases of both grids (the timing-driven global placement, three threads), with changes made to each
database just before it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Probe on the two grids' databases
     - Placements
   * - Global placement without timing
     - equal
   * - Timing-driven global placement, as the flow runs it
     - equal up to the timing step at iteration 216 (TNS -858 against -853 ps), different after it
   * - All M8 and M9 shapes, the M7-M8 and M8-M9 via arrays and the supply pins removed from both
     - still differ; each equals its own grid's unstripped placement
   * - T18's grid with one M9 box added, with 13,000 M9 boxes made and removed, or with every supply
       shape drawn again in reverse order
     - each equals T18's grid's placement
   * - Both databases written out after that removal
     - differ only in the ends of 46 M7 straps
   * - M7 straps run to the die's edges, with the 10.8 um and the 5.4 um mesh
     - equal

The grid builder ends each strap at its last via to the layer above. With an M8 strap every 5.4 um the
top M8 strap of each net lies 2.7 um further north, so the M7 straps, on the layer that carries the top's
signals across the slices, ran on to y = 492.2 um instead of 489.6 um at the north pins and changed length
at the channels' mouths. In its timing steps the placer times the design on routes that the global
router estimates, and the router takes the M7 straps as blockages; placement by wire length alone gave
the same result on both grids. A few picoseconds of difference at the step of iteration 216 then sent the
placement another way. The M7 straps now
run to the die's edges (``-extend_to_boundary``), so their ends no longer follow the mesh above them.
Placement is then the same for both meshes, but not the same as T18's, since the M7 straps changed too.

The closure's weak points
-------------------------

The new placement (run T19b) showed how far the top's timing moves with the placement: setup -387.1 ps
and hold -141.2 ps at global route, and -79.9 ps after the repair on the extraction.

* Slice 7's clock net, from its own leaf buffer at the spine's south edge straight above the pin, did not
  run straight down over slice 5, whose M7 tracks slices 6 and 7's buses nearly fill. With its double
  spacing it went round by the channel between the columns (about 2.5 times as long) and reached the pin
  with 351 ps of slew (limit 311 ps). The estimates at global route then read hold misses of up to
  141 ps into slice 7.
* Hold repair on those estimates added 4,946 buffers at global route, and the repair on the extraction
  keeps every hold buffer. The worst path after it, ``dmd_valid[3]`` into lane 3's demand queue
  (-79.8 ps), carried six hold buffers.

Run T19c leaves hold at global route to the repair on the extraction (the setup repair there still mends
the hold that its own sizing breaks, 360 buffers). Global route then read -62.9 ps, the repair on the
extraction needed 621 hold buffers in func where global route had added 4,946, and it ended at +27.3 ps.
Slice 7's clock net runs straight down on M7 (y = 113.4 to 240.3 um in T19's DEF). Fill then took one net
(``_46578_/E``) 0.13 ps past the kit's 320 ps slew limit, since the rounds had left it at the limit. Run
T19 adds a pass after the rounds that mends every net within 5% of the limit (17 nets), and ends at
+27.3 ps with no slew miss after fill.

Two other tries were not kept. Run T19d also took the double spacing off the eight clock nets into the
slices: global route read +4.6 ps, but the repair on the extraction ended at -64.4 ps on
``mc_rd_valid`` into the read fan-out, where hold buffers from the shift repair sat. Run T19e counted the
nets within the slew margin before the rounds: the first round then ended at -202.8 ps and was taken back
(-81.3 ps). The far slices' arrival registers cannot be placed apart, since ``u_return_merge`` merges all
eight slices' beats into one register, and a wider spacing for slice 6 and 7's 2,184 bus wires over slices
4 and 5 would not fit the M7 tracks there, which those wires nearly fill.

Shift hold at its cause
-----------------------

Run T15d repaired shift hold on the routed layout with a 25 ps margin on every path. Only the input ports
need more than the 5 ps that func keeps: their budgets count from a reference register that the flow,
sign-off and flat timing each pick a little differently, 10 to 15 ps apart (run T15). The repair in shift
now keeps 5 ps on every path and lowers each input's minimum delay by 20 ps (1,956 of them), so that the
port paths alone keep 25 ps.

.. list-table::
   :header-rows: 1

   * -
     - T18
     - T19
   * - Hold buffers after the tree (func, placement estimates)
     - 4,274
     - 3,411
   * - Hold buffers of the shift stage (placement estimates)
     - 1,096
     - 1,276
   * - Hold buffers at global route
     - 4,882
     - 360
   * - Hold buffers of the shift repair on the extraction
     - 9,287
     - 5,479
   * - Hold buffers of the func repair on the extraction
     - 0
     - 621
   * - Hold buffers in all
     - 19,539
     - 11,147
   * - Logic cells (buffers, repeaters and gates, flops and clock cells apart)
     - 70,303
     - 60,254
   * - Standard-cell area, the flow's figure (um2)
     - 10,720.6
     - 9,791.0
   * - Standard-cell area, sign-off (um2)
     - 10,495.0
     - 9,565.4
   * - Leakage at TT, sign-off (mW)
     - 0.211
     - 0.191
   * - Setup at SS, sign-off (ps)
     - +12.5
     - +29.1
   * - Hold at FF, func and shift, sign-off (ps)
     - +26.7, +16.3
     - +9.6, +9.6
   * - Setup at SS and hold at FF, flat timing across both levels (ps)
     - +20.8, +9.4
     - +24.7, +9.4

Sign-off's figures of T19 are from its whole run from a clean checkout (below); the quick run
``--only slack,electrical`` on the layout of the flow gave the same slacks. Flat timing is ``make
flat-timing`` on the same layout. Sign-off's worst hold at FF, +9.6 ps in both modes, is a
register-to-register path in the read fan-out (``west_data[417]`` to ``west_data[509]``). In flat timing the worst hold at FF, +9.4 ps in both modes,
lies inside slice 0, and no input port is among the worst hold paths at FF in shift.

Worst paths of T19
------------------

Sign-off's worst setup paths at SS are the demand inputs into the lane queues' head registers
(``dmd_valid[1]`` into lane 1's demand queue, +29.1 ps), which spend 500 ps of the 1,111 ps period
outside the port and carry hold buffers (two on the worst, 81 ps of it). T18's worst path, from
slice 6 to ``u_return_merge.arrival_beat[141]`` (+12.5 ps), is no longer among them: flat timing reads
its worst path between the two levels at +68.5 ps at SS (``scan_in[12]`` into slice 3), so every path out
of slices 6 and 7 has more. The slice's own worst hold stays that of S12, +8.3 ps at FF at sign-off and
+9.4 ps inside slice 0 in flat timing; the slice was not rebuilt.

Supply drop
-----------

The bump feed points were written again from T19's DEF (``scripts/bump_sources.py``, 1,529 points on
each net under the 38 VDD and 37 VSS bumps). Sign-off's IR check alone (run R5, ``--only ir``) read
0.62% on VDD and 0.77% on VSS at the spine's south edge, but its build folder held no sign-off report of
the slice, so the eight slices drew no current there (0 W at each slice in its ``ir/VDD.tcl``, against
32.0 mW each in the whole run). Its figures are not the layout's drop. The whole run, with the slices'
power, reads:

.. code-block:: text

   drop/VDD  1.2317 % (at most 1.8), 8.62 mV at u_slice_6 (57.483, 55.707)
   drop/VSS  1.1227 % (at most 1.8), 7.86 mV at u_slice_2 (310.635, 435.807)

T18 read 1.38% on VDD and 1.04% on VSS, both at slice 6. The two nets' straps now alternate every 2.7 um
on M8 and M9, where T18 had the fill stage's straps in pairs of one net. VDD's worst drop fell by 1.0 mV
and VSS's rose by 0.6 mV and moved to slice 2.

Sign-off from a clean checkout
------------------------------

``make signoff`` on a clean clone of commit ``bd31b22`` (named ``d860dba`` when the run was made; a
later rewrite of one merge commit's message renamed it, and its tree is the same), with an empty build
folder, built the slice
(run S14) and the top, then ran the sign-off command on each. The top's DEF is the same, byte for byte,
as the one that the flow's stages wrote in the build folder where T19 was first made, which ran its
stages at the thread counts that ``flow/top/top.mk`` now fixes. The slice's DEF equals S12's.

.. code-block:: text

   SIGNOFF PASS phe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 786 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  routing      6 of 6 items passed, 2428 s
   PASS  drc          3 of 3 items passed, 4153 s
   PASS  clocks       16 of 16 items passed, 6278 s
   PASS  sdc          23 of 23 items passed, 6284 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS phe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 1 hour 45 minutes at ``-j 14``. Its figures: setup +29.1 ps at SS, hold +9.6 ps at
FF in both modes, shift setup +382.3 ps, power 312.0 mW (256.3 mW of it the slices, 0.191 mW leakage in
the top's cells), 69,650 placed cells, 9,565.4 um2 of standard cells, 1,101,626 vias, no router or DRC
violation. The figures are recorded in ``runs/signoff.csv``. The target then ran the project's checks on
the same layouts, and all passed: scan shift at both levels, four-state reset, SLVT share, flat timing,
the power ratios and the IR map (the map with that commit's scripts, on the earlier load, 0.99% and
1.19%; run P2 above is the map on the full load of doc/checks.rst). From the clone to the last check,
``make signoff`` took 2 hours 28 minutes.

Release bars
------------

The slice's layout of S14 was then run once more with the release bars (run S15, ``signoff run
signoff/phe_slice.toml --release``, 25 minutes at ``-j 8``): SIGNOFF PASS, 29 checks, with the record
check comparing all 30 recorded figures. At a release the mutants count by the design's own bench alone;
four of the slice's drawn mutants survive it, above the bars, as listed in the README.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS phe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's layout of T19 passed the release bars as well (run T19r, ``signoff run signoff/phe_top.toml
--release``, 1 hour 49 minutes at ``-j 14``, on the layout files of T19 in the working build folder):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 4462 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS phe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

