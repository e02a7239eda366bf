# Fersmite-VP

Fersmite-VP is the load value predictor of the server core. It guesses that a
load returns the same value as an earlier in-flight load or store and names
that producer's physical register, so that rename can map the load onto it.
Up to four loads of each eight-op rename group are looked up in a 16-bank
distance table and a 4-bank confidence table, a 256-entry in-flight window
with six write and four read ports turns a trained distance into the
producer, four verify lanes compare each predicted load with its producer and
request a flush on a mismatch, and a training queue writes the tables back.
It is one flat ASAP7 block of about 62,000 synthesized cells and 20 SRAM
macros at core_clk 893 ps (1.12 GHz), with an APB slave on a 10 ns clock.

Release 1.3 added CTRL bit 2, store_disable, as an ECO on layout-7 of release
1.2, and release 1.4 added CTRL bit 3, bypass_disable, as a metal-only ECO
with the spare cells of release 1.3 (build/fersmite_vp_metal). Release 1.5
keeps release 1.4's metal-only database, netlist and scan chains byte for
byte, and adds a launch-on-capture at-speed test: the atspeed timing mode,
the transition patterns and their checks. Older releases' figures are in
doc/release.rst.

![Layout of the metal-only database: the SRAM block of two macro rows at the west edge, the window and crossbar to the east](doc/images/metal_layout.png)

The picture shows M1, M2 and M4 of the metal-only database, drawn by make
metal-image from the database that signoff-15 signed off, whose DEF content
release 1.5 keeps. doc/images/metal_spares.png marks the 25 spare cells in
use.

## Targets and results

Every figure is release 1.5's, on the metal-only database, and names its
run: sign-off's come from signoff-21 (make signoff from a clean checkout of
commit 555c697), the production test's and the own checks' from patterns-5
and the checks inside it, and the views' from views-5 (make metal-views on
release 1.4's metal-only database with the at-speed files of atspeed-gen-1,
which equal patterns-5's but for the netlist's path).

| Target | Limit | Release 1.5 | Status |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | +42.3 ps (func), +45.6 ps (mbist), +34.5 ps (atspeed), +590 ps (shift and capture), signoff-21 | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +13.2 ps (FF), +19.6 ps (TT), +32.2 ps (SS) in every mode, signoff-21 | met |
| atspeed mode: launch and capture at the functional period | setup and hold met at every corner | setup +34.5 ps (SS), +196.7 ps (TT), +247.0 ps (FF); hold +32.2 ps (SS), +19.6 ps (TT), +13.2 ps (FF), signoff-21 | met |
| at-speed mask list | only failing test-only paths, each with its reason | 0 flops, since no path fails in atspeed, signoff-17 and signoff-21 | met |
| scan_en settling before the launch pulse (make check-scan-en-settling) | one 10 ns cycle, less 27 ps uncertainty | worst need 470.0 ps against 9,973 ps (worst arrival 671.6 ps, at u_train.u_update.write_valid[9] SE), 12,464 pins, own check in signoff-21; fails on a slow scan_en tree | met |
| modes | func, shift, capture, mbist, atspeed | all five at SS, TT and FF, 105 of 105 slack items, signoff-21 | met |
| sign-off of layout-7 and of release 1.3 in the same make signoff | SIGNOFF PASS, with the atspeed mode that the locked limits give them | SIGNOFF PASS on both (29 and 30 checks passed, records compared 19 of 19), atspeed setup +34.5 and +34.4 ps at SS, signoff-21 | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps; 4,000 ps in shift and capture; atspeed with the func budgets) | as listed | sdc and slack checks pass, signoff-21; timing models of the three corners read back, views-5 | met |
| insertion delay | 380 ps | 328.6 ps at SS (own check), 286 ps mean arrival (signoff-21) | met |
| skew | 60 ps | 35.1 ps at SS (own check), 38 ps (signoff-21) | met |
| clock pin slew at TT | 60 ps | 27 ps, signoff-21 | met |
| SLVT share | 28% of cells | 17.03%, own check | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 223.3 x 125.3 um (1.78:1), 68.9% with the ECO and spare cells, own check | met |
| die area goal | 29,600 um2 | 29,505 um2 (227.66 x 129.60 um), signoff-21 | met |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | 0.93% VDD, 1.09% VSS, 1.16% and 1.36% at 1.25 times, signoff-21 | met |
| power on the workload | below release 1.0.1's 97.9 mW | 95.2 mW at SS, 63.1 mW of it in the macros, signoff-21 | met |
| standard-cell area | at most 11,900 um2 | 11,707 um2, no cell added, signoff-21 | met |
| hold buffers (make eco-hold-audit, make hold-audit) | at most 5,000, at most 1,500 on scan inputs | release 1.3's cells, none added or resized (signoff-21 goals); the audit was not run on the metal-only database | met |
| hold buffers on S2 paths within 50 ps of the worst setup slack | none | the same cells, none added or resized; the audit was not run on the metal-only database | met |
| signal and supply layers | signals to M7, M8 and M9 power | pass, signoff-21 | met |
| DRC | no class beyond a stock block's | no marker beyond the stock classes, signoff-21 | met |
| LVS, equivalence, crossings, electrical | clean | pass, signoff-21; metal-only netlist, equal byte for byte to release 1.4's, proved equal to the twice-patched RTL by release 1.4's make metal-equivalence | met |
| metal-only ECO: cells added, removed, moved, resized (goals committed before the stage's first run) | 0 each | 0 each, signoff-21 | met |
| metal-only ECO: nets rerouted | at most 264 | 78 (25 new, 47 with changed pins, 6 moved by the router within 7.2 um), signoff-21 | met |
| metal-only ECO: release 1.3 kept | ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V7 and V8 | pass, the 6 used spare flops listed as tree sinks, signoff-21 | met |
| metal-only ECO: spare cells only, unused ones tied | the patch in spare cells; spares told by their tied pins | 25 spares used (6 flops, 19 gates) in 10 groups, 755 still tied, 55 groups whole; the floorplan and scan check fails on a used flop tied again, make metal-check | met |
| ECO of release 1.3: cells moved, cells added, nets rerouted | 0, at most 3,450, at most 1,200 (goals committed before the first ECO run) | release 1.3's ECO, kept | met |
| ECO of release 1.3: layout-7 kept | ports, pins, pin order, outline, placement, clock tree | release 1.3's ECO, kept | met |
| ECO of release 1.3: S4 endpoints lose no setup slack | no loss | not measured on the metal-only database | missed in release 1.3 |
| ECO of release 1.3: spare cells | about 1% of the cells, every cell within about 20 um of a group | 780 placed, 755 of them still spare | met |
| release 1.4 kept | netlist and DEF byte for byte | the metal-only netlist and DEF of signoff-21's build equal release 1.4's (DEF md5 02154723...), and layout-7's and release 1.3's DEF too | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload, signoff-21 | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles, signoff-21 and own check | met |
| window depth | 96 to 256 | 256 in the RTL | met |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20; a mutant of the new condition killed | 12 runs pass; 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20, signoff-21; the draw held no mutant of the new condition, and three made by hand are killed, make check-bypass-disable-timing in release 1.4 | met |
| stuck-at test coverage, ports forced and measured (make patterns) | 98% | 98.60% (97.83% with blocked faults counted), fault coverage 91.11%, 5,726 patterns, patterns-5 | met |
| stuck-at coverage, inputs held and outputs masked | reported | 98.56% (95.23% with blocked faults counted), fault coverage 88.69%, 5,594 patterns, patterns-5 | reported |
| patterns on the final netlist (make check-patterns, check-pattern-faults) | every pattern passes; 8 a clock shifted; 20 injected faults fail | 11,320 pass in place (139 million bits), 16 shifted; 20 of 20 faults fail, patterns-5 | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift (0 and 1 at 759 flops, 16 at 65), capture through all 20 bypass registers, MBIST clean with both stuck bits found, every macro reached by all 14 passes, 59 spare flops on no chain, own checks | met |
| MBIST by fault class (make check-mbist-classes) | every class on both macro types | 154 runs: 134 detected, 20 not detected as expected, no other macro's bit set, patterns-5 | met |
| at-speed test coverage, launch on capture (make atspeed-patterns) | 90% | 75.67% (fault coverage 69.92%), 11,004 patterns (10,886 on core_clk, 118 on apb_clk), patterns-5; the protocol allows at most about 83.8% under the class rules | missed, in signoff/pending |
| at-speed patterns on the final netlist (make check-atspeed-patterns, check-atspeed-faults) | every pattern passes in place, 8 a clock through the chains; 20 injected faults fail on their pattern and pass a non-detecting one | 11,004 pass in place with both pulses (268 million bits, launch and capture), 16 through the chains; 24 injected faults (6 of each clock and direction, 10 units) each fail on their detecting pattern and pass a non-detecting one, 14 of those with the transition at the site, patterns-5 | met |
| hand-off views (make metal-views) | every view read back, each read-back failing on its bad input | 215 read-backs pass (181 as in release 1.4, and 9 for the atspeed constraints, 21 for the at-speed STIL, 4 for the mask list), all 11 bad inputs fail, views-5 | met |

## Open

Release 1.5 is signed off on all three configurations and not released,
since the at-speed test coverage misses its target and stays in
signoff/pending. make signoff in a fresh clone of commit 555c697 with an
empty build folder (signoff-21) built layout-7, the release 1.3 database and
the metal-only database from empty, with the netlist and DEF of the
metal-only database byte for byte those of release 1.4, and gave SIGNOFF
PASS on layout-7 (29 checks passed), on the release 1.3 database (30) and on
the metal-only database under the release bars with the atspeed mode (30,
release = true in the report), each with its record compared 19 of 19. The
stuck-at and at-speed production tests and every own check passed on the
metal-only netlist, with the at-speed coverage open.

The locked limits give both clocks and the functional port budgets to the
atspeed mode in every configuration that reads them. Layout-7's and release
1.3's configurations therefore time atspeed too (commit 0fa8701), after
signoff-18 had failed them on sign-off's sdc check for entries that bound no
mode; their records were renewed by signoff-19 and signoff-20.

signoff/pending lists the at-speed test coverage. Fersmite-VP release 1.5
and the releases before it (doc/release.rst) list every unchecked item.

- The at-speed test coverage is 75.67% against the 90% target. Under
  the class rules the scan-enable and scan-input pins of the 12,188 scan
  flops, which need scan_en to move, and the clock pins of the flops and
  clock gates count against it, and no launch-on-capture pattern can test
  them, so the protocol allows at most about 83.8%. The SAT budget of
  20,000 calls leaves about 8% of the counted faults untargeted (runs:
  At-speed test of release 1.4).
- The S4 target of release 1.3 stays missed: no S4 endpoint was to lose
  setup slack against layout-7. In sign-off's timing tables of release 1.3,
  45 of the 168 lose up to 0.26 ps at SS (40 to 44, up to 0.17 ps, at TT and
  FF), on paths through no new cell, whose nets gained coupling from new
  cells and wires beside them. The metal-only database keeps that ECO, and
  its S4 endpoints were not measured again.
- Counted with the blocked faults against it, as release 1.2 counted, the
  stuck-at test coverage with the ports forced is 97.83%, below 98%.
- The spare groups use AO22x1 where a MUX2 was planned.
- Sign-off's mutants are drawn at random. The two timing mutants of
  store_disable, and the two timing mutants and three condition mutants of
  bypass_disable, are made by hand.
- The MBIST does not detect some memory fault classes at this word width.
- The macros are black boxes to both pattern generators.
- The at-speed patterns are checked in zero-delay simulation, and the
  non-detecting pattern of each injected fault comes from the generator's
  own fault simulation.
- Only the signed-off bump alignment meets the drop limit.
- Four units lie outside their planned regions, with no cost found.
- The fakeram pin spacing must be checked at chip assembly.
- The macros have typical timing views only, with a 10% derate.

## Building and testing

The flow needs the ASAP7 platform ($FLOW_HOME/platforms/asap7), KLayout's
Python module with matplotlib ($PYTHON_EXE), SymbiYosys for `make proof`, and
`signoff`, the sign-off tool that the project needs. Only a run that ends
SIGNOFF PASS signs the block off. tools/README.rst gives the tools, their
versions and which tool runs each step.

    ln -s /var/cache/<folder> build  # optional: results outside the checkout
    make gds                         # layout-7, synthesis to GDS, in build/fersmite_vp
    make eco-layout                  # release 1.3: patched copy, synthesis, ECO stage, in build/fersmite_vp_eco
    make metal-source                # release 1.4: a copy with both patches, in build/fersmite_vp_metal
    make metal-synth                 # synthesis of that copy
    make metal-layout                # the metal-only ECO stage eco/metal.tcl on the release 1.3 database
    make metal-equivalence           # the metal-only netlist against the twice-patched RTL
    make metal-check                 # floorplan and scan check on the metal-only database, and on a copy with a used spare flop's scan input tied again, which it must fail
    make signoff                     # sign-off of layout-7, the ECO database and the metal-only database (release bars, atspeed mode), stuck-at and at-speed production test and own checks on the metal-only netlist
    make metal-views metal-paths     # metal-only database's views, read back; the change's own paths at SS and FF
    make metal-alignments metal-image # drop at other bump alignments; pictures of the metal-only database and its spares
    make check-bypass-disable-timing # the bypass_disable test on copies with the bit early or late and with its condition changed
    make eco-views eco-equivalence   # ECO database's views, read back; ECO netlist against the patched RTL
    make eco-alignments eco-s4       # drop at other bump alignments; S4 endpoint slack before and after
    make eco-s4-cause                # after eco-s4: the new objects beside each losing S4 endpoint's nets
    make eco-image                   # pictures of the ECO database, its spare groups and their list
    make views                       # layout-7's GDS, netlist, SDC, LEF, Liberty and SPEF, each read back
    make ir-alignments               # drop estimate over bump alignments
    make signoff-alignments          # sign-off's drop at the first plan's and the worst alignments
    make hold-audit image proof      # hold buffer audit, pictures, mutant proofs
    make hold-margin scan-hold       # flow against sign-off hold slack, scan-input hold paths
    make capture-paths               # path groups that only the capture mode times
    make check-mbist-classes         # MBIST with each memory fault class in turn
    make patterns                    # stuck-at patterns for the final netlist, in build/patterns
    make check-patterns              # those patterns on the final netlist, in place and shifted
    make check-pattern-faults        # faulty netlist copies, each on the pattern said to detect it
    make atspeed-patterns            # after make patterns: launch-on-capture transition patterns, in build/patterns
    make check-atspeed-patterns      # those patterns on the final netlist, in place with both pulses and shifted
    make check-atspeed-faults        # copies with one transition fault each, on a detecting and a non-detecting pattern
    make checks                      # own checks on the final netlist, scan_en settling and the atspeed mask list among them

Each stage is redone only when the content of its inputs changes. The test
command, which CI runs first, is

    signoff run signoff/fersmite_vp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

.ci/run then builds and checks the three databases, and `make signoff`
runs the rest from a clean checkout (runs/history.rst). CI's script took 53
minutes in a fresh clone of commit 860dbdd with an empty build folder and no
HOME, and ended `ci: 17 passed, 0 failed` (run ci-slack).

## Repository layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top), frozen at commit cf04b70 |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches and proofs |
| constraints/ | SDC of the func, shift, capture, atspeed and mbist modes, and the at-speed mask list |
| flow/ | layout stages from floorplan to GDS, and the hand-off views |
| eco/ | patches of releases 1.3 and 1.4 with their ECO stages, and the spare cells' constraints |
| designs/ | design descriptions of the patched copies |
| signoff/ | sign-off configurations, locked limits, bump feed points and open items |
| scripts/ | the project's own checks, drop estimate, hold audit and pictures |
| doc/ | specification (Fersmite-VP plan and interface), design review, integration notes, release note and pictures |
| runs/ | table of runs, a record of each decisive run, and how the runs are made |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (tools/README.rst) |
| .ci/ | the CI script |
