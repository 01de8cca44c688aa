Release notes
=============

Release 1.4
-----------

Release 1.4 is the level ``hpt_top_1g_eco2`` laid out again from
synthesis. Its function is release 1.3's with the memory BIST's run made
one span of cycles for the whole block. ``BIST_CTRL`` and ``STATUS`` read
busy from the packet after an accepted start until ``done`` reads 1, and
in every one of those cycles a start is rejected, a record is a freeze drop
and an epoch end is ignored. A start is also rejected in a cycle in which
the block takes an epoch end, so a report and a run never begin together.
Release 1.3 read 0x0, neither busy nor done, in the cycle after a run's
last check, took a start, a record or an epoch end there as if the run were
over, and took an epoch end in the cycle of the start pulse. The supply
pads of both rails now lie on one array at the statement of work's 50 um
bump pitch, seven pads in all, where releases 1.0 to 1.3 had two arrays on
top of each other with a VDD pad 35.4 um from its nearest VSS pad. The
outline, pins, pin order, clocks and port budgets are release 1.3's. The
cells, clock tree, routing, scan chains and bump pads are new, and so is
every IR figure. The integration notes give what the top level sees.

The RTL change is ``release14/rtl.patch``, applied after ``eco/eco1.patch``
and ``eco/eco2.patch``, and the bench's ``bist_end``, ``bist_edges`` and
``bist_timer_end`` tests are in ``release14/bench.patch``. ``make
release14`` builds the layout in ``build/r14``, and ``make views`` writes
its views.

Main figures, from run 35 (``make signoff`` on a clean checkout of
``cc4c4c3``): setup +35.1 ps at SS and hold +10.9 ps at FF in ``func``;
48,341 placed cells, 0.89% SLVT; no router or DRC violation; IR drop 1.53%
and 1.40% at 1.25 times the virus (project map, two hot tiles on the base
grid cleared by the local fixes) and, in the sign-off command's check,
2.94% on VDD, a miss against 2.18%, and 2.16% on VSS; 26 of 30 mutants and
18 of 20 in control logic; coverage 99.2% of lines and 98.4% of branches;
the timing models within 2.4 ps of flat timing; the reset sweep passing at
50 phases at SS and FF. Release 1.4 is not signed off because of the VDD
miss, which stands in ``signoff/pending``. The base grid alone reads 3.05%
on VDD in one of the two hot tiles, so the project's base map check fails
too (listed).

The two-slice derivative ``hpt_top_2s`` takes the same changes on its own
layout (run 36), with setup +66.6 ps at SS, hold +10.1 ps at FF, and IR
drop 1.71% and 1.93% in the sign-off command's check against 2.28%. Every
check of the command passed but coverage, whose bench compile ran out of
the command's time beside a CI run and which passed in a run of its own on
the same build, so no whole run has signed it off. Its own checks passed
but the scan exit test's listed miss, which holds at release 1.4 as well.

Releases 1.0 to 1.3 below are records. Each carries the bump pitch fault
and the BIST faults at both ends of a run. The earlier layouts of release
1.4 and the derivative are records too: runs 31 and 32 (commit
``bf34600``) carry those BIST faults but the readback, and runs 33 and 34
(commit ``90626ea``) accept a BIST start in the cycle in which the timer's
epoch end is taken. Hand-off goes from release 1.4 and the derivative as
built now.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, the level ``hpt_top_1g_eco2``. A
fall of ``ing_rst_n`` now resets the link domain through its reset
synchronizer, so the domain's flops take the reset at the third rising
edge of ``ing_clk`` that sees the pin low, instead of at whatever phase the
pin fell. ``link_ready`` is gated by the pin itself and still falls at
once, within 0.44 ns. ``ing_clk`` must run while the pin is low, and the
20 ns minimum stands. A beat offered in the two cycles after the fall is
lost with the FIFO, and ``ing_rst_n`` must be low at a scan clock edge
before ``scan_mode`` falls. Everything else, the core side and the release included, is release
1.2's. The interface's *Resets* section and the integration notes (*ECO 2
on the 1 GHz grade*) give the details.

The change is metal-only, on release 1.2's routed database. Four pins
moved to other nets and five nets were routed again on M1 to M7. No cell
was added, removed, moved or resized, and the M8 and M9 grid is as
before, so the cells, places, pins, clock tree and bump pads are release
1.2's. The RTL change is ``eco/eco2.patch``, applied after
``eco/eco1.patch``, and the layout change is ``eco/eco2.tcl``. Releases 1.0
to 1.2 were unchanged, and ``make signoff`` held their final DEFs to
recorded checksums up to commit ``0fc68f7``.

The hand-off abstract is new. It covers M1 to M7 with a few obstructions
over the L, cut back beside each pin, and is 396 kB instead of 72 MB. The
views are built by ``make eco2-views-level``.

Main figures, from run 18 (``make signoff`` on a clean checkout of
commit ``f31b410``), the same as run 17's in a working build: setup +51.4 ps at SS and hold
+10.6 ps at FF in ``func`` (+11.0 ps in ``shift``); 49,050 placed cells,
1.20% SLVT; no router or DRC violation; IR drop 1.19% and 1.21% at 1.25
times the virus (project map) and 1.93% and 1.52% in the sign-off command's
check, against 2.18%; 26 of 30 mutants and 18 of 20 in control logic;
coverage 99.2% of lines and 98.4% of branches; the timing models within
1.8 ps of flat timing; the reset sweep passing at 50 phases at SS and FF,
and refusing release 1.2 at both.

Run 18, ``make signoff`` of all four levels on a clean checkout, gave
``SIGNOFF PASS hpt_top_1g_eco2: 30 passed`` with every own check passing
(*Run 18: all four levels from a clean checkout*). ``signoff run
signoff/hpt_top_1g_eco2.toml --release`` on its build gave ``SIGNOFF PASS
hpt_top_1g_eco2: 30 passed`` with the lock compared. Release 1.3 is signed
off.

.. image:: pictures/hpt_top_1g_eco2.png
   :alt: The five nets that ECO 2 rerouted, on the grade's outline

The five nets that ECO 2 routed again (``make doc-picture-eco2``): the
reset pin's net from its buffers at the west edge to the synchronizer and
the gate in front of ``link_ready``, the inverted ``scan_mode`` to the
synchronizer's second flop, the tie net, the synchronizer's output and one
neighbour that the router moved.

Release 1.2
-----------

Release 1.2 is the 1 GHz grade of release 1.1, the level ``hpt_top_1g``.
It has release 1.1's function, registers and ports, with ``core_clk`` at
1.0 ns, ``ing_clk`` still at 800 MHz and scan shift at 100 MHz. It was
built again from synthesis to GDS at the new period, on release 1.1's
outline, pins, pin order and bump pads, so it drops into the same place
in the controller. Releases 1.0 and 1.1 were unchanged by it: their RTL,
bench, constraints and layout scripts stayed as they were, and ``make
signoff`` checked that their rebuilt final DEFs were byte for byte those
recorded.

.. image:: pictures/hpt_top_1g.png
   :alt: Routed hpt_top_1g, cells coloured by unit

The 1 GHz grade (``make grade-doc-picture``), in the colours of release
1.0's picture. Its placement is its own, around release 1.1's macros, pins
and grid, and ECO 2 keeps every cell of it.

At 1 GHz the 800 MHz link brings 0.8 records per core cycle, so the block
counts 800 records a kilocycle at the link's full rate (release 1.1: 889),
with the same capacity of one record a cycle. A report at 64 pages
freezes the slices for 149 cycles, now 149 ns.

What differs for the controller is in the integration notes (*The 1 GHz
grade*): the clock tree latency that the top level balances to, the scan
chains, the abstract, which keeps the block's metal as drawn, and the IR
budget. The block's own drop at 1.25 times the virus is 1.19% on VDD and
1.21% on VSS, so the top level has 1.81% and 1.79% left, less than for
release 1.1. The grade's views are built by ``make grade-views-level``.

Main figures, from run 15 in the grade's build and run 16 on a clean
checkout: setup +51.4 ps at SS and hold +10.6 ps at FF in ``func`` (+11.0 ps
in ``shift``); 49,050 placed cells, 1.20% SLVT; no router or DRC violation;
IR drop 1.19% and 1.21% at 1.25 times the virus (project map) and 1.93% and
1.52% in the sign-off command's check, against 2.4 r = 2.19% with the
measured r of 0.912; 26 of 30 mutants and 17 of 20 in control logic;
coverage 99.4% of lines and 98.7% of branches; the timing models within
1.8 ps of flat timing.

Release 1.2 is commit ``87b193e``. Run 16 (*Run 15: the 1 GHz grade*, last
section) rebuilt all three levels from an empty build folder with ``make
signoff``, which gave ``SIGNOFF PASS`` at ``hpt_top`` (29 passed),
``hpt_top_eco1`` (30) and ``hpt_top_1g`` (30) with every own check passing,
and ``signoff run signoff/hpt_top_1g.toml --release`` on the same build gave
``SIGNOFF PASS hpt_top_1g: 30 passed``, the lock check included.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which added the ``REPORT_LEN``
register at index 0x06 (reset value 64). A report carries N =
min(``REPORT_LEN``, monitored pages) pages, at most 64, so firmware that
moves only a few pages per epoch can shorten the freeze by two cycles for
each page left out (at the full link rate, 149 cycles and 130 freeze drops
an epoch at 64 pages, 53 cycles and 45 drops at 16). At its reset value
the block behaves as release 1.0 did, except that index 0x06 reads 64.

The change was made on the routed release 1.0 database. The RTL and bench
changes are ``eco/eco1.patch``, which make applies to a copy, and the
layout change is ``eco/eco1.tcl``. It added 169 cells and removed 103,
moved no cell, kept the outline, pins and clock tree, and rerouted 585
nets. The interface and the specification describe release 1.1, and the
integration notes give its scan chains (chains 5 and 6 are five and two
flops longer).

.. image:: pictures/hpt_top_eco1.png
   :alt: The cells that ECO 1 added, on the same outline

The 169 cells that ECO 1 added (``make doc-picture-eco1``), between the
registers at the top left and the merge at the centre of the south arm.

Release run
~~~~~~~~~~~

Release 1.1 is commit ``71aa1a7``. Run 12 (*Run 11: ECO 1 and Release 1.1*,
last section) rebuilt both levels from an empty build folder with ``make
signoff``, which gave ``SIGNOFF PASS hpt_top: 28 passed`` and ``SIGNOFF
PASS hpt_top_eco1: 29 passed`` with every own check passing at both, and
``signoff run signoff/hpt_top_eco1.toml --release`` on the same build gave
``SIGNOFF PASS hpt_top_eco1: 30 passed``, the lock check included. Its
main figures: setup slack +97.2 ps at SS and hold +9.7 ps at FF in both
modes; 48,291 placed cells, 2.14% SLVT; no router or DRC violation; IR drop
1.04% on VDD and 1.13% on VSS at 1.25 times the virus (project map) and
1.70% and 1.44% in the sign-off command's check; 26 of 30 mutants caught
and 17 of 20 in control logic; coverage 99.4% of lines and 98.7% of
branches; the timing models within 3.3 ps of flat timing.

Verification after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``95a644a`` changed the bench and the timed gate-level runs, and
left the RTL, constraints, layout scripts and layouts of both releases as
they were. The bench now reaches each clock phase that its reset tests ask
for at any ratio of the clock periods, so it can be run at another core
clock (``make bench-period``), and every run passed at a 1.0 ns core
period on both levels. ``make check-gls-timed`` now runs the workload, the
BIST and the reset and handshake tests with SS and with FF delays. Run 14,
``make signoff`` on a clean checkout of that commit, signed off both levels
again, and ``signoff run signoff/hpt_top_eco1.toml --release`` on its build
gave ``SIGNOFF PASS hpt_top_eco1: 30 passed`` (*Run 13: the bench at any
clock ratio, timed runs at both corners*).

Hand-off contents
~~~~~~~~~~~~~~~~~

The views of release 1.1 are those of release 1.0 below, built by ``make
views`` from the ECO's final database into ``build/eco1/views``. ``make
views-1.0`` still builds release 1.0's into ``build/views``. The pin
table, the constraints and the LEF outline are unchanged.

Release 1.0
-----------

Release 1.0 of ``hpt_top`` is the frozen RTL of commit ``c4efdd7`` laid out
with the flow of commit ``6b4b112``. A clean checkout of that commit
rebuilds every result with ``make signoff``, which gave ``SIGNOFF PASS hpt_top: 28 passed`` with every own check passing
in run 10, and ``signoff run signoff/hpt_top.toml --release`` on the same
build gave ``SIGNOFF PASS hpt_top: 29 passed``, the lock check included.

.. image:: pictures/hpt_top.png
   :alt: Routed hpt_top, cells coloured by unit

Release 1.0 (``make doc-picture``). Ingress green, slices 0 to 3 yellow,
cyan, magenta and red, merge dark green, registers purple, BIST blue. The
hatched quarter is the notch.

Hand-off contents
~~~~~~~~~~~~~~~~~

Every view is built from the final database into ``build/views`` and none
is committed.

========================================== ========================== ==========================================
Deliverable                                Make target                Files
========================================== ========================== ==========================================
GDS, final netlist, DEF                    ``make views``             ``hpt_top.gds``, ``hpt_top.v``,
                                                                      ``hpt_top.def``
abstract for the top level's layout        ``make views``             ``hpt_top.lef``
timing abstract, each mode and corner      ``make views``             ``hpt_top.func.slow.lib`` and the other
                                                                      three models
parasitics, each corner                    ``make views``             ``hpt_top.slow.spef``, ``hpt_top.fast.spef``
constraints, each mode                     ``make views``             ``hpt_top.func.sdc``, ``hpt_top.shift.sdc``
power-virus IR map, both rails             ``make ir-map-final``,     ``doc/pictures/ir_*.png``,
                                           ``make ir-map-base``,      ``build/power/ir_hot_spots.csv``,
                                           ``make ir-hot-spots``,     ``build/power/ir_hot_spots_old.csv``
                                           ``make ir-hot-spots-old``
memory BIST on the final netlist           ``make check-bist``,       logs in ``build/checks/bist`` and
                                           ``make check-gls-timed``   ``build/gls/run``
========================================== ========================== ==========================================

The old grid's map (``make ir-hot-spots-old``) was added after the release
run and made on run 10's build. ``make signoff`` does not run it.

The sources of the constraints are ``constraints/hpt_top.func.sdc`` and
``constraints/hpt_top.shift.sdc``. The integration notes describe each view,
how it was made and how it was checked.

Release run
~~~~~~~~~~~

Run 10 (*Run 10: closing run and Release 1.0*) rebuilt synthesis to GDS
from an empty build folder, and its final DEF is byte for byte that of
run 07. Its main figures: setup slack +97.3 ps at SS and hold +9.7 ps at
FF, in both modes; 48,225 placed cells, 2.15% SLVT and 51.9% utilization
over the L; no router or DRC violation; IR drop 1.04% on VDD and 1.13% on
VSS at 1.25 times the composed virus (project map, limit 3%) and 1.70% and
1.44% in the sign-off command's own check (limit 2.28%); 26 of 30 mutants
caught; the timing models within 3.3 ps of flat timing. The pictures in
``doc/pictures`` were drawn again from its build and came out identical to
the committed ones.

Open items
~~~~~~~~~~

The README lists the known weaknesses. None of them is a failing check.
