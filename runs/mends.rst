Layout after the register-port and return-order mends (S15a to T21)
=====================================================================

The RTL of release 1.0 had two faults: an open register access across ``mrst_n`` could return cleared
data or meet a stray acknowledge, and a slice returned its waiting lines lowest entry first, so a line
could wait without bound. The mends (``phe_regs``: the reset keeps an access that the ``rclk`` half still
holds; ``phe_slice_return``: round robin over the entries) change both levels, so both were laid out
again. Figures are the flow's own (SS for setup, FF for hold) unless sign-off is named. Of the top runs
below, T21b closed in the flow.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it showed
   * - S15a
     - Slice from the mended RTL, its core sized from the cell area as before: 0.7% more cell area
       rounded the core up by one row, die 115.02 x 113.13 um (13,012 um2, over the 13,000 um2 limit).
       Finish: setup +31.5 ps, hold +9.3 ps.
   * - T20a
     - Top on S15a's views. Every slice edge moved with the taller slice. Global route -220.2 ps.
       Detailed routing stopped with 292 markers, all on M4 and V3/V4 at y = 238.22 um, the north pin
       edge of slices 4 and 5, one cluster at each VDD M5 strap (5.4 um apart): the strap started
       0.21 um above the pins there, and the pins under it had one M4 track to leave by. A second
       call, another router seed, spreading off track, the failing nets first and their wires
       removed all ended at 283 to 292 markers. Extraction then refused the four shorts.
   * - T20b
     - T20a with each VDD M5 strap over that edge trimmed to start where the VSS straps start
       (1.06 um from the pins): routed with no marker. Global route -119.1 ps, repair on the routed
       layout -74.9 ps, on ``dmd_addr[324]`` into lane 7's demand queue head through five hold buffers
       that the shift repair put ahead of the address hash. A first form of the stage ``eco_ports``
       took it to -7.3 ps; sign-off's quick run (``--only slack,electrical``) read setup +9.5 ps and
       hold +10.0 ps, but one slew miss at ``u_slice_7/dmd_addr[30]`` (358 ps) from a buffer pair that
       the stage had taken out. The strap trim was not kept, since its cause was S15a's outline.
   * - S15
     - The slice core fixed at the hand-off outline (2,049 sites by 402 rows, die 114.966 x
       112.86 um, 52.2% filled). Finish: setup +27.7 ps, hold +5.2 ps. Sign-off read nine pins of the
       scan_en tree at up to 335 ps against 320 ps, behind one INVx1 with eight loads: the mode holds
       scan_en constant, so no slew reached that tree in the flow's timing.
   * - T20c
     - Top on S15. Global route -87.1 ps. The repair on the routed layout stopped on a slew miss at
       the output port ``mc_req_addr[1]``, which its list of nets took for a cell pin (mended).
       After it: -44.9 ps. ``eco_ports`` (16 long branches moved ahead of port hold buffers, 22 hold
       chains moved from a data pin to the input that needs them, 8 buffer pairs) took it to -9.2 ps,
       func hold unchanged at +9.7 ps; shift hold +0.2 ps with the ports' extra 20 ps.
   * - S16
     - S15 with the slew mend on the extraction after routing, scan_en switching: one net repaired,
       none left. Same timing as S15. The whole sign-off with the plain bars passed (SIGNOFF PASS,
       28 checks; setup +31.7 ps, hold +8.4 ps, cell area 3,839.4 um2, die 12,975 um2, power
       32.12 mW) and wrote the slice's rows of ``runs/signoff.csv``. Mutants: 86.7% (all) and 95.0%
       (control) by the design's own bench, one survivor in the new round robin (below).
   * - T21
     - Top on S16. Global route -38.4 ps, repair on the routed layout -84.1 ps, ``eco_ports``
       (35 branches, 42 chains) -79.5 ps, final -79.8 ps. The worst paths run from ``dmd_valid[7]``
       into lane 7's demand queue head; five hold buffers sit between the two mux gates, and the worst
       hold path through them is the late path itself (the select from ``dmd_valid``), so no edit of
       the stage applies. The head registers' clock arrives 66 ps before the port budget's reference
       register at SS.
   * - T21b
     - T21's layout up to routing (the stages before it redone would give the same bytes), with the
       input ports' extra hold margin in shift at 10 ps instead of 20. The shift repair then needs fewer
       hold buffers on the ports' paths, which the func paths into the demand queues share: the repair
       on the routed layout ended at +28.0 ps (hold +7.9 ps, 11,564 hold buffers against 12,811), and
       ``eco_ports`` found nothing to move. Final +27.7 ps, hold +7.9 ps.
   * - T21c
     - T21b with the scan_en and scan_mode trees in the slew repair on the routed layout. Sign-off's
       run on T21b had passed slack (36 of 36), LVS, power and IR, but read ten scan_en pins of lane 1's
       steering registers at up to 374 ps against 320 ps: the modes hold scan_en constant, so the
       flow's timing gave that tree no slew. Final +25.9 ps, hold +7.9 ps, with three loads still over
       the limit on nets from slices 6 and 7 that cross slice 4 (362 ps at the worst).
   * - T21d
     - T21c with those three nets routed again under a rule of twice the width and spacing
       (``eco_ports``; the router drew them at the default width, so what changed was their paths): no
       slew miss in the flow, final +25.9 ps, hold +7.9 ps. This is the layout that commit ``ed48d2f``
       builds (the same DEF and netlist, rebuilt from the ECO stage on). Whole sign-off with the plain
       bars (``signoff run signoff/phe_top.toml --record``, started 02:28): ``electrical`` failed at one pin,
       ``load_slew33022/A`` at 321.2 ps against 320 ps at SS in both modes, on a net from slice 6 that
       crosses slice 4, which the flow's extraction reads below 300 ps; slack passed 36 of 36, and so did
       lock, size, structure, design, placement, bench, coverage, crossings, equiv, rtl, gatesim, grid,
       mutants (93.3% and 90.0% by the own bench), power, macros, parasitics, corners, lvs, ir,
       routing, drc, clocks, exceptions, constrained, sdc, levels and goals: SIGNOFF FAIL, 28 checks
       passed, setup +30.9 ps, hold +7.9 ps, cell area 11,098 um2, power 318.6 mW, 35,596
       synthesized cells. Its figures are the top's rows of ``runs/signoff.csv``. The project's own checks on the same layout (``make checks power-ratios`` on a second
       build of the same DEF and netlist) passed: scan shift at both levels, four-state reset, SLVT
       (slice 11.8%, top 15.4%, block 12.8%), flat timing (setup +29.2 ps at SS, hold +7.9 ps at FF),
       the top LEF's read-back and the views against flat timing; power ratios idle 4.9% and quarter
       32.1% of 115.0 mW of standard-cell power at full load, no SRAM enable in idle slices. The IR map
       was not run: it takes its full-load figure from the top's sign-off report.
   * - T22a
     - T21d's cause and its mend. The flow's extraction cuts a long wire into short pieces, each with
       its coupling; OpenROAD's extractor, which sign-off runs, keeps a straight run whole and put
       32 fF of the failing net's 53 fF at the far end of a 138 um run on M7 (1,728 ohm). Read in
       OpenROAD's timer, the flow's SPEF gave that pin 257 ps and sign-off's 321 ps. The net ran 270 um
       up the channel between slices 4 and 5 and back, against 140 um straight. ``eco_ports`` now
       writes the layout as DEF in each round, has OpenROAD extract it as sign-off does
       (``flow/common/openroad_extract.tcl``, the platform's via resistances), and routes again alone
       each net within 3% of the limit: on T21c's layout (12_eco), round 1 read five nets so, four over
       the limit, and round 2 none. With no round allowed (``eco_wide_rounds`` 0) the stage stops on
       those four nets. Final +25.9 ps, hold +7.9 ps. ``signoff run ... --only slack,electrical``:
       electrical 13 of 13, slack 36 of 36, setup +30.9 ps, hold +7.9 ps (T21d's figures).
   * - T19x
     - Release 1.0 (commit ``e7824f7``) rebuilt on this machine: global route -62.9 ps, final +27.3 ps,
       the figures of T19, so the top flow still repeats exactly.
   * - C1, C2
     - The clock tree stage alone. T20c's placement took 971 tree buffers against T19's 627, with
       latencies of 317 to 626 ps against 311 to 620 ps. With S14's slice views on T20c's placement the
       tree took 977 buffers (C1), and with S16's views on T19's placement 651 (C2): the tree follows
       the placement of the top's cells, which each new netlist draws anew, not the slice views.

Mutants of the new round robin
------------------------------

Sign-off draws mutants at each level. At the slice (S16), ``'!found' stuck at 1`` at entry 14 of the
wrap's pick survived the design's own bench; at the top (CI of ``107c7ce``), ``'!found' stuck at 0`` at
entry 30 of slice 1's. Both change the pick only on a wrap (nothing ready above the entry read last):
the first when entry 14 and a lower entry are ready together, the second when entry 30 is the lowest.

Closure
-------

The top's closure rests on the placement that each synthesized netlist draws: T19, T20b, T20c and T21
ended at +27.3, -7.3, -9.2 and -79.8 ps with the same flow around them. In T21 the cost lay in the hold
buffers that the input ports' paths carry in shift; T21b, with less extra margin there, closed at
+27.7 ps.

The power-on mend (T26a, T26b)
------------------------------

Release 1.1's register port kept the ``mclk`` acknowledge level through ``mrst_n``; the level has no
reset, and in the first ``mclk`` edges after power-on, before the reset synchronizer has asserted, the
request synchronizer's arbitrary state can start an access that raises it. A request raised before the
first clock edge and held across both resets was then acknowledged without being served. The mend
(``phe_regs``, commit ``6aa2b4e``) brings the front end's synchronized reset into ``mclk`` through two
flops and clears the level under ``mrst_n`` while that reset is low. Only the top's RTL changed, so the
top was laid out again on S16's slice, whose views are unchanged. Figures are the flow's unless sign-off
is named.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it showed
   * - T26a
     - The bench first. The runs ``mrst`` and ``rrst`` now start from power-on with the access held
       across both resets (a write of 0 to CONTROL, a read of TIMEOUT). In the four-state simulator
       release 1.1's ``phe_regs`` failed both (CONTROL read 1 after the write, the read returned 0) and
       the mended one passed. In Verilator built with ``--x-initial unique``, seeds 1 to 48 of
       ``+verilator+rand+reset+2``: 1.1 failed 21 of 48 in each run (CONTROL still 1; reads of 0,
       0x10 and four random words), the mended port passed all 48. Sign-off ``--only
       lock,design,bench,coverage`` and ``--only mutants`` (93.3% and 90.0% by the own bench, as in
       1.1) passed on the mended RTL.
       Layout: synthesis 35,607 cells (11 more than 1.1). The placement differs from T22a's:
       global route -149.3 ps (T22a: -38.4 ps), the repair on the routed layout +5.6 ps (13,996
       hold buffers kept, against 11,564), ``eco_ports`` +17.9 ps (one long branch moved; OpenROAD's
       extraction found no net within 3% of the slew limit), final +17.6 ps, hold +10.2 ps at FF.
       A whole sign-off without drc and lvs, writing the record, stopped on two findings, and was
       halted. ``slack`` failed shift setup at all three corners on one endpoint, ``rrst_n`` into
       ``u_regs.u_front_reset_sync.stage1`` (-3.19 ns at SS): in shift the reset bypasses its
       synchronizer, and the port, timed against ``rclk`` with its 4 ns shift budget, fell under the
       one-period bound of the crossings into ``mclk``; the flow's shift stages had shown the same
       -3,191.8 ps. ``crossings`` listed the new synchronizer's crossing, and ``rrst_n`` reaching
       ``reg_ack``, ``reg_rdata`` and that first stage through the synchronizer's scan bypass, which
       synthesis now builds as one OA222 with ``rrst_n`` in a consensus term, as it did for
       ``mrst_n``. An earlier crossings run, cited in the message of ``6aa2b4e``, had read 1.1's routed
       DEF, which the layout had not yet replaced. Before halting, the run passed lock, size,
       structure, design, placement, equiv, bench, rtl, coverage, gatesim, grid, macros, power,
       parasitics, electrical and corners.
   * - T26b
     - The constraints hold the path from ``rrst_n`` into ``mclk`` false in shift, where ``scan_en``
       keeps the flop on its scan input and the interface holds ``rrst_n`` high (commit ``dd17e48``),
       and the sign-off configuration lists the two crossings (``faad97d``): ``crossings`` passed
       10 of 10 on T26a's routed top. The func stages repeat T26a to the figure (global route
       -149.3 ps, final +17.6 ps, hold +10.2 ps); the shift stages now read +251.6 ps after the tree
       and +322.0 ps after routing.
       Whole sign-off without drc and lvs (mutants taken from T26a's RTL run), writing the top's rows of
       ``runs/signoff.csv`` (``signoff run signoff/phe_top.toml --record --only ...``, started 14:15,
       1 h 27 min): 25 checks passed, among them slack (36 of 36), electrical (13 of 13), crossings
       (10 of 10), exceptions, constrained and sdc (the audit took 87 minutes of the run), ir, routing,
       power and gatesim. ``levels`` failed only because that build's slice sign-off report was older
       than ``phe_regs.sv``; a release run signs the slice off first. Setup +9.4 ps at SS, hold +9.9 ps
       at FF, power 314.7 mW, cell area 10,248 um2, wire 2,531,840 um, 8 exceptions over 2,535
       endpoints. The project's checks on the same build (``make top-views checks power-ratios``)
       passed; flat timing read setup +2.1 ps at SS on ``dmd_addr[43]`` into lane 0's demand queue
       head (the views read +17.6 ps there) and hold +10.0 ps at FF.

The power-on mend in either order (T29a, T29b)
----------------------------------------------

Release 1.2's clear of the register port's acknowledge level acted only while the ``mclk`` domain's
reset and the front end's reset, taken from the ``rclk`` synchronizer's output and passed through two
more ``mclk`` flops, were low together. With ``mrst_n`` released first, a legal ``mrst_n`` of 4 to about
15 ``mclk`` cycles ended in ``phe_regs`` before the front end's reset arrived, the two never overlapped,
and a request held across both resets was acknowledged without being served. The mend (commit
``06517bb``) takes the front end's reset from the ``rrst_n`` port through its own two ``mclk`` flops, and
after a reset of both domains holds off every access (``front_wait``) until that reset has ended, since at
power-on the request level holds no sample of ``reg_req`` before the first ``rclk`` edge, which can come
after a short ``mrst_n``. Only the top's RTL changed; the top was laid out again on the slice's views.
Figures are the flow's unless sign-off or a check is named.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it showed
   * - T29a
     - The bench first (commit ``06517bb``). The power-on case is now set per run: ``mrst`` and ``rrst``
       keep 1.2's order, ``regs`` and ``random`` start from power-on with ``mrst_n`` released first, and
       run ``poweron`` holds the case alone. In the four-state simulator 1.2's RTL failed ``regs``
       (``reg_rdata`` xxxxxxxx) and ``random`` (CONTROL read 1 after the write of 0); the register port
       with only the port-fed synchronizer (no ``front_wait``) failed ``regs``; the mend passed both.
       ``make power-on-sweep`` (1,200 power-ups from random start states, four orders of 300): the
       mend passed all; 1.2's RTL failed 32, 68 and 4 in ``mrst_first``, ``mrst_short`` and ``random``
       (none in ``rrst_first``); the port-fed synchronizer alone failed 1 and 20 in ``mrst_first`` and
       ``mrst_short`` (with ``mrst_n`` of 4 cycles and the first ``rclk`` edge at 9.9 ns, 32 of 60
       power-ups). Sign-off ``--only lock,design,bench,coverage`` (bench 16 of 16, coverage 3 of 3)
       and ``--only mutants`` (93.3% and 90.0% by the own bench, as in 1.2) passed.
       Layout: synthesis 35,765 cells by the flow's count (158 more than 1.2), placement +56.7 ps,
       after the tree and repair +36.5 ps, global route -17.9 ps, the repair on the routed layout
       -31.6 ps (dmd_valid[6] into lane 6's demand queue head behind four hold buffers, and the snoop
       address from lane 7's steering register into slice 7), ``eco_ports`` +0.1 ps (five long branches
       moved ahead of their ports' hold buffers, eight hold chains moved to the gate inputs that need
       them, one buffer pair taken out), final -0.7 ps, hold +9.9 ps
       at FF. Sign-off ``--only slack,electrical``: slack 36 of 36 (setup +17.8 ps on ``dmd_addr[108]``
       into lane 2's demand queue head, hold +9.7 ps), electrical 13 of 13. ``--only crossings`` failed
       8 of 9: the scheme-other entry of ``rrst_n`` to ``reg_ack`` and ``reg_rdata`` matched nothing,
       since synthesis again builds the ``rclk`` reset synchronizer's bypass as a plain mux once that
       synchronizer no longer feeds ``mclk``; without the entry (commit ``f9fb986``) it passed 8 of 8.
       The project's checks: scan shift at both levels, four-state reset, power-on sweep and SLVT
       passed; flat timing failed at -0.5 ps at SS on that snoop address path, the ``snp_addr[27]``
       pin of slice 7, behind twelve buffers that three repair rounds had left winding along the
       spine's south edge.
   * - T29b
     - ``eco_ports`` rebuilds such chains (commit ``c73e8e0``): on a path under 25 ps that ends at a
       slice pin behind three or more single-load buffers, the chain is replaced by two BUFx12f, one
       at the legal row nearest the pin (here (244.6, 112.9) um, in the arm at the mouth of the channel
       between slices 5 and 7) and one beside the chain's driver. Run from T29a's ``12_eco.odb``: the
       stage ended at +12.1 ps (0.0 before the rebuilt chain), final +11.6 ps, hold +9.9 ps at FF, no
       slew miss. Sign-off ``--only slack,electrical``: slack 36 of 36 (setup +17.8 ps, hold +9.7 ps, the
       same worst paths as T29a), electrical 13 of 13. Flat timing passed (setup +16.3 ps at SS, hold
       +9.9 ps at FF), as did the views' read-back, the top LEF check, the top's scan shift and SLVT
       (slice 11.8%, top 17.8%, whole block 13.3%).
   * - T29b, record run
     - A whole sign-off of T29b without drc, lvs and mutants, writing the top's rows of
       ``runs/signoff.csv`` (``signoff run signoff/phe_top.toml --record --only ...``, 63 min): 24
       checks passed, among them slack, electrical, crossings (8 of 8), gatesim (24 of 24), ir,
       routing, sdc and exceptions. ``constrained`` failed in shift: rclk to mclk had no bound on the
       paths into ``u_regs.u_front_reset_sync.stage1``'s data input. That synchronizer now takes the
       ``rrst_n`` port, the port is the only start of those paths, and the shift false path from
       ``rrst_n`` into ``mclk`` left them unbounded (in 1.2 the synchronizer took the ``rclk`` reset
       synchronizer's output, whose paths kept the general bound). ``levels`` failed, as in T26b,
       because that build had no slice sign-off, and for the same reason its power (57.1 mW) left out
       the slices, so the record it wrote was not kept. A bound of one shift period in place of the
       false path (commit ``ed61d74``) passed ``constrained`` in CI's early sign-off but broke the
       specification's limit on ``set_max_delay`` (at most 1.111 ns in every mode) in ``sdc``. Commit
       ``4b5036d`` holds that flop's data input at 1 by case analysis in shift instead, where
       ``scan_en`` holds the flop on its scan input and ``rrst_n`` is held high; the early sign-off then
       passed exceptions, constrained and sdc, and synthesis gave the same netlist.
