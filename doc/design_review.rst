Fersmite-VP design review
=========================

The plan of Fersmite-VP was reviewed twice against its requirements, its
power plan once more when the bump array and the macro power changed, and
each change after release 1.2 before it was built. Each
fault is given with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
+test argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A distance of 0 (no producer) predicts a load from itself.
     - serious
     - Predictions need a distance of at least 1, and the in-group bypass
       only 1 <= d <= rank. A distance-0 record leaves the entry unconfirmed
       with its counter cleared.
     - +test=faults: loads trained with distance 0, then looked up,
       get no prediction
   * - 2
     - A reset cannot clear the window's valid bits behind their clock gates.
     - serious
     - The valid bits are on the ungated clock, and a valid entry is a
       prediction condition.
     - +test=faults: a core reset alone, then a lookup that reaches a slot
       written before the reset gets no prediction. The four-state reset
       check on the netlist.
   * - 3
     - Lookups always win their banks, so training starves and counters never
       rise.
     - serious
     - The banks are interleaved on the low PC bits. Training reads share a lookup's
       read of the same word, unchanged words are not written, an access that
       has waited 16 cycles takes its bank, and a record updates both its
       words or neither.
     - +test=coldstart: a one-group loop from a cold start reaches four
       predictions a cycle; +test=workload with its warm-up
   * - 4
     - The control word lives in two reset domains and its copies disagree.
     - serious
     - A control write completes on the core side's acknowledge, accesses
       to core-side registers complete with PSLVERR while the core side is in
       reset, and the whole word is sent again after core initialization and
       after every APB reset.
     - +test=core_reset, +test=apb_reset, +test=reset_sweep: readback and
       behaviour after each reset, and a write during the other side's reset
   * - 5
     - The window region is too small for the window at the planned density.
     - serious
     - The SRAM block stands flush against the west edge, its neighbouring
       logic moves into the band between the macro rows, and the window
       region is sized from the window's synthesized area.
     - trial placement: region density from the floorplan check, layout
       picture
   * - 6
     - S2 had no budget, and the macro hold buffers would land on it.
     - serious
     - The row hashes move ahead of the S1 flops, S2 has a budget of about
       770 ps, and macro hold is repaired on the BIST and training branches
       only.
     - trial placement: worst S2 path at the slow corner (-11.9 ps, record
       First layout); hold met at the fast corner after the tree. Where the
       hold repair put its buffers on the macro inputs has not been audited.
   * - 7
     - The macro rows, not only the window, are an IR hot spot (about
       6 W/mm2 at 1.25 times the virus power).
     - serious
     - The grid is far stronger than the stock grid, with M5 straps densest
       over the macro rows and the window. An IR estimate on the placed design
       sizes it before routing, and the bump array is centred on the die.
     - placed-design IR estimate, then the first full-power IR run with the
       activity of +test=workload and its hot-spot list. The case held: the
       macro rows are the worst spot on both rails, and the drop (3.82% VDD,
       3.86% VSS) is still over the limit (record Static IR drop and hot
       spots).
   * - 8
     - Setting D to come near 76,000 cells would add logic to reach a size.
     - rejected
     - D is the sizing parameter of the requirements, within its accepted
       range. A deeper window is a longer reach, so D stays as planned and
       the floorplan is resized with it.
     - first synthesis: cell count and chosen D in Fersmite-VP plan, Sizing
       of D
   * - 9
     - A core sized on the area before the scan swap misses 63% at placement.
     - minor
     - Starting utilization is counted after the scan swap.
     - floorplan check in CI
   * - 10
     - Scan chains of two clock domains cannot be balanced to within 10%.
     - minor
     - Only the 16 core_clk chains are balanced. Chain 16 takes the length of
       its domain.
     - chain check in CI, scan shift simulation
   * - 11
     - Counter clears that are dropped defeat the confirmed bit.
     - minor
     - Covered by fix 3, since a record updates both words or neither.
     - +test=faults: a producer distance alternating in pairs under
       full lookup load
   * - 12
     - A group with more than six memory ops shifts the distances of later
       loads.
     - minor
     - Distances count recorded memory ops only, in the predictor and in the
       training source.
     - +test=faults: a group of eight memory ops followed by a trained load

The skew plan of 40 ps, with 256 gated branches and 20 macro clock pins, was
noted as a risk and not as a fault. The macros hang on the register tree and
the window's gates are balanced as one level. The first clock tree shows
whether the plan holds.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Window entries stay valid after their producer is flushed or retired,
       so loads are renamed onto reused registers. Flush case: a right-path
       load names the wrong-path load of ROB 139. Retirement case: the ROB
       index repeats after 512.
     - serious
     - Fixed. Window entries are retired by ROB index when rename hands the
       index out again, and a producer must be older than the load by ROB
       age (Fersmite-VP interface, Window entry retirement and Predictions).
     - +test=flush: both cases; +test=random and +test=random_mixed
   * - 2
     - A mispredicted load can be predicted wrongly again after every flush,
       without end, when training is disabled or its records are dropped.
     - serious
     - Fixed. The flush's ROB index is held, and the load that carries it
       again gets no prediction (Fersmite-VP interface, Flush retry).
     - +test=flush
   * - 3
     - A core reset during a counter read returns corrupt data without an
       error, because the snapshot register is cleared while apb_clk samples
       it.
     - serious
     - Fixed. The snapshot register is outside the core reset.
     - +test=reset_sweep: a core reset in each cycle of a counter read
   * - 4
     - The logic on both sides of the SRAMs is tested by neither scan nor
       MBIST. ce_in is held low in scan_mode, and none of the 872 macro input
       pins is observed, nor any of the 672 read-data bits controlled.
     - serious
     - Fixed. Each SRAM wrapper has a scan bypass register that observes the
       macro's inputs and drives its read data in scan_mode.
     - +test=scan: the macros are never written in scan_mode; the scan shift
       check through every chain on the netlist; the scan capture check on the
       routed netlist, which compares all 20 bypass registers with the fold of
       their macro's inputs after one capture cycle
   * - 5
     - The confidence banks cannot carry the training traffic of the power
       virus (9 accesses a cycle on four single-port banks).
     - serious
     - Fixed. Records that share a confidence word share one
       read-modify-write, and the virus's training records use the confidence
       banks that lookups leave free, in rotation.
     - +test=workload: four predictions a cycle with every training lane
       busy and no record dropped; +test=random_mixed

Review of the power plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The analysis added 2.5 mW to each macro on top of its Liberty power,
       which already charges 1.345 pJ to every clock edge (3.0 mW at 893 ps,
       3.1 mW with the other pins). Each macro was charged about 5.7 mW, 113 mW
       of a 146 mW virus, more than twice the requirement's 2.5 mW.
     - serious
     - Nothing is added. The Liberty's 3.1 mW, above the requirement, stands
       for each macro. The macro clocks stay ungated, and a change that gates
       them must add the difference back.
     - The drop check on the final layout, with each macro at its Liberty
       power (63 mW for the 20)
   * - 2
     - The bump array at 25 + 50i um either side of the centre lines is this
       die's worst kind of alignment: eight bumps, four a rail, with the west
       macro corners 60 to 80 um from their rail's nearest bump.
     - serious
     - One VSS bump on the die's centre and a bump on every site whose 20 um
       pad lies wholly on the die: 15 bumps, 8 VDD and 7 VSS, with VDD at the
       corners.
     - The drop check on the final layout with the new feed points; the hot
       spots before and after (Fersmite-VP plan, Power grid and bumps)
   * - 3
     - The alignment holds only while every instance is centred on a VSS site.
       At other offsets the block sees eight bumps and up to about 90 um to a
       rail's nearest bump.
     - serious
     - The alignment is an integration rule with its polarity. The
       integration notes give the drop at the first plan's alignment and at
       the worst alignment in both polarities, from runs with only the feed
       points moved.
     - make ir-alignments to find the worst alignments, and sign-off's power
       and drop checks at the three alignments (make signoff-alignments;
       Fersmite-VP integration notes, Power)
   * - 4
     - Five columns and three rows need a die of at least 220 by 120 um. A
       smaller die gives a 3 by 3 array and the failing case again.
     - minor
     - The sites are fixed on the frozen die. The floorplan check holds the
       die to 220 by 120 um, and the feed-point generator fails on fewer than
       8 VDD and 7 VSS bumps.
     - make check and make check-cases, with a copy of the placed design
       whose die is 210 um wide

The review confirmed that 3% at 1.25 times the virus power is 2.4% at the
virus power (15.1 mV), that neither wrapper gates its macro's clock, that every
pad of the new array lies on the die over three or four M9 straps of its rail,
and that the current per bump falls from about 58 mA to about 20 mA.

Review of the store-producer disable
------------------------------------

The change of release 1.3, a CTRL bit that stops predictions whose producer
is a store, made as an ECO on layout-7, was reviewed against the
requirements and the plan before any of it was built. Each finding was
checked against release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load whose stored kind is 0 but whose in-group producer is a store
       would pass a gate on lk_kind.
     - none
     - No change. S6 requires the selected producer's kind, from the window or
       from the group, to equal the stored kind, so a predicted load's
       producer kind always equals lk_kind. The interface says so.
     - The store_disable run's groups with store and load producers, from the
       window and from the group, in both kind pairings
   * - 2
     - The smallest patch at the changed registers' D pins puts the new gate at
       the S5 valid registers, behind S4's reach test, on S4's longest path,
       with every layout-7 cell locked.
     - serious
     - The gate goes on lk_hit's output net ahead of its only load, where its
       inputs are register outputs. Repair may add cells, and no S4 endpoint
       may lose setup slack against layout-7.
     - The ECO record's S4 endpoint slacks before and after, and sign-off's
       slack on the ECO configuration. The no-loss target is missed: 45 of
       168 endpoints lose up to 0.26 ps at SS, the worst beside the patch's
       own wires (make eco-s4-cause)
   * - 3
     - With the threshold sampled in cycle t+2 and store_disable in t+3, a
       write from (threshold 2, store_disable 1) to (threshold 12,
       store_disable 0) lets a store lookup with counter 5 be predicted,
       although neither word allows it.
     - minor
     - store_disable is registered once more, so both are sampled in t+2 from
       one word. The change has four new registers.
     - The store_disable run's groups on each side of a CTRL change, and
       make check-store-disable-timing, on which that run fails with
       store_disable taken a cycle early or a cycle late
   * - 4
     - Spare flops with tied clocks are unclocked registers: unconstrained
       endpoints, scan cells on no chain, and faults that no pattern reaches.
     - minor
     - Their clock, data and scan pins are tied. Timing excludes them by
       query with a reason where it reports them, and the chain checks and the
       pattern generator name them as spares.
     - sign-off's constrained and exceptions checks on the ECO
       configuration, make check and the scan check on the ECO netlist, and
       the pattern report's spare class
   * - 5
     - A new sink on a leaf net delays that leaf's flops, and hold paths ending
       there run over untouched nets, so they would not be repaired. A slew
       repair on the leaf would add a tree buffer that the frozen clock tree
       forbids.
     - minor
     - Each new sink hangs on the nearest leaf driver with slew margin, and no
       tree cell is added or resized. Any setup or hold miss on any path is
       repaired with new cells only.
     - Sign-off's slack at FF and SS on the ECO configuration, and its frozen
       check of the clock tree

The review also confirmed that CTRL bits 2 and 3 read 0 in release 1.2, so
bit 2 is free and the reset value stays 0x20, that a CTRL write completes
only after the core side's acknowledge, some cycles of both clocks later
and longer than the six-stage pipeline, that lk_hit has one load, that the
macro read path and S3 are untouched, and that about 50 spare groups, under
1% of the cells, fit the frozen die without changing its area.

Review of the metal-only change on release 1.3
----------------------------------------------

The change first planned for release 1.4 kept store training records out of
the training queue while store_disable is set. It was reviewed against the
requirements, the plan and the release 1.3 sources, dropped after the first
finding below, and replaced by an in-group bypass disable in metal only,
which was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A training record with distance 0 and kind 1 is a legal input, and
       the new word's kind is 0 when the distance is 0, so keeping store
       records out would also keep out the record that clears a confirmed
       word which mispredicts. When a load's equal producer changes from a
       load to a store, only store records could clear the old word, so with
       the bit set the load mispredicts and flushes again and again.
     - serious
     - The training change is dropped and store records train as in release
       1.3. The metal-only change is CTRL bit 3, bypass_disable, applied in
       S6, which touches no table write.
     - The bypass_disable run, and the training runs (coldstart, random,
       random_mixed, faults) passing on the twice-patched copy
   * - 2
     - Release 1.3's spare constraint disables the timing arcs of every cell
       named spare, so a spare put into use drops out of timing, and a path
       through it that misses setup or hold passes sign-off unrepaired.
     - serious
     - The metal-only stage, its configuration and the hand-off SDC disable
       only the spares whose inputs are all still on a tie cell's net,
       selected by connection. The spares in use are timed.
     - Sign-off's slack on the metal-only configuration, with the path from
       the core copy of bypass_disable through its delay registers to each
       lane gate reported at SS and FF in the metal-only record
   * - 3
     - The floorplan and scan check takes every flop named spare_g*_flop as
       a spare and requires its pins tied, so the six used flops fail it and
       are left out of the chain count.
     - minor
     - The project's checks tell a spare by its tied pins. An unclocked flop
       must be tied on every pin, and a clocked one must have its scan pins
       wired.
     - make metal-check on the metal-only database, and its copy with a used
       flop's scan input tied again, which the check fails
   * - 4
     - The qualified crossing of the CTRL word names u_apb.ctrl_word and
       u_control.ctrl_copy, so the crossing from the used spare flop of bit 8
       of the word to the used spare flop of bit 8 of the core copy is
       unlisted.
     - minor
     - The crossing entry of the metal-only configuration names both used
       flops beside the RTL's registers, with the same reason.
     - Sign-off's crossings check on the metal-only configuration
   * - 5
     - A used flop stitched at the nearest chain link, apart from the leaf
       net that clocks it, makes a chain step across two leaves with up to
       35 ps of skew, which needs hold delay that only spare cells can give.
     - minor
     - Each used flop goes between two flops of the leaf net that it joins,
       so both new chain steps share one clock net.
     - Sign-off's hold in the shift and capture modes at FF, and the scan
       shift check on the metal-only netlist

The review also confirmed that three delay registers bring the core copy of
cycle t+2 to S6 in cycle t+5, that with s6_valid set s6_window is 0 exactly
for 1 <= d <= r, that a gate on s6_valid clears every prediction field
through the final hit, that the delay registers take the reset value within
3 of the 33 core cycles of the minimum reset, that one AO22 a lane fits the
gate on the registers' inverted outputs, and that the leaf query of release
1.3 avoids the gated leaf nets of the window. For the dropped training
change it confirmed that train_enable and store_disable come from one core
copy word, that gating a lane ahead of the queue's take signal costs no
queue place and no drop count, and that four spare groups lie within about
34 um of the training inputs.

Review of the at-speed test of release 1.4
------------------------------------------

The at-speed test of release 1.5 was reviewed against the requirements, the
plan and the released metal-only database before the mode and the pattern
generator were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A class rule that took every fault as blocked when only a held port
       keeps it untested would move out of the count every fault that only
       the held resets or inputs can launch: the synchronous reset pins of
       about 12,000 registers, the slow-to-fall faults of the window's valid
       bits and the cones of 1,047 held inputs. Each 1% so moved lifts a
       90% result by about 0.9 points.
     - serious
     - A transition fault is redundant, tied, unused, spare or blocked only
       where the stuck-at run with the ports forced puts the stuck-at fault
       of the same pin and value in that class. Every other fault that the
       protocol cannot test is ATPG-untestable and counts against the 90%
       target.
     - The at-speed pattern report (make atspeed-patterns), with its classes
       beside the stuck-at classes and each cause's share of the untested
       faults
   * - 2
     - Keeping the DEF of release 1.4 byte for byte and also fixing a
       failing test-only path with spare cells cannot both hold: a fix
       restitches chains and changes the netlist, so release 1.4's stuck-at
       patterns and the unchanged configuration would no longer describe the
       hand-off.
     - serious
     - Release 1.5 adds test content and constraints only. A failing
       test-only path is masked, and a fix with spares is a later release
       with its own configuration and patterns of both kinds.
     - The netlist and DEF of make signoff's build compared with release
       1.4's, and the stuck-at production test on that netlist
   * - 3
     - An injected delay element clocked by the site's clock also acts at
       the launch edge, where a real delay fault has had the slow settle
       cycle, so the pattern fails whether or not the generator's claim is
       right. An unclocked delay element starts unknown.
     - serious
     - The injected site shows its value from before the launch pulse only
       at the capture edge, and only after a launch transition in the
       fault's direction. A pattern that the generator's fault simulation
       says does not detect the fault must still pass.
     - make check-atspeed-faults, with a passing non-detecting pattern for
       each fault
   * - 4
     - With scan_mode at 1 the reset pins drive every register through the
       synchronizers' bypass. Timed as ports at 893 ps they would fail every
       core register, and masking them all would be a blanket exception.
     - serious
     - The atspeed mode holds both reset pins inactive by case analysis,
       with the reason written, as the protocol holds them. The capture mode
       keeps timing the reset paths at 10 ns.
     - Sign-off's slack in the atspeed and capture modes at every corner
   * - 5
     - scan_en is a constant in shift, capture and atspeed, so its fall
       before the launch pulse and its rise after the capture pulse are
       timed in no mode.
     - minor
     - An own check reads the worst arrival of scan_en at every scan-enable
       and clock-gate test-enable pin at SS on sign-off's parasitics, against
       the protocol's slow settle cycle, and fails over it.
     - make check-scan-en-settling in make signoff, and its failing bad
       input
   * - 6
     - The mode table and the sign-off names listed only func, shift and
       mbist.
     - minor
     - capture and atspeed are added to both, with their clocks and case
       analysis.
     - The modes of the metal-only sign-off configuration
