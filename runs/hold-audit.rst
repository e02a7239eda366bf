Hold buffers on the macro inputs
================================

make hold-audit reads the final layout in func mode with the router's own
extraction and classes every hold buffer by what it drives and where it
sits. The first audit ran on the layout of the second whole sign-off
(signoff-2), the second on layout-5.

Findings on signoff-2
---------------------

The repair had placed 19,083 hold buffers: 14,112 on scan inputs, 1,406 on
macro inputs, 39 on MBIST shift paths and 3,526 elsewhere. Of the macro
input buffers, 1,398 drive write data and 81 drive addresses. Most sit where
the plan puts them, in the pair's own channel or in the band between the
rows, but those of confidence banks 0 and 1 sit east of the SRAM block.

The need comes from the macro's hold arc and not from clock skew. The macro
clock pins arrive at the fast corner within 1 ps of their launching
registers on average. Each macro input needs about 70 ps (the 50 ps arc,
8 ps of uncertainty and about 12 ps of derate), and the paths from the
training write buffer through the bank arbiter are as short as 49 ps. Lookup
paths keep at least 28.5 ps of hold slack without any buffer, and the BIST
paths 27.4 ps.

Training rows join the lookup address in the bank arbiter, ahead of the BIST
select, and the repair cut the shared nets. 73 buffers sat on the S2 path
from the S1 registers into the macros, and 126 ps of them lay on the block's
worst setup path:

::

   Startpoint: u_capture.s1_store[2]$_SDFF_PP0_
   Endpoint: u_tables.g_dist[6].u_bank.u_macro
        0.8692 v _112764_/Y (AO32x1_ASAP7_75t_L)
        0.9015 v hold21270/Y (BUFx4_ASAP7_75t_L)
        0.9319 v hold21271/Y (BUFx4_ASAP7_75t_L)
        1.0166 v _112765_/Y (OR5x2_ASAP7_75t_L)
        1.0694 v hold39219/Y (BUFx2_ASAP7_75t_L)
        1.0699 v u_tables.g_dist[6].u_bank.u_macro/addr_in[0] (fakeram7_256x34)
                                        0.0140   slack (MET)

That is sign-off's func SS report of signoff-2. The next worst S2 paths, to
distance banks 3 and 1, carried 58 and 45 ps of hold buffers at +27.9 and
+38.8 ps.

Fix
---

Hold repair now holds the nets that lie both in the fan-out of the S1
registers and in the fan-in of the macro address and enable pins (about
5,300 nets), so that the training paths are delayed ahead of the arbiter. A
second pass at the same 25 ps margin then mends what is left, where no
other place was found.

.. list-table::
   :header-rows: 1

   * - Figure (router's extraction)
     - signoff-2
     - layout-5
   * - hold buffers in all
     - 19,083
     - 19,541
   * - on macro inputs
     - 1,406
     - 1,434
   * - S2 setup paths with a hold buffer
     - 55
     - 13
   * - hold buffer delay on the worst of them
     - 126 ps
     - 85 ps (distance bank 6 address)
   * - worst S2 setup slack at SS
     - +7.8 ps
     - +23.8 ps
   * - worst setup slack at SS, func mode
     - +7.8 ps
     - +18.9 ps

Four buffers remain at the functional leg of distance bank 6's BIST select,
and 131 past the select, all placed for training paths. The BIST
multiplexers of confidence banks 0 and 1 and part of the north row sit
outside their channels, and the MBIST engine's registers sit in the south
strip (24) rather than the band (4). Neither has a timing cost at present,
and neither was moved.

Not checked
-----------

The figures "without buffers" subtract the buffers' cell delay and ignore
the change of load. The scan-input buffers (14,298 on layout-5) were not
reduced, since the chains shift at 10 ns and the buffers cost only area and
leakage.
