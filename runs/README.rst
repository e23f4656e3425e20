Runs
====

One row for each run that decided something. Figures are from the run's own
reports; each record below the table gives the commit, the command and the
excerpts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS fast / slow (ns)
     - TNS fast / slow (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
