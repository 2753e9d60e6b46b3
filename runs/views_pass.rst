Tenth pass: the bank views' driving cell, the balance and the capture skew from flat figures
=============================================================================================

This pass started from the ninth pass's records (top-signoff-11, flat-9,
commit 4b9b16d, on release-1's bank). It traced why the bank's views and
the flat netlist put the bank's clock 45 to 60 ps apart, corrected the
views, and rebuilt the top from its clock balance on them. Every top run
used 8 threads; the sign-off runs used 12.

The views' clock arrival (bank-views-16)
----------------------------------------

The flat check (flat-9) put each bank's registers 268.2 to 273.8 ps after
the first clock buffer behind its pin at SS, and the bank's views 330.9 ps
after the pin. Timing the routed bank alone in OpenSTA (its sign-off
netlist and SS extraction, its functional constraints) gave:

.. code-block:: text

   constraints as written (BUFx4 driving cell): registers 2067 mean 330.9 ps; first clock buffer input 45.2 ps; tree 285.7 ps
   after set_drive 0:                           registers 2067 mean 330.9 ps; first clock buffer input 45.2 ps; tree 285.7 ps
   set_driving_cell left out:                   registers 2067 mean 286.1 ps; first clock buffer input 11.1 ps; tree 275.0 ps

The views script read the constraints and then took the driving cell off
with ``set_drive 0``, which OpenSTA ignores while ``set_driving_cell``
stands, so each view counted a BUFx4 into the clock arrival and every
clock-to-output arc. Without it the bank's own tree (275.0 ps after its
first buffer) is within 1 to 7 ps of the flat figures. The views script now
makes ``set_driving_cell`` a no-op while it reads the constraints (commit
a4cf179), and the rebuilt views (bank-views-16, release-1's routed bank)
read:

.. list-table::
   :header-rows: 1

   * - Figure
     - views before
     - bank-views-16
   * - registers' mean arrival, SS, TT, FF
     - 330.9, 260.6, 223.2 ps
     - 286.1, 235.8, 207.4 ps
   * - ``out_hit`` clock-to-output at SS, least load
     - 546.6 ps
     - 501.7 ps
   * - ``in_key[0]`` setup and hold constraint at SS (rise)
     - -110.7 ps, 155.8 ps
     - -74.4 ps, 117.2 ps
   * - clock tree path at SS, min and max (rise)
     - 249.1 ps, 411.6 ps
     - 206.0 ps, 366.7 ps

A second view written without the constraints' derates had the same arcs,
so the model carries no derate of its own and the top's derates apply once.
The top's routed netlist of top-signoff-11, timed with each view (OpenSTA,
SS extraction), against flat-9 on the same path:

.. code-block:: text

   views before:     u_bank_sw/out_priority[4] 657.2 ps, E9 hold +12.2 ps, E9 setup +85.1 ps
   bank-views-16:    u_bank_sw/out_priority[4] 614.5 ps, E9 hold -30.5 ps, E9 setup +132.3 ps
   flat-9:           u_bank_sw/output433/Y 579.7 ps,   E9 hold -63.3 ps, E9 setup +144.2 ps

The 33 ps left between the view and flat at hold is the view's form: a
timing view gives each output one clock-to-output arc, the latest
register's, so the level above reads hold at the bank's outputs against a
later launch than the earliest register gives. The flat check stays the
guard for those paths.

The top rebuilt from its clock balance (top-route-12, commit a4cf179)
---------------------------------------------------------------------

top-route-12 started from top-route-11's tree stage database (commit
09ad3c0, built with the views before), so its placement and tree are
top-route-11's; a build from a clean checkout makes its own tree-stage
views without the driving cell and would differ from here on. The clock
balance took the corrected mean, no pin correlation and ``CAPTURE_SKEW``
50 ps (see the stage's settings):

.. code-block:: text

   top_clock_balance: spine core registers 121.6 ps after the banks' registers (bank's own tree 286.1 ps), chain of 10 buffers
   top_clock_balance: took out spine_clock_delay_6, spine core registers now 0.5 ps after the banks'
   top_clock_balance: E9 branches of 2 buffers, 59.6 ps later
   top_clock_balance: E9 registers at 566.2 ps, 59.8 ps after 506.3 ps
   top_clock_balance: bank registers at 511.1 ps, core registers at 515.9 ps, gated groups at 497.8 to 573.0 ps, AXI registers at 548.2 ps

(top-route-10: five chain buffers out, E9 at 667.3 ps, 137.7 ps after
529.6 ps.) The shift-mode hold stage and the repair after global routing:

.. code-block:: text

   top_scan_hold: shift hold -89.5 ps before, 4.7 ps after
   top_grt_repair: slow corner, setup repair, hold -33.5 -> -33.5 ps, setup 2.8 -> 0.4 ps
   top_grt_repair: fast corner, hold repair, hold -76.3 -> 19.1 ps, setup 232.2 -> 232.2 ps
   top_grt_repair: slow corner, hold repair, hold 31.5 -> 31.5 ps, setup 0.6 -> 0.6 ps
   top_grt_repair: slow corner, setup repair, hold 31.5 -> 31.5 ps, setup 0.6 -> 0.6 ps

Global routing had no overflow. The router converged in 10 iterations
(10,513, 2,703, 2,329, 366, 101, 50, 24, 8, 8, 0), 79 minutes. The
post-route ECO kept 103 swaps:

.. code-block:: text

   route_eco: slow corner, worst setup     -44.0 ps before,       4.0 ps after
   route_eco: fast corner, worst hold       -0.1 ps before,      -0.1 ps after
   route_eco: slew, 3 swaps on the drivers of 4 nets, pins over the limit 5 -> 1, as timed in this session

top-route-11 (commit 09ad3c0), resumed from its global route beside this
build, repeated its earlier router counts (10,312, 2,673, 1,983, 256, 116,
40, 36, 28, 28) and was stopped in its tenth iteration once top-route-12
had converged, since top-route-12 carries its changes.

top-signoff-12 and top-signoff-13
---------------------------------

``signoff run`` whole on top-route-12 with the corrected views.
top-signoff-12 (``--record``) ended SIGNOFF FAIL on the pending list (the
clock row, under which nothing failed any more) and on one pin over the
slew limit that no row covered. With the pending list corrected,
top-signoff-13 (``--record``, commit b75175e) ran on the same database
and ends SIGNOFF OPEN on DRC, slack, electrical and levels, with the same
figures:

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-11
     - top-signoff-12
   * - setup at SS
     - +0.9 ps
     - +4.0 ps
   * - func hold
     - met (+12.2, +6.0, +1.5 ps at SS, TT, FF)
     - +20.4 ps at SS, +17.8 ps at TT, -0.1 ps at FF (``key_data[103]``
       to ``u_ingress.e0_key[103]``, one endpoint)
   * - shift hold
     - -3.7 ps at SS, -5.8 ps at TT, -6.8 ps at FF
     - met: +11.1, +8.0, +0.1 ps
   * - clock pin slew at TT
     - 62.3 ps on 4 pins
     - met, 32.6 ps
   * - port register skew at SS
     - 20.7 ps
     - 18.1 ps
   * - pins over the slew limit
     - none
     - 1 at SS (332.1 ps at ``_10899_/A``)
   * - static IR drop, VDD and VSS
     - 1.05%, 0.78%
     - 1.05%, 0.75%
   * - DRC
     - the bank's 2 M4.S.1 markers
     - the same 2 markers
   * - cells, power
     - 2,710 um2, 644.1 mW
     - 2,771 um2, 644.1 mW

Flat across both levels (flat-10)
---------------------------------

``make flat-timing`` on top-signoff-12's and bank-signoff-15's layouts and
parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - flat-9 (top-signoff-11)
     - flat-10 (top-signoff-12)
   * - func setup at SS
     - -13.8 ps, TNS -137.2 ps
     - -5.2 ps (inside the banks, ``wr_target_q[0]`` to ``enable_q[232]``),
       TNS -17.3 ps
   * - func hold
     - -63.3 ps at SS, -45.0 ps at TT, -35.2 ps at FF (E9 registers)
     - +19.5 ps at SS, +10.8 ps at TT, -11.1 ps at FF (``u_station_nw`` into
       ``u_bank_nw``'s input registers)
   * - E9 registers at SS
     - hold -63.3 ps, setup +144.2 ps
     - hold +54.5 ps, setup +91.9 ps
   * - shift
     - setup +337.4 ps; hold -63.3 ps at SS, -35.2 ps at FF
     - setup met; hold +19.5 ps at SS, -28.0 ps at FF (``clk_core`` to
       ``clk_axi_out``)
   * - insertion, skew at SS
     - 706.4 ps (E9), 255.7 ps
     - 618.9 ps (a table SRAM of ``u_bank_nw``), 173.2 ps
   * - bank input budgets
     - ``u_bank_sw``'s ``rst_n`` 532.0 ps against 520 ps
     - met in all four, 473.9 to 484.7 ps
   * - bank output budgets
     - met, 442.1 to 485.7 ps
     - met, 523.2 to 538.5 ps
   * - clock arrivals at SS
     - bank pins 225.0 to 243.3 ps, trees 268.2 to 273.8 ps, spine 528.7 ps
     - bank pins 223.4 to 236.0 ps, trees 268.4 to 273.9 ps, spine 467.4 ps
   * - sensor pins
     - met
     - met (hold +188.6 ps at SS, +25.4 ps at FF)

The spine came 25 to 37 ps before the banks, where the balance aimed it
within 5 ps of them. Its chain had one buffer fewer, about 24 ps, as
planned, but the net from the chain's last buffer at the south port
(394.5, 4.1) um to the spine's tree root (396.5, 176.0) um, 172 um long,
with no non-default rule, took 71.7 ps flat where top-route-10's took
116.2 ps (its extraction: 24.8 fF against 30.7 fF, the resistances
summing to 2,591 against 3,731 ohm). The balance times that net on
placement wires, so the router's choice of layers for it moves the whole
spine. The bank input hold miss at FF and the spine's earliness come from
it. Not yet tried: repeaters along that net, or a layer range or a
non-default rule for it, so that its delay no longer rests on the router.

Own checks on top-route-12
--------------------------

- targets-10: PASS (SLVT 7.9%, every channel and the sensor's halo).
- scan-10: ``make scan-shift-top``, PASS (20 chains).
- xcheck-10: ``make xcheck-gates``, PASS.
- handoff-9: ``make handoff``, all 19 views built and read back, with
  bank-views-16.

Not run in this pass: ``make signoff`` from a clean checkout (release-2),
the bank's insertion ECO as a stage, and any bank rebuild; the bank of
record is still release-1's (bank-signoff-15), whose own sign-off does not
read its views.
