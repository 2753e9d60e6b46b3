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

Detailed route
--------------

The router ran to its own stop (``DETAILED_ROUTE_END_ITERATION`` 64) on
7 threads and reached no violation after seven iterations, in 2 h 13 min:

.. code-block:: text

   5653 1232 947 32 1 1 0

The post-route ECO stage then kept 43 threshold-voltage swaps. Its first
version wrote the database after extracting it, and extraction drops the
router's patches: sign-off's routing check on that database found 16,893
markers (10,796 of them minimum area on M2, the rest minimum area on M3 to
M6 and corner spacing). That sign-off run was stopped, the router's own
database was restored as the routed database of both levels, without the
swaps, and the final stage ran again. The stage now applies the swaps to
the router's own database and writes it before any extraction (see the
ECO record). With the router's database, sign-off's routing check is clean
on the top.

Sign-off and flat timing
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2, flat-2
     - top-signoff-3, flat-3
   * - Router markers, routing check
     - 877
     - 0, clean
   * - DRC, LVS
     - 109 deck markers (top-drc-1), 79 shorts
     - clean on 601 of 3,002 windows, clean
   * - Top setup at SS
     - -53.0 ps (reset to the range bounds)
     - -82.3 ps (write data to the south-west bank's pins)
   * - Top hold, shift at SS and func at FF
     - -110.0 ps, -48.5 ps
     - -131.4 ps, -90.8 ps
   * - Top slew pins at SS
     - 176, worst 577 ps
     - 134, worst 512 ps
   * - Flat setup at SS, func
     - -210.0 ps
     - -311.6 ps
   * - Flat shift setup at SS
     - -284.4 ps
     - +50.5 ps
   * - Flat insertion, skew
     - 635.4 ps, 170.9 ps
     - 628.8 ps, 220.5 ps
   * - Bank input budget, worst of four
     - 640.2 ps
     - 770.4 ps (``in_wr_data``)

The data-flow placement cleared the routing, and the key now reaches the
north banks in 642 to 669 ps against 614 to 640 ps before. The write data
broadcast got worse: each of its registers at the centre drives the pins
of all four banks through one INVx4 and about 370 um of wire, and flat
timing reads 1.14 ns of slew at the far bank's first buffer:

.. code-block:: text

     Cap   Slew  Delay   Time   Description
    21.8  282.5  168.0  768.0 ^ u_ingress.write_data[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    76.2  186.0  118.9  912.9 v _11275_/Y (INVx4_ASAP7_75t_R)
         1136.2  369.9 1282.7 v u_bank_sw/hold15349/A (BUFx2_ASAP7_75t_R)
                       -311.6   slack (VIOLATED)

The top's own timing sees the bank pin as a Liberty pin of a few fF, so
its repair left the net alone. The broadcast needs a buffer tree of its own
per bank, or the bank's pins a transition limit that the repair honours.
The earliest flat register is now a default action register of the
best-of-four (408.3 ps), which the placement moved to the centre.

top-signoff-3 ran whole, DRC included, in 75 minutes on 9 workers
(``patience = 4``). Its verdict lists routing, DRC, LVS and record as
failed only because ``signoff/pending`` still held their rows
(``nothing fails under the pending row ... remove the row``), and levels
because the banks' own run (bank-signoff-3) does not pass. The static drop
is 0.78% on VDD and 0.68% on VSS, and 0.15% and 0.22% on the sensor's
rails, against 1.2%.
