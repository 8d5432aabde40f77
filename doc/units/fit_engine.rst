Fit engine
==========

The fit engine fits one to three Gaussian peaks to a region of up to 64
samples by Gauss-Newton iteration and sends one hit record per peak. The
block holds ``NUM_ENGINES`` copies of ``fit_engine``. Each copy has its own
workspace (a 256x32 macro behind ``sram_wrapper``), three 16x16 multipliers
(one in the Jacobian unit, one in each multiply-accumulate lane), the
55-entry normal-equation array and a sequencer that runs the iteration on a
fixed schedule. The reference model is ``model/fit_engine.py``
(``fit_region``), and the RTL matches it bit for bit, including every cycle
count given below.

Region flow
-----------

The scheduler dispatches a region to an engine that shows ``engine_free``.
The dispatch pulse latches the descriptor as the engine's next region and
lowers ``engine_free`` in the following cycle. The copy then writes the
region's words into the next-region half of the workspace. A copy write is
taken in every cycle except those in which the fit reads a sample word, and
``copy_ready`` is low exactly in those cycles. While the words pass, the
engine ORs the one's-complement magnitudes of the samples that lie inside
the region (the upper half of the last word of an odd-length region is left
out).

When the engine is idle and the next region's ``copy_done`` has been seen,
the engine takes the region, swaps the workspace halves, raises
``engine_free`` again and samples ``cfg_max_iterations`` and
``cfg_step_limit``. It then converts the seeds, runs iterations until the
step is below the limit, the limit of iterations is reached or the fit
fails, and presents the records one at a time on ``hit_valid``. The peaks
leave in ascending center order (fitted centers, ties in seed order), and
``hit_last`` marks the last one. ``region_done`` and ``count_region`` pulse
two cycles after the last record is taken. The copy of the following region
runs while the current one is fitted, so the workspace holds at most two
regions, each in its own half (words 0 to 31 of half 0 or half 1).

A region is not fitted when it has fewer than three samples, or more peaks
than its length divided by three, or no peaks, or a seed whose scaled
amplitude *A* (see Number formats) is not positive. Its seeds are then
reported as they came, with the fit-failed flag and quality 255, and a
region without peaks ends with ``region_done`` and no record.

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
     - 1
     - Core clock, synchronized core reset, clock-gate test enable
   * - ``engine_free``
     - out
     - 1
     - The next-region half is free
   * - ``dispatch`` and ``dispatch_*``
     - in
     - 1 and 141
     - Descriptor of the next region (channel, start, length, cut,
       saturated, peaks, 3 x amplitude, 3 x center, 3 x sigma)
   * - ``copy_write``, ``copy_word``, ``copy_data``
     - in
     - 1, 5, 32
     - One region word, the even sample in bits 15:0
   * - ``copy_ready``
     - out
     - 1
     - The copy word is taken in this cycle
   * - ``copy_done``
     - in
     - 1
     - The next region is complete
   * - ``hit_valid``, ``hit_last``, ``hit_record``
     - out
     - 1, 1, 64
     - Hit record as in the interface's "Hit record"
   * - ``hit_ready``
     - in
     - 1
     - The hit queue takes the record
   * - ``region_done``, ``count_region``
     - out
     - 1
     - The region's last record was taken, or the region ended without one
   * - ``cfg_max_iterations``, ``cfg_step_limit``
     - in
     - 3, 16
     - Iteration limit (1 to 6) and step limit, sampled when a region starts

The datapath (Jacobian unit, lanes, array and sequencer) is clocked only
while ``fit_active`` is high, that is while the engine holds a region in
fitting or output, so an idle engine draws no datapath clock. The descriptor,
copy and workspace logic stay on the free-running clock.

Every clock gate in the engine takes the free-running clock, and no register
is behind more than one gate. Each datapath unit takes ``fit_active`` on its
``clock_enable`` input and gates the clock in two ways:

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate
     - Enable
   * - Pipeline, sequencer and multiplier registers without a load condition
     - ``active_gate``, one per unit
     - ``clock_enable``
   * - Register groups with a load condition (column buffer, *z* steppers,
       normal-equation entries, factor and solution registers)
     - The group's gate
     - ``clock_enable`` and the load condition

A group register is clocked at a rising edge when ``clock_enable`` and its
load condition are both high before that edge, or when ``scan_en`` is high.
The gate's latch samples the combined enable while the clock is low, so a
change of ``fit_active`` takes effect at the same edge for every register of
the unit.

The workspace is only written in full words, so its wrapper is built with
``FULL_WORD`` set. It drives the macro's write mask high and has no mask
register.

Number formats
--------------

All values are two's complement integers, and the table gives the value of
one LSB. With 14 fraction bits, 16384 LSB make one. After the block exponent
the region's largest sample lies between 0.5 and 1, and "full scale" below
means 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - One LSB
   * - Block exponent *k*
     - 4
     - Left shift, 0 to 15
   * - Scaled sample *y*, amplitude *A*, model value, residual *r*
     - 16
     - 2^-14
   * - Center *c*
     - 16
     - 1/512 sample from the region's first sample
   * - Width *w* = 1/sigma
     - 16
     - 2^-14 per sample, at most 32767
   * - Normalized sample position *z* = (*t* - *c*) *w*
     - 24
     - 2^-14
   * - Columns *e*, *ez*, *ez*\ :sup:`2`
     - 16
     - 2^-14
   * - Normal-equation entry while accumulating
     - 24
     - 2^-15
   * - Sum of squares *S* for the quality
     - 34
     - 2^-26
   * - Factor column *l*
     - 16
     - 2^-14 of the equilibrated matrix
   * - Unit factor *u* and right-hand side *g*
     - 24
     - 2^-10
   * - Normalized solution *x*
     - 16
     - 2^-10
   * - Scale *Q* = 1/(*A w*)
     - 15
     - 2^-8
   * - Amplitude step
     - 16
     - 2^-14 (as *A*)
   * - Center and sigma steps
     - 16
     - 1/1024 sample

The block exponent is *k* = 15 - *b*, where *b* is the bit length of the OR
of (*s* XOR (*s* >>> 15)) & 0x7FFF over the region's samples. Every sample
is scaled to *y* = (*s* << *k*) >>> 1, so the largest magnitude reaches full
scale and a 100-count pulse is fitted with the same relative precision as a
30,000-count one. The seeds become *A* = (*a* << *k*) >>> 1 (saturated to 16
bits), *c* = 32 x center16 and *w* = min(2^18 / max(sigma16, 8), 32767), with
the divisions done by the engine's serial divider (16 quotient bits, 18
cycles a division).

Jacobian unit
-------------

For each peak the unit holds *z* and steps it by *w* for every sample, so
*z* starts at -(*c w*) >>> 9 and needs no multiplication per sample. A job
computes, for one sample and one peak, the normalized columns of the model
*A* exp(-*z*\ :sup:`2`/2):

* *e* = exp(-*z*\ :sup:`2`/2) from a 64-entry table over \|\ *z*\ \| in
  steps of 1/16 with linear interpolation, *e* = *E*\ [*i*] - ((*D*\ [*i*]
  x *f*) >> 10), where *i* and *f* are bits 15:10 and 9:0 of the integer
  \|\ *z*\ \|. Beyond \|\ *z*\ \| = 4 the column is zero.
* *ez* = (*e* x *z*') >> 12 and *ez*\ :sup:`2` = (*ez* x *z*') >> 12, with
  *z*' = *z* >>> 2 saturated to 16 bits.
* The model term (*A* x *e*) >> 14, summed over the peaks. The residual is
  the scaled sample minus the sum, saturated to +-32767.

These columns are the partial derivatives divided by 1, *A w* and -*A*/*w*,
so they stay below one whatever the amplitude. The table is looked up in
\|\ *z*\ \| rather than in *z*\ :sup:`2`/2, because a table in *z* needs no
second accumulator and interpolates the flat top of the Gaussian more
closely. *E*\ [*i*] = round(16384 exp(-(*i*/16)\ :sup:`2`/2)) and
*D*\ [*i*] = *E*\ [*i*] - *E*\ [*i*\ +1] with *E*\ [64] = 0, so the largest
table error is about 5e-4 of full scale. ``engine_exp_table.v`` and
``engine_rsqrt_table.v`` are generated from the model by
``python3 -m model.fit_engine rtl``.

A job uses the Jacobian multiplier four times: the interpolation at cycle 0,
*e z* at 4, *A e* at 6 and (*e z*) *z* at 7 after the job starts. Jobs start
five cycles apart for the peaks of one sample and one period apart for the
next sample, which keeps the four uses of overlapping jobs on different
cycles. Results go to a two-bank column buffer (one bank per sample parity)
that the lanes read while the unit fills the other bank.

Normal equations and lane split
-------------------------------

Each sample contributes the products *v*\ :sub:`i` *v*\ :sub:`j` (*i* >= *j*)
of the vector *v* = (*e*\ :sub:`0`, *ez*\ :sub:`0`, *ez*\ :sup:`2`\ :sub:`0`,
..., *r*), which has 3\ *p* + 1 elements for *p* peaks. The residual is
always the last element, index 3\ *p*. The lower triangle of this
augmented matrix holds the 45 entries of J\ :sup:`T`\ J, the nine of
J\ :sup:`T`\ r and the sum of squared residuals, 55 entries in all. Each
product is shifted right by 13 and added to its entry. The first sample
writes instead of adding, so the array needs no clearing. The solver also
adds each *r*\ :sup:`2` product, shifted right by 2 only, to the sum of
squares *S* in a register of its own. The array's entry of *r*\ :sup:`2`
serves only the solve's exponent *f*\ :sub:`r`, and *S* serves the quality,
with one LSB worth 2\ :sup:`4 - 2k` counts squared.

Entry (*i*, *j*) belongs to the lane of its column *j*:

.. list-table::
   :header-rows: 1

   * - Lane
     - Columns
     - Entries
     - Products a sample at 1, 2, 3 peaks
   * - A
     - 0, 3, 4, 7, 8
     - 28
     - 5, 14, 28
   * - B
     - 1, 2, 5, 6, 9
     - 27
     - 5, 14, 27

Because a column is never split, the two products of a cycle never write the
same entry, and the split is even for every peak count. A sample therefore
takes a period *P* of 5, 14 or 28 cycles. Each lane walks its columns in
order, every row of a column from the diagonal down, one product a cycle,
starting 8 + 2\ *p* cycles after the sample's first job. Each lane reads its
entry through a one-hot 28:1 select, adds the registered product and writes
back in the same cycle, so back-to-back products into one entry are allowed.

Solve
-----

The solve works on the equilibrated matrix *C*\ :sub:`ij` =
*a*\ :sub:`ij` 2\ :sup:`f_i + f_j - 7`, whose diagonal lies in [1/4, 1).
The exponent *f*\ :sub:`i` (-1 to 10) of every index, the residual's
included, comes from the leading one of its diagonal entry, and the entries
themselves stay unscaled. Operands are scaled as they are read, and products
are scaled back before they are subtracted. Every operand of the solve then
has 14 fraction bits relative to its own diagonal, whatever the peak widths
and the residual level.

The factorization is Cholesky by columns on the augmented matrix, so the
forward substitution comes with it. For each pivot *k* the sequencer:

1. Reads the pivot *d* and checks it. The fit fails when *d* <= 0 or
   *d* < (original diagonal >> 10), that is, when the pivot is below 2^-10
   of its diagonal entry.
2. Forms *r* = 1/sqrt(*d*) as a mantissa *y*\ :sub:`1` in [1, 2) and an
   exponent. The normalized pivot *m* in [1/4, 1) indexes a 48-entry table of
   *y*\ :sub:`0` = 1/sqrt(*m*) at the bin centers, with
   *h*\ :sub:`0` = *y*\ :sub:`0`\ :sup:`3`/2 beside it, and one Newton step
   *y*\ :sub:`1` = 1.5 *y*\ :sub:`0` - *m h*\ :sub:`0` on the Jacobian
   multiplier leaves a relative error below 4e-4.
3. Scales the column, *l*\ :sub:`i` = *C*\ :sub:`ik` *r*, on the pivot's lane.
4. Subtracts *l*\ :sub:`i` *l*\ :sub:`j` from every entry (*i*, *j*) with
   *i* >= *j* > *k*, except the sum of squares, one product a cycle on the
   entry's own lane.
5. Overwrites the column with the unit factor *u*\ :sub:`ik` =
   *l*\ :sub:`i` *r*. Its last row becomes *g*\ :sub:`k`.

The back substitution then forms *x*\ :sub:`k` = *g*\ :sub:`k` -
sum(*u*\ :sub:`ik` *x*\ :sub:`i`) from the last index down, one product a
cycle on the lane of the target. A lane issues no back-substitution product
three cycles after another one on the same lane, because the entry read of
the first and the operand read of the second would meet on its one read
port.

The normalized step *x*\ :sub:`k` is converted to parameter steps with
*Q* = min(2^22 / ((*A w*) >> 14), 32767), which the divider computes for
every peak while the samples are accumulated:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Amplitude d\ *A*
     - *x*\ :sub:`3q` 2\ :sup:`4 + f - f_r`, saturated to 16 bits
   * - Center d\ *c* (1/1024 sample)
     - *x*\ :sub:`3q+1` *Q* 2\ :sup:`f - f_r - 8`, saturated
   * - Sigma d\ *s* (1/1024 sample)
     - *x*\ :sub:`3q+2` *Q* 2\ :sup:`f - f_r - 8`, saturated
   * - Width d\ *w*
     - -((d\ *s* x min(*w*\ :sup:`2` >> 14, 32767)) >> 10)

Here *q* is the peak, *f* the exponent of the step's own index and
*f*\ :sub:`r` that of the residual. The new parameters are *A* + d\ *A*
(clamped to 32767), *c* + (d\ *c* >>> 1)
and *w* + d\ *w* (clamped to 32767). The width follows the first-order change
of sigma, so no division is needed inside the iteration.

Convergence, failure and quality
--------------------------------

After each step the fit fails, and the seeds are reported with the
fit-failed flag and quality 255, when any new amplitude or width is not
positive or any new center lies outside 0 to (length - 1) samples. A failed
pivot has the same outcome. Otherwise the iteration has converged when every
peak's \|d\ *A*\ \|, \|d\ *c*\ \| and \|d\ *s*\ \| are below
``cfg_step_limit``. The limit is in LSB of each step, so the reset value 16
means 1/64 sample for center and sigma and 16/16384 of full scale for the
amplitude. A limit of 0 never converges. A noise-free single Gaussian of
100 to 32,000 counts, with a sigma of 1 to 8 samples and its center at least
three sigma from both ends of the region, converges within four iterations
for a STEP_LIMIT of 8 or more. With a smaller limit, or in other regions,
the fit may end with the not-converged flag. If the limit of iterations is
reached without convergence, the last parameters are reported with the
not-converged flag.

A seed whose scaled amplitude *A* is not positive (a seed of zero or below,
or of one count at *k* = 0) is never iterated. The region is not fitted and
gives the records of a failed fit in *p* + 3 cycles.

The reported values are:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Amplitude
     - *k* = 0: min(2\ *A*, 32767). *k* = 1: *A*. Otherwise
       (*A* + 2\ :sup:`k-2`) >> (*k* - 1)
   * - Center
     - (*c* + 16) >> 5, 1/16 sample
   * - Sigma
     - min((2^19 / *w* + 1) >> 1, 1023), 1/16 sample
   * - Quality
     - min(255, (*S* >> 2\ *k*) / max(*n* - 3\ *p*, 1)) for *n* samples

*S* is the sum of squared residuals of the last iteration, taken at the
parameters that entered it. The quality is the mean squared residual per
degree of freedom in units of 16 counts squared, so noise of 10 counts rms
reads about 6 and the value saturates at 64 counts rms.

Schedule and cycle counts
-------------------------

Every decision of the sequencer is registered and takes effect one cycle
later, so no counter or index decoding lies in front of a read port or a
multiplier. The schedule does not depend on the data, and an iteration of a
region of *n* samples and *p* peaks takes

.. list-table::
   :header-rows: 1

   * - Peaks
     - Period *P*
     - Cycles an iteration
     - 32 samples
     - 64 samples
   * - 1
     - 5
     - 85 + 5\ *n*
     - 245
     - 405
   * - 2
     - 14
     - 190 + 14\ *n*
     - 638
     - 1086
   * - 3
     - 28
     - 381 + 28\ *n*
     - 1277
     - 2173

counted from the iteration's start to the next one. A region takes
37\ *p* + 22 + *I* x iteration cycles from the cycle in which the engine
takes it to its ``region_done`` pulse with ``hit_ready`` held high, where
*I* is the number of iterations run. A failed fit takes 19\ *p* + 3 + *I* x
iteration cycles, and a region that is not fitted *p* + 3. The seed
conversion (18 cycles a peak), the output divisions (18 cycles a peak and
one for the quality), the sort and the records make up the constant.
``iteration_cycles`` and ``region_cycles`` in the model give the same
figures.

.. list-table:: One peak, 32 samples (cycles from the iteration start)
   :header-rows: 1

   * - Cycles
     - Work
   * - 2 to 4
     - Jacobian multiplier: *c w*, *A w*, *w*\ :sup:`2`. *z*\ :sub:`0` loaded at 5
   * - 6 + 5\ *t*
     - Job of sample *t* (0 to 31): multiplier at +0, +4, +6, +7, word read
       at +6 for even *t*, columns complete at +10
   * - 16 + 5\ *t* to 20 + 5\ *t*
     - Ten products of sample *t*, five on each lane
   * - 175, 178
     - Last products issued, last entry and *S* written
   * - 179
     - Exponents and thresholds taken from the diagonal
   * - 180, 197, 213
     - Pivot reads (17, 16 and 13 cycles a pivot)
   * - 180 to 185
     - Pivot 0: read and table at 180, Newton product issued at 181, *r* at 184
   * - 185 to 187, 189 to 193
     - Pivot 0: column scaling on lane A, trailing products on lane B and
       unit factor on lane A
   * - 226, 227, 231
     - Back substitution products. The last result, *x*\ :sub:`0`, is ready at 235
   * - 236 to 244
     - Conversion on the Jacobian multiplier, parameter updates at 237, 241
       and 244
   * - 245
     - Next iteration starts

Six iterations, the seed conversion and the output take 1,529 cycles, so
three engines complete a single-peak 32-sample region every 510 cycles with
the copy of the next region hidden behind the fit. The budget is 250 cycles
an iteration and 1,800 for the region.

.. list-table:: Three peaks, 64 samples
   :header-rows: 1

   * - Cycles
     - Work
   * - 2 to 10
     - Setup products for the three peaks
   * - 11 + 28\ *t* (+5, +10)
     - Jobs of sample *t* for peaks 0, 1 and 2
   * - 25 + 28\ *t* to 52 + 28\ *t*
     - 55 products of sample *t*, 28 on lane A and 27 on lane B
   * - 1816, 1819
     - Last products issued, last entry written
   * - 1820
     - Exponents and thresholds
   * - 1821 to 2101
     - Nine pivots of 61, 51, 42, 34, 27, 21, 17, 16 and 13 cycles
   * - 2103 to 2153
     - Back substitution, 36 products
   * - 2158 to 2172
     - Conversion and updates
   * - 2173
     - Next iteration starts

Six iterations and the output take 13,171 cycles against the budget of
2,800 an iteration and 18,000 for the region.

Verification
------------

The unit bench in ``tests/unit/fit_engine`` drives the engine's dispatch and
copy ports with regions from a generator that runs the model. It checks every
hit record, ``hit_last``, the number of iterations, the cycles of every
iteration and, with ``hit_ready`` held high, the cycles of every region
against the model. The regions mix single, double and triple pulses of 60 to
40,000 counts with widths of 0.6 to 10 samples, noise, saturated and flat
regions, regions of one to eight samples, seeds at the ends of their ranges
(zero or negative amplitude, sigma16 of 0 and 1023, centers on or past the
last sample), and every iteration and step limit. The copy has random gaps, and the next region is dispatched while the
current one is fitted. Before it writes any case, the generator checks the
model's schedule against the budgets of 250 and 2,800 cycles an iteration
and 1,800 and 18,000 cycles a region, and it stops if one is exceeded. Run
the bench with ``tests/unit/fit_engine/run.sh``.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Records
     - Result
   * - Seed 7, ``hit_ready`` always high
     - 300
     - 487
     - Pass, records, iteration and region cycles
   * - Seed 11, ``hit_ready`` high 60% of cycles
     - 300
     - 503
     - Pass, records and iteration cycles
   * - Seeds 21, 22 and 23, ``hit_ready`` high 81 to 83% of cycles
     - 900
     - 1,500
     - Pass, records and iteration cycles

``run.sh`` runs the first two. The last three were run by hand with the same
bench and ``+ready`` and ``+seed`` set.

``model/test_fit_accuracy.py`` compares the model's center and sigma with a
double-precision Levenberg-Marquardt fit of the same samples, for single
pulses of sigma 2 to 10 samples with noise of 2 counts plus 1% of the
amplitude, 60 fits an amplitude class, seeded from the largest sample and the
width at half maximum. It fails when the rms center error of a class exceeds
0.1 sample or its rms sigma error exceeds 10%.

.. list-table::
   :header-rows: 1

   * - Amplitude (counts)
     - rms center error (sample)
     - rms sigma error
   * - 100
     - 0.017
     - 0.44%
   * - 300
     - 0.017
     - 0.44%
   * - 1000
     - 0.018
     - 0.42%
   * - 3000
     - 0.017
     - 0.38%
   * - 10000
     - 0.017
     - 0.38%
   * - 32767
     - 0.018
     - 0.45%

The center error is set by the 1/16-sample output step (0.018 rms). To see
the test fail, run it with ``--broken-accumulator``. Every accumulated
product then loses eight more bits, as a 16-bit accumulator would, and every
class fails with an rms center error of 0.17 to 0.33 sample.

Size and timing
---------------

``tests/unit/fit_engine/synth.sh`` synthesizes the engine alone with Yosys
onto the approved library at the slow corner, with the clock gate and the
macro as library cells, and maps with ABC's default script and a 12.5 ns
delay target. It gives 20,391 cells, of which 4,041 are flops and 145 are
clock gates. The count depends on the mapping script, and a script that maps
mostly to two-input NAND and NOR gates gives many more cells for the same
area. A hierarchical run (20,367 cells, 145 of them clock gates) splits them
as follows:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``engine_solver`` with the square root table
     - 7,399
   * - ``engine_multiplier`` (3)
     - 3,822
   * - ``engine_mac_lane`` (2)
     - 3,409
   * - ``engine_control`` with the divider
     - 3,030
   * - ``engine_jacobian`` with the exponential table
     - 2,466
   * - Workspace wrapper
     - 92

This is well above the 9,000 cells planned for an engine. The 55 entries
with their read selects, the column buffer and the three multipliers alone
take about 8,000. The multipliers use radix-4 Booth partial products, summed
in two halves in the first stage and added in the second, which takes 1,274
cells against 1,668 for a plain product of the same two stages.

A static timing check of that netlist with buffering, at ss 1.60 V 100 C
without wires and with 0.4 ns uncertainty, leaves at least 1.1 ns of slack
on every register-to-register path. The tightest are the lanes' accumulate
stage (read select, product shift and 24-bit add) and the conversion. These
are estimates without placement or parasitics. The check was run before
``fit_active`` moved into the enables of the register group gates, and it has
not been repeated. That change adds one AND gate to each clock-gate enable and
leaves the register-to-register paths as they were.
