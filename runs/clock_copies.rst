Clock tree trials: gate copies and tap trees
============================================

These runs built the clock tree stage alone, ``flow/cts.tcl`` on the placed
database of run ``release_1_1`` (``4_3_dplace``, the frozen RTL and outline),
on 8 threads. They decided the tree of release 1.2. All figures are at ss on
the stage's global-route estimate, with the 5% late derate, as the stage
prints them. None of these databases was routed.

Run ``release_1_1`` had reached its sinks from 3.427 to 5.963 ns before
balancing. Its late end was the leaf trees under the largest gates, up to
2.65 ns deep, and eleven passes of delay chains then padded every branch to
about 6 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Before balancing
     - After balancing
     - Outcome
   * - ``cts_t1``
     - One gate copy per cluster (40 fF cut), leaf buffers for the ungated
       registers, 700 um trunk and H-tree stages, the tool's tree under each
       of 16 taps
     - 3.399 to 4.853 ns
     - stopped after two passes
     - Trunk 1.508 ns (1.577), H-tree 1.11 to 1.22 ns, but the tap trees
       took 0.68 to 2.06 ns: 300 to 660 copies on the heavy taps
   * - ``cts_t2``
     - 64 taps (350 by 250 um regions)
     - 3.409 to 4.855 ns
     - not finished
     - 12 taps served nothing and were removed, and the H-tree forks that
       lost a branch spread the taps over 0.26 ns
   * - ``cts_t3``
     - 16 taps, two clkbuf_16 levels built by the stage below each tap
     - 3.361 to 4.319 ns
     - 4.058 to 4.393 ns after ten passes; 4.018 to 4.666 ns after a trim
       of one size step a pass
     - The trim overshot; the stage stopped in its design repair
       (``EST-0104``)
   * - ``cts_t4``
     - Copies cut at 35 fF, sdlclkp_2 up to 20 fF
     - 3.353 to 4.284 ns
     - 3.984 to 4.324 ns after eight passes, 3.997 to 4.354 ns after three
       more that aimed at the new latest sink and added 628 chains
     - The script changed under the running stage, which stopped
       (``STA-0341``)
   * - ``cts_t5``
     - As ``cts_t4``, with a trim that takes back every step that
       overshoots
     - 3.353 to 4.284 ns
     - 4.018 to 4.428 ns after the trim
     - The trim moved the mean (4.147 to 4.248 ns) but not the earliest
       sinks; the design repair stopped again (``EST-0104``)
   * - ``cts_t6``
     - As ``cts_t4`` with eight passes only, no trim, and the enable nets
       left to the global route stage's design repair
     - 3.353 to 4.284 ns
     - 3.984 to 4.367 ns, 978 chains
     - Taken for release 1.2
   * - ``cts_t7``
     - As ``cts_t6``, with cluster buffers per 40 ps class of estimated
       copy delay, sized by the class, and the trim
     - 3.379 to 4.504 ns
     - 4.137 to 4.527 ns after four passes (``cts_t6``: 3.960 to 4.304 ns)
     - Stopped; 800 cluster buffers in place of 504 loaded the taps more

Cause and fix
-------------

The copies removed the deep leaf trees: the latest sink before balancing
fell from 5.963 to 4.284 ns, and the spread from 2.54 to 0.93 ns. The trunk
barely gained from longer stages (1.577 to 1.49 ns), because the port's
buf_2 driver gives the first clkinv_16 a 0.36 ns edge and a forked stage
drives twice its branch. The tool's trees under the taps were the next late
end, so the stage builds the tap trees itself, with the same two buffer
levels everywhere:

.. code-block:: text

   cts: 449 clock gates, 3501 copies added, registers per copy (count:copies) 1:310 2:978 3:1060 4:711 5:418 6:241 7:148 8:76 9:7 10:1
   cts: 4085 top sinks of 15024 fF over 16 taps of at most 1033 fF, 665 moved past their nearest tap
   cts: 118 region buffers and 504 cluster buffers below the taps and the fab_clk port
   cts:   one_gate   13456  3.594 = 1.495 + 1.197 + 0.369 + 0.533  4.284 = 1.486 + 1.410 + 0.455 + 0.933
   cts:   ungated      345  3.353 = 1.495 + 1.147 + 0.000 + 0.712  4.099 = 1.486 + 1.392 + 0.000 + 1.221

The taps stay unequal (56 to 2,765 fF of sinks): the engines' sinks lie more
than 400 um from the taps that have room. The heavier taps drive more region
buffers and reach them 0.2 ns later.

What remains after balancing is below the chains' 0.3 ns step. The stage's
list of its earliest and latest sinks shows where it sits:

.. code-block:: text

   cts:   3.984 ns at u_config_regs/channel\[5\].word\[26\]$_DFF_PN0_/CLK, behind ...word_gate.gate_cell_copy_11 (sky130_fd_sc_hd__sdlclkp_2, 2 loads), fed by clock_cluster_buffer_586 (sky130_fd_sc_hd__clkbuf_16)
   cts:   4.318 ns at u_segmenter/channel_state.channel\[32\].control\[4\]$_DFF_PN0_/CLK, behind ...row_gate.gate_cell_copy_2 (sky130_fd_sc_hd__sdlclkp_4, 4 loads), fed by clock_cluster_buffer_170 (sky130_fd_sc_hd__clkbuf_16)

Copies that drive one to three registers are 0.1 ns faster than loaded ones
under the same cluster buffer. Registers of one gate lie spread over the
engines and the configuration registers, so 3,477 of the 3,950 gates and
copies drive five registers or fewer (310 drive one). Neither trim reached them, and the classes of
``cts_t7`` cost more at the taps than they gained.

Figures of ``cts_t6``
---------------------

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - ``release_1_1``
     - ``cts_t6``
   * - Latest sink before balancing
     - 5.963 ns
     - 4.284 ns
   * - Sinks after balancing, estimate at ss
     - 5.710 to 6.086 ns
     - 3.984 to 4.367 ns
   * - Delay chains
     - 1,362
     - 978
   * - Setup WNS at ss
     - +0.236 ns
     - +0.403 ns
   * - Hold WNS at ss and ff
     - +0.299 and +0.013 ns
     - +0.370 and +0.059 ns
   * - Hold buffers inserted by the stage
     - 10
     - 234
   * - Utilization
     - 47.46%
     - 47.89%

Cells of the clock networks at the tree stage (``runs/clock/tree_cells.tcl``;
``release_1_1`` on its final database, with the ECO's split buffers):

.. code-block:: text

   release_1_1 6_final                                cts_t6 5_cts
   ECO split buffer           69 cells     949.7 um2  -
   SRAM clock buffer          12 cells     165.2 um2  12 cells     165.2 um2
   clock gate                449 cells    8988.6 um2  449 cells    9634.2 um2
   clock gate copy             -                      3501 cells  74671.6 um2
   delay chain              1271 cells    6635.1 um2  920 cells    4642.0 um2
   leaf buffer, ungated        -                      137 cells    1028.5 um2
   tap tree                 2458 cells   56797.0 um2  691 cells   15910.3 um2
   trunk and H-tree           40 cells    1201.2 um2  34 cells     1021.0 um2
   clock tree, all          4299 cells   74736.7 um2  5744 cells 107072.7 um2

The copies add 32,000 um2 of clock cells, 0.6% of the core.
