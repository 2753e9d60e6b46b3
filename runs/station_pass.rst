Eighth pass: bank stations, the shift enable tree and the spine's gated groups
==============================================================================

This pass started from release-1 (commit b83a835, records at ace0e51). It
took up the flat setup and bank input budget misses through the pipeline's
spare cycle, rebuilt the top from synthesis on the release bank, and tried
two changes in the bank: port registers moved to leaves nearer the clock
mean, and a post-route ECO that inserts cells. The top's two DRC markers
were traced to the bank.

Bank stations
-------------

flat-7 read every bank input 578 to 701 ps after its bank's clock mean,
against the 520 ps budget, and functional setup at SS at -65.7 ps:

.. code-block:: text

   [func SS]   setup    -65.7 ps  u_ingress.write_data[91]$_DFF_P_/QN -> u_bank_sw/wr_data_q[91]$_DFF_P_/D
   [func SS]   setup    -61.6 ps  u_ingress.search_key[5]$_DFF_P_/QN -> u_bank_nw/key_q[5]$_DFF_P_/D

The key, the range hits, the valids and the row write now pass through a
station register beside each bank's pins (``pcl_bank_station``, commit
0a39bc5), in the cycle that the 12-cycle budget left spare. Latency is 12
cycles, and the bench's runs pass at both levels with
``bench_latency_cycles=12``. The first synthesis merged the four stations
into one (394 station registers placed instead of 1,564), so the stations
keep their own hierarchy. The global placement hook puts each station
register beside the bank pin that it drives.

Top at placement and global route
---------------------------------

Four runs on the release bank's views, each judged before detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-grt-s1
     - stations only
     - placement repair started at -23.3 ps (release-1: -88.7 ps); global
       route setup -102.1 ps at ``u_range.hit[4]``, and shift setup
       -151.3 ps on ``scan_en`` into the result registers
   * - top-grt-s2
     - ``scan_en`` tree; gate taps within 60 um, the tap's wire counted
     - ``scan_en`` path 530 ps on placement wires (+2,157 ps); gated groups
       558 to 786 ps at the tree stage, so stopped
   * - top-grt-s3
     - small gated groups driven by their gates; taps within 100 um again
     - gated groups 480 to 628 ps after the balance; setup +1.3 ps;
       shift hold -63.6 ps at ``clk_axi_out`` after the shift-mode stage
   * - top-route-9
     - AXI test clock tap padded
     - setup -0.5 ps, hold +7.5 ps at FF and +12.0 ps at SS at global
       route, no overflow; routed (below)

In top-grt-s1 the range checker gate of ``hit[4]``'s launching bound took
its clock from a tap 100 um away:

.. code-block:: text

   513.1 ^ clkbuf_leaf_15_clk_core/Y (BUFx12_ASAP7_75t_L)
   589.8 ^ u_range.g_checker[4].g_gate[4].u_gate.u_icg/CLK   (slew 234.4)
   698.2 ^ u_range.g_checker[4].control_value[1]$_DFF_P_/CLK
   1303.0 ^ _06826_/Y (NAND3x2_ASAP7_75t_L)                  (30.3 fF, slew 212.5)
   -102.1   slack (VIOLATED)

The tree stage's hook chose taps by their arrival alone, and below each
gate of 8 registers the tree builder had put two levels of buffers (about
55 ps). The hook now counts the tap's wire (0.0077 ps per um squared) and
lets a gate with at most 16 registers drive them itself (commit 50604ff).

Repair had buffered ``scan_en`` as one chain of about 30 buffers along the
spine, 3.5 ns from the port to the result registers. The global placement
hook now builds a three-level tree (136 BUFx4f, 14 BUFx12f, 3 BUFx16f over
3,260 loads).

In top-grt-s3 the AXI test clock mux found no tap within 80 um between
477 ps and 749 ps, so the AXI registers came 51 ps before the core mean in
shift. The clock balance now pads such a tap with buffers:

.. code-block:: text

   top_clock_balance: u_axi_clock_mux.u_mux A1 from clknet_leaf_61_clk_core to axi_divider_clock_4 (61 nets within 80 um) and 3 buffers, 394 registers in shift at 748.6 ps before, 532.7 ps after, core registers at 527.8 ps
   top_scan_hold: shift hold -224.6 ps before, 19.9 ps after

top-route-9 and top-signoff-9
-----------------------------

The router converged in 9 iterations (9,259, 2,264, 1,725, 179, 72, 20, 12,
12, 0). The post-route ECO kept 146 swaps (router's database -67.8 ps at SS,
+1.6 ps in its session). top-signoff-9 (``signoff run`` whole, commit
50604ff, on the release bank) ends SIGNOFF OPEN:

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-8 (release-1)
     - top-signoff-9
   * - setup at SS
     - +0.8 ps
     - +1.6 ps
   * - func hold
     - met at SS and TT, -3.4 ps at FF
     - -0.7 ps at TT (``key_data[43]``), -29.5 ps at FF (61 endpoints,
       station to bank key pins)
   * - shift hold
     - -5.5 ps at SS, -5.9 ps at FF
     - -20.9 ps at SS, -21.6 ps at TT, -29.5 ps at FF
   * - port register skew at SS
     - 96.4 ps (153 of 153 over)
     - 46.3 ps (66 of 156 over); 42.9 ps at TT
   * - clock pin slew at TT
     - 66.5 ps on 4 pins
     - 76.9 ps on 276 pins (the range checkers' registers)
   * - pins over the slew limit at SS
     - 14, worst 372 ps
     - 7, worst 359 ps
   * - DRC
     - 2 M4.S.1 markers
     - the same 2 markers
   * - cells, power
     - 2,169 um2, 640.4 mW
     - 2,939 um2, 644.3 mW

The stations' key paths into the banks are short, and the repair after
global routing met hold on them against the bank views from the bank's
tree stage; sign-off's routed bank views read them 29.5 ps short at FF.
The gates that now drive their 8 registers alone are ICGx1 cells, whose
output slew at TT is 77 ps against 60. Both are for the next pass: repair
hold against the routed bank views, and a larger gate for the flattened
groups.

The top's DRC markers
---------------------

The two M4.S.1 markers at (226.80, 316.68) and (226.80, 316.70) um lie in
the bank's own layout, seen through ``u_bank_nw``. Shape A is a patch that
the router added to ``u_table[15].read_data[198]`` west of its via at bank
(225.801, 51.612) um; shape B is the M4 pad of the VDD stack from the M2
rail to the M5 strap at (225.672, 51.570) um, centred on the rail 6 nm off
the M4 track. The gap is 18 nm against 24 nm. The deck on a clip of the
bank's GDS alone finds the same pair, and all four bank copies carry it in
the top's GDS. The bank's routing check in bank-signoff-12 listed it
("Metal Spacing/M4: VDD and u_table[15].read_data[198]"), and the bank's
deck run drew only 130 of 648 windows, not this one. The top's router and
routing check see the bank only through its abstract. The marker is
therefore part of the bank's routing row. Not tried: a check and second
router pass in the bank's route stage, or a one-column stack there.

Bank: port registers nearer the mean (bank-route-10)
----------------------------------------------------

bank-signoff-12 read 7 port registers more than 42 ps from the clock mean
(``wr_valid_e3`` 60 ps after it). The bank's tree hook now moves each
ungated register on a port path more than 25 ps from the mean to a leaf
within 40 um whose registers sit nearer the mean:

.. code-block:: text

   bank_cts: 698 port registers, 100 moved to leaves nearer the mean 376.5 ps, farthest 50.2 ps before and 39.6 ps after

The step is off unless ``BANK_PORT_REGISTER_MOVE`` gives the distance
(commit dd7a27c); bank-route-10 ran with 25 ps. Built from the tree stage
in a folder of its own on 4 threads: setup after
the tree stage's repair -35.7 ps (release-1's bank: -56.3 ps), after global
routing -65.7 ps (-53.6 ps), the router 16,884 ... 3 markers in 16
iterations, and the router's database -92.7 ps at SS before the ECO's 1,958
swaps (-43.7 ps in the ECO's session). bank-signoff-13 (``signoff run``
whole on it, with ``-D bank_work`` set to its folder) ends SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Item
     - bank-signoff-12 (release-1)
     - bank-signoff-13
   * - port register skew
     - 59.6 ps at SS, 60.9 at TT, 62.3 at FF
     - met at SS and TT; 43.6 ps at FF (1 of 703)
   * - setup at SS
     - -30.2 ps, 78 endpoints, TNS -0.943 ns
     - -43.7 ps (``rst_n`` to ``enable_q[231]``), 91 endpoints, TNS
       -1.498 ns
   * - hold at FF
     - -6.7 ps, 3 endpoints
     - -5.1 ps, 3 endpoints (``scan_in[2]`` to ``enable_q[2]``)
   * - pins over the slew limit at SS
     - 42, worst 689 ps
     - 28, worst 362 ps
   * - LVS and routing
     - clean; 5 router markers
     - a short between VDD and ``net7966`` on M3 at (228.33, 100.17) um;
       3 router markers

The step met its own aim, but the setup paths from ``rst_n`` lost the late
capture clocks that some of the moved registers had, and the route brought
a short. The step stays off in the flow, and the bank of record is still
bank-signoff-12's. The run's record check also failed on
``bench_latency_cycles`` (12 against 11 recorded for the bank), which the
next recorded bank run will renew.

Bank: post-route ECO with inserted cells (bank-eco-x1, bank-eco-x2)
-------------------------------------------------------------------

Probes on a copy of release-1's routed bank, 4 threads. In one session:
incremental global route (``-allow_congestion``), ``insert_buffer`` for a
repeater on ``net12488`` and hold buffers, detailed placement of the new
cells alone with the old fillers put back, and the detailed router in
single-step mode. Only the changed nets took new guides (6 to 9), so the
earlier failure (every net re-guided, 377,144 violations) did not repeat.

.. list-table::
   :header-rows: 1

   * - Step (bank-eco-x2)
     - Router markers
     - Time
   * - incremental pass
     - 0 to 257
     - 972 s
   * - pass 1
     - 72
     - 851 s
   * - pass 2
     - 55
     - 28 s
   * - pass 3
     - 3
     - 39 s

.. list-table::
   :header-rows: 1

   * - Figure, sign-off constraints
     - release-1's bank
     - bank-eco-x2
   * - ``net12488`` worst slew at SS
     - 688.7 ps
     - 153.5 ps (repeater input 220.9 ps)
   * - pins over the slew limit at SS
     - 42
     - 39, worst 415.5 ps
   * - worst hold at FF
     - -6.7 ps
     - -0.5 ps (``key_q[76]``, which also misses setup)
   * - worst setup at SS
     - -30.2 ps
     - -30.2 ps

The repair passes rerouted parts of 9 of the 11 clock nets that carry the
tree's non-default rules (the three ``delaynet_*_clk_core`` whole), and
ripping up the release's marker nets in bank-eco-x1 turned one marker into
a short on ``net11887``. The whole-layout check read 616 markers on the
release database and 614 after. The method is not yet a stage: the clock
nets must be kept, and the marker nets left alone.

Not run in this pass: ``make signoff`` from a clean checkout, the top on
bank-route-10's views, and ``xcheck-gates``.
