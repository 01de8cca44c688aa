Power grid and IR drop
======================

The block runs from one 0.7 V supply. VDD and VSS enter through bump pads
above the block, all on one array at a 50 um pitch, come down a dense M8
and M9 grid, and reach the cells and register files through M7 to M1. The
base grid is uniform over the L, and local straps and vias of their own
go where a register file lies far from the pads of a rail. The figures on
this page are release 1.4's from run 35 and the derivative's from run 36,
and the commands beside them name the step. The power table behind them is
that of each run's sign-off run.

Grid
----

``flow/pdn.tcl`` draws the base grid at the floorplan. It stops at the
edges of the L, so nothing of it lies over the notch.

========== ================================== ========== =======================================
Layer      Straps                             Pitch      Role
========== ================================== ========== =======================================
M1, M2     0.018 um rails                     every row  standard-cell rails
M5         0.12 um                            5.4 um     joins the rails to M6
M6         0.288 um                           5.4 um     joins M5 to M7
M7         0.544 um, the two rails 5 um apart 10 um      from M8 down, shared with signals
M8, M9     2 um, in pairs 1 um apart          6 um       from the pads, power only
========== ================================== ========== =======================================

Each register file also gets M5 straps over its M4 supply pins (every
1.344 um) and two M7 straps of each rail, which keep the M6 runs into the
macro short. M8 and M9 are as dense as the kit's rules allow. A strap is at
most 2 um wide and keeps 1 um from any neighbour with an edge 1 um long or
more, so each rail takes a third of the layer.

Bumps
-----

The package lands one bump array at a 50 um pitch, whatever the nets, so
the pads of both rails share it and a VDD pad and a VSS pad are at least
50 um apart. Pads are 16 um squares, and a site is used only where the
whole pad lies over the L. Each pad feeds the M9 straps of its rail under
it (4 to 6 um of strap), which are the block's supply pins.

================ ============== ============================== ============================
Level            First site     VSS pads                       VDD pads
================ ============== ============================== ============================
release 1.4      (23, 47) um    (23, 47), (123, 47), (223, 47) (73, 47), (173, 47) and
                                and (73, 97)                   (23, 97)
derivative       (16.5, 19) um  (16.5, 19), (116.5, 19) and    (66.5, 19), (166.5, 19) and
                                (66.5, 69)                     (16.5, 69)
================ ============== ============================== ============================

The north arm of either outline has room for two pads of the array, so it
holds one of each rail, and the floorplan fails when a rail has no pad over
an arm (``make bumps-fault`` shows it refusing both north pads on one
rail). With seven pads on release 1.4 one rail has three, and each slice's
row of register files lies 50 um or more from the nearest pad of one of its
rails. Run 30 compared arrays on the placed layouts and took the one with
the lowest worst drop at each level.

Current budget
--------------

Release 1.4's composed virus draws 45.94 mW at 1 GHz (below), so at 1.25
times the virus each rail carries 82.0 mA, about 27 mA a VDD pad
and 21 mA a VSS pad. The limit of 3% is 21 mV. The twelve register
files draw 26.6 mW of the virus, 2.8 mW each at 1.25 times (4.0 mA), so the
drop collects at the register files that lie far from a pad of their rail.
That is where the local fixes go.

Local fixes
-----------

``flow/hot_spots.tcl`` runs after the base grid and the bumps. It adds:

* a mesh of one rail alone on M6 and M7 over every register file that lies
  more than 35 um (centre to centre) from every pad of that rail, spanning
  the macro and its nearest pad of that rail and cut at the notch. M7
  straps are 0.544 um wide every 1.28 um and M6 straps 0.544 um every
  1.344 um, where they clear the grid's own straps. Where a VDD area and a
  VSS area overlap, VDD takes the even slots and VSS the odd ones, and an
  area with no room for an M7 strap gets no mesh.
* one short M5 strap of each rail over each register file's clock tap, a
  ``BUFx12f`` 2.5 um outside the macro's clock pins on short channel rows.
* a second pass of the grid generator, which adds the vias from the new
  straps to the grid.

The meshes stand where the sign-off command's check is worst. It counts
each register file at its Liberty power plus 2.0 mW (2.22 mW at 1 GHz),
about 7 mW, so the far register files set its worst drop even where the
project's map at 2.0 mW a file shows no hot spot.

====== ===== ============================== ========= =========
Level  Rail  Mesh area (um)                 M7 straps M6 straps
====== ===== ============================== ========= =========
1.4    VDD   (0.5, 0.6) to (115.0, 115.0)   27        36
1.4    VDD   (122.9, 0.6) to (230.6, 53.0)  29        10
1.4    VSS   (65.0, 81.4) to (115.0, 115.0) 8         6
1.4    VSS   (14.0, 0.6) to (45.6, 55.0)    5         19
1.4    VSS   (116.0, 0.6) to (149.7, 54.5)  8         19
1.4    VSS   (185.5, 0.6) to (230.6, 54.5)  4         19
2s     VDD   (0.5, 0.6) to (75.0, 77.0)     27        40
2s     VSS   (109.8, 0.6) to (174.4, 34.2)  25        18
====== ===== ============================== ========= =========

Maps
----

The map is a static analysis of each rail with ideal sources at the M9 pin
shapes under the pads, at 1.25 times the composed virus power of every
instance (each register file at 2.0 mW, 2.22 mW at 1 GHz).
``flow/ir_map.tcl`` runs it and ``flow/ir_map.py`` reduces it to 10 um
tiles, each showing the worst drop at a cell or macro supply pin inside
it. A register file's pins lie along one edge, so its drop is shown over
its whole footprint. A tile whose drop is over 2.7% on either rail is a hot
spot, and the limit is 3% on each rail.

.. image:: pictures/release14/ir_vdd.png
   :alt: VDD drop of release 1.4's final layout in 10 um tiles

.. image:: pictures/release14/ir_vss.png
   :alt: VSS drop of release 1.4's final layout in 10 um tiles

Release 1.4's final layout, VDD above and VSS below (``make
release14-ir-pictures``). Register files are outlined in grey, the rail's
pad pins are white, and the notch is hatched. A hot tile would be framed in
black.

.. image:: pictures/release14/ir_vdd_base.png
   :alt: VDD drop of release 1.4's final layout on the base grid alone

.. image:: pictures/release14/ir_vss_base.png
   :alt: VSS drop of release 1.4's final layout on the base grid alone

The same layout on the base grid alone. ``make release14-ir-pictures-base``
stops with the base map's check in run 35, so these two pictures were
copied from that map's output by hand.

The base layout is made by ``flow/ir_base_grid.tcl`` from a copy of the
final DEF. It removes the supply wiring and pad pins and draws them again
with ``flow/pdn.tcl``, the grid generator and ``flow/bumps.tcl``, which are
the floorplan's own steps before the hot-spot script. Every shape of the
rebuild must match a shape of the final layout exactly (layer or via, shape
type and box), or the script stops. The rebuild is then the final grid less
exactly the shapes that the hot-spot step added, and those are listed.
On run 35's layout all 56,826 shapes of the rebuild were found among the
64,582 of the final layout, and on run 36's all 32,646 among 37,448.
``make ir-map-base-fault`` takes one M8 strap out of a
copy of the final DEF and passes only if the script refuses it.

Results
-------

At 1.25 times the composed virus (``make release14-ir-map-final`` and
``make release14-ir-map-base``, and the same with ``two-slice-``):

============ ========== ========== ========== ====================
Level, grid  VDD worst  VSS worst  Tiles over At the window's
                                   2.7%       power, VDD and VSS
============ ========== ========== ========== ====================
1.4, base    3.043%     2.214%     2          2.221%, 1.616%
1.4, final   1.529%     1.401%     0          1.116%, 1.023%
2s, base     1.643%     1.857%     0          1.282%, 1.449%
2s, final    1.043%     1.217%     0          0.814%, 0.949%
============ ========== ========== ========== ====================

Both levels meet 3% on both rails on the final grid. Release 1.4's final
grid leaves 1.47 points of margin on VDD and 1.60 on VSS, and the
derivative's 1.96 and 1.78. At the window's power the limit is 2.4 r,
2.19% for release 1.4 and 2.34% for the derivative. Release 1.4's worst
final point is a filler cell beside slice 2's register files at (115.2,
23.5) um on VDD, and on VSS a filler cell beside slice 1's entry table at
(16.0, 32.4) um. The derivative's are a clock buffer of slice 1 at (145.0,
26.7) um on VDD and
the clock tap of slice 0's entry table at (16.1, 32.4) um on VSS.

Hot spots
---------

Release 1.4's base grid has two tiles over 2.7%, both on VDD, and the
local fixes clear both. ``make release14-ir-hot-spots`` lists every tile
over 2.7% before or after the fixes (``build/r14/power/ir_hot_spots.csv``).
One tile reads 3.05% on the base grid, above 3%, so ``make
release14-ir-map-base`` fails on it and the hot-spot target stops behind
that map. Both stand in ``signoff/pending``, and the table below was
written by the same map script from run 35's two maps, outside make.
Power is that of the tile's instances at 1.25 times the virus, and drops
are in percent of 0.7 V. Clock counts the clock tree's buffers, the
register files' clock taps and the clock gates. A tile is named by its
lower-left corner and is 10 um square, except on the top row, which ends at
the die's edge (115.56 um).

========== ====== ==================== ====== ====== ====== ======= ====== ======= ====== ========================
Tile (um)  Unit   Nearest macro        Macro  Clock  Logic  VDD     VDD    VSS     VSS    Fix in the tile
                                       mW     mW     mW     before  after  before  after
========== ====== ==================== ====== ====== ====== ======= ====== ======= ====== ========================
(10, 30)   slice1 slice 1 entry table  0.045  0.117  0.243  2.808   1.270  1.767   1.401  VDD mesh (1, 1) to (115,
                                                                                          115), VSS mesh (14, 1) to
                                                                                          (46, 55), 2 tap straps
(110, 30)  slice2 slice 2 bucket table 0.121  0.151  0.209  3.048   1.255  2.210   0.712  VDD mesh (1, 1) to (115,
                                                                                          115), VSS mesh (116, 1)
                                                                                          to (150, 55), 2 tap
                                                                                          straps
========== ====== ==================== ====== ====== ====== ======= ====== ======= ====== ========================

The first tile is slice 1's entry table in the southwest corner, about
60 um from the VDD pads at (73, 47) and (23, 97) um. The second is slice
2's bucket table, about 45 um from the pad at (73, 47) um, with one of
slice 2's upper clock buffers in it. The VDD mesh over the west half takes
them to 1.27% and 1.26%.

The derivative's base grid has no tile over 2.7%, so ``make
two-slice-ir-hot-spots`` lists its three worst tiles of each rail before
the fixes, and their drop after them. The tile at (10, 30) um is among the
three worst of both rails, so the table has five rows.

========== ==================== ======= ====== ======= ====== ==============================================
Tile (um)  Nearest macro        VDD     VDD    VSS     VSS    Fix in the tile
                                before  after  before  after
========== ==================== ======= ====== ======= ====== ==============================================
(10, 30)   slice 0 entry table  1.637   0.692  1.470   1.217  VDD mesh (1, 1) to (75, 77), 2 tap straps
(10, 20)   slice 0 entry table  1.360   0.860  0.776   0.768  VDD mesh (1, 1) to (75, 77), 2 tap straps
(10, 0)    slice 0 entry table  1.358   1.025  0.627   0.627  VDD mesh (1, 1) to (75, 77)
(150, 30)  slice 1 entry table  1.223   0.583  1.853   0.749  VSS mesh (110, 1) to (174, 34), 2 tap straps
(160, 30)  slice 1 bucket table 1.081   0.544  1.679   0.820  VSS mesh (110, 1) to (174, 34), 2 tap straps
========== ==================== ======= ====== ======= ====== ==============================================

Power virus
-----------

The statement of work's virus, every slice at full rate with the stream
busy, cannot be reached from the ports. The power script composes it from
the workload run of the testbench instead: the per-instance power of the
update window, with the dynamic power of the slices, the crossbar and, at
1 GHz, the ingress scaled by the slices' rate over the link's (10/8 at
1 GHz, since the 800 MHz link feeds 0.8 of the slices' rate), plus the
merge and stream power of a report window. At two slices the link outruns
the slices, so nothing is scaled. Each register file counts 2.0 mW (2.22
mW at 1 GHz). From ``make release14-power-virus`` (run 35):

=================== ======= ========== =========
Group               Cells   Window mW  Virus mW
=================== ======= ========== =========
slices              34,615  12.056     15.068
crossbar            122     0.078      0.098
ingress             8,907   1.564      1.955
merge and stream    1,484   0.008      0.609
register files      12      26.640     26.640
rest                66,329  1.570      1.570
total                       41.916     45.939
=================== ======= ========== =========

The ratio r of the window's power to the virus power is 0.9124. Static
drop is linear in current, so 3% at 1.25 times the virus is 2.4 r =
2.190% at the window's power. Release 1.4's locked limit for the
sign-off command's check is 2.18%, set from release 1.2's r of 0.9117.
Run 35 measured 0.9124, so the lock stands. The derivative's window is 20.09 mW and its virus 20.60 mW,
so r = 0.975 and 2.4 r = 2.34%, against its locked 2.28%.

What the figures rest on
------------------------

* Standard-cell power is from the typical corner (TT, 0.7 V) of the kit's
  Liberty, with activity from a gate-level run without delays, so glitch
  power is left out.
* Switching power uses the extracted parasitics of the level's sign-off run
  (its typical SPEF). The grid analysis itself reads only the supply wiring
  of the DEF, with the platform's layer and via resistances, and for M8 and
  M9 the extraction rules' values, since the platform gives those two
  layers none.
* The register files count 2.0 mW each (2.22 mW at 1 GHz), as the
  statement of work asks, and not their Liberty power, which the kit gives
  for the typical corner only. Every figure on this page is an estimate at
  the typical corner.
* The sources are ideal at the pads. Bump, package and board resistance are
  not counted, and nor is dynamic drop.

Sign-off check
--------------

The sign-off command's own ir check counts each register file at its
Liberty power plus 2.0 mW (2.22 mW at 1 GHz), and is the stricter check.
Its figures rest on the register files' typical-only Liberty, so they are
estimates.

============ ========== ========================== ========================== ======
Level        Power      VDD                        VSS                        Limit
============ ========== ========================== ========================== ======
release 1.4  108.44 mW  **2.94%** (20.6 mV) at     2.16% (15.1 mV) at a       2.18%
                        slice 3's bucket table,    clock buffer of slice 3,
                        (226.4, 17.5) um           (197.6, 14.6) um
derivative   50.25 mW   1.71% (11.9 mV) at a clock 1.93% (13.5 mV) at a clock 2.28%
                        buffer of slice 0, (15.9,  buffer of slice 1, (159.0,
                        5.7) um                    27.5) um
============ ========== ========================== ========================== ======

Release 1.4 misses the limit on VDD and meets it on VSS. Its twelve
register files count 93.2 mW of the 108.44 mW. On VDD the southeast
corner, under slice 3's register files, is 61 um from the nearest of VDD's
three pads, and the southwest corner is 66 um from its nearest. The
project's map, which counts each register file at 2.22 mW, finds no tile
in the southeast corner near 2.7%, so the hot-spot rule draws no local
mesh over it. The miss stands in ``signoff/pending`` with its figure and
cause, and the level is not signed off. Run 30's
comparisons on the placed layout put every other array and rail order of
the full block at the same or a higher worst drop, with the worst point on
one rail or the other, and the M8 and M9 straps are already as dense as the
kit's rules allow. The derivative meets 2.28% on both rails.

Timing on the final grid
------------------------

On the final grid, run 35 met setup with a worst slack of +35.1 ps at SS
(``core_clk``, functional mode) and hold with +10.9 ps at FF, and run 36
+66.6 ps and +10.1 ps, in the sign-off command's timing with extracted
parasitics. In release 1.4's crossbar band under the inside corner the
local meshes take 24.1% of the M6 tracks and 23.7% of the M7 tracks, the
band's global route has no overflow, and the worst crossbar path into a
slice has +199.8 ps of setup slack (``make release14-crossbar-report``).

Commands
--------

Each command runs on release 1.0's default level, and with the prefix
``release14-`` or ``two-slice-`` on release 1.4 or the derivative.

=========================== ============================================================
Command                     What it does
=========================== ============================================================
``make ir-map``             the map of ``POWER_DEF`` in ``build/power/ir``, with the 3%
                            check
``make ir-map-final``       the same map of the final layout, in ``power/ir_final`` of
                            the level's build folder (one of the own checks of ``make
                            signoff``, as are the next two)
``make ir-map-base``        the final layout on its base grid alone, and its map, in
                            ``power/base`` and ``power/ir_base``
``make ir-hot-spots``       the tile table before and after the local fixes
``make ir-pictures``        the final layout's pictures, in the level's folder of
                            ``doc/pictures``
``make ir-pictures-base``   the base grid's pictures
``make ir-map-one-bump``    passes only if the map fails with one pad a rail
``make ir-map-base-fault``  passes only if the base grid is refused for a final layout
                            that lacks one of its M8 straps
``make ir-map-old``,        the final layout on the grid of before run 05 and its hot
``make ir-hot-spots-old``   tiles through each change, the study of run 05's record
``make oldgrid-fault``      passes only if the old grid is refused for a final layout
                            that lacks one of its M5 straps
=========================== ============================================================

The pictures are generated by ``flow/ir_map.py`` and committed. Releases 1.0
to 1.3 had two arrays of pads, one for each rail, and their maps and
hot-spot tables are in their run records and in ``doc/pictures/ir_*.png``.
