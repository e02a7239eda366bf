In-group bypass disable, made in metal only on release 1.3
==========================================================

Release 1.4 adds CTRL bit 3, bypass_disable, to release 1.3 without a new
cell. The change is a second patch, eco/bypass_disable.patch, which make
applies after the first to a copy of rtl/, model/ and tb/ in
build/fersmite_vp_metal/src, and one scripted stage, eco/metal.tcl, which
rewires spare cells of the release 1.3 database into the metal-only database
(metal.odb, metal.def, metal.v, metal.spef and metal.gds). The function and
the approach are in Fersmite-VP plan, "In-group bypass disable, made in metal
only"; the review's cases are in Fersmite-VP design review, "Review of the
metal-only change on release 1.3". This record gives the runs.

Every figure below comes from the metal-only database that make metal-layout
built at commit 4a43e92 (run metal-4) on the release 1.3 database (ECO DEF
c32904af...), unless it names another run. The same make at commits 4296188
and 2f86dea, after the patch's testbench part changed, gave the same
metal.def (md5 02154723...) and the same synthesized netlist, and so did
make in a fresh clone of commit 2357931 with an empty build folder, which
also rebuilt layout-7 (final DEF d6435e43...) and the release 1.3 database
(ECO DEF c32904af...) byte for byte. The sign-off figures are those of
signoff-15, the whole sign-off of the metal-only configuration with --record
in that clone, and release 1.3's are those of signoff-11.

The patch in spare cells
------------------------

The twice-patched RTL, synthesized with the frozen script, has six registers
more than release 1.3 (62,521 cells against 62,127 in synthesis). The stage
made each of them a spare flop and built their logic from spare gates
(metal_changes.rpt):

.. list-table::
   :header-rows: 1

   * - Register or function
     - Spare cells (group)
   * - u_apb.ctrl_word[8], from apb_pwdata[3] on a CTRL write and from the
       copy on a resend
     - flop (01); INVx1 for its true value (01), AOI22x1 for hold and resend
       (01), BUFx2 as the input buffer of apb_pwdata[3] (45), NAND2x1 for the
       write term (01), OAI22x1 with the APB reset (01)
   * - u_apb.ctrl_copy[8], taking the word on the acknowledge
     - flop (00); INVx1 (00), AOI22x1 (00), NOR2x1 with the reset (00)
   * - the CTRL read of bit 3 onto apb_prdata[3]
     - NOR2x1 of the copy's QN and the reset (00), AO22x1 that ORs the read
       select onto the bit's next state (00)
   * - u_control.ctrl_copy[8], the core copy
     - flop (05); INVx1 (05), AO22x1 of load and hold (05)
   * - u_control.bypass_delay[0] to [2]
     - flops (10, 21, 32); INVx1 into the second and third (10, 21)
   * - bypass_disable for the four lanes
     - INVx1 (32)
   * - the gate of each lane on s6_valid's QN, ahead of its functional load
     - AO22x1 (33, 32, 27 and 37 for lanes 0 to 3)

That is 25 cells, 6 flops and 19 gates, in 10 of the 65 groups. 755 spare
cells stay tied (59 flops, 631 gates and the 65 tie cells), and 55 groups are
whole (runs/metal-spare-groups.csv, doc/images/metal_spares.png). The six
flops joined these clock leaf nets and chain steps (metal.log):

.. code-block:: text

   metal: clock spare_g01_flop on clknet_leaf_3_apb_clk, 8.0 um from its driver, sink slew 18.3 ps
   metal: clock spare_g00_flop on clknet_leaf_4_apb_clk, 4.6 um from its driver, sink slew 16.2 ps
   metal: clock spare_g05_flop on clknet_leaf_131_core_clk, 4.2 um from its driver, sink slew 26.4 ps
   metal: clock spare_g10_flop on clknet_leaf_149_core_clk, 1.5 um from its driver, sink slew 25.7 ps
   metal: clock spare_g21_flop on clknet_leaf_247_core_clk, 9.2 um from its driver, sink slew 25.7 ps
   metal: clock spare_g32_flop on clknet_leaf_638_core_clk, 5.6 um from its driver, sink slew 29.6 ps

Chains 0, 1, 3 and 13 grew by one flop and chain 16 by two (make
metal-check): 759 flops on chains 0 and 1, 758 or 757 on the other core_clk
chains, and 65 on chain 16.

Goals against the command's figures
-----------------------------------

The goals were committed at be7831d, before the stage's first run, and were
not changed after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - signoff-15
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0 each
     - 0 each
   * - nets_rerouted
     - at most 264
     - 78

The 78 are 25 new nets, 47 nets whose pins changed (the bound allowed 62)
and 6 nets that the router moved without being asked, all within 10 um of a
rewired cell (metal_rerouted.rpt):

.. code-block:: text

   eco rerouted: 36 rewired cells, 25 new nets, 47 nets with changed pins, 6 nets with the same pins and other wires
   eco rerouted: same pins, other wires, changed wire within 2 um of a rewired cell: 1
   eco rerouted: same pins, other wires, changed wire 2 to 5 um of a rewired cell: 1
   eco rerouted: same pins, other wires, changed wire 5 to 10 um of a rewired cell: 4
   eco rerouted: farthest net4903 7.2 um

The 36 rewired cells are the 25 spares in use, the six flops after which a
used flop was stitched, apb_prdata[3] and the four lanes' functional loads
of s6_valid. Release 1.3 moved 264 nets for 130 asked for; here the router
moved 6 for 72, since no cell was placed.

The frozen check passed all twelve items: ports, pins, pin order, outline,
placement, base layers (the same cells in the same places, fill included),
the clock tree with the six used flops listed as new sinks, and the layers
M8, M9, V7 and V8 unchanged.

Timing
------

The stage's own timing, with the router's extraction, read +27.0 ps setup
and +13.8 ps hold before and after, so no repair was needed and none was run.
The new paths, timed by make metal-paths as sign-off times them with
signoff-15's parasitics, in ps (signoff-14's gave the same figures):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - core copy to bypass_delay[0]
     - +717.7
     - +61.0
     - +792.4
     - +26.0
   * - bypass_delay[0] to [1]
     - +653.4
     - +86.4
     - +753.4
     - +48.4
   * - bypass_delay[1] to [2]
     - +626.4
     - +98.0
     - +740.9
     - +51.9
   * - bypass_delay[2] through the lane 0 gate
     - +402.2
     - +254.3
     - +622.2
     - +116.4
   * - bypass_delay[2] through the lane 1 gate
     - +404.1
     - +259.0
     - +619.5
     - +118.9
   * - bypass_delay[2] through the lane 2 gate
     - +394.2
     - +273.6
     - +616.3
     - +123.3
   * - bypass_delay[2] through the lane 3 gate
     - +308.4
     - +352.5
     - +565.2
     - +162.4

The twelve new chain steps, in the shift mode, have at least +42.5 ps of hold
at SS and +16.3 ps at FF (spare_g10_flop into
u_train.u_update.tq_wr_data_dist[462]), and over 9.8 ns of setup.

Sign-off's figures on the metal-only database (signoff-15) beside release
1.3's on the ECO database (signoff-11):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11, release 1.3
     - signoff-15, metal-only
   * - setup slack at SS: func, mbist, shift and capture
     - +42.3, +45.6, +590 and +590 ps
     - +42.3, +45.6, +590 and +590 ps
   * - hold slack at FF, TT and SS, every mode
     - +13.2, +19.6 and +32.2 ps
     - +13.2, +19.6 and +32.2 ps
   * - mean clock arrival of core_clk at SS, skew, clock pin slew at TT
     - 286, 37 and 27 ps
     - 286, 38 (37.5) and 27 ps
   * - timed endpoints, excepted endpoints
     - 99,616 and 5,102
     - 99,664 and 5,116
   * - wire length
     - 874,308 um
     - 875,078 um
   * - standard-cell area, placed cells
     - 11,707 um2, 79,133
     - 11,707 um2, 79,133
   * - power on the workload at SS, of it in the macros
     - 95.2 and 63.1 mW
     - 95.2 and 63.1 mW
   * - static drop at virus power, VDD and VSS
     - 0.93% and 1.09%
     - 0.93% and 1.09%
   * - router and deck DRC violations
     - 0 and 0
     - 0 and 0
   * - lines, branches, mutants (all and control)
     - 99.3%, 98.1%, 28 of 30 and 20 of 20
     - 99.3%, 98.1%, 28 of 30 and 20 of 20

The worst setup and hold slacks equal release 1.3's to 0.01 ps (setup
42.343 against 42.338 ps, hold 13.248 ps in both); the paths behind them
were not compared by name. No path of the change comes within 260 ps of the
worst setup slack or within 3 ps of the worst hold slack (the table of the
change's own paths above). The timed and excepted endpoints grow by 48 and
14 with the six used flops; which pins make up these counts was not
listed.

signoff-15 ended SIGNOFF PASS with 29 checks passed and antenna, rebuilt,
levels, faults and record not applicable, since the run wrote the record.
Excerpts of its verdicts:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 526 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  slack        87 of 87 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 3242 s
   PASS  ir           2 of 2 items passed, 3644 s
   PASS  crossings    11 of 11 items passed, 347 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fersmite_vp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff-16, make signoff in a fresh clone of commit 2bc9022 (the record
commit) with an empty build folder, built the three databases again with the
same DEF content and ran the three configurations one after the other, the
metal-only one under the release bars, with the production test beside them
and the own checks after them. The verdicts and the release run's figures:

.. code-block:: text

   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fersmite_vp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   production test PASS
   make signoff exit 0

The metal-only run's setup and hold slack, power and drop equal signoff-15's
(42.343 ps, 13.248 ps, 95.23 mW and 1.09%), and so do the production test's
coverage, pattern counts and MBIST classes.

Sign-off's random draw of 30 mutants held no mutant of the lane gate's new
condition. make check-bypass-disable-timing therefore also plants three by
hand in copies of the twice-patched source, the window flag left out, the
window flag inverted and the bit ignored, and the bypass_disable test fails
on each (2000, 2000 and 1553 errors), as it does on the bit taken a cycle
early (7 errors) or late (8 errors).

Drop at other bump alignments
-----------------------------

make metal-alignments (run align-2, commit 2357931) ran sign-off's power
and drop checks on the metal-only database with the bumps of the three
other alignments of Fersmite-VP integration notes, Power. Each rail's drop
equals the ECO database's to 0.01%, at 95.2 mW:

.. code-block:: text

   alignment x25-y25-VDD VDD 2.30% (14.5 mV) at clkbuf_5_3__f_core_clk (11.61, 8.37); 2.88% at 1.25 times the power
   alignment x25-y25-VDD VSS 2.51% (15.8 mV) at _071965_ (4.374, 126.36); 3.14% at 1.25 times the power
   alignment x45-y05-VSS VDD 3.99% (25.2 mV) at clkbuf_leaf_85_core_clk (12.636, 112.05); 4.99% at 1.25 times the power
   alignment x45-y05-VSS VSS 2.70% (17 mV) at u_tables.g_dist[8].u_bank.u_macro (6.625, 35.904); 3.37% at 1.25 times the power
   alignment x45-y45-VDD VDD 3.85% (24.3 mV) at u_tables.g_dist[8].u_bank.u_macro (6.625, 36.288); 4.82% at 1.25 times the power
   alignment x45-y45-VDD VSS 2.83% (17.9 mV) at _071965_ (4.374, 126.36); 3.54% at 1.25 times the power

As in release 1.3, only the rule's alignment meets the drop limit.

Equivalence
-----------

Sign-off's equiv (against the twice-patched RTL's synthesis) and rtl (against
the twice-patched RTL) passed in signoff-14 and signoff-15. make metal-equivalence first ran
on metal.v as written and ended undecided after 17 minutes, with no relation
found between the registers, since the six used flops keep their spare names
and the proof pairs registers through the synthesis stages by name. It now
proves a copy of the netlist in which scripts/register_names.py gives the six
flops the names of the registers that they hold, taken from the stage's list
and the synthesized netlist: EQUIVALENT in about 3 minutes, with the
certificate accepted by the tool's checker.

What failed on the way
----------------------

- metal-1 (commit be7831d) stopped at the first used flop: release 1.3 left
  every spare cell dont_touch, and the database refuses a connection to it.
  The stage now clears dont_touch on each spare that it takes.
- metal-2 found two loads on lane 2's s6_valid QN, its functional load and a
  hold buffer that feeds only the next flop's scan input, and would have put
  the scan path behind the lane gate. A load that leads only to scan inputs
  now stays on the register. The same run stopped on clknet_leaf_44_core_clk,
  the nearest leaf to the lanes, which clocks no chain step. A leaf now
  qualifies only if it holds a chain step.
- metal-3 routed clean but reported no slack at the used flops' D pins:
  eco/spares_tied.sdc, sourced when every spare was still tied, had disabled
  the cells that the stage then used. The stage now makes the selection again
  after the edits, and metal-4 reports every new path.
- The floorplan and scan check's first version failed two functional flops of
  the event counters whose D pins are tied (constant registers that synthesis
  keeps). A clocked flop may have its data pin tied; only its scan pins must
  be wired.
- The pattern generator's own check builds a netlist with a spare group
  added, and named it spare_g00, the name of a group now in use, so the
  copy's group replaced the used flop and left metal_net_2 without a driver.
  The case's groups are now numbered after the netlist's own.
- signoff-13, the first whole run, failed the design check: the bench had 13
  runs and sign-off allows twelve. The store_disable and bypass_disable runs
  of the metal-only configuration are now one run, ctrl_disable, which runs
  both tests one after the other; the two tests stay as runs of their own for
  the timing checks. The run was stopped after that, and signoff-14 repeated
  everything with --record at commit 2f86dea. It had passed 24 checks, the
  slack, drop, frozen, bench, coverage, mutants and netlist simulation among
  them, when the machine stopped during the timing audits, so its goals and
  record were never judged, its record was not written, and its build folder
  was lost. signoff-15 repeated it in a fresh clone of commit 2357931, with
  the databases built again from empty.

Not checked
-----------

- make metal-paths times only the change's own paths; every other path is
  judged by sign-off's slack check.
- The test's weaknesses, as written down with it: a bypass_disable change on
  its own is checked only for the order of old and new words, since a cycle
  early or late shows only when another bit changes in the same write; after
  an APB reset alone only the read-back and the absence of lookups can be
  checked; a write cut off by a core reset before the acknowledge is not
  tested for bit 3.
