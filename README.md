# Ember-PCL

Ember-PCL is the ingress ACL packet classifier of one 800G switch pipeline,
in ASAP7 at 1.19 GHz. It takes one 104-bit IPv4 five-tuple per core cycle
over valid/ready, adds 16 port-range hit bits, and looks the 120-bit search
key up in four banks of 256 rules held as stride bit-vector tables. Each bank
is a hardened partition (`pcl_bank`) with twenty 64x256 table SRAMs and one
256x32 action SRAM. The top (`ember_pcl`) is the spine between the banks: key
ingress, range checkers, best of four, the AXI4-Lite register file and the
thermal and droop sensor interface. A result leaves 12 cycles after its key.

![Routed top: four banks around the spine, M2 to M7](doc/images/ember_pcl_routed.png)

The routed top above is drawn from its GDS (top-route-9, signed off as
top-signoff-9), with the four routed banks of bank-signoff-12 merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended: several misses below have had fewer than three
attempts (see `signoff/pending`).

The last release run, release-1, built both levels from a clean checkout of
commit b83a835 with an empty build folder (`make signoff`, 201 minutes on 8
threads). Since then the spare pipeline cycle holds a station register
beside each bank's pins (commit 0a39bc5, latency 12), and the top was
rebuilt from synthesis on release-1's bank with a planned `scan_en` tree and
new clock gate taps (commit 50604ff, top-route-9, signed off whole as
top-signoff-9, flat timing flat-8). Against release-1 that brings: every
bank input inside its 520 ps budget in all four placements (578 to 701 ps
before), flat setup -17.3 ps (-65.7 ps), flat skew 184.5 ps (220.6 ps),
the top's port register skew 46.3 ps (96.4 ps) and 7 pins over the slew
limit (14). Worse: hold at FF, -29.5 ps on the stations' paths into the
banks, shift hold at the AXI ports (-20.9 ps at SS against -5.5 ps), and
clock pin slew at TT on the range checkers' registers (76.9 ps on 276 pins
against 66.5 ps on 4). The top's two DRC markers are the bank's own M4
spacing fault, drawn through one bank copy. See
[the eighth pass's record](runs/station_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation, static drop and LVS; routing at the top; the top's setup; the
bank port budgets.

The RTL was frozen at commit c3dd035. The one change since, the bank
stations, has its reason from flat-7 in its commit message.

## Targets and results

The bank's figures come from release-1 at commit b83a835 (bank-signoff-12,
record [runs/release_pass.rst](runs/release_pass.rst)). The top's and the
flat figures come from commit 50604ff on that bank: top-signoff-9 and the
own checks flat-8, targets-8 and scan-8 on its build (record
[runs/station_pass.rst](runs/station_pass.rst)). All runs are listed in
[runs/index.rst](runs/index.rst). Line and branch coverage are from
function-3 (commit bcaddbc); the four-state RTL run (xcheck-7) and the
hand-off views (handoff-7) from release-1.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-12, top-signoff-9 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations, bank-signoff-12) | top-signoff-9 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-12, top-signoff-9 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-12, top-signoff-9 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-12 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a write enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-12 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations), one of them an M4 spacing that the deck finds through every bank copy at the top; deck clean in the windows it drew; LVS clean | bank-signoff-12 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-12 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-12 |
| Top setup and hold, extracted, bank views | no violation | setup +1.6 ps at SS, met; func hold met at SS, -0.7 ps at TT (`key_data[43]`), -29.5 ps at FF (the bank stations' key registers to the bank pins, 61 endpoints); shift hold -20.9 ps at SS, -21.6 ps at TT (`axi_wdata` to the AXI row words), -29.5 ps at FF | top-signoff-9 |
| Top routing, DRC and LVS | clean | router: no violation after 9 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1), the bank's own; LVS clean | top-signoff-9 |
| Top static IR drop at SS, bump map | 1.2% | 1.09% on VDD (0.78% in top-signoff-8), 0.69% on VSS, 0.15% and 0.22% on the sensor's rails; worst at a clock repeater of `u_bank_nw`'s clock pin | top-signoff-9 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,939 um2 | top-signoff-9 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 46.3 ps from the mean at SS (66 of 156 over); clock pin slew 76.9 ps at TT on 276 pins; 7 pins over the slew limit at SS, worst 359 ps | top-signoff-9 |
| Flat timing, both levels, extracted | no violation | func setup -17.3 ps at SS (`key_valid` to the E0 register), hold -2.3 ps at SS, met at TT, -34.9 ps at FF; shift setup +412.8 ps, hold -6.9 ps at SS, -34.9 ps at FF | flat-8 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 635.7 ps, 184.5 ps | flat-8 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 444 to 504 ps; outputs 497 to 523 ps; met | flat-8 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +163.1 ps at SS, +15.6 ps at FF | flat-8 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 7.8% of the cells | targets-8 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top shifted through the routed netlists (scan-8); the bank's 4 in scan-7 | scan-8, scan-7 |
| Four-state reset simulation | no control output unknown | none in the RTL run (the netlists' run, `xcheck-gates`, is not part of `make signoff` and was not run on release-1) | xcheck-7 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-7 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- DRC. The top's two M4 spacing markers at (226.8, 316.7) um are the
  bank's own fault: a router patch on `u_table[15].read_data[198]` 18 nm
  from a VDD stack pad, in every bank copy. It belongs to the bank's
  routing row.
- Top hold. At FF, -29.5 ps from the bank stations' key registers into the
  banks, whose repair used the bank's views from its tree stage; in shift,
  -20.9 ps at SS from `axi_wdata` to the AXI row words.
- Bank timing. Setup -30.2 ps at SS from the port `rst_n`; hold -6.7 ps at
  FF on 3 endpoints. A probe ECO that inserts a repeater and hold buffers
  and routes only the changed nets (bank-eco-x2) took the hold to -0.5 ps
  and the worst slew on its net from 689 to 154 ps with 3 router markers,
  but rerouted parts of the clock nets, so it is not yet a flow stage.
- Bank routing. 5 markers at the router's cap of 15 iterations, beside the
  SRAMs' pin edges.
- Clock tree. Flat insertion 636 ps against 595 ps and skew 185 ps against
  100 ps (flat-8). Port registers stand up to 60 ps (bank) and 46 ps (top)
  from their mean. Clock pin slew at TT is 77 ps on the range checkers'
  registers, whose gates now drive them without a tree. Moving the bank's
  port registers to leaves nearer the mean (bank-route-10) cost setup and
  is not in the default flow.
- Flat timing. Setup -17.3 ps at SS (`key_valid`), hold -34.9 ps at FF on
  the stations' paths into the north banks.
- Slew. 42 pins over the limit in the bank (worst 689 ps) and 7 at the top
  (worst 359 ps).
- Levels. The bank that the top was built with does not pass its own
  sign-off, and the top has not been rebuilt from a clean checkout since
  the stations (the next release run).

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
project's own checks. The bank's route runs beside the top's synthesis to
clock tree, and the bank's sign-off run beside the top's route. From an
empty build folder it took 201 minutes with `NUM_CORES=8 SIGNOFF_CORES=6`
(release-1); the flow's default is `NUM_CORES=4`.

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
