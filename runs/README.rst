Runs
====

One row per run that reached a stage. Figures are from the run's own
reports at the stage reached, SS corner unless noted. Each run that decided
something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
