Release runs (REL1 to REL6)
==========================

Release 1.0 is built and signed off by one ``make signoff`` from a clean clone (run REL1),
release 1.1 by another (run REL2), release 1.2 by the steps of a third (run REL3), and release
1.3 by those of run REL6, at the end of this page.
Before it ran, the top's views were read back against the routed layout of T19, which the
views of run S14's slice and T19's top describe, and the top's LEF was corrected where
that read showed it could not be integrated.

Liberty views against flat timing
---------------------------------

``make view-timing`` times the routed top at each corner flat, with the slice's view, and
as its own Liberty view in a wrapper of the same ports, with every port budget replaced by a
zero delay at the clock port. The first try on T19's views read the view's output arcs 5%
early at every output (41.5 ps at the slow corner on average). Its delay arcs carry
no derate, while its setup and hold arcs already hold the derated inner paths, so the view's
session now keeps the constraints' derates. With that, on T19's views::

  slow corner: 2455 ports timed, 24 untimed in every session
    model-flat    setup      1930    -20.3      0.0      0.7      20.3  hint_valid[1]
    model-flat    hold       1930     -0.8      0.0      1.2       0.8  snp_addr[242]
    model-flat    latest      525     -0.0      0.8      3.1       0.0  reg_rdata[26]
    model-flat    earliest    525     -1.8     -0.3      0.9       0.9  scan_out[16]

The view agrees with flat timing within 3.1 ps everywhere but two inputs at the slow corner and
one at the typical corner (``hint_valid[1]``, 6.4 ps).
``hint_valid[1]`` asks 20.3 ps less setup in the view than its flat worst path, which runs
through a full adder's carry output into its own sum output (FAx1 CON to SN) to the hint
queue's ``second_valid`` register, and ``snp_valid[7]``, through the same kind of cell, 8.5 ps
less. The cause inside the view writer was not traced. Both ports keep over 700 ps of setup
slack at their budget, so the first is listed in ``scripts/view_timing_known.txt`` with a limit
of 21 ps and the second stays under the check's 10 ps bound. The slice's own view agrees with
flat timing within 2.7 ps. Timed as the fast view, the slow view fails the check with 143.4 ps
of setup, 45.2 ps of hold and 409.8 ps of earliest arrival promised beyond flat timing (``make
view-timing-broken``).

Top LEF
-------

The notch pins stand 0.2 um inside the notch's edges (``notch_pin_gap`` of the floorplan), and
the L's obstruction covered the gap on their layers, so a router outside the block could not
reach the 57 controller request pins on M4 and the 525 read pins on M5. The abstract now leaves
a channel on each such pin's layer from the pin to the edge, as wide as the pin with the layer's
spacing on each side. ``make top-lef-check`` requires every signal pin to touch the outline or
to have such a channel, free of obstructions and of other nets' wires and vias in the routed
DEF. On T19's layout it read 582 channels against 686,175 routed shapes on M4 and M5 and found
none in the way. With the M4 and M5 spacings set to 0.3 um it fails
(``make top-lef-check-channels-broken``).

The abstract also carried the supply pins' shapes on M1, M2, M6 and M7 under the obstruction.
The LEF now keeps them on M8 and M9 alone, where the die's grid joins the block, and the check
fails on any lower shape. ``mclk`` and ``rclk`` are marked as clock pins.

A first clean run at commit ``e4d6d5f`` built both levels and their views in 19.5 minutes,
with the top's DEF, netlist, SPEF and Liberty views equal to T19's byte for byte, and the GDS of
both levels equal apart from the dates in their headers. Its views passed ``make
top-lef-check`` and ``make view-timing``. It stopped at the first sign-off call, because the
sign-off command refuses to write the record in a run with the release bars::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now applies the release bars without ``--record``, so each figure must equal the
record of T19 and S14 in ``runs/signoff.csv``. CI (``make ci``) passed on a clean clone of the
same commit with an empty home folder, in 15 minutes 26 seconds.

Run REL1
--------

REL1 cloned commit ``c9344ec`` into an empty folder, linked an empty build folder and ran
``make signoff``. It started at 06:13 and ended after 2 hours 32 minutes with every step passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Both levels to GDS and their views
     - 20 min
     - DEF, netlist, SPEF and Liberty equal to S14's and T19's, GDS apart from header dates
   * - Slice sign-off, ``--release``
     - 15 min
     - SIGNOFF PASS, 29 checks, record 30 of 30
   * - Top sign-off, ``--release``
     - 1 h 47 min
     - SIGNOFF PASS, 30 checks, record 31 of 31
   * - ``make checks power-ratios ir-map``
     - 10 min
     - every check PASS

From its log::

  PASS  slack        36 of 36 items passed, 974 s
  PASS  drc          3 of 3 items passed, 4704 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS phe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  FLAT TIMING PASS
  channels from pins to the notch: 582, against 686175 routed shapes on M4, M5
  TOP LEF CHECK PASS
    known difference: setup at hint_valid[1], optimism 20.3 ps (listed up to 21.0)
  VIEW TIMING PASS
  POWER RATIOS PASS (eight slices and top)
  IR MAP PASS

Sign-off's figures equal S14's and T19's: setup +23.6 ps at the slice and +29.1 ps at the top
(SS), hold +8.3 and +9.6 ps (FF), top power 312.0 mW, IR 1.23% on VDD and 1.12% on VSS. The
project's IR map reads 1.21% and 1.25% at 1.25 times a full load of 313.6 mW, and the power
ratios are 4.9% idle and 31.9% quarter of 108.3 mW. The drc check ran the deck on 500 of the
top's 2,500 windows, as sign-off samples them, and left 340,865 markers of 14 rules that stock
blocks break too unjudged, as it does on every ASAP7 block.

Run REL2
--------

REL2 cloned commit ``2c9f186`` (the mended RTL, the layout of S16 and T22a) into an empty
folder, linked an empty build folder and ran ``make signoff``. It started at 05:30 and ended
after 2 hours 31 minutes with every step passed. The top's final DEF and netlist equal
T22a's byte for byte; its ECO stage again routed five nets anew after OpenROAD's extraction
(round 1: five nets within 3% of the slew limit, four over it; round 2: none).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Both levels to GDS and their views
     - 24 min
     - top DEF and netlist equal to T22a's
   * - Slice sign-off, ``--release``
     - 16 min
     - SIGNOFF PASS, 29 checks, record 30 of 30
   * - Top sign-off, ``--release``
     - 1 h 43 min
     - SIGNOFF PASS, 30 checks, record 33 of 33
   * - ``make checks power-ratios ir-map``
     - 8 min
     - every check PASS

From its log::

  SIGNOFF PASS phe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  electrical   13 of 13 items passed, 985 s
  PASS  slack        36 of 36 items passed, 995 s
  PASS  drc          3 of 3 items passed, 4963 s
  PASS  record       33 of 33 items passed, 0 s
  SIGNOFF PASS phe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SLVT CHECK PASS
  FLAT TIMING PASS
  channels from pins to the notch: 582, against 683407 routed shapes on M4, M5
  TOP LEF CHECK PASS
    known difference: setup at hint_valid[1], optimism 0.0 ps (listed up to 21.0)
  VIEW TIMING PASS
  POWER RATIOS PASS (eight slices and top)
  IR MAP PASS

The worst slew at the top (``timing/func/SS/max_slew.rpt`` of the top's sign-off)::

  Pin                                        Limit        Slew       Slack
  load_slew33082/A                        0.320000    0.306938    0.013062 (MET)

Sign-off reads setup +31.7 ps at the slice and +30.9 ps at the top (SS), hold +8.4 and +7.9 ps
(FF), top power 318.6 mW, IR 1.24% on VDD and 1.13% on VSS at the top and 0.267% in a slice.
The project's IR map reads 1.21% and 1.20% at 1.25 times a full load of 320.3 mW, and the power
ratios are 4.9% idle and 32.1% quarter of 115.0 mW. The drc check ran the deck on 500 of the
top's 2,500 windows and left 336,670 markers of 13 rules that stock blocks break too unjudged.
The top's record rows then held T21d's whole-run figures; REL2's equal them to four digits but
for the wire length (2,498,535 um against 2,498,713 um).

Run REL3
--------

REL3 cloned commit ``dd17e48`` (the power-on mend of the register port, the shift constraint on
``rrst_n``, the crossings listed) into an empty folder, linked an empty build folder and, in a
shell with an empty home folder, ran ``make views`` from 13:52. It then fast-forwarded the clone
to ``3abf954``, which changes only ``runs/`` (the top's record from T26b and the run records),
and ran the rest of ``make signoff``'s recipe, with nothing left to build: the slice's sign-off
from 15:41, the top's from 15:48 while the slice's ran, then ``make checks power-ratios`` and
``make ir-map``. The record had to be renewed first, because the new top's cell area (10,248
against 11,098 um2) and setup slack lie outside the record's tolerance, and a run with the
release bars may not write it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Both levels to GDS and their views
     - 25 min (13:52 to 14:17, beside T26b's own build)
     - slice DEF and netlist equal to S16's, top DEF, netlist, SPEF, LEF and Liberty views equal to T26b's
   * - Slice sign-off, ``--release``
     - 21 min
     - SIGNOFF PASS, 29 checks, record 30 of 30
   * - Top sign-off, ``--release``
     - 1 h 37 min
     - SIGNOFF PASS, 30 checks
   * - ``make checks power-ratios ir-map``
     - 10 min
     - PASS, all seven

From its logs::

  SIGNOFF PASS phe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  electrical   13 of 13 items passed, 1344 s
  PASS  slack        36 of 36 items passed, 1352 s
  PASS  crossings    10 of 10 items passed, 254 s
  PASS  drc          3 of 3 items passed, 4419 s
  PASS  sdc          23 of 23 items passed, 5785 s
  PASS  record       33 of 33 items passed, 0 s
  SIGNOFF PASS phe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SLVT CHECK PASS
  FLAT TIMING PASS
  channels from pins to the notch: 582, against 708746 routed shapes on M4, M5
  TOP LEF CHECK PASS
    known difference: setup at hint_valid[1], optimism 0.0 ps (listed up to 21.0)
  VIEW TIMING PASS
  POWER RATIOS PASS (eight slices and top)
  IR MAP PASS

The worst slew at the top (``timing/func/SS/max_slew.rpt`` of the top's sign-off)::

  Pin                                        Limit        Slew       Slack
  u_slice_7/snp_addr[16]                  0.319545    0.306701    0.012844 (MET)

Sign-off reads setup +31.7 ps at the slice and +9.4 ps at the top (SS), hold +8.4 and +9.9 ps
(FF), top power 314.7 mW, IR 1.23% on VDD and 1.13% on VSS at the top and 0.267% in a slice.
The project's IR map reads 1.21% and 1.24% at 1.25 times a full load of 316.3 mW, and the power
ratios are 4.9% idle and 31.8% quarter of 111.0 mW. Flat timing reads +2.1 ps of setup at SS,
on ``dmd_addr[43]`` into lane 0's demand queue head.

Runs REL4, REL5 and REL6
------------------------

Release 1.3 took three clean clones. REL4 cloned ``c73e8e0`` at 23:51 and built both levels with
their views; its slice sign-off with the release bars passed, and its top sign-off was stopped when
the record run of T29b (``runs/mends.rst``) found ``constrained`` failing in shift. REL5 cloned
``ed61d74`` with the bound of one shift period and built both levels, the top's DEF and netlist equal
to T29b's; it was stopped when CI's early sign-off of that commit found the bound over the
specification's 1.111 ns limit on ``set_max_delay``.

REL6 cloned commit ``4b5036d`` (the case analysis in shift) into an empty folder, linked an empty
build folder and, in a shell with an empty home folder, ran the steps of ``make signoff``'s recipe
one by one, each with nothing else left to build: ``make views`` from 01:26, the slice's sign-off
with the release bars, and ``make checks power-ratios``. The top's record then had to be renewed,
since the new layout's cell area (9,624 against 10,248 um2) and excepted endpoints (2,466 against
2,535) lie outside the tolerance of 1.2's record and a run with the release bars may not write it:
a plain sign-off of the top in the same clone, without drc, lvs and mutants, wrote it (26 checks
passed, levels included, 53 minutes), and commit ``2fe8fe6`` holds it. The clone was fast-forwarded
to that commit, which changes no build input, and ran the top's sign-off with the release bars from
02:58, then ``make ir-map``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Both levels to GDS and their views
     - 15 min
     - slice DEF and netlist as in 1.2; top DEF, netlist and SPEF equal to T29b's
   * - Slice sign-off, ``--release``
     - 13 min
     - SIGNOFF PASS, 29 checks, record 30 of 30
   * - ``make checks power-ratios``
     - 4 min
     - PASS, all eight and the power ratios
   * - Top sign-off writing the record (plain bars, no drc, lvs, mutants)
     - 53 min
     - 26 checks passed
   * - Top sign-off, ``--release``
     - 54 min
     - SIGNOFF PASS, 30 checks, record 33 of 33
   * - ``make ir-map``
     - under 1 min
     - PASS

From its logs::

  SIGNOFF PASS phe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  crossings    8 of 8 items passed, 140 s
  PASS  electrical   13 of 13 items passed, 362 s
  PASS  slack        36 of 36 items passed, 366 s
  PASS  lvs          7 of 7 items passed, 892 s
  PASS  drc          3 of 3 items passed, 2378 s
  PASS  sdc          23 of 23 items passed, 3248 s
  PASS  record       33 of 33 items passed, 0 s
  SIGNOFF PASS phe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  POWER-ON SWEEP PASS
  SLVT CHECK PASS
  FLAT TIMING PASS
  channels from pins to the notch: 582, against 730627 routed shapes on M4, M5
  TOP LEF CHECK PASS
    known difference: setup at hint_valid[1], optimism 0.0 ps (listed up to 21.0)
  VIEW TIMING PASS
  POWER RATIOS PASS (eight slices and top)
  IR MAP PASS

The worst slew at the top (``timing/func/SS/max_slew.rpt`` of the top's sign-off)::

  Pin                                        Limit        Slew       Slack
  rebuffer8780/A                          0.320000    0.301062    0.018938 (MET)

Sign-off reads setup +31.7 ps at the slice and +17.8 ps at the top (SS), hold +8.4 and +9.7 ps
(FF), top power 314.0 mW, IR 1.24% on VDD and 1.13% on VSS at the top and 0.267% in a slice.
The project's IR map reads 1.21% and 1.28% at 1.25 times a full load of 315.4 mW, and the power
ratios are 5.0% idle and 31.9% quarter of 110.1 mW. Flat timing reads +16.3 ps of setup at SS,
on ``hint_flit[205]`` into lane 3's hint queue head, and +9.9 ps of hold at FF.
