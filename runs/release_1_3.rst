Release 1.3, first build: the fit quality and seed repairs, six pins over the slew limit
=========================================================================================

Release 1.3 carries two repairs of the fit engine into a new layout run on
the frozen outline. The fit quality is now taken from a sum of squared
residuals of its own, fine enough at every block exponent, and a region with
a seed whose scaled amplitude is not positive is no longer iterated.
``doc/units/fit_engine.rst`` gives the rules. This run built the layout with
``make views`` in a clean clone at commit 235e779 (the repaired RTL), with an
empty ``build/`` folder, on 8 threads. Every stage input up to the views is
the same in the release commit 7649353, except ``flow/eco.tcl``. The ECO
stage ended with six pins over the slew limit, so the run is not a release;
its sign-off run (below) is a first look, outside ``make signoff``.

What changed in the design
--------------------------

The 55th entry of the normal equations drops 13 bits of every *r*\ :sup:`2`
product, which at block exponent *k* is 2\ :sup:`15 - 2k` counts squared.
The quality of a 20,000-count pulse with residuals of 60 counts therefore
read 0. The solver now sums *r*\ :sup:`2` >> 2 in a 34-bit register beside
the lanes, from the lane that issues the product, and the quality divides
that sum >> 2\ *k* by the degrees of freedom. The entry and the solve are
unchanged. A seed of zero or below (or of one count at *k* = 0) gave the
scale divisor 0 and *Q* = 32767, so the steps had the wrong sign. Such a
region now takes the not-fitted path in *p* + 3 cycles. The reference model
does the same, and every case was regenerated from it.

The new bench run ``quality_seeds`` holds both. On the RTL of release 1.2
(commit 08a86f2) it fails with 16 errors in 11 of its 12 regions, for
example:

.. code-block:: text

   bench: error at 146864 ns, core cycle 11749: unexpected hit record 50002c076f808ff8: channel 20 center 11.00 amplitude 7614 sigma 8/16 quality 255 flags 1000
   bench:   nearest expected 5000383d0cc10ff1: channel 20 center 14.00 amplitude -3021 sigma 16/16 quality 255 flags 0001
   bench: error at 146864 ns, core cycle 11749: unexpected hit record 0c006009c4860000: channel 3 center 24.00 amplitude 10002 sigma 96/16 quality 0 flags 0000
   bench:   nearest expected 0c006009c48603c0: channel 3 center 24.00 amplitude 10002 sigma 96/16 quality 60 flags 0000

On the repaired RTL it passes, with the ten other runs. The engine's unit
bench passes its five seeds (2,487 records with the two of ``run.sh``), and
the engine alone synthesizes to 20,391 cells (20,273 before).

.. list-table:: Quality of ``quality_seeds``'s pulses (41 samples, sigma 6, residuals of +d and -d)
   :header-rows: 1

   * - Amplitude, d (counts)
     - *k*
     - Release 1.2
     - Release 1.3 and the model
   * - 20,000, 60
     - 0
     - 0
     - 242
   * - 12,000, 70
     - 1
     - 0
     - 255
   * - 10,000, 30
     - 1
     - 0
     - 60
   * - 6,000, 40
     - 2
     - 23
     - 108
   * - 3,000, 20
     - 3
     - 5
     - 27
   * - 1,500, 10
     - 4
     - 1
     - 6
   * - 600, 10
     - 5
     - 5
     - 6

Layout
------

The stages ran as in release 1.2, on the same floorplan and flow. Global
placement took 31 minutes and the tree 24, because the CI run of the same
sources shared the machine during them.

.. code-block:: text

   4_1_gplace setup_wns_slow 1.248 setup_tns 0.00 hold_wns_slow -0.239 hold_wns_fast -0.055 utilization 45.92 instances 146257
   5_cts setup_wns_slow 0.575 setup_tns 0.00 hold_wns_slow 0.288 hold_wns_fast 0.057 utilization 47.94 instances 152645
   6_1_groute setup_wns_slow -0.011 setup_tns -0.01 hold_wns_slow 0.211 hold_wns_fast 0.077 utilization 48.43 instances 157657 overflow 0
   6_2_droute setup_wns_slow -0.016 setup_tns -0.02 hold_wns_slow 0.238 hold_wns_fast 0.077 utilization 48.45 instances 158040 drc 0 antennas 0
   6_final setup_wns_slow 0.210 setup_tns 0.00 hold_wns_slow 0.370 hold_wns_fast 0.069 utilization 48.54 instances 530781 parasitics extracted

The ECO stage took three rounds and 56 minutes:

.. code-block:: text

   eco: after round 0, setup 0.096 ns, hold 0.069 ns, 7 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 1, setup 0.204 ns, hold 0.070 ns, 14 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 2, setup 0.211 ns, hold 0.069 ns, 6 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: after round 3, setup 0.210 ns, hold 0.069 ns, 6 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: violations remain after 3 rounds

   gen_engine[0].u_engine/_44837_/A        0.75    0.80   -0.05 (VIOLATED)
   ANTENNA_291/DIODE                       0.75    0.80   -0.05 (VIOLATED)
   gen_engine[0].u_engine/_46208_/A        0.75    0.80   -0.05 (VIOLATED)
   gen_engine[0].u_engine/_44836_/Y        0.75    0.80   -0.05 (VIOLATED)
   u_config_regs/_5609_/A                  0.75    0.79   -0.04 (VIOLATED)
   u_config_regs/_5608_/Y                  0.75    0.79   -0.04 (VIOLATED)

The six pins belong to two nets, each driven by a nand3_4, the largest
nand3: ``gen_engine[0].u_engine/_11208_`` to two nand2_1 and a diode up to
125 um away, and ``u_config_regs/_1772_`` to one nand2_1 168 um away. The
repair_design of rounds 2 and 3 left both alone, and a session that read
the last extraction and ran repair_design with the stage's margins ended
with the same six violations in 11 s.

Sign-off, first look
--------------------

``signoff run`` on a copy of this run's build folder, in a clone of commit
13439cb (the same sources, and the bench run ``quality_seeds``), failed only
on the two slew items:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 578 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst gen_engine[0].u_engine/_44837_/A 0.8037 ns (at most 0.75), ANTENNA_291/DIODE 0.8037 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 6 pins over; worst gen_engine[0].u_engine/_44837_/A 0.8037 ns (at most 0.75), ANTENNA_291/DIODE 0.8037 ns (at most 0.75)

The run ended ``SIGNOFF FAIL flagstaff_hf (not signed off): 28 passed;
failed: electrical, record``. The record item compares a run without
``--record`` with the figures that release 1.2 recorded, so a new layout
fails it (wire length 4.4465e+06 um against 4.5786e+06, excepted endpoints
11,806 against 11,668); ``make signoff`` records its own. Every other check
passed, DRC and LVS included, with setup +0.211 ns at ss, hold +0.070 ns,
128.49 mW and 93,430 synthesized cells (92,621 in release 1.2).

Fix
---

``flow/eco.tcl`` now scans the load pins after repair_design in every round
and puts a buf_6 beside the driver of a net with a load still over the
limit less a margin. The first form (commit 7649353) took every signal net
with a load over 0.525 ns, the repair's own margin. In a session on this
run's ECO database with its last extraction, it buffered 13 nets and left
no pin over the limit on the estimate, but in run ``release_1_3b``
(``runs/release_1_3b.rst``) it made the ECO worse. The second form (commit
3dbaf5a) leaves nets that a buffer or an inverter drives to repair_design
and takes loads over 0.675 ns; in the same session it buffered exactly the
two nand3_4 nets above and left no pin over the limit. Run ``release_1_3c``
(``runs/release_1_3c.rst``) redid the ECO with it.
