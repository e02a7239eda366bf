# Fersmite-VP

Fersmite-VP is the load value predictor of the server core. It guesses that a
load returns the same value as an earlier in-flight load or store and names
that producer's physical register, so that rename can map the load onto it.
Up to four loads of each eight-op rename group are looked up in a 16-bank
distance table and a 4-bank confidence table, a 256-entry in-flight window
with six write and four read ports turns a trained distance into the
producer, four verify lanes compare each predicted load with its producer and
request a flush on a mismatch, and a training queue writes the tables back.
From release 1.3, CTRL bit 2 (store_disable) stops the predictions whose
producer is a store. It is one flat ASAP7 block of about 62,000 synthesized
cells and 20 SRAM macros at core_clk 893 ps (1.12 GHz), with an APB slave on
a 10 ns clock.

![Layout of release 1.3: the SRAM block of two macro rows at the west edge, the window and crossbar to the east](doc/images/eco_layout.png)

The picture shows M1, M2 and M4 of the ECO database's GDS, and
doc/images/spares.png its 65 spare groups (make eco-image). doc/images/units.png,
layout.png and ir_VDD.png, ir_VSS.png are layout-7's (make image), and
eco_ir_VDD.png, eco_ir_VSS.png sign-off's static drop of the ECO database.

This is release 1.3 (Fersmite-VP release 1.3): the ECO database
(build/fersmite_vp_eco/eco.*), made by the scripted ECO stage eco/eco.tcl on
layout-7's final database. Release 1.2 (layout-7) stays frozen and make still
builds it byte for byte. The figures of release 1.3 come from a clean clone
whose build folder make gds and make eco-layout filled from empty at commit
3832ef6: signoff-10 (make signoff at commit 719af50) for layout-7, the
production test and the own checks, signoff-11 (`signoff run
signoff/fersmite_vp_eco.toml --record` in the same clone) for the ECO
database, and release-5 (`signoff run signoff/fersmite_vp_eco.toml
--release` at commit d1b1a08 in the same clone) as its release run.
signoff-12, make signoff in a fresh clone of commit 6d9e689 with an empty
build folder, built both databases again with the same DEF content and
repeated all of it in one command. Later commits change documents and
records. Releases 1.2
(layout-7, signoff-8 at commit f0135af, tag v1.2), 1.1 (layout-6, signoff-6
at commit 624f4f6, tag v1.1) and 1.0.1 (layout-5, signoff-5 at commit
3ac54cd, tag v1.0.1) stay buildable from their commits. Release 1.3 is tag
v1.3.

**Release 1.3 is signed off and released.** signoff-10 reports SIGNOFF PASS
on layout-7 with 29 checks passed, and signoff-11 reports SIGNOFF PASS on the
ECO configuration with 29 checks passed, frozen and goals among them, and
antenna, rebuilt, levels, faults and record not applicable (the run wrote the
record). release-5 reports SIGNOFF PASS on the ECO configuration under the
release bars with 30 checks passed, the record compared with runs/signoff.csv
among them (runs: Fifth release run). The production test on the ECO netlist
passed in signoff-10, and the own checks on it passed after signoff-11. The
three are separate runs: make signoff at 719af50 asked for the release bars
and --record together, which the command refuses ("write it in a run of your
own"), so the record and the release run were made one at a time. make
signoff now runs the ECO configuration with the release bars alone, and
signoff-12, make signoff from a clean checkout of 6d9e689, gave SIGNOFF PASS
on both configurations (the ECO one under the release bars, 30 checks
passed), the production test and the own checks on the ECO netlist passing,
with the same figures (runs: Twelfth whole sign-off).

## Targets and results

Release 1.3's figures come from the ECO database: sign-off's from
signoff-11, the production test's from signoff-10 and the own checks' from
their run after signoff-11. Release 1.2's come from layout-7 (signoff-8,
which signoff-10 repeated with the same figures), unless a cell names
another run.

| Target | Limit | Release 1.3, ECO database | Release 1.2, layout-7 | Status |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | +42.3 ps (func), +45.6 ps (mbist), +590 ps (shift and capture) | +42.5 ps (func), +45.6 ps (mbist), +590 ps (shift and capture) | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +13.2 ps (FF), +19.6 ps (TT), +32.2 ps (SS), in every mode | +13.2 ps (FF), +19.6 ps (TT), +32.2 ps (SS) | met |
| modes | func, shift, capture, mbist | all four timed at SS, TT and FF (87 of 87 slack items) | the same | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps; 4,000 ps in shift and capture) | as listed | sign-off sdc and slack checks pass; timing models read back with +121.5 to +211.2 ps setup margin at SS (make eco-views) | the same checks; +121.8 to +211.6 ps | met |
| insertion delay | 380 ps | 328.6 ps at SS (own check), 286 ps mean arrival (sign-off) | 328.6 ps at SS (own check), 286 ps mean arrival (sign-off) | met |
| skew | 60 ps | 35.1 ps at SS (own check), 37 ps (sign-off) | 35.1 ps at SS (own check), 38 ps (sign-off) | met |
| clock pin slew at TT | 60 ps | 27 ps (sign-off) | 27 ps (sign-off) | met |
| SLVT share | 28% of cells | 17.03% | 17.2% | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 223.3 x 125.3 um (1.78:1), unchanged; 68.9% with the ECO and spare cells | the same core; 68.5% after layout | met |
| die area goal | 29,600 um2 | 29,505 um2 (227.66 x 129.60 um), unchanged | 29,505 um2 | met |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | 0.93% VDD, 1.09% VSS; 1.16% and 1.36% at 1.25 times | 0.93% VDD, 1.09% VSS | met |
| power on the workload | below release 1.0.1's 97.9 mW | 95.2 mW at SS, 63.1 mW of it in the macros | 95.2 mW at SS, 63.1 mW of it in the macros | met |
| standard-cell area | at most 11,900 um2 | 11,707 um2, of which 99 um2 are the ECO's patch, repair and spare cells | 11,608 um2 | met |
| hold buffers (make eco-hold-audit, make hold-audit) | at most 5,000, at most 1,500 on scan inputs | 4,004 hold cells, 168 on scan inputs (the 4 added by the ECO's repair on scan inputs) | 4,000, 164 on scan inputs | met |
| hold buffers on S2 paths within 50 ps of the worst setup slack | none | no S2 path carries one | the same | met |
| signal and supply layers | signals to M7, M8 and M9 power | sign-off routing check passes | the same | met |
| DRC | no class beyond a stock block's | no marker beyond the stock classes | the same | met |
| LVS, equivalence, crossings, electrical | clean | pass; the ECO netlist is also proved equal to the patched RTL by the project's own equivalence run | pass | met |
| ECO: cells moved, cells added, nets rerouted | 0, at most 3,450, at most 1,200 (goals committed before the first ECO run) | 0, 813 (28 patch, 5 repair, 780 spare), 394 | not applicable | met |
| ECO: layout-7 kept | ports, pins, pin order, outline, placement, clock tree | frozen check passes, with the 4 new registers and 65 spare flops as listed tree sinks | not applicable | met |
| ECO: S4 endpoints lose no setup slack | no loss | sign-off's timing tables: 45 of 168 lose slack at SS, at most 0.26 ps (s5_window[1], 474.25 to 473.99 ps), 44 at TT (0.17 ps), 40 at FF (0.11 ps); the worst S4 slack goes from 66.04 to 66.02 ps at SS; router's extraction: 101 lose, at most 0.23 ps | not applicable | missed |
| ECO: spare cells | about 1% of the cells, every cell within about 20 um of a group | 65 groups, 780 cells (1.0%), every cell within 17.9 um | none | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload | the same | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles | 6 cycles | met |
| window depth | 96 to 256 | 256 | 256 | met |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20; a mutant of the new condition killed | 12 runs pass, +test=store_disable among them; 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20, the mutant of the new condition killed | 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20 | met |
| stuck-at test coverage, ports forced and measured (make patterns) | 98% | 98.61% as now defined (97.84% with blocked faults counted); fault coverage 91.09%; 5,550 patterns | 98.70%, counted the older way | met |
| stuck-at coverage, inputs held and outputs masked | reported | 98.57% as now defined (95.24% with blocked faults counted); fault coverage 88.67%; 5,423 patterns | 96.08%, counted the older way | reported |
| patterns on the final netlist (make check-patterns, check-pattern-faults) | every pattern passes; 8 a clock shifted; 20 injected faults fail | 10,973 patterns pass in place (134 million bits), 16 pass shifted; 20 of 20 injected faults fail | 11,032 patterns pass in place, 16 pass shifted; 20 of 20 injected faults fail | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift (chains 0 and 12 at 758 flops, chain 16 at 63); capture through all 20 bypass registers; MBIST clean, both stuck bits found; every macro reached by all 14 passes; 65 spare flops named, on no chain | 17 chains shift; capture through all 20 bypass registers; MBIST clean, both stuck bits found | met |
| MBIST by fault class (make check-mbist-classes) | every class on both macro types | 154 runs: 134 detected, 20 not detected as expected, no other macro's bit set | 154 runs: 134 detected, 20 not detected as expected | met |
| hand-off views (make eco-views, make views) | every view read back, each read-back failing on its bad input | 181 read-backs pass; all 8 bad inputs fail, the removed rename budgets, moved label and dropped M3 among them | 140 pass; the removed budgets, moved label and dropped M3 passed | met |

## What is closed and what is open

Closed: the RTL, the reference model and a twelve-run testbench that passes
on the RTL and on the netlists; constraints for the four modes; synthesis,
scan, floorplan, power grid, placement, clock tree with the chains stitched
again on it, routing, the flow's ECO stage and the GDS at full size
(layout-7); the store_disable patch, its synthesis and the ECO stage that
puts it and the spare cells into layout-7; every check of sign-off on both
configurations, power and drop included; the project's own scan shift and
capture, reset, MBIST and SLVT checks on the ECO netlist under `make
signoff`, and its clock and latency checks after signoff-11; the stuck-at patterns of the ECO netlist with both port
treatments, their STIL views, and their simulation in place and through the
chains with 20 injected faults caught; the MBIST by fault class; and the
hand-off views of the ECO database, each read back and each read-back seen to
fail on a bad input (make eco-views).

Open:

- The ECO's target that no S4 endpoint loses setup slack is missed (below).
- signoff/pending lists nothing.

Known weaknesses, the S4 miss first (Fersmite-VP release 1.3 lists every
unchecked item):

- The ECO misses one of its targets: no S4 endpoint was to lose setup slack
  against layout-7. In sign-off's timing tables 45 of the 168 lose up to
  0.26 ps at SS (40 to 44, up to 0.17 ps, at TT and FF), on paths through no
  new cell, whose nets gained coupling from new cells and wires beside
  them. The router's extraction gives 101 losing up to 0.23 ps. An earlier
  reading of 9.4 ps came from the router's timer, which times a gate's tied
  inputs as switching together; make eco-s4 now reads sign-off's tables.
  make eco-s4-cause sets each share of the loss beside the new objects next
  to its net: the worst two endpoints (0.26 and 0.25 ps) lose beside the
  patch's own wires, so keeping the spare groups out of the aligner would
  not close the target; four lose up to 0.14 ps beside spare group 33
  (runs: Store-producer disable, made as an ECO on layout-7).
- Test coverage now follows the usual definition, with the macro-only faults
  as ATPG-untestable and the blocked faults left out. Counted the release
  1.2 way, with blocked faults against it, the ECO netlist's figure is
  97.84% with the ports forced, below 98% (Fersmite-VP plan, Scan).
- The spare groups use AO22x1 where a MUX2 was planned, since the kit's
  library has no MUX2 cell in the flavours that the flow reads.
- The mutants of sign-off are drawn at random; the two timing mutants of
  store_disable (a cycle early or late) are hand-made, in make
  check-store-disable-timing.
- The MBIST misses some fault classes at this word width, in runs that each
  matched the written expectation: a write enable or a chip enable stuck at
  1, and idempotent (<up; 1>, <down; 0>) and state (<0; 0>, <1; 1>) coupling
  between two bits of one word at an even distance. The RTL is frozen, so
  these stay (runs: Memory BIST by fault class).
- About 3,000 scan flop enables stuck at 0 stay undetected, because the
  generator's three-valued chain flush cannot name the power-up value that
  such a flop holds. The macros are black boxes to the generator, and the
  patterns cover no at-speed fault (runs: Stuck-at patterns; Fersmite-VP
  integration notes, Scan and MBIST).
- Four units lie outside their planned regions (rename capture, training,
  APB and control, MBIST). Layout-7's placement equals layout-6's and
  layout-5's, with no path or congestion cost found and no region added
  (runs: Capture mode and the seventh layout).
- The fakeram abstract ends 21 of each macro's signal pins 24 nm from its own
  supply pins, and the router's wires end on those pins. The macros are
  streamed as empty cells, as the kit's flow does, so the deck does not see
  them; a real SRAM's layout must be checked against the block's wires at
  chip assembly (runs: Fifth layout).
- The drop limit holds only at the integration rule's bump alignment. The
  first plan's alignment and the worst of each polarity exceed 3% at 1.25
  times the power in sign-off's own drop check on the ECO database, by up to
  1.99% on VDD (make eco-alignments; Fersmite-VP integration notes, Power).
- The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top) |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches, proofs |
| constraints/ | the SDC for the func, shift, capture and mbist modes |
| flow/ | layout stages from floorplan to GDS and the hand-off views, in OpenROAD commands |
| eco/ | release 1.3's patch of the RTL, model and testbench, the ECO stage on layout-7's final database, and the spare cells' constraints |
| designs/ | the design description of the patched copy, for the ECO configuration |
| scripts/ | the project's own checks, the drop estimate of the alignment sweep, the hold audit and the pictures |
| signoff/ | sign-off configurations of layout-7 and of the ECO database, the locked limits, the bump feed points and the open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| doc/ | specification (Fersmite-VP plan, Fersmite-VP interface), design review, integration notes, release note |
| runs/ | table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of the installed flow scripts
($FLOW_HOME/platforms/asap7), KLayout's Python module with matplotlib for the
pictures ($PYTHON_EXE), SymbiYosys for `make proof`, and the machine's
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
tools/README.rst.

    ln -s /var/cache/<folder> build   # optional: keep results outside the checkout
    make gds                          # layout-7: synthesis to GDS under build/fersmite_vp, the flow's ECO included
    make eco-layout                   # release 1.3: the patched copy, its synthesis and the ECO stage, in build/fersmite_vp_eco
    make signoff                      # sign-off of layout-7, and of the ECO database with the release bars; own checks, production test
    make eco-views eco-equivalence    # hand-off views of the ECO database, read back; ECO netlist against the patched RTL
    make eco-alignments eco-s4        # sign-off's drop at other bump alignments; S4 endpoint slack before and after the ECO
    make eco-s4-cause                 # after eco-s4: each losing S4 endpoint's path on both databases, and the new objects beside its nets
    make eco-image                    # pictures of the ECO database and its spare groups, and the list of spare groups
    make views                        # GDS, netlist, SDC, LEF, Liberty and SPEF, each read back
    make ir-alignments                # estimate of the drop over bump alignments, to find the worst
    make signoff-alignments           # sign-off's power and drop at the first plan's and the worst alignments
    make hold-audit image proof       # hold buffer audit, pictures, mutant proofs
    make hold-margin scan-hold        # flow against sign-off hold slack, scan-input hold paths
    make capture-paths                # the path groups that only the capture mode times
    make check-mbist-classes          # MBIST on the final netlist with each memory fault class in turn
    make patterns                     # stuck-at patterns for the final netlist, in build/patterns
    make check-patterns               # stuck-at patterns of build/patterns on the final netlist, loaded in place and shifted
    make check-pattern-faults         # faulty netlist copies, each run on the pattern said to detect it

Each stage is redone only when the content of its inputs changes.

make patterns reads $(FINAL_NETLIST) and writes the pattern files of both port
treatments, their STIL views, a per-fault file and report.txt into
$(PATTERNS). It needs the python-sat package and g++, checks its own fault
simulator against the kit's Liberty functions first, and fails when the test
coverage with the ports forced falls below ATPG_MIN_TEST_COVERAGE (98). The
generator and its figures are described in the run record (runs: Stuck-at
patterns).

## Testing

The test command, which CI runs first, is

    signoff run signoff/fersmite_vp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

.ci/run then builds the patched copy, runs the ECO configuration's lock,
design and bench checks on it and the store_disable timing cases, takes the
flow at full size through detailed routing and the flow's ECO stage to
layout-7's GDS, runs the ECO stage on it with its slack and router checks,
proves layout-7's netlist equal to the RTL and the ECO netlist equal to the
patched RTL, runs sign-off's early checks on the placed design and the
project's floorplan and scan check with its bad inputs, and fails on any miss
that signoff/pending does not list.

CI's time limit leaves these to `make signoff`, which runs them from a clean
checkout: the whole sign-off of both configurations (the ECO configuration's
coverage, mutants, netlist simulation, equivalence, layout, timing, power,
drop, DRC and LVS, frozen and goals checks among them), the production test
on the ECO netlist, and the project's own checks on it. make eco-views,
eco-alignments, eco-s4 and eco-s4-cause run outside both.

Two mutants survive the bench, and `make proof` proves both equivalent by
comparing each module with its mutated copy at the ports, from the reset
state. It must also refute a control mutant for each. Holding scan_mode at 0
at the APB synchronizer's bypass inverter changes nothing, because the second
flop is cleared while the pin is low. With bit 4 of the write-buffer age
increment inverted, the age still reaches 16 after exactly 16 steps.

## RTL freeze

The RTL of rtl/ is frozen at commit cf04b70, and no file of rtl/, model/ or
tb/ has changed since. Release 1.3's change is the patch in eco/, applied to
a copy in the build folder.
