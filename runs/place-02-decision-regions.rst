place-02: decision logic held in its band
=========================================

Each pair's ``u_decide`` instances and receive registers were put in a region
in the band's datapath column, next to the output registers and the east
pins, as the floorplan in the specification has it. Detailed placement then
treats the regions as fences, so cells that global placement or repair leaves
inside a region are added to its group first.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - WNS (ns)
     - -0.294
     - -0.178
   * - TNS (ns)
     - -0.314
     - -0.226
   * - Longest select-to-decision distance (um)
     - 1,797
     - about 400

The decision paths moved within 400 um and out of the worst group. The APB
response path stayed the worst. The improvement pass after legalization was
turned off, because it moved 13 cells across region borders (DPL-0008).
