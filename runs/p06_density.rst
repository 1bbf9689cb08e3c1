.. ===========================================================================
.. p06_density.rst    Placement density on the p05 netlist
.. ===========================================================================

=====================================
Run p06: placement density
=====================================

The placed database of run p05 read -4.885 ns before repair, and after global
route the lanes' datapath cells were size-1 gates driving 20 to 50 fF, which
is 100 to 250 um of wire between neighbouring gates of one adder. The placer
ran at a target density of 0.45, hardly above the 0.41 that the standard
cells fill of the area left by the SRAMs, so it spread every unit over the
whole core.

Run p06 placed the synthesized netlist of p05 (commit ``9f3ca0f``) again on the
same floorplan with a target density of 0.60 and nothing else changed. The
figures of the two global placements are compared in the following table
(slow corner, placement parasitics, ideal clocks, before repair).

=================================  ============  ============
Figure                             p05 (0.45)    p06 (0.60)
=================================  ============  ============
setup WNS, ns                      -4.885        -0.938
setup TNS, ns                      -130.0        -6.45
wire length at overflow 0.19, m    6.68          5.95
routability weighted congestion    1.093         1.096
placement area growth              5.9%          5.4%
=================================  ============  ============

The denser placement is kept (flow/config.mk). Its routability was judged
here by the placer's congestion estimate alone; the global route of run r02
gives the real figure.
