Seeder
======

The seeder finds the initial peak parameters (seeds) of every closed region.
It takes the scheduler's queue entries one at a time in queue order, reads
the region back from its slot through the region store's ``seed_read_*``
port, and returns one to three seeds to the scheduler, which stores them with
the entry. Each seed gives an amplitude, a center and a sigma that serve as
the starting point of the engine's Gauss-Newton fit. The reference model is
``seed_region`` in ``model/seeder.py``, and the RTL matches it bit for bit.

Seed rules
----------

You can predict the seeds of a region of *n* samples *s*\ [0] to
*s*\ [*n*-1] and channel hysteresis *H* with the rules below. All
comparisons are signed 16-bit.

1. A run of equal samples counts as one maximum. A *candidate* is a run
   *s*\ [*a*..\ *b*] of value *v* with *a* > 0, *b* < *n*-1 and both
   neighbours *s*\ [*a*-1] and *s*\ [*b*+1] below *v*. Runs that touch an
   edge of the region are never candidates.
2. The left minimum of a candidate is the smallest sample from *a*-1
   leftwards up to, but not including, the first sample that is equal to or
   above *v*, or up to the region's first sample. The right minimum is the
   smallest sample from *b*+1 rightwards up to, but not including, the first
   sample above *v*, or up to the region's last sample. An equal sample
   therefore stops the search on the left but not on the right.
3. A candidate is *prominent* when *v* minus the higher of its two minima is
   at least *H*.
4. The *top run* is the run of equal samples that holds the first
   occurrence of the region's largest sample. It may touch an edge. It is
   always seeded, whether it is a candidate or not.
5. The seed limit is *n*/3 (integer division), at least 1 and at most 3. It
   is 1 for *n* up to 5, 2 for *n* from 6 to 8 and 3 from 9 on.
6. Besides the top run, the prominent candidates with the largest *v* are
   seeded up to the limit. Between equal values the lower *a* wins.
7. The seeds are then sorted by position, so peak 0 is the leftmost.

A region of one or two samples gets its one seed by the same rules. The
engine does not fit it and reports the seed with the fit-failed flag.

Each seed is computed from its run *s*\ [*a*..\ *b*] of value *v*:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Amplitude
     - *v*
   * - Center
     - 8(*a* + *b*), in 1/16 sample from the region's first sample. A run of
       even length gives a center halfway between two samples
   * - Sigma
     - 7 *F* in 1/16 sample, clamped to 16 to 256 (1 to 16 samples), where
       *F* is the full width at half maximum in samples defined below

*F* is found from the half level *h* = *v* >>> 1 (arithmetic shift). Let
*L* be the number of consecutive samples above *h* immediately left of *a*,
and *R* the same immediately right of *b*. The left side *crosses* when the
run of *L* samples ends on a sample at or below *h* rather than on the
region's first sample, and the right side likewise. Then

* *F* = (*b* - *a* + 1) + *L* + *R* when both sides cross or neither does,
* *F* = (*b* - *a* + 1) + 2\ *L* when only the left side crosses,
* *F* = (*b* - *a* + 1) + 2\ *R* when only the right side crosses,

so a pulse cut by the region's edge takes its width from the side that it
shows in full. The factor 7 is close to 16/2.355, the ratio of sigma to the
full width at half maximum in 1/16 sample. The sigma is 16 for *F* up to 2
and 256 for *F* from 37 on.

Example: the region 20, 60, 59, 120, 200, 150, 90, 40, 20 with *H* = 10 has
the candidates 60 (at 1) and 200 (at 4). For 60, the left minimum is 20 and
the right search stops at 120 with the minimum 59, so it rises only 1 above
the higher minimum and is not prominent. The top run is 200 at 4, so the one
seed is amplitude 200, center 64, and, with *h* = 100, *L* = 1 and *R* = 1,
*F* = 3 and sigma 21.

Operation
---------

The seeder is idle until the scheduler offers an entry on
``seed_request_*``. It latches the slot, channel and length, selects the
channel's hysteresis from ``cfg_hysteresis`` and then reads the region
several times over. Each read of the whole region is a *pass*. The seeder
keeps no copy of the region. It processes one sample per cycle, so it
requests one word every second cycle.

.. list-table::
   :header-rows: 1

   * - Pass
     - Target
     - Work done while the samples stream past
   * - Search
     - None
     - Finds the top run and the first candidate
   * - Candidate
     - The candidate found by the previous pass
     - Measures the target's two minima and its half-maximum widths, and
       finds the next candidate to the right of the target
   * - Top
     - The top run
     - Measures the top run's half-maximum widths

After the search pass, candidate passes follow one per candidate in position
order while the limit is 2 or 3. When the limit is 1, or the top run was not
among the candidates, a top pass follows. At the end of each candidate pass
the seeder decides whether the target is the top run or a prominent
candidate and updates its seed list. The list holds the top run and, in
value order, at most two other candidates, so a newly prominent candidate
displaces a kept one only when its value is strictly larger. When the
passes are done, the seeds are sorted by center and offered on
``seed_result_*``. They stay there until the scheduler takes them, and the
seeder then returns to idle.

The hysteresis is read from ``cfg_hysteresis`` at the start of every pass,
so a write to a channel's configuration during seeding takes effect from the
next pass of that region on. The reference model takes the hysteresis in force
when the region closed, so a test must not change a channel's hysteresis
while a region of that channel waits in the queue.

Timing
------

The search pass over *n* samples takes *n* + 6 cycles and every later pass
*n* + 9, since the words are requested every second cycle, the region store
returns each one three cycles later and a pass ends with four cycles that
finish the target's figures. ``seed_result_valid`` rises

  *T* = (*n* + 6) + *P* (*n* + 9) + 2

cycles after the cycle in which the request is taken, where *P* is the number
of candidate and top passes. Read stalls from the region store add to *T*.

.. list-table::
   :header-rows: 1

   * - Region
     - Passes *P*
     - *T* (cycles)
   * - Clean single pulse inside 32 samples
     - 1
     - 81
   * - Noisy single pulse (amplitude 500, sigma 8, noise 10, about 33
       samples), mean
     - 2.2
     - 135
   * - Falling continuation of a cut pulse, 64 samples, no candidate
     - 1
     - 145
   * - Worst case, 64 samples with 31 candidates and the top run on the edge
     - 32
     - 2,408

The average region must be seeded within 200 cycles, and both single-pulse
cases are. A region with many local maxima takes longer, and the queue
absorbs it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - core_clk, synchronized core reset, clock-gate test enable
   * - ``seed_request_valid``
     - in
     - 1
     - The scheduler offers the oldest unseeded entry
   * - ``seed_request_ready``
     - out
     - 1
     - The seeder takes the entry. High only while idle
   * - ``seed_request_slot``, ``seed_request_channel``,
       ``seed_request_length``
     - in
     - 6, 6, 7
     - The entry's slot, channel and length (1 to 64)
   * - ``seed_result_valid``
     - out
     - 1
     - Seeds of the entry are ready
   * - ``seed_result_ready``
     - in
     - 1
     - The scheduler takes the seeds
   * - ``seed_result_peaks``
     - out
     - 2
     - Number of seeds, 1 to 3
   * - ``seed_result_amplitude``, ``seed_result_center``,
       ``seed_result_sigma``
     - out
     - 48, 30, 30
     - Seed *k* in bits 16\ *k*\ +15:16\ *k* and 10\ *k*\ +9:10\ *k*, in
       ascending center order. Unused seeds are zero
   * - ``cfg_hysteresis``
     - in
     - 640
     - Hysteresis of channel *c* in bits 16\ *c*\ +15:16\ *c*
   * - ``seed_read_valid``, ``seed_read_slot``, ``seed_read_word``
     - out
     - 1, 6, 5
     - Region store read request
   * - ``seed_read_ready``
     - in
     - 1
     - Request accepted
   * - ``seed_data_valid``, ``seed_data``
     - in
     - 1, 32
     - Read data, three cycles after acceptance

Both handshakes are valid/ready pairs. ``seed_request_ready`` and
``seed_result_valid`` are low while ``rst_n`` is low and in the first cycle
after its release, and a reset in the middle of a region abandons it.
``seed_read_valid`` never depends on ``seed_read_ready``, as the region store
requires. Because requests are accepted at least two cycles apart and the
latency is fixed, read data arrive at most every second cycle, and the
seeder takes them in any cycle without a ready signal.

Size
----

The seeder was synthesized alone with Yosys (``synth -flatten``, then mapped
to the approved cell list at the slow corner with a 12.5 ns delay target) by
``tests/unit/dispatch/synth_units.sh``, with the clock gates as black boxes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - ``seeder``
     - 2,864
     - 412
     - 15

The count is three times the plan's estimate of 900. About 950 cells select
the channel's 16-bit hysteresis from the 640-bit ``cfg_hysteresis`` bus, which
reads every one of its bits. Without that mux the seeder maps to 1,911 cells.
