Integration notes
=================

Hosur-WBF is placed once per big core, eight times in the SoC, as a hard
block with an L-shaped outline. The load-store unit takes the notch at the
southeast corner. The port-level rules are in the interface page, and the
floorplan guide derives the outline and the pin plan. Every measured
figure on this page names the run that it comes from.

Outline
-------

The two revisions share the bounding box, the partitions and every pin off
the notch. Revision B cedes the 14 um strip along the notch's north edge,
its long inner edge, to the load-store unit. Coordinates are in um from
the southwest corner of the box.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Bounding box
     - 418.99 x 286.47 um (120,027 um2)
     - the same
   * - Notch, southwest and northeast corners
     - (121.77, 0) and (418.99, 101.02)
     - (121.77, 0) and (418.99, 115.02)
   * - Notch size
     - 297.22 x 101.02 um, 25.0% of the box
     - 297.22 x 115.02 um
   * - Outline area
     - 90,002 um2
     - 85,841 um2
   * - Strip ceded to the load-store unit
     -
     - 297.22 x 14 um (4,161 um2, 4.6% of revision A)
   * - Layers used
     - M1 to M7
     - the same

The sizes come from the floorplan report and the revision comparison of
the release's layouts (commit fc2ee35). The top's abstract obstructs the
L alone, on M1 to M7 and the cuts between them, so the notch (with
revision B's strip) is free on every layer, and you can route over the
fabric on M8 and above. Its supply pins are vertical VDD and VSS straps
on M7, and the partitions' GDS is merged into the top's.

Pins
----

The pin table (`Top pins <pin_table.rst>`_) is generated from the top's
DEF of each revision. It lists every interface's pins by edge and layer
with their spans, the clock, reset and test pins one by one, and the
supply straps.

Each slice's operand lanes and pipe result lanes leave the north edge over
that slice, and the pipe tags, valids, credits and ``opnd_valid`` leave it
over ``u_ctrl``. The issue channel enters the west edge at the band. The
load lanes enter the notch edges under their slices (``u_slice0``'s on the
notch's west edge), with the load tag, valid and credit under ``u_ctrl``.
Clock, reset and test are on the south edge of the foot.

The notch pins stand on every second M5 track (M4 on the notch's west
edge), 0.096 um inside the notch edge, because the router needs 0.072 um
of space to the notch. Your wires from the load-store unit cross the edge
to reach them. In revision B the pins on the notch's north edge
are 14 um further north and those on its west edge 6.9 um, in the same
order. The revision comparison of the release found all 3,053 other pins
unmoved.

The constraints assume that a ``BUFx2_ASAP7_75t_R`` drives every input
and that every output sees 10 fF. Every port of the result, load, credit
and operand interfaces, and ``rst_n``, has a ``BUFx2`` of its own beside
its pin, and so does every issue port in revision B. In revision A the
issue channel is driven by the repeaters of its long wires, and in both
revisions the clock and the test ports by their trees and repeaters.

Clock
-----

``clk`` is the LPDDR5X-7500 controller's CK at 937.5 MHz (1066.67 ps),
shared with the core so that no path crosses clocks. Scan shift runs the
same pin at 100 MHz.

The port budgets count from the clock at the fabric's registers, not at
the pin. Each level times its ports from the mean clock arrival at its
registers once the tree is built, and the levels' trees are balanced so
that their port registers see the clock together. You must therefore
budget the fabric's insertion delay as the clock latency of its port
registers, and clock the logic on the other side of each port to match.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Meaning for your logic
   * - Result and load channels (``fma0_*``, ``fma1_*``, ``perm_*``,
       ``ld_*`` inputs)
     - 430 in
     - Data reaches the pin within 430 ps of the reference edge
   * - Issue channel (``iss_*`` inputs)
     - 570 in
     - Data reaches the pin within 570 ps of the reference edge
   * - Credits, ``iss_ready``, ``opnd_valid``, operands
     - 480 out
     - The output is stable 480 ps before the next reference edge
   * - ``scan_in``, ``scan_out`` in shift
     - 5,000 in and out
     - At the 10 ns shift period
   * - ``scan_en`` in function
     - 400 in
     - A change reaches the pin within 400 ps of the reference edge at
       the function clock

The clock plan in the floorplan guide puts the control's port registers
25 ps after the slices' and the top's own registers 15 ps after them,
each within 15 ps either way. The offsets serve the issue channel, whose
wire from the west edge to the control is the longest into any register.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Slow
     - Fast
   * - Insertion delay in the timing view, earliest and latest register,
       revision A
     - 498.4 to 585.3 ps
     - 283.8 to 338.7 ps
   * - The same, revision B
     - 491.7 to 595.0 ps
     - 274.8 to 339.5 ps
   * - Clock at the 3,803 port registers, timed flat, revision A
     - 535.0 to 572.7 ps, mean 546.8 ps
     - 301.1 to 337.3 ps, mean 311.9 ps
   * - The same, revision B
     - 527.7 to 589.7 ps, mean 546.4 ps
     - 291.7 to 337.9 ps, mean 308.7 ps
   * - Control after the slices, revision A (plan 25 +/- 15 ps)
     - +18.8 ps
     - +20.7 ps
   * - Top's own registers after the slices, revision A (plan
       15 +/- 15 ps)
     - +15.6 ps
     - +19.2 ps
   * - Control after the slices, revision B
     - +41.2 ps
     - +24.9 ps
   * - Top's own registers after the slices, revision B
     - +11.0 ps
     - +9.8 ps

Release 1.2 meets the plan in revision A. In revision B the control's
registers are 1.2 ps past the plan's late edge at the slow corner, as
the pending list says. Your logic on the far side of the issue channel
and the top's own ports sees these offsets.

The view figures are read from the timing views of the release package.
The flat figures and the offsets come from ``make flat-timing`` and
``make targets-check`` on the layouts of release 1.2. The timing views give the
delay at a clock slew of 0 ps, and their tables give its growth with the
slew at ``clk``. The flat figures take each register's arrival as the
middle of its early and late arrival.

Reset
-----

``rst_n`` is asynchronous at the pin and synchronized inside the fabric.
Each block of the core synchronizes it on its own, so the releases do not
line up, and the fabric holds its credits back until every producer can
count them. If ``rst_n`` rises just after a rising edge of ``clk``, the
next rising edge is edge 1.

.. list-table::
   :header-rows: 1

   * - Event
     - Function mode
     - Test mode
   * - The fabric's logic leaves reset
     - edge 12
     - edge 10
   * - ``iss_ready`` and the first credit pulse are high
     - from edge 13
     - from edge 11
   * - Credit pulses of each channel (D = 3)
     - cycles 13 to 15
     - cycles 11 to 13
   * - Every producer's credit counter is out of reset
     - by edge 11
     - by edge 9
   * - Credits, ``iss_ready`` and ``opnd_valid`` are low after ``rst_n``
       falls
     - from the third rising edge
     - the same

If ``rst_n`` is low from power-up, credits, ``iss_ready`` and
``opnd_valid`` are low from the fourth rising edge on. A credit pulse that
reaches a counter still in reset is lost, and the channel then runs with
fewer credits, or none, until the next reset.

The producers' credit counters (FMA pipes, permute unit, load return) and
the issue logic must be reset with the fabric. A producer that kept its
credits across a reset of the fabric alone would overflow a queue, and a
producer reset alone would wait for credits that the fabric believes it
has returned. The register file is not cleared, and operand lanes read
zero after reset.

Credits
-------

Every producer starts with no credits after reset and receives D pulses,
so it need not know D.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
   * - A credit pulse in cycle m can be spent from
     - cycle m + 1
   * - A result presented in cycle n without waiting returns its credit in
     - cycle n + 2
   * - After traffic stops, every producer holds D credits again within
     - 64 cycles

The credit outputs are stable 480 ps before the end of the cycle, so the
producer's counter must use a pulse combinationally in its issue decision
of the next cycle. A producer that registers the pulse first sends three
results in four cycles and cannot sustain a bank-spread stream. With D = 3
and each credit spent at once, a producer presents one result per cycle.

Issue and operands
------------------

The issue logic must hold a packet until ``iss_ready`` is seen high. The
operand consumer takes ``opnd_valid`` as the only sign of a delivered
operand. Operands of a group arrive in pass order. Each bank serves two
reads a cycle, so the reads of a group fall into passes. An early read is
a port whose tag equals the tag of a result presented in the group's own
cycle. Early reads come first in their bank, and early ports that share
a register count as one read, so every dependent read lands in pass 0 or
1.

.. list-table::
   :header-rows: 1

   * - Case
     - Read to operand (cycles)
     - Result to dependent operand (cycles)
   * - Pass 0, first and second read of each bank
     - 4
     - 4
   * - Pass 1, third and fourth read
     - 5
     - 5
   * - Pass 2, fifth and sixth read
     - 6
     - no dependent read
   * - Pass 3, seventh and eighth read of one bank (late)
     - 7
     - no dependent read
   * - Waiting for a partial write (late)
     - 5 or more after the awaited result's write slot is granted
     - 6 or more
   * - Accepted while the previous group waits (late)
     - one more for every cycle of that wait
     - one more for every cycle of that wait

The core's schedule allows 6 cycles from read to operand and 5 from a
result to a dependent operand. Every group with at most six reads of each
bank that does not wait, and is not accepted behind a waiting group, meets
both bounds. The three cases marked late are late by design and show on
``opnd_valid``. A group waits when the youngest result that covers an
element of its register sets only one of the element's two bytes. The
bench run ``workload`` measured 4 cycles for both figures, and 4,000
results and 8,000 operands per thousand cycles, in the release runs of
both revisions at fc2ee35.

``iss_ready`` counts a group's passes from its tags at the pins, as if no
two ports shared a read. After a group whose early ports share reads it can
stay low for one cycle more than the group needs.

Configuration
-------------

Slice enables and the calendar priority are set by configuration packets
on the issue channel (``iss_cfg`` high), so configuration has no pins of
its own. A packet accepted in cycle n applies to the results and groups
presented from cycle n + 4 on. To power a lane slice down, send a packet
with its enable bit clear. Its clock stops once its pending writes and
reads have finished, and its register contents are kept.

Test
----

Every flip-flop but the two stages of the reset synchronizer is on one of
twelve scan chains. The chains, ``scan_en`` and ``test_mode`` are on the
south edge of the foot.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Level
     - Length (flops)
   * - 0, 1
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``u_slice0``
     - 1,489 and 1,488
   * - 2, 3
     - ``scan_in[3:2]``, ``scan_out[3:2]``
     - ``u_slice1``
     - 1,489 and 1,488
   * - 4, 5
     - ``scan_in[5:4]``, ``scan_out[5:4]``
     - ``u_ctrl``
     - 1,324 and 1,323
   * - 6, 7
     - ``scan_in[7:6]``, ``scan_out[7:6]``
     - ``u_slice2``
     - 1,489 and 1,488
   * - 8, 9
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``u_slice3``
     - 1,489 and 1,488
   * - 10, 11
     - ``scan_in[11:10]``, ``scan_out[11:10]``
     - the top's own flip-flops
     - 8 and 7

The lengths come from the stitch messages of each level's placement in
the layouts rebuilt at c82cdff, and the top's chains are the same in both
revisions. Every scan flop shifts from its inverted output, so in the
scan check's runs so far a chain of odd length returned its pattern
inverted. ``make scan-check`` shifts every chain of the routed layouts.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - Function
     - 0
     - 0
     - 937.5 MHz
   * - Scan shift
     - 1
     - 1
     - 100 MHz

Every clock gate takes ``scan_en`` as its test enable, so every chain
shifts while ``scan_en`` is high. ``test_mode`` bypasses the reset
synchronizer, so the tester controls reset directly from ``rst_n``, and
the release comes two edges earlier than in function mode (see Reset).
With ``scan_en`` low no scan input reaches a register, so function mode
does not time the scan inputs. ``scan_en`` is timed in function mode: the
tester must change it within 400 ps of the reference edge at the function
clock, because every scan flop and clock gate samples it at that clock
when shift begins and ends. ``test_mode`` is static within a mode. The
top's timing views carry setup and hold checks at ``scan_in`` and
``scan_en``, so that your shift and function timing can use them.

After scan shift the fabric must be reset before function mode, and its
register file then reads as unknown.

Power and IR drop
-----------------

Power is the typical corner's, from the bench run ``workload`` on the
final netlist of each release run (``signoff run --release``) of the
release 1.2 layouts (0c84453). The static IR drop is allowed 3% per
rail, 1.5% in the top's grid and 1.5% in a partition's; the table gives
the worse of the two rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - IR drop, worse rail
   * - ``wbf``, revision A (the whole fabric)
     - 322.0
     - 0.99%
   * - ``wbf``, revision B (the whole fabric)
     - 322.8
     - 0.99%
   * - ``wbf_slice``, each of four
     - 76.6
     - 0.66%
   * - ``wbf_ctrl``
     - 9.5
     - 0.30%

With the top's drop and a slice's added, a cell in a slice sees at most
about 1.7% less than the supply at the pins.

Estimates
---------

The register-file SRAM (``fakeregfile_64x64``) has a typical Liberty view
only. Sign-off derates it by 10% at the slow corner, and it has no layout,
so its cell is empty in the slice's GDS. What rests on it is an estimate:

* the timing of every path into and out of the 32 SRAMs, at both
  corners, and the hold buffers on their inputs;
* power, which counts 2.5 mW for each SRAM, 80 mW of the fabric's
  322.0 mW;
* the IR drop, which rests on that power and on a static analysis that
  draws each partition's current at the middle of its box;
* DRC and LVS inside the SRAM, which are not checked (ASAP7 has no LVS
  deck, so sign-off traces metal to cell pins without extracting
  devices).

Replace the SRAM's views with the characterized ones before you rely on
the fabric's timing, power or IR drop margins.
