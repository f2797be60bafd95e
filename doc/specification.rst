Ndola-CORR specification
========================

Ndola-CORR is the code-tracking correlator bank of a dual-frequency GNSS receiver. It tracks 128
channels on GPS L1 C/A, GPS L5 and Galileo E5a. For each channel it correlates the incoming samples
against ``TAPS`` delayed replicas of the channel's code, 1/8 chip apart, sums the correlations
coherently over an epoch and noncoherently over an integration period, and turns the resulting power
profile into a first-path estimate, a discriminator value and a code-phase correction. The block is
built on ASAP7 at 1.0625 GHz (941 ps) with the new SRAM release, which no longer has the 128x64
two-clock register file.

The design has two levels. ``corr_partition`` serves 16 channel slots and is hardened once and placed
eight times. ``ndola_corr`` is the top. It broadcasts the samples, collects the profiles, runs the
detector and the discriminator, and connects the tracking interface and the configuration ring.
Ports, word formats and registers are in the interface document. ``TAPS`` is 32.

Clocks, resets and modes
------------------------

``core_clk`` (941 ps) clocks all data-path logic. ``ring_clk`` (10 ns) clocks only the ring node and
is asynchronous to ``core_clk``. ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset. Each pin reset is synchronized by two flops of its own domain, so that assertion
and release both take effect two edges after the pin changes. The clocks must run during reset.

We count core edges from the release of the top's synchronized core reset. Edge *m* = 0 is the first
``core_clk`` edge at which the top's core logic is out of reset: if ``core_rst_n`` rises and is first
captured by the synchronizer at edge *E*, then *m* = 0 is edge *E* + 2. The reset reaches every
partition through a pipeline of equal depth, so all partitions leave reset at edge *m* = 2 and all
count rounds from the same edge.

The two resets may be asserted and released in either order. A core reset alone disables every slot,
drops every profile, record and update in flight, clears every register written over the ring and
restarts the time tags from zero. It has this full effect whatever its width, once the synchronizer
has captured it. A partition clears its outputs four edges after the top's core logic enters reset,
so a reset captured on one to three edges, at power-up or in traffic, lets the top's logic out of
reset while ``prof_valid`` and ``upd_ready`` still show what the partitions did before it. The top
therefore reads those two outputs as low at edges *m* = 0 to 2 after every core reset, whatever its
width and whatever values the registers hold at power-up, and no register of the top acts on a
partition's output from before a core reset. The ring node keeps running and answers writes with an
error while the core logic is in reset, and after it until the core logic has rejoined the ring side
under a handshake of its own. Writes are answered ok again from the tenth ``ring_clk`` edge after
``core_rst_n`` falls or the seventh after it rises, whichever is later. A write whose header reaches
the node at one of the first four ``ring_clk`` edges after ``core_rst_n`` falls may still be
answered ok, and it has no effect. A ring reset alone restarts only the ring node. After the core
reset, each partition writes the 32 entries of its slot state memory, which takes 32 cycles with
``upd_ready`` low.

There are two modes. In ``func`` both clocks run at their rates and ``scan_en`` is low. In ``shift``
both clocks run at 10 ns with ``scan_en`` high, and every flop is part of a scan chain of at most 600
flops within one clock domain.

Sample path and rounds
----------------------

A sample reaches a partition's buffer through five registers: the pin register at the west edge, two
spine stages, the partition's input register and the buffer write. A sample whose strobe is captured
by the pin register at edge *m* is presented on the partition's ``smp_`` ports between edges *m* + 2
and *m* + 3 and written into the buffer at edge *m* + 4, in every partition.

Each band's sample index counts the samples of that band captured by the pin register since the core
reset, from 0. The index of a sample is its time tag.

A partition works in rounds of 512 cycles. Round *r* takes a snapshot *W*\ :sub:`b`\ (*r*) of each band
*b*: the number of samples of band *b* captured by the pin register at edges *m* < 512\ *r*. The band's
read position starts at *R*\ :sub:`b`\ (0) = 0. In round *r*, every slot on band *b* consumes the samples
with indices *R*\ :sub:`b`\ (*r*) to *R*\ :sub:`b`\ (*r*) + *n*\ :sub:`b`\ (*r*) − 1, where
*n*\ :sub:`b`\ (*r*) = min(32, *W*\ :sub:`b`\ (*r*) − *R*\ :sub:`b`\ (*r*)), and
*R*\ :sub:`b`\ (*r* + 1) = *R*\ :sub:`b`\ (*r*) + *n*\ :sub:`b`\ (*r*). If more than 64 samples are waiting
(*W* − *R* > 64) at a round start, *R* is first set to *W* − 32 and every profile that uses the round
carries the buffer-overrun flag. A burst that reads a sample after a newer sample has overwritten it
in the 64-entry buffer sets the flag as well, and the power values of a flagged profile are
undefined. Sample *i* of slot *k*'s burst in round *r* is read at partition edge 512\ *r* + 8 + 32\ *k* + *i*
(partition edge *c* = *m* − 2). It has been overwritten if the band's sample *R* + *i* + 64 was captured by
the pin register at an edge *m* ≤ 512\ *r* + 5 + 32\ *k* + *i*. With one sample every 16 cycles, as the front end delivers, at most
32 samples wait and no overrun can happen.

The round gives every slot one burst of 32 cycles, slot 0 first, so every slot of a band consumes the
same samples. A burst processes one sample per cycle and may be shorter than 32 samples, for example
in the first rounds after reset or after a missing strobe. A slot that is not running leaves its burst
idle.

Correlation
-----------

The following runs for every sample *i* that a running slot consumes, in order. All arithmetic is on
integers, and nothing else in the slot changes between samples.

Carrier wipeoff
~~~~~~~~~~~~~~~

The carrier NCO has a 24-bit phase φ and a 24-bit rate. The table index is *a* = φ[23:20], and

* cos = ``C[a]`` and sin = ``C[(a − 4) mod 16]``, with
  ``C = {3, 3, 2, 1, 0, −1, −2, −3, −3, −3, −2, −1, 0, 1, 2, 3}``;
* the wiped sample is *w*\ :sub:`I` = *I*·cos + *Q*·sin and *w*\ :sub:`Q` = *Q*·cos − *I*·sin, where *I*
  and *Q* are the sample's 4-bit signed values. Both lie in −48 to 48.

After the sample, φ = (φ + rate) mod 2\ :sup:`24`.

Code generator
~~~~~~~~~~~~~~

The code generator has two 14-bit linear feedback shift registers A and B, a chip index *x* (14 bits),
a history *h* of four chips, a 25-bit fractional code phase *f* and a 25-bit code rate. Stage *j*
(*j* = 1 to 14) of a register is its bit *j* − 1. The generator's chip *g* is the chip with index *x*:

* *g* = A[``A output``] xor B[``B output 0``] xor B[``B output 1``], where each output field is a bit
  index (stage − 1) and a value of 14 or 15 contributes 0.

The chips behind it are *h*\ [0] (index *x* − 1, one chip ahead of the prompt), *h*\ [1] (the prompt
chip), *h*\ [2] and *h*\ [3].

Tap *k* (0 to ``TAPS`` − 1) has a delay of (*k* − ``TAPS``/2)/8 chip against the prompt. With
*u* = *f*\ [24:22] and *d* = *u* + ``TAPS``/2 − *k*, tap *k* takes the chip *j* = floor(*d*/8) places
after the prompt: *j* = 2 gives *g*, 1 gives *h*\ [0], 0 gives *h*\ [1], −1 gives *h*\ [2] and −2 gives
*h*\ [3]. For ``TAPS`` = 32, *d* lies in −15 to 23. A chip of 0 multiplies by +1 and a chip of 1 by −1.

After the sample, with the offset *o* of the current epoch (see below), the effective rate is
(rate + *o*) mod 2\ :sup:`25`, with *o* sign-extended, and *s* = *f* + effective rate. If *s* carries out
of bit 24, the generator advances by one chip:

1. *h* shifts: *h*\ [3] = *h*\ [2], *h*\ [2] = *h*\ [1], *h*\ [1] = *h*\ [0], *h*\ [0] = *g*.
2. Each register steps: all stages move up by one (stage *j* + 1 takes stage *j*), and stage 1 takes the
   modulo-2 sum of the stages whose feedback bits are set.
3. *x* = *x* + 1. If *x* equals the code length, *x* = 0, A is set to all ones, B to its initial
   state, and a period boundary is flagged. Otherwise, if *x* equals the A short cycle, A is set to all
   ones. If the epoch length *k* lies in 1 to 13 and *x* mod 2\ :sup:`k` = 0, an epoch boundary is
   flagged too.

Then *f* = *s* mod 2\ :sup:`25`. A code rate plus offset is taken as at most half a chip per sample.

Accumulation
~~~~~~~~~~~~

Each tap accumulates *w* multiplied by its chip's sign into a 12-bit complex partial sum that starts at
zero with the burst. With at most 32 samples of at most 48 the sum never overflows. The burst's
partial sums are its contribution to the coherent sums.

Epochs and integration
----------------------

An epoch ends at the end of a burst in which a period or epoch boundary was flagged. An integration
period is ``integration length`` + 1 epochs. Each slot keeps an 8-bit epoch number, counted from 0 at
its start, and an integration index.

At the end of every burst of a running slot, each tap's partial sum (*P*\ :sub:`I`, *P*\ :sub:`Q`) is
shifted right by the coherent shift *c* with rounding, (*P* + 2\ :sup:`c−1`) >> *c* for *c* > 0,
arithmetic. The first burst of an epoch writes the result into the slot's coherent sums. Each later
burst adds it, saturating at −32768 and 32767.

At the end of an epoch, each tap's power (*C*\ :sub:`I`\ ² + *C*\ :sub:`Q`\ ²) >> *n*, with the
noncoherent shift *n*, goes into the slot's noncoherent sums. The first epoch of an integration
writes it, and each later epoch adds it, saturating at 2\ :sup:`32` − 1. Any saturation sets the
profile's clip flag.

At the end of the last epoch of an integration, the profile is finished. Its header carries the epoch
number of that epoch and the time tag of the last sample of that epoch, that is
*R*\ :sub:`b`\ (*r*) + *n*\ :sub:`b`\ (*r*) − 1 of the burst's round, modulo 2\ :sup:`46` (about 12 days
of samples, which the baseband processor extends).

Slot control and updates
------------------------

A slot is enabled by an enable word, which carries its initial carrier and code rates and clears its
pending updates. At its next burst whose prefetch comes after the word was accepted, the slot starts:
φ = 0, *f* = 0, the rates are the initial ones, the offset is 0, A is all ones, B is at its initial
state, *x* = 0, *h* = 0, the epoch number and integration index are 0, and the burst is the first of an
epoch. An enable for a running slot restarts it in the same way. A disable word stops the slot at its
next burst and drops its integration in progress. A finished profile still goes out, whether or
not its readout has started.

Each slot keeps a 2-bit generation, which is 0 after a core reset. An enable word for the slot
increments it when the word is written into the slot's entry, together with clearing the pending
updates. That is two cycles after the link transfer, or after the write-back for a word held over
the slot's prefetch. At the same moment every finished profile of the slot whose readout has not
started is dropped, and so is any profile that the slot finishes before it starts. Neither drop
sets the profile-overrun flag, and the enable clears a profile-overrun flag left by the slot's
previous use. A header carries the slot's generation at the time its readout starts, and the top
copies it into the correction that it computes from that profile. A correction whose generation
differs from the slot's when it would be written into the pending entry is discarded. A correction
computed from the last profiles of a reassigned slot therefore never moves the code of the new
satellite. A correction written over the ring must carry the slot's current generation.

Rate updates carry no generation. When a channel's enable word passes the dispatcher, every rate
update for that channel still waiting in the rate FIFO or its input register is discarded. A rate
update that passed the dispatcher earlier reaches the partition ahead of the enable on the same
link, and the enable clears it. The ring answers a write before the write reaches the core, so an
answer alone does not show that the enable has passed the dispatcher. The next ring write that is
answered ok does, and software sends rate updates for a new satellite only after it.

A configuration write is performed only while the slot is disabled. The top refuses and counts one
to an enabled slot.

Rate updates and corrections wait in the slot's pending entry, one of each kind, and apply at the end
of the epoch whose number equals their tag. At the end of epoch *e*, each pending update with
(*e* − tag) mod 256 in 0 to 127 applies. An update that applies with a difference other than 0 is late
and sets the late-update flag of the current integration. A rate update replaces both rates. A
correction sets the offset *o* of epoch *e* + 1 and of no other epoch; without one, *o* = 0. A
correction is therefore a code-rate offset for exactly one epoch, never a phase step, so the LFSRs
never need to run backwards.

An update accepted between the prefetch read of its slot's entries and the write-back of its state
is held in a one-entry register and written after the write-back, so it is never lost.

Timing of corrections
~~~~~~~~~~~~~~~~~~~~~

A correction computed from the profile that ends with epoch *e* is tagged *e* + 1. It is on time when
it is in the pending entry at the prefetch of the burst that ends epoch *e* + 1. The slowest case is
every slot of the block ending an epoch in the same round. The profile then waits for the folds of its
partition (16 × 32 cycles), the readout of the profiles ahead of it (16 × 17 cycles), the top's
collector and detector for all 128 profiles, the dispatcher, and the prefetch lead. The shortest
epoch for which every correction arrives in time is given in the section on latencies.

Top-level processing
--------------------

Profile collection
~~~~~~~~~~~~~~~~~~

Each profile link has a register slice. A round-robin arbiter grants one link at a time, for a whole
profile, and only when the detector can take the whole profile. Once a header has been taken,
``prof_ready`` stays high until the last word.

First-path detector
~~~~~~~~~~~~~~~~~~~

The detector follows "Synchronization and Multipath Delay Estimation Algorithms for Digital
Receivers", section 3.4.4, on the noncoherent power profile *p*\ [0..``TAPS`` − 1]:

1. Normalization to 16 bits: *s* is the smallest shift with (max *p*) >> *s* < 2\ :sup:`16`, and
   *q*\ [*k*] = *p*\ [*k*] >> *s*.
2. Teager-Kaiser operator, for *k* = 1 to ``TAPS`` − 2: Ψ[*k*] = *q*\ [*k*]² − *q*\ [*k* − 1]·*q*\ [*k* + 1],
   signed.
3. Ψ\ :sub:`max` is the largest Ψ[*k*]. If Ψ\ :sub:`max` ≤ 0, or the profile is clipped, there is no
   first path.
4. The first path is the smallest *k* with 256·Ψ[*k*] ≥ *F*·Ψ\ :sub:`max`, where *F* is the threshold
   fraction (0 acts as 256).

Discriminator
~~~~~~~~~~~~~

The noncoherent early-minus-late discriminator of the same document, section 3.4.2, is taken around
the first path *k*\ :sub:`f` with the spacing *S* (1 to 7 taps; 0 acts as 1). *E* = *p*\ [*k*\ :sub:`f` − *S*]
and *L* = *p*\ [*k*\ :sub:`f` + *S*], with indices clamped to 0 and ``TAPS`` − 1. The discriminator is
*D* = sign(*E* − *L*) · floor(\|*E* − *L*\| · 2\ :sup:`15` / (*E* + *L*)), limited to ±32767, and 0 when
*E* + *L* = 0 or there is no first path. It is computed by a sequential divider.

Correction
~~~~~~~~~~

The delay estimate, in 1/256 of a tap, is
ε = 256·(*k*\ :sub:`f` − ``TAPS``/2) − ((*D*·(8 − *S*)) >> 8), with an arithmetic shift. The correction is
the code rate offset −((ε·*K*\ :sub:`b`) >> 16), limited to −32768 and 32767, where *K*\ :sub:`b` is the
unsigned correction scale of the channel's band. The profile does not carry the band, so the top keeps
each channel's band from the configuration words that pass its dispatcher (lane 0, bits 1:0). It is sent, tagged with the profile's epoch + 1, when
corrections are enabled and there is a first path.

Tracking interface
~~~~~~~~~~~~~~~~~~

Every profile gives a measurement record. The measurement FIFO holds 40 words. When it lacks room for
a whole record, the record is dropped and counted, and the detector never waits for it. A word counts
against the 40 until it has left on ``trk_meas``, so the head, skid and pin registers between the
FIFO and the pins take no extra room. Rate updates
from ``trk_rate`` go through a 4-word FIFO to the dispatcher.

The correction unit hands a correction to the dispatcher in the cycle in which it hands the
record's word 1, the last word written, to the measurement FIFO.

Dispatcher
~~~~~~~~~~

The dispatcher takes update words from the ring, the correction unit and the rate FIFO, in that
order of priority, and sends each to its partition's update link. It keeps a copy of every channel's
enable and refuses configuration words to enabled channels.

Memories
--------

Each partition has nine macros and no other memory. Each sits behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 50

   * - Role
     - Macro
     - Count
     - Organisation
   * - coherent sums
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - Bank *b* holds tap pairs *p* with *p* mod 4 = *b*, at address slot × 4 + *p*/4. Bits 15:0 hold I of
       tap 2\ *p*, 31:16 its Q, 47:32 I of tap 2\ *p*\ +1 and 63:48 its Q, each signed.
   * - noncoherent sums
     - ``fakeram_256x64`` (1RW)
     - 1
     - Address slot × 16 + *p*. Bits 31:0 hold tap 2\ *p* and 63:32 tap 2\ *p*\ +1, unsigned.
   * - slot state
     - ``fakeregfile_32x46`` (1R1W)
     - 4
     - Entry 2\ *s* is slot *s*'s running state, entry 2\ *s*\ +1 its configuration and pending updates.
       Macro *n* holds bits 46\ *n*\ +45:46\ *n* of each 184-bit entry.

The partition memory map gives every field of the nine macros and the edges at which each is read
and written.

.. list-table:: Running state, entry 2\ *s*
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:0
     - carrier phase
   * - 47:24
     - carrier rate
   * - 72:48
     - code phase fraction
   * - 97:73
     - code rate
   * - 113:98
     - code rate offset of the current epoch
   * - 127:114
     - register A
   * - 141:128
     - register B
   * - 155:142
     - chip index
   * - 159:156
     - chip history
   * - 167:160
     - epoch number
   * - 172:168
     - integration index
   * - 173
     - first burst of an epoch
   * - 181:174
     - epoch number of the finished profile waiting for readout
   * - 182
     - late-update flag of the finished profile
   * - 183
     - buffer-overrun flag of the finished profile

.. list-table:: Configuration and pending updates, entry 2\ *s*\ +1
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 98:0
     - configuration, as in the interface document
   * - 99
     - rate update pending
   * - 107:100
     - rate update tag
   * - 131:108
     - carrier rate
   * - 156:132
     - code rate
   * - 157
     - correction pending
   * - 165:158
     - correction tag
   * - 181:166
     - correction offset
   * - 182
     - clip flag of the finished profile

The fractional fields are narrowed to fit 184 bits: the carrier phase and rate to 24 bits, the code
phase and rate to 25. The epoch number is 8 bits, and tags compare modulo 256. The header fields of a
finished profile use the spare bits, so that only its 46-bit time tag is kept in flops. That keeps the
partition within twelve scan chains of 600 flops.

Coherent store schedule
~~~~~~~~~~~~~~~~~~~~~~~

At each burst end (cycle *T*) the accumulators move into the dump register and restart on the next
slot's first sample in the same cycle. The four lanes read all four banks at *T*, *T* + 2, *T* + 4 and
*T* + 6, word *j* of the slot at *T* + 2\ *j*, and write each word two cycles after its read. The
read-to-write latency of a lane is two cycles, within the specification's five. Read data goes
straight into its own lane, so the write path has no bank select.

At an epoch end the fold reads word *p* at *T* + 3 + 2\ *p*, on the odd cycles that the lanes leave free,
through a 4:1 bank select that sits in the same cycle as the macro's clock-to-output and is registered
at once. Every word has been written by then. The fold's read-add-write of the noncoherent bank takes
two port cycles per word, so a fold takes 32 cycles and the next slot's fold starts at *T* + 35. A 1R1W
macro is never read and written at one address in the same cycle.

Profile readout
~~~~~~~~~~~~~~~

A finished profile is read out of the noncoherent bank in cycles when its port is free, in the order
in which profiles finished. A profile whose readout has not started when the next fold of the same
slot starts is dropped, and the slot's next header carries the profile-overrun flag.

Once its header has been sent, a profile goes out whole with its own powers. The next fold of the
same slot is always the first epoch of an integration, which writes without reading, so it leaves
every other port cycle free. The readout takes every port cycle that no fold needs, reads word *p*
at least two cycles before that fold writes it, and therefore stays ahead of the fold. The top never
lowers ``prof_ready`` inside a profile, which this relies on.

Partition schedule
~~~~~~~~~~~~~~~~~~

Partition edges are counted as *c* = *m* − 2. Slot *k*'s burst in round *r* loads its context at
*L* = 512\ *r* + 8 + 32\ *k*, and its dump edge is *T* = *L* + 34.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Action
   * - 512\ *r* + 2
     - Round snapshot of every band's write count
   * - *L* − 3
     - Enable and restart flags sampled for the burst
   * - *L* − 2, *L* − 1
     - Prefetch: configuration entry, then running-state entry
   * - *L* + *i*
     - Sample *i* in the sample register. It is wiped at *L* + *i* + 1 and accumulated at *L* + *i* + 2.
   * - *L* + 32
     - Running state written back
   * - *L* + 33, *L* + 35
     - Pending entry read again, then the applied pending bits cleared
   * - *T* = *L* + 34
     - Dump, epoch fields written. Coherent lanes read at *T*, *T* + 2, *T* + 4, *T* + 6.
   * - *T* + 3 + 2\ *p*
     - Fold read of coherent word *p*. Noncoherent read at *T* + 6 + 2\ *p*, write at *T* + 9 + 2\ *p*.
   * - *T* + 40
     - Finished profile queued for readout

An update word accepted at edge *E* acts on the first burst with *L* ≥ *E* + 5. Words for a slot that
are accepted from *L* − 4 to *L* + 33, and so decided at *L* − 3 to *L* + 34, wait in the hold
register and are written at *L* + 36. ``upd_ready`` is
high at most every other cycle, and the first word after a reset is accepted at *c* = 34.

Shortest epoch
~~~~~~~~~~~~~~

The worst case is every slot of the block ending an epoch in round *r*. The first profile is ready
about 100 cycles into the round. The top's detector takes 29 cycles a profile, so the last of the 128
corrections leaves the correction unit about 100 + 128 × 29 + 85 ≈ 3,900 cycles after the round
starts. A partition reads out a profile every 17 to 20 cycles on free port edges and folds at most
one slot per burst, so the top stays the bottleneck. With the dispatcher's few cycles and the five
cycles of acceptance lead, the correction reaches its slot in time when the burst that ends the next
epoch lies at least 8 rounds later. The shortest epoch for which every correction arrives in time is
therefore 8 bursts of the slot (4,096 cycles). With fewer channels ending together, shorter epochs
work, and a correction that misses its boundary applies one epoch later with the late-update flag,
unless the slot's next correction replaces it first.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Specification
     - Design
   * - Sample pin to every partition's sample buffer
     - at most 5 cycles, equal in all
     - 5 cycles
   * - Coherent bank read to write-back
     - at most 5 cycles
     - 2 cycles

Timing budgets
--------------

Every path is timed at the SS corner (0.63 V, 100 C) for setup and at the FF corner for hold, with
5% on-chip variation on cells and nets, early and late. The uncertainty is 28 ps for setup and 8 ps
for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - ``core_clk`` register to register
     - 941 ps − 28 ps = 913 ps, less the 5% derates
   * - Sample bus, ``smp_`` inputs
     - 376 ps outside, so 941 − 376 − 28 = 537 ps from the pin to the pin register
   * - Tracking interface, ``trk_`` inputs and outputs
     - 612 ps outside each way, so 941 − 612 − 28 = 301 ps inside. The flops sit against the east
       pins.
   * - Ring, ``ring_in_`` and ``ring_out_``
     - 4.5 ns outside each way of 10 ns, so 5.47 ns inside
   * - Scan ports in ``shift``
     - 4 ns outside each way of 10 ns
   * - Crossings between ``core_clk`` and ``ring_clk``
     - Bounded by a maximum delay of one ``core_clk`` period on every synchronized bit and on the
       data that a synchronized request qualifies

The tracking interface's 612 ps count from the clock's edge at the ``core_clk`` pin, where the
baseband processor's clock is aligned, not from the mean arrival of the top's registers. An
output's 301 ps must therefore also hold the clock's insertion delay to its register, the
clock-to-output and the output buffer. With the tree balanced to the partitions' insertion delay
only about 50 ps would be left. ``core_clk`` therefore enters on the east edge between the
measurement and the rate pins, and the registers that drive ``trk_`` outputs and the measurement
skid register take an early branch of the tree, with at most 150 ps of insertion delay at SS. Every
path from the rest of the top into them starts at a register and passes little logic: the
measurement FIFO's head is registered before the pin and skid registers take it, and the rate
FIFO's ready leaves out a word that the dispatcher takes in the same cycle. Every path back to the
main tree leaves on a net of its own (the skid register's state through a copy), which the flow
delays for hold. The registers of the ``trk_`` inputs take the early branch too, behind their
clock gate, where an input has the cycle less 612 ps plus their insertion delay, and its hold is
padded to that insertion delay, since the processor may change an input right after the pin's
edge. Their paths into the main tree have a whole cycle and carry the hold padding for its
insertion delay.

Every partition port is registered right inside the partition, so a path that crosses the partition
edge has one register at each end, one in the top and one in the partition. Of the 913 ps the top
keeps 565 ps (60% of the period) for its register, the spine wiring and its buffers, and the
partition has the remaining 348 ps from its pin to its register or from its register to its pin.
The partition's ports therefore carry 565 ps of input and output delay. In ``shift`` the scan ports
of the partition carry 4.5 ns, the tester's 4 ns plus 0.5 ns of top wiring.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared out between the levels, since their drops add:
2.0% for the top's grid and 1.0% for the partition's (the locked limits since RTL freeze; the plan
first had 2.5% and 0.5%). The SRAMs alone draw 4 × 4 mW + 5 mW + 4 × 2 mW = 29 mW per partition
(estimates for analysis), about 2.5 W/mm² over a partition of 88 um × 132 um. The partition's
analysis adds these estimates to the power that the macros' Liberty views give for the workload, so
every SRAM is analysed at more than its estimate. The top
therefore has a dense M8 and M9 mesh, fed at bump sites on a 40 um pitch per rail, each given to the
analysis as points on the M9 straps under its pad. The partition has straps on M5 and M6 and supply
pins on M6, which the top reaches through M7.

Floorplan
---------

The partition is a 1:1.5 rectangle whose short edge faces the spine. The plan's first estimate was
88 um by 132 um, from 3,300 um² of cells. The first synthesis gave about 40,000 cells and 5,300 um² of
standard cells after scan replacement, with 2,047 um² of macros (4 × 234 + 702 + 4 × 102 um²). At 46%
starting utilization the core needs (5,300 + 2,047) / 0.46 ≈ 16,000 um², so the partition is
108.5 um wide and 162.75 um deep, with a core 1.08 um inside the die. All ports lie on the spine edge
on M5, in the order samples, updates, clock and reset, profiles, scan, with ``core_clk`` near the
middle. The four coherent banks stand in a column along the west edge, mirrored so that their pins
face the tap array. The four slot-state macros stand along the east edge nearest the spine, and the
noncoherent bank at the south end of the same edge, their pins facing inward too. Rows stop 1.08 um
short of every macro.

The top is two rows of four partitions facing a central spine. The lower row is placed R0 with its
spine edge up, and the upper row is mirrored (MX) so that its spine edge faces down. Channels
between partitions and to the die edge are at most 12 um. The partitions' origins sit on the
0.048 um track grid, so the inner channels and the east channel are 11.98 um and the others 12 um.
The spine's height comes from its wiring, since the top cannot cross a partition horizontally:
partitions use M1 to M6, and the top's own M7 is vertical. The spine is 40 um tall, so the top
is 12 + 4 × 108.5 + 3 × 11.98 + 11.98 = 493.92 um wide and 12 + 2 × 162.75 + 40 + 12 = 389.5 um tall.
Samples enter on the west edge, the tracking interface and ``core_clk`` sit on the east edge, the
ring on the south edge, and scan on the north edge. ``core_clk`` enters at the spine's east end,
among the tracking pins, feeds the tracking output registers first and runs west along the spine.

Both levels are about twice the plan's cell estimates: the partition has about 40,000 cells against
21,000, and the top's own logic about 37,100 against 17,000. ``TAPS`` stays at 32, the top of its
range, because the throughput of 8 × ``TAPS`` correlations per cycle must reach 256, and 32 is also
the most that the noncoherent memory map holds. A smaller ``TAPS`` would come nearer the cell
estimates only by missing the throughput. The tables in Cells by unit give these counts unit by
unit for the synthesized netlist and the finished database of both levels.

.. include:: units.rst

Test
----

Every flop is a scan flop, and no chain is longer than 600 flops. Chains stay within one clock domain
and end on no synchronizer's first stage. Each partition has 12 chains for its 7,000 flops or so. The top's
own logic has about 10,200 flops on ``core_clk``, which need at least 18 chains of 600, so it has 23
chains on ``core_clk`` and one on ``ring_clk``, 120 chains in all. Clock gates take ``scan_en`` as their
test enable.

Rebank evidence
---------------

The rebank is finished when the final netlists of both levels match the bank-independent reference
model (``model/ndola_model.sv``) bit for bit on profiles and time tags. The testbench pairs every
measurement record with the model's record of the same channel. In every record it compares the
header with its 46-bit time tag, and where the channel's configuration exports the profile it also
compares the ``TAPS``/2 power words. A record whose powers are undefined (buffer-overrun flag) counts
as a time tag but not as a profile. Each program ends with a line such as ``bench: test workload
compared 39 profiles and 466 time tags with the model``.

Sign-off's ``gatesim`` check (``signoff run signoff/corr_partition.toml --only gatesim``, and the same
with ``signoff/ndola_corr.toml``) runs the testbench's twelve runs on the synthesized and on the final
netlist of a level, each from three random starts and from all ones, and a run passes only when all
four pass. The partition's runs place the partition's netlist in all eight partitions under the RTL
top. The top's runs take the top's netlist with its partitions from RTL. ``make check-rebank`` holds
both final netlists at once: the top's final netlist with the partition's final netlist in all
eight partitions, about 420,700 cells and 72 macros, in Verilator. It runs the testbench's twelve
runs from one start and counts the coherent bank addresses at the macros' pins, leaving out what
the netlist's power-up state strobes before the core reset first ends. The compile takes about
seven minutes and the twelve runs about two, four at a time, so it runs outside CI. On the final
netlists of P19 and T19 (release 1.0's flow rebuilt, whose results equal P18's and T18's) every
run passed with the profiles and time tags of the table, and with the addresses of its last
column. On the final netlists of release 1.1 (P25 and T25) every run passed again, with the same
profiles, time tags and addresses (compile 334 s, peak 3.7 GB). On the final netlists of release
1.2 (P29 and T30) every one of the top's twelve runs passed, with the counts and addresses of both
tables below (compile 469 s, peak 3.7 GB). The partition's set runs ``generation`` alone where the top's chains
``generation,readout_queue``. The table gives the counts on the final netlists of release 1.0, from
the recorded sign-off runs P18 and T18: their 192 logs (two levels, two netlists, twelve runs, four
starts) were read for the bench's closing lines, every run passed, and each run's counts were the
same from every start and on both netlists. The same counts came earlier from P13 and T13 (also in
RTL simulation), from T12, and program by program from P17 and T17.

Each coherent bank has 64 slot addresses (four for each of the 16 slots), so the eight partitions
have 32 banks and 2048 addresses.
The last column gives the addresses that each run wrote when it was repeated in RTL simulation with
the coverage module of ``make check-banks``. In every run the lanes and the fold read exactly the
addresses that were written.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 10 10 10 12

   * - Run
     - Programs
     - Profiles, P18
     - Time tags, P18
     - Profiles, T18
     - Time tags, T18
     - Bank addresses (RTL)
   * - ``test=workload``
     - workload
     - 39
     - 466
     - 39
     - 466
     - 2048, all 32 banks
   * - ``test=reset``
     - reset
     - 26
     - 123
     - 26
     - 123
     - 256
   * - ``test=reset,seed=2,pulse``
     - reset
     - 26
     - 123
     - 26
     - 123
     - 256
   * - ``test=fold,readout_fold``
     - fold, readout_fold
     - 363
     - 585
     - 363
     - 585
     - 1808, 28 banks
   * - ``test=correction``
     - correction
     - 40
     - 128
     - 40
     - 128
     - 256
   * - ``test=prefetch``
     - prefetch
     - 0
     - 780
     - 0
     - 780
     - 960
   * - ``test=backpressure``
     - backpressure
     - 30
     - 256
     - 30
     - 256
     - 512
   * - ``test=samples,slots``
     - samples, slots
     - 33
     - 348
     - 33
     - 348
     - 800, 8 banks
   * - ``test=clip``
     - clip
     - 14
     - 14
     - 14
     - 14
     - 144
   * - ``test=buffer``
     - buffer
     - 196
     - 784
     - 196
     - 784
     - 96
   * - ``test=generation``
     - generation
     - 20
     - 64
     - not run
     - not run
     - 48
   * - ``test=generation,readout_queue``
     - generation, readout_queue
     - not run
     - not run
     - 67
     - 261
     - 544, 4 banks
   * - ``test=ring_hold,rate_twice``
     - ring_hold, rate_twice
     - 50
     - 451
     - 50
     - 451
     - 320, 4 banks
   * - All runs
     - 15 program runs (P18), 16 (T18)
     - 837
     - 4122
     - 884
     - 4319
     - 2048, all 32 banks

The top's set has two runs that P18 and T18, whose counts the table above gives, did not run.
``core_first`` runs ahead of ``generation,readout_queue``. ``reset_write`` (the ring node's rejoin
after a core reset) and ``link_reset`` (core resets of one to three edges while profiles wait at
the partition links) run after ``ring_hold,rate_twice``. The table below gives the counts of these
two runs in the RTL bench, program by program. ``make check-rebank`` on the final netlists of P29
and T30 gave the same counts, program by program, and the same addresses at the macros' pins. The
last column comes from the RTL bench with the coverage module of ``make check-banks``.

.. list-table::
   :header-rows: 1
   :widths: 34 34 10 10 12

   * - Run (top, RTL)
     - Programs
     - Profiles
     - Time tags
     - Bank addresses (RTL)
   * - ``test=core_first,generation,readout_queue``
     - core_first, generation, readout_queue
     - 67 (0, 20, 47)
     - 285 (24, 64, 197)
     - 656, 4 banks
   * - ``test=ring_hold,rate_twice,reset_write,link_reset``
     - ring_hold, rate_twice, reset_write, link_reset
     - 73 (31, 19, 3, 20)
     - 799 (395, 56, 20, 328)
     - 528, 4 banks

Since release 1.2 both sets also run the program ``restart_offset``, after ``generation``: the
partition's run is ``test=generation,restart_offset`` and the top's
``test=core_first,generation,readout_queue,restart_offset``. It disables a slot while a
correction's offset acts and enables it again, and it compares 13 profiles and 13 time tags with the
model in the RTL bench. The counts in the tables above come from runs without it. ``make
check-rebank`` on the final netlists of P30 and T31 (release 1.2's layouts built again) passed all
twelve of the top's runs with it, with the same 13 profiles and 13 time tags, and the top's run
``test=core_first,generation,readout_queue,restart_offset`` wrote and read 672 bank addresses at
the macros' pins (656 without ``restart_offset``). ``make check-banks`` does not chain it.

The workload alone reaches every address of every bank. ``make check-banks`` binds a coverage module
into the RTL testbench, since the netlists lack the names that it reads, and chains all fifteen
programs in one run. After each program it prints how many addresses were written, read by the lanes
and read by the fold, with a mask of the addresses of each partition that missed one, and the run
fails unless all 2048 addresses were reached in all three ways. Without the workload, slots 13 and 15
of partition 2 are never used (96 addresses), and ``make check-banks-fails`` shows the check rejecting
that set.
