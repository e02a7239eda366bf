Sixth whole sign-off, from a clean checkout
===========================================

signoff-6 is make signoff at commit 624f4f6 with an empty build folder: the
flow of release 1.1, with the chains stitched again on the clock tree, the
hold repair at 10 ps with the kit's hold cells, and the lookup path kept
clear of hold buffers. It rebuilt every stage from synthesis to the GDS, ECO
included, ran the whole sign-off and then the project's own checks, and
ended with exit status 0. The layout is layout-6: the final DEF has the same
SHA-256 (5c89028b...) as the two earlier builds of the same flow files, on
which runs/signoff.csv was recorded (`signoff run --only
placement,power,routing,slack --record`).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 464 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  power        4 of 4 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  clocks       24 of 24 items passed, 2217 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fersmite_vp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From report.json:

.. code-block:: text

   setup_slack_func_SS_ns 0.039226, mbist 0.043514, shift 0.591936
   hold_slack_func_FF_ns 0.012429, TT 0.018236, SS 0.030567
   power_mw 94.102, macro_power_mw 63.058, leakage_power_mw 4.082
   cell_area_um2 11525.5, wire_length_um 868630, timed_endpoints 73953
   clock_latency_ns 0.277, clock_skew_ns 0.0376, clock_slew_ps 25.2
   drop/VDD 0.89238 % (at most 2.4), 5.62 mV at clkbuf_leaf_99_core_clk (63.288, 113.67)
   drop/VSS 1.0698 % (at most 2.4), 6.74 mV at input12222 (114.453, 126.9)

Against signoff-5 (release 1.0.1), power fell by 3.8 mW, of which 0.4 mW
is leakage, the standard-cell area by 1,426 um2 (11%), and the wire length
rose by 2.0%. Setup gained 9.6 ps and hold at FF gave up 8.1 ps, as the
repair now aims at 10 ps.

The project's own checks on the same layout
-------------------------------------------

.. code-block:: text

   check: floorplan and scan pass
   scan: every chain shifts
   capture: every bypass register captured its input fold
   reset: no unknown control output on the netlist or the RTL
   MBIST PASS
   distance:11:200:33: MBIST fail bit 11 1: distance bank 11
   confidence:2: MBIST fail bit 18 1: confidence bank 2
   mbist: 20 macros, each reached by all 14 passes, see build/checks/mbist/access.txt
   func SS core_clk: insertion max 320.2 mean 298.8 min 280.2 ps, skew 40.0 ps
   SLVT         9725  12.63%
   FIGURE latency_cycles 6.0

The scan shift check traced the 17 re-stitched chains on the routed netlist,
757 or 758 flops on each core_clk chain and 61 on the apb_clk chain, and
shifted a pattern through each. The floorplan check's chain lengths are read
at placement, before the re-stitching. make image drew the layout, the units
and both drop maps from this run, and make views on layout-6 read back 139
checks, none failing.
