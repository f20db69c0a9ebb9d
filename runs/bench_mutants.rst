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
