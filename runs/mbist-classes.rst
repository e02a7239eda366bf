Memory BIST by fault class
==========================

make check-mbist-classes (run mbist-classes-1, commit 95e6caf) simulates the
MBIST run of the testbench on the final netlist of layout-6 once for each memory fault class on a distance
macro (fakeram7_256x34) and once on a confidence macro (fakeram7_256x32).
Each run places one fault in one macro through the fault model's plusargs,
and the class's place in the list picks the bank, so the faults rotate over
the 16 and the 4 macros. The classes, their cells and their expected outcome
with its reason are listed in the class file (tests/mbist_classes.toml),
which was committed before the first run. The table script reads every log
and fails a run that does not complete, whose fault is not placed in the
planned macro, that sets any other macro's fail bit, or whose outcome
differs from the expectation.

Fault model
-----------

The fault model replaces both macro models in the bench and acts only in the
macro that +fault_macro names. The faulty macro starts with zeros in every
word and on its read data, so that a fault that blocks every access gives a
known value. As in the locked model, a cycle with the write enable high
stores the new word and returns the old one.

.. list-table::
   :header-rows: 1

   * - Class
     - Write
     - Read
   * - stuck-at 0 or 1
     - the cell stores the stuck value
     - the stored word
   * - transition up or down
     - a write that would move the cell in the faulty direction leaves it
     - the stored word
   * - inversion coupling
     - a write that moves the aggressor in the given direction inverts the
       victim after storing the word
     - the stored word
   * - idempotent coupling
     - the same write sets the victim to the forced value
     - the stored word
   * - state coupling
     - after every write, the victim takes the forced value while the
       aggressor holds the given state
     - the stored word
   * - address to no word
     - stores nothing
     - all ones
   * - address to two words
     - stores into both words
     - the AND of both words
   * - two addresses on one word
     - the second address writes the first address's word
     - the second address reads the first address's word
   * - data-in, data-out, address bit, write enable, chip enable
     - the pin is held at the stuck value
     - the pin is held at the stuck value

Within one word the coupling fault acts after the write, so it wins over the
value written to the victim in the same write.

Commands and run times
----------------------

::

   make check-mbist-classes FINAL_NETLIST=/var/cache/fersmite-vp/r15/build/fersmite_vp/final.v CHECKS=build/checks
   make check-mbist-classes-case CHECKS=build/checks
   make check-mbist FINAL_NETLIST=/var/cache/fersmite-vp/r15/build/fersmite_vp/final.v CHECKS=build/checks

One netlist run took 3.2 s of wall time on its own (compilation included, 4
threads), so the bench is compiled for every run and no compile-once step
was added. make check-mbist, which now takes the same model for its two
stuck-at-1 runs, passed in 16 s: clean, both stuck bits found, every macro
reached by all 14 passes. The 154 runs took 3 min 57 s and, in a second run of the check,
3 min 21 s, with three runs of four simulator threads at once.

Results
-------

All 154 runs completed, and no run set the fail bit of a macro other than
the faulty one. Every outcome matched its expectation: 134 runs detected the
fault, in the faulty macro's own fail bit only, and 20 did not.

.. list-table::
   :header-rows: 1

   * - Class
     - Variants
     - Distance macro
     - Confidence macro
   * - stuck-at 0 and 1, transition up and down
     - 4
     - 4 detected
     - 4 detected
   * - inversion coupling within one word (aggressor at the lower and higher
       bit, odd and even distance, up and down)
     - 8
     - 8 detected
     - 8 detected
   * - idempotent coupling within one word (the same places, four variants)
     - 16
     - 12 detected, 4 not
     - 12 detected, 4 not
   * - state coupling within one word (the same places, four variants)
     - 16
     - 12 detected, 4 not
     - 12 detected, 4 not
   * - inversion, idempotent and state coupling across two words (aggressor
       at the lower and higher address)
     - 20
     - 20 detected
     - 20 detected
   * - address to no word, to two words, two addresses on one word
     - 3
     - 3 detected
     - 3 detected
   * - data-in and data-out bit, address bit, each stuck at 0 and at 1
     - 6
     - 6 detected
     - 6 detected
   * - write enable and chip enable, each stuck at 0 and at 1
     - 4
     - 2 detected, 2 not
     - 2 detected, 2 not

Every detected run set exactly the faulty macro's bit (for example 00800 for
distance bank 11 and 80000 for confidence bank 3). The classes that are not
detected, each with fail bits 00000 on both macro types:

.. list-table::
   :header-rows: 1

   * - Class
     - Reason
   * - idempotent coupling within one word at an even bit distance,
       <up; 1> and <down; 0>, aggressor at the lower and at the higher bit
     - The forced value is the aggressor's own new value. Both backgrounds
       write two bits at an even distance the same value, so the victim is
       always written the forced value in the aggressor's transition.
   * - state coupling within one word at an even bit distance, <0; 0> and
       <1; 1>, aggressor at the lower and at the higher bit
     - The variant needs the victim to differ from the aggressor, and both
       backgrounds always hold two bits at an even distance equal.
   * - write enable stuck at 1
     - During a read the engine drives the expected word on wd_in, and a
       write cycle returns the old word. Every read therefore becomes a write
       of the value that the word already holds, and still returns it.
   * - chip enable stuck at 1
     - The engine holds the enable high from the first element of the solid
       background to the final fill. The fault adds accesses only outside
       the run, and the first element rewrites every word before the first
       read.

The same coupling variants at an odd bit distance are detected, because the
checkerboard writes such bits opposite values. The write enable stuck at 1
is a weakness of the BIST engine: a macro whose write enable is stuck high
passes MBIST, although in functional use each read would also write the
word with whatever lies on wd_in (reasoned, not simulated).

Check of the table script
-------------------------

make check-mbist-classes-case feeds the table script a plan of two runs
(tests/cases/mbist_classes): a log with a second distance macro's fail bit
set and a missing log. The script exits 1 and reports both:

::

   distance-stuck-1: fail bits 00006: another macro's fail bit is set (2)
   confidence-stuck-1: no log tests/cases/mbist_classes/confidence-stuck-1.log

Probes by hand on copies of real logs also failed a truncated log, a log
without the fault line, an unparsed MBIST line, a time-out exit status and
an expectation turned around.

What was not run or checked
---------------------------

- Each class runs at one place in one macro of each type. Within one word
  only the bit distances 3 and 5 (odd) and 4 and 6 (even) are run, and no
  bit above 31 of the distance macros carries a fault.
- Linked faults, neighbourhood pattern faults, read and write disturb,
  deceptive reads and data retention are not modelled.
- The read value of an address that reaches no word (all ones) and the
  faulty macro's power-up zeros are modelling choices. Other values were not
  run.
- The runs use the netlist without timing, as the other netlist checks do.
- check-mbist-classes is not part of make checks, so make signoff does not
  run it. check-script-cases was not run as a whole. Its MBIST cases and the
  new case were run on their own and failed as expected.

Layout-7
--------

make check-mbist-classes on the final netlist of layout-7, at commit 66c542c,
gave the same table as on layout-6, run for run:

.. code-block:: text

   mbist classes: 77 classes, 154 runs, 134 detected, 20 not detected, 0 failures, see build/checks/mbist_classes/table.txt
