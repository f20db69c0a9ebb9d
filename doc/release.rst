Release 1.1
===========

Luanda-PHE 1.1 is the coherent prefetch-hint engine of one DDR5 channel as one hardened,
L-shaped block in ASAP7 at 900 MHz, with eight hardened slices and 32 SRAM macros inside.
It is the design at commit ``2c9f186``, whose ``make signoff`` from a clean clone is run
REL2 below. Against release 1.0 (commit ``e7824f7``, run REL1 in ``runs/release.rst``) it
carries two RTL mends and the layout of both levels built anew from them:

* the register port serves an access that is open when ``mrst_n`` falls exactly once,
  before the reset acts or after it, and starts no access while the logic is in reset
  (``phe_regs``);
* a slice returns its waiting lines round robin over its entries, so that at most
  ``ENTRIES`` - 1 other lines of the slice pass a line that can be sent (``phe_slice_return``).

The hit latency (beat 0 in cycle 7), the one-cycle match and the full-load rates are those of
1.0. The interface and specification state both outcomes. The bench's runs ``fairness`` and
``regreset`` (inside ``mrst``) fail on the RTL of 1.0 and pass on 1.1.

Commits after ``2c9f186`` change the testbench (two more cases in ``collide`` and a second
part in ``fairness``), the bench figures of the record, the documents and run records, and the
pin table's run name in the Makefile. None changes the RTL, the constraints or the flow, so
every view and layout figure of the release is what ``2c9f186`` builds. The sign-off checks
that read the bench were run again on the later bench (below).

Release run
-----------

Run REL2 cloned commit ``2c9f186`` into an empty folder with an empty build folder and ran
``make signoff``. It built both levels from the RTL, wrote the views of both levels, ran the
sign-off command with the release bars at each level, and then ran the project's own checks,
the power ratios and the IR map on the same layouts. It started at 05:30 and took 2 hours
31 minutes, of which 24 minutes built both levels and their views, 16 minutes were the
slice's sign-off, 1 hour 43 minutes the top's, and 8 minutes the project's checks, power
ratios and IR map.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Step
     - Result
     - Figures
   * - Sign-off of ``phe_slice`` with ``--release``
     - SIGNOFF PASS, 29 checks
     - Setup +31.7 ps (SS), hold +8.4 ps (FF), 26,784 cells, 12,975 um2, power 32.1 mW, IR 0.267%, record 30 of 30
   * - Sign-off of ``phe_top`` with ``--release``
     - SIGNOFF PASS, 30 checks
     - Setup +30.9 ps (SS), hold +7.9 ps (FF), shift setup +359.7 ps, 83,439 cells, 244,664 um2, power 318.6 mW, IR 1.24% VDD and 1.13% VSS, DRC and router markers 0, record 33 of 33
   * - ``make checks``
     - PASS, all seven
     - Scan shift of 4 slice chains and 41 top chains, four-state reset, SLVT 11.8% slice and 15.4% top, flat timing +29.2 ps setup and +7.9 ps hold, the top LEF and the views' timing read back
   * - ``make power-ratios``
     - PASS
     - Idle 4.9% and quarter 32.1% of 115.0 mW, no SRAM enable in an idle slice
   * - ``make ir-map``
     - PASS
     - 1.21% VDD and 1.20% VSS at 1.25 times a full load of 320.3 mW

The layout of REL2 is that of runs S16 and T22a: the top's final DEF and netlist are
byte-identical to T22a's, because each stage runs on a fixed thread count. The release bars
compare every recorded figure with ``runs/signoff.csv``, which then held S16's figures and
the top's from T21d's whole sign-off run; T22a differs from T21d only in five nets routed
again, and every figure lay within the record's tolerance (setup and hold equal).

The bench was changed after ``2c9f186``. On the later bench, ``signoff run
signoff/phe_slice.toml --only bench,coverage,mutants`` caught all 50 drawn mutants of the
slice (``'!found'`` stuck at 1, which survived REL2's slice run, now by ``collide``; four by
the extra bench's white-box checks alone), and ``signoff run signoff/phe_top.toml --only bench
--record`` passed 16 of 16 and wrote the new ``fairness_most_passes`` (29) to the record. CI
(``make ci``, which includes the top's mutants) passed on a clean clone of ``77bf7ea`` with an
empty home folder in 13 minutes; the top's mutants stood at 93.3% and 90.0% by the own bench.

Deliverables
------------

``make views`` writes the hand-off views of both levels to ``build/phe_slice/final`` and
``build/phe_top/final``: GDS, LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. How to place, connect
and time the block is in :doc:`integration`.

Closed
------

* The specification, interface and review table, and the protocol models.
* The full RTL of both levels, with the two mends above, and the self-checking testbench with
  coverage, gate-level runs and mutants.
* Both levels from synthesis to GDS, signed off with the release bars from one clean
  checkout (REL2).
* The hand-off views of both levels, the top's LEF read back against the routed DEF and
  its Liberty views read back against flat timing at each corner.
* The power ratios, the SRAM enables of idle slices and the IR map at 1.25 times full
  load, on the release layout.

Open
----

None of these is a sign-off miss, and ``signoff/pending`` holds no row.

* By the design's own bench alone some drawn mutants survive at each level, above the
  release bars (REL2: top 93.3% and 90.0%; slice 90.0% and 95.0% on the later bench). The
  extra bench's white-box checks catch them.
* ``fairness`` reaches 29 passes on a correct slice, not the 31 allowed, so an arbiter that
  exceeds the bound by one to three lines, or one whose excess needs an entry ready again
  between two reads of its slice, can pass; its traffic keeps clear of three orders that the
  bench's model does not follow (``tb/README.rst``).
* The top's closure is sensitive to placement, which each new netlist draws anew, and to the
  course of its repair (``runs/mends.rst``), so a change to its flow or RTL must be closed
  again.
* The flow's extraction reads long wires over the slices faster than sign-off's extractor
  does; the top's ECO stage judges slew by OpenROAD's extractor for that reason, but setup
  and hold in the flow rest on the flow's own extraction.
* The top's Liberty views ask up to 6.8 ps less setup (``snp_valid[7]``) and 7.5 ps less hold
  (``dmd_addr[293]``) than flat timing at the slow corner, within the check's 10 ps bound; the
  cause in the view writer was not traced.
* The project's IR map reads the top's own drop at 1.25 times full load (1.12% VDD, 1.14%
  VSS) no higher than sign-off's IR check reads it at full load (1.24%, 1.13%), which is not
  explained.
* The locked limits plan the top's own logic at 32,000 cells, below its synthesized count of
  35,596, which the specification plans instead.
* ``make model`` needs Debian's ``rumur``, which is not installed on the machine that ran
  REL2, so the protocol models were not run again for the release.
* The SRAM macros are typical-only abstracts, so every figure through them is an estimate
  (:doc:`integration`).
