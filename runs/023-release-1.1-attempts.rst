Release runs of the 1.1 configuration
=====================================

Run 023 is the attempt at the release bars on the 1.1 configuration
(``make signoff SIGNOFF_FROZEN=0 SIGNOFF_ECO=0 SIGNOFF_RELEASE=1``), each time from a clean
checkout into an empty build folder. The third attempt, at commit c59c8c6, ended in
**SIGNOFF PASS** under the release bars at 22:56 UTC, with ``record`` passing 29 of 29 items
(every recorded figure within 2% of ``runs/signoff.csv``). Its own checks were still running
when this record was written.

.. list-table::
   :header-rows: 1

   * - commit
     - start (UTC)
     - cores
     - end
   * - 9c5b91c
     - 18:27
     - all 15
     - killed for memory during the sign-off, after ``design``; a clean CI ran beside it
   * - 8482f56
     - 19:30
     - all 15
     - killed for memory during the sign-off, after ``lvs``, with nothing beside it
   * - c59c8c6
     - 20:37
     - 6 (``SIGNOFF_JOBS``)
     - SIGNOFF PASS, 30 checks passed, after 2 hours 10 minutes of sign-off; own checks not
       ended when written

The kernel's log names the sign-off command's own process each time, holding 9.4 GB and
20.0 GB when it was killed. Run 022, the recording run of the same configuration on all
cores, had not run out of memory, so the peak depends on which checks meet. With six cores
the third attempt's machine held at most 37.3 GB in use, read every 30 seconds, over its first
hour. It passed ``lock``, ``placement``, ``size``, ``structure``, ``design``, ``frozen``,
``lvs``, ``crossings``, ``equiv``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
``grid``, ``rtl``, ``constrained``, ``exceptions``, ``clocks``, ``sdc``, ``bench`` and
``coverage`` in its first 87 minutes, then ``gatesim``, ``drc``, ``power``, ``mutants``,
``macros``, ``routing``, ``ir``, ``goals`` and ``record``. The verdict line:

::

    SIGNOFF PASS mirepoix_txs_eco_apb: 30 passed; not applicable: antenna, rebuilt, levels, faults

On six cores it took about twice as long as run 022.

Not run
-------

The own checks after the release sign-off had not ended when this was written. By 23:12 UTC
the ECO budget, utilization, Vt, banned cell, skew, scan and reset checks had passed; idle
power, equivalence, the APB wait bound and the R2T invariant had not yet run. The release runs of the frozen and the 1.0 ECO configurations, which must come from the same
commit as the 1.1 configuration's, and further DRC draws on the 1.1 database, which need an
otherwise idle machine.
