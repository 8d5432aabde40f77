Views of release 1.0: hand-off views checked for chip integration
=================================================================

The hand-off views of run ``release_1_0``, written by ``make signoff`` in a
clean clone at commit 88be698, were checked with the scripts of
``runs/views/``, as for run ``routed_2`` (``runs/views_routed_2.rst``)::

   VIEWS_RUN=release_1_0 runs/views/check_views.sh CLONE/build/flagstaff_hf WORK

The models, the audit and the pin table passed, and the check ended
``views: FAIL in sdc abstract``. Every figure below is from run
``release_1_0``. Figures that rest on the SRAMs' typical-only view are
estimates.

SDC of each mode
----------------

The functional SDC loads without a message at every corner, and both clocks
are propagated. The shift SDC prints two warnings at every corner:

.. code-block:: text

   Warning 1554: .../6_final.shift.sdc line 67, 'ANTENNA_3392/DIODE' is not a valid start point.
   Warning 1554: .../6_final.shift.sdc line 67, 'ANTENNA_614/DIODE' is not a valid start point.
   views: FAIL 6_final.shift.sdc at ss_100C_1v60 prints 2 lines, the first shown above, all in .../shift.ss_100C_1v60.log

The ``core_clk`` list had been limited to register clock pins after run
``routed_2``, but ``fab_clock_pins`` still took every endpoint of the
``fab_clk`` fanout, and routing put two antenna diodes on that tree.
``constraints/shift.sdc`` now builds ``fab_clock_pins`` the same way as
``core_clock_pins``. The sign-off command's ``sdc`` check passed both modes on
the unfixed constraints, since it does not count these warnings.

The shift SDC copy was then written again from the fixed constraints and
checked on the same views with ``check_views.sh RESULTS WORK sdc``. The first
attempt ran on a results folder of links that lacked ``approved/`` and
``macros/``, so every session stopped before the SDC was read and nothing was
checked:

.. code-block:: text

   views: FAIL func at ss_100C_1v60: the session stopped: Error: cannot read file .../res/approved/sky130_fd_sc_hd__ss_100C_1v60.lib.
   views: FAIL in session

With those two links added, the check passed:

.. code-block:: text

   views: 6_final.shift.sdc at ss_100C_1v60 loads without a message
   views: 6_final.shift.sdc at tt_025C_1v80 loads without a message
   views: 6_final.shift.sdc at ff_n40C_1v95 loads without a message
   views: PASS

The shift clock stays propagated, and its mean arrival is unchanged (5.368 ns
at ss_100C_1v60). The new copy differs from the build's only in the
``fab_clock_pins`` line, and the release set must carry it in place of the
build's.

LEF abstract
------------

The abstract matches the DEF and the GDS, pin for pin and shape for shape,
and its supply pins, met5 hookups and obstructions are as in ``routed_2``.
Two items of the pin plan failed:

.. code-block:: text

   PASS LEF size 2838.3 x 1892.2 um equals the DEF die area
   PASS 197 signal pins: LEF layer and rectangle equal the GDS pin shape under each label (0 differ: [])
   PASS 238 met5 shapes in the GDS hierarchy, all inside the supply segments (0 outside, first [])
   abstract: obstructed layers nwell, pwell, li1, met1, met2, met3, met4
   PASS west: pins in the planned order, 2.72 um apart, two pitches around core_clk (0 steps off)
   PASS east: pins in the planned order, 2.72 um apart (0 steps off)
   FAIL north: pins in the planned order, 2.76 um apart (1 steps off)
   PASS core_clk at 945.54 um, stated 945.54 um
   FAIL fab_clk at 2162.69 um, stated 2161.77 um

``flow/pins.tcl`` is the same in both runs, but the outline is not. The
floorplan stage sizes the die from the synthesized area, which grew with the
release RTL (one clock-gate level) from 689,206 to 691,790 um2, so the die
came out 1.2 x 0.8 um larger. That moves the east
core edge by three sites, and with it the center of the north pin group,
which lies midway between the east edge of bank B3 (1,496.84 um) and the
core edge. The release center, 2,162.46 um, falls exactly halfway between
the met2 tracks at 2,162.23 and 2,162.69 um. ``pins.tcl`` rounds each pin's
running position to the nearest track, so at that tie the floating-point
error decides. The first pin rounds west and every later one east, which
leaves one step of 3.22 um (seven tracks). The stage's arithmetic, run in
``tclsh`` for both die heights, gives the positions of both LEFs.

.. list-table:: North edge, routed_2 against release_1_0 (um)
   :header-rows: 1

   * - Item
     - ``routed_2``
     - ``release_1_0``
   * - Die
     - 2,837.1 x 1,891.4
     - 2,838.3 x 1,892.2
   * - East core edge
     - 2,826.70
     - 2,828.08
   * - Center of the north pin group
     - 2,161.77
     - 2,162.46
   * - ``ahb_hrdata[31]``
     - 2,067.93
     - 2,068.39
   * - ``ahb_hrdata[30]``
     - 2,070.69
     - 2,071.61
   * - ``fab_clk``
     - 2,161.77
     - 2,162.69
   * - ``ahb_hwdata[31]``
     - 2,308.05
     - 2,308.97

The west and east pins hang on the band center, which the die height does
not move (687 rows in both), so they are where ``routed_2`` had them.

The north item is a true finding: the plan asks for 2.76 um, and the check
is right to fail the one step of 3.22 um. Its fix belongs in
``flow/pins.tcl`` (round the first position once and step by whole tracks),
which was not changed. The ``fab_clk`` item is not a fault of the layout,
since 2,162.69 um is where the plan puts the clock on this outline. The
stated figure comes from ``STATED`` in ``runs/views/check_abstract.py``,
which holds the ``routed_2`` positions that the integration notes give
(``core_clk``, ``hit_valid``, ``hit_ready`` and ``fab_clk``). Those figures
belong in the notes, which now give 2,162.69 um from the release LEF. The
script was not changed, so this item keeps failing until it takes its
figures from the notes.

The sign-off command fails its outline targets on the same difference:

.. code-block:: text

   fail die_width_um/max : 2838.3 (at most 2837.2)
   fail die_height_um/max : 1892.2 (at most 1891.5)

Liberty models
--------------

.. code-block:: text

   models: clock-to-output of 107 outputs, fast over slow 0.355 to 0.375, 0 equal
   models: PASS

The table gives the model minus the block's timing, for the largest
difference in size and the median of each port group, at 20 fF on each
output. The four columns time the block as in ``runs/views_routed_2.rst``:
as signed off, with derates and a sharp clock edge, with the drivers and no
derates, and as the models are written. The ``hit_*`` setup and hold rows
are ``hit_ready`` alone.

.. csv-table:: Model minus block, run ``release_1_0`` (ns, largest / median)
   :header: Corner, Group, Arc, Ports, Sign-off, Derated, Underated, As written

   ss_100C_1v60, ``smp_*``, setup, 23, -0.255 / -0.061, -0.362 / -0.325, 0.343 / 0.302, 0.005 / 0.001
   ss_100C_1v60, ``smp_*``, hold, 23, -0.701 / -0.648, -0.349 / -0.316, -0.333 / -0.311, -0.001 / 0.000
   ss_100C_1v60, ``hit_*``, setup, 1, -0.084, -0.382, 0.330, 0.003
   ss_100C_1v60, ``hit_*``, hold, 1, -0.641, -0.302, -0.317, 0.001
   ss_100C_1v60, ``hit_*``, clock-to-output, 65, -0.729 / -0.701, -0.333 / -0.305, -0.390 / -0.384, -0.012 / -0.007
   ss_100C_1v60, ``hit_*``, earliest, 65, 0.125 / -0.039, 0.484 / 0.319, -0.365 / -0.357, 0.166 / 0.021
   ss_100C_1v60, ``ahb_*``, setup, 51, -0.458 / -0.280, -0.579 / -0.403, 0.133 / 0.127, -0.008 / -0.002
   ss_100C_1v60, ``ahb_*``, hold, 51, -0.624 / -0.522, -0.497 / -0.391, -0.123 / -0.120, -0.001 / 0.000
   ss_100C_1v60, ``ahb_*``, clock-to-output, 34, -0.524 / -0.516, -0.346 / -0.338, -0.182 / -0.178, -0.013 / -0.008
   ss_100C_1v60, ``ahb_*``, earliest, 34, 0.276 / 0.267, 0.437 / 0.428, -0.139 / -0.068, 0.109 / 0.101
   ss_100C_1v60, ``fab_rst_n``, setup, 1, -0.319, -0.410, 0.094, -0.006
   ss_100C_1v60, ``fab_rst_n``, hold, 1, -0.534, -0.422, -0.101, -0.001
   ss_100C_1v60, ``scan_*``, setup, 8, -0.035 / 0.001, -0.343 / -0.313, 0.345 / 0.338, 0.005 / -0.001
   ss_100C_1v60, ``scan_*``, hold, 8, -0.683 / -0.667, -0.337 / -0.312, -0.333 / -0.326, 0.001 / 0.000
   ss_100C_1v60, ``scan_*``, clock-to-output, 8, -0.788 / -0.754, -0.392 / -0.358, -0.387 / -0.383, -0.009 / -0.005
   ss_100C_1v60, ``scan_*``, earliest, 8, 0.191 / 0.131, 0.550 / 0.489, -0.283 / -0.230, 0.172 / 0.148
   tt_025C_1v80, ``smp_*``, setup, 23, -0.142 / -0.033, -0.203 / -0.183, 0.190 / 0.167, -0.001 / 0.000
   tt_025C_1v80, ``smp_*``, hold, 23, -0.394 / -0.363, -0.192 / -0.177, -0.190 / -0.175, 0.001 / 0.000
   tt_025C_1v80, ``hit_*``, setup, 1, -0.038, -0.207, 0.187, -0.003
   tt_025C_1v80, ``hit_*``, hold, 1, -0.380, -0.190, -0.178, 0.000
   tt_025C_1v80, ``hit_*``, clock-to-output, 65, -0.405 / -0.388, -0.185 / -0.168, -0.214 / -0.212, -0.005 / -0.002
   tt_025C_1v80, ``hit_*``, earliest, 65, 0.043 / -0.030, 0.242 / 0.169, -0.213 / -0.206, 0.064 / 0.003
   tt_025C_1v80, ``ahb_*``, setup, 51, -0.239 / -0.148, -0.304 / -0.218, 0.072 / 0.066, -0.006 / -0.002
   tt_025C_1v80, ``ahb_*``, hold, 51, -0.332 / -0.281, -0.264 / -0.210, -0.067 / -0.064, 0.001 / 0.000
   tt_025C_1v80, ``ahb_*``, clock-to-output, 34, -0.281 / -0.277, -0.187 / -0.182, -0.095 / -0.094, -0.005 / -0.003
   tt_025C_1v80, ``ahb_*``, earliest, 34, 0.142 / 0.137, 0.228 / 0.223, -0.091 / -0.045, 0.050 / 0.045
   tt_025C_1v80, ``fab_rst_n``, setup, 1, -0.172, -0.228, 0.057, -0.003
   tt_025C_1v80, ``fab_rst_n``, hold, 1, -0.291, -0.229, -0.055, 0.000
   tt_025C_1v80, ``scan_*``, setup, 8, -0.014 / 0.006, -0.189 / -0.173, 0.190 / 0.187, -0.001 / -0.001
   tt_025C_1v80, ``scan_*``, hold, 8, -0.383 / -0.372, -0.189 / -0.173, -0.187 / -0.183, 0.001 / 0.000
   tt_025C_1v80, ``scan_*``, clock-to-output, 8, -0.435 / -0.417, -0.215 / -0.197, -0.215 / -0.212, -0.005 / -0.002
   tt_025C_1v80, ``scan_*``, earliest, 8, 0.098 / 0.057, 0.297 / 0.256, -0.171 / -0.144, 0.089 / 0.066
   ff_n40C_1v95, ``smp_*``, setup, 23, -0.087 / -0.022, -0.135 / -0.123, 0.128 / 0.114, -0.001 / 0.000
   ff_n40C_1v95, ``smp_*``, hold, 23, -0.264 / -0.243, -0.130 / -0.119, -0.128 / -0.118, 0.001 / 0.000
   ff_n40C_1v95, ``hit_*``, setup, 1, -0.027, -0.140, 0.128, -0.002
   ff_n40C_1v95, ``hit_*``, hold, 1, -0.255, -0.126, -0.121, 0.000
   ff_n40C_1v95, ``hit_*``, clock-to-output, 65, -0.270 / -0.260, -0.123 / -0.113, -0.144 / -0.142, -0.003 / -0.002
   ff_n40C_1v95, ``hit_*``, earliest, 65, -0.024 / -0.017, 0.144 / 0.117, -0.142 / -0.135, 0.025 / 0.006
   ff_n40C_1v95, ``ahb_*``, setup, 51, -0.163 / -0.100, -0.203 / -0.139, 0.045 / 0.040, 0.009 / 0.005
   ff_n40C_1v95, ``ahb_*``, hold, 51, -0.221 / -0.187, -0.177 / -0.141, -0.044 / -0.042, 0.001 / 0.001
   ff_n40C_1v95, ``ahb_*``, clock-to-output, 34, -0.187 / -0.181, -0.127 / -0.121, -0.063 / -0.060, -0.006 / -0.002
   ff_n40C_1v95, ``ahb_*``, earliest, 34, 0.095 / 0.092, 0.150 / 0.146, -0.060 / -0.027, 0.033 / 0.030
   ff_n40C_1v95, ``fab_rst_n``, setup, 1, -0.112, -0.147, 0.037, 0.000
   ff_n40C_1v95, ``fab_rst_n``, hold, 1, -0.195, -0.154, -0.037, 0.001
   ff_n40C_1v95, ``scan_*``, setup, 8, -0.009 / 0.004, -0.127 / -0.116, 0.128 / 0.126, -0.001 / 0.000
   ff_n40C_1v95, ``scan_*``, hold, 8, -0.260 / -0.252, -0.128 / -0.118, -0.127 / -0.124, 0.001 / 0.000
   ff_n40C_1v95, ``scan_*``, clock-to-output, 8, -0.290 / -0.278, -0.143 / -0.131, -0.144 / -0.142, -0.003 / -0.002
   ff_n40C_1v95, ``scan_*``, earliest, 8, 0.070 / 0.042, 0.204 / 0.175, -0.111 / -0.090, 0.066 / 0.051

As written, every arc agrees with the block within 13 ps (``ahb_*``
clock-to-output at ss_100C_1v60). ``core_rst_n`` has a setup arc of
-5.024 ns at ss_100C_1v60, which the block bounds by a maximum delay
instead. The derated column's largest figure of each arc, rounded up to
10 ps, is the margin that the integration notes give. It fell from 0.68 to
0.58 ns for input setup at ss_100C_1v60 (``ahb_*``), and from 0.64 to 0.55 ns
for the earliest clock-to-output (``scan_*``). The models still lack the
derates and the earliest clock-to-output, so this part stays a finding.

Clock insertion
---------------

With a sharp edge at the pin and no derate (the model sessions), the clocks
reach the register clock pins as below. The sign-off's buf_2 on each pin adds
the difference to the last column's mean.

.. list-table:: Insertion delay, run ``release_1_0`` (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest, mean, latest
     - Mean with buf_2
     - Mean in ``routed_2``
   * - ss_100C_1v60
     - ``core_clk``
     - 4.670, 4.989, 5.600
     - 5.366
     - 6.75
   * - ss_100C_1v60
     - ``fab_clk``
     - 5.290, 5.501, 5.680
     - 5.670
     - 7.78
   * - tt_025C_1v80
     - ``core_clk``
     - 2.650, 2.829, 3.150
     - 3.039
     - 3.78
   * - tt_025C_1v80
     - ``fab_clk``
     - 2.900, 3.016, 3.130
     - 3.106
     - 4.33
   * - ff_n40C_1v95
     - ``core_clk``
     - 1.790, 1.908, 2.120
     - 2.049
     - 2.51
   * - ff_n40C_1v95
     - ``fab_clk``
     - 1.920, 2.003, 2.080
     - 2.061
     - 2.83

The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
``core_clk`` read 4.672 and 5.597 ns at ss_100C_1v60. The mean fell by
1.76 ns, but the spread grew from 0.75 to 0.93 ns at ss_100C_1v60.

Approved-list audit
-------------------

.. code-block:: text

   audit: .../6_final.v: 532882 instances of 135 cells, 6 macros, 0 disallowed
   audit: .../6_final.odb: 532882 instances of 135 cells, 6 macros, 0 disallowed
   audit: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``routed_2``
     - ``release_1_0``
   * - ``shift`` SDC in a fresh session
     - 667 warnings at every corner
     - 2 warnings, none with the fixed constraints
   * - LEF abstract
     - Every item passes
     - North step and ``fab_clk`` position fail
   * - Die
     - 2,837.1 x 1,891.4 um
     - 2,838.3 x 1,892.2 um
   * - Worst model arc against the block timed as written
     - 16 ps
     - 13 ps
   * - Largest margin on the models at ss_100C_1v60
     - 0.68 ns
     - 0.58 ns
   * - ``core_clk`` insertion at ss_100C_1v60, mean and spread
     - 6.75 and 0.75 ns
     - 4.99 and 0.93 ns
   * - Approved-list audit
     - 533,114 instances, 0 disallowed
     - 532,882 instances, 0 disallowed

What failed or was not checked
------------------------------

* The abstract check fails on the north step, a fault of ``flow/pins.tcl``
  at a half-track center, and on the ``fab_clk`` figure that the script
  holds from ``routed_2``. Neither file was changed.
* The shift SDC of the build fails the SDC check. Only the copy written from
  the fixed constraints passes, and only the ``sdc`` step was run on it.
* The models lack the block's derates and earliest clock-to-output, and
  cover the functional mode only. The integration notes give margins in
  their place.
