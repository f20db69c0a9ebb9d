Release 1.3
===========

Luanda-PHE 1.3 is the coherent prefetch-hint engine of one DDR5 channel as one hardened,
L-shaped block in ASAP7 at 900 MHz, with eight hardened slices and 32 SRAM macros inside.
It is the design that commit ``4b5036d`` builds, whose ``make signoff`` steps from a clean clone
are run REL6 below. Against release 1.2 (commit ``dd17e48``, run REL3 in ``runs/release.rst``) it
carries one RTL mend in the top, one step more in the top's routed-layout repair, one shift
constraint, and the top's layout built anew on the unchanged slice:

* the register port serves once, after both resets, an access raised at power-on before the
  first clock edge and held across both resets, whichever reset is released first; 1.2 could
  acknowledge it without serving it when ``mrst_n`` was released first (``phe_regs``). The
  front end's reset enters ``mclk`` from the ``rrst_n`` port through two flops of its own, so
  that it overlaps the ``mclk`` domain's reset for any order and length of the two, and after a
  reset of both domains no access starts until it has ended (``front_wait``), since at power-on
  the front end holds no sample of ``reg_req`` before the first ``rclk`` edge, which can come
  after a short ``mrst_n``;
* the top's routed-layout repair (``eco_ports``) replaces a winding chain of single-load
  buffers into a slice pin, on a path that misses its target, by two buffers: in the new
  layout the snoop address from lane 7's steering register to slice 7 lost twelve buffers and
  passed flat timing with +16.3 ps where it had failed by 0.5 ps (runs T29a and T29b in
  ``runs/mends.rst``);
* in ``shift``, the data input of the register port's ``mclk`` synchronizer of ``rrst_n`` is held
  at 1 by case analysis instead of its path being held false, since that synchronizer now takes
  the port and sign-off wants every crossing into ``mclk`` bounded within 1.111 ns.

An access across ``mrst_n`` alone or ``rrst_n`` alone, and one held across both resets in
1.2's order, is served as in 1.2, and the hit latency (beat 0 in cycle 7), the one-cycle match
and the full-load rates are those of 1.2. The interface, integration notes and specification
state the power-on case in either order. The bench's runs ``regs`` and ``random`` now start
from power-on with ``mrst_n`` released first and fail on the register port of 1.2 in the
four-state simulator; ``make power-on-sweep`` powers the port up 1,200 times from random start
states in four orders of the two resets, and fails on 1.2's port. The slice's RTL, layout and
views are those of 1.2.

Later commits on 1.3 change no RTL and no layout input. The interface and specification state
when a demand held in steering only by snoops is steered (with the last of them, so that one
accepted with k snoops for its slice, one a lane, into a slice with nothing else queued answers
in cycle 4 + k), which the design of 1.3 already did; the bench's ``order`` run checks that
cycle and the miss of a demand behind sixteen snoops, eight of them for its line, and
``make steer-faults`` shows the run catching two faults in the steering's ordering tables
(runs M4 to M6 in ``runs/bench_mutants.rst``).

Release run
-----------

Run REL6 cloned commit ``4b5036d`` into an empty folder with an empty build folder, in a shell
with an empty home folder, and ran ``make views``: both levels from the RTL to GDS and their
views, in 15 minutes. It then ran the steps of ``make signoff``'s recipe one by one: the slice's
sign-off with the release bars (13 minutes), and ``make checks power-ratios`` (4 minutes). The
top's record had to be renewed first, because the new layout's cell area and excepted endpoints
lie outside the tolerance of 1.2's record, and a run with the release bars may not write it: a
plain sign-off run of the top in the same clone, without drc, lvs and mutants, wrote it
(53 minutes), and commit ``2fe8fe6`` holds it. The clone was fast-forwarded to that
commit, which changes no build input, and the top's sign-off with the release bars ran
(54 minutes), then ``make ir-map``.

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
     - Setup +17.8 ps (SS), hold +9.7 ps (FF), shift setup +343.1 ps, 69,348 cells, 244,664 um2, power 314.0 mW, IR 1.24% VDD and 1.13% VSS, DRC and router markers 0, worst slew 301.1 ps against 320.0 ps (``rebuffer8780/A``), record 33 of 33
   * - ``make checks``
     - PASS, all eight
     - Scan shift of 4 slice chains and 41 top chains, four-state reset, the power-on sweep (1,200 of 1,200), SLVT 11.8% slice and 17.8% top, flat timing +16.3 ps setup and +9.9 ps hold, the top LEF and the views' timing read back
   * - ``make power-ratios``
     - PASS
     - Idle 5.0% and quarter 31.9% of 110.1 mW, no SRAM enable in an idle slice
   * - ``make ir-map``
     - PASS
     - 1.21% VDD and 1.28% VSS at 1.25 times a full load of 315.4 mW

The slice's layout and views are those of 1.2: its DEF and netlist are unchanged and its
sign-off figures equal REL3's. The top's final DEF, netlist and SPEF equal T29b's byte for byte
(``runs/mends.rst``), because each stage runs on a fixed thread count; the constraint commits
after T29b changed no layout. Flat timing's worst setup path is ``hint_flit[205]`` into lane 3's
hint queue head (+16.3 ps at SS); sign-off, with the slice's views, reads +17.8 ps on
``dmd_addr[108]`` into lane 2's demand queue head. CI (``make ci``) passed on clean clones of
``4b5036d`` and of ``b9ea42a``, the release documents, with an empty home folder in 10 and 9 minutes; the top's mutants stood at 93.3% and 90.0%
by the own bench, as in 1.2. Two earlier release clones were stopped when the faults of the
T29b record run and of CI were found: REL4 at ``c73e8e0`` (its slice sign-off passed) and REL5
at ``ed61d74``.

Deliverables
------------

``make views`` writes the hand-off views of both levels to ``build/phe_slice/final`` and
``build/phe_top/final``: GDS, LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. How to place, connect
and time the block is in :doc:`integration`. Against 1.2 the pins of the top's east and west
edges moved (by up to 22 and 60 um), and the ``mclk`` tree's latency grew by about 50 ps at
the slow corner; the integration notes give the new figures.

Closed
------

* The specification, interface and review table, and the protocol models.
* The full RTL of both levels, with the two mends of 1.1, the power-on mend of 1.2 and the
  power-on mend above, and the self-checking testbench with coverage, gate-level runs,
  mutants and the power-on sweep.
* Both levels from synthesis to GDS, signed off with the release bars from one clean
  checkout (REL6).
* The hand-off views of both levels, the top's LEF read back against the routed DEF and
  its Liberty views read back against flat timing at each corner.
* The power ratios, the SRAM enables of idle slices and the IR map at 1.25 times full
  load, on the release layout.

Open
----

None of these is a sign-off miss, and ``signoff/pending`` holds no row.

* By the design's own bench alone some drawn mutants survive at each level, above the
  release bars (top 93.3% and 90.0% on the RTL of 1.3; slice 90.0% and 95.0%). The extra
  bench's white-box checks catch them.
* ``fairness`` reaches 29 passes on a correct slice, not the 31 allowed, so an arbiter that
  exceeds the bound by one to three lines, or one whose excess needs an entry ready again
  between two reads of its slice, can pass; its traffic keeps clear of three orders that the
  bench's model does not follow (``tb/README.rst``).
* The top's closure is sensitive to placement, which each new netlist draws anew, and to the
  course of its repair (``runs/mends.rst``), so a change to its flow or RTL must be closed
  again. The netlist of 1.3 first ended 0.5 ps short in flat timing, on a buffer chain that
  the routed-layout repair now rebuilds; the margins are now +17.8 ps at sign-off and
  +16.3 ps in flat timing.
* The flow's extraction reads long wires over the slices differently from sign-off's
  extractor; the top's ECO stage judges slew by OpenROAD's extractor for that reason, but setup
  and hold in the flow rest on the flow's own extraction (T29a: -0.7 ps in the flow where
  sign-off read +17.8 ps).
* The top's Liberty views ask up to 3.2 ps less setup (``hint_valid[4]``, slow corner) and
  3.3 ps less hold (``hint_flit[27]``, fast corner) than flat timing, within the check's 10 ps
  bound; the cause in the view writer was not traced.
* The crossing of ``mrst_n`` through a consensus term of its reset synchronizer's scan bypass
  is listed as scheme other, which the crossings check takes on its reason; the equivalence
  proof with ``scan_mode`` at 0 covers it. In ``shift`` the data input of the register port's
  ``mclk`` synchronizer of ``rrst_n`` is held at 1 by case analysis, which rests on the
  interface's rule that ``rrst_n`` is held high in shift and on ``scan_en`` selecting the flop's
  scan input; no check in the project tests that rule.
* The project's IR map reads the top's own VDD drop at 1.25 times full load below sign-off's
  IR check at full load (1.01% against 1.24%), which is not explained.
* The locked limits plan the top's own logic at 32,000 cells, below its synthesized count of
  35,757, which the specification plans instead.
* ``make model`` needs Debian's ``rumur``, which is not installed on the machine that ran
  REL6, so the protocol models were not run again for the release.
* The SRAM macros are typical-only abstracts, so every figure through them is an estimate
  (:doc:`integration`).
