Hold buffer recovery
====================

After the fixes of the record Hold buffers fixed at their causes, the
release 1.1 layouts still held 1,199 hold buffers in the slice (5.2% of
its cells) and 660 in the control (3.0%), against the release target of
2%. This record covers what was read in them, the trials, and the change
that the release takes. Every count is from ``make hold-report-LEVEL`` on
a routed level; the trials ran the slice from synthesis to its routed
database with one setting changed at a time.

What was read
-------------

A fresh clone of fc84e3e rebuilt the release 1.1 partitions with the same
counts (1,199 and 660). Two things stood out in the slice's report:

* Every hold buffer was a ``BUFx2`` or a ``BUFx4``: the platform bars all
  fractional-drive (``xp``) cells, the hold buffers ``HB1xp67`` to
  ``HB4xp67`` among them. A pipe data bit short by about 40 ps at the fast
  corner took three buffers of 17 to 22 ps each. ``HB4xp67`` gives 40 ps
  at the fast corner and 78 ps at the slow one, for the area of one
  ``BUFx4``.
* Many buffers stood where the routed level does not need them: the
  ``neither`` column (a buffer that binds no corner) held 109 port and
  128 SRAM-input buffers, and the read command tags (``rd_tag``) carried
  24 buffers on paths with 25 ps or more of hold slack without them.

Trials on the slice
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Area (um2)
     - Buffers whose paths keep 10 ps without any hold buffer
   * - release 1.1 (plain buffers)
     - 1,199
     - 104.1
     - 
   * - hold buffer cells freed
     - 777 (470 ``HB1xp67``, 262 ``HB4xp67``, 37 ``HB2``/``HB3``, 8 others)
     - 57.7
     - 302
   * - freed, and hold repaired only after global route (none after the
       clock tree)
     - 795
     - 58.7
     - 
   * - freed, and the recovery after global route
     - 365
     - 33.6
     - 

Repairing hold only after global route left as many buffers as repairing
it at both stages, so the surplus does not come from the clock-tree
stage's estimates alone. The recovery step (``flow/scripts/hold_recover.tcl``,
run by the global route hook before antenna repair) then judges each hold
buffer after the stage's own repair: it takes the worst hold path through
the buffer's output at each corner, subtracts the buffer's delay on that
path, and removes the buffer when what is left is at least the repair
margin (``HOLD_SLACK_MARGIN``, 10 ps) at both corners. It works from the
buffer with most to spare, and times again after each removal, so a chain
keeps what it needs. Run on the freed trial's global-route database it
removed 412 of 777 buffers; the estimate's worst hold slack was then
10.30 ps and its worst setup slack 1.51 ps, with no slew, capacitance or
fanout violation.

The slice with both changes, routed (``make hold-report-wbf_slice``):

::

  hold buffers  365 (HB4xp67_ASAP7_75t_R 262, HB1xp67_ASAP7_75t_R 63, HB3xp67_ASAP7_75t_R 19,
                     HB2xp67_ASAP7_75t_R 17, BUFx2_ASAP7_75t_R 3, HB1xp67_ASAP7_75t_SL 1)
  inserted      346 at cts, 431 at global route, 0 at route by repair,
                412 taken out by the recovery after global route, 365 left

  class      buffers  area_um2  needed_0 needed_margin   worst slack (fast)
  scan            29       1.7         3            26   14.9
  sram_in         18       1.2         5             9   22.3
  port           314      30.4       294           314   15.8
  register         4       0.2         0             2   23.3

The slice places 22,216 cells (sign-off ``placement``), against 23,130
in release 1.1, so 365 hold buffers are 1.6% of them. Its sign-off run
with the release bars on this layout passed every timing, power, DRC and
LVS check (setup +16.9 ps, hold +8.0 ps, 76.6 mW, DRC clean); that run
also failed ``rebuilt`` and ``record``, because the committed package and
the recorded cell area were still release 1.1's, and its ``routing``
check stopped when the machine ran out of memory with other runs beside
it. The release's own runs are in the record Release 1.1.

The control
-----------

The same change on the control took its hold buffers from 660 to 340
(1.5%), and its sign-off run passed every check but ``rebuilt`` (setup
+18.9 ps, hold +9.7 ps, 9.57 mW). But its cell area fell by 1.1 points
of its core, and ``make targets-check`` put it at 55.5%, under the
specification's 58% less 2 points. The control's outline is fixed by the
top's floorplan, which the floorplan generator sizes from the control's
routed growth (``ROUTED_GROWTH``). A trial with that growth renewed
(1.148 to 1.103) narrowed the control by 1.4 um and routed it at 57.7%
with 200 hold buffers, but the control timed alone then missed hold by
0.6 ps at three endpoints at the fast corner, and the top's ECO put the
control's registers 0.3 ps after the slices', against the plan's +25 ps
within 15. That trial was not taken further in this release.

The control therefore keeps release 1.1's hold repair (plain buffers and
no recovery, set in its layout settings). Rebuilt at 4fec719 its routed
DEF, abstract and timing views equal release 1.1's byte for byte. Its
660 hold buffers (3.0%) stay over the release target and stay open in
the pending list.
