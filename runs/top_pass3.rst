Top, third pass: the spine by its data flow
===========================================

The second pass packed the range checkers, their 80 clock gates and the
key registers into the lowest 20 um of the spine at 45% density. The
detailed router kept 877 markers there after four iterations, the deck
found 109, and LVS 79 shorts (top-signoff-2, top-drc-1). The key broadcast
registers sat wherever wire length left them, up to 300 um from the far
banks' key pins, and flat timing missed setup by 210 ps from
``u_ingress.search_key[75]`` to ``u_bank_nw/key_q[75]`` (flat-2).

Placement
---------

After global placement, ``flow/scripts/top_global_place.tcl`` now moves
each pipeline stage to where its data goes. The E0 key registers stay at
the key ports. The range checkers' compares and settings keep the order
that global placement gives them in a band just north of the E0 registers,
sized for 20% of the spine's area. The E1 registers that broadcast the key,
the range hits and the row writes to the four banks lie across the middle
channel, around the sensor, where the four banks' pin edges meet. The
best-of-four compare and its E9 registers lie just north of them, and the
result registers at the north ports.

.. code-block:: text

   top_global_place: key_inputs  106 cells from y 1.1 to 7.1 um
   top_global_place: checkers take 397.5 um2, 39.7 um of the spine at 20%
   top_global_place: checkers   2334 cells from y 9.1 to 48.8 um
   top_global_place: broadcast   395 cells from y 171.2 to 191.2 um
   top_global_place: select      365 cells from y 193.2 to 209.2 um
   top_global_place: results      44 cells from y 355.4 to 367.4 um

A first try spread the checkers evenly over the 160 um from the E0
registers to the broadcast band. Their compares then zigzagged, and the
placed setup slack was -591.9 ps before repair and -288.1 ps after it. Kept
compact at 20%, the placed design met setup (+0.28 ps after repair). The
run was stopped at its clock tree stage and restarted from global
placement.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Overflow
     - 0
     - 0
   * - Setup after repair (estimate)
     - -74.1 ps, ``u_select.e9_priority[1]``
     - -91.0 ps, ``u_select.e9_action[5]``
   * - Hold after repair (estimate)
     - -142.6 ps, ``axi_bvalid``
     - -113.8 ps, an AXI row word's scan input
   * - Violations after the first detailed-route iteration
     - 9,368
     - 5,653

AXI output hold in the flow
---------------------------

The hold repair after global routing stopped on the AXI outputs in both
passes. A scratch session on the clock tree database of this pass, with
the flow's two corners, shows why: the fast corner's hold check at
``axi_bresp[1]`` times the launching clock at the fast corner but the
forwarded clock ``clk_axi_out`` with the slow corner's delays.

.. code-block:: text

   Corner: fast
   launch  241.650  289.974 ^ u_axi_divider.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   capture 341.709  438.608 ^ u_axi_divider.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                   -222.256   slack (VIOLATED)

Sign-off times one corner a session and met these outputs' hold by
106.3 ps at FF (top-signoff-2). The flow's constraints now leave the AXI
outputs' hold to sign-off (``constraints/ember_pcl_flow.sdc``), so that the
repair goes on to the other endpoints. That change came after this pass
started and is not in its figures.
