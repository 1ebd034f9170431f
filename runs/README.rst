Runs
====

Each row is one layout or synthesis run that decided something. Its record,
named in the first column, gives the paths or report lines, the cause and the
fix. Timing is at SS (setup) and FF (hold) with the specification's derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - all
     - synthesis
     - +75 (pre-layout)
     - 0
     - not run
     - not run
     - not run
     - 1,924 (tile), 1,094 (reduction), 1,803 (top)
   * - R02
     - ``pe_tile``
     - detailed placement
     - +66.9
     - 0
     - -8.4 (pre-CTS)
     - 0 (trial global route)
     - not run
     - 2,285.7
   * - R02
     - ``reduction``
     - detailed placement
     - +51.5
     - 0
     - not run
     - not run
     - not run
     - 1,247.5
   * - R02
     - ``cluster``
     - detailed placement
     - +92.1
     - 0
     - not run
     - not run
     - not run
     - 2,452.0
