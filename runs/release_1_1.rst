Release 1.1: make signoff from a clean checkout, ECO in rounds
==============================================================

This run built the block with ``make signoff`` from a clean clone of the
repository, with an empty ``build/`` folder, on 8 threads. It answers the
two sign-off checks that failed in run ``release_1_0`` (slew on 21 SRAM
address pins, and the outline goals) and rounds the pin positions once per
edge. Figures that rest on the SRAMs' typical-only view are estimates.

The clone started at commit 264df6e (frozen outline, pin rounding). Commit
0af9c71 (the ECO in rounds) was pulled into it while the detailed route ran,
before the ECO stage started. After that first pass, described below,
commits 99a4da1 (split buffer sizes) and 1444f50 (two pending rows removed)
were pulled and ``make signoff`` was run again in the same clone. The stage
stamps hash the content of every input, so synthesis to fill were not run
again, and the ECO, the final stage and the sign-off run were. Every stage
from synthesis to fill ran on sources that are identical in 1444f50, so the
database is that of commit 1444f50 built from nothing.

What changed
------------

- Pins. Each list of pins along an edge starts on the track nearest its
  first position and steps whole tracks. At the re-derived outline of
  ``release_1_0`` one north pin had stood seven tracks from its neighbour
  in place of six; here all 88 north pins step 2.76 um and all 74 east pins
  2.72 um.
- ECO. Every net gets the placement estimate before the extracted
  parasitics are read, so that a net that the repair builds is timed on a
  wire. Before, a new net had no parasitics at all (``EST-0027``, wire load
  models), and the repair put a buf_1 on a 250 um address net. After the
  reroute the stage extracts the database again and repairs once more where
  a limit is broken, at most two rounds, and then measures. On the filled
  database of ``release_1_0`` the first round left no slew or capacitance
  violation on the extraction (11 slew violations before it; the old ECO had
left 21 pins over the limit), with setup +0.224 ns and
  hold +0.051 ns; the second round split one more clock net and ended clean
  (trial in a scratch folder with 7 threads, not released).
- ECO, after the first pass. The smallest clock split buffer is a clkbuf_8,
  and a slow net that a split buffer already drives gets a clkbuf_16 in
  place of a second level.

.. image:: release_1_1.png
   :width: 100%

The picture is drawn by ``runs/routed_image.py`` from the final GDS
(``make picture-routed``).

Placement and clock tree
------------------------

Synthesis to fill are those of the first pass. The engine seeding held
40.9% and 59.4% of each engine's cells in its region (``release_1_0``: 41.0%
and 58.7%), and the 192 SRAM pin registers stood beside their pins. The
outline is the frozen one, so the tree has 14 taps where ``release_1_0`` had
16. Before balancing, at ss on the global-route estimate:

.. code-block:: text

   cts: trunk of 6 inverters over 1403 um to (1418.5, 945.7)
   cts:   ungated      345  3.427 = 1.577 + 1.122 + 0.000 + 0.728  4.082 = 1.577 + 1.249 + 0.000 + 1.256
   cts:   sram          12  3.612 = 1.577 + 1.127 + 0.000 + 0.908  4.712 = 1.568 + 1.308 + 0.000 + 1.835
   cts:   one_gate   13456  4.280 = 1.568 + 1.363 + 0.331 + 1.017  5.963 = 1.568 + 1.308 + 0.440 + 2.647
   cts:   fab_clk       97  1.535 = 0.000 + 0.000 + 0.000 + 1.535  1.690 = 0.000 + 0.000 + 0.361 + 1.329

The late end is again the leaf trees under the largest gates (2.65 ns).
Eleven balancing passes put in 1,362 delay chains and ended with core_clk
from 5.710 to 6.086 ns on the stage's corrected arrivals. The repair after
the tree found 1,537 hold endpoints on the global-route estimate and
inserted 10 hold buffers (``release_1_0``: 0; ``routed_1``: 2,384).

The arrivals that the stage balanced against, next to those of the extracted
final layout, per sink kind at ss (``runs/clock/sink_arrivals.tcl`` on
``5_cts`` with the stage's global-route estimate and on ``6_final`` with the
ss SPEF, compared by ``runs/clock/compare.py``, flow constraints with the 5%
late derate):

.. code-block:: text

   kind        sinks    estimate min/mean/max   extracted min/mean/max  mean shift
   fab_clk        97    6.201   6.253   6.381    6.065   6.116   6.260      -0.136
   one_gate    13456    5.663   5.913   6.183    5.433   5.748   6.185      -0.165
   sram           12    5.930   6.011   6.102    5.524   5.662   5.759      -0.350
   ungated       345    6.002   6.104   6.322    5.646   5.833   6.125      -0.270
   compare: core_clk estimate spread 0.660 ns (5.663 to 6.322)
   compare: core_clk extracted spread 0.752 ns (5.433 to 6.185)

As in ``release_1_0`` (shifts -0.11 to -0.38 ns), the sinks behind the
longest delay chains, the SRAM pins and the ungated registers, come 0.27 to
0.35 ns early on the extracted wires. The extracted spread fell from 0.971 to
0.752 ns; the ECO's split buffers (69 in this pass) sit between the two
figures.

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
     - Finished
   * - ``4_1_gplace``
     - +1.039 ns
     - -0.313 ns
     - -0.089 ns
     - 45.91%
     - 145,480
     - 21:24
   * - ``4_3_dplace``
     - +0.972 ns
     - -0.316 ns
     - -0.090 ns
     - 45.95%
     - 145,754
     - 21:27
   * - ``5_cts``
     - +0.236 ns
     - +0.299 ns
     - +0.013 ns
     - 47.46%
     - 150,960
     - 21:52
   * - ``6_1_groute``, overflow 0
     - +0.029 ns
     - +0.283 ns
     - +0.012 ns
     - 47.75%
     - 154,732
     - 21:57
   * - ``6_2_droute``, 0 DRC, 1 antenna net
     - +0.040 ns
     - +0.269 ns
     - +0.013 ns
     - 47.76%
     - 155,031
     - 22:41
   * - ``6_4_eco``, two rounds, on its extraction
     - +0.060 ns
     - +0.052 ns, the worse corner
     - (in the column to the left)
     - 47.82%
     - 532,199 with fill
     - 02:53
   * - ``6_final``, extracted
     - +0.060 ns
     - +0.304 ns
     - +0.052 ns
     - 47.82%
     - 532,199 with fill
     - 02:58

Before the tree, the hold figures are those of ideal clocks. The ECO's
rows are on its own extraction, the final row on the final stage's.

First pass
----------

This pass is listed as run ``release_1_1_pass1`` in the runs table. With
commit 0af9c71 the ECO read, on the extracted filled database:

.. code-block:: text

   eco: after round 0, setup -0.201 ns, hold 0.009 ns, 8 slew and 0 capacitance violations, 1 antenna nets, 16 clock nets with slow register pins
   eco: 16 clock nets split by 61 buffers
   [INFO RSZ-0039] Resized 253 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 820 nets to reroute
   eco: after round 1, setup 0.047 ns, hold 0.050 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 3 clock nets with slow register pins
   eco: 3 clock nets split by 9 buffers
   eco: 144 nets to reroute
   eco: after round 2, setup 0.034 ns, hold 0.050 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 2 clock nets with slow register pins
   eco: violations remain after 2 rounds

The ECO took 1 hour 41 minutes, the router again routing the whole design
in each round after ``pin_access``. The sign-off run on that database:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row flagstaff_hf:electrical:slew/*: remove the row
   PASS  slack        48 of 48 items passed
   FAIL  clocks       11 of 13 items passed
           fail slew/func/tt_025C_1v80: 154.09 ps (at most 150), u_config_regs/channel[20].word[19]$_DFF_PN0_/CLK; 5 of 13898 pins over
   PASS  drc          3 of 3 items passed
   FAIL  goals        10 of 11 items passed
           fail pending/die_*: nothing fails under the pending row flagstaff_hf:goals:die_*: remove the row
   SIGNOFF FAIL flagstaff_hf (not signed off): 25 passed; failed: clocks, electrical, goals

Slew, capacitance and fanout passed at every corner, and the die met the
frozen outline, so both pending rows went. The five slow clock pins sat
behind ``eco_clock_split_65``, a clkbuf_4 that the second round had put in
front of six configuration registers over 78 by 79 um: 0.264 ns at ss and
154 ps at tt, with a 0.048 ns edge at its input. Every other split buffer
stayed under 0.21 ns at ss. The second round found that net slow again, but
no round was left to mend it. Commit 99a4da1 makes the clkbuf_8 the
smallest split buffer and resizes a split buffer that is still slow, and the
ECO was run again from the same filled database.

Second pass
-----------

With commit 99a4da1 the ECO read the same filled database and gave, from
01:07 to 02:53 (1 hour 46 minutes):

.. code-block:: text

   eco: after round 0, setup -0.201 ns, hold 0.009 ns, 8 slew and 0 capacitance violations, 1 antenna nets, 16 clock nets with slow register pins
   eco: 16 clock nets with slow register pins, 61 split buffers inserted and 0 resized
   [INFO RSZ-0039] Resized 253 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 818 nets to reroute
   [INFO GRT-0015] Inserted 163 diodes.
   eco: after round 1, setup -0.054 ns, hold 0.051 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 2 clock nets with slow register pins
   eco: 2 clock nets with slow register pins, 8 split buffers inserted and 0 resized
   [INFO RSZ-0039] Resized 37 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 12 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 136 nets to reroute
   [INFO GRT-0015] Inserted 101 diodes.
   eco: after round 2, setup 0.060 ns, hold 0.052 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 1 clock nets with slow register pins
   eco: violations remain after 2 rounds

The larger split buffers moved clock arrivals, and the first round ended
0.054 ns short of setup on the extraction; the second round's setup repair
resized one cell and left +0.060 ns. One clock net still had a pin over the
ECO's own 0.23 ns margin at ss; at tt it stayed under the limit (146.44 ps).

Sign-off
--------

The command's verdict, with ``--record`` (repeated lines of the other modes
and corners left out):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    10 of 10 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  gatesim      20 of 20 items passed, 324 s
   PASS  macros       11 of 11 items passed, 513 s
   PASS  parasitics   3 of 3 items passed, 517 s
   PASS  electrical   19 of 19 items passed, 520 s
   PASS  corners      12 of 12 items passed, 523 s
   PASS  slack        48 of 48 items passed, 525 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  placement    4 of 4 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  clocks       13 of 13 items passed, 656 s
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 656 s
   PASS  sdc          23 of 23 items passed, 656 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  rtl          7 of 7 items passed, 772 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  lvs          11 of 11 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS flagstaff_hf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which lies outside the
project's folder; ``signoff run signoff/flagstaff_hf.toml --only lock`` in the
repository passed (2 of 2 items) on the same limits. Items of note:

.. code-block:: text

   slack setup/func/ss_100C_1v60 pass 0.057423 ns, gen_engine[0].u_engine/lane_b.read_select[14]$_SDFF_PP0_/Q to gen_engine[0].u_engine/lane_a.multiplier.a_q[4]$_DFF_P_/D
   slack hold/func/ss_100C_1v60 pass 0.30345 ns
   figure hold_slack_ns 0.051669 (ff)
   clocks slew/func/tt_025C_1v80 pass 146.44 ps (at most 150), u_config_regs/channel[0].word[24]$_DFF_PN0_/CLK; 0 of 13898 pins over
   clocks port_skew/func/ss_100C_1v60/core_clk pass 0.26231 ns (at most 0.5)
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst u_region_store/bank[1].wrapper.bank.macro/addr0[5] 0.5945 ns (at most 0.75)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst u_region_store/bank[1].wrapper.bank.macro/dout0[2] 6.223 fF (at most 27.56)
   ir drop/VPWR pass 0.13217 %, drop/VGND pass 0.13178 % (at most 3)
   power total pass 107.1 mW on the run test=workload, mode func, corner tt_025C_1v80
   lvs top/flagstaff_hf pass compared 532199 instances, 103840 nets and 199 ports
   goals die_width_um 2837.1, die_height_um 1891.4, die_area_um2 5.3661e+06

Against ``release_1_0``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``release_1_0``
     - ``release_1_1``
   * - Verdict
     - SIGNOFF FAIL: electrical, goals
     - SIGNOFF PASS, 28 checks
   * - Setup WNS, ss
     - +0.227 ns
     - +0.057 ns
   * - Hold WNS, ss and ff, both modes
     - +0.150 and +0.011 ns
     - +0.303 and +0.052 ns
   * - Electrical, worst slew at ss
     - 21 pins over, 1.334 ns
     - 0 pins over, 0.5945 ns
   * - Clock-pin slew, tt
     - 144.8 ps
     - 146.44 ps
   * - Die
     - 2,838.30 x 1,892.20 um
     - 2,837.10 x 1,891.40 um, the frozen outline
   * - IR drop
     - 0.132% per rail
     - 0.132% per rail
   * - Power, tt, workload
     - 106.5 mW
     - 107.1 mW
   * - Instances with fill
     - 532,882
     - 532,199

Setup lost 0.17 ns against ``release_1_0``: the paths are the same solver
operand selects, and the tree at the frozen outline (14 taps in place of 16)
put the launching registers later against their captures.

Project checks
--------------

``make signoff`` then ran the project's checks and ended with
``make signoff: FAIL in clock-report``, the one target still open:

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.746 ns over 13825 clock pins, from 5.144 ns at scan_lockup_7_0/GATE_N to 5.890 ns at u_config_regs/channel[9].word[21]$_DFF_PN0_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 5.890 ns, mean 5.476 ns (budget 3.0)
   PASS skew func ss_100C_1v60 fab_clk: 0.186 ns over 97 clock pins (limit 0.200)
   FAIL insertion func ss_100C_1v60 fab_clk: 5.962 ns, mean 5.826 ns (budget 3.0)
   PASS port registers func ss_100C_1v60 core_clk: 106 within 0.262 ns of the mean 5.476 ns (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.136 ns of the mean 5.826 ns (limit 0.300)
   FAIL skew func tt_025C_1v80 core_clk: 0.407 ns (limit 0.200)
   FAIL skew func ff_n40C_1v95 core_clk: 0.255 ns (limit 0.200)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.818 ns over 13922 clock pins (limit 0.200)
   FAIL port registers shift ss_100C_1v60 shift_clk: 229 within 0.484 ns of the mean 5.479 ns (limit 0.300)
   clock_report: 10 items failed
   utilization: 47.82% of the core in cells, taps and macros (45% at the start, after scan replacement and taps)
   scan: PASS, 8 chains shift 1801 bits each
   xprop: PASS, 11 control outputs known from reset on
   audit: .../6_final.odb: 532199 instances of 133 cells, 6 macros, 0 disallowed
   audit: PASS
   check-audit-fails: PASS, the audit rejected tests/cases/audit_bad.v
   check-scan-sim-fails: PASS, the shift simulation rejected the broken chain
   check-xprop-fails: PASS, the four-state simulation rejected the missing reset

Against ``release_1_0`` the core_clk skew at ss fell from 0.925 to 0.746 ns
and the core_clk port registers came within 0.262 ns of their mean (0.443 ns),
which meets the 300 ps target; insertion stays near 5.9 ns and the
shift-mode tree 0.484 ns from the mean over both trees.

Worst paths
-----------

Five worst paths at ss for setup and at ss and ff for hold, per mode, from
the sign-off command's reports (``runs/worst_paths.py`` on its timing
folder):

.. code-block:: text

   func ss setup
     +0.057  gen_engine[0].u_engine/lane_b.read_select[14] -> gen_engine[0].u_engine/lane_a.multiplier.a_q[4]  launch 5.941, data 10.936, capture 17.691
     +0.077  gen_engine[0].u_engine/lane_b.read_select[16] -> gen_engine[0].u_engine/solver.seed[10]           launch 5.785, data 11.338, capture 17.763
     +0.087  gen_engine[0].u_engine/lane_b.read_select[16] -> gen_engine[0].u_engine/solver.cube[1]            launch 5.785, data 11.176, capture 17.756
     +0.090  gen_engine[0].u_engine/lane_b.read_select[16] -> gen_engine[0].u_engine/solver.seed[9]            launch 5.785, data 11.188, capture 17.763
     +0.129  gen_engine[0].u_engine/lane_b.read_select[16] -> gen_engine[0].u_engine/solver.seed[3]            launch 5.785, data 11.059, capture 17.759
   func ss hold (shift ss hold: the same five)
     +0.303  u_ahb_port/read_hold[25] -> u_config_regs/channel[6].word[10] (scan data pin)   launch 5.063, data 0.602, capture 5.882
     +0.336  u_segmenter/close_start[14] -> u_scheduler/queue_entry[7].value[23]           launch 4.944, data 0.717, capture 5.894
     +0.340  u_segmenter/close_start[4] -> u_scheduler/queue_entry[6].value[13]            launch 4.943, data 0.692, capture 5.855
     +0.346  u_segmenter/close_start[5] -> u_scheduler/queue_entry[7].value[14]            launch 4.944, data 0.729, capture 5.901
     +0.350  u_config_regs/channel[24].word[2] -> u_config_regs/channel[9].word[2]         launch 5.234, data 0.738, capture 6.123
   func ff hold (shift ff hold: the same five)
     +0.052  u_region_store/bank[0].wrapper.capture_q[23] -> u_region_store/bank[0].wrapper.write_n_q        launch 1.954, data 0.264, capture 2.280
     +0.052  gen_engine[1].u_engine/lane_b.slot[1].value[10] -> gen_engine[1].u_engine/lane_b.slot[18].value[10]  launch 1.962, data 0.198, capture 2.228
     +0.052  gen_engine[0].u_engine/lane_a.target_3[3] -> gen_engine[0].u_engine/solver.diagonal_exponent[8].value[2]  launch 1.982, data 0.225, capture 2.222
     +0.057  gen_engine[0].u_engine/lane_b.slot[20].value[8] -> gen_engine[0].u_engine/lane_b.read_select[8]  launch 2.003, data 0.204, capture 2.212
     +0.058  gen_engine[1].u_engine/lane_b.slot[23].value[8] -> gen_engine[1].u_engine/lane_b.slot[11].value[5]  launch 2.006, data 0.204, capture 2.290
   shift ss setup
     +6.185  core_rst_n -> u_config_regs/channel[27].word[9] and four more registers, the reset's 12.5 ns maximum delay

The setup paths are the solver's operand selects into the multiplier's
operand and result registers: 10.9 to 11.3 ns of logic, with the capture
clock 0.6 ns before the launching one. At ss hold is held by skew, the
capture registers sitting on late leaves; at ff the five paths are the
ECO's and the tree stage's hold margin of 0.05 ns, reached by repair. The
shift mode's setup paths are the reset's maximum delay.

What is left
------------

- Clock skew and insertion (project targets, ``scripts/clock_report.tcl``):
  0.746 ns of core_clk skew and 5.89 ns of insertion at ss, against 200 ps
  and about 3 ns; the shift-mode tree 0.484 ns from its mean against
  300 ps. This is the fourth build to miss them, and they stay in
  ``signoff/pending`` with the cause: the trunk and H-tree take 2.7 to
  2.9 ns, the leaf trees under the largest gates up to 2.65 ns, and delay
  chains balanced on the estimate come early on the extracted wires.
- The ECO still routes the whole design after ``pin_access`` in each round
  (about 50 minutes a round). Its cause was not looked into.
- The ECO stops after two rounds. In this pass one clock net ended over the
  ECO's 0.23 ns margin at ss and under the sign-off limit at tt; a third
  round was not tried.
- Setup closes with +0.057 ns, less than ``release_1_0``; the solver's
  operand-select paths set it.

