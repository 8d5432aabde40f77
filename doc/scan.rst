Scan
====

Flagstaff-HF has full scan in eight chains. Every flop of the block is a
scan flop, and the chains are stitched by location after global placement,
so that each chain runs from its ``scan_in`` pin on the west edge to its
``scan_out`` pin on the east edge with short wires. The SRAM macros are not
scanned. Their input and read-capture registers in ``sram_wrapper`` are
ordinary flops and sit on the chains like every other flop.

Ports and shift mode
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Shift mode
     - Functional mode
   * - ``scan_en``
     - West
     - 1
     - 0
   * - ``scan_mode``
     - West
     - 1
     - 0
   * - ``scan_in[7:0]``
     - West
     - Chain inputs
     - Unused, timed as inputs
   * - ``scan_out[7:0]``
     - East
     - Chain outputs
     - Last flop of each chain
   * - ``core_clk``, ``fab_clk``
     - West, north
     - One 25 MHz tester clock on both
     - Own clocks

With ``scan_en`` high every scan flop takes its ``SCD`` input, and every
clock gate passes the clock, since ``scan_en`` is the test enable of each
``clock_gate``. With ``scan_mode`` high the ``core_rst_n`` pin drives the
core reset directly, past its synchronizer, so the tester holds every core
register out of reset with the pin. ``fab_rst_n`` has no synchronizer and
needs no bypass. Both resets must be high while you shift.

Scan replacement (``flow/scan_replace.tcl``) swaps every flop for its scan
twin before placement and joins ``SCE`` to ``scan_en``. Until the chains are
stitched, each flop's ``SCD`` takes its own ``Q`` and each ``scan_out`` pin
is driven from a tie cell through the buffer that synthesis placed before it.

Chains
------

The stitching stage (``flow/scan_stitch.tcl``, ``make stitch``) runs between
global and detailed placement. It reads ``4_1_gplace.odb``, writes
``4_2_scan.odb`` and reports timing like every stage. It splits the flops into eight horizontal bands of equal count,
taken from the south in the order of the ``scan_in`` pins. The shares differ
by one flop at most, against the two that the specification allows. Inside a
band the flops are ordered along a serpentine of vertical columns, up one
column and down the next, from the west edge to the east edge. The stage
tries column widths from 8 to 128 um and both starting directions, and keeps
the order with the shortest Manhattan length from ``scan_in`` to
``scan_out``.

Three rules are kept on top of the spatial order:

* The flops of ``fab_clk`` stay together as one block in the chain whose band
  holds their median height. The block is inserted where it adds the least
  wire. Lockup latches join it to the ``core_clk`` flops on either side.
* A chain ends on a flop with an asynchronous reset or set, so that
  ``scan_out`` is known after a functional reset. The stage moves the
  nearest such flop of the same clock to the end.
* A chain never ends on the first stage of a synchronizer (``stage1`` of a
  ``sync_2ff`` or of ``reset_sync``). The stage stops with an error if it
  finds no first stage at all, since the names would then have changed and
  the rule could not be kept.

Falling-edge flops of ``core_clk`` would be placed at the start of their
chain, so that a rising-edge flop never feeds one within the same cycle.
The current netlist has none. A falling-edge flop on ``fab_clk``, or a flop
whose clock does not trace back to a clock port through buffers, inverters
and clock gates, stops the stage with an error.

Each ``scan_out`` pin keeps the buffer that drove it from the tie cell, with
the chain's last flop now on the buffer input. The tie cell and any buffer
between it and the pin buffer are removed when nothing else uses them.

Lockup latches
--------------

In shift mode both clock ports carry the same clock, but the ``fab_clk``
tree is short and near the north pins, and the ``core_clk`` tree is balanced
to its own insertion delay. Where a chain passes from one tree to the other,
a ``sky130_fd_sc_hd__dlxtn_1`` latch is inserted between the two flops. Its
``GATE_N`` is on the launching flop's clock net, so it is transparent while
that clock is low and holds the bit through the next rising edge, whichever
tree arrives first. The latch adds no shift cycle. The stage places it on
the launching flop and leaves its legal position to detailed placement.

The latch names are ``scan_lockup_<chain>_<n>``. The shift constraints
(``constraints/shift.sdc``) time the step between the trees, latch included.
Before the clock tree is built, the shift mode shows 20.2 ns of hold
slack at the fast corner from each latch to the flop that it feeds, which is
half the shift period less the latch delay.

Chain file
----------

The stage writes the chain order to ``build/flagstaff_hf/scan_chains.txt``
(or to ``$SCAN_CHAINS``) and a netlist of the stitched database beside the
database, with the same name and the extension ``.v``. The chain file has
one header line per chain and one line per flop:

.. code-block:: text

   chain 7 scan_in[7] scan_out[7] 1740
   0 u_region_store/bank\[2\].wrapper.mask_register.mask_q\[1\]$_DFF_P_ core_clk
   1 u_region_store/bank\[2\].wrapper.mask_register.mask_q\[2\]$_DFF_P_ core_clk
   ...
   1523 u_ahb_port/core_up_q$_DFF_PN0_ core_clk
   # lockup scan_lockup_7_0
   1524 u_ahb_port/held_write_data\[28\]$_DFF_P_ fab_clk

Instance names are those of the database. A lockup latch is listed as a
comment before the flop that it feeds.

Shift simulation
----------------

``scripts/scan_shift_sim.py`` shifts a pattern through every chain of a
netlist at once in Icarus, with the kit's functional cell models
(``-DFUNCTIONAL -DUNIT_DELAY=#1``) and the SRAM models in ``tb/models/``.
The unit delay sits on the sequential primitives only, so a flop's output
changes one step after the clock edge, and clock buffers and gates of any
depth cannot race the shift. The testbench drives one 40 ns clock on both
clock ports, holds ``scan_en``, ``scan_mode`` and both resets at 1 and every
other input at 0.

Each chain gets its own bit stream. It begins with 0, 0, 1, 1, 0, so that
every flop passes from 0 to 1 and from 1 to 0, and goes on with a 15-bit
pseudo-random sequence, so that a chain that is off by any number of flops
gives wrong bits. The stream runs for the longest chain's length plus 64
bits. Every flop starts unknown, so each ``scan_out`` must stay unknown until
exactly the chain's length of edges have passed, and then give the stream
bit for bit. A chain passes when both hold. The script also counts the scan
flops in the netlist and fails unless the chain file lists exactly that many.
Since a flop's ``SCD`` has one driver, chains of the listed lengths that add
up to the netlist's count cover every scan flop once.

You can run it as follows (about 3 minutes on one core for the current
netlist). For sign-off you run it on the final netlist with the same chain
file, since later stages keep the flop names.

.. code-block:: sh

   python3 scripts/scan_shift_sim.py --netlist build/flagstaff_hf/4_2_scan.v \
       --chains build/flagstaff_hf/scan_chains.txt --work build/flagstaff_hf/scan_sim

The script prints its progress, then one PASS or FAIL line per chain with
its length, and exits with 1 if any chain fails or if the simulation cannot
run.

``tests/cases/scan_break_link.py`` makes the input that shows the check
failing. It copies the netlist and feeds the middle flop of chain 0 from the
flop two places before it, so the chain is one flop shorter than the chain
file says. On that netlist chain 0 gives its first bit one edge early and
fails, and the other seven pass.

Four-state simulation
---------------------

``scripts/xprop_sim.py`` checks that no control output is unknown after
reset. It simulates a netlist in Icarus with the same models, starting with
every flop unknown. ``core_clk`` runs at 12.5 ns and ``fab_clk`` at 20 ns
with a 3.1 ns offset. After 41 ns, ``core_rst_n`` is held low for 100 ns and
``fab_rst_n``, asserted and released 1 ns after a ``fab_clk`` edge, for
80 ns. These are the minimum lengths of the specification. The inputs stay
idle: no sample, ``hit_ready`` low, no AHB transfer (``ahb_hready`` high),
and ``scan_en`` and ``scan_mode`` low. ``hit_ready`` is held low because a
valid flag that has lost its reset would then keep an unknown value, where
a ready framer would flush it.

The checked outputs are ``hit_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and
the eight ``scan_out`` pins. Each is sampled at every edge of both clocks,
from 5 ns after its own reset is asserted to 800 core_clk cycles after the
core reset ends. ``scan_out`` is checked once both resets are asserted,
because its last flop can be in either domain. Any sample that is not 0 or
1 fails the output. The script also prints ``hit_valid``,
``ahb_hreadyout`` and ``ahb_hresp`` just before the resets. They are unknown
there, which shows that the simulation starts from an unknown state.

.. code-block:: sh

   python3 scripts/xprop_sim.py --netlist build/flagstaff_hf/4_2_scan.v \
       --work build/flagstaff_hf/xprop_sim

``tests/cases/xprop_drop_reset.py`` makes the failing input. It walks back
from the ``hit_valid`` port through buffers to the flop that drives it and
ties that flop's ``RESET_B`` high. On that netlist ``hit_valid`` stays unknown
in every sample and the script fails.

Results
-------

The figures below come from the floorplan database of the current RTL with
two engines (13,921 flops), scan-replaced by the flow and placed by global
placement without the timing-driven passes, since the flow's own placed
database did not exist yet. They must be taken again on the flow's database.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Wire estimate (mm)
     - Last flop
   * - 0
     - 1,741
     - 0
     - 28.7
     - ``gen_engine[0].u_engine/solver.setup_tag_3[1]``
   * - 1
     - 1,740
     - 0
     - 23.3
     - ``gen_engine[1].u_engine/control.divider_started``
   * - 2
     - 1,740
     - 0
     - 22.3
     - ``gen_engine[1].u_engine/control.divide_pending[2]``
   * - 3
     - 1,740
     - 0
     - 23.6
     - ``u_hit_queue/output_stage.main_valid``
   * - 4
     - 1,740
     - 0
     - 24.8
     - ``gen_engine[1].u_engine/solver.pivot[1]``
   * - 5
     - 1,740
     - 0
     - 23.6
     - ``gen_engine[1].u_engine/lane_b.valid_1``
   * - 6
     - 1,740
     - 0
     - 22.9
     - ``u_config_regs/hit_q``
   * - 7
     - 1,740
     - 2
     - 28.7
     - ``u_config_regs/hits_sent_counter.count[31]``

The 96 ``fab_clk`` flops sit in chain 7 between its two lockup latches, and
the tie cell that drove the ``scan_out`` buffers was removed. The wire
estimate is the Manhattan length from pin to pin through the cell centers.
The order matters as follows, on the same placement:

.. list-table::
   :header-rows: 1

   * - Order
     - Scan wire, all chains (mm)
   * - Database order, cut into eight parts
     - 1,261
   * - Same bands, sorted west to east only
     - 643
   * - Serpentine (used)
     - 198

Icarus rejects the stitched netlist as it is written, because scan
replacement gives each ``scan_en`` buffer the name of its output net. The
simulations below ran on a copy in which those 468 buffers were renamed.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - Shift simulation
     - Stitched
     - PASS, all 8 chains, 65 or 66 bits compared after each chain's length
   * - Shift simulation
     - Chain 0 broken at position 870
     - FAIL as intended. Chain 0 gives a known bit one shift early and 22 of
       65 bits wrong, the other 7 chains pass
   * - Four-state simulation
     - Stitched
     - PASS, 11 outputs known in all of their 2,619 to 2,622 samples, and
       unknown before the resets
   * - Shift simulation (``make scan-sim-final``)
     - Final, runs ``routed_1`` and ``routed_2``
     - PASS, all 8 chains, 1,805 bits shifted through each
   * - Shift simulation (``make scan-sim-final``)
     - Final, run ``release_1_0``
     - PASS, all 8 chains of 1,737 flops, 65 bits out of each in order
   * - Shift simulation (``make scan-sim-final``)
     - Final, runs ``release_1_3c`` and ``release_1_4``
     - PASS, chains 0 to 3 of 1,736 flops and 4 to 7 of 1,735, 65 or 66
       bits out of each in order
   * - Four-state simulation (``make xprop-final``)
     - Final, runs ``routed_1``, ``routed_2``, ``release_1_0``,
       ``release_1_3c`` and ``release_1_4``
     - PASS, 11 control outputs known from reset on
   * - Four-state simulation
     - Synthesized (ORFS, hierarchical)
     - PASS, 11 outputs known in all of their 2,619 to 2,622 samples
   * - Four-state simulation
     - Reset of the ``hit_valid`` flop removed
     - FAIL as intended. ``hit_valid`` and ``scan_out[3]``, which ends on
       the same flop, are unknown in every sample

Capture
-------

The two clock trees are balanced against each other only roughly: on the
extracted layout of run ``release_1_0`` the fab_clk tree's mean arrival is
0.30 ns after the core_clk tree's at the slow corner, and the sinks of both
spread over 0.93 ns (0.8 ns in run ``routed_1``). While shifting this does
not matter, because every flop takes its scan input and the step between the
trees goes through a lockup latch. In a capture cycle with ``scan_en`` low,
the functional paths between the trees are live. With one tester clock on
both ports, the AHB read data from the ``core_clk`` side reached the
``fab_clk`` side 0.89 ns short of hold at the slow corner in that run. You
must therefore pulse the two clock ports in separate capture cycles, as
usual for two domains, and not capture through both trees at once.

Not covered
-----------

The shift simulation has no timing. Hold on the chain, and at the lockup
latches in particular, is left to static timing in the shift mode. No
capture patterns were generated or simulated, so the test coverage of the
chains is unknown. The four-state simulation covers one reset sequence with
both resets overlapping and idle inputs. It does not cover a reset of one
domain alone or traffic, and a flop that is unknown but never reaches a
checked output is not reported.
