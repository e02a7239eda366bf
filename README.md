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

Release 1.3 added CTRL bit 2, store_disable, which stops the predictions
whose producer is a store, as an ECO on layout-7 of release 1.2. Its ECO
database (build/fersmite_vp_eco) is signed off and released as tag v1.3.
Release 1.4 adds CTRL bit 3, bypass_disable, which stops the predictions
whose producer is in the load's own rename group, as a metal-only ECO with
the spare cells of release 1.3 (build/fersmite_vp_metal).

![Layout of release 1.3: the SRAM block of two macro rows at the west edge, the window and crossbar to the east](doc/images/eco_layout.png)

The picture shows M1, M2 and M4 of release 1.3's ECO database, drawn by make
eco-image.

## Targets and results

| Target | Limit | Release 1.4, metal-only database | Release 1.3, ECO database | Status |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | pending | +42.3 ps (func), +45.6 ps (mbist), +590 ps (shift and capture), signoff-11 | pending |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | pending | +13.2 ps (FF), +19.6 ps (TT), +32.2 ps (SS) in every mode, signoff-11 | pending |
| modes | func, shift, capture, mbist | pending | all four at SS, TT and FF, 87 of 87 slack items, signoff-11 | pending |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps; 4,000 ps in shift and capture) | as listed | pending | sdc and slack checks pass, signoff-11; timing models read back with +121.5 to +211.2 ps setup margin at SS, make eco-views | pending |
| insertion delay | 380 ps | pending | 328.6 ps at SS (own check), 286 ps mean arrival (signoff-11) | pending |
| skew | 60 ps | pending | 35.1 ps at SS (own check), 37 ps (signoff-11) | pending |
| clock pin slew at TT | 60 ps | pending | 27 ps, signoff-11 | pending |
| SLVT share | 28% of cells | pending | 17.03%, own check | pending |
| starting utilization, aspect | 63%, about 1.8:1 | pending | core 223.3 x 125.3 um (1.78:1), 68.9% with the ECO and spare cells, eco-3 | pending |
| die area goal | 29,600 um2 | pending | 29,505 um2 (227.66 x 129.60 um), signoff-11 | pending |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | pending | 0.93% VDD, 1.09% VSS, 1.16% and 1.36% at 1.25 times, signoff-11 | pending |
| power on the workload | below release 1.0.1's 97.9 mW | pending | 95.2 mW at SS, 63.1 mW of it in the macros, signoff-11 | pending |
| standard-cell area | at most 11,900 um2 | pending | 11,707 um2, 99 um2 of it the ECO's cells, signoff-11 | pending |
| hold buffers (make eco-hold-audit, make hold-audit) | at most 5,000, at most 1,500 on scan inputs | pending | 4,004, 168 on scan inputs (4 of them the ECO's repair), make eco-hold-audit | pending |
| hold buffers on S2 paths within 50 ps of the worst setup slack | none | pending | none, make eco-hold-audit | pending |
| signal and supply layers | signals to M7, M8 and M9 power | pending | pass, signoff-11 | pending |
| DRC | no class beyond a stock block's | pending | no marker beyond the stock classes, signoff-11 | pending |
| LVS, equivalence, crossings, electrical | clean | pending | pass, signoff-11; ECO netlist equal to the patched RTL, make eco-equivalence | pending |
| ECO: cells moved, cells added, nets rerouted | 0, at most 3,450, at most 1,200 (goals committed before the first ECO run) | pending | 0, 813 (28 patch, 5 repair, 780 spare), 394, signoff-11 | pending |
| ECO: layout-7 kept | ports, pins, pin order, outline, placement, clock tree | pending | pass, the 4 new registers and 65 spare flops listed as tree sinks, signoff-11 | pending |
| ECO: S4 endpoints lose no setup slack | no loss | pending | 45 of 168 lose up to 0.26 ps at SS (s5_window[1], 474.25 to 473.99 ps), 44 at TT (0.17 ps), 40 at FF (0.11 ps), worst S4 slack 66.04 to 66.02 ps at SS, make eco-s4 on signoff-10 and signoff-11; 101 lose up to 0.23 ps with the router's extraction | pending |
| ECO: spare cells | about 1% of the cells, every cell within about 20 um of a group | pending | 65 groups, 780 cells (1.0%), every cell within 17.9 um, eco-3 | pending |
| throughput | 8 uops and 4 predictions a cycle | pending | 8.000 and 4.000 in +test=workload, signoff-11 | pending |
| rename-to-prediction latency | at most 6 cycles | pending | 6 cycles, signoff-11 | pending |
| window depth | 96 to 256 | pending | 256 in the RTL | pending |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20; a mutant of the new condition killed | pending | 12 runs pass; 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20, the new condition's mutant killed, signoff-11 | pending |
| stuck-at test coverage, ports forced and measured (make patterns) | 98% | pending | 98.61% (97.84% with blocked faults counted), fault coverage 91.09%, 5,550 patterns, signoff-10 | pending |
| stuck-at coverage, inputs held and outputs masked | reported | pending | 98.57% (95.24% with blocked faults counted), fault coverage 88.67%, 5,423 patterns, signoff-10 | pending |
| patterns on the final netlist (make check-patterns, check-pattern-faults) | every pattern passes; 8 a clock shifted; 20 injected faults fail | pending | 10,973 pass in place (134 million bits), 16 shifted; 20 of 20 faults fail, signoff-10 | pending |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | pending | 17 chains shift (0 and 12 at 758 flops, 16 at 63), capture through all 20 bypass registers, MBIST clean with both stuck bits found, every macro reached by all 14 passes, 65 spare flops on no chain, own checks | pending |
| MBIST by fault class (make check-mbist-classes) | every class on both macro types | pending | 154 runs: 134 detected, 20 not detected as expected, no other macro's bit set, signoff-10 | pending |
| hand-off views (make eco-views, make views) | every view read back, each read-back failing on its bad input | pending | 181 read-backs pass, all 8 bad inputs fail, make eco-views | pending |

Release 1.3's figures come from the ECO database, sign-off's from signoff-11,
the production test's from signoff-10 and the own checks' from their run
after signoff-11. Release 1.4's are pending.

## Open

Release 1.3 is signed off and meets every target but the S4 one.
signoff/pending lists nothing, and Fersmite-VP release 1.3 lists every
unchecked item.

- Release 1.4 (the metal-only ECO) is in progress; its sign-off runs are pending.
- The ECO misses one of its targets: no S4 endpoint was to lose setup slack
  against layout-7. In sign-off's timing tables 45 of the 168 lose up to
  0.26 ps at SS (40 to 44, up to 0.17 ps, at TT and FF), on paths through no
  new cell, whose nets gained coupling from new cells and wires beside them.
- Counted with the blocked faults against it, as release 1.2 counted, test
  coverage with the ports forced is 97.84%, below 98%.
- The spare groups use AO22x1 where a MUX2 was planned.
- Sign-off's mutants are drawn at random, and the two timing mutants of
  store_disable are hand-made.
- The MBIST does not detect some memory fault classes at this word width.
- The macros are black boxes to the pattern generator, and the patterns
  cover no at-speed fault.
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
    make signoff                     # sign-off of layout-7 and of the ECO database (release bars), production test, own checks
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

Each stage is redone only when the content of its inputs changes. The test
command, which CI runs first, is

    signoff run signoff/fersmite_vp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

.ci/run then builds and checks both databases, and `make signoff` runs the
rest from a clean checkout (runs/history.rst).

## Repository layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top), frozen at commit cf04b70 |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches and proofs |
| constraints/ | SDC of the func, shift, capture and mbist modes |
| flow/ | layout stages from floorplan to GDS, and the hand-off views |
| eco/ | patches of releases 1.3 and 1.4 with their ECO stages, and the spare cells' constraints |
| designs/ | design descriptions of the patched copies |
| signoff/ | sign-off configurations, locked limits, bump feed points and open items |
| scripts/ | the project's own checks, drop estimate, hold audit and pictures |
| doc/ | specification (Fersmite-VP plan and interface), design review, integration notes, release note and pictures |
| runs/ | table of runs, a record of each decisive run, and how the runs are made |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (tools/README.rst) |
| .ci/ | the CI script |
