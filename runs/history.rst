How the runs are made
=====================

Continuous integration
----------------------

CI first runs the sign-off command's lock, design, bench, coverage and
mutants checks on the RTL. .ci/run then builds the patched copy of release
1.3, runs the ECO configuration's lock, design and bench checks on it and the
store_disable timing cases, and does the same for the twice-patched copy of
release 1.4 with the metal-only configuration and the bypass_disable timing
cases. It takes the flow at full size through detailed routing and the
flow's ECO stage to layout-7's GDS, runs the ECO stage on it and the
metal-only stage on the ECO database, and proves layout-7's netlist equal to
the RTL, the ECO netlist equal to the patched RTL and the metal-only netlist
equal to the twice-patched RTL. It runs sign-off's early checks on the placed
design and the project's floorplan and scan check with its bad inputs on
layout-7 and on the metal-only database, and fails on any miss that
signoff/pending does not list.

The slack checks read the worst setup and hold slack of the last flow
stage's log, the ECO log and the metal-only log. Placement reports setup
only, so hold is read from clock tree synthesis on. A figure that is missing
or not a number fails, as does a negative one that signoff/pending does not
list under layout_slack, eco_slack or metal_slack. The router's DRC reports
of each layout are read in the same way, under router_drc.

Whole sign-off
--------------

CI's time limit leaves the rest to make signoff, which runs it from a clean
checkout: the whole sign-off of the three configurations, one after the
other since one run takes most of the machine's memory (the metal-only
configuration's coverage, mutants, netlist simulation, equivalence, layout,
timing in five modes, power, drop, DRC and LVS, frozen and goals checks
among them), the production test on the metal-only netlist with the stuck-at
and at-speed patterns, and the project's own checks on it, the scan_en
settling check and the atspeed mask check among them. make metal-views, metal-paths, metal-alignments and metal-image run
outside both, as do their release 1.3 counterparts.

The sign-off command refuses a run that asks for the release bars and
--record together ("write it in a run of your own"). A configuration's
record is therefore written in a run of its own, and its release run, which
compares the figures with the record, follows as another run. make signoff
runs the ECO configuration without the release bars and the metal-only
configuration, the hand-off of releases 1.4 and 1.5, with them alone.

Stuck-at patterns
-----------------

make patterns reads $(FINAL_NETLIST) and writes the pattern files of both
port treatments, their STIL views, a per-fault file and report.txt into
$(PATTERNS). It needs the python-sat package and g++, checks its own fault
simulator against the kit's Liberty functions first, and fails when the test
coverage with the ports forced falls below ATPG_MIN_TEST_COVERAGE (98). The
generator and its figures are in the record "Stuck-at patterns".

At-speed patterns
-----------------

make atspeed-patterns reads $(FINAL_NETLIST) and the stuck-at run's
per-fault file, $(PATTERNS)/faults.txt, whose classes it inherits, so it
follows make patterns. It writes patterns_atspeed.txt, its STIL view,
faults_atspeed.txt and report_atspeed.txt into $(PATTERNS), after the
two-frame model check and the generator's bad inputs. The run takes about
half an hour on 8 threads (ATPG_THREADS) and about 11 GB, with the SAT calls
held to ATSPEED_SAT_BUDGET (20,000). It is not part of CI. make
check-atspeed-patterns and check-atspeed-faults then run the patterns and the
injected faults in the simulator. A test coverage below
ATSPEED_MIN_TEST_COVERAGE (90) fails unless signoff/pending lists it under
atspeed_test_coverage, where it is printed as open.

Surviving mutants
-----------------

Two mutants survive the bench, and make proof proves both equivalent by
comparing each module with its mutated copy at the ports, from the reset
state. It must also refute a control mutant for each. Holding scan_mode at 0
at the APB synchronizer's bypass inverter changes nothing, because the second
flop is cleared while the pin is low. With bit 4 of the write-buffer age
increment inverted, the age still reaches 16 after exactly 16 steps.
