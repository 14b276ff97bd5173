# Mirepoix-TXS

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of a storage-offload NIC. One instance
serves one 200 Gb/s port and 1,024 connections. It queues completions and write commands from the
NVMe back end, C2H data descriptors and H2C-complete releases from the DMA engine, and send-window
grants from the TCP engine, and it sends one PDU header a cycle (CapsuleResp, C2HData or R2T) to
the TCP transmit engine. Connections are chosen by deficit round robin within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit. The block is one flat level
in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 16 SRAM macros and a hot set of
`HOT_ENTRIES` = 32 cached connections.

![Routed block, run 020](runs/layout.png)

The routed frozen database of run 020: the payload SRAMs form a double wall on the west behind
the ingress band, the link SRAMs stand on the north and south edges beside them, the context and
credit banks surround the hot set in the middle, and the builder is on the east.

## Status

The release 1.1 database is signed off in run 022 (section Release 1.1), and both 1.0
databases are signed off. In run 020, from a clean checkout of commit c81921a, the whole
sign-off ended in SIGNOFF PASS for the frozen database (`signoff/mirepoix_txs.toml`) and for
the kit-update ECO database (`signoff/mirepoix_txs_eco.toml`), and every own check passed on
each. There is no `signoff/pending`: nothing is open on the sign-off command's list.
Release 1.0 is commit 467b57b. In run 021 both configurations passed under the sign-off
command's release bars (`--release`), each figure within 2% of `runs/signoff.csv`, and every
own check passed on both databases again (`runs/021-release.rst`).

The RTL is frozen at commit 4bd1688 (Mirepoix-TXS specification, section RTL freeze). The
outline is a core of 260.82 x 173.88 um (45,351 um2) in a die of 3:2, 267.30 x 178.20 um
(47,633 um2).

## Release 1.1

Release 1.1 is a functional ECO on the release 1.0 database: a waiting APB access to the core
now goes before an eviction, and after each answer one eviction goes first
(Mirepoix-TXS specification, section APB wait bound). The RTL and testbench changes are the
patches in `eco/`, which make applies to a copy of the frozen sources in `build/eco_apb/src`.
The frozen RTL, constraints and scripts are unchanged, and make still rebuilds both 1.0
databases. The copy is synthesized with the unchanged script into `build/eco_apb/synth`, and
a scripted stage (`flow/eco_apb.tcl`) adds seven cells to a copy of the 1.0 ECO database and
routes only their 17 nets again. Run 022 (commit df15976, `runs/022-release-1.1-record.rst`)
signed the database off with its own configuration, `signoff/mirepoix_txs_eco_apb.toml`, and
recorded it.

| target | specification | release 1.1 database | source |
|---|---|---|---|
| APB core access wait | at most 32 `pclk` cycles | 8 in the apb run's churn phase (1.0 RTL: 101); at most 28 by the operation choice model, under its assumptions | sign-off bench goal `apb_wait_pclk`, run 022; `make check-apb-bound`; `make -C model all` |
| setup at SS, hold at FF, both modes | slack >= 0 | +15.2 / +617.2 ps setup, +8.5 ps hold | sign-off slack, run 022 |
| ECO budget | at most 1% of 111,131 logic cells (1,111) | 7 added, none removed, resized or moved | own check, run 022 |
| banned cells | none | 0 | own check, run 022 |
| frozen against 1.0 | ports, pins, pin order, outline, placement and clock tree kept | 0 changes beyond the ECO's cells | sign-off frozen, run 022 |
| core clock skew | at most 60 ps | 57.2 / 49.8 / 45.4 ps at SS / TT / FF | own check, run 022 |
| scan shift | every chain flushes | 14,728 flops on 17 chains, the new register among them, all pass | own check, run 022 |
| static IR drop, idle power | at most 3%, at most 15% | 1.755% / 1.475%; 6.7% | sign-off ir and own check, run 022 |
| equivalence | ECO netlist equal to the patched RTL | pass | own check (`make apb-equiv`) and sign-off equiv, run 022 |
| coverage, mutants | 90%; 85% and 70% | lines 98.56%, branches 97.80%; 28 of 30 and 20 of 20 | sign-off, run 022 |
| clock gate mutant | caught | idle power 36.2% with the hot set's gate held open, against 15%: caught | `make check-gate-mutant` |
| R2T term mutant | caught or proved unreachable | unreachable by induction, asserted in the 1.1 RTL and checked in every bench run | `make check-r2t-invariant`, run 022 |
| timing models against 1.0 | reported | at most 0.021 ps apart; LEF and constraints the same | `make compare-models` |

Open in release 1.1: the release bars have passed on the 1.1 configuration only. Two earlier
release runs of the 1.1 configuration, from clean checkouts of commits 9c5b91c and 8482f56, were
killed for memory during the sign-off, the first with a CI run beside it and the second with
nothing beside it; the whole runs now take six cores (`SIGNOFF_JOBS`), and a third attempt
at commit c59c8c6 ended in SIGNOFF PASS under the release bars, every recorded figure within
2% (`runs/023-release-1.1-attempts.rst`); its own checks had not ended when this was written,
and the frozen and 1.0 ECO configurations still need their release runs on that commit. The
operation choice model and the review of the change found cases where an access still waits
past 32 `pclk` cycles (refills of a claim chain with same-bank stalls, a grant stream that
stalls the refill an access waits for, a link write that waits for its bank, and the first
core access after `presetn` dropped one in the core); they are listed in the specification,
section APB wait bound, and in `doc/design_review.rst` (rows C-1, C-2, RV-1, RV-2 and RV-4).
A directed phase of the apb run reaches the grant stream case in the RTL with 102 wait states,
kept as a listed miss outside the twelve runs (`make check-apb-misses`); the claim chain case
was not reached. The DRC windows of the 1.1 database have had only the
sign-off's own draw.

## Targets and results

Run 020 is the whole sign-off of commit c81921a, from a clean checkout into an empty build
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

Closed (run 020, commit c81921a, unless named):
- The specification, the interface, the design review table, Murphi models of the hot-set
  ownership, the context pipeline and (for release 1.1) its operation choice, and a Python
  reference model with its tests.
- The whole RTL at full size, frozen, and a self-checking testbench of twelve runs, all passing
  in sign-off's `bench`, with sign-off's `coverage` and `mutants` passing.
- Constraints for both modes, synthesis, floorplan, power grid, placement with 17 scan chains,
  clock tree, routing, routed repair and GDS, rebuilt from a clean checkout in about 8 minutes.
- SIGNOFF PASS on the frozen database, with every own check passing on it.
- The outline: a 3:2 die of 267.30 x 178.20 um around the frozen core, held by the floorplan
  check.
- The clock tree, fixed at its cause: the layout's wire estimates follow the extraction rules,
  repair on global routes runs at placement so that the tree is built on the placement that is
  routed, and the placer holds the area east of the payload wall's gap to half density. Only
  2,627 cells come after placement, the register clock slew is 31.1 ps at TT, and the own skew
  check passes at every corner on both databases.
- The power grid, designed from the SRAMs' currents (Mirepoix-TXS specification, section Power
  grid), with the stack pad-end markers fixed and global routing free of overflow; sign-off
  reads 1.673% and 1.442% of static drop.
- The kit-update ECO as a scripted stage on a copy of the frozen database: 1 buffer added, no
  banned cell, 1 of 111,130 cells changed against a budget of 11,113, with its record in
  `runs/eco_record.rst`.
- SIGNOFF PASS on the ECO database, with every own check passing on it.
- Release 1.0: both configurations pass under the release bars (run 021, commit 467b57b).
- The hand-off views of both databases (`make views`), each timing
  model written with one corner loaded and from constraints without driving cells, read back
  and checked, and the integration notes.
- The project's own checks of the scan shift, the reset, skew, utilization, Vt share, banned
  cells, idle power, ECO budget and the floorplan and scan rules, each seen to fail on a
  planted fault, all passing on both databases.
- CI: the reference model's tests, the testbench with coverage and mutants beside the flow
  through detailed routing (stopping on any router violation or negative routed slack), the
  early sign-off of the placed design, the scan shift and reset checks, equivalence of the
  placed netlist with the RTL, and the floorplan, scan and pin order checks. Since release
  1.1 it also runs the 1.1 configuration's bench and builds the 1.1 ECO to prove its netlist
  equal to the patched RTL. A clean-checkout CI of commit 8482f56 passed in 22 minutes.

Open:
- Release 1.0: an APB access to the core can wait more than the 32 `pclk` cycles that the
  interface states under eviction churn (41 in one run, 101 in the churn case of release
  1.1's testbench). Release 1.1 fixes the common case (section Release 1.1).
- The sign-off DRC runs the deck on 98 of the die's 486 windows, drawn by seed. Eleven more
  draws on the frozen database passed too, and with the sign-off's own draw they covered 342
  windows; 110 other windows, and the 34 wholly over SRAMs, were never checked
  (`runs/020-whole-signoff.rst`, section DRC windows).
- Two mutants survive on the 1.0 RTL (the hot set's root clock gate enable stuck at 1, and
  one term of an R2T list's next-work logic). Release 1.1 answers both: the idle power check
  catches the first, and the second is proved unreachable and asserted (Mirepoix-TXS
  verification, section Release 1.1).

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence, with their versions and the step each runs), OpenROAD, KLayout, Murphi's rumur
for `make model`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, then `signoff run --only lock,design,bench,coverage,mutants` on the frozen configuration and `--only lock,design,bench` on the 1.1 configuration, beside the flow through routing, `signoff run --early` on the placed DEF, routed slack check, scan shift and reset checks, equivalence, floorplan and pin order checks, and the 1.1 ECO with the equivalence of its netlist and the patched RTL |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds` | one stage each, into `build/`; a stage is redone when its inputs' content changes (about 6 minutes from RTL to GDS on 8 threads) |
| `make check-floorplan`, `check-route`, `check-skew`, `check-vt`, `check-banned`, `check-utilization`, `check-scan`, `check-reset`, `check-idle-power` | the project's own checks of targets that sign-off does not measure; `CHECK_LAYOUT=build/eco` with `CHECK_SPEF` and `CHECK_RULES` runs them on the ECO database |
| `make signoff` | the three databases (frozen, 1.0 ECO, 1.1) to GDS, the whole sign-off of each, one after the other, each followed by every own check (about 1.25 hours a database here in runs 020 and 022, its largest process up to 21 GB); `SIGNOFF_RECORD=1` records the runs in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars, and `SIGNOFF_FROZEN=0`, `SIGNOFF_ECO=0` or `SIGNOFF_APB=0` leaves a configuration out |
| `make kit-update` | the kit update's layer RC, extraction rules and banned cells, derived from the installed kit into `build/kit_update/` |
| `make eco` | the kit update as an ECO on a copy of the frozen routed database, with timing before and after, into `build/eco/` |
| `make check-eco-budget` | the ECO's own budget check: at most 10% of logic cells changed |
| `make eco-record` | the ECO record, `runs/eco_record.rst` with its CSV of changes |
| `make signoff-eco` | the ECO's sign-off configuration, then its own checks |
| `make views` | the hand-off views of the frozen database into `build/views/frozen/`; `VIEWS_LAYOUT=build/eco` for the ECO database |
| `make apb-src`, `apb-synth`, `apb-layout`, `apb-equiv` | release 1.1: the patched copy of the sources, its synthesis, the ECO on a copy of the 1.0 ECO database, and the equivalence of its netlist with the patched RTL, into `build/eco_apb/` |
| `make check-apb-budget`, `check-apb-bound`, `check-apb-misses`, `check-r2t-invariant`, `check-gate-mutant`, `apb-record`, `compare-models`, `drc-windows` | release 1.1's own checks and records: the 1% ECO budget, the wait bound on the 1.0 and 1.1 sources, the waits of the cases past the bound, the R2T invariant's proof, the clock gate mutant, `runs/eco_apb_record.rst`, the timing models against 1.0, and the DRC windows drawn |
| `make picture` | `runs/layout.png` from the routed frozen database |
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
