ECO: top, control clock chosen from the issue inputs
=====================================================

The ECO stage on the routed top delays the control's clock, so that the
issue channel, which runs 190 um from the west edge to the control,
meets its 570 ps input budget (``eco-top-issue.rst``). Three things
changed with the port buffers and the new grid.

The old stage added its one delay stage whenever the worst setup of the
whole top stayed under 5 ps after the leaf swap. On the first layout with
port buffers the worst path was ``scan_in[8]`` into ``u_slice3``, which a
later control clock cannot help, so the stage went in anyway and took hold
at the control's inputs to -4.7 ps:

::

  eco after the swap, old wires: setup slow -3.0, hold fast 7.3, control inputs setup -3.0
  eco after the delay stage, old wires: setup slow -2.6, hold fast -4.7, control inputs setup 25.1

The flow also read the top's long wires about 19 ps faster than sign-off:
the issue inputs had +26.4 ps in the flow's last report and +7.7 ps at
sign-off, and ``scan_in[8]`` +7.7 ps and -10.2 ps.

Fix
---

* The stage now judges the paths into the control alone. It puts two delay
  stages in front of the control's clock pin and tries every choice of
  leaf and stage cells from two lists (80 choices), and keeps the least
  delay that brings the issue inputs to the flow's 20 ps margin
  (``SETUP_SLACK_MARGIN``), which covers the gap to sign-off. Setup and
  then hold are repaired after it, and every net of an added, resized or
  moved cell is rerouted.
* The top's repairs aim at the same 20 ps, and swap no pins, so that they
  keep the synthesized logic in both revisions.
* Function mode no longer times the scan inputs (``constraints.rst``,
  Exceptions): with ``scan_en`` at 0 no scan input reaches a register,
  but the partitions' timing views keep the arc to SI.

Results
-------

Flow figures are on the routed database after the ECO, with the flow's
own extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - Issue inputs before
     - Choice (leaf, stages)
     - Issue inputs after
     - Control outputs after
     - Setup, hold (flow)
   * - Revision A
     - -12.7
     - BUFx12f, BUFx12f, BUFx12f
     - +24.1
     - +73.3
     - +24.8, +12.4
   * - Revision B
     - -42.2
     - BUFx3, BUFx2, BUFx2
     - +19.6
     - +24.6
     - +15.9, +15.5

The sign-off figures of both revisions are in ``signoff-levels.rst``.
