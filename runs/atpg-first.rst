Stuck-at patterns
=================

atpg-1 is make patterns at commit 565eaa6 on the final netlist of layout-6
(the release layout, final DEF 5c89028b...), with FINAL_NETLIST pointed at
that build and 8 threads. A second run of the same commit, and a
third at commit ea8e6be, which changes only the report's cause names, wrote
byte-identical pattern files, STIL files and per-fault file. The generator reads the netlist and the kit's Liberty functions,
builds the full-scan capture model of the block, settles the shift-only
faults with a chain flush and then generates capture patterns, random first
and then by SAT over each remaining fault's cone. It writes both port
treatments into build/patterns.

Model and faults
----------------

The model holds 483,873 gates after each cell's function is rebuilt from its
prime implicants, 12,178 scan flops on 17 chains and 676 unknown sources (the
four reset synchronizer flops, the macros' read data and 652 unused read-data
bits). Every signal pin of every cell gives two faults, fill, tap and decap
cells aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - faults
     - 687,682
   * - after equivalence collapsing
     - 506,470
   * - chain flush
     - 1,520 shift cycles on each of the 17 chains (0011 repeated)
   * - SAT limits
     - 2,000 conflicts a fault, 50,000 for the check with every input free
   * - run time, both treatments
     - 602 s at 8 threads, 59 s of it the chain flush (603 s and 850 s in
       the two later runs)

The model check ran first and passed: 99 cell functions on 2,600 input points
and 1,820 capture and output values of 315 flops and 140 outputs over four
random loads, each against the Liberty function evaluated directly. It failed
as required on tests/cases/atpg_wrong_function.txt, a wrong OA211x2 function.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Ports forced
     - Ports held
   * - detected by a capture pattern
     - 535,911
     - 520,273
   * - detected by the chain test
     - 95,653
     - 95,653
   * - redundant
     - 46,682
     - 46,682
   * - tied
     - 2,131
     - 2,131
   * - unused
     - 646
     - 646
   * - blocked by the protocol
     - 3,096
     - 18,734
   * - aborted
     - 0
     - 0
   * - undetected
     - 3,563
     - 3,563
   * - fault coverage
     - 91.84%
     - 89.57%
   * - test coverage
     - 98.96%
     - 96.51%
   * - patterns (core_clk, apb_clk)
     - 5,493 (5,392, 101)
     - 5,384 (5,353, 31)

The test coverage with the ports forced meets the 98% target. The held
treatment starts from the forced treatment's loads with the inputs held, and
needed only 81 SAT calls of its own.

What costs coverage
-------------------

Synthesis ties two or three pins of many wide cells to one net, mostly
OA332x1, AO32x1 and AO332x1 in the window, training and rename units. A pin
that its twin masks changes no output, which proves 39,677 faults redundant
without a SAT call. Another 5,131 are proved redundant by SAT, 3,100 of them
in the tables and arbitration unit.

The scan_mode net and the gates that it holds (the reset bypass, the macro
enable hold and the read-data select) tie 1,959 faults. The functional side
of the same gates needs scan_mode at 0 and is blocked for 3,096 faults. The
1,764 macro input pins that the bypass fold leaves unobserved, the four reset
synchronizer flops and 80 clock-tree faults that reach only the macros are
proved untestable in the model, which takes the macros as black boxes.

With the ports held, 14,111 more faults are blocked because they need an
input set or an output measured.

The chain flush leaves 3,563 faults open. Of them 3,007 are scan flop SE
pins stuck at 0: with the enable stuck low the flop holds or takes its data
input, and where it never takes a known value its power-up value stays
unknown to three-valued simulation, so no difference at scan_out can be
claimed. 266 are clock gate SE pins stuck at 0, and 290 are pins of repair
buffers on the scan_en tree stuck at the value that takes the enable low.

Unchecked
---------

The pattern files were not simulated on the netlist here. The STIL load data
of pattern 0 was shifted into the model by its own shift simulation and gave
the load of the pattern file in every flop, but no STIL reader read the files
back. Redundancy is proved in the capture model, so macro pins and the reset
synchronizers count as redundant although a test through the macros or over
two clock cycles could reach them. The blocked faults are named by constant
propagation with one protocol constraint lifted, which names a cause and
proves nothing.

Layout-7
--------

atpg-2 is make patterns on the final netlist of layout-7 with the generator
of commit 66c542c, 8 threads, while a sign-off run shared the machine. From
that commit a pin counts as tied only when a tie cell holds it. The pins that
scan_mode alone holds, 1,959 faults in atpg-1, are testable with scan_mode
free, so they now go through the protocol's SAT problems and end blocked by
the protocol (or redundant, where even every input free does not test them).
The model check passed with 100 cell functions on 2,578 input points and
failed on the wrong OA211x2 function as before.

.. list-table::
   :header-rows: 1

   * - Class
     - Ports forced
     - Ports held
   * - faults (after collapsing)
     - 693,056 (507,445)
     - 693,056 (507,445)
   * - detected by a capture pattern
     - 538,531
     - 521,662
   * - detected by the chain test
     - 97,486
     - 97,486
   * - redundant
     - 47,851
     - 47,851
   * - tied
     - 16
     - 16
   * - unused
     - 770
     - 770
   * - blocked by the protocol
     - 5,107
     - 21,978
   * - aborted
     - 3
     - 1
   * - undetected
     - 3,292
     - 3,292
   * - fault coverage
     - 91.77%
     - 89.34%
   * - test coverage
     - 98.70%
     - 96.08%
   * - patterns (core_clk, apb_clk)
     - 5,571 (5,475, 96)
     - 5,461 (5,430, 31)
   * - run time
     - 706 s
     - 36 s

The whole run took 844 s, 62 s of it the chain flush. Of the 3,292
undetected faults, 3,020 are scan flop SE pins stuck at 0. A flop that holds
its value through the flush would put a constant where the 0011 flush
toggles, so most of these are likely caught in a real chain test, but the
generator counts none of them without a three-valued difference.

The faults not detected with the ports forced, by unit:

.. code-block:: text

   unit                       total  redundant       tied     unused    blocked    aborted undetected
   window                     21133      19940          0        512          7          0        674
   training                   13755      12354          0        114          3          1       1283
   tables and arbitration     13220       8093          0        104       4923          2         98
   rename and decode           3693       3686          0          0          0          0          7
   crossbar                    1701       1432          0          0          2          0        267
   APB and control             1444        769         16          0        160          0        499
   aligner                     1052        920          0          0          0          0        132
   lookup check                 470        428          0         40          1          0          1
   repair buffers               284          2          0          0         10          0        272
   verify lanes                 148        111          0          0          1          0         36
   clock tree                    80         80          0          0          0          0          0
   MBIST                         59         36          0          0          0          0         23
