How the runs are made
=====================

Continuous integration
----------------------

CI first runs the sign-off command's lock, design, bench, coverage and
mutants checks on the RTL. .ci/run then builds the patched copy, runs the ECO
configuration's lock, design and bench checks on it and the store_disable
timing cases, takes the flow at full size through detailed routing and the
flow's ECO stage to layout-7's GDS, and runs the ECO stage on it with its
slack and router checks. It proves layout-7's netlist equal to the RTL and
the ECO netlist equal to the patched RTL, runs sign-off's early checks on the
placed design and the project's floorplan and scan check with its bad inputs,
and fails on any miss that signoff/pending does not list.

Whole sign-off
--------------

CI's time limit leaves the rest to make signoff, which runs it from a clean
checkout: the whole sign-off of both configurations (the ECO configuration's
coverage, mutants, netlist simulation, equivalence, layout, timing, power,
drop, DRC and LVS, frozen and goals checks among them), the production test
on the ECO netlist, and the project's own checks on it. make eco-views,
eco-alignments, eco-s4 and eco-s4-cause run outside both.

The sign-off command refuses a run that asks for the release bars and
--record together ("write it in a run of your own"). A configuration's
record is therefore written in a run of its own, and its release run, which
compares the figures with the record, follows as another run. make signoff
runs the ECO configuration with the release bars alone.

Stuck-at patterns
-----------------

make patterns reads $(FINAL_NETLIST) and writes the pattern files of both
port treatments, their STIL views, a per-fault file and report.txt into
$(PATTERNS). It needs the python-sat package and g++, checks its own fault
simulator against the kit's Liberty functions first, and fails when the test
coverage with the ports forced falls below ATPG_MIN_TEST_COVERAGE (98). The
generator and its figures are in the record "Stuck-at patterns".

Surviving mutants
-----------------

Two mutants survive the bench, and make proof proves both equivalent by
comparing each module with its mutated copy at the ports, from the reset
state. It must also refute a control mutant for each. Holding scan_mode at 0
at the APB synchronizer's bypass inverter changes nothing, because the second
flop is cleared while the pin is low. With bit 4 of the write-buffer age
increment inverted, the age still reaches 16 after exactly 16 steps.
