Runs
====

Each row is one flow run that decided something. The RTL column names the commit, or the time of the working
tree where a run was made on RTL that was not committed as it stood. Slack is at the SS
corner with 5% on-chip variation and 28 ps uncertainty, in ps. A record of each run's cause and fix
is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 7 17 14 9 9 9 8 8 6 9 14

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold buffers
     - Overflow
     - DRC
     - Cell area um²
     - Record
   * - P1
     - tree at 22:55
     - synthesis
     - 48,885
     - 
     - 
     - 
     - 
     - 
     - 6,215
     - ``p1_p2_first_netlists.rst``
   * - P2
     - tree at 23:07
     - clock tree
     - 40,903
     - −156 (GP), −56 (CTS)
     - −2,689 (GP)
     - 7,984
     - 
     - 
     - 5,271
     - ``p1_p2_first_netlists.rst``
   * - P4b
     - tree at 00:10
     - clock tree
     - 
     - −103
     - 
     - 4,429
     - 
     - 
     - 
     - ``p4_p5_clock_gate_enables.rst``
   * - P5
     - tree at 00:45
     - clock tree
     - 40,286
     - +41 (GP), −108 (CTS)
     - −34,300 (CTS)
     - 4,056
     - 
     - 
     - 5,264
     - ``p4_p5_clock_gate_enables.rst``
   * - P6
     - ``ecc9d83``
     - clock tree
     - 39,971
     - +68 (GP), +65 (DP), +1.6 (CTS)
     - 0
     - 4,563
     - 
     - 
     - 5,301
     - ``p6_t3_placed_levels.rst``
   * - P7
     - ``ecc9d83``
     - global route (detailed route not finished)
     - 
     - +0.01 (GRT)
     - 0
     - 4,563 + 75
     - 0
     - 
     - 
     - ``p7_global_route.rst``
   * - P8
     - ``413e3e2``, flow ``1dd53db``
     - GDS, full sign-off
     - 39,962
     - +19.6 (GRT), +7.9 (sign-off)
     - 0
     - 4,305 (CTS) + 213 (GRT)
     - 0
     - 0
     - 6,393
     - ``p8_first_routed_partition.rst``
   * - P9
     - tree at 08:29 (``8da9885`` less one line), flow ``e05fe03`` without its grid change
     - GDS, sign-off of timing only
     - 
     - +7.0 (GRT), −4.7 (sign-off)
     - 0
     - 560 (GRT)
     - 0
     - 0
     - 
     - ``p9_p11_partition_fixes.rst``
   * - P10
     - ``8da9885``, flow ``e05fe03``
     - global route, failed (overflow 605)
     - 
     - 
     - 
     - 
     - 605
     - 
     - 
     - ``p9_p11_partition_fixes.rst``
   * - T31
     - ``07ee54b``'s RTL and flow, built in a clean clone of ``435a356``, empty build folder and HOME; signed off with the bench of ``f0b097e`` (program ``restart_offset``), partition views from P30
     - GDS after its ECO (T30's ECO lines); ``SIGNOFF PASS ndola_corr: 29 passed``; every own check passed; T30's figures
     - 37,204 synthesized, 43,777 finished
     - +6.3 (sign-off); hold +0.13 at FF
     - 
     - 
     - 0
     - 0
     - 
     - ``p30_t31_restart_offset.rst``
   * - P30
     - ``07ee54b``'s RTL and flow, built in a clean clone of ``435a356``, empty build folder and HOME; signed off with the bench of ``f0b097e``
     - GDS and views (P29's figures); ``SIGNOFF PASS corr_partition: 27 passed`` (lock N/A, then passed alone)
     - 40,677 synthesized, 41,649 finished
     - +25.5 (sign-off)
     - 
     - 
     - 0
     - 0
     - 6,126
     - ``p30_t31_restart_offset.rst``
   * - T30
     - ``07ee54b`` (``make signoff``, empty build folder), partition views from P29; release 1.2
     - GDS after its ECO; ``SIGNOFF PASS ndola_corr: 29 passed``; every own check passed; main-tree spread 140.8 at SS
     - 37,204 synthesized, 43,777 finished
     - +6.3 (sign-off, ``correction/product_low[22]``); hold +0.13 at FF
     - 
     - 3,012 finished, 272.1 um²
     - 0
     - 0
     - 7,539
     - ``p29_t30_release.rst``
   * - P29
     - ``07ee54b`` (``make signoff``, empty build folder); release 1.2
     - GDS and views (P25's layout); ``SIGNOFF PASS corr_partition: 28 passed``
     - 40,677 synthesized, 41,649 finished
     - +25.5 (sign-off)
     - 
     - 413 finished, 41.1 um²
     - 0
     - 0
     - 6,126
     - ``p29_t30_release.rst``
   * - T28
     - ``16c9a2d`` (stage targets of the ``Makefile``, no ``make signoff``), RTL of ``6137328``, partition views from P28; the top's reads of the partitions after a core reset and the ECO's repeated clock slew step
     - GDS after its ECO; sign-off not run
     - 37,207 synthesized
     - +21.1 (ECO, extracted); hold +5.4 at FF
     - 
     - not counted
     - 0
     - 0
     - not read
     - ``p28_t28_link_reset.rst``
   * - T29
     - ``146eb4b`` (``make eco-ndola_corr``, no ``make signoff``), partition views from P28; the top's reads of the partitions after a power-up
     - routed; its ECO had not ended at the landing
     - 37,204 synthesized
     - −12.2 (GRT, flow's constraints, ``scan_in``); +6.8 (ECO, extracted, hold −2.8 at FF, not finished)
     - 
     - not counted
     - 0
     - 0
     - 
     - ``p28_t29_power_up.rst``
   * - P28
     - ``16c9a2d`` (``make abstract-corr_partition``), stages before the ECO from P27
     - views (byte for byte P27's); sign-off passed on its own (29 passed), not in ``make signoff``
     - 41,649 finished
     - +25.7 (ECO, extracted)
     - 
     - 
     - 0
     - 0
     - 
     - ``p28_t28_link_reset.rst``, ``p28_t29_power_up.rst``
   * - T27
     - ``73c4ee1`` (``make signoff`` in T26's build folder; only the ECO ran again), partition views from P27; the ECO's slew splits along the route
     - GDS after its ECO; ``SIGNOFF FAIL ndola_corr``: T26's stale pending rows, and one clock pin at 61.3 ps at TT (open); every own check passed
     - not read
     - +15.7 (sign-off); hold +6.0 at FF
     - 
     - not counted
     - 0
     - 0
     - 7,492
     - ``p27_t27_eco_splits.rst``
   * - P27
     - ``73c4ee1`` (``make signoff``), stages before the ECO from P26
     - GDS, views (byte for byte P26's); ``SIGNOFF PASS corr_partition: 28 passed``, the locked limits compared; P26's figures
     - 41,649 finished
     - +25.5 (sign-off)
     - 
     - 
     - 0
     - 0
     - 6,125
     - ``p27_t27_eco_splits.rst``
   * - T26
     - ``26d73ea`` (``make signoff`` in a build folder empty at the session's start), partition views from P26; the mended ring node
     - GDS after its ECO; ``SIGNOFF FAIL ndola_corr``: hold, slew and clock slew, all from the ECO
     - not read
     - +23.0 (sign-off); hold −51.7 at FF
     - 
     - not counted
     - 0
     - 0
     - not read
     - ``p26_t26_ring_reset.rst``
   * - P26
     - ``26d73ea`` (``make signoff``), stages built from ``e8ba7c1``'s equal partition inputs
     - GDS, views; ``SIGNOFF PASS corr_partition: 28 passed``, the locked limits compared; P25's figures
     - 41,649 finished
     - +25.5 (sign-off)
     - 
     - 
     - 0
     - 0
     - 6,125
     - ``p26_t26_ring_reset.rst``
   * - T25
     - ``6799c6e`` clean clone (``make signoff``), partition views from P25; release 1.1
     - GDS after its ECO; ``SIGNOFF PASS ndola_corr: 29 passed``; every own check passed; main-tree spread 146.3 at SS
     - 37,109 synthesized, 43,384 finished
     - +25.2 (sign-off, ``tracking/committed[5]``)
     - 
     - 2,430 finished, 218.6 um²
     - 0
     - 0
     - 7,501
     - ``p25_t25_release.rst``
   * - P25
     - ``6799c6e`` clean clone (``make signoff``); release 1.1
     - GDS, views; ``SIGNOFF PASS corr_partition: 28 passed``, the locked limits compared; byte for byte P24
     - 41,649 finished
     - +25.5 (sign-off)
     - 
     - 413 finished, 41.1 um²
     - 0
     - 0
     - 6,125
     - ``p25_t25_release.rst``
   * - T24e
     - T24's finished base variant, ECO of ``6799c6e`` (setup margin 20 ps) alone
     - GDS after its ECO; ``signoff run --only timing`` passed its 8 groups
     - 43,384 finished
     - +25.2 (sign-off timing)
     - 
     - 2,430 finished
     - 
     - 
     - 
     - ``p25_t25_release.rst``
   * - T24
     - ``54af1d3`` clean clone (``make signoff``), partition views from P24
     - GDS after its ECO; ``SIGNOFF PASS ndola_corr: 29 passed``; every own check passed; main-tree spread 146.3 at SS
     - 37,109 synthesized, 43,384 finished
     - +6.5 (sign-off, ``tracking/head_data[63]``)
     - 
     - 2,430 finished, 218.6 um²
     - 0
     - 0
     - 7,501
     - ``p23_t24_balance.rst``
   * - P24
     - ``54af1d3`` clean clone (``make signoff``)
     - GDS, views; ``SIGNOFF PASS corr_partition: 28 passed``, the locked limits compared; byte for byte P23
     - 41,649 finished
     - +25.5 (sign-off)
     - 
     - 413 finished, 41.1 um²
     - 0
     - 0
     - 6,125
     - ``p23_t24_balance.rst``
   * - T23
     - ``c174818`` clean clone (``make signoff``), partition views from P23
     - GDS after its ECO; ``SIGNOFF PASS ndola_corr: 29 passed``; every own check passed; main-tree spread 270.6 at SS
     - 37,109 synthesized, 42,912 finished
     - +14.4 (sign-off, ``tracking/head_data[63]``)
     - 
     - 2,254 finished, 220.4 um²
     - 0
     - 0
     - 7,474
     - ``p23_t24_balance.rst``
   * - T22a to T22e
     - ``c174818`` and the balance step's revisions up to ``54af1d3``, on T21's placement and P21's views
     - clock tree stage alone (4 threads); main-tree spread 224.4 (T22a) and 109.1 (T22e) at SS
     - 
     - +22.4 (T22a), +20.7 (T22e) (CTS)
     - 
     - 1,783 (T22a), 1,773 (T22e) (CTS)
     - 
     - 
     - 
     - ``p23_t24_balance.rst``
   * - P23
     - ``c174818`` clean clone (``make signoff``)
     - GDS, views; ``SIGNOFF PASS corr_partition: 28 passed``, the locked limits compared
     - 41,649 finished
     - +25.5 (sign-off)
     - 
     - 413 finished, 41.1 um²
     - 0
     - 0
     - 6,125
     - ``p23_t24_balance.rst``
   * - P22
     - ``dbb0f51`` clean clone from an empty build folder (4 threads)
     - views; sign-off without ``--record`` (own folder): every design check passed (28), ``record`` failed (cell area and wire length differ from release 1.0's figures)
     - 40,677 synthesized
     - +17.1 (sign-off)
     - 
     - 412 finished, 41.7 um²
     - 
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - T21
     - ``16db72d`` clean clone (``make signoff``), moved to ``fbb160b`` before the partition's abstract stage; partition views from P21
     - GDS after its ECO; full sign-off run recorded, ``SIGNOFF FAIL`` (27 passed; ``slack``: setup −18.7 at SS on 3 tracking endpoints; ``levels``: P21 failed); flat timing failed on the same paths
     - 37,109 synthesized, 42,937 finished
     - −59.64 after the ECO (flow constraints, ``partitions[0]`` ``scan_in[6]``)
     - 
     - 1,784 (CTS), 2,178 (GRT), 2,247 finished, 225.3 um²
     - 0
     - 
     - 7,464 (unit table)
     - ``p19_p22_hold_recovery.rst``
   * - P21
     - as T21
     - views; full sign-off run recorded, ``SIGNOFF FAIL`` (26 passed; ``electrical``: ``scan_in[0]`` without port buffer)
     - 40,677 synthesized, 41,697 finished
     - +22.7 (sign-off)
     - 
     - 469 finished, 47.7 um²
     - 0
     - 0 (router)
     - 6,130.7
     - ``p19_p22_hold_recovery.rst``
   * - T20
     - ``facd011`` clock tree stage on T19's placement and P19's views, without and with the hold cell rescue (4 threads)
     - CTS
     - 
     - −39.9 without, −7.3 with the rescue (placement parasitics)
     - 
     - 1,749 (177.9 um²) without, 1,780 (179.8 um²) with the rescue
     - 
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - P20c
     - ``6ed879c`` clock tree stage on P20's placement (4 threads)
     - CTS
     - 
     - +14.6
     - 
     - 377 (38.4 um²)
     - 
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - P20e
     - ``6ed879c`` ECO stage alone on P20's routed database (4 threads)
     - ECO; ``signoff --only slack`` passed (hold +6.1 at FF, +19.4 in shift at SS)
     - 
     - +11.4 (sign-off)
     - 
     - 10 cells added or resized
     - 
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - P20
     - ``facd011`` without the hold cell rescue, from P19's placement (6 threads)
     - views
     - 40,677 synthesized
     - +11.18 after the ECO (flow constraints); hold −2.02 at SS
     - 
     - 438 (CTS), 471 finished, 48.0 um²
     - 0
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - T19
     - ``ec525c6`` clean clone from an empty build folder (release 1.0's flow rebuilt); partition views from P19
     - GDS after its ECO; ECO log and hold cells equal T18's
     - 37,109 synthesized, 48,917 finished
     - +5.07 after the ECO (flow constraints)
     - 
     - 7,328 (CTS), 8,022 finished, 585.9 um²
     - 0
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - P19
     - ``ec525c6`` clean clone from an empty build folder
     - views; ECO log and hold cells equal P18's
     - 40,677 synthesized, 46,474 finished
     - +13.69 after the ECO (flow constraints)
     - 
     - 3,546 (CTS), 4,157 finished, 303.0 um²
     - 0
     - 
     - 
     - ``p19_p22_hold_recovery.rst``
   * - T18
     - ``74b5c1e`` clean clone from an empty build folder (``make signoff``, release 1.0); partition views from P18
     - GDS after its ECO; full sign-off run recorded, ``SIGNOFF PASS`` (29 passed); all own checks pass; synthesis to final stage byte for byte T16's
     - 37,109 synthesized
     - +5.07 after the ECO (flow constraints); sign-off +16.0
     - 
     - the ECO's (21 hold buffers on estimates, 8 pad cells at 2 sites, 1 clock leaf buffer)
     - 0
     - 0 (router)
     - 7,862.0
     - ``p18_t18_release.rst``
   * - P18
     - ``74b5c1e`` clean clone from an empty build folder (``make signoff``, release 1.0)
     - views; full sign-off run recorded, ``SIGNOFF PASS`` (28 passed, locked limits compared); final files and views byte for byte P17's
     - 40,677 synthesized, 46,474 finished
     - +13.7 (sign-off)
     - 
     - 
     - 0
     - 0 (router)
     - 6,520.9
     - ``p18_t18_release.rst``
   * - T17
     - ``7256bb2`` clean clone from an empty build folder to placement (stopped in the clock tree stage, hold pad script), then ``5aca67b`` clean clone on the same folder (``make signoff``); partition views from P17
     - GDS after its ECO; full sign-off run recorded, ``SIGNOFF FAIL`` (setup −13.0 ps at SS on 5 sample-bus endpoints); own checks pass but flat timing (setup −6.9 ps on the same paths)
     - 37,109 synthesized, 49,048 finished
     - −4.90 (routed, flow constraints), −12.91 after the ECO (flow constraints); sign-off −13.0
     - 
     - 64 pad cells (CTS), 452 (CTS repairs), 153 (GRT), the ECO's (287 cells added or resized), 4 pad cells and 1 clock leaf buffer
     - 0
     - 0 (router)
     - 7,871.0
     - ``p17_t17_release.rst``
   * - P17
     - ``7256bb2`` clean clone from an empty build folder (``make signoff``); signed off in the run of ``5aca67b`` on the same folder
     - views; full sign-off run recorded, ``SIGNOFF PASS`` (28 passed, locked limits compared); final files and views byte for byte P16's
     - 40,677 synthesized, 46,474 finished
     - +13.7 (sign-off)
     - 
     - 
     - 0
     - 0 (router)
     - 6,520.9
     - ``p17_t17_release.rst``
   * - T15e
     - copy of T15's final database, ECO of ``fc12973`` (flow constraints with 20 ps more hold on the block-mean inputs)
     - ECO stopped in its last routing step (to free memory for T16's sign-off); no flat timing
     - 
     - +3.05 (flow constraints, extracted, before the hold pads)
     - 
     - the ECO's (246 cells added or resized), 8 pad cells
     - 
     - 
     - 
     - ``p16_t16_release_attempt.rst``
   * - T16
     - ``8bf4083`` clean clone on P16's build folder (``make signoff``); partition views from P16
     - GDS after its ECO; all own checks pass; full sign-off run recorded, ``SIGNOFF PASS`` (29 passed) when run again after make signoff's sign-off step was killed (out of memory)
     - 37,109 synthesized, 48,904 finished
     - −9.33 (routed, flow constraints), +6.15 after the ECO (flow constraints); sign-off +16.0
     - 
     - 64 pad cells (CTS), the ECO's (198 cells added or resized), 9 cells of pads and splits and 1 clock leaf buffer
     - 0
     - 0 (router), 0 (sign-off deck)
     - 7,861.0
     - ``p16_t16_release_attempt.rst``
   * - P16
     - ``bc1e7a2`` clean clone (``make signoff``), stopped in its ECO (Tcl error); ECO and views of ``8bf4083`` on the same build folder
     - views; full sign-off run recorded, ``SIGNOFF PASS`` (27 passed; the lock check in a run of its own)
     - 40,677 synthesized, 46,474 finished
     - +13.7 (sign-off)
     - 
     - 
     - 0
     - 0 (router)
     - 6,520.9
     - ``p16_t16_release_attempt.rst``
   * - T15
     - ``347a740`` clean clone (``make signoff``) to its final stage, its ECO stopped (GRT-0703); ECO ``1a28905`` from a second clone; partition views from P15
     - GDS after its ECO; full sign-off run recorded, ``SIGNOFF PASS`` (29 passed); own checks: flat timing fails (hold −3.6 ps at SS, ``scan_in[102]``), the others pass
     - 37,109 synthesized, 49,194 finished
     - −20.09 (routed, flow constraints), +3.04 after the ECO (flow constraints); sign-off +7.5
     - 
     - 64 pad cells (CTS), the ECO's (245 cells added or resized), 8 pad cells and 8 clock leaf buffers
     - 0
     - 0 (router), 0 (sign-off deck)
     - 7,881.7
     - ``p15_t15_make_signoff.rst``, ``p16_t16_release_attempt.rst``
   * - T14c
     - copy of T14's ECO results, sessions of ``347a740``'s ``eco_next.tcl`` by hand
     - ECO steps only, not finished or signed off
     - 
     - +6.15 after the steps (flow constraints)
     - 
     - 4 pad cells
     - 
     - 0 (router)
     - 
     - ``p15_t15_make_signoff.rst``
   * - P15
     - ``347a740`` clean clone, ``make signoff``
     - views; full sign-off run recorded, ``SIGNOFF PASS``
     - 40,677 synthesized, 46,475 finished
     - +13.7 (sign-off)
     - 
     - 
     - 0
     - 0 (router)
     - 6,521.0
     - ``p15_t15_make_signoff.rst``
   * - T14
     - ``a3b8373`` clean clone (``make signoff``) to its final stage, ECO ``1699a3c`` from a second clone; partition views from P14
     - GDS after its ECO; full sign-off run recorded
     - 37,109 synthesized, 48,899 finished
     - −46.0 (CTS, a scan input), +20.6 (GRT), −9.3 (routed, a scan input), +3.4 after the ECO (flow constraints); sign-off +16.0
     - 
     - 64 pad cells and 357 (CTS), 22 (GRT), the ECO's and 4 pad cells
     - 0
     - 0 (router)
     - 
     - ``p14_t14_clean_checkout.rst``
   * - T13e
     - T13's routed database, ECO ``9834637`` (``a3b8373``'s stopped)
     - ECO on the routed database, not signed off
     - 
     - +1.7 beside a scan input after the ECO (flow constraints)
     - 
     - 20 pad cells in the ECO
     - 
     - 0 (router)
     - 
     - ``p14_t14_clean_checkout.rst``
   * - P14
     - ``a3b8373`` clean clone, ``make signoff``
     - views; full sign-off run recorded
     - 40,677 synthesized, 46,474 finished
     - +13.7 (sign-off)
     - 
     - 
     - 0
     - 0 (router)
     - 6,520.9
     - ``p14_t14_clean_checkout.rst``
   * - T13
     - ``5ab7be2``, T12's placement, flow ``88c632a`` from the clock tree, ECO ``0c9a318`` and ``2397336``, partition views from P13 (setup tables from the final report on)
     - GDS after its ECO; full sign-off run recorded
     - 37,109 synthesized, 49,781 finished
     - +20.6 (CTS), +20.1 (GRT), −27.7 (routed), +1.3 after the ECO beside the scan inputs
     - 
     - 1 (CTS) + 19 (CTS second repair) + 3 (GRT), 356 pad cells, and the ECO's
     - 0
     - 0 (router, after the ECO's second pass)
     - 
     - ``t13_top_closure.rst``
   * - T13c
     - ``5ab7be2``, T12's placement, flow ``ebc6bf2``
     - detailed route (stopped)
     - 
     - 
     - 
     - 324 pad cells; hold −146.9 (CTS)
     - 
     - 
     - 
     - ``t13_top_closure.rst``
   * - T13b
     - ``5ab7be2``, T12's placement, reset synchronizer tap (uncommitted tree at 01:55)
     - global route (stopped)
     - 
     - 
     - 
     - hold −171.3 (CTS)
     - 
     - 
     - 
     - ``t13_top_closure.rst``
   * - T13a
     - ``5ab7be2``, T12's placement, flow ``248a240``
     - global route (stopped)
     - 
     - 
     - 
     - hold −222.8 (CTS)
     - 
     - 
     - 
     - ``t13_top_closure.rst``
   * - T12
     - ``5ab7be2``, flow ``3de70c1``, partition views from P13
     - GDS (ECO tried, not taken); sign-off run unfinished at the stop
     - 37,109 synthesized, 49,807 finished
     - +18.9 (CTS), +3.3 (GRT), −37.7 (routed, report)
     - −167.4 (flat)
     - 8 (CTS) + 7 (GRT), 120 pad cells
     - 0
     - 0 (router)
     - 
     - ``p13_t11_t12_closure.rst``
   * - T11b
     - ``5ab7be2``, flow ``189c06a``, partition views from P12 (new)
     - global route (stopped)
     - 
     - 
     - 
     - 464 (CTS)
     - 
     - 
     - 
     - ``p13_t11_t12_closure.rst``
   * - T11
     - ``5ab7be2``, flow ``f45b1ae``, partition views from P12 (new)
     - global route (stopped)
     - 37,109 synthesized
     - −26.2 (GRT)
     - 
     - 4,912 (CTS)
     - 
     - 
     - 
     - ``p13_t11_t12_closure.rst``
   * - T10
     - ``5ab7be2``, flow ``0b6c0c0``, partition views from P12
     - GDS, full sign-off
     - 48,856
     - −8.8 (CTS), −25.8 (GRT), −36.0 (sign-off)
     - −70.7 (sign-off)
     - 398 (CTS) + 841 (GRT)
     - 0
     - 0 (router), 40 (sign-off)
     - 7,850
     - ``t6_t8_tracking_timing.rst``
   * - T9
     - ``5ab7be2``, flow ``c11fb5f``, partition views from P11
     - detailed route (stopped)
     - 47,960 placed
     - −65.3 (CTS), −90.2 (GRT)
     - −489.9 (GRT)
     - 819 (CTS) + 1,112 (GRT)
     - 0
     - 
     - 
     - ``t6_t8_tracking_timing.rst``
   * - T8
     - ``5ab7be2``, flow ``a2abfc7``, partition views from P11
     - clock tree
     - 
     - −100.6 (CTS)
     - −449.0 (CTS)
     - 6,933
     - 
     - 
     - 
     - ``t6_t8_tracking_timing.rst``
   * - T7
     - ``5ab7be2``, flow ``28dadfe``
     - global route (stopped)
     - 
     - −345.8 (CTS)
     - 
     - 857 pad cells + 27
     - 
     - 
     - 
     - ``t6_t8_tracking_timing.rst``
   * - T6
     - ``3c8618c``, flow ``93a9244`` without pads
     - global route (stopped)
     - 
     - −138.5 (CTS)
     - 
     - 106 (−772 left)
     - 
     - 
     - 
     - ``t6_t8_tracking_timing.rst``
   * - P13
     - ``8da9885``, flow ``a80e07e`` (bank moved, ECO with routing retry)
     - GDS, full sign-off (``SIGNOFF PASS``)
     - 40,677
     - +8.05 (before ECO), +13.7 (sign-off)
     - 0
     - 
     - 0
     - 0
     - 6,519
     - ``p13_t11_t12_closure.rst``
   * - P12
     - ``8da9885``, flow ``0b6c0c0`` (P11 with the ECO stage)
     - GDS, full sign-off (``OPEN``; ``PASS`` again under the limits of RTL freeze)
     - 40,677
     - +8.9 (sign-off)
     - 0
     - as P11
     - 0
     - 0
     - 6,499
     - ``p9_p11_partition_fixes.rst``
   * - P11
     - ``8da9885``, flow ``042c9dc``
     - GDS, full sign-off
     - 40,677
     - +21.1 (GRT), −1.1 (sign-off)
     - −2.2 (sign-off)
     - 4,092 (CTS) + 176 (GRT)
     - 0
     - 0
     - 6,499
     - ``p9_p11_partition_fixes.rst``
   * - T5
     - ``8da9885``, partition views from P9
     - clock tree
     - 
     - −518 (CTS)
     - 
     - 4,083
     - 
     - 
     - 
     - ``t5_top_clock_structure.rst``
   * - T4
     - ``413e3e2``, top pins ``af28a19``, partition views from P8
     - clock tree
     - 59,641 placed
     - −135.9 (CTS)
     - −204.9 (CTS)
     - 7,536
     - 
     - 
     - 
     - ``t4_top_clock_tree_trial.rst``
   * - T2
     - ``ecc9d83``, partition views from P6
     - detailed placement
     - 37,385
     - −206 (GP), +32 (DP)
     - 0 (DP)
     - 
     - 
     - 
     - 6,792
     - ``p6_t3_placed_levels.rst``
   * - T3
     - ``ecc9d83``, partition views from P6
     - detailed placement
     - 37,385
     - +4.3 (DP)
     - 0
     - 
     - 
     - 
     - 6,785
     - ``p6_t3_placed_levels.rst``
   * - T1
     - tree at 00:45, partition views from P5
     - global placement
     - 44,636
     - −354
     - 
     - 
     - 
     - 
     - 6,272
     - ``t1_top_trial.rst``

GP is global placement, DP detailed placement after the resizer's repair, CTS the clock tree with
repair, GRT global route with repair. Slack before the clock tree uses ideal clocks and placement parasitics. Empty cells were not measured in that run.
