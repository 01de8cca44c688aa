Run 15: the 1 GHz grade
=======================

Run 15 built the grade ``hpt_top_1g`` for the first time: release 1.1's
RTL (release 1.0's with ``eco/eco1.patch``) synthesized with ``core_clk`` at
1.0 ns and taken through release 1.0's flow to GDS in ``build/1g``, on 8
threads, then signed off there. The plan and its review are in the
specification (*The 1 GHz grade*) and the design review (*1 GHz grade
review*). It ran on the working copy of commits ``751b342`` to ``87b193e``.
Run 16, ``make signoff`` of all three levels on a clean checkout of
``87b193e``, is described at the end.

First placed timing at 1.0 ns
-----------------------------

Synthesis at 1.0 ns gave 43,791 cells (43,769 for release 1.1 at
1.111 ns), and its estimate missed the clock by 32 ps, as it did at
1.111 ns, where the layout then met it with 97 ps to spare. The flow's
placement repair against the 1.0 ns constraints left +44.6 ps with ideal
clocks in the first build. The second build, with the pins fixed as below,
left +73.2 ps (``make grade-timing``). Its worst ``core_clk`` paths are
the slice engines' free-bucket choice and the tag valid bits behind
``link_select``, 15 and 16 cells::

    73.2  16  g_slice[1].u_slice.bucket_used[97]$_SDFFE_PP0P_/QN -> g_slice[1].u_slice.free_bucket[2]$_SDFF_PP0_/D
   106.8  16  g_slice[2].u_slice.link_select$_DFFE_PP_/QN -> g_slice[2].u_slice.tag_valid[1][1]$_SDFFE_PP0P_/D
   113.3  15  g_slice[1].u_slice.bucket_used[97]$_SDFFE_PP0P_/QN -> g_slice[1].u_slice.free_bucket[0]$_SDFF_PP0_/D

None of release 1.1's near-critical groups (the hold buffer's flags, the
merge's page count, ``rpt_tready``) is among them.

Closure
-------

No closure step beyond the plan's first three was needed. The plan's
synthesis at 1.0 ns, the flow's repair at each stage and the routed
database's ECO met timing in the first build, and the ECO found nothing to
repair. Stage by stage, from the flow's own reports of the second build
(``make grade-reports``) and the sign-off run:

===================== ============ =========== ======== ============= ==============
Stage                 Setup, SS    Hold, FF    Cells    Hold buffers  Clock buffers
===================== ============ =========== ======== ============= ==============
placement (ideal)     +73.2 ps     n/a         n/a      0             0
clock tree            +20.8 ps     +9.7 ps     47,817   979           782
global route          +31.3 ps     +12.0 ps    49,048   2,144         782
detailed route, ECO   +38.6 ps     +11.4 ps    49,048   2,144         782
sign-off (extracted)  +51.4 ps     +10.6 ps    49,050   n/a           n/a
===================== ============ =========== ======== ============= ==============

The sign-off command's worst setup paths at SS run into the register
files' read enables (+51.4 ps, ``g_slice[1].u_slice.u_entry_table``),
which is the case of finding G1: their clock taps lead, so paths into them
have the least time. ``rpt_tready`` to the output stage (finding G2) has
+128 ps after repair. Hold at FF is +10.6 ps in ``func``
(``u_ingress.capture_data[63]``, a link input) and +11.0 ps in ``shift``.
SLVT is 1.20% of 49,050 cells. Global route left 13 congested edges, each
over capacity only after the platform's derating, and detailed route ended
with no violation.

What failed, and the fixes
--------------------------

**Pins.** The first build's sign-off run refused the frozen outline::

  FAIL  frozen       2 of 4 items passed, 131 s
          fail pins: 139 changes: ing_clk (was M4 0.0 70.272 0.084 70.296, is M4 0.0 70.176 0.084 70.2), ...
          fail pin_order: 126 changes: ing_clk (was left edge after link_data[60], is left edge after link_data[61]), ...

The floorplan's pin placer keeps each pin in its edge's span but chooses
the slot from the netlist, which differs from release 1.0's. The grade's
footprint now runs the release's and then moves every signal pin to its
release 1.1 shape from ``grade/pins.tcl``, which ``make grade-pins``
writes from release 1.1's final DEF. The frozen check then passed (4 of
4), and the worst setup slack at the flow's report rose from +26.3 ps to
+38.6 ps.

**Abstract.** ``make views-check`` left one router marker on the test top,
a spacing fault on M5 at ``scan_out[5]``. In the grade's layout the nets
of the neighbouring south pins run on the M5 tracks beside it, and the
abstract grows every shape by one spacing before merging, so the grown
shapes reach the pin. A band that kept vias away from the pins for the
first 0.5 um did not change it (tried in a scratch build and dropped). The
same layout written with the shapes as drawn (``VIEW_BLOAT=0``) gave no
marker, so the grade writes its abstract that way. It is 72 MB against
40 MB. The abstract grown ten spacings, which ``views-check-fault`` plants,
is still refused.

**The IR limit.** The measured r is 0.9117, below the 0.9167 that the
locked 2.2% assumes. The sign-off command refuses ``[limits] ir_drop_pct =
2.18`` in ``signoff/hpt_top_1g.toml``::

  SIGNOFF ERROR: signoff/hpt_top_1g.toml: limits.ir_drop_pct is already set, to another value, by an included file

So its ir check judges the grade at 2.2%, and ``make grade-check-ir-window``
holds the run's drop to 2.4 r = 2.188% instead. It reads 1.928% on VDD and
1.520% on VSS, and refuses the same drops with r taken as 0.5
(``check-ir-window-fault``). Nothing fails, so no row stands in
``signoff/pending``.

**The hold fault.** Release 1.1's fault file names cells of its own
netlist, and on the grade it shortened an unrelated inverter, so the
fault run passed. The grade's file, ``tests/gls/hold_fault_1g.txt``, names
bit 0 of the epoch timer and the three gates back to its D pin, and the
run is refused with two hold misses at ``u_regs.timer[0]``.

Power and IR drop
-----------------

From ``make grade-power-virus`` (the workload at 1.0 ns on the final
netlist, typical corner, with the sign-off run's typical SPEF):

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

r is 0.9117 (0.9197 without the ingress scaled, as finding G4 predicted).
The project's map at 1.25 times the virus reads 1.186% on VDD and 1.209%
on VSS on the final grid, and 2.357% and 1.814% on the base grid alone,
with no tile over 2.7% on either. The sign-off command's ir check reads
1.928% on VDD at a flop of slice 0 and 1.520% on VSS at slice 3's bucket
table clock tap.

The sign-off run
----------------

``make signoff-1g`` in the working build, second layout::

  SIGNOFF PASS hpt_top_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote the grade's figures
into ``runs/signoff.csv`` (``--record``). Among them: 800 records and a
capacity of 1,000 a kilocycle, freeze 149 and 54 cycles, 108.5 mW at the
workload, core port register skew 11.6 ps and link 4.1 ps at SS, clock
slew 27.1 ps at TT. Mutants 26 of 30 and 17 of 20 in control logic. The
survivors are of release 1.1's kinds: bit 23 of a statistics counter, a
constant bit of an offer slot's count, an extra read, the BIST clock gate
held open, and control survivors 106, 107 and 108. Coverage is 99.4% of
lines and 98.7% of branches.

Every own check passed except ``views-check``, which passed after the
abstract change on the same layout: floorplan and scan targets (51.9% over
the L), the four-state reset run, scan shift (8 chains of 775 to 1,317
flops) and capture (9,994 flops), BIST clean and with the stuck bit,
``check-vt``, the IR maps and hot-spot table, ``check-bist-idle``, the
crossbar report, ``views-timing-check`` (every pin within 1.8 ps of flat
timing) and ``check-ir-window``. The project's stage report reads 59.1 ps
as the worst slew at any register or register-file clock pin over both
corners.

``make grade-check-gls-timed`` passed its 12 runs with 0 timing
violations, at SS with a lead of 0.7 ns (87 ps above the slowest output,
81 ps below the tightest input) and at FF with 0.5 ns (191 ps and 213 ps).
Both fault runs were refused: the workload at a 0.75 ns core period with
100 setup misses at SS, and the hold fault with 2 hold misses at FF.

What was not run
----------------

* The bench's tests other than those of the timed runs, and scan, are not
  run with delays, as in release 1.1.
* The crossbar report's figures are the grade's own, at global route and
  routed, but were not compared with release 1.1's.
* Release 1.0's fault targets (``ci-checks-fault``, ``check-scan-fault``
  and the rest) were not run on the grade. The grade's own fault targets
  were: ``check-ir-window-fault``, ``views-check-fault``,
  ``check-gls-timed-fault`` and ``check-gls-timed-hold-fault``.

Run 16: all three levels from a clean checkout
----------------------------------------------

Run 16 was ``make signoff SIGNOFF_CORES=12`` on a clean checkout of
``87b193e`` with an empty build folder, in a checkout beside the locked
limits, so the lock check compared at every level. It took about 2 hours
47 minutes, with a CI run on the same machine for the first half hour::

  SIGNOFF PASS hpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hpt_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-release-defs PASS
  SIGNOFF PASS hpt_top_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: every level passed

Every own check passed at each level. ``check-release-defs`` found both
release DEFs as recorded, and the grade's final DEF is byte for byte that
of run 15, so every figure above holds for run 16. The grade's ``record``
check compared its 26 figures with run 15's and passed. Release 1.0 and
1.1 gave run 14's figures: setup +97.3 ps and +97.2 ps at SS, hold +9.7 ps
at FF, 889 records a kilocycle.

``signoff run signoff/hpt_top_1g.toml --release -j 12`` on run 16's build,
in the same checkout, took about 52 minutes::

  SIGNOFF PASS hpt_top_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
