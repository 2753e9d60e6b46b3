# Ember-PCL

Ember-PCL is the ingress ACL packet classifier of one 800G switch pipeline,
in ASAP7 at 1.19 GHz. It takes one 104-bit IPv4 five-tuple per core cycle
over valid/ready, adds 16 port-range hit bits, and looks the 120-bit search
key up in four banks of 256 rules held as stride bit-vector tables. Each bank
is a hardened partition (`pcl_bank`) with twenty 64x256 table SRAMs and one
256x32 action SRAM. The top (`ember_pcl`) is the spine between the banks: key
ingress, range checkers, best of four, the AXI4-Lite register file and the
thermal and droop sensor interface. A result leaves 11 cycles after its key.

![Routed top: four banks around the spine, M2 to M7](doc/images/ember_pcl_routed.png)

The routed top above is drawn from its GDS (top-route-2, commit 75c6ed9),
with the four routed banks of bank-route-4 merged in. The placed top and
bank of the first pass are in [doc/images/ember_pcl_placed.png](doc/images/ember_pcl_placed.png)
and [doc/images/pcl_bank_placed.png](doc/images/pcl_bank_placed.png).

The design is **not signed off**. Both levels have been taken through clock
trees, routing and GDS twice. In the second pass the bank's detailed route
converged (3 router markers, its DRC and LVS pass) and the top's was again
stopped after four iterations. The sign-off command has been run whole on
the bank, and on the top with its DRC in a run of its own (top-signoff-2,
top-drc-1), so that every
remaining miss is known; they are listed below and in `signoff/pending`.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in the second pass.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst). The
bank was built and signed off from commit 2a860d3 (bank-route-4,
bank-signoff-3), the top from commit 75c6ed9 (top-route-2, top-signoff-2),
and the project's own checks ran on those runs' netlists and parasitics
with the scripts of commit 2a860d3 (flat-2, targets-2, scan-2, xcheck-2).
The top's line and branch counts are from commit 0976e21 (coverage-1).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-3, top-signoff-2 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-3, top-signoff-2 |
| Mutants caught, all and control | 85%, 70% | bank 93.3%, 75%; top 96.7%, 100% | bank-signoff-3, top-signoff-2 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 380 lines and 123 branches | bank-signoff-3, coverage-1 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-3, top-signoff-2 |
| Bank outline | 2:1, 53% utilization | 356.4 x 178.2 um, 54.5% routed | bank-signoff-3, targets-2 |
| Bank routed cell area | | 2,305 um2 (7,803 logic cells, 17,201 placed with taps and buffers) | bank-signoff-3 |
| Bank setup and hold, extracted | no violation | setup -150.9 ps at SS (write bus to the far tables); hold met at SS, -15.8 ps at FF | bank-signoff-3 |
| Bank routing, DRC and LVS | clean | 3 router markers; deck clean on the 130 windows it ran; LVS clean | bank-signoff-3 |
| Bank static IR drop at SS | 0.4% | 1.87% on VDD, 1.61% on VSS | bank-signoff-3 |
| Bank clock at SS | insertion 595 ps, skew 100 ps | mean arrival 340.6 ps after the pin, skew 111.3 ps; port registers 53.3 ps from the mean against 42 | bank-signoff-3 |
| Top setup and hold, extracted, bank views | no violation | setup -53.0 ps at SS; hold -110.0 ps at SS in shift, -48.5 ps at FF | top-signoff-2 |
| Top routing and LVS | clean | 877 router markers, 79 LVS shorts, in the spine | top-signoff-2 |
| Top DRC | clean | 109 markers in 9 rules on 601 of 3,002 windows, in the spine's south end | top-drc-1 |
| Top static IR drop at SS, bump map | 1.6% | 0.96% | top-signoff-2 |
| Top routed cell area, die | | 1,907 um2 (6,685 logic cells); die 788.94 x 370.44 um | top-signoff-2 |
| Flat timing, both levels, extracted | no violation | func setup -210.0 ps at SS (spine key register to a bank's key register), hold -82.3 ps at SS and -56.3 ps at FF | flat-2 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 635.4 ps, 170.9 ps | flat-2 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 614 to 640 ps, outputs 597 to 607 ps | flat-2 |
| Sensor pins, setup and hold | no violation | setup met; hold +117.5 ps at SS, -12.6 ps at FF | flat-2 |
| Channels between banks and spine | at most 12 um | 11.988 um, 9.72 um north to south | targets-2 |
| SLVT share | at most 28% of cells | 0% of 82,722 cells (LVT and RVT only) | targets-2 |
| Bank M6 over the SRAM columns (R3) | under half the free tracks | 3.2 to 45.6% | targets-2 |
| Sensor halo | no cell within 4 um | none | targets-2 |
| Scan chains | 4 per bank, 4 in the spine | all 20 shifted through the routed netlists, longest 517 flops | scan-2 |
| Four-state reset simulation | no control output unknown | none, on the RTL and on the routed netlists | xcheck-2 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Timing. The bank misses setup by 151 ps on its 256-bit write bus, from
  the write data register at the spine edge to the data pins of the far
  columns, where hold buffers for the SRAMs' 50 ps of data hold sit in the
  path; no repair after routing was run. Flat across both levels, setup
  misses by 210 ps at SS (spine key registers to the banks' key
  registers) and hold by 82 ps. The top's hold repair after global routing
  stopped after 34 buffers at -142.6 ps on the AXI outputs, and shift hops
  from the sensor interface into the AXI row words miss hold by 110 ps.
- Clock tree. The spine is now balanced to the banks by measurement (the
  clock balance stage), and flat insertion is 635 ps against 595 ps with
  171 ps of skew, from 743 ps and 286 ps. The latest registers are the range
  checkers' gated bounds, and the earliest the best-of-four registers. The
  bank's own tree takes 340.6 ps from its pin; its leaves still reach
  143 ps of slew at TT against 60 ps, and its port registers stand up to
  53 ps from their mean against 42 ps.
- Port budgets. Inputs take 614 to 640 ps of the 520 ps budget and outputs
  597 to 607 ps of 560 ps, in all four placements.
- Routing. The bank's route is clean but for 3 markers. The top's detailed
  route stops after four iterations and keeps 877 markers and 79 LVS
  shorts in the spine's south end and at the AXI registers.
- Static drop. 1.87% in the bank against its 0.4% share, worst at clock
  buffers stacked at the channels' edges, where the M2 rails are fed from
  M5 straps 5.4 um apart through single-cut stacks. The top's 0.96% meets
  its 1.6%; it read 12.6% while each bank's supply pins were single
  full-width shapes, into whose centres the drop analysis feeds a block's
  current.
- Slew. 176 pins over the limit at the top, worst at the inputs of the AXI
  and sensor clock muxes and the divider's clock gate; 47 in the bank.
- The top's DRC: 109 markers of the deck, at the router's markers in the
  spine's south end (top-drc-1, run apart from the other checks). The
  top's row in `runs/signoff.csv` needs a whole run, which was not made.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation and its planted fault, the sign-off command's
function checks (design, testbench and mutants) at both levels, the bank
flow through detailed placement with the floorplan and scan target check
(and that check's planted faults), the top's synthesis against the placed
bank, and the early sign-off run of each level. It takes about 15 minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command whole on the bank and then on the top, and runs the
project's own checks. It takes about four hours on 15 cores, of which the
bank's detailed route takes 90 minutes and the top's about 100.

| Target | What it does |
| --- | --- |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final` | Bank flow to each stage in `build/pcl_bank`; a stage runs again only when its inputs' content changes |
| `make bank-views` | The routed bank's Liberty views, one session a corner |
| `make top-place`, `top-cts`, `top-clock-balance`, `top-grt`, `top-route`, `top-final` | Top flow to each stage in `build/ember_pcl`, against the bank's views from its clock tree stage; the clock balance after the tree waits for the routed bank's views |
| `make signoff-bank`, `make signoff-top` | The sign-off command, whole, on one level |
| `make scan-shift-bank`, `scan-shift-top`, `scan-shift-bad` | Scan shift simulation through every chain of the final netlists, and its broken-chain case |
| `make xcheck-rtl`, `xcheck-gates`, `xcheck-bad` | Four-state reset simulation in Icarus, and its missing-reset case |
| `make flat-timing`, `flat-timing-bad` | Flat timing across both levels in `sta`, both modes and corners, and its bad inputs |
| `make targets-check`, `targets-check-bad` | Layout targets that the sign-off command does not measure, and their bad inputs |
| `make bank-check` | Floorplan and scan targets on the placed bank |
| `make handoff` | Hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make top-image-routed` | The routed top's picture from its GDS |
| `make sensor-views` | Regenerates the sensor's Liberty views and loads every view |

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/` for each level;
  only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys with its built-in `read_slang`, and KLayout
- Verilator and Icarus Verilog
- Python 3 with pytest (installed by `.ci/run`)

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and simulation models of the SRAMs, the sensor and kit cells |
| `model/` | Reference model and rule compiler |
| `tests/` | Model tests; `tests/cases/` holds rule sets and the table images compiled from them |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings of each level and the Tcl hooks |
| `scripts/` | Project checks |
| `views/` | Sensor abstract and timing views |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Design plan, interface, integration notes and review table |
| `runs/` | Table and records of the runs |
