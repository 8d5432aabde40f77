# Flagstaff-HF

Flagstaff-HF is the multi-peak Gaussian hit fitter of a 40-wire liquid-argon
TPC readout ASIC. It takes deconvolved samples on its west edge, cuts them
into regions per wire, fits up to three Gaussian peaks to each region on
Gauss-Newton engines, and sends one 64-bit hit record per peak to the link
framer on its east edge. A 32-bit AHB-Lite slave on the north edge holds the
thresholds, fit limits and counters. The block is one flat level,
`flagstaff_hf`, on sky130_fd_sc_hd with an approved cell list and the kit's
SRAM macros, at an 80 MHz core clock.

![Routed layout, run release_1_0](runs/release_1_0.png)

**The design is not signed off.** Release 1.0 (run `release_1_0`,
`runs/release_1_0.rst`) was built by one `make signoff` from a clean
checkout. The sign-off command passed 26 checks there, among them setup and
hold in both modes at every corner, the clock-pin slew, the RTL comparison,
equivalence, gate-level simulation, crossings, DRC, LVS, antennas, the grid,
IR drop and power. It failed two: slew on 21 pins (two SRAM address pins of
bank 1 at 1.33 ns against 0.75 ns, behind clkbuf_1 buffers that the ECO
inserted), and the outline goals (the die came out 1.2 by 0.8 um larger than
the frozen outline, because the floorplan derived it again from the new
netlist). The project's clock report fails on skew (0.93 ns at ss against
200 ps) and insertion (5.98 ns against about 3 ns) after three attempts.
Each miss stands in `signoff/pending` with its figure and cause. Commit
8c04df2 already holds the frozen outline for the next build.

## Releases

| Release | Commit | Record | Signed off |
|---|---|---|---|
| 1.0 | 88be698 | `runs/release_1_0.rst` | no: electrical slew on 21 pins, outline 1.2 x 0.8 um over, clock skew and insertion |

Release 1.0 is the database that `make signoff` built from a clean checkout
of its commit (every stage's inputs are those of 88be698; the run started
at c657f1c and took in the ECO and SDC commits before those stages ran). `make views` rebuilds its GDS, LEF abstract, Liberty models,
netlist, SPEF and SDC from the checkout alone, and `doc/integration.rst`
gives what the chip team needs to take them in.

## RTL freeze

The RTL is frozen with two engines (`NUM_ENGINES` = 2, six SRAM macros). The
outline is fixed with it, and the sign-off run holds the die's area, width
and height to these figures:

| Quantity | Value |
|---|---|
| Die | 2,837.10 x 1,891.40 um (5.366 mm2) |
| Core | 2,816.58 x 1,868.64 um, from (10.12, 10.88) |
| Starting utilization | 45.13% after scan replacement and taps with the frozen RTL; 45.16% with one gate level (on the 2,838.30 x 1,892.20 um die of run `release_1_0`) |

## Targets and measured results

Every figure is from run `release_1_0` (commit 88be698) unless the row
names another run. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz, setup at ss 1.60 V 100 C with 5% OCV | met: +0.227 ns on the extracted layout | `release_1_0` |
| Hold | at ss and ff, in both modes | met: +0.150 ns at ss and +0.011 ns at ff in the functional and shift modes | `release_1_0` |
| Size | about 93,000 instances with 2 engines (corrected from the original estimate of about 37,000, which was low by 2.5 times with the function unchanged) | 92,621 instances synthesized | `release_1_0` |
| SRAM macros | six with 2 engines (corrected from seven) | six, with `NUM_ENGINES` = 2 | `release_1_0` |
| Outline | the frozen 2,837.10 x 1,891.40 um die | missed: 2,838.30 x 1,892.20 um; held from commit 8c04df2 on | `release_1_0` |
| Throughput | engines times region interval at most 1,800 cycles | 2 x 743 = 1,486 cycles | bench run `workload` |
| Three-peak 64-sample region | at most 18,000 cycles on one engine | 13,516 cycles | bench run `three_peak` |
| Starting utilization | 45% after scan replacement and taps | 45.16% (47.73% on the final layout) | `release_1_0` |
| Clock tree | skew under 200 ps, insertion about 3 ns at ss, port registers within 300 ps | missed: 0.925 ns skew, 5.975 ns insertion, core_clk port registers within 0.443 ns (fab_clk 0.212 ns) | `release_1_0` |
| Clock-pin slew | under 150 ps at tt | 144.8 ps | `release_1_0` |
| Electrical | slew, capacitance and fanout limits | missed: 21 pins over the 0.75 ns slew limit at ss, worst 1.334 ns | `release_1_0` |
| Approved cells | no other cell in the routed block | 0 disallowed in the final netlist and database (532,882 instances of 135 cells) | `release_1_0` |
| Full scan | eight chains within two flops | eight chains of 1,737 flops; every chain shifts on the final netlist | `release_1_0` |
| Testbench | every record and counter against the model | ten runs pass on the RTL and on the final netlist; coverage 99.03% of lines, mutants 30 of 30 and 19 of 20 | `release_1_0` |
| Static IR drop | at most 3% per rail | 0.132% on VPWR and on VGND | `release_1_0` |
| Power | reported on the workload | 106.5 mW at tt, 65.9 mW of it in the SRAMs | `release_1_0` |
| Signal layers | met1 to met4 | met1 to met4 | `release_1_0` |
| DRC, LVS, antennas | clean | clean | `release_1_0` |

## Running

The test command, which CI runs, is

    make ci

It checks the reference model and the committed test cases, runs the
sign-off tool on the sources (lock, design, the testbench's ten runs, their
mutants and RTL coverage) beside the flow on four threads, audits the
synthesized netlist against the approved cells, and builds the design
through synthesis, floorplan, scan replacement, global placement and scan
stitching. On the stitched database it then runs the sign-off tool's early
checks (constraints, exceptions and taps in both modes), the floorplan and
scan check, and a four-state simulation of the stitched netlist. Each of the
project's own checks is also run once on a broken input, where it must fail.
A run of `.ci/run` on a clean clone of commit 8c04df2 with an empty HOME
passed in 1,620 s (27 minutes), with an ECO run beside it on the same
machine (b80c6d0: 1,909 s beside a layout build). CI aims at 20 minutes. What keeps it longer is the flow's
timing-driven global placement of 145,000 instances, about 23 minutes on 8
threads, which the flow through global placement cannot leave out.

`make views` builds the whole layout and the hand-off views: synthesis,
floorplan, scan replacement, global placement, scan stitching, detailed
placement, clock tree, global and detailed routing, fill, the ECO stage and
the final stage, which writes the database, GDS, LEF abstract, a Liberty
model for each corner, the netlist, the SPEF of each corner and an SDC for
each mode under `build/flagstaff_hf/6_final.*`. Each stage has a target of
its own (`synth` to `views`), and a stage is redone when the content of one
of its inputs changes. From a clean checkout `make signoff` took 3 hours 36 minutes on 8 threads
(run `release_1_0`), most of it in global placement, the clock tree's
balancing, detailed routing and the ECO's reroute.

`make signoff` builds the layout, runs the sign-off command on it with
`--record`, and then runs the project's own checks of the final layout: the
clock report (`scripts/clock_report.tcl`), utilization, the scan shift
simulation and the four-state simulation of the final netlist, the
approved-list audit of the final netlist and database, and the runs of the
audit and of both simulations on broken inputs, which must fail. It runs
every check and fails if any of them fails. `make picture-routed` draws the
layout picture.

The project needs these tools on the machine:

- `signoff`, the installed sign-off command, which judges every check;
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys;
- Verilator, Icarus Verilog and KLayout;
- Python 3 with no extra packages, and the sky130A kit in `$PDK_ROOT`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module a file, and the wrappers |
| `tb/` | Top-level testbench and simulation models of the SRAMs |
| `model/` | Bit-accurate reference model and its accuracy test |
| `tests/` | Generated cases with their generator, unit benches |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | Synthesis settings and the OpenROAD stages |
| `scripts/` | Approved-cell script and audit, utilization, clock report, floorplan check |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration, floorplan, clocking, constraints, scan, verification, review |
| `runs/` | Table of runs, a record of each run that decided something, and the one-off view checks |
