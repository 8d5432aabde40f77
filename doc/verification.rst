Verification
============

The top-level testbench ``tb/flagstaff_hf_tb.sv`` drives ``flagstaff_hf``
only through its ports and checks every hit record and counter against the
reference model (``model/flagstaff.py``). Its expectations come from the
specification and the model, never from the RTL. It runs under Verilator
through the sign-off command, one run for each entry of ``bench.plusargs``
in ``design.json``, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

The generator ``tests/gen_cases.py`` builds every case in Python, runs the
reference model on it and writes two files for each run into
``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.stream.hex``
     - The sample stream cycle by cycle, idle cycles included, with the
       register writes, resets, ``hit_ready`` patterns and markers between
       the samples
   * - ``NAME.expect.hex``
     - For each segment, the expected regions (channel, start time and hit
       records) and the expected ``DROPPED_CHANNEL`` count

A run consists of segments. Each segment begins with a core reset of
minimum length and its configuration writes, plays its samples at one per core_clk cycle, waits
until the block is idle and then checks the records and counters. The
channels follow the round robin, 0 to 39, unless a case says otherwise.

Records of different engines leave in no fixed order, so the bench matches
them by region. The first record of a group must equal the first record of
an expected region that has not yet arrived, and the region's other records
must follow it at once and in the model's order, which is ascending center.
Every record is compared in all 64 bits. A record that matches no region is
reported with its decoded fields and the nearest expected record of its
channel. A segment is complete when ``STATUS`` reads ``0x0000_4000`` (queue
empty, 64 free slots, no engine busy) on two polls 256 cycles apart and no
record has arrived between them.

The counters are then checked as follows:

.. list-table::
   :header-rows: 1

   * - Counter
     - Expected
   * - ``LOST_QUEUE_FULL``, ``LOST_NO_SLOT``
     - 0 in a segment without losses. In a segment with losses, their sum
       equals the number of expected regions that never arrived
   * - ``DROPPED_CHANNEL``
     - The model's count
   * - ``REGIONS_DONE``
     - The number of regions that arrived
   * - ``HITS_SENT``
     - The number of records taken at the port

Where losses are allowed, only the regions that arrive are checked, and each
of them must still match the model exactly. The model does not know which
regions the block loses, since that depends on the timing downstream of the
segmenter.

Some checks run in every run and cycle:

- ``hit_valid`` stays high and ``hit_data`` unchanged until ``hit_ready`` is
  sampled high, except across a core reset.
- With no transfer in its data phase, the AHB slave shows ``ahb_hreadyout``
  high and ``ahb_hresp`` low.
- Every ERROR response has its first cycle (``ahb_hreadyout`` low,
  ``ahb_hresp`` high).
- ``ahb_hrdata`` holds the data of the last OKAY read in every cycle other
  than a read response, and zero after a fab reset.
- While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and
  ``ahb_hrdata`` zero.
- An OKAY data phase lasts 13 fab_clk cycles at most, and 8 to 10 when the
  previous access ended at least 3 cycles before the address phase. Accesses
  that meet a core reset are left out.
- ``hit_valid`` is low while ``core_rst_n`` is low.

The AHB master keeps a queue of transfers and issues them back to back, so
the address phase of one transfer overlaps the data phase of the one
before. It drops the next address in the first cycle of an ERROR response
and presents it again afterwards. ``ahb_hready`` is the slave's own
``ahb_hreadyout``, except where a run holds it low to stand for another
slave's wait state.

Clocks and resets
-----------------

core_clk runs at the period given by ``+period_ns`` (12.5 ns). fab_clk runs
at 20.1 ns, 0.5% slow, so the phase between the two clocks drifts through
every value in 125 fab_clk cycles. This also keeps four fab_clk cycles above
the 80 ns minimum of ``fab_rst_n``.

Unless a run says otherwise, the resets are held at four times their minimum
length at the start of a run. The minimum lengths are those of the AHB port
section of the specification, applied as the larger of the time and the
cycle counts at the bench's clock periods:

.. list-table::
   :header-rows: 1

   * - Reset
     - Bench length at minimum
     - Asserted and released
   * - ``core_rst_n``
     - 100 ns (8 core_clk cycles, 4.98 fab_clk cycles, so 100.5 ns is used
       to reach 5 fab_clk cycles)
     - At a falling edge of core_clk, released after the length in time
   * - ``fab_rst_n``
     - 4 fab_clk cycles (80.4 ns)
     - At a falling edge of fab_clk, by the AHB master

The first transfer after a fab reset is presented in the cycle of the
release, so the slave samples it at the first rising edge after it.

The two-flop release synchronizer holds the core in reset at the first two
rising edges of core_clk after ``core_rst_n`` rises. The bench therefore
expects the first accepted sample to be the first channel-0 sample from the
third cycle after the release on. The ``resets`` run drives a channel-0
sample in the first cycle, which must be ignored, leaves the second cycle
empty, and checks from the start time of a later pulse that the channel-0
sample of the third cycle was accepted. A second segment releases the reset
in mid-round: channels 17 to 39 of the broken round come before any
channel-0 sample and are not accepted, and one pulse on wires 16 and 17 must
then carry the same start time on both.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 40 single-peak regions of exactly 32 samples, one every 250 cycles
       across all 40 channels, with MAX_ITERATIONS 6 and STEP_LIMIT 0 so
       that every fit runs six iterations. ``hit_ready`` stays high.
       Losses are allowed and accounted for. Prints the figures below
     - The throughput target, review finding 1. The activity for power
   * - ``three_peak``
     - One three-peak region of 64 samples on channel 7, at the iteration
       limit. Prints the fit latency
     - The latency target, review finding 1
   * - ``shapes``
     - Noisy single pulses (amplitude 500, sigma 8 samples, noise 10,
       threshold 80, hysteresis 40), each of which must give one hit. A
       flat top saturated at 32767. A pulse of 136 samples cut into regions
       of 64 with continuation flags. Regions of 1, 2 and 5 samples. Two
       close peaks on 4, 6 and 7 samples. The ripple case
       20, 60, 59, 120, 200, 150, 90, 40, 20 with hysteresis 10, which
       gives one seed at the 200. A weak peak beside a strong one. Two
       overlapping peaks whose solve loses a pivot, so the fit fails.
       Pulses of 100 and 250 counts. A negative threshold. 24 samples of
       channels 40 to 63. Samples above threshold before the first
       channel-0 sample
     - Seeding rule, review findings 2, 3 and 8, the pivot rule, the
       channel-index rule, the first accepted sample
   * - ``burst``
     - Eight neighbouring channels, then eight that wrap from 39 to 0, then
       sixteen, close 20-sample regions in consecutive cycles, with no loss
       allowed and the loss counters at zero. A second segment sends five
       channels at irregular spacing, back-to-back samples of one channel
       and idle cycles included. A third segment holds ``hit_ready`` low,
       fills the queue with one-sample regions and then opens a long pulse on
       every channel, so that every slot is in use. Channels 39 down to 20
       then close and reopen one at a time, two rounds apart. Each closing
       region is lost to the full queue, and the region that reopens must
       take the one slot just freed while the bank pointer stands two banks
       before it. Losses are allowed
     - Review finding 4, the per-channel state forwarding, slot allocation
       with full banks
   * - ``backpressure``
     - ``hit_ready`` low for about 11,000 cycles with 22 regions (no loss
       allowed). 40 regions against a held and then slow output, which
       overflows the queue. Every channel in back-to-back 63-sample pulses,
       which keeps the queue full for most of the segment. A slow consumer
       with ``hit_ready`` high one cycle in four. Then, with ``hit_ready``
       low, one-sample regions fill the engines, the output and the queue
       until ``STATUS`` shows 24 queued, and a pulse on every channel holds
       the remaining 40 slots. Channel 5 closes, so its region is lost to
       the full queue, and reopens at the next edge, which ``LOST_NO_SLOT``
       must count once. Channel 9 reopens at the third edge and must
       find the returned slot. Every region opened must be fitted or counted
     - Back-pressure, the loss counters including ``LOST_NO_SLOT``, the
       output hold rule
   * - ``config``
     - Three segments with the FIT_CONTROL values 0/0x0000, 7/0x0000 and
       3/0xFFFF (MAX_ITERATIONS/STEP_LIMIT), so that the fits run exactly
       one and six iterations, and then stop at the first. In each, eight
       channels change
       threshold and hysteresis in mid-traffic, in a window where the
       channel is quiet, and a pulse then opens only under the new setting.
       One threshold is raised to keep a later pulse out. Then directed
       checks: a threshold raised while channel 11 has a region open, which
       must close the region at a later sample before it is cut. One
       channel's samples in consecutive cycles across a cut at the 64th
       sample and across a close and reopen, each giving two regions. A
       FIT_CONTROL write during a three-peak fit, which must leave that fit
       at one iteration and a step limit of 0, while a region that closes
       after the write is fitted with the new values
     - FIT_CONTROL mapping, configuration changes in mid-traffic, under an
       open region and during a fit
   * - ``ahb``
     - Reset values of every register. Every read-write register written
       and read back back to back. A read at once after a write. ERROR
       responses for every size other than a word, unaligned addresses,
       unmapped offsets and writes to ID and STATUS, each two cycles long
       and without effect. IDLE, BUSY and unselected transfers, and a
       NONSEQ transfer while another slave holds ``ahb_hready`` low,
       without effect. Dropped-sample counting and the write clear of every
       counter. Accesses while the core is in reset (ERROR) and from the
       first fab_clk cycle after its release (ERROR only at the first three
       edges). A write and a read sampled at the fourth edge after a core
       reset, with the release stepped through one fab_clk period in eight
       steps, which must both be performed. Accesses in the first cycle
       after a fab reset. A transfer presented during a fab reset and
       withdrawn before its release, which must get no response and change
       no register
     - Register map, access rules, the first access after each reset,
       review finding 6
   * - ``handshake_reset``
     - A core reset of minimum length at each core_clk cycle of a write and
       of a read handshake, then a fab reset of minimum length at each
       fab_clk cycle of both. After a core reset every register must read
       its reset value, and a cut read returns ERROR or OKAY with the value
       from before the reset. After a fab reset the first access is sampled
       at the first edge after the release, a cut write is done entirely or
       not at all and never later, and no other register changes
     - Review finding 7, the reset rules of the register access
   * - ``resets``
     - Both resets at their minimum length from the power-up state, then
       every register checked at its reset value. A core reset of minimum
       length in mid-traffic with a read during it that must end with
       ERROR. Both resets together in mid-traffic. Two fab resets of
       minimum length in mid-traffic, each followed by an access in the
       first cycle after it, while every region must still arrive exactly.
       Samples from the first cycle after a core reset, where the start
       time of a later pulse shows which channel-0 sample was accepted. A
       core reset in scan mode, where the pin bypasses the release
       synchronizer
     - Reset rules, review finding 6
   * - ``multi_peak``
     - Sixteen region shapes, each placed on two channels in the same round.
       With both engines idle, dispatch by least work sends one twin to
       engine 0 and the other to engine 1, and the next pair starts once the
       model's schedule has both fits done. The shapes have one, two and
       three peaks on 3 to 64 samples, with amplitudes of 300 to 30,000
       counts and widths of 0.6 to 8 samples. Their pedestals and noise make
       the residual diagonal of the three-peak fits reach every
       normalization shift from 2 to 10, and the generator prints the shifts
       that every diagonal entry reaches. ``hit_ready`` is low in every
       second cycle, and the run fails unless it holds a record at least
       once between two records of one region
     - Two- and three-peak fits on every engine: lane entries, exponents of
       the solve, Jacobian setup, back substitution. The hold rule inside a
       multi-peak region
   * - ``quality_seeds``
     - Seven single pulses of 41 samples and sigma 6 samples, with residuals
       of +d and -d in turn. Amplitudes of 20,000 down to 600 counts with d
       of 10 to 70 counts give block exponents 0 to 5, and every squared
       residual is below 2\ :sup:`15-2k` counts squared. Each converges, and
       the generator checks its quality against d\ :sup:`2` x 41 / 38 / 16
       (within 2, at most 255). Four regions at a threshold of -25,000 each
       hold a seed whose scaled amplitude is not positive: a single peak of
       -3,021, a single peak of 1 count at block exponent 0, the second of
       two peaks at 0 and the third of three at -3,021. Each must report its
       seeds with the fit-failed flag and quality 255. A seed of 1 count at
       block exponent 14, which scales to 8192, must be fitted
     - Fit quality at block exponents 0 to 5, seed amplitudes at or below
       zero on peaks 0, 1 and 2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``region_interval_cycles``
     - ``workload``
     - Mean core_clk cycles between region completions at the hit stream.
       A region completes at the edge where its last record is taken. The
       first eight and last eight completions are left out, so the mean
       covers the steady state, where the queue holds regions and every
       engine is busy
   * - ``engines``
     - ``workload``
     - Bits 3:0 of the ID register, read over AHB
   * - ``three_peak_fit_cycles``
     - ``three_peak``
     - Core_clk cycles from the edge where the region's last (64th) sample
       is taken at the sample port to the edge where its last hit record is
       taken at the hit port

The throughput target is ``engines`` times ``region_interval_cycles`` at most
1,800 cycles, and the latency target ``three_peak_fit_cycles`` at most
18,000. The runs print the figures whether or not the targets are met, and
the sign-off command judges them. The regions of the workload arrive every
250 cycles, so ``region_interval_cycles`` cannot come out below 250.

Running
-------

You run the bench through the sign-off command, which builds it with the
RTL and the models::

   signoff run signoff/flagstaff_hf.toml --only design,bench

When you change the model or a case, regenerate the cases, and check that
the committed cases are in step with the model::

   python3 tests/gen_cases.py
   python3 tests/gen_cases.py --check

The second command writes a fresh set into a temporary folder and fails if
any file differs from ``tests/cases/``.

Models
------

The SRAM models in ``tb/models/`` are named as the macros' models in the
sign-off configuration. Like the kit's models, they register their inputs at
the rising edge, write at the falling edge and present read data 3 ns after
the falling edge. From 1 ns after each rising edge, where the kit's model
drives X, they drive ``0xDEAD_BEEF`` instead, so a read captured at the wrong
edge gives wrong data in two-state simulation. ``tb/models/`` also holds a
model of ``sky130_fd_sc_hd__sdlclkp_2`` for builds with Verilator outside the
sign-off command, which makes its own from the Liberty view.

Coverage and mutation check
---------------------------

You run the coverage and mutation checks with the bench through the sign-off
command::

   signoff run signoff/flagstaff_hf.toml --only design,bench,coverage,mutants

The bench, coverage and mutants checks of the sign-off command gave the
following on the sources of commit 5303da4:

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Line coverage
     - 99.03% (1,729 of 1,746)
   * - Branch coverage
     - 98.52% (864 of 877)
   * - Mutants caught, all modules
     - 30 of 30 (bar 26)
   * - Mutants caught, control logic
     - 19 of 20 (bar 14)

The one survivor changes no behaviour at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``engine_solver.v``: ``back_go & ~back_lane`` stuck at 1 in the
       logic of ``a_go`` of engine 1, which forces the lane A issue on
       through the back substitution
     - Only the issue valid is forced. The forced issue keeps the default
       mode, which writes no entry and is never captured.

Limits of the bench
-------------------

- ``LOST_NO_SLOT`` counts only in one narrow case: a channel that reopens
  within two cycles of losing its region to a full queue while every other
  slot is held. The ``backpressure`` run builds that case once, with the
  reopening at the next edge, and the counter must read 1. Elsewhere the
  bench checks only that it enters the loss sum.
- Where losses are allowed, the model cannot say which regions are lost,
  so the bench checks only that the losses add up. Whether the lost ones
  are the right ones is not checked.
- Where the specification leaves the order of a configuration change free
  (samples that arrive during a CHANNEL_CONFIG write, a region that waits or
  is seeded across one, a region that closed before a FIT_CONTROL write's
  response), no case depends on the order, so the order that the RTL takes
  is not checked.
- Only the phase drift of fab_clk varies the relation between the clocks.
  The bench does not model metastability, so a synchronizer that resolves
  late is never seen.
- The SRAM models in ``tb/models/`` stand in for the kit's, and the block is
  simulated without delays.
- The order of regions from different engines is free, so it is not
  checked. A fault that only reorders regions goes unseen.
- A fault that the model shares with the RTL goes unseen, since every
  expected record comes from the model.
