Runs
====

Each row is one run of the flow on the whole design, at SS in the functional mode unless a note
says otherwise. Slacks before the clock tree are with ideal clocks and estimated wires. A record
of each run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 001 first synthesis, 128 entries
     - 7469937
     - placement
     - -521
     - -307,879
     - 
     - 
     - 
     - 228,227 synthesized
     - 29,714 synthesized
   * - 002 HOT_ENTRIES 32
     - bba1fa9
     - placement
     - +28.5
     - 0
     - +1.4 (before hold repair)
     - 
     - 
     - 78,674 synthesized
     - 10,755 synthesized
