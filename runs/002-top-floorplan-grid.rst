Top: floorplan and power grid
=============================

The first floorplans of ``harar_rot`` placed the four partitions, the five
memories, the keep-out and the ports, and then failed in the power grid.

Rails without vias
------------------

With TopMetal1 straps across the band, pdngen left rails unconnected and
stopped::

    [WARNING PDN-0178] Remaining channel (40.3200, 975.0200) - (318.2400, 998.1400) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A TopMetal1 strap that runs along the rails sits over the stacked vias that
join the rails under it to TopMetal2 (49 channels with 10 um straps). Straps
narrowed to 2 um and centred on rails of their own net still left a channel
along every strap, since pdngen does not stack through a TopMetal1 shape of
the same net. We dropped the band's
TopMetal1 straps: the rails reach the TopMetal2 straps directly, and the
TopMetal1 ring in the die margin spreads the taps' current east and west.

Two more channels remained. Rows in the 40 um channels between partitions
had only one net's TopMetal2 strap above them, and the band's top row ran
along P0's edge, where the vias to its upper rail met the partition's
obstruction. Rows now exist only in the band, 4 um clear of every macro
(``tapcell.tcl``), and the grid built.

Keep-out edges
--------------

The first top placement then failed the supply check after detailed
placement::

    [WARNING PSM-0038] Unconnected shape on net VDD at (2240.960um, 1223.020um) - (2241.220um, 1224.940um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rail along the keep-out's south edge lies partly inside its Metal1
blockage and is cut with it, so the cells in the row below had no supply.
The keep-out's placement blockage now reaches 4 um beyond the square.

==============================  ==============  ==============
Figure                          first attempt   after fixes
==============================  ==============  ==============
PDN channels left               49              0
unconnected cells (PSM-0039)    8               0
VDD pins on the north edge      55              5
==============================  ==============  ==============

The grid also put a pin on every TopMetal2 strap that reaches the die edge,
beside the five taps; ``taps.tcl`` now removes those before it adds the
taps. IR drop was not analysed.
