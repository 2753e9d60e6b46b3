Top, fourth pass: the write broadcast, shift hold and the divider's clock
=======================================================================

The third pass routed the top cleanly, but flat timing missed setup by
311.6 ps on the write data broadcast (1.14 ns of slew at the far bank's
first buffer), the top's shift hold missed by 131.4 ps at the hops into the
AXI row words, and 134 pins were over the slew limit (top-signoff-3,
flat-3). This pass builds the top on the bank of bank-route-5, after that
bank's database went through the rewritten post-route ECO stage (see
below), and adds:

- a 150 ps ``max_transition`` on every data input pin of the bank's timing
  views (``flow/scripts/block_views.tcl``, ``VIEW_INPUT_SLEW``), so that the
  top's repair buffers every net to a bank pin;
- a stage after the clock balance that repairs hold with the shift mode's
  constraints (``flow/scripts/top_scan_hold.tcl``);
- repair aiming 20% inside the slew and capacitance limits
  (``SLEW_MARGIN``, ``CAP_MARGIN``);
- the ``test_mode`` net buffered at placement and the AXI outputs' hold
  left to sign-off in the flow's constraints (committed after the third
  pass, run here for the first time).

The bank's post-route ECO
-------------------------

The top's make found the bank's ECO stage out of date, because its scripts
had been rewritten after bank-route-5 ran the first version, and ran the
rewritten stage on the bank's routed database for the first time in a
whole pass. It kept 36 threshold-voltage swaps for hold:

.. code-block:: text

   route_eco_check: 36 swaps applied to the routed database
   route_eco_check: worst setup       2.7 ps before,       2.7 ps after
   route_eco_check: worst hold     -105.4 ps before,    -105.4 ps after
   route_eco_check: hold TNS     -27127.9 ps before,  -27059.5 ps after
   route_eco_check: the swaps are kept, 5_route.odb rewritten

The figures are the flow's own two-corner session; sign-off times one
corner a session. The bank's final stage and views ran again from that
database, and the bank was signed off again (bank-signoff-5).

First attempt, stopped at global route (top-route-4a)
-----------------------------------------------------

At placement the bank pins' limit made the repair buffer 1,258 nets with
5,201 buffers (1,297 slew and 487 capacitance violations), and the placed
design met setup after the placement repair (-90.2 ps before, +2.9 ps
after). The clock balance brought the spine's core registers to 8.1 ps
after the banks' registers by taking four buffers out of the spine's delay
chain:

.. code-block:: text

   top_clock_balance: bank registers at 541.9 ps, core registers at 553.0 ps,
     gated groups at 562.4 to 622.4 ps, AXI registers at 562.7 ps

The shift hold repair found 486 endpoints, worst -204.7 ps, and inserted
2,367 buffers to +20.1 ps. The scan flops' library times hold at D whatever
SE is, so that session also repaired the functional paths from the core
registers into the AXI registers. Global routing ended with no overflow,
but its setup repair started at -396.9 ps at ``u_axi.axi_rdata[14]`` (the
read path carried 11 hold buffers from the shift repair) and ended at
-90.2 ps with 77 endpoints and -21,563.8 ps of start-point TNS, against
-91.0 ps and -7,796.2 ps in the third pass. Its hold repair then stood at
-164.8 ps on ``u_ingress.write_row[4]``, an AXI-to-core path launched by
the divider's clock gate. That gate stood 272 um north of its tap on the
spine's delay chain, on one unbuffered clock wire: 709 ps of slew at its
clock pin on placement wires, and a gate delay of 243 ps at FF. The run
was stopped there and restarted from the clock tree with three changes:

- the divider's clock input runs through a BUFx12 repeater every 80 um or
  less, and its tap is chosen with the repeaters in place
  (``top_cts: divider clock gate 278 um from the port, 4 repeaters``);
- the shift hold repair covers the scan inputs only, with every other data
  pin left to the functional repair after global routing;
- the clock balance starts from the tree stage's own database and the
  shift hold repair from the balanced one, so that either runs the same
  way again.

Second attempt (top-route-4)
----------------------------

.. code-block:: text

   top_cts: divider clock gate 278 um from the port, 4 repeaters
   top_cts: AXI branch 299.2 ps, divider target 352.0 ps, divider on spine_clock_delay_3_net
   top_cts: divider clock gate at 363.1 ps, AXI registers at 662.3 ps, clk_axi_out at 657.0 ps after 0 delay buffers
   top_clock_balance: bank registers at 541.9 ps, core registers at 535.8 ps,
     gated groups at 545.0 to 605.1 ps, AXI registers at 567.1 ps
   top_scan_hold: hold repaired at 1579 scan inputs, 4789 other data pins left to the functional repair

The shift hold repair now found 199 endpoints (worst -204.7 ps) and
inserted 522 buffers to +20.1 ps, against 486 endpoints and 2,367 buffers
in the first attempt. The divider's clock pin is no longer among the slew
violators of that session.

.. list-table::
   :header-rows: 1

   * - Global route
     - top-route-3
     - top-route-4a (stopped)
     - top-route-4
   * - Overflow
     - 0
     - 0
     - 0
   * - Electrical repair
     - \-
     - 328 buffers on 168 nets
     - 338 buffers on 176 nets
   * - Setup at the start of the repair
     - -170.2 ps, ``u_select.e9_index[2]``
     - -396.9 ps, ``u_axi.axi_rdata[14]``
     - -297.7 ps, an AXI row word's clock gate enable
   * - Setup after the repair
     - -91.0 ps, 70 endpoints, TNS -7,796.2 ps
     - -90.2 ps, 77 endpoints, TNS -21,563.8 ps
     - -106.6 ps, 78 endpoints, TNS -11,383.8 ps (``u_select.e9_action[5]``)
   * - Hold after the repair
     - -113.8 ps, 25 buffers
     - -164.8 ps (stopped)
     - -200.6 ps, 63 buffers, at an AXI row word's scan input

The hold repair after global routing stops on the paths into the AXI
registers, for a reason found in this pass. In the flow's session, which
holds the slow and fast corners together, the fast corner's hold check
times the generated clock ``clk_axi`` with the slow corner's delays: on the
placed tree of this pass the same delay buffer of the spine's chain reads
13.8 ps in the launching clock and 28.1 ps in ``clk_axi``'s:

.. code-block:: text

   Corner: fast
   launch   13.82   17.63 ^ spine_clock_delay_5/Y (BUFx12_ASAP7_75t_L)
   capture  28.09   37.52 ^ spine_clock_delay_5/Y (BUFx12_ASAP7_75t_L)
                  -244.15   slack (VIOLATED)

This is the artefact that the AXI outputs showed in the third pass, on the
AXI registers' own inputs. The repair spends its buffers on misses that a
session of one corner, as sign-off runs, does not have. The fix is a hold
repair of its own after global routing, one corner a session; it is not
built yet.

Global routing met no overflow and setup stood within 107 ps of the limit
on estimated wires, close to the third pass, so detailed routing went
ahead on 8 threads with the router's own stop. It reached no violation
after seven iterations, in 2 h 41 min (peak 20.7 GB):

.. code-block:: text

   5364 1358 1033 47 8 8 0

The post-route ECO stage ran with no swap pass (see the bank's ECO above)
and kept the router's database. Its session, both corners with the flow's
constraints and the flow's own extraction, read:

.. code-block:: text

   route_eco_check: worst setup     -52.9 ps before,     -52.9 ps after
   route_eco_check: setup TNS     -1896.5 ps before,   -1896.5 ps after
   route_eco_check: worst hold     -115.8 ps before,    -115.8 ps after
   route_eco_check: the swaps do not help, 5_route.odb is the routed database

The shift-mode hold stage and the clock gates
---------------------------------------------

top-signoff-4 still finds shift hold 165.5 ps short at SS on the hop from
the droop synchronizer into an AXI row word, which the shift-mode hold
stage had reported repaired (+20.1 ps). The routed netlist has three hold
buffers on that hop, put there by the functional repair after global
routing; the stage's output (``4_cts.odb``) has none. A session with the
stage's own constraints on its output reports the hop as unconstrained:

.. code-block:: text

   Endpoint: u_axi.g_row_word[3].g_byte[1].value[0]$_DFF_P_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

The kit's clock gate views condition the gate's clock arc on
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 by the shift
constraints, OpenSTA left every register behind a clock gate without a
hold check at its scan input, while sign-off reads those views without
that condition. The stage now frees ``scan_en`` (test_mode stays at 1, so
the clocks still come through the test muxes) and stops when any scan
input has no hold check; ``make top-scan-hold-bad`` shows it stopping on
constraints that take the checks from the AXI registers' scan inputs
(360 of them). On a copy of this pass's balanced tree, outside the flow,
the changed stage found 838 scan inputs short (worst -296.3 ps) and
inserted 2,001 buffers to +19.9 ps, against 199 and 522 before. It has not
run in a whole pass.

Sign-off and flat timing
------------------------

top-signoff-4 ran whole on 12 workers in about an hour: routing, DRC (258
rules), LVS, the static drop (0.78% on VDD, 0.70% on VSS, 0.15% and 0.22%
on the sensor's rails), equivalence, gate-level simulation, bench, mutants
(100%, control 100%) and coverage pass. Its verdict is OPEN on slack,
clocks, electrical and levels (the banks' own run, bank-signoff-5, is
OPEN). flat-4 joins it with bank-signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3, flat-3
     - top-signoff-4, flat-4
   * - Top setup at SS
     - -82.3 ps (write data to the south-west bank)
     - -120.5 ps, 66 endpoints (the banks' result pins to the best-of-four)
   * - Top hold, func at FF and shift at SS
     - -90.8 ps, -131.4 ps
     - -50.9 ps, -165.5 ps
   * - Top slew pins at SS
     - 134, worst 512 ps
     - 23, worst 383 ps
   * - Top clock pin slew at TT
     - 309 ps on 8 pins
     - 129 ps on 7 pins
   * - Top port register skew at SS
     - 104.0 ps
     - 108.4 ps
   * - Flat setup at SS, func
     - -311.6 ps
     - -99.8 ps
   * - Flat hold, func at SS and FF
     - -86.1 ps, -90.8 ps
     - -64.9 ps, -50.9 ps
   * - Flat shift setup and hold at SS
     - +50.5 ps, -131.4 ps
     - +79.6 ps, -165.5 ps
   * - Flat insertion, skew
     - 628.8 ps, 220.5 ps
     - 642.0 ps (an SRAM of ``u_bank_ne``), 233.7 ps
   * - Bank input budget, four placements
     - 642.0 to 770.4 ps
     - 529.8 to 707.3 ps
   * - Bank output budget, four placements
     - 602.5 to 641.6 ps
     - 628.9 to 662.1 ps
   * - Sensor hold at FF
     - -19.1 ps
     - -22.8 ps

The bank pins' transition limit did what it was for: the write data
broadcast no longer sets the flat setup figure, which fell from -311.6 ps
to -99.8 ps, and the banks' input budgets came 60 to 110 ps nearer. The
top's worst setup path now runs from the banks' result pins into the
best-of-four, and the output budgets read 629 to 662 ps against 560 ps;
the best-of-four compare at the centre is the next item there. Shift hold
got worse because the shift hold stage never saw the hops into gated
registers (see above); the repair after global routing put three buffers
on the worst of them. On the same databases the layout targets (channels, outline,
SLVT share, sensor halo, M6 over the columns), the scan shift through all
20 chains of the top and the 4 of the bank, and the four-state reset
simulation on the routed netlists all passed (targets-4, scan-4,
xcheck-4).
