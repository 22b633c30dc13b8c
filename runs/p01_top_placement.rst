p01: first placement of the top
===============================

The top was placed on its designed floorplan (379.08 x 189.54 um, 6 x 3
tile sites, channels of 11.988 um between columns and 10.26 um between
rows, the northwest keep-out) with the tile's views from placement.

Before replication the worst slack was -183 ps at SS. The registers that
feed several tiles (samples, history, valid, swap strobe, tile reset) sat
between their loads, up to several hundred um from some of them. The
replication stage copied 669 such registers (and 72 that fed one tile and
other logic) into 3,215 copies, one per tile, held at the tile's pins. The
copies end 3.2 um from their pins on average, 24.8 um at most.

After replication the sample path still missed by 33.8 ps. Its copies sit
beside the tiles, so the long wire from the west pins is the input budget's,
and the hold mux of the adc registers takes about 240 ps behind the
adc_valid fan-out. Two changes closed it: the copies' data nets and the
tile-to-fec nets (837 in all) were given M6 and M7, and a second setup
repair runs after legalization.

=================================== ==========
group                               slack (ps)
=================================== ==========
worst                               +28.5
adc_* to adc copies                 +41.7
tile dec_data to fec_*              +28.5
shadow write bus                    +285.5
tile input pins                     +78.1
AHB                                 +366.7
=================================== ==========

Not checked at this stage: hold after the clock tree, routability of the
837 nets on M6 and M7, IR drop and equivalence of the replicated netlist.
