Mutants caught by the gating run and the extra bench (M1, M2)
=============================================================

The whole runs of S12 and T15d left survivors among the mutants that sign-off draws: four at the slice
(27 of 30 and 19 of 20 caught) and five at the top (28 of 30 and 17 of 20). Read against the RTL, none of
the nine changes a port of the block in the runs of the bench, and most change none in any run:

- a clock gate held open (the launcher's and the tracker's busy, the ingress's row-valid gate, the
  slice's root enable, the return path's bus valid, which the top's merge does not read), which only
  power shows;
- one bit of the history row fold inverted, which renumbers the 128 history rows the same way for the
  macro's read and write addresses and the row-valid flops;
- an entry taken as waiting while free, so that read data for a tag that is not out is written into its
  line-macro row, which a later fill always overwrites before a read;
- the history macro's write clock inverted, which moves each write half a cycle earlier; the one read
  that could see it is bypassed in the ingress;
- a requester select forced, which the tracker macro model hides by holding its read word.

Commit ``d8d8cab`` answers them with better tests, and changes no RTL:

- a run, ``+test=gating``, in the top-level bench (``tb/README.rst``), checked at the ports by the
  reference model: every slice idle, read data for every entry that is not out, history row 0 hinted
  across ``mrst_n`` (it must allocate again), one filled entry in every slice, the history-row collision
  sequence, and entries that time out;
- an extra bench in both sign-off configurations (``tests/gating/README.rst``), the same bench with
  checkers bound into the clock-gate cell and the macro models: clock gates closed and no macro enable
  in an idle slice, the root gate open while an entry lives, history writes on the row that the
  interface defines, the history macro's read-before-write on one edge, and macro read data changed
  after its read cycle, which the specification says the design does not rely on.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Command
     - Result
   * - M1
     - top, ``d8d8cab``
     - ``signoff run signoff/phe_top.toml --only bench,coverage,mutants -j 3``
     - bench 15 of 15, coverage 3 of 3 (829 of 829 lines, 188 of 188 branches), mutants 30 of 30 and 20
       of 20; by the design's own bench alone 93.3% and 90.0%
   * - M2
     - slice, ``d8d8cab``
     - ``signoff run signoff/phe_slice.toml --only bench,coverage,mutants -j 3``
     - bench 13 of 13, coverage 3 of 3, mutants 30 of 30 and 20 of 20; by the design's own bench alone
       90.0% and 95.0%
   * - M3
     - top and slice, ``d8d8cab``
     - ``signoff run signoff/phe_top.toml --only gatesim`` and the same for the slice
     - gatesim 22 of 22 (top, the new run included) and 20 of 20 (slice)

At a release only the design's own bench counts, and there four mutants of each level still survive;
the bars (26 of 30 and 14 of 20) are met either way.

Faults in the steering's ordering tables (M4 to M6)
==================================================

Two one-line faults in ``rtl/top/phe_steer.sv`` passed every test of CI at commit ``e86658c``, both
seen at the ports of ``phe_top``:

- ``kept_leaves``: the term ``kept_leaves = kept_leaves | (dmd_row[2*lane][2*other] & snp_pop[other])``
  left out. A demand head then never sees the snoop that it waits for leaving in the same cycle, so it
  is taken as neither clear nor single one cycle too long, and a demand held by snoops is steered one
  or two cycles after the last of them instead of with it. Only the response cycle shows it; no check
  timed a held demand.
- ``stays_and``: ``snp_stays = snp_slot_kept[snoop] & snp_slot_shifted[snoop]``. A slot is never both
  kept and shifted, so every row of the ordering tables clears one cycle after it is written. A new
  demand's flags come from its fresh row, and in its first old cycle from the flags registered then,
  so a held demand can be steered from the third cycle after its acceptance on, whatever it waits for:
  one whose last snoop goes later overtakes it, and a snoop for its line still queued is matched after
  it. In the ``order`` run's contended case the three snoops, accepted one cycle before the demand,
  had all gone by then.

Commit ``c2a0e1c`` adds to the ``order`` run demands held in steering only by snoops, each with its
exact response cycle, and changes no RTL: for k from 1 to 8, k snoops and a demand into a quiet
slice in one cycle (response in cycle 4 + k), and a demand for a filled line behind sixteen snoops of
its slice, eight of them for that line in its own cycle (it must miss, response 19 cycles after its
acceptance). Commit ``0af0d99`` adds ``make steer-faults`` (``doc/checks.rst``), which builds the bench
on each faulty copy and wants each fault caught by that check.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Command
     - Result
   * - M4
     - top RTL, ``0af0d99``
     - ``make steer-faults steer-faults-broken``; the ``order`` run with seeds 1 to 10 on the design and
       on each fault
     - the design passes (with and without ``+held_cycle=0``); ``kept_leaves`` fails with a demand held
       by two snoops answering after 8 cycles, expected 6; ``stays_and`` fails with a demand held by four
       snoops answering after 7 cycles, expected 8, and, with the cycle unchecked, with the demand behind
       sixteen snoops hitting where a miss is expected. The same at seeds 1 to 10. The check fails on the
       bench without the new sequences, which passes both faults (``steer-faults-broken``). About 8 s each.
   * - M5
     - top, ``0af0d99``
     - ``make bench-signoff mutants-signoff``
     - bench 16 of 16, coverage 3 of 3 (100% of lines and branches by the design's own bench), mutants 2
       of 2 with 93.3% and 90.0% by the design's own bench, as in M1: the 30 and 20 mutants that sign-off
       draws include neither fault, so the figure does not change
   * - M6
     - top, ``7e07bf5``, after ``make views`` (top DEF and netlist byte-identical to REL6's)
     - ``signoff run signoff/phe_top.toml --only gatesim -j 12``
     - gatesim 24 of 24, the new ``order`` run on the synthesized and the routed netlist included

Neither fault is among sign-off's drawn mutants, so the survivors of M1 stay as listed above.
