Release 1.2: gate copies at their register clusters, and an ECO that routes what it changed
===========================================================================================

This run built the block with ``make signoff`` in a clean clone of the
repository, with an empty ``build/`` folder and a link to the locked files
beside it, on 8 threads. The function does not change: the RTL, the
testbench and its cases are those of release 1.1. Figures that rest on the
SRAMs' typical-only view are estimates.

The clone started at commit f02cc01 (the new clock tree). Synthesis to the
filled database ran on the sources of f02cc01, which are identical in the
release commit for every one of those stages. Commits ef766fa, 6ea370e,
b7fbe30 and eb4d923 changed only the ECO stage, its proof and the
documents, and were pulled into the clone before the ECO stage ran, the last
two after the ECO stage had stopped twice (below). Commit 2d7cb31 added a
second ECO pass, and 91bb400 took it back after it had been tried. The ECO
stage, the views, the sign-off command and the project's checks ran on the
sources of 91bb400, which is the release commit for every stage's inputs.
``make signoff`` ended with ``make signoff: FAIL in signoff-run
clock-report``.

What changed
------------

- Clock tree (``flow/cts.tcl``, ``runs/clock_copies.rst``). Every clock gate
  has one copy per cluster of its registers (3,501 copies of 449 gates), cut
  at an estimated 35 fF, an sdlclkp_2 below 20 fF. Ungated registers get a
  clkbuf_4 per cluster. The taps are loaded by input capacitance, and below
  every tap and the ``fab_clk`` port the stage builds two levels of
  clkbuf_16 itself. Trunk and H-tree stages are 700 um long, one stage a
  level.
- ECO (``flow/eco.tcl``, ``runs/eco_incremental.rst``). No ``pin_access``
  before the incremental global route, so the routed wires stay. Each step
  reroutes the nets that it changed and lists every other net that moved.
  A slow clock net behind an sdlclkp_2 or a clkbuf leaf buffer is upsized
  before it is split.
- Clock report. The insertion budget is 4.0 ns at ss, derived in
  ``doc/clocking.rst``. The report also compares the two trees' means in
  shift mode and prints the worst clock-pin slew of each mode and corner.

Clock tree
----------

The tree stage of this run repeated trial ``cts_t6`` of
``runs/clock_copies.rst`` exactly, since it read the same placed database:

.. code-block:: text

   cts: 449 clock gates, 3501 copies added, registers per copy (count:copies) 1:310 2:978 3:1060 4:711 5:418 6:241 7:148 8:76 9:7 10:1
   cts: trunk of 4 inverters over 1403 um to (1418.5, 945.7)
   cts: 16 taps, 16 5 50 426 3 15 367 218 123 457 15 343 743 489 437 378 top sinks each, ...
   cts: 118 region buffers and 504 cluster buffers below the taps and the fab_clk port
   cts:   one_gate   13456  3.594 = 1.495 + 1.197 + 0.369 + 0.533  4.284 = 1.486 + 1.410 + 0.455 + 0.933
   cts:   ungated      345  3.353 = 1.495 + 1.147 + 0.000 + 0.712  4.099 = 1.486 + 1.392 + 0.000 + 1.221
   cts: balancing pass 8 to 4.284 ns, 5 delay chains, core_clk from 3.984 to 4.324 ns (mean 4.121), fab_clk from 3.839 to 4.034 ns

The top of the tree, from the clock pin to the taps, took 2.64 to 2.91 ns at
ss on the global-route estimate (run ``release_1_1``: 2.70 to 2.94 ns): the
trunk's four inverters 1.49 ns, of which 0.27 ns is the port's buf_2 driving
the first clkinv_16, and the H-tree's four levels 1.15 to 1.41 ns. The
heavier taps drive more region buffers and reach them later, which is most
of the H-tree's spread.

.. image:: release_1_2_clock.png
   :width: 100%

The picture (``make picture-clock``, from ``5_cts``) colours each clock net
by the level of the cells that it feeds and marks every clock gate (black)
and gate copy (cross).

ECO
---

The ECO ran twice: the stage of the first pass, and a second pass on its
database (``make eco_final``), added after the first pass ended with a setup
and slew miss on its own extraction.

.. code-block:: text

   eco: after round 0, setup -0.248 ns, hold 0.062 ns, 25 slew and 0 capacitance violations, 0 antenna nets, 1 clock nets with slow register pins
   eco: u_config_regs/channel\[31\].word_gate.gate_cell upsized from sky130_fd_sc_hd__sdlclkp_2 to sky130_fd_sc_hd__sdlclkp_4 for u_config_regs/channel\[31\].word_clk
   eco: 1, 803 changed nets to reroute
   [ERROR DRT-1231] Pin u_config_regs/channel\[23\].word\[18\]$_DFF_PN0_/RESET_B does not have access point
   eco: 45 nets around u_config_regs/channel\[23\].word\[18\]$_DFF_PN0_/RESET_B rerouted, since the pin lost its access point
   [ERROR DRT-1231] Pin u_segmenter/channel_state.channel\[10\].control\[9\]$_DFF_PN0_/RESET_B does not have access point
   eco: 1, DRT-1231 again after the retry, so the whole design is routed again
   eco: 1 routed in 3217 s, 803 nets rerouted, 62676 of 103693 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: 1_antenna_1 routed in 640 s, 119 nets rerouted, 102930 of 103578 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 1, setup 0.012 ns, hold 0.059 ns, 13 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: 2, 182 changed nets to reroute
   eco: 2 routed in 478 s, 182 nets rerouted, 104045 of 104219 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 2, setup -0.018 ns, hold 0.059 ns, 5 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: stage took 104.0 minutes before the timing report

The stage ran three times on the filled database before it finished. The
first time (commit ef766fa), its round 1 upsized the slow clock net's
sdlclkp_2 with ``replace_cell``, and the ``repair_design`` that followed
stopped with ``EST-0104``; commit b7fbe30 resizes slow clock drivers after
the timing repair. The second time, round 1's repair changed 803 nets,
among them reset nets that ``repair_design`` rebuffered, and their reset
pins (RESET_B of dfrtp flops in the configuration registers and the
segmenter's channel state) had no access point among the held wires, twice,
on different pins. The stage then rerouted only the pin's own net, and its
third attempt ended after 64 iterations with 4,525 shorts against held
wires. Commit eb4d923 frees the nets of the cells around such a pin once,
stops an incremental route after 20 iterations, and otherwise routes the
whole design again. In the third run, shown above, round 1 went to the full
route (54 minutes with the two failed attempts). Every later route was
incremental and clean: the three antenna passes (119, 8 and 1 nets, 190
diodes in all) and the second round (182 nets, 287 violations in the 0th
iteration, none after the 2nd).

The ECO stage took 1 hour 44 minutes before its timing report, against
1 hour 46 minutes in run ``release_1_1``, because of the full route in
round 1. Without it, the round would have taken about 10 minutes, as the
second round did. The only slow clock net was mended by upsizing its gate
copy; no split buffer was inserted (``release_1_1``: 69).

A second ECO pass on this database (``make eco_final``, commit 2d7cb31)
was tried for the last 0.018 ns and the five slew pins. Its repair changed
6 nets, but its incremental route stopped twice with ``DRT-1231`` on
RESET_B pins of nets that it had not touched
(``u_segmenter/channel_state.channel[10].control[9]`` and
``gen_engine[0].u_engine/solver.prepare_q``) and went to a full route, which
would not have ended within the session. It was stopped, and commit 91bb400
takes it back, so the views read the first pass's database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Hold WNS (fast)
     - Utilization
     - Instances
   * - ``4_3_dplace``
     - +0.972 ns
     - -0.316 ns
     - -0.090 ns
     - 45.95%
     - 145,754
   * - ``5_cts``
     - +0.403 ns
     - +0.370 ns
     - +0.059 ns
     - 47.89%
     - 151,420
   * - ``6_1_groute``, overflow 0
     - +0.012 ns
     - +0.221 ns
     - +0.069 ns
     - 48.43%
     - 157,101
   * - ``6_2_droute``, 0 DRC, 0 antenna nets
     - +0.018 ns
     - +0.181 ns
     - +0.054 ns
     - 48.44%
     - 157,407
   * - ``6_4_eco``, on its extraction
     - -0.018 ns
     - +0.059 ns, the worse corner
     - (in the column to the left)
     - 48.48%
     - 530,356 with fill
   * - ``6_final``, extracted
     - -0.018 ns
     - +0.387 ns
     - +0.059 ns
     - 48.48%
     - 530,356 with fill

Before the tree, the hold figures are those of ideal clocks. The stage times
were 17 minutes for the tree (``release_1_1``: 25), 10 for the global route,
51 for the detailed route, 104 for the ECO and 6 for the views.

Clock arrivals, estimate and extraction
---------------------------------------

The arrivals that the tree stage balanced against, next to those of the
extracted final layout, per sink kind at ss (``runs/clock/sink_arrivals.tcl``
on ``5_cts`` with the stage's global-route estimate and on ``6_final`` with
the ss SPEF, compared by ``runs/clock/compare.py``, flow constraints with the
5% late derate):

.. code-block:: text

   kind        sinks    estimate min/mean/max   extracted min/mean/max  mean shift
   fab_clk        97    4.185   4.303   4.433    4.047   4.151   4.256      -0.152
   one_gate    13456    3.947   4.116   4.361    3.764   4.036   4.291      -0.080
   sram           12    4.108   4.169   4.237    3.878   3.914   3.961      -0.256
   ungated       345    3.998   4.137   4.335    3.808   3.995   4.231      -0.143
   compare: core_clk estimate spread 0.414 ns (3.947 to 4.361)
   compare: core_clk extracted spread 0.527 ns (3.764 to 4.291)

The extraction moved every kind earlier, the SRAM pins most (-0.256 ns),
as in ``release_1_1`` (-0.350 ns). Behind 0.3 to 0.85 ns of delay chains
each, the SRAM buffers lose what the estimate adds between abutting chain
cells, and the 10% chain correction of the stage does not cover it here.
The gate copies moved least (-0.080 ns). The spread grew from 0.414 to
0.527 ns.

Clock network cells
-------------------

``runs/clock/tree_cells.tcl`` on the final databases:

.. code-block:: text

   release_1_1 6_final                                release_1_2 6_final
   ECO split buffer           69 cells     949.7 um2  -
   SRAM clock buffer          12 cells     165.2 um2  12 cells     165.2 um2
   clock gate                449 cells    8988.6 um2  449 cells    9636.7 um2
   clock gate copy             -                      3501 cells  74671.6 um2
   delay chain              1271 cells    6635.1 um2  920 cells    4642.0 um2
   leaf buffer, ungated        -                      137 cells    1028.5 um2
   tap tree                 2458 cells   56797.0 um2  691 cells   15910.3 um2
   trunk and H-tree           40 cells    1201.2 um2  34 cells     1021.0 um2
   clock tree, all          4299 cells   74736.7 um2  5744 cells 107075.2 um2
   hold buffers             1583 cells   15855.2 um2  377 cells    3788.6 um2

The delay chains fell from 1,362 to 978 (920 cells), and the hold buffers
from 1,583 to 377, since the sinks now arrive within 0.4 ns of each other in
place of 0.75 ns.

Sign-off
--------

The command's verdict, with ``--record``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    10 of 10 items passed, 235 s
   PASS  placement    4 of 4 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  grid         7 of 7 items passed, 459 s
   PASS  antenna      1 of 1 items passed, 567 s
   PASS  parasitics   3 of 3 items passed, 572 s
   FAIL  electrical   17 of 19 items passed, 575 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst place15893/A 0.7765 ns (at most 0.75), u_scheduler/_2962_/A 0.7571 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 5 pins over; worst place15893/A 0.7765 ns (at most 0.75), u_scheduler/_2962_/A 0.7571 ns (at most 0.75)
   PASS  corners      12 of 12 items passed, 581 s
   PASS  gatesim      20 of 20 items passed, 613 s
   FAIL  slack        47 of 48 items passed, 619 s
           fail setup/func/ss_100C_1v60: -0.020542 ns (at least 0), gen_engine[0].u_engine/lane_b.read_select[26]$_SDFF_PN0_/Q to gen_engine[0].u_engine/solver.seed[10]$_DFF_P_/D; 2 of 31990 endpoints miss, by 0.02308 ns in all
   PASS  power        4 of 4 items passed, 629 s
   PASS  macros       11 of 11 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  clocks       13 of 13 items passed, 816 s
   PASS  exceptions   3 of 3 items passed, 816 s
   PASS  sdc          23 of 23 items passed, 817 s
   PASS  constrained  19 of 19 items passed, 817 s
   PASS  rtl          7 of 7 items passed, 973 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  routing      6 of 6 items passed, 1000 s
   PASS  lvs          11 of 11 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL flagstaff_hf (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the project with the locked files this time. The
equivalence and RTL checks took the 3,501 cloned gates as enables. Items of
note:

.. code-block:: text

   clocks slew/func/tt_025C_1v80 pass 129.35 ps (at most 150), u_config_regs/channel[13].word[23]$_DFF_PN0_/CLK; 0 of 13898 pins over
   clocks port_skew/func/ss_100C_1v60/core_clk pass 0.13071 ns (at most 0.5)
   clocks port_skew/shift/ss_100C_1v60/shift_clk pass 0.19916 ns (at most 1.2)
   slack hold/func/ss_100C_1v60 0.387 ns, hold/func/ff_n40C_1v95 0.059 ns
   ir drop/VPWR pass 0.13217 %, drop/VGND pass 0.13178 % (at most 3)
   power total pass 126.4 mW on the run test=workload, mode func, corner tt_025C_1v80
   lvs top/flagstaff_hf pass compared 530356 instances, 104868 nets and 199 ports
   goals die_width_um 2837.1, die_height_um 1891.4, die_area_um2 5.3661e+06

Both failures come from the ECO's second round. Its repair found 73 slew
violations on the extraction of round 1 and no setup violation (+0.012 ns),
and the reroute of its 182 nets moved the wires that it had timed: setup
fell to -0.018 ns on the stage's own extraction (-0.021 ns in sign-off) and
5 pins ended 7 to 27 ps over the slew limit. The setup paths are the
solver's operand selects again, with 11.25 ns of logic (10.94 ns in
``release_1_1``).

Clock report
------------

``make signoff`` then ran the project's checks. The clock report:

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.502 ns over 13825 clock pins, from 3.585 ns at u_region_store/bank[2].wrapper.address_q[2]$_DFF_P_/CLK to 4.087 ns at gen_engine[0].u_engine/lane_a.slot[26].value[16]$_DFF_P_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 4.087 ns, mean 3.843 ns (budget 4.0)
   PASS skew func ss_100C_1v60 fab_clk: 0.200 ns over 97 clock pins (limit 0.200)
   FAIL insertion func ss_100C_1v60 fab_clk: 4.054 ns, mean 3.954 ns (budget 4.0)
   PASS port registers func ss_100C_1v60 core_clk: 106 within 0.131 ns of the mean 3.843 ns (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.100 ns of the mean 3.954 ns (limit 0.300)
   INFO clock-pin slew func ss_100C_1v60: worst 0.222 ns of 13922 register and macro clock pins
   FAIL skew func tt_025C_1v80 core_clk: 0.288 ns over 13825 clock pins (limit 0.200)
   PASS skew func ff_n40C_1v95 core_clk: 0.181 ns over 13825 clock pins (limit 0.200)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.502 ns over 13922 clock pins (limit 0.200)
   FAIL insertion shift ss_100C_1v60 shift_clk: 4.087 ns, mean 3.844 ns (budget 4.0)
   PASS tree offset shift ss_100C_1v60: fab_clk tree mean 3.954 ns against core_clk tree mean 3.843 ns, 0.111 ns apart (limit 0.200)
   PASS port registers shift ss_100C_1v60 shift_clk: 229 within 0.202 ns of the mean 3.844 ns (limit 0.300)
   clock_report: 7 items failed

The earliest sink is an SRAM address register whose copy drives few loads,
and the latest an engine lane slot behind a heavy tap. Insertion per corner,
from the report's latencies with the sign-off's buf_2 on each clock pin and
the 5% derate:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk mean, latest
     - fab_clk mean, latest
   * - ss_100C_1v60
     - 3.843, 4.087 ns
     - 3.954, 4.054 ns
   * - tt_025C_1v80
     - 2.192, 2.326 ns
     - 2.157, 2.202 ns
   * - ff_n40C_1v95
     - 1.472, 1.558 ns
     - 1.431, 1.456 ns

The other project checks passed, and each bad-input check failed as it
must:

.. code-block:: text

   utilization: 48.48% of the core in cells, taps and macros (45% at the start, after scan replacement and taps)
   scan: PASS, 8 chains shift 1801 bits each
   xprop: PASS, 11 control outputs known from reset on
   audit: .../6_final.odb: 530356 instances of 134 cells, 6 macros, 0 disallowed
   check-audit-fails: PASS, the audit rejected tests/cases/audit_bad.v
   check-scan-sim-fails: PASS, the shift simulation rejected the broken chain
   check-xprop-fails: PASS, the four-state simulation rejected the missing reset
   make signoff: FAIL in signoff-run clock-report

The shift-mode tree offset is a new item of the clock report. It failed on
the final layout of run ``release_1_1`` (0.350 ns apart against 200 ps) and
passes here.

Worst paths
-----------

Five worst paths at ss for setup and at ss and ff for hold, from the sign-off
command's reports (``runs/worst_paths.py`` on its timing folder). The shift
mode's hold paths are those of the functional mode, and its setup paths the
reset's maximum delay (+6.17 ns at ss).

.. code-block:: text

   func ss setup
     -0.021  gen_engine[0].u_engine/lane_b.read_select[26] -> gen_engine[0].u_engine/solver.seed[10]  launch 3.991, data 11.249, capture 16.070
     -0.003  gen_engine[0].u_engine/lane_b.read_select[26] -> gen_engine[0].u_engine/solver.seed[8]   launch 3.991, data 11.180, capture 16.070
     +0.019  gen_engine[0].u_engine/lane_b.read_select[26] -> gen_engine[0].u_engine/solver.seed[9]   launch 3.991, data 11.300, capture 16.070
     +0.089  gen_engine[0].u_engine/lane_b.read_select[26] -> gen_engine[0].u_engine/solver.cube[1]   launch 3.991, data 11.257, capture 16.096
     +0.141  gen_engine[0].u_engine/lane_b.read_select[26] -> gen_engine[0].u_engine/solver.seed[7]   launch 3.991, data 11.155, capture 16.083
   func ss hold
     +0.387  u_scheduler/ready_seeds[40] -> gen_engine[1].u_engine/control.next_center[10]      launch 3.492, data 0.636, capture 4.093
     +0.390  u_scheduler/queue_entry[16].value[0] -> u_scheduler/queue_entry[17].value[16]      launch 3.486, data 0.607, capture 4.045
     +0.415  scan_in[1] -> u_seeder/next_first[1]                                              launch 3.654, data 0.612, capture 4.053
     +0.415  gen_engine[1].u_engine/workspace.write_n_q -> gen_engine[1].u_engine/workspace.workspace.macro  launch 3.460, data 0.653, capture 3.946
     +0.416  scan_in[0] -> u_region_store/bank[0].wrapper.capture_q[0]                         launch 3.654, data 0.399, capture 3.901
   func ff hold
     +0.059  u_scheduler/ready_seeds[40] -> gen_engine[1].u_engine/control.next_center[10]      launch 1.339, data 0.209, capture 1.559
     +0.063  gen_engine[1].u_engine/solver.b_target_q[2] -> gen_engine[1].u_engine/solver.b_target_q[0]  launch 1.348, data 0.196, capture 1.556
     +0.067  u_segmenter/channel_state.channel[28].start[10] -> u_segmenter/channel_state.channel[21].start[0]  launch 1.366, data 0.195, capture 1.552
     +0.068  u_scheduler/queue_entry[16].value[0] -> u_scheduler/queue_entry[17].value[16]      launch 1.354, data 0.195, capture 1.538
     +0.070  gen_engine[1].u_engine/control.channel[0] -> gen_engine[0].u_engine/control.channel[1]  launch 1.372, data 0.193, capture 1.571

In the worst setup path the launch and the capture clock now arrive
together (release 1.1: capture 0.75 ns before launch), and the path misses
on its 11.25 ns of logic alone. The hold paths at ss have 0.39 ns, since the
sinks arrive closer together; at ff they are held by the tree stage's and
the ECO's hold margins.

Power
-----

The sign-off command reads 126.4 mW at tt on the workload, against 107.1 mW
in ``release_1_1``. The flow's report on the same activity
(``make clock-power``, ``runs/clock/clock_power.tcl``) splits its cell
power as below; the command's total adds the 42 mW that the configuration
states for the SRAMs in place of their Liberty figure.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             7.76e-03   8.35e-04   1.38e-07   8.59e-03  10.2%
   Combinational          4.08e-03   1.10e-02   2.67e-07   1.51e-02  17.9%
   Clock                  2.15e-02   1.53e-02   6.53e-08   3.68e-02  43.6%
   Macro                  2.38e-02   0.00e+00   8.99e-05   2.39e-02  28.3%
   Total                  5.72e-02   2.71e-02   9.04e-05   8.44e-02 100.0%

The clock network takes 36.8 mW against 17.7 mW in ``release_1_1`` (27.1%
of that run's 65.1 mW). Each of the 3,950 gates and copies toggles its
clock input every cycle, and the copies' inputs and the tap trees to them
add wire that the few large gates did not have.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``release_1_1``
     - ``release_1_2``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: slack, electrical; 27 checks pass
   * - Setup WNS, ss
     - +0.057 ns
     - -0.021 ns
   * - Hold WNS, ss and ff, both modes
     - +0.303 and +0.052 ns
     - +0.387 and +0.059 ns
   * - core_clk skew, ss, tt, ff (clock report)
     - 0.746, 0.407, 0.255 ns
     - 0.502, 0.288, 0.181 ns
   * - core_clk insertion at ss, latest and mean
     - 5.890 and 5.476 ns
     - 4.087 and 3.843 ns
   * - Shift-mode port registers from their mean, ss
     - 0.484 ns
     - 0.202 ns
   * - Clock-pin slew, tt (sign-off)
     - 146.44 ps
     - 129.35 ps
   * - Delay chains
     - 1,362
     - 978
   * - Clock tree cells and area
     - 4,299 cells, 74,737 um2
     - 5,744 cells, 107,075 um2
   * - ECO split buffers
     - 69
     - 0 (one gate copy upsized)
   * - Hold buffers
     - 1,583
     - 377
   * - Electrical, worst slew at ss
     - 0 pins over, 0.5945 ns
     - 5 pins over, 0.7765 ns
   * - IR drop
     - 0.132% per rail
     - 0.132% per rail
   * - Power, tt, workload; clock network in the flow's report
     - 107.1 mW; 17.7 mW
     - 126.4 mW; 36.8 mW
   * - Utilization, final
     - 47.82%
     - 48.48%
   * - ECO stage time
     - 1 h 46 min, whole design routed in both rounds
     - 1 h 44 min, whole design routed in round 1, incremental after it

Build incidents
---------------

While the first ECO attempt ran, ``make picture-clock THREADS=4`` was
started in the release clone to draw the tree. The thread count is part of
every stage's command, so make took the floorplan and scan stages for
changed, ran them again with 4 threads and began global placement, which
deletes its database first; it was stopped within two minutes. The
floorplan, scan and global placement stages were then run again with the
release's 8 threads (``make floorplan scan place_global``), which gave back
their stamps and the same figures (``4_1_gplace`` setup +1.039 ns, hold
-0.313 and -0.089 ns, 145,480 instances, as before), and every later stage
stayed up to date. The clock picture was drawn from a DEF written outside
the build folder instead.

What is left
------------

- Setup at ss (-0.021 ns) and slew on 5 pins, both from the ECO's second
  round, are in ``signoff/pending``. The ECO's setup repair works with no
  margin, and its last reroute moves what it timed. A setup margin for the
  repair and a third round would close them, but every fresh ECO session on
  this database meets ``DRT-1231`` on reset pins and routes in full (about
  an hour a round).
- ``DRT-1231``: the reset pins (RESET_B of dfrtp flops in the configuration
  registers, the segmenter and the solver) get no access point while the
  wires around them are held, also on nets that the change did not touch,
  and freeing the nets of the cells around one pin moved the error to the
  next. All three pins that failed are RESET_B of sdfrtp_2 flops, a met1
  pin of a 3.7 by 0.23 um strip with a 0.34 um stub at the cell's lower
  rail; two of the three flops stand in one column at x = 1,680.38 um
  (``channel_state.channel[10].control[9]`` and ``solver.prepare_q``).
  A small case repeats it: on the ECO database, taking the wire off the
  reset net ``net13730`` alone and routing it again in a fresh session
  stopped with ``DRT-1231`` on ``solver.prepare_q/RESET_B``, a pin of
  ``net13677``, which the case did not touch, and ``-min_access_points 8``
  stopped the same way (``runs/eco/reset_pin_case.tcl``). Which wires block
  them was not found here; the cause, a boundary of the router's workers
  across the pin rather than a wire, was found afterwards and is in
  ``runs/eco_incremental.rst``.
- The clock report's skew (0.502 ns at ss) and insertion (4.087 ns) stay
  open. The next step is where the spread sits: copies that drive one to
  three registers arrive 0.1 ns early under cluster buffers shared with
  loaded copies, the heavy taps reach their region buffers 0.2 ns late, and
  the SRAM pins behind delay chains come 0.26 ns early on the extraction.
  Grouping copies of similar load under one cluster buffer was tried at the
  tree stage and lost at the taps (``runs/clock_copies.rst``); merging
  scattered registers of one gate onto fewer copies, and balancing the taps
  by region buffer count, were not tried.
- The clock network's power doubled with the copies (17.7 to 36.8 mW in the
  flow's report).
- The hand-off views were built and are in the build folder; the view
  checks of ``runs/views/`` were not run on them.
