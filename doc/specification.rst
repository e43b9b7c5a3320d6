Hosur-WBF specification
=======================

Hosur-WBF is the vector and FP register writeback and bypass fabric of a
big core. It takes four results per cycle from two FMA pipes, the permute
unit and the load return, keeps 256 registers of 256 bits, and delivers
eight 256-bit operands per cycle, forwarding results that have not reached
the register file yet. It runs on one clock, ``clk``, at 937.5 MHz
(1066.67 ps) in ASAP7. What you see at the ports is specified in the
interface page; this page describes how the fabric is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``wbf_slice``
     - ``u_slice0`` to ``u_slice3``
     - Result port and delay registers, queues, byte merge, eight SRAMs,
       copy muxes, element bypass, operand registers, root clock gate
   * - ``wbf_ctrl``
     - ``u_ctrl``
     - Issue and skid registers, source tracking, tag compares, element
       selects, calendars, credit counters, slice gate control
   * - ``wbf``
     -
     - Configuration registers, reset synchronizer and pipeline, test
       control, the five partitions

Slice s holds bytes 8s to 8s+7 of every register. Register r lives in bank
``r mod 4`` at address ``r div 4``. Each bank is two SRAMs, copy A and
copy B, written together and read independently, so a bank serves two
reads per cycle. The SRAM is ``fakeregfile_64x64`` behind the wrapper
``wbf_sram_64x64``. A read and a write of one address at one edge return
the old word.

Every data port of the top is registered in the partition behind it, and
every path between partitions runs from a register to a register.

Pipeline
--------

The control decides in cycle t and the slices act in cycle t + 2 on the
same state, because the result data is delayed two stages in each slice.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``wbf_ctrl``
     - ``wbf_slice``
   * - 0
     - Packet, result tags and masks at the pins; bank counts set
       ``iss_ready`` for cycle 1, and the packet's ports and tags load the
       read register
     - Result data, tags and own mask bytes at the pins
   * - 1 (t)
     - Decide: bank order, tag compares, element selects, partial-cover
       wait, calendars, credits
     - Port registers; read tags travel from the control's read register
   * - 2
     - Command buses travel to the slices
     - First delay stage; read-tag registers, bank order and copy
       allocation, SRAM address setup
   * - 3 (t + 2)
     -
     - Second delay stage (input stage); SRAM read, copy mux, element
       bypass, write slots executed and bytes merged, queue entries
       written
   * - 4
     - ``opnd_valid`` on the pins
     - Operand registers drive ``opnd*_data``

Sources
-------

At decision cycle t the control sees these sources of register data, and
the slice sees the same ones in cycle t + 2:

* four input stages, the results presented in cycle t - 1, one per channel;
* the queue entries, D per channel (12 at D = 3), holding results
  presented earlier;
* the register file.

Every result with a nonzero effective mask is given a queue entry of its
channel in its arrival decision cycle, the lowest-numbered free one.
``alloc_valid`` is set for exactly these results, with the same value in
every slice's copy of the bus. In
every slice the entry is written from the input stage at the end of cycle
t + 2. An entry counts as free when it is live in no slice at the start of
the decision, so an entry granted in cycle t - 1 is not given out again in
cycle t. An entry is live in slice s while the result has bytes in slice s
and either has not been granted there or was granted in the previous
decision cycle: a write granted in cycle t is in the SRAM for reads
decided from cycle t + 2 on, and until then the entry serves as a bypass
source. An entry is freed when it is live in no slice.

Source codes, used by the select bus and the write bus:

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0 to 3
     - Input stage of ``fma0``, ``fma1``, ``perm``, ``ld``
   * - 4 + c * D + k
     - Queue entry k of channel c (4 to 15 at D = 3)
   * - 4 + 4 * D
     - Register file (16 at D = 3)
   * - 31
     - Zero

Age
~~~

Sources are ordered by presentation cycle, then by channel. Input stages
are younger than every queue entry. The control and every slice keep the
same age matrix over the queue entries: an entry allocated in a cycle is
younger than every other entry, except entries allocated in the same cycle
on a higher channel. The control also records which entries were
allocated in the same cycle, for the calendar priority.

Read groups
-----------

The control holds the group being decided (the current group) and one skid
group. A packet accepted in cycle n enters the current group at the end of
cycle n if the current group is empty or finishes in cycle n, otherwise the
skid. A configuration packet occupies the current group for one decision
cycle. Each group keeps the ports it still has to read, its early reads
(see Bank order) and the slice enables in force at
its presentation (its snapshot): for a group accepted in cycle m, the
setting in force for the decision of cycle m + 1.

In each decision cycle the control serves the ports of the current group's
current pass. For port p and element e (16 per port, four per slice), it
considers the sources that are live in the element's slice, were presented
no later than the group, carry the port's tag and whose effective mask sets
a byte of the element. The youngest of them is selected if it sets both
bytes. If it sets one byte the group waits: nothing of it is served in this
cycle and the same pass is decided again in the next. If none qualifies the
register file is selected. A slice disabled in the group's snapshot gets
the zero code.

A source counts as presented later than a group if it was presented after
the group's own presentation cycle. The control marks an entry allocated in
decision cycle t as younger than the current group or the skid group when
that group was accepted in cycle t - 2 or earlier. A result presented in
the group's own acceptance cycle is never marked, so the group sees it.
The mark is carried over when the skid group becomes current.

Read register
~~~~~~~~~~~~~

The read-tag bus is driven by the control's read register and is the same
for every slice.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents in cycle t
   * - ``rd_valid``
     - 8
     - Ports of the current group still to be read
   * - ``rd_tag``
     - 64
     - Their tags
   * - ``rd_fresh``
     - 1
     - 1 in the first decision of a group that entered from the pins
   * - ``rd_early``
     - 8
     - The group's early reads, once they have been found

The register is loaded at the end of cycle t - 1: from the pins for a
packet entering the current group, from the skid when the skid becomes
current, and with the ports left after the pass when a pass is served.
When the group waits, ports and tags stay. After a group's first decision
``rd_fresh`` is 0 and ``rd_early`` holds the early reads found in it,
whether that decision served its pass or waited. Reset clears ``rd_valid``,
``rd_fresh`` and ``rd_early``.

A port of a group is an early read when its tag equals the ``c_tag`` of a
result presented with ``c_valid`` in the group's acceptance cycle, whatever
the result's mask. The early reads are found once, in the cycle after
acceptance, and kept with the group. For a group that entered the current
group from the pins that cycle is its first decision. The control compares
the read register's tags with the input stages. Every slice compares the
read tags arriving on the bus with its own copies of every channel's
``c_valid`` and tag from the cycle before, which it registers whatever its
mask bytes and enables are, and registers the result with the read tags,
so the slice's read-tag stage has the same early reads in cycle t + 1. A
group whose snapshot enables a slice finds that slice's clock running at
the edges that end cycles n and n + 1, and every other group gets zero
codes in it. For a skid group the control compares the skid's tags with
the input stages in the cycle after its acceptance and keeps the result.
``rd_early`` carries it once the skid becomes current, and when the skid
becomes current in that same cycle, ``rd_early`` takes the compare
directly.

Bank order
~~~~~~~~~~

The reads of the ports still to be read are ordered per bank. Every
register that early reads name gets one read, and these come first, in
order of the lowest port that names the register. The other ports follow
in port order, one read each. A pass takes the first two reads of every
bank, and an early read serves every early port that names its register.
The first read of a bank in the pass reads copy A and the second copy B.

The control evaluates this order in the decision cycle t and every slice
in its read-tag stage in cycle t + 1, from the same registered state and
the same function (``order_reads`` in the package), so the ports served,
the copies read and ``opnd_valid`` agree. At most four results are
presented in a cycle, so a bank has at most four early reads, and they all
fall in passes 0 and 1.

Issue ready
~~~~~~~~~~~

The control counts the decision cycles owed: the passes left of the
current group and the passes of the skid group. ``iss_ready`` is
registered, and is 1 in cycle n + 1 exactly when that count at the end of
cycle n is at most one. A group that has not been decided yet counts the
passes that its tags give at the pins, where every port is a read of its
own, because the issue pins carry no tag compare. From its first decision
on, a group counts its passes left in bank order. The count at the pins
is conservative: a group whose early ports share reads can need fewer
passes, and ``iss_ready`` is then 0 for one cycle that the group does not
need.

Operand valids
~~~~~~~~~~~~~~

A port served in decision cycle t has its ``opnd_valid`` bit set in cycle
t + 3, through three registers.

Calendars and write slots
-------------------------

Every slice and bank has a calendar. A result is pending in slice s when
it has bytes in slice s and has not been granted there. In each decision
cycle, for each slice and bank:

#. A pending result is held if it is younger than the current group and
   its tag is read by a port of the current pass or a later one, or
   younger than the skid group and its tag is read by any port of the
   skid group.
#. Among the pending results that are not held and were presented in the
   oldest cycle of all pending results of the bank, the calendar picks the
   one whose channel comes first in the order ``priority``,
   ``priority`` + 1, and so on modulo 4, using the priority in force when
   those results arrived. If there is none, the bank does
   not write in this cycle.
#. The slot writes the picked result's register, merging every pending
   result of the bank that is not held and has the same tag. All of them
   are granted in the slice.

Because the oldest cycle counts held results too, a bank can stay idle for
a cycle behind a held result. The pipeline model shows that this never
stalls a waiting group, because the result that the group awaits is older
than every held one.

The write bus carries, per bank, a write enable and one bit per source
naming the participants. The slice merges the bytes itself: for each byte
the youngest participant whose mask sets it wins. The SRAM write mask is
the union of the participants' masks. Both copies are written.

Credits
-------

A result's credit falls due in its arrival decision cycle when its
effective mask is zero, and otherwise in the decision cycle in which it is
granted in the last slice in which it was pending. Each channel has an
owed counter (0 to D) and a credit register:
``credit = (owed + due) > 0`` and ``owed = owed + due - credit`` at each
edge, where ``due`` is the number of credits falling due in the cycle.
Reset sets ``owed`` to D and ``credit`` to 0.

Configuration
-------------

The top's configuration registers take ``iss_src_tag[5:0]`` when a
configuration packet is accepted, in the cycle after acceptance. The
control registers them again on entry (the new setting, valid from cycle
n + 2 for a packet accepted in cycle n) and delays them three more
cycles (the setting in force, valid from decision cycle n + 5, which
decides the results and groups presented from cycle n + 4 on). The
effective mask of each result is taken once, at its arrival decision, from
the setting in force.

Slice clock gate
~~~~~~~~~~~~~~~~

Each slice has a root clock gate behind ``wbf_clock_gate``. Its enable
comes from the control's ``gate_enable`` register through the slice's own
enable register, which, with the slice's reset register, stays on the
free-running clock. ``gate_enable`` for slice s, decided in cycle t and
acting on the slice edge that ends cycle t + 2, is the OR of:

* every stage from the new setting to the setting in force: the new
  setting's enable in cycles t, t - 1 and t - 2, and the setting in
  force in cycles t and t - 1;
* work for the slice in cycles t and t - 1: an input stage or an entry
  live in the slice, or a current or skid group whose snapshot has the
  slice enabled.

While the setting in force disables slice s, every port not served by a
group whose snapshot enables the slice gets valid select with the zero code
for slice s, so the operand registers are zero when the clock stops. An
element in a slice that the group's snapshot disables takes the zero code
and never makes the group wait. A select code is 31 whenever its port is
not served, even where its valid bit is 0.
Reset sets ``gate_enable`` to 1 in every slice, and the slice's reset
register forces its own enable register to 1. A stopped slice ignores the
zero selects that still reach it, since its operand registers already hold
zero.

Reset
-----

``rst_n`` enters a two-stage synchronizer in the top (``wbf_reset_sync``,
asynchronous assertion, synchronous release), bypassed when ``test_mode``
is 1. Nine top register stages follow, which set together and clear one
after another, so that assertion takes one edge and release nine. Each
partition registers the reset again on its free-running clock and uses
it synchronously, because ASAP7's scan flip-flops have no asynchronous
reset. The control's reset sets the credit counters to D, ``credit``, ``iss_ready`` and the valids of
all groups, entries and buses to 0, the select bus to valid with the zero
code, and ``gate_enable`` to 1. The slice's reset clears its write
enables and sets its select registers to valid with the zero code, so its
operand registers read zero.

Test
----

Every flip-flop outside the synchronizer is scanned. Each partition has
two chains and the top two, on ``scan_in`` and ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
   * - 0, 1
     - ``u_slice0``
   * - 2, 3
     - ``u_slice1``
   * - 4, 5
     - ``u_ctrl``
   * - 6, 7
     - ``u_slice2``
   * - 8, 9
     - ``u_slice3``
   * - 10, 11
     - the top's own flip-flops

The RTL carries the scan ports with the outputs tied low, and the chains
are stitched by location after the first global placement. Clock gates
take ``scan_en`` as their test enable.
