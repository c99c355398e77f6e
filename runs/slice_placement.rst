Slice placement
===============

``flow/slice_place.tcl`` places the layer, output and feedthrough registers
of the datapath at computed sites before global placement, and the active
parameter registers over the middle of their layer's band. It writes the
sites to ``build/slice_sites.tsv`` and leaves every placed register FIRM, so
that global placement, repair and legalization place the logic around them.
The stage runs in ``make slice_place``, between the scan swap and global
placement, and reads the placement and floorplan sections of
``flow/config.tcl``.

The specification's Floorplan section asks that every layer and output
register lies within 1 um of its site after legalization and after every
ECO. ``scripts/check_layout.tcl`` measures it at each stage (item
``slice/sites``) against the site file, and the placement stage stops the
flow if a register has moved further. The ECO and shift repair sessions lock
the cells that they do not change, and leave FIRM cells as they are.

Every run that landed, with the registers that the stage placed and the
largest distance of a layer, output or feedthrough register from its site:

.. list-table::
   :header-rows: 1

   * - run
     - registers placed
     - placement
     - clock tree
     - routing
     - ECO
     - final
   * - 007
     - 2,536 datapath, 387 parameter, 514 feedthrough
     - 0.000 um
     - 0.000 um
     - 0.000 um
     - no ECO
     - 0.000 um
   * - 008
     - as run 007 (the ECO round on its routed block)
     - 0.000 um
     - 0.000 um
     - 0.000 um
     - checked as final
     - 0.000 um
   * - 010
     - 2,536 datapath, 387 parameter, 514 feedthrough
     - 0.000 um
     - 0.000 um
     - 0.000 um
     - 0.000 um (read with the final SPEF)
     - 0.000 um
