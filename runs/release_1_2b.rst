Release 1.2, second build: an ECO that converges, and reset pins freed before the route
=======================================================================================

This run built the block with ``make signoff`` in a clean clone of the
repository, with an empty ``build/`` folder and a link to the locked files
beside it, on 8 threads. It is release 1.2 built again after the first
build (run ``release_1_2``, ``runs/release_1_2.rst``) missed setup by
0.021 ns and the slew limit on 5 pins, both left by its ECO. The function,
the RTL, the testbench and the clock tree are those of ``release_1_2``; only
the ECO stage changed. Figures that rest on the SRAMs' typical-only view are
estimates.

The clone started at commit 53fc259. Synthesis to the filled database ran on
its sources, which are identical in the release commit for every one of
those stages. Commit 74c3b74 changed only the ECO stage and was pulled into
the clone during global placement. Commit d870d24 took the setup and slew
rows out of ``signoff/pending`` and added records and scripts under
``runs/``; it was pulled in during the fill stage. Both came before the ECO
stage started. The ECO stage, the views, the
sign-off command and the project's checks ran on the sources of d870d24,
which is the release commit for every stage's inputs.

The sign-off command ended ``SIGNOFF PASS flagstaff_hf: 29 passed``, with
the lock compared. Every project check passed but the clock report, whose
skew and insertion targets stay open (below), so ``make signoff`` ended with
``make signoff: FAIL in clock-report``. Release 1.2 is this run, and it is
not signed off, since the clock report fails; its misses were listed in
``signoff/pending``.

.. image:: release_1_2b.png
   :width: 100%

The picture is ``make picture-routed`` of this run's GDS. The clock tree is
the one drawn in ``runs/release_1_2.rst`` (``release_1_2_clock.png``).

What changed
------------

Only ``flow/eco.tcl`` (``runs/eco_incremental.rst``):

- The repair keeps a 0.05 ns setup margin (none before) and a 30% slew
  margin (20%), and the stage may take three rounds (two).
- Before each route, the stage takes the wires off every net with a set or
  reset pin that crosses a boundary of the router's first-iteration workers
  (120 to 123 nets). Such a pin, with its net's wire held, is what stopped
  the ECO routes of ``release_1_2`` with ``DRT-1231``: the worker that holds
  a 55 nm sliver of an sdfrtp_2's RESET_B strip holds none of its access
  points. ``runs/eco_incremental.rst`` gives the evidence.
- A ``DRT-1231`` that still comes frees the pin's and its neighbours' nets
  up to four times (once before) before the stage routes the whole design.

The stages before the ECO repeated those of ``release_1_2``: the report
lines of global placement, detailed placement, the tree and the global
route are the same, for example
``4_1_gplace setup_wns_slow 1.039 ... instances 145480``,
``5_cts setup_wns_slow 0.403 ... hold_wns_fast 0.059 ... instances 151420``
and ``6_1_groute setup_wns_slow 0.012 ... overflow 0``. The tree, its
figures at the tree stage and the comparison of estimate and extraction per
sink kind are therefore those in ``runs/release_1_2.rst``.

ECO
---

.. code-block:: text

   eco: after round 0, setup -0.248 ns, hold 0.062 ns, 25 slew and 0 capacitance violations, 0 antenna nets, 1 clock nets with slow register pins
   eco: u_config_regs/channel\[31\].word_gate.gate_cell upsized from sky130_fd_sc_hd__sdlclkp_2 to sky130_fd_sc_hd__sdlclkp_4 for u_config_regs/channel\[31\].word_clk
   eco: 1 clock nets with slow register pins, 1 gates and leaf buffers upsized, 0 split buffers inserted and 0 split buffers resized
   eco: 1, 3131 changed nets and 120 other nets with a set or reset pin across a worker boundary to reroute
   eco: 1 routed in 856 s, 3251 nets rerouted, 99399 of 101290 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: 1_antenna_1 routed in 482 s, 178 nets rerouted, 103715 of 104092 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: 1_antenna_2 routed in 393 s, 127 nets rerouted, 104414 of 104475 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 1, setup 0.065 ns, hold 0.063 ns, 35 slew and 0 capacitance violations, 0 antenna nets, 1 clock nets with slow register pins
   eco: u_config_regs/channel\[13\].word_gate.gate_cell_copy_9 upsized from sky130_fd_sc_hd__sdlclkp_2 to sky130_fd_sc_hd__sdlclkp_4 for u_config_regs/channel\[13\].word_clk_copy_9
   eco: 2, 404 changed nets and 123 other nets with a set or reset pin across a worker boundary to reroute
   eco: 2 routed in 462 s, 527 nets rerouted, 103159 of 103728 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: 2_antenna_1 routed in 336 s, 130 nets rerouted, 104410 of 104471 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 2, setup 0.033 ns, hold 0.063 ns, 0 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: 3496 changed nets rerouted and 3568 other nets moved by the router in 2 rounds, listed in .../reports
   eco: stage took 55.0 minutes before the timing report

Every route was incremental and none stopped with ``DRT-1231``. The stage
took 55 minutes before its timing report, against 104 in ``release_1_2``
(whose first round routed the whole design) and 106 in ``release_1_1``
(whose rounds both did). The incremental global routes took the wires off 472
nets that no step had changed (89 in round 1 and 387 in round 2, four of them in both), and the router moved others to clear what it
could not clear with them held; the stage lists all 3,568
(``6_4_moved_nets.txt``), against 41,624 in ``release_1_2``.

With the setup margin, round 1 changed 3,131 nets, against 803 in
``release_1_2``, and its reroute left 35 pins over the slew limit, up to
0.98 ns: nets that the repair had timed on the placement estimate came out
of the route with far longer wire (the buf_4 ``load_slew18896`` drives
0.21 pF of wire to three gate copies within 150 um of it). Round 2 repaired
them on the extraction, and its reroute kept every figure: +0.033 ns of
setup and no slew violation on the stage's own extraction. Two slow clock
nets were mended by upsizing a gate or a copy; no split buffer went in.

Stage times on 8 threads: 1 h 45 min from synthesis to the filled database
(24 min global placement, 16 min tree, 9 min global route, 51 min detailed
route), 56 min for the ECO with its timing report, 5 min for the views,
29 min for the sign-off command and 11 min for the project's checks: 3 h
27 min for ``make signoff`` in all.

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
   * - ``6_4_eco``, on its extraction
     - +0.033 ns
     - +0.063 ns, the worse corner
     - (in the column to the left)
     - 48.55%
     - 530,089 with fill
   * - ``6_final``, extracted (sign-off)
     - +0.033 ns
     - +0.396 ns
     - +0.063 ns
     - 48.55%
     - 530,089 with fill

Before the tree, the hold figures are those of ideal clocks.

Sign-off
--------

The command's checks, with ``--record``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 526 s
   PASS  slack        48 of 48 items passed, 527 s
   PASS  clocks       13 of 13 items passed, 673 s
   PASS  lvs          11 of 11 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS flagstaff_hf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items of note, from its ``report.json``:

.. code-block:: text

   slack setup/func/ss_100C_1v60 0.0333 ns, gen_engine[0].u_engine/lane_b.read_select[13]$_SDFF_PP0_/Q to gen_engine[0].u_engine/solver.seed[9]$_DFF_P_/D
   slack hold/func/ss_100C_1v60 0.39614 ns, hold/func/ff_n40C_1v95 0.062873 ns, hold/shift/ss_100C_1v60 0.39686 ns
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_region_store/bank[0].wrapper.bank.macro/addr0[4] 0.5253 ns (at most 0.75)
   clocks slew/func/tt_025C_1v80 130.57 ps (at most 150), gen_engine[0].u_engine/jacobian.buffer[2].value[12]$_DFF_P_/CLK; 0 of 13898 pins over
   clocks port_skew/func/ss_100C_1v60/core_clk 0.11903 ns (at most 0.5); port_skew/shift/ss_100C_1v60/shift_clk 0.20405 ns (at most 1.2)
   ir drop/VPWR 0.13217 %, drop/VGND 0.13178 % (at most 3)
   power total 126.5 mW on the run test=workload, mode func, corner tt_025C_1v80
   lvs top/flagstaff_hf compared 530089 instances, 104932 nets and 199 ports

The worst slew on any pin is now 0.525 ns, on an SRAM address pin, where
``release_1_2`` had five pins over 0.75 ns.

Clock report
------------

``scripts/clock_report.tcl`` on the final layout (8 items failed):

.. code-block:: text

   FAIL skew func ss_100C_1v60 core_clk: 0.499 ns over 13825 clock pins, from 3.588 ns at u_region_store/bank[2].wrapper.address_q[2]$_DFF_P_/CLK to 4.087 ns at gen_engine[0].u_engine/lane_a.slot[26].value[16]$_DFF_P_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 core_clk: 4.087 ns, mean 3.836 ns (budget 4.0)
   FAIL skew func ss_100C_1v60 fab_clk: 0.201 ns over 97 clock pins, from 3.851 ns at u_ahb_port/hrdata_q[3]$_DFF_PN0_/CLK to 4.052 ns at u_ahb_port/held_address[3]$_DFF_P_/CLK (limit 0.200)
   FAIL insertion func ss_100C_1v60 fab_clk: 4.052 ns, mean 3.950 ns (budget 4.0)
   PASS port registers func ss_100C_1v60 core_clk: 106 within 0.116 ns of the mean 3.836 ns (limit 0.300)
   PASS port registers func ss_100C_1v60 fab_clk: 123 within 0.100 ns of the mean 3.950 ns (limit 0.300)
   INFO clock-pin slew func ss_100C_1v60: worst 0.223 ns of 13922 register and macro clock pins
   FAIL skew func tt_025C_1v80 core_clk: 0.279 ns over 13825 clock pins (limit 0.200)
   INFO insertion func tt_025C_1v80 core_clk: 2.319 ns, mean 2.188 ns
   PASS skew func tt_025C_1v80 fab_clk: 0.101 ns over 97 clock pins (limit 0.200)
   PASS skew func ff_n40C_1v95 core_clk: 0.173 ns over 13825 clock pins (limit 0.200)
   INFO insertion func ff_n40C_1v95 core_clk: 1.549 ns, mean 1.469 ns
   PASS skew func ff_n40C_1v95 fab_clk: 0.062 ns over 97 clock pins (limit 0.200)
   FAIL skew shift ss_100C_1v60 shift_clk: 0.499 ns over 13922 clock pins (limit 0.200)
   FAIL insertion shift ss_100C_1v60 shift_clk: 4.087 ns, mean 3.837 ns (budget 4.0)
   PASS tree offset shift ss_100C_1v60: fab_clk tree mean 3.950 ns against core_clk tree mean 3.836 ns, 0.114 ns apart (limit 0.200)
   PASS port registers shift ss_100C_1v60 shift_clk: 229 within 0.207 ns of the mean 3.837 ns (limit 0.300)
   FAIL skew shift tt_025C_1v80 shift_clk: 0.279 ns over 13922 clock pins (limit 0.200)
   PASS skew shift ff_n40C_1v95 shift_clk: 0.173 ns over 13922 clock pins (limit 0.200)

The tree is that of ``release_1_2``, and so are its misses: core_clk skew
0.499 ns at ss (0.502 there) and insertion 4.087 ns against the 4.0 ns
budget. One item changed side: the ``fab_clk`` skew at ss is 0.201 ns, 1 ps
over the limit, where ``release_1_2`` read 0.200 ns and passed. The tree
stage balanced that tree to a 0.195 ns spread on its estimate (3.839 to
4.034 ns), so it stands at the limit in both builds. Here its nets keep the
wires of the first detailed route (none of them was rerouted or moved by
the ECO), where ``release_1_2``'s ECO had routed the whole design again.
Both clocks' causes are in ``signoff/pending``.

Worst paths
-----------

Five worst paths at ss for setup and at ss and ff for hold, from the sign-off
command's reports (``runs/worst_paths.py`` on its timing folder). The shift
mode's hold paths are those of the functional mode, and its setup paths the
reset's maximum delay (+6.15 ns at ss).

.. code-block:: text

   func ss setup
     +0.033  gen_engine[0].u_engine/lane_b.read_select[13] -> gen_engine[0].u_engine/solver.seed[9]    launch 4.174, data 11.097, capture 16.068
     +0.050  gen_engine[0].u_engine/lane_b.read_select[13] -> gen_engine[0].u_engine/solver.seed[10]   launch 4.174, data 10.980, capture 16.068
     +0.142  gen_engine[0].u_engine/lane_b.read_select[13] -> gen_engine[0].u_engine/solver.seed[7]    launch 4.174, data 10.968, capture 16.084
     +0.160  gen_engine[0].u_engine/lane_b.read_select[13] -> gen_engine[0].u_engine/solver.cube[1]    launch 4.174, data 11.001, capture 16.094
     +0.183  gen_engine[0].u_engine/lane_b.read_select[13] -> gen_engine[0].u_engine/solver.seed[0]    launch 4.174, data 10.919, capture 16.168
   func ss hold
     +0.396  scan_in[0] -> u_region_store/bank[0].wrapper.capture_q[0]                          launch 3.647, data 0.399, capture 3.914
     +0.401  u_scheduler/ready_seeds[40] -> gen_engine[1].u_engine/control.next_center[10]       launch 3.498, data 0.637, capture 4.087
     +0.404  scan_in[1] -> u_seeder/next_first[1]                                               launch 3.647, data 0.612, capture 4.058
     +0.410  scan_in[2] -> u_region_store/bank[1].wrapper.write_n_q                             launch 3.647, data 0.445, capture 3.979
     +0.411  gen_engine[1].u_engine/workspace.write_n_q -> gen_engine[1].u_engine/workspace.workspace.macro  launch 3.448, data 0.653, capture 3.938
   func ff hold
     +0.063  u_scheduler/ready_seeds[40] -> gen_engine[1].u_engine/control.next_center[10]       launch 1.339, data 0.209, capture 1.555
     +0.069  gen_engine[1].u_engine/control.channel[0] -> gen_engine[0].u_engine/control.channel[1]  launch 1.371, data 0.194, capture 1.570
     +0.073  gen_engine[1].u_engine/control.next_length[2] -> gen_engine[1].u_engine/control.region_length[2]  launch 1.364, data 0.207, capture 1.568
     +0.074  gen_engine[0].u_engine/solver.diagonal_threshold[0].value[4] -> gen_engine[0].u_engine/solver.diagonal_threshold[2].value[2]  launch 1.398, data 0.201, capture 1.600
     +0.075  u_scheduler/ready_seeds[19] -> gen_engine[1].u_engine/control.next_sigma[19]        launch 1.355, data 0.206, capture 1.555

The worst setup paths are still the solver's operand selects, now from
``lane_b.read_select[13]`` (``release_1_2``: ``[26]``). Their data takes
11.10 ns (11.25 ns there), the launch clock arrives at 4.174 ns (3.991 ns)
and the capture clock at 16.068 ns (16.070 ns).

Clock network cells
-------------------

``runs/clock/tree_cells.tcl`` on the final database:

.. code-block:: text

   SRAM clock buffer                    12 cells      165.2 um2
   clock gate                          449 cells     9636.7 um2
   clock gate copy                    3501 cells    74674.1 um2
   delay chain                         920 cells     4642.0 um2
   leaf buffer, ungated registers      137 cells     1028.5 um2
   tap tree                            691 cells    15910.3 um2
   trunk and H-tree                     34 cells     1021.0 um2
   clock tree, all                    5744 cells   107077.7 um2
   hold buffers                        377 cells     3788.6 um2

The only change from ``release_1_2`` is the second gate copy that the ECO
upsized (2.5 um2 more). The delay chains are the tree stage's 978 (920
cells), and the hold buffers the same 377.

Power
-----

The sign-off command reads 126.5 mW at tt on the workload (126.4 mW in
``release_1_2``). The flow's report on the same activity
(``make clock-power``):

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             7.76e-03   8.39e-04   1.38e-07   8.60e-03  10.2%
   Combinational          4.14e-03   1.11e-02   2.69e-07   1.52e-02  18.0%
   Clock                  2.15e-02   1.53e-02   6.53e-08   3.68e-02  43.6%
   Macro                  2.38e-02   0.00e+00   8.99e-05   2.39e-02  28.3%
   Total                  5.72e-02   2.72e-02   9.04e-05   8.45e-02 100.0%

The clock network takes 36.8 mW, as in ``release_1_2`` (17.7 mW in
``release_1_1``).

Hand-off views
--------------

``runs/views/check_views.sh`` ran on this run's views in a folder outside
the build (``VIEWS_RUN=release_1_2b``): the SDC of each mode loads without a
message at every corner, the models, the abstract (obstructions on nwell,
pwell and li1 to met4), the audit (530,089 instances of 138 cells, 6 macros,
0 disallowed) and the pin table (197 signal pins) passed, and it ended
``views: PASS``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``release_1_1``
     - ``release_1_2``
     - ``release_1_2b``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: slack, electrical; 27 checks pass
     - SIGNOFF PASS, 29 checks
   * - Setup WNS, ss
     - +0.057 ns
     - -0.021 ns
     - +0.033 ns
   * - Hold WNS, ss and ff, both modes
     - +0.303 and +0.052 ns
     - +0.387 and +0.059 ns
     - +0.396 and +0.063 ns
   * - core_clk skew, ss, tt, ff (clock report)
     - 0.746, 0.407, 0.255 ns
     - 0.502, 0.288, 0.181 ns
     - 0.499, 0.279, 0.173 ns
   * - core_clk insertion at ss, latest and mean
     - 5.890 and 5.476 ns
     - 4.087 and 3.843 ns
     - 4.087 and 3.836 ns
   * - fab_clk skew at ss
     - 0.186 ns
     - 0.200 ns
     - 0.201 ns
   * - Shift-mode port registers from their mean, ss
     - 0.484 ns
     - 0.202 ns
     - 0.207 ns
   * - Clock-pin slew, tt (sign-off)
     - 146.44 ps
     - 129.35 ps
     - 130.57 ps
   * - Delay chains
     - 1,362
     - 978
     - 978
   * - Clock tree cells and area
     - 4,299 cells, 74,737 um2
     - 5,744 cells, 107,075 um2
     - 5,744 cells, 107,078 um2
   * - ECO split buffers
     - 69
     - 0 (one gate copy upsized)
     - 0 (one gate and one copy upsized)
   * - Hold buffers
     - 1,583
     - 377
     - 377
   * - Electrical, worst slew at ss
     - 0 pins over, 0.5945 ns
     - 5 pins over, 0.7765 ns
     - 0 pins over, 0.5253 ns
   * - IR drop
     - 0.132% per rail
     - 0.132% per rail
     - 0.132% per rail
   * - Power, tt, workload; clock network in the flow's report
     - 107.1 mW; 17.7 mW
     - 126.4 mW; 36.8 mW
     - 126.5 mW; 36.8 mW
   * - Utilization, final
     - 47.82%
     - 48.48%
     - 48.55%
   * - ECO stage time
     - 1 h 46 min, whole design routed in both rounds
     - 1 h 44 min, whole design routed in round 1, incremental after it
     - 55 min, every route incremental
   * - Other nets moved by the ECO
     - all, twice
     - 41,624
     - 3,568

What is left
------------

- The clock report's core_clk skew (0.499 ns at ss, 0.279 ns at tt) and
  insertion (4.087 ns against 4.0 ns), and now the ``fab_clk`` skew at ss
  (0.201 ns, 1 ps over) and insertion (4.052 ns). The tree did not change in
  this build; ``runs/release_1_2.rst`` gives where the spread sits and the
  steps not yet tried.
- The clock network's power (36.8 mW in the flow's report) stays doubled
  against ``release_1_1``.
- The ECO's setup margin multiplies what its first round changes (3,131
  nets), and the nets that it times on the placement estimate can come out
  of the route with several times the wire; a second round mends them, at
  about 25 minutes a round.
- The stage frees the set and reset nets across worker boundaries on every
  route (120 to 123 nets), also in the antenna passes, which costs each
  route a few minutes and reroutes those nets each time.
