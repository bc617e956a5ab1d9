Detailed route at the gather SRAMs
==================================

The first detailed route stopped after four rounds with 676 markers, all at x = 224.64 um, the west edge of the two
gather SRAMs:

.. code-block:: text

    Violations left: 350 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, 24 Lef58EolKeepOut on M5,
    17 Short on M5, 13 Cut Spacing on V5, ...
      25 at ( 224.64 86.40 ) - ( 224.74 87.73 ): pins or wires hemmed in by obstructions or supply wires

The fakeregfile pins are 24 nm squares in one column on M4, three tracks apart. Standing flush with the core's east
edge, the SRAMs put that column exactly on an M5 track (offset 0.012 um, pitch 0.048 um), so every pin's via to M5
landed on the same track and the stubs shorted. The array bank's pins lie 0.012 to 0.016 um off the M5 tracks and
routed cleanly.

Fix: the macro script moves the gather SRAMs west by whole sites until their pin column lies 0.012 um off the M5
tracks, as the array bank's does. They now stand at x = 224.316 um. The next detailed route ended with no marker
after three rounds (17, then 6, then 0).
