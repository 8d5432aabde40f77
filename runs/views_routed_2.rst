Views of routed 2: hand-off views checked for chip integration
==============================================================

The hand-off views that ``make views`` wrote from the database of run
``routed_2`` were checked as chip integration takes them in: the SDC of each
mode in a fresh OpenSTA session, the LEF abstract against the GDS, the DEF
and the pin plan, the Liberty model of each corner against the block's own
timing, and the approved-list audit of the final netlist and database. Every
figure below is from run ``routed_2``. Figures that rest on the SRAMs'
typical-only view are estimates.

The checks are scripts in ``runs/views/``, and one command runs them all on
a set of views, so the release set can be checked the same way::

   VIEWS_RUN=routed_2 runs/views/check_views.sh build/flagstaff_hf

It runs nine OpenSTA sessions (three corners, each with the ``func`` SDC, the
``shift`` SDC and the models' conditions) at two threads, the abstract check,
the audit and the pin table of the integration notes. It took 9.5 minutes.
Its last line on the current set is ``views: FAIL in sdc``, for the reason
given below.

Three faults were found in ``flow/final.tcl`` and fixed there. The set in
``build/flagstaff_hf/`` was then brought to what the fixed script writes,
without a ``make`` target: the LEF and SDC steps were run on the written files
with ``tclsh``, and the model step (``MODEL_CORNER`` of ``flow/final.tcl``)
was run once for each corner on ``6_final.odb``, held to two CPUs with
``taskset``. The database, DEF, netlist, SPEF and GDS are those of the run.

SDC of each mode
----------------

Read as the first thing after the netlist and SPEF, the SDC copies loaded
without a message in the functional mode, but left every clock ideal::

   views: clock core_clk propagated 0
   views: clock fab_clk propagated 0

``at_mean_arrival`` propagates the clocks only where ``::clock_tree_built``
is set, which the sign-off command and the flow do before they read the SDC
and a fresh session does not. The port budgets were then counted from an
ideal clock edge, which is not what the block is signed off with. The final
stage now writes each copy with ``set ::clock_tree_built 1`` ahead of the
constraints. With that, both modes propagate their clocks at every corner
and the ``core_clk`` mean arrival reads 7.128 ns at ss_100C_1v60, as in the
sign-off timing.

The ``shift`` SDC prints 667 warnings at every corner, all of this kind::

   Warning 1554: .../6_final.shift.sdc line 73, 'ANTENNA_1012/DIODE' is not a valid start point.
   Warning 1554: .../6_final.shift.sdc line 73, 'ANTENNA_1013/DIODE' is not a valid start point.

Line 73 of the copy is line 71 of ``constraints/shift.sdc``, which takes
every endpoint of the ``core_clk`` fanout as the start of a hold false path.
That fanout holds the 667 antenna diodes that routing put on the clock nets.
The sign-off command's own sessions print the same 667 lines
(``[WARNING STA-1554] SDC line 1, ...``), and its ``sdc`` check does not
count them. The fix belongs in ``constraints/shift.sdc``. This line in its
place was tried in a scratch copy at ss_100C_1v60:

.. code-block:: tcl

   set core_clock_pins [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports core_clk] -flat -endpoints_only]] -filter "is_register_clock == 1"]

It keeps every other pin of the fanout (13,838 flop, latch and SRAM clock
pins), drops the 667 diode pins, loads without a message and leaves the
shift-mode hold at -0.51 ns, as before. It has not been applied, so the SDC
check still fails in the shift mode. The functional SDC loads without a
message at every corner. Linking the netlist prints ``Warning 198`` for the
fill and tap cells, which have no Liberty view in the kit. That is outside
the SDC and harmless.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that holds
a shape, and the met5 hookups over the SRAMs made it obstruct met5 over the
whole block::

   abstract: obstructed layers nwell, pwell, li1, met1, met2, met3, met4, met5
   FAIL met5 carries no obstruction, so the chip's straps keep their tracks

The chip's straps cross the block on met5, so that obstruction would stop
them. The final stage now drops the met5 layer from the abstract's
obstructions. The hookups stay as VPWR and VGND pins, and the GDS shows no
other met5 in the block. With that, every item of the check passes:

.. code-block:: text

   PASS 197 signal pins: LEF layer and rectangle equal the GDS pin shape under each label (0 differ: [])
   PASS 482 LEF supply shapes on met4 equal the GDS's 482
   PASS 54 LEF supply shapes on met5 equal the GDS's 54
   PASS VPWR: 26 met5 segments, each 3.1 um wide on y = 22.5 + 90 k (0 off track)
   PASS VGND: 28 met5 segments, each 3.1 um wide on y = 67.5 + 90 k (0 off track)
   PASS 238 met5 shapes in the GDS hierarchy, all inside the supply segments (0 outside, first [])
   abstract: obstructed layers nwell, pwell, li1, met1, met2, met3, met4
   PASS met4: obstruction [0.0, 10.64, 2837.1, 1891.4] covers the GDS extent [1.215, 10.64, 2825.025, 1890.225] (0 shapes outside it and the pins)
   PASS west: pins in the planned order, 2.72 um apart, two pitches around core_clk (0 steps off)
   PASS north: pins in the planned order, 2.76 um apart (0 steps off)
   PASS core_clk at 945.54 um, stated 945.54 um
   PASS fab_clk at 2161.77 um, stated 2161.77 um

The check also holds the outline (2,837.1 x 1,891.4 um in the LEF, the DEF and
the GDS boundary), every pin shape of the LEF against the DEF, and each
edge's layer, pin size and order against the plan of ``flow/pins.tcl`` and
the floorplan document.

Liberty models
--------------

``flow/final.tcl`` writes each corner's model in a session of its own with
only that corner's Liberty and SPEF loaded. The fast model's clock-to-output
is 0.356 to 0.369 times the slow model's on all 107 outputs, and no output has
the same figure in both, so no model took another corner's timing.

The comparison then found the clock-to-output arcs 53 to 71 ps late at
ss_100C_1v60 against the block timed as the model is written. For
``hit_data[63]`` the model read 7.703 ns at 0.5 fF, while the block with
20 fF on the pin reads 7.707 ns and without it 7.635 ns. The model's
session read the SDC's ``set_load``, and timing for ``at_mean_arrival`` then
reduced the output nets with that load in place. The model writer sets the
load aside, but the reduced nets keep it, and the load table adds it again.
The model SDC now leaves out ``set_load`` as it already left out
``set_driving_cell``, and ``hit_data[63]`` reads 7.628 ns at 0.5 fF.

The table gives the model minus the block's timing at each corner, for the
largest difference in size and the median of each port group, at 20 fF on
each output. The block is timed four ways: as signed off, with the SDC's
buf_2 drivers and its derates (5% on cells and wires, 10% on the SRAMs); with
the derates and a sharp edge at each pin; with the drivers and no derates;
and as the models are written, with neither. The clock-to-output row
compares the latest output path, and the row marked earliest compares the
earliest path with the same arc, since the model has only the latest.

.. list-table:: Model minus block, run ``routed_2`` (ns, largest / median)
   :header-rows: 1

   * - Corner
     - Group
     - Arc
     - Sign-off
     - Derated
     - Underated
     - As written
   * - ss_100C_1v60
     - ``smp_*``
     - setup
     - -0.451 / -0.151
     - -0.458 / -0.419
     - 0.333 / 0.297
     - -0.005 / 0.000
   * - ss_100C_1v60
     - ``smp_*``
     - hold
     - -0.788 / -0.741
     - -0.442 / -0.409
     - -0.332 / -0.309
     - 0.001 / 0.000
   * - ss_100C_1v60
     - ``hit_*``
     - setup (``hit_ready``)
     - -0.159
     - -0.457
     - 0.329
     - 0.001
   * - ss_100C_1v60
     - ``hit_*``
     - hold (``hit_ready``)
     - -0.737
     - -0.398
     - -0.318
     - 0.000
   * - ss_100C_1v60
     - ``hit_*``
     - clock-to-output
     - -0.812 / -0.795
     - -0.416 / -0.398
     - -0.393 / -0.386
     - -0.015 / -0.008
   * - ss_100C_1v60
     - ``hit_*``
     - earliest
     - 0.159 / 0.056
     - 0.517 / 0.414
     - -0.367 / -0.349
     - 0.126 / 0.029
   * - ss_100C_1v60
     - ``ahb_*``
     - setup
     - -0.578 / -0.431
     - -0.678 / -0.496
     - 0.129 / 0.106
     - 0.007 / 0.004
   * - ss_100C_1v60
     - ``ahb_*``
     - hold
     - -0.686 / -0.553
     - -0.572 / -0.459
     - -0.122 / -0.095
     - -0.005 / 0.000
   * - ss_100C_1v60
     - ``ahb_*``
     - clock-to-output
     - -0.628 / -0.622
     - -0.458 / -0.452
     - -0.178 / -0.171
     - -0.016 / -0.009
   * - ss_100C_1v60
     - ``ahb_*``
     - earliest
     - 0.394 / 0.387
     - 0.548 / 0.542
     - -0.145 / -0.058
     - 0.111 / 0.104
   * - ss_100C_1v60
     - ``scan_*``
     - setup
     - -0.243 / -0.154
     - -0.434 / -0.405
     - 0.321 / 0.259
     - -0.005 / -0.002
   * - ss_100C_1v60
     - ``scan_*``
     - hold
     - -0.750 / -0.634
     - -0.431 / -0.407
     - -0.302 / -0.226
     - 0.001 / 0.000
   * - ss_100C_1v60
     - ``scan_*``
     - clock-to-output
     - -0.857 / -0.845
     - -0.460 / -0.448
     - -0.386 / -0.384
     - -0.009 / -0.007
   * - ss_100C_1v60
     - ``scan_*``
     - earliest
     - 0.281 / 0.191
     - 0.639 / 0.550
     - -0.312 / -0.263
     - 0.195 / 0.114
   * - tt_025C_1v80
     - ``smp_*``
     - setup, hold
     - -0.249, -0.440
     - -0.260, -0.245
     - 0.182, -0.186
     - -0.003, -0.001
   * - tt_025C_1v80
     - ``hit_*``
     - setup, hold, clock-to-output, earliest
     - -0.068, -0.412, -0.449, 0.070
     - -0.237, -0.222, -0.229, 0.269
     - 0.178, -0.177, -0.218, -0.215
     - -0.002, 0.000, -0.008, 0.052
   * - tt_025C_1v80
     - ``ahb_*``
     - setup, hold, clock-to-output, earliest
     - -0.308, -0.369, -0.339, 0.210
     - -0.358, -0.311, -0.249, 0.291
     - 0.069, -0.062, -0.094, -0.091
     - -0.006, 0.001, -0.009, 0.050
   * - tt_025C_1v80
     - ``scan_*``
     - setup, hold, clock-to-output, earliest
     - -0.124, -0.416, -0.475, 0.146
     - -0.237, -0.238, -0.255, 0.345
     - 0.177, -0.170, -0.214, -0.187
     - 0.001, 0.000, -0.004, 0.098
   * - ff_n40C_1v95
     - ``smp_*``
     - setup, hold
     - -0.148, -0.293
     - -0.169, -0.162
     - 0.124, -0.125
     - 0.001, -0.001
   * - ff_n40C_1v95
     - ``hit_*``
     - setup, hold, clock-to-output, earliest
     - -0.047, -0.276, -0.298, 0.036
     - -0.161, -0.146, -0.151, 0.170
     - 0.124, -0.120, -0.144, -0.143
     - 0.004, -0.001, -0.004, 0.026
   * - ff_n40C_1v95
     - ``ahb_*``
     - setup, hold, clock-to-output, earliest
     - -0.206, -0.243, -0.218, 0.140
     - -0.242, -0.207, -0.163, 0.190
     - 0.041, -0.037, -0.059, -0.052
     - -0.005, -0.001, -0.007, 0.033
   * - ff_n40C_1v95
     - ``scan_*``
     - setup, hold, clock-to-output, earliest
     - -0.079, -0.280, -0.317, 0.103
     - -0.157, -0.157, -0.169, 0.236
     - 0.120, -0.116, -0.143, -0.117
     - 0.001, -0.001, -0.002, 0.073

The tt and ff rows give the largest difference of each arc. ``fab_rst_n``
follows ``ahb_*`` (-0.448 and -0.608 ns for setup and hold at ss, signed
off). ``core_rst_n`` has a setup arc in the models (-6.382 ns at ss) and no
check in the block, which bounds it by a 12.5 ns maximum delay instead.

So each model carries its corner's port timing as the model is written,
within 16 ps. It does not carry the block's sign-off timing. OpenSTA's model
writer sets the derates aside, writes setup and hold as scalars, and writes
only the latest clock-to-output. The sign-off's buf_2 on ``core_clk`` makes
the block's clocks 0.38 ns later at ss than the models' sharp edge, which
eases setup and costs hold in the sign-off column. The
integration notes give the derated column's largest figures as margins for
the chip and the insertion change of a weak clock driver. This part of the
check is a finding, not a pass, and it stays open until the models carry
the derates or the chip takes the margins.

Approved-list audit
-------------------

.. code-block:: text

   audit: reading /work/main/build/flagstaff_hf/6_final.v
   audit: /work/main/build/flagstaff_hf/6_final.v: 533114 instances of 129 cells, 6 macros, 0 disallowed
   audit: reading /work/main/build/flagstaff_hf/6_final.odb
   audit: /work/main/build/flagstaff_hf/6_final.odb: 533114 instances of 129 cells, 6 macros, 0 disallowed
   audit: PASS

Clock insertion
---------------

The sessions also measure the insertion delay of each clock. With a sharp
edge at the pin and no derate, ``core_clk`` reaches its clock pins between
6.35 and 7.10 ns at ss_100C_1v60 (mean 6.75 ns), and the sign-off's buf_2
driver adds 0.38 ns to the mean. The integration notes give every corner.
These figures agree with the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (6.346 and 7.099 ns for ``core_clk`` at
ss_100C_1v60).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Views of ``make views``
     - After the fixes in ``flow/final.tcl``
   * - ``func`` SDC in a fresh session
     - No message, clocks ideal at every corner
     - No message, clocks propagated at every corner
   * - ``shift`` SDC in a fresh session
     - 667 warnings at every corner, clock ideal
     - 667 warnings at every corner, clock propagated (fix proposed for
       ``constraints/shift.sdc``)
   * - LEF obstructions
     - nwell to met5, met5 over the whole block
     - nwell to met4, no met5
   * - Model clock-to-output, ``hit_data[63]``, ss, 20 fF
     - 7.777 ns against 7.707 ns in the block
     - 7.703 ns against 7.707 ns
   * - Worst model arc against the block timed as written
     - +71 ps (ss clock-to-output)
     - 16 ps
   * - Approved-list audit
     - 0 disallowed
     - 0 disallowed

What failed or was not checked
------------------------------

* The ``shift`` SDC still prints 667 warnings in a fresh session, so the SDC
  check fails in that mode until ``constraints/shift.sdc`` takes the line
  above.
* The models lack the block's derates and earliest clock-to-output, as
  described above. The notes give margins in their place.
* The models cover the functional mode only. Shift-mode timing of the block
  is judged on its netlist with the ``shift`` SDC.
* The static drop was not measured again on this run. The notes give the
  0.13% of run ``routed_1``.
* The abstract was not tried in a chip-level floorplan or router, and the
  GDS of this run has not been through DRC or LVS.
* The pin plan is checked by its rules (edge, layer, size, order, pitch and
  the positions the notes state), not by deriving the band center from the
  macro rows again.
* The views will be rebuilt for the release. The script above must run on
  them, and the pin table, the insertion table and the margins in the
  integration notes must be taken from its output.
