===============================================
r01: a router violation at the stacked PA SRAMs
===============================================

The first detailed route (``flow/detail_route.tcl``, 8 threads) of the block
with the clock trees of c01 reached no marker after five iterations, but its
closing check, which counts pins and obstructions of cells too, found one
violation that no later round removed. The router had also named
``u_pa1.u_ram/rd_out[0]`` as a pin that it could enter only too near an
obstruction. Its report of the violation:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_012971_ inst:u_pa0.u_ram
           bbox = (96.4560, 44.1600) - (96.4800, 44.2080) on Layer M4

PA1 stood flush on PA0. The lowest pin of PA1 (``rd_out[0]``, at 48 to 72 nm
above its edge) then lay 48 nm above PA0's M4 obstruction, which covers the
whole macro. The technology LEF asks 72 nm between wide metal and a
minimum-width wire (the M4 ``SPACINGTABLE``), so every wire onto that pin
breaks spacing, whatever the router does. The same holds between PA0's VDD
strap at its top edge and PA1's VSS strap at its bottom.

PA1 now stands two M4 tracks (0.096 um) above PA0 (``macro_stack_gap`` in
``flow/settings.tcl``), so its pins stay on the M4 grid. The floorplan check
accepts a stacked macro up to that gap above the one below it.

==========================  ==============  ==============
Figure                      flush stack     0.096 um gap
==========================  ==============  ==============
router violations at end    1 (M4 spacing)  0
detailed_route wall (s)     15.1            12.6
==========================  ==============  ==============

The row region and the halos did not change, since the gap lies inside PA1's
halo of 2 um. The specification's floorplan table does not give the gap yet.
