Sibuyan-HRQ runs
================

Each row is one flow run that reached the stage shown. Slack is at SS with 5% OCV and the
specification's uncertainty, from the flow's own reports at that stage (placement wiring before
routing). A dash means the figure does not exist at that stage. The records beside this file
give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - stub-gp1
     - stub top
     - global placement, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`placement_routability`
   * - base-gp1
     - 3cf6620
     - global placement
     - -177.0
     - -6,797.7
     - --
     - --
     - --
     - 15,464 (synthesis)
     - :doc:`first_synthesis`
   * - base-gp1, SDC fixed
     - 3cf6620
     - global placement, timed again
     - -84.5
     - -1,386.2
     - --
     - --
     - --
     - 15,464 (synthesis)
     - :doc:`first_synthesis`
   * - base-gp2
     - f7d1f49
     - global placement
     - -424.4
     - -46,480.7
     - --
     - --
     - --
     - 14,294 (synthesis)
     - :doc:`reset_and_initial_write`
   * - base-gp3
     - b1d4716
     - global placement
     - -136.5
     - -19,861.9
     - --
     - --
     - --
     - 14,347 (synthesis)
     - :doc:`reset_and_initial_write`
