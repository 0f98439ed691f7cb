Runs
====

Every run uses ``flow/config.mk`` with ``NUM_CORES=8`` in ``build/flow``. Slack
is at the slow corner with ``constraints/func.sdc``. A dash means that the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area
   * - ``stub``, stand-in netlist
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 2,880 x 1,920 um core
   * - ``base`` 1
     - global placement, stopped
     - -
     - -
     - -
     - 0.35 in the west region, not falling
     - -
     - 3,587 x 2,393 um core, 1.95 mm2 of cells
   * - ``base`` 2
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 3,587 x 2,393 um core

Records: ``floorplan-grid.rst`` (stand-in netlist), ``base-place.rst`` (first
full-size placement).
