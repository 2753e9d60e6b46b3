Top, fifth pass: hold by corner, and the best-of-four's capture clock
=====================================================================

top-signoff-4 missed setup by 120.5 ps from the banks' result pins into the
best-of-four's E9 registers, and hold by 165.5 ps at SS in shift and by
50.9 to 64.9 ps in the functional mode, on hops into the AXI row words.
This pass keeps top-route-4's placement and clock tree (commit f5afc44) and
the bank of bank-route-5, and changes what follows the tree:

- the shift-mode hold stage with ``scan_en`` freed, so that the registers
  behind clock gates keep their hold checks (commit c14ba4b, first run in a
  whole pass);
- the repair after global routing works on setup alone, and hold is
  repaired after it in a stage of its own, one corner a session: the fast
  corner first, then the slow one (``flow/scripts/top_grt_hold.tcl``,
  commit 79306a0);
- the E9 registers on a delayed branch of their own (commit 3606e43).

Hold, one corner a session
--------------------------

With both corners loaded, the fast corner's hold check gave ``clk_axi`` the
slow corner's delays (:doc:`top_pass4`), so the hold repair after global
routing stopped at -200.6 ps on AXI hops that sign-off read at -50.9 ps.
On top-route-4's global route, outside the flow, a session with the fast
corner alone read the worst hold at -57.6 ps, and the new stage repaired
it to +10.0 ps with 156 buffers; the slow corner then read +31.8 ps.

The shift-mode hold stage
-------------------------

With ``scan_en`` freed, the stage found the hops into the gated registers
that it had missed before:

.. code-block:: text

   top_scan_hold: hold repaired at 1579 scan inputs, 4789 other data pins left to the functional repair
   [INFO RSZ-0046] Found 842 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1996 hold buffers.
   top_scan_hold: shift hold -296.3 ps before, 19.9 ps after

First attempt, stopped in detailed routing (top-route-5a)
---------------------------------------------------------

Without the E9 branch, the setup repair after global routing ended at
-104.0 ps on ``u_select.e9_action[0]`` (77 endpoints), and the hold stage
read:

.. code-block:: text

   top_grt_hold: fast corner, hold -71.1 -> 2.4 ps, setup 215.4 -> 215.4 ps
   top_grt_hold: slow corner, hold 37.0 -> 37.0 ps, setup -102.9 -> -102.9 ps

Hold now closed on the global routes in both corners. Setup still missed
by about 100 ps at the best-of-four. A session with sign-off's extraction
and constraints on top-signoff-4's database read each E9 register's slack:

.. list-table::
   :header-rows: 1

   * - E9 registers (44)
     - Worst
     - Best
   * - Setup at the D pin, SS
     - -96.5 ps
     - +180.6 ps
   * - Setup from the output, SS
     - +240.7 ps
     - +490.5 ps
   * - Hold at the D pin, SS
     - +250.8 ps
     - +415.4 ps

Their clock arrived 454 ps after the port on average, and the banks'
registers, which launch the results, about 100 ps later. So the E9
registers can take their clock later by more than their worst miss. The
clock balance now moves their clock pins onto a chain of BUFx4 buffers
hung on each of their leaf nets, one buffer at a time until their mean
arrival is ``CAPTURE_SKEW`` (120 ps) later on placement wires:

.. code-block:: text

   top_clock_balance: 44 E9 registers on 4 branches, 1 buffer each, 34.5 ps later
   top_clock_balance: E9 branches of 5 buffers, 136.6 ps later
   top_clock_balance: E9 registers at 587.6 ps, 138.2 ps after 449.4 ps

That change was run as a trial through global route beside top-route-5a's
detailed route, on the same tree. It read setup -23.7 ps at SS against
-102.9 ps, so top-route-5a was stopped during its router's second
iteration (6,296 markers after the first) and the trial went on as
top-route-5.

.. list-table::
   :header-rows: 1

   * - Global route
     - top-route-4
     - top-route-5a (stopped)
     - top-route-5
   * - Overflow
     - 0
     - 0
     - 0
   * - Setup after the repair (both corners in one session)
     - -106.6 ps, 78 endpoints
     - -104.0 ps, 77 endpoints (``u_select.e9_action[0]``)
     - -80.5 ps, 35 endpoints (``u_axi.axi_rdata[1]``)
   * - Hold after the repair
     - -200.6 ps (two-corner artefact)
     - FF +2.4 ps (297 buffers), SS +37.0 ps
     - FF -2.9 ps (276 buffers), SS +31.1 ps
   * - Setup, slow corner alone, after the hold stage
     - \-
     - -102.9 ps
     - -23.7 ps

The session that holds both corners still reads setup 57 ps worse than
the slow corner's own session after the hold stage (-80.5 ps against
-23.7 ps, on the AXI read data), so the same artefact also steers the setup
repair towards AXI paths. A setup repair of one corner a session is the
next step there.

Setup repair by corner, judged at global route (top-route-6t)
--------------------------------------------------------------

Beside top-route-5's detailed route, its tree went through global route
again in a trial folder with two variants of the repair after it. In the
first, the global route stage made no timing repair and the new stage
repaired setup at the slow corner, then hold at the fast and the slow
corner, one corner a session. In the second, the stage kept its
two-corner setup repair (top-route-5's own database after it) and the new
stage ran the same three sessions:

.. code-block:: text

   no repair in the global route stage:
   top_grt_repair: slow corner, setup repair, hold -51.6 -> -51.6 ps, setup -122.1 -> -37.1 ps
   top_grt_repair: fast corner, hold repair, hold -70.8 -> -2.9 ps, setup 212.1 -> 212.1 ps
   top_grt_repair: slow corner, hold repair, hold 24.2 -> 24.2 ps, setup -37.1 -> -37.1 ps
   setup repair in the global route stage first:
   top_grt_repair: slow corner, setup repair, hold -51.6 -> -51.6 ps, setup -23.7 -> -13.8 ps
   top_grt_repair: fast corner, hold repair, hold -70.8 -> -2.9 ps, setup 212.1 -> 212.1 ps
   top_grt_repair: slow corner, hold repair, hold 31.1 -> 31.1 ps, setup -13.8 -> -13.8 ps

The second variant is the main line's flow from commit 145d7bf. It has not
run through detailed routing.

Detailed route
--------------

On 8 threads with the router's own stop, top-route-5 reached no violation
after seven iterations, in 2 h 14 min (peak 21.2 GB):

.. code-block:: text

   6387 1626 1262 33 8 8 0

The post-route ECO stage made no swap, as set. Its own session, both
corners with the flow's constraints, read setup +57.9 ps and hold
-175.8 ps, figures that the two-corner artefact above makes meaningless
for the AXI paths.

Sign-off and flat timing
------------------------

top-signoff-5 ran whole on 9 workers in 62 minutes: routing, DRC (258
rules, on 601 windows), LVS, the static drop (0.78% on VDD, 0.68% on VSS,
0.15% and 0.22% on the sensor's rails), equivalence, gate-level
simulation, bench, mutants and coverage pass. Its verdict is OPEN on
slack, clocks, electrical and levels (the banks' own run, bank-signoff-6,
is OPEN). flat-5 joins it with bank-signoff-6; since this pass the flat
check also times the functional mode at TT and reports each bank's clock
arrivals at every corner.

.. code-block:: text

   fail setup/func/SS: -0.039197 ns (at least 0), u_ingress.write_data[95]$_DFF_P_/QN to u_bank_sw/in_wr_data[95]; 15 of 4872 endpoints miss
   fail hold/func/FF: -0.025885 ns (at least 0), scan_in[1] to u_bank_sw/scan_in[1]; 5 of 4847 endpoints miss
   fail hold/scan_shift/SS: -0.093745 ns (at least 0), axi_wdata[26] to u_axi.g_row_word[2].g_byte[3].value[2]$_DFF_P_/D; 295 of 4872 endpoints miss
   fail removal/scan_shift/FF: -0.054324 ns (at least 0), u_axi_reset_sync.g_stage[1].u_flop/QN to u_axi_reset_port.g_stage[0].u_flop/RESETN
   fail port_skew/func/SS/clk_core: 0.11501 ns (at most 0.042), u_sense_if.droop_flag$_DFF_P_/CLK at 0.3973, mean 0.5124

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4, flat-4
     - top-signoff-5, flat-5
   * - Top setup at SS
     - -120.5 ps, 66 endpoints (the banks' result pins to the best-of-four)
     - -39.2 ps, 15 endpoints (the write data broadcast)
   * - Top hold, func at SS, TT, FF
     - -64.9 ps, -57.2 ps, -50.9 ps
     - met, -0.7 ps, -25.9 ps (``scan_in`` to a bank pin)
   * - Top hold in shift at SS
     - -165.5 ps (sensor synchronizer to an AXI row word's scan input)
     - -93.7 ps (``axi_wdata`` to an AXI row word's data pin)
   * - Top slew pins at SS
     - 23, worst 383 ps
     - 43, worst 534 ps
   * - Top clock pin slew at TT
     - 129 ps on 7 pins
     - 165 ps on 7 pins
   * - Top port register skew at SS
     - 108.4 ps
     - 115.0 ps
   * - Flat setup at SS, func
     - -99.8 ps
     - -103.1 ps (write data into ``u_bank_sw``)
   * - Flat hold, func at SS, TT and FF
     - -64.9 ps, not run, -50.9 ps
     - +10.0 ps, +4.6 ps, -14.7 ps
   * - Flat shift setup and hold at SS
     - +79.6 ps, -165.5 ps
     - +70.0 ps, -137.1 ps
   * - Flat insertion, skew
     - 642.0 ps, 233.7 ps
     - 627.4 ps (an AXI row word register), 210.4 ps
   * - Bank input budget, four placements
     - 529.8 to 707.3 ps
     - 575.2 to 727.7 ps
   * - Bank output budget, four placements
     - 628.9 to 662.1 ps
     - 513.3 to 531.1 ps
   * - Sensor hold at FF
     - -22.8 ps
     - +12.4 ps

The E9 branch did what it was for: the best-of-four no longer sets the
top's setup figure, and the bank output budgets hold in all four
placements. Functional hold is met at SS and within 26 ps at FF, against
51 to 65 ps before, and the shift hops into the gated registers are
repaired. What is left in shift are the AXI input ports into the row
words' data pins: the shift hold stage takes only the scan inputs, and
the functional repair times those paths with the functional clocks, where
the AXI registers are not clocked through the test mux. The write
broadcast to the south-west bank now sets setup, at the top and flat. The
slew count rose from 23 to 43 pins at SS; which nets they are was not
traced in this pass.

On the same databases the layout targets, the scan shift through all 20
chains of the top and the 4 of the bank, and the four-state reset
simulation on the routed netlists passed (targets-5, scan-5, xcheck-5),
and ``make handoff`` rebuilt all 19 views and read each back.

After sign-off, two more changes were judged on top-route-5's tree. The
slow corner's session of the repair after global routing now repairs slew
and capacitance before setup: on top-route-5 that session read
``_09154_/B`` at 434 ps, on a 200 um net from the spine's south end that
sign-off also reports worst (534 ps), after the global route stage's own
electrical repair. With the change it inserted 17 buffers, reported no
pin over the limit and ended setup at -13.8 ps as before (commit
733f6d8). A shift hold stage that also repairs the paths from
the ports, for the AXI inputs above, found 1,315 endpoints instead of 842
and stopped at the resizer's buffer cap after 3,350 buffers
(``RSZ-0060``), so it was not kept; the AXI inputs' shift hold is open.
