Fersmite-VP interface
=====================

Fersmite-VP predicts that a load returns the same value as an earlier
in-flight load or store, and names that producer's physical register and ROB
index so that rename can map the load onto it. This document gives what is
seen at the ports and in the registers, to the cycle where the order matters.
The plan (Fersmite-VP plan) gives the implementation.

Cycles are counted on core_clk. "Cycle t" is the cycle whose closing rising
edge samples an input. Lane or slot i of a bus occupies bits [i*W +: W].

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     - 
     - core clock, 893 ps
   * - core_rst_n
     - in
     - 1
     - async
     - core-side reset, active low
   * - apb_clk
     - in
     - 1
     - 
     - register clock, 10 ns (see Fersmite-VP integration notes, Clocks)
   * - apb_rst_n
     - in
     - 1
     - async
     - register-side reset, active low
   * - rn_valid
     - in
     - 8
     - core_clk
     - slot holds a micro-op
   * - rn_load, rn_store
     - in
     - 8 each
     - core_clk
     - slot is a load, a store
   * - rn_pc
     - in
     - 8 x 20
     - core_clk
     - PC bits above the instruction alignment
   * - rn_preg
     - in
     - 8 x 9
     - core_clk
     - a load's destination or a store's data register
   * - rn_rob
     - in
     - 8 x 9
     - core_clk
     - ROB index, wrap bit in bit 8
   * - pd_valid
     - out
     - 4
     - core_clk
     - prediction lane is valid
   * - pd_slot
     - out
     - 4 x 3
     - core_clk
     - rename slot of the predicted load
   * - pd_kind
     - out
     - 4
     - core_clk
     - producer is a store (1) or a load (0)
   * - pd_preg, pd_rob
     - out
     - 4 x 9 each
     - core_clk
     - producer's register and ROB index
   * - vf_valid
     - in
     - 4
     - core_clk
     - verify lane is valid
   * - vf_rob
     - in
     - 4 x 9
     - core_clk
     - ROB index of the verified load
   * - vf_load_data, vf_prod_data
     - in
     - 4 x 64 each
     - core_clk
     - load result, value of the producer's register
   * - mm_mismatch
     - out
     - 4
     - core_clk
     - the lane's two values differed
   * - mm_flush, mm_flush_rob
     - out
     - 1, 9
     - core_clk
     - flush from the oldest mismatching load
   * - tr_valid
     - in
     - 4
     - core_clk
     - training lane is valid
   * - tr_pc, tr_dist, tr_kind
     - in
     - 4 x 20, 4 x 8, 4
     - core_clk
     - trained load, its producer distance (0 means none), producer kind
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - APB3 control
   * - apb_paddr, apb_pwdata
     - in
     - 12, 32
     - apb_clk
     - byte address, write data
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - apb_clk
     - read data, ready, error
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - 
     - test mode: bypasses the reset synchronizers, disables the SRAMs
   * - scan_in, scan_out
     - in, out
     - 17 each
     - 
     - chains 0 to 15 on core_clk, chain 16 on apb_clk

Every data interface is valid-only. Rename never stalls, so the block accepts
a rename group, a verify lane and a training lane in every cycle. In functional
use scan_en and scan_mode are held at 0.

Rename groups
-------------

A slot is a memory op when rn_valid and rn_load or rn_store are set. A slot
with both rn_load and rn_store set is treated as a store. The first six memory
ops of a group, in slot order, are recorded. Further memory ops in the same
group are not recorded, are never predicted and are not counted by distances.
The training source must count in the same way.

A recorded op's rank is its position among the recorded ops of its group (0 to
5). Its producer kind is 1 for a store and 0 for a load.

The valid slots of a group must carry consecutive ROB indices in slot order,
modulo 512, as rename hands them out. The block uses this to retire window
entries whose ROB index is handed out again.

The first four loads among the recorded ops are looked up, in slot order, on
lanes 0 to 3. Further loads get no prediction.

Predictions
-----------

A group presented in cycle t has its predictions on pd_* in cycle t+6. Lane l
of the prediction carries the l-th looked-up load of that group. When
pd_valid[l] is 0, every other field of lane l is 0. pd_slot gives the rename
slot of the load, and pd_kind, pd_preg and pd_rob give the producer's kind,
register and ROB index as presented on rename.

A distance d of 1 or more names the d-th recorded op before the load in rename
order, counting recorded ops of earlier groups too. A load of rank r with
1 <= d <= r takes its producer from its own group (the recorded op of rank
r - d). A load with d > r takes it from the in-flight window.

A load is predicted when every condition below holds:

- prediction is enabled (CTRL.predict_enable), the core side has finished its
  initialization, and no MBIST run is active;
- its lane won its distance bank and its confidence bank (see Bank access);
- the distance word has good parity, its tag equals the load's tag, its
  confirmed bit is set and its distance is at least 1;
- its confidence counter is at least CTRL.threshold;
- the kind stored in the distance word is 0 (load), or CTRL.store_disable is 0;
- the producer is a window producer (d > r), or CTRL.bypass_disable is 0;
- for a window producer, the producer is within reach (see Window reach) and
  its window entry is valid;
- the producer's kind equals the kind stored in the distance word;
- the producer is older than the load by ROB age, that is
  (load ROB - producer ROB) mod 512 lies in 1 to 255;
- the load's ROB index is not the held retry index (see Flush retry).

A group presented in cycle t is judged by the CTRL.threshold,
CTRL.store_disable and CTRL.bypass_disable that the core copy of CTRL holds in
cycle t+2, so all three come from one CTRL word. CTRL.predict_enable applies
to a group presented in cycle t as the core copy holds it in cycle t+1, a
cycle before the other three fields. Because the producer's kind
must equal the stored kind, store_disable stops exactly the predictions whose
producer is a store, from the window and from the group alike, and predictions
from loads go on. bypass_disable stops exactly the predictions whose producer
is in the load's own group (1 <= d <= r), whatever its kind, and predictions
from the window go on. Training is not affected by either bit, so the
distances keep training while a bit is set and are predicted again once it is
cleared.

Window reach
~~~~~~~~~~~~

The window has D entries (D = 256). Each recorded op takes the next entry in
allocation order and overwrites the oldest. A load of rank r in a group of n0
recorded ops, followed by a group of n1 recorded ops (the group presented in the
next cycle, possibly empty), is predicted from the window only if
d - r + n0 + n1 <= D. Every distance up to D - 12 (244) is therefore always
within reach, and no distance above D - 1 (255) ever is.

Window entry retirement
~~~~~~~~~~~~~~~~~~~~~~~

When rename hands out a ROB index, the window entry that holds that index
(compared without the wrap bit) becomes invalid, because its op has retired or
been flushed. For a group with at least one valid slot, every entry whose ROB
index bits [7:0] lie in the range that starts at the first valid slot's index
and spans the number of valid slots, modulo 256, is cleared. The group's own
recorded ops are written into the window at the same time and are valid.
A load's prediction sees the retirements made by its own group and by the next
group, and none made later.

Flush retry
~~~~~~~~~~~

When mm_flush is asserted, the block holds mm_flush_rob as the retry index. If
an index is already held, it keeps the older of the two by ROB age. The first
rename group with a valid slot whose rn_rob equals the held index clears the
hold, and if that slot is a looked-up load, it gets no prediction. The index
is held from the cycle in which mm_flush is asserted, so a group presented in
that cycle already meets it, after the older of the two indices has been kept.
A mispredicted load therefore always makes progress on its retry, whatever the
state of training.

Tables
------

The distance table has 16 banks of 256 words of 34 bits. The confidence table
has 4 banks of 256 words of 32 bits, eight 4-bit counters to a word.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - distance bank
     - pc[3:0]
   * - distance row
     - pc[11:4] xor pc[19:12]
   * - tag
     - pc[19:4]
   * - confidence bank
     - pc[4:3]
   * - confidence row
     - pc[12:5] xor {0, pc[19:13]}
   * - counter index
     - pc[2:0], counter i in word bits [4i+3:4i]

.. list-table:: Distance word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tag
   * - 23:16
     - distance
   * - 24
     - kind (1 store, 0 load)
   * - 25
     - confirmed
   * - 33:26
     - parity: bit 26+j is the exclusive OR of word bits k, for k in 0 to 25
       with k mod 8 equal to j

A word of all zeros has good parity and is unconfirmed.

Bank access
~~~~~~~~~~~

Every bank serves one access a cycle. The accesses of a cycle are decided in
this order:

1. Lookups. In each bank, the lowest lane that uses it wins. A higher lane that
   reads the same word shares the read. A higher lane that needs another word
   loses the bank.
2. An aged training access (see Training) takes its bank from the lookups. Every
   lane that used that bank loses it.
3. A pending training write, in a bank that no lookup uses.
4. Training reads, in banks that no lookup uses, or sharing a lookup's read of
   the same word.

A lane that loses its distance bank or its confidence bank gets no prediction
and is counted once as a bank conflict. While CTRL.predict_enable is 0 no
lookup uses a bank.

Training
--------

A training record presented in cycle t is queued at the end of cycle t+1, when
training is enabled (CTRL.train_enable), the core side has finished its
initialization and no MBIST run is active. Otherwise it is ignored and not
counted. The queue holds 16 records. Records of one cycle are queued in lane
order, and a record that finds the queue full is dropped and counted. The
space counted is that at the start of the cycle, before the records that issue
in the same cycle leave.

Each record is one read-modify-write of its distance word and its confidence
word. Records leave the queue in order, up to four a cycle. In each cycle the
oldest four records are considered in order, and each issues its two reads
only if every older record of the four issues, and if:

- no earlier record of this cycle uses its distance bank;
- no earlier record of this cycle uses its confidence bank for another word,
  or the same counter of the same word (records for different counters of one
  word share one read-modify-write);
- neither of its banks is busy with a read-modify-write issued in an earlier
  cycle (a bank is busy from the cycle after the read until its own word is
  written or its write is skipped);
- each of its banks is free of lookups, or a lookup reads the same word in that
  bank, or the record is aged, or, for its confidence bank, an aged record of
  the same cycle reads the same word.

The oldest record is aged once it has waited 16 cycles at the head of a
non-empty queue without issuing.

The read data is seen in the next cycle, which computes the new words. With
the old distance word W and the record's tag, distance d and kind k:

- same producer: W has good parity, and W holds this tag, distance d and kind k,
  and d is at least 1;
- the new distance word holds the tag, distance d, kind k (0 when d is 0) and
  confirmed set exactly when it is the same producer;
- the record's counter is incremented on the same producer, saturating at 15,
  and cleared otherwise. An increment at 15 is counted as a dropped counter
  update.

A word whose new value equals the old is not written. Each changed word waits
in its bank's write buffer and is written in the first cycle in which no
lookup uses the bank, or, once it has waited 16 cycles, in the next cycle,
taking the bank from the lookups. A changed word is written at the earliest
in the second cycle after its read, and a bank whose word does not change is
free again in that cycle. A record therefore updates both its words or
neither, and is never dropped after it leaves the queue.

Verify lanes
------------

A verify lane valid in cycle t asserts mm_mismatch[l] in cycle t+2 when its
vf_load_data and vf_prod_data differ. In cycle t+3, mm_flush is asserted when
any lane mismatched, with mm_flush_rob the ROB index of the oldest mismatching
load by ROB age (a is older than b when their wrap bits are equal and a[7:0] is
less than b[7:0], or when they differ and a[7:0] is greater). Equal indices
resolve to the lower lane. mm_flush_rob is 0 when mm_flush is not asserted.
The verify lanes work whenever the core side is out of reset, whatever the
control word holds.

Registers
---------

The APB3 slave runs on apb_clk. Registers are 32 bits at word-aligned byte
addresses, and paddr[1:0] is ignored. A core-side register is one whose value
crosses to or from core_clk. An access to a core-side register while the core
side is in reset or initializing, or while STATUS.core_ready is 0, completes
with PSLVERR and, for a read, PRDATA of 0. An access to an address not listed
completes with PSLVERR, as does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - APB
     - 0x46560001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - core
     - 0x00000020
     - [0] predict_enable, [1] train_enable, [2] store_disable (new in
       release 1.3), [3] bypass_disable (new in release 1.4), [7:4]
       threshold, [8] mbist_run
   * - 0x008
     - STATUS
     - RO
     - APB
     - 0x00000000
     - [0] core_ready, [1] ctrl_busy
   * - 0x010
     - MBIST
     - RO
     - core
     - 0x00000000
     - [19:0] fail, a bit a macro, [30] running, [31] done
   * - 0x020
     - LOOKUPS
     - RO
     - core
     - 0
     - looked-up loads while prediction is enabled and running
   * - 0x024
     - PREDICTIONS
     - RO
     - core
     - 0
     - pd_valid bits asserted
   * - 0x028
     - CONFLICTS
     - RO
     - core
     - 0
     - lanes that lost a bank
   * - 0x02C
     - PARITY
     - RO
     - core
     - 0
     - lanes that won their banks and read a distance word with bad parity
   * - 0x030
     - MISMATCHES
     - RO
     - core
     - 0
     - mm_mismatch bits asserted
   * - 0x034
     - FLUSHES
     - RO
     - core
     - 0
     - cycles with mm_flush asserted
   * - 0x038
     - TRAIN_DROPS
     - RO
     - core
     - 0
     - training records dropped at a full queue
   * - 0x03C
     - COUNTER_DROPS
     - RO
     - core
     - 0
     - counter increments lost at saturation

Bits that the table does not name read as 0 and are ignored on write.

Counters wrap at 2^32 and are not cleared by a read. MBIST fail bit i is
distance bank i for i below 16, and confidence bank i - 16 above.

CTRL is held on both sides. While STATUS.core_ready is set, a read returns
the APB side's copy with no wait state, and otherwise it completes with
PSLVERR like any core-side register. A CTRL read whose setup falls in the
first two apb_clk cycles after core_rst_n falls may still return the APB copy.
A write completes only when the core side acknowledges the whole word, some
cycles of both clocks later. A write that meets a core side in reset or
initializing, or sees the core side enter reset before the acknowledge,
completes with PSLVERR and changes neither copy. The APB side sends its copy
again whenever the core side finishes its initialization and after every APB
reset, so the two copies never disagree for longer than one handshake.
STATUS.ctrl_busy is set from the start of a write or resend until the core
side's acknowledge has been withdrawn, a few cycles after the write completes.

A read of a core-side register takes a snapshot of all of them on the core
side and returns the addressed one. The snapshot is not cleared by a core
reset, and a read that meets a core reset completes either with PSLVERR and
PRDATA 0 or, if its acknowledge crossed first, with the snapshot, never with
other data.

Writes and reads complete in order, one at a time, and the block never inserts
a wait state into an access to an APB-side register, except that an access in
the two apb_clk cycles after apb_rst_n is released waits, with PREADY low,
until the APB side's own synchronized reset ends.

MBIST
~~~~~

MBIST starts when the core side receives CTRL.mbist_run set while MBIST.done
is clear. It stops lookups and training, discards the queued and in-flight
training records without counting them, and runs March C- over all 20 macros
in parallel, first with a solid background (all zeros) and then with a
checkerboard (0x5...5 on even rows, 0xA...A on odd rows). It then writes
zeros to every word, sets MBIST.done and records a fail bit for each macro that
read a wrong value. Lookups and training resume after it. MBIST.done stays set
until CTRL.mbist_run is cleared, so a new run needs a write of 0 and then 1.
A core reset clears MBIST.done, so if the control word still has mbist_run set,
the resend after initialization starts a new run. Fail bits are cleared at the
start of a run and by a core reset. Clearing mbist_run during a run does not
stop it: the run completes, with its fail bits and final zeros, and MBIST.done
stays clear. A run makes 5,376 cycles of macro accesses.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. In scan_mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - core_rst_n
     - three apb_clk cycles and 33 core_clk cycles, whichever is longer (30 ns
       at the rated clocks)
     - the window and pointer, the pipeline, the training queue and write
       buffers, the event counters, the core copy of CTRL (to its reset
       value), MBIST state and results, the verify lanes, the retry index
   * - apb_rst_n
     - three apb_clk cycles and 33 core_clk cycles, whichever is longer (30 ns
       at the rated clocks)
     - the APB copy of CTRL, the handshakes and the APB state machine

A core reset alone ends in initialization: the BIST engine writes zeros to
every word of the 20 macros, which takes 256 cycles, and no lookup or training
takes place until it ends. STATUS.core_ready is set a few apb_clk cycles after
that, and the APB side then sends its copy of CTRL, so the core side runs with
the last written control word again. Rename groups are recorded in the
window, and verify lanes taken, from the group presented in the second
core_clk cycle after the one in which core_rst_n rises (the third if the
release resolves late in its synchronizer), during initialization too. pd_*
and mm_* are 0 from the first core_clk edge after core_rst_n falls.

An APB reset alone clears the APB copy of CTRL to its reset value and sends it
to the core side, which changes the core's behaviour accordingly. An access
that is in progress at the APB reset is abandoned. Core-side state other than
the control word is untouched. STATUS.core_ready reads 0 for an access whose
setup phase is at one of the first four apb_clk edges after apb_rst_n rises
(five if the release resolves late in its synchronizer), so a core-side
access then completes with PSLVERR.

The minimum lengths cover the synchronizers of both clocks, the six-stage
pipeline and one handshake. Resets of any length above the minimum, in any
order and overlap, leave the block in the same state as the two resets alone.
