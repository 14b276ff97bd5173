# Mirepoix-TXS

Mirepoix-TXS is the NVMe/TCP target transmit scheduler of a storage-offload NIC. One instance
serves one 200 Gb/s port and 1,024 connections. It queues completions and write commands from the
NVMe back end, C2H data descriptors and H2C-complete releases from the DMA engine, and send-window
grants from the TCP engine, and it sends one PDU header a cycle (CapsuleResp, C2HData or R2T) to
the TCP transmit engine. Connections are chosen by deficit round robin within each connection's
send-window credit and, for an R2T, below its outstanding-R2T limit. The block is one flat level
in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 16 SRAM macros and a hot set of
`HOT_ENTRIES` = 32 cached connections.

![Routed block, run 013](runs/layout.png)

The routed block of run 013: the payload SRAMs form a double wall on the west behind the ingress
band, the link SRAMs stand on the north and south edges beside them, the context and credit banks
surround the hot set in the middle, and the builder is on the east.

## Status

The RTL is frozen at commit 1f10e6f (Mirepoix-TXS specification, section RTL freeze). The
outline at freeze, from the frozen synthesis at 62% utilization and 3:2, is a core of
260.82 x 173.88 um (45,351 um2) in a die of 3:2, 267.30 x 178.20 um (47,633 um2).

The block is not signed off. The latest whole sign-off, run 013 on the layout of commit
22695df, ended SIGNOFF FAIL: 23 checks passed, `ir` and `clocks` stayed open, and `drc`, `slack` and
`electrical` failed only because their rows in `signoff/pending` from run 010 no longer covered
any miss. Those rows are removed; with the same results the verdict would be SIGNOFF OPEN,
which no run has shown yet. Every open item stands in `signoff/pending` with its figure and
cause. Runs 010 (commit e61c621) and 011 (commit 1f10e6f) are the whole sign-offs before it.

## Targets and results

Each figure names the run and commit that gave it. Sign-off figures are from the sign-off
command; "own check" marks the project's own scripts, which measure what sign-off does not.

| target | specification | measured | source |
|---|---|---|---|
| header rate, 16 busy connections | 100% | 100% (`bench_header_rate_pct`) | sign-off bench, run 013 |
| completion latency, cold connection | at most 12 cycles | 11 (`bench_cpl_latency_cycles`) | sign-off bench, run 013 |
| DRR weight ratio, quanta 10:1 | the reference model's 10.1, within the tolerance of the specification, section Order | 10.15 | sign-off bench, run 013 |
| setup at SS, both modes | slack >= 0 | +25.8 ps in `func`, +625 ps in `shift` | sign-off, run 013 |
| hold at FF, both modes | slack >= 0 | +7.2 ps in both modes | sign-off, run 013 |
| clock slew at the registers, TT | at most 60 ps | 87.8 ps on 22 of 14,743 pins (open) | sign-off, run 013 |
| core clock skew, every corner, 5% derate | at most 60 ps | 75.7 / 64.5 / 61.3 ps at SS / TT / FF (own check, open); 35.4 ps by sign-off's reading | run 013 |
| port skew | within 30 ps of the mean arrival | 24.4 ps | sign-off, run 013 |
| static IR drop | at most 3% a rail | 4.23% on VDD, 4.54% on VSS (open) | sign-off, run 013 |
| idle power | at most 15% of full load | 6.8% (2.90 of 42.70 mW of standard-cell power, own check) | run 013 |
| workload power | reported | 153.0 mW, of which 108.6 mW in the SRAM macros | sign-off, run 013 |
| SLVT share of instances | at most 25% | 7.9% (8,879 of 111,975 logic cells) (own check) | run 013 |
| banned cells (FA, HA, XOR2xp5, XNOR2xp5) in the frozen netlist | ECO changes at most 10% | 0 (own check; synthesis bars FAx1) | run 013 |
| kit update as an ECO (M1 to M7 capacitance +10%, banned cells) | no banned instance, at most 10% of cells changed, the same limits | 0 banned, 3 of 111,975 logic cells resized (own checks); setup +15.9 ps, hold +6.9 ps (sign-off's frozen, slack and electrical checks only) | run 014, on run 013's layout |
| starting utilization | 62% | 61.96% at the floorplan, 63.92% placed (own check) | run 013 |
| placed cells | about 80,000 | 86,554 synthesized, 111,975 placed after the tree and repair | sign-off, run 013 |
| router violations | 0 | 0 | sign-off, run 013 |
| DRC | no class beyond a stock block's | no judged marker (the deck samples 98 of 486 windows) | sign-off, run 013 |
| LVS, equivalence, gate simulation | clean | pass | sign-off, run 013 |
| coverage | 90% of lines and branches | 98.3% of lines, 97.4% of branches | sign-off, run 013 |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 20 of 20 | sign-off, run 013 |
| scan shift, 17 chains | every chain flushes | 16 chains of 911 or 912 flops on `clk`, 145 on `pclk`, all pass (own check) | run 013 |
| no unknown control output after reset | none | none on the RTL, the synthesized and the routed netlist (own check) | run 013 |

## What is closed and what is open

Closed:
- The specification, the interface, the design review table, two Murphi models of the hot-set
  ownership and the context pipeline, and a Python reference model with its tests.
- The whole RTL at full size, frozen, and a self-checking testbench of twelve runs, all passing,
  with coverage and mutants above their bars.
- Constraints for both modes, synthesis, floorplan, power grid, placement with 17 scan chains,
  clock tree, routing, routed repair and GDS, and a whole sign-off in both modes at every corner.
- The project's own checks of the scan shift, the reset, utilization, Vt share, banned cells,
  idle power and the floorplan and scan rules, each seen to fail on a planted fault.
- CI: the reference model's tests, the testbench with coverage and mutants, the flow through
  detailed routing (stopping on any router violation or negative routed slack that
  `signoff/pending` doesn't list), the early sign-off of the placed design, the scan shift and
  reset checks, equivalence of the placed netlist with the RTL, and the floorplan and scan
  rules check.

Open, each with its figure and cause in `signoff/pending` and the run records:
- Static IR drop: 4.54% against 3%. The SRAMs draw 108.6 of the 153.0 mW and reach M8
  through a few single-cut stacks. A trial grid with M5 straps of their own over the SRAMs,
  four-cut stacks and M9 at a 10.8 um pitch read 2.73% but left 144 M7 markers at its new pad
  ends (run 013).
- Clock slew at TT: 87.8 ps on 22 register pins, and core skew 75.7 / 64.5 / 61.3 ps by the own
  check, both at the registers near the payload wall's gap that the repair on global routes
  moves away from their leaves. The specification's derate budget of 30 ps reads about 37 ps
  at SS.
- The payload wall routes with little to spare: about 2,200 nets cross an edge with about
  1,875 tracks, so grid changes there have overflowed global routing (run 010).
- The kit-update ECO has run on run 013's layout only (run 014), with the frozen, slack and
  electrical checks of sign-off. It must run again on the frozen database of the closure runs,
  followed by the rest of its sign-off.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation
and equivalence, with their versions and the step each runs), OpenROAD, KLayout, Murphi's rumur
for `make model`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through routing, `signoff run --early` on the placed DEF, routed slack check, scan shift and reset checks, equivalence, floorplan check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds` | one stage each, into `build/`; a stage is redone when its inputs' content changes |
| `make check-floorplan`, `check-route`, `check-skew`, `check-vt`, `check-banned`, `check-utilization`, `check-scan`, `check-reset`, `check-idle-power` | the project's own checks of targets that sign-off does not measure |
| `make signoff` | the whole flow to GDS, the whole sign-off, then every own check (about 90 minutes and 36 GB); `SIGNOFF_RECORD=1` records the run in `runs/signoff.csv` |
| `make kit-update` | the kit update's layer RC, extraction rules and banned cells, derived from the installed kit into `build/kit_update/` |
| `make eco` | the kit update as an ECO on a copy of the frozen routed database, with timing before and after, into `build/eco/` (`ECO_DIR`) |
| `make check-eco-budget` | the ECO's own budget check: at most 10% of logic cells changed; `make signoff-eco` runs it with every other own check on the ECO database |
| `make eco-record` | the ECO record, `runs/eco_record.rst` with its CSV of changes |
| `make signoff-eco` | the ECO's sign-off configuration `signoff/mirepoix_txs_eco.toml`, then its own checks; `make signoff` runs it after the main sign-off |
| `make model` | the Murphi models (outside CI) |

`build/` is where every stage writes; it can be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and the microarchitecture.
- `doc/interface.rst`: ports, fields, registers and what is seen at them.
- `doc/design_review.rst`: the review table and what covers each row.
- `doc/models.rst`, `doc/verification.rst`: the Murphi models and the testbench.
- `runs/`: the run table and a record of each run that decided something.
