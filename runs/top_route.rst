Top placement repair and routing (T10 to T13)
=============================================

Run T9 missed by 250 ps at placement and overflowed 4,394 gcell edges. The placer had filled the notch arm
with buffers of slices 6 and 7 whose wires then ran along the 12 um channel, and the placement stage ran no
repair. From T10 the arm is an exclusive region with no members (its taps stay), placement is followed by
``repair_design`` and ``repair_timing``, signal wires are priced on M4 and M5, and the pin buffers of slices 6
and 7 sit in the spine's first row above their pins. With the RTL that captures ports into plain registers,
T11 met setup at placement (+77.0 ps) and after global routing (+51.0 ps), with 73 overflowing gcell edges.
Holding the crossing nets to M6 and M7 made the router detour them by 1.8 to 2.3 times and was dropped.

T13 added the top's scan chains, the clock trees, repair at both corners and detailed routing, on the
slice's S11 views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold at FF (ps)
   * - placement
     - +28.7 / 0
     - +13.0
   * - clock trees
     - -134.2 / -1,825
     - -36.7
   * - repair
     - +19.4 / 0
     - +9.8
   * - global route
     - -104.8 / -4,060
     - -69.7

Detailed routing was bounded at 15 minutes. It left 313,613 markers after the first pass and 241,003 after
the second, then stopped::

  DRT-9984: 68,439 nets met in far more places than rounds can part

By kind the markers were 117,449 shorts, 58,958 end-of-line keep-outs and 24,063 cut spacings; by layer 66,320
on M2, 37,199 on M6, 35,692 on M4 and 34,241 on M3. They lie in the spine between x = 160 and 360 um and y =
320 and 400 um, under the 924 north pins that come down over slices 1 and 2, where the steering logic is
packed (see the picture in the README: standard cells cover 12.9% of the top's rows, but the cells pile up
under those pins). The mclk tree reaches 302 to 616 ps, because the slices' clock pins must be reached about
290 ps early, and the demand port registers are clocked 157 ps after the mean arrival at the fast corner,
which gives the -69.7 ps of hold. Neither is fixed. The next attempt spreads the north pins over the whole
north edge, lowers the spine's placement density and keeps M2 and M3 from filling.
