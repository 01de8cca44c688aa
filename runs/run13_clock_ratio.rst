Run 13: the bench at any clock ratio, timed runs at both corners
================================================================

The design and the layouts of releases 1.0 and 1.1 are unchanged since
commit ``71aa1a7``. This run changed the verification only: the bench now
reaches the clock phases that it asks for at any ratio of the two clock
periods, and the timed gate-level runs cover the fast corner and the reset
and handshake tests. Run 13 is the working copy of commits ``38cc382`` to
``95a644a``, on run 12's layouts and parasitics. Run 14, ``make signoff``
on a clean checkout of ``95a644a``, is described at the end.

The failing case
----------------

With ``core_clk`` at 1.0 ns and ``ing_clk`` at 1.25 ns the two clocks share
an edge every 5 ns, so they meet in only four phases, 250 ps apart. The
reset sweeps of the bench looked for a phase by waiting for the free-running
pair to drift there, within about 67 ps, for at most 32 ``ing_clk`` edges.
At 1.111 ns the phase drifts through every value and release 1.0's bench
passed. At 1.0 ns half of the release sweep's targets were never reached.
The old bench (commit ``9027dca``), built by hand and run with
``+test=reset,release +seed=7 +period_ns=1.0``::

  ERROR 30203.686 ns [reset,release] no ing_clk edge found for a ing_rst_n release 0.188 ns ahead of core_clk
  ERROR 30302.436 ns [reset,release] no ing_clk edge found for a ing_rst_n release 0.438 ns ahead of core_clk
  BENCH FAIL 20 errors in test reset,release

The transfer sweep (a reset in each quarter cycle of a record's crossing)
did not fail there, but it took whatever phase between the clocks the link
happened to meet, so at 1.0 ns it covered only four of them.

The fix
-------

A test that needs a phase now lengthens one low phase of ``ing_clk`` by
less than one ``core_clk`` cycle, so that the edge after next lands on the
phase that it asks for. The two clocks are asynchronous in the controller,
so a longer cycle is a legal input, and every other cycle keeps the stated
period. The step goes into the cycle before the one that ends at the
wanted edge, because the timed runs' shell copies each edge one nominal
period later. Both sweeps judge each phase where it happened and print how
many they reached. The transfer sweep now also sets the ``core_clk`` phase
of the edge that takes its record, each eighth of a cycle in turn. With
``+fixed_phase`` the bench searches the free-running pair as before and
lists each phase that it missed, which ``make bench-phase-fault`` requires.
The capacity run drives ``ing_clk`` at 0.9 times the core period (1.0 ns at
1.111 ns), so its link outruns the slices at any core period.

``make bench-period BENCH_CORE_NS=1.0`` runs the design and bench checks of
both levels with copies of their design files at that period. No check of
the bench was loosened. ``eco/eco1.patch`` changed only in its hunks'
line offsets and index lines.

Phases reached
--------------

From the bench logs of the sign-off command's runs (run 13's ``--only
design,bench,coverage,mutants`` at 1.111 ns, and ``make bench-period`` at
1.0 ns). Both levels gave the same counts.

=================================== ================ ================ =====================
Sweep                               1.111 ns         1.0 ns           1.0 ns, fixed phase
=================================== ================ ================ =====================
transfer sweep (``reset``)          90 of 90, 79     90 of 90, 88     (not run)
transfer sweep (``reset,release``)  90 of 90, 79     90 of 90, 89     47 of 90
release sweep                       160 of 160, 160  160 of 160, 158  75 of 160
=================================== ================ ================ =====================

The second figure is the number reached by a phase step. At 1.0 ns the
natural phase hit a target only one or two times in 90. The fixed-phase
column is ``make bench-phase-fault``, whose bench failed as it must, with
128 missed phases listed. At both periods ``link_ready`` rose at the 5th or
6th edge after ``ing_rst_n`` rose and at the 4th to 6th after
``core_rst_n``, as the interface states.

Every bench run at both periods
-------------------------------

All twelve runs passed at 1.111 ns and at 1.0 ns on both levels, in the
sign-off command's bench check (``make bench-period`` for 1.0 ns, which
took 19 minutes for both levels side by side).

==================================== ============ ============ ============ ============
Figure                               1.0, 1.111   1.0, 1.0     1.1, 1.111   1.1, 1.0
==================================== ============ ============ ============ ============
records per kcycle (workload)        889          800          889          800
capacity per kcycle                  1,000        1,000        1,000        1,000
freeze at ``REPORT_LEN`` 64 (cycles)                           149          149
freeze at ``REPORT_LEN`` 16 (cycles)                           53           54
freeze drops an epoch, 64 and 16                               130, 45      117, 41
==================================== ============ ============ ============ ============

At 1.0 ns the link still carries 0.8 records a core cycle, so the count
falls to 800 a kilocycle. The freeze stays within the bench's three
cycles of the formula D + 8 + 2N, and fewer records arrive in it. The bench's figures at 1.111 ns are those of run 12, so
``runs/signoff.csv`` is unchanged.

Timed gate-level runs
---------------------

``make check-gls-timed`` now runs at SS (max values) and FF (min values,
from the sign-off run's FF parasitics), each corner's SDF written in a
session of its own, with a clock lead of 0.7 ns at SS and 0.5 ns at FF
derived from each corner's bounds (*Timed gate-level simulation* in
``tests/gls/README.rst``). At each corner it runs the workload, the BIST
clean and with a stuck bit, ``test=reset``, ``test=reset,release`` and the
handshake group.

The first try failed every reset and handshake run, for three causes, all
in the bench's view of a netlist whose clock pins lead its edges:

* ``link_ready is 0 outside reset`` at the first edge after an
  ``ing_rst_n`` fall: the bench judged that reset as the pins saw it
  0.7 ns earlier, although ``link_ready`` falls without a clock. It now
  checks ``link_ready`` high only when both resets are high both at the
  pins and as seen.
* ``statistic 08 reads 86, expected 87`` after an ``ing_rst_n`` reset in
  traffic: the bench dated a beat at its own edge, after the fall, while
  the block had taken it at the pins' edge before the fall and lost it
  with the FIFO. Beats are now dated at the pins' edge.
* A hold miss at ``u_reset.u_ing_reset.held`` (13 ps after its clock, limit
  37 ps) and ``link_ready`` at the 4th edge after an ``ing_rst_n`` release:
  a release 0.317 ns after the pins' edge reaches the synchronizer's first
  flop before the clock tree's 0.34 ns, so the block takes it one edge
  before the pins show it. Falls about 0.1 to 0.2 ns after the pins' edge
  reach the link domain's flops as a synchronous reset inside their setup
  or hold window. With a lead, ``ing_rst_n`` now moves only outside a
  window from 0.15 ns before to 0.45 ns after the pins' edge, and the
  release sweep leaves out the 56 releases that would fall in it.

After these, all twelve runs passed on both levels with no timing
violation, on run 12's layouts (173 s for release 1.0 and 218 s for ECO 1,
with other work on the machine). Both fault targets were refused on both
levels: the SS workload at a 0.75 ns core period with 100 setup misses, and
the FF workload with bit 0 of the epoch timer shortened with three hold
misses at ``u_regs.timer[0]``.

Mutants and coverage
--------------------

Run 13, ``signoff run --only design,bench,coverage,mutants`` on each level:

=========================== ==================== ====================
Figure                      Release 1.0          Release 1.1
=========================== ==================== ====================
mutants caught              26 of 30             26 of 30
control mutants caught      16 of 20             17 of 20
lines covered               99.4%                99.4%
branches covered            98.6%                98.7%
=========================== ==================== ====================

The survivors are those of runs 10 and 12: 5, 16, 18 and 26 over all
modules at both levels, and 104, 106, 107 and 108 in control logic at
release 1.0 and 106, 107 and 108 at release 1.1. No mutant newly survived.
The runs took 17 and 44 minutes at ``-j 6``, beside other work.

Run 14: sign-off from a clean checkout
--------------------------------------

``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit
``95a644a`` with an empty build folder rebuilt release 1.0 and ECO 1 and
signed off both::

  SIGNOFF PASS hpt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed
  SIGNOFF PASS hpt_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed

Release 1.0's final DEF is byte for byte that of the working copy's build,
and both levels' ``record`` checks passed against ``runs/signoff.csv``
(20 and 27 figures), with the same slack, power and bench figures as
run 12: setup +97.3 ps and +97.2 ps at SS, hold +9.7 ps at FF, 889 records
and a capacity of 1,000 a kilocycle. The ECO's ``frozen`` figures were
run 12's (169 cells added, 103 removed, none resized or moved, 585 nets
rerouted). The mutants and coverage inside the sign-off runs gave the
figures of run 13's table. The clean checkout lay outside the project's
own folder, so the lock check had nothing to compare, as in runs 10 and
12. The release run, ``signoff run signoff/hpt_top_eco1.toml --release``,
was made on run 14's build from a checkout of the same commit beside the
locked limits, at ``-j 6`` (75 minutes, partly beside CI)::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       27 of 27 items passed
  SIGNOFF PASS hpt_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``check-gls-timed`` in the same run, on each level's own parasitics:

================ ====== ================================== ======= =======
Run              Corner Result                             1.0     ECO 1
================ ====== ================================== ======= =======
workload         SS     BENCH PASS                         103 s   91 s
bist             SS     BIST_CTRL 00000002                 9 s     8 s
bist-stuck       SS     BIST_CTRL 00000006, BIST_FAIL 80   11 s    9 s
reset            SS     BENCH PASS                         34 s    29 s
release          SS     BENCH PASS                         23 s    28 s
handshake        SS     BENCH PASS                         44 s    38 s
workload         FF     BENCH PASS                         118 s   87 s
bist             FF     BIST_CTRL 00000002                 11 s    9 s
bist-stuck       FF     BIST_CTRL 00000006, BIST_FAIL 80   11 s    10 s
reset            FF     BENCH PASS                         31 s    27 s
release          FF     BENCH PASS                         30 s    27 s
handshake        FF     BENCH PASS                         26 s    35 s
================ ====== ================================== ======= =======

Every run had every cell annotated and no timing violation. The whole
target took 176 s for release 1.0 and 165 s for ECO 1, both SDFs included,
and ``make signoff`` took 107 minutes in all.

What failed or was not run
--------------------------

* The first bench change stepped the phase in the cycle that ended at the
  wanted edge, which the shell of the timed runs shows one edge late. It
  now steps the cycle before.
* The first ``make bench-period`` passed ``--only design,bench`` inside a
  make function call, whose comma split the argument. The checks' list is
  now a variable.
* ``ing_rst_n`` changes within the pins' window are not simulated with
  delays, and the release sweep's check of one release just after an
  ``ing_clk`` edge with a ``core_clk`` edge close behind does not apply
  there. The RTL and zero-delay runs take both at every phase.
* The timed runs still leave out scan and the other bench tests.
* CI does not run the bench at 1.0 ns, to keep its time.
