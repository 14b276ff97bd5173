# Mirepoix-TXS

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of a storage-offload NIC. One instance
serves one 200 Gb/s port and 1,024 connections. It queues completions and write commands from the
NVMe back end, C2H data descriptors and H2C-complete releases from the DMA engine, and send-window
grants from the TCP engine, and it sends one PDU header a cycle (CapsuleResp, C2HData or R2T) to
the TCP transmit engine. Connections are chosen by deficit round robin within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit. The block is one flat level
in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 16 SRAM macros and a hot set of
`HOT_ENTRIES` = 32 cached connections.

![Routed block, run 027](runs/layout.png)

The routed frozen database of run 027: the payload SRAMs form a double wall on the west behind
the ingress band, the link SRAMs stand on the north and south edges beside them, the context and
credit banks surround the hot set in the middle, and the builder is on the east.

## Status

The sources hold release 1.1's change to the context pipeline and six mends of faults found on
the signed-off design (Mirepoix-TXS design review, rows P-1 to P-6): waiting connections that
never got an entry, fallback picks that were not round robin, `presetn` taken as data at an
accepted core access, the power-on condition taken as data by 24 flops, a DEFAULT write taken
during the sweep, and a cold completion held past 12 cycles by a grant or release of its own
connection just before it. Run 027 laid out the RTL of commit 62ffeb6 in a new run, with the
kit update as an ECO on it that changed no cell, and signed off both databases at commit aea8eb4
(`runs/027-cold-latency-mend.rst`):

- **Frozen database: SIGNOFF PASS** (`signoff/mirepoix_txs.toml`), with every own check
  passing.
- **ECO database: SIGNOFF OPEN** (`signoff/mirepoix_txs_eco.toml`): 28 checks pass, and the one
  open item is the row of `signoff/pending`. The sign-off command ends its `frozen` check with
  "frozen.start is the final layout itself", because the kit update's ECO changed no cell and
  wrote a DEF byte for byte equal to the frozen one; `make check-eco-budget` (0 of 113,144
  logic cells changed) and a compare of the two DEFs stand in. Every own check passes on it
  too. Integration takes this database's views, which carry the kit update's extraction.

The ECO configuration cannot pass the release bars while its `frozen` row is open. The release
bars were last run on run 024's layout (run 026), not on this one.

## Results of run 027

Sign-off figures are from the sign-off command at commit aea8eb4; "own check" marks the
project's own scripts, which measure what sign-off does not.

| target | specification | frozen database | ECO database | source |
|---|---|---|---|---|
| header rate, 16 busy connections | 100% | 100% (`header_rate_pct`) | 100% | sign-off bench and goals |
| completion latency, cold connection | at most 12 cycles | 12 (`cpl_latency_cycles`), the largest of the latency run's 40 trials | 12 | sign-off bench and goals |
| DRR weight ratio, quanta 10:1 | the reference model's 10.1, within the tolerance of the specification, section Order | 10.11 (`drr_weight_ratio`) | 10.11 | sign-off bench |
| DRR per connection | within the connection's largest cost plus quantum, or 5%, of the reference model | 0.0% and 0.8% off on the two drr cases | the same | sign-off bench (`drr_*_off_pct`) |
| waiting connection served | within the bound of the specification, section Waiting connections | at most 279 cycles in the refill run's cases A to D | the same | sign-off bench (`waiting_service_cycles`) |
| APB core access wait | at most 32 `pclk` cycles | 8 in the churn phase; 103 in the grant stream case, where the apb run stops the stream (open) | 8 | sign-off goal `apb_wait_pclk`; `make check-apb-misses` |
| setup at SS, both modes | slack >= 0 | +31.5 ps in `func`, +717.8 ps in `shift` | +26.0 ps in `func`, +713.2 ps in `shift` | sign-off slack |
| hold at FF, both modes | slack >= 0 | +7.8 ps in both modes | +7.9 ps in both modes | sign-off slack |
| clock slew at the registers, TT | at most 60 ps | 39.1 ps, no pin over | 41.3 ps, no pin over | sign-off clocks |
| core clock skew, every corner, 5% derate | at most 60 ps | 52.4 / 43.6 / 42.8 ps at SS / TT / FF | 54.3 / 47.2 / 46.2 ps | own check |
| static IR drop | at most 3% a rail | 1.645% on VDD, 1.511% on VSS | 1.723% on VDD, 1.542% on VSS | sign-off ir |
| idle power | at most 15% of full load | 6.8% (2.856 of 42.155 mW of standard-cell power) | 6.7% (2.879 of 42.936 mW) | own check |
| workload power, TT | reported | 152.0 mW, SRAM macros included | 153.0 mW | sign-off power |
| SLVT share of instances | at most 25% | 7.0% (7,951 of 113,144 logic cells) | 7.0% | own check |
| banned cells (FA, HA, XOR2xp5, XNOR2xp5) | none after the kit update | 0 | 0 | own check |
| kit-update ECO budget | at most 10% of cells changed | | 0 of 113,144 logic cells, limit 11,314 | own check |
| starting utilization | 62% | 62.37% at the floorplan, 66.37% placed, 67.4% routed | the same | own check |
| die | 3:2, at most 47,650 um2 (goal) | 267.30 x 178.20 um, 47,633 um2 | the same | own floorplan check and sign-off goals |
| placed cells | about 80,000 | 87,762 synthesized (87,566 without buffers and ties), 113,144 logic cells routed | the same | sign-off size |
| router violations and DRC | 0; no class beyond a stock block's | 0 router violations, no open or short; 0 judged DRC markers on the 98 of 486 windows drawn, and on 277 with four more draws | 0 router violations; 0 judged markers on the 98 windows drawn | sign-off routing and drc |
| LVS, equivalence, gate simulation | clean | pass | pass | sign-off |
| coverage | 90% of lines and branches | lines 98.52%, branches 97.80% | the same | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 20 of 20 | the same | sign-off mutants |
| scan shift, 17 chains | every chain flushes | 15,025 flops, 16 chains of 930 on `clk`, 145 on `pclk`, all pass | all pass | own check |
| no unknown control output after reset | none | none on the RTL, the synthesized and the routed netlist | none | own check |
| reset crossings | no split capture changes the outcome | 0 of 578 runs fail (78 of 722 before the mends) | RTL check | `make check-reset-cross` |

Releases 1.0 (commit 467b57b, runs 020 and 021) and 1.1 (commit c59c8c6, runs 022 and 023)
were signed off as released, and run 025 (commits 020b7e9 and a1ecaa4) signed off the sources
before row P-6's mend; their figures are in their run records. Release 1.1's ECO (the
patches in `eco/`, `eco/*.mk`, `flow/eco_apb.tcl`, `design_eco_apb.json` and
`signoff/mirepoix_txs_eco_apb.toml`) is no longer part of the build and runs at commit 275f803.
The outline is unchanged: a core of 260.82 x 173.88 um (45,351 um2) in a die of 3:2, 267.30 x
178.20 um (47,633 um2).

## What is closed and what is open

Closed:
- The specification, the interface, the design review table, Murphi models of the hot-set
  ownership and the context pipeline, a Python reference model with its tests (26), and a
  self-checking testbench of twelve runs, all passing on the current sources with coverage and
  mutants passing (run 027).
- The six mends of rows P-1 to P-6, each with a test that fails on the RTL before it: the
  refill run's waiting cases A to D, the drr run's per-connection comparison with the reference
  model, the resets run's DEFAULT writes met by a core reset, `make check-reset-cross`, and the
  latency run's cases A to D of a grant or release just before a cold completion.
- The flow from RTL to GDS (about 8 minutes with the kit-update ECO), with 0 router violations
  and positive slack on both databases of run 027.
- The whole sign-off of run 027's layout: SIGNOFF PASS on the frozen database, and on the ECO
  database every check but the `frozen` one that the command cannot judge, with every own check
  passing on both, the clock gate mutant caught on the ECO database (idle over
  load 36.1% with the hot set's gate held open), and the block views of both databases made and checked.
- The mutant that survived run 024's mutant run (`deficit_charged_positive` stuck at 0 in one
  entry's in-round term after a pick) is caught by the drr run's in-round pairs phase. The other
  two survivors are answered as in release 1.1 (Mirepoix-TXS verification, section Release 1.1).
- Releases 1.0 and 1.1, signed off as released (runs 020 to 023).
- CI: the reference model's tests and the check of the drr run's generated expectations, the
  testbench with coverage and mutants beside the flow through detailed routing (stopping on any
  router violation or negative routed slack), the early sign-off of the placed design, the scan
  shift, reset and reset crossing checks, equivalence of the placed netlist with the RTL, and
  the floorplan, scan and pin order checks. A clean-checkout CI of commit 3e5162f, with an
  empty home folder, passed in 8.5 minutes, with its rebuild of the layout reading the same
  routed slacks as run 027 (+24.1 ps setup, +8.3 ps hold in the flow) and scan shift,
  four-state reset, reset crossing and equivalence passing on it.

Open:
- The release bars (`--release`) on the ECO configuration, which cannot pass them while its
  `frozen` row is open. Run 026 passed them on the frozen configuration of run 024's layout;
  they have not been run on run 027's.
- DRC of the whole die. Each sign-off run draws 98 of its 486 windows. On run 027's frozen
  database the sign-off's draw and four more (`signoff run --only drc --seed 1` to `4`) passed
  277 windows with 0 judged markers; 178 windows outside the SRAMs and 31 wholly over them were
  never drawn (`make drc-windows`, in `runs/027-cold-latency-mend.rst`).
- The APB wait bound still fails where a grant stream stalls the refill that an access waits for,
  which keeps the access waiting as long as the stream lasts (`make check-apb-misses`), and the
  claim chain, link write and `presetn` cases of the specification, section APB wait bound, stay
  open; the operation choice model covers neither the waiting list's new steps nor the issue
  stage of row P-6's mend.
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
| `make signoff` | both databases to GDS and the whole sign-off of each, one after the other on six cores (`SIGNOFF_JOBS`), each followed by every own check (43 to 49 minutes of sign-off and about 25 of own checks a database in run 027); `SIGNOFF_RECORD=1` records the runs in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars, and `SIGNOFF_FROZEN=0` or `SIGNOFF_ECO=0` leaves a configuration out |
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
