Fersmite-VP plan
================

Fersmite-VP is the load value predictor of the server core. For each rename
group it looks up up to four load PCs in a distance table and a confidence
table, turns a trained distance into the position of an earlier in-flight
load or store, and names that producer's physical register and ROB index so
that rename can map the load onto it. Four verify lanes compare each predicted
load's result with its producer's value and request a flush on a mismatch. A
training queue writes distances and counters back.

The block is one flat ASAP7 level of about 62,000 synthesized cells (76,000 in
the first estimate, see Sizing of D) and 20 SRAM
macros. The predictor runs on core_clk at 893 ps (1.12 GHz) and the APB slave
on apb_clk at 10 ns, asynchronous to core_clk. What is seen at the ports and
registers is specified in Fersmite-VP interface. This document specifies the
implementation.

Units
-----

Every unit is a module of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - fv_rename_capture
     - registers the rename ports and the two row hashes of each slot (S1)
   * - fv_group_decode
     - compacts the memory ops of a group, ranks them, selects the first four
       loads onto lanes and forms each lane's tag, banks, rows and counter index
   * - fv_retry_hold
     - holds the retry index of the last flush and marks the lane whose ROB
       index equals it
   * - fv_bank_arbiter
     - decides every bank's access between lookups and training, and drives
       the macros' enable, write enable, address and write data
   * - fv_train_queue
     - holds 16 training records and offers the oldest four for issue
   * - fv_train_update
     - selects the training read data, computes the new distance and
       confidence words and holds them in the write buffers
   * - fv_table_banks
     - the 16 distance banks (fv_sram_dist) and 4 confidence banks
       (fv_sram_conf), each a wrapper around one macro
   * - fv_lookup_check
     - bank-to-lane select of the read data and every table-side prediction
       condition (S3)
   * - fv_dist_parity
     - the parity of a distance word, used by both the lookup check and the
       training update
   * - fv_alloc_pointer
     - the window's allocation pointer and the slot of each recorded op
   * - fv_window
     - the in-flight window, its write ports, clock gates and retirement
   * - fv_aligner
     - producer slot, reach test and in-group bypass decision (S4)
   * - fv_crossbar
     - the two-level read of the window, the bypass select and the final
       checks (S5, S6)
   * - fv_mbist
     - the BIST engine, for MBIST runs and for the fill after core reset
   * - fv_core_control
     - core copy of the control word and the running state
   * - fv_clock_gate, fv_reset_sync, fv_sync, fv_select_buffer
     - wrappers around the kit's clock gate, the reset synchronizer, the
       two-flop data synchronizer and the buffer that carries the BIST select

The verify lanes, the event counters with their snapshot, and the APB slave
with its side of the crossings complete the block.

Pipeline
--------

A group presented on the rename ports in cycle t gives its predictions on pd_*
in cycle t+6. Each stage ends in the registers named in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 28

   * - Stage
     - Cycle
     - Work
     - Registers at the end
   * - S1
     - t
     - row hashes of every slot's PC, one two-input XOR a bit
     - rename fields and row hashes
   * - S2
     - t+1
     - memory-op compaction and ranks, allocation pointer and op slots, load
       selection, retry check, bank arbitration with training, macro address,
       enable and write data
     - macro inputs, the group's ops and base, lane fields
   * - S3
     - t+2
     - macro read, bank-to-lane select, tag, confirmed, distance, parity,
       counter and threshold checks, window write and retirement of the group
     - lookup result (lk_hit, lk_dist, lk_kind), window entries
   * - S4
     - t+3
     - producer slot, reach test, in-group bypass decision
     - read slot of each lane, bypass select
   * - S5
     - t+4
     - crossbar level 1
     - one entry of each group of 16, for each read port
   * - S6
     - t+5
     - crossbar level 2 or in-group bypass, kind check, ROB-age check
     - pd_* (seen in cycle t+6)

The allocation pointer advances by the group's recorded-op count (0 to 6)
every cycle, modulo D. This loop closes in one cycle, so fv_alloc_pointer
forms the pointer plus every count from 0 to 6 from the registered pointer,
each already wrapped at D, and the count selects one of them. The same sums
give the slot of each rank.

The aligner computes a window load's producer slot as
(base + rank - d) mod D. A load with 1 <= d <= rank takes its producer from
its own group instead. The group's first five recorded ops are carried from
S2 to S6 for that, so the window read never depends on the cycle in which the group's
own write lands.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram7_256x34
     - 16
     - 8.93 x 42.0
     - distance table, one bank each
   * - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - confidence table, eight 4-bit counters a word

The 20 macros cover 7,405 um2. The banks, rows, tags, word layout and parity
are those of Fersmite-VP interface, Tables. The distance bank is PC bits [3:0],
so the loads of a sequential group always use different distance banks, and a
sequential group needs at most two confidence words, which lie in different
banks. The access order of a cycle is that of Fersmite-VP interface, Bank
access, and the read-modify-write rules are those of Fersmite-VP interface,
Training.

A training record issues its two reads in S2 beside the lookups.
fv_train_update selects the read data and computes the new words in the next
cycle, and each changed word waits in the write buffer of its macro until the
bank is free or the word is aged. Records for different counters of one
confidence word share one read-modify-write, so the records of one aligned
block cost one confidence read and at most one write. In the power virus the training
records are placed on the confidence banks that the lookups of the same cycle
leave free, in rotation.

The macros have one port and no write mask. Their views are typical only, with
a 218 ps read, 50 ps setup and 50 ps hold, so their timing carries a 10%
derate and every figure below that rests on them is an estimate.

Each macro sits behind a wrapper (fv_sram_dist, fv_sram_conf) that contains:

- the BIST select, which gives the macro's inputs to the BIST engine while
  bist_active is set;
- the hold of ce_in low in scan_mode;
- the scan bypass register, as wide as the read data and clocked through a
  gate enabled by scan_mode. It captures an XOR fold of the macro's inputs
  (ce_in, we_in, addr_in and wd_in), and in scan_mode the wrapper returns it in
  place of the macro's read data.

The bypass register makes the logic on both sides of the macros testable by
scan. The 872 macro input pins are observed and the 672 read-data bits are
controlled.

Window
------

The window holds D entries (D = 256, see Sizing of D), each of kind, register and ROB
index (19 bits) and a valid bit. Recorded ops take the next entries in
allocation order and overwrite the oldest.

Six write ports write a group's recorded ops in S3, at the slots formed in S2.
Entry e always takes its data from rank lane e mod 6 of the group rotated by
its base, so that each entry has one data source instead of a six-way select.
Where D is not a multiple of 6, entries 0 to 4, which a group can reach
across the wrap, select their rank directly.

Each entry's 19 data bits have their own clock gate (fv_clock_gate), enabled by
the OR of the entry's six write decodes, so only written entries clock. This
also takes most of the window's power out of the virus. The valid bits are on
the ungated clock, so a core reset clears them whatever the gates do. The data
bits have no reset.

In the same cycle as the write, every entry whose ROB index bits [7:0] lie in
the range handed out by the group (from the first valid slot's index, as many
as the group has valid slots, modulo 256) is made invalid, as specified in
Fersmite-VP interface, Window entry retirement. A write wins over the
retirement of the same entry.

Reach
~~~~~

The window is written at the end of S3 and read in S5, so the read sees the
load's own group and the next group. The reach test in S4 passes when
d - rank + n0 + n1 <= D, with n0 and n1 the recorded-op counts of the load's
group and the next one. The test adds the distance to the counts instead of
comparing slots, because a distance of up to 255 can exceed D.

Every distance up to D - 12 is therefore always within reach (both groups full,
rank 0), and no distance above D - 1 ever is (a load alone, followed by an
empty group). At D = 256 these are 244 and 255.

Crossbar
~~~~~~~~

Each of the four read ports reads in two levels. The window is divided into
groups of 16 consecutive entries.

- Level 1 (S5): in every group, a 16-way select of the 20 bits by slot[3:0].
  The D/16 results of each port are registered.
- Level 2 (S6): a D/16-way select by the slot's upper bits, 16-way at D = 256.
  The in-group bypass select follows. Together with lk_hit and the reach test,
  the entry's valid bit, the kind check against the stored kind and the
  ROB-age check ((load ROB - producer ROB) mod 512 in 1 to 255) decide
  pd_valid.

When pd_valid is 0 the lane's other fields are forced to 0 ahead of the pd_*
flops. D is a multiple of 16 so that the groups are whole.

Verify lanes
------------

The four verify lanes are independent of the prediction path. Each registers
its inputs in the cycle they arrive, compares the two 64-bit values in the next
cycle and registers the result on mm_mismatch, seen in cycle t+2 for a lane
valid in cycle t. In the following cycle the oldest mismatching lane by ROB
age is selected and registered on mm_flush and mm_flush_rob, seen in cycle
t+3. The lanes run whenever the core side is out of reset.

The flush is a request to the core. The block holds only the retry index
(Fersmite-VP interface, Flush retry), which fv_retry_hold compares with every
valid slot in S2.

Control, crossings and resets
-----------------------------

The APB slave holds the ID, STATUS and the APB copy of CTRL. The core side
holds the core copy of CTRL in fv_core_control, the eight 32-bit event
counters, the MBIST results and the snapshot register. The register map is
that of Fersmite-VP interface, Registers.

Two four-phase handshakes and one level cross the clocks. Each request,
acknowledge and level passes through a two-flop synchronizer (fv_sync) in the
receiving domain. The word that a handshake carries is held stable by its
sender from before the signal that announces it until the other side has
taken it.

- Control word. The APB side holds the whole word and raises its request. The
  core side loads its copy and acknowledges. The APB side completes the write
  on the acknowledge, then drops the request. A resend after core
  initialization and after APB reset uses the same handshake. An APB reset
  clears the APB side's word at the next apb_clk edge, whatever the handshake
  is doing, so the clock ratio of Fersmite-VP integration notes, Clocks, is
  what lets the core side's load finish first.
- Snapshot. A read of a core-side register raises a snapshot request. The core
  side copies every counter and the MBIST results into the snapshot register
  and acknowledges, and the APB side returns the addressed word from it.
- Core state. The core side's reset and initialization state reaches the APB
  side as a synchronized level, which sets STATUS.core_ready, makes accesses
  to core-side registers complete with PSLVERR, and aborts a pending
  handshake.

The snapshot register is not reset by the core reset. It changes only when a
snapshot is taken, so a core reset that arrives while apb_clk samples it
cannot corrupt the read.

Every crossing path is bounded to one core_clk period, so that held data
settles before its request is seen, and has no hold check.

Each reset is asserted asynchronously into its two-flop synchronizer
(fv_reset_sync) and released on its own clock. Every other register with a reset
resets synchronously from the synchronizer's output, so all registers except the
reset synchronizers can be scan flops. Both clocks must run during either reset.

The minimum length of each reset is given in Fersmite-VP interface, Resets.
For core_rst_n its apb_clk cycles let the APB side's synchronizer see the
reset and abort a pending handshake, and its core_clk cycles are more than
the synchronizer and the six pipeline stages need. For apb_rst_n it covers the
APB synchronizer and the core side's drop of a pending acknowledge, which
counts in core_clk cycles.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - apb_clk
     - Case analysis
   * - func
     - 893 ps
     - 10 ns
     - scan_en 0, scan_mode 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en 1, scan_mode 1
   * - capture
     - 10 ns
     - 10 ns
     - scan_en 0, scan_mode 1
   * - atspeed
     - 893 ps
     - 10 ns
     - scan_en 0, scan_mode 1, core_rst_n 1, apb_rst_n 1
   * - mbist
     - 893 ps
     - 10 ns
     - scan_en 0, scan_mode 0, output Y of the buffer u_select_buf at 1

Capture times the paths that exist only with scan_mode at 1 and scan_en at 0:
the macro inputs into the bypass registers, the bypass registers into the
read logic, and the reset pins into every register through the synchronizers'
bypass. In capture each reset pin is an input of its own clock with the test
port budget. Each capture pulse is given on one clock only, so the crossings
keep the func bound of one core_clk period and no hold relation.

The atspeed mode times the launch and capture pulses of the at-speed test
(see Scan) at each clock's functional period, with the func uncertainty,
derates and port budgets. It covers every functional path, the clock-gate
enables and the paths that exist only with scan_mode at 1. Both reset pins
are held inactive, as the protocol holds them, so the reset paths through the
synchronizers' bypass stay timed in capture at 10 ns, where the pins switch.
A flop on the at-speed mask list (constraints/atspeed_mask.txt) is left out
of every at-speed comparison, and the mode does not time the paths into it.
The list names a flop only for a failing test-only path, with its reason,
and is read by both the constraints and the pattern generator. It is empty,
because no path fails in atspeed on the metal-only database. The at-speed
test is part of release 1.5, whose layout is release 1.4's, on the metal-only
netlist. The locked limits give both clocks and the functional port budgets
to atspeed in every configuration that reads them, so sign-off times the
mode on layout-7 and on the release 1.3 database as well.

In mbist mode the BIST engine owns the macro inputs, so only its address and
data paths reach the macros and are timed there. The layout is timed in func
with scan_en left free, so that the shift paths receive hold repair.

Scan
----

Scan uses 16 chains on core_clk, balanced to within 10% of each other, and one
chain (16) on apb_clk, whose length is that of its domain. Chains are stitched
in placement order after the first global placement, and stitched again after
clock tree synthesis (flow/restitch.tcl). The second stitching takes each
clock's flops in the clock tree's depth-first order, with the latest-arriving
branch first at each node and the flops of one clock net in order of
distance, and cuts core_clk's order into the 16 chains. A chain step then
shares its clock net wherever it can, and a step from one branch to another
goes to an earlier clock, so scan inputs need little hold delay. The scan
ports and their buffers stay as the first stitching placed them. Shift runs at
100 MHz on both clocks.

Both stitchings give 16 chains of 757 or 758 flops on core_clk and one chain
of 61 flops on apb_clk. The ECO of release 1.3 puts its four registers at
chain ends: chains 0 and 12 grow to 758 flops and chain 16 to 63.

Flops are swapped to SDFH, which has only the QN output, so every chain
inverts at each flop. In scan_mode:

- the reset synchronizers are bypassed, so the reset pins drive the resets
  directly;
- every macro's ce_in is held low;
- the wrappers' bypass registers clock, observe the macro inputs and drive the
  read data (see Memories).

Every clock gate takes scan_en on its test enable. The reset synchronizers are
not scan flops, and no chain ends on the first stage of a synchronizer.

The stuck-at test is full scan. Each pattern shifts a load into all chains
with scan_en at 1, applies the inputs with scan_en at 0, and gives one capture
pulse on one clock, core_clk or apb_clk, while the other clock stays low. The
capture mode times that cycle (see Modes). make patterns generates the
patterns for the final netlist with the project's own generator: a chain
flush first, then random patterns and then one SAT problem over each
remaining fault's cone, with fault dropping. A fault is untestable only when
it is proved so, and each is put in one class:

- redundant: untestable in the whole circuit, with every input and both
  clocks free and the macro and non-scan flop inputs observed;
- ATPG-untestable: untestable only in the capture model, which takes the
  macros as black boxes and gives one capture cycle, such as the macro input
  pins, the reset synchronizer flops and the clock nets that reach only the
  macros;
- blocked: untestable only because scan_mode, scan_en or a held port is
  fixed by the protocol;
- tied, unused and spare: pins that a tie cell holds, outputs with no load,
  and the pins of the spare cells of release 1.3.

Test coverage counts the detected faults over all faults but the redundant,
tied, unused, spare and blocked ones, so ATPG-untestable faults count
against it, as the usual definition has it. It must be at least 98% with
the ports forced and measured. Release 1.2 reported test coverage with the
blocked faults counted against it and the macro-only faults as redundant;
the report gives that figure too, as test coverage with blocked counted.

The figures below are those of the ECO netlist, release 1.3's hand-off, from
make patterns in signoff-10 (runs: Store-producer disable, made as an ECO on
layout-7),
beside layout-7's from release 1.2 (runs: Stuck-at patterns), whose classes
were the older ones. The faults are single stuck-at-0 and stuck-at-1 on
every signal pin of every cell, fill, tap and decap cells aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO netlist, ports forced and measured
     - ECO netlist, inputs held, outputs masked
     - Layout-7, ports forced (release 1.2)
   * - faults (after collapsing)
     - 698,464 (511,986)
     - 698,464 (511,986)
     - 693,056 (507,445)
   * - detected by capture patterns
     - 538,661
     - 521,777
     - 538,531
   * - detected by the chain flush
     - 97,557
     - 97,557
     - 97,486
   * - redundant, tied, unused
     - 42,194, 16, 770
     - 42,196, 16, 770
     - 47,851, 16, 770
   * - spare
     - 5,200
     - 5,200
     - none
   * - ATPG-untestable
     - 5,660
     - 5,660
     - counted as redundant
   * - blocked by the protocol
     - 5,107
     - 21,991
     - 5,107
   * - aborted, undetected
     - 6, 3,293
     - 4, 3,293
     - 3, 3,292
   * - fault coverage
     - 91.09%
     - 88.67%
     - 91.77%
   * - test coverage
     - 98.61%
     - 98.57%
     - not reported
   * - test coverage, blocked counted
     - 97.84%
     - 95.24%
     - 98.70%, with the macro-only faults left out as redundant
   * - patterns (core_clk, apb_clk)
     - 5,550 (5,452, 98)
     - 5,423 (5,392, 31)
     - 5,571 (5,475, 96)

Most redundant faults (about 40,000) come from synthesis, which joins two or
three pins of a wide cell (OA332x1, AO32x1, AO332x1) to one net, so that one
pin masks the other. The structure of the block costs the following:

- the functional side of the gates that scan_mode holds, the reset bypass,
  the macro enable hold and the read-data select, is blocked (about 5,000
  faults, mostly in the tables);
- the macro input pins that the bypass fold leaves unobserved (5,484
  faults), the reset synchronizer flops (56) and the clock-tree cells that
  reach only the macros (120) are ATPG-untestable, since the model takes
  the macros as black boxes; a macro model in the generator would test
  them;
- scan flop enables stuck at 0 (about 3,000 faults) stay undetected, because
  such a flop holds or takes its data input during the flush and three-valued
  simulation cannot name its power-up value;
- without a wrapper, about 17,000 more faults need a port set or measured and
  are blocked.

At-speed test
~~~~~~~~~~~~~

The at-speed test of release 1.5 is a launch-on-capture transition test of
the metal-only netlist. The block adds no logic for it, since the launch and
capture pulses come from the chip's clock controller. Each pattern is applied
as follows:

1. With scan_mode at 1 and scan_en at 1, the load is shifted in at 100 MHz.
2. scan_en falls and settles for at least one slow cycle (10 ns).
3. One clock gives two pulses at its functional period, the launch and the
   capture: 893 ps apart on core_clk or 10 ns apart on apb_clk. The other
   clock stays low, so no crossing launches and captures in one pattern.
4. Through both pulses scan_mode stays at 1, both reset pins are held
   inactive, every other input holds its load value, and the outputs are not
   strobed.
5. scan_en rises and the response is shifted out.

The launch state is the circuit's response to the load, so a fault is
launched only by a transition that the functional logic makes in the first
pulse. Every signal pin of every cell carries a slow-to-rise and a
slow-to-fall fault, on the stuck-at fault sites. A fault is detected when
the site changes in the fault's direction at the launch pulse and its old
value reaches an unmasked scan flop at the capture pulse.

A transition fault is redundant, tied, unused, spare or blocked only where
the stuck-at run with the ports forced puts the stuck-at fault of the same
pin in that class (stuck-at-0 for slow-to-rise, stuck-at-1 for
slow-to-fall). Every other fault that the protocol cannot test is
ATPG-untestable and counts against the test coverage, which uses the
stuck-at formula and must be at least 90%. The causes are the held reset
pins, the held inputs (scan_en among them, so the scan paths are not tested
at speed), the unstrobed outputs, the masked flops and the launch from the
capture state. The slow shift tests no delay, so no transition fault is
credited to the chain flush.

make atspeed-patterns writes the patterns, their STIL and the report beside
the stuck-at files. scan_en is a constant in every timed mode, so its
settling before the launch pulse is measured by make check-scan-en-settling
at SS on sign-off's parasitics.

On the metal-only netlist the generator writes 11,004 patterns, 10,886 on
core_clk and 118 on apb_clk, for a test coverage of 75.67% (fault coverage
69.92%), which misses the 90% target. The scan-enable and scan-input pins of
the 12,188 scan flops and the clock pins count against it and cannot be
tested by any launch-on-capture pattern, so the protocol allows at most
about 83.8%. The SAT budget of 20,000 calls leaves most of the rest (runs:
At-speed test of release 1.4).

MBIST
-----

fv_mbist runs March C- on all 20 macros in parallel at core_clk, first with a
solid background and then with a checkerboard, and ends by writing zeros. It
drives one common enable, write enable, address and write data to every
wrapper and compares each macro's read data on its own, so each macro has one
sticky fail bit. A run takes 5,376 cycles of macro accesses (10 operations a
word, two backgrounds, and the final zero write). APB starts the run and reads
the fail bits and the done bit (Fersmite-VP interface, MBIST).

The test is judged by fault class on the final netlist, with one fault a run
in one macro of each type (runs: Memory BIST by fault class). It detects
stuck-at, transition and address decoder faults, coupling faults between two
words, and stuck data and address pins. It misses a write enable or chip
enable stuck at 1, because the engine drives the expected word on the data
inputs during reads and holds the enable high through the whole run. Within
one word, idempotent coupling that forces the aggressor's new value and state
coupling that needs the two bits different are missed between bits at an
even distance, because both backgrounds give such bits equal values.

After every core reset the same engine writes zeros to all 20 macros in 256
cycles. No lookup or training takes place until it ends.

The register that drives bist_active feeds the kit buffer u_select_buf, whose
output holds the mbist mode's case analysis. Hold on the macro inputs (50 ps,
estimate) is repaired on the BIST and training branches ahead of the select,
never on the lookup path. Hold buffers that an earlier repair left on the
lookup path are taken off before each hold repair.

Timing budgets
--------------

The budgets apply at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Hold is
met at the fast corner too, with 8 ps of uncertainty.

Hold repair aims at 11 ps of slack at the clock tree, routing and ECO stages
(flow/settings.tcl). The margin is measured rather than taken from a stock
figure: make hold-margin compares each endpoint's hold slack at FF with
sign-off's parasitics of the same layout. On layout-5, over the 18,059 func
and 19,028 shift endpoints under 60 ps, the router's extraction, with which
the ECO stage makes the last repair, read at most 9.3 ps above sign-off (mean
0.8 ps, 99th percentile 3.1 ps), and the placement estimate of the clock tree
stage up to 24.2 ps above (mean 0.3 ps, 99th percentile 6.7 ps). On layout-6
the router's extraction read up to 10.55 ps above sign-off (func). The margin
is the larger of the two, rounded up to the next picosecond. On layout-7,
built with that margin, the router's extraction read at most 8.06 ps above
sign-off (func and shift, 99th percentile 3.3 ps). What the estimate misses
at the earlier stages is mended at the ECO.

The layout's own constraints (mode flow) give the reset pins a minimum input
delay of 0 at their own clock, as the capture mode does, so that hold repair
also mends removal at the reset synchronizers. Layout-6 missed it there by up
to 21.5 ps in capture, because its flow had no hold relation on the pins.

Hold repair may use the kit's hold cells
(HB1 to HB4), which give more delay for their area than buffers and are
barred from every other step.

A stage of 893 ps loses 27 ps of setup uncertainty, about 45 ps of OCV and
about 90 ps of flop overhead (clock-to-output, setup and the scan mux), which
leaves about 730 ps of logic.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Budget
   * - S2
     - from the S1 flops to the macro pins: 893 ps less 27 ps, 45 ps of OCV and
       55 ps of derated macro setup leaves about 770 ps (estimate) for the
       S1 clock-to-output, load selection, bank arbitration, address select
       and the wire to the farthest channel
   * - S3
     - from the macro clock pins: 893 ps less 27 ps, 45 ps of OCV, the 240 ps
       derated macro read and 90 ps of flop overhead leaves about 490 ps
       (estimate) for the bypass-register mux, bank-to-lane select and the
       checks
   * - S4
     - a subtract and a wrap at D, and the reach sum, within 730 ps
   * - S5, S6
     - the window read is split into a 16-way select in S5 and a D/16-way
       select with the bypass and checks in S6, each within 730 ps
   * - pointer
     - the carry-select loop of fv_alloc_pointer closes within 730 ps

Port delays count from the mean clock arrival at the registers, so the
insertion delay drops out of the port budgets. Registers on port paths are
placed so that their clock arrival stays close to that mean. Only the row
hashes stand ahead of the input flops, and every output comes straight from a
flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside
     - Left inside, before setup or clock-to-output and derate
   * - rn_* in
     - 400 ps
     - 466 ps for the input wire and one XOR (rn_pc)
   * - vf_*, tr_* in
     - 355 ps
     - 511 ps for the input wire
   * - pd_* out
     - 445 ps
     - 421 ps for the flop and the output wire
   * - mm_* out
     - 400 ps
     - 466 ps for the flop and the output wire
   * - apb_p* in and out
     - 4 ns
     - 5,973 ps

The placed design must be within 5% of the period (-45 ps) at the slow corner
before the trial netlist is accepted.

Clocking
--------

Clock insertion delay is at most 380 ps and skew at most 60 ps, with a plan of
300 ps and 40 ps. core_clk enters on the north edge at the boundary between the
SRAM block and the window, near the centre of its sinks. The macros' clock
pins hang on the register tree. The window's 256 clock gates are balanced as
one level of the tree, and each gate drives only its entry's 19 flops, so the
gated flops reach the same latency as the ungated registers. The gates of the 20
bypass registers are off whenever scan_mode is 0.

apb_clk enters on the west edge and serves only the APB slave and its side of
the crossings, in the band between the macro rows. Clock pin slew at the
typical corner is at most 60 ps.

Floorplan
---------

The core is sized as (standard-cell area after the scan swap + 7,405 um2 of
macros) / 0.63, at an aspect ratio of 1.8:1, and 63% is the starting
utilization. The planning estimate is 76,000 cells of about 0.1 um2, which
gives about 24,500 um2, or 210 by 117 um. The first synthesis fixes the
figure.

The first synthesis at D = 256 gave 10,181 um2 of standard cells after the
scan swap, so the core is (10,181 + 7,405) / 0.63 = 27,914 um2. The two macro
rows, the band between them and the strips above and below set a least height
of 125.3 um, so the core is 222.9 by 125.3 um (1.78:1, 27,929 um2) and the die,
with a margin of 2.16 um that keeps the edge pins clear of the router's
limits, is 227.2 by 129.6 um.

The regions follow the data flow, from west to east:

- The SRAM block, about 125 um wide, stands flush against the west edge and
  holds two rows of ten macros. Each row is five facing pairs, the west macro
  mirrored (MY) and the east one in R0, so that both pin edges face a channel
  of about 7 um. The channel holds the pair's address, write-data and BIST
  multiplexers and room for about five hold buffers an input. Distance banks
  0 to 7 form the north row and 8 to 15 the south row, and the confidence
  banks are the eastern pair of each row, nearest the aligner.
- A band of about 15 um between the macro rows, open to the west edge, holds
  the training ports and queue, the APB slave, the crossings, the BIST engine
  and the reset synchronizers.
- A strip of about 8 um between the north edge and the SRAM block holds the
  rename PC flops, the hashes and the bank arbitration.
- The bank-to-lane select and the aligner sit on the east side of the SRAM
  block.
- The window and crossbar fill the east region of about 80 um by the full
  height, below the north pins that they use. Its width follows from the
  window's synthesized area at no more than the block's average density.
- A strip of about 8 um along the south edge holds the verify lanes across the
  full width.

The row width checks against the macros: eight distance macros and two
confidence macros (88.2 um) and five channels (35 um) make 123 um. The height
is two rows of 42 um, the 15 um band and the two 8 um strips, 115 um.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north, above the hash
     - rn_pc
   * - north, above the window
     - rn_valid, rn_load, rn_store, rn_preg, rn_rob, pd_*
   * - north, SRAM block and window boundary
     - core_clk
   * - south
     - vf_* spread along the edge, mm_* at its centre
   * - west, at the band
     - tr_*, apb_*, apb_clk, core_rst_n, apb_rst_n, scan_en, scan_mode,
       scan_in, scan_out

Signals route on M2 to M7. M8 and M9 carry power only.

Power grid and bumps
--------------------

Rails are on M1 and M2. Vertical M5 straps tie the rails and the macros' M4
supply pins. Horizontal M8 and vertical M9 straps, drawn wide, carry the
current from the bumps and join M5 through via stacks on M6 and M7.

The block draws about 5 W/mm2 at the virus power (estimate). Each macro is
charged its Liberty power, 1.345 pJ on every clock edge and about 3.1 mW in
all at 893 ps, which is above the 2.5 mW a macro of the requirement, so
nothing is added on top. The macro clocks run in every cycle, so that figure
holds whether or not a bank is accessed. A change that gates a macro's clock
must add the difference back. The M5 straps are densest over the macro rows
(1.08 um pitch, against 2.7 um elsewhere). M8 and M9 straps are 2.0 um wide,
the kit's widest, at a 6 um pitch for each pair of rails, so each rail has a
third of both layers.

The chip's bumps form a 50 um array with VDD and VSS alternating in a
checkerboard. The block is placed with its centre on a VSS site, so one VSS
bump sits on the die's centre, and every site whose 20 um square pad lies
wholly on the die carries a bump. On the 227.2 by 129.6 um die that is five
columns and three rows, 8 VDD and 7 VSS bumps, with VDD at the corners. Each
pad feeds every M9 strap of its rail that runs under it, along the pad's
length, and these points are the power sources of the drop analysis
(scripts/bump_sources.py). Five columns need a die at least 220 um wide and
three rows at least 120 um high. The floorplan check holds the die to both,
and the feed-point generator fails on fewer than 8 VDD and 7 VSS bumps at
this alignment. What other alignments cost is given in Fersmite-VP
integration notes, Power.

The limit is 3% of the supply per rail at 1.25 times the virus power. Static
drop scales with current, so the budget is 2.4% of 0.63 V, 15.1 mV per rail,
at the virus power at the slow corner. The block is one level, and the whole
budget is counted from its bumps.

The drop is judged by sign-off's drop check on the final layout, fed from the
bumps' points, with the power of sign-off's power check on the workload at the
slow corner and each macro at its Liberty power. Earlier rows came from other
analyses and other macro powers, as the table says.

.. list-table::
   :header-rows: 1

   * - Run
     - Bumps
     - Macro power
     - VDD drop
     - VSS drop
     - Worst place
   * - signoff-1, first full power
     - 4 a rail, first plan
     - Liberty + 2.5 mW
     - 19.8%
     - 15.5%
     - west macro corners (runs: Static IR drop and hot spots)
   * - signoff-2
     - 4 a rail, first plan
     - Liberty + 2.5 mW
     - 3.82%
     - 3.86%
     - distance banks 8 and 0, west corners
   * - ir-1, vectorless estimate (164 mW) on layout-5
     - 8 VDD, 7 VSS
     - Liberty
     - 1.84%
     - 1.81%
     - core_clk leaf buffer at (63.5, 113.7) um; north edge at (114.6, 126.9) um
   * - signoff-5, sign-off on layout-5
     - 8 VDD, 7 VSS
     - Liberty
     - 0.88%
     - 1.15%
     - core_clk leaf buffer at (63.5, 113.7) um; rename input buffer at (114.5, 126.9) um

The hot spots of the first full-power run, and those of later runs, are
listed with the drop before and after the fix that addressed each.

.. list-table::
   :header-rows: 1

   * - Rail
     - Hot spot, found in
     - Before
     - After the wide M8 and M9 straps (signoff-2)
     - After the 15-bump array (ir-1)
     - Final, sign-off on layout-5 (signoff-5)
   * - VDD
     - distance bank 8, south-west macro (6.6, 36.3) um, signoff-1
     - 19.8%
     - 3.82%
     - 1.30%
     - 0.45%
   * - VSS
     - distance bank 0, north-west macro (6.6, 92.1) um, signoff-1
     - 15.5%
     - 3.86%
     - 1.38%
     - 0.64%
   * - VDD
     - core_clk leaf buffer (63.5, 113.7) um, ir-1
     - 2.09% with the first plan's bumps (estimate)
     - n/a
     - 1.84%, no fix needed
     - 0.88%, the rail's worst
   * - VSS
     - rename input buffer (114.6, 126.9) um, ir-1
     - 2.27% with the first plan's bumps (estimate)
     - n/a
     - 1.81%, no fix needed
     - 1.15%, the rail's worst, at (114.5, 126.9) um

The first two columns of figures come from sign-off's drop check with 2.5 mW
added to each macro, the third from the vectorless estimate (then make ir,
now scripts/ir_check.tcl) with each macro at its Liberty power, and the last
from sign-off's drop check with each macro at its Liberty power and the
workload's activity (its maps read by scripts/ir_at.py, the worst point within
1.5 um of each place), so the steps are not one analysis. On the same layout
and with the estimate alone, the first plan's bumps give 3.47% at both macro
corners, and the 15-bump array 1.30% and 1.38% (runs: Static IR drop and hot
spots).

At 1.25 times the power sign-off's drop is 1.10% on VDD and 1.43% on VSS,
against 3%, so 1.57% of the supply is left on the worse rail.

Sizing of D
-----------

The window depth D is planned at 192 and accepted from 96 to 256, in steps of
16 so that the crossbar groups are whole. The first synthesis counts cells,
and D is then set within its range to the value that comes nearest 76,000
cells. A deeper window reaches farther producers and does not change
throughput. The floorplan is resized with D, and the reach follows from it
(D - 12 always, never above D - 1).

The first synthesis of the whole block, before scan and layout, gave 55,263
cells at D = 192 and 62,047 cells (12,182 registers, 16,529 um2) at D = 256.
The top of the range is therefore the nearest to 76,000, and D is set to 256.
The count stays about 18% under the planned figure, so the planned size is
corrected to about 62,000 synthesized cells. The window at D = 256 reaches
every producer up to 244 recorded ops back, and some up to 255.

RTL freeze
----------

The RTL is frozen at commit cf04b70, on which the second whole sign-off was
run. A later change to the RTL needs a reason from a report, a review or a
failing test, and the same review as the plan when it changes the
architecture.

Store-producer disable, made as an ECO
--------------------------------------

Release 1.3 adds CTRL bit 2, store_disable, which stops every prediction
whose producer is a store while predictions from loads go on (Fersmite-VP
interface, Predictions). Release 1.2 (layout-7) is frozen: rtl/, tb/,
model/, constraints/ and the flow stay as they are, so make still rebuilds
layout-7, and the change is made on layout-7's final database.

Function. The bit is applied at the start of S4 on the registered lookup
result, lk_hit and lk_kind, and not in S3's hit equation, which ends the
macro read path. Because S6 requires the producer's kind to equal the stored
kind, gating on lk_kind stops exactly the store producers. The core copy of
the bit is registered once more, so that S3's threshold and S4's
store_disable of one group come from one CTRL word. The CTRL word that
crosses to the core side grows from 7 to 8 bits and keeps its qualified
crossing. Training, the verify lanes, the retry hold and the counters are
unchanged.

Patch. The RTL, model and testbench changes are one patch, eco/store_disable.patch,
which make applies to a copy of rtl/, model/ and tb/ in build/fersmite_vp_eco/src.
The copy is synthesized with the frozen script. It adds four registers: bit 7
of the APB side's ctrl_word and ctrl_copy, bit 7 of the core copy, and
store_disable, its delayed copy.

The ECO stage (eco/eco.tcl) puts the smallest patch into layout-7's
database that equivalence proves against that netlist:

- The three CTRL bits copy the next-state gates of bit 0 of the same
  register that depend on bit 0's own inputs, and reuse every shared select
  and enable. The repair buffers of bit 0 are passed through, and the input
  buffer of apb_pwdata[0] is copied for apb_pwdata[2].
- apb_prdata[2] gets one AO31 that ORs the CTRL read select, taken from the
  AND that reads ctrl_copy[2] into apb_prdata[4], the APB copy of bit 7 and
  the APB side's synchronized reset onto its own next state.
- Each lane's lk_hit QN keeps its one load behind an AO21 that adds
  lk_kind and store_disable, so the load's own logic sees the complement
  of the gated result. All three inputs are register outputs.
- lk_kind's QN feeds s5_kind. Its scan input moves to a buffer beside
  s5_kind's inverter, whose input pin is smaller than the scan pin, and an
  inverter behind that buffer gives the gate lk_kind. The S4 endpoint
  therefore sees no more load than in layout-7.
- store_disable stands at the centre of the four lk_hit registers, with an
  INVx3 for the four gates.

The new registers are scan flops at the ends of the chain of their clock
whose last flop is nearest, followed by a buffer that drives the rest of the
path to the scan output. Each hangs on the nearest leaf net of its clock
whose sinks stay under 50 ps of slew at the slow corner and that clocks no
register launching into S4, so that the extra sink delays no S4 launch. No
tree cell is added or resized.

Every layout-7 cell is locked while the new cells are legalized and held
with dont_touch while repair runs, so repair uses new cells only. The fill
cells are taken out before legalization and put back in the gaps at the end.
The nets of every new cell lose their wires and are routed again
incrementally, first after the patch and then after repair.

Spare cells. Groups of ten gates (two NAND2x1, two NOR2x1, INVx1, BUFx2,
AOI22x1, OAI22x1, XOR2x1 and AO22x1, which stands in for a MUX2 that the
kit lacks), one SDFHx1 and one TIELOx1 stand on a 25 um grid over the core,
with a second row of groups at 12.5 um along the band between the macro
rows and the strip above the north row, where the SRAM block leaves its
logic. A point over a macro moves to the nearest standard cell, and points
closer than 6.25 um to a group are dropped. Every input of a group, and its
flop's clock, data and scan pins, are tied low by the group's tie cell, and
the spare cells are held with dont_touch. The grid gives 65 groups, 780
cells, 1.0% of layout-7's 78,320 standard cells, with every standard cell
within 17.9 um of a group (run eco-3). The spare flops are on no chain and no clock
net. The chain checks and the pattern generator name them as spares.

Sign-off. signoff/fersmite_vp_eco.toml names fersmite_vp_eco, includes the
same locked limits and reads the patched copy through
designs/fersmite_vp_eco.json. Its [frozen] table starts from layout-7's
final DEF and keeps the ports, pins, pin order, outline, placement and
clock tree, with the four new registers and the spare flops listed as
exceptions, since the check counts every added register as a tree sink.
The command counts no fill cell. Its goals were written and committed
before the first ECO run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derived from
   * - cells_moved
     - 0
     - every layout-7 cell is locked
   * - cells_added
     - 3,450
     - at most 30 patch cells, 60 repair cells and 64 spare groups of 12
       (858), and up to three fill cells for each of them in the gaps that
       they leave (2,574), had the fill been counted
   * - nets_rerouted
     - 1,200
     - about 300 nets with a changed pin (the patch, repair and the spares'
       tie nets), and up to three neighbours of each that the router moves

In-group bypass disable, made in metal only
-------------------------------------------

Release 1.4 adds CTRL bit 3, bypass_disable, which stops every prediction
whose producer is in the load's own rename group (1 <= d <= r) while
predictions from the window go on (Fersmite-VP interface, Predictions).
Release 1.3 (the ECO database on layout-7) is frozen. rtl/, tb/, model/,
constraints/, the flow, eco/store_disable.patch and eco/eco.tcl stay as they
are, so make still rebuilds layout-7 and the release 1.3 database byte for
byte, and the change is made in metal only on the release 1.3 database with
the spare cells that it placed. No cell is added, removed, moved or resized.

Function. The bit is applied in S6 on each lane's registered valid,
s6_valid, together with the registered window flag, s6_window, which is 0
exactly for an in-group producer when s6_valid is set. Both are register
outputs. The core copy of the bit passes three delay registers, so that a
group's S3 threshold, S4 store_disable and S6 bypass_disable come from the
CTRL word that the core copy holds in cycle t+2. The delay registers have no
reset and take the core copy's reset value within three core_clk cycles,
well inside the minimum reset. The CTRL word that crosses to the core
side grows from 8 to 9 bits and keeps its qualified crossing. Training, the
verify lanes, the retry hold and the counters are unchanged.

Patch. The RTL, model and testbench changes are a second patch,
eco/bypass_disable.patch, which make applies after the first one to a copy
of rtl/, model/ and tb/ in build/fersmite_vp_metal/src. The copy is
synthesized with the frozen script. It adds six registers: bit 8 of the APB
side's ctrl_word and ctrl_copy, bit 8 of the core copy, and the three delay
registers bypass_delay[0] to [2].

The metal-only stage (eco/metal.tcl) finds its objects by query in the
release 1.3 database and puts in the smallest patch that equivalence proves
against that netlist, made only of spare cells. A spare is any cell whose
inputs are all on a tie cell's net and whose output is unconnected, whatever
its name.

- The six registers are spare flops. The APB word and copy take the flops
  nearest the selects of bit 0 of their register, the core copy the flop
  nearest its load and hold selects, the last delay register the flop
  nearest the centre of the four lanes' s6_valid registers, the first the
  flop nearest the core copy and the middle one the flop nearest the point
  between them.
- Each next state reuses the shared selects of bit 0 of the same register
  (its hold, write, resend and load terms) and is built from spare gates.
  The APB word is OAI22 of AOI22 (hold and its own value, resend and the
  APB copy) with NAND2 (write select and apb_pwdata[3]) and the APB side's
  reset. The APB copy is NOR2 of AOI22 (hold and its own value, load and the
  word) with the reset. The core copy is AO22 (load and the word, hold and its
  own value). apb_pwdata[3] enters through a spare BUFx2 as its input buffer.
- apb_prdata[3] gets an AO22 that ORs the CTRL read select, taken from
  release 1.3's read gate of bit 2, with the APB copy of bit 8 and the
  reset (a NOR2 of the copy's QN and the reset) onto the bit's own next
  state.
- Spare inverters give the true value of each new register's QN where a
  next state needs it, and one drives the four lane gates with
  bypass_disable.
- Each lane's s6_valid QN keeps its functional load behind a spare AO22,
  (bypass_disable and the QN of s6_window) or the QN of s6_valid, which is
  the complement of the gated valid, so the load's own logic is unchanged. A
  hold buffer that leads only to a scan input stays on the register.

Each gate is the spare of its kind nearest the middle of the cells on its
input nets. Nets of more than 16 pins, such as the resets, do not pull. The
patch uses 25 spare cells in 10 of the 65 groups: the six flops, six INVx1,
six AO22x1, two AOI22x1, two NOR2x1 and one each of NAND2x1, OAI22x1 and
BUFx2 (run metal-4). Each used input, clock and scan pin is cut from its tie
cell and wired to its signal, and the unused spares stay tied.

Each used flop joins the nearest leaf net of its clock, a tree buffer's
output and never a clock gate's, whose sinks stay under 50 ps of slew at the
slow corner and that holds a chain step, two flops A and B of that leaf
where B's scan input is reached from A's QN through buffers alone. The flop
goes into that step, so that both new chain steps share one clock net, and
takes its scan enable from the nearest flop of the leaf. No tree cell is
added, resized or moved.

The nets with a changed pin, and the new nets on the spares' outputs, lose
their wires and are routed again incrementally on M2 to M7. M8 and M9 carry
only power and are not touched. The stage fails if any cell differs from
release 1.3 in master, place or orientation. Setup and hold are repaired
only with spare cells and by rerouting. None was needed.

Constraints. eco/spares_tied.sdc replaces release 1.3's eco/spares.sdc in
the stage, the metal-only configuration and the hand-off SDC. It disables
the timing arcs of the spare cells whose inputs are all still on a tie
cell's net, selected by connection, so that the spares in use are timed like
any other cell.

Sign-off. signoff/fersmite_vp_metal.toml names fersmite_vp_metal, includes
the same locked limits and reads the twice-patched copy through
designs/fersmite_vp_metal.json. Its [frozen] table starts from the release
1.3 DEF and keeps the ports, pins, pin order, outline, placement, base
layers and clock tree, and the layers M8, M9, V7 and V8, which carry only
power. The six used flops are listed as exceptions, since each is a new sink
of the clock tree. The qualified crossing of the CTRL word names the two
used flops of bit 8 beside the RTL's registers. Its goals were written and
committed before the first run of the stage:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derived from
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0 each
     - a metal-only change
   * - nets_rerouted
     - 264
     - at most 87 nets asked for (25 new nets on the outputs of 19 spare
       gates and 6 spare flops, and at most 62 nets whose pins change: one
       tie net a group, at most 25, 11 select, reset, data and read nets, 8
       QN nets of the lanes' valid and window registers, 6 scan nets that
       the flops cut into, and at most 6 scan enable and 6 clock leaf nets),
       and release 1.3's rate of 2.03 further nets moved by the router for
       each net asked for (264 for 130), 177 more

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level
     - fersmite_vp
   * - clocks (SDC names and ports)
     - core_clk, apb_clk
   * - modes
     - func, shift, capture, atspeed, mbist
   * - bench run of the power virus
     - +test=workload

The run +test=workload lasts at most 50,000 cycles (3,000 groups, of which
2,800 are measured after a warm-up of 200). It prints
FIGURE uops_per_cycle and FIGURE predictions_per_cycle over its steady state,
with goals of 8 and 4, and its activity drives sign-off's power analysis.

In the virus every rename group carries eight valid slots, six of them memory
ops. The four prediction lanes, verify lanes and training lanes are valid in
every cycle of the steady state. Data alternates: in each cycle the rename PC
bits above bit 4, the rename registers, the verify values and the training PC
bits above bit 4 are the complement of those of the previous cycle. PC bits 4
to 0 are held because they select the banks. The four lookups of a group use
distance banks 0 to 3 and one confidence word. The training records of a
cycle use four further distance banks, in rotation, and one confidence word
in a bank that the lookups leave free (see Memories). The testbench checks
each condition in every measured cycle and fails at the first violation of
each. At the macro pins it requires one enabled distance macro for each
lookup, training read and training write of the cycle, and one confidence
macro for each distinct word. The run prints, for each condition, the number
of measured cycles that met it.

The project's own scripts measure utilization, the SLVT share (at most 28% of
cells), insertion delay and skew at each corner and mode, the scan shift
through every chain, the four-state reset check, the floorplan, scan and
routing-layer rules, and the rename-to-prediction latency.
