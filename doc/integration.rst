Integration notes
=================

Hosur-WBF is placed once per big core, eight times in the SoC. This page
lists what the core and the SoC must do around it. The port-level rules are
in the interface page, and the floorplan page gives the outline and pin
positions.

Clock
-----

``clk`` is the LPDDR5X-7500 controller's CK at 937.5 MHz, shared with the
core so that no path crosses clocks. It enters at the south edge of the
foot. The fabric's own tree is balanced against the partitions' insertion
delays, so the core must budget the fabric's clock latency at the port
registers, which the timing views state. Scan shift runs the same pin at
100 MHz.

Reset
-----

``rst_n`` is asynchronous at the pin and synchronized inside the fabric.
The producers' credit counters (FMA pipes, permute unit, load return) and
the issue logic must be reset with the fabric. A producer that kept its
credits across a reset of the fabric alone would overflow a queue, and a
producer reset alone would wait for ever for credits that the fabric
believes it has returned. Every producer starts with no credits after
reset and receives D pulses, so it need not know D.

Each block synchronizes ``rst_n`` on its own, so the releases do not line
up. The fabric holds its logic in reset until edge 12 after ``rst_n``
rises and sends the first credit pulse from edge 13, as the interface
page states. Every producer's credit counter must be out of reset by
edge 11. A pulse that reaches a counter still in reset is lost, and the
channel then runs with fewer credits, or none, until the next reset.

Producers
---------

A credit pulse in cycle m lets the producer present a result from cycle
m + 1 on. The credit outputs leave registers 480 ps before the edge that
ends the cycle, so the producer's credit counter must use the pulse in the
cycle after it arrives, combinationally into its issue decision. A producer
that registers the pulse first sends three results in four cycles and
cannot sustain a bank-spread stream.

Issue and operands
------------------

The issue logic must hold a packet until ``iss_ready`` is seen high. The
operand consumer takes ``opnd_valid`` as the only sign of a delivered
operand. Operands of a group arrive in pass order, at 4 cycles after
acceptance for a group without bank conflicts or waits. The core's
schedule of 6 cycles from read to operand holds for every group that does
not wait and has at most six reads of any bank, and the 5 cycles from a
result to a dependent operand of a group accepted in the result's own
cycle hold for every such group whatever its reads. The fabric serves
those dependent (early) reads first in their bank. Three cases are late
by design and are seen on ``opnd_valid``: the seventh and eighth read of
one bank come 7 cycles after the read, a group that waits for a partial
write delivers the waiting pass at the earliest 6 cycles after that
write, and a group accepted while its predecessor waits is one cycle later
for every cycle of that wait. ``iss_ready`` counts a group's passes from
its tags at the pins, as if no two ports shared a read, so after a group
whose early ports share reads it can stay low for one cycle more than the
group needs.

Configuration
-------------

Slice enables and the calendar priority are set by configuration packets
on the issue channel. A packet takes effect for results and groups
presented four or more cycles after it is accepted. To power a lane slice
down, send a packet with its enable bit clear; its clock stops once its
pending writes and reads have finished, and its register contents are
kept.

Test
----

The twelve scan chains and ``scan_en`` and ``test_mode`` are on the
foot's south edge. ``test_mode`` bypasses the reset synchronizer, so the
tester controls reset directly.
