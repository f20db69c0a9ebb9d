Release 1.0
===========

Luanda-PHE 1.0 is the coherent prefetch-hint engine of one DDR5 channel as one hardened,
L-shaped block in ASAP7 at 900 MHz, with eight hardened slices and 32 SRAM macros inside.
It is the design at commit ``c9344ec``, whose ``make signoff`` from a clean clone is run
REL1 below. The commits up to ``e7824f7`` change only documents and run records, so every
view and figure of the release is what that commit builds. Later commits mend the register
port across ``mrst_n`` and the return order inside a slice, and change the flow; their top
has not closed (``runs/mends.rst``), so release 1.0 does not carry the mends.

Release run
-----------

Run REL1 cloned commit ``c9344ec`` into an empty folder with an empty build folder and
ran ``make signoff``. It built both levels from the RTL, wrote the views of both levels,
ran the sign-off command with the release bars at each level, and then ran the project's
own checks, the power ratios and the IR map on the same layouts. It started at 06:13 and took 2 hours 32 minutes, of which 20 minutes built both levels and
their views, 15 minutes were the slice's sign-off, 1 hour 47 minutes the top's, and
10 minutes the project's checks, power ratios and IR map.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Step
     - Result
     - Figures
   * - Sign-off of ``phe_slice`` with ``--release``
     - SIGNOFF PASS, 29 checks
     - Setup +23.6 ps (SS), hold +8.3 ps (FF), 25,923 cells, 12,975 um2, power 32.0 mW, IR 0.267%, record 30 of 30 equal
   * - Sign-off of ``phe_top`` with ``--release``
     - SIGNOFF PASS, 30 checks
     - Setup +29.1 ps (SS), hold +9.6 ps (FF), shift setup +382.3 ps, 69,650 cells, 244,664 um2, power 312.0 mW, IR 1.23% VDD and 1.12% VSS, DRC and router markers 0, record 31 of 31 equal
   * - ``make checks``
     - PASS, all seven
     - Scan shift of 4 slice chains and 41 top chains, four-state reset, SLVT 10.5% slice and 13.5% top, flat timing +24.7 ps setup and +9.4 ps hold, the top LEF and the views' timing read back
   * - ``make power-ratios``
     - PASS
     - Idle 4.9% and quarter 31.9% of 108.3 mW, no SRAM enable in an idle slice
   * - ``make ir-map``
     - PASS
     - 1.21% VDD and 1.25% VSS at 1.25 times a full load of 313.6 mW

The layout of REL1 is the layout of runs S14 and T19. Its DEF, netlist and SPEF of both
levels are byte-identical to theirs, and its GDS equal apart from the dates in their headers,
because each stage runs on a fixed thread count and the flow's commands did not change
between them. Its Liberty views of both levels equal those written from S14 and T19. The
release bars compare every recorded figure with ``runs/signoff.csv``, which holds S14's and
T19's, and all were equal. CI (``make ci``) passed on a clean clone of ``e4d6d5f``, whose
files outside the documents and run records equal the release commit's but for the
``signoff`` target of the Makefile, which CI does not run.

Deliverables
------------

``make views`` writes the hand-off views of both levels to ``build/phe_slice/final`` and
``build/phe_top/final``: GDS, LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. How to place, connect
and time the block is in :doc:`integration`.

Read as a new user
------------------

The release was tried from fresh clones with the README alone. ``make ci`` (its test
command) passed with an empty home folder, and ``make signoff`` is run REL1. That read
found and fixed four faults: the README did not name numpy and ImageMagick's ``convert``,
``make signoff`` asked the sign-off command for the record in a release run, which it
refuses, the top's LEF covered the notch pins with its obstruction, and it carried supply
shapes below M8. It leaves one gap open: ``make model`` needs Debian's ``rumur``, which is
not installed on the machine that ran REL1, so the protocol models were not run again for
the release.

Closed
------

* The specification, interface and review table, and the protocol models.
* The full RTL of both levels, frozen at commit ``1706ca5``, and the self-checking
  testbench with coverage, gate-level runs and mutants.
* Both levels from synthesis to GDS, signed off with the release bars from one clean
  checkout (REL1).
* The hand-off views of both levels, the top's LEF read back against the routed DEF and
  its Liberty views read back against flat timing at each corner.
* The power ratios, the SRAM enables of idle slices and the IR map at 1.25 times full
  load, on the release layout.

Open
----

None of these is a sign-off miss, and ``signoff/pending`` holds no row.

* By the design's own bench alone four of the 50 drawn mutants survive at each level, above
  the release bars (top 93.3%, slice 90.0%). The extra bench's white-box checks catch them.
* The top's closure is sensitive to placement and to the course of its repair (runs T19a to
  T19e), so a change to its flow or RTL must be closed again.
* The top's Liberty views ask less setup than flat timing at two ports, by up to 20.3 ps at
  ``hint_valid[1]``. Both keep over 700 ps of slack at their budgets, and the cause was not
  traced.
* The project's IR map reads a lower top drop than sign-off's IR check at the same layout,
  which is not explained.
* The locked limits plan the top's own logic at 32,000 cells, below its synthesized count of
  35,777, which the specification plans instead.
* The SRAM macros are typical-only abstracts, so every figure through them is an estimate
  (:doc:`integration`).
