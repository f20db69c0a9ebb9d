Release 1.2
===========

Luanda-PHE 1.2 is the coherent prefetch-hint engine of one DDR5 channel as one hardened,
L-shaped block in ASAP7 at 900 MHz, with eight hardened slices and 32 SRAM macros inside.
It is the design that commit ``dd17e48`` builds, whose ``make signoff`` from a clean clone is run
REL3 below. Against release 1.1 (commit ``2c9f186``, run REL2 in ``runs/release.rst``) it
carries one RTL mend in the top and the top's layout built anew on the unchanged slice:

* the register port serves once, after both resets, an access raised at power-on before the
  first clock edge and held across both resets, which 1.1 could acknowledge without serving
  it (``phe_regs``). The front end's synchronized reset enters ``mclk`` through a two-flop
  synchronizer, and under ``mrst_n`` the acknowledge level is cleared while it is low, since the
  ``rclk`` half then holds no acknowledge.

An access across ``mrst_n`` alone or ``rrst_n`` alone is served as in 1.1, and the hit latency
(beat 0 in cycle 7), the one-cycle match and the full-load rates are those of 1.1. The
interface and specification state the power-on case and the new crossing. The bench's runs
``mrst`` and ``rrst`` start from power-on with such an access and fail on the register port of
1.1. In ``shift``, where the register-port reset bypasses its synchronizer, the constraints hold
the path from ``rrst_n`` into that synchronizer false (``scan_en`` keeps its flop on the scan
input, and ``rrst_n`` is held high). The slice's RTL, layout and views are those of 1.1 (run
S16), rebuilt byte for byte.

Release run
-----------

Run REL3 cloned commit ``dd17e48`` into an empty folder with an empty build folder, in a
shell with an empty home folder, and ran ``make views``: both levels from the RTL to GDS and
their views. It then fast-forwarded the clone to ``3abf954``, which adds only the top's new
record (``runs/signoff.csv``) and run records, and ran the rest of ``make signoff``'s recipe
with nothing left to build: the sign-off command with the release bars at each level, the
slice's first and the top's started while it ran, then ``make checks power-ratios`` and
``make ir-map``. The record was written by run T26b on the same layout (``runs/mends.rst``),
since a run with the release bars may not write it. Building took 25 minutes, the slice's sign-off 21, the top's 1 hour 37 minutes (its constraint audit the longest part), and the project's checks, power ratios and IR map 10.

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
     - Setup +9.4 ps (SS), hold +9.9 ps (FF), shift setup +338.7 ps, 80,977 cells, 244,664 um2, power 314.7 mW, IR 1.23% VDD and 1.13% VSS, DRC and router markers 0, worst slew 306.7 ps against 319.5 ps (``u_slice_7/snp_addr[16]``), record 33 of 33
   * - ``make checks``
     - PASS, all seven
     - Scan shift of 4 slice chains and 41 top chains, four-state reset, SLVT 11.8% slice and 16.7% top, flat timing +2.1 ps setup and +10.0 ps hold, the top LEF and the views' timing read back
   * - ``make power-ratios``
     - PASS
     - Idle 4.9% and quarter 31.8% of 111.0 mW, no SRAM enable in an idle slice
   * - ``make ir-map``
     - PASS
     - 1.21% VDD and 1.24% VSS at 1.25 times a full load of 316.3 mW

The slice's layout and views are those of 1.1 (S16), rebuilt byte for byte. The top's final
DEF, netlist and SPEF equal T26b's byte for byte, because each stage runs on a fixed thread
count. Flat timing's setup margin is thin: +2.1 ps at SS on ``dmd_addr[43]`` into lane 0's
demand queue head, where the views read +17.6 ps and sign-off, with the slice's views, +9.4 ps
on its worst path. CI (``make ci``) passed on a clean clone of ``dd17e48`` with an empty home
folder in 14 minutes, and on one of ``fba7d13``, which adds the record and the documents, in 16; the top's mutants stood at 93.3% and 90.0% by the own bench, as in 1.1.

Deliverables
------------

``make views`` writes the hand-off views of both levels to ``build/phe_slice/final`` and
``build/phe_top/final``: GDS, LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. How to place, connect
and time the block is in :doc:`integration`.

Closed
------

* The specification, interface and review table, and the protocol models.
* The full RTL of both levels, with the two mends of 1.1 and the power-on mend above, and the
  self-checking testbench with coverage, gate-level runs and mutants.
* Both levels from synthesis to GDS, signed off with the release bars from one clean
  checkout (REL3).
* The hand-off views of both levels, the top's LEF read back against the routed DEF and
  its Liberty views read back against flat timing at each corner.
* The power ratios, the SRAM enables of idle slices and the IR map at 1.25 times full
  load, on the release layout.

Open
----

None of these is a sign-off miss, and ``signoff/pending`` holds no row.

* By the design's own bench alone some drawn mutants survive at each level, above the
  release bars (top 93.3% and 90.0% on the RTL of 1.2; slice 90.0% and 95.0%). The extra
  bench's white-box checks catch them.
* ``fairness`` reaches 29 passes on a correct slice, not the 31 allowed, so an arbiter that
  exceeds the bound by one to three lines, or one whose excess needs an entry ready again
  between two reads of its slice, can pass; its traffic keeps clear of three orders that the
  bench's model does not follow (``tb/README.rst``).
* The top's closure is sensitive to placement, which each new netlist draws anew, and to the
  course of its repair (``runs/mends.rst``), so a change to its flow or RTL must be closed
  again. The netlist of 1.2 closed with less margin than 1.1's: sign-off setup +9.4 ps
  against +30.9 ps, flat timing +2.1 ps.
* The flow's extraction reads long wires over the slices faster than sign-off's extractor
  does; the top's ECO stage judges slew by OpenROAD's extractor for that reason, but setup
  and hold in the flow rest on the flow's own extraction.
* The top's Liberty views ask up to 1.4 ps less setup (``snp_valid[7]``, typical corner) and
  5.0 ps less hold (``hint_flit[483]``, fast corner) than flat timing, within the check's 10 ps
  bound; the cause in the view writer was not traced.
* The crossings of ``mrst_n`` and ``rrst_n`` through a consensus term of their reset
  synchronizers' scan bypass are listed as scheme other, which the crossings check takes on
  their reason; the equivalence proof with ``scan_mode`` at 0 covers them. In ``shift`` the
  path from ``rrst_n`` into the register port's new ``mclk`` synchronizer is false.
* The project's IR map reads the top's own VDD drop at 1.25 times full load (1.17%) below
  sign-off's IR check at full load (1.23%), which is not explained.
* The locked limits plan the top's own logic at 32,000 cells, below its synthesized count of
  35,599, which the specification plans instead.
* ``make model`` needs Debian's ``rumur``, which is not installed on the machine that ran
  REL3, so the protocol models were not run again for the release.
* The SRAM macros are typical-only abstracts, so every figure through them is an estimate
  (:doc:`integration`).
