Fourth whole sign-off, from a clean checkout
============================================

signoff-4 is make signoff at commit dbc63cf with an empty build folder. It
rebuilt every stage from synthesis to the GDS, ECO included, ran the whole
sign-off and then the project's own checks, and ended with exit status 0.
The layout is layout-5 again: the final DEF has the same SHA-256 as the
layout of signoff-3 and of the CI run in a fresh clone with an empty HOME
(12380c28...).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 445 s
   PASS  gatesim      22 of 22 items passed, 801 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 898 s
   OPEN  power        0 of 1 items passed, 1042 s
           error run: power.macro_mw: fakeram7_256x34 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 1042 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN fersmite_vp (not signed off): 27 passed; open: power, ir

Every figure of runs/signoff.csv came out as in signoff-3: setup +29.6 ps at
SS, hold +20.5 ps at FF, 62,009 synthesized and 93,332 placed cells, 73.3%
utilization, clock latency 276 ps, skew 33 ps and clock slew 23 ps, no DRC
marker beyond the stock classes, 99.3% of lines and 98.1% of branches, and
28 of 30 and 20 of 20 mutants.

The project's own checks on the same layout
-------------------------------------------

.. code-block:: text

   check: floorplan and scan pass
   scan: every chain shifts
   capture: every bypass register captured its input fold
   reset: no unknown control output on the netlist or the RTL
   MBIST 80000000: done 1, running 0, fail bits 00000, expected 00000
   MBIST fail bit 18 1: confidence bank 2
   MBIST fail bit 11 1: distance bank 11
   mbist: 20 macros, each reached by all 14 passes
   func SS core_clk: insertion max 314.9 mean 297.1 min 280.8 ps, skew 34.1 ps
   SLVT        12789  13.70%
   FIGURE latency_cycles 6.0
   ir pass fersmite_vp.bumps VDD 1.84% (11.6 mV), limit 2.40%; 2.30% at 1.25 times the power
   ir pass fersmite_vp.bumps VSS 1.81% (11.4 mV), limit 2.40%; 2.27% at 1.25 times the power

The scan bench shifts a pattern through each of the 17 chains on the routed
netlist in the simulator without timing. The capture bench loads 32 patterns,
each followed by one core_clk capture edge with scan_en low, and compares all
672 bits of the 20 SRAM bypass registers with the wrapper's fold of the macro
inputs read before the edge. The captured values of the other flops are
shifted out but not compared, the apb_clk chain gets no capture edge, and
capture timing is not simulated.

MBIST ran on the routed netlist clean and once each with a stuck-at-1 cell
in distance bank 11 (bit 33 of row 200) and in confidence bank 2 (bit 3 of
row 37), and each faulty run set exactly its own bank's fail bit. In the
clean run every macro saw the same accesses in every pass, with the
addresses, operations and write data of the pass and none outside it:

.. list-table::
   :header-rows: 1

   * - Macros
     - Fill at reset
     - M0
     - M1 to M4
     - M5
     - Final fill
   * - all 16 distance and 4 confidence banks, solid and checkerboard
       background each
     - 0 reads, 256 writes
     - 0 / 256
     - 256 / 256 each
     - 256 / 0
     - 0 / 256

The full table, per instance and pass, is build/checks/mbist/access.txt.
Coupling faults, stuck-at-0 cells and faults on the macro pins are not
modelled, and the testbench leaves the read data to the engine's fail bits.

make views then ran to the end on the same layout: 139 read-back checks
passed, and the slowed Liberty arc, the abstract as first written and the SPEF
without one net each failed as expected.
