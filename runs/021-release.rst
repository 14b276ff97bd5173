Release runs of both databases
==============================

Run 021 applies the sign-off command's release bars (``--release``) to both configurations, on
commit 467b57b, the commit that holds run 020's figures in ``runs/signoff.csv``. Under these
bars nothing may stay open, and the ``record`` check holds every recorded figure to within 2%
of ``runs/signoff.csv`` (a slack within 2% of the period). The run began from a clean checkout
into an empty build folder. ``make gds eco`` rebuilt both databases in 238 s, each DEF equal
byte for byte to run 020's. Each configuration then had the release run to itself, one after the
other, with the command that ``make signoff SIGNOFF_RELEASE=1`` gives for it (``signoff run
CONFIG --release -j 6 --out build/signoff/NAME``): the frozen one from 00:45 UTC, the ECO one
from 02:01 UTC. The last two draws of the DRC windows (run 020) ran beside the frozen one, and
the project's own checks of both databases beside the ECO one.

Frozen database: ``signoff/mirepoix_txs.toml --release``
----------------------------------------------------------

**SIGNOFF PASS** under the release bars, in 1 hour 16 minutes; its largest process held 19 GB.
Every figure of its report but the RTL simulation's run time equals run 020's, and ``record``
found all 28 recorded figures within their bounds.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  placement    4 of 4 items passed, 793 s
    PASS  equiv        6 of 6 items passed, 911 s
    PASS  grid         7 of 7 items passed, 1252 s
    PASS  lvs          7 of 7 items passed, 1307 s
    PASS  crossings    7 of 7 items passed, 2031 s
    PASS  bench        16 of 16 items passed, 2693 s
    PASS  coverage     3 of 3 items passed, 2802 s
    PASS  power        4 of 4 items passed, 2943 s
    PASS  parasitics   3 of 3 items passed, 3023 s
    PASS  electrical   13 of 13 items passed, 3023 s
    PASS  slack        42 of 42 items passed, 3026 s
    PASS  corners      11 of 11 items passed, 3026 s
    PASS  rtl          6 of 6 items passed, 3161 s
    PASS  ir           2 of 2 items passed, 3172 s
    PASS  macros       15 of 15 items passed, 3256 s
    PASS  gatesim      24 of 24 items passed, 3441 s
    PASS  routing      6 of 6 items passed, 3721 s
    PASS  drc          3 of 3 items passed, 3814 s
    PASS  mutants      2 of 2 items passed, 3983 s
    PASS  exceptions   3 of 3 items passed, 4540 s
    PASS  constrained  19 of 19 items passed, 4541 s
    PASS  clocks       16 of 16 items passed, 4541 s
    PASS  sdc          23 of 23 items passed, 4541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mirepoix_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database: ``signoff/mirepoix_txs_eco.toml --release``
--------------------------------------------------------------

**SIGNOFF PASS** under the release bars, in 1 hour 15 minutes; its largest process held 21 GB.
Every figure of its report but the RTL simulation's run time equals run 020's, and ``record``
found all 28 recorded figures within their bounds. Its ``frozen`` check again found nothing
changed beyond the listed ECO.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 86 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  frozen       7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 664 s
    PASS  grid         7 of 7 items passed, 958 s
    PASS  lvs          7 of 7 items passed, 1011 s
    PASS  parasitics   3 of 3 items passed, 1280 s
    PASS  electrical   13 of 13 items passed, 1280 s
    PASS  slack        42 of 42 items passed, 1284 s
    PASS  corners      14 of 14 items passed, 1285 s
    PASS  crossings    7 of 7 items passed, 3055 s
    PASS  rtl          6 of 6 items passed, 3293 s
    PASS  bench        16 of 16 items passed, 3466 s
    PASS  coverage     3 of 3 items passed, 3549 s
    PASS  power        4 of 4 items passed, 3618 s
    PASS  macros       15 of 15 items passed, 3725 s
    PASS  ir           2 of 2 items passed, 3938 s
    PASS  gatesim      24 of 24 items passed, 3948 s
    PASS  routing      6 of 6 items passed, 4265 s
    PASS  drc          3 of 3 items passed, 4269 s
    PASS  exceptions   3 of 3 items passed, 4434 s
    PASS  clocks       16 of 16 items passed, 4434 s
    PASS  constrained  19 of 19 items passed, 4434 s
    PASS  sdc          23 of 23 items passed, 4435 s
    PASS  mutants      2 of 2 items passed, 4454 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mirepoix_txs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

The project's own checks ran on both databases of this checkout (``make -k`` with the targets
of ``make signoff``, 02:01 to 02:52 UTC), and every one passed with run 020's figures: core
skew 54.2 / 47.1 / 42.8 ps on the frozen and 57.2 / 49.8 / 45.4 ps on the ECO database at SS /
TT / FF, idle power 6.8% and 6.7%, SLVT 5.0%, utilization 66.9%, no banned cell, 1 of 111,130
logic cells changed by the ECO, every scan chain flushing, no unknown control output after
reset, and the floorplan rules.

Release 1.0
-----------

Both configurations passed under the release bars, and every own check passed on both
databases, so commit 467b57b is release 1.0 of the block: its frozen database, its ECO
database and the views that ``make views`` builds from them (run 020 built and checked them
on the same layout).
