Flagstaff-HF specification
==========================

Flagstaff-HF fits up to three Gaussian peaks to each pulse seen on one of the
40 wires of a liquid-argon TPC. Deconvolved samples enter on the west edge,
are cut into regions, and each region is fitted by one of ``NUM_ENGINES``
Gauss-Newton engines. Every fitted peak leaves on the east edge as one 64-bit
hit record. A 32-bit AHB-Lite slave on the north edge holds the per-channel
thresholds, the fit limits and the counters.

The block is one flat level, ``flagstaff_hf``, built on sky130_fd_sc_hd with
the approved cell list and seven SRAM macros of the kit's sky130_sram_macros.

Data flow
---------

.. code-block:: text

   smp_* -> segmenter -> region_store (4 banks) -> seeder
                 |                                   |
                 +--> scheduler queue (24) <---------+
                           |
                           +--> fit_engine[0..NUM_ENGINES-1] (workspace each)
                                          |
                                          +--> hit_queue -> hit_*
   ahb_* -> ahb_port (fab_clk) <-> config_regs (core_clk)

Samples arrive one per cycle on core_clk, 40 wires in round robin at 2 MHz
each. The segmenter compares each sample with its channel's threshold, writes
the samples of an open region into a slot of the region banks and, when the
region closes, writes its descriptor into the scheduler's queue. The seeder
takes queue entries in order, reads the region back and writes the initial
peak parameters (seeds) into the entry. The scheduler dispatches each seeded
entry to an engine, copies the region from its slot into the engine's
workspace and then returns the slot to the free list. The engine fits the
region and sends one hit record per peak to the hit queue.

The unit sections give each unit's function, pipeline and formats:

.. toctree::
   :maxdepth: 1

   units/segmenter
   units/region_store
   units/seeder
   units/scheduler
   units/fit_engine
   units/hit_queue
   units/ahb_port

Ports, registers and the outcome of every access are specified in
:doc:`interface`.

Sizing
------

``NUM_ENGINES`` is a parameter of the top module with the range 2 to 4. The
macro count is four region banks plus one workspace for each engine. The
sustained throughput scales with the engine count, so ``NUM_ENGINES`` times
the region interval of the workload must be at most 1,800 cycles.

The parameter is set to the engine count whose synthesized instance count
lies nearest 37,000. The first synthesis of the complete RTL (run
``first_synthesis``) gave these counts on the approved cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - 2 engines
     - 3 engines
   * - ``segmenter``
     - 3,500
     - 6,379
     - 6,475
   * - ``region_store``
     - 700
     - 754
     - 754
   * - ``seeder``
     - 900
     - 4,691
     - 4,691
   * - ``scheduler``
     - 2,500
     - 4,526
     - 4,778
   * - ``fit_engine``, each
     - 9,000
     - 34,478
     - 34,546
   * - ``hit_queue``
     - 900
     - 1,513
     - 1,409
   * - ``ahb_port`` and ``config_regs``
     - 2,200
     - 5,769
     - 5,700
   * - Total
     - 37,700 with 3 engines
     - 92,604
     - 127,461

``NUM_ENGINES`` is therefore 2, and the block holds six SRAM macros. The unit
estimates of the plan were low by a factor of 2.5, with the function
unchanged. The engine is 3.8 times its estimate, mostly in the 55
accumulator entries with their read selects, the solver's column buffer and
the three pipelined multipliers. The shared logic is 2.4 times its
estimate, mostly in the per-channel state and configuration (40 channels of
32 bits each) and their 40-way selects. The planned size is therefore
corrected to about 93,000 instances and six macros with two engines. The
original estimate of about 37,000 instances and seven macros is kept in the
table above for reference.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample (``smp_data``)
     - Signed 16-bit two's complement
   * - Sample time
     - 16-bit unsigned count of channel-0 samples, shared by all channels
   * - Threshold
     - Signed 16-bit, compared with the sample
   * - Hysteresis
     - Unsigned 16-bit
   * - Seed and hit center
     - Unsigned, 1/16 sample, relative to the region start inside the block
   * - Seed and hit sigma
     - Unsigned 10-bit, 1/16 sample
   * - Amplitude
     - Signed 16-bit, in sample units

Sample time
-----------

One 16-bit sample-time counter serves every channel. It advances when a
channel-0 sample is accepted, and that sample and every later sample up to
the next channel-0 sample carry the new value. The counter resets to
``16'hFFFF``, so the first channel-0 sample after a core reset carries time 0.
After a core reset the segmenter ignores samples until the first channel-0
sample, which is the first sample accepted. Charge that reaches several wires
in one round of the round robin is therefore stamped with one time on every
wire.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - core_clk
     - 12.5 ns
     - Port on the west edge
     - Everything but the AHB slave's half of the crossing
   * - fab_clk
     - 20 ns, asynchronous to core_clk
     - Port on the north edge
     - AHB slave and its half of the crossing

In the ``shift`` mode the tester drives both clock ports with one 25 MHz
clock. The functional mode is ``func``. The modes differ by case analysis on
``scan_en`` and ``scan_mode`` alone.

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on core_clk. In ``scan_mode`` the synchronizer is bypassed by the
pin. ``fab_rst_n`` behaves as AHB's HRESETn. It is asserted asynchronously and
released synchronously to fab_clk by the fabric, so it has no release
synchronizer and the slave leaves reset in the same cycle as the master. The
behaviour of each reset alone and the minimum lengths are given in
:doc:`units/ahb_port`.

Every register group of eight bits or more with a common enable is clocked
through the ``clock_gate`` wrapper around sky130_fd_sc_hd__sdlclkp, whose test
enable is tied to ``scan_en``. Each engine stops its datapath clock while it
is idle. The idle enable (``fit_active``) goes into every datapath gate, both
the ``active_gate`` of each datapath unit and every register group's gate, so
no register is behind more than one gate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
   * - Region bank
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - ``sram_wrapper`` (``ADDR_WIDTH`` 9)
   * - Workspace
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1 per engine
     - ``sram_wrapper`` (``ADDR_WIDTH`` 8, ``FULL_WORD`` 1)

Only port 0 of each macro is used. Port 1 is disabled: ``csb1`` is held
high and its address is tied low. Its clock pin is joined to the port-0
clock, because a clock pin tied low leaves the macro's port-1 registers
unclocked in static timing. Read data appears after the
falling edge of the clock, so every macro's read data is registered at the
next rising edge by flops inside the wrapper, with no logic in between.
Address, data and controls into a macro come straight from flops in the
wrapper. The workspace is only written in full words, so its write mask is
tied high. A read issued in cycle *n* (inputs presented to the wrapper before
rising edge *n*) is visible at the wrapper's ``read_data`` output after rising
edge *n+2*.

Unit interfaces
---------------

Every unit runs on core_clk with the synchronized core reset ``rst_n``
(active low, asserted asynchronously) and receives ``scan_en`` as the test
enable of its clock gates. A pulse is high for one cycle. A valid/ready pair
transfers on a rising edge where both are high.

Segmenter to region store (write, never stalled):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``store_write``
     - 1
     - Write one sample into the region banks
   * - ``store_slot``
     - 6
     - Slot 0 to 63. Bits 5:4 select the bank, bits 3:0 the slot in the bank
   * - ``store_word``
     - 5
     - Word in the slot, sample index divided by two
   * - ``store_half``
     - 1
     - 0 for bits 15:0 (even sample index), 1 for bits 31:16
   * - ``store_sample``
     - 16
     - The sample

Region store read ports, one for the seeder (``seed_read_*``) and one for the
scheduler's copy (``copy_read_*``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``*_read_valid``
     - 1
     - Read request
   * - ``*_read_ready``
     - 1
     - Request accepted in this cycle. Low while a write or the other port
       holds the bank
   * - ``*_read_slot``
     - 6
     - Slot
   * - ``*_read_word``
     - 5
     - Word in the slot
   * - ``*_data_valid``
     - 1
     - Read data of an accepted request, in order, a fixed latency after
       acceptance (given in :doc:`units/region_store`)
   * - ``*_data``
     - 32
     - Two samples, the even index in bits 15:0

Segmenter to scheduler (region closed):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``close_valid``
     - 1
     - Pulse. The region is complete in its slot
   * - ``close_slot``
     - 6
     - Slot
   * - ``close_channel``
     - 6
     - Channel 0 to 39
   * - ``close_start``
     - 16
     - Sample time of the region's first sample
   * - ``close_length``
     - 7
     - Samples, 1 to 64
   * - ``close_cut``
     - 1
     - Closed at 64 samples, or opened right after such a cut
   * - ``close_saturated``
     - 1
     - A sample of the region is 32767 or -32768
   * - ``queue_full``
     - 1
     - From the scheduler. A region that closes while this is high is lost,
       counted, and its slot is freed at once

Scheduler to segmenter: ``slot_free`` (pulse) and ``slot_free_index`` (6)
return a slot to the free list once its copy has ended.

Scheduler to each engine *e* (buses are ``NUM_ENGINES`` wide, engine *e* in
slice *e*):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``engine_free``
     - 1
     - From the engine. Its next-region half of the workspace is free
   * - ``dispatch``
     - 1
     - Pulse. Latches the descriptor below as the engine's next region and
       starts the copy
   * - ``dispatch_channel``, ``dispatch_start``, ``dispatch_length``,
       ``dispatch_cut``, ``dispatch_saturated``
     - 6, 16, 7, 1, 1
     - As at closure
   * - ``dispatch_peaks``
     - 2
     - Seeded peaks, 1 to 3
   * - ``dispatch_amplitude``
     - 3 x 16
     - Seed amplitudes, peak *k* in bits 16k+15:16k, in sample units
   * - ``dispatch_center``
     - 3 x 10
     - Seed centers, 1/16 sample from the region start
   * - ``dispatch_sigma``
     - 3 x 10
     - Seed sigmas, 1/16 sample
   * - ``copy_write``
     - 1
     - Write one region word into the next-region half
   * - ``copy_ready``
     - 1
     - From the engine. The write is taken in this cycle
   * - ``copy_word``
     - 5
     - Word in the region
   * - ``copy_data``
     - 32
     - Two samples as stored in the bank
   * - ``copy_done``
     - 1
     - Pulse after the last word. The next region is complete
   * - ``region_done``
     - 1
     - From the engine. Pulse when a region's last hit record has been
       accepted by the hit queue, or when a region ends without one. Frees
       the workspace half and the region's work estimate

Each engine to the hit queue: ``hit_valid``, ``hit_ready``, ``hit_last``
(the record is the region's last) and ``hit_record`` (64). The hit queue
keeps its grant on one engine until that engine's ``hit_last`` record has
been taken, so the peaks of one region leave together.

Configuration to the units: ``cfg_threshold`` (40 x 16) and
``cfg_hysteresis`` (40 x 16), channel *c* in bits 16c+15:16c,
``cfg_max_iterations`` (3, always 1 to 6) and ``cfg_step_limit`` (16).
Event pulses to the counters: ``count_lost_queue``, ``count_lost_slot``,
``count_dropped_channel`` (segmenter), ``count_region`` (engines, one per
engine) and ``count_hit`` (hit queue).
