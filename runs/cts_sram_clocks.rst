SRAM clocks on the register tree
================================

The tree builder gives the ten SRAMs a macro tree of their own. The flow therefore takes their clock pins off
``core_clk`` before the tree is built and hangs them on the register tree afterwards. These runs decided how.

First try: each SRAM clock pin joined the nearest register leaf net. The leaf then carried one or two 25 fF SRAM
pins up to 60 um away from its buffer, and the SRAMs were clocked late. At the fast corner the write clock of the
fault SRAM arrived 343 ps after the source, against 221 ps at the flops that feed it:

.. code-block:: text

    Clock core_clk
     221.19 source latency u_bist.write_value$_DFF_P_/CLK ^
    -342.86 target latency u_core.u_gather.u_fault_ram.u_macro/wclk ^
    -120.63 hold skew

Every SRAM input then needed its 50 ps hold time plus that skew, and repair inserted 9,343 hold buffers.

Fix: each SRAM gets a buffer of the leaves' size beside its clock pins, fed from the net that feeds the nearest
register leaf. The SRAM is then clocked like the registers around it, and no leaf carries its pins. The hold margin
of the repair was also lowered from 10 ps to 5 ps, after the count of ends in each band showed that most of the
buffers went to scan inputs that met hold by under 10 ps.

============================== ============ ============ ============
Run (after the tree)            setup slow   hold fast    hold buffers
============================== ============ ============ ============
SRAMs on the nearest leaf       +10.8 ps     +9.3 ps      9,343
SRAM buffers, hold margin 10    +45.0 ps     +10.0 ps     6,677
SRAM buffers, hold margin 5     +39.1 ps     +5.2 ps      5,444
============================== ============ ============ ============

Slacks are the flow's, on placement estimates with the constraints read again after the tree. With the SRAM buffers
the spread of the latest clock arrival over the registers and SRAMs of ``core_clk`` was 70 ps on those estimates,
and 52.9 ps at the slow corner on the first routed block, with an array SRAM last.
