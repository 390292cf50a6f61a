Floorplan check on bad inputs
=============================

The floorplan check reads a placed level's DEF, the platform's cell LEFs, the views of the blocks
and the level's flow settings. It was run once on each of the following inputs, made from the
placed tile and top by hand, to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Input
     - Report line
     - Exit
   * - tile DEF with ``ret_data[0]`` moved to the north edge
     - ``FAIL pins: 1 ports off the bottom edge, such as ret_data[0]``
     - 1
   * - top DEF with SRAM 5 turned from R0 to MY
     - ``FAIL SRAMs: pairs mirrored about Y, pins facing a shared channel``
     - 1
   * - tile DEF without its NETS section
     - ``FAIL sju_tile: the check could not run: CheckError('DEF ... has no NETS section')``
     - 1
   * - settings file that does not exist
     - ``FAIL sju_tile: the check could not run: CheckError('settings file ... is missing')``
     - 1

On the unchanged DEFs the tile passes every item. The top fails two items on its own figures,
which stand in the placement record: the spread of its four chains (5.1%) and, until the spine
was given one step of the SRAM grid more, an upper band of 29.7 um. The spine-cut count fails on
M4 at the middle cut for the same reason.
