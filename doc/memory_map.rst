Ndola-CORR partition memory map
===============================

Every ``corr_partition`` holds nine macros of the new SRAM release and no other memory. Four
``fakeregfile_64x64`` coherent banks hold the complex sums of the running epoch for every slot and
tap, one ``fakeram_256x64`` holds the noncoherent power sums of the running integration, and four
``fakeregfile_32x46`` macros hold each slot's running state, configuration and pending updates. Each
macro sits behind a wrapper in ``rtl/lib``, and all its ports are clocked by ``core_clk``. The layouts
below are for ``TAPS`` = 32. Taps are stored in pairs, and pair *p* (0 to 15) holds taps 2\ *p* and
2\ *p* + 1.

.. list-table:: Macros of a partition
   :header-rows: 1
   :widths: 32 18 8 42

   * - Instance
     - Macro
     - Ports
     - Contents
   * - ``coherent/banks[b].bank/sram``, *b* = 0 to 3
     - ``fakeregfile_64x64``
     - 1R1W
     - Coherent sums of the pairs *p* with *p* mod 4 = *b*, for all 16 slots
   * - ``noncoherent/bank/sram``
     - ``fakeram_256x64``
     - 1RW
     - Noncoherent sums of every pair of all 16 slots
   * - ``state/banks[n].bank/sram``, *n* = 0 to 3
     - ``fakeregfile_32x46``
     - 1R1W
     - Bits 46\ *n* + 45 to 46\ *n* of the two 184-bit entries of every slot

The instance names are those of the netlist. In the RTL the same path is written with dots
(``coherent.banks[0].bank.sram``).

Counting edges
--------------

We count partition edges *c* as in the Partition schedule section of *Ndola-CORR specification*.
Slot *s*'s burst in round *r* loads its context at *L* = 512\ *r* + 8 + 32\ *s*, and its dump edge is
*T* = *L* + 34, two edges into the next slot's burst. An access at edge *e* means that the macro
samples its enable, address and write data at *e*. The sequencer's phase of the cycle that ends at
*e* is (*e* − 8) mod 32, so *L* closes a cycle of phase 0 and *T* one of phase 2. Phases are given
below where a rule is easier to state in them.

Coherent banks
--------------

Bank *b* = *p* mod 4 keeps pair *p* of slot *s* as its word *j* = *p*/4, at address 4\ *s* + *j*.
Address bits 5:2 are the slot and bits 1:0 the word, and all 64 addresses are used. For example, tap
21 of slot 5 lies in pair 10, so it is held in bank 2 at address 22, in bits 63:32.

.. list-table:: Coherent word, pair *p*
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - I of tap 2\ *p*
   * - 31:16
     - Q of tap 2\ *p*
   * - 47:32
     - I of tap 2\ *p* + 1
   * - 63:48
     - Q of tap 2\ *p* + 1

Each field is signed and saturates at −32768 and 32767.

Every running slot's burst end goes through the four lanes, one per bank. An epoch end also starts a
fold, which reads the slot's 16 pairs one at a time. The banks see the following accesses for slot
*s*.

.. list-table:: Coherent bank accesses
   :header-rows: 1
   :widths: 24 18 58

   * - Edge
     - Banks
     - Access
   * - *T* + 2\ *j*, *j* = 0 to 3
     - all four
     - Lane read of word *j*, address 4\ *s* + *j*
   * - *T* + 2\ *j* + 2
     - all four
     - Lane write of word *j*, the same address, every mask bit set
   * - *T* + 3 + 2\ *p*, *p* = 0 to 15
     - bank *p* mod 4
     - Fold read of pair *p*, address 4\ *s* + *p*/4, at an epoch end only

The lanes read on the even edges *T* to *T* + 6 and write on *T* + 2 to *T* + 8. The fold reads on
the odd edges *T* + 3 to *T* + 33, and the next slot's lanes start at *T* + 32 on even edges again,
so lanes and fold never share a read edge. When the lanes write word *j* they read word *j* + 1,
so a bank is never read and written at one address in one cycle. Pair 0 is read by the fold one
edge after its lane wrote it, which is the closest that any pair comes. The first burst of an epoch
reads its four words like any other burst but adds zero to them, so its write replaces the last
epoch's sums and no clearing pass is needed.

Bank select of the dump
~~~~~~~~~~~~~~~~~~~~~~~

The dump register takes all 32 taps (768 bits) at *T* and holds them while the lanes run, until the
next dump (*T* + 32 at the earliest). Lane *b* always serves bank *b*, so the dump has no bank
select. At step *j* lane *b* takes pair 4\ *j* + *b* from the dump register through a 4:1 word
select. The word index, the coherent shift and the first-burst flag behind it are registered at
*T* + 2\ *j*, with a copy for each lane. The select thus works from registers while the macro drives
its read data, and the lane has no stage for it. Bank *b*'s read data go straight into lane *b*'s
four saturating adders, and the rounding of the coherent shift enters as the adders' carry. The four
sums are registered at *T* + 2\ *j* + 1 and written at *T* + 2\ *j* + 2 with one shared write address
and enable. The write path therefore holds no bank select either.

Bank select of the fold
~~~~~~~~~~~~~~~~~~~~~~~

A fold read enables bank *p* mod 4 alone at the shared read address 4\ *s* + *p*/4. The 4:1 select of
the four read-data buses is registered at *T* + 4 + 2\ *p*, in the same cycle as the macro's
clock-to-output, and has no stage of its own. The same register then moves its high tap down, so
the squarer sees tap 2\ *p* in the cycle that ends at *T* + 5 + 2\ *p* and tap 2\ *p* + 1 in the next.

Latency and the rebank
~~~~~~~~~~~~~~~~~~~~~~

The read-to-write latency of a coherent lane is 2 cycles. The bank is read at *T* + 2\ *j*, the sum
is registered at *T* + 2\ *j* + 1 and the bank is written at *T* + 2\ *j* + 2. This is the latency
that the plan had with its two 128x64 two-clock banks, within the limit of 5 cycles.
``scripts/latency.sh`` measures it at the macro pins as the distance from a read of an address to its
write. The four 64x64 banks hold the same 256 words of 64 bits (16 slots × 16 pairs) that the two
withdrawn macros held in 128 words each, and each lane step reads and writes one word in each of the
four banks side by side.

Noncoherent bank
----------------

The noncoherent bank keeps pair *p* of slot *s* at address 16\ *s* + *p*. Address bits 7:4 are the
slot and bits 3:0 the pair, and all 256 addresses are used. Tap 21 of slot 5 is therefore at address
90, in bits 63:32.

.. list-table:: Noncoherent word, pair *p*
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Power sum of tap 2\ *p*
   * - 63:32
     - Power sum of tap 2\ *p* + 1

Both fields are unsigned and saturate at 2\ :sup:`32` − 1. A profile's power word *p* on ``prof_data``
is this word as read.

.. list-table:: Noncoherent bank accesses
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Access
   * - *T* + 6 + 2\ *p*
     - Fold read of pair *p* of slot *s*, except in the first epoch of an integration
   * - *T* + 9 + 2\ *p*
     - Fold write of pair *p*, in every fold
   * - any edge that no fold uses
     - Readout read of word *p* of the oldest finished profile

The single port reads a pair on an edge of even phase and writes it three edges later. Back-to-back
folds of successive slots, the next one reading at *T* + 38, therefore keep the port busy on every
edge from
*T* + 8 on. The first epoch of an integration writes its powers without reading and leaves the even
edges free. The last write, of pair 15, is at *T* + 39, and the profile is queued for readout at
*T* + 40. A readout read takes an edge at which the fold neither reads nor writes, and a read at
edge *e* puts the word into the profile link's output buffer at *e* + 1.

Slot-state macros
-----------------

Slot *s* has two entries. Entry 2\ *s* holds its running state and entry 2\ *s* + 1 its configuration
and pending updates, so address bit 0 selects the entry and bits 4:1 are the slot. The four macros
share the enable and address of each port, so an entry is always read whole, and a write selects
its fields with the macros' write masks. Macro *n* holds entry bits 46\ *n* + 45 to 46\ *n*.

.. list-table:: Running state, entry 2\ *s*
   :header-rows: 1
   :widths: 10 14 14 62

   * - Macro
     - Macro bits
     - Entry bits
     - Field
   * - 0
     - 23:0
     - 23:0
     - Carrier phase
   * - 0
     - 45:24
     - 45:24
     - Carrier rate, bits 21:0
   * - 1
     - 1:0
     - 47:46
     - Carrier rate, bits 23:22
   * - 1
     - 26:2
     - 72:48
     - Code phase fraction
   * - 1
     - 45:27
     - 91:73
     - Code rate, bits 18:0
   * - 2
     - 5:0
     - 97:92
     - Code rate, bits 24:19
   * - 2
     - 21:6
     - 113:98
     - Code rate offset of the current epoch
   * - 2
     - 35:22
     - 127:114
     - Register A
   * - 2
     - 45:36
     - 137:128
     - Register B, bits 9:0
   * - 3
     - 3:0
     - 141:138
     - Register B, bits 13:10
   * - 3
     - 17:4
     - 155:142
     - Chip index
   * - 3
     - 21:18
     - 159:156
     - Chip history
   * - 3
     - 29:22
     - 167:160
     - Epoch number
   * - 3
     - 34:30
     - 172:168
     - Integration index
   * - 3
     - 35
     - 173
     - First burst of an epoch
   * - 3
     - 43:36
     - 181:174
     - Epoch number of the finished profile waiting for readout
   * - 3
     - 44
     - 182
     - Late-update flag of that profile
   * - 3
     - 45
     - 183
     - Buffer-overrun flag of that profile

.. list-table:: Configuration and pending updates, entry 2\ *s* + 1
   :header-rows: 1
   :widths: 10 14 14 62

   * - Macro
     - Macro bits
     - Entry bits
     - Field
   * - 0
     - 1:0
     - 1:0
     - Band
   * - 0
     - 4:2
     - 4:2
     - Coherent shift
   * - 0
     - 7:5
     - 7:5
     - Noncoherent shift
   * - 0
     - 11:8
     - 11:8
     - Epoch length
   * - 0
     - 16:12
     - 16:12
     - Integration length
   * - 0
     - 30:17
     - 30:17
     - Code length
   * - 0
     - 44:31
     - 44:31
     - A short cycle
   * - 0
     - 45
     - 45
     - A feedback, bit 0
   * - 1
     - 12:0
     - 58:46
     - A feedback, bits 13:1
   * - 1
     - 16:13
     - 62:59
     - A output
   * - 1
     - 30:17
     - 76:63
     - B feedback
   * - 1
     - 44:31
     - 90:77
     - B initial state
   * - 1
     - 45
     - 91
     - B output 0, bit 0
   * - 2
     - 2:0
     - 94:92
     - B output 0, bits 3:1
   * - 2
     - 6:3
     - 98:95
     - B output 1
   * - 2
     - 7
     - 99
     - Rate update pending
   * - 2
     - 15:8
     - 107:100
     - Rate update tag
   * - 2
     - 39:16
     - 131:108
     - Pending carrier rate
   * - 2
     - 45:40
     - 137:132
     - Pending code rate, bits 5:0
   * - 3
     - 18:0
     - 156:138
     - Pending code rate, bits 24:6
   * - 3
     - 19
     - 157
     - Correction pending
   * - 3
     - 27:20
     - 165:158
     - Correction tag
   * - 3
     - 43:28
     - 181:166
     - Correction offset
   * - 3
     - 44
     - 182
     - Clip flag of the finished profile waiting for readout
   * - 3
     - 45
     - 183
     - Unused

The configuration fields are those of the Slot configuration section of *Ndola-CORR interfaces*.
A configuration lane *n* (0 to 2) is written into macro *n* alone, because lane *n* covers entry bits
46\ *n* + 45 to 46\ *n*.

Accesses
~~~~~~~~

The burst schedule reads and writes slot *s*'s entries on fixed edges around its burst. The accesses
marked "if" happen only when the condition holds. A slot that is not enabled at *L* − 3 is not
prefetched, and a slot whose burst did not run gets none of the accesses from *T* − 2 to *T* + 1.

.. list-table:: Scheduled slot-state accesses for slot *s*
   :header-rows: 1
   :widths: 16 10 50 24

   * - Edge
     - Entry
     - Access
     - Macros written
   * - *L* − 2
     - 2\ *s* + 1
     - Prefetch read of the configuration
     -
   * - *L* − 1
     - 2\ *s*
     - Prefetch read of the running state
     -
   * - *T* − 2
     - 2\ *s*
     - Write of the carrier phase, code phase, registers A and B, chip index and history at the
       end of the burst
     - 0 to 3
   * - *T* − 1
     - 2\ *s* + 1
     - Read of the pending updates
     -
   * - *T*
     - 2\ *s*
     - Write of the epoch number, integration index and first flag. Also the rates if a rate
       update applies, the offset at an epoch end or a restart, and the three header fields at the
       end of an integration.
     - 3, and 0 to 2 as the fields need
   * - *T* + 1
     - 2\ *s* + 1
     - Clear of the pending bits that applied, if any
     - 2, 3
   * - *T* + 2
     - 2\ *s* + 1
     - Held update word, if any
     - as the word needs
   * - *T* + 3
     - 2\ *s*
     - Rates of a held enable word
     - 0 to 2
   * - *T* + 41
     - 2\ *s* + 1
     - Clip flag, if the slot finished a profile at *T* + 40
     - 3

The write at *T* uses the pending entry read at *T* − 1, whose read data reach the write-data
decode in the same cycle. In phases, the scheduled reads fall on edges of phases 30, 31 and 1 and the
scheduled writes on phases 0, 2, 3, 4, 5 and 11.

The other accesses go on edges that the schedule leaves free:

- Header reads of the oldest finished profile, the state entry first and then the configuration
  entry, on edges of phases 6 to 29 except 11 and never on an edge that writes the same slot. For
  a profile that finished at *T* + 40 the first can come at *T* + 42, after its clip flag is
  written.
- Update words from the link. A word accepted at edge *E* is written at *E* + 2 if that edge has
  phase 1, 6 to 10 or 12 to 31, and otherwise on the next such edge, with ``upd_ready`` low until
  then. An enable writes on two successive edges, the first of phase 6 to 9 or 12 to 30. A word for
  slot *s* accepted from *L* − 4 to *L* + 33 is held and written at *T* + 2.
- After a core reset, the 32 entries in order at *c* = 2 to 33, with zeros and every mask bit set.

.. list-table:: Slot-state writes of update words
   :header-rows: 1
   :widths: 18 12 42 28

   * - Word
     - Entry
     - Fields written
     - Macros written
   * - configuration, lane *n*
     - 2\ *s* + 1
     - Configuration bits 46\ *n* + 45 to 46\ *n* (lane 2 bits 98:92), while the slot is disabled
     - *n*
   * - enable
     - 2\ *s* + 1, then 2\ *s*
     - Both pending bits cleared, then the carrier and code rates on the next edge
     - 2 and 3, then 0 to 2
   * - rate update
     - 2\ *s* + 1
     - Rate pending, tag, carrier rate and code rate
     - 2, 3
   * - correction
     - 2\ *s* + 1
     - Correction pending, tag and offset. A correction of another generation keeps its edge with
       an empty mask.
     - 3

A disable word and a configuration word for lane 3 write nothing. No update word is written to
slot *s* from *L* − 2 to *T* + 1, which covers the slot's three scheduled reads, and the header reads
avoid the slot's write edges, so no macro is read and written at one address in one cycle.

Changes against the plan
------------------------

The slot-state entries carry more than the plan listed. The configuration takes 99 bits, and the
spare bits hold the code-rate offset of the current epoch and the header fields of the slot's last
finished profile, so only its 46-bit time tag stays in flops. The plan also wrote the running state
back in one access after the burst, while the RTL writes the running fields at *T* − 2, reads the
pending entry again at *T* − 1, writes the epoch fields at *T* and clears the applied updates at
*T* + 1. The coherent and noncoherent layouts and edges are those of the plan.
