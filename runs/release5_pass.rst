Fourteenth pass: two function repairs, the top's abstract, and release-5
========================================================================

This pass repaired two function bugs found by failing cases, added the
top's LEF abstract to the hand-off, narrowed the pending rows to the items
that fail, set the bank's port bar to the budgets the top was built
against, and built both levels again (release-5). The bank's RTL and flow
did not change, so the bank of release-5 is bank-route-16's build, line for
line.

Rules at or above RULES
-----------------------

With the top built at ``RULES`` = 192, a key whose stride rows had only
bits 192 to 255 set, with the rule-enable vector all ones, matched rule 192
of its bank and returned the action table's power-up contents. The banks
are built with 256 rules whatever the top's ``RULES`` is.

Passing ``RULES`` to the four banks (commit acc1efb) made the case pass,
but the bank's sign-off function checks then failed in CI, because the
bank's bench holds the top's RTL and the sign-off command takes the design
under test only at its default parameters:

.. code-block:: text

   fail bench/parameters: 4 overrides of the design's parameters: rtl/ember_pcl.sv:402 pcl_bank #, ...
   error run: the bench does not build: %Error-PINNOTFOUND: rtl/ember_pcl.sv:403:6: Parameter not found: 'RULES'

The hardened bank is built at 256 in every case, so the parameter could
only ever reach the RTL. The top now drops a bank's hit when its winner is
at or above ``RULES`` (commit 4fb0cec). A bank's winner is its lowest
matching rule, so such a winner means that none of its first ``RULES``
rules matched. At 256 the compare is constant and the top is unchanged.

The sign-off command's bench cannot build the top at other parameters and
holds at most 12 runs, so a bench of its own (``tb/rules_192_tb.sv``,
``make rules-192``, in ``make ci`` and the own checks) builds the top at
192 rules in Icarus. On 2d24db7 it fails in every bank:

.. code-block:: text

   ERROR cycle 862: bank 0, key of rules 192 to 255: got hit 1 rule 0.192 priority 0xxxx action 0xxxxxx, expected hit 0 rule 0.0 priority 0x000 action 0x5a5a5
   BENCH FAIL: 4 errors at 192 rules per bank

and on 4fb0cec every bank's key misses with ``DEFAULT_ACTION``, rule 191
still hits, CONFIG reads 0x140400C0 and a commit to action row 192 is
rejected.

A sensor reset alone stalled the AXI writes
-------------------------------------------

With ``sense_rst_n`` held low, a ``SENSE_CTRL`` write was accepted and left
``SENSE_BUSY`` set for the whole reset, because the sensor side gives no
acknowledge in reset and, after an AXI reset, the launch waits for
heartbeat toggles that stop in reset. The next sensor write was held on
``SENSE_BUSY`` and kept the slave's only write slot, so every write behind
it waited for the release.

A write to ``SENSE_CTRL`` or ``SENSE_SAMPLE`` while the sensor domain is in
reset (the synchronized sensor reset on ``clk_axi``) is now not held. It
returns ``SLVERR`` and has no effect. The rejection is registered at the
edge that raises the readies, with the hold, so a sensor reset that ends
before the accepting edge cannot turn an unheld write into a second
transfer. The interface guide gives the window on ``clk_axi_out`` edges.
A transfer already waiting when the reset comes is still carried out after
the release, as before.

The bench's ``sense_reset`` run now holds the sensor reset, makes a
``SENSE_CTRL``, a ``SENSE_SAMPLE`` and a ``DEFAULT_ACTION`` write, and
fails unless all three complete by the 9th ``clk_axi_out`` edge after the
first is offered; then the same after an AXI reset inside the sensor
reset. On 2d24db7:

.. code-block:: text

   ERROR cycle 4078: SENSE_CTRL in the sensor reset write 0x200: BRESP 0, expected 2
   ERROR cycle 4090: DEFAULT_ACTION write in the sensor reset not complete 9 clk_axi_out cycles after the first sensor write was offered
   ERROR cycle 4152: SENSE_CTRL after the AXI reset write 0x200: BRESP 0, expected 2
   ERROR cycle 4164: DEFAULT_ACTION write after the AXI reset not complete 9 clk_axi_out cycles after the first sensor write was offered

On acc1efb and later the bench passes 16 of 16 items, and the mutants
check 100% of all and of control mutants. The ``sensor`` run's first write
now waits for the power-on sensor window to end, since a write inside it is
rejected.

The top's abstract
------------------

``make handoff`` writes ``ember_pcl.lef`` from the final routed top in an
OpenROAD session of its own (``write_abstract_lef -bloat_occupied_layers``),
with the top's M9 supply straps, where the bumps land, as its supply pins.
The sensor's pair has no ports, so the session gives each of its nets a
temporary port of its M9 straps. The writer fails unless every port has its
pin and every supply pin lies on M9, and the read-back checks that each
bump of the bump map lands on a pin of its own net. On a floorplanned top
(no routed top was on the machine when it was written) it gave 305 signal
pins and 4 supply pins in 55 kB, and each damaged copy failed its line:

.. code-block:: text

   supply pins removed   readback: FAIL ember_pcl.lef: no POWER pin
   LEF missing           readback: FAIL ember_pcl.lef: [ERROR ORD-0001] .../ember_pcl.lef does not exist.
   signal pins removed   readback: FAIL ember_pcl.lef: 0 signal pins and 13 obstructions
   sensor nets swapped   readback: FAIL ember_pcl.lef: 4 of 1453 bumps of ember_pcl_bumps.toml off their pins, such as VDD_SNS at 390.06 183.7 on M9

The top still has no timing model (the model writer gives the AXI ports no
arcs), and the integration notes say so.

Sign-off bars
-------------

The pending rows now name the items that fail (``NAME:CHECK:ITEM``), so a
new miss of any other item fails the run. The bank's functional port bar
is the 520 ps in and 560 ps out of its constraints, which the top was built
against, in place of 336 ps. The bank's rows were written from a partial
run of the new bank (layout and timing checks) before its whole run.

Release run (release-5)
-----------------------

The bank was built with ``make bank-views NUM_CORES=8`` in a clone of
2d24db7; its flow inputs are unchanged at every later commit of this pass,
so the stage hashes match and later checkouts run no bank stage. The top
was built with ``make top-final NUM_CORES=8`` from a clone of 4fb0cec
(synthesis to the final stage; an earlier top from acc1efb was stopped in
its shift-mode hold stage when the RTL changed). The sign-off runs and the
own checks ran with ``SIGNOFF_CORES=6`` and ``--record`` in a clean clone of
the last commit before them, with this build folder linked in. So release-5
is not one ``make signoff`` from an empty folder, as release-4 was; its
stages come from the commits named, with the same input hashes.

Bank, bank-signoff-22 (release-5). The router's counts by iteration, equal
to bank-route-16's:

.. code-block:: text

   16490 6767 5998 1330 769 608 456 418 302 278 248 130 68 32 31 31 13 16
   12 5 5 1 1 1 1 1 1 1 1

The post-route ECO took setup at SS from -58.8 to +0.1 ps with 1,221 swaps.
The run ends ``SIGNOFF OPEN pcl_bank (not signed off): 24 passed; open:
routing, slack, electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-19 (release-4)
     - bank-signoff-22 (release-5)
   * - setup at SS
     - +0.4 ps
     - +0.1 ps, met
   * - hold
     - -6.3 ps at SS, +5.1 ps at TT, -14.7 ps at FF
     - +0.9 ps at SS, +7.0 ps at TT, -6.1 ps at FF (18 endpoints, ``wr_data_q[6]`` to the scan input of ``enable_q[53]``)
   * - port register skew at SS
     - 39.2 ps
     - 35.3 ps, met
   * - clock pin slew at TT
     - 33.5 ps
     - 32.4 ps, met
   * - pins over the slew limit at SS
     - 27, worst 469 ps
     - 5, worst 329 ps (``place10139/A``); 1 at TT and FF
   * - router markers
     - 6 at the cap of 30 (2 shorts, LVS fails)
     - 1 at the cap of 30 (M2 spacing at ``u_table[16].u_ram``), LVS clean
   * - static drop
     - 0.46%, 0.45%
     - 0.46%
   * - cell area
     - 2,162 um2
     - 2,182 um2
   * - mutants, all and control
     - 100%, 80%
     - 100%, 80%

The partial run of the same bank before the whole one (layout and timing
checks only) gave the same items and figures.

Top, top-signoff-18 (release-5). The clock balance put the bank and core
registers at 523.0 and 520.0 ps on placement wires; the shift-mode hold
stage took shift hold from -89.7 to +4.6 ps and the AXI write data ports'
data pins from 20.9 to 35.3 ps. The repair after global routing took FF
hold from -67.5 to +17.0 ps and ended with setup +1.5 ps at SS. The router
converged in 14 iterations:

.. code-block:: text

   12961 3240 2495 245 60 34 13 9 7 6 6 2 2 0

The post-route ECO took setup at SS from -59.3 to +0.3 ps with 410 swaps,
and FF hold from -10.0 to -7.5 ps. A partial run (timing and electrical
checks) gave the failing items, which the pending row then named; the
whole run ends ``SIGNOFF OPEN ember_pcl (not signed off): 26 passed; open:
slack, levels``.

.. code-block:: text

   setup/func/SS        +0.286 ps: met, for the first time in a release (-22.5 ps in release-4)
   hold/func            +36.7 ps at SS, +21.2 ps at TT; -7.5 ps at FF, u_station_nw/bank_key[92] to u_bank_nw/in_key[92], 94 of 7979 endpoints
   hold/scan_shift      +12.5 ps at SS, +8.4 ps at TT; -7.5 ps at FF, the same path, 93 endpoints
   port_skew            clk_core 13.8 ps at SS (limit 42), clk_axi 39.5 ps (limit 84)
   clock pin slew       34.8 ps at TT (limit 60)
   electrical           no pin over a limit
   drc, routing, lvs    clean
   ir                   0.88% on VDD, 0.83% on VSS, 0.15% and 0.22% on the sensor's rails
   cells                2,807 um2 (18,906 placed)
   levels               pcl_bank: build/signoff/pcl_bank/report.json says OPEN

Against top-signoff-17 (release-4), the AXI read path that missed setup is
met, and hold at FF, met there (+7.6 ps), now misses on the stations' key
paths into the banks.

Own checks
----------

Run in the release checkout after the top's sign-off had written its
netlist and parasitics: ``xcheck-rtl`` (xcheck-18), ``xcheck-bad``,
``rules-192``, ``write-hold-bad``, ``scan-shift-bank``, ``scan-shift-top``
and ``scan-shift-bad`` (scan-15), ``top-scan-hold-bad``,
``targets-check`` and ``targets-check-bad`` (targets-15, SLVT 6.3% of the
cells), ``flat-timing-bad`` and ``xcheck-gates`` (xcheck-19) pass.
``flat-timing`` (flat-15) fails:

.. code-block:: text

   func SS   setup WNS 0.3 ps: PASS; hold WNS 5.1 ps: PASS
   func SS   clock_insertion 622.2 ps at u_bank_nw/u_table[14].u_ram/clk, limit 595 ps: FAIL
   func SS   clock_skew 179.4 ps, earliest 442.8 ps at u_axi.axi_rdata[5], limit 100 ps: FAIL
   func SS   bank pins 249.2 (sw), 289.9 (nw), 250.6 (se), 262.7 (ne) ps; registers' means 506.6 to 540.6 ps; spine 489.4 ps
   func SS   port_input 468.6 to 475.7 ps, met; 529.2 ps at u_bank_ne scan_in[0] against 520 ps
   func SS   port_output 593.7 to 606.3 ps against 560 ps at all four banks
   func TT   setup and hold: PASS (hold 7.2 ps)
   func FF   hold WNS -22.1 ps, TNS -3552.1 ps, u_station_nw/bank_key[111] to u_bank_nw/key_q[111]
   shift FF  hold WNS -22.1 ps on the same paths; shift SS: PASS
   sensor    setup and hold pass at SS, TT and FF

The flat FF hold misses run on the paths that the top misses at FF, from
the stations to the banks' key registers. The five violating paths that
the report lists (of its 25) all end in ``u_bank_nw``, whose clock pin
comes 27 to 41 ps after the other banks'; the other banks' misses were not
counted. In release-4 that pin came at 241.2 ps
and the insertion delay passed. Why the routed top gives this bank's
branch more delay was not diagnosed in this pass.

Hand-off
--------

``make handoff`` (handoff-13) built and read back 20 views, the top's
abstract among them:

.. code-block:: text

   top_abstract: 305 signal pins, supply pins on M9: VDD 75 shapes, VSS 75 shapes, VDD_SNS 2 shapes, VSS_SNS 2 shapes
   top_abstract: obstructions over the block on 15 layers: LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
   readback: PASS ember_pcl.lef: ember_pcl 788.94 x 370.44 um, 305 signal pins, VDD 75 shapes on M9, VDD_SNS 2 shapes on M9, VSS 75 shapes on M9, VSS_SNS 2 shapes on M9, 15 obstructions, 1453 bumps of VDD, VSS, VDD_SNS, VSS_SNS on their pins
   handoff: PASS all 20 views in build/handoff read back

``make handoff-bad`` passed: every damaged view, the top's abstract
without its supply pins among them, failed its own line.

Not run or left open
--------------------

- ``signoff run --release``: neither level can pass it.
- release-5 is not one ``make signoff`` from an empty folder; its stages
  were built in clones of the commits named above, and the runs were made
  in the release checkout with the build folder linked in.
- The ``lock`` check is N/A in the release checkout, which has no lock
  folder beside it; ``signoff lock`` in the project's workspace passes.
- The hold misses at FF at both levels, the bank's marker and slew pins,
  and the flat clock and budget misses were not worked on in this pass.
