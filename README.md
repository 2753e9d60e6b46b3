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

The routed top above is drawn from its GDS (top-route-3), with the four
routed banks of bank-route-4 merged in.

The design is **not signed off**. In the third pass the top was placed by
its data flow, and its detailed route converged to no violation; sign-off's
routing check on it is clean. The bank was rebuilt with a denser grid, a
clock buffer per SRAM and no hold check at the SRAMs' data pins. Every
sign-off check has run whole on each level (bank-signoff-4, top-signoff-3),
so that every remaining miss is known; they are listed below and in
`signoff/pending`. Those runs name a few checks as failed that found
nothing: top-signoff-3's routing, DRC, LVS and record, and
bank-signoff-4's static drop, because `signoff/pending` still held their
rows when the runs started. The rows are gone now. top-signoff-3's levels
check fails because the banks it was built with (bank-signoff-3) do not
pass.

The two levels of this pass were built side by side, so the top of
top-route-3 was built and signed off against the bank of bank-route-4, not
against bank-route-5. Flat timing (flat-3) joins top-signoff-3 with
bank-signoff-3 for the same reason. The next pass builds the top on the
bank of bank-route-5.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in this pass.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst). The
bank of bank-route-5 was built from the flow of commit a6c2721 and the top
of top-route-3 from commit 47e3da7 (merged in 5ecaa6d). Both were signed
off with the configuration, constraints and testbench of commit 8ce7034
(bank-signoff-4, top-signoff-3), and the project's own checks ran with the
scripts of that commit (flat-3, targets-3, scan-3, xcheck-3). The function
checks are from commit bcaddbc (function-3). The main line also holds flow
changes that top-route-3 did not use (commit 5cd25bc: the test mode net
buffered, AXI output hold left to sign-off) and the post-route ECO stage's
rewrite (commit f0b2d80); neither has run through a whole pass yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-4, top-signoff-3 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-4, top-signoff-3 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 96.7%, 100% | function-3 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-4, top-signoff-3 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,255 um2 | bank-signoff-4 |
| Bank setup and hold, extracted | no violation | setup -79.4 ps at SS (write row to the tables' addresses); hold -13.0 ps at FF (`scan_in` to a scan input) | bank-signoff-4 |
| Bank routing, DRC and LVS | clean | 18 router markers (cap of 15 iterations); deck clean on the 130 windows it ran; 4 LVS shorts | bank-signoff-4 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS (1.87% and 1.61% before) | bank-signoff-4 |
| Bank clock at SS | skew 100 ps, port registers within 42 ps | port registers 48.7 ps from the mean (6 of 703 over); clock pin slew 129 ps at TT on one pin against 60 | bank-signoff-4 |
| Top setup and hold, extracted, bank views | no violation | setup -82.3 ps at SS (write data broadcast to the south-west bank); hold -131.4 ps at SS in shift, -90.8 ps at FF | top-signoff-3 |
| Top routing, DRC and LVS | clean | router: no violation after 7 iterations; routing check clean; deck clean on the 601 windows it ran; LVS clean | top-route-3, top-signoff-3 |
| Top static IR drop at SS, bump map | 1.2% | 0.78% on VDD, 0.68% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-3 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 1,875 um2 | top-signoff-3 |
| Flat timing, both levels, extracted | no violation | func setup -311.6 ps at SS (write data broadcast to the south banks), hold -86.1 ps at SS and -90.8 ps at FF; shift setup +50.5 ps, hold -131.4 ps at SS | flat-3 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 628.8 ps, 220.5 ps | flat-3 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 642 to 770 ps, outputs 602 to 642 ps | flat-3 |
| Sensor pins, setup and hold | no violation | setup met; hold +109.2 ps at SS, -19.1 ps at FF | flat-3 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed | targets-3 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top (with bank-route-4's banks) and the 4 of bank-route-5 shifted through the routed netlists | scan-3 |
| Four-state reset simulation | no control output unknown | none, on the RTL and on the routed netlists of both banks | xcheck-3 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Write broadcast. The spine's write data registers now sit at the centre
  and each drives the four banks' pins through one inverter and about
  370 um of wire, with 1.14 ns of slew at the far bank's first buffer in
  flat timing. The top misses setup by 82 ps on it, flat timing by 312 ps, and
  the banks' input budget reads up to 770 ps against 520 ps.
- Bank timing. The write bus no longer misses (it was -150.9 ps); setup now
  misses by 79 ps from the write command registers to the tables' address
  pins, where hold buffers sit on the way and the SRAMs' own clock buffers
  bring their clock about 50 ps ahead of the flops.
- Hold. Shift hops from the sensor interface's synchronizers into the AXI
  row words miss by up to 131 ps; the chains cross from one clock's tree to
  another there.
- Clock tree. Flat insertion is 629 ps against 595 ps and skew 221 ps
  against 100 ps; the top's port registers stand up to 104 ps from their
  mean, and the spine's broadcast registers see 309 ps of clock slew at TT.
- Slew. 134 pins over the limit at the top, worst at the clock muxes'
  select inputs from `test_mode`, whose net the flow now buffers (not yet
  run); 40 in the bank, on data nets.
- Bank routing. The bank's router stopped at its cap of 15 iterations with
  18 markers, and LVS finds 4 shorts among them.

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
project's own checks. It takes about six hours on 15 cores, of which the
bank's detailed route takes about two hours and the top's about two and a
quarter, and the top's sign-off run about 80 minutes.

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
| `make bank-route-eco`, `make top-route-eco` | Post-route ECO by threshold-voltage swaps on the routed database, kept only if a fresh session times them better |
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
