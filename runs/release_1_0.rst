Release 1.0: make signoff from a clean checkout
===============================================

This run built the block with ``make signoff`` from a clean clone of the
repository, with an empty ``build/`` folder, on 8 threads. It is the first
build of the RTL with one clock-gate level and of the rebuilt clock tree
stage, and its database is the one released as 1.0. Figures that rest on the
SRAMs' typical-only view are estimates.

The clone started at commit c657f1c. While it ran, two later commits were
pulled into it before the stages that read them: 5ce52c4 (the shift-mode
SDC, read by the final stage and the sign-off run) and 88be698 (the ECO
stage). Every stage from synthesis to fill ran on sources that are
identical in 88be698, so the database is that of commit 88be698 built
from nothing. ``make signoff`` ran from 15:28 to 19:06 (12,979 s): 3 hours
to the hand-off views, 37 minutes for the sign-off command (27 of them in
DRC, run beside LVS) and 10 minutes for the project's checks.

What changed
------------

The changes answer the findings of runs ``routed_1`` and ``routed_2``:

- RTL. Each engine datapath unit gates the free clock with ``fit_active``
  folded into every group gate's enable, so no register sits behind two gates
  (5,034 did). The workspace's write mask is tied high, and synthesis keeps
  every state register in its RTL encoding. The bench, coverage (99.0% of
  lines) and mutants (30 of 30, 19 of 20) pass on the new sources, and the
  engine unit bench's logs are identical before and after.
- Placement. Each SRAM's pin registers are held beside their pins through
  global placement, the engine seed regions are sized from the engines' cell
  area (900 um deep in place of 420 um), and tie splitting and port buffers
  moved from the ECO into detailed placement.
- Clock tree. SRAM clock buffers hang on the tap trees, gates stand in the
  middle of their registers, leaves are tighter, no tree cell has drive 1,
  and the balancing counts delay chains at their extracted speed. The repair
  after the tree runs on the global-route estimate.
- Shift-mode hold. The flow measures the fab_clk tree's lag behind the
  core_clk mean after each parasitics update and moves the AHB inputs'
  minimum delay back by it, so that hold repair covers the shift mode.
- ECO. Register clock pins over 0.23 ns at ss get their nets split into
  compact groups behind buffers of their own, and a database that needs
  nothing passes unchanged.

Placement
---------

The seeding held more of each engine in front of its workspace, and setup
at global placement improved from +0.885 to +1.104 ns:

.. code-block:: text

   place: placed engine 0, 41.0% of cells in its region      (routed_2: 7.9%)
   place: placed engine 1, 58.7% of cells in its region      (routed_2: 31.7%)
   place: 192 SRAM pin registers held beside their pins

.. image:: release_1_0_units.png
   :width: 100%

The picture is drawn by ``runs/unit_image.py`` from the detailed placement,
as ``runs/placement_units.rst`` describes. Both engines moved east, over
and in front of their workspaces, and each bank's read-capture registers now
line the bank's edge. The west band stays empty, because the utilization is
24% of the open core and the segmenter follows the configuration registers
north-east, as that record found.

Clock tree
----------

The stage recorded each sink kind's earliest and latest arrival at the slow
corner on the global-route estimate, split into trunk, H-tree, gate and leaf
delay. Before balancing:

.. code-block:: text

   cts: trunk of 6 inverters over 1404 um to (1419.2, 946.1)
   cts: 16 taps, 6 2 8 174 4 6 128 5 12 134 7 68 109 58 73 9 top sinks each
   cts:   ungated      345  3.376 = 1.608 + 1.329 + 0.000 + 0.440  4.098 = 1.608 + 1.278 + 0.000 + 1.213
   cts:   sram          12  3.702 = 1.608 + 1.284 + 0.000 + 0.810  4.594 = 1.597 + 1.319 + 0.000 + 1.678
   cts:   one_gate   13456  4.341 = 1.597 + 1.369 + 0.340 + 1.035  5.858 = 1.597 + 1.413 + 0.389 + 2.458
   cts:   fab_clk       97  1.549 = 0.000 + 0.000 + 0.000 + 1.549  1.672 = 0.000 + 0.000 + 0.342 + 1.329

In run ``routed_1`` the sinks arrived from 2.914 to 7.456 ns before
balancing, the latest behind two gates. With one gate level the latest
arrival fell to 5.858 ns, so every branch was padded 1.6 ns less. The trunk
and H-tree take 2.9 ns to the taps, a gate 0.34 to 0.39 ns, and the leaf
trees under the largest gates up to 2.46 ns, which now sets the late end.
After eleven passes (1,250 delay chains) the stage read, on its corrected
arrivals, core_clk from 5.499 to 5.979 ns and fab_clk from 5.376 to
5.707 ns. The raw estimate:

.. code-block:: text

   cts:   one_gate   13456  5.552 = 1.600 + 1.264 + 0.365 + 2.323  6.104 = 1.600 + 1.316 + 0.352 + 2.836
   cts:   ungated      345  5.797 = 1.603 + 1.262 + 0.000 + 2.931  6.124 = 1.603 + 1.249 + 0.000 + 3.272
   cts:   sram          12  5.797 = 1.600 + 1.316 + 0.000 + 2.881  5.997 = 1.600 + 1.229 + 0.000 + 3.168
   cts:   fab_clk       97  5.803 = 0.000 + 0.000 + 0.342 + 5.460  6.165 = 0.000 + 0.000 + 0.342 + 5.823
   cts: clock-pin slew at the slow corner up to 0.395 ns on clknet_1_1__leaf_u_seeder\/request_clk, 56 pins over 0.25 ns

The repair after the tree found 1,306 hold endpoints on the global-route
estimate and mended them by resizing one cell and moving no buffer in
(``routed_1``: 2,946 endpoints and 2,384 hold buffers on the placement
estimate). The widest leaf, ``u_seeder/request_clk``, spans 1,275 um over
ten registers: the tree builder leaves a net of few sinks on one buffer
however far apart they lie, and the ECO split it and 16 others.

The arrivals that the stage balanced against, next to those of the extracted
final layout, per sink kind at ss (``runs/clock/sink_arrivals.tcl`` on
``5_cts`` with the stage's global-route estimate and on ``6_final`` with the
ss SPEF, compared by ``runs/clock/compare.py``; the flow's constraints, so
5% late derate included):

.. code-block:: text

   kind        sinks    estimate min/mean/max   extracted min/mean/max  mean shift
   fab_clk        97    5.822   6.064   6.272    5.731   5.953   6.144      -0.111
   one_gate    13456    5.559   5.781   6.096    5.302   5.632   6.273      -0.149
   sram           12    5.718   5.896   6.076    5.352   5.517   5.781      -0.378
   ungated       345    5.830   5.988   6.153    5.535   5.731   6.066      -0.258
   compare: core_clk estimate spread 0.593 ns (5.559 to 6.153)
   compare: core_clk extracted spread 0.971 ns (5.302 to 6.273)

The correction for the chains' speed narrowed the kinds' shifts (in
``routed_2`` they ranged from -0.09 to -0.47 ns) but did not remove them:
the sinks behind the longest chains, the SRAM pins and the ungated
registers, still came 0.26 to 0.38 ns early. Within the gated sinks the
spread grew from 0.54 to 0.97 ns. Part of the late end is the ECO's split of
17 slow clock nets, which put a buffer in front of 55 groups of registers
after the tree was balanced.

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
     - +1.104 ns
     - -0.242 ns
     - -0.058 ns
     - 45.90%
     - 145,502
     - 15:55
   * - ``4_3_dplace``
     - +1.102 ns
     - -0.237 ns
     - -0.054 ns
     - 45.94%
     - 145,770
     - 15:57
   * - ``5_cts``
     - +0.653 ns
     - +0.259 ns
     - +0.025 ns
     - 47.39%
     - 150,643
     - 16:32
   * - ``6_1_groute``, overflow 0
     - +0.068 ns
     - +0.330 ns
     - +0.075 ns
     - 47.68%
     - 154,451
     - 16:39
   * - ``6_2_droute``, 0 DRC, 0 antennas
     - +0.084 ns
     - +0.332 ns
     - +0.075 ns
     - 47.69%
     - 154,709
     - 17:29
   * - ``6_final``, extracted
     - +0.229 ns
     - +0.151 ns
     - +0.012 ns
     - 47.73%
     - 532,882 with fill
     - 18:29

Before the tree, the hold figures are those of ideal clocks. Each stage
reports on the flow's constraints, with the shift-mode offset of the AHB
inputs from the tree on. In ``routed_2`` the same stages read +0.885,
+0.821, +0.205, -0.016, -0.019 and +0.149 ns of setup.

ECO
---

On the extracted filled database the ECO read:

.. code-block:: text

   flow: AHB inputs' minimum delay -0.314 ns for the shift mode
   eco: before, setup -0.140 ns, hold 0.039 ns, 11 slew and 0 capacitance violations, 0 antenna nets, 17 clock nets with slow register pins
   eco: 17 clock nets split by 55 buffers
   [INFO RSZ-0039] Resized 248 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 18 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 800 nets to reroute
   eco: antenna repair round 1
   [INFO GRT-0015] Inserted 160 diodes.
   eco: antenna repair round 2
   [INFO GRT-0015] Inserted 10 diodes.
   eco: 0 nets break the antenna rule after the repair

Setup read 0.22 ns worse on the extraction than on the routing estimate
(+0.084 ns), at one path, which one upsizing repaired. The fab_clk tree ends
0.314 ns after the core_clk mean, so the flow held the AHB inputs to 0.314 ns
more hold. The router again routed the whole design after ``pin_access``,
and the stage took 52 minutes.

Sign-off
--------

The command's verdict, with ``--record``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  gatesim      20 of 20 items passed, 286 s
   PASS  antenna      1 of 1 items passed, 346 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  crossings    10 of 10 items passed, 422 s
   PASS  grid         7 of 7 items passed, 431 s
   PASS  placement    4 of 4 items passed, 433 s
   PASS  parasitics   3 of 3 items passed, 443 s
   FAIL  electrical   15 of 19 items passed, 443 s
           fail slew/func/ss_100C_1v60: 21 pins over; worst u_region_store/bank[1].wrapper.bank.macro/addr0[3] 1.334 ns (at most 0.75), u_region_store/bank[1].wrapper.bank.macro/addr0[5] 1.271 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 1 pins over; worst u_region_store/bank[1].wrapper.bank.macro/addr0[3] 0.7936 ns (at most 0.75)
   PASS  corners      12 of 12 items passed, 444 s
   PASS  slack        48 of 48 items passed, 444 s
   PASS  macros       11 of 11 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  clocks       13 of 13 items passed, 607 s
   PASS  sdc          23 of 23 items passed, 607 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  rtl          7 of 7 items passed, 697 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  lvs          11 of 11 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1640 s
   FAIL  goals        7 of 10 items passed, 0 s
           fail die_area_um2/max: 5.3706e+06 (at most 5.3662e+06)
           fail die_width_um/max: 2838.3 (at most 2837.2)
           fail die_height_um/max: 1892.2 (at most 1891.5)
   SIGNOFF FAIL flagstaff_hf (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The shift-mode slack and repeated electrical lines are left out above. The
lock check had nothing to compare in the clone, which lies outside the
project's folder; ``signoff lock`` in the repository passed on the same
limits. Against run ``routed_1`` (the last whole run) and ``routed_2``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``routed_1`` / ``routed_2``
     - ``release_1_0``
   * - Setup WNS, ss
     - +0.115 / +0.149 ns
     - +0.227 ns
   * - Hold WNS, ss and ff, functional mode
     - -0.008 and +0.015 ns / +0.214 and +0.043 ns
     - +0.150 and +0.011 ns
   * - Hold WNS, shift mode
     - -0.89 ns / -0.510 ns (26 AHB input paths)
     - +0.150 ns at ss, +0.011 ns at ff
   * - rtl
     - 160 registers and 8 wmask0 pins differ
     - 7 of 7 items pass
   * - Clock-pin slew, tt
     - 287 ps on 65 pins (``routed_2``)
     - 144.8 ps, pass
   * - DRC
     - 1 npc.2 marker (``routed_1``)
     - 0
   * - Electrical
     - 1 SRAM din and 1 dout pin (``routed_2``)
     - 21 pins, two SRAM address pins at 1.33 ns
   * - Outline goals
     - pass
     - fail, 1.2 by 0.8 um over
   * - IR drop
     - 0.13% per rail (``routed_1``)
     - 0.132% on VPWR, 0.132% on VGND
   * - Power
     - 104.46 mW (``routed_1``)
     - 106.5 mW (65.9 mW in the SRAMs, an estimate)
   * - Instances with fill
     - 532,820 / 533,114
     - 532,882

Project checks
--------------

``make signoff`` then ran the project's checks and ended with
``make signoff: FAIL in signoff-run clock-report``:

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.925 ns over 13825 clock pins, from 5.050 ns at u_region_store/bank[0].wrapper.capture_q[23]$_DFF_P_/CLK to 5.975 ns at u_config_regs/channel[9].word[19]$_DFF_PN0_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 5.975 ns, mean 5.366 ns (budget 3.0)
   FAIL skew func ss_100C_1v60 fab_clk: 0.394 ns over 97 clock pins, from 5.458 ns at u_ahb_port/hrdata_q[31]$_DFF_PN0_/CLK to 5.852 ns at u_ahb_port/error_q$_DFF_PN0_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 fab_clk: 5.852 ns, mean 5.670 ns (budget 3.0)
   FAIL port registers func ss_100C_1v60 core_clk: 106 within 0.443 ns of the mean 5.366 ns, worst u_config_regs/channel\[28\].word\[26\]$_DFF_PN0_ (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.212 ns of the mean 5.670 ns, worst u_ahb_port/hrdata_q\[31\]$_DFF_PN0_ (limit 0.300)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.925 ns over 13922 clock pins, from 5.050 ns at u_region_store/bank[0].wrapper.capture_q[23]$_DFF_P_/CLK to 5.975 ns at u_config_regs/channel[9].word[19]$_DFF_PN0_/CLK (limit 0.200)
   FAIL port registers shift ss_100C_1v60 shift_clk: 229 within 0.483 ns of the mean 5.369 ns, worst u_ahb_port/error_q$_DFF_PN0_ (limit 0.300)
   clock_report: 13 items failed
   utilization: 47.73% of the core in cells, taps and macros (45% at the start, after scan replacement and taps)
   scan: chain 0 length 1737 PASS, 65 bits out in order          (and so on for all 8 chains)
   xprop: PASS, 11 control outputs known from reset on
   audit: .../6_final.v: 532882 instances of 135 cells, 6 macros, 0 disallowed
   audit: .../6_final.odb: 532882 instances of 135 cells, 6 macros, 0 disallowed
   audit: PASS
   check-audit-fails: PASS, the audit rejected tests/cases/audit_bad.v
   check-scan-sim-fails: PASS, the shift simulation rejected the broken chain
   check-xprop-fails: PASS, the four-state simulation rejected the missing reset

Against ``routed_2``, the core_clk insertion at ss fell from 7.477 to 5.975
ns and the mean from 7.128 to 5.366 ns, the fab_clk port registers came
within 0.212 ns of their mean (0.354 ns), and the shift-mode tree within
0.483 ns (1.051 ns). The skew did not improve: 0.925 ns against 0.823 ns.
At tt and ff core_clk skew is 0.499 and 0.326 ns, and at ff the fab_clk
tree passes (0.156 ns).

Worst paths
-----------

Five worst paths at ss for setup and at ss and ff for hold, per mode, from
the sign-off command's reports (``runs/worst_paths.py`` on its timing
folder). Launch and capture are the clock arrivals at the registers, data
is the path from the launching clock pin.

.. code-block:: text

   func ss setup
     +0.227  gen_engine[1].u_engine/lane_a.read_select[3] -> gen_engine[1].u_engine/solver.seed[9]            launch 5.753, data 11.044, capture 17.556
     +0.233  gen_engine[0].u_engine/lane_b.read_select[24] -> gen_engine[0].u_engine/solver.solution[0].value[9]  launch 5.729, data 10.901, capture 17.543
     +0.241  gen_engine[0].u_engine/lane_b.read_select[24] -> gen_engine[0].u_engine/solver.solution[3].value[9]  launch 5.729, data 10.900, capture 17.548
     +0.248  gen_engine[0].u_engine/lane_b.read_select[12] -> gen_engine[0].u_engine/solver.cube[9]             launch 5.724, data 10.977, capture 17.670
     +0.255  gen_engine[0].u_engine/lane_b.read_select[24] -> gen_engine[0].u_engine/solver.solution[4].value[9]  launch 5.729, data 10.901, capture 17.564
   func ss hold (shift ss hold: the same five)
     +0.150  u_config_regs/channel[18].word[14] -> u_config_regs/channel[9].word[0]      launch 5.209, data 0.733, capture 6.278
     +0.257  u_config_regs/channel[17].word[2] -> u_config_regs/channel[9].word[13]      launch 5.218, data 0.742, capture 6.278
     +0.275  u_config_regs/channel[21].word[1] -> u_config_regs/channel[9].word[12]      launch 5.164, data 0.747, capture 6.225
     +0.304  u_config_regs/channel[24].word[3] -> u_config_regs/channel[9].word[6]       launch 5.199, data 0.729, capture 6.214
     +0.307  u_config_regs/channel[31].word[8] -> u_config_regs/channel[9].word[11]      launch 5.197, data 0.733, capture 6.214
   func ff hold (shift ff hold: the same five)
     +0.011  u_config_regs/channel[18].word[14] -> u_config_regs/channel[9].word[0]      launch 1.984, data 0.252, capture 2.374
     +0.027  u_scheduler/queue_entry[23].value[35] -> u_scheduler/seeding_entry[35]       launch 1.898, data 0.401, capture 2.323
     +0.037  gen_engine[0].u_engine/solver.walk_row_q[2] -> u_seeder/rise[7]              launch 1.962, data 0.202, capture 2.271
     +0.045  u_config_regs/channel[31].word[16] -> u_config_regs/channel[14].word[21]     launch 1.994, data 0.230, capture 2.368
     +0.046  u_region_store/bank[0].wrapper.capture_q[31] -> u_region_store/bank[1].wrapper.address_q[7]  launch 1.839, data 0.256, capture 2.155
   shift ss setup
     +6.659  core_rst_n -> u_hit_queue/fifo.count[2] and four more registers, the reset's 12.5 ns maximum delay

The setup paths are the solver's operand selects feeding its multiply
result registers: 10.9 to 11.0 ns of logic, and their capture clock arrives
0.7 ns before the launching one. The hold paths are all limited by skew: the
configuration word registers of channel 9 sit on the latest leaf of the
tree (5.975 ns at ss), about 1.07 ns after the registers that feed them over
the configuration bus, and at ff the other four join registers on leaves of
different age. The shift mode's setup paths are the reset's
maximum delay; the functional paths have 40 ns there.

What failed and what comes next
-------------------------------

- Electrical, 21 pins. The ECO's ``repair_design`` isolated the loads of
  bank 1's address nets with clkbuf_1 buffers (``load_slew20365`` at
  (890.6, 473.3) driving ``addr0[3]`` at (814, 300)). After the reroute the
  net carried 0.05 pF and the pin saw 1.334 ns. Nothing timed the database
  after the reroute except the report, which listed the 21 pins. A rerun of
  the ECO with clkbuf_1 kept out of the repair put a buf_1 in the same place
  and gave the same 1.34 ns (``runs/release_1_0_eco.rst``), so the fix is to
  time the rerouted database in the ECO and repair again where a limit is
  broken.
- Outline goals. The floorplan derived the die from the netlist's area, and
  the one-gate RTL added 2,584 um2 of cells. Commit 8c04df2 holds the frozen
  outline. It also moves the north pins back to their ``routed_2`` places:
  at the release outline the north group's center fell midway between two
  tracks, which put one pin a track off (``runs/views_release_1_0.rst``).
- Clock skew and insertion, third attempt. One gate level removed the late
  two-gate branches (insertion 7.48 to 5.98 ns), but the skew stays at
  0.93 ns: the delay chains still run faster on the extracted wires than on
  the estimate, the ECO's split of slow clock nets added a buffer level after
  balancing, and the trunk and H-tree alone take 2.9 ns. A trial of the
  leaf split inside the clock tree stage, on this run's placement, brought
  the worst clock-pin slew at ss from 0.395 to 0.253 ns and 56 pins over
  0.25 ns to 11, at 0.58 ns more latest arrival (6.435 ns before balancing);
  it was stopped after balancing and is not part of the flow. The next
  attempt should give each large clock gate clones at its register groups,
  so that the gated leaves stop setting the late end, and balance once more
  against the extraction in the ECO.
- The ECO again routed the whole design after ``pin_access`` (52 minutes
  with two antenna rounds). Its cause was not looked into.
- The shift-mode SDC of the release views listed two antenna diodes as
  exception start points. The fix (commit 8c04df2) was checked on the
  release views in fresh sessions, with no message at any corner.
