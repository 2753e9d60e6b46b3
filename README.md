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

The routed top above is drawn from its GDS (top-route-12, signed off as
top-signoff-13), with the four routed banks of release-1 merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended (see `signoff/pending`), and the top has not been
rebuilt from a clean checkout since the changes below.

The last release run, release-1, built both levels from a clean checkout of
commit b83a835 with an empty build folder (`make signoff`, 201 minutes on 8
threads). Since then the spare pipeline cycle holds a station register
beside each bank's pins (commit 0a39bc5, latency 12), and the top was
rebuilt on release-1's bank several times. The last rebuild, top-route-12
(commit a4cf179), starts from top-route-11's clock tree (commit 09ad3c0:
sensor clock leaves split, AXI write data shift hold repaired) and balances
the clock to the bank's corrected views: the views had counted the bank's
own port driving cell into its clock and output arcs, 45 ps at SS, so the
spine had been balanced to a bank clock 45 ps too late, and the
best-of-four's E9 capture registers now hang two buffers below their
leaves instead of five. Against top-signoff-11, top-signoff-13 has shift
hold met (-6.8 ps at FF before), clock pin slew met (62.3 ps on 4 pins),
setup +4.0 ps (+0.9 ps), and newly one pin 12 ps over the slew limit and
functional hold -0.1 ps at FF on one port path. Flat (flat-10 against
flat-9): hold at the E9 registers met (-63.3 ps at SS), every bank port
budget met, insertion 618.9 ps (706.4 ps), skew 173.2 ps (255.7 ps), setup
-5.2 ps (-13.8 ps), hold -11.1 ps at FF at one bank's inputs. See [the
tenth pass's record](runs/views_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation, static drop and LVS; routing at the top; the top's setup, shift
hold, clock pin slew and port register skew; flat, the bank port budgets in
all four placements and the sensor pins.

The RTL was frozen at commit c3dd035. The one change since, the bank
stations, has its reason from flat-7 in its commit message.

## Targets and results

The bank's figures come from release-1's bank (built at commit b83a835,
bank-signoff-12, record [runs/release_pass.rst](runs/release_pass.rst)),
signed off again with the same figures at commit c1d1166 (bank-signoff-15).
The top's and the flat figures come from commit a4cf179 on that bank, with
its views rebuilt at that commit (bank-views-16): top-signoff-13 and the own
checks flat-10, targets-10, scan-10, xcheck-10 and handoff-9 on
top-route-12 (record [runs/views_pass.rst](runs/views_pass.rst)). All runs
are listed in [runs/index.rst](runs/index.rst). Line and branch coverage
are from function-3 (commit bcaddbc); the four-state RTL run (xcheck-7)
from release-1.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-15, top-signoff-13 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations) | bank-signoff-15, top-signoff-13 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-15, top-signoff-13 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-15, top-signoff-13 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-12, bank-signoff-15 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a write enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-12, bank-signoff-15 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations), one of them an M4 spacing that the deck finds through every bank copy at the top; deck clean in the windows it drew; LVS clean | bank-signoff-12, bank-signoff-15 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-12, bank-signoff-15 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-12, bank-signoff-15 |
| Top setup and hold, extracted, bank views | no violation | setup +4.0 ps at SS, met; func hold +20.4 ps at SS, +17.8 ps at TT, -0.1 ps at FF (`key_data[103]` to its ingress register, 1 endpoint); shift hold met (+11.1, +8.0 and +0.1 ps) | top-signoff-13 |
| Top routing, DRC and LVS | clean | router: no violation after 10 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1), the bank's own; LVS clean | top-signoff-13 |
| Top static IR drop at SS, bump map | 1.2% | 1.05% on VDD, 0.75% on VSS, 0.15% and 0.22% on the sensor's rails; worst at a clock repeater of `u_bank_nw`'s clock pin | top-signoff-13 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,771 um2 | top-signoff-13 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 18.1 ps of the mean at SS, met; clock pin slew 32.6 ps at TT, met; 1 pin over the slew limit at SS (332.1 ps at an inverter 84 um from its scan flop driver), none at TT and FF | top-signoff-13 |
| Flat timing, both levels, extracted | no violation | func setup -5.2 ps at SS (inside the banks, a write target register to a write enable register); hold +19.5 ps at SS, +10.8 ps at TT, -11.1 ps at FF (a station into `u_bank_nw`'s input registers); shift setup met, hold +19.5 ps at SS, -28.0 ps at FF (`clk_core` to `clk_axi_out`) | flat-10 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 618.9 ps (a table SRAM of `u_bank_nw`), 173.2 ps | flat-10 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 473.9 to 484.7 ps, outputs 523.2 to 538.5 ps, met in all four | flat-10 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +188.6 ps at SS, +25.4 ps at FF | flat-10 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 7.9% of the cells | targets-10 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top shifted through the routed netlists (scan-10); the bank's 4 in scan-7 | scan-10, scan-7 |
| Four-state reset simulation | no control output unknown | none in the RTL run (xcheck-7) nor in the final netlists' run of both levels (xcheck-10; `xcheck-gates` is not part of `make signoff`) | xcheck-7, xcheck-10 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-9 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- DRC. The top's two M4 spacing markers at (226.8, 316.7) um are the
  bank's own fault: a router patch on `u_table[15].read_data[198]` 18 nm
  from a VDD stack pad, in every bank copy. It belongs to the bank's
  routing row.
- Top hold and slew. Functional hold -0.1 ps at FF on the port
  `key_data[103]` into its ingress register, which the repair after global
  routing met by 19.1 ps; one pin over the slew limit by 12 ps at SS, an
  inverter 84 um from its driving scan flop, which the post-route ECO may
  not resize.
- Bank timing. Setup -30.2 ps at SS from the port `rst_n`; hold -6.7 ps at
  FF on 3 endpoints. A probe ECO that inserts a repeater and hold buffers
  and routes only the changed nets (bank-eco-x2) took the hold to -0.5 ps
  and the worst slew on its net from 689 to 154 ps with 3 router markers,
  but rerouted parts of the clock nets, so it is not yet a flow stage.
- Bank routing. 5 markers at the router's cap of 15 iterations, beside the
  SRAMs' pin edges.
- Bank slew and clocks. 42 pins over the slew limit (worst 689 ps); port
  registers up to 60 ps from their mean. Cutting long wires in the repair
  after global routing (bank-route-11) did not reach the worst net and its
  route brought a short, so it is not kept.
- Flat timing and the clock tree across both levels. Insertion 618.9 ps at
  a bank's table SRAM against 595 ps, and skew 173.2 ps against 100 ps: the
  banks' own trees clock their SRAMs over a window of about 160 ps. Hold -11.1 ps at
  FF into `u_bank_nw`'s inputs and -28.0 ps in shift at `clk_axi_out`, and
  setup -5.2 ps inside the banks (flat-10). The spine came 25 to 37 ps
  before the banks where the balance aimed it at them: the 172 um net from
  the spine's delay chain to its tree root routed 44 ps faster than in the
  build before, and the balance times it on placement wires.
- Bank views. A timing view gives each output one clock-to-output arc, the
  latest register's, so the top read hold from the banks' outputs 33 ps
  better than flat timing on the same path; the flat check is the guard.
- Levels. The bank that the top was built with does not pass its own
  sign-off, and neither level has been rebuilt from a clean checkout since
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
