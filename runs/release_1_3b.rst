Release 1.3, second build: a slew step that weakened strong drivers (stopped)
============================================================================

This run was ``make signoff`` in the clone of run ``release_1_3``
(``runs/release_1_3.rst``) after it took in commit 7649353, whose ECO stage
buffers at its driver every signal net that repair_design leaves with a load
over 0.525 ns. Every stage up to the fill was up to date, since its inputs
had not changed, so the run started at the ECO stage on the same filled
database.

Round 1 buffered 66 nets. Among them were scan enable nets that a buf_12 or
buf_16 drove at 0.53 to 0.6 ns, and behind a buf_6 their loads came out
slower than before:

.. code-block:: text

   eco: after round 0, setup 0.096 ns, hold 0.069 ns, 7 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: 66 nets with slow load pins buffered at their drivers
   eco: 1 routed in 1107 s, 2848 nets rerouted, 101361 of 102884 other wired nets unchanged, 0 violations, 0 changed nets without wire
   eco: after round 1, setup 0.168 ns, hold 0.070 ns, 109 slew and 0 capacitance violations, 0 antenna nets, 0 clock nets with slow register pins
   eco: net20505, driven by sky130_fd_sc_hd__buf_16, buffered at its driver
   eco: 30 nets with slow load pins buffered at their drivers

A session on the round 1 database with that round's extraction found the
109 pins on three nets, each behind one of the new buf_6 cells, with the
scan enable (SCE) pins of 30 to 40 flops and gates at 0.77 to 0.78 ns. The
round 2 step then buffered 30 more nets, several of them behind buf_6 to
buf_16 drivers, so the run was stopped during the route of round 2, after
about an hour in the ECO stage. Commit 3dbaf5a leaves buffer and inverter
drivers to repair_design and takes only loads over 0.675 ns; run
``release_1_3c`` followed.
