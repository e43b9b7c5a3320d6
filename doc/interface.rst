Hosur-WBF interface
===================

Hosur-WBF writes the results of four execution channels into a register
file of 256 registers of 256 bits and delivers up to eight 256-bit
operands per cycle. It forwards results that have not reached the register
file yet, so you see every result in every operand read that is younger
than the result. This page states everything that you can observe at the
ports. Cycle numbers count rising edges of ``clk``: a value presented "in
cycle n" is sampled at the edge that ends cycle n.

Ports
-----

All ports belong to the one clock ``clk``. ``c`` stands for any of the
four channel prefixes ``fma0``, ``fma1``, ``perm`` and ``ld``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 937.5 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
   * - ``c_valid``
     - in
     - 1
     - A result is presented on channel ``c``
   * - ``c_tag``
     - in
     - 8
     - Destination register number
   * - ``c_mask``
     - in
     - 32
     - Byte write mask, bit ``i`` enables byte ``i`` (bits ``8i+7:8i``)
   * - ``c_data``
     - in
     - 256
     - Result data
   * - ``c_credit``
     - out
     - 1
     - One credit returned to the producer of channel ``c``
   * - ``iss_valid``
     - in
     - 1
     - A packet is presented on the issue channel
   * - ``iss_cfg``
     - in
     - 1
     - The packet is a configuration packet, not a read group
   * - ``iss_src_valid``
     - in
     - 8
     - Bit ``p`` asks for an operand on port ``p``
   * - ``iss_src_tag``
     - in
     - 64
     - Register number of port ``p`` in bits ``8p+7:8p``
   * - ``iss_ready``
     - out
     - 1
     - The issue channel accepts a packet in this cycle
   * - ``opnd_valid``
     - out
     - 8
     - Bit ``p``: ``opndp_data`` carries an operand in this cycle
   * - ``opnd0_data`` to ``opnd7_data``
     - out
     - 256
     - Operand of port 0 to 7
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in function; bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - Twelve scan chains

Byte ``i`` of a register lies in lane slice ``i div 8``. A 16-bit element
``e`` (0 to 15) is bytes ``2e`` and ``2e+1``. Register ``r`` lies in bank
``r mod 4``.

Ordering
--------

Every result and every packet has an age. Results presented in an earlier
cycle are older. Results presented in one cycle are ordered by channel,
``fma0`` oldest, then ``fma1``, ``perm`` and ``ld``. A packet accepted in
cycle n is younger than every result presented in cycle n or earlier, and
older than every result presented later.

The value of a register as seen by a read group is the value that results
in age order, each writing only the bytes that its effective mask sets,
leave behind at the group's age. Results younger than the group never
reach its operands, however long the group waits. This is the only rule
for data. All cases below (merges, queueing, waits, extra passes) follow
from it, so the order in which the fabric writes its banks is free as far
as data goes.

The register file is not cleared by reset. A byte that no result has
written since power-up or since scan shift reads as an unknown value.

Results and credits
-------------------

A producer presents a result by asserting ``c_valid`` with tag, mask and
data for one cycle. It may present a result only while it holds a credit,
and it spends one credit for each. A credit pulse on ``c_credit`` in cycle
m gives one credit that the producer may spend in cycle m + 1 or later.
A result with ``c_valid`` while the producer holds no credit is a protocol
error; the fabric's behaviour is then undefined.

The fabric holds a counter of owed credits for each channel. Reset loads it
with the queue depth D (3 in this design), and the fabric pulses
``c_credit`` once per cycle while the counter is not zero. A producer
therefore starts with no credits and receives D pulses after reset, and you
need not know D. A result's credit falls due:

* in the cycle after it is presented, if its effective mask is zero;
* otherwise in the cycle in which the last lane slice that it touches has
  granted it a write slot.

Several credits falling due in one cycle are each pulsed in later cycles;
none is lost. A result that is granted without waiting, presented in cycle
n, returns its credit pulse in cycle n + 2, so that a producer that spends
each credit at once presents one result per cycle with D = 3.

When traffic stops, every channel's producer holds exactly D credits
again, at most 64 cycles after the last result or packet.

Effective mask
--------------

The effective mask of a result is its ``c_mask`` with the bytes of every
disabled slice cleared, using the slice enables in force in its
presentation cycle (see Configuration). Bytes outside the effective mask
are dropped: they are never written and never forwarded.

Scalar results set mask bits 7:0 (slice 0). 128-bit results set bits 15:0
(slices 0 and 1). Any mask is allowed, including zero, partial elements and
odd bytes.

Read groups
-----------

A read group is a packet with ``iss_valid``, ``iss_cfg`` = 0 and
``iss_ready`` all high in one cycle. It asks for the registers
``iss_src_tag`` on the ports set in ``iss_src_valid``. Each port set
delivers exactly one operand, on ``opnd_valid[p]`` and ``opndp_data``, and
the operands of one group come in order of passes. Groups are served in
the order accepted. Ports that are not set deliver nothing.

Bank passes
~~~~~~~~~~~

Each bank serves two reads a cycle. A port is an early read when its tag
equals the ``c_tag`` of a result presented in the group's acceptance cycle
(any result with ``c_valid``, whatever its mask). The reads of each bank
are ordered: first one read for every register that early reads name, in
order of the lowest port that names it, then every other port in port
order, one read each. The first and second read of bank b are served in
pass 0, the third and fourth in pass 1, and so on, and an early read
serves every early port that names its register. A group has P passes,
the largest pass number plus one (1 to 4). Ports with no request belong to
no pass. Operands of pass k come k cycles after those of pass 0.

At most four results are presented in a cycle, so every early read falls
in pass 0 or 1. For example, with a result to r0 presented in cycle n, a
group accepted in cycle n that reads r4, r8, r12, r16 and r0 on ports 0 to
4 gets r0 and r4 in pass 0, r8 and r12 in pass 1 and r16 in pass 2.

Issue ready
~~~~~~~~~~~

``iss_ready`` in cycle n + 1 is decided in cycle n. It is 0 while
the fabric is in reset, and it is 1 in cycle n + 1 exactly when the
decision cycles still owed, counting every accepted packet that has not
finished its last pass, are at most one at the end of cycle n. A
configuration packet and a group with no port set count one decision
cycle. A group that has not had its first decision counts the passes of
its tags with every port a read of its own (the pin count), and from its
first decision on its passes left in bank order. After a group with P
passes is accepted in cycle n, ``iss_ready`` is 0 in cycles n + 1 to
n + P - 1, and also in cycle n + 1 when the pin count is two or more
while early reads that share a register leave the group one pass. A group
accepted in every cycle that allows it sees no extra delay.

Operand latency
~~~~~~~~~~~~~~~

A group accepted in cycle n whose predecessor has finished its last
decision by cycle n and which does not wait delivers the operands of pass
k in cycle n + 4 + k. The result-to-dependent-operand latency counts from
a result presented in cycle n to the operand of a group accepted in cycle
n that reads its register, the earliest dependent read. Such a read is an
early read, in pass 0 or 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Read to operand (cycles)
     - Result to dependent operand (cycles)
   * - Pass 0, no wait
     - 4
     - 4
   * - Pass k, no wait
     - 4 + k
     - 4 + k, at most 5 (dependent reads are early reads, in pass 0 or 1)
   * - Partial-cover wait
     - at least 2 after the awaited grant, plus 3
     - same, at least 6
   * - Accepted while the previous group waits
     - +1 for every cycle the previous group is late
     - same

The core's schedule needs at most 5 cycles from result to dependent
operand and at most 6 from read to operand. Every group with at most six
reads of each bank that does not wait, and is not accepted while its
predecessor waits, meets both bounds. The following groups are late by
design:

* A group with seven or eight reads of one bank (early ports that share a
  register count one read) delivers its seventh and eighth read in pass 3,
  7 cycles after the read. Its early reads still meet the result bound.
* A group that waits for a partial write delivers the operands of the
  waiting pass at the earliest 6 cycles after the result that it waits
  for, when that result's bank is free, and its later passes one cycle
  apart after that. When the awaited result was presented in the
  group's own cycle, the waiting read is an early read and the wait holds
  pass 0 or 1. For example, with a result to
  r0 that sets byte 0 only presented in cycle n, a group accepted in cycle
  n that reads r4 and r8 on ports 0 and 1 and r0 on port 2 gets r0 and r4
  in cycle n + 6 and r8 in cycle n + 7, when r0's bank is free.
* A group accepted while its predecessor waits is one cycle later for
  every cycle of that wait.

Later operands are visible on ``opnd_valid``.

Partial-cover wait
~~~~~~~~~~~~~~~~~~

For each 16-bit element the fabric takes the youngest result no younger
than the group that is written to the register and whose effective mask
sets at least one byte of the element, among results not yet visible in
the register file. If that result sets only one of the two bytes, the
group waits: it is decided again each cycle until that result has reached
the register file, which is at the earliest two cycles after its write
slot is granted. A result presented in cycle n that sets byte 0 only, read
by a group accepted in cycle n, gives its operand in cycle n + 6 when its
bank is free.

A group that waits is kept; a group accepted in the same cycle is held in
a skid behind it, and ``iss_ready`` falls. While a group waits or a group
has passes left, no younger result is written into a register that the
group has still to read, so the wait ends.

Configuration
-------------

A configuration packet is a packet with ``iss_valid``, ``iss_cfg`` and
``iss_ready`` high. ``iss_src_valid`` is ignored.

.. list-table::
   :header-rows: 1

   * - Bits of ``iss_src_tag``
     - Field
     - Reset value
     - Meaning
   * - 3:0
     - ``enable``
     - 1111
     - Bit s enables lane slice s (bytes 8s to 8s+7)
   * - 5:4
     - ``priority``
     - 00
     - First channel in each bank's calendar order: 0 ``fma0``, 1 ``fma1``,
       2 ``perm``, 3 ``ld``
   * - 63:6
     - none
     -
     - Ignored

A packet accepted in cycle n applies to every result and every group
presented in cycle n + 4 or later. Results and groups presented earlier
keep the earlier setting, even if they are still queued or waiting.

Slice enables
~~~~~~~~~~~~~

A disabled slice drops the bytes of results presented while it is
disabled (effective mask). Results presented before the disable are still
written, and reads accepted before the disable still see the slice's
data. A group presented while slice s is disabled gets zero in bytes 8s to
8s+7 of every operand. For a disabling packet accepted in cycle n, from
cycle n + 8 on and while the slice stays disabled, the lanes of slice s on
port p read zero in every cycle in which port p does not deliver an
operand of a group presented before cycle n + 4, whether or not
``opnd_valid`` is set. Once every write and read of the slice accepted
before the disable has finished, the slice's clock stops. Register
contents are kept while a slice is disabled, and can be read again after
it is re-enabled.

Calendar priority
~~~~~~~~~~~~~~~~~

Each bank writes at most one register per cycle in each slice. Among
results presented in one cycle to different registers of one bank, the
bank writes first the one whose channel comes first in the order
``priority``, ``priority`` + 1, and so on modulo 4. Results to the same
register are merged into one write, the younger byte winning. Priority
changes only when credits come back, never data.

Operand lanes between deliveries
--------------------------------

The lanes of port p hold the last operand delivered on port p until the
next one, except for the lanes of a disabled slice, which read zero as
stated above and stay zero after the slice is enabled again, until port p
delivers. After reset every operand lane reads zero.

Reset
-----

``rst_n`` is synchronized inside the fabric (bypassed when ``test_mode``
is 1) and then takes ten more register stages to reach the logic. If
``rst_n`` rises just after a rising edge, call the next rising edge edge 1.
The logic leaves reset at edge 12. ``iss_ready`` and the first credit pulse
are 1 from edge 13 on, and the D credit pulses of each channel come in
cycles 13 to 12 + D after edge 0 (one per cycle).

The release is held back so that the credit pulses reach producers whose
own synchronizers and reset pipelines release later than the fabric's.
A credit pulse is an event, and a producer whose credit counter is still
in reset loses it for good. Every producer's credit counter must
therefore be out of reset by edge 11, which leaves margin for the two
synchronizers to resolve the same ``rst_n`` edge differently.

When ``rst_n`` falls, credits, ``iss_ready`` and ``opnd_valid`` are 0
from the third rising edge after it and stay 0 until the release above.
Before that edge credits and ``iss_ready`` are free, and operands due are
still delivered, except those of groups presented in the two cycles before
the fall, which may or may not be. A result still queued when ``rst_n``
falls, or presented in the two cycles before, may or may not be written,
separately in each lane slice. With ``test_mode`` at 0, a low pulse
shorter than a cycle also resets the fabric, and the release counts from
its rise. If ``rst_n`` is low from power-up, with no falling edge,
credits, ``iss_ready`` and ``opnd_valid`` are 0 from the fourth rising
edge on. Judge no output before then. The producers' credit
counters and the issuing logic must be reset with the fabric: every credit
is forgotten. Operand lanes read zero after reset.

With ``test_mode`` at 1 the synchronizer is bypassed, so the release
comes two edges earlier: the logic leaves reset at edge 10, and
``iss_ready`` and the first credit pulse are 1 from edge 11 on. Assertion
takes as long as in function mode, and ``rst_n`` must then be low across
a rising edge.

The fabric has one clock domain, so there is no partial reset.

Protocol errors
---------------

The following are errors whose outcome is undefined: a result without a
credit, a packet while ``iss_ready`` is 0, and any ``c_valid`` or
``iss_valid`` while the fabric is in reset.
