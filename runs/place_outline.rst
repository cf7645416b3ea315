Outline: the notch on a rectangular die
=======================================

Before building the floorplan we tried the L-shaped outline on a five-cell
test block (two flip-flops and three gates, 96 x 90.72 um with a notch of
31.68 x 30.24 um), taken through placement, detailed routing and the router's
own design-rule check. Two input pins stood on the notch's east-facing edge on
Metal3, as the ADC pins must.

====================================================  ==================  ==============================
outline                                               pins                router's check
====================================================  ==================  ==============================
polygon die                                           by the pin placer   2 shorts, pin against notch
polygon die                                           0.38 um deep, on    6: spacing to the notch and
                                                      the edge            off-grid ends
rectangle, notch blocked, obstruction 1 um off        0.8 um deep, on     0
on Metal1 to Metal4                                   the edge
====================================================  ==================  ==============================

With a polygon die the router treats the notch as an obstruction that touches
every pin on the notch's edge. The pin placer puts the pin shape into the
notch, which reads as a short, and a pin drawn inside the edge still breaks
the spacing to it. No wire mends either, so the polygon die cannot carry the
ADC pins.

The block therefore uses the bounding rectangle. The notch has no rows, a
placement blockage, and a routing obstruction on every layer that stands 1 um
off the pins' edge on the signal layers. The test block routed clean that way.
On the full block the grid layers' obstruction reaches half the core margin
west of the notch instead: with the obstruction at the pins' edge, the power
grid generator left two bands of rails unconnected next to the ADC pins and
stopped.

Not checked: the full block has not been routed, so the ADC pins' access is
proven on the test block only. The abstract for the top level, cut to the L
shape, is not made yet.
