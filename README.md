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

![Layout: the SRAM block of two macro rows at the west edge, the window and crossbar to the east](doc/images/layout.png)

The picture shows M1, M2 and M4 of the routed GDS. doc/images/units.png shows
the placed cells by unit, and doc/images/ir_VDD.png and ir_VSS.png sign-off's
static drop of each rail (make image), all of layout-7. This is release 1.2
(Fersmite-VP release 1.2), layout-7. Its figures come from signoff-8, make
signoff from a clean checkout of commit f0135af, recorded in runs/signoff.csv,
and the project's own checks and production test checks in that run.
Releases 1.1 (layout-6, signoff-6 at commit 624f4f6, tag v1.1) and 1.0.1
(layout-5, signoff-5 at commit 3ac54cd, tag v1.0.1) stay buildable from their
commits. Release 1.1's figures stand beside 1.2's below, and 1.0.1's are in
Fersmite-VP release 1.1. signoff-8's clean clone was built to the GDS at
commit fcebebb and brought to f0135af, which changes only documents, pictures
and runs/signoff.csv, before make signoff; later commits change documents
only.

**The block is signed off.** The sign-off command reports SIGNOFF PASS on
signoff-8, with 29 checks passed and the other five not applicable (no frozen
region, no antenna rules in the kit, no rebuilt view, no hardened level, no
listed fault), and SIGNOFF PASS on the release run release-4, with the
release bars applied. signoff/pending lists nothing. The stuck-at patterns,
their two checks and the MBIST by fault class passed in the same make signoff.

## Targets and results

| Target | Limit | Release 1.2 (signoff-8) | Release 1.1 (signoff-6) | Status |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | +42.5 ps (func), +45.6 ps (mbist), +590 ps (shift and capture) | +39.2 ps (func), +43.5 ps (mbist), +592 ps (shift) | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +13.2 ps (FF), +19.6 ps (TT), +32.2 ps (SS), in every mode | +12.4 ps (FF), +18.2 ps (TT), +30.6 ps (SS) | met |
| modes | func, shift, capture, mbist | all four timed at SS, TT and FF (87 of 87 slack items) | func, shift and mbist (63 of 63); capture not timed | met |
| capture, the paths that only it times (make capture-paths) | no miss | macro inputs into the bypass registers +28.0 ps hold at FF; bypass registers into the read logic +43.2 ps; reset pins +25.7 ps | -21.5 ps removal at SS at the APB reset synchronizer (capture-1) | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps; 4,000 ps in shift and capture) | as listed | sign-off sdc and slack checks pass; timing models read back with +121.8 to +211.6 ps setup margin at SS | the same checks; +155.8 to +200.8 ps | met |
| insertion delay | 380 ps | 328.6 ps at SS (own check), 286 ps mean arrival (sign-off) | 320.2 ps at SS (own check), 277 ps mean arrival (sign-off) | met |
| skew | 60 ps | 35.1 ps at SS (own check), 38 ps (sign-off) | 40.0 ps at SS (own check), 38 ps (sign-off) | met |
| clock pin slew at TT | 60 ps | 27 ps (sign-off) | 25 ps (sign-off) | met |
| SLVT share | 28% of cells | 17.2% | 12.6% | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 223.3 x 125.3 um (1.78:1) from 63%; 68.5% after layout | the same core; 68.2% after layout | met |
| die area goal | 29,600 um2 | 29,505 um2 (227.66 x 129.60 um) | the same | met |
| signal and supply layers | signals to M7, M8 and M9 power | sign-off routing check passes | the same | met |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | 0.93% VDD, 1.09% VSS; 1.16% and 1.36% at 1.25 times | 0.89% VDD, 1.07% VSS; 1.12% and 1.34% at 1.25 times | met |
| power on the workload | below release 1.0.1's 97.9 mW | 95.2 mW at SS, 63.1 mW of it in the macros | 94.1 mW at SS, 63.1 mW of it in the macros | met |
| hold buffers (make hold-audit) | at most 5,000, at most 1,500 on scan inputs | 4,000 hold cells, 164 on scan inputs | 3,121, 103 on scan inputs | met |
| standard-cell area | at most 11,900 um2 | 11,608 um2 | 11,526 um2 | met |
| hold buffers on S2 paths within 50 ps of the worst setup slack | none | no S2 path carries one | the same | met |
| DRC | no class beyond a stock block's | no marker beyond the stock classes | the same | met |
| LVS, equivalence, crossings, electrical | clean | pass | pass | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload | the same | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles | 6 cycles | met |
| window depth | 96 to 256 | 256 | 256 | met |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20 | the same | met |
| stuck-at test coverage, ports forced and measured (make patterns) | 98% | 98.70%; fault coverage 91.77%; 5,571 patterns | not generated | met |
| stuck-at coverage, inputs held and outputs masked | reported | 96.08% test, 89.34% fault coverage; 5,461 patterns | not generated | reported |
| patterns on the final netlist (make check-patterns, check-pattern-faults) | every pattern passes; 8 a clock shifted; 20 injected faults fail | 11,032 patterns pass in place (135 million bits), 16 pass shifted; 20 of 20 injected faults fail | not run | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift; capture through all 20 bypass registers; MBIST clean, both stuck bits found; every macro reached by all 14 passes | the same | met |
| MBIST by fault class (make check-mbist-classes) | every class on both macro types | 77 classes on both types, 154 runs: 134 detected, 20 not detected as expected, no other macro's bit set | stuck-at-1 only | met |

## What is closed and what is open

Closed: the RTL, the reference model and an eleven-run testbench that passes
on the RTL and on the netlists; constraints for the four modes; synthesis,
scan, floorplan, power grid, placement, clock tree with the chains stitched
again on it, routing, the ECO stage and the GDS at full size; every check of
sign-off, power and drop included; the project's own scan shift and
capture, reset, MBIST, clock, SLVT and latency checks under `make signoff`;
the stuck-at patterns of the final netlist with both port treatments, their
STIL views, and their simulation in place and through the chains with 20
injected faults caught; the MBIST by fault class; and the hand-off views,
each read back and each read-back seen to fail on a bad input (make views).

Open: nothing is listed in signoff/pending.

Known weaknesses, not listed as misses (Fersmite-VP release 1.2 lists every
unchecked item):

- The MBIST misses some fault classes at this word width, in runs that each
  matched the written expectation: a write enable or a chip enable stuck at
  1, and idempotent (<up; 1>, <down; 0>) and state (<0; 0>, <1; 1>) coupling
  between two bits of one word at an even distance. The RTL is frozen, so
  these stay (runs: Memory BIST by fault class).
- 3,020 scan flop enables stuck at 0 stay undetected, because the generator's
  three-valued chain flush cannot name the power-up value that such a flop
  holds. The macros are black boxes to the generator, so their 1,764
  unobserved input pins count as redundant, and the patterns cover no
  at-speed fault (runs: Stuck-at patterns; Fersmite-VP integration notes,
  Scan and MBIST).
- The SDC read-back compares only each mode's worst slack and passed a func
  view without the rename budgets. The GDS read-back compares only the top
  cell, outline and cell count and passed a moved pin label and a dropped M3
  (Fersmite-VP integration notes, Views).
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
  times the power in sign-off's own drop check on layout-5 (Fersmite-VP
  integration notes, Power); they were not run again on layout-6 or 7.
- The macros have typical timing views only, so every path through them is
  an estimate with a 10% derate.
- runs/signoff.csv holds layout-7's timed endpoints and exceptions and
  signoff-6's other figures, which lie within 2% of signoff-8's; the whole
  file was not recorded again.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top) |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches, proofs |
| constraints/ | the SDC for the func, shift, capture and mbist modes |
| flow/ | layout stages from floorplan to GDS and the hand-off views, in OpenROAD commands |
| scripts/ | the project's own checks, the drop estimate of the alignment sweep, the hold audit and the pictures |
| signoff/ | sign-off configuration, the locked limits, the bump feed points and the open items |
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
    make gds                          # synthesis to GDS under build/fersmite_vp, ECO included
    make signoff                      # the whole sign-off, the project's own checks and the production test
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

.ci/run then takes the flow at full size through detailed routing and the
ECO stage to the GDS, proves the last netlist equal to the RTL, runs
sign-off's early checks on the placed design and the project's floorplan and
scan check with its bad inputs, and fails on any miss that signoff/pending
does not list.

Two mutants survive the bench, and `make proof` proves both equivalent by
comparing each module with its mutated copy at the ports, from the reset
state. It must also refute a control mutant for each. Holding scan_mode at 0
at the APB synchronizer's bypass inverter changes nothing, because the second
flop is cleared while the pin is low. With bit 4 of the write-buffer age
increment inverted, the age still reaches 16 after exactly 16 steps.

## RTL freeze

The RTL is frozen at commit cf04b70. No RTL change has been made since.
