Runs
====

One row per run that reached a stage of the flow. WNS, TNS and hold are at
SS in function mode for ``clk_core``, in ps; area is the standard-cell
area without taps and macros, in um2. Each run that decided something has
a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - pipe 4,351, ECMP 7,591 with macros, top 504
     - 001-first-synthesis
   * - 002
     - usid_pipe
     - placement
     - +13.8
     - 0
     - -6.2 (ideal clock)
     - 
     - 
     - 2,713
     - 002-first-placement
   * - 002
     - usid_ecmp
     - placement
     - +1.1
     - 0
     - -3.8 (ideal clock)
     - 
     - 
     - 2,534
     - 002-first-placement
   * - 002
     - usid_top
     - placement
     - +83.7
     - 0
     - +19.0 (ideal clock)
     - 
     - 
     - 896
     - 002-first-placement
