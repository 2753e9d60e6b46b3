Thirteenth pass: the bank's clock branches at their loads, and release-4
========================================================================

This pass found why the bank's port registers stood late and its key
inputs missed hold, moved the bank's last clock branch buffers to their
loads and raised the router's cap to 30 iterations (commit d050d02), and
built both levels from a clean checkout of that commit (release-4). Beside
the release, two bank builds from the same tree tried electrical margins
and no buffer removal in the repair after global routing (bank-route-15,
bank-route-16). The release ran on 8 threads with 6 sign-off workers; the
bank builds beside it on 6 threads.

The bank's clock branches
-------------------------

In bank-signoff-18 the bank's port registers came up to 49.3 ps after the
clock mean (``key_valid_q``; limit 42 ps) and the key inputs missed hold
at FF by 9.1 ps behind eight hold buffers a bit. The capture clock of
``key_q[6]`` at FF came 95 ps after the reference register's, and almost
all of it was on one leaf: ``clkbuf_leaf_49`` took 141 ps from its
driver's output to its own, though its 16 sinks lie within 5 um of it.

A session on the routed bank with the sign-off parasitics at SS listed
every clock buffer with the distance to its farthest load and the slew at
its input (a probe script outside the flow). The last branch level of the
tree builder's H-tree sits on an even grid, and the builder gives each
branch point at most eight leaves. The leaves crowd along the spine edge,
where the port registers are, so the branch points there took their share
and the rest went to points up to 170 um west:

.. code-block:: text

   clkbuf_4_14__f  BUFx24 at (230.3, 54.5)   9 leaves, farthest 171.8 um (clkbuf_leaf_48 at x 352)
   clkbuf_4_13__f  BUFx24 at (230.3, 125.3)  9 loads,  farthest 159.7 um
   clkbuf_4_15__f  BUFx24 at (230.3, 49.7)   9 leaves, farthest 148.9 um
   clkbuf_4_1__f   BUFx24 at (122.3, 14.0)   8 leaves, farthest 131.1 um
   leaf inputs     arrival 224.0 to 340.6 ps, slew 16 to 317 ps at SS

The latest leaves, with 295 to 317 ps of input slew, were the nine on
``clkbuf_4_14__f`` and ``clkbuf_4_15__f``, which clock the key and valid
registers.

A probe of the tree stage from the placed bank (the tree builder with the
flow's arguments, then each change, timed on placement wires at SS) gave:

.. code-block:: text

   tree builder alone                      leaf inputs 298.9 to 384.1 ps, worst slew 313.4 ps; registers 5% 331.2, mean 369.0, 95% 439.6, last 442.7 ps
   last branch level moved to its loads    leaf inputs 295.2 to 345.2 ps, worst slew  89.6 ps; registers 5% 330.9, mean 355.1, 95% 376.6, last 386.0 ps
   the two last levels moved               registers 5% 333.2, 95% 414.9 ps
   the three last levels moved             registers 5% 343.6, 95% 409.1 ps
   last level moved, repair_clock_nets 60  registers mean 411.3, 95% 471.7 ps

The tree stage now moves each buffer that drives leaf buffers to the
centre of its loads' bounding box, and only that level (commit d050d02).
In the flow (bank-route-14, which started from bank-route-12's placement
and was stopped in detailed routing once the release took its place),
14 of the 16 buffers moved, 986.6 um in all, and:

.. code-block:: text

   repair after the tree    setup -20.2 -> -6.3 ps, hold -66.5 -> -5.1 ps (1,106 hold buffers, 3 before)
   repair after global route setup -23.7 -> -22.4 ps; hold -20.0 -> -9.0 ps (10 ps margin); no overflow

The release built the same bank from synthesis (the tree stage's and
global route's figures came out equal to bank-route-14's, line for line).

Release run (release-4)
-----------------------

release-4: ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit d050d02 with an empty build folder, started at
01:45; the bank builds of this pass shared the machine with it.

Bank, bank-signoff-19 (inside release-4). The router's counts by
iteration, 1 hour 23 minutes on 8 threads:

.. code-block:: text

   16694 6854 6143 1435 947 675 542 463 395 345 222 155 125 93 68 46
   46 44 34 34 24 19 11 11 11 11 11 7 7 6 6

The post-route ECO took setup at SS from -65.1 to +0.4 ps with 1,100
swaps. The run ends ``SIGNOFF FAIL pcl_bank (not signed off): 22 passed;
failed: lvs, clocks; open: routing, slack, electrical``; the clocks item
fails only because the pending row for the port register skew has nothing
left to cover, and the row is now taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-17 (release-3)
     - bank-signoff-18 (registered reset)
     - bank-signoff-19 (release-4)
   * - setup at SS
     - -30.2 ps, 78 endpoints
     - -1.6 ps, 1 endpoint
     - +0.4 ps, met
   * - hold
     - -6.7 ps at FF, 3 endpoints
     - -9.1 ps at FF, 41 endpoints (``in_key`` to ``key_q``)
     - -6.3 ps at SS, 4 endpoints (``u_prio.index[1]`` to the scan input of ``wr_data_q[22]``); +5.1 ps at TT; -14.7 ps at FF, 14 endpoints (``key_q[88]`` to ``u_table[14].u_ram/addr_in[4]``)
   * - port register skew at SS
     - 59.6 ps, 7 of 703 over
     - 49.3 ps, 41 of 450 over
     - 39.2 ps (``partial_q[768]``), none of 450 over; 39.5 ps at TT and FF
   * - clock pin slew at TT
     - 30.6 ps
     - \-
     - 33.5 ps
   * - pins over the slew limit at SS
     - 42, worst 689 ps
     - 54, worst 374 ps
     - 27, worst 469 ps (``place9426/A``)
   * - router markers
     - 3 at the cap of 15 (5 in the routing check, no short)
     - 37 at the cap of 15 (11 shorts)
     - 6 at the cap of 30 (2 shorts, which LVS finds)
   * - static drop
     - 0.46%, 0.45%
     - \-
     - 0.46%, 0.45%
   * - cell area
     - 2,261 um2
     - 2,172 um2
     - 2,162 um2

The six markers lie at two spots: four at the east logic beside the last
column, around (311, 60) um (M3 spacings between VSS stack pads and
``_01257_``, and an M2 short between ``_01255_`` and ``_01256_``), and two
in the third channel around (217.5, 105.5) um (an M3 spacing to VSS and an
M3 short between VDD and ``u_table[14].read_data[59]``).

The worst slew pins sit on one kind of net. ``place9431``, a BUFx5 at
(223.1, 94.0) um, drove six loads within 100 um after placement and after
the tree stage, and nine over 180 um after global routing: the setup repair
there removed 27 buffers, among them the repeaters towards the far
column's SRAMs (``u_table[4]`` and the repeaters at x 43 um), after the
electrical repair of the same stage had run. Its far loads then took up to
469 ps of slew at SS.

Top, top-signoff-17 (inside release-4). The clock balance kept its chain
(bank registers and core registers both at 502.3 ps on placement wires,
against a bank mean of 267.1 ps after its pin at SS in the new views).
The shift-mode hold stage took shift hold from -107.8 to +12.9 ps and the
AXI write data ports' data pins from 22.6 to 35.1 ps. The repair after
global routing took FF hold from -76.7 to +13.4 ps and ended with setup
+0.3 ps at SS. The router converged in 12 iterations, 1 hour 27 minutes:

.. code-block:: text

   10812 2371 1811 310 155 46 41 22 22 2 2 0

The post-route ECO took setup at SS from -67.1 to -22.5 ps with 217 swaps.
The run ends ``SIGNOFF FAIL ember_pcl (not signed off)``: drc fails only
because the pending row for the bank's M4 marker has nothing left to
cover (the deck is clean), slack is open on one setup endpoint, and levels
is open because the bank fails.

.. code-block:: text

   setup/func/SS        -0.022518 ns, u_range.g_checker[2].g_bounds[3].value[7] to u_axi.axi_rdata[31]/D; 1 of 8000 endpoints
   hold/func            +35.4 ps at SS, +19.5 ps at TT, +7.6 ps at FF: met
   hold/scan_shift      +24.7 ps at SS, +10.4 ps at TT, +2.8 ps at FF: met
   port_skew            clk_core 32.2 ps at SS (limit 42), clk_axi 38.5 ps (limit 84)
   clock pin slew       44.4 ps at TT (limit 60)
   slew                 0 pins over; worst u_ingress.write_data[40]/D 0.316 ns at SS
   drc, routing, lvs    clean
   ir                   0.86% on VDD, 0.77% on VSS, 0.15% and 0.22% on the sensor's rails
   cells                2,834 um2 (19,157 placed)

Against top-signoff-16 (release-3): hold is met in both modes at every
corner (func FF -2.9 ps and shift TT -1.2 ps before), so the write data
ports' own pass (commit 479250c) held after routing; the deck's two M4
markers, which were the bank's, are gone with the new bank; setup misses
by 22.5 ps where it missed by 13.6 ps, on the same kind of path, from a
range checker's register at the spine's south end to the AXI read data
register at its north end.

Own checks (inside release-4). Flat timing (flat-14) fails:

.. code-block:: text

   func SS   setup -22.5 ps (the top's path above); hold -2.3 ps (u_bank_sw/u_prio.index[1] to the scan input of wr_data_q[22])
   func SS   clock_insertion 582.9 ps at u_bank_nw/u_table[14].u_ram/clk, limit 595 ps: PASS
   func SS   clock_skew 163.2 ps, earliest 419.7 ps at u_axi.stage_target[3]/CLK, limit 100 ps
   func SS   bank pins 232.5 to 241.2 ps, bank trees 249.2 to 255.1 ps, spine 468.7 ps; bank registers' means 487.3 to 490.5 ps
   func SS   port_input 454.4 to 509.0 ps against 520 ps, met; port_output 559.0 ps at u_bank_nw, met, 588.0 to 596.1 ps at u_bank_sw, u_bank_se and u_bank_ne
   func TT   setup +159.2 ps, hold +5.9 ps: PASS
   func FF   hold -14.7 ps, TNS -406.9 ps (key_q[88] to u_table[14].u_ram/addr_in[4] inside each bank)
   shift SS  hold -2.3 ps; shift FF hold -14.7 ps (the same paths inside the banks)
   sensor    setup and hold pass at SS, TT and FF

Every flat hold miss now lies inside a bank, on the bank's own misses;
the stations-to-banks paths (-13.4 ps in flat-13) and the forwarded AXI
clock (-28.4 ps) are met. The insertion delay passes for the first time
(635.3 ps in flat-13): the bank's tree now takes its latest SRAM about 342
ps after its pin, where it took about 380. The spine stands 19 to 22 ps
before the banks' registers.

``make handoff`` on the same build (handoff-12) built and read back all 19
views of both levels and the sensor, and ``make xcheck-gates`` (xcheck-17)
passed on the final netlists of both levels. The routed top's picture in
the README is drawn from release-4's GDS.

The release took 4 hours 28 minutes (01:45 to 06:13) and ended "signoff:
a step failed" (signoff-bank, signoff-top and own-checks: flat-timing).

Electrical margins after global routing (bank-route-15)
-------------------------------------------------------

From bank-route-14's tree stage, with the repair after global routing set
to 20% inside the slew and capacitance limits (a setting of this probe,
in the global route hook), repair_design buffered 134 nets (214 buffers)
where the flow's settings buffered 89 (113), setup at global route ended
at -22.5 ps and hold at -12.2 ps within its 10 ps margin, with no
overflow. Timed on its global routes at SS, 29 pins were over 270 ps, where
bank-route-14 had 287; 21 were still over 320 ps, among them
``place9426/A`` at 453 ps. Routed on 6 threads, the router ended at 10
markers after its cap of 30, and the route's timing before the ECO was
setup -100.2 ps at SS, which the ECO took to +0.1 ps.

bank-signoff-20 (``signoff run --only
design,placement,grid,routing,lvs,parasitics,corners,slack,clocks,electrical,ir``
on bank-route-15, 4 workers; a partial run, so no sign-off) ends ``SIGNOFF
FAIL pcl_bank (not signed off): 6 passed; failed: lvs, clocks; open:
routing, slack, electrical``. The clocks item fails only because the
pending row for the port register skew has nothing left to cover.

No buffer removal after global routing (bank-route-16)
------------------------------------------------------

release-4's worst slew pins came from the setup repair after global
routing, which removed the repeaters of a write data net after the
electrical repair had run (see above). From bank-route-14's tree, the
global route hook now sets 20% slew and capacitance margins for that
stage's electrical repair and ``SKIP_BUFFER_REMOVAL`` for its setup repair
(commit 7a448ea). At global route, repair_design buffered 134 nets (214
buffers), the setup repair removed none and ended at -24.2 ps (-22.4 ps
with removal), and hold ended at -12.2 ps within its 10 ps margin. Timed on
its global routes at SS, 3 pins were over 320 ps (21 in bank-route-15) and
8 over 270 ps. The first start of its detailed route was stopped by the
memory guard beside the other routes; run again on 6 threads, the router
ended at one marker:

.. code-block:: text

   16490 6767 5998 1330 769 608 456 418 302 278 248 130 68 32 31 31
   13 16 12 5 5 1 1 1 1 1 1 1 1

The post-route ECO took setup at SS from -58.8 to +0.1 ps. bank-signoff-21
(``signoff run --only`` with the same checks as bank-signoff-20, 4
workers, not a sign-off) ends ``SIGNOFF FAIL pcl_bank (not signed off): 7
passed; failed: clocks; open: routing, slack, electrical``; the clocks item
fails only on the stale pending row, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-19 (release-4)
     - bank-signoff-20 (margins)
     - bank-signoff-21 (margins, no removal)
   * - setup at SS
     - +0.4 ps
     - +0.1 ps
     - +0.1 ps
   * - hold at SS
     - -6.3 ps, 4 endpoints
     - met
     - met
   * - hold at FF
     - -14.7 ps, 14 endpoints
     - -4.9 ps, 15 endpoints
     - -6.1 ps, 18 endpoints (``wr_data_q[6]`` to the scan input of ``enable_q[53]``)
   * - port register skew at SS
     - 39.2 ps
     - 33.5 ps
     - 34.3 ps
   * - pins over the slew limit at SS
     - 27, worst 469 ps
     - 20, worst 515 ps
     - 5, worst 329 ps (``place10139/A``); 1 at TT and FF
   * - router markers after 30 iterations
     - 6, 2 shorts
     - 10, 3 shorts
     - 1, no short (an M2 spacing between ``u_table[16].u_ram`` and ``net8912``)
   * - LVS
     - 2 shorts
     - 3 shorts
     - clean
   * - cell area
     - 2,162 um2
     - 2,180 um2
     - 2,182 um2

The change is in the flow (commit 7a448ea) but not yet in a release, and
no top has been built on this bank.

Not run
-------

- ``signoff run --release`` on release-4: the bank's sign-off fails (LVS)
  and the top's is open on one setup endpoint, and the release bars allow
  nothing open, so neither run could pass.
- A top on bank-route-16, and a whole sign-off run of that bank: the
  session's time went to the release.
- The router's remaining markers were not worked on; they sit at the same
  two spots in release-4's bank and in bank-route-15.
