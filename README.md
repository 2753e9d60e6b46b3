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

The routed top above is drawn from its GDS (top-signoff-8, release-1), with
the four routed banks of bank-signoff-12 merged in.

The design is **not signed off**, and release 1.0 is not declared. The
release run, release-1, built both levels from a clean checkout of commit
b83a835 with an empty build folder (`make signoff`, 201 minutes on 8
threads) and signed them off whole; every figure below comes from it.
`signoff run --release` on each level (release-bank-1, release-top-1) ends
SIGNOFF FAIL, as it must while items are open. Closure has not ended: several misses below
have had fewer than three attempts (see `signoff/pending` and
[the seventh pass's record](runs/release_pass.rst)).

Against the earlier pass, release-1 brings: at the top, setup met
(-27.7 ps before), functional hold met at SS and TT and -3.4 ps at FF
(-26.2 ps), clock pin slew 66.5 ps (133 ps); in the bank, LVS clean (4
shorts before), 5 router markers (18), clock pin slew met (129 ps), hold
-6.7 ps at FF (-13.0 ps). Worse: the bank's pins over the slew limit (42,
worst 689 ps, against 22), the bank's port register skew (59.6 ps against
48.7 ps), and 2 M4 spacing markers in the top's deck run. Closed at both
levels: function, coverage, mutants, equivalence, gate-level simulation,
static drop, and LVS; DRC in the bank, routing at the top; the top's
setup.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in this pass.

## Targets and results

Figures come from release-1 at commit b83a835 (bank-signoff-12,
top-signoff-8 and the own checks flat-7, targets-7, scan-7 and xcheck-7
inside it), listed in [runs/index.rst](runs/index.rst) with the record
[runs/release_pass.rst](runs/release_pass.rst). The function checks are
from the same runs; line and branch coverage from function-3 (commit
bcaddbc). The hand-off views are from handoff-7 on release-1's build.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-12, top-signoff-8 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-12, top-signoff-8 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-12, top-signoff-8 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-12, top-signoff-8 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-12 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a write enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-12 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations); deck clean; LVS clean | bank-signoff-12 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-12 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-12 |
| Top setup and hold, extracted, bank views | no violation | setup +0.8 ps at SS, met; func hold met at SS and TT, -3.4 ps at FF (`scan_in` to a bank pin); shift hold -5.5 ps at SS (`axi_wdata` to the AXI row words, 14 endpoints), -5.9 ps at FF; forwarded clock's output hold -7.3 ps at FF in shift | top-signoff-8 |
| Top routing, DRC and LVS | clean | router: no violation after 13 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1); LVS clean | top-signoff-8 |
| Top static IR drop at SS, bump map | 1.2% | 0.78% on VDD, 0.67% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-8 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,169 um2 | top-signoff-8 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 96.4 ps from the mean; clock pin slew 66.5 ps at TT on 4 pins; 14 pins over the slew limit at SS, worst 372 ps | top-signoff-8 |
| Flat timing, both levels, extracted | no violation | func setup -65.7 ps at SS (the write data into `u_bank_sw`), hold +5.0 ps at SS, met at TT, -26.1 ps at FF; shift setup +13.8 ps, hold -5.3 ps at SS, -47.8 ps at FF | flat-7 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 640.2 ps, 220.6 ps | flat-7 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 578 to 701 ps; outputs 509 to 547 ps | flat-7 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +144.2 ps at SS | flat-7 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 8.3% of the cells | targets-7 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top and the 4 of the bank shifted through the routed netlists | scan-7 |
| Four-state reset simulation | no control output unknown | none in the RTL run (the netlists' run, `xcheck-gates`, is not part of `make signoff` and was not run on release-1) | xcheck-7 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-7 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- Top DRC. Two M4 spacing markers at (226.8, 316.7) um, new in release-1,
  where the router reports none; not yet diagnosed.
- Top hold. -3.4 ps at FF from `scan_in` to a bank's scan input; in
  shift, -5.5 ps at SS and -5.9 ps at FF from `axi_wdata`, and the
  forwarded AXI clock's output hold -7.3 ps at FF.
- Bank timing. Setup -30.2 ps at SS from the port `rst_n`, whose capture
  register's leaf comes 62 ps before the reference register; hold -6.7 ps
  at FF on 3 endpoints (two `scan_in` ports and `in_key[76]`), where the
  repair after global routing stopped short (RSZ-0064).
- Bank routing. 5 markers at the router's cap of 15 iterations, beside the
  SRAMs' pin edges; none is a short.
- Clock tree. Flat insertion 640 ps against 595 ps and skew 221 ps against
  100 ps (flat-7). Port registers stand up to 60 ps (bank) and 96 ps (top)
  from their mean. At the top the balance's mean takes in the 813 gated
  registers, which stand after the others; the port registers sit about
  80 ps before them. Leaving the gated registers out of the mean (the
  scripts meant to, but their name test never matched) lost 137 ps of
  shift hold in a probe, so the tree stays as built.
- Flat setup and bank input budgets. The write data and key broadcasts
  reach the far banks 58 to 181 ps over the 520 ps input budget; the
  spare pipeline cycle (a spine station) is the next step.
- Slew. 42 pins over the limit in the bank (worst 689 ps, a repair
  repeater's 190 um net) and 14 at the top (worst 372 ps).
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
