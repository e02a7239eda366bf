Fersmite-VP release 1.5
=======================

Release 1.5 is release 1.4 with a launch-on-capture at-speed test. The
metal-only database, its netlist and its scan chains are release 1.4's byte
for byte, so the stuck-at patterns of release 1.4 stay valid, and the
hand-off is the same database (build/fersmite_vp_metal). Release 1.5 adds
the atspeed timing mode, the transition patterns with their STIL, the
at-speed mask list, the checks of the patterns on the final netlist and the
scan_en settling check (Fersmite-VP plan, Modes and Scan; Fersmite-VP
integration notes, At-speed test).

The atspeed mode was first timed on release 1.4's database by sign-off's
timing and crossings checks with --record at commit 12aa85a (signoff-17).
No path failed at any corner, so the mask list is empty, and the record of
the metal-only configuration was renewed with the mode's figures (commit
b364a47). make signoff in a fresh clone of commit 6d7ab1d (signoff-18) gave
SIGNOFF PASS on the metal-only configuration and failed layout-7's and
release 1.3's on sign-off's sdc check alone: the locked limits give both
clocks and the functional port budgets to atspeed in every configuration
that reads them, and those two did not time the mode. CI at commit 72f8cc2
failed on the same item in sign-off's early checks. Commit 0fa8701 gives
both configurations the atspeed mode, and signoff-19 and signoff-20 renewed
their timing records.

make signoff in a fresh clone of commit 555c697 with an empty build folder
(signoff-21) built layout-7, the release 1.3 database and the metal-only
database from empty (commits after 555c697 change documents and the CI
script only). The netlist and DEF of its metal-only database equal release
1.4's byte for byte (DEF md5 02154723...), and so do layout-7's and the
release 1.3 database's DEF. It gave SIGNOFF PASS on all three
configurations, each timing the atspeed mode at every corner: layout-7 with 29 checks passed, the
release 1.3 database with 30, and the metal-only database under the release
bars with 30, release = true in its report, the record compared 19 of 19 in
each. The stuck-at production test, the at-speed patterns with both their
checks and every own check passed on the metal-only netlist. The at-speed
test coverage, 75.67% against 90%, is listed in signoff/pending, so release
1.5 is signed off and not released, and no tag is set.

What changed since release 1.4
------------------------------

rtl/, model/, tb/, eco/ and the layout stages of flow/ are those of release
1.4, and make still builds the three databases with the same DEF content.

- constraints/fersmite_vp.sdc has a fifth mode, atspeed: scan_mode 1,
  scan_en 0 and both reset pins inactive by case analysis, core_clk at
  893 ps and apb_clk at 10 ns, with the func uncertainty, derates and port
  budgets. In atspeed it reads constraints/atspeed_mask.txt and stops on a
  name that is not a cell of the netlist.
- signoff/fersmite_vp_metal.toml times the atspeed mode. Its scan port
  budgets and the test-mode reset crossing cover the mode. The database,
  frozen table and goals are unchanged. The locked limits give the
  functional clocks and port budgets to atspeed too, in every configuration
  that reads them, so the configurations of layout-7 and release 1.3 time
  the mode as well, with the same entries, and their timing records are
  renewed.
- The pattern generator writes launch-on-capture transition patterns (make
  atspeed-patterns), with a two-frame model check and its bad input.
- make check-atspeed-patterns and check-atspeed-faults run the patterns and
  24 injected transition faults in the simulator, and make signoff runs both
  after the stuck-at production test.
- make check-scan-en-settling and check-atspeed-mask join the project's own
  checks in make signoff.
- make metal-views writes the atspeed constraints and holds the at-speed
  STIL and the mask list, each read back with a failing bad input. The view
  writer and reader take their modes from VIEW_MODES, whose default keeps the
  views of layout-7 and of release 1.3.

Figures
-------

Release 1.5's figures come from signoff-17 and signoff-21, the production
test's from patterns-5 inside signoff-21, and the views' from views-5. The
timed endpoints and exceptions are the metal-only configuration's. Every
figure that release 1.4 had, but those in this table, is unchanged, since the
database is the same (Figures beside release 1.3, in release 1.4's section).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
   * - setup slack in atspeed at SS, TT and FF
     - +34.5, +196.7 and +247.0 ps
   * - hold slack in atspeed at SS, TT and FF
     - +32.2, +19.6 and +13.2 ps, as in every other mode
   * - worst setup slack at SS over all modes (the record's figure)
     - +34.5 ps, in atspeed at the bypass register of confidence bank 2,
       against +42.3 ps in func
   * - timed endpoints and exceptions (the record's figures)
     - 125,305 and 20, against 99,664 and 16 without atspeed
   * - at-speed mask list
     - no flop
   * - scan_en settling at SS (make check-scan-en-settling)
     - worst need 470.0 ps against 9,973 ps (arrival 667.6 ps, setup 66.9 ps, less the clock latency of 264.4 ps), at the SE pin of u_train.u_update.write_valid[9], over 12,464 pins
   * - at-speed test coverage and fault coverage
     - 75.67% and 69.92%, against a target of 90%
   * - at-speed patterns (core_clk, apb_clk)
     - 11,004 (10,886, 118)
   * - at-speed patterns on the metal-only netlist
     - 11,004 pass in place with both pulses (134,116,752 bits at the launch and as many at the capture, 1,911 s), and 16 through the chains; a flipped bit and swapped flops fail
   * - injected transition faults
     - 24, 6 of each clock and direction over 10 units: each fails on its detecting pattern and passes a non-detecting one (14 of those with the transition at the site), and the clean netlist passes the 863 patterns used
   * - hand-off views read back
     - 215, with all 11 bad inputs failing

Closed in release 1.5
---------------------

The atspeed mode is closed: sign-off times it on all three databases at
every corner, and signs each of them off, with no failing path, so no flop is masked and no path of the
release needed a fix. The transition patterns pass the in-place check and
the sample through the chains on the metal-only netlist, and every injected
transition fault fails its detecting pattern and passes a non-detecting one.
The scan_en settling check passes, and the hand-off views hold the atspeed
constraints, the STIL and the mask list, each read back and each read-back
seen to fail on a bad input. The stuck-at production test and the MBIST by
fault class pass again on the same netlist.

Not checked in release 1.5
--------------------------

Every item of release 1.4's list stands for release 1.5, the S4 miss of
release 1.3 among them. In addition:

- The at-speed test coverage is 75.67%, below the 90% target, and stays in
  signoff/pending. Under the class rules the scan-enable and scan-input pins
  of the scan flops, the reset-driven logic and the clock pins count against
  it, and no launch-on-capture pattern can test them, so the protocol allows
  at most about 83.8%. The SAT budget of 20,000 calls leaves 51,530 faults
  (8.0% of the count) untargeted.
- The patterns are checked in zero-delay simulation. Delay is judged by the
  atspeed mode's timing alone.
- The non-detecting pattern of each injected fault comes from the
  generator's own fault simulation, and the STIL read-back compares the STIL
  with the generator's own pattern file.
- The scan_en settling check times the rise of scan_en after the capture
  against the same 9,973 ps as its fall, while the STIL leaves it 5 ns before
  the first shift pulse.
- Masking was exercised only on development files, since the list is empty.
- Two whole generations at one commit were not compared. Two runs at commit
  6d7ab1d with the SAT budget cut to 1,500 calls wrote identical files, and
  the whole runs of signoff-18 and signoff-21, at commits whose generator,
  constraints and netlist are the same, wrote identical files but for paths
  and run times (runs: At-speed test of release 1.4).


Fersmite-VP release 1.4
=======================

Release 1.4 is release 1.3 with CTRL bit 3, bypass_disable, which stops every
prediction whose producer is in the load's own rename group (Fersmite-VP
interface, Predictions). It is made in metal only on release 1.3's ECO
database, from 25 of its spare cells: no cell is added, removed, moved or
resized, and only the wires and vias of the rewired nets change. Its
hand-off is the metal-only database (build/fersmite_vp_metal/metal.gds,
metal.v, metal.def and metal.spef), and its figures come from that database
unless a row names another.

Layout-7, the release 1.3 database and the metal-only database were built
from empty in a fresh clone of commit 2357931, with the same DEF content as
before (d6435e43..., c32904af... and 02154723...). In that clone,
`signoff run signoff/fersmite_vp_metal.toml --record` (signoff-15) ended
SIGNOFF PASS with 29 checks passed, frozen and goals among them, and
antenna, rebuilt, levels, faults and record not applicable, since the run
wrote the record. The production test of the metal-only netlist ran beside
it and passed (patterns-3), and the project's own checks on the metal-only
netlist passed after it. The record is commit 2bc9022.

The sign-off command refuses a run that asks for the release bars and
--record together, so the record was written first, in a run of its own.
make signoff in a second fresh clone, of commit 2bc9022 with an empty build
folder (signoff-16), built the three databases again with the same DEF
content and gave SIGNOFF PASS on all three configurations: layout-7 with 29
checks passed, the ECO database with 30, and the metal-only database under
the release bars with 30, the record compared with runs/signoff.csv among
them, and its report carries release = true. Its production test and own
checks on the metal-only netlist passed with the same figures as patterns-3
and the checks after signoff-15. Later commits change documents and records
and add the condition mutants to make check-bypass-disable-timing.

Release 1.4 is signed off and released, as tag v1.4. Releases 1.3 (tag v1.3),
1.2, 1.1 and 1.0.1 stay buildable from their commits, and layout-7 and the
release 1.3 database stay frozen.

The pictures of release 1.4 come from make metal-image on the metal-only
database. doc/images/metal_layout.png shows M1, M2 and M4 of its GDS,
metal_spares.png the 65 spare groups with the 25 cells in use, and
metal_ir_VDD.png and metal_ir_VSS.png signoff-15's static drop.

What changed since release 1.3
------------------------------

rtl/, model/, tb/, constraints/, flow/, eco/store_disable.patch and
eco/eco.tcl are those of release 1.3, and make still builds layout-7 and the
release 1.3 database with the same DEF content.

- eco/bypass_disable.patch changes the copy of rtl/, model/ and tb/ in
  build/fersmite_vp_metal/src after the first patch. The RTL widens the CTRL
  word and its two copies to 9 bits, registers the core copy of bit 3 three
  times (bypass_delay) and clears a lane's registered S6 valid for a
  producer in the load's own group while the bit is set. The reference model
  follows. The testbench gains +test=bypass_disable and +test=ctrl_disable,
  which runs the store_disable and bypass_disable tests one after the other,
  since sign-off allows the bench twelve runs.
- eco/metal.tcl rewires six spare flops and 19 spare gates of the release 1.3
  database into the patch, joins each flop to a clock leaf net and a scan
  chain of its own clock, and routes the changed nets incrementally (runs:
  In-group bypass disable, made in metal only on release 1.3).
- eco/spares_tied.sdc disables only the spare cells whose inputs are all
  still tied, chosen by connection. The stage, the metal-only configuration
  and the hand-off SDC of make metal-views use it, so the used cells are
  timed like any other.
- signoff/fersmite_vp_metal.toml signs the metal-only database off against
  the same locked limits, with a frozen table that starts from the release
  1.3 database, the six used flops as the only clock-tree exception, and
  goals of no cell added, removed, moved or resized and at most 264 nets
  rerouted, committed before the stage first ran.
- The floorplan and scan check tells a spare cell from a used one by its
  tied pins, and make metal-check shows it failing on a copy with a used
  flop's scan input tied again.
- make metal-paths times the change's own paths as sign-off does, and make
  check-bypass-disable-timing runs the new test on copies that take the bit
  a cycle early or late and on three copies with the lane gate's condition
  changed.

Figures beside release 1.3
--------------------------

Release 1.4's sign-off figures come from signoff-15, its production test's
from patterns-3 and its own checks' from their run after signoff-15.
Release 1.3's come from signoff-11 and signoff-10, as in its own section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (metal-only database)
     - Release 1.3 (ECO database)
   * - setup slack at SS (func, mbist, shift, capture)
     - +42.3, +45.6, +590 and +590 ps
     - +42.3, +45.6, +590 and +590 ps
   * - hold slack at FF, TT and SS, every mode
     - +13.2, +19.6 and +32.2 ps
     - +13.2, +19.6 and +32.2 ps
   * - the change's own paths at SS (make metal-paths on signoff-15's
       parasitics)
     - setup at least +308.4 ps, hold at least +61.0 ps; in shift, hold at
       least +42.5 ps (+16.3 ps at FF)
     - not applicable
   * - clock insertion and skew at SS (own check)
     - 328.6 and 35.1 ps
     - 328.6 and 35.1 ps
   * - mean clock arrival, skew and clock pin slew (sign-off)
     - 286, 38 and 27 ps
     - 286, 37 and 27 ps
   * - setup margin of the timing models at SS against the port budgets
       (make metal-views, make eco-views)
     - +121.7 to +211.4 ps
     - +121.5 to +211.2 ps
   * - utilization of the core (223.3 x 125.3 um)
     - 68.9%
     - 68.9% with the ECO and spare cells
   * - standard cells and their area
     - 79,133 placed cells, 11,707 um2
     - 79,133 placed cells, 11,707 um2
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 78
     - 813 added, 0 moved; 394
   * - power on the workload at SS
     - 95.2 mW, 63.1 mW of it in the macros
     - 95.2 mW, 63.1 mW of it in the macros
   * - static drop, VDD and VSS
     - 0.93% and 1.09%
     - 0.93% and 1.09%
   * - SLVT share
     - 17.03%
     - 17.03%
   * - lines, branches, mutants (all and control)
     - 99.3%, 98.1%, 28 of 30 and 20 of 20
     - 99.3%, 98.1%, 28 of 30 and 20 of 20
   * - stuck-at test coverage, ports forced
     - 98.60% (97.83% with blocked counted)
     - 98.61% (97.84% with blocked counted)
   * - stuck-at test coverage, ports held
     - 98.56% (95.23% with blocked counted)
     - 98.57% (95.24% with blocked counted)
   * - patterns, forced and held
     - 5,726 and 5,594, every one passing on the metal-only netlist
     - 5,550 and 5,423, every one passing on the ECO netlist
   * - MBIST fault classes
     - 154 runs, 134 detected and 20 not detected as expected
     - the same
   * - spare cells still tied
     - 755 (59 flops, 631 gates, 65 tie cells), 55 groups whole
     - 780 in 65 groups
   * - scan chains
     - 759, 759, then 757 or 758 flops on the other core_clk chains, and 65
       on the apb_clk chain
     - 16 of 757 or 758 flops and one of 63
   * - hand-off view read-backs
     - 181 passed, every bad input failed (make metal-views)
     - 181 passed, every bad input failed

Closed in release 1.4
---------------------

The second patch, its synthesis with the frozen script, and the metal-only
stage that puts it into the release 1.3 database with spare cells only are
closed. Every check of sign-off passed on the metal-only configuration,
frozen and goals included. The production test of the metal-only netlist
passed with both port treatments, in place and through the chains with 20
injected faults caught, and the MBIST by fault class ran. The project's own
scan shift and capture, reset, MBIST, clock, SLVT and latency checks, and the
floorplan and scan check with its bad input, passed on the metal-only
netlist, and make metal-equivalence proved it equal to the twice-patched
RTL. The hand-off views of the metal-only database were each read back and
each read-back seen to fail on a bad input (make metal-views).

Release 1.4 meets every target of the block but one, release 1.3's S4
target, which the metal-only database keeps. The stuck-at coverage with the
inputs held and the outputs masked has no limit and is reported.
signoff/pending lists nothing.

Not checked in release 1.4
--------------------------

Every item of release 1.3's list stands for release 1.4 too, the S4 miss
among them: it belongs to release 1.3's ECO, which the metal-only database
keeps, and was not measured again on it. In addition:

- Sign-off's draw of 30 mutants held no mutant of the lane gate's new
  condition. The three that make check-bypass-disable-timing plants, and the
  two timing mutants of bypass_disable (a cycle early or late), are made by
  hand.
- The test's own weaknesses: a bypass_disable change alone is checked only
  for the order of old and new words, since a cycle early or late shows only
  when another bit changes in the same write; after an APB reset alone only
  the read-back and the absence of lookups can be checked; a write cut off by
  a core reset before the acknowledge is not tested for bit 3.
- make metal-paths times only the change's own paths; every other path is
  judged by sign-off's slack check alone.
- The hold buffer audit was not run on the metal-only database; it has
  release 1.3's cells, none added or resized.
- The drop limit holds only at the integration rule's bump alignment, as in
  release 1.3: make metal-alignments (align-2) gave the same drops on the
  metal-only database as on the ECO database, up to 4.99% on VDD at 1.25
  times the power (Fersmite-VP integration notes, Power).

Fersmite-VP release 1.3
=======================

Release 1.3 is release 1.2 with CTRL bit 2, store_disable, which stops every
prediction whose producer is a store (Fersmite-VP interface, Predictions).
It is made as an ECO on layout-7's final database, with 65 groups of spare
cells for later metal-only changes. Its hand-off is the ECO database
(build/fersmite_vp_eco/eco.gds, eco.v, eco.def and eco.spef), and its figures
come from that database unless a row names layout-7.

Layout-7 and the ECO database were built from empty in a clean clone at
commit 3832ef6. make signoff at commit 719af50 in that clone (signoff-10)
gave SIGNOFF PASS on layout-7 with 29 checks passed, and the production test
on the ECO netlist passed. Its run of the ECO configuration with the release
bars and --record together was refused by the command, so the record and the
release run were made one at a time. The ECO configuration was signed off in
a run of its own, `signoff run signoff/fersmite_vp_eco.toml --record` in the
same clone (signoff-11), which ended SIGNOFF PASS with 29 checks passed,
frozen and goals among them, and antenna, rebuilt, levels, faults and record
not applicable, since the run wrote the record. The own checks on the ECO
netlist passed after it. The release run release-5 (`signoff run
signoff/fersmite_vp_eco.toml --release`, at commit d1b1a08 in the same clone)
ended SIGNOFF PASS with 30 checks passed, the record compared with
runs/signoff.csv among them, and its report carries release = true. make
signoff now runs the ECO configuration with the release bars alone.
signoff-12, make signoff in a fresh clone of commit 6d9e689 with an empty
build folder, built both databases again with the same DEF content and
repeated all of it in one command. It gave SIGNOFF PASS on layout-7 and on
the ECO configuration under the release bars, 30 checks passed, with the
production test and the own checks on the ECO netlist passing and the same
figures. Until the work on release 1.4, later commits change documents and
records and add make eco-s4-cause.

Release 1.3 is signed off and released, as tag v1.3. Releases 1.2 (layout-7,
signoff-8 at commit f0135af, tag v1.2), 1.1 (layout-6, signoff-6 at commit
624f4f6, tag v1.1) and 1.0.1 (layout-5, signoff-5 at commit 3ac54cd, tag
v1.0.1) stay buildable from their commits, and layout-7 stays frozen.

The pictures of release 1.3 come from make eco-image on the ECO database.
doc/images/eco_layout.png shows M1, M2 and M4 of its GDS, spares.png its 65
spare groups, and eco_ir_VDD.png and eco_ir_VSS.png sign-off's static drop.
units.png, layout.png, ir_VDD.png and ir_VSS.png are layout-7's (make image).

What changed since release 1.2
------------------------------

rtl/, model/, tb/, constraints/ and flow/ are those of release 1.2, and make
still builds layout-7 with the same final DEF (660522fa...).

- eco/store_disable.patch changes a copy of rtl/, model/ and tb/ in the build
  folder. The RTL registers the core copy of the bit once more and gates
  lk_hit with lk_kind at the start of S4. The testbench gains
  +test=store_disable.
- eco/eco.tcl puts 28 cells of the patch, 5 repair cells and 780 spare
  cells into layout-7 with every old cell locked, and routes the changed nets
  incrementally (runs: Store-producer disable, made as an ECO on layout-7).
- signoff/fersmite_vp_eco.toml signs the ECO database off against the same
  locked limits, with a frozen table that starts from layout-7 and goals on
  the cells moved and added and the nets rerouted.
- The stuck-at report classes macro-only faults as ATPG-untestable and
  counts them against test coverage, leaves blocked faults out of it, and
  gives the older figure as test coverage with blocked counted.
- The SDC read-back compares every clock, port delay and exception of each
  mode, and the GDS read-back compares pin labels and the layer list. Each
  fails on the bad input that it missed in release 1.2, the removed rename
  port budgets, a moved pin label and a dropped M3.
- The rise of the SLVT share on layout-7 is traced (runs: SLVT share of
  layout-7).

Figures beside release 1.2
--------------------------

Release 1.3's sign-off figures come from signoff-11, its production test's
from signoff-10 and its own checks' from their run after signoff-11. Release
1.2's come from layout-7 in signoff-8, which signoff-10 repeated with the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO database)
     - Release 1.2 (layout-7)
   * - setup slack at SS (func, mbist, shift, capture)
     - +42.3, +45.6, +590 and +590 ps
     - +42.5, +45.6, +590 and +590 ps
   * - hold slack at FF, TT and SS, every mode
     - +13.2, +19.6 and +32.2 ps
     - +13.2, +19.6 and +32.2 ps
   * - clock insertion and skew at SS (own check)
     - 328.6 and 35.1 ps
     - 328.6 and 35.1 ps
   * - mean clock arrival, skew and clock pin slew (sign-off)
     - 286, 37 and 27 ps
     - 286, 38 and 27 ps
   * - setup margin of the timing models at SS against the port budgets
       (make eco-views, make views)
     - +121.5 to +211.2 ps
     - +121.8 to +211.6 ps
   * - utilization of the core (223.3 x 125.3 um)
     - 68.9% with the ECO and spare cells
     - 68.5% after layout
   * - standard cells and their area
     - 79,133 placed cells, 11,707 um2
     - 78,320, 11,608 um2
   * - power on the workload at SS
     - 95.2 mW, 63.1 mW of it in the macros
     - 95.2 mW, 63.1 mW of it in the macros
   * - static drop, VDD and VSS
     - 0.93% and 1.09%
     - 0.93% and 1.09%
   * - SLVT share
     - 17.03%
     - 17.21%
   * - stuck-at test coverage, ports forced
     - 98.61% (97.84% with blocked counted)
     - 98.70%, counted with blocked and without macro-only faults
   * - stuck-at test coverage, ports held
     - 98.57% (95.24% with blocked counted)
     - 96.08%, counted the same older way
   * - patterns, forced and held
     - 5,550 and 5,423, every one passing on the ECO netlist
     - 5,571 and 5,461
   * - MBIST fault classes
     - 154 runs, 134 detected and 20 not detected as expected
     - the same
   * - hold cells in all, on scan inputs
     - 4,004 and 168
     - 4,000 and 164
   * - scan chains
     - 16 of 757 or 758 flops and one of 63
     - 16 of 757 or 758 flops and one of 61
   * - hand-off view read-backs
     - 181 passed, every bad input failed
     - 140 passed

Closed in release 1.3
---------------------

The RTL, the reference model and a twelve-run testbench that passes on the
RTL and on the netlists are closed, and so are the constraints of the four
modes. So are synthesis, scan, floorplan, power grid, placement, the clock
tree with the chains stitched again on it, routing, the flow's ECO stage and
the GDS at full size (layout-7), and the store_disable patch, its synthesis
and the ECO stage that puts it and the spare cells into layout-7. Every check
of sign-off passed on both configurations, power and drop included. The
project's own scan shift and capture, reset, MBIST and SLVT checks on the ECO
netlist passed under make signoff, and its clock and latency checks after
signoff-11. The stuck-at patterns of the ECO netlist with both port
treatments and their STIL views are made, and simulated in place and through
the chains with 20 injected faults caught. The MBIST by fault class ran, and
the hand-off views of the ECO database were each read back and each
read-back seen to fail on a bad input (make eco-views).

Release 1.3 meets every target of the block but one, that no S4 endpoint
loses setup slack against layout-7, which it misses. The stuck-at coverage
with the inputs held and the outputs masked has no limit and is reported.
signoff/pending lists nothing.

Not checked in release 1.3
--------------------------

- No S4 endpoint was to lose setup slack against layout-7. In sign-off's
  timing tables (signoff-10 and signoff-11) 45 of 168 lose up to 0.26 ps at
  SS, and 40 to 44 up to 0.17 ps at TT and FF, on paths through no new cell,
  from coupling of new cells and wires onto their nets. The worst S4 slack
  goes from 66.04 to 66.02 ps. With the router's extraction 101 lose up to
  0.23 ps. The worst two lose beside the patch's own wires, so keeping the
  spare groups out of the aligner would not close the target, and four lose
  up to 0.14 ps beside a spare group (make eco-s4-cause).
- Test coverage with the ports forced is 98.61% as now defined. Counted as
  release 1.2 counted it, with the blocked faults against it, it is 97.84%,
  below 98%.
- The generator treats the macros as black boxes and the four reset
  synchronizer flops as unknown, so their 5,660 faults are ATPG-untestable,
  and about 3,000 scan flop enables stuck at 0 stay undetected because its
  three-valued chain flush cannot name their held value.
- The STIL files were not read back by a STIL reader. The serial check
  covers 16 forced patterns, and the held patterns are checked in place only.
- The patterns cover no at-speed fault, since the block has no on-chip
  clock controller, and the macros' insides are left to the MBIST.
- The MBIST misses a write or chip enable stuck at 1, and idempotent
  (<up; 1>, <down; 0>) and state (<0; 0>, <1; 1>) coupling between two bits
  of one word at an even distance (Fersmite-VP plan, MBIST), in runs that
  each matched the written expectation. The RTL is frozen, so these stay.
  Linked, neighbourhood pattern, disturb and retention faults are not
  modelled.
- The sign-off mutants are a random draw. The two timing mutants of
  store_disable (a cycle early or late) are hand-made (make
  check-store-disable-timing).
- The spare groups have AO22x1 where a MUX2 was planned, since the kit's
  library has no MUX2 cell in the flavours that the flow reads.
- Four units lie outside their planned regions (rename capture, training,
  APB and control, MBIST). Layout-7's placement equals layout-6's and
  layout-5's, with no path or congestion cost found and no region added.
- The drop limit holds only at the integration rule's bump alignment. The
  first plan's alignment and the worst of each polarity exceed 3% at 1.25
  times the power in sign-off's own drop check on the ECO database, by up to
  1.99% on VDD (make eco-alignments; Fersmite-VP integration notes, Power).
- The fakeram abstract ends 21 of each macro's signal pins 24 nm from its
  own supply pins, and the router's wires end on those pins. The macros are
  streamed as empty cells, as the kit's flow does, so the deck does not see
  that spacing, and a real SRAM's layout must be checked against the block's
  wires at chip assembly (runs: Fifth layout).
- The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate.

Fersmite-VP release 1.2
=======================

Release 1.2 is the block as built from a clean checkout of commit f0135af by
make signoff. Its layout is layout-7 and its whole sign-off run is signoff-8,
which ended in SIGNOFF PASS with 29 checks passed and five not applicable.
The production test checks of the same make signoff passed: the stuck-at
patterns with their parallel and serial checks and the injected faults, and
the MBIST by fault class. The release run release-4 (`signoff run --release`
on the same layout) ended in SIGNOFF PASS. The block is signed off, and
release 1.2 is tag v1.2. Releases 1.1 (commit 624f4f6, tag v1.1) and 1.0.1
(commit 3ac54cd, tag v1.0.1) stay buildable from their commits.

What changed since release 1.1
------------------------------

The RTL and the testbench are those of release 1.1.

- The constraints have a fourth mode, capture (scan_mode 1, scan_en 0, both
  clocks at 10 ns), in which the reset pins are inputs of their own clock
  with the test port budget. Sign-off times it at SS, TT and FF.
- Capture on layout-6 missed removal at the APB reset synchronizer by up to
  21.5 ps. The layout's constraints now give the reset pins a minimum input
  delay at their clock, so hold repair mends removal there, and the hold
  repair margin is 11 ps, from the larger of layout-5's and layout-6's
  measured differences between the router's extraction and sign-off.
- make patterns generates stuck-at patterns for the final netlist with the
  project's own generator, for the ports forced and measured and for the
  ports held and masked, and writes them as STIL.
- make check-patterns simulates every pattern in place and 16 of them
  through the chains on the final netlist, and make check-pattern-faults
  injects 20 detected faults, each in its own netlist copy.
- make check-mbist-classes runs the MBIST on the final netlist once for each
  of 77 memory fault classes on each macro type.
- make signoff runs these beside the sign-off command and fails if any fails
  or if the test coverage with the ports forced is below 98%.
- The SDC and GDS read-backs of make views are each seen to fail on a bad
  input.

The reasons and the runs are in runs/, "Capture mode and the seventh
layout", "Stuck-at patterns", "First check of the stuck-at patterns" and
"Memory BIST by fault class".

Figures beside release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8)
     - Release 1.1 (signoff-6)
   * - setup slack at SS (func, mbist, shift, capture)
     - +42.5, +45.6, +590 and +590 ps
     - +39.2, +43.5 and +592 ps, capture not timed
   * - hold slack at FF, TT and SS, every mode
     - +13.2, +19.6 and +32.2 ps
     - +12.4, +18.2 and +30.6 ps
   * - capture removal at the reset synchronizers, SS
     - met, +25.7 ps at FF on the worst reset path
     - -21.5 ps (capture-1)
   * - stuck-at test coverage, ports forced and held
     - 98.70% and 96.08% (fault coverage 91.77% and 89.34%)
     - not generated
   * - patterns, forced and held
     - 5,571 and 5,461, every one passing on the final netlist
     - none
   * - MBIST fault classes
     - 154 runs, 134 detected and 20 not detected as expected
     - stuck-at-1 only
   * - hold cells in all, on scan inputs (make hold-audit)
     - 4,000 and 164
     - 3,121 and 103
   * - standard-cell area
     - 11,608 um2
     - 11,526 um2
   * - power on the workload at SS
     - 95.2 mW, 63.1 mW of it in the macros
     - 94.1 mW, 63.1 mW of it in the macros
   * - clock insertion and skew at SS (own check)
     - 328.6 ps at most, 35.1 ps
     - 320.2 ps at most, 40.0 ps
   * - SLVT share
     - 17.2% of cells
     - 12.6% of cells
   * - static drop, VDD and VSS, and at 1.25 times the power
     - 0.93% and 1.09%; 1.16% and 1.36%
     - 0.89% and 1.07%; 1.12% and 1.34%
   * - die, cells
     - 29,505 um2; 62,009 synthesized and 78,320 placed
     - 29,505 um2; 62,009 synthesized and 77,006 placed
   * - DRC, LVS
     - no marker beyond the stock classes, LVS clean
     - the same
   * - views
     - 140 read-backs passed, five bad inputs failed as required
     - 139 read-backs passed

Not checked in release 1.2
--------------------------

- The generator treats the macros as black boxes and the four reset
  synchronizer flops as unknown, so their pins count as redundant or
  blocked, and 3,020 scan flop enables stuck at 0 stay undetected because
  its three-valued chain flush cannot name their held value.
- The STIL files were not read back by a STIL reader. The serial check
  covers 16 forced patterns, and the held patterns are checked in place only.
- The patterns cover no at-speed fault, since the block has no on-chip
  clock controller, and the macros' insides are left to the MBIST.
- The MBIST misses a write or chip enable stuck at 1 and some coupling
  faults within a word (Fersmite-VP plan, MBIST). Linked, neighbourhood
  pattern, disturb and retention faults are not modelled.
- The SDC and GDS read-backs miss a removed port budget, a moved pin label and
  a dropped layer (Fersmite-VP integration notes, Views).
- The other bump alignments were not run again after layout-5.
- The fakeram pin spacing must be checked at chip assembly, and the macros
  have typical views only.

Fersmite-VP release 1.1
=======================

Release 1.1 is the block as built from a clean checkout of commit 624f4f6 by
make signoff. Its layout is layout-6 and its whole sign-off run is signoff-6,
which ended in SIGNOFF PASS with 29 checks passed and five not applicable. The
release run release-3 (`signoff run --release` on the same layout) ended in
SIGNOFF PASS, with the release bars applied. Later commits change documents
only. The block is signed off. Release 1.0.1 stays buildable from its
commit, 3ac54cd (tag v1.0.1).

What changed since release 1.0.1
--------------------------------

Release 1.1 changes the flow only; the RTL, the testbench and the
constraints are those of release 1.0.1.

- The scan chains are stitched again after clock tree synthesis, in the
  clock tree's depth-first order with the latest branch first, and cut into
  the plan's 16 core_clk chains of 757 or 758 flops (flow/restitch.tcl).
- Hold repair aims at 10 ps instead of 25 ps, the largest difference
  measured between the router's extraction and sign-off's hold slack at FF
  on layout-5 (make hold-margin; Fersmite-VP plan, Timing budgets).
- Hold repair may use the kit's hold cells (HB1 to HB4), which are barred
  from every other step.
- Hold buffers that the setup repair leaves on the lookup path into the
  macros are taken off before the held hold repair, and the ECO routes the
  nets that lost one again.
- make hold-margin and make scan-hold report the measurements behind these
  changes; the hold audit also reads the clock tree stage.

The reasons and the runs are in runs/, "Hold buffers and the scan chains".

Figures beside release 1.0.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - Release 1.0.1 (signoff-5)
   * - hold cells in all, on scan inputs (make hold-audit)
     - 3,121 and 103 (targets 5,000 and 1,500)
     - 19,541 and 14,298
   * - standard-cell area
     - 11,526 um2 (target 11,900 um2)
     - 12,952 um2
   * - power on the workload at SS
     - 94.1 mW, 63.1 mW of it in the macros
     - 97.9 mW, 63.1 mW of it in the macros
   * - setup slack at SS (func, mbist, shift)
     - +39.2, +43.5 and +592 ps
     - +29.6, +31.8 and +590 ps
   * - hold slack at FF
     - +12.4 ps
     - +20.5 ps
   * - clock insertion and skew at SS (own check)
     - 320.2 ps at most, 40.0 ps
     - 314.9 ps at most, 34.1 ps
   * - SLVT share
     - 12.6% of cells
     - 13.7% of cells
   * - static drop, VDD and VSS, and at 1.25 times the power
     - 0.89% and 1.07%; 1.12% and 1.34%
     - 0.88% and 1.15%; 1.10% and 1.43%
   * - die, cells
     - 29,505 um2; 62,009 synthesized and 77,006 placed
     - 29,505 um2; 62,009 synthesized and 93,332 placed
   * - DRC, LVS
     - no marker beyond the stock classes, LVS clean
     - the same
   * - coverage and mutants
     - 99.3% of lines, 98.1% of branches; 28 of 30 and 20 of 20
     - 99.3% of lines, 98.1% of branches; 28 of 30 and 20 of 20
   * - scan, MBIST on the final netlist
     - 17 chains shift, capture through 20 bypass registers, MBIST clean and
       both stuck bits found
     - 17 chains shift, capture through 20 bypass registers, MBIST clean and
       both stuck bits found

Listed weaknesses and unchecked items
-------------------------------------

- On layout-6 the router's extraction read up to 10.55 ps above sign-off's
  hold slack at FF (func), 0.55 ps more than the 10 ps repair margin taken
  from layout-5. Sign-off's worst hold slack is +12.4 ps, so nothing missed,
  but the margin was not raised.
- The floorplan check's chain lengths are read at placement, before the
  chains are stitched again; the final chains are checked by the scan shift
  check on the final netlist.
- The drop limit holds only at the integration rule's alignment, as in
  release 1.0.1; the other alignments were not run again on layout-6.
- The fakeram abstract ends 21 signal pins of each macro 24 nm from its own
  supply pins, and the block's wires end on those pins. The macros are
  streamed as empty cells, so the deck does not see that spacing; a real
  SRAM's layout must be checked against the block's wires at chip assembly.
- On layout-5 four units sat outside their planned regions (rename capture,
  training, APB and control, MBIST), with no cost found and no region added.
  Layout-6's unit picture is drawn, but it was not compared with the regions
  again.
- The scan capture check compares only the 20 SRAM bypass registers. The
  other flops' captured values are shifted out unchecked, the apb_clk chain
  gets no capture edge, and capture timing is not simulated.
- MBIST is simulated with stuck-at-1 cells only. Coupling faults, stuck-at-0
  cells and faults on the macro pins are not modelled.
- The SDC and GDS read-backs of make views have not been seen to fail on a
  bad input. make views ran on layout-6: 139
  read-back checks passed, none failed.
- The macros have typical views and a Liberty power only, so every figure
  that rests on them, the power and the drop included, is an estimate.

Fersmite-VP release 1.0.1
=========================

Release 1.0.1 is the block as built from a clean checkout of commit 3ac54cd by
make signoff. Its layout is that of release 1.0, layout-5 (the final DEF has
the same SHA-256, 12380c28...), and its whole sign-off run is signoff-5, which
ended in SIGNOFF PASS with 29 checks passed and five not applicable. The
release run release-2 (`signoff run --release` on the same layout) ended in
SIGNOFF PASS, with the release bars applied. Later commits change documents
only. The block is signed off.

What changed since release 1.0
------------------------------

- The specification's limits no longer add a power to the macros: each
  macro is charged its Liberty power, about 3.1 mW at 893 ps. Sign-off's
  power and drop checks therefore run, and their two tool rows have left
  signoff/pending, which now lists nothing.
- The project's own drop check (make ir) stood in for sign-off's drop check
  and is gone from make signoff. Its vectorless analysis remains only as the
  estimate that ranks bump alignments (make ir-alignments).
- make signoff-alignments runs sign-off's own power and drop checks at the
  first plan's bump alignment and at the worst alignment of each polarity,
  with only the feed points moved.
- The drop maps are drawn from sign-off's drop analysis.
- runs/signoff.csv records sign-off's power.

No RTL, constraint, flow or layout file changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - power on the workload at SS
     - 97.9 mW, 63.1 mW of it in the macros
     - signoff-5
   * - static drop, VDD and VSS
     - 0.88% (5.56 mV) and 1.15% (7.23 mV); 1.10% and 1.43% at 1.25 times
       the power, against 3%
     - signoff-5
   * - drop at the first plan's alignment, VDD and VSS
     - 2.31% and 2.57%; 2.88% and 3.21% at 1.25 times the power
     - make signoff-alignments on layout-5
   * - drop at the worst alignments, VDD and VSS
     - 4.03% and 2.76% (VSS site at the offset), 3.89% and 2.89% (VDD site)
     - make signoff-alignments on layout-5
   * - setup slack at SS (func, mbist, shift)
     - +29.6, +31.8 and +590 ps
     - signoff-5
   * - hold slack at FF
     - +20.5 ps
     - signoff-5
   * - clock insertion and skew at SS
     - 314.9 ps at most, 34.1 ps
     - make signoff (own checks) in signoff-5
   * - SLVT share
     - 13.7% of cells
     - make signoff (own checks) in signoff-5
   * - die, cells, standard-cell area
     - 29,505 um2; 62,009 synthesized and 93,332 placed; 12,952 um2
     - signoff-5
   * - DRC, LVS
     - no marker beyond the stock classes, LVS clean
     - signoff-5
   * - coverage and mutants
     - 99.3% of lines, 98.1% of branches; 28 of 30 and 20 of 20
     - signoff-5

Listed weaknesses and unchecked items
-------------------------------------

- The drop limit holds only at the integration rule's alignment. The first
  plan's alignment exceeds 3% at 1.25 times the power on VSS (3.21%), and
  the worst alignments on both rails.
- 13 lookup paths into the macros still carry hold buffers, up to 84 ps on
  the worst path of the block (distance bank 6).
- The fakeram abstract ends 21 signal pins of each macro 24 nm from its own
  supply pins, and the block's wires end on those pins. The macros are
  streamed as empty cells, so the deck does not see that spacing; a real
  SRAM's layout must be checked against the block's wires at chip assembly.
- Four units sit outside their planned regions (rename capture, training,
  APB and control, MBIST), with no cost found and no region added.
- The scan capture check compares only the 20 SRAM bypass registers. The
  other flops' captured values are shifted out unchecked, the apb_clk chain
  gets no capture edge, and capture timing is not simulated.
- MBIST is simulated with stuck-at-1 cells only. Coupling faults, stuck-at-0
  cells and faults on the macro pins are not modelled.
- The SDC and GDS read-backs of make views have not been seen to fail on a
  bad input. make views ran on the release's layout after signoff-5: 139
  read-back checks passed, none failed.
- The macros have typical views and a Liberty power only, so every figure
  that rests on them, the power and the drop included, is an estimate.

Fersmite-VP release 1.0
=======================

Release 1.0 is the block as built from a clean checkout of commit dbc63cf by
make signoff and make views. Its layout is layout-5 and its whole sign-off run
is signoff-4. Later commits change documents only. The block is not signed
off. The sign-off command reported SIGNOFF OPEN on signoff-4, with 27 checks
passed and its power and drop checks open as tool rows, and SIGNOFF FAIL on
the release run release-1, where nothing may be open and the same two checks
fail. The project's own drop check stands in for them and passes.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file
     - rtl/, frozen at cf04b70
   * - testbench, reference model, test cases, proofs
     - tb/, model/, tests/
   * - constraints by mode
     - constraints/fersmite_vp.sdc, and one SDC a mode among the views
   * - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and finishing scripts
     - tools/synth.tcl, flow/
   * - GDS, routed netlist, LEF abstract, Liberty and SPEF at SS, TT and FF
     - make views, into build/fersmite_vp/views
   * - static drop per rail, its maps and worst instances
     - make ir, into build/fersmite_vp/ir; doc/images/ir_VDD.png and
       ir_VSS.png
   * - specification, design review, integration notes
     - Fersmite-VP plan, Fersmite-VP interface, Fersmite-VP design review,
       Fersmite-VP integration notes

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - setup slack at SS (func, mbist, shift)
     - +29.6, +31.8 and +590 ps
     - signoff-4
   * - hold slack at FF
     - +20.5 ps
     - signoff-4
   * - clock insertion and skew at SS
     - 314.9 ps at most, 34.1 ps
     - make checks on layout-5
   * - SLVT share
     - 13.7% of cells
     - make checks on layout-5
   * - static drop, VDD and VSS
     - 1.84% and 1.81%; 2.30% and 2.27% at 1.25 times the power
     - make ir on layout-5 (ir-1)
   * - power on the virus
     - 97.9 mW, 63.1 mW of it in the macros
     - sign-off's power step on signoff-4, before it stopped
   * - die, core and utilization
     - 227.66 x 129.60 um (29,505 um2), 223.34 x 125.28 um, 73.3%
     - signoff-4
   * - cells
     - 62,009 synthesized, 93,332 placed
     - signoff-4
   * - DRC, LVS, antenna
     - no marker beyond the stock classes, LVS clean, no antenna rules in the
       kit
     - signoff-4
   * - coverage and mutants
     - 99.3% of lines, 98.1% of branches; 28 of 30 and 20 of 20
     - signoff-4
   * - throughput and latency
     - 8 uops and 4 predictions a cycle, 6 cycles
     - +test=workload in signoff-4

Listed misses and unchecked items
---------------------------------

- Sign-off's power and drop checks (signoff/pending, tool rows). The
  specification's limits add 0.0 mW to each macro, and the command computes
  the power, then stops: "power.macro_mw: fakeram7_256x34 must be a macro of
  the layout, with a power above zero". make ir stands in, with a vectorless
  power of 164 mW, about 1.7 times the 97.9 mW of the workload, so the
  workload's own activity does not drive the drop that is judged.
- The drop at other alignments of the bump array (make ir-alignments) is
  reported, not signed off, and was made with make ir's analysis alone.
- 13 lookup paths into the macros still carry hold buffers, up to 84 ps on
  the worst path of the block (distance bank 6).
- The fakeram abstract ends 21 signal pins of each macro 24 nm from its own
  supply pins, and the block's wires end on those pins. The macros are
  streamed as empty cells, so the deck does not see that spacing; a real
  SRAM's layout must be checked against the block's wires at chip assembly.
- Four units sit outside their planned regions (rename capture, training,
  APB and control, MBIST), with no cost found and no region added.
- The scan capture check compares only the 20 SRAM bypass registers. The
  other flops' captured values are shifted out unchecked, the apb_clk chain
  gets no capture edge, and capture timing is not simulated.
- MBIST is simulated with stuck-at-1 cells only. Coupling faults, stuck-at-0
  cells and faults on the macro pins are not modelled, and the testbench
  leaves the read data to the engine's fail bits.
- The SDC and GDS read-backs of make views have not been seen to fail on a
  bad input. The written SDCs name internal register clock pins as the
  reference of their port budgets and have been read only by the router's
  own timer.
- The macros have typical views only, so every figure that rests on them is
  an estimate.
