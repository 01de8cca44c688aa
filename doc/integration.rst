Integration notes
=================

These notes are for the controller's top level, which places ``hpt_top``
beside the request scheduler and the link layer. The block's behaviour at
its ports is in the *Suilven-HPT interface* document, and its power grid
and IR maps in *Power grid and IR drop*. Figures below come from the final
layout of run 07, which runs 09 and 10 rebuilt unchanged, unless a line
names another run. Release 1.1 is that layout with ECO 1 (run 11), which
added the ``REPORT_LEN`` register at index 0x06 with 169 cells, removed
103 and moved none. The outline, pins, grid and clock tree are release
1.0's, and where ECO 1 changed a figure below, release 1.1's is given.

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
``core_clk``   core_clk   1.111 ns         func    controller core clock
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
either may be asserted alone. ``ing_rst_n`` drops ``link_ready`` at once.
``core_rst_n`` first closes the link at an ``ing_clk`` edge and the stream
at a ``core_clk`` edge, and the core enters its reset within 10 ns, so the
controller sees ``link_ready`` change only at its own clock edges unless it
resets the link domain itself. The interface document's *Resets* section
gives the effect of each reset and the cycles that ``link_ready`` takes to
rise after a release.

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

The block takes VDD and VSS at 0.7 V from bump pads at a 50 um pitch over
its own area and none over the notch. Pads are 16 um squares. VDD pads are
centred at (17 + 50i, 17 + 50j) um and VSS pads at (42 + 50i, 42 + 50j) um
from the block's lower-left corner, where the whole pad lies over the L:

====== ==== ============================================ ================================
Rail   Pads South arm                                    North arm
====== ==== ============================================ ================================
VDD    7    (17, 17), (67, 17), (117, 17), (167, 17),    (17, 67), (67, 67)
            (217, 17)
VSS    6    (42, 42), (92, 42), (142, 42), (192, 42)     (42, 92), (92, 92)
====== ==== ============================================ ================================

The block's supply pins are the M9 straps under those pads. The statement
of work allows 3% of static drop on each rail at 1.25 times the power
virus, and in a hierarchy that budget is shared, because the drops of the
levels add. With ideal sources at the pads, the block's own drop at 1.25
times the composed virus is 1.04% on VDD and 1.13% on VSS (``make
ir-map-final``, run 10), so the bumps, package and the top level's grid
must stay within the remaining 1.96% on VDD and 1.87% on VSS, that is
13.7 mV and 13.1 mV. The sign-off command's own check, which counts each
register file at about 7 mW, reads 1.70% on VDD and 1.44% on VSS at the
workload's power.

Power
-----

================================================= ========== =================================
Figure                                            Power      Source
================================================= ========== =================================
workload window, register files at 2.0 mW each    38.1 mW    ``make power-virus``, typical
composed power virus                              40.0 mW    same, r = 0.952
1.25 times the virus, the IR analysis's load      50.1 mW    same
sign-off command, register files at about 7 mW    98.2 mW    sign-off power check, typical
================================================= ========== =================================

Each rail carries about 72 mA at 1.25 times the virus. All power figures
are estimates at the typical corner, and the register files' part rests on
the statement of work's 2.0 mW or on the kit's typical-only Liberty.

Test
----

Full scan uses eight chains, stitched by placement. ``scan_in[n]`` to
``scan_out[n]`` is chain n. Chain 0 holds every ``ing_clk`` flop (775) and
chains 1 to 7 hold the ``core_clk`` flops, so no chain crosses the two
trees. In release 1.0 each of chains 1 to 7 held 1,316 flops. ECO 1 put
the seven ``REPORT_LEN`` flops into the chain of the nearest flop of their
tree, so in release 1.1 chain 5 holds 1,321 and chain 6 holds 1,318. The kit's scan flop has only an inverted output, so a chain
inverts once per flop. Shift with ``scan_mode`` and ``scan_en`` at 1 and
the tester's clock on both clock pins, and capture with ``scan_en`` at 0
and ``scan_mode`` still at 1. ``make check-scan`` traces the chains in the
final netlist and shifts patterns through all eight. ``make
check-scan-capture`` loads a random state through the chains, gives one
capture edge and compares all 9,994 unloaded flops (9,987 in release 1.0)
with the synthesized netlist given the same state and inputs (eight
patterns).

The memory BIST runs through the link's register interface. Write
``CTRL.track_enable`` to 0, wait until ``STATUS`` shows the ingress idle,
write 1 to ``BIST_CTRL``, and read ``BIST_CTRL`` until ``done`` is set,
about 1,285 core cycles later. ``fail`` and ``BIST_FAIL`` then name any
failing macro. ``make check-bist`` runs this on the final netlist, once
clean and once with a stuck bit planted in the entry table of slice 2,
which must set bit 7 of ``BIST_FAIL``.

Hand-off views
--------------

``make views`` writes the views of release 1.1, the block after ECO 1,
into ``build/eco1/views`` from the ECO's final database, DEF and GDS, in
about half a minute. ``make views-1.0`` writes those of release 1.0 into
``build/views``. ``make signoff`` writes both and runs the view checks
below on each. The port timing figures below are release 1.0's.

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
straps under the bump pads. Elsewhere over the L the obstructions follow
the block's own metal, each shape grown by one spacing before shapes merge,
so tracks between them stay open on every layer. The top level should put
its own routing blockage over the L on M8 and M9, since the abstract does
not keep its signals off the supply layers by itself.

``make views-check`` places the abstract in a test top level on the top's
tracks (``place_macro``), puts a port on the die edge for every pin, and
routes all 155 nets on M2 to M7. It fails on a net left unrouted or on any
router marker, and the abstract passes with no marker. The same layout
written with the abstract writer's default merging left three spacing
faults at pins of the south edge, and ``make views-check-fault`` shows the
check refusing that abstract. Placed by location alone, off the top's track
grid, about half of the block's pins had no access point, so the top level
must place it with ``place_macro`` or at a location on its tracks.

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

============ ====== ================ =========== =========== ==========
Mode, corner Check  Pin              Model       Flat        Difference
============ ====== ================ =========== =========== ==========
func, SS     setup  ``core_rst_n``   1,127.5 ps  1,130.8 ps  -3.3 ps
func, SS     hold   ``rpt_tready``   -182.0 ps   -180.8 ps   -1.2 ps
func, FF     setup  ``core_rst_n``   1,123.3 ps  1,126.3 ps  -3.0 ps
func, FF     hold   ``rpt_tready``   -105.3 ps   -104.2 ps   -1.2 ps
shift, SS    setup  ``scan_out[7]``  8,985.7 ps  8,987.7 ps  -2.0 ps
shift, SS    hold   ``scan_in[5]``   -140.9 ps   -139.8 ps   -1.2 ps
shift, FF    setup  ``scan_out[7]``  9,339.0 ps  9,340.6 ps  -1.6 ps
shift, FF    hold   ``scan_in[2]``   -109.4 ps   -108.3 ps   -1.2 ps
============ ====== ================ =========== =========== ==========

A negative difference means that the model is pessimistic. The largest,
3.3 ps at ``core_rst_n``, is the wire delay of that port net, which the flat
timing leaves out because the net's driver lies at the top. The models were
never more than 1.03 ps optimistic (``rpt_tdata[26]`` hold at FF). The test
top is not balanced to the block's clock latency, so its slacks compare the
two timings and are not margins. ``make views-timing-check-fault`` shows the
check refusing a model with one hold arc 20 ps short and one with a setup
arc removed.

Note these points when timing against the models:

* Setup and hold arcs contain the block's 5% derates but not its clock
  uncertainty. Clock-to-output arcs and the clock tree paths are given
  without derate, so the top level derates them like its own cells.
* Each model contains the clock tree inside the block. Its latency is
  large against the period, so the top level's tree must be balanced to
  the latency that the models give. With an ideal clock edge at the pin,
  the latest clock tree path is 319 ps for ``core_clk`` and 341 ps for
  ``ing_clk`` at SS, and 176 ps and 178 ps at FF.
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

The workload test of the testbench and the memory BIST (clean, and with a
stuck bit) were run on the final netlist with slow-corner delays at the
functional periods, and passed with no timing violation
(``make check-gls-timed``, in ``make signoff``). The delays come from an
SDF written from the final database with the SS Liberty and the sign-off
run's extracted SS parasitics. Timing checks are taken off only on the 16
synchronizers' first stages, by instance. The register files have only
typical delays at their pins. The fast corner, the reset and handshake
tests, and scan with delays were not simulated with delays. The benches
and the clock lag that they need are described in
``tests/gls/README.rst``.

What was not checked
--------------------

* No top level has placed or timed the block beyond the test top levels of
  ``make views-check`` and ``make views-timing-check``.
* Timing with the register files rests on their typical-only Liberty and a
  10% derate, and is an estimate.
* The IR figures are static, with ideal sources at the pads. Bump, package
  and dynamic drop are not counted.
* Gate-level runs with delays cover only the slow corner, the workload and
  the BIST.
* The GDS has no layout inside the register files, so DRC and LVS inside
  them were not run.

The 1 GHz grade
---------------

Release 1.2 is the grade ``hpt_top_1g``: release 1.1's function with
``core_clk`` at 1.0 ns, built again from synthesis. It has release 1.1's
outline, pins, pin order and bump pads, so the pin table, the keep-out,
the supply pads, the resets and the register interface above hold for it
unchanged. The cells, clock tree and routing are its own. Its figures come
from the grade's build in run 15 (*Run 15: the 1 GHz grade*), and the run
16 rebuild from a clean checkout gave the same layout.

============== ========== ================ ======= ===============================
Clock          Pin        Period           Mode    Source
============== ========== ================ ======= ===============================
``core_clk``   core_clk   1.000 ns         func    controller core clock
``ing_clk``    ing_clk    1.250 ns         func    link layer clock
``scan_clk``   both pins  10 ns            shift   tester, one clock into both pins
============== ========== ================ ======= ===============================

The port budgets are release 1.1's (560 ps on ``link_*``, 445 ps on
``rpt_*`` and 5 ns on the scan ports in shift), counted from the mean clock
arrival at the port registers, with setup uncertainty 30 ps on
``core_clk``. The controller's ready into ``rpt_tready`` must still meet
445 ps, now of a 1.0 ns cycle. At 1 GHz the link brings 0.8 records per
core cycle, so the block counts up to 800 records a kilocycle at the
link's full rate.

Differences from release 1.1 that the top level sees:

* The clock tree is new. With an ideal clock edge at the pin, the latest
  clock tree path in the models is 338 ps for ``core_clk`` and 327 ps for
  ``ing_clk`` at SS, and 183 ps and 173 ps at FF, so the top level's tree
  must be balanced to these and not to release 1.1's.
* The scan chains hold other flops: chain 0 the 775 ``ing_clk`` flops and
  chains 1 to 7 hold 1,317 ``core_clk`` flops each, 9,994 in
  all. ``make grade-check-scan`` lists them.
* The abstract LEF keeps the block's metal as drawn, without growing the
  shapes before they merge. Grown shapes left one spacing fault at
  ``scan_out[5]`` in the test top (*Run 15*), and drawn shapes none. The
  file is larger (72 MB).
* The power is higher, and the top level's share of the IR budget is
  smaller, as below.

The grade's views are built by ``make grade-views-level`` into
``build/1g/views``, with the same files and names as release 1.1's. The
timing models agree with flat timing within 1.8 ps at every pin in both
modes and corners (``make grade-views-timing-check``), and ``make
grade-views-check`` routes a test top to every pin of the abstract with no
router marker.

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================= ========== =================================
Figure                                            Power      Source
================================================= ========== =================================
workload window, register files at 2.22 mW each   42.0 mW    ``make grade-power-virus``
composed power virus at 1 GHz                     46.1 mW    same, r = 0.912
1.25 times the virus, the IR analysis's load      57.6 mW    same
sign-off command, register files at Liberty       108.5 mW   sign-off power check, typical
plus 2.22 mW
================================================= ========== =================================

Each rail carries about 82 mA at 1.25 times the virus. With ideal sources
at the pads, the block's own drop at that load is 1.19% on VDD and 1.21%
on VSS (``make grade-ir-map-final``), so at 1 GHz the bumps, package and
the top level's grid must stay within the remaining 1.81% on VDD and
1.79% on VSS, that is 12.7 mV and 12.5 mV. Release 1.1's allowance of
1.96% and 1.87% does not apply to the grade. The sign-off command's own
check reads 1.93% on VDD and 1.52% on VSS at the workload's power, against
2.4 r = 2.19%.

ECO 2 on the 1 GHz grade
------------------------

Release 1.3 is release 1.2 with ECO 2, the level ``hpt_top_1g_eco2``. It
changes wires only: the cells, places, pins, pin order, outline, clock
tree and bump pads are release 1.2's, and so are the clocks, port budgets,
scan chains and everything in *The 1 GHz grade* above, except what
follows.

``ing_rst_n`` now resets the link domain through its synchronizer. What
the controller sees at the pins:

* ``link_ready`` falls at once when ``ing_rst_n`` falls, as before. The
  pin gates it through one AND gate and the output buffer, bounded to
  0.44 ns from pin to pin (about 0.14 ns at SS in the layout).
* The link domain's flops take their reset at the third rising edge of
  ``ing_clk`` that sees the pin low, so ``ing_clk`` must run while the pin
  is low. The 20 ns minimum stands.
* A beat offered in the first two cycles after the fall is taken into the
  FIFO but always lost with it. If ``link_ready`` was low at that edge, the
  controller offers the beat again as usual. If the fall came less than
  1.0 ns before the edge, the controller may have seen ``link_ready`` high
  and counted the beat as sent, and it is lost without a count, as a beat
  still in the FIFO at a link reset always was.
* The core side, the release and ``rpt_*`` are unchanged.
* In scan mode the pin still passes straight through. ``ing_rst_n`` must
  be low at a rising edge of the scan clock before ``scan_mode`` falls and
  stay low while it falls, and both domains must be reset before
  functional use.

The views are built by ``make eco2-views-level`` into ``build/eco2/views``
with the same files and names. The Liberty models, SPEF, netlist and
constraints are those of the rewired layout. The abstract LEF is new: it
covers M1 to M7 over the L with a few obstruction rectangles (two on most
layers, 38 on M4 and 16 on M5 along the pin edges) and keeps the signal
pins, the M8 and M9 grid and the supply pins as drawn. Each pin's sides
are cut back by 72 nm, the spacing that the technology's rule for wide
metal asks of an obstruction, except on three sides where the block's own
metal of another net lies closer (north of ``link_data[14]``, east of
``rpt_tdata[51]`` and west of ``scan_out[5]``). The notch stays free. The
file is 396 kB, against 72 MB for release 1.2's, and ``make
eco2-views-check`` routes the test top to all 155 pins with no marker.
The top level can no longer route over the block on M1 to M7.
