Bank, eighth pass: the post-route ECO on the extracted wires, with SLVT and slew
================================================================================

This pass changed only the post-route ECO stage and the final stage's layout
merge; the bank's RTL, constraints, floorplan, tree and route are those of
bank-route-5. Its records are in :doc:`route_eco`; this page gives the
sign-off runs.

LVT only, on bank-route-5 (bank-route-5e, bank-signoff-7)
---------------------------------------------------------

The stage first ran one corner a session on the extracted wires, with
RVT to LVT swaps only, on a copy of bank-route-5 at commit f008cae
(bank-route-5e): 483 swaps, setup -79.4 ps to -58.5 ps in the stage's own
check. Sign-off on that database, bank-signoff-7 (commit 51c4b1f, on the
machine that the later runs replaced), read:

.. code-block:: text

   fail setup/func/SS: -0.058455 ns (at least 0), rst_n to enable_q[255]$_SDFFE_PN0P_/D; 194 of 9457 endpoints miss, by 4.806 ns in all
   fail hold/func/FF: -0.01301 ns (at least 0), scan_in[1] to partial_q[513]$_DFF_P_/SI; 8 of 4305 endpoints miss

The stage's slow corner and sign-off agreed to 0.1 ps, and the other
checks stood as in bank-signoff-6.

A rebuild with SLVT and slew swaps (bank-route-9)
-------------------------------------------------

The machine was replaced before this run, and the build folder started
empty. The whole bank was built again at commit a611db3 with
``NUM_CORES=10``: synthesis, floorplan, placement, tree, global route and
its repairs took about 25 minutes, and the detailed route about 25 more.
The router reported, by iteration:

.. code-block:: text

   16619 6983 6736 1546 726 578 370 355 309 241 74 32 22 20 20 18

These are bank-route-5's counts, and its database timed as bank-route-5's
did (-79.4 ps, TNS -8,960.8 ps at SS; hold -13.0 ps at FF), so the flow
rebuilt that bank exactly. The ECO stage, now with SLVT setup swaps and
the slew pass, took setup to -27.8 ps and TNS to -451.0 ps in its own
check, with hold unchanged at both corners (:doc:`route_eco`). Its final
netlist holds 781 SLVT cells.

bank-signoff-8: the SLVT cells missing from the GDS
---------------------------------------------------

Sign-off of bank-route-9 at commit a611db3 (whole, 5 workers, 17 minutes):

.. code-block:: text

   FAIL  drc          2 of 23 items passed, 1018 s
           fail gds/cells: 772 cells differ between the GDS and the database: _05442_ (CKINVDCx8_ASAP7_75t_SL) is not at its place in the GDS, ...
   SIGNOFF FAIL pcl_bank (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, clocks, electrical

The final stage's merge log showed the cause:

.. code-block:: text

   Warning: Macro not found in LEF file: INVx6_ASAP7_75t_SL - creating dummy macro (line=103609, cell=, file=6_final.def)

The merge places each cell from the LEF files that its technology file
lists, and the flow's list held the RVT and LVT cells and the SRAMs only.
The SLVT cells' layout was in the GDS (``ADDITIONAL_GDS``), but each
instance stood on an empty stand-in of unknown size, so those in flipped
rows landed off their places. The final stage now runs the merge on its
own with a LEF list of its own (commit 3f03bac).

bank-signoff-9 (commit 3f03bac) then found every cell away from its place:

.. code-block:: text

   fail gds/cells: 39418 cells differ between the GDS and the database: _05422_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...
   fail rule/ACTIVE.S.2A: 4084 of 'Min. horizontal spacing between ACTIVE layers forming source/drain regions (of different transistors) : 92nm' ...

The platform adds the RVT LEF to the configuration's list for its second
threshold, and a list given on the command line replaces the whole
variable, so the RVT cells now stood on stand-ins. The list now names the
RVT and SLVT LEFs beside the SRAMs' (commit 5babedf); the merge log then
names no missing cell, and the views written after it kept the bank's mean
clock arrivals (340.1 ps at SS, 268.7 ps at TT, 230.7 ps at FF). The
timing, clock and electrical checks of bank-signoff-8 and bank-signoff-9
read as in bank-signoff-10 below, on the same database.

bank-signoff-10
---------------

Sign-off of bank-route-9 at commit 5babedf, whole, on 5 workers in 19
minutes:

.. code-block:: text

   figures: ... power_mw=158.43 period_ns=0.84 setup_slack_ns=-0.027758 hold_slack_ns=-0.01301 ...
   OPEN  lvs          6 of 7 items passed, 104 s
           fail shorts: 4 shorts: VDD to net9160, u_table[17].read_data[156] to u_table[17].read_data[1], net11694 to net9707, net11988 to net9007
   OPEN  electrical   7 of 13 items passed, 285 s
           fail slew/func/SS: 22 pins over; worst key_q[77]$_DFF_P_/D 0.3856 ns (at most 0.32), _09280_/A 0.3672 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 285 s
           fail setup/func/SS: -0.027758 ns (at least 0), rst_n to enable_q[255]$_SDFFE_PN0P_/D; 55 of 9457 endpoints miss, by 0.451 ns in all
           fail hold/func/FF: -0.01301 ns (at least 0), scan_in[1] to partial_q[513]$_DFF_P_/SI; 8 of 4305 endpoints miss, by 0.02252 ns in all
   OPEN  clocks       5 of 10 items passed, 405 s
           fail port_skew/func/SS/clk_core: 0.048743 ns (at most 0.042), wr_valid_e3$_SDFF_PN0_/CLK at 0.3888, mean 0.3401; 6 of 703 port registers over
           fail slew/func/TT: 129.22 ps (at most 60), partial_q[827]$_DFF_P_/CLK; 1 of 2067 pins over
   OPEN  routing      4 of 9 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1160 s
   SIGNOFF OPEN pcl_bank (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against bank-signoff-6, the router's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-6
     - bank-signoff-7 (LVT swaps)
     - bank-signoff-10 (LVT and SLVT swaps, slew)
   * - Setup at SS
     - -79.4 ps, 397 endpoints, TNS -8.961 ns
     - -58.5 ps, 194 endpoints, TNS -4.806 ns
     - -27.8 ps, 55 endpoints, TNS -0.451 ns
   * - Hold at FF
     - -13.0 ps, 8 endpoints
     - -13.0 ps
     - -13.0 ps, 8 endpoints
   * - Pins over the slew limit at SS, TT, FF
     - 40, 14, 11
     - 40
     - 22, 1, 3
   * - Power
     - 158.3 mW
     - 158.3 mW
     - 158.4 mW

The router's 18 markers, the 4 LVS shorts at them, the port register skew
(48.7 ps against 42 ps) and the clock pin slew at TT (129 ps against
60 ps) are those of the same route and tree. The worst setup path now
starts at the port ``rst_n``, and its capture register's clock comes about
61 ps before the bank's mean; the write command path, the worst before, no
longer misses. The hold miss at FF is on the ``scan_in`` ports, and needs
delay that a threshold swap does not give.

bank-signoff-11
---------------

The post-route ECO's annotation check changed after bank-signoff-10
(commit 27a74bf, for the top), so the bank's ECO and final stages ran
again. The ECO made the same 796 swaps, and the routed and final databases
and the three Liberty views came out byte for byte as before; the GDS file
was written again. Since the top's levels check asks for a bank run on the
same GDS file, the bank was signed off once more, whole, at commit
8d3c731 on 8 workers in 13 minutes (bank-signoff-11). Every figure and
every item's verdict read as in bank-signoff-10, DRC clean on its windows:

.. code-block:: text

   figures: ... power_mw=158.43 period_ns=0.84 setup_slack_ns=-0.027758 hold_slack_ns=-0.01301 ...
   SIGNOFF OPEN pcl_bank (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

