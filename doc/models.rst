Models
======

The ordering rules of the fabric are checked in two small Murphi models
before the control and calendar RTL is written, and a Python reference
model gives the expected operands of the testbench's cases. ``make model``
runs the reference model's tests, checks that the committed cases match
their generator, and runs both Murphi models with Rumur on two threads.
It runs outside CI. ``make model-mutants`` runs broken copies of the
models, each with one rule of the specification changed, and fails unless
every copy is caught.

Reference model
---------------

``model/wbf_model.py`` works at the level of transactions. It keeps a
golden register file of 256 registers of 32 bytes, each byte known or
unknown, and applies results and groups in age order (cycle, then
``fma0``, ``fma1``, ``perm``, ``ld``, then the packet of the cycle). A
result writes the bytes of its effective mask, and a group reads the
register file as it stands at the group's age, with zero in the bytes of
a slice that its snapshot disables. It also gives:

* the bank passes of a group in bank order, from the results presented
  in the group's own cycle, and its pin count, with every port a read of
  its own;
* the decision cycles owed that set ``iss_ready``, counting a packet's pin
  count until its first decision and its passes left after it;
* the operand cycles of every port, n + 4 + k for a group that does not
  wait, with a partial-cover wait taken by the pass that holds the read;
* the end of a partial-cover wait for a fabric without bank contention;
* the owed-credit counter of a channel.

``model/test_wbf_model.py`` checks it on the cases of the interface page,
among them the bank order example, and on random groups for the rules of
the bank order: no more passes than the pin count, early reads in passes 0
and 1 and ahead of the other reads of their bank, and at most two reads
of a bank in a pass.

``model/make_cases.py`` writes the testbench cases in ``tests/cases/``
with a fixed seed. The formats and the rule for presenting them are in
that folder's README.

Messages model
--------------

``model/murphi/wbf_messages.m`` models the messages between a producer,
the issue side and the fabric, one clock cycle at a time. A producer
presents a result while it holds a credit. The fabric takes its
effective mask from the setting in force, gives it a queue entry, and lets
each slice grant in a cycle nothing, any one of its pending results, or
all of them at once. It counts owed credits and pulses one per cycle. The issue
side presents a read group, or a configuration packet, while
``iss_ready`` is 1. A group has a pin count of one to three passes and
any number of passes in bank order up to its pin count, because early
reads that share a register can save passes and the model has no tags.
The fabric keeps the current group and the skid, serves one pass per
cycle unless the current group waits, and applies a configuration packet
to what is presented four cycles after it. ``iss_ready`` counts a group's
pin count until its first decision and its passes left from then on.

A message that a state does not expect is an error:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Credits conserved
     - Credits held, pulsed, owed and spent on results in the fabric do
       not add up to D
   * - No result without a credit
     - A result arrives with no free queue entry
   * - No credit lost or duplicated
     - A producer that holds D credits gets a pulse, or the owed count
       exceeds D
   * - Groups in order
     - The operands of a pass arrive out of group order, twice, or
       beyond the group's pass count
   * - Room for a packet
     - A packet is accepted while ``iss_ready`` is 0 or the skid is full
   * - No extra delay
     - A packet goes to the skid behind a current group that neither
       waits nor finishes in that cycle
   * - Configuration in order
     - A packet is applied out of order, or a group's snapshot is not
       the setting of its presentation cycle
   * - No deadlock
     - A state cannot reach one in which every producer holds D credits
       and no group or result is left

The model has one channel, D = 2, two slices, groups of one to three
passes and one configuration packet in flight. Channels are independent in
credit counting, so a second channel only multiplies the states. Data,
tags, banks and the calendar order are left out: any pending result may
be granted in any cycle, which includes every order the calendars can
choose and every merge, and a group may wait in any cycle in which some result is still
pending. Operands are received in the cycle of their decision, because
the three operand stages cannot reorder them.

Pipeline model
--------------

``model/murphi/wbf_pipeline.m`` follows the specification cycle by cycle.
In each cycle the control decides on its own state (input stages, queue
entries with pending and granted-last bits, the age matrix and the
same-cycle matrix, current and skid group with their marks, calendar,
credit counters, gate enable), and the slice executes the command decided
two cycles earlier on its own registers (port register, two delay stages,
queue entries written from the input stage, its own age matrix, the SRAM,
operand registers). A select reads the SRAM before the write of the same
edge, so a write granted in cycle t is seen by reads decided from t + 2.
Each result carries one data bit for all its bytes, alternating per
channel, so that two results of one channel always differ. A golden
register file is updated in age order at presentation, and every group
takes its expected operands from it when it is accepted.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Data
     - An operand differs from the golden value at the group's age, or a
       select names a source of another register or a partial source
   * - Ownership
     - A select or write reaches an entry that the control has freed
       (the slice forgets a freed entry, so a late use reads an
       undefined value), or a result arrives with no free entry
   * - Order
     - The register file differs from the golden one once the fabric is
       empty, or two participants of one slot name different registers
   * - Wait
     - A group waits six cycles in a row
   * - Credits
     - The owed count exceeds D, or a producer that holds D credits gets
       a pulse
   * - Issue ready
     - A packet is accepted while ``iss_ready`` is 0 or the skid is full,
       or goes to the skid behind a current group that neither waits nor
       finishes in that cycle
   * - Gate
     - A stopped slice gets a select other than zero, a write or an
       entry, a result is presented for an enabled slice while its clock
       is stopped, or its operand lanes are not zero while it is stopped
   * - No deadlock
     - A state cannot reach one in which every group has finished, every
       entry is free and every producer holds D credits

The model has two channels, D = 1, one slice with one bank and one
register of one element (two bytes), and two ports. Each pass reads one
port per bank, and the passes follow the bank order: a port whose
register is written by a result presented in the group's own cycle is an
early read, and early ports of one register share one read. Two ports
make a group of two passes, or of one pass with a pin count of two when
both are early reads. ``iss_ready`` follows the same rule as in the
messages model. Results set byte 0 or both bytes. Covers confirm that
partial-cover waits, merges of both channels in one slot, reads of queue
entries, writes held behind a split group, groups in the skid and early
reads shared by two ports all occur.

The following are left out, to keep the run under five minutes:

* A second register of the bank, and with it the choice between
  registers of one age and the calendar priority. With two registers the
  run did not finish in five minutes.
* A second slice, zero-mask results, the two SRAM copies (written
  together, so one is kept) and the read register as a table of its own
  (the read tags travel with the command). The early reads are found when
  the group is accepted, from the results at the pins, where the control
  finds them one cycle later in the input stages.
* The order of several early registers in one bank, which needs a second
  register. The reference model's tests cover it.
* Slice disable. ``CONFIG_PACKETS`` sets how many configuration packets
  (each toggling the slice enable) the issue side may send, and the run
  of ``make model`` sets it to 0. Runs with packets did not finish in
  five minutes, even when bounded to the first 11 cycles after reset,
  because every cycle of the configuration delay multiplies the states.
  Their partial results are listed below.

Bank order
----------

The specification's bank order serves the early reads of a group first
in their bank, one read for each register shared by its early ports,
where the reads used to be counted in port order. The models were
brought to this rule as follows:

* The reference model orders the reads of each bank from the tags of the
  results presented in the group's cycle, whatever their masks, and keeps
  the port-order count as the pin count. A partial-cover wait now delays
  the pass that holds the waiting read and the passes after it, not the
  whole group.
* The messages model gives each group a pin count and any smaller or equal
  number of passes, and counts the decision cycles owed as the
  specification's Issue ready section states. Groups now have up to three
  passes, and the check "No extra delay" was added.
* The pipeline model orders the reads of its two ports by the same rule
  and counts the decision cycles owed in the same way.

Neither Murphi model checks that the control and the slices agree on the
order of a group's reads or on the copy that each read takes. The read
tags travel with the command and only one copy is kept, so the read
register, ``rd_early`` and the slices' own evaluation of the order are
left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Verdict
   * - Messages model
     - 5,570,057
     - 68
     - no error
   * - Pipeline model
     - 692,082
     - 205
     - no error
   * - Pipeline model, any number of packets
     - 2,840,000 (stopped)
     - 240
     - no error after the fix below
   * - Pipeline model, two packets, 16 cycles
     - 2,440,000 (stopped)
     - 280
     - no error
   * - Pipeline model, one packet, 11 cycles
     - stopped
     - 200
     - no error

Times are wall-clock on two threads of a shared machine, with the
verifiers compiled at ``-O3``. The pipeline model explores its states in
about 60 s and spends the rest proving the deadlock check. At ``-O2`` the
same run took about 280 s, too close to the five-minute limit. The runs
with packets were made before the old-data delay of the SRAM read was
added to the model and are incomplete, so slice disable is not verified
by the models.

The broken copies of ``make model-mutants`` change one rule each, and
each must stop its model with the check named:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule changed
     - Caught by
   * - Messages
     - One credit wire without a counter
     - Credits conserved
   * - Messages
     - ``iss_ready`` while two decision cycles are owed
     - Room for a packet or no extra delay
   * - Messages
     - A group with one pass more than its pin count
     - No extra delay
   * - Messages
     - Passes left counted one short after the first decision
     - Room for a packet or no extra delay
   * - Messages
     - Skid served before the current group
     - Groups in order
   * - Messages
     - Setting in force one cycle early
     - Configuration in order
   * - Messages
     - Skid promoted only when the next packet arrives
     - No deadlock or no extra delay
   * - Pipeline
     - Entry not live in the cycle after its grant
     - Data
   * - Pipeline
     - Entry freed at its grant
     - Ownership or data
   * - Pipeline
     - No hold rule
     - Data or wait
   * - Pipeline
     - Partial cover served without a wait
     - Data
   * - Pipeline
     - Passes left counted one short after the first decision
     - Issue ready
   * - Pipeline
     - Results of a group's own cycle marked younger
     - Data

Decisions
---------

The models had to settle the following, which the specification leaves
open or states in a way that a literal reading gets wrong:

* A result can be granted in its arrival decision from its input stage.
  It still takes a queue entry, which is live for one more cycle as the
  bypass source of reads decided before the write is visible.
* An entry is free for allocation in cycle t only if it is live in no
  slice at the start of cycle t. An entry granted in t - 1 is therefore
  not reused before t + 1. With D = 1 the next result of the channel
  arrives in t + 2 at the earliest (credit due in t - 1, pulse in t,
  result in t + 1), so an entry is always free.
* The hold rule covers the pass being decided as well as the later ones.
* The oldest-cycle rule of the calendar counts held results. When every
  result of the oldest cycle is held, the bank does not write in that
  cycle. This cannot stall a waiting group, because a held result is
  younger than the group and the result that the group waits for is older.
* A result presented in the cycle in which a group is accepted is older
  than the group. The control marks it as not younger even though the
  group is already current when the result is allocated. Read literally,
  the specification's marking rule ("younger than the current group" at
  allocation) marks it younger, and the group then misses the result.
* A group accepted in cycle m takes as its snapshot the setting that is
  in force at decision m + 1, one stage before the setting in force of
  its own cycle.
* While the setting in force disables a slice, the control keeps sending
  valid zero selects to every port not served by a group that enables the
  slice, also after the slice's clock has stopped. The stopped slice
  ignores them. This is safe because the zero selects decided in the last
  two cycles with the clock running have already cleared the operand
  registers, and the model checks that the operand lanes are zero while
  the clock is stopped.

Findings
--------

The first run of the pipeline model with slice disable stopped on a
stopped slice that still received zero selects. The trace is a disable
packet accepted in cycle 1 with no other traffic: the setting is in force
from decision 6, the gate closes for the edge that ends cycle 9, and the
zero select decided in cycle 7 reaches the slice in cycle 9. The
specification was right and the model's check too strict, and the check
now accepts zero selects to a stopped slice as stated above. The
testbench's disable run must include this case: a disable accepted in
cycle n with no other traffic, after which every operand lane of the
slice reads zero from cycle n + 8 on and keeps reading zero while the
clock is stopped.

No other counterexample was found.
