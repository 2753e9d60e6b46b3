Bank routing
============

Global routing
--------------

The first flow run of global routing after the tree (bank-grt-3) overflowed
by 1,995, against 18 in the placed trial of the same hook settings:

.. code-block:: text

   M2              885755        210607           23.78%             1 /  1 / 12
   M3             1095330        357650           32.65%             0 /  3 / 456
   M4              853589        187466           21.96%             2 /  1 / 103
   M5             1116552        322375           28.87%             0 /  3 / 1072
   M6             1099716        304555           27.69%             2 /  1 / 352
   Total          5050942       1382653           27.37%             5 /  9 / 1995

Its resource table showed 25 to 32% taken off every layer, the platform's
quarter. The flow applies ``FASTROUTE_TCL`` in the floorplan step and stores
the capacities in the database, so the bank's own capacities, given to the
later stage only, never reached the router. They are now set in the global
route hook. With 10% off M3 to M6, 36 of overflow was left (bank-grt-4), and
the flow's incremental route after repair stopped on it (GRT-0116). With 5%
off M3 to M6 and 20 congestion iterations the route was clean (bank-grt-5):

.. code-block:: text

   Total          6118183       1238294           20.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 751839 um

The repair after global routing estimates every one of 21,000 nets from its
route and had reached 3,000 of them in 5 minutes, so it is skipped. Timing is
repaired after the tree and judged on the extracted layout.

Detailed routing
----------------

The first detailed route (bank-route-1) stopped in its first iteration:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_table\[11\].u_ram/wd_in[9]
   [ERROR DRT-0255] Maze Route cannot find path of net u_table\[3\].read_data\[10\] in worker of routeBox ( 55860 15960 ) ( 59850 19950 ).

Every SRAM pin is 24 nm tall on M4, and its centre lies on the 48 nm M4
track grid only when the macro's origin is a multiple of 48 nm. The columns
had been stacked on the 0.27 um row grid, which put most tables off the
tracks. The macro origins are now on a 2.16 um grid, a whole number of rows
and of M4 tracks.

The second detailed route (bank-route-2) ran without a cap. It left 18,061
violations after the first iteration, 10,407 after the second and 5,276
after the sixth, falling by about 5% an iteration at 6 to 10 minutes each.
The report after the fifth iteration placed 5,166 of 5,276 violations
between x = 300 and 320 um and y = 40 and 120 um: the 17.5 um channel beside
the seventh column, into which the placement hook had moved 2,286 of its
3,300 cells. The table reads of the seventh column, both cascade stages,
the rule-enable register and the final AND all meet there.

.. code-block:: text

   bank_global_place: channel 3 x 303.97 to 321.52 um, 3300 cells, 2286 moved in
   [INFO DRT-0199]   Number of violations = 5276.

That run was stopped, and the route of this pass (bank-route-3) stops after
four iterations and keeps the 6,240 violations left, so that sign-off could
run whole. The next pass must spread that channel's logic into the logic
region along the spine edge before detailed routing.

Sign-off
--------

The first whole run (bank-signoff-1) could not time power or drop: the scan
stitch had named its output buffers ``scan_out_buffer[N]`` with plain
brackets, and the extracted parasitics then named an instance that the timer
could not find. The final step now renames them, and the second run
(bank-signoff-2) ran every check:

.. code-block:: text

   SIGNOFF FAIL pcl_bank (not signed off): 20 passed; failed: routing, ir,
   drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS
     - -123.4 ps, 584 of 9,457 endpoints, on the rule-enable write path
   * - Hold at SS and FF
     - -48.5 ps (39 endpoints) and -34.2 ps (127 endpoints)
   * - Mean clock arrival, skew
     - 313 ps, 162 ps at SS
   * - Clock pin slew at TT
     - 272 ps on 62 of 2,067 pins, against 60 ps
   * - Power at SS
     - 157.1 mW on the workload run
   * - Static drop at SS
     - 1.28% on VDD, 1.30% on VSS, against 0.4%
   * - Router and deck markers
     - 6,207 and 677, with 202 shorts in LVS, nearly all in the crowded
       channel
   * - Cells, area, utilization
     - 7,803 logic cells, 2,115 um2, 54.2%

Equivalence to the RTL and to the synthesized netlist, gate-level
simulation of every run on both netlists, coverage (100% of 89 lines and
15 branches), mutants (93.3% and 75%), crossings, the grid, macros and the
SDC checks pass. The drop is three times the bank's share. Its worst points
are clock buffers in the channels, far from the M6 straps, which stand
10.8 um apart to leave tracks over the SRAM columns.

Second pass
-----------

Three changes went into the second pass (commit 2a860d3), all from the
first pass's reports:

- The seventh column's channel (channel 3) takes twice its width of the
  logic region, x 303.97 to 339.07 um, narrower only beside the action
  table, which now stands against the core's north edge. Cells that global
  placement left outside are spread over the width by a golden-ratio
  sequence rather than set on its edge. It holds 3,308 cells, 2,210 of them
  moved in.
- Clock leaves of at most 16 sinks within 40 um, in place of 24 within
  60 um, and the write clock gate 25 ps after the ungated mean, not 50 ps.
- Repair after global routing (setup and hold on the routes' wires), and a
  detailed route of up to 16 iterations.

The port budgets became 520 ps in and 560 ps out (see the plan's timing
section), which reruns synthesis.

After the tree (bank-cts-6), on the hook's estimate, the ungated flops came
at 374.3 ps and the gated ones, behind two delay buffers, at 405.5 ps.
Global routing ended without overflow, with 784,427 um of wire
(bank-grt-6); its repair left setup at -45.0 ps on the rule-enable
register and hold at -2.7 ps within the 10 ps margin. Detailed routing
(bank-route-4, 8 threads, 90 minutes) converged:

.. code-block:: text

   violations after each iteration: 12117 4649 4284 751 297 190 150 121 69 20 14 14 2 2 2 2

The sign-off run on it (bank-signoff-3, recorded in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL pcl_bank (not signed off): 20 passed; failed: drc, lvs; open:
   routing, ir, slack, clocks, electrical

DRC and LVS fail only on their pending rows, which no longer name a miss;
both rows are taken out with this record. The deck ran on 130 of the
die's 648 windows.

.. list-table::
   :header-rows: 1

   * - Item
     - bank-signoff-2
     - bank-signoff-3
   * - Router markers
     - 6,207
     - 3 (one M3 corner spacing, two M2 spacings at an SRAM edge)
   * - Deck markers, LVS shorts
     - 677, 202
     - none judged, none
   * - Setup at SS
     - -123.4 ps (rule-enable write)
     - -150.9 ps (write data to the far tables' data pins), 686 endpoints
   * - Hold at SS and FF
     - -48.5 ps, -34.2 ps
     - met at SS, -15.8 ps at FF (in_key to key_q)
   * - Mean clock arrival, skew at SS
     - 313 ps, 162 ps
     - 340.6 ps, 111.3 ps
   * - Port register skew at SS
     - 113 ps
     - 53.3 ps, against 42 ps
   * - Clock pin slew at TT
     - 272 ps on 62 pins
     - 143 ps on 6 pins
   * - Static drop at SS
     - 1.28% and 1.30%
     - 1.87% and 1.61%
   * - Cells, area, utilization
     - 7,803 logic cells, 2,115 um2, 54.2%
     - 7,803 logic cells, 2,305 um2, 54.5%

The smaller leaves took the clock's slew down and its insertion up by
about 28 ps, and placed more clock buffers side by side at the channels'
edges, where the drop is worst. The new setup miss is the 256-bit write bus
from the write data register at the spine edge to the data pins of the far
columns, about 350 um, where repair after global routing had placed hold
buffers for the SRAMs' 50 ps of data hold and detailed routing then added
about 100 ps of wire. It was not repaired after routing in this pass.
