Fersmite-VP integration notes
=============================

Fersmite-VP is the load value predictor that sits beside rename in every
core, one instance a core. It takes the rename group, predicts for up to four
loads a cycle which earlier in-flight load or store returns the same value,
and names that producer's register and ROB index. The load pipes return each
predicted load's value for verification, and a mismatch requests a flush.
The ports and registers are specified in Fersmite-VP interface, and the
implementation in Fersmite-VP plan.

The block holds no ordering or recovery state of the core. A mismatch is a
request, and the core performs the flush.

Outline and pins
----------------

The block is a rectangle of 227.66 by 129.60 um (29,505 um2) with its core
of 223.34 by 125.28 um inset 2.16 um on every side. Its 20 SRAM macros stand
against the west edge. Pins are on M4 and M6 on the west edge and on M5 and M7
on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place (um)
     - Pins
   * - north
     - x 111.1 to 125.3
     - rn_pc, above the east end of the SRAM block
   * - north
     - x 127.3
     - core_clk, at the boundary of the SRAM block and the window
   * - north
     - x 145.5 to 174.8
     - rn_valid, rn_load, rn_store, rn_rob, rn_preg, pd_*
   * - south
     - x 107.8 to 195.2
     - vf_*, with mm_* at x 116.8 to 117.8
   * - west
     - y 53.1 to 75.3
     - tr_*, apb_*, apb_clk, core_rst_n, apb_rst_n, scan_en, scan_mode,
       scan_in, scan_out

The LEF abstract gives every pin's place, and VDD and VSS as pins on the
full length of the M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - core_clk
     - 893 ps (1.12 GHz)
     - the predictor, verify lanes, training and BIST
   * - apb_clk
     - 10 ns (100 MHz)
     - the APB slave

The two clocks are asynchronous. Outside scan, core_clk must run at least
five times as fast as apb_clk, so that the core side takes a control word
within one apb_clk cycle of its request. Every crossing is a four-phase
handshake or a level through a two-flop synchronizer. In scan shift both
clocks run at 100 MHz.

The clock insertion delay of core_clk is at most 380 ps, with a plan of 300 ps,
and skew is at most 60 ps. The rename and load-pipe blocks balance their own
insertion delay to the same figure, so that the port budgets below hold
between the blocks.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion, least to most
     - Mean
     - Skew
     - apb_clk insertion
   * - SS
     - 293.5 to 328.6 ps
     - 307.5 ps
     - 35.1 ps
     - 94.9 ps
   * - TT
     - 212.2 to 240.8 ps
     - 225.2 ps
     - 28.7 ps
     - 67.4 ps
   * - FF
     - 166.6 to 192.1 ps
     - 178.8 ps
     - 25.5 ps
     - 52.2 ps

These are the project's own clock check, as make signoff runs it on the
delivered metal-only database, in func mode (run clocks-1). The apb_clk
column is the mean insertion. The mbist mode gives the same figures. In the
shift and capture modes the latest core_clk sink is up to 4.9 ps later at TT
and FF, so skew is up to 5.0 ps larger, and the mean is up to 0.4 ps later.
Port budgets count from the mean arrival at the block's registers.

Resets
------

core_rst_n and apb_rst_n are active low. Each is asserted asynchronously and
released inside the block through a two-flop synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - core_rst_n
     - as in Fersmite-VP interface, Resets
     - core_clk and apb_clk
   * - apb_rst_n
     - as in Fersmite-VP interface, Resets
     - core_clk and apb_clk

No order between the resets is needed. Resets of any length above the
minimum, in any order and overlap, leave the block in the same state as the
two resets alone. What each reset clears is given in Fersmite-VP interface,
Resets.

While the core side is in reset the rename, verify and training ports accept
nothing, and pd_* and mm_* are 0. After a core reset the block writes zeros to
its tables for 256 core_clk cycles, sets STATUS.core_ready, and receives the
control word again from the APB side. Rename groups are recorded, and verify
lanes taken, from the cycle that Fersmite-VP interface, Resets, gives, during
the fill too, but no lookup or training takes place until the fill ends.

CTRL resets to 0x00000020 (threshold 2, prediction and training disabled).
Software enables the predictor by a write to CTRL once STATUS.core_ready is
set. A write completes only when the core side has taken the word, and a write
that meets a core reset completes with PSLVERR.

Release 1.3 adds CTRL bit 2, store_disable, which was read as 0 and ignored on
write before. While it is set, no load is predicted from a store producer,
and loads with load producers are predicted as before. The reset value of
CTRL is unchanged, so software that never writes bit 2 sees release 1.2's
behaviour. Store distances keep training while the bit is set. A group is
judged by the threshold and store_disable of one CTRL word (Fersmite-VP
interface, Predictions).

Release 1.4 adds CTRL bit 3, bypass_disable, which was read as 0 and ignored
on write in releases 1.2 and 1.3. While it is set, no load is predicted from
a producer in its own rename group (1 <= d <= r), and loads with window
producers are predicted as before. store_disable still applies to both. The
reset value of CTRL stays 0x00000020, so software that writes bit 3 as 0
sees release 1.3's behaviour. Distances keep training while the bit is set.
A group is judged by the threshold, store_disable and bypass_disable of one
CTRL word, the one that the core copy holds two cycles after the group is
presented (Fersmite-VP interface, Predictions).

Obligations of the core
-----------------------

The block relies on the following, and none of it is checked at its ports.

- The valid slots of a rename group carry consecutive ROB indices in slot
  order, modulo 512.
- Distances count recorded memory ops only: the first six memory ops of each
  group in slot order, including ops that the core later flushes. Further
  memory ops of a group are not counted.
- The training source counts distances in the same way, and sends a distance
  of 0 when it found no equal producer.
- The core writes a predicted load's own destination register when the load
  executes, so that a later load can name that load as its producer.
- The load pipes present each predicted load exactly once on a verify lane,
  with the load's result and the value of the producer's register.
- The core flushes from the load named by mm_flush_rob when mm_flush is
  asserted.

Every data interface is valid-only and accepts a transfer in every cycle.
Predictions appear 6 cycles after the rename group, mm_mismatch 2 cycles after
the verify lane, and mm_flush 3 cycles after it.

Port timing
-----------

Delays are counted from the mean clock arrival at the block's registers, on
the port's own clock. An input delay is the arrival after the clock edge that
the neighbour may use. An output delay is the time before the next edge that
the neighbour keeps for itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay outside the block
   * - rn_*
     - in
     - core_clk
     - 400 ps
   * - vf_*, tr_*
     - in
     - core_clk
     - 355 ps
   * - pd_*
     - out
     - core_clk
     - 445 ps
   * - mm_*
     - out
     - core_clk
     - 400 ps
   * - apb_p*
     - in and out
     - apb_clk
     - 4 ns
   * - scan_in, scan_out (shift)
     - in and out
     - core_clk, apb_clk for chain 16
     - 4 ns

The margins that the timing models leave at the block's budgets, read back
under a small top (make views), are given in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - rn_*
     - 156.4
     - 47.2
     - 302.0
     - 21.6
   * - vf_*, tr_*
     - 166.6
     - 40.1
     - 317.4
     - 19.8
   * - pd_*
     - 168.7
     - 86.5
     - 298.7
     - 40.4
   * - mm_*
     - 191.0
     - 81.6
     - 318.1
     - 41.2
   * - apb_p* in
     - 5440.0
     - 53.5
     - 5693.1
     - 21.8
   * - apb_p* out
     - 5688.1
     - 128.6
     - 5829.0
     - 63.3

Every output comes straight from a flop, and every input except rn_pc goes to
a flop with no logic ahead of it. The inputs are timed with a BUFx2 driver and
the outputs with a 10 fF load. Rename pins are on the north edge, verify and
mismatch pins on the south edge, and training, APB, resets, apb_clk and scan
pins on the west edge (Fersmite-VP plan, Floorplan).

Scan and MBIST
--------------

In functional use scan_en and scan_mode are held at 0.

For scan test scan_mode is held at 1 and scan_en is asserted during shift.
There are 17 chains, 0 to 15 on core_clk and 16 on apb_clk, shifted at
100 MHz. The scan flops have only an inverted output, so a chain inverts the
data once at each flop, and the expected pattern at scan_out follows from the
chain's length (Fersmite-VP plan, Scan). In scan_mode the reset pins drive
the block's resets directly, every SRAM is disabled, and each SRAM wrapper
returns its bypass register as read data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0, 1
     - core_clk
     - 759 flops
   * - 3, 4, 7, 11, 12, 13, 14
     - core_clk
     - 758 flops
   * - 2, 5, 6, 8, 9, 10, 15
     - core_clk
     - 757 flops
   * - 16
     - apb_clk
     - 65 flops

Chain i runs from scan_in[i] to scan_out[i]. The lengths are those of the
metal-only database of release 1.4, from make metal-check.

Release 1.3 puts its four new registers at the ends of chains: the core copy
of store_disable at the end of chain 0 and its delayed copy at the end of
chain 12, which grow from 757 to 758 flops, and bit 7 of the APB side's
ctrl_word and ctrl_copy at the end of chain 16, which grows from 61 to 63.
The longest chain stays at 758 flops, so a load still takes 758 shift cycles.

Release 1.4 puts its six registers, all spare flops, into chains between two
flops of the clock leaf net that each joins: bit 8 of the APB side's
ctrl_word and ctrl_copy into chain 16, which grows from 63 to 65 flops, and
the core copy of bypass_disable and its three delay registers into chains 0,
1, 3 and 13, one each. The longest chains, 0 and 1, have 759 flops, so a
load takes 759 shift cycles.

make patterns writes the stuck-at patterns for the final netlist as STIL,
build/patterns/patterns_forced.stil and patterns_held.stil, with the chain
test as the first pattern. The files are generated and are not kept in the
repository. Each pattern is applied as follows:

1. Hold scan_mode at 1 for the whole test.
2. With scan_en at 1, shift the load into all 17 chains at 100 MHz, both
   clocks pulsing, and shift out the previous pattern's response at the same
   time (759 cycles).
3. Set scan_en to 0 and apply the pattern's inputs. Compare the measured
   outputs once they have settled.
4. Give one capture pulse on the pattern's clock, core_clk or apb_clk. The
   other clock stays low.
5. Set scan_en to 1 and shift the response out while the next load goes in.

.. list-table::
   :header-rows: 1

   * - Pins
     - With a core wrapper (forced)
     - Without a wrapper (held)
   * - scan_mode, scan_en, scan_in, core_clk, apb_clk
     - driven by the tester
     - driven by the tester
   * - scan_out
     - compared
     - compared
   * - core_rst_n, apb_rst_n
     - set by each pattern
     - held at 1
   * - rn_*, vf_*, tr_*, apb_p* inputs
     - set by each pattern
     - held at 0
   * - pd_*, mm_*, apb_p* outputs
     - compared
     - masked

The patterns cover single stuck-at faults on the pins of the block's cells at
the shift rate. They do not cover:

- transition and other at-speed faults, which the at-speed patterns below
  cover;
- the insides of the SRAM macros and their pins, which the bypass registers
  leave unobserved, and which are left to the MBIST;
- the reset synchronizer flops, which are not scan flops, and the
  functional side of the gates that scan_mode holds (the reset bypass, the
  macro enable hold and the read-data select).

The coverage and the faults left undetected, by unit, are given in
Fersmite-VP plan, Scan.

At-speed test
~~~~~~~~~~~~~

make atspeed-patterns writes the launch-on-capture transition patterns for
the final netlist as build/patterns/patterns_atspeed.stil. The block has no
clock controller of its own, so the chip's clock controller must give the
launch and capture pulses, and the chip and tester must keep the following
protocol for every pattern:

1. Hold scan_mode at 1 and both reset pins at 1 (inactive) for the whole
   pattern.
2. With scan_en at 1, shift the load into all 17 chains at 100 MHz.
3. Set scan_en to 0 and apply the pattern's inputs. Let scan_en settle for at
   least one 100 MHz cycle (10 ns) before the launch pulse.
4. Give two pulses on the pattern's clock at its functional period: 893 ps
   apart on core_clk, or 10 ns apart on apb_clk. The other clock stays low.
   Every input holds its value through both pulses, and the outputs are not
   strobed.
5. Set scan_en to 1 and shift the response out while the next load goes in.
   The bits of the flops on the at-speed mask list are not compared.

The mask list is handed off with the patterns. The atspeed constraints time
step 4, and make check-scan-en-settling measures the settling of step 3 at the
slow corner. The two pulses must reach the block with the duty cycle and
uncertainty of the functional clock, since the atspeed mode times them with
the functional clock's budgets.

Spare cells
~~~~~~~~~~~

Release 1.3 holds 65 groups of spare cells for later metal-only changes, 780
cells in all. Each group has two NAND2x1, two NOR2x1, an INVx1, a BUFx2, an
AOI22x1, an OAI22x1, an XOR2x1, an AO22x1, one SDFHx1 flop and one TIELOx1,
all of the _ASAP7_75t_L flavour, named spare_gNN_*. Every input, and the
flop's clock, data and scan pins, is tied low by the group's TIELOx1, and the
outputs are open. The flops are on no scan chain and no clock net, so a change
that uses one must also connect its clock and, for test, its scan pins. The
groups stand on a 25 um grid over the core, with a second row at 12.5 um along
the band between the macro rows and along the strip above the north macro
row, and every standard cell lies within 20 um of a group. The place of every
group is listed in runs/spare-groups.csv and shown in
doc/images/spares.png.

Release 1.4 uses 25 of these cells in 10 groups for CTRL bit 3: the flops of
groups 00, 01, 05, 10, 21 and 32, which keep their spare names and are now on
clock leaf nets and scan chains, and 19 gates of groups 00, 01, 05, 10, 21,
27, 32, 33, 37 and 45. A cell in use has every input wired to a signal, and a
spare still unused has every input on its group's tie cell, so the two are
told apart by their connections, not by their names. 755 spare cells remain,
59 flops, 631 gates and the 65 tie cells, with 55 groups still whole.
runs/metal-spare-groups.csv lists each group's place and its cells still
free, and doc/images/metal_spares.png shows the groups and the cells in use.

MBIST runs through APB on a running core side:

1. Write CTRL with mbist_run set.
2. Poll MBIST until done is set, about 5,376 core_clk cycles later.
3. Read the fail bits, one a macro.
4. Write CTRL with mbist_run clear before a new run.

During a run no lookup or training takes place, and queued training records
are discarded. The run ends by writing zeros, so predictions start again from
empty tables.

Power
-----

The block takes VDD and VSS only from the chip's bumps, 20 um square pads in a
50 um array with VDD and VSS alternating in a checkerboard. The supply is
0.63 V at the slow corner. M8 and M9 carry power only, and the block's
signals route on M2 to M7. The chip routes no signals over the block on M8 or
M9.

Every instance must be placed with its centre on a VSS site of the array.
The block then sees 15 bumps, 8 VDD and 7 VSS, with VDD at the die's corners
and VSS on its centre, and each pad lands on three or four M9 straps of its
rail. Because the array alternates, an instance pitch that keeps the rule
is an even number of 50 um steps in x plus y.

The block's static IR limit is 3% per rail at 1.25 times the power-virus
power, 15.1 mV per rail at the virus power, counted from the bump pads. The
block is one level and uses the whole of it. Drops in the bumps and the
package above them are the chip's share.

.. list-table::
   :header-rows: 1

   * - Alignment of the block's centre
     - Bumps
     - VDD drop
     - VSS drop
     - At 1.25 times the power
   * - on a VSS site (the rule)
     - 8 VDD, 7 VSS
     - 0.93%
     - 1.09%
     - 1.16% and 1.36%
   * - first plan's array, 25 um off in x and y, VDD below left
     - 4 VDD, 4 VSS
     - 2.30%
     - 2.51%
     - 2.88% and 3.14%
   * - worst with a VSS site at the offset: 45 um in x, 5 um in y
     - 4 VDD, 4 VSS
     - 3.99%
     - 2.70%
     - 4.99% and 3.37%
   * - worst with a VDD site at the offset: 45 um in x and y
     - 4 VDD, 4 VSS
     - 3.85%
     - 2.83%
     - 4.82% and 3.54%

Every figure is sign-off's drop check on the ECO database of release 1.3,
with sign-off's power on the workload, 95.2 mW, and only the feed points
moved. The first row is the whole sign-off run signoff-11; the others are make
eco-alignments at commit f09467c, one `signoff run --only power,ir` each,
and are reported, not signed off. make metal-alignments repeated the three
on the metal-only database of release 1.4 (commit 2357931, run align-2), and
each rail's drop came out the same to 0.01%, at the same power of 95.2 mW;
the first row's figures are signoff-15's on that database too. The worst
alignments were found on
layout-5 with a vectorless estimate over offsets of 0 to 45 um in 5 um steps
in x and y, with either rail at the offset site, on the design with its
clock tree (make ir-alignments). Only the rule's alignment meets the limit:
the first plan's array misses it on VSS by 0.14% at 1.25 times the power,
and the worst alignments on VDD by up to 1.99%. The grid leaves no margin for a
bump that lies further away. M8 and M9 already carry the kit's widest strap,
2 um, at its 1 um spacing, so each rail holds a third of each layer, and
straps on M6 and M7 took the tracks that the signals needed to route. A rail
fed by four bumps instead of seven or eight therefore spreads each bump's
current over longer runs of the same straps, and the drop grows with the
distance to the nearest bump of the rail. On layout-5 the same
alignments gave 2.31% and 2.57%, 4.03% and 2.76%, and 3.89% and 2.89%.

Views
-----

make eco-views writes every view of release 1.3 into
build/fersmite_vp_eco/handoff/views from the ECO database and reads each one
back, by the same recipe as make views, which writes layout-7's into
build/fersmite_vp/views. The Liberty models and SPEF files are written
one corner a session, so that each carries its own corner's delays, and the
models are written without the input driver, which the top supplies.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back
   * - layout
     - fersmite_vp.gds
     - one top cell with the abstract's outline, a label of every pin on
       one of its shapes, and a shape on every layer of the abstract's pins
       and obstructions
   * - netlist
     - fersmite_vp.v, with fill and tap cells
     - with each SPEF in the timer
   * - constraints
     - fersmite_vp_func.sdc, fersmite_vp_shift.sdc, fersmite_vp_capture.sdc,
       fersmite_vp_mbist.sdc
     - each alone on the netlist, with every clock, port delay, exception,
       case analysis and disabled arc equal to the project's constraints of
       its mode, and the same worst setup and hold slack
   * - abstract
     - fersmite_vp.lef
     - every port bit a pin, no obstruction over a pin, three straps of the
       bump's rail under every bump site
   * - timing models
     - fersmite_vp_SS.lib, fersmite_vp_TT.lib, fersmite_vp_FF.lib
     - under a small top, against the port budgets below
   * - parasitics
     - fersmite_vp_SS.spef, fersmite_vp_TT.spef, fersmite_vp_FF.spef
     - every driver with a load annotated
   * - drop maps
     - build/signoff/fersmite_vp_eco/ir/VDD.voltage.csv, VSS.voltage.csv
       (sign-off's drop check), and doc/images/eco_ir_VDD.png, eco_ir_VSS.png
       (make eco-image)
     - not read back

The platform's extraction rules hold one model, so the three SPEF files carry
the same wires. The timing models give the same input checks as the block to
within 0.1 ps. Their output arcs read up to 16 ps worse on setup and 21 ps on
hold than the block itself, which is the clock-path credit that a model
cannot carry.

Every read-back is also run once on a bad input, and make views fails unless
the read-back fails on it with the message below. The copies are made from the
views of the same run.

.. list-table::
   :header-rows: 1

   * - View
     - Bad input
     - Failure
   * - timing model
     - SS model with 300 ps added to every pd_valid[0] arc
     - prediction out: setup margin -102.0 ps at SS
   * - abstract
     - the abstract as written, before the pins are cut out of the
       obstructions
     - 1275 pin shapes under an obstruction of their layer
   * - parasitics
     - SS file without its first net that has a load
     - 1 drivers with a load have no parasitics
   * - constraints
     - func file with the core_clk period at 1000 ps instead of 893 ps
     - func clocks: 1 changed, create_clock core_clk period 1000, and the
       file no longer times as the project's constraints
   * - constraints
     - func file without the 656 set_input_delay lines of the rn_* ports
     - func port delays: 2442 in the source constraints, 1786 in the file,
       656 missing
   * - layout
     - GDS with an M9 shape reaching 1 um past the east edge
     - GDS outline 228.664 x 129.600 um, abstract 227.664 x 129.600 um
   * - layout
     - GDS with the apb_paddr[1] label moved 3 um east
     - 1 of 1229 pins without a label on one of their shapes
   * - layout
     - GDS without M3 (30/0) in any cell
     - layers in the top cell: 1 without a shape there, M3 30/0

These figures are from make eco-views on the ECO database at commit
33074b7, in which 181 read-back checks passed and none failed, and every
bad input failed as listed. The timing models read back with setup margins
of +121.5 ps (rename in) to +211.2 ps (mismatch out) at SS, and the SS SPEF
with the netlist gives +27.00 ps setup, equal to the ECO stage's own report.

The constraints of the views are those of constraints/fersmite_vp.sdc. For
release 1.3 the spare cells' arcs are disabled by eco/spares.sdc, which the
chip's timing should read as well, or the spare flops show as unclocked
registers. From release 1.4 the views' SDC of each mode also holds
eco/spares_tied.sdc, which disables only the spares whose inputs are all
still tied, so the 25 cells in use are timed.

Open items
----------

The layout and sign-off results, with what is not yet met, are in the README
and the run records.
