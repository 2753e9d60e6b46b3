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

The routed top above is drawn from its GDS (top-route-5), with the four
routed banks of bank-route-5 merged in.

The design is **not signed off**. In the fifth pass the top kept the
placement and clock tree of the fourth and changed what follows them: the
shift-mode hold stage now sees the registers behind clock gates, the hold
repair after global routing runs one corner a session (with both corners
in one session, OpenSTA gave the generated clock `clk_axi` the other
corner's delays), and the best-of-four's E9 registers take their clock
about 120 ps later than the other spine registers, since they capture the
banks' result pins and their outputs had more than 240 ps to spare. Top
setup went from -120.5 ps to -39.2 ps at SS and shift hold from -165.5 ps
to -93.7 ps (top-signoff-4 to top-signoff-5); functional hold is met at
SS, the bank output budgets now hold in all four placements, and the
sensor's pins meet setup and hold at every corner (flat-5). Its detailed
route converged to no violation in seven iterations, and top-signoff-5
finds routing, DRC, LVS and the static drop clean. The bank was signed
off again on its router's own database (bank-signoff-6). Closed at both
levels: function, coverage, mutants, equivalence, gate-level simulation,
static drop, and at the top routing, DRC and LVS. Every miss is listed
below and in `signoff/pending`.

The RTL is frozen at commit c3dd035 (the last RTL change, in the best-of-four
compare). After it, an RTL change needs a reason from a report, a review or a
failing test. No RTL changed in this pass.

## Targets and results

Figures come from the runs listed in [runs/index.rst](runs/index.rst). The
bank of bank-route-5 was built from the flow of commit a6c2721;
bank-signoff-6 signed off its router's own database with the
configuration, constraints and testbench of commit d5be227. The top of
top-route-5 has the placement and clock tree of top-route-4 (commit
f5afc44) and the stages after the tree of commit 3606e43; top-signoff-5
ran with the configuration, constraints, testbench and scripts of commit
8ee72d2, as did flat-5, targets-5, scan-5 and xcheck-5. The main line's
repair after global routing (commits 145d7bf and 733f6d8) has changed
since top-route-5 and has only been judged at global route (top-route-6t),
so the main line no longer rebuilds top-route-5 exactly. The function
checks are from commit bcaddbc (function-3).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Keys per cycle, no row write pending | 1 | 1.00 | bank-signoff-6, top-signoff-5 (bench `+test=workload`) |
| Key to result latency | at most 12 cycles | 11 | bank-signoff-6, top-signoff-5 |
| Mutants caught, all and control | 85%, 70% | bank 100%, 80%; top 100%, 100% | bank-signoff-6, top-signoff-5 |
| Line and branch coverage | 90% | bank 100% of 89 lines and 15 branches; top 100% of 381 lines and 123 branches | function-3 |
| Equivalence and gate-level simulation | pass | pass at both levels, on the synthesized and the final netlists | bank-signoff-6, top-signoff-5 |
| Bank outline and routed cell area | 2:1, at most 65,000 um2 | 356.4 x 178.2 um, 63,510 um2; cells 2,255 um2 | bank-signoff-6 |
| Bank setup and hold, extracted | no violation | setup -79.4 ps at SS (write command to the tables' addresses); hold -13.0 ps at FF (`scan_in` to a scan input) | bank-signoff-6 |
| Bank routing, DRC and LVS | clean | 18 router markers (cap of 15 iterations; 19 after 21, bank-route-6); deck clean on the windows it ran; 4 LVS shorts | bank-signoff-6 |
| Bank static IR drop at SS | 0.8% | 0.46% on VDD, 0.45% on VSS | bank-signoff-4 |
| Bank clock at SS | skew 100 ps, port registers within 42 ps | port registers 48.7 ps from the mean (6 of 703 over); clock pin slew 129 ps at TT on one pin against 60 | bank-signoff-6 |
| Top setup and hold, extracted, bank views | no violation | setup -39.2 ps at SS (the write data broadcast; -120.5 ps in top-signoff-4); func hold met at SS, -25.9 ps at FF (`scan_in` to a bank pin); shift hold -93.7 ps at SS (`axi_wdata` to the AXI row words) | top-signoff-5 |
| Top routing, DRC and LVS | clean | router: no violation after 7 iterations (6,387, 1,626, 1,262, 33, 8, 8, 0); routing check clean; deck clean (258 rules); LVS clean | top-route-5, top-signoff-5 |
| Top static IR drop at SS, bump map | 1.2% | 0.78% on VDD, 0.68% on VSS, 0.15% and 0.22% on the sensor's rails | top-signoff-5 |
| Top die and routed cell area | at most 300,000 um2 | 788.94 x 370.44 um, 292,255 um2; spine cells 2,178 um2 | top-signoff-5 |
| Top clock and slew | port registers within 42 ps; clock pin slew 60 ps at TT; 320 ps slew | port registers 115.0 ps from the mean; clock pin slew 165 ps at TT on 7 pins; 43 pins over the slew limit at SS, worst 534 ps | top-signoff-5 |
| Flat timing, both levels, extracted | no violation | func setup -103.1 ps at SS (the write data into `u_bank_sw`), hold met at SS and TT, -14.7 ps at FF; shift setup +70.0 ps, hold -137.1 ps at SS | flat-5 |
| Insertion delay, skew, flat at SS | 595 ps, 100 ps | 627.4 ps, 210.4 ps | flat-5 |
| Bank port budgets, four placements | 520 ps in, 560 ps out | inputs 575 to 728 ps; outputs 513 to 531 ps (629 to 662 ps in flat-4) | flat-5 |
| Sensor pins, setup and hold | no violation | met at SS, TT and FF; hold +12.4 ps at FF (-22.8 ps in flat-4) | flat-5 |
| SLVT share, channels, M6 over the columns, sensor halo | as in the plan | all passed | targets-5 |
| Scan chains | 4 per bank, 4 in the spine | all 20 of the top and the 4 of the bank shifted through the routed netlists | scan-5 |
| Four-state reset simulation | no control output unknown | none, on the routed netlists of both levels (RTL: xcheck-3) | xcheck-5 |

## What is open

Every miss of the sign-off command stands in `signoff/pending` with its
figure, and the project's own checks have keys without a colon there.

- Top setup. -39.2 ps at SS on the write data broadcast to the south-west
  bank (flat: -103.1 ps into the bank's write data register). The bank
  input budgets read 575 to 728 ps against 520 ps. The flow's own view at
  global route was -23.7 ps; the main line now repairs setup again at the
  slow corner alone after global routing, which reached -13.8 ps on this
  tree (top-route-6t) but has not been routed.
- Top hold. In shift, -93.7 ps at SS from the AXI input ports to the AXI
  row words' data pins, which the shift hold stage leaves to the
  functional repair, and a removal miss of 34 to 54 ps on the AXI reset
  port synchronizer. In func, -25.9 ps at FF from `scan_in` to a bank's
  scan input pin.
- Bank timing. Setup misses by 79 ps from the write command registers to
  the tables' address pins. Three RVT hold buffers on the command's stem
  hold 45 ps more than their endpoint needs at FF in sign-off's view and
  cost about 110 ps on that path. A 75 ps setup margin in the repair did
  not help (bank-route-7t). The post-route ECO's check still times both
  corners in one session and makes no swap.
- Bank routing. 18 markers at the router's cap of 15 iterations, 19 after
  21 (bank-route-6), and one site of cell padding left the global route
  congested (bank-route-8t). The markers sit where repair buffers crowd
  the channels beside the SRAMs' pin edges.
- Clock tree. Flat insertion 627 ps against 595 ps and skew 210 ps
  against 100 ps (flat-5). Port registers stand up to 49 ps (bank) and
  115 ps (top) from their mean, and 7 clock pins of the top's write valid
  registers see 165 ps of slew at TT.
- Slew. 43 pins over the limit at the top (worst 534 ps, on 200 um nets
  from the spine's south end) and 40 in the bank (worst 404 ps), on data
  nets. The main line now repairs slew again in the slow corner's session
  after global routing, which cleared the top's in top-route-6t.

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
bank's detailed route takes about two hours, the top's between two and a
quarter and two and three quarters, and the top's sign-off run about an
hour (top-signoff-5 took 62 minutes on 9 workers).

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
| `make bank-route-eco`, `make top-route-eco`, `make bank-route-eco-bad` | Post-route ECO by threshold-voltage swaps on the routed database, one corner a session on the extracted wires, kept only if fresh sessions of both corners time them better; and its check keeping the router's database against a list of slowing swaps |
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
