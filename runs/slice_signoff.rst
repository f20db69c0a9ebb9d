Slice sign-off runs (S8 to S11)
===============================

The first whole sign-off run of the slice (on S8, 29.6 minutes, 4.9 GB at most) failed ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``ir``, ``clocks`` and ``record``. The function checks failed on a
testbench and RTL that were changing during the run, and ``record`` because no row of the slice existed in
``runs/signoff.csv``. The layout failures were these::

  clocks       port skew 63.8 ps against 55.6; clock-pin slew 147 ps against 60 on 59 pins
  ir           VDD 1.16%, VSS 0.81% against 0.6%

The tree builder had left clock gates with 47, 19 and 15 registers without a tree, and the single small
buffer behind each could not drive them. From S9 a gate with more than 16 loads gets a BUFx12, and
``clocks`` passed. S10 keeps 5% of the slew and capacitance limits in ``repair_design``.

The drop was worst at the tracker macro, whose thin M4 supply bars were joined by single M4 to M5 cuts. S11
has M5 and M6 straps every 2.7 um for each supply (5.4 um before), M5 straps every 0.54 um over the tracker
and every 2.16 um over the other macros, and every M6 strap is a supply pin. It also runs ``repair_design``
again after timing repair, sizes every output with its own BUFx6f for the 25 fF that slices 6 and 7 drive
across M7 at the top, and spreads the pins over the whole edge (at most 104 in any 10 um, 185 before).

.. list-table::
   :header-rows: 1

   * - Figure
     - S8
     - S11
   * - IR drop VDD / VSS
     - 1.16% / 0.81%
     - 0.267% / 0.243%
   * - Setup slack, sign-off (ps)
     - +34.2
     - +37.6
   * - Hold slack, sign-off, fast (ps)
     - +9.7
     - +1.1
   * - Worst slew (ps, limit 320)
     - 320.8
     - 271
   * - Power of the workload (mW)
     - not measured
     - 32.0 (macros 25.7)

The whole sign-off run on S11 (36 minutes) failed only ``mutants`` (23 of 30 caught in the draw over all
modules), ``gatesim`` (every run from the all-ones start stopped at cycle 0 on the bench's check that
``reg_ack`` does not rise in reset, which judged the power-up value) and ``record``. Every layout, timing and
deck check passed, and coverage reached 100% of lines and branches. Hold at the fast corner is only +1.1 ps,
on ``rd_valid`` into the line macro's address pins: the flow read +5.0 ps after its own extraction, so the
10 ps margin is spent in routing. This has not been repaired.

Run S12 rebuilt the slice with the read-data look-ahead (``rd_next``). Its finish stage first stopped on
``rd_valid`` meeting an OR gate with no buffer between: the port's net had met only an inverter when the port
buffers were placed, and repair later hung logic on it. Every input now gets its own buffer unless one buffer
alone is its load, and the port nets are held from then on. The whole sign-off run on S12 (recorded in
``runs/signoff.csv``) passed 26 checks, ``gatesim`` included after the bench stopped judging the power-up value
of ``reg_ack``, and failed only ``mutants``, again 23 of 30. Setup is +23.6 ps and hold +8.3 ps at the fast
corner, IR drop 0.267%, and the workload's power 32.0 mW.

A second whole run on S12, after the bench gained directed slice-0 cases (27 of 30 and 19 of 20 mutants
caught), gave::

  SIGNOFF PASS phe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are recorded in ``runs/signoff.csv``.

Run S13: S12 rebuilt from a clean checkout
------------------------------------------

With no build folder left from the earlier runs, ``make slice-final slice-views`` rebuilt the slice from a clean
checkout of ``8b9a7dc`` (flow of ``685c9e1``, four threads a stage, about 12 minutes to GDS and views). Its
stage figures equal S12's: 3,805.3 um2 of cells, 21,028 logic cells, setup +25.6 ps at SS and hold +8.9 ps
at FF in the flow's final report. The whole run on it (``signoff run signoff/phe_slice.toml --record -j 8``,
20 minutes) gave::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS phe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 28 recorded figures left ``runs/signoff.csv`` unchanged (setup slack 0.023582 ns, hold 0.008346 ns,
19,289 synthesized cells, 32.034 mW): the rebuild is the same layout as S12.
