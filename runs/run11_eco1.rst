Run 11: ECO 1 and Release 1.1
=============================

ECO 1 adds the ``REPORT_LEN`` register (index 0x06, reset value 64), which
limits each report to N = min(``REPORT_LEN``, monitored pages) pages, so
that firmware which moves only a few pages per epoch freezes counting for
less time. It was made after release 1.0 had been signed off, so release
1.0's RTL, bench, constraints and layout scripts stay as they are and
``make final`` still rebuilds the release 1.0 database. The change is
``eco/eco1.patch`` on a copy of the RTL and bench, and ``eco/eco1.tcl`` on
the routed release 1.0 database. The level ``hpt_top_eco1`` signs it off
with the block's own limits, a ``[frozen]`` table and the ECO's goals.

The figures below are from the build of commit ``71aa1a7`` in this working
copy (run 11): ``make eco1`` and ``signoff run signoff/hpt_top_eco1.toml``
(the whole check list, with ``--record``), and the own checks on the ECO's
netlist and layout. Run 12, ``make signoff`` on a clean checkout of the
same commit, and the release run are described at the end. Every figure
that both runs give came out the same, and the ECO's final DEF of run 12
is byte for byte that of run 11.

The change
----------

The patch changes ``hpt_pkg``, ``hpt_regs``, ``hpt_top`` and ``hpt_merge``.
``hpt_regs`` holds the seven-bit register, which saturates at 64 on a
write. The merge loads ``pages_left`` with the register when it takes an
epoch end, and in the first header cycle with the smaller of that and the
slices' entry sum. The header's N field, the last-beat flags and the choice
between walk and clear read ``pages_left`` only, so no sum reaches them.

``eco/cones.py`` compares the synthesized netlists of release 1.0 and of
the patched RTL at every register input, clock-gate enable, macro input and
output, by their function over 8,192 random patterns. It found 53 changed
register inputs (``pages_left``, two state bits, the header's N field and
last flag in the output and skid stages, and the low seven bits of the four
register answers) and the seven new registers. Wherever a net of the
routed database already has the function that a new cone needs, it is
taken instead of a copy (131 nets), and 13 more are taken through a new
inverter. With those inverters the new cones hold 162 cells, and with the
registers 169.

``eco/eco1.tcl`` then works on the routed database:

* it removes the fill, creates the new cells and registers, connects the
  changed register inputs to their new cones, and removes every cell that
  is left without a load (103, two of them repair buffers),
* places each new cell at the mean position of the cells that it connects
  to, and legalizes them with every release 1.0 cell locked,
* joins each new register to the leaf of the core clock tree whose buffer
  is nearest, and puts it into the scan chain just ahead of the nearest
  register of the same tree,
* destroys the wires of the 446 nets whose pins changed and routes them
  again (global route incremental, then detailed route),
* puts the fill back and writes the database, DEF and GDS.

A second round of timing repair, limited to the new cells and nets, runs
only when the flow's own corners show a miss. They did not (setup +86.9 ps
at the slow corner and hold +11.0 ps at the fast one, against the flow's
10 ps hold margin), so it was skipped.

.. image:: ../doc/pictures/hpt_top_eco1.png
   :alt: The 169 cells that ECO 1 added, marked on the routed block

Frozen check and goals
----------------------

=========================== ========= =========
Figure (``frozen`` check)   ECO 1     Goal
=========================== ========= =========
cells added                 169
cells removed               103
cells added plus removed    272       at most 480
cells resized               0
cells moved                 0         0
nets rerouted               585       recorded
=========================== ========= =========

The ``frozen`` check keeps ports, pins, pin order, outline, placement and
clock tree. Its ``except`` list holds the 103 removed cells and the seven
new registers as new sinks of the clock tree, and every name on it matches
a change. The check counts 585 rerouted nets where the script destroyed
446 wires, because it also counts the nets whose wires changed by
rerouting around the new ones.

Timing before and after
-----------------------

The sign-off command's reports, worst path of each group. Release 1.0 is
run 10, whose layout ``make final`` rebuilt here.

===== ====== ===== ========== ========== ========== ==================================================
Mode  Corner Check Group      Release    ECO 1      Worst path after the ECO
                              1.0
===== ====== ===== ========== ========== ========== ==================================================
func  SS     setup core_clk   +97.3 ps   +97.2 ps   ``u_ingress.hold_valid[11]`` to
                                                    ``u_ingress.hold_blocked[1]``
func  SS     setup ing_clk    +392.5 ps  +392.5 ps  ``u_reset.u_ing_reset.held`` to ``link_ready``
shift SS     setup scan_clk   +4,358 ps  +4,357 ps  ``g_slice[0].u_slice.last_mask[54]`` to
                                                    ``scan_out[7]``
func  FF     setup core_clk   +397.5 ps  +364.1 ps  ``rpt_tready`` to ``u_merge.out_data[49]``, through
                                                    the ECO's new cone
func  FF     setup ing_clk    +531.8 ps  +531.8 ps  ``u_reset.u_ing_reset.held`` to ``link_ready``
shift FF     setup scan_clk   +4,535 ps  +4,535 ps  ``g_slice[0].u_slice.last_mask[54]`` to
                                                    ``scan_out[7]``
func  FF     hold  core_clk   +9.7 ps    +9.7 ps    ``u_regs.g_answer[2].stored[28]`` to
                                                    ``u_regs.g_answer[0].stored[28]``
func  FF     hold  ing_clk    +10.6 ps   +10.6 ps   ``u_ingress.u_fifo.g_word[10].word[20]`` to
                                                    ``u_ingress.u_fifo.g_word[2].word[62]``
func  SS     hold  core_clk   +35.6 ps   +36.1 ps   ``g_slice[2].u_slice.bist_fail[1]`` to
                                                    ``u_mbist.element[2]``
func  SS     hold  ing_clk    +33.5 ps   +33.5 ps   ``link_data[10]`` to ``u_ingress.capture_data[10]``
shift FF     hold  scan_clk   +9.7 ps    +9.7 ps    as func FF ``core_clk``
shift SS     hold  scan_clk   +33.4 ps   +34.0 ps   ``u_ingress.u_fifo.read_gray[1]`` to
                                                    ``g_cross[1].u_read_to_write.meta``
===== ====== ===== ========== ========== ========== ==================================================

Only one worst path touches the ECO's cells: at FF, the stream's ready
now reaches the header's N field in the output stage through the new cone,
with 364 ps to spare. A timing query on this build (SS parasitics of the
sign-off run and the functional constraints, but without the sign-off
command's derates, so an estimate) puts the worst setup slack at the 103
changed and new registers at +118 ps, on ``u_merge.pages_left[3]``, from
the slices' entry counts through the sum and the length compare of the
first header cycle. The seven new registers load two leaves of the core
clock tree, which moved the port registers' skew at SS from 19.4 to
18.8 ps.

The release 1.0 column is run 10's, and run 12 (below) rebuilt release
1.0 and timed it again with the same figures. The FIFO's maximum-delay
group has +541 ps at SS before and after.

Power, IR and layout
--------------------

=========================================== ============== ==============
Figure                                      Release 1.0    ECO 1
=========================================== ============== ==============
placed cells                                48,225         48,291
SLVT share (``make check-vt``)              2.15%          2.14%
power, sign-off command (TT, workload)      98.2 mW        98.19 mW
IR drop VDD, sign-off command (limit 2.28%) 1.70%          1.70%
IR drop VSS, sign-off command               1.44%          1.44%
IR drop VDD, project map at 1.25 x virus    1.04%          1.04%
IR drop VSS, project map at 1.25 x virus    1.13%          1.13%
router violations, DRC                      0, 0           0, 0
=========================================== ============== ==============

Own checks on the ECO's netlist and layout
------------------------------------------

Each ran with the ``ECO1_LEVEL`` variables, on the netlist written from
``build/eco1/final.odb``, the ECO's DEF and the patched RTL and bench.

============================ ===========================================================
Check                        Result
============================ ===========================================================
``check-scan``               8 chains of 775 to 1,321 flops shifted 2,962 cycles, every
                             scan flop on a chain (chain 5: 1,321, chain 6: 1,318)
``check-scan-capture``       9,994 flops unloaded as the synthesized netlist captured
                             them, 8 patterns
``check-reset-x``            no X on the outputs after reset, RTL and netlist
``check-bist``               clean, and the stuck bit reported in ``BIST_FAIL`` bit 7
``check-gls-timed``          workload, BIST and stuck BIST with SS delays, 48,302 cells
                             annotated, no timing violation
``check-vt``                 SLVT 2.14% of 48,291 cells
``check-floorplan``          every floorplan and scan check passed
``ir-map-final``,            1.037% VDD and 1.127% VSS at 1.25 x virus (limit 3%), no hot
``ir-hot-spots``             spot over 2.7%
``ir-map-base``              2.10% VDD and 1.64% VSS on the base grid alone
``check-bist-idle``          no edge on the BIST clock's tree in the workload window
``crossbar-report``          every figure read, no finding
``views-check``              155 pins, none unrouted
``views-timing-check``       every pin within 3.3 ps of flat timing, 4 modes and corners
============================ ===========================================================

Freeze
------

The bench's ``workload_64`` and ``workload_16`` runs (seed 10) set
``REPORT_LEN`` before the traffic, run the workload at the full link rate,
and check every freeze against the specification's formula, freeze = D +
8 + 2N cycles with a drain D of 14 or 15 cycles, to within 3 cycles. The
bench cannot see D at the ports, so it measures each freeze on the link,
from the first dropped record to the first counted one.

=========== ============== ============== ==================
REPORT_LEN  Expected       Measured       Freeze drops
                                          per epoch
=========== ============== ============== ==================
64          150 to 151     149            130
16          54 to 55       53             45
=========== ============== ============== ==================

The 96 cycles saved per epoch agree with the formula. The measured freezes
sit one or two cycles under it at both lengths, within the tolerance. We
cannot tell from the ports whether the drain was 13 cycles in these runs
or whether the link-side measurement is short by one cycle.

Control survivors of run 10
---------------------------

Run 10's control draw left four survivors, which were not studied then.
ECO 1 changes the report walk, so each was studied on the patched RTL. Each
mutant was restricted to its own slice and simulated over all twelve bench
runs, in four states and in two.

``walk_use_spare`` of slice 2 stuck at 0 (mutant 104)
  As a whole net it breaks every report of slice 2, and every run catches
  it, so the form drawn in run 10 must act on part of its fan-out. We did
  not establish which. The closest form acts on the prefetch of the next
  bucket only: the report is right, but the walk stalls a cycle at each
  bucket change, so a test must check the pace of a report, one beat a
  cycle. ``walk_pace`` and ``new_head`` catch that form (on it, a staircase
  of 18 pages in slice 2 took 46 cycles), and the sign-off command now
  counts mutant 104 caught.

``!slot_valid[1]`` stuck at 1 in the offer slots of slice 1 (mutant 106)
  It would send an arriving offer to slot 0 when both slots are full and
  one is taken, so two pages would swap counts. That state cannot occur:
  the walk starts an entry read only while fewer than two offers are held
  or on their way, so an arriving offer always finds slot 1 empty. A
  k-induction proof of ``hpt_slice`` (depth 4, any macro read data, any
  ``offer_take``, with a walk started only while idle) shows it, and a
  probe counted 4,733 cycles with an offer taken as another arrived, none
  with slot 1 full. The mutant is equivalent, and no test at the ports can
  see it.

``!move_min`` stuck at 1 in ``unlink_first_read`` of slice 0 (mutant 107)
  The term acts only together with a valid previous entry of the moved
  entry. When ``move_min`` is 1 the moved entry is the minimum, which is
  always the first entry of the head bucket and has no previous entry.
  Probes over all runs found 9,805 such cycles and none with a previous
  entry. The mutant is equivalent.

The join condition of slice 1 stuck at 1 in ``first_valid`` (mutant 108)
  It adds a bucket write with an empty mask at ``link_owner``. When a new
  page opens a new head bucket, ``link_owner`` comes from a macro read that
  was not enabled, and if an update four cycles behind reads a bucket in
  that cycle, the old head's link to the new bucket is lost, so pages of
  count 1 go missing from the report. ``new_head`` catches it in four
  states, and in two states only where the unread value comes out as 0
  (the old head is bucket 0). With unknown values filled at random the
  mutant passes every run, which is why the sign-off command still counts
  it a survivor. No test at the ports can choose the value of a read that
  was not enabled.

No further test was written: 104 is caught, 106 and 107 are equivalent,
and 108 depends on a value that the ports cannot set. The sign-off
command's mutants for the ECO level, drawn at the same places, list 106,
107 and 108 as the control survivors.

Two weaknesses came out of the study. The RTL's assertions fire before
reset when the simulator starts flops at random values (``no_answer_overflow``
at time 0), so the RTL runs rely on flops that start at 0. Four of the
two-state kills of 108 end in an RTL assertion before the bench prints a
result line.

Mutants and coverage
--------------------

The sign-off command drew the same places as for release 1.0, in the
patched RTL. It caught 26 of 30 over all modules (bar 26) and 17 of 20 in
control logic (bar 14), one more than release 1.0: mutant 104 (the walk's
spare-entry select stuck) now fails ``walk_pace``. The four survivors over
all modules are release 1.0's, for the reasons in its README. Coverage of
the patched RTL is 99.4% of lines (1,033 of 1,039) and 98.7% of branches
(439 of 445).

The ECO level's mutants and coverage run in ``make signoff``. CI runs only
the ECO level's ``lock``, ``design`` and ``bench`` checks, beside release
1.0's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``.

Run 12: clean checkout and release run
--------------------------------------

Run 12 is ``make signoff`` on a clean checkout of commit ``71aa1a7`` with
an empty build folder. It rebuilt release 1.0 to GDS, signed it off and ran
every own check on it, then built ECO 1 from that database and did the same
at ``hpt_top_eco1``. It took 93 minutes, with the sign-off runs at ``-j
12``::

  == hpt_top (release 1.0)
  SIGNOFF PASS hpt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed
  == hpt_top_eco1 (release 1.1)
  SIGNOFF PASS hpt_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed
  signoff: both levels passed

Release 1.0's final DEF is byte for byte that of the working copy's build,
and its slack table is run 10's. The ``record`` check of ``hpt_top_eco1``
compared 27 figures with run 11's and passed. The clean checkout lay
outside the project's own folder, so the lock check had no locked limits to
compare there. The release run, ``signoff run signoff/hpt_top_eco1.toml
--release``, was made from a checkout of the same commit beside the locked
limits, on run 12's build, partly beside the own checks of ``make
signoff``::

  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       27 of 27 items passed
  SIGNOFF PASS hpt_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 70 minutes at ``-j 6`` and its report marks it as a release run.
Release 1.1 is signed off.

What failed on the way
----------------------

* The first ECO script read its edit list with Tcl's JSON package, which
  the router's Tcl does not have. The compare now writes the list as a Tcl
  dictionary too.
* The first removal of dead cells kept nets as objects and stopped on one
  that a removed cell had already taken. It keeps names now.
* The ``structure`` check found two nets with two drivers: a full adder
  that fed two new nets had been copied once for each. It is copied once.
* The ``equiv`` check then found 44 registers whose next state differed
  from the patched RTL's synthesis (``pages_left``, two state bits, the
  register answers and ``REPORT_LEN``). The compare had reused routed nets
  by the name of the cell that drove them in synthesis. Timing repair had
  put inverters in front of some of those cells, so the same pin carried
  the complement. The compare now reuses a routed net by the routed
  netlist's own function, after checking that every routed register
  matches its synthesized one (all 9,996 match as stored). A random
  compare of every register input then agreed, and ``equiv`` and ``rtl``
  passed.
* The freeze runs were first added to the capacity run, whose faster link
  clock the bench selects by the run's name, so the capacity figure fell
  from 1,000 to 889 records per kilocycle. They moved to the seed 10 run.
* The repair round, had it run, would have left every net marked
  ``dont_touch``, so that the power connection of the new fill was
  skipped. It clears the marks before fill now, and it did not run in
  this build.

Not run
-------

* The ECO script's repair round, since the flow's corners showed no miss.
* The crossbar report's global-route session on the ECO's own global
  route, which covers only the rerouted nets. It reads release 1.0's, and
  its routed session reads the ECO's layout (setup +273.9 ps and hold
  +78.3 ps into the slices, against +274.5 ps and +78.4 ps in run 10).
* The sign-off command's DRC ran its deck on 58 of the die's 288 windows,
  as for release 1.0.
* Timed gate-level runs cover the slow corner only, and the workload and
  BIST tests only.
* The drain D of the freeze formula is not visible at the ports, so the
  bench checks the freeze only to within three cycles.
