Second revision pin-band trial
==============================

The second revision moves the W group (291 pins) to the west third of the
south edge and AR and AW (130 pins) to the east third. The W, AR and AW port
registers stay in the middle of the band in both revisions, so only their
register-to-pin wires change. This run checks, before the base layout is
routed, that the band can carry those wires.

``flow/scripts/eco_trial.tcl`` reads a copy of the placed top
(``build/giau_gre/4_place.odb``, die 325.728 x 206.52 um), places the south
pins in the order of ``REVISION`` from ``flow/pins/pin_order.tcl``, moves each
moved pin's port buffer next to its pin, runs ``repair_design`` for the long
wires, and routes globally with the flow's settings (M2 to M7, a quarter of
every layer held back). It then counts, on each horizontal layer, the nets
whose global-route guides cross the thirds' boundaries inside the 12 um band.
The boundaries of this die are x = 108.576 um and x = 217.152 um, and the
count is taken at the routing-cell edge nearest each (108.300 um and
217.170 um). The base revision was run the same way for comparison.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Line
     - M2 nets / tracks
     - M4 nets / tracks
     - M6 nets / tracks
     - All layers
     - Overflow in the band
   * - base
     - 108.3 um
     - 106 / 232
     - 96 / 187
     - 17 / 140
     - 219 / 559 (39%)
     - 0
   * - base
     - 217.2 um
     - 35 / 232
     - 117 / 187
     - 32 / 140
     - 184 / 559 (33%)
     - 0
   * - eco
     - 108.3 um
     - 169 / 232
     - 181 / 187
     - 118 / 140
     - 468 / 559 (84%)
     - 0
   * - eco
     - 217.2 um
     - 68 / 232
     - 131 / 187
     - 57 / 140
     - 256 / 559 (46%)
     - 0

Tracks are those left after the quarter held back. The tool's own lines for
the second revision:

::

   [INFO FLW-0090] Revision eco: moved 421 AXI4 pins.
   [INFO FLW-0091] Moved 421 port buffers and added 390 cells, 4.1% of the 19673 instances.
   [INFO FLW-0093] revision eco, x = 108.300 um: 468 nets over 559 tracks (84%), 0 overflowed cells in the band
   [INFO FLW-0094] Overflowed cells over the die: 0.

Both revisions route globally without overflow. The first routing pass of
each had a few overflowed cells, which the router's extra iterations removed
(29 for the base, 26 for the second revision). The second revision adds 390
repeaters and moves 421 port buffers, 4.1% of the top's instances, inside
the 12% that the ECO may touch.

The west line is the tight one. M4 carries 181 nets over 187 tracks there,
97% of what is left after the quarter held back, and M2 and M6 take the rest
(84% over all three). This is more than the 70% that the plan expected,
because the count also includes the band's own cell-to-cell nets and the
repeaters' wires next to the line, and because the line sits in the west
vertical channel, 0.144 um east of the edge of ``u_tile0``, where the
tile's pin nets also run. The east line carries 46%.

Not checked
-----------

The trial ran on the top as it was placed before its channels were rounded
down and its netlist was synthesized again. The die is now 324.432 um wide
(boundaries at x = 108.144 um and x = 216.288 um), and the trial has not
been repeated on it. The trial stops at global routing of the placed
design, before the clock tree. It does not detail-route the band, and it does not time the moved
wires against the second revision's tighter budgets (W 625 ps, R and B
650 ps). The ECO script itself, which works on the routed base database,
is still to be written.
