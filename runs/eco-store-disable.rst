Store-producer disable, made as an ECO on layout-7
==================================================

Release 1.3 adds CTRL bit 2, store_disable, to release 1.2 without a new
layout. The change is one patch, eco/store_disable.patch, which make applies
to a copy of rtl/, model/ and tb/ in build/fersmite_vp_eco/src, and one
scripted stage, eco/eco.tcl, which turns layout-7's final database into the
ECO database (eco.odb, eco.def, eco.v, eco.spef and eco.gds). The function,
the approach and the spare cells are in Fersmite-VP plan, "Store-producer
disable, made as an ECO"; the review's cases are in Fersmite-VP design
review, "Review of the store-producer disable". This record gives the runs.

Every figure below comes from the ECO database that make eco-layout built at
commit 140b06d (run eco-3) on layout-7 (final DEF 660522fa...), unless it
names another run. make eco-layout in a clean clone gave the same eco.def,
byte for byte. The sign-off figures of the ECO database are those of
signoff-11, its whole sign-off in that clean clone, and layout-7's are those
of signoff-10, make signoff in the same clone, unless they name signoff-9.

The patch in gates and registers
--------------------------------

The patched RTL, synthesized with the frozen script, has four registers more
than release 1.2. The ECO stage put these cells into layout-7 (eco_changes.rpt):

.. list-table::
   :header-rows: 1

   * - What
     - Cells
   * - bit 7 of the APB side's ctrl_word and ctrl_copy and of the core
       side's ctrl_copy
     - 3 SDFHx1, each beside bit 0 of its register
   * - their next-state logic, copied from bit 0's gates that depend on bit
       0's own inputs; the shared selects and enables are reused
     - AO332x1, 2 AO32x1, 3 INVx1 and a BUFx2 for apb_pwdata[2]
   * - the CTRL read of bit 2 onto apb_prdata[2]
     - 1 AO31x2
   * - store_disable, one cycle behind the core copy, at the centre of the
       four lk_hit registers
     - 1 SDFHx1 and an INVx3 for its four loads
   * - the gate of each lane on lk_hit's output net, ahead of its only load
     - 4 AO21x1
   * - lk_kind of each lane for the gate: a hold buffer that takes over
       lk_kind's scan input at s5_kind's inverter, and an inverter
     - 4 HB1xp67 and 4 INVx1
   * - the path to the scan output behind each new chain end
     - 3 BUFx2
   * - repair after the patch (one slew buffer and four hold buffers)
     - 5 BUFx2

That is 28 cells of the patch and 5 of repair. Every copied gate takes the
flow's default LVT flavour, and design repair later changed one of them. The new registers are on the ends of chains of
their own clocks: ctrl_word[7] and ctrl_copy[7] of the APB side end chain 16,
the core copy ends chain 0 and store_disable ends chain 12. Each hangs on the
nearest leaf net of its clock that keeps its sinks under 50 ps of slew at SS
and clocks none of the 305 registers that launch into S4:

.. code-block:: text

   clock u_apb.ctrl_word[7] on clknet_leaf_2_apb_clk, 2.4 um from its driver, sink slew 19.4 ps
   clock u_apb.ctrl_copy[7] on clknet_leaf_2_apb_clk, 3.0 um from its driver, sink slew 19.9 ps
   clock u_control.ctrl_copy[7] on clknet_leaf_150_core_clk, 14.8 um from its driver, sink slew 26.6 ps
   clock u_control.store_disable on clknet_leaf_536_core_clk, 0.7 um from its driver, sink slew 24.9 ps

No clock-tree cell was added or resized.

Cells and nets against the goals
--------------------------------

The goals were committed with the ECO configuration before the first ECO run
(commit 2b5f6ba) and were not changed after it. sign-off's frozen and goals
checks on signoff-9 and signoff-11:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - ECO database
   * - cells_moved
     - at most 0
     - 0
   * - cells_added
     - at most 3,450
     - 813: 28 of the patch, 5 of repair and 780 spare cells
   * - nets_rerouted
     - at most 1,200
     - 394

The frozen check kept the ports, pins, pin order, outline and placement of
layout-7, and its clock tree apart from 69 listed sinks (the four new
registers and the 65 spare flops). The command counts no fill cell: the
stage took out 857 fill and decap cells around the new cells and filled the
gaps again with 305 new ones and the old names.

scripts/eco_rerouted.py sorts the 394 rerouted nets (eco_rerouted.rpt):
98 are new, 32 are nets of layout-7 whose pins the patch changed, and 264
are nets that the stage did not touch but the router moved. The stage routed
132 nets again (122 after the patch and 10 after repair); the incremental
detailed router then ripped up and rerouted neighbours of the new wires and
pins to clear its own spacing violations. 244 of the 264 changed within
2 um of a new cell, 20 within 10 um, and none farther than 8.2 um.

.. code-block:: text

   eco rerouted: 813 new standard cells, 98 new nets, 32 nets with changed pins, 264 nets with the same pins and other wires
   eco rerouted: same pins, other wires, changed wire within 2 um of a new cell: 244
   eco rerouted: same pins, other wires, changed wire 2 to 5 um of a new cell: 5
   eco rerouted: same pins, other wires, changed wire 5 to 10 um of a new cell: 15
   eco rerouted: same pins, other wires, changed wire 10 to 20 um of a new cell: 0
   eco rerouted: same pins, other wires, changed wire over 20 um of a new cell: 0

Timing before and after
-----------------------

Worst setup and hold slack of sign-off at each mode and corner, layout-7
from signoff-10 and the ECO database from signoff-9 (the slack check of
signoff-9 passed):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, layout-7
     - Setup, ECO
     - Hold, layout-7
     - Hold, ECO
   * - func, SS
     - +42.5 ps
     - +42.3 ps
     - +32.2 ps
     - +32.2 ps
   * - func, TT
     - +198.4 ps
     - +198.0 ps
     - +19.6 ps
     - +19.6 ps
   * - func, FF
     - +248.8 ps
     - +245.9 ps
     - +13.2 ps
     - +13.2 ps
   * - mbist, SS
     - +45.6 ps
     - +45.6 ps
     - +32.2 ps
     - +32.2 ps
   * - mbist, TT
     - +198.4 ps
     - +198.0 ps
     - +19.6 ps
     - +19.6 ps
   * - mbist, FF
     - +248.8 ps
     - +245.9 ps
     - +13.2 ps
     - +13.2 ps
   * - shift, SS
     - +590.0 ps
     - +589.9 ps
     - +32.2 ps
     - +32.2 ps
   * - shift, TT
     - +681.4 ps
     - +681.4 ps
     - +19.6 ps
     - +19.6 ps
   * - shift, FF
     - +729.9 ps
     - +729.9 ps
     - +13.2 ps
     - +13.2 ps
   * - capture, SS
     - +590.0 ps
     - +589.9 ps
     - +32.2 ps
     - +32.2 ps
   * - capture, TT
     - +681.4 ps
     - +681.4 ps
     - +19.6 ps
     - +19.6 ps
   * - capture, FF
     - +729.9 ps
     - +729.9 ps
     - +13.2 ps
     - +13.2 ps

The worst setup slack at SS in func moves from +42.5 to +42.3 ps and the
FF setup slack from +248.8 to +245.9 ps; hold is unchanged to 0.1 ps at every
corner. With the router's extraction the stage reports +27.1 ps setup and
+13.8 ps hold on layout-7 and +27.0 ps and +13.8 ps after the ECO.

Design repair after the patch found one slew violation. It added a
BUFx2 and changed the copied inverter eco_slice_15 from LVT to SLVT, the
one ECO cell that is not LVT. Hold repair added four BUFx2 on scan inputs
at the 11 ps margin, and setup repair found nothing to do.

S4 endpoints
------------

The 168 S4 endpoints are the D pins of u_predict.u_aligner.s5_*. The stage
times them on layout-7 and on the ECO database with the router's extraction
(s4_before.txt, s4_after.txt). make eco-s4 reads each endpoint's setup slack
in the func mode at SS, TT and FF from the timing tables of the two sign-off
runs, signoff-10 for layout-7 and signoff-11 for the ECO database.

.. code-block:: text

   eco s4 router: 168 endpoints, 101 lose setup slack, at most 0.226 ps; worst slack 58.95 ps before, 58.90 ps after
   eco s4 sign-off, SS: 168 endpoints, 45 lose setup slack, at most 0.258 ps; worst slack 66.04 ps before, 66.02 ps after
   eco s4 sign-off, SS: u_predict.u_aligner.s5_window[1]$_DFF_P_/D 474.25 -> 473.99 ps
   eco s4 sign-off, SS: u_predict.u_aligner.s5_valid[1]$_SDFF_PP0_/D 443.44 -> 443.19 ps
   eco s4 sign-off, TT: 168 endpoints, 44 lose setup slack, at most 0.167 ps; worst slack 302.26 ps before, 302.23 ps after
   eco s4 sign-off, FF: 168 endpoints, 40 lose setup slack, at most 0.112 ps; worst slack 427.22 ps before, 427.20 ps after

The first line compares the stage's own files (router's extraction, both
corners). The others are make eco-s4 at commit f494b6b.

An earlier form of make eco-s4 (commit b71ac33) timed both databases in the
router's timer with each one's sign-off parasitics at SS, and read 55
endpoints losing up to 9.4 ps (s5_entry[5], 181.28 to 171.88 ps), with the
worst S4 slack rising from 55.69 to 65.15 ps. The cause was traced at
s5_entry[5]: the whole loss lies in one arc, A1 to Y of the AO32x1 _082191_,
40.44 ps before and 49.78 ps after, with the same input slew (61.69 ps) and
the same load (0.59 fF, the same parasitics in both files). The cell's A2
and A3 pins share one net, and the router's timer times inputs that carry
one signal as switching together; its delay report adds 8.9 to 9.3 ps for
that on the ECO database and nothing on layout-7. With that timing turned
off, s5_entry[5] reads 181.69 ps before and 181.72 ps after, and the whole
set 49 endpoints losing at most 0.26 ps. Sign-off's timer times a gate's
inputs one by one, and its tables give s5_entry[5] 181.76 ps on the ECO
database. Why the router's timer applies the adjustment in one database and
not the other was not found. make eco-s4 now reads sign-off's own tables,
and the router's timer is no longer used for the figure.

The target, that no S4 endpoint loses setup slack against layout-7, is
missed, by at most 0.26 ps at SS on 45 endpoints. No losing path runs
through a new cell: the worst three start at lk_dist registers, and the
lane gate adds a cell after lk_hit, whose paths into S5 are not the worst of
their endpoints. Their wires are unchanged; the nets beside them are not.
On the paths to s5_window[1] and s5_valid[1], three nets gained extracted
capacitance, the last by 0.027 fF (0.668 to 0.696 fF on _032405_, whose
wires are the same in both DEF files), and new ECO cells (eco_kind_tap_27,
eco_kind_tap_32) stand 0.8 to 3 um from its pins. Across the whole design
the ECO database's sign-off SPEF gives 9,685 of layout-7's 81,645 nets
another capacitance, 1,976 of them by more than 0.01 fF. With the router's
extraction the worst path to s5_window[1] shows the same: its last net
gained 0.02 fF of coupling from a new wire routed beside it, its slew at the
pin rose from 25.7 to 26.0 ps and the setup time with it, and the launch
clock of lk_dist arrives 0.01 ps later through tree nets whose neighbours
changed.

make eco-s4-cause (commit f45e50d, run in the same clean clone on the
sign-off databases and parasitics of signoff-10 and signoff-11) times the
worst path to each of the 45 losing endpoints at SS in OpenROAD's own timer,
set up as sign-off sets up its timing step. Its slacks equal sign-off's
tables (s5_window[1]: 474.245 to 473.987 ps). It lays each point's change
to the net that the point drives, the setup time's to the net at the D pin,
and names the new cells within 1 um and the new wires within 0.2 um of each
net that carries a share (s4_cause.txt):

.. code-block:: text

   s4 cause: u_predict.u_aligner.s5_window[1]$_DFF_P_ loses 0.258 ps (474.245 to 473.987 ps): _032405_ -0.242 ps beside patch (eco_net_33 0.00 um, _011573_ 0.02 um); ...
   s4 cause: u_predict.u_aligner.s5_valid[1]$_SDFF_PP0_ loses 0.249 ps (443.441 to 443.192 ps): _032405_ -0.153 ps beside patch (eco_net_33 0.00 um, _011573_ 0.02 um); _044489_ -0.079 ps beside patch (eco_net_33 0.16 um, eco_kind_tap_32 0.77 um); ...
   s4 cause: u_predict.u_aligner.s5_bypass[28]$_DFF_P_ loses 0.137 ps (256.633 to 256.496 ps): _026422_ -0.105 ps beside spare (spare_g33_tielo 0.00 um, eco_net_78 0.00 um); _026423_ -0.059 ps beside spare (spare_g33_nor2_2 0.00 um, spare_g33_inv_4 0.05 um); ...
   s4 cause: largest share beside none: 8 endpoints, losing up to 0.027 ps
   s4 cause: largest share beside patch: 22 endpoints, losing up to 0.258 ps
   s4 cause: largest share beside patch+rerouted+spare: 1 endpoints, losing up to 0.005 ps
   s4 cause: largest share beside patch+spare: 10 endpoints, losing up to 0.002 ps
   s4 cause: largest share beside spare: 4 endpoints, losing up to 0.137 ps

The worst two endpoints lose their slack beside the patch. _032405_, which
carries 0.242 ps of s5_window[1]'s loss, runs on the track next to
eco_net_33, the new net from the lk_kind tap eco_kind_tap_32 to the scan
input of s4_limit[1][1] and to the lane's inverter, and next to _011573_,
lk_kind[2]'s output, whose pins the patch changed. In all, 22 endpoints lose
most beside the patch's cells and wires, some of them through clock-tree
nets that run beside eco_net_25 and eco_net_40, the new lk_kind inputs of two
lane gates; 4 beside spare group 33 and its tie net, which stand among the
aligner's cells (s5_bypass[28] and [47], 0.137 and 0.114 ps); 11 at most
0.005 ps beside a mix; and 8, up to 0.027 ps, beside no new object within
those distances. A spare grid kept out of the aligner would therefore leave
the worst loss as it is: the patch's own cells and wires stand among the S4
nets, where the plan puts the lane gate and the lk_kind taps. Whether
routing the patch's new nets a track away from the S4 nets would reach zero
was not tried.

Spare cells
-----------

65 groups of 12 cells, 780 in all (1.0% of layout-7's 78,320 standard
cells): two NAND2x1, two NOR2x1, INVx1, BUFx2, AOI22x1, OAI22x1, XOR2x1,
AO22x1, one SDFHx1 and one TIELOx1 each, all LVT. The grid is 25 um over the
core with a second row at 12.5 um in the band between the macro rows and in
the strip above the north row. Every standard cell lies within 17.9 um of a
group (eco_spares.rpt). runs/spare-groups.csv lists each group's place and
doc/images/spares.png shows them; both come from make eco-image on this
database. Every input and the flop's clock, data and scan pins are on the
group's tie cell, so the spare flops are registers on no clock net and no
chain.

eco/spares.sdc disables the timing arcs of the spare cells by query (every
instance named spare_*), with the reason as its comment, so that timing
shows them neither as unclocked registers nor as unconstrained endpoints.
make check names the spare flops, whose pins must be tied, and both the chain
check and the pattern generator name them as spares: the pattern report
counts 780 spare cells, 65 of them flops, and 5,200 faults on them, which
test coverage leaves out.

Sign-off of both databases
--------------------------

Both runs were made in a clean clone, whose build folder make gds and make
eco-layout filled from empty at commit 3832ef6; no stage was redone later. signoff-10 is make signoff at
commit 719af50, signoff-11 the ECO configuration's run with --record in the
same clone, alone on the machine.

.. code-block:: text

   signoff-10  SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-10  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff-11  PASS  frozen       7 of 7 items passed, 540 s
   signoff-11  PASS  equiv        6 of 6 items passed, 653 s
   signoff-11  PASS  parasitics   3 of 3 items passed, 1268 s
   signoff-11  PASS  slack        87 of 87 items passed, 1278 s
   signoff-11  PASS  rtl          6 of 6 items passed, 1347 s
   signoff-11  PASS  exceptions   3 of 3 items passed, 4785 s
   signoff-11  PASS  clocks       32 of 32 items passed, 4786 s
   signoff-11  PASS  constrained  33 of 33 items passed, 4787 s
   signoff-11  PASS  goals        6 of 6 items passed, 0 s
   signoff-11  SIGNOFF PASS fersmite_vp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff-11's figures equal signoff-9's wherever both have them. It adds
16 exceptions (15 on layout-7, the spare cells' disabled arcs being the
16th), 99,616 timed endpoints (99,584) and 5,102 excepted ones (5,088), clock
latency 286 ps, skew 37 ps and clock pin slew 27 ps. The exceptions check
passed with eco/spares.sdc, so the spare cells are excluded by query as
planned. runs/signoff.csv holds these 17 figures under fersmite_vp_eco, beside
layout-7's rows, which signoff-10 matched.

The own checks on the ECO netlist passed in signoff-10 (floorplan and scan
check, scan shift, capture through the 20 bypass registers, reset, MBIST
with both stuck bits, SLVT 17.03%) but for the clock and latency checks,
which need the ECO run's parasitics and report. Those two were run after
signoff-11 and passed:

.. code-block:: text

   check: 65 spare flops on no chain, their pins tied
   check: chain lengths 758 758 757 757 758 757 757 758 757 757 757 758 758 757 758 757 63
   scan: every chain shifts
   func SS core_clk: insertion max 328.6 mean 307.5 min 293.4 ps, skew 35.1 ps, worst slew 86.7 ps at clkbuf_3_1_0_core_clk/A
   SLVT        13478  17.03%
   FIGURE latency_cycles 6.0

The release run, `signoff run signoff/fersmite_vp_eco.toml --release`
(release-5, at commit d1b1a08 in the same clone, alone on the machine), ended
SIGNOFF PASS with 30 checks passed, the record compared with
runs/signoff.csv among them (runs: Fifth release run).

Production test on the ECO netlist
----------------------------------

make signoff (signoff-10) ran make production-test on
build/fersmite_vp_eco/eco.v beside the sign-off command. The generator took 1,714 s with 8 threads.

.. code-block:: text

   faults total 698464
   faults collapsed 511986
   fault_coverage forced 91.09
   test_coverage forced 98.61
   test_coverage_blocked_counted forced 97.84
   patterns forced 5550
   fault_coverage held 88.67
   test_coverage held 98.57
   test_coverage_blocked_counted held 95.24
   patterns held 5423
   patterns: patterns_forced parallel PASS, 5550 patterns, 68387100 bits compared (777000 output, 67610100 flop, 0 shifted out) in 793 s, 3 runs
   patterns: patterns_held parallel PASS, 5423 patterns, 66062986 bits compared (0 output, 66062986 flop, 0 shifted out) in 796 s, 3 runs
   patterns: patterns_forced serial PASS, 16 patterns, 197152 bits compared (2240 output, 0 flop, 194912 shifted out) in 9 s, 1 runs
   pattern faults: 20 faulty copies, 40 of 40 parallel runs failed as they must, 1 of 1 serial runs failed as they must
   mbist classes: 77 classes, 154 runs, 134 detected, 20 not detected, 0 failures
   production test PASS

Test coverage with the ports forced is 98.61% as now defined (Fersmite-VP
plan, Scan), and 97.84% with the blocked faults counted against it, the way
release 1.2 counted. The same classes give 98.61% and 97.84% on layout-7's
netlist (commit 1b8a428), so the ECO changes neither figure at two decimals.
The 5,660 ATPG-untestable faults are 5,484 at the macro inputs, 120 on clock
nets that reach only the macros and 56 at the reset synchronizers; a macro
model in the generator, or a second capture cycle through the
synchronizers, would test them.

What failed on the way
----------------------

- eco-1 (commit 340af3d): sign-off's equiv and rtl failed
  on 10 registers of lane 1. Chain 12 ended through a functional inverter,
  and the stitch of store_disable moved that inverter's input, so lane 1's
  counter select lost its driver. The stage now stitches where the path to
  the scan output stops being shared (commit fc6024b).
- eco-2 (commit fc6024b): sign-off's parasitics check
  failed on 12 nets at every corner, all on pins of the three new CTRL
  registers. Their names had bare brackets, and sign-off read the extracted
  parasitics of their pins as bus bits. A second reroute of the first
  round's nets, tried first on a scratch build, left the same 12 nets failing.
  The stage now names them in the escaped form that synthesis's registers
  have, and the parasitics check passes (eco-3).
- The first ECO configuration mutant run left the lane-1 bit of
  `~(lk_kind & {LANES{store_disable}})` stuck at 1 alive, because the new
  test gave lanes 1 and 3 load producers only. The test now rotates the four
  producer roles over the lanes, and the mutant is caught by
  +test=store_disable.
- signoff-9, `signoff run signoff/fersmite_vp_eco.toml --record -j 8` at
  commit 140b06d, shared the machine with the production test, the bump
  alignments, the views and a CI run. It ended SIGNOFF FAIL with 25 checks
  passed: the capture mode's timing audit at SS ran past its 60-minute
  time-out, so clocks, sdc, constrained and exceptions stopped without a
  verdict. The func and mbist audits had taken 58 and 54 minutes. Both
  configurations now set patience = 3, which triples each time-out, and
  signoff-11 ran them again. The 13 figures that signoff-9 wrote to
  runs/signoff.csv were not kept, and signoff-11 recorded the configuration
  in full.
- signoff-10, make signoff at commit 719af50 with ECO_SIGNOFF_FLAGS set to
  "--release --record", signed layout-7 off and passed the production test,
  but the command refused the ECO configuration's run: "CI and releases
  compare figures with the record; write it in a run of your own". The own
  checks that followed failed at check-latency, which found no ECO report,
  and the clock check had read the placement estimate in place of the
  missing ECO parasitics without failing. That check now stops on a missing
  parasitics file. signoff-11 was then run alone with --record, and the own
  checks again after it.
- The stuck-at generator stopped on this machine because python3 had no
  matplotlib, which the unit table's script loaded at the top; the drawing
  library is now loaded only to draw.
- The project's own equivalence run (make eco-equivalence, tools/README.rst)
  did not decide on eco-2's netlist, with or without the spare cells. On
  eco-3's netlist it proves the ECO netlist equal to the patched RTL in
  about a minute, and CI now runs it after the ECO stage.
