Bank power grid and clock buffers
=================================

The routed bank of bank-signoff-3 dropped 1.87% on VDD and 1.61% on VSS at
SS, against the 0.8% that the specification now gives a bank. The drop is
local. Of 118,471 nodes on VDD, 22 are more than 1.0% down and 155 more than
0.5%, and the worst lie under two BUFx24 clock buffers in neighbouring rows
at the east end of the rows beside a column (sign-off's voltage file):

.. code-block:: text

   clkbuf_4_10__f_clk_core_regs,VDD,M1,231.3900,66.1500,0.618226
   clkbuf_4_9__f_clk_core_regs,VDD,M1,231.3900,66.1500,0.618226
   PHY_EDGE_ROW_240_11_Right_4525,VDD,M1,232.2540,66.1500,0.618331

The M5 straps were 5.4 um apart and none lies over a row's last 4 um beside
a column, so those buffers drew their current along M1 and M2 rails 18 nm
wide (about 28 ohm per um with both rails) and up a single-cut stack.

Trials on the routed bank
-------------------------

The grid was rebuilt on the routed database of bank-route-4, with its
cells, parasitics and placement unchanged, and its drop analysed by
OpenROAD's ``analyze_power_grid`` with vectorless activity at 0.63 V (a
scratch script, not part of the flow). The analysis read the grid as routed
within 0.03% of the sign-off run, so the trials compare like with like.
They are estimates: sign-off's own run of the rebuilt bank gives the figure.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop on VDD
     - Worst node
   * - as routed, M5 straps 5.4 um apart
     - 1.90%
     - the two BUFx24 above
   * - clock buffers moved onto the nearest strap pair
     - 0.65%
     - a placement buffer at the same row end
   * - M5 straps 2.7 um apart
     - 0.39%
     - \-
   * - both
     - 0.28%
     - the action SRAM's pin

Both changes went into the flow. The bank's M5 straps are now 2.7 um apart
over the logic as over the SRAMs, and after the clock tree is built every
clock buffer moves onto the nearest strap pair over its own row
(``flow/scripts/bank_clock_straps.tcl``, 191 buffers, 127 um in all in
bank-route-5). Global routing of bank-route-5 reported no overflow with the
denser straps. M6 is unchanged, so the straps still take 7% of the tracks
that cross the columns (review row R3).

Sign-off's own run of the rebuilt bank (bank-signoff-4) reads 0.46% on VDD
and 0.45% on VSS, against 0.8%.
