Release 1.3: the fit quality and seed repairs
=============================================

This run is release 1.3. It is ``make signoff`` in the clone of runs
``release_1_3`` and ``release_1_3b``, after it took in commit 3dbaf5a, whose
ECO stage buffers at its driver each logic net that repair_design leaves
with a load over 0.675 ns. The clone was made at commit 235e779 and built
every stage up to the views with ``make views`` from an empty ``build/``
folder, on 8 threads (run ``release_1_3``). The sources of every stage up to
the fill are the same at 3dbaf5a, so ``make signoff`` found those stages up
to date and redid the ECO, the views, the sign-off command and the
project's checks, with the locked files beside the clone. The run is
therefore not one uninterrupted ``make signoff`` from an empty folder. Every
stage is content-stamped and repeats exactly at 8 threads, so that command
at 3dbaf5a builds the same database, but it was not run. The design change
and the bench evidence are in ``runs/release_1_3.rst``. Figures that rest
on the SRAMs' typical-only view are estimates.

The sign-off command ended ``SIGNOFF PASS flagstaff_hf: 29 passed``, with
the lock compared, and wrote its figures to ``runs/signoff.csv``. The
project's checks passed but the clock report, whose misses grew on this
placement (below), so ``make signoff`` ended with a failure in
``clock-report`` alone. Release 1.3 is therefore not signed off,
and the clock report's misses are in ``signoff/pending``.

.. image:: release_1_3c.png
   :width: 100%

The picture is ``make picture-routed`` of this run's GDS.

ECO
---

.. code-block:: text

   eco: after round 0, setup 0.096 ns, hold 0.069 ns, 7 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: gen_engine\[0\].u_engine/_18879_, driven by sky130_fd_sc_hd__nand2_2, buffered at its driver
   eco: u_config_regs/_2480_, driven by sky130_fd_sc_hd__nand3_4, buffered at its driver
   eco: 1, 2673 changed nets and 104 other nets with a set or reset pin across a worker boundary to reroute
   eco: 1 routed in 1459 s, 2777 nets rerouted, 101407 of 102902 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 1, setup 0.248 ns, hold 0.069 ns, 8 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: gen_engine\[1\].u_engine/lane_b.full_product\[18\], driven by sky130_fd_sc_hd__sdfxtp_4, buffered at its driver
   eco: u_config_regs/_1772_, driven by sky130_fd_sc_hd__nand3_4, buffered at its driver
   eco: 2 routed in 815 s, 391 nets rerouted, 104661 of 105053 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 2, setup 0.244 ns, hold 0.066 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: 2949 changed nets rerouted and 2651 other nets moved by the router in 2 rounds
   eco: stage took 88.9 minutes before the timing report

The new step buffered two logic nets in each round, ``u_config_regs/_1772_``
among them, the net that the first build left at 0.79 ns. Round 1's reroute
left eight pins over the limit on nets that the repair had changed, as in
release 1.2, and round 2 cleared them. Every route was incremental and none
stopped with ``DRT-1231``. The stage took 89 minutes, against 56 in run
``release_1_3``, because the routes of this run were slower: round 1 took
1,459 s for 2,777 nets, and its two antenna passes 769 and 641 s.

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 920 s
   PASS  slack        48 of 48 items passed, 928 s
   PASS  clocks       13 of 13 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  lvs          11 of 11 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 2666 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flagstaff_hf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.2455 ns, gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_/Q to gen_engine[1].u_engine/solver.seed[9]$_DFF_P_/D
   slack hold/func/ss_100C_1v60 0.36933 ns, hold/func/ff_n40C_1v95 0.067065 ns, hold/shift/ff_n40C_1v95 0.067065 ns
   electrical slew/func/ss_100C_1v60 0 pins over; worst gen_engine[0].u_engine/workspace.workspace.macro/addr0[1] 0.5183 ns (at most 0.75)
   clocks slew/func/tt_025C_1v80 129.11 ps (at most 150); 0 of 13886 pins over
   ir drop/VPWR 0.13217 %, drop/VGND 0.13178 % (at most 3)
   power total 128.5 mW on the run test=workload, mode func, corner tt_025C_1v80
   coverage lines 99.031 %, branches 98.635 %; mutants 30 of 30 and 19 of 20 (survivor 100, as before)
   lvs top/flagstaff_hf compared 530771 instances, 106012 nets and 199 ports

Five worst setup paths at ss and hold paths at ff (``runs/worst_paths.py``
on the command's timing folder):

.. code-block:: text

   func ss_100C_1v60 setup
     +0.245  gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_ -> gen_engine[1].u_engine/solver.seed[9]$_DFF_P_ [core_clk]  launch clock 4.053, data 11.038, capture clock 
     +0.274  gen_engine[1].u_engine/lane_a.read_select[23]$_SDFF_PN0_ -> gen_engine[1].u_engine/solver.seed[7]$_DFF_P_ [core_clk]  launch clock 4.053, data 10.995, capture clock 
     +0.275  gen_engine[0].u_engine/lane_a.read_select[6]$_SDFF_PP0_ -> gen_engine[0].u_engine/solver.solution[1].value[9]$_DFF_P_ [core_clk]  launch clock 4.051, data 11.122, ca
     +0.286  gen_engine[0].u_engine/lane_a.read_select[6]$_SDFF_PP0_ -> gen_engine[0].u_engine/solver.solution[3].value[9]$_DFF_P_ [core_clk]  launch clock 4.051, data 11.122, ca
     +0.289  gen_engine[1].u_engine/control.region_peaks[1]$_DFF_P_ -> gen_engine[1].u_engine/solver.commit_step[11]$_DFF_P_ [core_clk]  launch clock 4.019, data 11.121, capture 
   func ff_n40C_1v95 hold
     +0.067  gen_engine[1].u_engine/lane_b.target_2[1]$_DFF_P_ -> gen_engine[1].u_engine/lane_b.target_3[1]$_DFF_P_ [core_clk]  launch clock 1.333, data 0.226, capture clock 1.56
     +0.070  gen_engine[1].u_engine/lane_b.slot[21].value[23]$_DFF_P_ -> gen_engine[1].u_engine/lane_b.read_select[19]$_SDFF_PN0_ [core_clk]  launch clock 1.355, data 0.196, capt
     +0.070  u_scheduler/queue_entry[10].value[19]$_DFF_P_ -> u_scheduler/queue_entry[14].value[19]$_DFF_P_ [core_clk]  launch clock 1.391, data 0.196, capture clock 1.611, libra
     +0.071  gen_engine[1].u_engine/lane_b.target_2[4]$_DFF_P_ -> gen_engine[1].u_engine/lane_b.target_3[4]$_DFF_P_ [core_clk]  launch clock 1.333, data 0.230, capture clock 1.56
     +0.075  u_segmenter/channel_state.channel[7].start[13]$_DFF_P_ -> u_segmenter/channel_state.channel[13].start[13]$_DFF_P_ [core_clk]  launch clock 1.388, data 0.194, capture

The worst setup paths are still the solver's operand selects, at +0.245 ns
against +0.033 ns in release 1.2. The flow's power report gives the clock
network 38.4 mW (36.8 mW in release 1.2) of its 86.5 mW.

Clock report
------------

``scripts/clock_report.tcl`` on the final layout, the failing and the
functional port-register items:

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.620 ns over 13813 clock pins, from 3.504 ns at u_region_store/bank[3].wrapper.capture_q[21]$_DFF_P_/CLK to 4.124 ns at u_segmenter/channel_state.channel[13].control[12]$_DFF_PN0_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 4.124 ns, mean 3.795 ns (budget 4.0)
   PASS skew func ss_100C_1v60 fab_clk: 0.165 ns over 97 clock pins, from 4.126 ns at u_ahb_port/held_write_data[31]$_DFF_P_/CLK to 4.291 ns at u_ahb_port/hrdata_q[30]$_DFF_PN0_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 fab_clk: 4.291 ns, mean 4.217 ns (budget 4.0)
   PASS port registers func ss_100C_1v60 core_clk: 106 within 0.267 ns of the mean 3.795 ns (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.091 ns of the mean 4.217 ns (limit 0.300)
   FAIL skew func tt_025C_1v80 core_clk: 0.356 ns over 13813 clock pins (limit 0.200)
   FAIL skew func ff_n40C_1v95 core_clk: 0.224 ns over 13813 clock pins (limit 0.200)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.787 ns over 13910 clock pins (limit 0.200)
   FAIL insertion shift ss_100C_1v60 shift_clk: 4.291 ns, mean 3.798 ns (budget 4.0)
   FAIL tree offset shift ss_100C_1v60: fab_clk tree mean 4.217 ns against core_clk tree mean 3.795 ns, 0.423 ns apart (limit 0.200)
   FAIL port registers shift ss_100C_1v60 shift_clk: 229 within 0.493 ns of the mean 3.798 ns (limit 0.300)

The tree stage is that of release 1.2, run on a new placement. It missed
more than in run ``release_1_2b``: core_clk skew 0.620 ns at ss (0.499 ns),
and now also the skew at ff (0.224 ns, 0.173 ns before). The fab_clk tree
came out 0.42 ns later than the core_clk tree at ss, against 0.114 ns, so
the shift mode fails its tree offset and its port registers, which release
1.2 met. The fab_clk skew itself passes at 0.165 ns. The registers that set
the core_clk skew are the region banks' capture registers (earliest) and
the segmenter's channel state (latest), as before. Why the fab_clk tree
ends later on this placement was not analyzed in this session, and the
tree stage was not changed; the misses are in ``signoff/pending``.

Times
-----

On 8 threads, in the clone of ``release_1_3``: the stages to the fill took
2 h 9 min there (31 min global placement, 24 min tree, 17 min global
route, 50 min detailed route), with CI sharing the machine during the first
hour. This run took 91 minutes for the ECO with its timing report, 4 for
the views, 45 for the sign-off command and 14 for the project's
checks.

Not run or not checked
----------------------

- ``make signoff`` from an empty folder at 3dbaf5a in one command (see
  above); the stages before the ECO ran at 235e779 with the same inputs.
- ``runs/views/check_views.sh`` on this run's views, in the session of
  this run. It was run later, at commit 3bfda81, and passed.
- The cause of the later fab_clk tree on this placement.
