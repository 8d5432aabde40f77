Clocking
========

``core_clk`` enters on the west edge at the center of the band and clocks
everything but the AHB slave. An unloaded trunk of inverters carries it to
the center of the die, and a symmetric H-tree spreads it from there to eight
taps over the die. Below each tap the tree builder makes an ordinary leaf
tree, and every clock gate drives a leaf tree of its own. Delay chains below
the taps then bring every register and SRAM clock pin to the same arrival,
so that the west and east port registers see the same clock. ``fab_clk``
gets a local tree beside its north pin, padded to the mean ``core_clk``
arrival.

``flow/cts.tcl`` builds all of it on the placed database. It finds the clock
ports from the constraints and the sinks by following each clock net through
the clock gates, so no instance name is written into the script.

core_clk tree
-------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Built by
   * - Trunk, west pin to die center
     - 5 clkinv_16 over 1,403 um, one stage every 400 um or less
     - ``flow/cts.tcl``, placed at fixed points
   * - H-tree, die center to the taps
     - 3 levels, 2 + 2 + 1 inverter stages, 8 taps in 2 columns and 4 rows
       (taps near no sink would be removed)
     - ``flow/cts.tcl``, placed at fixed points
   * - Leaf trees under each tap and each clock gate
     - clkbuf_4, clkbuf_8, clkbuf_16, clusters of up to 30 sinks within
       100 um
     - ``clock_tree_synthesis -clk_nets``, every tap and gated net listed
   * - SRAM clock pins
     - One clkbuf_8 beside each pin, fed from the nearest ungated leaf net
     - ``flow/cts.tcl``
   * - Balancing
     - Chains of clkdlybuf4s50_1, clkdlybuf4s25_1 and clkbuf_1, each ending in
       a clkbuf_1, clkbuf_2 or clkbuf_4 that drives its pins
     - ``flow/cts.tcl``, below the taps only

The tree uses inverters, because at the slow corner a clkinv_16 stage over
400 um of met3 takes about 0.2 ns against 0.37 ns for a clkbuf_16 stage. The
trunk gets one more stage where needed, so that the inverter count from the
pin to every tap is even. Each H-tree level splits the longer side of the
sink region in two, and both branches of a level have the same length and
the same number of inverters. The sink region is the spread of the clock
gates and ungated registers that hang on the taps (1% trimmed on each side),
centered on the die.

Each tap takes the clock gates and ungated registers nearest to it. The tree
builder leaves a net behind a clock gate alone unless it is named, so the
stage lists every tap net and every gated net. Dummy loads are not used, so
every clock cell drives a sink.

The SRAM clock pins are taken off the clock before the tree is built. Each
gets a clkbuf_8 beside the macro edge, fed from the leaf net, not behind a
clock gate, whose driver is nearest, since the macro must see every edge.
Few ungated registers sit near the west banks and near the far edges, where
the unused ``clk1`` pins are, so some of these feeds are long: in run
``routed_1`` they ranged from 45 to 1,012 um. The balancing
step then treats the macro pin as one more sink, so the macro clock arrives
with the flops that feed it and capture its read data.

Balancing
---------

Every clock gate takes ``core_clk`` directly, and no register is behind more
than one gate. In the engines the idle enable (``fit_active``) is combined
into the enable of each register group's gate, not placed as a second gate in
front of it. Registers behind a gate still arrive later than the ungated
ones, by the gate and one more leaf tree, so the stage measures the late
arrival at every sink and delays the early branches until they meet the
latest one. A branch is delayed where it leaves its parent net, as high in
the tree as it can, so one chain serves a whole subtree. Each pass inserts
80% of the gap, because a chain that ends late cannot be undone, and the
next pass measures what the chains gave. The first eight passes aim at the
latest arrival before balancing and the last three at the latest arrival
after them. Nothing is inserted in the trunk or the H-tree, which stay
symmetric. The chain delays in the script are the means measured on a
balanced trial tree: taken at their unloaded values, every chain ended about
0.07 ns late and the latest sink kept moving out.

A chain is never shorter than one clkbuf_1, 0.22 ns at the slow corner, so
gaps below about 0.19 ns are left. In run ``routed_1`` the passes ended with
the ``core_clk`` sinks between 7.45 and 7.83 ns on the global route estimate.
Resizing the leaf drivers to close the last gaps was tried on a trial tree
and made the spread worse, from 0.38 to 0.72 ns, because one size step moved
a loaded leaf by more than the gap it was meant to close, so the stage does
not do it.

The arrivals are measured on a global route of the legalized tree, which is
routed again before every pass. A tree balanced on the placement estimate
spread over 0.8 ns on the extracted layout, against 0.3 ns in the stage.

``fab_clk`` is padded to the mean ``core_clk`` arrival. In shift mode both
clock ports carry the tester clock, and the port budgets count from the mean
arrival over both trees, so an unpadded AHB slave would sit far from the
mean. In the functional mode the clocks are asynchronous, so the mean rather
than the latest arrival serves, and the AHB registers are not delayed past
the rest.

After balancing, the stage reads the constraints again with
``::clock_tree_built`` set, so that the port delays count from a register
near the mean arrival, and then repairs setup and hold at both corners.

Figures
-------

The table gives the targets and the figures of ``scripts/clock_report.tcl``
on the extracted final layout of run ``routed_1``. They rest on the SRAMs'
typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk insertion delay, latest and mean
     - about 3 ns at the slow corner
     - 7.47, 7.12 ns
     - 4.17, 3.98 ns
     - 2.78, 2.64 ns
   * - core_clk skew over all register and SRAM clock pins
     - below 200 ps at the slow corner
     - 0.81 ns
     - 0.42 ns
     - 0.28 ns
   * - Port registers against the mean arrival, func mode, core_clk and
       fab_clk
     - within 300 ps
     - 0.24, 0.34 ns
     - 0.08, 0.16 ns
     - 0.08, 0.09 ns
   * - Port registers against the mean arrival, shift mode
     - within 300 ps
     - 1.04 ns
     - 0.53 ns
     - 0.30 ns
   * - Register clock-pin slew, worst (sign-off clocks check)
     - at most 150 ps at tt
     -
     - 284 ps, 63 pins over
     -

The earliest pin is a lockup latch, which opens on the falling edge, and the
latest core_clk pins are configuration and engine registers. The
``fab_clk`` tree ends about 0.8 ns after the ``core_clk`` mean on the
extracted layout, although the balancing passes put it at the mean on the
global route estimate, so the shift-mode figure is the worst.

The insertion delay is far above the plan's 3 ns. The trunk and H-tree take
about 2.5 ns at the slow corner, and each leaf tree of the tree builder costs
1.0 to 1.5 ns at that corner. In run ``routed_1`` the engines still had two
levels of gating, so an engine register passed three leaf trees and two
clock gates. The RTL now has one level of gating, which removes one gate and
one leaf tree from the latest path. No layout of it has been measured yet.
The port budgets are unaffected, because they count from the mean arrival,
but the 5% derate on the parts of the tree that two registers do not share
costs setup and hold margin.

The skew, the shift-mode port figure and the clock-pin slew are open items
in ``signoff/pending``. Balancing on the extracted layout, in place of the
global route estimate, and a smaller cluster diameter for the leaf trees are
the next changes to the stage.

Checking the tree
-----------------

``scripts/clock_report.tcl`` measures the tree on the final layout, in one
session for each mode and corner, with the corner's extracted parasitics
(``6_final.CORNER.spef`` beside the database). Run it with::

   IN_ODB=build/flagstaff_hf/6_final.odb openroad -no_init -exit scripts/clock_report.tcl

It prints one line for each item and exits with 1 if any fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Limit
   * - ``skew``
     - Every mode, corner and clock, over all register and SRAM clock pins
     - 200 ps
   * - ``insertion``
     - Every mode and clock at the slow corner (INFO at the other corners)
     - 3.0 ns
   * - ``clock slew``
     - Every pin of the clock nets, where the SDC sets a clock-path maximum
       transition (INFO otherwise, with the worst pin)
     - The SDC's limit
   * - ``port registers``
     - Every mode, corner and clock, registers reached from an input port or
       driving an output port
     - 300 ps from the mean arrival

A latency is taken midway between the early and the late arrival of the
register's active edge, as the port budgets take it. An SRAM clock pin is
taken at the rising edge, on which the macro takes its inputs, although its
read data leave on the falling one. ``core_rst_n`` is left out of the port
registers, because it is bounded by a maximum delay and not by a port
budget.
