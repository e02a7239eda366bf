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

The picture shows M1, M2 and M4 of the routed GDS (make image). The figures
below come from commit cf04b70 and the whole sign-off run recorded in
runs/signoff.csv.

**The block is not signed off.** The sign-off command reports SIGNOFF OPEN:
static IR drop and one DRC rule are open and listed in signoff/pending.

## Targets and results

| Target | Limit | Result | Status |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 27 ps uncertainty | 893 ps | worst slack +14.0 ps (func), +41.8 ps (mbist), +592 ps (shift) | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | worst slack +16.7 ps (FF) | met |
| apb_clk and scan shift | 10 ns | met in every mode and corner (63 of 63 slack items) | met |
| modes | func, shift, mbist | all three timed at SS, TT and FF | met |
| port budgets (rename 400, verify and training 355, prediction 445, mismatch 400, APB 4,000 ps) | as listed | sign-off sdc and slack checks pass | met |
| insertion delay | 380 ps | 315 ps at SS (own check), 275 ps mean arrival (sign-off) | met |
| skew | 60 ps | 34.4 ps at SS (own check), 33 ps (sign-off) | met |
| clock pin slew at TT | 60 ps | 24 ps (sign-off) | met |
| SLVT share | 28% of cells | 14.1% | met |
| starting utilization, aspect | 63%, about 1.8:1 | core 222.9 x 125.3 um (1.78:1) from 63%; 73.2% after layout | met |
| signal and supply layers | signals to M7, M8 and M9 power | sign-off routing check passes | met |
| static IR drop at virus power | 2.4% per rail (3% at 1.25 times) | 3.82% VDD, 3.86% VSS | **open** |
| DRC | no class beyond a stock block's | 190 markers of M4.S.2 at fakeram pins | **open** |
| LVS, equivalence, crossings, electrical | clean | pass | met |
| throughput | 8 uops and 4 predictions a cycle | 8.000 and 4.000 in +test=workload | met |
| rename-to-prediction latency | at most 6 cycles | 6 cycles | met |
| window depth | 96 to 256 | 256 | met |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass: coverage 90% or more; mutants 27 of 30 and 19 of 20 | met |
| scan and MBIST on the final netlist | every chain shifts; all 20 macros tested | 17 chains shift; MBIST clean and finds a stuck bit | met |
| power on the virus | for IR | 146.3 mW, 113 mW of it in the macros | measured |

## What is closed and what is open

Closed: the RTL, the reference model and an eleven-run testbench that passes
on the RTL and on the netlists; constraints for the three modes; synthesis,
scan, floorplan, power grid, placement, clock tree, routing and the GDS at
full size; timing, electrical, clocks, LVS, equivalence, crossings, gate-level
simulation, coverage and mutants in sign-off; and the project's own scan,
reset, MBIST, clock, SLVT and latency checks under `make signoff`.

Open, and listed in signoff/pending:

- Static IR drop is 3.82% on VDD and 3.86% on VSS against 2.4%. The macros
  draw 113 mW of the 147 mW virus power at the west edge, 60 to 80 um from the
  nearest of the four bumps of their rail. Three grid attempts are recorded
  in runs (Static IR drop and hot spots); closing it needs a change of the
  floorplan or the bump plan.
- DRC rule M4.S.2 has 190 markers where the router ends M4 wires flush with
  the fakeram pins, 24 nm from the macro's own M4 shape. The router's own
  check finds none.

Also open: no ECO stage has been written yet, since no ECO was asked for; a
capture through the SRAM wrappers' scan bypass registers is not simulated;
the placement of hold buffers on the macro inputs has not been audited; and
the LEF and Liberty views are built by `make views` but not checked by any
test.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (fersmite_vp.sv is the top) |
| tb/, model/, tests/ | testbench, Python reference model, generated and own test cases, check benches |
| constraints/ | the SDC for the func, shift and mbist modes |
| flow/ | layout stages from floorplan to GDS, in OpenROAD commands |
| scripts/ | the project's own checks, the drop estimate and the layout picture |
| signoff/ | sign-off configuration, the locked limits, the bump feed points and the open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| doc/ | specification (Fersmite-VP plan, Fersmite-VP interface), design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of the installed flow scripts
($FLOW_HOME/platforms/asap7), OpenROAD, KLayout's Python module
($PYTHON_EXE), Verilator and the machine's `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in tools/README.rst.

    ln -s /var/cache/<folder> build   # optional: keep results outside the checkout
    make gds                          # synthesis to GDS under build/fersmite_vp
    make ir-estimate                  # drop estimate on the placed design
    make signoff                      # the whole sign-off and the project's own checks

Each stage is redone only when the content of its inputs changes. The
hand-off views are the GDS (final.gds), the routed netlist (final.v), the
DEF, the SDC in constraints/, and the SPEF that sign-off extracts for each
corner; `make views` writes a LEF abstract and a Liberty view for each corner
under build/fersmite_vp/views.

## Testing

The test command, which CI runs first, is

    signoff run signoff/fersmite_vp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

.ci/run then takes the flow at full size through detailed routing, proves the
last netlist equal to the RTL, runs sign-off's early checks on the placed
design and the project's floorplan and scan check, and fails on any miss that
signoff/pending does not list.

Mutants that survive the bench in the last whole run, each a weakness of the
tests and not of the design:

- fv_reset_sync, scan_mode held at 0 at the APB synchronizer's bypass
  inverter: no run applies a reset in test mode.
- fv_train_update, bit 4 of the write-buffer age inverted: the count still
  reaches 16 after exactly 16 steps, so this is likely equivalent, but the
  proof did not finish.
- fv_bank_arbiter, a training read's distance-bank compare with one lookup
  slot stuck at 0: the record then updates from the lookup's word, which no
  run predicts from afterwards.
- fv_bank_arbiter, the fourth record's confidence read enable inverted: it
  changes only the macro pins unless a write is granted in the same bank in
  the same cycle, which no run produces.

## RTL freeze

The RTL is frozen at commit cf04b70, the commit that the whole sign-off
above was run on. Later RTL changes need a reason from a report, a review or
a failing test.
