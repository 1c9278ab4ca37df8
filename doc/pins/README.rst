==========
Pin orders
==========

Each level's pin order lists every signal pin of its final layout, one row a pin: ``dsk_part_pins.csv``
for the partition and ``dsk_top_pins.csv`` for the top. The PHY faces the south edge, and the memory
controller and the neighbours face the north edge. Neither level has pins on its west or east edge
at present, but the files would list them the same way.

Both files are written by ``flow/pin_order.py`` from the level's final DEF with ``make pin-orders``,
and nothing in them is edited by hand. The first line names the generator and the DEF, and the second
gives the design and its die. The sign-off's rebuilt check holds them equal to fresh copies in
``build/pins/``, so a layout with a new outline or new pin sites needs a new ``make pin-orders``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Meaning
   * - ``edge``
     - ``south``, ``north``, ``west`` or ``east``.
   * - ``order``
     - Count along the edge from 1, from the west end on the south and north edges and from the
       south end on the west and east edges.
   * - ``pin``
     - Port name, with the bit in brackets for a bus.
   * - ``direction``
     - ``input`` or ``output`` at this level.
   * - ``layer``
     - Metal of the pin shape (M5 on both levels today).
   * - ``position_um``
     - Centre of the pin shape along the edge, measured from the die's south-west corner.
   * - ``width_um``, ``depth_um``
     - Size of the pin shape along the edge and into the die.

For example, the top's row ``south,635,lclk_hi_p0,input,M5,76.764,0.024,0.240`` says that the high
lane clock of partition 0 is the 635th pin from the west on the PHY side, a 24 x 240 nm M5 shape
centred 76.764 um from the top's west edge.
