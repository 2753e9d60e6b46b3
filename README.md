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

The routed top above is drawn from its GDS (top-route-4), with the four
routed banks of bank-route-5 merged in.

The design is **not signed off**. In the fourth pass the top was rebuilt on
the bank of bank-route-5, with a 150 ps transition limit at every bank data
input pin (the write data broadcast had reached the far bank with 1.14 ns
of slew), a hold repair in shift mode for the chain hops into the AXI
registers, and the AXI divider's clock input repeated every 80 um. Its
detailed route converged to no violation in seven iterations, and its
sign-off run (top-signoff-4) finds routing, DRC, LVS and the static drop
clean. Flat setup across both levels went from -311.6 ps to -99.8 ps
(flat-3 to flat-4). The bank's database went through the rewritten post-route
ECO stage in this pass, and its sign-off (bank-signoff-5) reads setup 13 ps
worse than before the ECO's swaps; the ECO stage now makes no swap at
either level. Closed at both levels: function, coverage, mutants,
equivalence, gate-level simulation, static drop, and at the top routing,
DRC and LVS. Every miss is listed below and in `signoff/pending`.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in this pass.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst). The
bank of bank-route-5 was built from the flow of commit a6c2721 and then
went through the post-route ECO stage of commit f0b2d80 in this pass.
bank-signoff-5 ran with the
configuration, constraints and testbench of commit 7320356. The top of
top-route-4 was built from commit f5afc44, with the ECO setting of commit
a033785 from detailed routing on; top-signoff-4 and flat-4 ran with the
configuration, constraints, testbench and scripts of commit c14ba4b. The
main line's shift hold stage (commit c14ba4b) and the bank's post-route
ECO stage, which now makes no swap (commit 3aec70c), have
changed since and not yet run in a whole pass, so the main line no longer
rebuilds top-route-4 or bank-signoff-5's database exactly. The layout
targets, scan and four-state checks across both levels ran on the same
databases with the scripts of commit e37c29a (targets-4, scan-4,
xcheck-4). The function checks are from commit bcaddbc (function-3).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-5, top-signoff-4 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-5, top-signoff-4 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-5, top-signoff-4 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-5, top-signoff-4 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,255 um2 | bank-signoff-5 |
| Bank setup and hold, extracted | no violation | setup -92.7 ps at SS (write command to the tables' addresses; -79.4 ps before the ECO's swaps); hold -13.0 ps at FF (`scan_in` to a scan input) | bank-signoff-5 |
| Bank routing, DRC and LVS | clean | 18 router markers (cap of 15 iterations; 19 after 21, bank-route-6); deck clean on the 130 windows it ran; 4 LVS shorts | bank-signoff-5 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-4 |
| Bank clock at SS | skew 100 ps, port registers within 42 ps | port registers 48.7 ps from the mean (6 of 703 over); clock pin slew 129 ps at TT on one pin against 60 | bank-signoff-5 |
| Top setup and hold, extracted, bank views | no violation | setup -120.5 ps at SS (the banks' result pins to the best-of-four's E9 registers); hold -64.9 ps at SS and -50.9 ps at FF in func, -165.5 ps at SS in shift | top-signoff-4 |
| Top routing, DRC and LVS | clean | router: no violation after 7 iterations (5,364, 1,358, 1,033, 47, 8, 8, 0); routing check clean; deck clean (258 rules); LVS clean | top-route-4, top-signoff-4 |
| Top static IR drop at SS, bump map | 1.2% | 0.78% on VDD, 0.70% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-4 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,207 um2 | top-signoff-4 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 108.4 ps from the mean; clock pin slew 129 ps at TT on 7 pins; 23 pins over the slew limit at SS (134 in top-signoff-3), worst 383 ps | top-signoff-4 |
| Flat timing, both levels, extracted | no violation | func setup -99.8 ps at SS (-311.6 ps in flat-3), hold -64.9 ps at SS and -50.9 ps at FF; shift setup +79.6 ps, hold -165.5 ps at SS | flat-4 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 642.0 ps, 233.7 ps | flat-4 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 530 to 707 ps (642 to 770 ps in flat-3), outputs 629 to 662 ps | flat-4 |
| Sensor pins, setup and hold | no violation | setup met; hold +101.9 ps at SS, -22.8 ps at FF | flat-4 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed | targets-4 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top and the 4 of the bank shifted through the routed netlists | scan-4 |
| Four-state reset simulation | no control output unknown | none, on the routed netlists of both levels (RTL: xcheck-3) | xcheck-4 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Hold. Shift hops into the registers behind clock gates (the AXI row
  words first) miss by up to 166 ps: the shift hold stage ran with
  `scan_en` held at 1, and the kit's clock gate views then leave those
  registers without a hold check in OpenSTA. The stage now frees
  `scan_en` and stops on any unchecked scan input (not yet run in a whole
  pass). Functional hold misses by 65 ps at SS on the same hops.
- Top setup. -120.5 ps at SS from the banks' result pins into the
  best-of-four; the bank output budget reads 629 to 662 ps against 560 ps.
  The write data broadcast no longer misses.
- Hold repair in the flow. The flow times its slow and fast corners in one
  session, where the fast corner's hold check gives the generated clock
  `clk_axi` the slow corner's delays, so the hold repair after global
  routing stops on paths into the AXI registers (-200.6 ps in top-route-4)
  that a one-corner session does not miss. A hold repair of one corner a
  session is the next step.
- Bank timing. Setup misses by 93 ps from the write command registers to
  the tables' address pins, where hold buffers sit on the way and the
  SRAMs' own clock buffers bring their clock about 50 ps ahead of the
  flops; the post-route ECO's hold swaps cost 13 ps of it. The ECO's check
  times both corners in one session with the flow's constraints and does
  not agree with sign-off, so it is not trusted until it times one corner a
  session.
- Bank routing. 18 markers at the router's cap of 15 iterations, 19 after
  21; 12 of them are M3 spacings between VDD and signal wires at the east
  edge of the third channel. More iterations did not clear them; the grid
  there must change.
- Clock tree. Flat insertion 642 ps against 595 ps and skew 234 ps against
  100 ps (flat-4); in top-route-4 the clock balance placed the spine's
  gated groups at 545 to 605 ps. Port registers stand up to 49 ps (bank)
  and 108 ps (top) from their mean.
- Slew. 40 pins over the limit in the bank, worst 437 ps on data nets; a
  20% repair margin in the bank (bank-route-6a) led to 2,479 hold buffers
  after the tree against 68 and worse setup at global route, so it was
  dropped.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation and its planted fault, the SRAM models' write
data check on its bad input, the sign-off command's function checks
(design, testbench, mutants and coverage) at both levels, the bank
flow through detailed placement with the floorplan and scan target check
(and that check's planted faults), the top's synthesis against the placed
bank, and the early sign-off run of each level. It takes about 20 minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command whole on the bank and then on the top, and runs the
project's own checks. It takes about seven hours on 15 cores, of which the
bank's detailed route takes about two hours and the top's about two and
three quarters, and the top's sign-off run about 80 minutes.

| Target | What it does |
| --- | --- |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final` | Bank flow to each stage in `build/pcl_bank`; a stage runs again only when its inputs' content changes |
| `make bank-views` | The routed bank's Liberty views, one session a corner |
| `make top-place`, `top-cts`, `top-clock-balance`, `top-scan-hold`, `top-grt`, `top-route`, `top-final` | Top flow to each stage in `build/ember_pcl`, against the bank's views from its clock tree stage; the clock balance after the tree waits for the routed bank's views, and the shift-mode hold repair follows it |
| `make signoff-bank`, `make signoff-top` | The sign-off command, whole, on one level |
| `make scan-shift-bank`, `scan-shift-top`, `scan-shift-bad` | Scan shift simulation through every chain of the final netlists, and its broken-chain case |
| `make xcheck-rtl`, `xcheck-gates`, `xcheck-bad` | Four-state reset simulation in Icarus, and its missing-reset case |
| `make flat-timing`, `flat-timing-bad` | Flat timing across both levels in `sta`, both modes and corners, and its bad inputs |
| `make targets-check`, `targets-check-bad` | Layout targets that the sign-off command does not measure, and their bad inputs |
| `make bank-check` | Floorplan and scan targets on the placed bank |
| `make bank-route-eco`, `make top-route-eco` | Post-route ECO by threshold-voltage swaps on the routed database, kept only if a fresh session times them better |
| `make top-scan-hold-bad` | The shift-mode hold stage stopping on scan inputs that have no hold check |
| `make write-hold-bad` | The SRAM models' write data check stopping a run with back-to-back writes |
| `make handoff`, `make handoff-bad` | Hand-off views of both levels and the sensor in `build/handoff`, each read back in the tool that uses it, and the read-back failing on a damaged copy |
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
