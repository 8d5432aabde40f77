Placement by unit
=================

This record shows where each unit of the frozen RTL sits in its detailed
placement (``4_3_dplace``, the placement that run ``routed_2`` was routed
from), so that you can judge whether global placement needs more guidance
than the engine seeding it has. The routed picture of run ``routed_1`` shows
the west part of the band between the bank rows nearly empty and the logic
crowded into the centre and east. The figures below measure that.

.. image:: placement_units.png
   :width: 100%

Every standard cell is drawn in its unit's colour. Taps are left out, the
SRAMs are outlined (B0 to B3 are the region banks, W0 and W1 the
workspaces) and the grey cells are the repair buffers and the reset logic
at the top level. You can redraw the picture and the figures with:

.. code-block:: text

   printf 'read_db build/flagstaff_hf/4_3_dplace.odb\nwrite_def build/flagstaff_hf/4_3_dplace.def\n' > write_def.tcl
   openroad -no_init -no_splash -threads 2 -exit write_def.tcl
   klayout -zz -r runs/unit_image.py -rd def=build/flagstaff_hf/4_3_dplace.def \
     -rd lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
               build/flagstaff_hf/approved/sky130_fd_sc_hd_approved.lef
               build/flagstaff_hf/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
               build/flagstaff_hf/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
     -rd png=runs/placement_units.png
   openroad -no_init -no_splash -threads 2 -exit runs/placement_units_measure.tcl

The LEFs are those of ``make picture``. The measure script reads
``4_3_dplace.odb`` (or the database in ``IN_ODB``) with the flow's views and
constraints, and takes about half a minute.

Where the units sit
-------------------

Positions are cell centres. The die's thirds split at x = 945.7 um and
1,891.4 um, so B0 and B2 lie in the west third, B1 and B3 in the centre
third, W0 across the centre and east thirds and W1 in the east third. The
band between the bank rows runs from y = 450.0 um to 1,440.6 um. The centroid
is the mean of the cell centres, and the central box holds the 5th to the
95th percentile of the cells in each axis.

.. list-table:: Units in ``4_3_dplace``
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
     - Bounding box (um)
     - Centroid (um)
     - Central 90% (um)
     - West
     - Centre
     - East
     - In band
   * - ``u_segmenter``
     - 6,823
     - 82,360
     - (1005, 1190) (2406, 1807)
     - (1809, 1486)
     - (1378, 1247) (2269, 1758)
     - 0.0%
     - 56.9%
     - 43.1%
     - 41.5%
   * - ``u_region_store``
     - 958
     - 13,443
     - (228, 56) (1508, 1424)
     - (1025, 986)
     - (648, 475) (1141, 1418)
     - 13.8%
     - 86.2%
     - 0.0%
     - 99.9%
   * - ``u_seeder``
     - 4,643
     - 33,465
     - (1052, 545) (2433, 1710)
     - (1954, 1286)
     - (1662, 1076) (2347, 1652)
     - 0.0%
     - 35.8%
     - 64.2%
     - 68.0%
   * - ``u_scheduler``
     - 4,253
     - 53,362
     - (1099, 466) (2199, 1410)
     - (1709, 1166)
     - (1158, 524) (2135, 1326)
     - 0.0%
     - 77.5%
     - 22.5%
     - 100.0%
   * - ``gen_engine[0].u_engine``
     - 35,307
     - 269,736
     - (529, 26) (2564, 1155)
     - (1286, 820)
     - (738, 540) (1717, 1095)
     - 13.6%
     - 85.8%
     - 0.6%
     - 100.0%
   * - ``gen_engine[1].u_engine``
     - 35,310
     - 269,841
     - (1665, 42) (2824, 1119)
     - (2279, 752)
     - (1786, 532) (2749, 1013)
     - 0.0%
     - 13.6%
     - 86.4%
     - 100.0%
   * - ``u_hit_queue``
     - 1,490
     - 15,729
     - (1663, 923) (2822, 1108)
     - (2335, 1011)
     - (1951, 940) (2793, 1081)
     - 0.0%
     - 2.8%
     - 97.2%
     - 100.0%
   * - ``u_ahb_port``
     - 198
     - 4,393
     - (2079, 1818) (2313, 1878)
     - (2168, 1855)
     - (2088, 1824) (2262, 1875)
     - 0.0%
     - 0.0%
     - 100.0%
     - 0.0%
   * - ``u_config_regs``
     - 5,616
     - 70,705
     - (1845, 1089) (2439, 1859)
     - (2145, 1610)
     - (1898, 1413) (2355, 1788)
     - 0.0%
     - 4.4%
     - 95.6%
     - 13.4%
   * - other
     - 3,194
     - 22,734
     - (14, 450) (2823, 1878)
     - (1601, 1004)
     - (575, 475) (2572, 1633)
     - 20.1%
     - 42.1%
     - 37.8%
     - 87.1%

The cells cover 835,769 um\ :sup:`2` of the 3.47 mm\ :sup:`2` of open core
(band and open row ends), or 24.1%. At the placer's target density of 0.55
they need 1.52 mm\ :sup:`2`, so more than half of the open core stays empty
wherever the placer leaves it.

.. list-table:: Cell density in the open core
   :header-rows: 1

   * - Zone
     - Area (um\ :sup:`2`)
     - Cells (um\ :sup:`2`)
     - Density
     - Largest units by area
   * - Band, west third
     - 926,786
     - 60,907
     - 6.6%
     - engine 0 87%, other 9%, region store 4%
   * - Band, centre third
     - 936,810
     - 353,849
     - 37.8%
     - engine 0 60%, scheduler 12%, engine 1 9%
   * - Band, east third
     - 926,508
     - 298,234
     - 32.2%
     - engine 1 79%, hit queue 5%, seeder 4%
   * - North row, east of B3
     - 579,313
     - 122,665
     - 21.2%
     - configuration registers 53%, segmenter 35%, seeder 6%
   * - South row, east of W1
     - 105,292
     - 8
     - 0.0%
     - engine 1

Wire length
-----------

The wire length is the half-perimeter of each net's pins (cell centres, and
the pin shapes on the SRAMs). Repair buffers outside the units are looked
through, so a net that was buffered counts as one net. A net that leaves its
unit is split into a star from its driver, with one box for the driver and
the loads in each unit. Clock nets, the ten tie nets, the scan inputs (the
chains are stitched by location after placement) and the core reset net
(2,859 pins) are left out. Inside the units the nets add up to 2,662 mm,
between them to 271 mm.

.. list-table:: Nets inside each unit
   :header-rows: 1

   * - Unit
     - Nets
     - Length (um)
     - Mean (um)
   * - ``u_segmenter``
     - 6,714
     - 250,367
     - 37.3
   * - ``u_region_store``
     - 1,010
     - 208,159
     - 206.1
   * - ``u_seeder``
     - 4,511
     - 112,754
     - 25.0
   * - ``u_scheduler``
     - 4,043
     - 81,288
     - 20.1
   * - ``gen_engine[0].u_engine``
     - 35,129
     - 938,682
     - 26.7
   * - ``gen_engine[1].u_engine``
     - 35,132
     - 876,886
     - 25.0
   * - ``u_hit_queue``
     - 1,417
     - 71,929
     - 50.8
   * - ``u_ahb_port``
     - 117
     - 1,941
     - 16.6
   * - ``u_config_regs``
     - 5,537
     - 120,109
     - 21.7

.. list-table:: The ten longest connections between units, driver to loads
   :header-rows: 1

   * - Driver
     - Loads
     - Nets
     - Length (um)
     - Mean (um)
   * - ``u_scheduler``
     - engine 1 (dispatch and copy buses)
     - 181
     - 45,249
     - 250.0
   * - West pins (``smp_*``)
     - ``u_segmenter``
     - 23
     - 36,323
     - 1,579.3
   * - ``u_scheduler``
     - engine 0 (dispatch and copy buses)
     - 181
     - 34,475
     - 190.5
   * - ``u_config_regs``
     - ``u_segmenter`` (thresholds and hysteresis)
     - 1,280
     - 24,254
     - 18.9
   * - ``u_segmenter``
     - ``u_region_store``
     - 29
     - 21,630
     - 745.9
   * - ``u_ahb_port``
     - ``u_config_regs`` (register access)
     - 44
     - 16,450
     - 373.9
   * - ``u_config_regs``
     - ``u_seeder`` (hysteresis)
     - 640
     - 11,833
     - 18.5
   * - ``u_segmenter``
     - ``u_scheduler``
     - 38
     - 10,307
     - 271.2
   * - ``u_config_regs``
     - engine 0
     - 19
     - 9,720
     - 511.6
   * - ``u_config_regs``
     - engine 1
     - 19
     - 9,086
     - 478.2

The nets at each SRAM show how far its logic sits from its pins. The slack
is that of the worst path through the macro's read data at ss_100C_1v60 on
the placement's parasitics with ideal clocks. The SRAM views are typical
only (with the 10% derate), so every slack here is an estimate. The region
banks are read on the falling edge and their data is captured on the next
rising edge, so those paths have half a period.

.. list-table:: Nets at the SRAMs
   :header-rows: 1

   * - Macro
     - Nets
     - Mean (um)
     - ``dout0`` mean (um)
     - ``din0`` mean (um)
     - ``addr0`` mean (um)
     - Read slack
   * - B0
     - 61
     - 578.5
     - 649.1
     - 412.7
     - 732.7
     - 3.177 ns
   * - B1
     - 61
     - 156.8
     - 144.9
     - 122.1
     - 282.3
     - 4.283 ns
   * - B2
     - 61
     - 608.0
     - 671.8
     - 421.3
     - 828.7
     - 3.245 ns
   * - B3
     - 61
     - 150.4
     - 107.1
     - 115.4
     - 372.1
     - 4.516 ns
   * - W0
     - 72
     - 118.5
     - 186.6
     - 24.3
     - 234.6
     - 4.266 ns
   * - W1
     - 72
     - 176.1
     - 138.6
     - 216.7
     - 192.4
     - 4.338 ns

The worst sample input (``smp_channel[5]`` to ``u_segmenter/in_channel[5]``)
has 3.645 ns of slack through a clock buffer and four repeaters, and the
worst hit output 2.736 ns.

Diagnosis
---------

The plan ("Floorplan and clocking", its opening diagram and the section
"Macro rows") puts the segmenter behind the west pins at the west end of the
band, the seeder and the scheduler after it, the engine logic over the
workspaces and the hit queue at the east pins, with the AHB slave and the
configuration registers in the open part of the north row. The placement
follows it at the east end and departs from it at the west end.

The empty west band is first a matter of utilization. The cells fill 24% of
the open core, and nothing but the 23 sample inputs and the pins of B0 and
B2 pulls toward the west, so the placer leaves its spare area there. The
west third of the band holds 6.6% of cells, most of them the west edge of
engine 0. This alone costs nothing.

The segmenter is not behind the west pins. None of its cells lie in the west
third, 58.5% lie north of the band, and its centroid is 1.8 mm from the west
edge. The sample inputs therefore run 1.58 mm on average. The cause is in the
netlist. The configuration registers drive 1,280 threshold and hysteresis nets
(a 16-bit threshold and hysteresis for each of the 40 channels) into the
segmenter and 640 into the seeder, against 23 nets from the west pins and 76
register-access nets from the AHB port. The plan places the configuration
registers under the AHB pins, which are fixed on the north edge, so the
segmenter and the seeder follow them there. The plan's two positions cannot
both hold unless that bus of 1,920 nets crosses the band.

The region store's capture registers for B0 and B2 are not at their own banks.
They sit beside those of B1 and B3, at x = 965 um to 1,075 um over the west
end of B1 and under that of B3. Their read data crosses about 650 um of band
through four to six repeaters a bit, on the half-period path, and has 1.0 ns
to 1.3 ns less slack than that of B1 and B3. The write data and address nets
of B0 and B2 average about 415 um and 780 um, against about 120 um and 330 um
at B1 and B3, because their drivers sit in the centre too. With the typical
SRAM views the half-period reads still have 3.2 ns, but that margin is the one
that a slower SRAM at the slow corner would use up.

The engines are not in front of their workspaces. The global placement stage
seeds each engine into a region of 480 by 420 um (201,500 um\ :sup:`2`) in
front of its workspace, but an engine has 269,800 um\ :sup:`2` of cells,
which need about 490,000 um\ :sup:`2` at the target density of 0.55. The
Nesterov passes spread each engine out of its region, and the stage's report
gives 7.9% (engine 0) and 31.7% (engine 1) of the cells left inside. Engine
1 ends up in front of W1 and the east end of the band. Engine 0 lies west of
it, mostly over B1 (x = 738 um to 1,717 um against W0's 1,557 um to
2,037 um). Its workspace nets stay short (118.5 um on average), because its
workspace interface logic sits at the pins, but engine 0 takes the centre of
the band that the plan gives to the shared units.

Guidance
--------

The data justifies two changes in ``flow/place_global.tcl``, both by
query like the existing engine seeding. None of them was run. The effects
below are expectations, which a global placement trial must confirm with
this record's script.

#. Place each bank's capture registers at the bank. Find
   ``u_region_store/bank[k].wrapper.capture_q*`` and its ``capture_gate``
   by the bank index, as the macro script finds the banks, and place them on
   legal sites in the rows just beyond the keep-out, in front of the bank's
   ``dout0`` pins, fixed before global placement. Seeding would probably not
   hold them, as it did not hold the engines, because the read select pulls
   them toward the centre. The
   half-period read of B0 and B2 then becomes a short wire like that of B1
   and B3 (about 1 ns more slack), the repeaters on those 64 bits go, and the
   long wire moves to the full-period path after the capture register.

#. Size the engine regions from the engines. Derive each region from the
   engine's cell area over the target density, with the width running from
   the middle of the channel west of its workspace to the middle of the one
   east of it, and the depth capped by the band. For W0 that is about 540 by
   910 um. For W1 it ends short of the hit queue's strip at the east pins,
   about 610 by 800 um. Engine 0 should then move about 500 um east in front
   of W0, and the centre third of the band over B1 should open to the
   scheduler, the seeder and the region store. The stage's own report of
   cells inside the regions (now 7.9% and 31.7%) shows whether it worked.

Moving the segmenter west is not justified by these figures. It could only
move together with the configuration registers and the seeder, because
stretching the 1,920 configuration nets across the band would cost far more
wire than it saves. As a group it would shorten the sample inputs, the
segmenter's writes and the B0 and B2 addresses by some 70 mm in all, and
lengthen the 76 register-access nets and the engines' configuration nets by
about as much. The sample inputs already have 3.6 ns of slack. If the
group is moved, the register-access bus is the one to cross the band,
because it is registered at both ends (``u_ahb_port`` holds the access,
address and write data in flops, and ``u_config_regs`` drives its read data
from a register), and the plan's section "Macro rows" would change with
it.

Fence regions are not a choice here, because the placer's fence regions
diverged on this design (GPL-0305), which is why the engines are seeded.

Not run
-------

No placement was run with the guidance above. The slacks come from the
placement's estimated parasitics with ideal clocks and the SRAMs' typical
views, so they are estimates, and the routed slack of these paths was not
read. Routing congestion by zone was not measured.
