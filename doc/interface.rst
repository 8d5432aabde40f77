Flagstaff-HF interface
======================

``flagstaff_hf`` takes deconvolved samples of 40 wires on its west edge and
sends one 64-bit hit record for each fitted peak on its east edge. A 32-bit
AHB-Lite slave on its north edge holds the thresholds, the fit limits and the
counters. This page gives what you see at the ports and in the registers, and
the outcome wherever two requests can meet on one address or resource.

Ports
-----

The samples, core_clk and core_rst_n enter on the west edge, the hit stream
is on the east edge, and the AHB port with fab_clk and fab_rst_n is on the
north edge. The scan inputs are on the west edge and the scan outputs on the
east edge. The last column gives what a port does while the reset of its own
domain is asserted and after the release.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - In and after reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Must run during either reset
     - Core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on core_clk
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - Ignored during a core reset and at the first two core_clk edges
       after it
     - A sample is present
   * - ``smp_data``
     - in
     - 16
     - core_clk
     - Ignored as ``smp_valid``
     - Deconvolved sample, signed
   * - ``smp_channel``
     - in
     - 6
     - core_clk
     - Ignored as ``smp_valid``
     - Wire index, 0 to 39. Samples of channel 40 or more are dropped and
       counted
   * - ``hit_valid``
     - out
     - 1
     - core_clk
     - Falls when ``core_rst_n`` is asserted and stays low until the first
       record after the release
     - A hit record is present
   * - ``hit_data``
     - out
     - 64
     - core_clk
     - Not reset. Keeps its last value, which is undefined after power-up
     - Hit record, valid while ``hit_valid`` is high
   * - ``hit_ready``
     - in
     - 1
     - core_clk
     - Ignored during a core reset
     - The framer takes the record
   * - ``fab_clk``
     - in
     - 1
     -
     - Must run during either reset and while an access is in its data
       phase. It may stop otherwise
     - Fabric clock, 50 MHz, asynchronous to core_clk
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     -
     - Bus reset (HRESETn), active low. Asserted asynchronously, released
       synchronously to fab_clk by the fabric
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - Ignored during a fab reset
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab_clk
     - Ignored during a fab reset
     - Byte address of the access
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - Ignored during a fab reset
     - Transfer type. Only bit 1 is used, so SEQ acts as NONSEQ and BUSY
       as IDLE
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - Ignored during a fab reset
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - Ignored during a fab reset
     - Transfer size. Only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - Ignored during a fab reset
     - Write data, sampled in the first data-phase cycle
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - Ignored during a fab reset
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - High during a fab reset and until the first transfer after it
     - Slave ready, from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - Low during a fab reset and until the first transfer after it
     - ERROR response when high, from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - Zero during a fab reset and until the first OKAY read after it. A
       core reset does not change it
     - Read data, from flops
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - Hold low in functional operation
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - Hold low in functional operation
     - Test mode. The core reset pin then acts directly, past its
       synchronizer
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - Not used until the chains are stitched
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - Low until the chains are stitched
     - Scan chain outputs

Sample stream
-------------

A sample is taken at each rising edge of core_clk where ``smp_valid`` is
high, so at most one sample arrives per cycle. The 40 wires normally arrive
in round robin at 2 MHz each, but the samples of one channel may come at any
spacing, in consecutive cycles included, and the outcome does not depend on
it. The sample port has no ready signal, and the block takes every sample
that you present, whatever the load behind the segmenter.

One 16-bit sample time serves every channel. It advances at each accepted
channel-0 sample, so that sample and every later one up to the next channel-0
sample carry the new value. After a core reset, every sample is ignored and
none is counted until the first channel-0 sample, which carries time 0.

A channel opens a region on a sample greater than its threshold. The region
holds that sample and the channel's following ones, and it closes on the
first sample at or below threshold minus hysteresis (computed without
overflow), which is not part of the region. A region that reaches 64 samples
is cut, which means it closes with its 64th sample. The channel's next
sample then opens a continuation region if it is above threshold minus
hysteresis, even when it is not above the threshold, and otherwise the
channel stays closed. The cut region and its continuation both carry the cut
flag. The reset threshold 0x7FFF keeps every channel closed until you
configure it.

Every region that opens is either fitted or lost, and a lost region is
counted once. A fitted region gives one to three hit records, one for each
peak. A region of one or two samples is not fitted, and neither is a region
with a seed amplitude of zero or below, or of one count where the fit engine
scales the region with a block exponent of 0 (Fit engine, "Number formats").
Its seeds are reported with the fit-failed flag and quality 255. A region
that closes while 24 regions wait in the queue is lost and counted in
LOST_QUEUE_FULL. A region that opens while every one of the 64 slots is held
is lost as a whole, however long it lasts, and is counted in LOST_NO_SLOT.
Its channel opens again only after it has fallen to its close limit. A slot
is held from the opening of a region until its copy to an engine ends, or
until the region is lost. The slot of a region lost to the full queue is
free again for a sample taken at the third rising edge of core_clk after the
sample that closed the region, or later. LOST_NO_SLOT can therefore count
only when every other channel has a region open, the queue is full or has
just passed a region on, and a channel reopens within two cycles of closing
its region. With the wires in round robin it stays at zero.

Hit record
----------

Hits leave in completion order on ``hit_valid``, ``hit_data`` and
``hit_ready``. Records of different engines have no fixed order. The peaks of
one region leave together, in ascending center order. ``hit_valid`` stays
high and ``hit_data`` stays stable until ``hit_ready`` is sampled high.
``hit_valid`` does not wait for ``hit_ready``, and with ``hit_ready`` held
high the records can leave one per cycle. ``hit_ready`` may change in any
cycle and may stay low for any time, since the engines stall and no record
is lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - Channel
   * - 57:38
     - Center time: region start time times 16 plus the fitted center in
       1/16 sample, modulo 2^20
   * - 37:22
     - Amplitude, signed, in sample units
   * - 21:12
     - Sigma, 1/16 sample
   * - 11:4
     - Fit quality, saturating normalized chi-square
   * - 3
     - Not converged within the iteration limit. Clear when bit 0 is set
   * - 2
     - Region cut at 64 samples, or continuing such a cut
   * - 1
     - A sample of the region saturated
   * - 0
     - Fit failed, the seed is reported

Register map
------------

Only 32-bit accesses at word-aligned addresses are supported. Every register
is on core_clk and returns to its reset value on a core reset. A fab reset
changes no register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
   * - 0x000
     - ID
     - RO
     - 0x4648_010N, where N is ``NUM_ENGINES``
   * - 0x004
     - FIT_CONTROL
     - RW
     - 0x0010_0006
   * - 0x008
     - STATUS
     - RO
     - 0x0000_4000
   * - 0x010
     - LOST_QUEUE_FULL
     - RO, a write clears
     - 0x0000_0000
   * - 0x014
     - LOST_NO_SLOT
     - RO, a write clears
     - 0x0000_0000
   * - 0x018
     - DROPPED_CHANNEL
     - RO, a write clears
     - 0x0000_0000
   * - 0x01C
     - REGIONS_DONE
     - RO, a write clears
     - 0x0000_0000
   * - 0x020
     - HITS_SENT
     - RO, a write clears
     - 0x0000_0000
   * - 0x100 + 4\ *c*
     - CHANNEL_CONFIG[*c*], *c* = 0 to 39
     - RW
     - 0x0000_7FFF

The fields are as follows. Bits that are not listed read as zero, and writes
to them are ignored.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ID
     - 31:16
     - CODE
     - RO
     - 0x4648
     - Block code
   * - ID
     - 15:8
     - VERSION
     - RO
     - 0x01
     - Register map version
   * - ID
     - 3:0
     - ENGINES
     - RO
     - N
     - ``NUM_ENGINES``
   * - FIT_CONTROL
     - 31:16
     - STEP_LIMIT
     - RW
     - 0x0010
     - A fit converges when every parameter step is below this limit, so 0
       never converges
   * - FIT_CONTROL
     - 2:0
     - MAX_ITERATIONS
     - RW
     - 6
     - Iteration limit. 0 acts as 1 and 7 as 6, and a read returns the
       value as written
   * - STATUS
     - 19:16
     - ENGINES_BUSY
     - RO
     - 0
     - Bit *e* is high while engine *e* holds a region. Bits of engines
       that do not exist read as zero
   * - STATUS
     - 14:8
     - FREE_SLOTS
     - RO
     - 64
     - Region slots on the free list
   * - STATUS
     - 4:0
     - QUEUE_ENTRIES
     - RO
     - 0
     - Regions from their closure to the end of their copy to an engine, 0
       to 24
   * - LOST_QUEUE_FULL
     - 31:0
     - COUNT
     - RO, a write clears
     - 0
     - Regions lost because the queue was full
   * - LOST_NO_SLOT
     - 31:0
     - COUNT
     - RO, a write clears
     - 0
     - Regions lost because no slot was free
   * - DROPPED_CHANNEL
     - 31:0
     - COUNT
     - RO, a write clears
     - 0
     - Samples dropped for a channel index of 40 or more
   * - REGIONS_DONE
     - 31:0
     - COUNT
     - RO, a write clears
     - 0
     - Regions finished by the engines
   * - HITS_SENT
     - 31:0
     - COUNT
     - RO, a write clears
     - 0
     - Hit records taken by the framer
   * - CHANNEL_CONFIG[*c*]
     - 31:16
     - HYSTERESIS
     - RW
     - 0x0000
     - Unsigned. Sets the close limit and the prominence of a seed
   * - CHANNEL_CONFIG[*c*]
     - 15:0
     - THRESHOLD
     - RW
     - 0x7FFF
     - Signed, compared with the samples of channel *c*

The counters are 32 bits wide and wrap to 0. A write to a counter, with any
data, clears it. REGIONS_DONE counts a region when its engine has handed its
last record to the output queue, which can be before that record leaves on
``hit_data``. HITS_SENT counts a record at the edge where ``hit_ready`` takes
it.

Register access
---------------

The AHB-Lite slave samples a transfer at a rising edge of ``fab_clk`` where
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. That edge is
called *A* here. A SEQ transfer is handled like a NONSEQ one. IDLE and BUSY
transfers get the zero-wait OKAY response and have no effect.
``ahb_hwdata`` is sampled at the first edge after *A*, as in every AHB-Lite
write, so it must be valid in the first data-phase cycle.

Every valid access has wait states. ``ahb_hreadyout`` is low from *A* on and
high for one cycle with ``ahb_hresp`` low at the end, and in that cycle the
slave samples the next transfer. The data phase of an OKAY access lasts 8 to
10 fab_clk cycles when the previous OKAY access ended at least 3 cycles
before *A*, and up to 13 otherwise. A write has changed its
register before its OKAY response, so a read that follows returns the
written value. ``ahb_hrdata`` carries the register in the last cycle of an
OKAY read. In every other cycle it holds the data of the last OKAY read, and
it is zero after a fab reset.

The following transfers end with the two-cycle ERROR response (first cycle
``ahb_hreadyout`` low and ``ahb_hresp`` high, second cycle both high) and
have no other effect:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data phase
   * - ``ahb_hsize`` other than 3'b010 (word)
     - 2 cycles
   * - ``ahb_haddr[1:0]`` not zero
     - 2 cycles
   * - Unmapped offset (0x00C, 0x024 to 0x0FC, 0x1A0 to 0xFFC)
     - 2 cycles
   * - Write to ID or STATUS
     - 2 cycles
   * - Valid access while the core is in reset (see Resets)
     - 4 cycles, or more if the previous access ended less than 3 cycles
       before *A*

Resets
------

Each clock domain has its own reset, and both clocks must run during either
reset. The minimum low time of each reset, in both clocks, and the design
behind the outcomes below are given in :doc:`units/ahb_port`.

While ``core_rst_n`` is low, every register holds its reset value,
``hit_valid`` is low (it falls when ``core_rst_n`` falls, and records not yet
taken are lost), samples are ignored and ``hit_ready`` has no effect.
Regions that are open, queued or being fitted are lost and not counted. The
release synchronizer holds the core in reset at the first two rising edges
of core_clk after ``core_rst_n`` rises, so samples at those edges are
ignored. From the third edge on, the first channel-0 sample is the first one
accepted, as stated under Sample stream. In ``scan_mode`` the core leaves
reset when the pin rises.

A core reset alone has the following effect on register accesses. Edges are
rising edges of fab_clk, counted from the ``core_rst_n`` edge named in the
row.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - In its data phase when ``core_rst_n`` falls, or *A* at the first
       edge after it falls
     - ERROR, or OKAY. An OKAY read returns the register as it was before
       the reset
   * - *A* at the second edge after ``core_rst_n`` falls, or later, and
       before it rises
     - ERROR
   * - *A* at one of the first three edges after ``core_rst_n`` rises
     - ERROR, or performed normally
   * - *A* at the fourth edge after ``core_rst_n`` rises, or later
     - Performed normally

Every register reads its reset value after the reset, whatever the outcome
of the accesses in flight, so a write that meets a core reset is lost even
when it ends with OKAY. The core never performs an access after its reset
that was requested before it.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and
``ahb_hrdata`` zero, and no transfer is sampled, even one that is presented
with every control high. A fab reset alone does not change any register, the
sample path or the hit stream. An access in its data phase when
``fab_rst_n`` falls gets no response. If it is a write, it has either been
done entirely or not at all by the time ``fab_rst_n`` rises, and it is never
done later. The first transfer after the reset is sampled at the first
rising edge of fab_clk after ``fab_rst_n`` rises and is performed normally.

When both resets are low at once, each side follows its own rules above.
An access is then performed normally when it is sampled after ``fab_rst_n``
rises and at or after the fourth edge after ``core_rst_n`` rises.

Concurrent requests
-------------------

The core_clk edge at which a register access acts lies between *A* and the
access's response, and you cannot see it at the ports. The table gives what
happens where an access meets the work of the core, or two requests meet on
one resource.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A counter write and events of that counter at the same core_clk
       edge
     - The counter becomes the number of those events. No event is lost,
       so after the OKAY response the counter holds every event from the
       write's edge on
   * - A counter read and events at the same edge
     - The read returns the value before those events
   * - A counter at 0xFFFF_FFFF and an event
     - The counter wraps and keeps counting from 0
   * - A write and then a read of the same register, back to back
     - The read returns the written value. Accesses are performed in bus
       order, one at a time, and the second takes longer, as stated under
       Register access
   * - A STATUS read while the units change it
     - All fields are taken at one core_clk edge
   * - A CHANNEL_CONFIG[*c*] write while channel *c* has a region open or
       samples in flight
     - Threshold and hysteresis change together at one core_clk edge.
       Each sample is compared with either the old pair or the new pair,
       never a mix. A sample that arrives after the write's OKAY response
       uses the new pair, and for samples that arrive during the access the
       order is free. The write itself neither opens nor closes a region.
       An open region stays open until a later sample is at or below the
       new close limit, so a region can open on the old threshold and
       close on the new limit
   * - A CHANNEL_CONFIG[*c*] write while a region of channel *c* waits in
       the queue or is being seeded
     - The order is free. The seeds may be found with the old hysteresis,
       the new one, or the old for part of the search and the new for the
       rest, because the seeding reads the hysteresis at the start of each
       pass over the region. The region is still fitted and gives one to
       three records. A region that closes after the write's OKAY response
       is seeded with the new hysteresis
   * - A FIT_CONTROL write while engines are fitting
     - A fit in progress keeps the STEP_LIMIT and MAX_ITERATIONS with which
       it started, both taken at one edge. A region that closes after the
       write's OKAY response is fitted with the new values. For a region
       that closed before the response and has not started, the order is
       free
   * - A region that closes while the queue is full, as another region
       leaves the queue
     - The order is free. The closing region either takes the freed entry
       or is lost and counted in LOST_QUEUE_FULL. It is never both fitted
       and counted
   * - A region that opens as a slot is returned to the free list
     - The region either takes a slot or is lost and counted in
       LOST_NO_SLOT. For the slot of a region lost to the full queue, the
       edge at which it returns is stated under Sample stream. For the slot
       of a copied region the order is free
   * - A sample of a channel in the cycle after the one that closed or
       cut that channel's region
     - Handled as at any other spacing. The sample can open a new region,
       or a continuation after a cut, at once. When every other slot is
       held, the new region finds none, as stated under Sample stream
   * - Samples while regions are written to, seeded from or copied out of
       the same region bank
     - Bank writes go first and reads wait, so no sample is held back or
       dropped. Seeding and copies only take longer
   * - ``hit_ready`` low while the records of a multi-peak region are
       leaving
     - The record on ``hit_data`` is held, and the rest of the region
       waits behind it. No record of another region goes between them. Once
       the output queue is full, each engine holds its next record and
       stops, and no record is lost
   * - Regions of several engines ready at once
     - Their records leave one region at a time, as stated in
       :doc:`units/hit_queue`
   * - A core reset while records are leaving
     - ``hit_valid`` falls at once. A record counts as taken only at an
       edge where ``hit_valid`` is high, so the record that it withdraws is
       lost
