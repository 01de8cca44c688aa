Run 17: ECO 2, the link reset through its synchronizer
======================================================

ECO 2 makes the link domain's reset synchronizer take the assertion of
``ing_rst_n`` through its two flops, as it already took the release, and
gates ``link_ready`` with the pin itself. Before it, the pin cleared both
flops, so a fall reached the link domain's synchronous-reset flops through
their data pins at any phase of ``ing_clk``. The change is metal-only, on
release 1.2's routed database, as the level ``hpt_top_1g_eco2``. The plan
is *ECO 2: the link reset through its synchronizer* in the specification,
and its review is *ECO 2 review* in the design review.

The figures below are from run 17, in a working build of commit
``326e0f8`` whose release 1.0 to 1.2 layouts are those of run 16: ``make
eco2``, ``make signoff-eco2`` (the views, the sign-off command with
``-j 12`` and every own check), and a rerun of the ``frozen`` and ``goals``
checks after the ``[frozen]`` table was corrected (below). Run 18,
``make signoff`` of all four levels on a clean checkout of ``f31b410`` and
the release run of ``hpt_top_1g_eco2`` on its build, is described at the
end. It gave the same ECO 2 layout and figures.

Feasibility study
-----------------

The study read release 1.2's final netlist and database. The change needs
four pin moves and no cell:

================================================ ============ ============== ==================
Pin                                              Cell         Net before     Net after
================================================ ============ ============== ==================
``u_reset.u_ing_reset.meta$_DFF_PN0_/D``         DFFASRHQNx1  ``net2`` (tie) ``net2935`` (pin)
``u_reset.u_ing_reset.meta$_DFF_PN0_/RESETN``    DFFASRHQNx1  ``net2935``    ``net2`` (tie)
``u_reset.u_ing_reset.held$_DFF_PN0_/RESETN``    DFFASRHQNx1  ``net2935``    ``net270``
``u_ingress._07283_/B``                          AND2x2       ``net2875``    ``net2935``
================================================ ============ ============== ==================

``net2935`` is the pin after ``input159`` and ``load_slew2951``. ``net2``
comes from the tie-high cell beside the first flop, whose only load was the
flop's D pin. ``net270`` is the inverted ``scan_mode`` from ``rebuffer278``,
40 um from the second flop, so that flop is cleared in scan mode only and
the pin still passes straight through there. ``net2875`` is the
synchronizer's output after ``rebuffer2883``. The kit's DFFASRHQNx1 keeps
its clear and set pins, tied high where they are not used, so no function
is missing and the base layers can stay as they are.

The ECO
-------

``eco/eco2.tcl`` finds each object by query: the two flops by name and
pins, the pin's net by tracing the first flop's clear up through buffers to
the ``ing_rst_n`` port, the tie cell as the TIEHI driver of the first
flop's D, the inverted ``scan_mode`` as the inverter nearest the second
flop whose input traces to ``scan_mode``, and the gate as the AND2 behind
``link_ready``'s output buffer whose input traces back to a cell fed by the
pin. It moves the four pins, destroys the wires of the four nets, routes
them with an incremental global route and a detailed route, and stops if a
cell changed or the router left a marker. The whole ECO took under two
minutes with 8 threads.

::

  ECO: u_reset.u_ing_reset.meta$_DFF_PN0_/D from net2 to net2935
  ECO: u_reset.u_ing_reset.meta$_DFF_PN0_/RESETN from net2935 to net2
  ECO: u_reset.u_ing_reset.held$_DFF_PN0_/RESETN from net2935 to net270
  ECO: u_ingress._07283_/B from net2875 to net2935
  [INFO DRT-0199]   Number of violations = 0.
  ECO: 111744 cells, none added, removed, moved or resized

``make eco2-changes`` compares the DEF with release 1.2's:

::

  cells added: 0
  cells removed: 0
  cells resized: 0
  cells moved: 0
  nets rewired: 4 (net2 net270 net2875 net2935)
  nets rerouted: 5 (g_slice\[0\].u_slice._02447_ net2 net270 net2875 net2935)
  layers changed: M1 (10) M2 (88) M3 (109) M4 (102) M5 (90) M6 (32) M7 (7) V1 (10) V2 (45) V3 (49) V4 (42) V5 (25) V6 (12)

The router also moved one neighbour, ``g_slice[0].u_slice._02447_``, near
``net270``'s new branch. The pin's net already crossed the block on M6 and
M7, so its new route changes every mask from M1 to M7 and V1 to V6. M8,
M9 and their vias, which carry the grid, did not change.

``doc/pictures/hpt_top_1g_eco2.png`` (``make doc-picture-eco2``) shows the
five rerouted nets and their cells.

The first sign-off run failed the ``frozen`` check, 13 items, one for each
changed layer from M1 to V6. The ``[frozen]`` table had listed those layers
as the ones that the change may touch, but the command holds the layers
that ``layers`` lists unchanged. The table now lists M8, M9, V7 and V8,
which must stay as drawn, and the rerun passed.

Timing
------

The sign-off command's timing is that of release 1.2 wherever the ECO
did not reach:

============== ========== ========== ========== ==========
Mode, corner   Setup      Hold       Setup, 1.2 Hold, 1.2
============== ========== ========== ========== ==========
func, SS       +51.4 ps   +31.7 ps   +51.4 ps   +31.7 ps
func, FF       +138.0 ps  +10.6 ps   +304.4 ps  +10.6 ps
shift, SS      +4.30 ns   +33.1 ps   +4.43 ns   n/a
shift, FF      +4.52 ns   +11.0 ps   n/a        +11.0 ps
============== ========== ========== ========== ==========

The new worst setup at FF (and at TT, +120.2 ps) is the pin's 200 ps
bound into ``u_ing_pin``'s first flop, not a register path.

The constraints add two paths from ``ing_rst_n``: into the first flops of
``u_ing_reset`` and ``u_ing_pin``, bounded to 200 ps (review finding E1),
and to ``link_ready``, whose 1,000 ps bound less the 560 ps output delay
leaves 440 ps. In the ECO's own timing the pin reaches both first flops
77.2 ps after the port at SS (42.9 ps at FF), and ``link_ready`` 143.7 ps
after it (78.8 ps at FF).

Reset sweep
-----------

``make eco2-check-reset-sweep`` ran on ECO 2's final netlist with the SDFs
of the level's timed runs, written from the sign-off run's parasitics.
Each corner walks 50 falls, 0 to 1,225 ps after the ``ing_clk`` edge in
25 ps steps, with the link busy before each fall, the pin low for 20 ns
and the release at the same phase.

::

  SS sweep: PASS, 49061 of 49061 cells annotated, 0 timing violations, 6 s (PASS reset sweep:
    50 phases from 0 to 1225 ps, edge 1 the first edge after the fall at 47 and the second at 3,
    link_ready low 0.133 to 0.133 ns after the fall)
  FF sweep: PASS, 49061 of 49061 cells annotated, 0 timing violations, 7 s (PASS reset sweep:
    50 phases from 0 to 1225 ps, edge 1 the first edge after the fall at 48 and the second at 2,
    link_ready low 0.073 to 0.073 ns after the fall)

At the falls where edge 1 is the second edge, the pin reaches the first
flop less than its setup time before the first edge at that flop's clock
pin, which lags the ``ing_clk`` pin by 0.33 ns at SS. The same sweep on
release 1.2's netlist and SDFs (``make eco2-check-reset-sweep-fault``) is
refused at both corners, as it must be:

::

  SS sweep: FAIL, FAIL reset sweep: 50 of 50 phases failed (X 5, early reset 50), the first at 0 ps;
    11 timing violations ($hold 3, $setup 8), first $setup at ...u_ingress.capture_valid$_SDFF_PP0_
  FF sweep: FAIL, FAIL reset sweep: 50 of 50 phases failed (X 3, early reset 50), the first at 0 ps;
    9 timing violations ($hold 1, $setup 8), first $setup at ...u_ingress.capture_valid$_SDFF_PP0_

In release 1.2 the domain is in reset before edge 2 at every phase, and at
five phases at SS (three at FF) the capture flop, the ready flop,
``link_closed`` or ``u_core_pin`` see a setup or hold violation, which the
simulator turns into X.

The first development runs of the sweep used release 1.2's netlist with the
four pins moved by hand and release 1.2's SDFs. They passed too, but their
wire delays on the changed nets were release 1.2's, so only the run on
ECO 2's own SDFs counts.

Sign-off
--------

``make signoff-eco2`` built the views and ran the sign-off command, which
gave ``SIGNOFF FAIL hpt_top_1g_eco2: 28 passed; failed: frozen, record``.
``frozen`` failed on the ``[frozen]`` table, as above. ``record`` failed
because ``runs/signoff.csv`` had no row for the new level. Two own checks
failed as well:

* ``ir-map-final`` stopped in a rebuild of the grade's synthesis. Its power
  netlist hangs on the grade's placed DEF, and the level had passed its own
  constraints as ``LEVEL_SDC``, which the grade's synthesis stamp hashes, so
  make redid the grade's synthesis (from ECO 2's RTL) and floorplan in
  ``build/1g`` before the copy of a missing flow SDC stopped it. The
  grade's files were restored from run 16's build and compared equal, and
  the level now passes its constraints as ``MODE_SDC``, which only the
  views and the timed runs read. The own checks' makes also take the
  grade's stages as up to date (``LEVEL_KEEP``).
* ``check-scan-capture`` found two flops of the reference missing from the
  netlist: the synchronizer's flops are ``meta$_DFF_P_`` and
  ``held$_DFF_PP0_`` in the patched RTL's synthesis, and keep their release
  1.2 names (``$_DFF_PN0_``) in the layout. The check now matches a flop off
  the chains by its register name ahead of that suffix, and says so in its
  output. ``make eco2-check-scan-capture-fault`` still refuses its planted
  fault.

Every own check then passed on the same build, against a copy of the first
run's folder: ``check-floorplan``, ``check-reset-x``, ``check-scan`` (8
chains of 775 to 1,317 flops), ``check-scan-capture`` (9,994 flops),
``check-bist``, ``check-vt`` (SLVT 1.20% of 49,050 cells), the IR maps and
hot spots, ``check-bist-idle``, ``crossbar-report``, ``views-check`` (155
pins, no marker, on the 396 kB abstract), ``views-timing-check`` (within
1.8 ps: the largest difference is 1.76 ps, setup at ``scan_out[6]`` in
``shift`` at SS; this record first gave 1.3 ps, the largest in ``func``
alone), ``check-gls-timed`` (12 of 12 runs at SS and FF, no violation),
its two fault runs, and the reset sweep with its fault run.

The second sign-off run, with the corrected ``[frozen]`` table and
``--record``, passed every check. ``record`` is not applicable in a run
that writes the figures: it wrote the level's 24 figures into
``runs/signoff.csv``, which later runs are compared with. The check lines,
without their times:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  frozen       10 of 10 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  clocks       13 of 13 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  bench        16 of 16 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hpt_top_1g_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +51.4 ps at SS and hold +10.6 ps at FF (+11.0 ps in
shift), 49,050 placed cells, no router or DRC violation, IR drop 1.93% on
VDD and 1.52% on VSS against 2.18%, 108.5 mW on the workload at TT, 26 of
30 mutants caught and 18 of 20 in control logic, coverage 99.2% of lines
and 98.4% of branches. The frozen check's ten items (ports, pins, pin
order, outline, base layers, clock tree, and M8, M9, V7 and V8) found no
change, and the goals give 0 cells added, removed, resized and moved and 5
nets rerouted. The two control survivors are run 10's 107 and 108, which
no test at the ports can see.

A separate run of the grade's ir check at the new locked limit, on run 16's
grade layout (``signoff run signoff/hpt_top_1g.toml --only ir``), passed
with 1.9281% on VDD and 1.52% on VSS, at most 2.18.

What was not run
----------------

* In run 17, ``make signoff`` on a clean checkout with all four levels,
  and the ``--release`` run of ``hpt_top_1g_eco2``, were not run. The
  figures here come from the working build, whose release 1.2 layout is
  run 16's. Run 18 (below) ran both.
* The sweep steps the fall only against ``ing_clk``. With ``core_clk`` at
  1.0 ns and ``ing_clk`` at 1.25 ns the two clocks meet at four relative
  phases only, and the sweep does not check that no beat offered after the
  fall is popped. That rests on the argument in the plan and on the 200 ps
  bound of review finding E1.
* The first flop has no timing checks in the sweep, and the simulator takes
  its D pin's value at the edge, so a late resolution is not simulated.
* No run leaves scan mode with ``ing_rst_n`` high, and the sign-off bench
  never sets ``scan_mode``, so the second flop's scan clear
  (``hpt_reset_sync.sv`` lines 19 and 20) is the one new line that coverage
  misses. ``check-scan`` and ``check-scan-capture`` run in scan mode on the
  final netlist.
* The IR maps are release 1.2's cells with ECO 2's wires. The virus comes
  from the grade's placed netlist, as it does for the grade.

Run 18: all four levels from a clean checkout
---------------------------------------------

Run 18 was ``make signoff SIGNOFF_CORES=12`` on a clean checkout of
``f31b410`` with an empty build folder, in a checkout beside the locked
limits, so the lock check compared at every level. Release 1.0's and the
grade's layouts were built first, side by side (``make final`` and ``make
grade-final``, 1.5 minutes each), and ``make signoff`` then rebuilt the
rest and ran the four levels one after another. It took 3 hours 28
minutes::

  SIGNOFF PASS hpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpt_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS hpt_top_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-release-defs PASS
  SIGNOFF PASS hpt_top_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every level passed

Every own check passed at each level. At ``hpt_top_1g_eco2`` they were
``check-floorplan``, ``check-reset-x``, ``check-scan`` (8 chains of 775 to
1,317 flops), ``check-scan-capture``, ``check-bist``, ``check-vt`` (SLVT
1.20% of 49,050 cells), ``ir-map-final`` (1.186% on VDD and 1.209% on VSS
at 1.25 times the virus), ``ir-map-base``, ``ir-hot-spots``,
``check-bist-idle``, ``crossbar-report``, ``views-check``,
``views-timing-check`` (within 1.8 ps), ``check-gls-timed`` with its two
fault runs, ``check-reset-sweep`` and ``check-reset-sweep-fault``.
``check-release-defs`` found the release 1.0, 1.1 and 1.2 final DEFs byte
for byte as recorded, and ECO 2's final DEF is byte for byte that of run
17 (sha256 ``00d95a56``...). ECO 2's ``changes.txt`` is run 17's: no cell
added, removed, resized or moved, 4 nets rewired, 5 nets rerouted, layers
M1 to M7 and V1 to V6 changed.

With ``record`` now comparing, each level's figures matched those in
``runs/signoff.csv``: 20 at ``hpt_top`` (run 08's), 27 at ``hpt_top_eco1``
(run 11's), 26 at ``hpt_top_1g`` (run 15's) and 26 at ``hpt_top_1g_eco2``
(run 17's). The sign-off command's figures at ``hpt_top_1g_eco2``:

============================ =====================================================================
Item                         Run 18
============================ =====================================================================
setup, ``func``, SS          +51.4 ps, ``g_slice[2]``'s ``slot_count`` to ``g_slice[1]``'s entry table read enable
setup, ``func``, FF          +138.0 ps, ``ing_rst_n`` to the first flop (the 200 ps bound)
hold, ``func``, SS           +31.7 ps, ``link_data[6]`` to ``u_ingress.capture_data[6]``
hold, ``func``, FF           +10.6 ps, ``link_data[63]`` to ``u_ingress.capture_data[63]``
hold, ``shift``, FF          +11.0 ps
IR drop (sign-off check)     1.9281% on VDD, 1.52% on VSS, at most 2.18%
mutants                      26 of 30, 18 of 20 in control logic
coverage                     99.2% of lines (1,030 of 1,038), 98.4% of branches (438 of 445)
reset sweep                  SS and FF pass at 50 phases; ``link_ready`` low after 0.133 and
                             0.073 ns; release 1.2 refused at both (50 of 50 phases reset early)
abstract                     396,363 bytes (release 1.2: 72 MB)
============================ =====================================================================

``signoff run signoff/hpt_top_1g_eco2.toml --release -j 12`` on run 18's
build, in the same checkout, took 50 minutes, with a CI run on the same
machine for its first half hour. Every check passed, ``record`` compared
its 26 figures with run 17's, and the lock was compared::

  PASS  lock         3 of 3 items passed
  PASS  frozen       10 of 10 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS hpt_top_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is signed off. ``.ci/run`` on a clean clone of ``d76f42e``,
with an empty HOME and the release run beside it, passed in 1,412 s.
