CI run time
===========

The test command ran for 63 minutes in release 1.0, beside a whole
sign-off run. Its steps ran one after another, and three of them took
most of the time: the testbench, coverage and mutant runs of the three
levels (1,797 s for the top, 1,053 s for the slice and 452 s for the
control), followed by the early runs of all three levels (331 s). Each of
these sign-off runs keeps only a few threads busy for most of its time,
while it compiles and runs one bench build after another.

CI now places the slice first and then starts all six of these runs side
by side in one step (``ci-signoff``), three jobs each, with the output of
each run kept together in the log.

Both runs below are ``.ci/run`` in a fresh clone with an empty home
folder. Neither machine was wholly idle: during the first, a trial layout
of both partitions ran at eight threads for about ten minutes, and during
the second, two timing sessions of about one thread each.

.. list-table::
   :header-rows: 1

   * - Commit
     - Arrangement
     - Bench runs
     - Early runs
     - Whole run
   * - a20f307 (release 1.0)
     - one step after another, beside a sign-off run
     - 3,302 s
     - 331 s
     - 63 min
   * - 8c6e50c
     - bench runs side by side, then early runs side by side
     - 985 s
     - 460 s
     - 27.8 min
   * - 5c89e30
     - all six side by side after placement
     - 1,302 s for the six
     -
     - 24.7 min

Each bench run took about 15 minutes whichever way it ran, so the level
whose bench takes longest now sets the time. The whole run stays about
five minutes over its 20-minute aim. Shortening it further would mean
running fewer bench cases, which the requirements do not allow.
