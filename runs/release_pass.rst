Seventh pass: clock balance findings, scan input hold margins, and the release run
===================================================================================

This pass started from bank-route-9, top-route-8, bank-signoff-11 and
top-signoff-7 (commit 1888438). It looked for the causes of the clock
misses at the top and of the scan input hold misses at both levels, judged
each change in probe sessions on those databases or at global route, and
then built both levels from a clean checkout with an empty build folder
(release-1, below).

Top clock balance: what the mean is made of
-------------------------------------------

top-signoff-7 read the top's port registers 104.1 ps from the clock mean at
SS, with all 153 of them over the 42 ps limit. Sign-off's arrivals at SS
(sink arrivals of the functional mode) by group of registers:

.. code-block:: text

   u_select.default_action, resets, u_sense_if.droop_flag   408 to 416 ps
   u_select.result_*                                        429 to 438 ps
   u_ingress.e0_key (104), search_key (104), u_range.hit    425 to 446 ps
   reference register, nearest the mean                     513.4 ps
   u_range.g_checker (544, the gated bounds)                513 to 585 ps
   u_ingress.write_data (256, gated)                        553 to 562 ps
   u_select.e9_* (44, the result capture branch)            559 to 568 ps

The port registers are the early groups. The mean sits among the gated
groups, because the clock balance put the mean of every spine register,
the 813 gated registers included, on the banks' registers: its log on
top-route-8's tree reads "core registers at 540.9 ps" where a probe on the
same database (4_2_clock_balance.odb, placement wires, M5 clock wires, as
in the stage) reads the ungated spine registers at 421 to 477 ps. The
stage meant to leave the gated registers out, but tested each timer pin
name against a list of database names, in which the brackets of a bus bit
are escaped (``u_ingress.write_data\[209\]$_DFF_P_/CLK`` against
``u_ingress.write_data[209]$_DFF_P_/CLK``), so nothing matched. The same
test stands in the tree stage's hook, which aims each spine clock gate's
tap at that mean.

The estimate is not the cause: for ``u_ingress.e0_key[0]`` the probe read
the clock at 459.2 ps on placement wires, and sign-off's extraction at
465.7 ps (late arrival at SS, the same tree cell for cell).

Probe top-cts-9 rebuilt the top from its tree stage with the names matched
(the flow of commit 1888438 with the test fixed, NUM_CORES=8):

.. code-block:: text

   top_cts: 79 of 81 spine clock gates moved, core registers at 572.0 ps, gated groups now 512.3 to 759.7 ps
   top_clock_balance: bank registers at 541.4 ps, core registers at 553.8 ps, gated groups at 476.9 to 724.3 ps, AXI registers at 613.8 ps
   top_scan_hold: shift hold -220.3 ps before, -116.8 ps after

with 2,910 hold buffers, where the tree of record reads "gated groups at
545.0 to 605.1 ps" and "shift hold -154.5 ps before, 19.9 ps after" with
1,686. Aimed at the ungated registers' mean, the gates found no tap early
enough within 100 um for some groups and too early a tap for others. The
run was stopped at global route. The test is gone from both scripts, which
now say that the mean is that of every spine register, as built (commit
b83a835). What this leaves: with the spine's ungated registers about 80 ps
before the banks' and the gated groups after them, the port registers stay
far from the mean, and flat skew stays large. Moving the gated groups
earlier needs taps earlier than any leaf within reach of the gates, which
the tree does not offer; moving the ungated registers later gives away the
key broadcast's 80 ps of useful skew (flat-6's worst setup, the write data
into ``u_bank_sw``, would lose the same). Both wait on the key and write
broadcast rework (the spine station).

Top clock pin slew
------------------

top-signoff-7 read 133 ps of clock pin slew at TT at
``u_ingress.write_valid[1]``. On every database from the tree stage on,
that register hangs on ``clknet_leaf_4_clk_core``, whose buffer stands
167.5 um away (the tree builder's choice; the register has not moved since
placement). The clock balance stage now moves each register on a core leaf
whose buffer stands more than 60 um away to the nearest core leaf; on
top-route-8's tree that is this register alone, to
``clknet_leaf_0_clk_core`` at 27.8 um (a probe of the step on 4_1_cts.odb).
The clock gates, which the tree hook taps on purpose up to 100 um away,
stay; the other five pins over the limit were not identified in this pass.

Scan input hold
---------------

Bank. bank-signoff-11 read hold at FF 13.0 ps short from ``scan_in[1]`` to
``partial_q[513]/SI``, whose leaf comes 58 ps after the reference register
of the port budgets. The flow's hold repair now counts the scan inputs'
minimum delay 30 ps earlier than sign-off does (``pcl_bank_flow.sdc``).
Probe bank-grt-x2 built the bank from synthesis to global route with that
change and the branch net move below, on 10 threads. On placement wires
with the sign-off constraints, the scan input paths read:

.. code-block:: text

                               bank-route-9      bank-grt-x2
   FF hold  partial_q[513]/SI     -28.8 ps          +7.9 ps
   FF hold  enable_q[2]/SI        -18.7 ps         -18.7 ps
   FF hold  match_q[1]/SI         -15.3 ps         -15.3 ps
   SS setup partial_q[513]/SI     +98.9 ps         +45.7 ps
   worst hold at FF (all)         -51.0 ps         -37.0 ps
   worst hold at SS (all)         -39.1 ps         -11.8 ps
   worst setup at SS (all)       -116.2 ps         -56.3 ps

The repair after global routing stopped with ``RSZ-0064`` ("Unable to
repair all hold checks within margin") at -36.7 ps on its own constraints,
at ``enable_q[2]/SI``; it did not add delay to the chains that start at
``enable_q[2]`` and ``match_q[1]``. The same run on 6 threads
(bank-grt-x) gave the same figures to the picosecond.

Top. top-signoff-7 read hold at FF 26.2 ps short from ``scan_in[1]`` to
``u_bank_sw/scan_in[1]``. Probe top-grt-t2 ran the three repair sessions
after global routing on top-route-8's global route with the routed bank's
views in place of the tree stage's: every figure came out as in
top-route-8 (fast corner -69.9 to +4.9 ps, slow corner hold 7.1 to
31.0 ps, setup -21.9 ps), so the views were not the cause, and that change
was dropped. Sign-off counts the scan inputs from the register nearest the
mean at each corner on the extracted layout (at FF,
``u_range.g_checker[3].g_bounds[3].value[0]``, 299 ps after the port); the
flow's constraints fix one register from the tree as estimated
(``u_range.g_checker[11].g_bounds[3].value[2]``). The flow's hold repair now
counts the top's scan inputs' minimum delay 40 ps earlier
(``ember_pcl_flow.sdc``). Not judged before release-1.

Bank clock pin slew
-------------------

bank-signoff-11 read 129 ps of clock pin slew at TT at ``partial_q[827]``,
which the tree builder had hung on the branch net
``clknet_4_8__leaf_clk_core_regs``, whose BUFx24 drives seven leaf
buffers over 80 um. It was the only register on a branch net. The bank's
tree hook now moves such registers to the nearest leaf net; in
bank-grt-x2 it moved to ``clknet_leaf_96_clk_core_regs``, 3.8 um from its
buffer.

Release run
-----------

release-1: ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
in a clean clone of commit b83a835 with an empty build folder. The
``signoff`` target now runs the bank's route beside the top's synthesis to
clock tree, and the bank's sign-off run beside the top's route.

Bank, bank-signoff-12 (inside release-1, 8 threads). The router's
violation counts by iteration were 16,785, 7,044, 6,557, 1,318, 573, 339,
229, 203, 109, 83, 16, 16, 4, 3, 3 and 3 (bank-route-9: 16,619 ... 18).
The tree hook moved ``partial_q[827]`` to a leaf, as in bank-grt-x2. The
post-route ECO kept 1,676 swaps; its check read setup -30.2 ps at the slow
corner and hold -36.7 ps at the fast corner on the flow's constraints, in
which the scan inputs' minimum delay stands 30 ps earlier.

.. code-block:: text

   SIGNOFF FAIL pcl_bank (not signed off): 23 passed; failed: lvs; open: routing, slack, clocks, electrical
   lvs pending/* fail nothing fails under the pending row pcl_bank:lvs: remove the row
   slack setup/func/SS fail -0.030159 ns (at least 0), rst_n to enable_q[255]$_SDFFE_PN0P_/D; 78 of 9457 endpoints miss, by 0.9427 ns in all
   slack hold/func/FF fail -0.006712 ns (at least 0), scan_in[1] to partial_q[513]$_DFF_P_/SI; 3 of 4305 endpoints miss, by 0.00937 ns in all
   clocks port_skew/func/SS/clk_core fail 0.059627 ns (at most 0.042), wr_valid_e3$_SDFF_PN0_/CLK at 0.3905, mean 0.3309; 7 of 703 port registers over
   electrical slew/func/SS fail 42 pins over; worst place10447/A 0.6887 ns (at most 0.32), place10446/A 0.6843 ns (at most 0.32)

Against bank-signoff-11: LVS is clean (the 4 shorts are gone, and the
pending row that listed them is removed), the routing check finds 5
markers and no short (18 and 4), clock pin slew passes at 30.6 ps at TT
(129 ps), and hold at FF is -6.7 ps (-13.0 ps). Worse: setup -30.2 ps
(-27.8 ps), port register skew 59.6 ps at SS (48.7 ps), and 42 pins over
the slew limit, worst 689 ps (22, worst 386 ps). The two worst are repair
buffers on net12488, which a BUFx16f repeater at x 230 um drives to 8
loads between x 38 and 134 um; the ECO had already moved that repeater to
SLVT. Static drop 0.46% on VDD and 0.45% on VSS, DRC clean, cells
2,261 um2, 158.7 mW.

``signoff run --release`` on the same build (release-bank-1, 20 minutes on
6 workers) ends ``SIGNOFF FAIL pcl_bank (not signed off)``, with routing,
LVS (the pending row above), slack, clocks and electrical failing, since
the release bars allow nothing open.

Top, top-signoff-8 (inside release-1). The top's flow started from the
bank's tree stage beside the bank's route and took the routed bank's views
from its clock balance on. The balance moved ``u_ingress.write_valid[2]``
from a leaf 155.1 um away to one 7.9 um away (on this build the far
register was bit 2). The shift-mode hold stage ended at +20.0 ps. The
repairs after global routing read setup +0.2 ps at the slow corner and
hold -6.0 ps at the fast corner on the flow's constraints (40 ps of scan
input margin included). The router's violations by iteration were 8,744,
2,498, 1,985, 82, 11, 11, 1, 1, 1, 1, 1, 1 and 0 (top-route-8: 5,839 ...
0 in 6). The post-route ECO kept 154 swaps (slow corner setup -35.7 to
+0.8 ps).

.. code-block:: text

   SIGNOFF FAIL ember_pcl (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical, levels
   drc rule/M4.S.1 fail 2 of 'Min. vertical spacing between M4 : 24nm' at (226.80, 316.68) in ember_pcl, (226.80, 316.70) in ember_pcl; stock blocks have none
   slack hold/func/FF fail -0.003377 ns (at least 0), scan_in[9] to u_bank_se/scan_in[1]; 4 of 4847 endpoints miss, by 0.008203 ns in all
   slack hold/scan_shift/SS fail -0.005473 ns (at least 0), axi_wdata[27] to u_axi.g_row_word[2].g_byte[3].value[3]$_DFF_P_/D; 14 of 4872 endpoints miss, by 0.03105 ns in all
   slack output_hold/scan_shift/FF fail -0.007286 ns (at least 0), clk_core to clk_axi_out; 1 of 106 endpoints miss, by 0.007286 ns in all
   clocks port_skew/func/SS/clk_core fail 0.096431 ns (at most 0.042), u_select.result_rule[2]$_SDFF_PN0_/CLK at 0.4045, mean 0.501; 153 of 153 port registers over
   clocks slew/func/TT fail 66.52 ps (at most 60), u_sense_if.reading[7]$_SDFFE_PN0P_/CLK; 4 of 1592 pins over
   electrical slew/func/SS fail 14 pins over; worst _09646_/A 0.3721 ns (at most 0.32), _09794_/B 0.3683 ns (at most 0.32)

Against top-signoff-7: setup is met (+0.8 ps, from -27.7 ps); functional
hold is met at SS and TT and -3.4 ps at FF (-15.9, -1.0 and -26.2 ps);
shift hold -5.5 ps at SS on 14 endpoints and -5.9 ps at FF (-8.7 ps on 37
and -25.6 ps); clock pin slew 66.5 ps at TT (133.3 ps); port register skew
96.4 ps (104.1 ps). Worse: the forwarded clock's output hold in shift,
-7.3 ps at FF (-4.2 ps), 14 pins over the slew limit (10), and the deck
finds 2 M4 spacing markers at (226.80, 316.7) um where top-signoff-7 found
none; the router ended with none, and the markers were not looked at in
this pass. Routing check and LVS clean; static drop 0.78% on VDD, 0.67% on
VSS, 0.15% and 0.22% on the sensor's rails; 640.4 mW; spine cells
2,169 um2. Sign-off's levels check read the bank's release run as FAIL.

Own checks (inside release-1): scan shift through all 4 chains of the bank
and all 20 of the top, four-state reset simulation, the planted faults of
each check, and the layout targets (SLVT 8.3% of the cells) pass.
flat-timing fails (flat-7):

.. code-block:: text

   func SS   setup -65.7 ps  u_ingress.write_data[91]$_DFF_P_/QN -> u_bank_sw/wr_data_q[91]$_DFF_P_/D
   func SS   hold  +5.0 ps; func TT passes; func FF hold -26.1 ps  u_select.result_rule[5]$_SDFF_PN0_/QN -> scan_out[19]
   func SS   clock_insertion 640.2 ps at u_bank_nw/u_table[12].u_ram/clk, limit 595 ps
   func SS   clock_skew 220.6 ps, earliest 419.7 ps at u_select.default_action[9]$_SDFFE_PN0P_/CLK, limit 100 ps
   func SS   port_input 578.3 to 700.6 ps against 520 ps in the four placements; port_output 508.8 to 547.3 ps against 560 ps
   func SS   sensor_setup and sensor_hold pass (hold +144.2 ps at u_sensor/sample)
   shift SS  setup +13.8 ps; hold -5.3 ps  axi_wdata[27] -> u_axi.g_row_word[2].g_byte[3].value[3]$_DFF_P_/D
   shift FF  hold -47.8 ps  clk_core -> clk_axi_out

``make signoff`` took 200 minutes 46 seconds of wall time from the empty
build folder and ended "signoff: a step failed" (signoff-bank,
signoff-top and own-checks).

``make handoff`` on the same build (handoff-7, 76 seconds) built and read
back all 19 views of both levels and the sensor.

``signoff run --release`` on the top (release-top-1, 39 minutes on 6
workers, the same build) ends ``SIGNOFF FAIL ember_pcl (not signed off)``,
with DRC, slack, clocks, electrical and levels failing; the release bars
allow nothing open, and the figures are those of top-signoff-8.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed at b83a835 and
at 3e12b55.
