Release 1.0 ECO rerun: clkbuf_1 kept out of the repair
======================================================

This run repeated the ECO and final stages on the filled database of run
``release_1_0`` (``6_3_fill``), with commit a6f58ac, whose only change to the
flow kept clkbuf_1 out of the ECO's ``repair_design``. The stages ran by hand
in a scratch clone, not through ``make``, and only some checks of the
sign-off command were run on the result. Figures that rest on the SRAMs'
typical view are estimates.

The ECO read the same database as in ``release_1_0`` and made the same
moves (17 clock nets split by 55 buffers, 248 resized, 7 buffers in 18 nets,
18 hold buffers, 800 nets rerouted), then three antenna rounds. The buffer in
front of the worst pin took the same name and place, as a buf_1:

.. code-block:: text

   u_region_store/load_slew20365 sky130_fd_sc_hd__buf_1 at (890.100, 473.280)
   flow: 6_final setup_wns_slow 0.203 setup_tns 0.00 hold_wns_slow 0.158 hold_wns_fast 0.013 utilization 47.73 instances 532859 parasitics extracted

.. code-block:: text

   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 35 s
   OPEN  electrical   15 of 19 items passed, 230 s
           fail slew/func/ss_100C_1v60: 21 pins over; worst u_region_store/bank[1].wrapper.bank.macro/addr0[3] 1.337 ns (at most 0.75), u_region_store/bank[1].wrapper.bank.macro/addr0[5] 1.277 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 1 pins over; worst u_region_store/bank[1].wrapper.bank.macro/addr0[3] 0.7944 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 231 s
   PASS  clocks       13 of 13 items passed, 359 s

The weak buffer is not the cause alone. The repair sizes it on the estimate of
a new net, which is short before the reroute, and nothing times the rerouted
database inside the ECO. The change was taken back (commit 24cd156). The next
ECO must extract the rerouted database and repair again where a limit is
broken. DRC, LVS, antennas, routing and the other checks were not run on this
database, and it was not released.
