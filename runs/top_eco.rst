Top pin access and repair on the routed layout (T15)
===================================================

Run T14b ended with 235 router markers, setup -66.8 ps after extraction and 74 slew violations. Run T15
changes three things in the flow of commit ``38b9e01`` and rebuilds the top from its floorplan on the slice
views of S12.

Pins beside the mesh straps
---------------------------

The 144 M6 and V6 markers of T14b sat 0.3 to 0.7 um under north pins. Reading the routed wires showed the
cause: a pin such as ``snp_addr[9]`` at x = 13.12 um had its wire go down the next track, 64 nm to the east,
after a step on M6 inside the north slice's obstruction. Its own track passed 48 nm from the edge of a
VSS strap on M7 (x = 12.528 to 13.072 um), which ends at y = 489.95 um, 2.5 um short of the die edge. The pin
placement kept pins four tracks away from straps only where the straps crossed the pin itself, so it missed
straps that stop just short of the edge. The pins now keep clear of every strap within 20 um of their
edge. The 91 "port not drawn" markers were the M9 supply pins, whose shapes kept the straps' first length
9 nm past the die after the straps had been cut back to it; the pins are now cut back the same way.

The router left no marker in T15 (T14b: 235), in 82 s. Global-route overflow fell to 34 tracks on 34
gcell edges (T14b: 5,483 tracks).

Repair on the routed layout
---------------------------

A new stage repairs the routed design against its own extraction, first in func and then, for hold only,
in shift. In T15 the extracted layout before this stage already met setup (+32.3 ps at SS), but hold at FF
was +1.7 ps against the 10 ps margin that the flow keeps for flat timing, 57 pins missed the slew limit
(all on nets of 56 to 233 um that cross a slice or run along the spine's edge, a third of them driven by a
slice output), and shift hold missed by 4.6 ps.

The first try ran the design repair over the whole extracted layout. It took 7,439 buffers into 7,089
nets, because it also sharpens the edges of some 5,600 nets into or over the slices, which no limit asks
for, and the router's fifteen minutes ended with 350 markers and open nets. Inside the routed-timing
repair, the same design repair lost 210 ps of setup in its round (-180.5 ps), and the round was taken back.
The stage now holds every net and cell except the 57 nets that miss a limit, runs the design repair on
those alone, routes them again and extracts. Setup and hold are then repaired in rounds that route,
extract and are taken back when they lose, with the design repair left out.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
   * - routed, extracted
     - +32.3
     - +1.7 (shift -4.6)
     - 57
   * - slew repair of 57 nets (61 cells resized, 127 buffers in 90 nets)
     - +32.2
     - +1.7
     - 0
   * - routed-timing repair, func (one round kept)
     - +32.2
     - +10.3
     - 0
   * - routed-timing repair, shift (one round kept)
     - +376.8 (shift)
     - +10.3 (shift)
     - 0
   * - final, filled and extracted
     - +32.2
     - +10.3
     - 0

T15's final layout has 61,755 logic cells, 8,624 flops and 791 clock cells on 10,041 um2 of standard
cells, 13.6% of the top's rows.

Sign-off of T15
---------------

The whole sign-off run of T15 (``signoff run signoff/phe_top.toml -j 4``, 22:57 to 00:59) was stopped
during DRC, after 39 of its 500 windows, to run the layout below. Up to then it gave:

.. code-block:: text

   PASS  size, design, bench, coverage, mutants (28 of 30, 17 of 20)
   PASS  equiv, rtl, antenna (the kit has no rules), grid, placement, macros, power, electrical,
         parasitics, corners          (their pending rows had to go)
   OPEN  structure    fail unread_input: 24 unread inputs ...: reg_wdata[10], reg_wdata[11] ...
   OPEN  gatesim      10 of 20 items passed
         fail synth/test=idle: fails from seed2, seed3: ... ERROR cycle 2: reg_ack rose while mrst_n is low
   OPEN  crossings    fail unlisted/func: 5173 crossings with no [[crossing]] entry
   OPEN  slack        35 of 36 items passed
         fail hold/shift/FF: -0.00136 ns (at least 0), snp_addr[217] to
         u_steer.g_lane[4].u_snp_queue.second_data[33]$_DFF_P_/D; 6 of 23044 endpoints miss

Setup in func at SS was +17.2 ps on ``u_slice_6 -> u_return_merge.arrival_beat[141]``, where the stage
had read +32.2 ps; hold at FF was +10.2 ps in func. No pin was over its slew or capacitance limit. The
structure, gatesim and crossing misses were mended in the sign-off configuration and the testbench (bits
31:8 of ``reg_wdata`` are unread by design; the bench judged ``reg_ack`` before the reset synchronizers
had acted; the register port's synchronizers, their qualified data and the resets got their entries).

T15d: shift hold first
----------------------

Sign-off and the project's flat timing read the input ports' hold in shift 10 to 15 ps below the stage
(the port budget counts from a reference register that each chooses a little differently), and setup 15
ps below it. T15d starts from T15's routed database and repairs hold in shift first with a 25 ps margin,
then limits, setup and hold in func with every hold buffer kept and setup aimed 25 ps above the clock. A
first order (func, then shift with 25 ps) lost func setup to -2.0 ps on ``dmd_valid[0]``, whose shift
hold buffers also delay it in func.

.. list-table::
   :header-rows: 1

   * - Step of T15d
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
   * - routed (T15), extracted
     - +32.3
     - +1.7 (shift -4.7)
     - 57
   * - shift hold, 25 ps (9,287 hold buffers)
     - -2.1 (func)
     - +27.6 (shift)
     - 59
   * - func: 59 nets, then setup and hold
     - +25.8
     - +27.6
     - 0
   * - final, filled and extracted
     - +25.8
     - +27.6
     - 0

Flat timing (``make flat-timing``) passes on T15d: setup +29.2 ps at SS in func, hold +9.4 ps at FF in
func and shift (T15: -2.7 ps at FF in shift on 17 endpoints). The shift margin applies to every shift
path, scan paths included, and took the top from 61,755 to 70,303 logic cells; only the input ports'
paths needed it, which is left for the next layout.

Sign-off of T15d
----------------

The whole run on T15d (``signoff run signoff/phe_top.toml --record -j 12``, from 01:02) reported, up to
03:20:

.. code-block:: text

   PASS  size, design, structure (7 of 7), bench, coverage, equiv, rtl
   PASS  gatesim      20 of 20 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, slack (36 of 36), corners, power, placement
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row phe_top:lvs: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row phe_top:drc: remove the row
         note: 285546 markers lie in 13 rules that stock blocks break too, and are not judged

Slack by mode and corner, as sign-off read it (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Setup TT
     - Hold TT
   * - func
     - +0.0154
     - +0.0390
     - +0.2674
     - +0.0267
     - +0.1905
     - +0.0385
   * - shift
     - +0.3887
     - +0.0190
     - +0.7554
     - +0.0142
     - -
     - -

The worst setup path is still ``u_slice_6 -> u_return_merge.arrival_beat[141]``, sign-off reading it
about 10 ps below the flow's extraction. The run reads its list of open items once, at its start, so the
rows that stood then for drc and lvs fail those checks although nothing else in them failed; this run
cannot give SIGNOFF PASS, and a further whole run with the emptied list is needed.

The run was stopped before it ended, so routing, IR, clocks, sdc, constrained, exceptions and levels
were not reported.

Routing check of T15d (R1)
--------------------------

The stopped run had checked three of the die's strips for its routing check, and its reports held 188
marks (end-of-line keep-out and spacing, corner spacing, metal spacing and minimum width on M1 to M7),
where the router's own check of the same layout finds none. Run R1 looked into the difference on
T15d's DEF (``build/phe_top/final/phe_top.def`` of ``9e82373``), with OpenROAD's ``drt::check_drc``
over the whole die in one OpenROAD session per grid, the technology, cell and slice LEFs, and the gcell
grid set before the check (``odb::dbGCellGrid``, ``addGridPatternX`` and ``addGridPatternY`` from the
die's corner):

.. list-table::
   :header-rows: 1

   * - Layout
     - Gcell step (um)
     - Marks
     - Marks within 0.5 um of a mark at 2.428 um
   * - top T15d
     - 2.428 (sign-off's grid for this die)
     - 284
     - (all)
   * - top T15d
     - 0.57 (the router's grid, as written in the DEF)
     - 881
     - 0
   * - top T15d
     - 3.0
     - 138
     - not compared
   * - slice S12
     - 0.57
     - 340
     - (sign-off's routing check gave none)
   * - top T15d, the router's checker over one window
     - one window
     - 0
     -

Only 3 of the 154 nets marked at 2.428 um are among the 401 marked at 0.57 um. The marks lie in rows and
columns (82 at y = 320.904 to 320.922 um, 73 at y = 290.916 to 290.952 um, 13 minimum-width marks on
M5 at y = 116.959 um), and each names one net or a pair. Two were read in the DEF:

- ``_10900_``, minimum width on M5 at (53.808, 116.959) to (53.832, 116.972) um: the mark is exactly
  the router's patch ``RECT ( -12 15 12 28 )`` above a VIA56 at (53.820, 116.944). The via's M5 shape
  reaches y = 116.971, so the patch overlaps it and the metal is one 24 nm wide bar.
- ``_32803_``, end-of-line spacing on M2 at (17.861, 320.904) to (17.887, 320.922) um: the mark is the
  gap between the M2 shapes of a VIA12 at x = 17.847 and a VIA23 at x = 17.901, which the net's own M2
  wire from x = 17.847 to 17.901 on the same track fills.

A mark that moves with the checker's windows while the metal stays put is the checker's. Sign-off's
routing check says as much (``signoff help layout``: a bare ``drt::check_drc`` reports false marks at its
tiles' edges, and the check leaves them out), and the whole run checks the die a second time on tiles of
another size after the first pass. A row for routing as a fault of the checker was therefore written in
error and withdrawn before the second whole run on T15d; the first whole run still read it (see below).
A ``make route-check`` target kept the router's whole-die reading of both levels for a while after this
run. It ran the same checker that sign-off's routing check runs, so it was taken out of ``make checks``
and of the repository; this record stays as the diagnosis of the marks.

An OpenROAD detailed route over the routed DEF, given the router's guides, was also tried as a repair. It assigned
tracks to every net again and stopped in its first iteration on pins without access points (DRT-1231), so
it was given up.

Whole runs on T15d, second attempt
----------------------------------

Two more whole runs of ``signoff run signoff/phe_top.toml --record`` were started on the unchanged
layout of T15d, and neither reached its verdict:

- The first (``-j 12``, 05:35 to 09:00, with the routing row above in its list) reported 20 checks
  passed and none failed: lock, size, structure, design, bench (14 of 14), coverage, equiv,
  gatesim (20 of 20), crossings (8 of 8), rtl, mutants, grid, placement, lvs, electrical (13 of 13),
  parasitics, slack (36 of 36), corners, drc and macros (7 of 7); rebuilt, frozen and antenna were
  not applicable. Its routing check had finished both of its passes (tiles of 17 and 21.3 um) when it
  was stopped, but had not printed a result. It was stopped because its list still held the routing
  row, and two whole runs left 8 GB of memory free.
- The second (``-j 10``, from 07:57, with an empty list) had passed lock, design, size, structure,
  bench, coverage, equiv, gatesim (20 of 20), rtl, placement, mutants, grid and lvs when it was
  stopped at 08:58. Its two constraint audits, which run one after the other for about an hour each
  after every corner's timing, had not begun, so it could not end in the time left.

Run R2 then started the checks that no whole run had reported, on the same layout, with the testbench
of ``d8d8cab`` (``--only routing,ir,clocks,levels,power,sdc,constrained,exceptions -j 14``, from 08:58).
Sign-off ran its six timing sessions one after another, about 9 minutes each, and then the strips of its
routing check; at 10:11 it had reported no check, and it was stopped. A whole run of the top therefore
takes about four hours on this machine, most of it in timing sessions that run one at a time.

Run T16: T15d rebuilt, and its whole sign-off run
-------------------------------------------------

With no build folder left from the earlier runs, ``make slice-final slice-views`` and then ``make top-final``
rebuilt both levels from a clean checkout of ``8b9a7dc`` (four threads a stage; the top took 25 minutes
from synthesis to GDS on this machine). The top's stage figures equal T15d's: 35,777 synthesized cells,
setup +25.8 ps at SS and hold +27.6 ps at FF in the flow's final report, 10,720.6 um2 of cells and 70,303
logic cells. ``make checks power-ratios ir-map`` on it gave T15d's figures again (flat setup +29.2 ps,
flat hold +9.4 ps, SLVT 13.0% at the top, idle 4.8% and quarter 31.6% of full load, IR 1.18% and 1.41%).

The whole run (``signoff run signoff/phe_top.toml --record -j 12``, 12:32 to 17:04, after the slice's
whole run S13 had passed) is the first on the top to reach its verdict:

.. code-block:: text

   PASS  lock, size, design, structure (7 of 7), bench (15 of 15), equiv, coverage, rtl, mutants
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement, power (314.2 mW), grid, lvs, electrical (13 of 13), parasitics, corners, drc, macros
   PASS  slack        36 of 36 items passed
   ERROR sdc          0 of 1 items passed, 14496 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions, clocks, constrained: the same time-out
   FAIL  ir           0 of 2 items passed, 15621 s
         fail drop/VDD: 3.3284 % (at most 1.8), 23.3 mV at u_slice_7 (184.059, 55.707)
         fail drop/VSS: 2.5744 % (at most 1.8), 18 mV at u_slice_6 (57.483, 56.673)
   PASS  routing      6 of 6 items passed (0 rule violations, 0 opens of 85140 nets, 0 shorts)
   PASS  levels       phe_slice: build/signoff/phe_slice/report.json says PASS
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL phe_top (not signed off): 24 passed; failed: ir, clocks, sdc, constrained, exceptions;
         not applicable: frozen, antenna, rebuilt, faults, record

Its slack by mode and corner equals the T15d run's above (setup +15.4 ps at SS in func, hold +26.7 ps at
FF in func and +14.2 ps in shift). Its 25 figures are in ``runs/signoff.csv``.

The constraint audit
~~~~~~~~~~~~~~~~~~~~

Sign-off audits the constraints once for each mode, one after the other, with a single thread (func from
14:33, shift from 15:34). Each was stopped at the tool's time-out of one hour, and the four checks that
read the audit (sdc, exceptions, clocks, constrained) failed on it. The same checks pass on the
synthesized netlist in CI's early run. The top's configuration now sets ``patience = 3``, which triples
every tool's time-out, as sign-off's message says; the four rows stand in ``signoff/pending`` until a run
with it reports.

The IR drop
~~~~~~~~~~~

Sign-off's drop map (``ir/VDD.voltage.csv``) holds each slice as one terminal at its centre that draws
the slice's whole power from its own run (32.0 mW). The drop there was 17.1 to 23.3 mV on VDD, worst at
slices 6 and 7 in the south-west rows, and the cells of the top's own rows dropped about 10 mV. The
largest currents in ``ir/VDD.current.csv`` were 6 to 9 mA in single M9 segments beside the feed points:
each bump fed its straps at one point a strap, on the bump's centre line, so every bump's current entered
the thin M9 (0.4 ohm a square in sign-off) at two or three points. That is not the specification's model,
which takes each bump as feed points on its net's M9 straps under a 20 um pad. ``scripts/bump_sources.py``
now writes points 2 um apart along each strap that a 20 um pad covers (748 for VDD and 792 for VSS,
against 86 and 84), and the configuration's list was written again by it. The project's own map
(``make ir-map``, which reads the slice's drop from the slice's run and adds it) still takes 25 um bumps,
each joining its straps over the pad's whole area, and read 1.18% and 1.41% at 1.25 times full load.

Run R3: the IR check alone with the 20 um pads
----------------------------------------------

``signoff run signoff/phe_top.toml --only ir -j 4 --out build/signoff/phe_top.ir`` on T16's layout, with
the sources of ``365db58`` (748 VDD and 792 VSS feed points), 18:10 to 18:54 on 2026-12-21:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2648 s
         fail drop/VDD: 2.1463 % (at most 1.8), 15 mV at u_slice_6 (57.483, 55.707)
         fail drop/VSS: 1.8047 % (at most 1.8), 12.6 mV at u_slice_6 (57.483, 56.673)

The pads took the worst drop from 23.3 to 15.0 mV. The worst terminals are now the three slices of the
west column (6, 0 and 4, 14.2 to 15.0 mV); the others read 10.8 to 11.7 mV. Sign-off draws a slice's
current on its M6 pins along the slice's centre line, about 1.1 mA on each of its 41 VDD straps; the
largest currents within 30 um of slice 6's terminal ran in M8 (up to 4.4 mA a segment) and M9 (up to
2.9 mA), the straps of each net 10.8 um apart.

The top's fill (T17)
--------------------

The top's cells take about 15% of its rows, and the kit's one- and two-site fillers took 2,177,574
instances in the gaps, two thirds of the database: 595 MB as sign-off reads it from the DEF, against
191 MB without fill. Sign-off sizes each session's memory by that database, which on this machine let one
session run at a time: T16 ran its 20 timing, power, grid, IR and routing sessions one after the other,
and by the audits' progress in T16 a whole run would have lasted about six hours.

A new stage (``flow/top/fill.tcl``, after the routed-layout repair) fills the gaps widest cell first, with
decap cells of 4 to 22 sites before the fillers, and runs the router's check on them: a decap cell near any
marker gives way to fillers (there were none). With every decap cell in, the extraction gave four pins
over the 320 ps slew limit at SS, by up to 6.7 ps: a decap cell's metal 1 couples to a wire on M1 or M2
over it. The stage therefore lists the nets of every pin over 90% of that limit (71),
``scripts/decap_clearance.py`` names the decap cells under their wires on M1 and M2 (5,410 of 224,189), and
the finishing stage puts fillers in their place. T17 is T16's routed layout so filled: 348,967 fill
instances, about 180 MB as sign-off reads it, no router marker, no slew or capacitance violation, setup
+25.4 ps at SS and hold +27.7 ps at FF in the flow's final report (T16: +25.8 and +27.6). Sign-off now
ran six timing sessions side by side.

The denser mesh (T18) and run R4
--------------------------------

M8 and M9 carry no signal. The kit allows straps of at most 2 um there, so the mesh got more straps: a
strap of the other net 2.7 um beside each one, for a 1.6 um strap of each net every 5.4 um. Drawn by the
floorplan's grid (``pdn.tcl``), that moved the placer's result: the rebuilt top read setup -297 ps at
global route (``scan_in[28]`` to slice 7, and slice 6 to the return merge at -169 ps), against -70.5 ps
on T15d's placement, and was stopped there. The fill stage now draws the extra straps on the routed layout
instead, with the grid's own via arrays at every whole crossing of one net's straps on M7 to M9: 181 straps
and 12,598 via arrays on T16's layout. The router's check found no marker. The coupling of the new M8
straps to the M7 wires under them took the flow's final setup to +22.9 ps at SS (hold +27.7 ps at FF), and
75 nets near the slew limit gave 5,504 decap cells back to fillers. That layout is T18.

``scripts/bump_sources.py`` wrote the sources again from T18's DEF: 1,551 VDD and 1,496 VSS feed points,
as the pads now cover more straps. Run R4, the IR check alone on it (from a second checkout of ``5d152fd``
with its own build folder, 19:02 to 19:39):

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2198 s
         fail pending/*: nothing fails under the pending row phe_top:ir: remove the row
   (report.json)  pass drop/VDD: 1.3801 % (at most 1.8), 9.66 mV at u_slice_6 (57.483, 55.707)
                  pass drop/VSS: 1.0427 % (at most 1.8), 7.3 mV at u_slice_6 (57.483, 56.673)

That run still had R3's pending row, which sign-off rightly failed as stale; the row is gone from
``signoff/pending`` since ``5d152fd``.

Run T17: whole sign-off of the filled layout
--------------------------------------------

``signoff run signoff/phe_top.toml --record -j 12`` on T17, from ``6ebb55b`` (R3's pending row for the IR
drop, no row for the audit's checks), 18:58 to 21:08 on 2026-12-21, beside run R4 and the first start of
T18 for part of the time. With the smaller database sign-off ran up to six timing, power and grid sessions
at once, and the two constraint audits side by side:

.. code-block:: text

   PASS  lock, size, design, structure, bench (15 of 15), placement, coverage, equiv, crossings (8 of 8)
   PASS  grid, gatesim (22 of 22), macros, rtl, parasitics, electrical (13 of 13), power, corners, mutants
   PASS  slack        36 of 36 items passed, 1168 s
   PASS  lvs          7 of 7 items passed, 2039 s
   OPEN  ir           0 of 2 items passed, 2122 s
         fail drop/VDD: 2.1463 % (at most 1.8), 15 mV at u_slice_6 (57.483, 55.707) [open: ... run R3 ...]
         fail drop/VSS: 1.8047 % (at most 1.8), 12.6 mV at u_slice_6 (57.483, 56.673) [open: ... run R3 ...]
   PASS  routing      6 of 6 items passed, 3084 s
   PASS  drc          3 of 3 items passed, 6210 s
   PASS  exceptions   3 of 3 items passed, 7741 s
   PASS  clocks       16 of 16 items passed, 7742 s
   PASS  constrained  19 of 19 items passed, 7742 s
   PASS  sdc          23 of 23 items passed, 7747 s
   PASS  levels, goals (6 of 6)
   SIGNOFF OPEN phe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
         faults, record

It is the top's first whole run with every check judged. The audits finished in about 2 hours 5 minutes
each, within the tripled time-out. Sign-off's slack equals T16's (setup +15.4 ps at SS in func on
``u_slice_6/ret_bus_data[141]`` to ``u_return_merge.arrival_beat[141]``, hold +26.7 ps at FF in func and
+14.2 ps in shift), so its extraction did not see the decap cells' coupling that the flow's did. The clocks
check read every port register within 23.6 ps of ``mclk``'s mean arrival at SS (55.6 ps allowed) and
32.5 ps of clock slew at TT (60 ps allowed). Its 29 figures are in ``runs/signoff.csv``.

Run T18: whole sign-off of the layout with the denser mesh
----------------------------------------------------------

``signoff run signoff/phe_top.toml --record -j 14`` on T18, from a second checkout of ``5d152fd`` whose
build folder holds T18's layout (the DEF equal, byte for byte, to the one ``make top-final`` rebuilt in
the main checkout afterwards) and links to the main checkout's slice. A first start at 19:41 with ``-j 6``
was stopped at 20:36: beside T17, six jobs would have taken the DRC windows about four hours; its slack,
electrical, power and IR checks had passed. The second start ran from 20:36 to 22:33 on 2026-12-21, beside
the end of T17 (its sign-off process was held for 50 seconds at 20:50 while memory was short):

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench (15 of 15), coverage, equiv, crossings (8 of 8)
   PASS  gatesim (22 of 22), rtl, grid, macros, power (314.4 mW), mutants, electrical (13 of 13), parasitics
   PASS  slack        36 of 36 items passed, 1406 s
   PASS  corners      11 of 11 items passed, 1418 s
   PASS  lvs          7 of 7 items passed, 2294 s
   PASS  ir           2 of 2 items passed, 2401 s
         drop/VDD 1.3801 % (at most 1.8), 9.66 mV at u_slice_6 (57.483, 55.707)
         drop/VSS 1.0427 % (at most 1.8), 7.3 mV at u_slice_6 (57.483, 56.673)
   PASS  routing      6 of 6 items passed, 3489 s
   PASS  drc          3 of 3 items passed, 5234 s
   PASS  exceptions, clocks (16 of 16), constrained (19 of 19), sdc (23 of 23), levels, goals (6 of 6)
   N/A   frozen, antenna, rebuilt, faults, record (29 figures written to runs/signoff.csv)
   SIGNOFF PASS phe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack as sign-off read it: setup +12.5 ps at SS in func (``u_slice_6/ret_bus_data[141]`` to
``u_return_merge.arrival_beat[141]``; T17: +15.4 ps, the difference being the new M8 straps' coupling to
the M7 wires under them), hold +26.7 ps at FF in func and +16.3 ps at FF in shift
(``mc_rd_data[62]`` to ``u_read_fanout.capture_q[62]``). Clock skew 40.5 ps, port registers within
22.9 ps of the mean arrival, clock slew 32.5 ps at TT. The project's own checks ran on the same layout,
rebuilt in the main checkout from ``5d152fd`` (``make checks power-ratios ir-map`` at ``06b9b68``): flat
setup +20.8 ps at SS and hold +9.4 ps at FF, SLVT 13.0% at the top and 11.2% over the block, idle 4.8% and
quarter 31.7% of 110.9 mW, and the IR map at 1.25 times full load 1.08% on VDD and 1.18% on VSS with
20 um bumps.
