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
the second, then stopped because 68,439 nets still met in more places than further rounds could part.

By kind the markers were 117,449 shorts, 58,958 end-of-line keep-outs and 24,063 cut spacings; by layer 66,320
on M2, 37,199 on M6, 35,692 on M4 and 34,241 on M3. They lie in the spine between x = 160 and 360 um and y =
320 and 400 um, under the 924 north pins that come down over slices 1 and 2, where the steering logic is
packed (see the picture in the README: standard cells cover 12.9% of the top's rows, but the cells pile up
under those pins). The mclk tree reaches 302 to 616 ps, because the slices' clock pins must be reached about
290 ps early, and the demand port registers are clocked 157 ps after the mean arrival at the fast corner,
which gives the -69.7 ps of hold. Neither is fixed. 

Run T14 read T13's congestion report by 40 um square: the overflow sat under the north row at x = 200 to
320 um, y = 320 to 400 um (about 52,000 tracks), and T13's global route looked nearly clean only because
156 nets had given up their rules (83,704 tracks of overflow in all). T14 spreads the 920 hint and snoop pins
over the whole north row on M7, each lane together, places the top's cells at a density of 0.30 (0.55 before)
with one free site on each side, and sets global-route adjustments of 0.60 on M2, 0.45 on M3, 0.20 on M4 to
M6 and, in T14b, 0.05 on M7 over the slices. T14a left eight rd_data nets of slice 6 shorted together at the
mouth of the channel between slices 4 and 5, which extraction refused; T14b routed with no short between nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Router markers, passes 1 / 2 / 3 / 4 / 5 / end
   * - T13
     - 83,704
     - 313,613 / 241,003 / stopped
   * - T14a
     - 7,796
     - 10,256 / 5,205 / 4,021 / 788 / 633 / 247
   * - T14b
     - 5,483
     - 9,428 / 4,246 / 3,238 / 705 / 572 / 235

The 235 markers of T14b are 144 shorts and cut spacings where a north pin's access via lands in the north
slice's M6 obstruction (all at y = 491.78 to 491.94 um, T13 had the same kind), and 91 "port not drawn" on
the M9 supply ports. After extraction setup misses by 66.8 ps (TNS -491 ps), from slices 5, 6 and 7 into
the return merge's arrival register, and hold at the fast corner is +6.7 ps. A quick sign-off run
(``--only slack,electrical``) was stopped after the func corners, because each timing session took about
nine minutes: it read setup -69.9 ps at SS, hold +17.6 ps at SS and +6.3 ps at FF, and 59 slew violations,
worst on ``u_slice_7/snp_addr[30]`` (556 ps against 320), an input of slice 7 driven across slice 5 on M7.
Not yet tried: longer M7 pins so that their access vias land outside the slices' M6 obstruction, supply
ports drawn on the M9 strap metal, and a placement of the arrival register nearer the south-west slices.
