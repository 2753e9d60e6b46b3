Project checks on the routed design
===================================

The project's own checks run on the netlists and parasitics that the
sign-off command writes (``build/signoff/NAME/layout/final.v`` and
``parasitics/CORNER.spef``).

Scan shift
----------

The shift simulation traced and shifted the four chains of the routed bank
(scan-1), with Icarus and cell models written from the kit's Liberty at run
time:

.. code-block:: text

   scan_shift: chain 1, 517 flops, parity 1, 582 bits out, pass
   scan_shift: chain 2, 517 flops, parity 1, 582 bits out, pass
   scan_shift: chain 3, 517 flops, parity 1, 582 bits out, pass
   SCAN SHIFT PASS: 4 chains

Its broken-chain cases failed as they must: a flop of chain 1 without its
scan enable gave wrong and unknown bits on chain 1 only, and a cut scan
input stopped the tracer.

The four-state reset simulation passes on the RTL and fails, as it must,
when the core reset is never asserted (``clk_axi_out`` and ``axi_arready``
stay unknown). Both run in CI.

The routed top's 20 chains (9,847 scan flops, with the bank netlist under
all four bank instances) shifted as traced, and the gate-level four-state
run of the routed top and bank showed no unknown control output (scan-1,
xcheck-1).

Layout targets
--------------

The target check read both routed databases and the bank's global route
(targets-1). Every item passed:

.. code-block:: text

   PASS utilization: 54.2% of a 62360 um2 core (macros 31473, cells 2297 um2), target 53% +- 2
   PASS outline: 356.400 x 178.200 um, ratio 2.000, target 2.0 +- 2%
   PASS channel: u_bank_sw to spine 11.988 um, limit 12 um
   PASS channel: u_bank_sw to u_bank_nw 9.720 um, limit 12 um
   PASS slvt_share: 0.0% (0 of 73891 cells, 4 bank copies), limit 28%
   PASS sensor_halo: no cell within 4.0 um of u_sensor
   PASS m6_columns/c5: 933 M6 crossings on 2060 free of 2216 tracks, 45.3%, limit 50%

Its planted faults (outline, channel, SLVT, halo and M6 use) each failed.

Flat timing
-----------

The flat timing check read both levels' final netlists, the top's SPEF and
each bank copy's SPEF under its instance, in four sessions (flat-1):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -423.3 ps
     - -244.3 ps
   * - func, FF
     - -47.7 ps
     - -153.1 ps
   * - scan_shift, SS
     - +112.2 ps
     - -266.3 ps
   * - scan_shift, FF
     - +309.2 ps
     - -160.1 ps

.. code-block:: text

   [func SS] FAIL clock_insertion: 743.1 ps at u_ingress.write_data[203]$_DFF_P_/CLK (clk_core), limit 595 ps
   [func SS] FAIL clock_skew: 286.3 ps, earliest 456.7 ps at u_bank_ne/partial_q[465]$_DFF_P_/CLK, limit 100 ps
   [func SS] FAIL port_input/u_bank_sw: 849.3 ps at in_key[112], mean arrival 482.5 ps, budget 336 ps
   [func SS] FAIL port_output/u_bank_sw: 630.5 ps at out_priority[3], mean arrival 482.5 ps, budget 336 ps
   [func FF] FAIL sensor_hold: worst -58.0 ps at u_sensor/sample

The first run of shift mode left 9,964 scan enable pins unconstrained,
because the check frees ``scan_en`` there and the scan constraints give it
no delay. The check now gives it the flow's shift budget, and the second run
had none. The check's bad inputs (a tightened clock, a late clock, a sensor
view with a 12 ns setup and a swapped netlist) each failed their own item.

Second pass
-----------

The checks ran again on the second pass's routed levels (bank-signoff-3
and top-signoff-2), with the bank's budgets of 520 ps in and 560 ps out.
The targets check (targets-2) passed every item: utilization 54.5%,
outline 2.000, channels 11.988 and 9.72 um, SLVT 0% of 82,722 cells,
the sensor halo clean, and M6 over the columns at most 45.6% of the free
tracks. The scan shift simulation (scan-2) shifted all 4 chains of the bank
and all 20 of the top, the longest of 517 flops, and the four-state reset
simulation on the routed netlists (xcheck-2) left no control output
unknown. Flat timing (flat-2) read:

.. code-block:: text

   [func SS] FAIL setup: WNS -210.0 ps, TNS -60106.9 ps
   [func SS] FAIL hold: WNS -82.3 ps, TNS -195.9 ps
   [func SS] FAIL clock_insertion: 635.4 ps at u_range.g_checker[15].g_bounds[0].value[7]$_DFF_P_/CLK (clk_core), limit 595 ps
   [func SS] FAIL clock_skew: 170.9 ps, earliest 464.5 ps at u_select.e9_bank[0]$_DFF_P_/CLK, limit 100 ps
   [func SS] FAIL port_input/u_bank_sw: 640.2 ps at in_wr_data[90], mean arrival 510.2 ps, budget 520 ps
   [func SS] FAIL port_output/u_bank_sw: 607.4 ps at out_priority[8], mean arrival 510.2 ps, budget 560 ps
   [func FF] FAIL hold: WNS -56.3 ps, TNS -1794.4 ps
   [func FF] FAIL sensor_hold: worst -12.6 ps at u_sensor/trim[1]
   [scan_shift SS] FAIL setup: WNS -284.4 ps, TNS -202500.2 ps
   [scan_shift SS] FAIL hold: WNS -110.0 ps, TNS -3651.7 ps

The worst functional path runs from the spine's key register
``u_ingress.search_key[75]`` to ``u_bank_nw/key_q[75]``. The shift-mode
setup miss is ``scan_en``: with the 2 ns port budget of the shift mode, its
buffered net across the top and into each bank's scan enables arrives
284 ps after the next shift edge. The first try of this run started while
the top's sign-off run was writing its parasitics, and failed on the
missing SPEF files; it was run again once they were written.
