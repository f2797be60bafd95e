Ndola-CORR interfaces
=====================

This document gives every port and register of the two levels, ``ndola_corr`` (the top) and
``corr_partition`` (the hardened partition), with the word formats that cross them. It is written to
be verified from: where two requests can meet on one address or resource, the outcome is stated, or
the order is stated to be free. The behaviour behind the ports is in the specification.

All buses are little-endian: bit 0 is the least significant. Signed fields are two's complement.
A valid/ready transfer happens on a rising edge of ``core_clk`` at which both ``valid`` and ``ready``
are high. Once a sender raises ``valid`` it holds the word until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 941 ps. Enters on the east edge, just above the tracking pins.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asynchronous to ``core_clk``. Synchronized inside by two flops.
       Outputs are undefined until the reset has reached them, three ``core_clk`` edges after
       it is asserted at power-up. The two resets may be asserted and released in either order,
       and a core reset has its full effect at any width that the synchronizer captures.
   * - ``smp_valid[2:0]``
     - in
     - core
     - Sample strobe per band: bit 0 GPS L1 C/A, bit 1 GPS L5, bit 2 Galileo E5a.
   * - ``smp_data[23:0]``
     - in
     - core
     - Samples. Band *b* uses bits ``8b+7:8b``: I in ``8b+3:8b``, Q in ``8b+7:8b+4``, each 4-bit signed.
   * - ``trk_meas_valid``, ``trk_meas_ready``, ``trk_meas_last``, ``trk_meas_data[63:0]``
     - out/in/out/out
     - core
     - Measurement records to the baseband processor. ``trk_meas_last`` marks the last word of a record.
   * - ``trk_rate_valid``, ``trk_rate_ready``, ``trk_rate_data[63:0]``
     - in/out/in
     - core
     - Rate updates from the baseband processor, one word each.
   * - ``ring_clk``
     - in
     - 
     - Configuration ring clock, 10 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low, asynchronous. Synchronized inside by two flops.
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring
     - Ring words from the previous node.
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring
     - Ring words to the next node.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Low in functional mode.
   * - ``scan_in[119:0]``, ``scan_out[119:0]``
     - in/out
     - 
     - Scan chains. Chain ``12p+c`` is chain *c* of partition *p*; chains 96 to 118 are the top's
       ``core_clk`` chains and chain 119 is its ``ring_clk`` chain. Outputs are low until the
       chains are stitched.

Partition ports
---------------

Every partition port lies on the spine edge. Every output comes straight from a register, and
every input except ``prof_ready`` is registered right inside the partition. ``prof_ready`` selects the
next state of the profile output registers through one multiplexer, as a valid/ready sender must
advance in the cycle of the transfer. The top drives it from a register of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Reset, active low, synchronous to ``core_clk``. Driven by the top's reset pipeline.
   * - ``smp_valid[2:0]``, ``smp_data[23:0]``
     - in
     - Broadcast samples, formatted as at the top pins.
   * - ``prof_valid``, ``prof_ready``, ``prof_last``, ``prof_data[63:0]``
     - out/in/out/out
     - Finished profiles: one header word, then ``TAPS``/2 power words; ``prof_last`` on the last.
   * - ``upd_valid``, ``upd_ready``, ``upd_data[63:0]``
     - in/out/in
     - Update words for the partition's 16 slots.
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in/in/out
     - Scan. Outputs are low until the chains are stitched.

Channels and slots
------------------

The top has 128 channels. Channel *c* is slot ``c[3:0]`` of partition ``c[6:4]``.

Profile words
-------------

A profile is sent on ``prof_data`` as a header word followed by ``TAPS``/2 power words. Power word
*p* holds the noncoherent sums of taps 2\ *p* and 2\ *p*\ +1.

.. list-table:: Profile header word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - slot
     - Slot within the partition.
   * - 59
     - clip
     - A coherent or noncoherent add of this integration saturated.
   * - 58
     - buffer overrun
     - A burst of this integration skipped samples at its round start or read a sample after a
       newer one had overwritten it.
   * - 57
     - profile overrun
     - An earlier profile of this slot was dropped since the last header that was sent.
   * - 56
     - late update
     - An update was applied late at an epoch boundary of this integration.
   * - 55:48
     - epoch
     - Number of the last epoch of the integration, modulo 256.
   * - 47:46
     - generation
     - The slot's generation when the header was sent.
   * - 45:0
     - time tag
     - Sample index of the last sample of that epoch, on the slot's band, modulo 2\ :sup:`46`.

.. list-table:: Profile power word *p*
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Noncoherent sum of tap 2\ *p*, unsigned, saturating.
   * - 63:32
     - Noncoherent sum of tap 2\ *p*\ +1.

Update words
------------

Update words reach a partition on ``upd_data``. Bits 63:62 give the kind and bits 61:58 the slot.
Bits that a kind does not use must be zero and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Kind
     - Name
     - Fields
   * - 0
     - configuration
     - 57:56 lane (0 to 3), 45:0 lane data. Writes the configuration bits of one lane of the slot's
       configuration entry (see below). Ignored while the slot is enabled.
   * - 1
     - enable
     - 57 enable (1 enables or restarts the slot, 0 disables it), 49:26 initial carrier rate,
       24:0 initial code rate. An enable also clears both pending updates of the slot.
   * - 2
     - rate update
     - 57:50 epoch tag, 49:26 carrier rate, 24:0 code rate.
   * - 3
     - correction
     - 57:50 epoch tag, 49:48 generation of the profile it was computed from, 15:0 code rate
       offset (signed). Discarded when the generation is not the slot's.

Slot configuration
------------------

A slot's configuration is 99 bits. It is written in lanes of 46 bits, so lane *n* covers
configuration bits ``46n+45:46n``. Lane 2 carries bits 98:92 in its bits 6:0, and lane 3 carries no
configuration bit. A write to lane 3 changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - band
     - 0 GPS L1 C/A, 1 GPS L5, 2 Galileo E5a. The value 3 selects band 2.
   * - 4:2
     - coherent shift
     - Right shift of each burst's partial sums, 0 to 4 (5 to 7 act as 4).
   * - 7:5
     - noncoherent shift
     - Right shift of each tap's power, 0 to 7.
   * - 11:8
     - epoch length
     - 0 or 14 and above: an epoch ends only with a code period. 1 to 13 (*k*): also every
       2\ :sup:`k` chips of the code period.
   * - 16:12
     - integration length
     - Epochs per integration period, less one (1 to 32 epochs).
   * - 30:17
     - code length
     - Chips per code period, 1 to 16383.
   * - 44:31
     - A short cycle
     - Chip index at which register A restarts from all ones. A value of 0 or at least the code
       length never restarts it.
   * - 58:45
     - A feedback
     - Feedback taps of register A: bit *i* set means stage *i*\ +1 feeds back.
   * - 62:59
     - A output
     - Bit of register A (0 to 13, that is stage 1 to 14) that gives its output.
   * - 76:63
     - B feedback
     - Feedback taps of register B.
   * - 90:77
     - B initial state
     - Initial state of register B. Register A always starts from all ones.
   * - 94:91
     - B output 0
     - First output bit of register B (0 to 13; 14 and 15 give 0).
   * - 98:95
     - B output 1
     - Second output bit of register B, added modulo 2 to the first.

Ring
----

The ring carries packets of five 16-bit words on consecutive ``ring_clk`` cycles, with
``ring_in_valid`` high for each word and low between packets. The node forwards every word to
``ring_out`` one ``ring_clk`` cycle later. While the node is in reset it forwards nothing and
``ring_out_valid`` is low. A packet addressed to this node leaves with its op replaced by the
response and, for a read, its data replaced by the value read. A packet for this node whose op is
already a response is forwarded unchanged.

.. list-table:: Packet
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Content
   * - 0
     - 15:12 node, 11:10 op (0 write, 1 read, 2 response ok, 3 response error), 9:0 address.
   * - 1 to 4
     - Data bits 15:0, 31:16, 47:32 and 63:48.

The node of Ndola-CORR is node 5. Word 0 leaves before the node can know the packet's length, so a
packet addressed to this node that has fewer than five words leaves with its response op and has no
other effect. After a ring reset the node takes the first valid word as a packet header.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 18 10 72

   * - Address
     - Access
     - Content
   * - 0x000 to 0x07F
     - write
     - Update word for channel ``address[6:0]``. The data is an update word whose slot field is
       replaced by the channel's slot. It goes to the channel's partition through the dispatcher.
   * - 0x100
     - write
     - Profile export of channels 63 to 0, one bit per channel.
   * - 0x101
     - write
     - Profile export of channels 127 to 64.
   * - 0x102
     - write
     - 7:0 detector threshold fraction (0 acts as 256), 10:8 discriminator spacing in taps
       (0 acts as 1).
   * - 0x103
     - write
     - 15:0, 31:16 and 47:32 correction scale of bands 0, 1 and 2, unsigned; 48 corrections
       enabled.
   * - 0x104
     - read
     - 15:0 records dropped, 31:16 configuration writes refused, both counted since the last core
       reset and saturating. 32 core logic out of reset, as the ring side sees it. 63:33 zero.
       While the core logic is in reset the counts read as zero, and after a ring reset they read
       as zero until the ring side has received the core's status.

A write is answered ok when the core logic is out of reset and has rejoined the ring side after its
reset (specification, Clocks, resets and modes), the address is writable and no earlier write is
still on its way to the core. A write is on its way from the packet that carries it until the
dispatcher has taken it and the core's acknowledge has returned to the ring side, however long an
update link holds the dispatcher. With an idle dispatcher, a write sent one to five idle ring cycles
after the previous write's last word is answered with an error, and one sent six or more idle cycles
after it is answered ok. A write answered ok is performed once in the core. Otherwise it is
answered with an error and has no effect. A read of 0x104 is answered ok with the status that the
ring side last received from the core, which is at most 2 µs old. Every other read is answered with
an error and data zero. All registers written over the ring are in the core domain and return to
zero at a core reset.

Measurement records
-------------------

Each profile gives one record of two words, or of 2 + ``TAPS``/2 words when the channel's profile
export bit is set. The record's words follow each other with ``trk_meas_valid`` high in every cycle
from its first word to its last, unless ``trk_meas_ready`` is low.

.. list-table:: Record word 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:57
     - Channel.
   * - 56:53
     - Flags of the profile header: 56 clip, 55 buffer overrun, 54 profile overrun, 53 late update.
   * - 52:48
     - Zero.
   * - 47:46
     - Generation of the profile.
   * - 45:0
     - Time tag of the profile.

.. list-table:: Record word 1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:56
     - Epoch of the profile.
   * - 55:48
     - Records dropped since the previous record that was sent, saturating at 255.
   * - 47
     - First path found.
   * - 46:41
     - First-path tap, zero when no first path is found.
   * - 40:25
     - Discriminator, signed, scaled by 2\ :sup:`15`.
   * - 24
     - Correction sent.
   * - 23:8
     - Correction, the signed code rate offset that was sent, zero when none was sent.
   * - 7:0
     - Zero.

Words 2 onwards, when exported, are the profile's power words in order.

Rate update word
----------------

.. list-table:: ``trk_rate_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:57
     - Channel.
   * - 56:49
     - Epoch tag: the update applies at the end of this epoch.
   * - 48:25
     - Carrier rate.
   * - 24:0
     - Code rate.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An update for a slot between the prefetch read of its entries and the write-back of its
       state
     - The update is held in the partition's one-entry register and written after the write-back.
       It misses that burst's boundary; if its tag was that epoch, it applies at the next boundary
       with the late-update flag.
   * - A second update for a slot while the hold register is full
     - ``upd_ready`` stays low until the held update is written. No update is lost.
   * - Two updates of the same kind for one slot before their boundary
     - The later one replaces the earlier one, whatever their tags, and the link does not stall.
       With rate updates tagged 100 and then 101 for a slot in epoch 99, the rates of the first
       never apply and those of the second apply at the end of epoch 101. Software keeps at most
       one rate update per slot outstanding.
   * - A rate update and a correction for the same boundary
     - Both apply. The rates are replaced, and the offset is added to the new code rate.
   * - An update whose tag is an epoch that has already ended
     - It applies at the next boundary, with the late-update flag. A tag counts as ended when
       (epoch − tag) modulo 256 lies in 1 to 127.
   * - Ring writes in quick succession while an update link is held
     - The first write waits at the dispatcher. Every later write is answered with an error and has
       no effect until the first has been taken, so each write either takes effect once or is
       refused, and software retries a refused one.
   * - A correction computed from a profile of an earlier generation of the slot
     - Discarded at the partition. It never applies.
   * - A rate update waiting in the rate FIFO when its channel's enable passes the dispatcher
     - Discarded.
   * - A finished profile whose readout has not started when an enable for its slot is written
     - Dropped without the profile-overrun flag. So is a profile that the slot finishes before it
       starts.
   * - The next fold of a slot while its profile is being read out
     - The readout stays ahead of the fold and the profile goes out whole with its own powers.
   * - A configuration write to an enabled slot
     - The dispatcher refuses it and counts it in the status register. It never reaches the slot.
   * - A configuration write to a slot that was disabled but has not yet stopped
     - Performed. The running burst keeps the configuration it read at its prefetch.
   * - An enable for a slot that is enabled
     - The slot restarts at its next burst from the initial state.
   * - A ring write while the core logic is in reset
     - Answered with an error. No effect. Writes are answered ok again from the tenth ``ring_clk``
       edge after ``core_rst_n`` falls or the seventh after it rises, whichever is later.
   * - A ring write whose header reaches the node at one of the first four ``ring_clk`` edges after
       ``core_rst_n`` falls
     - Answered ok or with an error. No effect, whatever the width of the core reset.
   * - A core reset while a ring write is on its way to the core
     - The write is dropped. If the core had already performed it, the reset clears its effect, and
       it is never performed again.
   * - A ring write while the previous one is still on its way to the core
     - Answered with an error. No effect.
   * - A ring reset while a ring write is on its way to the core
     - The write is performed once or not at all. Later writes are answered with an error until
       the dispatcher has taken it.
   * - A core reset alone
     - Every slot is disabled, every profile and record in flight is dropped, and every ring
       register is cleared. The ring node keeps running and answers writes with an error until the
       core logic has rejoined the ring side after the reset.
   * - A ring reset alone
     - Only the ring node restarts. Configuration and traffic in the core are untouched.
   * - A profile whose readout has not started when the next fold of the same slot starts
     - Dropped. The slot's next profile header carries the profile-overrun flag.
   * - A record for which the measurement FIFO lacks room
     - Dropped and counted. The count goes out in word 1 of the next record that is sent.
   * - ``trk_meas_ready`` low for a long time
     - Records are dropped at the FIFO. Profiles, detection and corrections go on.
   * - ``prof_ready`` low at a partition
     - The partition holds its finished profiles. The top lowers ``prof_ready`` only before a
       header, never inside a profile.
   * - ``upd_ready`` low at a partition
     - The dispatcher holds the word for that partition. Words for other partitions wait behind it.
   * - Samples on a band faster than one every 16 cycles
     - When more than 64 samples are waiting at a round start, the oldest are skipped and the
       buffer-overrun flag is set. A burst that reads a sample after a newer one has overwritten it
       sets the flag too. Profiles with that flag carry undefined power values.

Chip integration
----------------

These are the assumptions about the chip around ``ndola_corr`` that its timing and power analysis
rest on.

- ``core_clk`` reaches the baseband processor's registers and the ``core_clk`` pin with the same
  edge. The tracking interface's 612 ps each way count from that edge at the pin, so the
  interface needs no clock latency from the chip's tree. The tracking port registers are clocked
  within 150 ps of the pin at SS (40 to 133 ps in run T10); the rest of the top 578 to 820 ps
  after it, and the partitions' registers with them.
- The sample bus, the ring and the scan ports are timed against the block's mean clock arrival:
  the chip's tree delivers ``core_clk`` and ``ring_clk`` to their sources with the block's
  insertion delay.
- Power comes from bump sites on a 40 um pitch for each rail, the two rails offset by half a pitch
  in both directions, with pads of 16 um over the block's M9 straps. The IR-drop analysis feeds
  each bump at the straps under its pad. A coarser bump pitch or smaller pads need the analysis
  again.
- The SRAM power in the analysis is the specification's estimate for each macro, since the
  memories have typical views only.
