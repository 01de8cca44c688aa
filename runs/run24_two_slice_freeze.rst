Runs 24 to 27: the derivative's bench at two slices, r, the RTL freeze and sign-off
===================================================================================

Run 24 was the first sign-off run of ``hpt_top_2s`` with the bench patch
that follows the specification at two slices (review finding D1). It ran
on run 23's layout, which no commit since has changed, at commit
``ae26346`` (``make signoff-2s SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``),
and took 4,218 s with the own checks.

Run 24: sign-off with the bench at two slices
---------------------------------------------

The command's verdict was::

    SIGNOFF FAIL hpt_top_2s (not signed off): 21 passed; failed: bench, coverage,
    mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Each of the eight failures was the same item, "nothing fails under the
pending row ... remove the row". Every check behind them passed:

================================== ==================================== =====================================
Check                              Run 22 (four-slice bench)            Run 24 (bench at two slices)
================================== ==================================== =====================================
``bench``                          9 of 16 runs                         16 of 16 runs
``gatesim``                        10 of 24                             24 of 24, from four start states
``coverage``                       no figure                            99.2% of lines (1,030 of 1,038),
                                                                        98.7% of branches (439 of 445)
``mutants``                        no figure                            27 of 30 (bar 26), 18 of 20 in
                                                                        control logic (bar 14)
``power``                          no figure                            50.15 mW at TT, of which the six
                                                                        macros 42.1 mW
``ir``                             no figure                            1.05% VDD, 1.39% VSS (limit 2.28%)
``records_per_kcycle``             not printed                          500 (goal 495)
``capacity_per_kcycle``            505                                  500 (goal 495)
freeze, ``REPORT_LEN`` 64 and 16   failed on the drain bounds           165 and 70 cycles, 145 and 60
                                                                        freeze drops an epoch
================================== ==================================== =====================================

The capacity figure fell from 505 to 500 because the patch reads it from
two ``STAT_RECORDS`` samples inside each epoch. The epoch's own count also
takes the sixteen records that fill the two slice queues (see *Testbench
at two slices* in the specification). Three runs left records that the
admission model could not decide, behind register reads waiting at the
FIFO's head: 17, 48 and 48 records, settled by their reports as 2, 20 and
20 queue drops.

The layout and timing checks repeat run 23's: setup +59.0 ps at SS and
+90.1 ps at FF in ``func``, hold +29.4 ps at SS and +9.4 ps at FF in both
modes, DRC and LVS clean.

The five surviving mutants are:

* 5, bit 23 of ``STAT_DROP_FORMAT`` stuck at 0, which needs 2^23 packets
  (release 1.0's survivor 5);
* 18, the BIST clock gate's enable held on, which only ``check-bist-idle``
  sees (release 1.0's 18);
* 19, ``unlink_swap`` of slice 1 stuck at 0 in the engine's entry write
  (``hpt_slice.sv`` line 900), which keeps the unlink's two neighbour
  writes in their usual order when the second update's first read meets
  the first write. It is new at two slices and has not been studied, so
  a test that makes the order matter is still to be written;
* 104, ``!move_min`` stuck at 1 in ``unlink_first_read``, and 105, the join
  condition stuck at 1, which are release 1.1's equivalent term (107) and
  unread-value term (108) at the draw's new numbers.

Power ratio
-----------

The own power script took the update and report windows of the workload
on the final netlist with the sign-off TT parasitics
(``build/2s/power/virus.txt``)::

    group               cells  window mW   virus mW
    slices              17304      5.642      5.642
    crossbar               90      0.052      0.052
    merge and stream     1051      0.009      0.530
    macros                  6     12.000     12.000
    rest                46439      2.304      2.304
    power-virus: window 20.01 mW, virus 20.53 mW, r = 0.975, IR limit at the window 2.34%

At two slices the window already has both slices and the crossbar at full
rate, so only the merge and stream of a report window are added. The
derived limit of 2.34% is looser than the locked 2.28%, which stays.

Own checks, and the fixes that they needed
------------------------------------------

Thirteen own checks passed at once: floorplan, reset-x, scan, scan
capture, BIST, SLVT share, ``ir-map-final`` (0.84% VDD, 1.27% VSS at 1.25
times the virus), ``check-bist-idle``, views timing, the timed gate-level
runs at SS and FF with their fault run, and ``check-scan-exit-fault``.
``check-scan-exit`` kept its listed miss with the pin low. Five failed on
assumptions from the earlier levels:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Run 24
     - Fix, and its result on run 23's layout
   * - ``ir-map-base``, ``ir-hot-spots``
     - "16 shapes of the rebuilt grid are not in the final layout, first
       VDD M8 STRIPE 6000 85040 86495 87040": OpenROAD's grid generator
       ends the north arm's M8 straps 15 nm east of the flow's.
     - The rebuild runs in the flow's own tool. Base grid 1.46% VDD,
       1.57% VSS, no hot spot before or after the fixes.
   * - ``crossbar-report``
     - "no local VDD mesh found over the north arm": the derivative's one
       mesh is VSS, over slice 1.
     - Every local mesh of either rail is taken where the north arm has
       none. 125 crossbar nets, all clear of the VSS mesh, setup
       +184.7 ps, hold +111.7 ps.
   * - ``views-check``
     - 2 router markers, M5 spacing at ``rpt_tdata[1]`` and
       ``rpt_tdata[36]`` by the abstract's edge.
     - The abstract covers M1 to M7, as ECO 2's does. 155 pins, 0 markers.
   * - ``check-reset-sweep``
     - No verdict: the bench names ECO 2's patched cells
       (``meta$_DFF_PN0_``), and synthesis names them ``meta$_DFF_P_`` and
       ``held$_DFF_PP0_``.
     - A file of cell names for each netlist. 50 phases at SS and FF, no
       violation or X, ``link_ready`` low 0.122 and 0.060 ns after the
       fall.
   * - ``check-gls-timed-hold-fault``
     - The fault run passed: the timer bit's loop now has an inverter
       ahead of the AO22.
     - The inverter loses its delay too. The run is refused with one hold
       violation at ``u_regs.timer[0]``.

Release 1.0's crossbar report is line for line as before with the new
script, release 1.0's base grid rebuild lists the same removed shapes in
the flow's tool, and ECO 2's reset sweep and its fault run on release 1.2
give their earlier results with the new names file.

RTL freeze
----------

The first full pass called for no RTL change. The outline went into
``two_slice/config.mk`` as ``DIE_AREA`` and ``CORE_AREA`` (commit
``a37ae9b``), and a clean build in a separate folder gave a final DEF
identical to run 23's (sha256 ``39271162…``). The specification's *RTL
freeze* section holds the frozen figures.

Run 25: sign-off after the freeze
---------------------------------

Run 25 is ``make signoff-2s SIGNOFF_CORES=12`` at commit ``a37ae9b``, with
the pending rows removed and the own-check fixes in. The flow rebuilt the
layout from the frozen settings, again with run 23's final DEF, and the
command gave::

    SIGNOFF PASS hpt_top_2s: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with the lock compared and the ``record`` check matching all 26 of run
24's figures. The bench, gate-level, coverage, mutant, power, IR and goal
figures are run 24's again.

Every own check then passed on the frozen layout, except the scan exit
test's listed miss. ``make signoff-2s`` took 4,387 s and ends in a failure
for that miss alone.

======================================= =================================================
Own check                               Run 25
======================================= =================================================
``check-floorplan``                     passes, 51.5% over the L
``check-reset-x``                       passes on the RTL and the final netlist
``check-scan``, ``check-scan-capture``  8 chains of 773 to 775 flops, 6,192 flops captured
``check-bist``                          clean, and the stuck bit in slice 1 as ``BIST_FAIL``
                                        0x10
``check-vt``                            SLVT 1.92% of 28,184 cells
``ir-map-final``, ``ir-map-base``       0.84% and 1.46% VDD, 1.27% and 1.57% VSS
``ir-hot-spots``                        none over 2.7% on either grid
``check-bist-idle``                     0 BIST clock edges against 2,041 of ``core_clk``
``crossbar-report``                     0 findings, setup +184.7 ps, hold +111.7 ps
``views-check``                         155 pins, 0 router markers
``views-timing-check``                  every pin within 3.1 ps of flat timing
``check-gls-timed`` and its faults      workload, BIST clean and stuck, reset, release and
                                        handshake at SS and FF, 0 violations; both faults
                                        refused
``check-reset-sweep``                   50 phases at SS and FF, no violation or X
``check-scan-exit``                     pin high passes; pin low keeps its listed miss;
                                        the fault runs are refused
======================================= =================================================

Run 26: the first make signoff in chains
----------------------------------------

Run 26 is ``make signoff`` on a clean checkout of ``ae26346`` in a folder
of its own, with the three chains side by side. It took 6,969 s, while
runs 24 and 25 shared the machine. Release 1.0 passed
(``SIGNOFF PASS hpt_top: 28 passed``, every own check passed), and the
derivative failed as run 24 did, on its pending rows and on the five own
checks that the fixes above cleared. The other three levels did not sign
off:

* ECO 1 and ECO 2 stopped in their final step with ``[ERROR ORD-0007]
  .../6_1_fill.odb does not exist``. The chains run under ``make -j3``, and
  the flow's make, given ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
  do-6_report do-gds`` in one call, ran them side by side, so the final
  report read the fill step's database before it was written. The flow's
  make now runs with ``-j1``.
* The grade's ``frozen`` check stopped on "there is no file
  build/eco1/final/hpt_top.def", because its ``[frozen]`` start is ECO 1's
  final DEF and the grade ran in the other chain. ``make signoff`` now
  builds ECO 1's layout before the chains start.
* ``check-release-defs`` then found the ECO 1 and ECO 2 DEFs missing. The
  release 1.0 and grade DEFs were as recorded.

The clone was outside the folder that holds the locked limits, so its
``lock`` checks were not applicable.

Run 27: make signoff after the fixes
------------------------------------

Run 27 is ``make signoff`` on a clean checkout of ``6cb2443`` beside the
locked limits, started while run 25 was ending, with CI and run 28 on the
same machine for part of it.

================================= ==============================================================
Level                             Run 27
================================= ==============================================================
``hpt_top`` (release 1.0)         ``SIGNOFF PASS hpt_top: 29 passed``, every own check passed
``hpt_top_1g`` (release 1.2)      ``SIGNOFF PASS hpt_top_1g: 30 passed``, with the frozen check
                                  on ECO 1's DEF
``hpt_top_2s`` (derivative)       ``SIGNOFF PASS hpt_top_2s: 29 passed``, every own check passed
                                  but the scan exit test's listed miss
``hpt_top_eco1`` (release 1.1)    ``SIGNOFF PASS hpt_top_eco1: 30 passed``, every own check passed
``hpt_top_1g_eco2`` (release 1.3) ``SIGNOFF PASS hpt_top_1g_eco2: 30 passed``, every own check
                                  passed, the reset sweep and its fault run included
release 1.0 to 1.3 final DEFs     ``check-release-defs``: all four as recorded
================================= ==============================================================

The figures of each level match those recorded in ``runs/signoff.csv``,
which each level's ``record`` check compares. The whole run took 11,400 s
(3 hours 10 minutes) on a machine that it shared with runs 25, 28 and 29
and two CI runs. It ends in a failure only for the derivative's listed
scan exit miss.

Run 28: the bench with ``unlink_order``
---------------------------------------

Run 28 is ``signoff run signoff/hpt_top_2s.toml --only
lock,design,bench,gatesim,coverage,mutants -j 8`` at commit ``4a16671``, on
run 25's build, after the bench gained the ``unlink_order`` test for
survivor 19 (see *Testbench at two slices* in the specification). The test
was first run outside the command on the RTL with the mutant planted by
hand in slice 1: it failed there (``report differs from the model (unlink
order in slice 1)``, page ``e72359d`` at count 2 where the model has 1)
and passed on the frozen RTL, for every seed tried. The bench as it stood
already failed the planted mutant too, 9 of 12 runs, with and without the
RTL's assertions, so why the command's mutant check found it alive is not
known.

In run 28 the bench passed all 16 runs and coverage passed, but the
mutant check still counted survivor 19 alive (27 of 30, 18 of 20 in
control logic). Its note places the mutant "in the logic of
g_slice[1].u_slice.engine_entry_wdata": the command's mutant acts on the
write data alone, while the write's address and mask still follow the
swap. The swapped write then clears the neighbour's prev link instead of
setting it, and in the test's case the moved entry was its bucket's head,
whose prev link is empty anyway, so the mutant wrote the right value. The
hand-planted mutant had changed the address and mask as well.

Gate-level runs passed on both netlists (24 of 24), and the figures
matched run 24's. The run took 3,822 s beside run 27.

Run 29: ``unlink_order`` with a previous neighbour
---------------------------------------------------

A fifth page now sits ahead of the moved entry in its bucket (commit
``ee43bd4``). Planted as the command draws it (write data only, slice 1),
the mutant fails the test for seeds 11, 1, 2 and 3 with "slices ran out
of offers", and the seed-11 run passes on the frozen RTL, both run outside
the command. The bench before this change passes the same planted mutant.
Run 29 is the command's ``lock,design,bench`` and ``mutants`` at
``ee43bd4``, in two runs side by side.

The bench passed all 16 runs (1,267 s), but the mutant check still
counted survivor 19 alive, 27 of 30 and 18 of 20 as before. Both forms of
the mutant that we planted in the RTL fail the new test in the simulator,
so the command's mutant must differ from them in a way that we have not
found, and a test that it sees is still to be written.

Not run or not closed
---------------------

* ``check-scan-exit`` with the pin low keeps its listed miss.
* The released bench's reference model picks the way before it frees the
  victim's way. The derivative's patch corrects its copy, and the released
  levels keep theirs.
* Survivor 19 still survives the command's mutant check with
  ``unlink_order`` in the bench, although the test fails both forms of the
  mutant planted by hand in the RTL. Why was not found.
