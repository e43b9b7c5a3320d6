Release 1.1: sign-off
=====================

The release 1.1 layouts are built from commit 4fec719 (the flow, the
constraints and the settings), in the working build folder: ``make
synth``, the partitions' layouts and views, revision A's top with its ECO
and views, then ``make handoff-b``, and the packs of all four into the
hand-off package (``scripts/pack_release.py`` at 4fec719, copied into
``release/``). The control's routed DEF, abstract and timing views equal
those of release 1.1's first layouts byte for byte, since it keeps their
hold repair (record Hold buffer recovery).

Every level was then run once whole with the release bars
(``signoff run --release``), the partitions side by side and the tops
side by side, four cores each (the tops' second runs six). Before those runs the cell areas that the
new layouts moved were recorded by runs of ``placement`` and ``size``
alone with ``--record`` (slice, both tops). ``make signoff`` from a clean
checkout was not run for this release; see the closing paragraph.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop, worse rail
     - Placed cells
     - Run time (s)
   * - ``wbf_slice``
     - SIGNOFF PASS
     - 29
     - +16.9
     - +8.0
     - 76.6
     - 0.66%
     - 22,216
     - 3,396
   * - ``wbf_ctrl``
     - SIGNOFF PASS
     - 28
     - +21.6
     - +8.6
     - 9.6
     - 0.26%
     - 22,311
     - 3,306
   * - ``wbf``, revision A
     - SIGNOFF PASS
     - 31
     - +14.6
     - +16.0
     - 321.8
     - 0.95%
     - 6,833
     - 5,030
   * - ``wbf``, revision B (``wbf-b``)
     - SIGNOFF PASS
     - 32 (with ``frozen`` against revision A)
     - +18.2
     - +15.7
     - 322.7
     - 0.95%
     - 6,698
     - 4,882

Setup is the worst at the slow corner and hold the worst at the fast
corner, over both modes. Each top's power is the whole fabric's at the
workload, its four slices and the control included; the fabric places
118,008 cells in revision A and 117,873 in revision B, against 127,721
in release 1.0. The table of every figure, made by ``make
release-figures``, is in the record Release 1.1 figures.

Both tops' first whole runs were started before the partitions' runs had
written their release reports, which the tops' ``power`` and ``ir``
checks read; those two checks stopped with an error in both. Each top was
run again whole once both partitions' runs had ended, and the table gives
those runs.

The project's own checks
------------------------

On the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``make flat-timing``, function mode
     - setup +12.0 ps (slow), hold +26.0 ps (slow) and +10.3 ps (fast)
     - setup +7.7 ps (slow), hold +26.0 ps (slow) and +10.1 ps (fast)
   * - ``make flat-timing``, shift mode
     - setup +675.2 ps, hold +27.5 and +10.8 ps
     - setup +638.6 ps, hold +27.5 and +10.8 ps
   * - ``make scan-check``
     - PASS, 12 chains shift their patterns
     - PASS, 12 chains shift their patterns
   * - ``make reset-check``
     - PASS
     - (one fabric netlist, revision A)
   * - ``make revision-compare``
     - PASS: partition GDS identical in both tops
     -
   * - ``make targets-check``
     - FAIL on the clock plan only: the control at +0.9 ps (slow) and
       +7.2 ps (fast) after the slices, against +25 within 15; top
       registers +4.1 ps
     - FAIL on the clock plan only: the top's registers at -3.7 ps
       (slow), against +15 within 15; the control at +29.8 ps
   * - ``make model-compare``
     - FAIL: hold up to 3.89 ps optimistic at 15 pins (slow) and 2.71 ps
       at 2 issue pins (fast)
     - FAIL: hold up to 3.93 ps optimistic at 16 pins (slow); fast PASS
   * - ``make hold-report-wbf``
     - 181 hold buffers (141 of the repair, 40 ECO pads)
     - 160 (120 and 40)

``targets-check`` also gave: SLVT share slice 6.2%, control 7.1%, top
6.0% (revision B 3.8%), fabric 6.3%; utilization slice 45.3% and control
56.2%; channels between the partitions 11.86 to 11.91 um, north 11.79 um, band 11.70 um. The partitions' hold
buffers are 365 in the slice (1.6% of its placed cells) and 660 in the
control (3.0%), by ``make hold-report-LEVEL``.

What is open
------------

The pending list keeps the control's hold buffers over the 2% target,
the clock plan at revision A's control and revision B's top registers,
and the timing views' hold optimism at pins far from each interface's
worst. Flat timing, which release 1.1's first layouts missed in revision
B by 22.6 ps, is met in both revisions.

``make signoff`` from a clean checkout rebuilds all of the above and
runs the same sign-off; it was not run for this release because the
layouts were decided too late in the session for its length (a fresh
clone of fc84e3e, release 1.1's first layouts, was started and stopped
once the new layouts were chosen; its rebuilt partitions had the same
hold buffer counts as the working build's).
