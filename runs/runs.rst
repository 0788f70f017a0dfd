Run table
=========

Each row is a run of the flow on the full-size ``trk``. Slack is at
ss_100C_1v60 with 5% OCV and the specification's uncertainty, with ideal
clocks before the tree. Figures come from ``build/trk/reports`` of the run
named, and the commit is the one whose files made it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - Lanes
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01 first synthesis
     - ec73d5e
     - 8
     - synthesis
     -
     -
     -
     -
     -
     - 3,028,539 with macros
     - ``r01_first_synthesis.rst``
   * - r02 placement trials
     - ec73d5e
     - 8
     - global placement
     - -33.69 plain, +0.85 timing-driven with repair
     - -27,244 plain, 0
     - not run
     - not run
     - not run
     -
     - ``r02_placement_trials.rst``
   * - r03 placement
     - 68497e2
     - 6
     - detailed placement
     - +1.394
     - 0
     - not run
     - not run
     - not run
     - 439,499 cells (2,657,733 macros)
     - ``r03_placement.rst``
   * - r04 placement
     - 7c1a094
     - 6
     - detailed placement
     - +1.325
     - 0
     - not run
     - not run
     - not run
     - 436,586
     - ``r04_placement.rst``
   * - r05 first route
     - 7c1a094
     - 6
     - GDS, partial sign-off
     - +0.361 (sign-off, ss)
     - 0
     - -0.009 func ff, -2.807 shift
     - 0
     - 0 router; DRC deck not run
     - 415,200 (sign-off)
     - ``r05_first_route.rst``
   * - r06 clock tree trials
     - f6604d1
     - 6
     - clock tree (20 variants)
     - +1.201 (tree stage, estimate)
     - 0
     - +0.301 ss, +0.048 ff
     - not run
     - not run
     - 
     - ``r06_clock_tree.rst``
   * - r07 route, one ECO round
     - after 86e82f3, the one-round ECO of the record
     - 6
     - GDS, whole sign-off
     - +0.661 (sign-off, ss)
     - 0
     - +0.030 (sign-off, ff, both modes)
     - 0
     - 0 router, 0 DRC deck
     - 413,512 (sign-off)
     - ``r07_signoff.rst``
   * - r08 two ECO rounds
     - 72bc658 (second round)
     - 6
     - GDS, whole sign-off with the record
     - +0.717 (sign-off, ss)
     - 0
     - -0.061 (sign-off, ff, 4 func and 5 shift endpoints)
     - 0
     - 0 router, 0 DRC deck, 22 open nets
     - 422,161 (sign-off)
     - ``r08_signoff.rst``
   * - r09 third ECO pass
     - 0918f7d, one more pass on r08
     - 6
     - GDS, whole sign-off with the record
     - +0.679 (sign-off, ss)
     - 0
     - +0.014 func, -0.014 shift (sign-off, ff)
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 424,978 (sign-off)
     - ``r09_eco_pass.rst``
   * - r10 tree attempts
     - ef75dd1 to 1f6b5c5
     - 6
     - tree stage; two attempts routed in detail
     - +0.686 (flow, first ECO round of attempt C)
     - 0
     - +0.042 (flow, ff)
     - 0
     - 0 router
     -
     - ``r10_clock_tree.rst``
   * - r11 first clean make signoff
     - 13eece0
     - 6
     - GDS, hand-off views, whole sign-off, project checks
     - +0.745 (sign-off, ss)
     - 0
     - +0.056 (sign-off, ff, both modes)
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 419,970 (sign-off)
     - ``r11_first_clean_run.rst``
   * - r12 release 1.0
     - ec288a4
     - 6
     - GDS, hand-off views, whole sign-off, record and release runs
     - +0.773 (sign-off, ss)
     - 0
     - +0.051 (sign-off, ff, both modes)
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 419,940 (sign-off)
     - ``r12_release.rst``
   * - r13 ECO trials on r12's routed database
     - b81e15c
     - 6
     - two ECO rounds and the final stage, twice
     - +0.743 and +0.694 (flow, final stage)
     - 0
     - +0.052 and +0.032 (flow, ff)
     - 0
     - 0 router
     -
     - ``r13_eco_trials.rst``
   * - r14 release 1.1
     - b81e15c
     - 6
     - GDS, hand-off views, whole sign-off, record and release runs
     - +0.694 (sign-off, ss)
     - 0
     - +0.047 (sign-off, ff, both modes)
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 422,478 (sign-off)
     - ``r14_release.rst``
   * - r15 clock tree trials for release 1.2
     - 058117f to 9971749
     - 6
     - tree stage (six attempts); global and detailed route (attempt 4, resistance-aware)
     - +0.106 (global route, attempt 4)
     - 0
     - +0.093 (global route, ff)
     - 0
     - 0 router, 1 antenna
     -
     - ``r15_tree_trials.rst``
   * - r16 release 1.2 candidate
     - 9971749
     - 6
     - GDS, hand-off views, whole sign-off (SIGNOFF FAIL: electrical, record)
     - +0.534 (sign-off, ss)
     - 0
     - +0.054 (sign-off, ff, func), +0.060 shift
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 427,180 (sign-off)
     - ``r16_release_candidate.rst``
   * - r17 release 1.2
     - 11256b5
     - 6
     - GDS, hand-off views, whole sign-off, record and release runs
     - +0.534 (sign-off, ss)
     - 0
     - +0.054 (sign-off, ff, func), +0.059 shift
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 427,325 (sign-off)
     - ``r17_release.rst``
   * - r18 tree trials for release 1.3
     - 4c593c6
     - 6
     - tree stage from r17's placement (a to e), e through GDS and 15 sign-off checks
     - +0.696 (sign-off, ss, e)
     - 0
     - +0.063 (sign-off, ff, e)
     - 0
     - 0 router
     - 407,946 (sign-off, e)
     - ``r18_tree_power_trials.rst``
   * - r19 release 1.3
     - 4c593c6
     - 6
     - GDS, hand-off views, whole sign-off, record and release runs
     - +0.696 (sign-off, ss)
     - 0
     - +0.063 (sign-off, ff, func), +0.063 shift
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 407,946 (sign-off)
     - ``r19_release.rst``
   * - r20 release 1.4
     - f5592e5, 6253c9d
     - 6
     - GDS, hand-off views, whole sign-off, record and release runs
     - +0.791 (sign-off, ss)
     - 0
     - +0.087 (sign-off, ff, func), +0.092 shift
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 415,461 (sign-off)
     - ``r20_release.rst``
   * - r21 trial of release 1.4.1 on r20's build
     - fcb205f and later plan rules
     - 6
     - change stage, final stage, hand-off, sign-off stopped after 22 checks
     - +0.790 (flow, ss)
     - 0
     - +0.087 (flow, ff)
     - 0
     - 0 router; frozen li1 22 changes, 2 slew pins
     - unchanged (no cell added)
     - ``r21_eco_trial.rst``
   * - r22 releases 1.4 and 1.4.1, one clean run
     - cbdec56
     - 6
     - base and change to GDS, hand-off views of both, both sign-offs, record
       and release runs of each
     - +0.791 (sign-off, ss; 1.4.1 +0.7908)
     - 0
     - +0.087 (sign-off, ff, func), +0.092 shift, both releases
     - 0
     - 0 router, 0 DRC deck, LVS clean; 1.4.1 li1 mask 7 slivers (open)
     - 415,461 (sign-off, both)
     - ``r22_release.rst``
   * - r23 release 1.5, repaired RTL
     - 0e2aedd to ec490f9 (flow), 4b03580 (release run)
     - 6
     - GDS, hand-off views, record and release runs
     - +0.615 (sign-off, ss)
     - 0
     - +0.066 (sign-off, ff, func and shift)
     - 0
     - 0 router, 0 DRC deck, LVS clean
     - 420,717 (sign-off)
     - ``r23_release.rst``
