Power grid and IR drop
======================

The block runs from one 0.7 V supply. VDD and VSS enter through bump pads
above the block, come down a dense M8 and M9 grid, and reach the cells and
register files through M7 to M1. The base grid is uniform over the L, and
the few places where it was not enough get local straps and vias of their
own. The figures on this page come from run 10 (``make signoff`` on commit
``6b4b112``), whose layout is that of run 07, and from the commands named
beside them. The power table behind them is that of run 10's sign-off run.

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
most 2 um wide and keeps 1 um from its neighbours, so each rail takes a third
of the layer.

Bumps
-----

Pads are 16 um squares on a 50 um pitch for each rail. VDD pads are centred
at (17 + 50i, 17 + 50j) um and VSS pads at (42 + 50i, 42 + 50j) um from the
die's lower-left corner, and a pad is used only where it lies wholly over
the L. Each feeds the M9 straps of its rail under it, which are the block's
supply pins.

====== ============ =============== ===============
Rail   Pads         South arm       North arm
====== ============ =============== ===============
VDD    7            5 (y = 17 um)   2 (y = 67 um)
VSS    6            4 (y = 42 um)   2 (y = 92 um)
====== ============ =============== ===============

The floorplan fails if either rail has fewer than two pads over an arm.

Current budget
--------------

The composed virus draws 40.04 mW (below), so at 1.25 times the virus each
rail carries 50.06 mW / 0.7 V = 71.5 mA, about 10 mA a VDD pad and 12 mA a
VSS pad. The limit of 3% is 21 mV. The twelve register files draw 24.0 of
the 40.0 mW, 2.5 mW each at 1.25 times the virus (3.6 mA), so the drop
collects at the macros that lie far from a pad of their rail. That is where
the local fixes go.

Local fixes
-----------

``flow/hot_spots.tcl`` runs after the base grid and the bumps. It adds:

* a mesh of one rail alone on M6 and M7 over every register file that lies
  more than 35 um (centre to centre) from every pad of that rail, spanning
  the macro and its nearest pad. M7 straps are 0.544 um wide every 1.28 um
  and M6 straps 0.544 um every 1.344 um, where they clear the grid's own
  straps. This gives a VDD mesh over slice 0's tables against the notch and
  VSS meshes at the two ends of the south arm.
* one short M5 strap of each rail over each register file's clock tap, a
  ``BUFx12f`` 2.5 um outside the macro's clock pins on short channel rows.
* a second pass of the grid generator, which adds the vias from the new
  straps to the grid.

The shapes that these steps add to the final layout, as listed by
``make ir-map-base`` (in ``build/power/base/removed.csv``):

====== ========================= ========= ========= ============ =====================
Rail   Mesh area (um)            M7 straps M6 straps M5 tap       Vias (M2 to M8)
                                                     straps
====== ========================= ========= ========= ============ =====================
VDD    (59, 59) to (115, 115)    20        30        11           2,104
VSS    (1, 1) to (48, 50) and    28        54        11           2,714
       (182, 1) to (231, 50)
====== ========================= ========= ========= ============ =====================

The vias include the stacks from the M2 rails up to the tap straps, which
also carry small M3 patches (123 on VDD, 60 on VSS).

Note that two taps have one strap instead of two, because the strap script
found no place clear of the M5 shapes already there. The tap of slice 1's
bucket table has no VDD strap, and the tap of slice 1's entry table has no
VSS strap. That second tap is the worst VSS point of the final map and of
the sign-off command's own check.

Maps
----

The map is a static analysis of each rail with ideal sources at the M9 pin
shapes under the pads, at 1.25 times the composed virus power of every
instance (each register file at 2.0 mW). ``flow/ir_map.tcl`` runs it and
``flow/ir_map.py`` reduces it to 10 um tiles, each showing the worst drop at
a cell or macro supply pin inside it. A register file's pins lie along one
edge, so its drop is shown over its whole footprint. A tile whose drop is
over 2.7% on either rail is a hot spot, and the limit is 3% on each rail.

.. image:: pictures/ir_vdd.png
   :alt: VDD drop of the final layout in 10 um tiles

.. image:: pictures/ir_vss.png
   :alt: VSS drop of the final layout in 10 um tiles

Final layout, VDD above and VSS below (``make ir-pictures``). Register files
are outlined in grey, the rail's pad pins are white, and the notch is
hatched. A hot tile would be framed in black.

.. image:: pictures/ir_vdd_base.png
   :alt: VDD drop of the final layout on the base grid alone

.. image:: pictures/ir_vss_base.png
   :alt: VSS drop of the final layout on the base grid alone

The same layout on the base grid alone, VDD above and VSS below
(``make ir-pictures-base``).

.. image:: pictures/ir_vdd_old.png
   :alt: VDD drop of the final layout on the grid of before run 05

.. image:: pictures/ir_vss_old.png
   :alt: VSS drop of the final layout on the grid of before run 05

The same layout on the old grid, VDD above and VSS below
(``make ir-pictures-old``). The three hot tiles are framed. The pad pins
are thin here, because the old M9 straps were 1.6 um wide every 10 um.

The base layout is made by ``flow/ir_base_grid.tcl`` from a copy of the
final DEF. It removes the supply wiring and pad pins and draws them again
with ``flow/pdn.tcl``, the grid generator and ``flow/bumps.tcl``, which are
the floorplan's own steps before the hot-spot script. Every shape of the
rebuild must match a shape of the final layout exactly (layer or via, shape
type and box), or the script stops. The rebuild is then the final grid less
exactly the shapes that the hot-spot step added, and those are listed. The
cells, their placement and the signal wires are those of the final layout.
On run 10's layout all 56,846 shapes of the rebuild were found among the
62,001 of the final layout. ``make ir-map-base-fault`` takes one M8 strap
out of a copy of the final DEF and passes only if the script refuses it.

Results
-------

At 1.25 times the composed virus (``make ir-map-final``, ``make ir-map-base``
and ``make ir-hot-spots-old``):

===================== ================= ================= ============== ===================
Grid                  VDD worst         VSS worst         Tiles over     At the window's
                                                          2.7%           power, VDD and VSS
===================== ================= ================= ============== ===================
old grid              3.286% (23.0 mV)  2.757% (19.3 mV)  3              2.501%, 2.099%
old grid, M7 straps   3.286% (23.0 mV)  2.771% (19.4 mV)  5              2.501%, 2.110%
over the macros
base grid alone       2.100% (14.7 mV)  1.643% (11.5 mV)  0              1.599%, 1.251%
final                 1.037% (7.26 mV)  1.127% (7.89 mV)  0              0.789%, 0.858%
===================== ================= ================= ============== ===================

The final grid leaves 1.96 points of margin to the 3% limit on VDD and 1.87
on VSS. At the window's power the limit is 2.4 r = 2.28%. The worst final
points are in slice 0's channel at (99.4, 88.8) um on VDD, and on VSS the
clock tap of slice 1's entry table at (16.1, 32.4) um. The old grid is held
to no limit, because it is the state before the fixes.

Hot spots
---------

No tile is over 2.7% on either rail on the final grid or on the base grid
alone. The hot spots are found on the old grid instead, which
``make ir-hot-spots-old`` draws under today's layout (see *The old grid*
below). It lists every tile over 2.7% there, with its drop after each change
of run 05 (``build/power/ir_hot_spots_old.csv``). The changes are taken in
this order: M7 straps over the register files (+M7), then the denser M8 and
M9, which together make the base grid, then the local fixes. Power is that
of the tile's instances at 1.25 times the virus, and drops are in percent of
0.7 V. Clock counts the clock tree's buffers, the register files' clock taps
and the clock gates. A tile is named by its lower-left corner and is 10 um
square, except on the top row, which ends at the die's edge (115.56 um).

========== ====== ==================== ===== ===== ===== ==== ===== ===== ===== ===== ================
Tile (um)  Unit   Nearest macro        Macro Clock Logic Rail Old   +M7   Base  Final Cleared by
                                       mW    mW    mW
========== ====== ==================== ===== ===== ===== ==== ===== ===== ===== ===== ================
(90, 110)  slice0 slice 0 entry table  0.297 0.034 0.021 VDD  3.291 3.284 2.102 0.799 denser M8 and M9
(100, 110) slice0 slice 0 bucket table 0.149 0.034 0.030 VDD  3.117 3.109 1.927 0.769 denser M8 and M9
(10, 30)   slice1 slice 1 entry table  0.041 0.086 0.166 VSS  2.757 2.763 1.581 1.127 denser M8 and M9
========== ====== ==================== ===== ===== ===== ==== ===== ===== ===== ===== ================

Each tile is hot on one rail only, and the other rail stays under 1.9%
there. The two VDD tiles are slice 0's entry and bucket tables against the
notch, whose nearest VDD pads are at y = 67 um. The VSS tile holds the clock
tap of slice 1's entry table at (16.1, 32.4) um, which is also the worst VSS
point of the final map.

The M7 straps over the register files do little on the old M8 and M9. VDD
falls by less than 0.01 points, and VSS rises by up to 0.16 points in the
south arm, because the grid generator then stops the core's M7 straps at
each macro's halo instead of running them across the macro. On that grid
two more tiles read 2.77% on VSS, (210, 30) and (220, 30) at slice 3's entry
and bucket tables. The denser M8 and M9 clear every hot tile, and the local
fixes then take them under 1.2%.

The local fixes were placed where the base grid is worst.
``make ir-hot-spots`` lists the three worst tiles of each rail on the base
grid, before and after the fixes (``build/power/ir_hot_spots.csv``). The fix
column gives the local fixes that touch the tile.

========== ====== ==================== ===== ===== ===== ====== ===== ====== ===== ======================
Tile (um)  Unit   Nearest macro        Macro Clock Logic VDD    VDD   VSS    VSS   Fix in the tile
                                       mW    mW    mW    before after before after
========== ====== ==================== ===== ===== ===== ====== ===== ====== ===== ======================
(90, 110)  slice0 slice 0 entry table  0.297 0.034 0.021 2.102  0.799 1.318  0.704 VDD mesh, 2 tap straps
(100, 110) slice0 slice 0 bucket table 0.149 0.034 0.030 1.927  0.769 1.143  0.605 VDD mesh, 2 tap straps
(90, 80)   slice0 slice 0 entry table  0.509 0.017 0.019 1.436  1.037 0.591  0.590 VDD mesh
(110, 30)  slice2 slice 2 bucket table 0.109 0.099 0.137 1.276  0.426 1.649  0.711 2 tap straps
(10, 30)   slice1 slice 1 entry table  0.041 0.086 0.166 1.373  0.378 1.581  1.127 west VSS mesh, 2 tap
                                                                                   straps
(210, 30)  slice3 slice 3 entry table  0.083 0.122 0.165 1.038  0.416 1.463  0.875 east VSS mesh, 3 tap
                                                                                   straps
========== ====== ==================== ===== ===== ===== ====== ===== ====== ===== ======================

The VDD mesh cuts the drop of slice 0's two tiles against the notch by
more than half. Each of the
worst VSS tiles holds a register file's clock tap. Slice 2's bucket-table
tile has tap straps and no mesh, and falls from 1.649% to 0.711%. The
(10, 30) tile keeps the most drop on VSS, because its tap has no VSS strap
of its own.

The old grid
------------

Before run 05 the M8 and M9 straps were 1.6 um wide every 10 um, one of each
rail in a pitch, no M7 straps ran over the register files, and there were
no local fixes. ``flow/ir_old_grid.tcl`` draws that grid on a copy of the
final DEF in the same way as the base grid. It removes the supply wiring and
pad pins, runs the old grid's commands, which are written out in the script,
and then ``flow/bumps.tcl``. The cells, their placement and the signal wires
are those of the final layout. So the figures are today's placement under
the old grid, and not run 05's own layout, whose RTL differed. The power
table is that of run 10 (``build/power/virus.tsv``), and every other basis
of the figures is as listed below.

The script stops unless every row has a VDD and a VSS rail along its whole
length, every M4 supply pin of a register file has vias up to M5 of its net,
both nets are connected, and every shape below M8 lies on the final
layout's own supply wiring. The exception is M7 near the register files,
where the old grid runs the core's M7 straps across the macros, with their
vias to M6, and today's grid stops them at the halo. These 198 shapes must
still lie on a track of the final layout's M7 straps. Signal wires near the
macros were routed around today's straps and may cross the longer ones,
which does not change the analysis, since it reads only the supply wiring.
On run 10's layout ``make ir-map-old`` prints::

  Old grid: 198 M7 straps and M6 to M7 vias near the register files differ, the rest below M8 in the final layout
  Old grid: 1612 rows with both rails, every register file supply pin fed by 6 vias or more, 55461 shapes:
  VDD M1 806, M2 806, M3 5021, M5 115, M6 22, M7 23, M8 11, M9 23, V1 806, V2 5021, V3 5021, V4 8189,
  V5 1058, V6 374, V7 181, V8 181; VSS M1 807, M2 807, M3 5064, M5 115, M6 22, M7 22, M8 11, M9 22,
  V1 807, V2 5064, V3 5064, V4 8232, V5 1051, V6 363, V7 176, V8 176

(the summary is one line in the log, broken here). ``make oldgrid-fault``
takes one M5 strap out of a copy of the final DEF and passes only if the
script refuses it.

Run 05 found 3 tiles over 2.7%, with 3.27% on VDD and 2.67% on VSS, on its
own layout with placement parasitics and the RTL of commit ``b1a69f3``.
Today's layout gives 3.29% on VDD, within 0.02 points, and VDD hot spots
at the same register files. VSS reads 2.76%, 0.09 points more, so one of
today's three hot tiles is a VSS tile and only two are VDD tiles. Run 05's
record does not keep its tiles, so the two maps can't be compared tile by
tile. Both the placement and the power table differ: run 05's power came
from its placed layout with placement parasitics, and ours from run 10's
routed layout with extracted parasitics. The VSS tile sits only 0.06 points
over the hot level, so a small change is enough to move it across. The
details of the grid change are in the run record *Run 05: power grid for
the static IR limit*.

Power virus
-----------

The statement of work's virus, every slice at full rate with the stream
busy, cannot be reached from the ports. The power script composes it from
the workload run of the testbench instead: the per-instance power of the
update window, with the slices' and crossbar's dynamic power scaled by 9/8
(the link feeds 8/9 of the slices' rate), plus the merge and stream power of
a report window. Each register file counts 2.0 mW. From
``build/power/virus.txt`` (``make power-virus``):

=================== ======= ========== =========
Group               Cells   Window mW  Virus mW
=================== ======= ========== =========
slices              34,759  11.094     12.479
crossbar            181     0.069      0.078
merge and stream    1,450   0.007      0.555
register files      12      24.000     24.000
rest                74,759  2.933      2.933
total                       38.103     40.044
=================== ======= ========== =========

The ratio r of the window's power to the virus power is 0.952. Static drop
is linear in current, so 3% at 1.25 times the virus is 2.4 r = 2.28% at the
window's power, which is the specification's limit for the sign-off
command's check. The rest row includes the filler, decap and tap cells,
which the table counts at zero.

What the figures rest on
------------------------

* Standard-cell power is from the typical corner (TT, 0.7 V) of the kit's
  Liberty, with activity from a gate-level run without delays, so glitch
  power is left out.
* Switching power uses the extracted parasitics of run 10's sign-off run
  (its typical SPEF). The grid analysis itself reads only the supply wiring
  of the DEF, with the platform's layer and via resistances, and for M8 and
  M9 the extraction rules' values, since the platform gives those two
  layers none.
* The register files count 2.0 mW each, as the statement of work asks,
  and not their Liberty power, which the kit gives for the typical corner
  only. Every figure on this page is an estimate at the typical corner.
* The sources are ideal at the pads. Bump, package and board resistance are
  not counted, and nor is dynamic drop.

The sign-off command's own ir check counts each register file at its
Liberty power plus 2.0 mW, about 7.0 mW (5.0 mW in run 10's power table),
so it sees 98.2 mW in all. That check is the stricter one, and its figures
rest on the register files' typical-only Liberty, so they are estimates.
In run 10 it read 1.698% on VDD (11.9 mV, at a clock buffer of slice 0 at (99.7, 93.7)
um) and 1.437% on VSS (10.1 mV, at the clock tap of slice 1's entry table),
against the specification's 2.28% at the window's power.

Timing on the final grid
------------------------

On the final grid, run 10 met setup with a worst slack of +97.3 ps at SS
(``core_clk``, functional mode) and hold with +9.7 ps at FF, in the
sign-off command's timing with extracted parasitics. The local straps took
no track from the crossbar under the inside corner (*Run 10: closing run
and Release 1.0*).

The 1 GHz grade
---------------

The grade ``hpt_top_1g`` has release 1.1's outline, bumps and grid
scripts, so its base grid and local fixes are drawn as release 1.0's. Its
power is composed at 1 GHz: each register file counts 2.22 mW, and the
slices', crossbar's and ingress's dynamic power from the workload window
at 1.0 ns is scaled by 10/8, since the 800 MHz link feeds 0.8 of the
slices' rate. The ingress is scaled as well because its core side must
keep pace with the slices in the virus. That also scales the FIFO's write
side, about 0.15 mW, which errs toward a tighter limit. From run 15's
``make grade-power-virus``:

=================== ======= ========== =========
Group               Cells   Window mW  Virus mW
=================== ======= ========== =========
slices              34,918  12.137     15.169
crossbar            106     0.073      0.091
ingress             9,295   1.605      2.006
merge and stream    1,518   0.011      0.630
register files      12      26.640     26.640
rest                65,895  1.567      1.567
total                       42.032     46.102
=================== ======= ========== =========

The ratio r is 0.9117 (0.9197 with the ingress left unscaled), so the
limit at the window's power is 2.4 r = 2.188%, below the 2.2% that the
specification first set for the grade, which assumed r of at least
0.9167. The grade's locked limit is now 2.18%, rounded down from the
measured 2.4 r, so the sign-off command's ir check judges the grade and
ECO 2 at that figure. Release 1.2's sign-off run read 1.928% on VDD, at a
flop of slice 0 at (99.5, 101.8) um, and 1.520% on VSS, at the clock tap
of slice 3's bucket table. Before the limit was locked at 2.18%, an own
check (``check-ir-window``) held these figures to 2.4 r, because the
command takes no tighter ``ir_drop_pct`` from a level's configuration than
its locked limits give. That check is gone.

The project's map at 1.25 times the composed virus (run 15):

=========================== ============== ============== ======================
Map                         VDD            VSS            Tiles over 2.7%
=========================== ============== ============== ======================
base grid alone             2.357%         1.814%         none
final grid                  1.186%         1.209%         none
=========================== ============== ============== ======================

No tile of the grade is a hot spot on either grid, so no fix was made for
the grade beyond the local straps that release 1.0's scripts draw. The
three worst tiles of each rail on the base grid, and their drop on the
final grid, are listed by ``make grade-ir-hot-spots``. The worst is slice
0's entry table clock tap, 2.361% on VDD before the local VDD mesh and
0.906% after it. The top level's share of the 3% at 1 GHz is given in the
integration notes (*The 1 GHz grade*).

Two-slice derivative
--------------------

The derivative ``hpt_top_2s`` keeps this grid and its rule for local
fixes on its own L (W 174.96 um), with VDD pads at (9.7 + 50i, 9.7 + 50j)
um and VSS pads 18 um up and right of them: 6 VDD pads (4 over the south
arm, 2 over the north) and 5 VSS pads (3 and 2). The rule adds one VSS
mesh, over slice 1's macros from (121.3, 0.6) to (174.4, 35.7) um, 19 M7
and 19 M6 straps toward its pad, and M5 straps at each macro's clock tap.
The north arm gets no local mesh.

Its window power is 20.01 mW and the composed virus 20.53 mW (run 24), so
r = 0.975. At two slices the window already has both slices at full rate,
and only the merge and stream of a report window are added. In run 25 the
map at 1.25 times the virus reads 0.84% on VDD and 1.27% on VSS on the
final grid and 1.46% and 1.57% on the base grid, with no tile over 2.7% in
either map. The three worst tiles of each rail before the fixes are:

====================== ============================ ========== ========= ========== =========
Tile (um)              Nearest macro                VDD before VDD after VSS before VSS after
====================== ============================ ========== ========= ========== =========
(10, 30) to (20, 40)   slice 0 entry table          1.463%     0.499%    1.538%     1.267%
(150, 30) to (160, 40) slice 1 entry table          1.380%     0.562%    1.565%     0.582%
(160, 30) to (170, 40) slice 1 bucket table         1.203%     0.530%    1.427%     0.588%
====================== ============================ ========== ========= ========== =========

The sign-off ``ir`` check reads 1.05% on VDD and 1.39% on VSS against the
locked 2.28%, at its own 50.15 mW. ``make two-slice-ir-map-final`` and the
other targets below run on the derivative with its bump anchors.

Commands
--------

=========================== ============================================================
Command                     What it does
=========================== ============================================================
``make ir-map``             the map of ``POWER_DEF`` in ``build/power/ir``, with the 3%
                            check
``make ir-map-final``       the same map of the final layout, in ``build/power/ir_final``
                            (one of the own checks of ``make signoff``, as are the next
                            two)
``make ir-map-base``        the final layout on its base grid alone, and its map, in
                            ``build/power/base`` and ``build/power/ir_base``
``make ir-hot-spots``       the tile table before and after the local fixes
``make ir-pictures``        ``doc/pictures/ir_vdd.png`` and ``ir_vss.png``
``make ir-pictures-base``   ``doc/pictures/ir_vdd_base.png`` and ``ir_vss_base.png``
``make ir-map-one-bump``    passes only if the map fails with one pad a rail
``make ir-map-base-fault``  passes only if the base grid is refused for a final layout
                            that lacks one of its M8 straps
``make ir-map-old``         the final layout on the old grid and its map, in
                            ``build/power/old`` and ``build/power/ir_old``, reported
                            against the limit but not failed on it
``make ir-hot-spots-old``   the old grid's hot tiles through each change, with the
                            old grid with M7 straps over the macros in
                            ``build/power/old_m7`` and ``build/power/ir_old_m7``
``make ir-pictures-old``    ``doc/pictures/ir_vdd_old.png`` and ``ir_vss_old.png``
``make oldgrid-fault``      passes only if the old grid is refused for a final layout
                            that lacks one of its M5 straps
=========================== ============================================================

The pictures are generated by ``flow/ir_map.py`` and committed.
