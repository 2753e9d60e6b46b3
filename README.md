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

The routed top above is drawn from its GDS (top-route-10, signed off as
top-signoff-11), with the four routed banks of release-1 merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended: several misses below have had fewer than three
attempts (see `signoff/pending`).

The last release run, release-1, built both levels from a clean checkout of
commit b83a835 with an empty build folder (`make signoff`, 201 minutes on 8
threads). Since then the spare pipeline cycle holds a station register
beside each bank's pins (commit 0a39bc5, latency 12), and the top was
rebuilt on release-1's bank: with a planned `scan_en` tree and new clock
gate taps (commit 50604ff, top-signoff-9), then with its hold repaired
against the routed bank's views, ICGx4 gates for the small gated groups and
long wires cut (commit c1d1166, top-route-10, top-signoff-11, flat-9). The
bank of record is still release-1's, signed off again at this pass as
bank-signoff-15. Against top-signoff-9, top-signoff-11 has functional hold
met at every corner (-29.5 ps at FF before), shift hold -6.8 ps at FF
(-29.5 ps), the port registers within 21 ps of the mean (46.3 ps), no pin
over the slew limit (7), and clock pin slew 62.3 ps on 4 pins (76.9 ps on
276). Worse, in the flat check: hold at the best-of-four's E9 registers,
-63.3 ps at SS (-2.3 ps), insertion 706.4 ps at those registers and skew
255.7 ps, because the bank's views put its results 77.5 ps later than its
netlist does flat. See [the ninth pass's record](runs/hold_views_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation, static drop and LVS; routing at the top; the top's setup,
functional hold, slew and port register skew.

The RTL was frozen at commit c3dd035. The one change since, the bank
stations, has its reason from flat-7 in its commit message.

## Targets and results

The bank's figures come from release-1's bank (built at commit b83a835,
bank-signoff-12, record [runs/release_pass.rst](runs/release_pass.rst)),
signed off again with the same figures at commit c1d1166 (bank-signoff-15).
The top's and the flat figures come from commit c1d1166 on that bank:
top-signoff-11 and the own checks flat-9, targets-9 and scan-9 on its build
(record [runs/hold_views_pass.rst](runs/hold_views_pass.rst)). All runs are
listed in [runs/index.rst](runs/index.rst). Line and branch coverage are
from function-3 (commit bcaddbc); the four-state RTL run (xcheck-7) from
release-1; the netlists' four-state run (xcheck-9) and the hand-off views
(handoff-8) from this pass's build.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-15, top-signoff-11 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations) | bank-signoff-15, top-signoff-11 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-15, top-signoff-11 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-15, top-signoff-11 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-12, bank-signoff-15 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a write enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-12, bank-signoff-15 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations), one of them an M4 spacing that the deck finds through every bank copy at the top; deck clean in the windows it drew; LVS clean | bank-signoff-12, bank-signoff-15 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-12, bank-signoff-15 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-12, bank-signoff-15 |
| Top setup and hold, extracted, bank views | no violation | setup +0.9 ps at SS, met; func hold met at SS (+12.2 ps), TT (+6.0 ps) and FF (+1.5 ps); shift hold -3.7 ps at SS, -5.8 ps at TT, -6.8 ps at FF (`axi_wdata` to the AXI row words; 6, 10 and 16 endpoints) | top-signoff-11 |
| Top routing, DRC and LVS | clean | router: no violation after 9 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1), the bank's own; LVS clean | top-signoff-11 |
| Top static IR drop at SS, bump map | 1.2% | 1.05% on VDD, 0.78% on VSS, 0.15% and 0.22% on the sensor's rails; worst at a clock repeater of `u_bank_nw`'s clock pin | top-signoff-11 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,710 um2 | top-signoff-11 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 20.7 ps of the mean at SS, met; clock pin slew 62.3 ps at TT on 4 pins (a leaf of the sensor clock's tree); no pin over the slew limit (worst 319.3 ps at SS) | top-signoff-11 |
| Flat timing, both levels, extracted | no violation | func setup -13.8 ps at SS (`core_reset_n` to a bank write enable register), hold -63.3 ps at SS, -45.0 ps at TT, -35.2 ps at FF (bank result pins to the E9 registers); shift setup +337.4 ps, hold -63.3 ps at SS, -35.2 ps at FF | flat-9 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 706.4 ps (the E9 registers), 255.7 ps | flat-9 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 499.5 to 512.7 ps in three placements, 532.0 ps at `u_bank_sw`'s `rst_n`; outputs 442.1 to 485.7 ps, met | flat-9 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +164.1 ps at SS, +17.8 ps at FF | flat-9 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 8.0% of the cells | targets-9 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top shifted through the routed netlists (scan-9); the bank's 4 in scan-7 | scan-9, scan-7 |
| Four-state reset simulation | no control output unknown | none in the RTL run (xcheck-7) nor in the final netlists' run of both levels (xcheck-9; `xcheck-gates` is not part of `make signoff`) | xcheck-7, xcheck-9 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-8 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- DRC. The top's two M4 spacing markers at (226.8, 316.7) um are the
  bank's own fault: a router patch on `u_table[15].read_data[198]` 18 nm
  from a VDD stack pad, in every bank copy. It belongs to the bank's
  routing row.
- Top shift hold. -6.8 ps at FF from `axi_wdata` to the AXI row words,
  which stand 47 ps after the shift clock's mean where the ports' shift
  budget starts.
- Top clock pin slew. 62.3 ps at TT on 4 registers of one leaf of the
  sensor clock's tree, which spans 82 um of the spine.
- For both, commit 09ad3c0 repairs the ports' paths in the shift-mode hold
  stage and splits the sensor tree's long leaves. Its build (top-route-11)
  met timing at global route, but its router still had 28 markers after 9
  iterations when it was stopped, so these changes are not signed off and
  the figures above are top-route-10's.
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
- Flat timing and the clock tree across both levels. Hold -63.3 ps at SS at
  the best-of-four's E9 registers, insertion 706.4 ps at them against
  595 ps, and skew 255.7 ps against 100 ps (flat-9). The bank's views put
  its registers 330.9 ps after its clock pin at SS, the flat netlist 268 to
  274 ps; the spine is balanced to the views, and the E9 registers hang a
  further 138 ps late. Setup -13.8 ps at SS on `core_reset_n` into a bank,
  whose `rst_n` input is 12 ps over its budget in `u_bank_sw`'s place.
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
