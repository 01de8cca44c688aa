Integration notes
=================

These notes are for the controller's top level, which places ``hpt_top``
beside the request scheduler and the link layer. The block's behaviour at
its ports is in the *Suilven-HPT interface* document.

Outline and keep-out
--------------------

The block is an L: a rectangle W wide and W/2 tall, less its northeast
quarter. The outline was fixed at RTL freeze from the synthesized netlist
at 52% utilization over the L: W = 231.12 um and H = 115.56 um. The notch (x above W/2 and y above
H/2) holds no cell, wire or grid of the block, and is left whole to the
request scheduler.

Pins
----

=============================================== ======= =====================================
Pins                                            Edge    Position
=============================================== ======= =====================================
``ing_clk``, ``ing_rst_n``, ``link_*``          west    just above H/2, under the north arm
``core_clk``, ``core_rst_n``, ``rpt_*``         south   between about 0.3 W and 0.4 W
``scan_*``                                      south   in the same span
=============================================== ======= =====================================

Signal pins are on the layers the router uses for signals (M2 to M7).
The top level must not route signals over the block on M8 or M9, which
carry the block's supply.

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``ing_clk`` (800 MHz) are asynchronous, and the
block needs no phase relation between them. In shift mode the tester
drives one 100 MHz clock into both pins. Each reset is asynchronous and is
synchronized inside. Hold each reset low for at least 20 ns with both
clocks running, and assert both at power-up. The two resets may be asserted
in any order, and either may be asserted alone. ``ing_rst_n`` drops
``link_ready`` at once. ``core_rst_n`` first closes the link at an
``ing_clk`` edge and the stream at a ``core_clk`` edge, and the core enters
its reset within 10 ns, so the controller sees ``link_ready`` change only at
its own clock edges unless it resets the link domain itself.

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
consumer's ready must meet the 445 ps budget. The timing models that the
top level reads are described under *Hand-off views* below.

Supply
------

The block takes VDD and VSS at 0.7 V from bump pads at a 50 um pitch over
its own area and none over the notch. VDD pads are centred at
(17 + 50i, 17 + 50j) um and VSS pads at (42 + 50i, 42 + 50j) um from the
block's lower-left corner, where the whole 16 um pad lies over the L. That
gives seven VDD and six VSS pads. The block's supply pins are the M9 straps
under those pads. The statement of work's IR limit is shared between the
levels of a hierarchy, because their drops add, so the top level must keep
its own drop to the bumps within what is left of it.

Test
----

Full scan uses eight chains. ``scan_in[0]`` to ``scan_out[0]`` is chain 0,
which holds every ``ing_clk`` flop, and chains 1 to 7 hold the ``core_clk``
flops. The kit's scan flop has only an inverted output, so a chain inverts
once per flop. The chain lengths are printed by ``make check-scan``. The
memory BIST is run through the link's register interface (``BIST_CTRL``).

Hand-off views
--------------

``make views`` writes the views of the final block into ``build/views``
from the final database, DEF and GDS, in about 20 seconds. ``make signoff``
writes them too.

======================= ================= ===============================================
File                    Corner or mode    Use
======================= ================= ===============================================
``hpt_top.gds``                           layout, merged into the top level's GDS
``hpt_top.def``                           placed and routed layout, for checks and pictures
``hpt_top.lef``                           abstract for placement and routing at the top
``hpt_top.v``                             netlist for flat timing and simulation
``hpt_top.slow.lib``    SS, 0.63 V, 100 C timing model, for setup
``hpt_top.fast.lib``    FF, 0.77 V, 0 C   timing model, for hold
``hpt_top.slow.spef``   SS                parasitics, for flat timing with the netlist
``hpt_top.fast.spef``   FF                parasitics, for flat timing with the netlist
``hpt_top.func.sdc``    func              the block's constraints in functional mode
``hpt_top.shift.sdc``   shift             the block's constraints in scan shift
======================= ================= ===============================================

The LEF gives the block as its bounding box (231.12 um by 115.56 um),
because the kit's technology LEF has no overlap layer to draw an L with.
The notch carries no obstruction on any layer, so the top level must not
treat the whole box as blocked when it places the request scheduler there.
Signal pins are on M4 (west) and M5 (south), and VDD and VSS are the M9
straps under the bump pads (seven and six of them). Elsewhere over the L the
obstructions follow the block's own metal, each shape grown by one spacing
before shapes merge, so tracks between them stay open on every layer. The
top level should put its own routing blockage over the L on M8 and M9,
since the abstract does not keep its signals off the supply layers by
itself.

``make views-check`` places the abstract in a test top level on the top's
tracks (``place_macro``), puts a port on the die edge for every pin, and
routes all 155 nets on M2 to M7. It fails on a net left unrouted or on any
router marker. The abstract of run 07 passed with no marker. The same
layout written with the abstract writer's default merging left three
spacing faults at pins of the south edge, where one obstruction covered the
pins and the gaps between them, and ``make views-check-fault`` shows the
check refusing that abstract. In a trial outside the check, the block
placed by location alone, off the top's track grid, left about half of its
pins without an access point, so the top level must place it with
``place_macro`` or at a location on its tracks.

The netlist leaves out filler, decap and tap cells, which have no logic.
The GDS holds the register files as empty cells, as the kit gives no
layout for them, and the notch's placement blockage as a box on layer 31/0,
which the kit's layer map leaves unnamed.

Both timing models are for functional mode. Each corner is written in a
session that loads only that corner's libraries, and from the functional
constraints with the ``set_driving_cell`` lines taken out, so that every
arc counts from the block's pins. The register files have only a typical
view, so their part in each model is an estimate. Note these points when
timing against the models:

* Setup and hold arcs contain the block's 5% derates but not its clock
  uncertainty. Clock-to-output arcs and the clock tree paths are given
  without derate, so the top level derates them like its own cells.
* Each model contains the clock tree inside the block. Its latency is
  large against the period, so the top level's tree must be balanced to
  the latency that the models give (``max_clock_tree_path`` of
  ``ing_clk`` is 328 ps at SS and 171 ps at FF).
* Ports that carry nothing in functional mode have no arcs: ``scan_en``,
  ``scan_mode``, ``scan_in`` and the 20 ``link_data`` bits that no packet
  reads. The model writer leaves out exceptions given with ``-to``, so
  ``scan_out`` keeps clock-to-output arcs although the functional
  constraints make it a false path.

A few arcs of the run 07 models, with the clock at 0 ps slew and 10 fF on
the output (the worse of rise and fall, or the better for the early arc):

=================================== ============ ========= =========
Arc                                 Clock        SS        FF
=================================== ============ ========= =========
``link_data[0]`` setup              ``ing_clk``  -146 ps   -85 ps
``link_data[0]`` hold               ``ing_clk``  244 ps    132 ps
``rpt_tdata[0]`` output, early      ``core_clk`` 461 ps    233 ps
``rpt_tdata[0]`` output, late       ``core_clk`` 493 ps    245 ps
=================================== ============ ========= =========

On the layout before run 07, the models were also timed in a small wrapper
with propagated clocks and the 5% derate. ``rpt_tdata[0]`` then came out
within 0.4 ps of the block's own timing at both corners. That comparison
was not repeated on the run 07 layout.

The SPEF is extracted from the final database with the platform's rules.
ASAP7's rules hold a single model, so the two files carry the same values.

The constraint files are written by the timer from the block's own
constraints, read on the routed block. The port budgets, which count from
the mean clock arrival at the port registers, become delays against one
register's clock pin (``-reference_pin``), so the files need no helper
script. They are in ps and fF, and they keep the driving cells and loads
that the block was closed with.
