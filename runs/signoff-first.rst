First whole sign-off
====================

The first whole run of the sign-off command was made on the first layout,
with the nine-run testbench. It ended in SIGNOFF FAIL with 23 checks passed.

.. code-block:: text

   FAIL  structure    fail unread_input: 27 unread inputs not listed
   FAIL  crossings    fail reset/core_rst_n: apb_rst_n to u_apb.access_state[0]:
                      stage 1 of 2 (u_apb.access_state[0]) must feed one flip-flop
   FAIL  drc          fail rule/M4.S.2: 194 of 'Min. horizontal spacing between M4 : 40nm'
                      fail rule/M6.W.2: 479 of 'Max. vertical width of M6 : 640nm'
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  ir           fail drop/VDD: 19.795 % (at most 2.4), 125 mV at u_tables.g_dist[8].u_bank.u_macro
                      fail drop/VSS: 15.458 % (at most 2.4), 97.4 mV at u_tables.g_dist[0].u_bank.u_macro
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  equiv, rtl, lvs, electrical, power, routing, placement, grid, macros, coverage

Power on the virus was 146.6 mW, of which 113.2 mW is in the 20 macros (their
Liberty read power at one access a cycle plus the 2.5 mW that the power
target adds to each).

Causes and fixes:

- unread_input: the byte offset of the APB address and the reserved CTRL bits
  are ignored by specification. They are now allowed with that reason.
- crossings: synthesis had folded the scan_mode bypass of each reset
  synchronizer into the logic behind it, so holding scan_mode at 0 no longer
  cut the raw reset pin structurally. The bypass is now an instantiated AO22
  kept whole in layout. The handshake synchronizers and the two qualified
  words were listed.
- M6.W.2: pdngen's M5 to M8 via stacks left M6 landings 1.6 um tall. The via
  rows are now capped at six.
- M4.S.2: the router ends M4 wires flush with the fakeram pins, 24 nm from
  the macro's own M4 shape. This stays open (see the README).
- mutants: the random traffic kept lookups and training in separate banks.
  A second random run with shared banks brought the count to 28 of 30.
- ir: see Static IR drop and hot spots.

The project's own checks on this layout: scan shift passed on all 17 chains,
MBIST on the final netlist passed clean and found the stuck bit in confidence
bank 2 (fail bits 0x40000), and the reset check passed. The clock check
failed on skew because it counted the scan bypass clock gates, which case
analysis holds off, as registers; the check was corrected.
