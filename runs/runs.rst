Runs
====

Each row is one run of the flow on the whole design, at SS in the functional mode unless a note
says otherwise. Slacks before the clock tree are with ideal clocks and estimated wires. A record
of each run that decided something is in this folder.

.. csv-table::
   :header: run, commit, stage reached, WNS (ps), TNS (ps), hold WNS (ps), overflow, DRC, cells, cell area (um2)

   "001 first synthesis, 128 entries", 7469937, placement, -521, "-307,879", , , , "228,227 synthesized", "29,714 synthesized"
   "002 HOT_ENTRIES 32", bba1fa9, placement, +28.5, 0, +1.4 (before hold repair), , , "78,674 synthesized", "10,755 synthesized"
   "003 clock tree, SRAMs joined to the nearest leaf (trial script)", 466b342, clock tree, -75.9, "-129,717", -98.6, , , , 
   "003 clock tree, SRAMs on taps of their own (trial script)", 466b342, global route, -129.3 (global route), , +1.0 (global route), 0, , , 
   "004 first route, SRAMs on the tree", 65d3bea, detailed route (fill failed), -180.0 (global route), "-47,932", -3.7, 0, 0, "112,757 after the tree", "14,911 after the tree"
   "005 routed, default timing factors of the layout steps", be2dadd, routed repair (GDS stopped), -5.4 (route stage as sign-off reads it; -114.7 after routed repair), -9.4, -12.8 (FF), 0, 0, , 
   "006 routed, sign-off's timing factors; whole sign-off", 6dd0997, GDS and sign-off (SIGNOFF FAIL), +16.0 (sign-off), 0, +5.1 (sign-off FF), 0, "0 router, 158 deck (M6.W.2)", "101,437 placed", "13,858"
   "007 port buffers, grid vias, SPEF readings; sign-off layout groups", b9da4d5, GDS and sign-off layout groups, +13.6 (sign-off), 0, +5.2 (sign-off), 0, "0 router, 7 deck (V7.M7.EN.1)", "105,035 logic", "14,329"
   "008 reworked core, M7 pads at full width; sign-off DRC, electrical, slack", a6cffd5, GDS and sign-off layout groups, +34.4 (sign-off), 0, +1.0 (sign-off), 0, "0 router, 19 deck (V7.M7.EN.1)", "109,985 logic", 
   "009 shared charge unit (taken back)", 9b301a4, global route (overflow), +57.2 (placement), 0, +7.2 (clock tree FF), "overflow at the payload wall", , "77,268 synthesized", "10,714 synthesized"
   "010 port buffers mended after repair; whole sign-off", e61c621, GDS and whole sign-off (SIGNOFF FAIL), +45.5 (sign-off), 0, -0.5 (sign-off FF), 0, "0 router, 19 deck (V7.M7.EN.1)", "110,021 placed", "14,869"
   "010 trials: M7 straps; M8 and M9 at 10.8 um; V7 pads in the grid stage", e61c621 with the trial, global route (overflow or -97 ps), , , , "overflow at the payload wall", , , 
   "011 stack pads lengthened, routed hold and slew repair; whole sign-off", 1f10e6f, GDS and whole sign-off (SIGNOFF FAIL), +16.8 (sign-off), 0, +4.8 (sign-off FF), 0, "155 router (M7 pad ends), 0 deck", "111,032 placed", "14,895"
   "012 blockages at the stack pad ends; routing and DRC, whole sign-off stopped", 7c9b0e3, GDS and sign-off routing and drc, +27.4 (flow), 0, +8.2 (flow FF), 0, "0 router, 0 deck", , 
   "013 clock tree in the bands; whole sign-off", 22695df, GDS and whole sign-off (SIGNOFF FAIL on stale pending rows only), +25.8 (sign-off), 0, +7.2 (sign-off FF), 0, "0 router, 0 deck", "111,975 placed", "14,840"
   "014 kit update (M1 to M7 capacitance x1.10, banned cells) as an ECO on run 013's layout; sign-off frozen, slack, electrical", 3de5710, "ECO, GDS and sign-off frozen, slack and electrical", "+15.9 (sign-off; -7.6 before the ECO in the flow, +0.9 by sign-off)", 0, +6.9 (sign-off FF), , 0 router, "111,975 placed, 3 resized", as run 013
   "015 die of 3:2, grid from the current, repair on global routes at placement; sign-off layout and timing groups", f374dbf (working copy before 5b334dc), "GDS and sign-off routing, drc, power, ir, clocks, slack, electrical", +27.8 (sign-off), 0, +6.2 (sign-off FF), 0, "0 router, 0 deck", "113,162 logic", "14,968"
   "016 estimates from the extraction rules, one slew aim", f374dbf, routed repair, +22.1 (flow), 0, +6.1 (flow FF), 0, 0 router, "115,541 logic", "15,011"
   "016 trial: estimates alone", 5b334dc (slew aim at placement and route only), global route (setup -31.3 after repair), -31.3 (global route), -709.7, +6.5, 0, , , 
   "017 RTL of 4bd1688, M6 adjustment 0.15", f374dbf, routed repair, +7.9 (flow), 0, +9.6 (flow FF), 0, 0 router, "113,665 logic", 
   "017 trial: registers held after the tree", f374dbf with the trial, detailed route (stopped at 1,600 violations), +0.8 (global route), 0, +8.2 (global route), 0, "1,600 router", , 
   "017 half the room east of the payload gap's mouth", 15af842, routed repair, +12.5 (flow), 0, +8.9 (flow FF), 0, 0 router, "111,130 logic", "14,656"
   "018 whole sign-off of both databases from a clean checkout (frozen run killed for memory after 3 hours)", dab12f8, "GDS, ECO, views, own checks, sign-off of both configurations", "+20.6 (sign-off); ECO +15.2 (sign-off)", 0, "+8.5 (sign-off FF); ECO +8.5", 0, "0 router (flow); sign-off not ended", "111,130 logic; ECO 111,131", "14,656"
   "019 whole sign-off of both databases, one at a time (ECO run cut off by the machine's shutdown)", c81921a, "GDS, ECO, own checks, frozen sign-off (SIGNOFF PASS)", +20.6 (sign-off), 0, +8.5 (sign-off FF), 0, "0 router, 0 judged deck markers", "111,130 logic; ECO 111,131", "14,656"
   "020 whole sign-off of both databases on a new machine", c81921a, "GDS, ECO, views, own checks, sign-off of both configurations (SIGNOFF PASS, both)", "+20.6 (sign-off); ECO +15.2 (sign-off)", 0, "+8.5 (sign-off FF); ECO +8.5", 0, "0 router, 0 judged deck markers", "111,130 logic; ECO 111,131", "14,656"
   "021 release bars on both databases", 467b57b, "GDS, ECO, own checks, sign-off of both configurations with --release (SIGNOFF PASS, both)", "+20.6 (sign-off); ECO +15.2 (sign-off)", 0, "+8.5 (sign-off FF); ECO +8.5", 0, "0 router, 0 judged deck markers", "111,130 logic; ECO 111,131", "14,656"
   "022 release 1.1: APB turn ECO on the 1.0 ECO database, whole sign-off of its configuration", df15976, "GDS, both 1.0 databases, 1.1 ECO, own checks, sign-off of the 1.1 configuration (SIGNOFF PASS)", +15.2 (sign-off), 0, +8.5 (sign-off FF), 0, "0 router, 0 judged deck markers", "111,138 logic (7 added)", "14,657"
   "023 release bars on the 1.1 configuration (two attempts killed for memory, the third on six cores SIGNOFF PASS)", c59c8c6, "GDS, both 1.0 databases, 1.1 ECO, sign-off with --release (SIGNOFF PASS; own checks not ended)", , , , , , , 
   "024 mended RTL (release 1.1 change and rows P-1 to P-5) in a new layout; kit-update ECO with 0 changes; sign-off slack and electrical on the ECO configuration, function checks", f4935bf (RTL), "GDS, ECO, sign-off slack and electrical (ECO configuration), lock, design, bench, coverage, mutants", "+15.9 (flow); ECO +14.8 (sign-off)", 0, "+6.5 (flow FF); ECO +6.4 (sign-off)", 0, 0 router, "112,457 logic; ECO the same", 
   "025 whole sign-off of run 024's layout on a new machine (both databases rebuilt first)", "020b7e9 (frozen), a1ecaa4 (ECO)", "GDS, ECO, views, own checks, whole sign-off of both configurations (frozen SIGNOFF PASS; ECO SIGNOFF OPEN on the frozen check of a zero-change ECO)", "+19.3 (sign-off); ECO +14.8 (sign-off)", 0, "+6.0 (sign-off FF); ECO +6.4", 0, "0 router, 0 judged deck markers", "112,457 logic; ECO the same", "14,803"
   "026 release bars on the frozen configuration, from a clean checkout", 15fd497, "GDS, own checks, sign-off with --release (SIGNOFF PASS)", +19.3 (sign-off), 0, +6.0 (sign-off FF), 0, "0 router, 0 judged deck markers", "112,457 logic", "14,803"
   "027 cold latency mend (row P-6) in a new layout; kit-update ECO with 0 changes; whole sign-off of both databases", "62ffeb6 (RTL), aea8eb4 (sign-off)", "GDS, ECO, views, own checks, whole sign-off of both configurations (frozen SIGNOFF PASS; ECO SIGNOFF OPEN on the frozen check of a zero-change ECO)", "+31.5 (sign-off); ECO +26.0 (sign-off)", 0, "+7.8 (sign-off FF); ECO +7.9", 0, "0 router, 0 judged deck markers", "113,144 logic; ECO the same", "14,883"
