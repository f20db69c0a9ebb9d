Steering timing (T2, T7, T9)
============================

The plan has demands and snoops steered in cycle 1 and captured by the slice input registers at the end of
that cycle. Placement of the top (T2) missed that by 605 ps. From the placement report::

  Startpoint: u_steer.dmd_waits[0][12]$_DFF_P_
  Endpoint: u_slice_6 (rising edge-triggered flip-flop clocked by mclk)
      865.6 ^ rebuffer19592/Y (BUFx4f_ASAP7_75t_SL)
     1595.4 ^ u_slice_6/snp_addr[12] (phe_slice)
     -605.2   slack (VIOLATED)

About 865 ps went to the steering decision (about 20 levels through the ordering tables) and 730 ps to the
wire across slice 4 to the far slice 6. A lane queue to lane queue path inside the steering also missed by
450 ps. The fix used the spare cycle that the plan keeps for a repeater stage: the steered requests are
registered in the spine and reach the slices one cycle later, every slice alike, so the first beat of an
uncontended hit comes in cycle 7 (limit 7) and a response in cycle 5. The steering decision now starts from
registered request bits.

T9 then missed by 250 ps on new paths, from the ports into the ordering state::

  snp_addr[21] (input port) -> u_steer.dmd_single[6]       -250.2
  dmd_addr[365] (input port) -> u_steer.dmd_waits[15][7]   -245.3
  u_slice_6 -> u_return_merge.out_beat[104]                -237.7

The snoop ports are on the north edge and the demand ports on the east edge, and the ordering update joined
them in the capture cycle. The capture cycle now registers the port and its 3-bit hash only; a request is
new for one cycle and its wait row comes from registered queue contents. The return merge ORs each side's
slices into one arrival register gated by the grant register. A placement trial of that RTL on the T9
floorplan met setup:

.. list-table::
   :header-rows: 1

   * - Path
     - T9 (ps)
     - Trial (ps)
   * - ports to steering
     - -250
     - +77
   * - slice 6 to the return merge
     - -238
     - +147
   * - output ports (ret_data)
     - not reported
     - +80
   * - steering loop
     - not reported
     - +95

The trial ran outside the main build and is repeated by the main flow in the next top run.
