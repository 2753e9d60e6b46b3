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

The routed top above is drawn from its GDS (release-4, whose sign-off run
is top-signoff-17), with the four routed banks merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended (see `signoff/pending`).

The last release run, release-4, built both levels from a clean checkout of
commit d050d02 with an empty build folder (`make signoff`, 4 hours 28
minutes on 8 threads beside other bank builds). Neither sign-off run
passes. The bank meets setup and its port register skew for the first
time, and its clock pin slew, and misses hold (6.3 ps at SS, 14.7 ps at FF),
the slew limit on 27 pins and routing: the router left 6 markers with 2
shorts, so LVS fails. The top routes, checks and extracts clean, meets
hold in both modes at every corner and its clock, slew and IR limits, and
misses setup by 22.5 ps at SS on one path from a range checker's register
into the AXI read data register. Flat, the clock insertion delay meets
595 ps (582.9 ps), every hold miss lies inside the banks, and the skew
(163.2 ps) and three banks' output budgets still miss. `signoff run
--release` was not run on release-4: neither level could pass it.

Since release-4, the bank's repair after global routing works 20% inside
the electrical limits and removes no buffers (commit 7a448ea). Built from
release-4's tree with it (bank-route-16, checked in part as
bank-signoff-21, not yet in a release), the bank leaves one router marker
and no short, so LVS passes, 5 pins over the slew limit (worst 329 ps), and
hold met at SS and 6.1 ps short at FF. See [the thirteenth pass's
record](runs/release4_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation and static drop; the bank's port register skew and clock pin
slew; at the top, routing, DRC, LVS, hold in both modes, clock pin slew,
port register skew and the slew limit; flat, the insertion delay and the
sensor pins.

The RTL was frozen at commit c3dd035. The four changes since have their
reasons from failing cases in their commit messages: the bank stations
(flat-7), the rule enables' registered reset (bank-signoff-16), a bank's
winner at or above `RULES` counted as a miss in the top (a top of 192 rules
matched rules 192 to 255) and sensor writes rejected with `SLVERR` during a
sensor reset (a held sensor write stopped every AXI write until the
release).

## Targets and results

The figures come from release-4 (commit d050d02, both levels built from a
clean checkout): bank-signoff-19 and top-signoff-17 and the own checks
flat-14, targets-14, scan-14 and xcheck-16 inside it (record
[runs/release4_pass.rst](runs/release4_pass.rst)). All runs are listed in
[runs/index.rst](runs/index.rst). Line and branch coverage are from the
same run's sign-off. The hand-off views (handoff-12) and the four-state run
of the final netlists (xcheck-17) were run on the same build.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-19, top-signoff-17 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations) | bank-signoff-19, top-signoff-17 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-19, top-signoff-17 |
| Line and branch coverage | 90% | 100% at both levels | bank-signoff-19, top-signoff-17 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-19, top-signoff-17 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,162 um2 | bank-signoff-19 |
| Bank setup and hold, extracted | no violation | setup +0.4 ps at SS, met; hold -6.3 ps at SS (a scan hop, 4 endpoints), +5.1 ps at TT, -14.7 ps at FF (`key_q` to a table SRAM's address pins, 14 endpoints) | bank-signoff-19 |
| Bank routing, DRC and LVS | clean | 6 router markers with 2 shorts after the cap of 30 iterations; deck clean; LVS finds the 2 shorts | bank-signoff-19 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-19 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 39.2 ps of the mean, met; clock pin slew 33.5 ps, met; 27 pins over the slew limit at SS, worst 469 ps | bank-signoff-19 |
| Top setup and hold, extracted, bank views | no violation | setup -22.5 ps at SS (a range checker's register to `axi_rdata[31]`, 1 endpoint); func hold +35.4 ps at SS, +19.5 ps at TT, +7.6 ps at FF; shift hold +24.7 ps, +10.4 ps, +2.8 ps: met | top-signoff-17 |
| Top routing, DRC and LVS | clean | router: no violation after 12 iterations; routing check, deck and LVS clean | top-signoff-17 |
| Top static IR drop at SS, bump map | 1.2% | 0.86% on VDD, 0.77% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-17 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,834 um2 | top-signoff-17 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 32.2 ps of the mean at SS, met; clock pin slew 44.4 ps at TT, met; no pin over the slew limit (worst 316 ps at SS) | top-signoff-17 |
| Flat timing, both levels, extracted | no violation | func setup -22.5 ps at SS (the top's AXI read path); hold -2.3 ps at SS, +5.9 ps at TT, -14.7 ps at FF, all inside the banks; shift setup met, hold -2.3 ps at SS and -14.7 ps at FF inside the banks | flat-14 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 582.9 ps (a table SRAM of `u_bank_nw`), met; skew 163.2 ps | flat-14 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 454.4 to 509.0 ps, met; outputs 559.0 ps at `u_bank_nw`, met, 588.0 to 596.1 ps at the other three | flat-14 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF | flat-14 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 5.6% of the cells | targets-14 |
| Scan chains | 4 per bank, 4 in the spine | the bank's 4 and all 20 of the top shifted through the final netlists | scan-14 |
| Four-state reset simulation | no control output unknown | none in the RTL run (xcheck-16) nor in the final netlists' run of both levels (xcheck-17; `xcheck-gates` is not part of `make signoff`) | xcheck-16, xcheck-17 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-12 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- Top timing. release-4: setup -22.5 ps at SS on one path from a range
  checker's register at the spine's south end into the AXI read data
  register at its north end, in one core cycle (-13.6 ps in release-3,
  -0.85 ps on top-route-13: the miss moves from build to build). The
  repair after global routing met it on its own wires (+0.3 ps); routing
  took it to -67.1 ps before the ECO.
- Bank timing. release-4's bank (bank-signoff-19) meets setup and misses
  hold by 6.3 ps at SS (a scan hop) and 14.7 ps at FF (`key_q` into a
  table SRAM's address pins, 14 endpoints). With commit 7a448ea
  (bank-signoff-21, not a whole run) hold is met at SS and 6.1 ps short at
  FF.
- Bank routing. 6 markers with 2 shorts after the router's cap of 30
  iterations in release-4's bank, at two spots (the east logic beside the
  last column and the third channel), so LVS fails. With commit 7a448ea
  one marker (an M2 spacing at an SRAM's edge) and no short are left.
- Bank slew. 27 pins over the slew limit in release-4's bank (worst
  469 ps): the setup repair after global routing removed the repeaters of
  a write data net to the far column, after the electrical repair had run.
  With commit 7a448ea, 5 pins (worst 329 ps). An insertion ECO stage for
  the last slew and hold misses was written, but its detailed route ran
  out of memory beside the other builds and it is not in the flow.
- Flat timing and the clock tree across both levels. Skew 163.2 ps against
  100 ps (the banks' trees clock their SRAMs about 340 ps after their pins,
  and the AXI port registers stand before the core mean); the spine stands
  19 to 22 ps before the banks' registers, and three banks miss their
  output budget by 28 to 36 ps. Every flat hold miss is a bank's own.
- Bank views. A timing view gives each output one clock-to-output arc, the
  latest register's, so the top read hold from the banks' outputs 33 ps
  better than flat timing on the same path; the flat check is the guard.
- Levels. The bank that the top was built with does not pass its own
  sign-off.
- Release. `signoff run --release` failed at both levels on release-2
  (release-bank-2, release-top-2) and was not run on release-3 or
  release-4: the release bars allow nothing open.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation and its planted fault, the top built at 192
rules per bank, the SRAM models' write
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
(release-2, alone on the machine; release-4 took 4 hours 28 minutes beside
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
| `make rules-192` | The top built at 192 rules per bank in Icarus: rules 192 to 255 of every bank never match |
| `make flat-timing`, `flat-timing-bad` | Flat timing across both levels in `sta` (func at SS, TT and FF, shift at SS and FF), each bank's clock arrivals, and the bad inputs |
| `make targets-check`, `targets-check-bad` | Layout targets that the sign-off command does not measure, and their bad inputs |
| `make bank-check` | Floorplan and scan targets on the placed bank |
| `make bank-route-eco`, `make top-route-eco`, `make bank-route-eco-bad` | Post-route ECO by threshold-voltage swaps on the routed database (RVT to LVT to SLVT on failing setup paths and on the drivers of nets over the slew limit, SLVT within 5% of the cells; LVT to RVT for hold), one corner a session on the extracted wires, kept only if fresh sessions of both corners time them better; and its check keeping the router's database against a list of slowing swaps |
| `make top-scan-hold-bad` | The shift-mode hold stage stopping on scan inputs that have no hold check |
| `make write-hold-bad` | The SRAM models' write data check stopping a run with back-to-back writes |
| `make handoff`, `make handoff-bad` | Hand-off views of both levels and the sensor in `build/handoff` (the top's LEF abstract written from its final database), each read back in the tool that uses it, and the read-back failing on a damaged copy |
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
