Top, sixth pass: the test clock taps, and the ECO with SLVT
===========================================================

This pass kept the top's RTL, constraints, floorplan, placement and tree
stage. It changed the clock balance after the tree (the test clock muxes'
taps), and the stages after routing: the post-route ECO (one corner a
session on the extracted wires, SLVT setup swaps and the slew pass, as in
the bank, :doc:`route_eco`) and the final stage's layout merge
(:doc:`bank_pass8`).

Runs that did not finish
------------------------

* top-route-6 ran the detailed route on top-route-6t's global route and
  repairs. The router reported 6,322, 1,674, 1,180 and 72 violations
  in its first four iterations, and the machine stopped during the fifth.
* top-route-7 rebuilt the top from an empty build folder at commit a611db3
  on 8 threads, against bank-route-9. Its repairs after global routing read
  as top-route-6t's (setup -13.8 ps at the slow corner, hold -2.9 ps at the
  fast corner), and its router again reported 6,322 violations after the
  first iteration. It was stopped in the second iteration, since the change
  below had been judged by then and the cores went to top-route-8.

Shift hold at the AXI ports
---------------------------

top-signoff-5 left shift hold at -93.7 ps at SS, from ``axi_wdata`` into
the AXI row words' D pins, and a removal miss of 34 to 54 ps at the AXI
reset port's synchronizer. Three attempts were judged on top-route-7's
placement and tree, in probe sessions with the shift mode's constraints
and placement wires:

#. The shift-mode hold stage repairing every path from a port, beside the
   scan inputs: the repair started at -296.3 ps with a hold TNS of
   -77,420 ps and stopped on the resizer's buffer limit
   (``RSZ-0060 Max buffer count reached``). The key ports' paths, which the
   functional repair sees in the same clock, made most of that TNS.
#. The same stage repairing only the paths from the 65 AXI input ports: it
   ended at +19.9 ps with 2,696 buffers (1,996 without them), but the
   functional setup of the AXI paths read -613.1 ps (TNS -64,365 ps) on
   placement wires after it, against -102.2 ps (TNS -1,993 ps) before:
   the hold buffers on ``axi_wdata`` and ``axi_awaddr`` lie on the paths
   into ``u_axi.sense_trim``. Dropped.
#. The cause: in shift, ``test_mode`` turns the AXI and sensor clock muxes
   to their A1 input, and the tree had fed both A1 inputs from one of its
   leaves (``clknet_leaf_11_clk_core``, 520 ps at SS). The AXI registers
   then took their shift clock at 691 ps on average (the row words at
   about 790 ps), against 541 ps for the core registers. The clock
   balance stage now moves each mux's A1 input to the core tree's net,
   with its driver within 80 um of the mux, that brings the registers
   behind it nearest the core registers' mean in shift, timed with
   ``test_mode`` at 1 (commit 5a62a6b). The functional clocks pass the
   muxes' B inputs and are unchanged.

The third attempt, on the same tree, in the stage's own log:

.. code-block:: text

   top_clock_balance: u_axi_clock_mux.u_mux A1 from clknet_leaf_11_clk_core to clknet_1_1_1_clk_core (12 nets within 80 um), 394 registers in shift at 691.3 ps before, 563.9 ps after, core registers at 540.9 ps
   top_clock_balance: u_sense_clock_mux.u_mux A1 from clknet_leaf_11_clk_core to clknet_leaf_10_clk_core (24 nets within 80 um), 28 registers in shift at 603.0 ps before, 543.5 ps after, core registers at 540.9 ps

and in a probe session after the shift-mode hold stage, against the same
stage on the old taps:

.. list-table::
   :header-rows: 1

   * - Shift mode at SS, placement wires
     - Old taps
     - New taps
   * - Hold buffers put in by the shift-mode hold stage
     - 1,996
     - 1,686
   * - Worst hold from the AXI ports
     - -205.8 ps
     - -26.9 ps
   * - Worst hold at any data pin, TNS
     - -205.8 ps, -65,807 ps
     - -87.4 ps (key ports into ``u_ingress.e0_key``), -18,426 ps
   * - Removal at the AXI reset port's synchronizer
     - -179.1 ps
     - -24.2 ps

The key ports' misses in that table take the same clock in both modes, and
the functional repair after global routing repairs them.

top-route-8
-----------

top-route-8 ran from the tree stage of top-route-7 (the same placement and
tree) at commit 5a62a6b, with the clock balance above, on 12 threads in a
build folder of its own; its final stage ran at commit 5babedf. The stages
read:

.. code-block:: text

   top_clock_balance: bank registers at 541.9 ps, core registers at 540.9 ps, gated groups at 545.0 to 605.1 ps, AXI registers at 567.1 ps
   top_scan_hold: shift hold -154.5 ps before, 19.9 ps after        (1,686 buffers)
   top_grt_repair: slow corner, setup repair, hold -48.1 -> -48.1 ps, setup -23.3 -> -21.9 ps
   top_grt_repair: fast corner, hold repair, hold -69.9 -> 4.9 ps, setup 212.5 -> 212.5 ps
   top_grt_repair: slow corner, hold repair, hold 7.1 -> 31.0 ps, setup -21.9 -> -21.9 ps

Global routing had no overflow. The detailed route converged to no
violation under the router's own stopping rule in six iterations, about
40 minutes:

.. code-block:: text

   5839 1407 1141 50 5 0

The post-route ECO's first run stopped at its annotation check:

.. code-block:: text

   Error: route_eco.tcl, 640 route_eco: clkbuf_leaf_24_clk_core/Y drives a net without parasitics

That leaf buffer has had no load since the tree stage (in top-route-7's
tree too), so its net has no wire to extract. The check now stops only on
a driven net with a load (commit 27a74bf); rerun at that commit, the bank's
ECO made the same 796 swaps and wrote the same database. The top's ECO then
read, one corner a session on the extracted wires:

.. code-block:: text

   route_eco: slow corner, setup pass 1, 103 swaps, as timed in this session: worst setup -30.0 ps, setup TNS -30.0 ps, worst hold -15.9 ps, hold TNS -15.9 ps
   route_eco: slow corner, setup pass 2, 2 swaps, as timed in this session: worst setup -27.7 ps, setup TNS -27.7 ps, worst hold -15.9 ps, hold TNS -15.9 ps
   route_eco: slew, 17 swaps on the drivers of 19 nets, pins over the limit 33 -> 10, as timed in this session
   route_eco: slow corner, worst setup     -53.3 ps before,     -27.7 ps after
   route_eco: slow corner, setup TNS      -285.2 ps before,     -27.7 ps after
   route_eco: slow corner, worst hold      -15.9 ps before,     -15.9 ps after
   route_eco: fast corner, worst setup     193.4 ps before,     193.4 ps after
   route_eco: fast corner, worst hold      -26.2 ps before,     -26.2 ps after
   route_eco: fast corner, hold TNS        -68.8 ps before,     -68.6 ps after
   route_eco: the swaps are kept, 5_route.odb rewritten

It kept 99 swaps (84 to SLVT, 15 RVT to LVT) and made no hold swap. In the
hold session, with the setup swaps applied, the fast corner read setup at
-467.3 ps, where the fresh check session read +193.4 ps on the same swaps:
a session's timing after many swaps is not trusted, and the verdict rests
on the fresh sessions only.

top-signoff-6
-------------

Sign-off of top-route-8 at commit 27a74bf, whole, on 9 workers in 31
minutes, against bank-route-9's views:

.. code-block:: text

   figures: ... die_area_um2=2.9225e+05 ... cell_area_um2=2152.3 ... power_mw=5.7131 period_ns=0.84 setup_slack_ns=-0.027683 hold_slack_ns=-0.026192 ...
   OPEN  slack        34 of 42 items passed, 40 s
           fail setup/func/SS: -0.027683 ns (at least 0), u_range.g_checker[2].control_value[1]$_DFF_P_/QN to u_range.hit[2]$_DFF_P_/D; 1 of 4872 endpoints miss, by 0.02768 ns in all
           fail hold/func/SS: -0.015938 ns (at least 0), u_ingress.write_valid[1]$_SDFF_PN0_/QN to u_axi.g_row_word[5].g_byte[1].value[4]$_DFF_P_/SI; 1 of 4847 endpoints miss, by 0.01594 ns in all
           fail hold/func/TT: -0.000968 ns (at least 0), scan_in[1] to u_bank_sw/scan_in[1]; 1 of 4847 endpoints miss, by 0.000968 ns in all
           fail hold/func/FF: -0.026192 ns (at least 0), scan_in[1] to u_bank_sw/scan_in[1]; 7 of 4847 endpoints miss, by 0.06864 ns in all
           fail hold/scan_shift/SS: -0.008735 ns (at least 0), axi_wdata[30] to u_axi.g_row_word[2].g_byte[3].value[6]$_DFF_P_/D; 37 of 4872 endpoints miss, by 0.1387 ns in all
           fail hold/scan_shift/TT: -0.006102 ns (at least 0), axi_wdata[30] to u_axi.g_row_word[2].g_byte[3].value[6]$_DFF_P_/D; 32 of 4872 endpoints miss, by 0.08497 ns in all
           fail hold/scan_shift/FF: -0.025592 ns (at least 0), scan_in[1] to u_bank_sw/scan_in[1]; 49 of 4872 endpoints miss, by 0.1965 ns in all
           fail output_hold/scan_shift/FF: -0.004186 ns (at least 0), clk_core to clk_axi_out; 1 of 106 endpoints miss, by 0.004186 ns in all
   OPEN  electrical   7 of 13 items passed, 40 s
           fail slew/func/SS: 10 pins over; worst _09801_/B 0.3606 ns (at most 0.32), _09779_/B 0.3592 ns (at most 0.32)
   OPEN  clocks       8 of 13 items passed, 159 s
           fail port_skew/func/SS/clk_core: 0.10412 ns (at most 0.042), u_sense_if.droop_flag$_DFF_P_/CLK at 0.4093, mean 0.5135; 153 of 153 port registers over
           fail slew/func/TT: 133.25 ps (at most 60), u_ingress.write_valid[1]$_SDFF_PN0_/CLK; 6 of 1592 pins over
   PASS  routing      6 of 6 items passed, 403 s
   PASS  ir           4 of 4 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  drc          3 of 3 items passed, 1810 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail pcl_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF OPEN ember_pcl (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The static drop read 0.65% on VDD and 0.66% on VSS (at a bank trunk
repeater), 0.15% and 0.22% on the sensor's rails, against 1.2%. The levels
item failed because the bank's final stage ran again after bank-signoff-10
(the ECO's check changed, and the stage wrote the same database but a new
GDS file), so no bank run had judged that file, and the top's power and
drop counted the spine alone (5.7 mW); see top-signoff-7 below.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5
     - top-signoff-6
   * - Setup at SS
     - -39.2 ps, 15 endpoints
     - -27.7 ps, 1 endpoint
   * - Functional hold at SS, TT, FF
     - met, -0.7 ps, -25.9 ps
     - -15.9 ps, -1.0 ps, -26.2 ps
   * - Shift hold at SS, FF
     - -93.7 ps (295 endpoints), not listed
     - -8.7 ps (37 endpoints), -25.6 ps
   * - Removal at the AXI reset port's synchronizer
     - -33.7 ps at SS, -54.3 ps at FF
     - met
   * - Port register skew at SS
     - 115.0 ps
     - 104.1 ps
   * - Clock pin slew at TT
     - 164.6 ps on 7 pins
     - 133.3 ps on 6 pins
   * - Pins over the slew limit at SS
     - 43, worst 534 ps
     - 10, worst 361 ps
   * - Static drop, VDD and VSS
     - 0.78%, 0.68%
     - 0.65%, 0.66% without the banks' current; 0.78%, 0.69% with it
       (top-signoff-7)

The one functional hold miss at SS is a scan hop from a core register into
an AXI row word's scan input. With the AXI registers' shift clock now near
the core's, the shift-mode hold stage puts less delay on such hops, and
in func, where the AXI clock comes through the divider, this one is left
15.9 ps short; the repair after global routing read +31.0 ps at the slow
corner on the global routes, so the routed wires took it below.

top-signoff-7
-------------

After bank-signoff-11 had judged the bank's GDS file, the top was signed
off again, whole, at commit 8d3c731 on 12 workers in 31 minutes, on the
same databases. Every item read as in top-signoff-6 except these:

.. code-block:: text

   levels pcl_bank: fail, build/signoff/pcl_bank/report.json says OPEN
   power total: 639.4 mW on the run test=workload, mode func, corner SS   (5.713 mW in top-signoff-6)
   drop/VDD: 0.78365 % (at most 1.2), 4.94 mV at u_bank_nw (179.285, 279.903)
   drop/VSS: 0.68651 % (at most 1.2), 4.33 mV at u_bank_nw_clock_repeater_4 (370.17, 271.08)
   SIGNOFF OPEN ember_pcl (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

With the bank's run matched, each bank copy counts with its own run's
power, so the top's drop now carries the banks' current: 0.78% on VDD and
0.69% on VSS against 1.2% (top-signoff-5 read 0.78% and 0.68%). The
sensor's rails read 0.15% and 0.22% as before.

Own checks on the same databases
--------------------------------

flat-6 (``make flat-timing``, 2 minutes):

.. code-block:: text

   [func SS] FAIL setup: WNS -64.9 ps, TNS -679.6 ps
   [func SS] FAIL hold: WNS -15.9 ps, TNS -15.9 ps
   [func TT] PASS hold: WNS 3.1 ps, TNS 0.0 ps
   [func FF] FAIL hold: WNS -6.6 ps, TNS -13.8 ps
   [scan_shift SS] FAIL hold: WNS -16.0 ps, TNS -539.8 ps
   [scan_shift FF] FAIL hold: WNS -37.7 ps, TNS -63.1 ps
   [func SS] FAIL clock_insertion: 629.8 ps at u_bank_nw/u_table[15].u_ram/clk (clk_core), limit 595 ps
   [func SS] FAIL clock_skew: 196.1 ps, earliest 433.7 ps at u_select.default_action[3]$_SDFFE_PN0P_/CLK, limit 100 ps
   [func SS] FAIL port_input/u_bank_sw: 693.6 ps at in_wr_data[56], mean arrival 509.4 ps, budget 520 ps
   [func SS] FAIL port_input/u_bank_ne: 566.2 ps at in_key[91], mean arrival 514.3 ps, budget 520 ps
   [func FF] PASS sensor_hold: worst 17.7 ps at u_sensor/trim[3]

Against flat-5: func setup -103.1 to -64.9 ps (TNS -14,766 to -680 ps),
shift hold at SS -137.1 to -16.0 ps and at FF -56.9 to -37.7 ps (the
forwarded AXI clock's output), insertion 627.4 to 629.8 ps, skew 210.4 to
196.1 ps, bank input budgets 575 to 728 ps to 566 to 694 ps; the outputs
hold (520 to 534 ps) and every sensor item passes. ``flat-timing-bad``
failed on every bad input.

targets-6 passed every item (SLVT 4.0% of the cells, 3,208 of 81,078 with
the four bank copies); ``targets-check-bad`` failed on every planted
fault. scan-6 shifted all 20 chains of the top and the 4 of the bank
through the routed netlists, and ``scan-shift-bad`` caught both broken
chains. xcheck-6 found no control output unknown on the routed netlists;
``xcheck-rtl``, ``xcheck-bad``, ``write-hold-bad`` and
``top-scan-hold-bad`` passed. handoff-6 (``make handoff``) built and read
back all 19 views; its bank abstract check first failed on the SLVT
implant layers of the routed bank's abstract, and now compares the two
abstracts without the threshold implant layers (commit ed4bbe5), which a
copy with one pin moved by 0.5 um still fails.
