Eleventh pass: release-2, and the spine's root net spread
=========================================================

This pass built both levels from a clean checkout (release-2, commit
95f55ef), ran ``signoff run --release`` on each, and, beside it, rebuilt
the top from top-route-12's clock tree with the spine's delay chain spread
along its root net (top-route-13, commit ab59858). The release used 8
threads for the flow and 6 workers for sign-off; top-route-13 used 6
threads, top-signoff-15 6 workers.

Release run (release-2)
-----------------------

release-2: ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit 95f55ef with an empty build folder. It took
208 minutes 9 seconds of wall time and ended "signoff: a step failed"
(signoff-bank, signoff-top and own-checks).

Bank, bank-signoff-16 (inside release-2). The router's violation counts by
iteration were 16,785, 7,044, 6,557, 1,318, 573, 339, 229, 203, 109, 83,
16, 16, 4, 3, 3 and 3 (the cap). The bank came out the same as release-1's:
``runs/signoff.csv`` was rewritten with the same 14 figures, and the run
ends ``SIGNOFF OPEN pcl_bank (not signed off): 23 passed; open: routing,
slack, clocks, electrical``, with the figures of bank-signoff-15:

.. code-block:: text

   routing     M4 spacing and end-of-line keep-out (VDD, u_table[15].read_data[198]), M2 spacing at u_table[17], 2 M3 spacings
   setup/func/SS   -0.030159 ns, rst_n to enable_q[255]; 78 of 9457 endpoints
   hold/func/FF    -0.006712 ns, scan_in[1] to partial_q[513]/SI; 3 of 4305 endpoints
   port_skew/func/SS/clk_core  0.059627 ns (at most 0.042), wr_valid_e3 at 0.3905, mean 0.3309
   slew/func/SS    42 pins over; worst place10447/A 0.6887 ns

Top, top-signoff-14 (inside release-2). The clock balance took three
buffers out of an eight-buffer chain (bank registers at 511.0 ps, core
registers at 515.8 ps on placement wires). The hold repair after global
routing put in 2,494 buffers (FF hold -76.9 to +17.7 ps; setup +0.2 ps at
SS). The router converged in 13 iterations (11,405 violations after the
first; 66 minutes on 8 threads, 21.2 GB). The post-route ECO took setup at
SS from -51.0 to +1.1 ps and FF hold from -8.9 to -6.1 ps with 225 swaps.
The run ends ``SIGNOFF FAIL ember_pcl (not signed off): 24 passed; failed:
electrical; open: drc, slack, levels``:

.. code-block:: text

   setup           +1.1 ps at SS (u_ingress.e0_key[38] to u_range.hit[14]), met
   hold/func/FF    -0.006055 ns, u_station_nw/bank_key[0] to u_bank_nw/in_key[0]; 49 of 7985 endpoints, -85.5 ps in all
   hold/func/SS    +23.6 ps; TT +19.8 ps
   port_skew       clk_core 19.9 ps at SS (limit 42), clk_axi 38.6 ps (limit 84)
   clock pin slew  32.8 ps at TT (limit 60)
   slew            0 pins over; worst u_ingress.write_data[20]/D 0.311 ns at SS
   electrical      fail pending/*: nothing fails under the pending row ember_pcl:electrical: remove the row
   drc             the bank's 2 M4.S.1 markers
   ir              1.07% on VDD, 0.68% on VSS, 0.15% and 0.22% on the sensor's rails
   routing, lvs    clean
   cells           2,816 um2 (19,566 placed)

The electrical fail is the pending list's, not the layout's: this build
has no pin over the slew limit, so the row that top-signoff-13 needed
fails by the command's own rule. The row is now gone (see below).

Own checks (inside release-2): scan shift through the bank's 4 chains and
the top's 20 (scan-11), four-state reset simulation (xcheck-11) and the
target check (targets-11, SLVT 7.9%) pass, and every bad-input run fails as
it must. Flat timing (flat-11) fails:

.. code-block:: text

   func SS   setup -5.3 ps, TNS -16.3 ps; hold +19.4 ps
   func SS   clock_insertion 632.1 ps at u_bank_nw/u_table[12].u_ram/clk, limit 595 ps
   func SS   clock_skew 185.0 ps, earliest 447.1 ps at u_bank_ne/u_table[18].u_ram/clk, limit 100 ps
   func SS   port_input 485.2 to 518.3 ps against 520 ps, met; port_output 563.8 to 584.3 ps against 560 ps in all four placements
   func TT   setup +124.5 ps, hold +10.8 ps
   func FF   hold -24.6 ps, TNS -3,871.7 ps
   shift SS  hold +15.1 ps; shift FF hold -36.5 ps
   sensor    setup and hold pass at SS, TT and FF

``make handoff`` on the same build (handoff-10, 101 seconds) built and read
back all 19 views of both levels and the sensor.

``signoff run --release`` on the bank (release-bank-2, 4 workers) and on
the top (release-top-2, 6 workers), on the same build, with the pending list
of commit 95f55ef; the release bars allow nothing open, and the figures are
those of bank-signoff-16 and top-signoff-14:

.. code-block:: text

   release-bank-2 (1,937 s): SIGNOFF FAIL pcl_bank (not signed off): 24 passed; failed: routing, slack, clocks, electrical
   release-top-2 (3,019 s): SIGNOFF FAIL ember_pcl (not signed off): 25 passed; failed: drc, slack, electrical, levels

What release-2 shows against top-route-12 (the same flow on top-route-11's
placement): the same bank to the bit, and a top whose spine again came
before the banks. Flat, the banks' registers' means were 494.0 to 517.0 ps
(pins 225.2 to 249.9 ps) and the spine's 457.3 ps, 37 to 60 ps earlier,
so the stations' paths into the banks' key inputs missed hold at FF by up
to 24.6 ps and the banks' outputs missed their budgets against the spine's
mean. The repair after global routing needed 2,494 hold buffers where
top-route-12 needed 1,901.

The spine's root net
--------------------

The tree stage builds the spine's delay chain at the clock port, so its
last buffer drove the spine's tree root, ``clkbuf_0_clk_core`` at
(396.5, 176.0) um, over one 172 um wire without a non-default rule. A
probe on top-route-12 timed that wire and the root buffer at SS, on the
clock balance stage's placement wires (M5 for clocks) and from sign-off's
extraction:

.. code-block:: text

   placement wires: spine_clock_delay_1/Y 152.8 ps, clkbuf_0_clk_core/A 197.1 ps (slew 137.7 ps), /Y 252.6 ps
   extraction:      spine_clock_delay_1/Y 146.7 ps, clkbuf_0_clk_core/A 177.6 ps (slew  98.2 ps), /Y 226.9 ps
   bank clock pins: 240.4 to 243.9 ps on M5 placement wires, 213.2 to 226.0 ps extracted

The stage's estimate put the spine's registers 4.8 ps after the banks';
flat-10 put them 25 to 37 ps before, and top-route-10's routing of the same
net had taken 44 ps more than top-route-12's. The clock balance now
spreads the chain's buffers evenly along the line from the port to the
root and spreads them again after each buffer that it takes out or adds,
so that no segment is longer than the wire shared among them (commit
ab59858). On top-route-12's tree the estimate from the chain's last buffer
to the root's output fell from 99.8 to 32.1 ps; the balance then kept
seven buffers instead of five. The spread carried the AXI divider's tap
(on ``spine_clock_delay_3_net``) up the spine and back, and the AXI
registers came 97.8 ps after the core registers, where they had been
32.3 ps after; the divider's feed now moves to the chain net that brings
them nearest the core mean, ``spine_clock_delay_6_net``, 7.8 ps after it.

After global routing
--------------------

Two further changes went into the repair after global routing (commit
ab59858):

- The slew margin there is 30% (GRT_SLEW_MARGIN; 20% before). The one pin
  over the limit in top-signoff-13, ``_10899_/A`` at 332.1 ps, hangs on an
  84 um net from an SDFHx1 scan flop, which repair may not resize. The
  session had estimated that pin at 242.5 ps with 15.8 fF of wire, inside
  the 20% margin, and the routed net carried 21.7 fF. With 30% the setup
  session found 135 slew violations and put 275 buffers into 158 nets
  (29 into 21 in top-route-12).
- With the spine later, the hold repair at FF stopped with RSZ-0064 at
  -9.9 ps at the sensor's trim pins after 281 buffers: 1,150 passes in
  which its buffers on those paths no longer helped. Endpoints that it
  leaves short of its margin, whose setup slack in that corner is at least
  500 ps, now get BUFx2 cells in series ahead of their pins (36 in
  top-route-13, on the six trim pins, sample, enable, two AXI write data
  scan inputs and seven bank inputs).

top-route-13 (from top-route-12's 4_1_cts.odb, 6 threads):

.. code-block:: text

   balance:       bank registers 520.1 ps, core registers 520.5 ps, AXI registers 527.4 ps, E9 registers 570.8 ps (+59.8 ps)
   global route:  no overflow; hold buffers 317 (1,901 in top-route-12); FF hold +18.1 ps, SS hold +30.1 ps, setup +2.8 ps
   detailed route: 12,650, 3,065, 2,640, 410, 167, 81, 30, 23, 21, 21, 21, 1, 1, 0 violations (14 iterations, 107 minutes, 19.5 GB)
   post-route ECO: 129 swaps; setup at SS -48.0 -> -0.9 ps; FF hold -1.1 ps

top-signoff-15 (``signoff run`` whole on top-route-13, not recorded,
3,090 s on 6 workers beside the release's runs) ends ``SIGNOFF FAIL
ember_pcl (not signed off): 26 passed; failed: electrical; open: drc,
slack, levels``:

.. code-block:: text

   setup/func/SS        -0.00085 ns, u_range.g_checker[2].control_value[1] to u_axi.axi_rdata[1]/D; 1 of 8000 endpoints
   hold/func            +17.7 ps at SS, +18.4 ps at TT, +4.4 ps at FF, met
   hold/scan_shift      -3.0 ps at SS, -5.2 ps at TT, -4.4 ps at FF, axi_wdata[27] to u_axi.g_row_word[*].g_byte[3].value[3]; 7, 14 and 10 endpoints
   port_skew            clk_core 14.3 ps at SS (limit 42), clk_axi 38.1 ps (limit 84)
   clock pin slew       33.6 ps at TT (limit 60)
   slew                 0 pins over; worst u_ingress.write_data[45]/D 0.2884 ns at SS
   electrical           fail pending/*: nothing fails under the pending row ember_pcl:electrical: remove the row
   drc                  the bank's 2 M4.S.1 markers
   ir                   1.05% on VDD, 0.74% on VSS
   routing, lvs         clean
   cells                2,783 um2 (18,983 placed)

Against top-signoff-13 (top-route-12): the slew pin is gone and func hold
at FF is met (-0.1 ps before); setup is 0.85 ps short on one endpoint
(+4.0 ps before) and the AXI write data ports' shift hold into the row
words misses by up to 5.2 ps (met before).

Flat timing on top-route-13 and release-1's bank (flat-12):

.. code-block:: text

   func SS   setup -5.2 ps (inside the banks, as in flat-10); hold +17.7 ps
   func SS   clock_insertion 621.2 ps at u_bank_nw/u_table[12].u_ram/clk; clock_skew 164.3 ps, earliest 456.8 ps at u_bank_sw/u_table[18].u_ram/clk
   func SS   port_input 494.1 to 508.4 ps against 520 ps, port_output 520.7 to 556.3 ps against 560 ps: met in all four placements
   func SS   bank pins 231.2 to 238.7 ps, bank registers' means 504.6 to 506.9 ps, spine registers' mean 489.9 ps
             (flat-10: banks 492.7 to 504.5 ps, spine 467.4 ps; flat-11: banks 494.0 to 517.0 ps, spine 457.3 ps)
   func TT   setup +141.9 ps, hold +10.8 ps: PASS
   func FF   hold -3.5 ps, TNS -18.0 ps (u_station_nw/bank_key[76] to u_bank_nw/key_q[76]; 5 endpoints)
   shift SS  hold -2.4 ps (axi_wdata[27] to u_axi.g_row_word[7].g_byte[3].value[3])
   shift FF  hold -20.6 ps (clk_core to clk_axi_out); -3.5 ps at the bank inputs
   sensor    setup and hold pass at SS, TT and FF (hold +34.1 ps at FF at u_sensor/trim[1])

The spine now stands 15 to 17 ps before the banks, where it stood 25 to
37 ps before them in flat-10 and 37 to 60 ps in flat-11. Against flat-10,
FF hold at the banks' inputs went from -11.1 ps (TNS
-413.8 ps) to -3.5 ps (TNS -18.0 ps), and the forwarded clock's shift hold
from -28.0 to -20.6 ps. Shift hold at SS at the AXI write data ports is a
new miss of 2.4 ps.

After the records were written, the four-state reset simulation of the
final netlists (``make xcheck-gates``, not part of ``make signoff``) passed
on release-2's build (xcheck-12) and on top-route-13 with release-1's bank
(xcheck-13), and scan shift through the top's 20 chains (scan-12) and the
target check (targets-12, SLVT 8.0%) passed on top-route-13.
