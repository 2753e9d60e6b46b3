Ninth pass: hold against the routed bank, larger gates for the flattened groups
================================================================================

This pass started from the eighth pass's top (top-route-9 and top-signoff-9,
commit 50604ff, on release-1's bank). It took up the top's hold at FF, its
shift hold at the AXI ports, the range checkers' clock pin slew and the pins
over the slew limit, and tried a wire length cut in the bank's repair after
global routing. Every run below used 8 threads for the top and 6 for the
bank, on the same machine.

Top: what changed (top-route-10, commit c1d1166)
------------------------------------------------

Each change has its cause in top-signoff-9:

- The repair after global routing timed the banks with the views from the
  bank's clock tree stage, met hold at FF by 7.5 ps, and sign-off, with the
  routed bank's views, read the bank stations' key registers into the north
  banks' key pins 29.5 ps short. The routed bank's view asks up to 12 ps
  more hold at some key pins (``in_key[76]`` at FF: 165.4 and 177.3 ps in
  the routed view against 153.6 and 163.9 ps in the tree stage's). The
  repair's sessions now read the routed bank's views, with a 20 ps hold
  margin instead of 10 (the key ports' paths into the E0 registers were met
  at global route and missed by up to 11.8 ps at FF after routing), and a
  last setup session at SS follows the hold sessions.
- The range checkers' gates, which drive their 8 registers without a tree
  since the eighth pass, were ICGx1 cells: 76.9 ps of clock pin slew at TT
  on 276 pins against 60 ps. Every flattened gate is now an ICGx4 (the
  kit's table: about 30 ps at 11.5 fF, where the ICGx1 gives 103 ps).
- ``axi_wdata`` missed shift hold at the AXI row words by 20.9 ps at SS:
  the row words took their clock through their byte gate and two levels of
  buffers, 143 ps after the core registers' mean, where the shift budget of
  the AXI ports starts. The 32 byte gates are flattened the same way.
- The 7 pins over the slew limit lay at the far end of repair repeaters'
  nets from the range checkers' registers, 169 and 172 um long, which the
  repair after global routing had timed inside the limit. ``repair_design``
  there now cuts wires at 150 um.

The tree stage's hook reported:

.. code-block:: text

   top_cts: 112 small gated groups driven by their gates alone, each gate an ICGx4
   top_cts: 73 of 81 spine clock gates moved, core registers at 619.9 ps, gated groups now 602.9 to 678.2 ps

(top-route-9: 80 groups, gated groups 584.9 to 733.2 ps.) The repair after
global routing:

.. code-block:: text

   top_grt_repair: slow corner, setup repair, hold -35.0 -> -34.5 ps, setup 3.4 -> 3.4 ps
   top_grt_repair: fast corner, hold repair, hold -75.8 -> 19.1 ps, setup 223.6 -> 223.6 ps
   top_grt_repair: slow corner, hold repair, hold 6.1 -> 20.1 ps, setup 2.9 -> 2.9 ps
   top_grt_repair: slow corner, setup repair, hold 20.1 -> 20.1 ps, setup 2.9 -> 2.9 ps

The fast corner's session inserted 1,002 hold buffers and the slow one 22,
where top-route-9's inserted 3,622; the first setup session cut 33 long
wires with 40 buffers. Global routing had no overflow. The router converged
in 9 iterations (11,290, 2,902, 2,180, 299, 152, 34, 22, 22, 0), and the
post-route ECO kept 111 swaps:

.. code-block:: text

   route_eco: slow corner, worst setup     -67.7 ps before,       0.9 ps after
   route_eco: fast corner, worst hold        1.5 ps before,       1.5 ps after
   route_eco: slew, 1 swaps on the drivers of 1 nets, pins over the limit 1 -> 0, as timed in this session

(top-route-9's ECO: hold -42.8 ps at FF, 7 pins over the slew limit.)

top-signoff-10 and top-signoff-11
---------------------------------

``signoff run`` whole on top-route-10 (commit c1d1166, release-1's bank).
top-signoff-10, without ``--record``, ended SIGNOFF FAIL on the record check
(cell area and hold against top-signoff-9's recorded figures) and on the
pending row for the top's electrical item, under which nothing failed any
more. With that row taken out and the bank signed off again at this commit
(bank-signoff-15, below), top-signoff-11 ran with ``--record`` on the same
database and ends SIGNOFF OPEN on DRC, slack, clocks and levels, with the
same figures:

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-9
     - top-signoff-11
   * - setup at SS
     - +1.6 ps
     - +0.9 ps
   * - func hold
     - -0.7 ps at TT, -29.5 ps at FF (61 endpoints)
     - met: +12.2 ps at SS, +6.0 ps at TT, +1.5 ps at FF
   * - shift hold
     - -20.9 ps at SS, -21.6 ps at TT, -29.5 ps at FF
     - -3.7 ps at SS, -5.8 ps at TT, -6.8 ps at FF (``axi_wdata[27]`` to
       the AXI row words; 6, 10 and 16 endpoints)
   * - port register skew
     - 46.3 ps at SS (66 of 156 over)
     - met: 20.7 ps at SS, 15.2 ps at TT, 16.7 ps at FF
   * - clock pin slew at TT
     - 76.9 ps on 276 pins
     - 62.3 ps on 4 pins (``u_sense_if.reading[2]`` and three more)
   * - pins over the slew limit
     - 7 at SS, worst 359 ps
     - none; worst 319.3 ps at SS
   * - static IR drop, VDD and VSS
     - 1.09%, 0.69%
     - 1.05%, 0.78%
   * - DRC
     - 2 M4.S.1 markers
     - the same 2 markers (the bank's)
   * - cells, power
     - 2,939 um2, 644.3 mW
     - 2,710 um2, 644.1 mW

The shift miss is what is left of the AXI row words' lateness: sign-off
read them 47 ps after the shift clock's mean at SS (``g_row_word[5]``). The
clock balance's test clock tap for the AXI mux had found no tap within 12 ps
of the core mean and took the nearest, 41.4 ps late:

.. code-block:: text

   top_clock_balance: u_axi_clock_mux.u_mux A1 from clknet_leaf_61_clk_core to clknet_1_1_1_clk_core (61 nets within 80 um) and 0 buffers, 394 registers in shift at 744.3 ps before, 581.8 ps after, core registers at 540.4 ps

The clock pin slew miss is on one leaf of ``clk_sense``'s tree, a BUFx12 at
(414.6, 247.1) um driving 13 of the sensor interface's registers from y 206
to 288 um.

Flat across both levels (flat-9) and the E9 capture registers
--------------------------------------------------------------

``make flat-timing`` on top-signoff-11's and bank-signoff-15's layouts and
parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - flat-8 (top-signoff-9)
     - flat-9 (top-signoff-11)
   * - func setup at SS
     - -17.3 ps, TNS -33.3 ps
     - -13.8 ps (``core_reset_n`` to ``u_bank_sw``'s ``enable_q[255]``),
       TNS -137.2 ps
   * - func hold
     - -2.3 ps at SS, met at TT, -34.9 ps at FF
     - -63.3 ps at SS, -45.0 ps at TT, -35.2 ps at FF (bank result pins to
       the E9 registers)
   * - shift
     - setup +412.8 ps; hold -6.9 ps at SS, -34.9 ps at FF
     - setup +337.4 ps; hold -63.3 ps at SS, -35.2 ps at FF
   * - insertion, skew at SS
     - 635.7 ps, 184.5 ps
     - 706.4 ps at ``u_select.e9_action[16]``, 255.7 ps
   * - bank input budgets
     - met, 444 to 504 ps
     - ``u_bank_sw``'s ``rst_n`` 532.0 ps against 520 ps; the other three
       banks met (499.5 to 512.7 ps)
   * - bank output budgets
     - met
     - met, 442.1 to 485.7 ps
   * - clock arrivals at SS
     - bank pins 225.2 to 253.5 ps, bank trees 267.1 to 273.9 ps, spine
       474.3 ps
     - bank pins 225.0 to 243.3 ps, bank trees 268.2 to 273.8 ps, spine
       528.7 ps
   * - sensor pins
     - met
     - met (hold +164.1 ps at SS, +17.8 ps at FF)

The top's own sign-off reads the E9 registers' hold met (+12.2 ps at SS)
and their setup +85.1 ps, where the flat check reads hold -63.3 ps on the
same path:

.. code-block:: text

   flat-9, SS:            u_bank_sw/out_priority[4]$_DFF_P_/CLK 464.2 ps, data at the E9 register 643.2 ps, E9 clock 692.4 ps, slack -63.3 ps
   top-signoff-11, SS:    u_bank_sw/clk_core 193.0 ps, view's arc to out_priority[4] 464.2 ps, data 718.7 ps, E9 clock 692.4 ps, slack +12.2 ps

The capture clock is the same in both. The bank's timing view puts its
result pin 77.5 ps later than the flat netlist does, in line with the
bank's registers' mean clock arrival: 330.9 ps after the pin in the bank's
own sign-off and views at SS, 268.2 to 273.8 ps in the flat check. The
clock balance aims the spine at the views' figure, and the E9 registers
hang 137.7 ps (``CAPTURE_SKEW`` 120 ps, five BUFx4) below a spine leaf, so
flat they stand about 228 ps after the banks' launching registers. With
the tree stage's bank views the repair after global routing had put 3,622
hold buffers in top-route-9, among them on these paths; with the routed
bank's views it put 1,024, and flat-8's -2.3 ps became -63.3 ps. Not yet
tried: finding where the bank's standalone clock arrival and the flat one
part (the bank's sign-off drives its clock pin from a BUFx4, as its
constraints give every input), and a capture skew taken from the flat
figures (two buffers, about 60 ps, would leave the view-timed setup near
+7 ps and the flat hold near +15 ps).

The next build (top-balance-p1, top-route-11)
---------------------------------------------

Two causes above are taken up in the clock balance and the shift-mode hold
stage, from top-route-10's tree stage:

- The clock balance splits each leaf of ``clk_sense``'s tree whose sinks
  lie more than 30 um from its buffer:

  .. code-block:: text

     top_clock_balance: clknet_1_0__leaf_sense_clk split, its farthest sink 33.2 um away, 8 sinks moved to clkbuf_1_0__f_sense_clk_split
     top_clock_balance: clknet_1_1__leaf_sense_clk split, its farthest sink 57.5 um away, 6 sinks moved to clkbuf_1_1__f_sense_clk_split

- A first probe (top-balance-p1) padded an early AXI test clock tap when
  the nearest one was late by more than 12 ps. It brought the AXI
  registers to 6.7 ps of the core mean in shift, and the shift-mode hold
  stage then stopped at -29.1 ps on ``clk_axi_out``, the forwarded clock's
  output hold, which its buffers cannot repair (2,000 buffers; top-route-10
  had +23.2 ps there at TT with the late tap). The tap choice is as before.
- The shift-mode hold stage now also repairs the paths from the AXI write
  data ports into the registers' data pins, from the ports alone (the
  registers' own paths into those pins keep their functional repair):

  .. code-block:: text

     top_scan_hold: hold repaired at 3143 scan inputs and at 315 data pins from the AXI write data ports, 7602 other data pins left to the functional repair
     top_scan_hold: shift hold -100.2 ps before, 12.3 ps after

  with 1,923 buffers (1,894 in top-route-10). An earlier try of OpenSTA's
  ``all_fanout`` failed (the command is not in OpenROAD); the stage walks
  the database from the ports instead.

At global route (top-route-11): setup +0.5 ps at SS, hold +15.2 ps at FF
and +31.2 ps at SS after the repair, no overflow. The router went 11,892,
2,810, 2,048, 262, 126, 40, 36, 28 and 28 markers in 9 iterations (8 threads,
beside other runs), and was stopped 18 minutes into the tenth, so that the
session's records could land; the fifth iteration's markers were metal
spacings at the range checkers' gated clock nets at the spine's south end,
where top-route-10 had converged in 9. top-route-11 is neither converged nor
signed off, and its two changes are untried at sign-off.

Bank: wires cut after global routing (bank-grt-w150, bank-route-11)
-------------------------------------------------------------------

bank-signoff-12's worst slew, 689 ps at ``place10447/A``, is at the end of
``net12488``, about 190 um from a repair repeater to its 8 loads. The flow's
repair after global routing takes no wire length, so the bank's global route
hook gave it one, in a folder of its own started from release-1's tree
stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Cut
     - Repair after global routing
     - Setup at global route
   * - release-1
     - none
     - 115 buffers on 90 nets
     - -53.6 ps
   * - bank-grt-w150
     - 150 um
     - 295 buffers on 261 nets (232 long wires)
     - -74.1 ps (``scan_out[0]``)
   * - bank-route-11
     - 180 um
     - 171 buffers on 143 nets (91 long wires)
     - -52.9 ps

The resizer warned that a cut below 178 um adds wire delay
(``RSZ-0065``), so bank-route-11 used 180 um and was routed: 16,709 ... 6
markers at the cap of 15 iterations; the ECO's sessions read setup -31.0 ps
at SS and hold -24.8 ps at FF (release-1: -30.2 and -36.7 ps). bank-signoff-14
(``signoff run`` whole, ``-D bank_work`` set to its folder) ends SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Item
     - bank-signoff-12 (release-1)
     - bank-signoff-14
   * - setup at SS
     - -30.2 ps, 78 endpoints
     - -31.0 ps, 80 endpoints
   * - hold at FF
     - -6.7 ps, 3 endpoints
     - -0.5 ps, 2 endpoints (``in_key[61]`` to ``key_q[61]``)
   * - pins over the slew limit at SS
     - 42, worst 689 ps (``place10447/A``)
     - 48, worst 704 ps (``place10447/A``)
   * - routing and LVS
     - 5 markers, no short; LVS clean
     - 6 markers with a short between VDD and ``net12015`` on M3 at
       (228.33, 101.25) um; LVS reports it
   * - port register skew at SS
     - 59.6 ps
     - 63.0 ps

The cut did not reach ``net12488``, whose estimated length stays under it,
and the route brought a short. The change is not kept: the bank's hook is
as before, and the bank of record stays release-1's. Its sign-off was run
again at this pass's commit with ``--record`` (bank-signoff-15), which
renews the bank's recorded figures (latency 12).

Own checks on top-route-10 (targets-9, scan-9, xcheck-8, xcheck-9, handoff-8)
-------------------------------------------------------------------------------

- ``make targets-check``: PASS, SLVT 8.0% of the cells, every channel,
  the sensor halo and M6 over the columns within their targets.
- ``make scan-shift-top`` first failed: ``Unknown module type:
  ICGx4_ASAP7_75t_R``. The kit's Liberty gives its clock gates a state
  table, which the cell models written from Liberty leave out, and
  tb/models held only the ICGx1. With an ICGx4 model beside it (the same
  pins and state table), ``SCAN SHIFT PASS: 20 chains`` (786 flops in the
  longest), 93 s. ``xcheck-gates`` failed and passed the same way:
  ``XCHECK PASS: 15 outputs known from cycle 40 to 680`` (xcheck-9).
- ``make xcheck-gates`` on top-signoff-9's and bank-signoff-12's netlists,
  before this pass's build: PASS (xcheck-8).
- ``make handoff``: ``handoff: PASS all 19 views in build/handoff read
  back`` (handoff-8).
