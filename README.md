# Mirepoix-TXS

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of a storage-offload NIC. One instance
serves one 200 Gb/s port and 1,024 connections. It queues completions and write commands from the
NVMe back end, C2H data descriptors and H2C-complete releases from the DMA engine, and send-window
grants from the TCP engine, and it sends one PDU header a cycle (CapsuleResp, C2HData or R2T) to
the TCP transmit engine. Connections are chosen by deficit round robin within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit. The block is one flat level
in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 16 SRAM macros and a hot set of
`HOT_ENTRIES` = 32 cached connections.

![Routed block, run 024](runs/layout.png)

The routed frozen database of run 024: the payload SRAMs form a double wall on the west behind
the ingress band, the link SRAMs stand on the north and south edges beside them, the context and
credit banks surround the hot set in the middle, and the builder is on the east.

## Status

The sources hold release 1.1's change to the context pipeline and five mends of faults found on
the signed-off design (Mirepoix-TXS design review, rows P-1 to P-5): waiting connections that
never got an entry, fallback picks that were not round robin, `presetn` taken as data at an
accepted core access, the power-on condition taken as data by 24 flops, and a DEFAULT write
taken during the sweep. Run 024 laid them out in a new run (RTL of commit f4935bf), with the
kit update as an ECO on it, which changed no cell (`runs/024-mended-rtl-new-layout.rst`).

**The current sources are not signed off.** No whole sign-off has run on run 024's databases.
What has run on them:

| target | specification | run 024 | source |
|---|---|---|---|
| setup at SS, hold at FF | slack >= 0 | +14.8 / +6.4 ps on the ECO database, `electrical` passing; +15.9 / +6.5 ps on the frozen one in the flow | sign-off `slack,electrical`; flow |
| bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 runs pass; lines 98.60%, branches 98.02%; 28 of 30, 19 of 20 | sign-off `bench,coverage,mutants` |
| header rate, cold latency | 100%, at most 12 cycles | 100%, 11 | sign-off bench |
| DRR per connection | within the connection's largest cost plus quantum, or 5%, of the reference model | 0.0% and 0.8% off on the two drr cases | sign-off bench (`drr_*_off_pct`) |
| waiting connection served | within the bound of the specification, section Waiting connections | at most 176 cycles in the refill run's cases A to D | sign-off bench (`waiting_service_cycles`) |
| APB core access wait | at most 32 `pclk` cycles | 8 in the churn phase; 102 in the grant stream case (open) | sign-off bench goal `apb_wait_pclk`; `make check-apb-misses` |
| reset crossings | no split capture changes the outcome | 0 of 578 runs fail (78 of 722 before the mends) | `make check-reset-cross` |
| kit-update ECO budget | at most 10% of cells | 0 of 112,457 changed | `make check-eco-budget` |
| utilization, SLVT share, banned cells | 62% start; at most 25%; none | 67.2% routed; 7.8%; 0 | own checks |

`signoff/pending` holds one row: the sign-off command ends its `frozen` check of the ECO
configuration with an error when the ECO changed nothing, as here, and the budget check and a
compare of the two DEFs stand in.

Releases 1.0 (commit 467b57b, runs 020 and 021) and 1.1 (commit c59c8c6, runs 022 and 023)
remain signed off as released. Release 1.1's ECO (the patches in `eco/`, `eco/*.mk`,
`flow/eco_apb.tcl`, `design_eco_apb.json` and `signoff/mirepoix_txs_eco_apb.toml`) is no longer
part of the build and runs at commit 275f803. The outline is unchanged: a core of 260.82 x
173.88 um (45,351 um2) in a die of 3:2, 267.30 x 178.20 um (47,633 um2).

## Release 1.0 results

The table below is of the release 1.0 databases, not of the current sources. Run 020 is the whole sign-off of commit c81921a, from a clean checkout into an empty build
folder: the flow rebuilt both databases to GDS (`make gds eco`, 3.5 minutes), then the sign-off
command ran `signoff/mirepoix_txs_eco.toml` (kit-update ECO database) and
`signoff/mirepoix_txs.toml` (frozen database) one after the other, each with `--record`, and
the project's own checks ran on each database (`runs/020-whole-signoff.rst`). Run 019 had given
the frozen database the same figures before its machine was shut down. Sign-off figures are
from the sign-off command; "own check" marks the project's own scripts, which measure what
sign-off does not.

| target | specification | frozen database | ECO database | source |
|---|---|---|---|---|
| header rate, 16 busy connections | 100% | 100% (`header_rate_pct`) | 100% | sign-off bench and goals, run 020 |
| completion latency, cold connection | at most 12 cycles | 11 (`cpl_latency_cycles`) | 11 | sign-off bench and goals, run 020 |
| DRR weight ratio, quanta 10:1 | the reference model's 10.1, within the tolerance of the specification, section Order | 10.15 (`drr_weight_ratio`) | 10.15 | sign-off bench, run 020 |
| setup at SS, both modes | slack >= 0 | +20.6 ps in `func`, +628.2 ps in `shift` | +15.2 ps in `func`, +617.2 ps in `shift` | sign-off slack, run 020 |
| hold at FF, both modes | slack >= 0 | +8.5 ps in both modes | +8.5 ps in both modes | sign-off slack, run 020 |
| clock slew at the registers, TT | at most 60 ps | 31.1 ps, no pin over | 31.8 ps, no pin over | sign-off clocks, run 020 |
| core clock skew, every corner, 5% derate | at most 60 ps | 54.2 / 47.1 / 42.8 ps at SS / TT / FF | 57.2 / 49.8 / 45.4 ps | own check, run 020 |
| static IR drop | at most 3% a rail | 1.673% on VDD, 1.442% on VSS | 1.755% on VDD, 1.475% on VSS | sign-off ir, run 020 |
| idle power | at most 15% of full load | 6.8% (2.828 of 41.617 mW of standard-cell power) | 6.7% (2.855 of 42.392 mW) | own check, run 020 |
| workload power, TT | reported | 151.6 mW, of which 108.4 mW in the SRAM macros | 152.5 mW, of which 108.5 mW in the SRAM macros | sign-off power, run 020 |
| SLVT share of instances | at most 25% | 5.0% (5,578 of 111,130 logic cells) | 5.0% | own check, run 020 |
| banned cells (FA, HA, XOR2xp5, XNOR2xp5) | none after the kit update | 0 (synthesis bars FAx1) | 0 | own check, run 020 |
| kit-update ECO budget | at most 10% of cells changed | | 1 of 111,130 logic cells (1 buffer added), limit 11,113 | own check, run 020 |
| starting utilization | 62% | 61.89% at the floorplan, 66.9% routed | 66.9% | own check, run 020 |
| die | 3:2, at most 47,650 um2 (goal) | 267.30 x 178.20 um, 47,633 um2 | the same | own floorplan check and sign-off goals, run 020 |
| placed cells | about 80,000 | 86,324 synthesized, 111,130 logic cells routed (tree 591, ports 693, slew 698, setup 22,676, hold 2,239) | 111,131 | sign-off size and `scripts/cell_origins.py`, runs 020 and 018 |
| router violations and DRC | 0; no class beyond a stock block's | 0 router violations, no open or short; 0 judged DRC markers on 98 of 486 windows drawn by the command, and on 11 more draws (342 windows in all) | 0 router violations, no open or short; 0 judged DRC markers (98 of 486 windows) | sign-off routing and drc, run 020 |
| LVS, equivalence, gate simulation | clean | pass | pass | sign-off, run 020 |
| coverage | 90% of lines and branches | lines 98.6%, branches 97.6% | lines 98.6%, branches 97.6% | sign-off coverage, run 020 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 20 of 20 | 28 of 30 (93%), 20 of 20 | sign-off mutants, run 020 |
| scan shift, 17 chains | every chain flushes | 16 chains of 911 or 912 flops on `clk`, 145 on `pclk`, all pass | all pass | own check, run 020 |
| no unknown control output after reset | none | none on the RTL, the synthesized and the routed netlist | none | own check, run 020 |

The cells by origin are from run 018's stage databases; runs 019 and 020 rebuilt the same
layout (the same cell counts, slacks and layout picture).

## What is closed and what is open

Closed:
- The specification, the interface, the design review table, Murphi models of the hot-set
  ownership and the context pipeline, a Python reference model with its tests (26), and a
  self-checking testbench of twelve runs, all passing on the current sources with coverage and
  mutants passing (run 024).
- The five mends of rows P-1 to P-5, each with a test that fails on the RTL before it: the
  refill run's waiting cases A to D, the drr run's per-connection comparison with the reference
  model, the resets run's DEFAULT writes met by a core reset, and `make check-reset-cross`.
- The flow from RTL to GDS (about 9 minutes with the kit-update ECO), with 0 router violations
  and positive slack on both databases of run 024.
- Releases 1.0 and 1.1, signed off as released (runs 020 to 023).
- CI: the reference model's tests and the check of the drr run's generated expectations, the
  testbench with coverage and mutants beside the flow through detailed routing (stopping on any
  router violation or negative routed slack), the early sign-off of the placed design, the scan
  shift, reset and reset crossing checks, equivalence of the placed netlist with the RTL, and
  the floorplan, scan and pin order checks. A clean-checkout CI of commit d7ec83a passed in 18
  minutes, with scan shift, four-state reset, reset crossing and equivalence passing on its own
  rebuild of the layout through routing.

Open:
- The whole sign-off of the frozen and the ECO configuration on run 024's databases, and their
  release runs; until then the current sources are not signed off.
- On run 024's databases: the own checks of skew and idle power (scan shift and four-state reset
  passed on CI's rebuild of the same flow through routing),
  the clock gate mutant, the block views and the integration notes' figures (which are of
  release 1.0 and 1.1), and the DRC window draws (on release 1.0 the sign-off's draw and eleven
  more covered 342 of 486 windows; 110 others and the 34 over SRAMs were never checked).
- The mutant that survived the sign-off's mutant run on run 024 (`deficit_charged_positive`
  stuck at 0 in one entry's in-round term after a pick) now has a test, the drr run's in-round
  pairs phase, which fails with it planted by hand in entries 0, 18 and 31; the sign-off's own
  mutant run has not yet run on that testbench. The other two survivors are answered as in
  release 1.1 (Mirepoix-TXS verification, section Release 1.1).
- The APB wait bound still fails where a grant stream stalls the refill that an access waits for
  (102 wait states, `make check-apb-misses`), and the claim chain, link write and
  `presetn` cases of the specification, section APB wait bound, stay open; the operation choice
  model does not cover the waiting list's new steps.
- The cold completion latency misses the requirements' 12 cycles when a window grant for the
  connection is transferred one, two or four cycles before the completion: up to 15 cycles, and
  22 when the claim takes the last free hot-set entry, which it does once idle connections hold
  the others (Mirepoix-TXS interface, section Known differences).
- The sign-off command cannot judge the ECO configuration's frozen check when the ECO changed
  nothing (`signoff/pending`).

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence, with their versions and the step each runs), OpenROAD, KLayout, Murphi's rumur
for `make model`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests and `model/drr_reference.py --check`, then `signoff run --only lock,design,bench,coverage,mutants` on the frozen configuration beside the flow through routing, `signoff run --early` on the placed DEF, routed slack check, scan shift, reset and reset crossing checks, equivalence, floorplan and pin order checks |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds` | one stage each, into `build/`; a stage is redone when its inputs' content changes |
| `make check-floorplan`, `check-route`, `check-skew`, `check-vt`, `check-banned`, `check-utilization`, `check-scan`, `check-reset`, `check-idle-power` | the project's own checks of targets that sign-off does not measure; `CHECK_LAYOUT=build/eco` with `CHECK_SPEF` and `CHECK_RULES` runs them on the ECO database |
| `make check-reset-cross`, `check-r2t-invariant`, `check-apb-misses`, `check-gate-mutant` | split captures at the reset edges, the R2T refill invariant's proof, the waits of the APB bound's open cases, and the clock gate mutant |
| `make drr-reference` | the drr run's expected bytes from the reference model, `tb/txs_drr_expected.svh` |
| `make signoff` | both databases to GDS and the whole sign-off of each, one after the other on six cores (`SIGNOFF_JOBS`), each followed by every own check (about two hours a database); `SIGNOFF_RECORD=1` records the runs in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars, and `SIGNOFF_FROZEN=0` or `SIGNOFF_ECO=0` leaves a configuration out |
| `make kit-update`, `eco`, `check-eco-budget`, `eco-record`, `signoff-eco` | the kit update's derived files, its ECO on a copy of the frozen routed database, its budget check, its record (`runs/eco_record.rst`) and its sign-off |
| `make views` | the hand-off views of the frozen database into `build/views/frozen/`; `VIEWS_LAYOUT=build/eco` for the ECO database |
| `make picture`, `drc-windows` | `runs/layout.png` from the routed frozen database; the DRC windows that sign-off runs drew |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; it can be a link to a cache folder. The whole sign-off
of one database takes most of the machine's 48 GB: run one at a time, with nothing heavy
beside it.

## Documents

- `doc/spec.rst`: the specification, with floorplan, power grid, clocking, budgets and the
  microarchitecture.
- `doc/interface.rst`: ports, fields, registers and what is seen at them.
- `doc/integration.rst`: what chip integration needs: outline, clocks, resets, port budgets,
  pins, supplies, IR share, views and open items.
- `doc/design_review.rst`: the review table and what covers each row.
- `doc/models.rst`, `doc/verification.rst`: the Murphi models and the testbench.
- `runs/`: the run table, a record of each run that decided something, the sign-off figures
  (`runs/signoff.csv`) and the ECO records (`runs/eco_record.rst` for the kit update,
  `runs/eco_apb_record.rst` for release 1.1).
