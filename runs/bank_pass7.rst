Bank, seventh pass: the router's database signed off, and the write command path
================================================================================

bank-signoff-5 read setup 13 ps worse than bank-signoff-4, after the
post-route ECO's 36 hold swaps. The ECO stage now makes no swap, so the
bank's database is again the router's own (bank-route-5), and it was
signed off once more as bank-signoff-6 before the top's fifth pass. Its
figures are bank-signoff-4's:

.. code-block:: text

   figures: ... setup_slack_ns=-0.079368 hold_slack_ns=-0.01301 ...
   SIGNOFF OPEN pcl_bank (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical

DRC passed on its own windows again (3 of 3 items), with the router's 18
markers and the 4 LVS shorts still open.

The write command path
----------------------

The worst setup path runs from ``wr_valid_q`` through three BUFx2 hold
buffers on its output stem, the write-row decode and one more hold buffer
to the address pins of the far tables (``u_table[7].u_ram/addr_in[3]``).
The four buffers add about 190 ps at SS. A session with sign-off's own
libraries, extraction and constraints on bank-signoff-5's database read the
paths through them as follows:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at FF
     - Hold endpoint
   * - ``hold16306``, ``hold15979``, ``hold16307`` (the stem)
     - -92.6 ps
     - +58.8 ps
     - ``wr_valid_e3/D``
   * - ``hold13591``
     - -92.6 ps
     - +38.3 ps
     - ``u_table[15].u_ram/we_in``

So in sign-off's view the stem buffers hold about 45 ps more than their
hold endpoint needs at FF, and they sit on a path that misses setup by
93 ps. The same session put the SRAMs' own clock about 40 ps ahead of the
flops' leaves, and read the slack of every path into and out of the SRAMs:

.. list-table::
   :header-rows: 1

   * - Paths
     - SS
     - FF
   * - Setup into the SRAM pins
     - -92.6 ps (write command to an address)
     - +287.6 ps
   * - Setup from the SRAMs
     - +154.8 ps
     - +233.4 ps
   * - Hold into the SRAM pins
     - +68.8 ps
     - +16.1 ps (``key_q[119]`` to an address)
   * - Hold from the SRAMs
     - +87.8 ps
     - +92.6 ps

A later SRAM clock would buy setup on the write path only until the key's
hold into the address pins (16.1 ps at FF) runs out. The flow's own
session at global route agreed with sign-off here (-68.5 ps at the end of
its setup repair in bank-route-5, -79.4 ps in sign-off), so the miss is not
an estimate error: the repair after global routing put the stem's hold
buffers in on a path that its setup repair could not then recover.

A 75 ps setup margin, stopped at global route (bank-route-7t)
--------------------------------------------------------------

From bank-route-5's placement, at commit 3606e43, the tree and global route ran again with
``SETUP_SLACK_MARGIN`` 75 (ps) on the command line, so that the repairs
after the tree and after global routing aim 75 ps inside setup and the
hold repairs keep that much setup slack. The hold repair after the tree
then went much further, as with the electrical margins of bank-route-6a:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-5
     - bank-route-7t
   * - Setup after the tree's repair
     - -35.7 ps, 177 endpoints
     - -36.8 ps, 790 endpoints under the margin
   * - Hold buffers after the tree
     - 68 (stopped at -71.2 ps)
     - 2,496 (stopped at -44.0 ps)
   * - Setup after the repair after global routing
     - -68.5 ps, 234 endpoints
     - -74.3 ps, 646 endpoints under the margin
   * - Hold after the repair after global routing
     - -5.8 ps, 289 buffers
     - -44.2 ps, 215 buffers

Setup came out no better and hold 38 ps worse, so the trial was dropped at
global route and the main line keeps a margin of 0. What is left to try on
the write path is a hold repair that keeps its buffers off a path that
already misses setup (the hold endpoint's own branch rather than the
driver's stem), and the post-route ECO's check timing one corner a session
with sign-off's constraints, so that it can swap the stem's RVT hold
buffers to LVT where hold keeps its margin.

Cell padding for the router's markers, stopped at global route (bank-route-8t)
------------------------------------------------------------------------------

The router's markers of bank-route-5 sit where the repair's buffers crowd
the channels beside the SRAMs' pin edges: at the third channel's east edge
(x 226 to 231 um, y 88 to 92 um) 25 BUFx5 to BUFx16f buffers of the
placement and wire repair share a few rows with the supply stacks that
join the M2 rails to the M5 straps at every rail. A third attempt at those
markers, after the cap of bank-route-5 and the longer run of bank-route-6,
padded every cell by one site in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` 1 on the command line, from
bank-route-5's floorplan, at commit 145d7bf). The hold repair after the
tree again went through (1,801 buffers against 68, setup -59.5 ps against
-35.7 ps), and after the repairs of global routing the incremental route
ended in congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route had no overflow, and its setup repair ended at
-55.9 ps against -68.5 ps in bank-route-5. The run stopped there, so the
markers were not measured. Padding the whole bank leaves its channels too
full once the repairs have added their buffers; padding only the buffers
beside the SRAMs' pin edges, or a partial placement blockage there, is
what remains.
