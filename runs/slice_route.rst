Slice routing and hand-off views (S6 to S8)
===========================================

Runs S6 to S8 take the slice at 32 entries from placement through detailed placement, the clock tree,
setup and hold repair at the slow and fast corners, global and detailed routing, fill, GDS and views.
A run from a placed database takes about 2.5 minutes on four threads.

Register-file abstract (S6)
---------------------------

Detailed routing stopped at 331 markers after seven rounds, with the count no longer falling. Every marker
lay on the pin edge of the history register file (x = 61.50 to 61.60 um, M4, and 14 on M6 and V5), as
metal spacing to the macro's M4 obstruction and corner and end-of-line spacing to its supply bars. The
kit's abstract of ``fakeregfile_128x64`` starts its 96 nm supply bars 48 nm from the macro edge, 24 nm from
the pins, where wide metal needs 72 nm, while the ``fakeram7`` abstracts, which route clean, start theirs
96 nm in. The flow now makes a run-time copy of the abstract with the bars from 0.096 to 8.264 um and the
M4 obstruction over the whole macro (pins and size unchanged), and sign-off reads the same copy. Run S7
routed with no marker.

Port buffers (S8)
-----------------

A quick sign-off run on S7 (``--only slack,electrical``) passed slack (setup +27.8 ps, hold +9.3 ps, within
1 ps of the flow's own figures) and failed ``electrical`` on 14 inputs that meet logic with no buffer.
Detailed placement now puts a buffer on every port whose net reaches a cell other than a buffer or an
inverter (750 of them, in the port-register band), and the finish stage stops on any port that meets logic.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS slow (ps)
     - Hold slow / fast (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - S6
     - +16.6
     - +39.1 / +10.6
     - 0
     - 331
     - 3,717
   * - S7
     - +27.6
     - +36.3 / +8.7
     - 0
     - 0
     - 3,716
   * - S8
     - +25.4
     - +30.1 / +10.4
     - 0
     - 0
     - 3,740

The clock tree of S8 has 4,524 sinks and 245 buffers, with latency from 216.5 to 229.7 ps and 13.2 ps of
skew. The five macro clock pins hang on the nearest register leaf and arrive about 100 ps after the
registers, which helps the macros' 50 ps hold requirement. ASAP7's technology LEF has no antenna rules,
so the antenna check finds nothing by construction. Fill is plain filler cells without decap.
