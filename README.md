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

The routed top above is drawn from its GDS (top-route-8), with the four
routed banks of bank-route-9 merged in.

The design is **not signed off**. In the sixth pass both levels were built
again from an empty build folder. The post-route ECO now times one corner a
session on the extracted wires, as sign-off does, and moves cells on failing
setup paths and the drivers of nets over the slew limit to faster
thresholds, SLVT included: the bank's setup went from -79.4 ps to -27.8 ps
(bank-signoff-6 to bank-signoff-11) and its pins over the slew limit from
40 to 22. At the top, the clock balance now taps the test clock muxes where
the AXI and sensor registers meet the core registers in shift; shift hold
went from -93.7 ps to -8.7 ps at SS and the AXI reset port's removal miss
is gone, and the top's setup from -39.2 ps to -27.7 ps (top-signoff-5 to
top-signoff-7). The top's route converged to no violation in six
iterations, and top-signoff-7 finds routing, DRC, LVS and the static drop
clean. Closed at both levels: function, coverage, mutants, equivalence,
gate-level simulation, static drop, DRC, and at the top routing and LVS.
Every miss is listed below and in `signoff/pending`.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in this pass.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst).
bank-route-9 built the bank from an empty build folder with the flow of
commit a611db3 (its ECO again, with the same result, at 27a74bf).
top-route-8 built the top with the flow of commit 5a62a6b up to its route
and of 27a74bf after it, against bank-route-9. bank-signoff-10 (commit
5babedf) and top-signoff-6 (commit 27a74bf) signed them off first;
bank-signoff-11 and top-signoff-7 (commit 8d3c731) signed the same
databases off again, whole, once the bank's GDS file had been written
again, with the same figures except the top's power and drop, which now
count the banks' own runs. flat-6, targets-6, scan-6 and xcheck-6 ran at
commit 27a74bf on those databases, handoff-6 at ed4bbe5. The function
checks are from commit bcaddbc (function-3).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-11, top-signoff-7 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-11, top-signoff-7 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-11, top-signoff-7 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-11, top-signoff-7 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,255 um2 | bank-signoff-11 |
| Bank setup and hold, extracted | no violation | setup -27.8 ps at SS (`rst_n` to a write enable register; 55 endpoints); hold -13.0 ps at FF (`scan_in` to a scan input) | bank-signoff-11 |
| Bank routing, DRC and LVS | clean | 18 router markers (cap of 15 iterations; 19 after 21, bank-route-6); deck clean on the windows it ran (258 rules); 4 LVS shorts | bank-signoff-11 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-11 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 48.7 ps from the mean (6 of 703 over); clock pin slew 129 ps at TT on one pin; 22 pins over the slew limit at SS, worst 386 ps | bank-signoff-11 |
| Top setup and hold, extracted, bank views | no violation | setup -27.7 ps at SS (one endpoint, a range checker's hit register); func hold -15.9 ps at SS (a scan hop into an AXI row word), -26.2 ps at FF (`scan_in` to a bank pin); shift hold -8.7 ps at SS (`axi_wdata` to the AXI row words), -25.6 ps at FF | top-signoff-7 |
| Top routing, DRC and LVS | clean | router: no violation after 6 iterations (5,839, 1,407, 1,141, 50, 5, 0); routing check clean; deck clean (258 rules); LVS clean | top-route-8, top-signoff-7 |
| Top static IR drop at SS, bump map | 1.2% | 0.78% on VDD, 0.69% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-7 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,152 um2 | top-signoff-7 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 104.1 ps from the mean; clock pin slew 133 ps at TT on 6 pins; 10 pins over the slew limit at SS, worst 361 ps | top-signoff-7 |
| Flat timing, both levels, extracted | no violation | func setup -64.9 ps at SS (the write data into `u_bank_sw`), hold -15.9 ps at SS, +3.1 ps at TT, -6.6 ps at FF; shift setup +110.0 ps, hold -16.0 ps at SS, -37.7 ps at FF | flat-6 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 629.8 ps, 196.1 ps | flat-6 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 566 to 694 ps; outputs 520 to 534 ps | flat-6 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +17.7 ps at FF | flat-6 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 4.0% of the cells | targets-6 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top and the 4 of the bank shifted through the routed netlists | scan-6 |
| Four-state reset simulation | no control output unknown | none, on the routed netlists of both levels | xcheck-6 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-6 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Top setup. -27.7 ps at SS on one endpoint inside the range checkers; flat,
  -64.9 ps on the write data broadcast into `u_bank_sw`, and the bank input
  budgets read 566 to 694 ps against 520 ps.
- Top hold. In func, -15.9 ps at SS on a scan hop from a write valid
  register into an AXI row word, and -26.2 ps at FF from `scan_in` to a
  bank's scan input pin; in shift, -8.7 ps at SS on 37 endpoints from
  `axi_wdata`, and -25.6 ps at FF; the forwarded AXI clock's output hold
  misses by 4.2 ps at FF in shift.
- Bank timing. Setup -27.8 ps at SS from the port `rst_n`, whose capture
  register's clock comes about 61 ps before the bank's mean; hold -13.0 ps
  at FF at the `scan_in` ports, which needs delay that no threshold swap
  gives.
- Bank routing. 18 markers at the router's cap of 15 iterations, 19 after
  21 (bank-route-6), and one site of cell padding left the global route
  congested (bank-route-8t). The markers sit where repair buffers crowd
  the channels beside the SRAMs' pin edges; 4 of them are the LVS shorts.
- Clock tree. Flat insertion 630 ps against 595 ps and skew 196 ps
  against 100 ps (flat-6). Port registers stand up to 49 ps (bank) and
  104 ps (top) from their mean, and clock pins see up to 129 ps (bank) and
  133 ps (top, the write valid registers) of slew at TT.
- Slew. 10 pins over the limit at the top (worst 361 ps) and 22 in the
  bank (worst 386 ps), on data nets.
- Levels. The banks that the top was built with do not pass their own
  sign-off.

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
project's own checks. It has not been timed as a whole on the current
build machine. There, the bank took 61 minutes from an empty build folder
to its views on 10 threads (its detailed route 25 minutes, bank-route-9),
the top's detailed route 40 minutes on 12 threads (top-route-8), and the
sign-off runs 19 minutes for the bank on 5 workers and 31 minutes for the
top on 9 workers; the flow's default is `NUM_CORES=4`.

| Target | What it does |
| --- | --- |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final` | Bank flow to each stage in `build/pcl_bank`; a stage runs again only when its inputs' content changes |
| `make bank-views` | The routed bank's Liberty views, one session a corner |
| `make top-place`, `top-cts`, `top-clock-balance`, `top-scan-hold`, `top-grt`, `top-grt-repair`, `top-route`, `top-final` | Top flow to each stage in `build/ember_pcl`, against the bank's views from its clock tree stage; the clock balance after the tree waits for the routed bank's views, the shift-mode hold repair follows it, and timing is repaired after global routing one corner a session |
| `make signoff-bank`, `make signoff-top` | The sign-off command, whole, on one level |
| `make scan-shift-bank`, `scan-shift-top`, `scan-shift-bad` | Scan shift simulation through every chain of the final netlists, and its broken-chain case |
| `make xcheck-rtl`, `xcheck-gates`, `xcheck-bad` | Four-state reset simulation in Icarus, and its missing-reset case |
| `make flat-timing`, `flat-timing-bad` | Flat timing across both levels in `sta` (func at SS, TT and FF, shift at SS and FF), each bank's clock arrivals, and the bad inputs |
| `make targets-check`, `targets-check-bad` | Layout targets that the sign-off command does not measure, and their bad inputs |
| `make bank-check` | Floorplan and scan targets on the placed bank |
| `make bank-route-eco`, `make top-route-eco`, `make bank-route-eco-bad` | Post-route ECO by threshold-voltage swaps on the routed database (RVT to LVT to SLVT on failing setup paths and on the drivers of nets over the slew limit, SLVT within 5% of the cells; LVT to RVT for hold), one corner a session on the extracted wires, kept only if fresh sessions of both corners time them better; and its check keeping the router's database against a list of slowing swaps |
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
