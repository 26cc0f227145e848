Floorplan
=========

Giau-GRE is placed as three hardened levels. Four reduce tiles stand in two
columns, one on each side of the die, with their pins facing a centre column.
The centre column holds the gather partition at the top and the top level's
own logic (beat router, evictor, write queue, configuration decoder) below it.
A 12 um pin band runs along the whole south edge, which faces the
pseudo-channel controller and carries the AXI4 port. The west edge carries the
command stream, clocks, resets and scan.

The arrangement follows the data flow. Read data enters the middle of the
south edge, right under the top region, and climbs into the beat router. The
router sends each beat's slice east and west through the two vertical
channels, where the tile pins face it, and sends the lookup request north to
the gather, whose pins face down into the same region. Eviction results come
back from the tiles through the same channels to the write queue, and W
leaves through the band.

.. image:: ../runs/giau_gre_place.png
   :width: 90%

Outline
-------

All coordinates are in um, with the origin at the south-west corner of the
die. Partitions are placed on multiples of 0.432 um in x, which is a common
multiple of the 0.054 um site and the M3 and M5 track pitches, so their pins
stay on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (x, y)
     - Size
     - Orientation
   * - Die
     - 0, 0
     - 324.432 x 206.52
     -
   * - Pin band
     - 0, 0
     - 324.432 x 12
     -
   * - West channel
     - 0, 12
     - 9.936 wide
     -
   * - ``u_tile0``, ``u_tile1``
     - 9.936, 12 and 9.936, 115.248
     - 98.064 x 91.26
     - R0, pins on the east edge
   * - ``u_tile2``, ``u_tile3``
     - 226.368, 12 and 226.368, 115.248
     - 98.064 x 91.26
     - MY, pins facing west
   * - Top region
     - 119.664, 12
     - 94.824 x 56.928
     - write queue at its south-west corner
   * - ``u_gather``
     - 119.664, 80.928
     - 94.824 x 125.55
     - R0, pins on the south edge

Channels between neighbours are 12 um wide, or a little less where
alignment rounds a partition's place down (11.664 um west and 11.88 um east
of the centre column, and 11.988 um between the tile rows, which keeps the
north row on the M4 track pitch), because no top channel may be wider than
12 um. The
die is 1.57 times as wide as it is tall. The channel
and band widths are set at the top of the top level's floorplan script, which
derives the die and every partition position from the partitions' abstracts,
so a new partition outline moves the rest with it.

Deriving the partition outlines
-------------------------------

Utilization is the standard-cell area, taps included, over the core area less
the macros. A partition's core is its outline less 0.432 um on the east and
west sides and 0.27 um (one row) on the north and south sides. The inset keeps
the M1 and M2 rails off the outline, so no rail becomes a supply pin and no
rail via is cut at the edge.

The outline was first planned at 0.11 um2 per cell for 24,000 cells a tile and
19,000 for the gather. The first synthesized netlists came out at about
13,400 cells a tile and 26,600 for the gather, at about 0.12 um2 per cell.
Each outline is therefore derived from the cell area that placement reports
after scan insertion, repair and taps:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cell area
     - Macros
     - Target
     - Core needed
     - Core chosen
   * - ``gre_tile``
     - 1,665 um2
     - 5,618 um2 (4 x 16.72 x 84)
     - 52%
     - 5,618 + 1,665 / 0.52 = 8,820 um2
     - 97.2 x 90.72 = 8,818 um2
   * - ``gre_gather``
     - 4,253 um2
     - 3,902 um2
     - 54%
     - 3,902 + 4,253 / 0.54 = 11,778 um2
     - 93.96 x 125.01 = 11,746 um2

The tile's width is set by its macros and channels, so its height absorbs
the result. The four banks take 66.88 um, the two lane channels 10 um each and
the east strip for the port registers 10.32 um, which gives a core 97.2 um
wide. Its height is then 8,818 / 97.2 = 90.72 um, which leaves a 6.7 um strip
of rows above the 84 um banks. The gather sets the width of the centre
column. It was kept near the 94 um that the top region needs beside its write
queue, and its height follows from its area in the same way.

The floorplan check holds each partition to its target within 2 percentage
points. When the netlist moves further than that, you change the width or
height at the top of the level's floorplan script and derive it again as
above. The outline is fixed once the RTL is frozen.

Reduce tile
-----------

The four accumulator banks (``fakeram_256x128``, 16.72 x 84 um) stand flush
with the south edge in two pairs. Banks 0 and 2 are mirrored, so each pair's
pins face a 10 um lane channel, and banks 1 and 2 stand back to back without a
gap. The lanes' bank-side logic fills the two channels. The port registers
fill the 10.32 um strip along the east edge, and the strip above the banks
carries the control pipeline between the channels.

.. image:: ../runs/gre_tile_place.png
   :width: 50%

The 170 signal pins are spread evenly along the east edge on M4, from 2 um to
89.26 um. Each lane's command data and eviction results sit together, lanes 0
and 1 in the south half and lanes 2 and 3 in the north half, with the
controls, clock, reset and scan in the middle.

Gather
------

The index and weight queues (``fakeram7_64x256``, 33.25 x 46.8 um) are stacked
in the north-west corner, mirrored so their pins face east into the fetch and
issue logic. The slot table (``fakeram_256x64``) stands in the north-east
corner facing west. The tag table (``fakeram7_64x28``) sits on the east edge
10 um above the south edge, beside the lookup pins that read and write it. The
strip along the south edge stays free for the logic behind the 596 signal
pins.

.. image:: ../runs/gre_gather_place.png
   :width: 50%

Pins alternate between M5 and M3 along the south edge, in groups from west to
east: job, AR, clock, reset and scan, RDATA to the queues, lookup request,
lookup result, retire.

Pin plan of the top
-------------------

The south edge is split into thirds. In the base revision AR and AW take the
west third, R and B the middle third and W the east third. In the second
revision W and the AR and AW pair change places. Within each group the fields
follow the AXI4 signal tables, and bus bits ascend from west to east. Pins
alternate between M5 and M7. Both revisions' orders are held in
``flow/pins/pin_order.tcl``, the only place to change them, and you choose the
revision with ``REVISION=eco`` when running the floorplan.

The west edge carries scan, test controls, ``rst_n``, ``clk``, ``fab_clk``,
``fab_rst_n`` and the command and response streams, from south to north, on
M4 and M6.

The W, AR and AW port registers are grouped in a region of the band that
spans the top region and both vertical channels (108.5 to 227.4 um). They stay
there in both revisions, so the second revision only changes their
register-to-pin wires. The band's cell density must stay below 40% to leave
room for those repeaters, which the floorplan check measures.

Power grid
----------

Each partition has M1 and M2 rails along its rows, M5 straps north to south
(0.12 um at a 5.4 um pitch) and M6 straps east to west (0.288 um at a 5.4 um
pitch). The M6 straps are the partition's supply pins, and nothing above M6
is used inside a partition. The SRAMs' supply pins are M4 bars across the
whole macro, which the M5 straps cross and join.

The top has M1 and M2 rails in its own rows and M7 straps over the whole die
(0.544 um, one VDD and VSS pair every 10.8 um), which are its supply pins. The
rails join the M7 straps directly, because the partitions block M5 and M6 for
the top. Every M7 strap that crosses a partition joins its M6 straps. The
write queue has an M5 and M6 grid of its own under the M7 straps. Vias from M6
to M7 use a cut pitch of 0.34 by 0.08 um to meet the V6 spacing rule. The
top's core stops 1.08 um inside the south and west edges, so its straps end
short of the pins there.

Clock structure
---------------

``clk`` enters at the west edge, 66 um up, next to the south tile row. Every
partition has its clock pin in the middle of its pin edge, so the top's tree
reaches the four tile clock pins through the two vertical channels and the
gather's through the channel below it, all near the top region where the
top's own registers sit. The top's registers are balanced to the partitions'
register arrival of 550 ps (plus or minus 50 ps), not to the partition pins.
``fab_clk`` enters next to ``clk`` and drives only the command interface in
the west channel and the fab_clk halves of the crossing FIFOs.

Scan
----

Plain flops are swapped for SDFH scan flops of the same drive and threshold
voltage right after the netlist is read. Synchronizer stages keep their plain
flop: a first stage is a flop whose D comes, through buffers and inverters at
most, from a flop of another clock, and a second stage takes its D from a
first stage. Every clock gate's test enable is tied to ``scan_en``.

After global placement the chains are stitched by location. Each clock domain
is cut into vertical stripes of equal flop count, one stripe a chain, and each
stripe is walked in a snake of 5 um bands. A chain that would end on a
synchronizer's first stage gives up its last flop to the position before it.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``gre_tile``
     - 4 on ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``gre_gather``
     - 4 on ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``giau_gre``
     - 3 on ``clk``, 1 on ``fab_clk``
     - chains 20 to 22 on ``clk`` and chain 23 on ``fab_clk``. Chains 0 to 19
       pass through the partitions

Placement results
-----------------

Slack is the worst setup slack at the slow corner (SS) with ideal clocks,
estimated wire parasitics, scan flops, clock gates and 5% OCV derates, from the
flow constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Worst setup slack
     - Total negative slack
   * - ``gre_tile``
     - 52.0%
     - +98 ps
     - 0
   * - ``gre_gather``
     - 54.2%
     - +216 ps
     - 0
   * - ``giau_gre``
     - 16.5% (no target)
     - +165 ps on functional paths, -1,302 ps from ``scan_en``
     - -1,082 ns, all from ``scan_en`` and ``test_mode``

At the top, ``scan_en`` and ``test_mode`` also carry an input delay on
``fab_clk``, so their paths into ``clk`` registers and partition pins fall
under the 1.25 ns crossing bound instead of the eight-cycle test multicycle.
Those paths switch only at the 10 ns shift clock. The top figures rest on the
partitions' timing models written from their placed databases with ideal
clocks, so they are estimates.

A trial global route of the placed top (M2 to M7, every layer's capacity
reduced by 25%) finished without overflow, with M4 at 20% and M6 at 11% of
their capacity over the whole die. No routing cell overflowed, the pin band
included.

Running and checking
--------------------

Each stage runs from the repository root as::

    LEVEL=gre_tile RESULTS=build/gre_tile THREADS=4 openroad -threads 4 -exit -no_init flow/scripts/floorplan.tcl

with ``pdn``, ``place`` and ``views`` in turn. ``STOP_AFTER=gpl`` stops
placement after global placement and scan stitching, and writes
``4_1_gpl.odb``, its DEF and its report. The top needs both partitions' views
first.

``checks/check_floorplan.py`` holds a placed level to these targets:
utilization, macro orientation and edges, keep-outs, pin edges and layers,
the top's pin order and band, routing and supply-pin layers, and the scan
chains traced through the DEF::

    checks/check_floorplan.py --level gre_tile --def build/gre_tile/4_1_gpl.def \
      --report build/gre_tile/reports/4_1_gpl.json

``checks/check_floorplan.py --self-test`` runs it on a small faulty tile in
``tests/cases/check_floorplan_bad`` and passes only when every fault listed
there is reported.
