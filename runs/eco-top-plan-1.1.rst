Top ECO on the release 1.1 partitions
=====================================

The release 1.1 partitions have shorter clock trees at their latest
registers (the slice's view gives 286 to 350 ps at the slow corner,
against 285 to 388 ps in release 1.0). The tree builder balances the top's
own registers against the latest register of each view, so the same top
flow put the top's registers about 40 ps earlier than before. The flow
counts the top's port budgets from those registers, while flat timing
counts them from the fabric's mean register. The first routed top A of
the new partitions read its inputs' setup about 54 ps better than flat
timing did, and flat timing missed setup by 38.2 ps at a slice clock gate
behind ``fma1_valid``.

Changes
-------

The ECO stage now does three more things before its repairs.

* It inserts delay stages in front of the top's own registers until they
  stand 15 ps after the slices' registers, as the clock plan asks, with
  the slices' registers placed by the latest register of the slice's view
  less 15 ps. That offset is what flat timing of the first runs showed
  (13 to 18 ps in both revisions).
* It sizes the repeaters behind the four result valids to BUFx6f, and in
  revision B also those behind the result tags and the issue channel.
  Each valid runs from its pin to all five partitions and enables the
  slices' clock gates, which take their clock about 180 ps before the
  registers. Repair had left chains of BUFx2 and HB1xp67 repeaters of 45
  to 65 ps each there.
* Revision B's port buffers are BUFx4 where they were BUFx2. The issue
  pins' buffer took 52.8 ps at the slow corner in front of the band's
  long wire to the control.

The control's clock leaf is still chosen as in release 1.0, by the
fastest leaf that brings the issue inputs to the setup margin. A choice
by the clock plan alone was tried: it met the plan (control 29.0 ps after
the slices in A, 24.4 ps in B) but missed sign-off setup at the issue
inputs by 8.0 ps (A) and 27.1 ps (B), because sign-off times the top by
the partitions' views and reads the top's long wires slower than the flow.

Runs
----

Flat function-mode timing at the slow corner (setup) and the fast corner
(hold), and the sign-off's hierarchical setup where it was run. The
clock plan columns give the control's and the top's port registers after
the slices', from flat timing.

.. list-table::
   :header-rows: 1

   * - ECO
     - Rev.
     - Flat setup
     - Flat hold
     - Control, top
     - Sign-off setup
   * - release 1.0 ECO on the new partitions
     - A
     - -38.2
     - +10.3
     -
     -
   * - top registers to the plan
     - A
     - +3.6
     - +3.8
     - +52.2, +33.0
     -
   * - top registers to the plan
     - B
     - -44.4
     - +10.3
     - +41.1, +31.9
     -
   * - and the valids' repeaters sized
     - A
     - +30.2
     - +4.0
     - +52.2, +33.0
     -
   * - and the valids', tags' and issue repeaters sized
     - B
     - -16.2
     - +10.3
     - +41.1, +31.9
     -
   * - and the control by the plan
     - A
     - -15.0
     - +10.3
     - +29.0, +31.2
     - -8.0
   * - and the control by the plan
     - B
     - -2.1
     - -0.2
     - +24.4, +32.7
     - -27.1
   * - release 1.1: the control by its setup again, a top stage only
       where the top's registers are over 20 ps early, B's port buffers
       BUFx4
     - A
     - +30.2
     - +4.0
     - +53.6, +33.0
     - +4.7
   * - release 1.1, as above
     - B
     - -22.6
     - +10.3
     - +38.2, -1.6
     - +6.9

Sign-off's setup in the last two rows is from the recording runs of the
release layouts, whose slack check passed at both tops, as did their
clocks check. Flat timing still misses setup in revision B, at the
control's issue inputs and the top's own clock gate, and the clock plan
is missed at revision A's control and top registers and at revision B's
top registers. These stay open in the pending list. Flat hold is met in
both revisions.

