Clocking
========

``core_clk`` enters on the west edge at the center of the band and clocks
everything but the AHB slave. An unloaded trunk of inverters carries it to
the center of the die, and a symmetric H-tree spreads it from there to taps
over the region of its sinks. Every SRAM clock pin has a buffer beside its
macro, and every clock gate stands in the middle of its registers. Below each
tap the tree builder makes an ordinary leaf tree, and every clock gate drives
a leaf tree of its own. Delay chains below the taps then bring every register
and SRAM clock pin to the same arrival, so that the west and east port
registers see the same clock. ``fab_clk`` gets a local tree beside its north
pin, padded to the mean ``core_clk`` arrival.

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
     - clkinv_16, one stage every 400 um or less
     - ``flow/cts.tcl``, placed at fixed points
   * - H-tree, die center to the taps
     - clkinv_16, one level for each halving. Columns and rows follow the
       spread of the top sinks, 4 by 4 (16 taps) in the release floorplan.
       Taps near no sink are removed
     - ``flow/cts.tcl``, placed at fixed points
   * - SRAM clock pins
     - One clkbuf_8 beside each ``clk0`` pin, its input among the top sinks
     - ``flow/cts.tcl``
   * - Leaf trees under each tap and each clock gate
     - clkbuf_4, clkbuf_8, clkbuf_16, clusters of up to 20 sinks within
       60 um
     - ``clock_tree_synthesis -clk_nets``, every tap and gated net listed
   * - Balancing
     - Chains of clkdlybuf4s50_2, clkdlybuf4s25_2 and clkbuf_2, each ending
       in a clkbuf_2 or clkbuf_4 that drives its pins
     - ``flow/cts.tcl``, below the taps only

No cell of the tree has drive 1. A clkbuf_1 that a repair step inserts
elsewhere keeps a free site on each side in every legalization, as conb_1
does, because beside some cells (o21ai_0, and3_1, and2_0) it breaks the
npc.2 rule in the GDS.

Trunk and H-tree
~~~~~~~~~~~~~~~~

The tree uses inverters, because at the slow corner a clkinv_16 stage over
400 um of met3 takes about 0.2 ns against 0.37 ns for a clkbuf_16 stage. The
trunk has no load on the way, so the west and east ends of the band see the
same delay, and it gets one more stage where needed, so that the inverter
count from the pin to every tap is even.

The top sinks are the loads of the ``core_clk`` port before the tree is
built: the clock gates, the ungated registers and the inputs of the SRAM
clock buffers. The stage sizes the H-tree from their spread, taken
symmetric about the die center, with 1% of the sinks trimmed at each end in
each direction. The
number of columns is the power of two nearest, on a log scale, to the width
of that region over 700 um, and the number of rows the same for its height
over 500 um. Leaf regions of about 700 by 500 um keep each tap's own tree to
two or three levels. The SRAM clock buffers stand at the outer macro edges
and widen the region, so the release floorplan gets 4 columns and 4 rows.

Each H-tree level halves the direction with more taps left, and every branch
of a level has the same length and the same number of inverters. Each top
sink then moves to its nearest tap, and a tap that serves nothing is removed
with the inverters that lead only to it.

SRAM clocks and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the clock before the tree is built. Each
gets a clkbuf_8 just outside the macro edge nearest the pin, and the
buffer's input joins the top sinks, so that a tap tree reaches it as it
reaches a clock gate. The balancing then treats the macro pin as one more
sink, so the macro clock arrives with the flops that feed it and capture its
read data. The buffers used to hang on the nearest ungated leaf net, and
few ungated registers sit near the west banks and the far edges, so in run
``routed_1`` those feeds ran from 45 to 1,012 um.

Before the leaf trees are built, every clock gate is moved to the middle of
the registers it drives. The gate then drives a compact leaf tree, and the
longer wire, from the tap to the gate, falls to the tap's tree, which buffers
it. The gates are legalized with the rest of the tree.

Leaf trees
~~~~~~~~~~

The tree builder makes a leaf tree under every tap, every gated net and the
``fab_clk`` port, from clusters of at most 20 sinks within 60 um. It leaves a
net behind a clock gate alone unless the net is named, so the stage lists
every tap net and every gated net. The SRAM clock nets are left out, because
each has its one buffer already. Dummy loads are not used, so every clock
cell drives a sink.

Balancing
~~~~~~~~~

Registers behind a clock gate arrive later than the ungated ones, by the
gate and one more leaf tree. The specification (Clocks and resets) puts no
register behind more than one gate. The stage measures the late arrival at
every sink and delays the early branches until they meet the latest one. A
branch is delayed where it leaves its parent net, as high in the tree as it
can, so one chain serves a whole subtree. Each pass inserts 80% of the gap,
because a chain that ends late cannot be undone, and the next pass measures
what the chains gave. The first eight passes aim at the latest arrival before
balancing and the last three at the latest arrival after them. Nothing is
inserted in the trunk or the H-tree, which stay symmetric. The chain delays
in the script are the means measured on a balanced trial tree.

A chain is never shorter than its driver, a clkbuf_2 of about 0.30 ns at the
slow corner. A smaller gap is left to the nets below, behind the clock gate
or buffer, and stays open at a register, so gaps below about 0.27 ns remain.
Resizing the leaf drivers to close the last gaps was tried on a trial tree
and made the spread worse, from 0.38 to 0.72 ns, because one size step moved
a loaded leaf by more than the gap it was meant to close, so the stage does
not do it.

The arrivals are measured on a global route of the legalized tree, which is
routed again before every pass. A tree balanced on the placement estimate
spread over 0.8 ns on the extracted layout, against 0.3 ns in the stage.

The global route estimate reads the delay chains slow, because it puts a
routing cell's length of wire between chain cells that abut. On run
``routed_2`` the extracted sinks came early by about a tenth of the chains in
front of them (the ungated sinks, behind 4.5 ns of chains, by 0.47 ns, and
the sinks behind two gates, with almost no chain, by 0.09 ns). The balancing
therefore counts every delay chain at 90% of its estimated delay
(``chain_speedup`` of 0.10 in the script).

``fab_clk`` is padded to the mean ``core_clk`` arrival. In shift mode both
clock ports carry the tester clock, and the port budgets count from the mean
arrival over both trees, so an unpadded AHB slave would sit far from the
mean. In the functional mode the clocks are asynchronous, so the mean rather
than the latest arrival serves, and the AHB registers are not delayed past
the rest.

Before and after balancing, the stage prints the earliest and the latest
sink of each kind (ungated, one gate, SRAM and ``fab_clk``) at the slow
corner, each split into trunk, H-tree, gate and leaf delay. After balancing
it also prints the worst clock-pin slew at the slow corner. You can read
from these lines which part of the tree makes a sink late.

Repair
~~~~~~

After balancing, the stage reads the constraints again with
``::clock_tree_built`` set, so that the port delays count from a register
near the mean arrival, and sets the shift-mode offset of the AHB inputs
(:doc:`constraints`). It then repairs setup, and hold with a 0.1 ns margin,
at both corners. The repair runs on the global route estimate that the
balancing measured. The placement estimate reads the tree differently, and
on it run ``routed_1`` inserted 2,384 hold buffers against arrivals that the
layout never had.

The ECO stage measures every register clock pin on the extracted layout.
Where a pin's slew is over 0.23 ns at the slow corner, the loads of its clock
net are split into groups within 80 by 80 um, and each group gets a buffer of
its own at its center: a clkbuf_8 for up to 14 loads and a clkbuf_16 above.
The group nearest the driver gets one too, so that the sinks of the net keep
the same arrival among themselves. A net that a split buffer already drives
and that is still slow in a later round gets a clkbuf_16 in its place. The
limit is 150 ps at the typical corner, and on run ``routed_2`` the slow corner
read a clock edge 1.58 times slower, so 0.23 ns keeps a small margin. In the first
pass of run ``release_1_1`` the ratio was 1.71 at the slowest pin (0.264 ns at ss, 154 ps
at tt), behind a clkbuf_4, the smallest split buffer then. A slow clock pin
also keeps the ECO from passing the routed database unchanged. The ECO
extracts the database again after each round of repair and rerouting, and
runs at most two rounds.

Results
~~~~~~~

Run ``release_1_0`` built the tree as described above. On the
global-route estimate the sinks arrived from 3.376 to 5.858 ns at ss before
balancing (7.456 ns in run ``routed_1``), and eleven passes inserted 1,250
delay chains. On the extracted layout, ``scripts/clock_report.tcl`` read:

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Run ``routed_2``
     - Run ``release_1_0``
     - Target
   * - core_clk skew
     - 0.823 ns
     - 0.925 ns
     - 0.200 ns
   * - core_clk insertion, latest and mean
     - 7.477 and 7.128 ns
     - 5.975 and 5.366 ns
     - about 3 ns
   * - core_clk port registers from their mean
     - 0.255 ns
     - 0.443 ns
     - 0.300 ns
   * - fab_clk port registers from their mean
     - 0.354 ns
     - 0.212 ns
     - 0.300 ns
   * - Shift-mode port registers from the mean over both trees
     - 1.051 ns
     - 0.483 ns
     - 0.300 ns
   * - Clock-pin slew at tt (sign-off clocks check)
     - 287 ps
     - 144.8 ps
     - 150 ps

The tree stage's repair inserted no hold buffer (2,384 in run
``routed_1``), and the ECO split 17 clock nets by 55 buffers. Run
``release_1_1`` built the same tree on the frozen outline (14 taps): core_clk
skew 0.746 ns, insertion 5.890 ns (mean 5.476 ns), core_clk port registers
within 0.262 ns and fab_clk within 0.136 ns of their mean, the shift-mode
tree within 0.484 ns, and 146.44 ps of clock-pin slew at tt; the tree stage
inserted 10 hold buffers and the ECO 69 split buffers in two rounds. The skew and
insertion targets are missed after three attempts; the run record gives the
cause and the next step.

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
