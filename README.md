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

The routed top above is drawn from its GDS (top-route-1, commit b7baf74),
with the four routed banks merged in. The placed top and bank are in
[doc/images/ember_pcl_placed.png](doc/images/ember_pcl_placed.png) and
[doc/images/pcl_bank_placed.png](doc/images/pcl_bank_placed.png).

The design is **not signed off**. Both levels have been taken through clock
trees, routing and GDS once, with detailed routing stopped after four
iterations, and the sign-off command has been run on each, so that every
remaining miss is known. The top's run was stopped in its last check, DRC,
which had covered 159 of its 601 windows. The misses are listed below and in
`signoff/pending`.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst). Both
levels were built and signed off from commit b7baf74 (bank-signoff-2,
top-signoff-1), and the project's own checks ran on those runs' netlists and
parasitics with the scripts of commit 022f90c (flat-1, targets-1, scan-1,
xcheck-1). The top's clock tree figures on estimated wires are from its flow
run (top-cts-6), and its line and branch counts from commit 0976e21
(coverage-1).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-2 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-2 |
| Mutants caught, all and control | 85%, 70% | bank 93.3%, 75% | bank-signoff-2 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 380 lines and 123 branches | bank-signoff-2, coverage-1 |
| Equivalence and gate-level simulation | pass | pass at the bank, on the synthesized and the final netlist | bank-signoff-2 |
| Bank outline | 2:1, 53% utilization | 356.4 x 178.2 um, 54.2% routed | bank-signoff-2 |
| Bank routed cell area | | 2,115 um2 (7,803 logic cells, 15,765 placed with taps and buffers) | bank-signoff-2 |
| Bank setup and hold at SS, FF, extracted | no violation | setup -123.4 ps at SS; hold -48.5 ps at SS, -34.2 ps at FF | bank-signoff-2 |
| Bank routing and DRC | clean | 6,207 router markers, 677 deck markers, 202 LVS shorts, in one channel | bank-route-3, bank-signoff-2 |
| Bank static IR drop at SS | 0.4% | 1.30% | bank-signoff-2 |
| Bank clock, SS | insertion 595 ps, skew 100 ps | mean arrival 313 ps, skew 162 ps | bank-signoff-2 |
| Top clock tree, SS, estimated wires | insertion 595 ps, skew 100 ps | bank pins at 300 ps, spine core registers at 634 ps, AXI registers at 662 ps | top-cts-6 |
| Top setup and hold after the tree, estimated wires | no violation | setup -142.6 ps, hold -282 ps (not repaired) | top-cts-6 |
| Top setup and hold at SS, FF, extracted, bank views | no violation | setup -242.6 ps at SS; hold -177.4 ps at SS, -117.9 ps at FF (not repaired) | top-signoff-1 |
| Top routing, LVS and DRC | clean | 1,119 router markers, 67 LVS shorts, in the spine; DRC not finished | top-route-1, top-signoff-1 |
| Top static IR drop at SS, bump map | 1.6% | 12.6% on VDD, 11.6% on VSS | top-signoff-1 |
| Top equivalence, gate-level simulation, mutants, coverage | pass | pass | top-signoff-1 |
| Flat timing, both levels, extracted | no violation | func setup -423.3 ps at SS, hold -244.3 ps at SS and -153.1 ps at FF; shift hold -266.3 ps | flat-1 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 743.1 ps, 286.3 ps | flat-1 |
| Bank port budgets, four placements | 336 ps in and out | inputs 738 to 849 ps, outputs 551 to 631 ps | flat-1 |
| Sensor pins, setup and hold | no violation | setup met at both corners, hold +6.6 ps at SS and -58.0 ps at FF | flat-1 |
| Channels between banks and spine | at most 12 um | 11.988 um, 9.72 um north to south | targets-1 |
| SLVT share | at most 28% of cells | 0% of 73,891 cells (LVT and RVT only) | targets-1 |
| Bank M6 over the SRAM columns (R3) | under half the free tracks | 3.1 to 45.3% | targets-1 |
| Sensor halo | no cell within 4 um | none | targets-1 |
| Scan chains | 4 per bank, 4 in the spine | 516 to 517 flops per bank chain, 394 to 395 per spine chain, all 20 shifted through the routed netlists | scan-1 |
| Four-state reset simulation | no control output unknown | none, on the RTL and on the routed netlists | xcheck-1 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Routing. Both levels stop detailed routing after four iterations in this
  pass. The bank keeps 6,207 router markers, nearly all in the 17.5 um
  channel beside its seventh column, where 3,300 cells meet the seventh
  column's table reads, both cascade stages and the rule-enable register.
  Its logic must be spread into the logic region before the next route.
- The top's detailed route kept 1,119 markers after four iterations, in the
  spine, which holds every standard cell of the top in 50 um.
- Clock tree. A bank's own tree takes about 335 ps at SS from its pin, and
  the north banks' pins lie 314 um from the clock port, so the registers of
  both levels are clocked at about 635 ps on the flow's estimate and up to
  743 ps flat with extracted wires, over the 595 ps insertion limit, with
  286 ps of skew.
  The bank's clock leaves reach 272 ps of slew at TT against 60 ps. The fix
  is a faster bank tree (the bank's pin nearer its centre of sinks, and
  smaller leaves) and a top trunk on M7.
- Timing. The bank misses setup by 123 ps on the rule-enable write path and
  hold by 49 ps. Flat across both levels, setup misses by 423 ps and hold by 244 ps at SS,
  mostly between the banks and the spine, whose clocks stand 286 ps apart. Hold was left to this report at the top,
  because repair before the clocks were balanced asked for over 5,000
  buffers. The bank's output budget of 336 ps is less than the best-of-four
  compare in the spine takes (378 to 394 ps on the placed top), so the
  budget split must be derived again.
- Static drop. 1.30% in the bank against its 0.4% share, and 12.6% at the
  top against 1.6%, worst at the banks, which take their supply from the
  top's M7 straps through their M6 pins.
- Crossings and structure at the top. The crossings have no entries yet,
  and two constant response bits and four unread address bits want
  entries with their reasons.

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
