Top global route: congestion at the lane edges
==============================================

The top reached global route with the layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5, and the route ended with overflow. The report of crowded places lists 7,998
gcell edges, 4,899 of them east of x = 2,600 um, where the lanes' store pins face the east strip::

    3% of the die asks for more than detailed routing can fill, up to 459% near (2894.4, 590.4) um.
    overflow yes (7998 crowded places)
    setup -0.307 ns
    hold -0.106 ns
    judge: fail

The worst setup paths run from ``st_ready`` to the store skid registers (``u_store/skid_data``)
in the crowded strip. The flow stops there, as the judgement wants no overflow and
setup within 0.1 ns before detailed routing.

We tried two changes from the same clock tree.

======================================== ============= ============ ========= ======================
change                                   crowded       worst place  setup ns  hold ns
======================================== ============= ============ ========= ======================
as in the flow (east strip 122.88 um)    7,998         459%         -0.307    -0.106
adjustments 0.3, 0.2 and 0.1             about 8,000   463%         -0.174    -0.110
east strip 245.76 um, west 414.72 um     4,162         414%         0.008     -0.028
west region, placer without buffers      5,045         238%         0.232     0.042
======================================== ============= ============ ========= ======================

Lower adjustments changed nothing, so the demand is real. A strip of twice the width (half the
track share) cleared the east end, but the crowding moved to the west edge of the lane column
(near x = 432 um), where the west region, now narrower and denser, meets the lanes' west pins.
Both crowded places lie at the edges of the lane column, where the channels and the 9.6 um
halos between a region and the lanes meet the lanes' edge pins. The east strip stays at the width of its wires, as
the specification sizes it, and the halos are the next thing to widen.

The last row is the flow as it stands (run 6), on newer RTL. Fewer repair buffers halved the
worst place and met timing, but 2,410 of the 5,045 crowded places still lie east of x = 2,800 um
and 490 at the lanes' west edge. Detailed routing, fill and GDS of the top have not run.
