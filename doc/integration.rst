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

The two clocks are asynchronous, and no phase or frequency relation between
them is assumed. Every crossing is a four-phase handshake or a level through a
two-flop synchronizer. In scan shift both clocks run at 100 MHz.

The clock insertion delay of core_clk is at most 380 ps, with a plan of 300 ps,
and skew is at most 60 ps. The rename and load-pipe blocks balance their own
insertion delay to the same figure, so that the port budgets below hold
between the blocks. The measured figures are in the README.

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
     - 30 ns, three apb_clk cycles
     - core_clk and apb_clk
   * - apb_rst_n
     - 30 ns, three apb_clk cycles
     - core_clk and apb_clk

No order between the resets is needed. Resets of any length above the
minimum, in any order and overlap, leave the block in the same state as the
two resets alone. What each reset clears is given in Fersmite-VP interface,
Resets.

While the core side is in reset the rename, verify and training ports accept
nothing, and pd_* and mm_* are 0. After a core reset the block writes zeros to
its tables for 256 core_clk cycles, sets STATUS.core_ready, and receives the
control word again from the APB side. Rename groups are recorded from the
second cycle after the synchronized release, but no lookup or training takes
place until the fill ends.

CTRL resets to 0x00000020 (threshold 2, prediction and training disabled).
Software enables the predictor by a write to CTRL once STATUS.core_ready is
set. A write completes only when the core side has taken the word, and a write
that meets a core reset completes with PSLVERR.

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

The block takes VDD and VSS only from bumps at 50 um pitch over the block, in
a checkerboard centred on the die. The bump centres lie at 25 + 50i um either
side of the die's centre lines, the bump just below and to the left of the
centre is VDD, and each is a 20 um square pad. The supply is 0.63 V at the
slow corner.

M8 and M9 carry power only, and the block's signals route on M2 to M7. The
chip routes no signals over the block on M8 or M9.

The block's static IR limit is 3% per rail at 1.25 times the power-virus
power, 15.1 mV per rail at the virus power, counted from the bump pads. Drops
in the bumps and the package above them are the chip's share. The virus power
is about 0.12 W (estimate).

Open items
----------

The layout and sign-off results, with what is not yet met, are in the README
and the run records.
