Timing constraints
==================

Flagstaff-HF has two clocks and two timing modes. Everything but the AHB
slave's half of the register crossing runs on ``core_clk`` at 80 MHz. The
slave runs on ``fab_clk`` at 50 MHz, and the two clocks are asynchronous. In
the scan shift mode the tester drives both clock ports with one 25 MHz clock.
The constraints are in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - Contents
   * - ``func.sdc``
     - Sign-off, mode ``func``
     - Both clocks, ``scan_en`` and ``scan_mode`` held at 0
   * - ``shift.sdc``
     - Sign-off, mode ``shift``
     - One 40 ns clock on both clock ports, ``scan_en`` and ``scan_mode``
       held at 1
   * - ``flow.sdc``
     - Synthesis, placement, clock tree and repair
     - As ``func.sdc``, with ``scan_en`` and ``scan_mode`` free and timed as
       inputs, and a shift-mode offset on the minimum delay of the AHB
       inputs

Each file stands alone, because the flow copies its SDC into its own results
folder before it reads it. Every port budget counts from the mean clock
arrival at the registers, through ``at_mean_arrival`` from the sign-off
tool's ``sdc.tcl``. Before the clock tree is built this is the clock's ideal
edge. After it is built you must read the SDC again with
``::clock_tree_built`` set to 1, and the input and output delays then carry a
reference pin at the register nearest the mean arrival. Read the file at most
once more in a session, because OpenSTA cannot replace an input delay that
has a reference pin.

Clocks and common settings
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 12.5 ns
     - 0.4 ns
     - 0.05 ns
     - func
   * - ``fab_clk``
     - ``fab_clk``
     - 20.0 ns
     - 0.4 ns
     - 0.05 ns
     - func
   * - ``shift_clk``
     - ``core_clk`` and ``fab_clk``
     - 40.0 ns
     - 0.4 ns
     - 0.05 ns
     - shift

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output drives
20 fF. Cells and nets are derated by 5% early and late. The SRAM macros have
a typical Liberty view only, so their cell delays are derated by 10% each way,
and every figure below that includes an SRAM arc is an estimate.

The SRAM views limit the slew on the address and mask pins to 0.04 ns, which
is below the output slew of any cell in the kit. The SDC therefore sets a
design-wide maximum transition of 0.75 ns, which applies to those pins in
place of their own limit and to every other pin as well. The sign-off
configuration lists the pins, so that the sign-off tool holds them to the SDC
limit.

Port budgets
------------

Each budget below is the time left inside the block at the slow corner,
which is the period less the outside delay and the setup uncertainty. The
data path inside is derated by 5%, so its raw delay must be smaller by that
share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max, min)
     - Inside budget
     - Path inside
   * - ``smp_valid``, ``smp_data``, ``smp_channel``
     - ``core_clk``
     - 5.0, 0.0 ns
     - 12.5 - 5.0 - 0.4 = 7.1 ns
     - Pin to the segmenter's input register at the west edge
   * - ``hit_valid``, ``hit_data``
     - ``core_clk``
     - 8.1, 0.0 ns
     - 12.5 - 8.1 - 0.4 = 4.0 ns, 3.8 ns before derate
     - Clock-to-output of the hit queue's output register and the wire to
       the east pins
   * - ``hit_ready``
     - ``core_clk``
     - 8.1, 0.0 ns
     - 4.0 ns, 3.8 ns before derate
     - Pin to the skid buffer's load enables, through a fanout tree
   * - AHB inputs and ``fab_rst_n``
     - ``fab_clk``
     - 9.0, 0.0 ns
     - 20.0 - 9.0 - 0.4 = 10.6 ns
     - Pin to the address-phase registers. For ``fab_rst_n``, pin to the
       reset pins of the slave, as a recovery check
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fab_clk``
     - 9.0, 0.0 ns
     - 10.6 ns
     - Clock-to-output of the slave's output flops and the wire to the
       north pins
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 5.0, 0.0 ns
     - 7.1 ns
     - Idle in the functional mode. The budget keeps the chain ends close to
       their pins
   * - ``scan_in``, ``scan_out``
     - ``shift_clk``
     - 10.0, 0.0 ns
     - 40.0 - 10.0 - 0.4 = 29.6 ns
     - Pin to the first flop of each chain, and last flop to the pin
   * - Functional ports in shift mode
     - ``shift_clk``
     - 10.0, 0.0 ns
     - 29.6 ns
     - The tester holds them, and they are timed with the scan budget

``fab_rst_n`` is the bus's HRESETn. The fabric releases it synchronously to
``fab_clk``, so it is timed as an ordinary AHB input. Its release is checked
for recovery within the 10.6 ns budget, and for removal against the 0 ns
minimum delay and the 0.05 ns hold uncertainty.

The outside delays count from the mean arrival of the clock at the
registers, so the registers at the ports must sit near that mean. The clock
tree is planned for a skew under 200 ps at the slow corner, so that the port
registers sit within 300 ps of the mean.

Internal paths
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register on ``core_clk``
     - 12.1 ns
     - 12.5 - 0.4. The heaviest is the accumulation: a 28:1 read mux, a
       24-bit add and the write enable, after the registered product
   * - SRAM read data to its capture flop
     - 5.85 ns, about 5.3 ns after the macro
     - The macro drives read data after the falling edge. From 6.25 ns, less
       0.4 ns uncertainty, the macro's clock-to-output of 0.38 to 0.53 ns
       (typical view) with the 10% derate takes up to 0.58 ns. The rest is
       wire and the flop's setup, so the flop sits beside the pins
   * - Register to SRAM address, data and controls
     - 12.1 ns less the macro's setup
     - Launched at the rising edge and taken at the next one. The macro's
       setup is 0.10 ns in its typical view
   * - Register to register on ``fab_clk``
     - 19.6 ns
     - 20.0 - 0.4

Modes
-----

The modes differ by case analysis on ``scan_en`` and ``scan_mode`` alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - What is timed
   * - ``func``
     - 0
     - 0
     - Functional paths on both clocks, the crossings by their bounds, the
       idle scan ports
   * - ``shift``
     - 1
     - 1
     - The scan chains and every port against the tester clock. The core
       reset comes from the pin past its synchronizer

``flow.sdc`` leaves both test inputs free, so that the flow sees the shift
paths at the functional clock and repairs their hold. The test inputs change
only while the tester's 40 ns clock runs, so they have an input delay of 0 ns
against ``core_clk``. The flow then buffers ``scan_en`` to every scan flop and
clock gate, and ``scan_mode`` through the reset bypass to every core
register, within 12.1 ns less the recovery time. ``scan_in`` and
``scan_out`` keep the 5.0 ns of the functional mode.

The enable tree also reaches the ``fab_clk`` scan flops. Those paths start
at the mean ``core_clk`` arrival and fall under the 12.5 ns bound between the
clocks, which the tree's own delay exceeded by 0.2 ns after clock tree
synthesis on the first routed trial. In ``flow.sdc`` they are bounded by the
20 ns ``fab_clk`` period instead, which still lies well inside the 40 ns
shift period in which the test inputs settle.

The AHB inputs and ``fab_rst_n`` need hold repair for the shift mode too.
There the tester drives them from the mean arrival over both trees, which the
far larger ``core_clk`` tree sets, and the ``fab_clk`` tree ends later than
that mean. Once the tree is built, ``flow.sdc`` therefore moves their minimum
input delay back by the ``fab_clk`` tree's lag behind the ``core_clk`` mean
at the slow corner, and keeps 0 ns where ``fab_clk`` is not later. The
flow's hold repair then covers those paths in both modes. The lag depends on
the parasitics, so ``refresh_shift_offset`` in ``flow/common.tcl`` measures
it again and sets the minimum delay after every parasitics update of the
flow, and prints the value. Run ``routed_2``, built before the offset,
ended with 26 shift-mode hold misses from the AHB inputs into ``fab_clk``
registers, because the flow had timed them from the ``fab_clk`` mean alone.
``func.sdc`` and ``shift.sdc`` keep 0 ns.

Exceptions
----------

Every exception in the SDC has its reason in a comment above it. They are
these:

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``scan_en`` and ``scan_mode``
     - func (0), shift (1)
     - Defines the mode
   * - ``set_max_delay 12.5 -ignore_clock_latency`` between ``core_clk`` and
       ``fab_clk``, both ways
     - func, and the flow
     - The clocks are asynchronous. Every crossing ends in a two-flop
       synchronizer or in a register that loads from a synchronized
       handshake. The held address, direction, write data and read data
       are stable for at least one cycle of the launching clock and two of
       the capturing clock before they are used, so one core period, the
       shorter of the two, bounds them with margin
   * - ``set_max_delay 20 -ignore_clock_latency`` from ``scan_en`` and
       ``scan_mode`` to ``fab_clk``
     - The flow only
     - The test inputs settle within the 40 ns shift period. The exception
       is more specific than the bound between the clocks, so it replaces
       it on these paths alone
   * - ``set_false_path -hold`` between ``core_clk`` and ``fab_clk``, both
       ways
     - func, and the flow
     - Hold between asynchronous clocks has no meaning, and the handshake
       keeps the held data stable
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from ``core_rst_n``
     - All
     - The reset asserts asynchronously. In the functional mode it reaches
       only the reset synchronizer, and in shift mode every core register
       through the bypass. The bound keeps the assertion within one core
       period of the pin. The pin's input delay of 0 ns only marks it as
       constrained for ``check_setup``, and the bound replaces it
   * - ``set_false_path -hold`` from ``core_rst_n``
     - All
     - No clock defines a hold or removal check on an asynchronous pin
   * - ``set_false_path -hold`` from the ``fab_clk`` registers to the D pins
       of the ``core_clk`` registers
     - shift
     - While shifting, every scan flop takes its scan input, so these
       functional paths carry nothing. The two trees come from different
       ports and are not balanced against each other, and their skew would
       otherwise show as hold violations on paths that no flow step
       repairs. The chain's own path from the fab_clk part to the core_clk
       part goes through a lockup latch into a scan input and stays timed
   * - ``set_false_path -hold`` from the ``core_clk`` registers to the D pins
       of the ``fab_clk`` registers
     - shift
     - The same premise in the other direction, where the AHB read data
       enter the bus side. Run ``routed_1`` showed these paths 0.89 ns short
       of hold at the slow corner, because the padded ``fab_clk`` tree ended
       0.8 ns after the ``core_clk`` mean on the extracted layout. The start
       points are the register clock pins of the ``core_clk`` tree only. The
       tree's 667 antenna diodes are endpoints of its nets as well, and a
       fresh session warned on each as an invalid start point

The registers in the last two exceptions are found by tracing each clock port to
its register clock pins, so no instance name is written into the SDC. The
exceptions are false paths inside the one shift clock, so their premise is
proved on the stitched database: ``scripts/check_floorplan.tcl`` traces the
SCE pin of every scan flop back to the ``scan_en`` port and fails if any
passes through anything but buffers. ``tests/floorplan/gated_scan_enable.sh``
shows the check failing on one flop whose SCE is tied.

Checks
------

Run the sign-off tool's constraint checks on any synthesized netlist or
placed database with::

   signoff run signoff/flagstaff_hf.toml --early build/flagstaff_hf/orfs/results/sky130hd/flagstaff_hf/base/1_2_yosys.v

It reads both modes at every corner and checks the periods, uncertainties,
derates, budgets, drivers and loads against the specification's limits,
that nothing is unconstrained, and that each exception has a reason and
matches a path. Items that depend on later stages are listed in
``signoff/pending``.

OpenSTA's ``check_setup`` lists the ``clk1`` pin of every SRAM as an
unclocked register pin. Port 1 is disabled and its clock is tied low, and no
SDC command removes these pins from that list, so a flow step that calls
``check_setup`` must leave them out itself.
