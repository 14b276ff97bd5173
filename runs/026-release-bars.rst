Run 026: release bars on the frozen configuration
=================================================

Run 026 is ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_ECO=0`` from a clean checkout of commit
15fd497 (run 025's records) into an empty build folder. The flow rebuilt the frozen database
from the RTL to GDS, the sign-off command (version 1.6d) ran ``signoff/mirepoix_txs.toml`` with
``--release`` on six jobs, and the own checks followed; 76 minutes in all.

::

    PASS  bench        16 of 16 items passed, 764 s
    PASS  slack        42 of 42 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 2506 s
    PASS  mutants      2 of 2 items passed, 2612 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mirepoix_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed (29), ``record`` found the rebuilt database's 32 figures equal to those that
run 025 recorded, and every own check passed again: floorplan rules at the floorplan and at
placement, utilization, Vt, banned cells, skew, scan chains, flush and shift, four-state reset,
idle power (6.8%), the R2T refill invariant and the reset crossings.

Not run: the release bars on the ECO configuration, which cannot pass them while its ``frozen``
row is open in ``signoff/pending``.
