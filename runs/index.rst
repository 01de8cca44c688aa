Runs
====

Every run that decided something, with its record. Slack is the sign-off
command's where it ran (SS setup in ``func``, hold at FF), and the flow's own
report otherwise. Cell area leaves out taps, fill and macros. Figures that
touch the register files rest on their typical-only Liberty and are
estimates. ``runs/signoff.csv`` holds the figures of run 08, which the
sign-off ``record`` check compares later runs against, those of run 11
for the ECO level ``hpt_top_eco1``, those of run 15 for the grade
``hpt_top_1g``, those of run 17 for ECO 2, ``hpt_top_1g_eco2``, and
those of run 24 for the two-slice derivative ``hpt_top_2s``. Runs 31 and
32 wrote the rows of ``hpt_top_1g_eco2`` (now release 1.4) and
``hpt_top_2s`` again for the new layouts, runs 33 and 34 once more for
the layouts with the BIST mend, and runs 35 and 36 for the layouts that
reject a BIST start in the cycle of an epoch end.

==== ============ ================== ========== ===== ========== =========== ===== ========== ==============================
Run  Commit       Stage reached      WNS        TNS   Hold       Overflow    DRC   Cell area  Record
==== ============ ================== ========== ===== ========== =========== ===== ========== ==============================
01   ``bdc1bab``  synthesis          n/a        n/a   n/a        n/a         n/a   9,671 um2  ``run01_sizing.rst``
02   ``52d142f``  detailed placement +59.7 ps   0     +4.1 ps    n/a         n/a   7,209 um2  ``run02_first_placement.rst``
03   ``619d0e6``  GDS                +152 ps    0     +10.9 ps   8 edges ¹   0     7,485 um2  ``run03_first_route.rst``
04   ``619d0e6``  whole sign-off     +152 ps    0     +10.9 ps   8 edges ¹   0     7,485 um2  ``run04_first_signoff.rst``
05   ``b1a69f3``  GDS, ir subset     +62.2 ps   0     +10.6 ps   9 edges ¹   0     n/a        ``run05_ir_grid.rst``
06   ``2072708``  whole sign-off     +72.3 ps   0     +10.0 ps   n/a         0     7,483 um2  ``run06_second_signoff.rst``
07   ``1817a27``  whole sign-off     +97.3 ps   0     +9.7 ps    21 edges ¹  0     7,471 um2  ``run07_reset_freeze.rst``
08   ``0aa6ecc``  whole sign-off     +97.3 ps   0     +9.7 ps    21 edges ¹  0     7,471 um2  ``run07_reset_freeze.rst``
09   ``825d445``  whole sign-off     +97.3 ps   0     +9.7 ps    21 edges ¹  0     7,471 um2  ``run07_reset_freeze.rst``
10   ``6b4b112``  release            +97.3 ps   0     +9.7 ps    21 edges ¹  0     7,471 um2  ``run10_closing_release.rst``
11   ``71aa1a7``  ECO 1, sign-off    +97.2 ps   0     +9.7 ps    n/a ²       0     7,479 um2  ``run11_eco1.rst``
12   ``71aa1a7``  release 1.1        +97.2 ps   0     +9.7 ps    n/a ²       0     7,479 um2  ``run11_eco1.rst``
13   ``95a644a``  bench, timed runs  +97.2 ps ³ 0     +9.7 ps    n/a         0     7,479 um2  ``run13_clock_ratio.rst``
14   ``95a644a``  release 1.1        +97.2 ps   0     +9.7 ps    n/a ²       0     7,479 um2  ``run13_clock_ratio.rst``
15   ``87b193e``  1 GHz grade        +51.4 ps   0     +10.6 ps   13 edges ¹  0     7,563 um2  ``run15_grade_1g.rst``
16   ``87b193e``  all three levels   +51.4 ps ⁴ 0     +10.6 ps   13 edges ¹  0     7,563 um2  ``run15_grade_1g.rst``
17   ``a938ec9``  ECO 2, sign-off    +51.4 ps   0     +10.6 ps   n/a ²       0     7,563 um2  ``run17_eco2.rst``
18   ``f31b410``  all four levels    +51.4 ps ⁵ 0     +10.6 ps   n/a ²       0     7,563 um2  ``run17_eco2.rst``
19   ``68ac589``  synthesis          n/a        n/a   n/a        n/a         n/a   3,768 um2  ``run19_two_slice.rst``
20   ``68ac589``  detailed placement +94.4 ps   0     +5.1 ps    n/a         n/a   4,323 um2  ``run19_two_slice.rst``
21   ``68ac589``  GDS                +71.3 ps   0     +10.7 ps   6 edges ¹   0     4,496 um2  ``run19_two_slice.rst``
22   ``68ac589``  whole sign-off ⁶   +96.2 ps   0     +10.6 ps   6 edges ¹   0     4,496 um2  ``run19_two_slice.rst``
23   ``37abfeb``  sign-off, stopped  +59.0 ps   0     +9.4 ps    25 edges ¹  0     4,483 um2  ``run19_two_slice.rst``
24   ``ae26346``  whole sign-off ⁷   +59.0 ps   0     +9.4 ps    25 edges ¹  0     4,483 um2  ``run24_two_slice_freeze.rst``
25   ``a37ae9b``  whole sign-off ⁷   +59.0 ps   0     +9.4 ps    25 edges ¹  0     4,483 um2  ``run24_two_slice_freeze.rst``
26   ``ae26346``  all five levels ⁸  +97.3 ps   0     +9.7 ps    n/a         0     7,471 um2  ``run24_two_slice_freeze.rst``
27   ``6cb2443``  all five levels ⁸  +97.3 ps   0     +9.7 ps    n/a         0     7,471 um2  ``run24_two_slice_freeze.rst``
28   ``4a16671``  bench, mutants ⁹   +59.0 ps   0     +9.4 ps    25 edges ¹  0     4,483 um2  ``run24_two_slice_freeze.rst``
29   ``ee43bd4``  bench, mutants ⁹   +59.0 ps   0     +9.4 ps    25 edges ¹  0     4,483 um2  ``run24_two_slice_freeze.rst``
30   ``35de7a5``  global route ¹⁰    n/a        n/a   n/a        18, 23 ¹    n/a   n/a        ``run30_bump_array.rst``
31   ``a155a33``  whole sign-off ¹¹  +55.1 ps   0     +9.6 ps    19 edges ¹  0     7,537 um2  ``run30_bump_array.rst``
32   ``a155a33``  whole sign-off ¹²  +67.1 ps   0     +9.6 ps    15 edges ¹  0     4,529 um2  ``run30_bump_array.rst``
33   ``d6f2b57``  whole sign-off ¹³  +44.7 ps   0     +9.9 ps    36 edges ¹  0     7,519 um2  ``run33_bist_run.rst``
34   ``d6f2b57``  whole sign-off ¹⁴  +49.3 ps   0     +10.4 ps   18 edges ¹  0     4,566 um2  ``run33_bist_run.rst``
35   ``cc4c4c3``  whole sign-off ¹⁵  +35.1 ps   0     +10.9 ps   25 edges ¹  0     7,525 um2  ``run35_bist_timer_end.rst``
36   ``cc4c4c3``  whole sign-off ¹⁶  +66.6 ps   0     +10.1 ps   18 edges ¹  0     4,499 um2  ``run35_bist_timer_end.rst``
==== ============ ================== ========== ===== ========== =========== ===== ========== ==============================

¹ Over capacity only after the platform's 25% derating, each with free
tracks left, and none at the inside corner.

² The ECO routes only its own nets globally, and its detailed route ended
with no violation.

³ Run 13 ran the bench, mutants, coverage and timed gate-level runs on run
12's layouts, so its layout figures are run 12's. Runs 13 and 14 give the
figures of release 1.1, and release 1.0's are those of run 10.

Run 02 used the working copy just before commit ``52d142f``, and run 01's
synthesis is of ``bdc1bab``. Runs 03 and 04 built the RTL of ``c11929f``
with the flow of ``619d0e6``.

Run 07 used the frozen outline before it was committed in ``0aa6ecc``.
Run 10 is the closing run and the release run: ``make signoff`` on a clean
checkout, which gave SIGNOFF PASS, and ``signoff run --release`` on its
build. Its layout is byte for byte that of run 07.
Run 12 is the clean-checkout run of both levels and the release run of
release 1.1, whose layout is byte for byte that of run 11. Its record is
the last section of ``run11_eco1.rst``.
Run 14 is the clean-checkout run of both levels with the bench of run 13,
and the release run of release 1.1 on its build. Its release 1.0 layout is
byte for byte that of the earlier builds.
⁴ The grade's figures. Run 16 rebuilt release 1.0 and 1.1 with run 14's
figures as well.
Run 17 built ECO 2 on run 16's release 1.2 layout in a working build, with
``make eco2`` and ``make signoff-eco2`` at commit ``326e0f8`` and a second
sign-off run and the own checks at ``a938ec9``. Its release 1.0 to 1.2
layouts are those of run 16.
⁵ ECO 2's figures. Run 18 is ``make signoff`` of all four levels on a clean
checkout of ``f31b410`` and the release run of ``hpt_top_1g_eco2`` on its
build. Its ECO 2 layout is byte for byte that of run 17, and it rebuilt
releases 1.0 to 1.2 with run 16's figures. Its record is the last section
of ``run17_eco2.rst``.

Run 15 is the first build and sign-off run of the 1 GHz grade
``hpt_top_1g`` (release 1.2), in the working copy of commits ``751b342`` to
``87b193e``. Its figures are the grade's, at a 1.0 ns core period.
Run 16 is ``make signoff`` of all three levels on a clean checkout of
``87b193e`` and the grade's release run on its build. Its record is the
last section of ``run15_grade_1g.rst``.
Runs 08 and 09 are the same layout with the bench of commit ``c3ff68a``
(the planted-cell BIST run), and their records are the last sections of
``run07_reset_freeze.rst``.

Runs 19 to 25, 28 and 29 are the two-slice derivative ``hpt_top_2s``, in ``build/2s``
on 8 threads. Their figures are the derivative's, at 1.111 ns. Runs 19 to
21 used the working copy that became ``68ac589``.
⁶ Run 22 ended ``SIGNOFF FAIL``: every layout and timing check passed, and
the bench, gate-level, coverage, mutant, power, IR, goal and record checks
failed on the four-slice bench. Run 23 is the layout of ``37abfeb``, signed
off from the working copy of ``42d4c74`` until it was stopped in the bench
build, after every layout and timing check had passed.
⁷ Run 24 signed off run 23's layout with the bench at two slices at
``ae26346``. Every check of the command passed, and the verdict was
``SIGNOFF FAIL`` only on the pending rows that nothing failed under any
more. Its figures are the first in ``runs/signoff.csv`` for the level.
Run 25 signed off the frozen derivative at ``a37ae9b`` with ``SIGNOFF
PASS``, on a rebuild that gave run 23's final DEF byte for byte.
⁸ Release 1.0's figures. Run 26 is the first ``make signoff`` with three
chains, on a clean checkout of ``ae26346``. Release 1.0 passed, ECO 1 and
ECO 2 stopped in their final step, and the grade's frozen check found no
ECO 1 DEF. Run 27 is ``make signoff`` on a clean checkout of ``6cb2443``,
with ``SIGNOFF PASS`` at all five levels, every own check passing but the
derivative's listed scan exit miss, and the release DEFs as recorded, in
11,400 s.
⁹ The derivative's figures (run 25's layout). Run 28 ran the bench,
gate-level, coverage and mutant checks, and run 29 the bench and mutant
checks, after the bench's ``unlink_order`` test was added and changed.
¹⁰ Run 30 is the first pass of release 1.4 (18 edges) and of the
derivative (23 edges) with the mended RTL and the first single arrays,
placed and globally routed in the working copy that became ``35de7a5``,
and the IR comparisons of bump arrays on those placed layouts.
¹¹ Release 1.4, the level ``hpt_top_1g_eco2`` built from synthesis in
``build/r14`` on 8 threads, at 1.0 ns. ``SIGNOFF FAIL`` on the ``ir``
check alone (VDD 2.95% against 2.18%), which is now a pending row.
¹² The derivative's new layout, ``SIGNOFF PASS hpt_top_2s: 28 passed``.
¹³ Release 1.4 with the BIST run as one span of cycles, from ``make
signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``d6f2b57``.
``SIGNOFF FAIL`` on the ``ir`` check alone, VDD 2.99% (a pending row) and
VSS 2.21% (a row added after the run), against 2.18%.
¹⁴ The derivative's layout from the same ``make signoff``, ``SIGNOFF PASS
hpt_top_2s: 28 passed``. Its timed gate-level checks passed after the run
with the lead of ``8b7b21a``.
¹⁵ Release 1.4 with a BIST start rejected in the cycle of an epoch end,
from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``cc4c4c3``. ``SIGNOFF FAIL`` on the ``ir`` check alone, VDD 2.94% (a
pending row) against 2.18%, and the VSS row, which nothing failed under
any more (2.16%) and which was removed after the run.
¹⁶ The derivative's layout from the same ``make signoff``, ``SIGNOFF
FAIL`` on ``coverage`` alone, whose bench compile ran out of the
command's time beside a CI run. The check passed in a run of its own on
the same build.
