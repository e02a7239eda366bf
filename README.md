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
static drop of each rail (make image), all of layout-6. This is release 1.1
(Fersmite-VP release 1.1), layout-6. Its figures come from signoff-6, make
signoff from a clean checkout of commit 624f4f6, recorded in
runs/signoff.csv, and the project's own checks in that run. Release 1.0.1
(Fersmite-VP release 1.0.1; layout-5, signoff-5 at commit 3ac54cd, tag
v1.0.1) stays buildable from its commit, and its figures stand beside 1.1's
below. Later commits change documents and add the MBIST by fault class, the
stuck-at pattern generator and its checks, which read the final netlist.

**The block is signed off.** The sign-off command reports SIGNOFF PASS on
signoff-6, with 29 checks passed and the other five not applicable (no frozen
region, no antenna rules in the kit, no rebuilt view, no hardened level, no
listed fault), and SIGNOFF PASS on the release run release-3, with the
release bars applied.
signoff/pending lists nothing. Release 1.0.1 passed the same way (signoff-5
and release-2).

## Targets and results

| Target | Limit | Release 1.1 (signoff-6) | Release 1.0.1 (signoff-5) | Status |
|---|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | +39.2 ps (func), +43.5 ps (mbist), +592 ps (shift) | +29.6 ps (func), +31.8 ps (mbist), +590 ps (shift) | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +12.4 ps (FF), +18.2 ps (TT), +30.6 ps (SS) | +20.5 ps (FF), +32.0 ps (TT), +42.6 ps (SS) | met |
| apb_clk and scan shift | 10 ns | met in every mode and corner (63 of 63 slack items) | the same | met |
| modes | func, shift, mbist | all three timed at SS, TT and FF | the same | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps) | as listed | sign-off sdc and slack checks pass; timing models read back with +155.8 to +200.8 ps setup margin at SS | the same checks; +156.4 to +191.0 ps | met |
| insertion delay | 380 ps | 320.2 ps at SS (own check), 277 ps mean arrival (sign-off) | 314.9 ps at SS (own check), 276 ps mean arrival (sign-off) | met |
| skew | 60 ps | 40.0 ps at SS (own check), 38 ps (sign-off) | 34.1 ps at SS (own check), 33 ps (sign-off) | met |
| clock pin slew at TT | 60 ps | 25 ps (sign-off) | 23 ps (sign-off) | met |
| SLVT share | 28% of cells | 12.6% | 13.7% | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 223.3 x 125.3 um (1.78:1) from 63%; 68.2% after layout | the same core; 73.3% after layout | met |
| die area goal | 29,600 um2 | 29,505 um2 (227.66 x 129.60 um) | the same | met |
| signal and supply layers | signals to M7, M8 and M9 power | sign-off routing check passes | the same | met |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | 0.89% VDD, 1.07% VSS; 1.12% and 1.34% at 1.25 times | 0.88% VDD, 1.15% VSS; 1.10% and 1.43% at 1.25 times | met |
| power on the workload | below release 1.0.1's | 94.1 mW at SS, 63.1 mW of it in the macros | 97.9 mW at SS, 63.1 mW of it in the macros | met |
| hold buffers (make hold-audit) | at most 5,000, at most 1,500 on scan inputs | 3,121 hold cells, 103 on scan inputs | 19,541, 14,298 on scan inputs | met |
| standard-cell area | at most 11,900 um2 | 11,526 um2 | 12,952 um2 | met |
| hold buffers on S2 paths within 50 ps of the worst setup slack | none | no S2 path carries one | 13 S2 paths carried them, 84 ps on the worst | met |
| DRC | no class beyond a stock block's | no marker beyond the stock classes | the same | met |
| LVS, equivalence, crossings, electrical | clean | pass | pass | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload | the same | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles | 6 cycles | met |
| window depth | 96 to 256 | 256 | 256 | met |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20 | 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20 | met |
| stuck-at test coverage, ports forced and measured (make patterns) | 98% | 98.96% on layout-6 (atpg-1) | not run | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift; capture through all 20 bypass registers; MBIST clean, both stuck bits found; every macro reached by all 14 passes | 17 chains shift; capture through all 20 bypass registers; MBIST clean, both stuck bits found; every macro reached by all 14 passes | met |

## What is closed and what is open

Closed: the RTL, the reference model and an eleven-run testbench that passes
on the RTL and on the netlists; constraints for the three modes; synthesis,
scan, floorplan, power grid, placement, clock tree with the chains stitched
again on it, routing, the ECO stage and the GDS at full size; every check of
sign-off, power and drop included; the project's own scan shift and
capture, reset, MBIST, clock, SLVT and latency checks under `make signoff`;
the hand-off views, each read back (make views); and the generator's stuck-at
patterns, simulated on the final netlist in place and through the chains, with
20 injected faults each caught (runs: First check of the stuck-at patterns).

Open: nothing is listed in signoff/pending.

Known weaknesses, not listed as misses (Fersmite-VP release 1.1 lists every
unchecked item):

- On layout-6 the router's extraction read up to 10.55 ps above sign-off's
  hold slack at FF, above the 10 ps hold repair margin taken from layout-5.
  Sign-off's worst hold slack is +12.4 ps, so nothing missed, but the margin
  was not raised (runs: Hold buffers and the scan chains).
- The fakeram abstract ends 21 of each macro's signal pins 24 nm from its own
  supply pins, and the router's wires end on those pins. The macros are
  streamed as empty cells, as the kit's flow does, so the deck does not see
  them; a real SRAM's layout must be checked against the block's wires at
  chip assembly (runs: Fifth layout).
- On layout-5 four units sat outside their planned regions (rename capture,
  training, APB and control, MBIST), with no path or congestion cost found
  and no region added (runs: Fifth layout). Layout-6's unit picture is drawn,
  but it was not compared with the regions again.
- The MBIST misses some fault classes at this word width, seen on the final
  netlist of layout-6 in 154 runs that each matched the written expectation:
  a write enable or a chip enable stuck at 1, and idempotent (<up; 1>,
  <down; 0>) and state (<0; 0>, <1; 1>) coupling between two bits of one word
  at an even distance. The RTL is frozen, so these stay as listed weaknesses
  (runs: Memory BIST by fault class).
- The capture mode, added after signoff-6, misses hold on layout-6 by
  20.11 ps at SS with the router's extraction, at the removal check of the
  APB reset synchronizer from apb_rst_n. No recorded sign-off run has timed
  capture (Fersmite-VP integration notes, Views).
- The SDC read-back compares only each mode's worst slack and passed a func
  view without the rename budgets. The GDS read-back compares only the top
  cell, outline and cell count and passed a moved pin label and a dropped M3
  (Fersmite-VP integration notes, Views).
- The drop limit holds only at the integration rule's bump alignment. The
  first plan's alignment and the worst of each polarity exceed 3% at 1.25
  times the power in sign-off's own drop check on layout-5 (Fersmite-VP
  integration notes, Power); they were not run again on layout-6.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top) |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches, proofs |
| constraints/ | the SDC for the func, shift and mbist modes |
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
    make signoff                      # the whole sign-off and the project's own checks
    make views                        # GDS, netlist, SDC, LEF, Liberty and SPEF, each read back
    make ir-alignments                # estimate of the drop over bump alignments, to find the worst
    make signoff-alignments           # sign-off's power and drop at the first plan's and the worst alignments
    make hold-audit image proof       # hold buffer audit, pictures, mutant proofs
    make hold-margin scan-hold        # flow against sign-off hold slack, scan-input hold paths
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
