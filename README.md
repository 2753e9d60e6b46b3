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

The routed top above is drawn from its GDS (release-2, signed off as
top-signoff-14), with the four routed banks merged in.

The design is **not signed off**, and release 1.0 is not declared.
Closure has not ended (see `signoff/pending`).

The last release run, release-2, built both levels from a clean checkout of
commit 95f55ef with an empty build folder (`make signoff`, 208 minutes on 8
threads), and `signoff run --release` then failed at both levels
(release-bank-2, release-top-2). The bank came out the same as release-1's
to the bit. The top met setup, clock and slew limits, and missed hold at FF
by 6.1 ps from the north-west station into its bank's key pins; its sign-off
run failed on a pending row for slew pins that this build no longer has.
Flat, the spine's registers took their clock 37 to 60 ps before the banks'.

The cause is the net from the spine's delay chain, built at the clock
port, to the spine's tree root 172 um north: the clock balance times it on
placement wires, and its routed delay moves by tens of picoseconds from
one route to the next. Since release-2 the balance spreads the chain's
buffers along that line and re-taps the AXI divider, and the repair after
global routing takes a wider slew margin and gives endpoints that its hold
repair leaves a few buffers (commit ab59858). Rebuilt from top-route-12's
clock tree with those changes, top-route-13 needed 317 hold buffers where
release-2 needed 2,494; its sign-off run (top-signoff-15, not recorded)
has func hold met at every corner and no pin over the slew limit, setup
0.85 ps short on one endpoint, and shift hold up to 5.2 ps short at the AXI
write data ports; flat (flat-12), the spine stands 15 to 17 ps before the
banks, every bank port budget is met and hold at FF into the banks is
-3.5 ps. It has not been built from a clean checkout. See [the eleventh
pass's record](runs/release2_pass.rst).

Closed at both levels: function, coverage, mutants, equivalence, gate-level
simulation, static drop and LVS; routing at the top; the top's setup, clock
pin slew, port register skew and slew limit; the sensor pins.

The RTL was frozen at commit c3dd035. The one change since, the bank
stations, has its reason from flat-7 in its commit message.

## Targets and results

The figures come from release-2 (commit 95f55ef, both levels built from a
clean checkout): bank-signoff-16 and top-signoff-14 and the own checks
flat-11, targets-11, scan-11 and xcheck-11 inside it, and handoff-10 on its
build (record [runs/release2_pass.rst](runs/release2_pass.rst)). All runs
are listed in [runs/index.rst](runs/index.rst). Line and branch coverage
are from the same run's sign-off; the four-state run of the final
netlists (`xcheck-gates`, not part of `make signoff`) is xcheck-12, on
the same build.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-16, top-signoff-14 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 12 (11 before the bank stations) | bank-signoff-16, top-signoff-14 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-16, top-signoff-14 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 393 lines and 125 branches | bank-signoff-16, top-signoff-14 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-16, top-signoff-14 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,261 um2 | bank-signoff-16 |
| Bank setup and hold, extracted | no violation | setup -30.2 ps at SS (`rst_n` to a write enable register; 78 endpoints); hold -6.7 ps at FF (`scan_in` to the first scan flops; 3 endpoints) | bank-signoff-16 |
| Bank routing, DRC and LVS | clean | 5 router markers, no short (cap of 15 iterations), one of them an M4 spacing that the deck finds through every bank copy at the top; deck clean in the windows it drew; LVS clean | bank-signoff-16 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-16 |
| Bank clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 59.6 ps from the mean (7 of 703 over); clock pin slew 30.6 ps, met; 42 pins over the slew limit at SS, worst 689 ps | bank-signoff-16 |
| Top setup and hold, extracted, bank views | no violation | setup +1.1 ps at SS, met; func hold +23.6 ps at SS, +19.8 ps at TT, -6.1 ps at FF (`u_station_nw` key registers to `u_bank_nw`'s key pins, 49 endpoints); shift hold +13.9 and +10.9 ps at SS and TT, -6.1 ps at FF | top-signoff-14 |
| Top routing, DRC and LVS | clean | router: no violation after 13 iterations; routing check clean; deck 2 M4 spacing markers (M4.S.1), the bank's own; LVS clean | top-signoff-14 |
| Top static IR drop at SS, bump map | 1.2% | 1.07% on VDD, 0.68% on VSS, 0.15% and 0.22% on the sensor's rails; worst at a clock repeater of `u_bank_nw`'s clock pin | top-signoff-14 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,816 um2 | top-signoff-14 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers within 19.9 ps of the mean at SS, met; clock pin slew 32.8 ps at TT, met; no pin over the slew limit (worst 311 ps at SS) | top-signoff-14 |
| Flat timing, both levels, extracted | no violation | func setup -5.3 ps at SS (inside the banks, a write target register to a write enable register); hold +19.4 ps at SS, +10.8 ps at TT, -24.6 ps at FF (stations into the banks' inputs); shift setup met, hold +15.1 ps at SS, -36.5 ps at FF | flat-11 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 632.1 ps (a table SRAM of `u_bank_nw`), 185.0 ps | flat-11 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 485.2 to 518.3 ps, met; outputs 563.8 to 584.3 ps, missed in all four | flat-11 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +185.7 ps at SS, +22.2 ps at FF | flat-11 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed; SLVT 7.9% of the cells | targets-11 |
| Scan chains | 4 per bank, 4 in the spine | the bank's 4 and all 20 of the top shifted through the final netlists | scan-11 |
| Four-state reset simulation | no control output unknown | none in the RTL run (xcheck-11) nor in the final netlists' run of both levels (xcheck-12; `xcheck-gates` is not part of `make signoff`) | xcheck-11, xcheck-12 |
| Hand-off views | every view built and read back | all 19 views of both levels and the sensor | handoff-10 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure and what was tried, and the project's own checks have keys without
a colon there.

- DRC. The top's two M4 spacing markers at (226.8, 316.7) um are the
  bank's own fault: a router patch on `u_table[15].read_data[198]` 18 nm
  from a VDD stack pad, in every bank copy. It belongs to the bank's
  routing row.
- Top hold. release-2: -6.1 ps at FF on 49 endpoints from the north-west
  station's key registers into its bank's key pins (func and shift).
  top-route-13 (current flow, not yet built from a clean checkout): func
  hold met, shift hold up to 5.2 ps short from the port `axi_wdata[27]`
  into the AXI row words, setup 0.85 ps short on one endpoint.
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
- Flat timing and the clock tree across both levels. Insertion 632.1 ps at
  a bank's table SRAM against 595 ps, and skew 185.0 ps against 100 ps: the
  banks' own trees clock their SRAMs over a window of about 160 ps
  (flat-11; 621.2 and 164.3 ps in flat-12 on top-route-13). Setup -5.3 ps
  inside the banks. In release-2 the spine came 37 to 60 ps before the
  banks, so hold at FF into the banks' inputs missed by 24.6 ps and their
  outputs missed the 560 ps budget in all four placements; with the spread
  chain (flat-12) the spine stands 15 to 17 ps before them, every budget
  is met, FF hold is -3.5 ps, and shift hold is -20.6 ps at FF at
  `clk_axi_out` and -2.4 ps at SS at the AXI write data ports.
- Bank views. A timing view gives each output one clock-to-output arc, the
  latest register's, so the top read hold from the banks' outputs 33 ps
  better than flat timing on the same path; the flat check is the guard.
- Levels. The bank that the top was built with does not pass its own
  sign-off.
- Release. `signoff run --release` fails at both levels on release-2
  (release-bank-2, release-top-2): the release bars allow nothing open.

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
(release-2); the flow's default is `NUM_CORES=4`.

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
