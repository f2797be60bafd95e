Design review
=============

The plan was reviewed before design work by reading and arithmetic only, in three passes that each
hunted one kind of failure: ordinary operation, limits and mode changes, and budgets. Each finding
below was shown with a concrete failing case. The fix is now part of the specification, and each row
names the bench run or flow run that shows the fixed behaviour. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slot-state macros are not reset. In the first round after reset the prefetch reads the
       enable, epoch count and pending bits as unknown, so ``prof_valid`` goes unknown and random
       slots run. An enable written to the pending entry waits for an epoch boundary that a
       disabled slot never reaches. A core reset mid-integration adds post-reset epochs to
       pre-reset sums.
     - high
     - After reset ``slot_state`` writes all 32 entries with ``upd_ready`` low. Enables live in
       flops and take effect at the next burst. A core reset disables every slot.
     - ``test=reset`` (no unknown output after reset, enable after reset, core reset alone
       mid-integration); the four-state simulation in Icarus
   * - R2
     - The lanes read all four banks in four consecutive cycles after each burst end, and the fold
       needs a coherent read every two cycles for 32 cycles, so two fold reads collide with the next
       burst's lanes. Folds then take 36 cycles and fall behind with one-round epochs.
     - high
     - Lanes read at *T*, *T* + 2, *T* + 4, *T* + 6 and write two cycles later. The fold reads word
       *p* at *T* + 3 + 2\ *p*. Back-to-back folds take 32 cycles.
     - ``test=fold`` (all 16 slots of a partition end an epoch in one round, shortest epoch,
       against the model)
   * - R3
     - A correction of one tap applied as a phase step just after a code-period boundary sends the
       code back across the boundary, so the next epoch ends after one burst and the LFSRs would
       have to step back.
     - high
     - A correction is a code-rate offset for exactly one epoch.
     - ``test=correction`` (negative corrections of one and two taps right after a boundary,
       against the model)
   * - R4
     - An update written between a slot's prefetch and its write-back is lost when the pending bits
       are cleared, or applied an epoch late, depending on the cycle it lands.
     - high
     - Every update carries an epoch tag. Updates to a slot are held from its prefetch to its
       write-back. The write-back clears only what it applied. A late update applies at the next
       boundary with a flag.
     - ``test=prefetch`` (updates at every cycle of the prefetch window, late updates)
   * - R5
     - With ``trk_meas_ready`` low for an epoch, the collector stalls a profile mid-packet, the next
       fold overwrites its remaining words, and the resumed packet mixes two epochs.
     - high
     - The detector never waits on the tracking interface. A record without room is dropped and
       counted. The collector grants a link only for a whole profile.
     - ``test=backpressure`` (``trk_meas_ready`` low for longer than an epoch, then released)
   * - R6
     - With the first strobe of a band 100 cycles after reset, round 0 holds 26 samples, yet every
       burst of round 1 runs 32 cycles, so the NCOs step six times too often and the code leads by
       about 0.9 chip for good.
     - medium
     - A burst consumes exactly the samples received, at most 32. The NCOs advance only on real
       samples. More than 64 waiting sets the buffer-overrun flag.
     - ``test=samples`` (late first strobes per band, a missing strobe, strobes too fast)
   * - R7
     - A near-full-scale input reaches the 16-bit coherent limit after about 7% of a 1 ms epoch, and
       the flat top of the clipped profile makes the first path appear up to 7 taps early.
     - medium
     - Per-slot shifts before the coherent and the noncoherent add, a clip flag, and no first path
       or correction from a clipped profile.
     - ``test=clip`` (full-scale input with and without shifts)
   * - R8
     - The SRAMs alone draw 2.5 W/mm² over a partition. A mesh to M9 with bumps 50 um apart dropped
       2.7% at 1.6 W/mm², so the planned 2.2% top share fails from the macros alone.
     - high
     - The split is 2.5% for the top and 0.5% for the partition, with a dense M8 and M9 mesh and
       bumps on a 40 um pitch, each given as points on the M9 straps under its pad.
     - IR analysis of both levels in the full sign-off run (not yet run)

A second review of the plan, again by reading only, added five cases. Each row gives what the
design did when the case was first run or read, and what changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - Slot 5 ends epoch 5000 on satellite A and is then disabled, reconfigured for B and enabled.
       A's correction arrives tagged 137 (5001 mod 256). B counts epochs from 0, so the tag reads
       as late and the correction moves B's code at its first boundary.
     - high
     - Each slot has a 2-bit generation that its enable increments. Headers and corrections carry
       it, and a correction of another generation is discarded. The enable drops the slot's unsent
       profiles, and rate updates still in the top's FIFO for the channel are discarded when the
       enable passes the dispatcher.
     - ``test=generation``
   * - R10
     - The tracking outputs have 301 ps from the clock pin. A tree balanced to the partitions'
       insertion delay (about 250 ps) leaves about 50 ps for clock-to-output and the output buffer.
     - high
     - ``core_clk`` enters on the east edge between the tracking pins, and the tracking port
       registers, the measurement skid register and the core reset's synchronizer take an early
       branch of at most 150 ps. The ``trk_`` ports are timed from the clock pin. Paths from the
       main tree into the early branch start at registers (the FIFO's head register, on a tap of
       the tree near its mean); paths back have a whole cycle and get hold delay.
     - Top clock tree and sign-off timing of the ``trk_`` ports. Built in runs T6 to T10 (run
       record ``t6_t8_tracking_timing.rst``; T9: early registers at 40 to 133 ps at SS).
   * - R11
     - A header leaves just before the next fold of its slot, and the fold overwrites the words
       still to be read, so new powers go out under the old header.
     - medium
     - None needed. The next fold of a slot is always the first epoch of an integration, which
       writes without reading and leaves every other port cycle to the readout, so the readout
       stays ahead. The specification now states it.
     - ``test=fold,readout_fold`` (profiles whose header left just before the next fold of
       their slot, estimated from the records, since the window cannot be seen at the top's ports)
   * - R12
     - Ring writes to a slot arrive while its update link is held, and with the ring unable to
       stall a later write is lost or overwrites a waiting one.
     - medium
     - A write counts as on its way until the dispatcher has taken it, and later writes are
       answered with an error and have no effect, so software retries them. That held, except
       after a ring reset: the ring side then took the core's low acknowledge as idle, answered
       the next write ok and lost it. The core now raises its acknowledge as soon as it takes a
       write and holds it until the write is done.
     - ``test=ring_hold,rate_twice,reset_write`` (writes placed at five offsets into holds). The ring reset
       during a held write is not in the bench, since the top's ports cannot hold the dispatcher
       for the five ring cycles it needs.
   * - R13
     - Two rate updates tagged 100 and 101 reach a slot in epoch 99. The pending entry holds one,
       and the plan did not say which wins or whether the link stalls.
     - low
     - The interface document already had the later one replace the earlier one without a stall.
       It now gives this example, and software keeps one rate update a slot outstanding.
     - ``test=ring_hold,rate_twice,reset_write`` (pairs in both tag orders, late, and inside the prefetch
       window)

The kit's Verilog models of ``fakeregfile_64x64`` and ``fakeregfile_32x46`` have one port and OR
their writes, unlike their LEF and Liberty. The project uses its own models, written from the
Liberty views, which return unknown data on a read and a write of one address in the same cycle.
Every bench run fails on an unknown output, so a schedule collision shows in the bench.

Clock and scan change for hold recovery
---------------------------------------

The change of ``facd011`` and ``16db72d`` moves each SRAM's clock to an earlier tap of the ungated
register tree, orders each scan chain depth first over the clock tree and lets hold repair use the
kit's hold cells. It was reviewed by reading, arithmetic and read-only timing sessions on the
partition's databases by one reviewer who had no part in it, with the requirements and the two
commits. The review came after the change's first runs (P20 and the top's clock tree trials T20)
and while the flow run of ``16db72d`` (P21) was at its clock tree stage, not before them. Each row
gives the failing case, what changed and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``write_timing_model`` takes the earliest clock sink for ``min_clock_tree_path``, and with
       the SRAM clocks moved up the tree that sink is an SRAM. P20's slow view read 215.0 / 402.9 ps
       against 354.7 / 461.6 ps on P19, while its registers' mean was 392.1 ps. The top balances
       each partition pin with the mean of the two figures, so it would clock the partitions'
       registers some 60 ps late at SS and 34 ps late at FF against its own, and paths from the
       spine into the partitions would lose that much hold.
     - high
     - ``abstract.tcl`` writes both paths from the registers' clock pins alone (``fbb160b``,
       311.8 / 402.9 ps on P20's slow view). It went into P21 before that run's abstract stage.
     - The top's clock tree log (partition pins with their views' insertion) and sign-off
       ``slack`` of ``ndola_corr`` in run T21; ``make check-flat-timing``
   * - C2
     - P20's ``scan_in[1]`` reaches the first flop of its chain over a bare 53 ps wire. The shift
       mode's port budgets take a reference register 10.8 ps earlier at SS than the functional
       mode's, and the flow times the functional mode alone, so hold read -12.8 ps at SS and
       -4.1 ps at TT in shift (P19 met it with +26.1 ps, over its stacked buffers).
     - high
     - The partition's ECO reads ``constraints/corr_partition/eco.sdc``, which asks the scan
       inputs for 20 ps more hold (``6ed879c``), and repairs hold below 5 ps (``16db72d``).
     - P20e, the ECO stage alone on P20's routed database: sign-off ``slack`` passed with hold
       +19.4 ps at SS and +11.4 ps at TT in shift, +6.1 ps at FF. Not yet in one flow run with
       the other changes.
   * - C3
     - A moved SRAM clock buffer stood halfway along a wire of up to 123 um, and nothing repaired
       the SRAM clock pins after the move. Coherent bank 3 read 227.6 ps of slew at SS on P20's
       clock tree database, above the SRAM view's 227 ps limit, and 156 ps at TT once routed.
     - medium
     - A buffer of its own stands at the tap and drives the wire, and the SRAM's buffer stands
       beside the SRAM (``6ed879c``).
     - The clock tree stage on P20's placement: every SRAM clock pin 75.5 ps or less at SS. Not
       yet routed.
   * - C4
     - The 40 ps of SRAM input setup kept at the move is read on placement estimates. Slot-state
       bank 2 kept 48.9 ps at the clock tree stage and opened global routing's repair at -7.5 ps.
       Resizing closed it, and P20's routed result has +52.0 ps.
     - low
     - Open. The move could keep the drift seen between the two stages (about 60 ps) on these
       inputs.
     - Sign-off ``slack`` (setup in the functional mode at SS)
   * - C5
     - The rescue turns hold cells back into buffers only on paths below 0 ps of setup at the
       clock tree stage, and only on each endpoint's worst path, while repair aims 20 ps past the
       limit. The routing stage may place hold cells without a rescue. No failing path was seen.
     - low
     - The routing stage bars hold cells again (``b53ef85``). At the top, hold cells on paths
       below 60 ps of setup slack at the clock tree stage turn back into buffers
       (``HOLD_RESCUE_SLACK``), since T21's tracking path read +22 ps there and -18.7 ps at
       sign-off. The rescue still reads each endpoint's worst path only.
     - T24's sign-off ``slack`` (setup +6.5 ps, worst at the head tap, no hold cell on it) and
       T25's (+25.2 ps, after the ECO's threshold swaps to 20 ps); hold cells by stage in the run
       record

The reviewer found no problem in the SRAMs' read, write and clock-to-output paths (smallest
margins on P20's routed database 10.9 ps of input hold, 52.0 ps of input setup, 25.3 ps of read
hold), the chain lengths (578 and 584), their clocks and ends (no synchronizer first stage, ends
within 7.6 ps of the mean, port registers within 16.9 ps against 47 ps), the register clock pin
slew (44 ps at worst) or the order of the flow's loops, which is fixed. The review did not cover
the top's own chains, a top built on P20's views, flat timing, IR drop, power, DRC or a second run
of the same flow.

Main-tree balance at the top
----------------------------

``flow/ndola_corr/balance.tcl`` changes the top's register tree after the tree builder. Late
leaves without a clock gate move to feeds of their own from the register root, late clock gates
move one stage up, and early leaves and gates get delay chains so that the registers fall within
a 95 ps window at the clock tree stage. One reviewer with no part in the change read the first
version, with the requirements, T21's per-leaf table and its clock arrival table, before any run
of it (B1 to B12). The same reviewer read the revision while its first clock tree trial ran (R1 to
R8). Both reviews were by reading, arithmetic and read-only sessions on an earlier clock tree
database. The trials ran the clock tree stage alone on T21's placement with P21's views, 4
threads (``runs/p23_t24_balance.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Register names lost their escapes before the instance lookup, so the first call stopped
       the stage.
     - high
     - The database pin comes from the timer's pin.
     - Every trial ran the step to its end.
   * - B2
     - Late leaves moved earlier with no setup check, as ``early_readers`` refuses for T12's
       37.7 ps miss.
     - medium
     - A late leaf stays unless its registers keep 40 ps of setup after the move.
     - One leaf kept in each trial; setup at the stage's end +20.1 ps (trial 3).
   * - B3
     - The later taps pick registers by absolute arrival, and tap registers entered the
       window's figures.
     - medium
     - The head, ``rate_count`` and core reset registers and every register on a tap buffer are
       left out. The delayed tap then takes ``rate_count`` alone, and the registers it took in
       T21 stay on the main tree near the median, where hold repair pads their paths from the
       early branch.
     - Trial logs (delayed tap 3 registers); hold cells at the stage's end
   * - B4
     - A 120 ps window with stages rounded down could end near 165 ps on the final database.
     - medium
     - 95 ps, rounded to the nearest stage in a second round at the measured delay, and the
       spread reported at the end of the stage.
     - Trial 3: 109 ps at SS at the stage's end. T24's final database: 146.3 ps at SS.
   * - B5
     - The late chain could overshoot the median.
     - low
     - The first round adds half the stages.
     - Trial 3: moved registers at 592 ps against a median of 591 ps
   * - B6
     - The feed from the register root runs up to 155 um and ends the clock path that the moved
       registers share with the rest of the tree some 60 ps from the pin.
     - medium
     - The drive stands at the late leaves' centre, and a feed more than 50 um from it gets a
       repeater halfway (R1). The shared path is not restored; the stage's timing reads it.
     - Trial 3: 54.9 ps of slew at SS on the new nets. Sign-off ``slack`` and ``clocks``
   * - B7
     - Moving a gate up checked neither its driver nor its enable.
     - medium
     - The gate moves only from a tree builder's buffer, and its enable and registers keep 40 ps
       of setup.
     - Trial logs (22 gate moves)
   * - B8
     - One chain a leaf under an early gate, and one stage delay shared by all leaves.
     - low
     - A gate whose leaves all lie below the window gets one chain at its CLK.
     - Trial 3: 195 stages in 193 chains
   * - B9
     - Chains are stacked at one spot and measured before legalisation.
     - note
     - None.
     - The spread at the stage's end, after legalisation (109 ps against 110 ps before it)
   * - B10
     - Balanced at SS only.
     - note
     - The FF spread is reported too.
     - Trial 3: 111 ps at FF
   * - B11
     - Nothing bounds the sample port registers' skew to the mean, which sign-off limits to
       47 ps.
     - medium
     - Their leaves aim at the median instead of the window's floor. In the trials they lay
       above the median already, so no stage was added.
     - T24's sign-off ``clocks``: port skew 19.7 ps at SS against 47 ps
   * - B12
     - Comments wrong on units and figures.
     - note
     - Corrected.
     -
   * - R1
     - ``repair_clock_nets`` repairs the clock port's net only, so the new nets stayed bare.
     - medium
     - Repeaters (B6).
     - Trial 3 slew figure; T24's sign-off clock slew 51.3 ps at TT against 60 ps
   * - R2
     - A late leaf that stays sets the top, and the early step then raises most of the tree.
     - medium
     - The log names the leaf that holds the latest register.
     - Trial 3: top 96 ps above the median after the late step, 195 early stages
   * - R3
     - A fixed 27 ps a stage, one pass.
     - medium
     - A second round at the measured delay (22.8 ps a stage in trial 3).
     - Trial 3
   * - R4
     - Raised registers lose setup on the paths they launch.
     - medium
     - None in the step; the stage's repair and the later stages read it.
     - Setup at the stage's end (+20.1 ps in trial 3); sign-off ``slack``
   * - R5 to R8
     - A stale mean in one log line, a missing check for an unusual leaf driver, dummy loads that
       kept old feed buffers, and run time (11.5 minutes against 8.5 for the stage).
     - note
     - The driver check and the dummy loads are fixed.
     - Trial logs

The reviews did not cover routing, the partitions, flat timing, IR drop, power or a full run.

Head tap delay
--------------

The branch ``head-tap-delay`` adds a delay chain in front of the head tap's buffer up to its
615 ps target. One reviewer with no part in it read it before its only trial (T24h, the clock
tree stage alone), by reading only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A short reading of the delay per stage (floor 5 ps) could ask for several stages too many
       and push the head registers past about 730 ps.
     - medium
     - The delay per stage is taken as no less than 15 ps.
     - T24h: 3 stages, 620 ps at the gate
   * - H2
     - The chain is tuned at one sink, while the window holds at the registers' clock pins.
     - medium
     - The log gives the head registers' earliest and latest arrival.
     - T24h: 619 to 730 ps, at the bound. Open.
   * - H3, H4
     - The walk ignores the tap buffer's own delay, and the first round can stop one stage short.
     - note
     - None.
     - T24h log
   * - H5, H8
     - Tcl, units and names check out; nothing in the requirements is broken.
     - note
     -
     -
   * - H6
     - Paths from the head registers into the early registers lose setup as the head moves
       later; hold on paths from the main tree into the head moves by some 30 ps at FF.
     - medium
     - None; the stage's repair reads it.
     - T24h: setup from the head registers +28.6 ps against +60.3 ps. Open.
   * - H7
     - Comments and the integration notes still give the nearest-net tap.
     - note
     - The comment is corrected on the branch. The integration notes describe release 1.0.
     -

Release 1.1 does not take the branch. Its top meets release 1.0's setup with the ECO's threshold
swaps to 20 ps on the routed database instead (T24e, T25), which change no clock net, so H2 and H6
stay open with the branch.
