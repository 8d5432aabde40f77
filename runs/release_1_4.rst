Release 1.4: both clock trees balanced on the extraction
========================================================

This run is release 1.4. It is one ``make signoff`` in a clean clone of
commit 3bfda81, with an empty ``build/`` folder and the locked files beside
the clone, on 8 threads. The RTL, testbench and cases are those of release
1.3, and only the ECO stage differs from run ``release_1_3c``.

The sign-off command ended ``SIGNOFF PASS flagstaff_hf: 29 passed``, with
the lock compared, and wrote its figures to ``runs/signoff.csv``. The project's checks passed but the
clock report, so ``make signoff`` ended with ``make signoff: FAIL in
clock-report``. The clock report's core_clk skew at ss and tt and its
core_clk insertion are still over their targets, although each is the best
figure of any run, so release 1.4 is not signed off. Every clock item that
release 1.3 lost against release 1.2 is back within its limit.

.. image:: release_1_4.png
   :width: 100%

The picture is ``make picture-routed`` of this run's GDS.

Cause
-----

The tree stage balances on the global-route estimate and counts every delay
chain 10% faster than its estimate, from the extractions of runs
``routed_2`` and ``release_1_1``. The ``fab_clk`` tree is about 3.9 ns of
delay chains below its port, and on release 1.3's placement the extraction
read those chains only about 2.5% faster than the estimate, so the tree
stage's 0.39 ns correction left the tree 0.42 ns after the ``core_clk``
mean. The same extraction moved the ``core_clk`` taps by different amounts
(the tap of the region banks by -0.27 ns, the segmenter's by -0.09 ns),
which spread the ``core_clk`` sinks from 0.43 ns on the estimate to 0.65 ns
(``runs/clock/sink_arrivals.tcl`` and ``compare.py`` on the tree stage's
database and on the final layout of run ``release_1_3c``, ss, flow
constraints with the 5% late derate):

.. code-block:: text

   kind        sinks    estimate min/mean/max   extracted min/mean/max  mean shift
   fab_clk        97    4.436   4.542   4.636    4.332   4.428   4.506      -0.114
   one_gate    13444    3.953   4.120   4.382    3.679   3.986   4.330      -0.135
   sram           12    4.066   4.143   4.227    3.720   3.818   3.961      -0.325
   ungated       345    3.978   4.131   4.319    3.704   3.957   4.187      -0.174
   compare: core_clk estimate spread 0.429 ns (3.953 to 4.382)
   compare: core_clk extracted spread 0.651 ns (3.679 to 4.330)

Fix
---

The ECO stage now balances both trees on its own extraction
(``flow/clock_balance.tcl``, described in ``doc/clocking.rst``). In its
first two rounds, after the timing repair, it measures every clock sink and
sets a window from 0.18 ns before to 0.25 ns after the ``core_clk`` mean. It
takes out of the ``fab_clk`` tree's shared chain the delay cells whose
measured delays come nearest to the tree's offset, takes one delay cell out
above each late ``core_clk`` branch where that keeps the branch inside the
window, and puts clkbuf_2 cells in front of each early branch. The next
round repairs what the new arrivals move.

ECO
---

.. code-block:: text

   eco: after round 0, setup 0.096 ns, hold 0.069 ns, 7 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 0, core_clk sinks 3.679 to 4.331 ns (mean 3.990), fab_clk mean 4.437 ns, window 3.810 to 4.240 ns; 11 delay cells to remove, 66 branches to delay, 1 branches left
   eco: clock balance inserted 66 delay cells on 66 branches
   eco: clock delay cell clock_delay_140418940 removed, 0.220 ns above sinks at 4.341 to 4.516 ns
   eco: clock delay cell clock_delay_48618022 removed, 0.215 ns above sinks at 4.341 to 4.516 ns
   eco: clock delay cell clock_delay_137818914 removed, 0.318 ns above sinks at 4.326 to 4.331 ns
   eco: clock balance removed 11 delay cells
   eco: 1 routed in 845 s, 2888 nets rerouted, 101432 of 102846 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 1, setup 0.233 ns, hold 0.068 ns, 18 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 1, core_clk sinks 3.781 to 4.272 ns (mean 3.985), fab_clk mean 4.077 ns, window 3.805 to 4.235 ns; 2 delay cells to remove, 10 branches to delay, 2 branches left
   eco: clock balance inserted 10 delay cells on 10 branches
   eco: clock balance removed 2 delay cells
   eco: 2 routed in 605 s, 426 nets rerouted, 104610 of 105016 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 2, setup 0.218 ns, hold 0.055 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 2, core_clk sinks 3.809 to 4.242 ns (mean 3.990), fab_clk mean 4.075 ns, window 3.810 to 4.240 ns; 0 delay cells to remove, 1 branches to delay, 2 branches left
   eco:   left: no set of the fab_clk chain's delay cells comes near the offset
   eco:   left: u_config_regs/channel\[15\].word_gate.gate_cell_copy_10, sinks at 4.241 to 4.242 ns
   eco: stage took 70.2 minutes before the timing report

The first round took two delay cells (0.435 ns) out of the ``fab_clk``
tree's shared chain and nine above late ``core_clk`` branches, and put one
clkbuf_2 in front of each of 66 early branches. The second round mended
what the first one's route left: two more late branches and ten early ones,
and the 18 slew pins that the reroute left on nets the repair had changed,
as in earlier releases. Its sinks then lay from 3.809 to 4.242 ns on the
stage's extraction (5% late derate), against 3.679 to 4.331 ns before. The
``fab_clk`` offset that stays, 0.085 ns, is just over the 0.08 ns tolerance
but under the smallest delay cell of the chain, which is what the line "no
set ... comes near the offset" reports. The round-2 repair found no hold
violation within its 0.05 ns margin, so the earlier fab_clk tree cost no
hold buffer, and the stage needed no third round. The routes stayed
incremental, with no ``DRT-1231``.

Trial on the release 1.3 database
---------------------------------

Run ``clock_balance_t1`` ran the new ECO stage, frozen at commit 3bfda81,
on the filled database of run ``release_1_3c``, then the final stage and
the clock report, and a sign-off run of the electrical, slack, clocks, IR,
LVS and DRC groups on its final layout. Its tree stage is the same as this
run's (the balancing passes of the two tree stages read the same), and it
gave the same ECO figures and clock report as this run. Its partial sign-off
run passed all six groups, with setup at +0.219 ns and hold at +0.055 ns at
ff. The trial ran beside this run's first stages, so that a fault of the
new step would have shown before this run reached its ECO.

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 643 s
   PASS  slack        48 of 48 items passed, 648 s
   PASS  clocks       13 of 13 items passed, 819 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  lvs          11 of 11 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 2008 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flagstaff_hf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.21921 ns, gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_/Q to gen_engine[1].u_engine/solver.seed[9]$_DFF_P_/D
   slack hold/func/ss_100C_1v60 0.31268 ns, hold/func/ff_n40C_1v95 0.055034 ns, hold/shift/ff_n40C_1v95 0.054729 ns
   electrical slew/func/ss_100C_1v60 0 pins over; worst gen_engine[0].u_engine/workspace.workspace.macro/addr0[1] 0.5183 ns (at most 0.75)
   clocks slew/func/tt_025C_1v80 128.38 ps (at most 150); 0 of 13886 pins over
   ir drop/VPWR 0.13217 %, drop/VGND 0.13178 % (at most 3)
   power total 128.7 mW on the run test=workload, mode func, corner tt_025C_1v80
   coverage lines 99.031 %, branches 98.635 %; mutants 30 of 30 and 19 of 20
   lvs top/flagstaff_hf compared 530818 instances, 106080 nets and 199 ports

Five worst setup paths at ss and hold paths at ff (``runs/worst_paths.py``
on the command's timing folder):

.. code-block:: text

   func ss_100C_1v60 setup
     +0.219  gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_ -> gen_engine[1].u_engine/solver.seed[9]$_DFF_P_ [core_clk]  launch clock 4.056, data 11.064, capture clock 16.03
     +0.251  gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_ -> gen_engine[1].u_engine/solver.seed[7]$_DFF_P_ [core_clk]  launch clock 4.056, data 11.018, capture clock 16.01
     +0.281  gen_engine[1].u_engine/control.region_peaks[1]$_DFF_P_ -> gen_engine[1].u_engine/solver.commit_step[11]$_DFF_P_ [core_clk]  launch clock 4.021, data 11.130, capture clock
     +0.288  gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_ -> gen_engine[1].u_engine/solver.cube[6]$_DFF_P_ [core_clk]  launch clock 4.056, data 11.163, capture clock 16.18
     +0.293  gen_engine[0].u_engine/lane_a.read_select[20]$_SDFF_PN0_ -> gen_engine[0].u_engine/solver.solution[1].value[9]$_DFF_P_ [core_clk]  launch clock 4.074, data 11.084, captur
   func ff_n40C_1v95 hold
     +0.055  scan_in[5] (input port clocked by core_clk) -> u_region_store/bank[2].wrapper.write_n_q$_DFF_P_ [core_clk]  launch clock 1.380, data 0.172, capture clock 1.524, library -
     +0.066  u_segmenter/channel_state.channel[7].start[9]$_DFF_P_ -> u_segmenter/channel_state.channel[1].start[9]$_DFF_P_ [core_clk]  launch clock 1.377, data 0.194, capture clock 1
     +0.069  gen_engine[1].u_engine/lane_b.target_2[1]$_DFF_P_ -> gen_engine[1].u_engine/lane_b.target_3[1]$_DFF_P_ [core_clk]  launch clock 1.335, data 0.227, capture clock 1.563, li
     +0.070  u_segmenter/channel_state.channel[13].control[11]$_DFF_PN0_ -> u_segmenter/channel_state.channel[38].start[1]$_DFF_P_ [core_clk]  launch clock 1.355, data 0.206, capture 
     +0.071  gen_engine[1].u_engine/lane_b.slot[21].value[23]$_DFF_P_ -> gen_engine[1].u_engine/lane_b.read_select[19]$_SDFF_PN0_ [core_clk]  launch clock 1.356, data 0.197, capture c

Setup is 26 ps less than in release 1.3 on the same solver operand select,
whose data now arrives at 11.064 ns against 11.038 ns after the ECO's
reroute. The worst hold path is a scan input into a region bank register
whose clock arrives at 1.524 ns at ff, 0.07 ns after the mean, at +0.055 ns
(release 1.3: +0.067 ns on an engine path). The flow's power report gives
the clock network 38.6 mW (38.4 mW in release 1.3) of 128.7 mW in total.

Clock report
------------

``scripts/clock_report.tcl`` on the final layout, the failing items and
those that release 1.3 failed or that pass near their limit:

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.412 ns over 13813 clock pins, from 3.628 ns at u_segmenter/channel_state.channel[3].start[13]$_DFF_P_/CLK to 4.040 ns at u_config_regs/channel[15].word[7]$_DFF_PN1_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 4.040 ns, mean 3.800 ns (budget 4.0)
   PASS skew func ss_100C_1v60 fab_clk: 0.167 ns over 97 clock pins, from 3.790 ns at u_ahb_port/held_write_data[31]$_DFF_P_/CLK to 3.957 ns at u_ahb_port/hrdata_q[30]$_DFF_PN0_/CLK (limit 0.200)
   PASS insertion func ss_100C_1v60 fab_clk: 3.957 ns, mean 3.881 ns (budget 4.0)
   PASS port registers func ss_100C_1v60 core_clk: 106 within 0.167 ns of the mean 3.800 ns, worst u_segmenter/in_channel\[1\]$_DFF_P_ (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.091 ns of the mean 3.881 ns, worst u_ahb_port/held_write_data\[31\]$_DFF_P_ (limit 0.300)
   FAIL skew func tt_025C_1v80 core_clk: 0.237 ns over 13813 clock pins, from 2.052 ns at u_segmenter/channel_state.channel[34].start[3]$_DFF_P_/CLK to 2.289 ns at u_scheduler/queue_entry[14].value[8]$_DFF_P_/CLK (limit 0.200)
   PASS skew func ff_n40C_1v95 core_clk: 0.154 ns over 13813 clock pins, from 1.385 ns at gen_engine[0].u_engine/lane_b.slot[23].value[7]$_DFF_P_/CLK to 1.539 ns at u_config_regs/channel[8].word[14]$_DFF_PN1_/CLK (limit 0.200)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.412 ns over 13910 clock pins, from 3.628 ns at u_segmenter/channel_state.channel[3].start[13]$_DFF_P_/CLK to 4.040 ns at u_config_regs/channel[15].word[7]$_DFF_PN1_/CLK (limit 0.200)
   FAIL insertion shift ss_100C_1v60 shift_clk: 4.040 ns, mean 3.801 ns (budget 4.0)
   PASS tree offset shift ss_100C_1v60: fab_clk tree mean 3.881 ns against core_clk tree mean 3.800 ns, 0.081 ns apart (limit 0.200)
   PASS port registers shift ss_100C_1v60 shift_clk: 229 within 0.168 ns of the mean 3.801 ns, worst u_segmenter/in_channel\[1\]$_DFF_P_ (limit 0.300)
   FAIL skew shift tt_025C_1v80 shift_clk: 0.237 ns over 13910 clock pins, from 2.052 ns at u_segmenter/channel_state.channel[34].start[3]$_DFF_P_/CLK to 2.289 ns at u_scheduler/queue_entry[14].value[8]$_DFF_P_/CLK (limit 0.200)

.. list-table::
   :header-rows: 1

   * - Figure at ss unless named
     - Run ``release_1_2b``
     - Run ``release_1_3c``
     - This run
     - Target
   * - core_clk skew
     - 0.499 ns
     - 0.620 ns
     - 0.412 ns
     - 0.200 ns
   * - core_clk skew at tt and ff
     - 0.279 and 0.173 ns
     - 0.356 and 0.224 ns
     - 0.237 and 0.154 ns
     - 0.200 ns
   * - core_clk insertion, latest and mean
     - 4.087 and 3.836 ns
     - 4.124 and 3.795 ns
     - 4.040 and 3.800 ns
     - 4.0 ns
   * - fab_clk insertion and skew
     - 4.052 and 0.201 ns
     - 4.291 and 0.165 ns
     - 3.957 and 0.167 ns
     - 4.0 and 0.200 ns
   * - Shift-mode fab_clk tree from the core_clk tree
     - 0.114 ns
     - 0.423 ns
     - 0.081 ns
     - 0.200 ns
   * - Shift-mode port registers from the mean
     - 0.207 ns
     - 0.493 ns
     - 0.168 ns
     - 0.300 ns

The latest ``core_clk`` sinks are configuration words behind a cluster
buffer whose other gate copies arrive inside the window, so no delay cell
above them serves them alone, and the ECO lists them as left. The earliest
are segmenter registers that sit just under the window's early edge.

Hand-off views
--------------

``runs/views/check_views.sh`` on this run's views passed every check
(``sdc``, ``abstract``, ``models``, ``audit`` and ``pins``) in 10 minutes.
Both SDCs load without a message at every corner, the abstract matches the
DEF and GDS, the models match the block's timing, and the audit found
530,818 instances of 137 approved cells and 6 macros. The insertion figures
of the SDC session (driver and derate as in sign-off):

.. code-block:: text

   views: insertion signoff core_clk earliest 3.450 mean 3.800 latest 4.240 ns
   views: insertion signoff fab_clk earliest 3.600 mean 3.881 latest 4.150 ns
   views: insertion signoff shift_clk earliest 3.450 mean 3.800 latest 4.240 ns

Times
-----

On 8 threads, pinned to 8 of the machine's 15 cores: the stages to the
fill took 2 h 58 min (38 min global placement, 26 min tree, 18 min global
route, 88 min detailed route), while the trial and its partial sign-off run
used the other cores. Detailed routing took 50 min for the same database in
run ``release_1_3``. The ECO took 71 minutes with its timing report, the
views 4, the sign-off command 36 and the project's checks 11. The whole
``make signoff`` took 4 h 57 min.

Not run or not checked
----------------------

- The ECO's balancing window (-0.18 to +0.25 ns) is not derived from the
  targets. A late edge of +0.20 ns would aim at the 4.0 ns insertion
  budget, but more late branches would then have no delay cell of their
  own, and moving their gate copies to an earlier net is not written.
- The balancing judges the trees at ss alone. The skew at ff (0.154 ns) and
  tt (0.237 ns) follows from it and is only read afterwards.
- The ECO still reroutes the 104 to 107 nets with a set or reset pin across
  a router worker boundary in every route, antenna passes included.
- The release's hand-off views were checked, but the chip-level use of
  them (a top's flat timing) is not run in this project.
