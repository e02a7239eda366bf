First check of the stuck-at patterns
====================================

patterns-1 is make check-patterns and make check-pattern-faults, run at
commit fb53852 on the final netlist of layout-6 with the pattern files and
the per-fault file that the pattern generator's make patterns wrote for that
netlist (5,493 forced and 5,384 held capture patterns, test coverage 98.96%
forced and 96.51% held in the generator's report). The generator is not on
this branch. Both targets passed:

.. code-block:: text

   patterns: shift_step parallel PASS, 16 patterns, 197088 bits compared (2240 output, 194848 flop, 0 shifted out) in 7 s, 3 runs
   patterns: patterns_forced parallel PASS, 5493 patterns, 67662774 bits compared (769020 output, 66893754 flop, 0 shifted out) in 534 s, 3 runs
   patterns: patterns_held parallel PASS, 5384 patterns, 65566352 bits compared (0 output, 65566352 flop, 0 shifted out) in 419 s, 3 runs
   patterns: shift_step serial PASS, 16 patterns, 197088 bits compared (2240 output, 0 flop, 194848 shifted out) in 6 s, 1 runs
   patterns: patterns_forced serial PASS, 16 patterns, 197088 bits compared (2240 output, 0 flop, 194848 shifted out) in 6 s, 1 runs
   pattern faults: 20 faulty copies, 40 of 40 parallel runs failed as they must, 1 of 1 serial runs failed as they must
   PATTERN FAULTS PASS

How the patterns are applied
----------------------------

The parallel testbench loads every scan flop in place. The kit's scan flop
keeps its state in an unnamed sequential UDP, so the testbench forces the
cell's internal data net to the value and gives its internal clock net one
rising edge, then releases both and compares each QN with the loaded value
before the pattern goes on. A deposit on the UDP's output net was tried
first and rejected: it changes the net, but a later clock edge to X showed
that the UDP had kept its old state. After one capture pulse on the
pattern's clock, every flop is compared at the net that its QN drives, so a
stuck output shows as it would at scan_out.

The serial testbench shifts 16 patterns of the forced file (patterns 0, 1,
40, 89, 201, 724, 761, 1410, 1671, 2093, 2329, 2776, 3453, 4130, 4386 and
4814, 8 on each clock) through the chains at 100 MHz with both clocks
pulsing, with each chain's inversions taken from its own trace of the
netlist. The trace equals the file's flop lines.

The shift-step file (16 patterns whose capture pulse is taken with scan_en
high, so each chain of that clock moves one step) needs no model of the
logic. It passes through both testbenches ahead of the generator's files,
to show that the loading, the chain arithmetic and the comparison work
before the generator's values are trusted.

Bad inputs
----------

Each check failed on its bad input, with the message checked:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - forced file, first 3 patterns, one unload bit of pattern 1 flipped
     - ``ERROR pattern 1 flop u_predict.u_window.g_entry[98].stored[4]$_DFF_P_: expected 0, seen 1``, 1 mismatch
   * - forced file with flops 100 and 101 of chain 3 swapped
     - serial check not run, ``chain 3 position 100: ... in the file, ... traced``
   * - per-fault file with a first pattern that is not a number
     - ``faults_bad_line.txt:4: cannot parse``

Faults
------

20 faults were drawn (seed 1) one unit at a time, from the 535,911 of 687,682
faults that the per-fault file counts as detected by a capture pattern, over
all 11 units. Each copy of the netlist had one pin stuck (an input pin tied,
an output pin cut from its net and the net driven by the constant) and was
run on the pattern that the generator names as its first detecting one, in
each treatment. Every run failed, with 1 to 33 mismatches.

.. list-table::
   :header-rows: 1

   * - Fault
     - Unit
     - First pattern, forced and held
   * - rebuffer4269 Y stuck-at-1 (also serial, 53 mismatches)
     - repair buffers
     - 0, 0
   * - _090443_ B2 stuck-at-1
     - training
     - 2592, 2515
   * - _089019_ C1 stuck-at-0
     - window
     - 101, 94
   * - _070801_ A stuck-at-0
     - tables and arbitration
     - 186, 168
   * - _105585_ Y stuck-at-0
     - rename and decode
     - 180, 357
   * - _105454_ Y stuck-at-0
     - crossbar
     - 0, 0
   * - _099663_ Y stuck-at-0
     - APB and control
     - 0, 0
   * - remap17728 Y stuck-at-1
     - lookup check
     - 0, 0
   * - rebuffer2721 A stuck-at-0
     - MBIST
     - 4, 3
   * - _066558_ Y stuck-at-0
     - verify lanes
     - 11, 9
   * - _108806_ Y stuck-at-1
     - aligner
     - 5, 4
   * - rebuffer4709 Y stuck-at-1
     - repair buffers
     - 0, 0
   * - _105643_ B stuck-at-1
     - training
     - 0, 0
   * - rebuffer6917 Y stuck-at-0
     - window
     - 0, 0
   * - _091752_ A3 stuck-at-0
     - tables and arbitration
     - 3662, 3579
   * - _113124_ B1 stuck-at-1
     - rename and decode
     - 3, 2
   * - _076810_ Y stuck-at-1
     - crossbar
     - 698, 653
   * - u_control.snapshot_counters[253] SE stuck-at-1
     - APB and control
     - 4, 3
   * - _093660_ A1 stuck-at-0
     - lookup check
     - 546, 504
   * - _070384_ Y stuck-at-0
     - MBIST
     - 7, 6

Run time
--------

make check-patterns took 17 min 8 s and make check-pattern-faults 1 min 31 s.
The parallel check costs about 0.25 to 0.3 s a pattern in one run, most of
it in the load and the comparison of 12,178 flops, so each file is shared
over three runs of one thread each. The reason for one thread is given in
Tools, Pattern checks.

What was not checked
--------------------

- The serial check shifts 16 patterns of the forced file. The other forced
  patterns and the held file are checked in place only.
- Each faulty copy runs only the pattern that the generator names as its
  first detecting one. The patterns are independent, so the copy fails the
  whole check, but the claim that no earlier pattern detects it is not
  tested. Faults on macro pins and faults of the chain class were not drawn.
- The held file measures no output, so only flops are compared there.
- The simulation is zero-delay with the kit's models and no specify paths.
  The clock gates' latches close one delta after their clock rises, and no
  race between them and the flops was looked for beyond the checks passing.
- The STIL files and their flush pattern were not read.

Layout-7
--------

patterns-2 is the same two targets at commit 66c542c on the final netlist of
layout-7, with the pattern files of atpg-2 (5,571 forced and 5,461 held
capture patterns). Both passed, with 20 new faults drawn from that run's
per-fault file:

.. code-block:: text

   patterns: patterns_forced parallel PASS, 5571 patterns, 68623578 bits compared (779940 output, 67843638 flop, 0 shifted out) in 500 s, 3 runs
   patterns: patterns_held parallel PASS, 5461 patterns, 66504058 bits compared (0 output, 66504058 flop, 0 shifted out) in 446 s, 3 runs
   patterns: patterns_forced serial PASS, 16 patterns, 197088 bits compared (2240 output, 0 flop, 194848 shifted out) in 6 s, 1 runs
   pattern faults: 20 faults from 11 units, 538533 of 693056 faults of the file detected by a capture pattern, seed 1
   pattern faults: 20 faulty copies, 40 of 40 parallel runs failed as they must, 1 of 1 serial runs failed as they must

The injection draws from faults that either treatment detects by a capture
pattern, 538,533, which is two more than the forced treatment alone (two
faults that the forced treatment aborted and the held treatment detected).
The flipped bit and the swapped chain flops failed as before.
