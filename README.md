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

The routed top above is drawn from its GDS (release-3, signed off as
top-signoff-16), with the four routed banks merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended (see `signoff/pending`).

The last release run, release-3, built both levels from a clean checkout of
commit 191f522 with an empty build folder (`make signoff`, 4 hours 31
minutes on 8 threads beside other builds). Both sign-off runs end OPEN,
not FAIL. The bank came out the same as release-1's and release-2's to the
bit. The top met its clock, slew and IR limits and routed clean, and
missed setup by 13.6 ps at SS on two AXI read data paths, func hold at FF
by 2.9 ps at the key ports and shift hold at TT by 1.2 ps at the AXI write
data ports. Flat, the spine took its clock 20 to 34 ps before the banks,
so hold at FF into the banks missed by 13.4 ps and three banks missed their
output budget. `signoff run --release` was not run on release-3.

Since release-3, the bank's 256 rule-enable registers take the reset from
a register of `rst_n` (commit 7ce83bd), the shift-mode hold stage gives the
AXI write data ports their own 35 ps pass (commit 479250c), and the bank's
tree stage moves its last clock branch buffers to their loads, which the
tree builder had left up to 170 um away (commit d050d02). release-4, a
clean build of d050d02, had built and signed off its bank, and not yet its
top, when this was written. Its bank (bank-signoff-19) meets setup
(+0.4 ps at SS), its port register skew (39.2 ps against 42) and its clock
pin slew, and misses hold by 6.3 ps at SS and 14.7 ps at FF, 27 pins over
the slew limit (worst 469 ps) and routing: 6 markers with 2 shorts after
30 iterations, so LVS fails. See [the thirteenth pass's
record](runs/release4_pass.rst) and [the twelfth's](runs/release3_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation, static drop and LVS; routing at the top; the top's clock pin
slew, port register skew and slew limit; the sensor pins.

The RTL was frozen at commit c3dd035. The two changes since, the bank
stations and the rule enables' registered reset, have their reasons from
flat-7 and bank-signoff-16 in their commit messages.

## Targets and results

The figures come from release-3 (commit 191f522, both levels built from a
clean checkout): bank-signoff-17 and top-signoff-16 and the own checks
flat-13, targets-13, scan-13 and xcheck-14 inside it (record
[runs/release3_pass.rst](runs/release3_pass.rst)). All runs are listed in
[runs/index.rst](runs/index.rst). Line and branch coverage are from the
same run's sign-off. The hand-off views (handoff-11) and the four-state run
of the final netlists (xcheck-15) were run on the same build.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-17, top-signoff-16 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations) | bank-signoff-17, top-signoff-16 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-17, top-signoff-16 |
| Line and branch coverage | 90% | 100% at both levels | bank-signoff-17, top-signoff-16 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-17, top-signoff-16 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-17 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a rule-enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-17 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations), one of them an M4 spacing that the deck finds through every bank copy at the top; deck clean in the windows it drew; LVS clean | bank-signoff-17 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-17 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-17 |
| Top setup and hold, extracted, bank views | no violation | setup -13.6 ps at SS (range control registers to `axi_rdata[1]`, 2 endpoints); func hold +22.1 ps at SS, +19.9 ps at TT, -2.9 ps at FF (`key_data` to the ingress register, 6 endpoints); shift hold +0.5 ps at SS, -1.2 ps at TT, -2.7 ps at FF | top-signoff-16 |
| Top routing, DRC and LVS | clean | router: no violation after 12 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1), the bank's own; LVS clean | top-signoff-16 |
| Top static IR drop at SS, bump map | 1.2% | 1.05% on VDD, 0.74% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-16 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,800 um2 | top-signoff-16 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 22.2 ps of the mean at SS, met; clock pin slew 33.2 ps at TT, met; no pin over the slew limit (worst 307 ps at SS) | top-signoff-16 |
| Flat timing, both levels, extracted | no violation | func setup -13.6 ps at SS (the top's AXI read paths); hold +19.4 ps at SS, +10.8 ps at TT, -13.4 ps at FF (stations into the banks' inputs); shift setup met, hold +9.5 ps at SS, -28.4 ps at FF (`clk_axi_out`) | flat-13 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 635.3 ps (a table SRAM of `u_bank_nw`), 183.2 ps | flat-13 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 499.8 to 519.2 ps, met; outputs 543.0 to 583.5 ps, missed in three | flat-13 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF | flat-13 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 7.9% of the cells | targets-13 |
| Scan chains | 4 per bank, 4 in the spine | the bank's 4 and all 20 of the top shifted through the final netlists | scan-13 |
| Four-state reset simulation | no control output unknown | none in the RTL run (xcheck-14) nor in the final netlists' run of both levels (xcheck-15; `xcheck-gates` is not part of `make signoff`) | xcheck-14, xcheck-15 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-11 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- DRC. The top's two M4 spacing markers at (226.8, 316.7) um are the
  bank's own fault: a router patch on `u_table[15].read_data[198]` 18 nm
  from a VDD stack pad, in every bank copy. It belongs to the bank's
  routing row.
- Top timing. release-3: setup -13.6 ps at SS on two paths from the range
  checkers' control registers into the AXI read data register, hold -2.9 ps
  at FF at the key ports, shift hold -1.2 ps at TT at the AXI write data
  ports. top-route-13 on the same flow had setup -0.85 ps and shift hold
  -5.2 ps, so these small misses move from build to build.
- Bank timing. release-4's bank (bank-signoff-19) meets setup and misses
  hold by 6.3 ps at SS (a scan hop) and 14.7 ps at FF (`key_q` into a
  table SRAM's address pins, 14 endpoints). Every earlier release bank
  missed setup by 30.2 ps from the port `rst_n`.
- Bank routing. 6 markers with 2 shorts after the router's cap of 30
  iterations in release-4's bank, at two spots (the east logic beside the
  last column and the third channel), so LVS fails; a build with
  electrical margins left 10 markers at the same spots (bank-route-15).
- Bank slew. 27 pins over the slew limit in release-4's bank (worst
  469 ps): the setup repair after global routing removed the repeaters of
  a write data net to the far column, after the electrical repair had run.
  The bank's port register skew (39.2 ps) and clock pin slew now pass.
  An insertion ECO stage for the slew and hold misses was written, but its
  detailed route ran out of memory beside the other builds and it is not
  in the flow.
- Flat timing and the clock tree across both levels. Insertion 635.3 ps at
  a bank's table SRAM against 595 ps, and skew 183.2 ps against 100 ps: the
  banks' own trees clock their SRAMs over a window of about 160 ps. The
  spine stands 20 to 34 ps before the banks in release-3 (15 to 17 ps on
  top-route-13), so hold at FF into the banks misses by 13.4 ps and three
  banks miss their output budget.
- Bank views. A timing view gives each output one clock-to-output arc, the
  latest register's, so the top read hold from the banks' outputs 33 ps
  better than flat timing on the same path; the flat check is the guard.
- Levels. The bank that the top was built with does not pass its own
  sign-off.
- Release. `signoff run --release` failed at both levels on release-2
  (release-bank-2, release-top-2) and was not run on release-3: the release
  bars allow nothing open.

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
empty build folder it took 208 minutes with `NUM_CORES=8 SIGNOFF_CORES=6`
(release-2, alone on the machine; release-3 took 4 hours 31 minutes beside
other builds); the flow's default is `NUM_CORES=4`. A detailed route of
either level takes about 20 GB, so run no more than two at once on a
48 GB machine.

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
