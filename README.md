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
static drop of each rail (make image). This is release 1.0.1 (Fersmite-VP
release 1.0.1), whose layout is that of release 1.0 (layout-5). The figures
below come from signoff-5, make signoff from a clean checkout of commit
3ac54cd, recorded in runs/signoff.csv, and the project's own checks in that
run. Later commits change documents only.

**The block is signed off.** The sign-off command reports SIGNOFF PASS on
signoff-5, with 29 checks passed and the other five not applicable (no frozen
region, no antenna rules in the kit, no rebuilt view, no hardened level, no
listed fault), and SIGNOFF PASS on the release run release-2, with the release
bars applied. signoff/pending lists nothing.

## Targets and results

| Target | Limit | Result | Status |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | worst slack +29.6 ps (func), +31.8 ps (mbist), +590 ps (shift) | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | worst slack +20.5 ps (FF) | met |
| apb_clk and scan shift | 10 ns | met in every mode and corner (63 of 63 slack items) | met |
| modes | func, shift, mbist | all three timed at SS, TT and FF | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps) | as listed | sign-off sdc and slack checks pass; timing models read back with +156 to +191 ps setup margin at SS | met |
| insertion delay | 380 ps | 314.9 ps at SS (own check), 276 ps mean arrival (sign-off) | met |
| skew | 60 ps | 34.1 ps at SS (own check), 33 ps (sign-off) | met |
| clock pin slew at TT | 60 ps | 23 ps (sign-off) | met |
| SLVT share | 28% of cells | 13.7% | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 223.3 x 125.3 um (1.78:1) from 63%; 73.3% after layout | met |
| die area goal | 29,600 um2 | 29,505 um2 (227.66 x 129.60 um) | met |
| signal and supply layers | signals to M7, M8 and M9 power | sign-off routing check passes | met |
| static IR drop at virus power, 15 bumps | 2.4% per rail (3% at 1.25 times) | 0.88% VDD, 1.15% VSS (sign-off); 1.10% and 1.43% at 1.25 times | met |
| power on the virus | drives the drop | 97.9 mW on the workload at SS, 63.1 mW of it in the macros (sign-off) | measured |
| DRC | no class beyond a stock block's | no marker beyond the stock classes | met |
| LVS, equivalence, crossings, electrical | clean | pass | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles | met |
| window depth | 96 to 256 | 256 | met |
| testbench, coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 99.3% lines, 98.1% branches; 28 of 30 and 20 of 20 | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift; capture through all 20 bypass registers; MBIST clean, and a stuck bit found in a distance and a confidence bank; every macro reached by all 14 passes | met |

## What is closed and what is open

Closed: the RTL, the reference model and an eleven-run testbench that passes
on the RTL and on the netlists; constraints for the three modes; synthesis,
scan, floorplan, power grid, placement, clock tree, routing, the ECO stage
and the GDS at full size; every check of sign-off, power and drop included;
the project's own scan shift and capture, reset, MBIST, clock, SLVT and
latency checks under `make signoff`; and the hand-off views, each read back
(make views).

Open: nothing is listed in signoff/pending.

Known weaknesses, not listed as misses (Fersmite-VP release 1.0.1 lists
every unchecked item):

- 13 S2 paths still carry hold buffers, placed for training paths that join
  them in the bank arbiter; the worst path (distance bank 6) has 84 ps of
  them (runs: Hold buffers on the macro inputs).
- The fakeram abstract ends 21 of each macro's signal pins 24 nm from its own
  supply pins, and the router's wires end on those pins. The macros are
  streamed as empty cells, as the kit's flow does, so the deck does not see
  them; a real SRAM's layout must be checked against the block's wires at
  chip assembly (runs: Fifth layout).
- Four units do not sit in their planned regions (rename capture, training,
  APB and control, MBIST). No path or congestion cost was found, and no
  region was added (runs: Fifth layout).
- The drop limit holds only at the integration rule's bump alignment. The
  first plan's alignment and the worst of each polarity exceed 3% at 1.25
  times the power in sign-off's own drop check (Fersmite-VP integration
  notes, Power).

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

Each stage is redone only when the content of its inputs changes.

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
