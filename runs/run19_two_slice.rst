Runs 19 to 22: the two-slice derivative's first pass
====================================================

These runs took the derivative ``hpt_top_2s`` from its first synthesis to
its first sign-off run, on 8 threads in ``build/2s``. The RTL is the copy
of ``rtl/`` with both ECO patches and ``two_slice/rtl.patch`` (``SLICES =
2``), and the bench patch then set only the slice count. The plan is the
specification's *Two-slice derivative*. Runs 19 to 21 used the working
copy that became commit ``68ac589``, with the ``ing_rst_n`` bounds at
200 ps.

Run 19: first synthesis
-----------------------

The synthesis of the patched copy gave 25,799 cells, 5% under the
estimate of 27,200 that the locked cell limit doubles. Each slice is within
0.1% of the estimate's 8,295, and the ingress is 19 cells over its 6,032.
The figures are ``flow/unit_cells.py``'s, with flops at their own area.

============ ====== ===== ========== ========
Unit         Cells  Flops Area um2   Estimate
============ ====== ===== ========== ========
ingress      6,051  2,111 1,069.1    6,032
slice 0      8,303  1,678 1,973.2    8,295
slice 1      8,378  1,678 1,977.4    8,295
merge        950    207   132.5
registers    1,919  477   276.3
memory BIST  150    28    18.5
top          48     15    6.4
total        25,799 6,194 5,453.4    27,200
============ ====== ===== ========== ========

The slice areas include their three macros (842.7 um2). With every flop at
its scan flop's area the block takes 5,905 um2, and the floorplan script
sized the L from that: W = 174.96 um, H = 87.48 um, 11,479 um2 over the L,
51.4% at the floorplan.

Run 20: first placement
-----------------------

The first placement, with scan flops, clock gates, OCV and the setup
uncertainty, had +94.4 ps of setup slack at SS with ideal clocks
(``make two-slice-timing``) and +5.1 ps of hold, so it met the period with
8.5% to spare and no RTL change was needed. Its worst ``core_clk`` paths
are the 32-bit statistics counters of the register unit, 26 to 28 cells
long, then the merge's page count from slice 0's entry count::

    94.4  27  u_regs.stat_queue[0]$_SDFF_PP0_/QN -> u_regs.stat_queue[31]$_SDFF_PP0_/D
   102.7  26  u_ingress.drop_format$_SDFF_PP0_/QN -> u_regs.stat_format[31]$_SDFF_PP0_/D
   106.0  28  u_regs.stat_hold[0]$_SDFF_PP0_/QN -> u_regs.stat_hold[31]$_SDFF_PP0_/D
   118.1  14  g_slice[0].u_slice.entries_count[0]$_SDFFE_PP0P_/QN -> u_merge.pages_left[5]$_SDFFE_PP0P_/D

The placement has 26,842 cells and 4,323 um2 of standard cells without taps
and fill. The eight scan chains hold 776 ``ing_clk`` flops (chain 0) and
773 or 774 ``core_clk`` flops each (chains 1 to 7), and the placed checks
(``make two-slice-check-floorplan``) pass: 51.5% over the L, the notch
empty, pins on their edges, six macros in R0 or MY clear of the band and
the pin span, all 6,193 scan flops in one chain each, signals on M2 to M7.

.. image:: ../doc/pictures/hpt_top_2s_placed.png
   :alt: The first placement of hpt_top_2s, cells coloured by unit

The ingress (green) fills the north arm under the link pins, and slice 0
(yellow) sits below it at the west end of the south arm and reaches up
into the arm's southwest part. The registers (purple) did not stay beside
the ingress as the plan drew them. The placer put them in the middle of
the south arm, by the merge (dark green) and the pin span, since their
statistics counters and readback go to the merge's answer path. Slice 1
(cyan) fills the east end of the south arm and the corner of the north arm
next to the notch, so the crossbar is short to both slices.

Run 21: first route
-------------------

The flow reached GDS in about four minutes with no closure step beyond the
plan's. Stage by stage, from the flow's reports (``make
two-slice-reports``):

===================== ============ =========== ========== ======== ============= ==============
Stage                 Setup, SS    Hold, SS    Hold, FF   Cells    Hold buffers  Clock buffers
===================== ============ =========== ========== ======== ============= ==============
placement (ideal)     +94.4 ps     +5.1 ps     n/a        26,842   2             0
clock tree            +30.4 ps     +27.9 ps    +9.6 ps    27,876   599           417
global route          +66.5 ps     +37.2 ps    +11.6 ps   28,373   1,096         417
detailed route        +71.3 ps     +32.3 ps    +7.9 ps    28,373   1,096         417
final, after the ECO  +71.3 ps     +32.3 ps    +10.7 ps   28,375   1,098         417
===================== ============ =========== ========== ======== ============= ==============

The worst path at SS runs into slice 1's ``link_select`` (+71.3 ps). Global
route left six edges over capacity on M6, each by one track after the
platform's derating, with none short of tracks and 0.0% of the die above
100%. The tightest tile is at (20.5, 10.3) um, in slice 0's pin channel
between its entry table and tag store. Detailed route ended with no
violation. The cell area at the end is 4,496 um2 without taps, fill and
macros.

The fall of ``ing_rst_n`` reached the two synchronizers' first flops in
20.3 ps (``u_ing_reset``) and 49.1 ps (``u_ing_pin``), 28.8 ps apart, well
inside the 139 ps that the plan's argument needs at 900 MHz (see
*Resets at 900 MHz*). The 200 ps bounds taken from ECO 2 do not ensure that
by themselves, so the next run bounds both paths to 130 ps.

Run 22: first sign-off run
--------------------------

``signoff run signoff/hpt_top_2s.toml -j 10`` on run 21's layout gave::

    SIGNOFF FAIL hpt_top_2s (not signed off): 21 passed; failed: bench, coverage,
    mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every layout and timing check passed: placement, grid, macros, routing,
DRC, LVS, parasitics, electrical, clocks, constraints, crossings and slack
(setup +96.2 ps at SS and +159.5 ps at FF in ``func``, hold +32.8 ps at SS
and +10.6 ps at FF in both modes, port register skew 27.0 ps, clock slew
31.3 ps), and the RTL and netlist checks (design, structure, size, rtl,
equiv). The failures all come from the bench, which was still the
four-slice bench with the slice count changed (finding D1):

* ``bench``, 9 of 16: the workload failed each epoch on "768 queue drops
  with the link below the slices' rate", the reset, register and
  handshake runs on queue-drop counters that read 2 to 22 where 0 was
  expected, the freeze runs on their drain bounds, and ``bist_fault`` on
  a fault planted in slice 2, which the derivative lacks (finding D2).
* ``gatesim``, 10 of 24: the same seven runs on both netlists.
* ``coverage``, ``mutants``, ``power`` and ``ir`` could not run, because
  each needs a passing workload run.
* ``goals``: ``records_per_kcycle`` was not printed, since the workload
  failed. ``capacity_per_kcycle`` was 505, over the goal of 495.
* ``record``: ``runs/signoff.csv`` has no row for the level yet.

The layout figures of run 22 are those of a sound first pass. Run 21's
constraints bounded the ``ing_rst_n`` paths to 200 ps, which the next pass
tightens to 130 ps, and the grid had no local straps (finding D4).

Run 23: second pass, stopped in the bench build
-----------------------------------------------

The review's fixes and two findings of the own checks went into a second
layout, built at commit ``37abfeb`` and signed off from the working copy
of ``42d4c74`` (``make signoff-2s SIGNOFF_CORES=12``):

* The ``ing_rst_n`` bounds are 130 ps. The fall reaches the two first flops
  in 20.0 ps and 39.4 ps at SS.
* Release 1.0's local straps (finding D4): one VSS mesh over slice 1's
  row toward its pad, 19 M7 and 19 M6 straps, and the clock-tap straps.
* The link reset synchronizer's first flop stays off the chains. On the
  first layouts the scan swap had made it a scan flop on chain 0, so in
  shift it took chain data, and the scan exit test with the pin high
  failed on the final netlist at 3 of 8 phases. It now passes at all 8.
  Chain 0 holds 775 flops and the chains 6,192.

===================== ============ =========== ========== ======== ============= ==============
Stage                 Setup, SS    Hold, SS    Hold, FF   Cells    Hold buffers  Clock buffers
===================== ============ =========== ========== ======== ============= ==============
clock tree            +27.0 ps     +27.7 ps    +9.9 ps    27,667   415           413
global route          +59.3 ps     +38.1 ps    +11.7 ps   28,183   927           413
detailed route, final +59.0 ps     +30.9 ps    +10.7 ps   28,183   927           413
sign-off (extracted)  +59.0 ps     +29.4 ps    +9.4 ps    n/a      n/a           n/a
===================== ============ =========== ========== ======== ============= ==============

Global route left 25 edges over capacity after the platform's derating,
none short of tracks, and detailed route ended with no violation. The
sign-off run passed every check that it reached: lock, placement, grid,
size, macros, structure, design, parasitics, electrical, slack (setup
+59.0 ps at SS and +90.1 ps at FF in ``func``, hold +29.4 ps at SS and
+9.4 ps at FF in both modes), corners, crossings and LVS. It was then
stopped, because the bench build had not ended after 58 minutes. The bench
patch of that working copy, which makes the bench follow the specification
at two slices (finding D1), compiles to one C++ unit that the command
builds at -O1 in well over the time that CI can give it, against about
20 minutes for the four-slice bench. That patch was not committed, so the
bench, gate-level, coverage, mutant, power, IR and goal checks stand as in
run 22, and the derivative's power ratio r is not measured yet.

.. image:: ../doc/pictures/hpt_top_2s.png
   :alt: Run 23's routed hpt_top_2s, cells coloured by unit

Run 23's layout (``make two-slice-doc-picture``), in the colours of the
first placement's picture.

The own checks that need no sign-off parasitics passed on this layout:
``check-floorplan`` (51.5% over the L), ``check-reset-x``, ``check-scan``
(8 chains of 773 to 775 flops), ``check-scan-capture`` (6,192 flops),
``check-bist`` (clean, and the stuck bit in slice 1 found as
``BIST_FAIL`` 0x10) and ``check-vt`` (SLVT 1.92% of 28,184 cells).
``check-scan-exit`` passes with the pin high and keeps its miss with the
pin low, on the RTL and the final netlist.
