# Flagstaff-HF

Flagstaff-HF is the multi-peak Gaussian hit fitter of a 40-wire liquid-argon
TPC readout ASIC. It takes deconvolved samples on its west edge, cuts them
into regions per wire, fits up to three Gaussian peaks to each region on
Gauss-Newton engines, and sends one 64-bit hit record per peak to the link
framer on its east edge. A 32-bit AHB-Lite slave on the north edge holds the
thresholds, fit limits and counters. The block is one flat level,
`flagstaff_hf`, on sky130_fd_sc_hd with an approved cell list and the kit's
SRAM macros, at an 80 MHz core clock.

![Routed layout, run release_1_2b](runs/release_1_2b.png)

**Release 1.2 is signed off** (run `release_1_2b`, `runs/release_1_2b.rst`):
`make signoff` from a clean clone, with the lock compared, gave SIGNOFF PASS
(29 checks), and every project check passed but the clock report. The release
copies each clock gate at its register clusters, and its ECO reroutes the
nets that each step changed and keeps every other wire where the router
can. The first build of release 1.2 (run `release_1_2`) missed setup by
0.021 ns and the slew limit on 5 pins, both left by its ECO; the second
changed only the ECO stage, which now repairs with a 0.05 ns setup margin
and a 30% slew margin in up to three rounds, and also reroutes, before each
route, the 120 to 123 set and reset nets whose pins cross a boundary of the
router's workers, the cause of the `DRT-1231` stops. Its
ECO took 55 minutes with every route incremental, against 1 h 44 min, and
ended at +0.033 ns of setup with no slew violation. Against release 1.1, the
clock tree improved every figure: core_clk skew 0.499 ns at ss (0.746 ns),
insertion 4.087 ns (5.890 ns), clock-pin slew 130.57 ps at tt (146.44 ps),
and 377 hold buffers (1,583). The clock report's skew target of 200 ps and
insertion budget of 4.0 ns are still missed, now also by 1 ps on the fab_clk
skew at ss; their cause is in `signoff/pending`. The gate copies cost power:
the clock network takes 36.8 mW of the flow's report against 17.7 mW, and
the command reads 126.5 mW in all against 107.1 mW.

## Releases

| Release | Commit | Record | Signed off |
|---|---|---|---|
| 1.0 | 88be698 | `runs/release_1_0.rst` | no: electrical slew on 21 pins, outline 1.2 x 0.8 um over, clock skew and insertion |
| 1.1 | 1444f50 | `runs/release_1_1.rst` | SIGNOFF PASS; the clock report's skew and insertion targets stay open |
| 1.2, first build | 91bb400 | `runs/release_1_2.rst` | no: setup 0.021 ns short at ss and 5 pins over the slew limit, left by the ECO; the clock report's skew and insertion targets stay open |
| 1.2 | d870d24 | `runs/release_1_2b.rst` | SIGNOFF PASS; the clock report's skew and insertion targets stay open |

Release 1.2 is the database that `make signoff` built in a clean clone with
a link to the locked files beside it (run `release_1_2b`): every stage's
inputs are those of commit d870d24. The clone started at 53fc259, which holds
the same sources for synthesis to fill, and took in the ECO commit 74c3b74
before the ECO stage and d870d24, which changed only `signoff/pending` and
records, before the sign-off command, as the record describes. The first
build of release 1.2 stays buildable from 91bb400, and release 1.1 from
commit 1444f50. `make views` rebuilds the GDS, LEF abstract, Liberty
models, netlist, SPEF and SDC from the checkout alone, and
`doc/integration.rst` gives what the chip team needs to take them in.

## RTL freeze

The RTL is frozen with two engines (`NUM_ENGINES` = 2, six SRAM macros). The
outline is fixed with it, and the sign-off run holds the die's area, width
and height to these figures:

| Quantity | Value |
|---|---|
| Die | 2,837.10 x 1,891.40 um (5.366 mm2) |
| Core | 2,816.58 x 1,868.64 um, from (10.12, 10.88) |
| Starting utilization | 45.13% after scan replacement and taps with the frozen RTL; 45.16% with one gate level (on the 2,838.30 x 1,892.20 um die of run `release_1_0`); 45.18% on the frozen die (run `release_1_1`) |

## Targets and measured results

Every figure is from run `release_1_2b` (commit d870d24) unless the row
names another run. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz, setup at ss 1.60 V 100 C with 5% OCV | met: +0.033 ns on the extracted layout (release 1.1: +0.057 ns; first build of 1.2: -0.021 ns) | `release_1_2b` |
| Hold | at ss and ff, in both modes | met: +0.396 ns at ss and +0.063 ns at ff in the functional and shift modes | `release_1_2b` |
| Size | about 93,000 instances with 2 engines (corrected from the original estimate of about 37,000, which was low by 2.5 times with the function unchanged) | 92,621 instances synthesized | `release_1_2b` |
| SRAM macros | six with 2 engines (corrected from seven) | six, with `NUM_ENGINES` = 2 | `release_1_2b` |
| Outline | the frozen 2,837.10 x 1,891.40 um die | met: 2,837.10 x 1,891.40 um | `release_1_2b` |
| Throughput | engines times region interval at most 1,800 cycles | 2 x 743 = 1,486 cycles | bench run `workload` |
| Three-peak 64-sample region | at most 18,000 cycles on one engine | 13,516 cycles | bench run `three_peak` |
| Starting utilization | 45% after scan replacement and taps | 45.18% (48.55% on the final layout) | `release_1_2b` |
| Clock tree | skew under 200 ps and insertion at most 4.0 ns at ss, port registers within 300 ps | missed: core_clk 0.499 ns skew and 4.087 ns insertion (release 1.1: 0.746 and 5.890 ns), fab_clk 0.201 ns skew (1 ps over) and 4.052 ns insertion; met for the port registers in the functional mode (core_clk 0.116 ns, fab_clk 0.100 ns) and in the shift mode (0.207 ns, release 1.1: 0.484 ns), with the fab_clk tree 0.114 ns from the core_clk tree | `release_1_2b` |
| Clock-pin slew | under 150 ps at tt | 130.57 ps | `release_1_2b` |
| Electrical | slew, capacitance and fanout limits | met: no pin over, worst slew 0.525 ns at ss (first build of 1.2: 5 pins over, 0.7765 ns) | `release_1_2b` |
| Approved cells | no other cell in the routed block | 0 disallowed in the final netlist and database (530,089 instances of 138 cells) | `release_1_2b` |
| Full scan | eight chains within two flops | eight chains of 1,737 flops; every chain shifts on the final netlist | `release_1_2b` |
| Testbench | every record and counter against the model | ten runs pass on the RTL and on the final netlist; coverage 99.03% of lines, mutants 30 of 30 and 19 of 20 | `release_1_2b` |
| Static IR drop | at most 3% per rail | 0.132% on VPWR and on VGND | `release_1_2b` |
| Power | reported on the workload | 126.5 mW at tt, of which the clock network 36.8 mW in the flow's report (release 1.1: 107.1 and 17.7 mW) | `release_1_2b` |
| Signal layers | met1 to met4 | met1 to met4 | `release_1_2b` |
| DRC, LVS, antennas | clean | clean | `release_1_2b` |

## Running

The test command, which CI runs, is

    make ci

It checks the reference model and the committed test cases, runs the
sign-off tool on the sources (lock, design, the testbench's eleven runs, their
mutants and RTL coverage) beside the flow on four threads, audits the
synthesized netlist against the approved cells, and builds the design
through synthesis, floorplan, scan replacement, global placement and scan
stitching. On the stitched database it then runs the sign-off tool's early
checks (constraints, exceptions and taps in both modes), the floorplan and
scan check, and a four-state simulation of the stitched netlist. Each of the
project's own checks is also run once on a broken input, where it must fail.
A run of `.ci/run` on a clean clone of commit 8d18a39 with an empty HOME,
beside the locked files, passed in 1,664 s (28 minutes), beside the ECO
proof on 8 threads. CI aims at 20 minutes. What keeps it
longer is the flow's timing-driven global placement of 145,000 instances, about 23 minutes on 8
threads, which the flow through global placement cannot leave out.

`make views` builds the whole layout and the hand-off views: synthesis,
floorplan, scan replacement, global placement, scan stitching, detailed
placement, clock tree, global and detailed routing, fill, the ECO stage and
the final stage, which writes the database, GDS, LEF abstract, a Liberty
model for each corner, the netlist, the SPEF of each corner and an SDC for
each mode under `build/flagstaff_hf/6_final.*`. Each stage has a target of
its own (`synth` to `views`), and a stage is redone when the content of one
of its inputs changes. Every stage reads the thread count as part of its
command, so run the stages of one build folder at one `THREADS`. From a
clean checkout `make signoff` took 3 h 27 min on 8 threads (run
`release_1_2b`: 1 h 45 min to the filled database, 56 min in the ECO,
5 min for the views, 29 min for the sign-off command and 11 min for the
project's checks), most of it in global placement, detailed routing and the
ECO. `make picture-clock` draws the tree by
level with the gate copies marked, `make eco-proof` runs the ECO's scripted
proof on a filled database, and `make clock-power` gives the clock
network's share of power after a sign-off run.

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
