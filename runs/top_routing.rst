Top routing
===========

The top was routed on the clock tree of top-cts-6, against the bank's views
from its tree stage. Global routing ended without overflow (top-grt-1,
477,004 um of wire). Detailed routing ran four iterations on 6 threads in
2 h 53 min, the second alone for 59 minutes, and kept the violations left
(top-route-1):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7585.
   [INFO DRT-0199]   Number of violations = 3411.
   [INFO DRT-0199]   Number of violations = 3167.
   [INFO DRT-0199]   Number of violations = 1119.

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       35      0    113      0     72      0     49      0     13      0      1
   Short               61      5     70      0     61      2     22      0      3      0      0
   eolKeepOut          69      0     81      0    192      0     63      0      3      0      3

The spine is 50 um wide and holds every standard cell of the top, so its
lower layers carry most of the violations. They were not located further in
this pass.

Sign-off
--------

The sign-off command ran on the routed top (top-signoff-1), with the routed
bank's views, after the bank's run. It was stopped in its last check, DRC,
which runs the deck in 601 windows over the top and had finished 159 of
them in about 25 minutes, so the run has no verdict, no DRC figure and no
row in ``runs/signoff.csv``. Every other check finished. These failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  slack        30 of 42 items passed
   FAIL  clocks       8 of 13 items passed
   FAIL  routing      4 of 33 items passed
   FAIL  ir           2 of 4 items passed
   FAIL  lvs          6 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS
     - -242.6 ps, 525 endpoints, from the range hits to the banks' key pins
   * - Hold at SS and FF
     - -177.4 ps and -117.9 ps, 480 and 612 endpoints, not repaired
   * - Port register skew, clock pin slew
     - 106 ps at SS against 42 ps, 137 ps at TT against 60 ps
   * - Static drop at SS
     - 12.6% on VDD, 11.6% on VSS, worst at the banks
   * - Router markers, LVS shorts
     - 1,119 and 67

Equivalence, gate-level simulation, coverage, mutants, power, the grid,
placement, macros, the SDC and its exceptions passed. The drop is worst at
the banks, which draw their supply from the top's M7 straps through the
crossings with their own M6 straps, and the bump map feeds only the M9
straps: the path down to the banks must be widened. The top's structure
check found two constant AXI response bits and four unread address bits,
both by design, and the crossings check found 43 crossings without an entry.

Structure and crossings entries
-------------------------------

The sign-off configuration of the top now lists the by-design cases:
``axi_bresp[0]`` and ``axi_rresp[0]`` as constant outputs (the slave
answers only OKAY and SLVERR), the byte address bits of ``axi_awaddr`` and
``axi_araddr`` as unread inputs, the three reset synchronizers, the sensor
interface's four-phase handshake (request and acknowledge synchronizers,
the payload held under the request, the reading held under the
acknowledge), the heartbeat and droop synchronizers, and the AXI domain's
asynchronous reset clamping the request, which is listed as ``other`` with
its reason. Run with ``--only structure,crossings`` on the routed top of
top-route-1 (top-xing-1), both checks passed every item but their stale
pending rows, which are taken out:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 35 s
           fail pending/*: nothing fails under the pending row ember_pcl:crossings: remove the row
           note: listed with a reason, and not verified: other/u_axi_reset_port.g_stage[0].u_flop

Second pass
-----------

The top was built again against the second bank (commit 75c6ed9): the
trunk timed on M7, the spine's clock gates on earlier taps of its tree,
the clock balance stage before global routing (see
:doc:`clock_balance`), repair of setup and hold after global routing, and
the bank's abstract with its supply pins in 10.8 um segments. Global
routing ended without overflow (top-grt-2, 446,851 um). Its repair left
setup at -74.1 ps on the best-of-four registers and stopped hold repair at
-142.6 ps on ``axi_bvalid`` after 34 buffers. Detailed routing ran four
iterations on 11 threads in 2 h 8 min (top-route-2):

.. code-block:: text

   violations after each iteration: 9368 3790 3353 1078

The sign-off command ran every check but DRC on it (top-signoff-2); DRC ran
apart, in its own folder:

.. code-block:: text

   SIGNOFF FAIL ember_pcl (not signed off): 21 passed; failed: ir, levels; open:
   routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, faults; not run: drc, record

The drop fails only on its pending row, and ``levels`` because the bank's
own run fails.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-1
     - top-signoff-2
   * - Setup at SS
     - -242.6 ps (range hits to the banks' key pins)
     - -53.0 ps (core reset register to the range checkers' bounds)
   * - Hold, worst
     - -177.4 ps at SS, -117.9 ps at FF
     - -110.0 ps at SS in shift, -48.5 ps at FF in func
   * - Static drop at SS, bump map
     - 12.6% on VDD, 11.6% on VSS
     - 0.96%, against 1.6%
   * - Spine registers' mean clock arrival at SS, skew
     - \-
     - 543.5 ps, 265 ps
   * - Port register skew at SS
     - 106 ps
     - 86.8 ps
   * - Pins over the slew limit at SS
     - 115
     - 176, worst 577 ps at the AXI and sensor clock muxes
   * - Router markers, LVS shorts
     - 1,119, 67
     - 877, 79
   * - Cells, area
     - 10,831 cells (own count), 1,707 um2
     - 6,685 logic cells, 1,907 um2

The drop had been read with each bank's current fed into the middle of each
of its full-width M6 pins; with the pins in segments the top's grid drops
0.96%. Equivalence, gate-level simulation, coverage (100% of lines and
branches), mutants (96.7% and 100%), power (637 mW, 633 mW of it in the
banks' views), the grid, placement, macros, structure, crossings and the
SDC checks pass.

The deck ran apart, in its own folder, on 601 of the die's 3,002 windows
(top-drc-1, 47 minutes on 14 workers; a first start on 5 workers was
stopped after 15 windows):

.. code-block:: text

   OPEN  drc          3 of 12 items passed, 2830 s
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/M4.AUX.3: 14 of 'M4 may not bend'
   fail rule/M4.S.1: 10 of 'Min. vertical spacing between M4 : 24nm'
   fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M5.S.2: 12 of 'Min. vertical spacing between M5 : 40nm'
   fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm'
   fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm'
   fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm'
   fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm'

All markers but one lie between x 384 and 407 um and y 11 and 20 um, in the
spine's south end, where the range checkers and their 80 clock gates sit
and the router's markers gather; the other is at the AXI registers
(397.4, 256.3 um). The GDS holds every wire, via and cell of the database.
