Kit update on run 013's layout
==============================

The kit update raises wire capacitance by 10% on M1 to M7, in the layer RC and in the
extraction rules, and bans FA, HA, XOR2xp5 and XNOR2xp5 in the three Vt. We take it as an ECO on
the frozen routed database (``make eco``), with its own sign-off configuration and the same
limits. This run applies it to the routed layout of run 013 (commit 22695df), copied into
``build/flow`` and read with ``make -o build/flow/final.def``, so that the frozen stages were
not built again. The frozen database of the closure runs will replace it later.

Cause
-----

The frozen netlist holds no banned cell, since synthesis already bars ``FAx1`` and the weak
``*xp*`` cells, so the ECO only has to answer the capacitance. With the updated extraction the
flow read setup at SS 27.4 ps worse than on the frozen layout (+19.8 to -7.6 ps). Seven
endpoints failed, all in ``u_ingress``: the ``flight_index[1]`` registers, reached from
``u_rel_port.main_data[14]`` through the release port's flight lookup, a register-to-register
path of 21 cells. Hold at FF moved by 0.3 ps, and no pin was over its slew or capacitance
limit. The shift mode kept 609 ps of setup slack.

Sign-off reads this layout 8.5 ps better than the flow, as it did before the update (+25.8
against +19.8 ps). On the frozen DEF with the updated rules it read +0.9 ps of setup at SS, so
the frozen layout would pass the slack check with the update, by less than a picosecond.

Fix
---

Setup repair, limited to sizing and buffering with the clock tree held, sized three cells on
that path and added no buffer. The unchanged cells were locked around detailed placement, and
no cell moved. The wires of 13 nets were taken off and routed again, with no router violation
left, and the rows were filled again.

.. code-block:: text

   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
   eco: 3 cells added, resized or moved
   eco: wires of 13 nets taken off
   PASS  frozen       7 of 7 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 859 s
   PASS  slack        42 of 42 items passed, 862 s
   figures: period_ns=0.952 setup_slack_ns=0.015891 hold_slack_ns=0.006916

.. list-table::
   :header-rows: 1

   * - reading, updated extraction
     - before
     - after
   * - setup at SS, ``func`` (flow)
     - -7.6 ps, 7 endpoints failing
     - +9.3 ps
   * - setup at SS, ``shift`` (flow)
     - +609.3 ps
     - +609.3 ps
   * - hold at FF, both modes (flow)
     - +7.0 ps
     - +7.0 ps
   * - slew and capacitance violators (flow)
     - 0
     - 0
   * - setup at SS / hold at FF, both modes (sign-off)
     - +0.9 / +6.9 ps
     - +15.9 / +6.9 ps
   * - cells changed (``check-eco-budget``)
     -
     - 3 resized of 111,975 logic cells, limit 11,197
   * - banned instances (``check-eco-banned``)
     - 0
     - 0

The sign-off figures come from ``signoff run signoff/mirepoix_txs_eco.toml --only
frozen,slack,electrical`` on the ECO database, which passed ``frozen`` with 3 cells resized
and 66 nets rerouted, and from the same configuration pointed at the frozen DEF with
``--only slack,electrical``. Each change is listed in the ECO record, ``runs/eco_record.rst``.

Two trials on the same layout, kept out of the ECO record, scaled the capacitance by other
factors to exercise the repair:

- At 1.40, setup read -90.7 ps before and -3.0 ps after one round, with 171 cells resized, no
  buffer, and one resized cell moved by 0.43 um. One round of repair may therefore not close a
  frozen layout with less slack than this one.
- At 0.60, hold read +0.5 ps at FF, under the 5 ps floor. Hold repair added 217 buffers and
  resized 79 cells, for +6.5 ps, and no unchanged cell moved.

A third trial planted an XOR2xp5 and an XNOR2xp5 into a routed copy of the layout. The ECO
replaced both with the x1 cell of the same Vt in place, and ``check-banned`` then found none.
The slew and capacitance repair ran in no trial, and a full or half adder, which stops the
ECO, was not planted.

Not run
-------

Only the ``frozen``, ``slack`` and ``electrical`` checks of sign-off ran on the ECO. Routing,
DRC, antenna, LVS, equivalence, gate simulation, power, drop and clocks did not, and neither
did the own scan, reset, skew and idle power checks, which read the frozen flow's folder. The
GDS was written but not checked.
