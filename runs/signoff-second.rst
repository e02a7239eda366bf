Second whole sign-off
=====================

The second whole run (commit cf04b70, recorded in runs/signoff.csv) ended in
SIGNOFF OPEN: 26 checks passed and the two open items are listed in
signoff/pending.

.. code-block:: text

   OPEN  drc          fail rule/M4.S.2: 190 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  mutants      2 of 2 items passed
   OPEN  ir           fail drop/VDD: 3.8192 % (at most 2.4), 24.1 mV at u_tables.g_dist[8].u_bank.u_macro
                      fail drop/VSS: 3.8559 % (at most 2.4), 24.3 mV at u_tables.g_dist[0].u_bank.u_macro
   SIGNOFF OPEN fersmite_vp (not signed off): 26 passed; open: ir, drc

Between the two runs, a run of the layout with the new reset bypass failed
electrical on one item (apb_rst_n met logic with no buffer, because port
buffering passes by a net whose loads include kept cells). Both reset pins
now get a buffer after port buffering, and electrical passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack (ps)
     - +26.4
     - +14.0
   * - hold slack (ps)
     - +11.4
     - +16.7
   * - power on the virus (mW)
     - 146.6
     - 146.3
   * - IR drop VDD, VSS
     - 19.8%, 15.5%
     - 3.82%, 3.86%
   * - DRC classes beyond a stock block
     - M4.S.2 (194), M6.W.2 (479)
     - M4.S.2 (190)
   * - mutants caught
     - 24 of 30
     - 27 of 30, 19 of 20
   * - checks passed
     - 23
     - 26

The project's own checks then passed on the same layout (make check checks):
17 chains shift, MBIST passes clean and flags confidence bank 2 with a stuck
bit, no control output is unknown after reset on the netlist and the RTL,
insertion is 315 ps and skew 34.4 ps at SS in every mode, SLVT is 14.1% of the
cells, and the latency is 6 cycles. The drop and DRC misses were not worked
on further in this run.
