At-speed test of release 1.4
============================

Release 1.5 adds a launch-on-capture transition test to release 1.4's
metal-only database, with a timing mode for its clocking. The database,
netlist and chains are release 1.4's, so the stuck-at patterns stay valid.

First timing in atspeed
-----------------------

The atspeed mode (scan_mode 1, scan_en 0, both reset pins at 1, core_clk at
893 ps and apb_clk at 10 ns) was first timed on the metal-only database of
signoff-16 with OpenROAD's timer, sign-off's parasitics and the committed SDC
(atspeed-1), and then by sign-off itself with --only timing,crossings
--record at commit 12aa85a (signoff-17). No path fails at any corner, so the
mask list is empty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, atspeed
     - Hold, atspeed
     - Setup, func (same run)
   * - SS
     - +34.5 ps
     - +32.2 ps
     - +42.3 ps
   * - TT
     - +196.7 ps
     - +19.6 ps
     - +197.4 ps
   * - FF
     - +247.0 ps
     - +13.2 ps
     - +246.3 ps

All 105 slack items of signoff-17 passed, and so did its sdc, constrained,
exceptions, clocks, electrical and crossings checks. Hold slack is the same
in all five modes at each corner, on the same paths, since hold does not
depend on the period.

atspeed-1 listed every endpoint within 150 ps of failing in atspeed and in
func at SS. No endpoint that func times is worse in atspeed by more than
0.5 ps. 187 endpoints are timed within 150 ps only in atspeed, and all are
wrapper bypass registers of the tables (150 in the distance banks, 37 in the
confidence banks), which capture the folded macro inputs with scan_mode at 1.
Three have less than 50 ps. The worst, at +34.5 ps, is bit 0 of the bypass
register of confidence bank 2:

::

    Startpoint: u_train.head_onehot[2]$_SDFF_PP0_
    Endpoint: u_tables.g_conf[2].u_bank.bypass[0]$_DFF_P_
      0.3589 ^ u_train.head_onehot[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
      ...    training bank select, S2 address and enable logic (22 cells)
      1.0763 v _113996_/Y (XNOR2x2_ASAP7_75t_L)
      1.1004 v hold26606/Y (HB1xp67_ASAP7_75t_L)
      1.1004   data arrival time
      1.1709 ^ bypass[0]$_DFF_P_/CLK, through u_bank.u_bypass_gate.u_icg
      1.1349   data required time
      0.0345   slack (MET)

The path is the training write's bank select through S2's address logic to
the macro's inputs, which func times to the macro pins (+42.3 ps at
u_tables.g_dist[3].u_bank.u_macro/ce_in), and then the fold of the inputs
into the bypass register. The register's clock passes the wrapper's clock
gate and arrives 28 ps before the launching flop's clock, so the 795 ps of
data path leave 34.5 ps after the uncertainty and the setup time. No
endpoint failed, so nothing was traced as a fault of the
release and nothing was masked.

Mask list
---------

constraints/atspeed_mask.txt names no flop, because no endpoint failed in
atspeed at any corner, so the masks cost no coverage. The constraints and the
generator both read the list. make check-atspeed-mask shows the constraints
stopping on a list that names a flop not in the netlist ("line 2:
u_predict.u_window.g_entry[256].stored[0]$_DFF_P_ is not a cell of the
netlist"), and make atspeed-patterns shows the generator stopping on a list
that names a gate ("atpg FAIL: at-speed mask list
tests/cases/atspeed_gen_unknown_mask.txt line 2: _064543_ is not a scan flop
of the netlist"). The at-speed checks stop on a list that differs from the
pattern file's mask lines.

Transition patterns
-------------------

The generator's first full run on the metal-only netlist (atspeed-gen-1, on
the working tree that became commit 5cdcbaf, before the cause fix below, 8
threads) took 26 minutes and 10.5 GB and wrote 11,004 patterns, 10,886 on
core_clk and 118 on apb_clk. It stopped at its budget of 20,000 SAT calls.
make signoff's run at commit 6d7ab1d (patterns-4) took 42 minutes beside the
sign-off runs and wrote the same pattern, STIL and per-fault files, equal
byte for byte but for the netlist's path in their first lines. The two-frame model check matched
97,504 flop values after each pulse over 4 random loads against a
cell-by-cell evaluation, and agreed with a direct faulty run on 80 detected
transition faults of 200. It rejected a model that takes four flops' loads
into the capture pulse.

.. list-table::
   :header-rows: 1

   * - At-speed class
     - Faults
     - Stuck-at class with the ports forced
   * - detected
     - 488,362
     - 462,731 detected, 25,630 chain, 1 aborted
   * - redundant, tied, unused, spare, blocked
     - 42,207, 16, 770, 5,004, 5,107
     - the same classes, by rule
   * - ATPG-untestable
     - 104,695
     - 44,840 detected, 50,834 chain, 5,660 ATPG-untestable, 3,361
       undetected
   * - aborted
     - 773
     - 256 detected, 516 chain, 1 aborted
   * - undetected (not reached within the SAT budget)
     - 51,530
     - 30,979 detected, 20,551 chain

Of 698,464 faults, 645,360 count, so test coverage is 75.67% and fault
coverage 69.92%, against the 90% target. The target is missed and stays in
signoff/pending (atspeed_test_coverage).

The report of make signoff's run (patterns-4, at commit 6d7ab1d) gives each
cause's share of the 156,998 untested faults that count:

.. list-table::
   :header-rows: 1

   * - Cause
     - Faults
     - Share
   * - held inputs, scan_en and scan_mode among them
     - 43,326
     - 27.60%
   * - held reset pins
     - 17,741
     - 11.30%
   * - clock pins, low before the launch and before the capture
     - 33,820
     - 21.54%
   * - untestable as stuck-at faults (macro inputs, synchronizers)
     - 5,532
     - 3.52%
   * - launch from the capture state
     - 2,929
     - 1.87%
   * - unstrobed outputs
     - 1,152
     - 0.73%
   * - several constraints, tie cells, cause check aborted
     - 180, 4, 11
     - 0.12%
   * - masked flops
     - 0
     - 0%
   * - aborted under the protocol
     - 773
     - 0.49%
   * - undetected, not reached within the SAT budget
     - 51,530
     - 32.82%

The scan-enable and scan-input pins of the 12,188 scan flops and the clock
pins of the flops and clock gates cannot be tested by any launch-on-capture
pattern, since scan_en stays low through both pulses and each clock pin is
low before the launch and before the capture. Under the class rules they
count against coverage, so even with every targeted fault detected the
coverage could not exceed about 83.8%. The faults that the SAT budget left
untargeted (about 8% of the count) are the part that more generation time
would recover. A run without a budget still had 41,000 fault groups queued
after 33 minutes, with its memory rising past 10.7 GB, and was stopped.

Checks on the final netlist
---------------------------

make check-atspeed-patterns in patterns-4 loaded all 11,004 patterns in
place, gave both pulses at the clock's period and compared every flop after
each pulse:

::

    atspeed: patterns_atspeed in place PASS, 11004 patterns, 268233504 bits compared (134116752 launch, 134116752 capture), 0 mismatches (0 at launch) in 1637 s, 56 runs
    atspeed: patterns_atspeed serial PASS, 16 patterns, 390016 bits compared (195008 launch, 195008 capture), 0 mismatches (0 at launch) in 6 s, 1 runs
    atspeed: the flipped bit was reported as ERROR pattern 1 flop u_predict.u_window.g_entry[253].stored[8]$_DFF_P_: expected 1, seen 0

make check-atspeed-faults drew 24 detected faults, 6 slow-to-rise and 6
slow-to-fall on each clock, over 10 units, and injected each into its own
copy of the netlist as a lag element that acts at the capture edge only:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - the pattern that the generator names fails on the faulty copy
     - 24 of 24, none at the load or the launch
   * - a pattern that the generator's fault simulation says does not detect
       the fault passes on the faulty copy
     - 24 of 24; in 14 of them the launch makes the fault's transition at
       the site (150 of the 1,536 probed non-detecting patterns do)
   * - the clean netlist passes every pattern used
     - 863 patterns
   * - the serial sample fails where the generator says
     - fault01 (rebuffer5116 A, slow-to-rise) on pattern 0

Only 118 patterns are on apb_clk, so every apb_clk fault drawn lies in the
APB and control unit. The per-fault file's bad line stops the judge.

make check-scan-en-settling read scan_en's arrival at 12,464 pins (12,188
scan-enable pins and 276 clock-gate test-enable pins) at SS on sign-off's
parasitics. The worst need was 470.0 ps against 9,973 ps (arrival 667.6 ps plus 66.9 ps of setup, less 264.4 ps of clock latency) at the SE pin of u_train.u_update.write_valid[9], so the check passed. It failed, as it must, on a copy of the parasitics
whose scan_en leaf nets carry 200 times their resistance (worst need
16,109.2 ps), and on a missing parasitics file.

make metal-views on release 1.4's database with atspeed-gen-1's files
(views-5) read back 215 views, 34 more than release 1.4: 9 for the atspeed
constraints, 21 for the STIL (134,116,752 load and as many unload bits) and
4 for the mask list. The atspeed constraints with core_clk at 1,000 ps, the
STIL with one unload bit flipped and the mask list with one name added each
failed, as did release 1.4's 8 bad inputs.

What failed on the way
----------------------

- The first full generation reached 75.67% against the 90% target, and the
  report put no fault under the held resets. The reset-driven faults had been
  named after the held inputs, because the check that lifts the reset pins
  still took every node outside the scan flops' fanout as unable to change.
  It now lets the reset pins' fanout change too (commit 5cdcbaf), which moves
  those faults to the held resets and leaves the classes as they were.
- The STIL read-back first failed on the generator's STIL, whose settle cycle
  sets the scan outputs to X, and the reader was changed to accept it.
- Two whole repeat generations at commit 6d7ab1d beside make signoff were
  stopped: the first after 11 minutes, because it ran at a fraction of the
  machine and would have overlapped the production test's own generation in
  memory, and the second after 14 minutes, when the machine's memory was
  all in use beside the metal-only sign-off run.
- signoff-18 failed the configurations of layout-7 and release 1.3 on
  sign-off's sdc check, because the locked atspeed clock and port entries
  bound no mode there (see Sign-off). CI at commit 72f8cc2 failed on the same
  item in sign-off's early checks on layout-7's placed design (make early).
  Commit 0fa8701 gives both configurations the atspeed mode, with the scan
  port budgets and the test-mode reset crossing covering it as in the
  metal-only configuration. signoff-19 and signoff-20 renewed their timing
  records, and commit 555c697 removed the two pending rows.

Repeatability
-------------

Two runs at commit 6d7ab1d in the clone of signoff-18, with the SAT budget
cut to 1,500 calls and 8 threads (atspeed-rep), wrote identical pattern,
STIL, per-fault and report files (5,973 patterns each). patterns-4 wrote the
same pattern, STIL and per-fault files as atspeed-gen-1 but for the
netlist's path, since the cause fix changes only the report. The stuck-at
files of patterns-4 equal release 1.4's but for the same path.

Two whole runs were compared at commits 6d7ab1d (patterns-4) and 555c697
(patterns-5, inside signoff-21), between which nothing under scripts/,
tools/ or constraints/ and nothing in the Makefile changed, on byte-equal
metal-only netlists. Their at-speed pattern, STIL, per-fault and report
files and their stuck-at files are identical but for the clone's path in
the header lines and the report's run times. Two whole runs at one commit
were not compared.

Not checked
-----------

- The patterns are checked in zero-delay simulation, so the checks test the
  patterns' logic and the protocol's order, not delays or clock-tree races.
  The atspeed mode in sign-off is the timing check.
- Only 16 patterns run through the chains, with unknown load bits shifted in
  as 0.
- The non-detecting pattern of each injected fault comes from the
  generator's own fault simulation, and the count of those that make the
  transition at the site comes from 64 patterns a fault.
- The STIL read-back compares the STIL with the generator's own pattern
  file, so a wrong expected value present in both would pass it. The
  simulator checks read the pattern file.
- The scan_en settling check times the rise of scan_en after the capture
  against the same 9,973 ps as its fall, while the STIL gives it 5 ns before
  the first shift pulse. The worst need of 470 ps is within both.
- Masking was exercised on development files only, since the list is empty.

Sign-off
--------

make signoff in a fresh clone of commit 6d7ab1d with an empty build folder
(signoff-18) built the three databases from empty. The metal-only netlist
and DEF equal release 1.4's byte for byte, and so do the DEF of layout-7 and
of the release 1.3 database. Its verdicts:

::

    SIGNOFF FAIL fersmite_vp (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fersmite_vp_eco (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fersmite_vp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both failures are the same item:

::

    FAIL  sdc          38 of 39 items passed
            fail unmatched: 2 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] atspeed matches no mode, [[timing.port]] atspeed matches no mode

The locked limits give the functional clocks and port budgets to the mode
atspeed, and at commit 6d7ab1d layout-7's and release 1.3's configurations
kept their four modes, so those entries bound nothing there. Both rows stood
in signoff/pending until commit 555c697. The production test ended "production test PASS", with
"atspeed-patterns: test coverage 75.67% below 90%: OPEN, listed in
signoff/pending", and make signoff exited 1 because of the two sign-off
failures.

Commit 0fa8701 gives the configurations of layout-7 and release 1.3 the
atspeed mode, with their scan port budgets and the test-mode reset crossing
covering it, as in the metal-only configuration. Sign-off's timing and
crossings checks with --record renewed their records at that commit, each
in a clone whose build holds the three databases: signoff-19 on layout-7
(setup +34.48 ps and hold +13.25 ps, 125,205 timed endpoints, 19
exceptions) and signoff-20 on the release 1.3 database (+34.37 ps and
+13.25 ps, 125,245, 20). Both passed 105 of 105 slack items and failed sdc
only on the pending row that no longer failed ("nothing fails under the
pending row ...: remove the row"), so commit 555c697 removed both rows.

make signoff in a fresh clone of commit 555c697 with an empty build folder
(signoff-21) built the three databases from empty, again with the
metal-only netlist and the DEF of each database equal to release 1.4's. Its
verdicts:

::

    SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fersmite_vp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fersmite_vp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record compared 19 of 19, sdc passed 48 of 48 in each, and the
metal-only report carries release = true. The metal-only configuration's
figures and check results equal signoff-18's but for paths and run times.
The production test ended "production test PASS", with the at-speed
coverage open as before, and every own check passed; make signoff exited 0.
patterns-5, its generation, wrote the same files as patterns-4 (see
Repeatability).
