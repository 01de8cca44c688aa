Integration notes
=================

These notes are for the controller's top level, which places ``hpt_top``
beside the request scheduler and the link layer. The block's behaviour at
its ports is in the *Suilven-HPT interface* document, and its power grid
and IR maps in *Power grid and IR drop*. Two levels are handed over.
Release 1.4 is the level ``hpt_top_1g_eco2``, four slices at 1 GHz, and
its figures below come from run 35 unless a line names another run. The
two-slice derivative ``hpt_top_2s`` has a section of its own at the end,
with run 36's figures. Releases 1.0 to 1.3 are records, and their notes are
in the release notes.

Outline and keep-out
--------------------

The block is an L: a rectangle W wide and W/2 tall, less its northeast
quarter. The outline was fixed at RTL freeze from the synthesized netlist
at 52% utilization over the L, so W = 231.12 um and H = 115.56 um, and the
bounding box is 26,708 um2.

The notch (x above 115.56 um and y above 57.78 um) holds no cell, row,
wire, via or grid of the block on any layer from M1 to M9, and no bump pad
lies over it, so the request scheduler can use it whole.
``make check-floorplan`` reads the final database in ``make signoff`` and
fails on any cell, row or wire that reaches into the notch.

Pins
----

Every signal pin is on the west or the south edge. The table of every pin
with its layer and position, in order along its edge, is *Pin positions*
(``doc/pins.rst``, generated from the final layout by ``make doc-pins``).

=============================================== ======= ===== ===========================
Pins                                            Edge    Layer Span along the edge
=============================================== ======= ===== ===========================
``ing_clk``, ``ing_rst_n``, ``link_*``          west    M4    y = 58.9 to 88.7 um
``core_clk``, ``core_rst_n``, ``rpt_*``,        south   M5    x = 69.4 to 90.2 um
``scan_*``
=============================================== ======= ===== ===========================

The pin placer sets the order inside each span, so the bits of a bus are
not in sequence. ``core_clk`` is at x = 90.156 um and ``ing_clk`` at
y = 70.284 um. Signals of the block use M2 to M7, and M8 and M9 carry only
its supply. The top level must not route signals over the block on M8 or
M9.

Clocks and modes
----------------

============== ========== ================ ======= ===============================
Clock          Pin        Period           Mode    Source
============== ========== ================ ======= ===============================
``core_clk``   core_clk   1.000 ns         func    controller core clock
``ing_clk``    ing_clk    1.250 ns         func    link layer clock
``scan_clk``   both pins  10 ns            shift   tester, one clock into both pins
============== ========== ================ ======= ===============================

``core_clk`` and ``ing_clk`` are asynchronous, and the block needs no phase
relation between them. In ``shift`` mode ``scan_mode`` and ``scan_en`` are
1, the tester drives one 100 MHz clock into both clock pins, and the block's
reset synchronizer and clock gates are bypassed. ``scan_mode`` must be 0 in
functional operation.

Resets
------

Each reset is asynchronous, active low and synchronized inside. Hold each
reset low for at least 20 ns with both clocks running, and assert both at
power-up. The two resets may be asserted and released in any order, and
either may be asserted alone. ``core_rst_n`` first closes the link at an
``ing_clk`` edge and the stream at a ``core_clk`` edge, and the core enters
its reset within 10 ns. The interface document's *Resets* section gives
the effect of each reset and the cycles that ``link_ready`` takes to rise
after a release.

``ing_rst_n`` resets the link domain through its synchronizer. What the
controller sees at the pins:

* ``link_ready`` falls at once when ``ing_rst_n`` falls. The pin gates it
  through one AND gate and the output buffer, bounded to 0.44 ns from pin
  to pin.
* The link domain's flops take their reset at the third rising edge of
  ``ing_clk`` that sees the pin low, so ``ing_clk`` must run while the pin
  is low.
* A beat offered in the first two cycles after the fall is taken into the
  FIFO but always lost with it. If ``link_ready`` was low at that edge, the
  controller offers the beat again as usual. If the fall came less than
  1.0 ns before the edge, the controller may have seen ``link_ready`` high
  and counted the beat as sent, and it is lost without a count, as a beat
  still in the FIFO at a link reset always is.
* In scan mode the pin passes straight through. ``ing_rst_n`` must be low
  at a rising edge of the scan clock before ``scan_mode`` falls and stay
  low while it falls, and both domains must be reset before functional
  use.

Timing budgets
--------------

The block was closed with these budgets, counted from the mean clock
arrival at its port registers, and every port is driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF:

============= ============ ============ =========================================
Ports         Input delay  Output delay Clock
============= ============ ============ =========================================
``link_*``    560 ps       560 ps       ``ing_clk``
``rpt_*``     445 ps       445 ps       ``core_clk``
``scan_*``    5,000 ps     5,000 ps     ``scan_clk`` (shift mode only)
============= ============ ============ =========================================

``rpt_tready`` loads the output flops of the stream at its pin, so the
consumer's ready must meet the 445 ps budget. The resets are timed by a
maximum delay alone, with no port budget. The timing models that the top
level reads are described under *Hand-off views* below.

Supply and IR drop
------------------

The block takes VDD and VSS at 0.7 V from bump pads over its own area and
none over the notch. The pads of both rails lie on one array at a 50 um
pitch, so the package's one bump array lands on them. Pads are 16 um
squares, centred at (23 + 50i, 47 + 50j) um from the block's lower-left
corner where the whole pad lies over the L:

====== ==== ===================================== ======================
Rail   Pads South arm                             North arm
====== ==== ===================================== ======================
VSS    4    (23, 47), (123, 47), (223, 47)        (73, 97)
VDD    3    (73, 47), (173, 47)                   (23, 97)
====== ==== ===================================== ======================

The block's supply pins are the M9 straps of each rail under its pads, 4 to
6 um of strap under each pad. The statement of work allows 3% of static
drop on each rail at 1.25 times the power virus, and in a hierarchy that
budget is shared, because the drops of the levels add. With ideal sources
at the pads, the block's own drop at 1.25 times the composed virus is
1.53% on VDD and 1.40% on VSS (``make
release14-ir-map-final``), so the bumps, package and the top level's grid
must stay within the remaining 1.47% on VDD and 1.60% on
VSS, that is 10.3 mV and 11.2 mV. The sign-off command's own check, which counts
each register file at its Liberty power plus 2.22 mW, reads 2.94%
on VDD and 2.16% on VSS at the workload's power, against the
specification's 2.18%. VDD is a miss, listed in ``signoff/pending``, at
slice 3's bucket table register file in the southeast corner, 61 um from
the nearest VDD pad, so the block is not signed off on that check (*Power
grid and IR drop*).
The top level's share of VDD is small: 1.47% at the project's count.

Power
-----

================================================= ========== =================================
Figure                                            Power      Source
================================================= ========== =================================
workload window, register files at 2.22 mW each   41.9 mW    ``make release14-power-virus``
composed power virus at 1 GHz                     45.9 mW    same, r = 0.912
1.25 times the virus, the IR analysis's load      57.4 mW    same
sign-off command, register files at Liberty plus  108.4 mW   sign-off power check, typical
2.22 mW
================================================= ========== =================================

Each rail carries about 82 mA at 1.25 times the virus. All power figures
are estimates at the typical corner, and the register files' part rests on
the statement of work's 2.0 mW (2.22 mW at 1 GHz) or on the kit's
typical-only Liberty.

Test
----

Full scan uses eight chains, stitched by placement. ``scan_in[n]`` to
``scan_out[n]`` is chain n. Chain 0 holds every ``ing_clk`` flop and
chains 1 to 7 hold the ``core_clk`` flops, so no chain crosses the two
trees. Chain 0 holds 775 flops and chains 1 to 7 hold 1,317 each, 9,994 in
all. The kit's scan flop has only an inverted output, so a
chain inverts once per flop. Shift with ``scan_mode`` and ``scan_en`` at 1
and the tester's clock on both clock pins, and capture with ``scan_en`` at
0 and ``scan_mode`` still at 1. ``make check-scan`` traces the chains in
the final netlist and shifts patterns through all eight. ``make
check-scan-capture`` loads a random state through the chains, gives one
capture edge and compares every unloaded flop with the synthesized netlist
given the same state and inputs (eight patterns).

The memory BIST runs through the link's register interface. Write
``CTRL.track_enable`` to 0, wait until ``STATUS`` shows the ingress idle,
write 1 to ``BIST_CTRL``, and read ``BIST_CTRL`` until ``done`` is set,
about 1,285 core cycles later. ``busy`` reads 1 until ``done`` does, so a
poll never sees both clear. ``fail`` and ``BIST_FAIL`` then name any
failing macro. ``make check-bist`` runs this on the final netlist, once
clean and once with a stuck bit planted in the entry table of slice 2,
which must set bit 7 of ``BIST_FAIL``.

Hand-off views
--------------

``make views`` writes release 1.4's views into ``build/r14/views`` from
its final database, DEF and GDS. ``make signoff`` writes them, and the
derivative's, and runs the view checks below on each.

========================== ================= ===============================================
File                       Corner or mode    Use
========================== ================= ===============================================
``hpt_top.gds``                              layout, merged into the top level's GDS
``hpt_top.def``                              placed and routed layout, for checks and pictures
``hpt_top.lef``                              abstract for placement and routing at the top
``hpt_top.v``                                netlist for flat timing and simulation
``hpt_top.func.slow.lib``  func, SS          timing model, for setup
``hpt_top.func.fast.lib``  func, FF          timing model, for hold
``hpt_top.shift.slow.lib`` shift, SS         timing model of the scan ports
``hpt_top.shift.fast.lib`` shift, FF         timing model of the scan ports
``hpt_top.slow.spef``      SS                parasitics, for flat timing with the netlist
``hpt_top.fast.spef``      FF                parasitics, for flat timing with the netlist
``hpt_top.func.sdc``       func              the block's constraints in functional mode
``hpt_top.shift.sdc``      shift             the block's constraints in scan shift
========================== ================= ===============================================

The LEF gives the block as its bounding box (231.12 um by 115.56 um),
because the kit's technology LEF has no overlap layer to draw an L with.
The notch carries no obstruction on any layer, so the top level must not
treat the whole box as blocked when it places the request scheduler there.
Signal pins are on M4 (west) and M5 (south), and VDD and VSS are the M9
straps under the bump pads. The abstract covers M1 to M7 over the L with a
few obstruction rectangles, cut back beside each pin by the spacing that
the technology's rule for wide metal asks of an obstruction, and keeps the
signal pins, the M8 and M9 grid and the supply pins as drawn. The top level
can't route over the block on M1 to M7, and should put its own routing
blockage over the L on M8 and M9.

``make views-check`` places the abstract in a test top level on the top's
tracks (``place_macro``), puts a port on the die edge for every pin, and
routes all 155 nets on M2 to M7. It fails on a net left unrouted or on any
router marker, and release 1.4's abstract passes with no marker. ``make
views-check-fault`` shows the check refusing an abstract whose shapes are
merged without growing them, which left spacing faults at pins of the south
edge. Placed by location alone, off the top's track grid, about half of the
block's pins had no access point, so the top level must place it with
``place_macro`` or at a location on its tracks.

The netlist leaves out filler, decap and tap cells, which have no logic.
The GDS holds the register files as empty cells, as the kit gives no layout
for them, and the notch's placement blockage as a box on layer 31/0, which
the kit's layer map leaves unnamed.

Timing models
~~~~~~~~~~~~~

There is a timing model for each mode and corner. The model writer has two
known limits, and each model is written around them. With several corners
loaded it can give the fast model the slow clock-to-output, so each model
is written in a session that loads only its corner's libraries. It can
also count the ports' driving cell into every arc, so each is written from
its mode's constraints with the ``set_driving_cell`` lines taken out, and
every arc counts from the block's pins. In shift the tester's clock enters
at both clock pins, and the writer relates every arc of a clock to its
first pin. Chain 0 runs on the ``ing_clk`` tree, so against ``core_clk``
its arcs came out about 80 ps off at SS. The shift models are therefore
written with a clock of their own on each pin, and the arcs of
``scan_in[0]`` and ``scan_out[0]`` name ``ing_clk``. The top level must
drive both pins from the one tester clock in shift.

``make views-timing-check`` compares the models with flat timing. A test
top level (``tests/cases/abstract_top.v``) puts a register of the
controller's side on every pin and drives the block's clock pins through a
buffer. It is timed in each mode and corner with the same constraints, once
with the model and once flat from ``hpt_top.v`` and that corner's SPEF.
Each pin's worst setup and hold slack at the top registers must agree within
5 ps, and a pin timed on one side only fails. The largest differences were:

============ ====== ================= =========== =========== ==========
Mode, corner Check  Pin               Model       Flat        Difference
============ ====== ================= =========== =========== ==========
func, SS     setup  ``rpt_tvalid``    257.57 ps   259.86 ps   -2.29 ps
func, SS     hold   ``rpt_tready``    -190.71 ps  -189.09 ps  -1.62 ps
func, FF     setup  ``rpt_tvalid``    608.96 ps   610.90 ps   -1.94 ps
func, FF     hold   ``rpt_tready``    -102.15 ps  -100.57 ps  -1.58 ps
shift, SS    setup  ``scan_out[7]``   9,028.33 ps 9,030.67 ps -2.34 ps
shift, SS    hold   ``scan_in[1]``    -161.88 ps  -160.29 ps  -1.59 ps
shift, FF    setup  ``scan_out[7]``   9,359.85 ps 9,361.83 ps -1.98 ps
shift, FF    hold   ``scan_in[7]``    -93.82 ps   -92.26 ps   -1.56 ps
============ ====== ================= =========== =========== ==========

A negative difference means that the model is pessimistic. Every pin is
within 2.4 ps at release 1.4. The test top is
not balanced to the block's clock latency, so its slacks compare the two
timings and are not margins. ``make views-timing-check-fault`` shows the
check refusing a model with one hold arc 20 ps short and one with a setup
arc removed.

Note these points when timing against the models:

* Setup and hold arcs contain the block's 5% derates but not its clock
  uncertainty. Clock-to-output arcs and the clock tree paths are given
  without derate, so the top level derates them like its own cells.
* Each model contains the clock tree inside the block. Its latency is
  large against the period, so the top level's tree must be balanced to
  the latency that the models give. In the sign-off run the mean clock arrival at the
  registers is 320 ps for ``core_clk`` and 339 ps for ``ing_clk`` at SS, and
  168 ps and 176 ps at FF.
* Ports that carry nothing in a mode have no arcs in its model:
  ``scan_en``, ``scan_mode``, ``scan_in`` and the 20 ``link_data`` bits that
  no packet reads, in functional mode. The model writer leaves out
  exceptions given with ``-to``, so ``scan_out`` keeps clock-to-output arcs
  in the functional models although the functional constraints make it a
  false path.
* The register files have only a typical view, so their part in each model
  is an estimate. No port path ends in or passes through a register file.

The SPEF is extracted from the final database with the platform's rules.
ASAP7's rules hold a single model, so the two files carry the same values.

The constraint files are written by the timer from the block's own
constraints, read on the routed block. The port budgets, which count from
the mean clock arrival at the port registers, become delays against one
register's clock pin (``-reference_pin``), so the files need no helper
script. They are in ps and fF, and they keep the driving cells and loads
that the block was closed with.

Gate-level simulation
---------------------

The workload test of the testbench, the memory BIST (clean, and with a
stuck bit) and the reset and handshake tests were run on the final netlist
with slow-corner and with fast-corner delays at the functional periods
(``make check-gls-timed``, in ``make signoff``). Every run passed with
no timing violation at both corners, and the hold fault run (the epoch timer's bit 0 and its feedback gates without
delays) is refused at FF. The delays come
from SDFs written from the final database with each corner's Liberty and
the sign-off run's extracted parasitics. Timing checks are taken off only
on the synchronizers' first stages, by instance. The register files have
only typical delays at their pins. A fall of ``ing_rst_n`` at 50 phases of
``ing_clk`` was simulated on the final netlist at both corners as well
(``make check-reset-sweep``). Scan and the bench's other tests were not
simulated with delays. The benches and the clock lag that they need are
described in ``tests/gls/README.rst``.

What was not checked
--------------------

* No top level has placed or timed the block beyond the test top levels of
  ``make views-check`` and ``make views-timing-check``.
* Timing with the register files rests on their typical-only Liberty and a
  10% derate, and is an estimate.
* The IR figures are static, with ideal sources at the pads. Bump, package
  and dynamic drop are not counted.
* Scan shift and capture and the bench's tests other than those above were
  not run with delays.
* The GDS has no layout inside the register files, so DRC and LVS inside
  them were not run.

Two-slice derivative
--------------------

``hpt_top_2s`` is release 1.4's function with two slices and six register
files, with ``core_clk`` at 1.111 ns (900 MHz), on an L of its own:
W = 174.96 um, H = 87.48 um, bounding box 15,306 um2, notch above x =
87.48 um and y = 43.74 um. Its ports, port budgets, resets, register
interface and scan ports are release 1.4's, and ``STATUS`` reads the slice
count. At two slices the block counts up to 500 records a kilocycle, and
records beyond that are queue drops (the interface's *Throughput*).
``make two-slice-handoff`` writes its views into ``build/2s/handoff`` with
the macro named ``hpt_top_2s``, so it can sit in one library beside
``hpt_top``.

Its pads lie on one array at the 50 um pitch, centred at (16.5 + 50i,
19 + 50j) um where the whole pad lies over its L:

====== ==== ===================================== ======================
Rail   Pads South arm                             North arm
====== ==== ===================================== ======================
VSS    3    (16.5, 19), (116.5, 19)               (66.5, 69)
VDD    3    (66.5, 19), (166.5, 19)               (16.5, 69)
====== ==== ===================================== ======================

With ideal sources at the pads, its own drop at 1.25 times the composed
virus is 1.04% on VDD and 1.22% on VSS (``make
two-slice-ir-map-final``), so the bumps, package and the top level's grid
must stay within 1.96% on VDD and 1.78% on VSS, that is
13.7 mV and 12.5 mV. The sign-off command's check reads 1.71% on VDD and
1.93% on VSS at its own 50.3 mW, against the specification's 2.28%.
The composed virus is 20.6 mW (r = 0.975), and each rail carries about
37 mA at 1.25 times the virus. Its views agree with flat timing within 2.9 ps (``make
two-slice-views-timing-check``), and ``make two-slice-views-check`` routes
the test top to every pin with no marker.
