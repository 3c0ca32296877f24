..
   ===========================================================================
   README.rst
   Table of the implementation runs
   ===========================================================================

==========
Runs
==========

Each run that decided something has a record beside this file. The table
gives the stage reached and the main figures at that stage: setup WNS and
TNS and hold WNS at SS in ps, global-route overflow, router DRC markers and
standard-cell area in um2.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R01, 6 lanes
     - bbfb6fd
     - placement
     - +53.2
     - 0
     - +26.3
     - not routed
     - not routed
     - 5,910
     - r01_trial_synthesis
   * - R01, 9 lanes
     - bbfb6fd
     - placement
     - +60.2
     - 0
     - +27.1
     - not routed
     - not routed
     - 6,854
     - r01_trial_synthesis
