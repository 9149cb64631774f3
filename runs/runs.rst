Runs
====

One row a run that decided something. Timing is setup and hold at the slow and
fast corners as the stage reports it, in ps; overflow is global-route overflow;
area is standard-cell area in um2. Each run has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - node-place-1
     - mrn_node
     - detail place
     - -179.4
     - -1151.6
     - -6.6
     - 
     - 
     - 58902
     - :doc:`node_place`
   * - node-place-2
     - mrn_node
     - detail place
     - 2.3
     - 0.0
     - -10.3
     - 
     - 
     - 58516
     - :doc:`node_place`
