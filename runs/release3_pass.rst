Twelfth pass: release-3, and the rule enables' registered reset
=================================================================

This pass built both levels from a clean checkout of the current flow
(release-3, commit 191f522), and, beside it, rebuilt the bank with the rule
enables taking the reset from a register of ``rst_n`` (commit 7ce83bd) and
signed it off whole. A top on that bank reached detailed routing, where the
kernel stopped it for lack of memory. The release ran on 8 threads with 6
sign-off workers; the bank builds of this pass ran on 4 and 8 threads.

Release run (release-3)
-----------------------

release-3: ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit 191f522 with an empty build folder.
It took 4 hours 31 minutes of wall time (208 minutes for release-2), because
the bank and top builds below shared the machine for most of it, and ended
"signoff: a step failed" (own-checks; both sign-off runs are open, not
failed).

Bank, bank-signoff-17 (inside release-3). The bank came out the same as
release-1's and release-2's: the router's counts by iteration were the same
16 figures, ending at 3 markers after the cap of 15, and the run ends
``SIGNOFF OPEN pcl_bank (not signed off): 23 passed; open: routing, slack,
clocks, electrical``, with the figures of bank-signoff-16 (setup -30.2 ps
at SS from ``rst_n``, hold -6.7 ps at FF, port register skew 59.6 ps, 42
pins over the slew limit, 5 routing markers).

Top, top-signoff-16 (inside release-3). The clock balance kept seven
chain buffers (bank registers at 520.1 ps, core registers at 520.3 ps, AXI
registers at 527.2 ps on placement wires), as top-route-13's did, but the
repair after global routing needed 1,792 hold buffers at FF (317 in
top-route-13, which started from top-route-12's clock tree). The router
converged in 12 iterations (12,885 violations after the first). The
post-route ECO took setup at SS from -67.5 to -13.6 ps with 109 swaps.

.. code-block:: text

   SIGNOFF OPEN ember_pcl (not signed off): 25 passed; open: drc, slack, levels
   setup/func/SS        -0.013583 ns, u_range.g_checker[7].control_value[1] to u_axi.axi_rdata[1]/D; 2 of 8000 endpoints
   hold/func            +22.1 ps at SS, +19.9 ps at TT, -2.9 ps at FF (key_data[2] to u_ingress.e0_key[2]; 6 endpoints)
   hold/scan_shift      +0.5 ps at SS, -1.2 ps at TT (axi_wdata[27] to the AXI row words; 6 endpoints), -2.7 ps at FF (15 endpoints)
   port_skew            clk_core 22.2 ps at SS (limit 42), clk_axi 38.7 ps (limit 84)
   clock pin slew       33.2 ps at TT (limit 60)
   slew                 0 pins over; worst u_ingress.search_key[9]/D 0.307 ns at SS
   drc                  the bank's 2 M4.S.1 markers
   ir                   1.05% on VDD, 0.74% on VSS, 0.15% and 0.22% on the sensor's rails
   routing, lvs         clean
   cells                2,800 um2 (19,167 placed)

Against top-signoff-15 (top-route-13, the same flow): setup is 13.6 ps
short where it was 0.85 ps short, on the same range-control to AXI read
data paths; func hold at FF misses by 2.9 ps at the key ports into the
ingress register (met before); the AXI write data ports' shift hold misses
by 1.2 ps at TT (5.2 ps before). No pin is over the slew limit.

The setup path runs from a range checker's control register, behind its
group's clock gate, into the AXI read data register, in one core cycle.
At SS the launch clock arrives 551.7 ps after the port and the capture
clock at ``axi_rdata[1]`` 397.3 ps after it, 64.6 ps before the AXI
registers' mean (461.9 ps), and one repeater on the way takes 163.1 ps to
drive an 18.7 fF wire (``wire6632``). The post-route ECO had already swapped the logic gates of the path
to SLVT.

Own checks (inside release-3): scan shift through the bank's 4 chains and
the top's 20 (scan-13), the four-state reset simulation of the RTL
(xcheck-14) and the target check (targets-13, SLVT 7.9%) pass, and every
bad-input run fails as it must. Flat timing (flat-13) fails:

.. code-block:: text

   func SS   setup -13.6 ps, TNS -40.6 ps (the same AXI read paths); hold +19.4 ps
   func SS   clock_insertion 635.3 ps at u_bank_nw/u_table[12].u_ram/clk, limit 595 ps
   func SS   clock_skew 183.2 ps, earliest 452.1 ps at u_axi_reset_port.g_stage[0].u_flop/CLK, limit 100 ps
   func SS   port_input 499.8 to 519.2 ps against 520 ps, met; port_output 543.0 to 583.5 ps against 560 ps, missed at u_bank_sw, u_bank_se and u_bank_ne
   func SS   bank registers' means 506.0 to 520.2 ps, spine registers' mean 486.0 ps
   func TT   setup +138.2 ps, hold +10.8 ps: PASS
   func FF   hold -13.4 ps, TNS -1,594.2 ps (u_station_nw/bank_key[94] to u_bank_nw/key_q[94])
   shift SS  hold +9.5 ps; shift FF hold -28.4 ps (clk_core to clk_axi_out)
   sensor    setup and hold pass at SS, TT and FF

From a clean checkout, the spread chain left the spine 20 to 34 ps before
the banks (15 to 17 ps on top-route-13, 37 to 60 ps in release-2), so the
FF hold from the stations into the banks and the banks' output budgets
miss again. The balance's estimate put the spine 5.9 ps after the banks;
the error of the placement-wire estimate of the spine's tree below its
root is not corrected yet.

``make handoff`` on the same build (handoff-11) built and read back all 19
views of both levels and the sensor, and ``make xcheck-gates`` (xcheck-15)
found all 15 control outputs of the final netlists known from cycle 40.

``signoff run --release`` was not run on release-3. Its bank is the same
to the bit as release-2's, whose release run failed on the same open
items (release-bank-2), and the top's sign-off already fails, so the
machine time went to the bank rebuild below.

The bank's reset into the rule enables
--------------------------------------

In every bank build so far, setup at SS missed by about 30 ps from the
port ``rst_n`` into the 256 rule-enable registers (``enable_q``), which
spread across the bank. The spine's registered core reset reaches the bank
pin 485 to 518 ps after the clock (flat-11), against the 520 ps input
budget, and the synchronous reset then fans out to every enable flop. The
enables now take the reset from a register of ``rst_n``
(``enable_reset_n``), one cycle after the valids (commit 7ce83bd). No port
can tell the difference: in the extra cycle every valid is already
cleared, and after the release the first write reaches E4 three cycles
later. The bank's and the top's function checks (bench, mutants and
coverage) pass on the new RTL.

At global route, on the same flow (bank-route-12, 4 threads):

.. code-block:: text

   release-3's bank:  setup WNS -53.6 ps (enable_q[159]), TNS -98.0 ps after repair; the hold repair (10 ps margin) ended at -36.7 ps
   registered reset:  setup WNS -23.7 ps (u_write_gate.u_icg/ENA), TNS -43.2 ps after repair; the hold repair (10 ps margin) ended at -20.0 ps

bank-signoff-18 (``signoff run`` whole on bank-route-12, 4 workers, not
recorded) ends ``SIGNOFF FAIL pcl_bank (not signed off): 23 passed; failed:
lvs, record; open: routing, slack, clocks, electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-17 (release-3)
     - bank-signoff-18 (registered reset)
   * - setup at SS
     - -30.2 ps, 78 endpoints (``rst_n`` to ``enable_q[255]``)
     - -1.6 ps, 1 endpoint (``in_key[78]`` to ``key_q[78]``)
   * - hold at FF
     - -6.7 ps, 3 endpoints
     - -9.1 ps, 41 endpoints (``in_key`` to ``key_q``)
   * - port register skew at SS
     - 59.6 ps (``wr_valid_e3``), 7 of 703 over
     - 49.3 ps (``key_valid_q``), 41 of 450 over
   * - pins over the slew limit at SS
     - 42, worst 689 ps
     - 54, worst 374 ps
   * - router markers at the cap of 15
     - 3 (5 in the routing check, no short)
     - 37 (11 shorts in the routing check, 8 in LVS)
   * - cell area
     - 2,261 um2
     - 2,172 um2

The change took the setup miss from 78 endpoints to one, 1.6 ps short, and
its registers out of the port register set. The router did not converge at
its cap: the counts were 16,474, 6,981, 6,225, 1,949, 1,331, 1,062, 880,
826, 613, 581, 235, 162, 116, 87, 70 and 37, still falling, and the shorts
fail LVS. The record check fails because the run differs from the recorded
figures, as any unrecorded run with other figures does.

bank-route-13 repeated bank-route-12 on 8 threads with the router's cap at
30 iterations (a setting of this probe only). Its first 15 counts (16,474
to 70) were bank-route-12's, one by one: the bank's flow gave the same
counts on 4 and 8 threads. The late iterations took 5 to 7 minutes each,
so the run was stopped there to end the session, and whether 30
iterations converge is not known.

A top on the new bank
---------------------

top-route-14 took the new bank's tree-stage views, placed at 4 threads,
and ran the shift-mode hold stage with the AXI write data ports' second
pass (commit 479250c). The tree stage first stopped with ``invalid command
name "NULL"``: a dummy load of the tree builder (``clkload*``, a buffer
with no output net) hung on a small gated group that the stage flattens.
Such loads now go with the group's buffers (commit 479250c). With that,
the balance kept six chain buffers (bank registers at 508.8 ps, core
registers at 499.0 ps), and the shift-mode hold stage took the write data
ports' data pins from 20.2 to 35.0 ps on placement wires with 39 buffers,
after 1,970 buffers in its first pass. (The build ran the stage before its
report lines were changed to time the ports' own pins; the figures are from
the committed stage run again on the same balanced tree, which made the
same 1,970 and 39 buffers.) Global routing had no overflow, and its repair
put in 3,764 hold buffers at FF (1,792 in release-3) and ended with setup
+1.4 ps at SS and hold +18.2 ps at FF. Its detailed route was stopped by
the kernel's out-of-memory killer during its first iterations, with three
routes of about 20 GB running at once, so nothing after global route was
measured, and the port pass's effect after routing is not known.

Post-route insertion ECO (bank-eco-x3)
--------------------------------------

A stage was written that inserts repeaters on nets over the slew limit and
hold buffers where setup has room, on the routed bank, in one session,
with the clock nets' wires marked FIXED, the untouched nets' guides
dropped and only the new cells placed. On release-3's bank its search
chose repeaters on 11 nets (net12488 among them) and 3 hold buffers at
``scan_in[1]`` and ``scan_in[2]``, leaving ``key_q[76]`` (setup -3.4 ps).
Its detailed route needed about 20 GB, as the flow's own route does, and
was stopped for lack of memory in all seven tries beside the other
builds, so no figure after it exists. The stage is not in the flow.

Not run
-------

``signoff run --release`` on either level of release-3; sign-off of a top
on the new bank; sign-off of bank-route-13.
