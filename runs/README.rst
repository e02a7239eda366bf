Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner for setup and the fast corner for hold, in ps, from the flow's
own report unless the row names a sign-off run. DRC is the router's count
after detailed routing. Area is the standard-cell area in um2. Records of
each run follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-d192
     - 1daba6c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,399
     - First synthesis and the window depth
   * - synth-d256
     - eb06181
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,529
     - First synthesis and the window depth
   * - layout-1
     - cfcb59b
     - GDS
     - +1.4
     - 0
     - +24.9
     - 0
     - 0
     - 12,970
     - First layout
   * - signoff-1
     - cfcb59b
     - whole sign-off
     - +26.4
     - 0
     - +11.4
     - 0
     - 0
     - 12,970
     - First whole sign-off
   * - layout-2
     - 468d791
     - GDS
     - +13.5
     - 0
     - +25.0
     - 0
     - 0
     - 12,927
     - Static IR drop and hot spots
   * - layout-3
     - uncommitted
     - global route
     - n/a
     - n/a
     - n/a
     - 288%
     - n/a
     - n/a
     - Static IR drop and hot spots
   * - layout-4
     - uncommitted
     - timing repair after routing
     - n/a
     - n/a
     - n/a
     - 141% peak
     - n/a
     - n/a
     - Static IR drop and hot spots
   * - signoff-2
     - cf04b70
     - whole sign-off
     - +14.0
     - 0
     - +16.7
     - 0
     - 0
     - 12,927
     - Second whole sign-off
   * - layout-5
     - 0dc09e5
     - GDS, ECO included
     - +9.7
     - 0
     - +20.6
     - 0
     - 0
     - 12,952
     - Fifth layout
   * - signoff-3
     - 0dc09e5
     - whole sign-off
     - +29.6
     - 0
     - +20.5
     - 0
     - 0
     - 12,952
     - Third whole sign-off
   * - ir-1
     - 0dc09e5
     - drop estimate of layout-5 (make ir, since removed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Static IR drop and hot spots
   * - signoff-4
     - dbc63cf
     - make signoff from a clean checkout
     - +29.6
     - 0
     - +20.5
     - 0
     - 0
     - 12,952
     - Fourth whole sign-off, from a clean checkout
   * - release-1
     - dbc63cf
     - sign-off with the release bars
     - +29.6
     - 0
     - +20.5
     - 0
     - 0
     - 12,952
     - Release run
   * - signoff-5
     - 3ac54cd
     - make signoff from a clean checkout
     - +29.6
     - 0
     - +20.5
     - 0
     - 0
     - 12,952
     - Fifth whole sign-off, from a clean checkout
   * - align-1
     - 3ac54cd
     - sign-off's power and drop at three bump alignments of layout-5 (make
       signoff-alignments)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Static IR drop and hot spots
   * - release-2
     - 3ac54cd
     - sign-off with the release bars
     - +29.6
     - 0
     - +20.5
     - 0
     - 0
     - 12,952
     - Second release run
   * - hold-t1
     - 08ffef8, re-stitching taken out
     - clock tree (hold margin 10 ps alone)
     - +41.5
     - n/a
     - +5.6
     - n/a
     - n/a
     - n/a
     - Hold buffers and the scan chains
   * - hold-t2
     - eeafa8a
     - clock tree (and chains stitched on the tree)
     - +40.6
     - n/a
     - +6.0
     - n/a
     - n/a
     - n/a
     - Hold buffers and the scan chains
   * - layout-6-buffers
     - eeafa8a
     - GDS, ECO included (hold buffers, no hold cells)
     - +33.3
     - 0
     - +12.4
     - 0
     - 0
     - 11,868 (router's design area less the macros)
     - Hold buffers and the scan chains
   * - layout-6
     - 5e608e3
     - GDS, ECO included (hold cells)
     - +21.5
     - 0
     - +12.5
     - 0
     - 0
     - 11,680 (router's design area less the macros)
     - Hold buffers and the scan chains
   * - signoff-6
     - 624f4f6
     - make signoff from a clean checkout
     - +39.2
     - 0
     - +12.4
     - 0
     - 0
     - 11,526
     - Sixth whole sign-off, from a clean checkout
   * - release-3
     - 624f4f6
     - sign-off with the release bars
     - +39.2
     - 0
     - +12.4
     - 0
     - 0
     - 11,526
     - Third release run
   * - patterns-1
     - fb53852
     - stuck-at patterns on layout-6's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - First check of the stuck-at patterns
   * - atpg-1
     - 565eaa6
     - stuck-at patterns of layout-6's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Stuck-at patterns
   * - mbist-classes-1
     - 95e6caf
     - MBIST by fault class on layout-6's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Memory BIST by fault class
   * - capture-1
     - c5c8832
     - sign-off timing checks with the capture mode, layout-6
     - +39.2
     - 0
     - -21.5 (capture removal at SS)
     - 0
     - 0
     - 11,526
     - Capture mode and the seventh layout
   * - layout-7
     - bafbca8
     - GDS, ECO included (capture removal repair, 11 ps margin)
     - +27.1
     - 0
     - +13.8
     - 0
     - 0
     - 11,762 (router's design area less the macros)
     - Capture mode and the seventh layout
   * - signoff-7
     - 302537b
     - whole sign-off of layout-7
     - +42.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,608
     - Capture mode and the seventh layout
   * - atpg-2
     - 66c542c
     - stuck-at patterns of layout-7's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Stuck-at patterns
   * - patterns-2
     - 66c542c
     - pattern checks on layout-7's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - First check of the stuck-at patterns
   * - mbist-classes-2
     - 66c542c
     - MBIST by fault class on layout-7's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Memory BIST by fault class
   * - signoff-8
     - f0135af
     - make signoff from a clean checkout, production test included
     - +42.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,608
     - Eighth whole sign-off, from a clean checkout
   * - release-4
     - f0135af
     - sign-off with the release bars
     - +42.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,608
     - Fourth release run
   * - eco-1
     - 340af3d
     - ECO stage on layout-7
     - +27.0
     - 0
     - +13.8
     - n/a
     - 0
     - n/a
     - Store-producer disable, made as an ECO on layout-7
   * - eco-2
     - fc6024b
     - ECO stage on layout-7
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - Store-producer disable, made as an ECO on layout-7
   * - eco-3
     - 140b06d
     - ECO stage on layout-7
     - +27.0
     - 0
     - +13.8
     - n/a
     - 0
     - 11,707
     - Store-producer disable, made as an ECO on layout-7
   * - signoff-9
     - 140b06d
     - whole sign-off of the ECO database, --record; 25 passed, 4 timing checks timed out
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - Store-producer disable, made as an ECO on layout-7
   * - signoff-10
     - 719af50
     - make signoff from a clean checkout: layout-7 SIGNOFF PASS and the production test on the ECO netlist; the ECO run with --release --record refused
     - +42.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,608
     - Store-producer disable, made as an ECO on layout-7
   * - signoff-11
     - 719af50
     - whole sign-off of the ECO database, --record, in the same clone: SIGNOFF PASS, 29 passed, record written
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - Store-producer disable, made as an ECO on layout-7
   * - release-5
     - d1b1a08
     - sign-off of the ECO database with the release bars: SIGNOFF PASS, 30 passed, record compared
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - Fifth release run
   * - signoff-12
     - 6d9e689
     - make signoff from a clean checkout: SIGNOFF PASS on layout-7 and on the ECO database with the release bars, production test and own checks on the ECO netlist passed
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - Twelfth whole sign-off
   * - metal-1
     - be7831d
     - metal-only stage on the release 1.3 database; stopped at the first used spare flop, which release 1.3 had left dont_touch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - metal-2
     - uncommitted
     - metal-only stage; stopped on a clock leaf net that clocks no chain step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - metal-3
     - uncommitted
     - metal-only stage, routed; no slack reported at the used flops' D pins, which the spare constraint still disabled
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 11,707
     - In-group bypass disable, made in metal only on release 1.3
   * - metal-4
     - 4a43e92
     - metal-only stage, routed
     - +27.0
     - 0
     - +13.8
     - n/a
     - 0
     - 11,707
     - In-group bypass disable, made in metal only on release 1.3
   * - signoff-13
     - 4a43e92
     - whole sign-off of the metal-only database; design failed on 13 bench runs, run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - signoff-14
     - 2f86dea
     - whole sign-off of the metal-only database, --record; 24 checks passed when the machine stopped during the timing audits, record not written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - signoff-15
     - 2357931
     - whole sign-off of the metal-only database, --record, in a fresh clone with the three databases built from empty: SIGNOFF PASS, 29 passed, record written
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - In-group bypass disable, made in metal only on release 1.3
   * - patterns-3
     - 2357931
     - production test on the metal-only netlist beside signoff-15 (make patterns, check-patterns, check-pattern-faults, check-mbist-classes): PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - align-2
     - 2357931
     - sign-off's power and drop at three bump alignments of the metal-only
       database (make metal-alignments): the same drops as the ECO
       database's to 0.01%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - In-group bypass disable, made in metal only on release 1.3
   * - signoff-16
     - 2bc9022
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS on layout-7 (29 passed), on the ECO database (30) and on the metal-only database with the release bars (30, record compared); production test and own checks on the metal-only netlist passed
     - +42.3
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - In-group bypass disable, made in metal only on release 1.3
   * - atspeed-1
     - 12aa85a
     - OpenROAD's timer on signoff-16's metal-only database and parasitics with the committed SDC, atspeed and func at SS, TT and FF: no failing path in atspeed, 187 endpoints within 150 ps only in atspeed, all wrapper bypass registers
     - +34.5
     - 0
     - +13.2
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - signoff-17
     - 12aa85a
     - sign-off of the metal-only configuration with --only timing,crossings --record: 9 checks passed, 105 of 105 slack items, record of the timing figures written (commit b364a47)
     - +34.5
     - 0
     - +13.2
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - atspeed-gen-1
     - 5cdcbaf (working tree)
     - the pattern generator at speed on the metal-only netlist, 8 threads, 20,000 SAT calls: 11,004 patterns, test coverage 75.67% against 90%; the at-speed checks passed on its files (11,004 patterns in place, 16 shifted, 24 injected faults), and make metal-views read back 215 views with them (views-5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - signoff-18
     - 6d7ab1d
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS on the metal-only database with the atspeed mode and the release bars (30 passed, record compared); SIGNOFF FAIL on layout-7 (28 passed) and the ECO database (29 passed) on the locked limits' atspeed entries alone; stuck-at and at-speed production test (patterns-4, at-speed coverage 75.67%, open) and own checks passed; netlist and DEF equal release 1.4's
     - +34.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - At-speed test of release 1.4
   * - atspeed-rep
     - 6d7ab1d
     - two runs of the generator at speed in signoff-18's clone, 8 threads, SAT budget cut to 1,500 calls: identical pattern, STIL, per-fault and report files, 5,973 patterns each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - signoff-19
     - 0fa8701
     - sign-off's timing and crossings checks with --record on layout-7 with the atspeed mode, in signoff-18's clone: 105 of 105 slack items, crossings, exceptions, clocks and constrained passed; sdc failed only on the pending row that no longer failed (removed); record written: setup 34.482 ps (atspeed), hold 13.248 ps, 125,205 timed endpoints, 19 exceptions
     - +34.5
     - 0
     - +13.2
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - signoff-20
     - 0fa8701
     - the same checks with --record on the release 1.3 database with the atspeed mode, in a clone whose build holds release 1.4's: 105 of 105 slack items passed, sdc as in signoff-19; record written: setup 34.373 ps (atspeed), hold 13.248 ps, 125,245 timed endpoints, 20 exceptions
     - +34.4
     - 0
     - +13.2
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - signoff-21
     - 555c697
     - make signoff from a clean checkout with an empty build folder, all three configurations timing the atspeed mode: SIGNOFF PASS on layout-7 (29 passed), on the ECO database (30 passed) and on the metal-only database with the release bars (30 passed), each record compared 19 of 19; stuck-at and at-speed production test (patterns-5, at-speed coverage 75.67%, open) and own checks passed; netlist and DEF equal release 1.4's
     - +34.5
     - 0
     - +13.2
     - 0
     - 0
     - 11,707
     - At-speed test of release 1.4
   * - patterns-5
     - 555c697
     - the production test inside signoff-21: stuck-at and at-speed pattern, STIL and per-fault files identical to patterns-4's but for paths and run times; 11,004 at-speed patterns pass in place (1,911 s) and 16 through the chains, 24 injected transition faults behave as required, stuck-at checks and MBIST classes as in patterns-4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - At-speed test of release 1.4
   * - clocks-1
     - 0008f40
     - the project's clock check (make check-clock) on the metal-only database built from empty, whose DEF equals release 1.4's, with the parasitics of sign-off's parasitics group in a run of its own: func at SS 293.5 to 328.6 ps, mean 307.5 ps, skew 35.1 ps; TT 212.2 to 240.8 ps, FF 166.6 to 192.1 ps; mbist equal to func, shift and capture up to 4.9 ps later at the latest sink; the figures of the clock table in the integration notes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-slack
     - 860dbdd
     - CI's script in a fresh clone with an empty build folder and no HOME, with the slack checks reading hold as well as setup: the flow to GDS, the ECO and metal-only stages, equivalence, early and floorplan checks passed, ending "ci: 17 passed, 0 failed" after 53 minutes; final log worst slack max 27.06 and min 13.75, ECO and metal-only logs setup 27.0 and hold 13.8, no router DRC violation; the three DEFs equal release 1.4's
     - +27.1
     - 0
     - +13.8
     - n/a
     - 0
     - n/a
     - n/a
