Suilven-HPT specification
=========================

Suilven-HPT is the hot-page tracker of a CXL memory expander controller. It
watches the memory requests that the controller's scheduler sends it on a
64-bit link and, at the end of each epoch, reports the hottest 4 KB pages
(64 at most, fewer if firmware asks) with their counts, so that firmware
can move them between the DRAM tier and the media tier. It is one flat block, ``hpt_top``, on ASAP7, with a 900 MHz
core clock, about 50,000 cells and twelve 128x64 register-file macros. What
is seen at its ports and registers is given in the *Suilven-HPT interface*
document. This page is the plan behind it: the units, the pipeline, the
clocks, the floorplan and the power grid, with the sizes and margins that
they rest on.

Data flow
---------

A beat enters on the link in the ``ing_clk`` domain (800 MHz) and crosses
into the core domain (900 MHz) through a 16-entry asynchronous FIFO. The
ingress pops one beat in every core cycle, decodes it, and sends an access
record through a crossbar to the slice given by its page number modulo
``SLICES``. Each slice counts its pages with Space-Saving in three macros.
At the end of an epoch the merge walks the slices from their largest
counts and sends the report on the stream port, then the slices are
cleared.

============ =================== ============================================================ ======
Unit         Module              Contents                                                     Cells
============ =================== ============================================================ ======
ingress      ``hpt_ingress``     link capture, FIFO, decode, hold buffer, in-flight tables,   7,000
                                 hash, crossbar
slice (x4)   ``hpt_slice``       input queue, update engine, three macros, report walk,       9,500
                                 BIST collars                                                 each
merge        ``hpt_merge``       epoch sequence, four-way compare, stream output              1,500
registers    ``hpt_regs``        control, epoch timer, answer queue, statistics               2,500
memory BIST  ``hpt_mbist``       March C- sequencer for all twelve macros                     800
resets       ``hpt_reset_ctrl``  reset sequence of the two domains and the FIFO's sides         20
============ =================== ============================================================ ======

The cell figures are the plan's estimates. The measured counts of each
synthesis are in ``runs/``. Every macro sits behind ``hpt_sram_128x64``,
every clock gate behind ``hpt_clock_gate`` and every synchronizer behind
``hpt_sync`` or ``hpt_reset_sync``.

The slice count is the parameter ``SLICES`` (2 to 4). It was chosen after
the first synthesis as the value that brings the cell count nearest 50,000.
Throughput scales as ``SLICES``/4 records per core cycle.

Ingress
-------

Link beats are captured in flops at the pins and written into the FIFO in
``ing_clk``. The pointers cross in Gray code through two-flop
synchronizers, and the core side reads the word behind its synchronized
copy of the write pointer. ``link_ready`` is registered and falls when 15
entries are used, so the beat in flight when it falls still fits. The core
side pops in every cycle. A register read at the head waits only when the
answer queue is full.

A record is decoded and hashed in the pop stage. It is then matched
against its slice's in-flight table (at most eight pages issued to the
slice and not yet retired) and against the 16-entry hold buffer. A match
sends it to the hold buffer, and otherwise it goes to the crossbar
register of its slice. A held record is replayed through a second crossbar
input once its page has retired and no older held record has the same
page. So a slice queue can take a new record and a replay in one cycle,
and replays never cost the FIFO a pop.

Slice
-----

Each slice monitors up to 128 pages in three macros.

============== ============= ============================================================
Macro          Address       Word
============== ============= ============================================================
tag store      set (7 bits)  two ways of {tag 21, entry 7}
entry table    entry         prev 7, next 7, bucket 7, error 32, slot 8, and link flags
bucket table   bucket        count 32, head 7, prev 7, next 7, and link flags
============== ============= ============================================================

Buckets form a list in increasing count order, and each bucket holds the
list of entries with its count. The head bucket is therefore the minimum.
The tag valid bits, the head and tail bucket pointers, the entry
allocation count and the bucket free map are flops, so an epoch clear takes
one cycle and no macro needs initializing.

An update starts every fourth core cycle. Its cycles from the FIFO pop are
planned as follows, which is 12 cycles for a record that meets no
contention. The ingress and the slice assert their parts of this bound.

======== ===================================================================
Cycles   Step
======== ===================================================================
1        pop, decode and hash
1        crossbar register
1        slice queue
2        tag set read, overlaid with the previous update's pending tag write
3        entry and bucket reads (worst case: entry A, then entry B with
         bucket A, then bucket B)
4        relink loop: read the next bucket, compare its count with count+1,
         select pointers, write
======== ===================================================================

The relink loop runs back to back between updates, so the next update's
reads overlap the last one's writes. Neighbor pointers are written with
the macro's bit mask and without a read. A read that meets a write to the
same address returns X in the macro, so the engine never issues one. It
orders its write slots against the next update's read addresses, which are
known a cycle ahead, keeps each pending write with its mask, and merges the
pending fields over every word that it reads.

The engine reads a word only when the update needs it. A miss that takes
a never-used entry (while fewer than 128 are allocated) has no bucket yet.
Its count starts from 0, so the engine reads neither its entry word nor a
bucket for it, and the relink loop starts at the head bucket, whose
pointer is a flop. The enables that skip those reads only save power, and a
test at the ports cannot tell them from extra reads.

Report
------

At an epoch end the ingress drops new records, the accepted ones finish,
and each slice walks its buckets from the tail and the entries of each
bucket from its head. It offers one page at a time in non-increasing count
order. The merge takes the largest offer (the lower slice on a tie) until
N pages are sent, where N = min(``REPORT_LEN``, monitored pages) and
``REPORT_LEN`` (added by ECO 1) is at most 64. Each page takes two stream beats,
and each slice prefetches its next offer within two cycles, so a full
report leaves at one beat per cycle. The stream's output stage is a
two-entry skid buffer. The live ``rpt_tready`` only loads the output flops
at the pins, which must know at each edge whether their beat was taken,
and the logic behind them sees a registered copy, so the consumer's late
ready never reaches the merge.

The report length is taken into ``pages_left`` in the cycle in which the
merge takes the epoch end, so a register write during the drain or the
report changes only the next report. In the first header cycle, in which
no header can go out because the slices have not offered yet, the merge
loads ``pages_left`` with the smaller of that length and the sum of the
slices' entry counts. The header's N, its last-beat flag and the choice
between the walk and the clear then read a register, and the sum's adder
feeds only that load. Release 1.0 fed the header and the walk from the sum
directly.

The block is frozen from the cycle after the epoch end is taken until the
cycle that clears the slices. With a consumer that takes every beat at
once,

    freeze = D + 8 + 2N core cycles,

where D is the drain (1 cycle when the block is idle, 14 or 15 at the full
link rate with pages spread evenly). The 8 cycles are 7 in the header
state, of which 6 wait for the slices' first offers, and the clear. When
every slice is empty there are no offers to wait for: an empty slice ends
its walk at once, so the header goes out 2 cycles after the drain and the
clear follows, and freeze = D + 3. This holds at both slice counts. Each
page takes two beats. At the full link rate N = 64 gives about 150 cycles,
and N = 16 about 54. Since the link brings 0.889 records a cycle, each
page left out of the report saves about 1.8 freeze drops.

Clocks and resets
-----------------

============= ===================== ========= ============ =========== ========
Clock         Port                  Period    Setup unc.   Hold unc.   Mode
============= ===================== ========= ============ =========== ========
``core_clk``  ``core_clk``          1.111 ns  33.3 ps      8 ps        func
``ing_clk``   ``ing_clk``           1.250 ns  37.5 ps      8 ps        func
``scan_clk``  both clock pins       10 ns     300 ps       8 ps        shift
============= ===================== ========= ============ =========== ========

The functional clocks are asynchronous. The only crossings are the FIFO's
Gray pointers, its read word (stable for two core cycles before the
synchronized pointer lets it be read), and the reset sequence of
``hpt_reset_ctrl``. Each crossing is bounded in the constraints by a
maximum delay of one destination period.

The logic flops use synchronous resets, because the kit's scan flops have
no asynchronous reset. A reset that reaches such flops through their data
pins must change only at their clock's edge. Otherwise some bits of a
pointer clear and others advance at the edge where it arrives, and the far
domain sees a word that was never written. ``hpt_reset_ctrl`` therefore
sequences the resets as follows.

* ``ing_rst_n`` is asserted asynchronously through ``hpt_reset_sync`` and
  forces ``link_ready`` low at once. It resets the link capture and the
  ready flop, which are single flops, but not the FIFO's write pointer.
* ``core_rst_n`` is synchronized into ``ing_clk``. The ready flop falls at
  the next edge, and a flag set at that same edge crosses back into
  ``core_clk``. Only then does the core's reset assert, synchronously, so
  no beat is taken while the core is in reset.
* The FIFO's read side is reset in ``core_clk`` while the core is in reset
  or while ``ing_rst_n``, synchronized into ``core_clk``, is low. The read
  side reports itself empty in reset, so pops stop at that edge.
* That read-side reset crosses into ``ing_clk`` and clears the write
  pointer there. The pointer is cleared only after the pops have stopped,
  and stays clear until the read side has left its reset, so the read side
  restarts on an empty FIFO.
* ``link_ready`` rises only when the core reset request has ended and the
  write pointer is out of its clear.

Every clock gate opens while its domain is in reset, so that gated flops
see their reset. The minimum reset length of 20 ns follows from the slowest
order of these steps. From ``core_rst_n`` falling, the link closes within
four ``ing_clk`` edges (5.0 ns), the flag crosses and the core reset
asserts within four ``core_clk`` edges (4.4 ns), and the write pointer
clears within four more ``ing_clk`` edges (5.0 ns), 14.4 ns in all. The
read side leaves its reset at least two ``core_clk`` edges (2.2 ns) after
``core_rst_n`` rises, so any pulse over 12.2 ns keeps the order, and 20 ns
leaves margin for two gated cycles and for the synchronizers' extra edge.

Modes and scan
--------------

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and the tester drives
one 100 MHz clock into both clock pins. The link domain's reset
synchronizer passes its pin through, the core reset and the FIFO resets
come from flops on the chains, the clock gates are open through their test enable, and the
macro enables are held off. Full scan uses eight chains, stitched by
placement. Chain 0 holds every ``ing_clk`` flop and chains 1 to 7 share the
``core_clk`` flops, so no chain crosses the trees. The kit's scan flop
keeps its data checks in shift, so the FIFO pointers and read word become
same-clock paths between the two trees there. The flow repairs their hold
rather than excepting them.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% derates on cells and wires,
and hold also at FF. The macros have only a typical view, so they carry a
10% derate, and every figure that rests on them is an estimate.

A core cycle of 1,111 ps leaves 1,078 ps after setup uncertainty. The
macro's read data arrives about 240 ps after the clock at the derated
typical view, and its inputs need 50 ps of setup, so a path from a macro
read to a flop has about 790 ps of logic, and a path from a flop to a
macro input about 1,000 ps. The engine keeps 32-bit compares and the
forwarding merge in separate stages for that reason.

=========== ========== ========== ====================================================
Ports       Delay      Clock      Margin left inside the block
=========== ========== ========== ====================================================
``link_*``  560 ps     ing_clk    1,250 - 560 - 37.5 = 652 ps to the capture flop
``rpt_*``   445 ps     core_clk   1,111 - 445 - 33.3 = 633 ps from the output flop
``scan_*``  5,000 ps   scan_clk   half the shift period each way
=========== ========== ========== ====================================================

Budgets count from the mean clock arrival at the port registers. Every
link and report port has a flop next to its pin. Flops and clock buffers
are RVT. LVT and SLVT cells go only where paths need them, and SLVT is held
to 32% of cells.

Floorplan
---------

The outline is an L: a 2:1 rectangle of width W and height H = W/2 less its
northeast quarter, which stays empty on every layer for the controller's
request scheduler. The first estimate was 7,200 um2 of cells (10,000 scan
flops at 0.36 um2 and 40,000 other cells at 0.09 um2) and 3,371 um2 of
macros (12 x 8.36 um x 33.6 um). At 52% utilization that needs 20,330 um2,
and the L's area is 3W²/8, so W = 233 um, H = 116 um, and each arm is 58 um
tall. The outline is fixed at RTL freeze from the synthesized scan
netlist, and the value used is printed by the floorplan script.

.. code-block:: text

     H +---------+-----+------------------+
       | ingress |regs |     slice 0      |     notch: no cells, wires or grid
       | (link   |BIST |  macros at north |
   H/2 +---------+-----+------------------+-----------------------------------+
       |     slice 1        |merge|      slice 2        |      slice 3       |
       |  macros at south   |pins |   macros at south   |  macros at south   |
     0 +--------------------+-----+---------------------+--------------------+
       0                  0.3W  0.4W                  0.7W                   W

The north arm holds the ingress at the west edge under the link pins, the
registers and BIST controller, and slice 0. The south arm holds slices 1
to 3 and the merge, which sits by the report and test pins on the south
edge (0.3 W to 0.4 W). A slice region is about 4,100 um2 and 58 um tall,
so its three macros stand in a row at the die edge: a facing pair (MY and
R0) around one pin channel, and the third macro facing its own channel
toward the engine. Only R0 and MY are used, because the macros' pins are
on their left edge in M4. The engines sit between their macros and the
crossbar band, which runs east from the ingress along the top of the south
arm, just below the inside corner. No macro is placed in that band or in
front of a pin span. ``core_clk`` enters in the south pin span, near the
L's centroid.

Power
-----

The supply is 0.7 V. The base grid is uniform over the L and absent over
the notch: M1 and M2 rails, M5 and M6 straps, narrow M7 straps every
10 um, and M8 and M9 straps 2 um wide every 6 um in pairs, which is as
dense as the kit's width and spacing rules allow on those layers. Each
macro gets M5 straps over its M4 pins and two M7 straps of each rail.
Signals route from M2 to M7, and M8 and M9 carry only power. Register
files more than 35 um from every pad of a rail, centre to centre, get a
local M6 and M7 mesh of that rail over the file and the way to its nearest
pad, cut at the notch. The sign-off command counts each register file at
about 7 mW, so these files set its worst drop, and the meshes are there
for that check even where the project's map at 2.0 mW a file shows no hot
spot. Where the meshes of the two rails overlap, they share the strap
slots, VDD on the even ones and VSS on the odd ones, and an area with no
room for an M7 strap gets no mesh, since its M6 straps would float. Each
macro clock tap gets short M5 straps. These local straps are the hot-spot
fixes, and the base grid stays uniform.

The package lands one array of bumps at a 50 um pitch, whatever their nets,
so a VDD pad and a VSS pad are never closer than 50 um. Pads are 16 um
squares, and a site is used only where the whole pad lies over the L. On
release 1.0's outline the south arm holds five columns and the north arm,
which is 115.56 um wide, two, so the array has seven pads. Its first site
is centred at (23, 47) um. The south row then lies across the top of the
south arm, the north row at y = 97 um beside slice 0's register files, and
the columns near the middle of each slice's row of macros. The rails
alternate along both rows:

====== ===== ===================================== =======================
Rail   Pads  South arm (y = 47 um)                 North arm (y = 97 um)
====== ===== ===================================== =======================
VSS    4     3 (x = 23, 123, 223 um)               1 (x = 73 um)
VDD    3     2 (x = 73, 173 um)                    1 (x = 23 um)
====== ===== ===================================== =======================

With seven pads one rail has only three, and a register file's row lies
50 um or more from the nearest pad of one of its rails. Of the arrays that
we compared on the placed layout, this one gave the lowest worst drop
(run 30). The floorplan script fails when either rail has no pad over an
arm. Two pads of each rail over each arm, the rule of releases 1.0 to 1.3,
cannot be met by one 50 um array on this outline.

The statement of work's power virus has every slice at full rate and the
stream busy, which the block cannot reach from its ports, because the
link feeds at most 8/9 of the slices' rate and a report freezes the slices.
The testbench's workload run gives the highest operating power instead:
full link rate, all-miss traffic to distinct pages spread evenly, and an
epoch every 2,000 core cycles. The power script composes the virus from
its per-instance power (the slices' and crossbar's dynamic power scaled by
9/8, plus the merge and stream power of a report window), and each macro
counts 2.0 mW. With r the ratio of the window's power to the virus power,
the IR limit at the window's power is 3 / 1.25 x r %, because static drop
is linear in current and the statement of work allows 3% at 1.25 times the
virus. Run 07 measured r = 0.952, so the limit at the window's power is
2.28%. A hot spot is a 10 um tile whose drop at 1.25 times the composed
virus exceeds 2.7% on either rail. Each is cleared by local straps and
vias or by spreading clock buffers, with the base grid left uniform.

Two IR figures are quoted, and they count the register files differently:

================================== ============================== ==============
Figure                             Register file power            Limit
================================== ============================== ==============
sign-off command, window's power   Liberty power (about 4.9 mW at 2.28%
                                   900 MHz) plus 2.0 mW, so about
                                   6.9 mW each
project's IR map, 1.25 x virus     2.0 mW each, as the statement  3%, hot spot
                                   of work counts them            over 2.7%
================================== ============================== ==============

The sign-off command adds the specification's 2.0 mW to the register
file's own Liberty power, whose internal power is a placeholder of the
kit's. Its drop is therefore pessimistic on the macros, which draw about
84 of its 98 mW. The project's map (``make ir-map``) counts each macro at
the specification's 2.0 mW and scales the composed virus by 1.25, so it is
the figure that the statement of work defines. Both must pass.

The BIST clock is stopped while the BIST is idle. Its clock gate opens on
a start, while a run is active, in the cycle of the done flag and during
reset, and at no other time, because the sequencer's flops hold their
values between runs and an open gate would cost clock power under the
virus.

Changes after release 1.0
-------------------------

Release 1.1 is release 1.0 with ECO 1, which added ``REPORT_LEN`` (index
0x06, reset value 64) and the report length above. Release 1.0's RTL,
bench, constraints and layout scripts are frozen, so the change is a patch
(``eco/eco1.patch``) that make applies to a copy of the RTL and bench, and
a script on the routed release 1.0 database. The script finds the
registers whose input function changed by comparing the two synthesized
netlists, copies their new cones into the layout, removes the cells that
the old cones leave unused, places the new cells between locked ones,
hangs the new flops on the nearest leaf of their clock tree and stitches
them into the nearest scan chain, and routes only the touched nets. The
new flops are the seven bits of ``REPORT_LEN`` in ``hpt_regs``. The
merge's changed cones are ``pages_left``, the state, the header's N field
and the last-beat flags, and the register answers' low seven bits change
in ``hpt_regs``. In run 11 the script added 169 cells, removed 103 and
moved none.

The 1 GHz grade
---------------

The controller's next part runs its core domain at 1 GHz. Release 1.2 is
release 1.1's function (release 1.0's RTL with ``eco/eco1.patch``) built
again from synthesis to GDS with ``core_clk`` at 1.0 ns, as a level of its
own, ``hpt_top_1g``. It keeps release 1.1's outline, pins, pin order and
bumps, so it drops into the same place in the controller. Releases 1.0 and
1.1 stay as they are: the grade has its own constraints, flow settings,
design file and sign-off configuration, and its own build folder
(``build/1g``). A shared script that takes a new variable keeps its old
behaviour by default, and up to commit ``0fc68f7`` ``make signoff``
compared the rebuilt release 1.0 and 1.1 final DEFs with their recorded
checksums.

============= ========= ============ =========== ========
Clock         Period    Setup unc.   Hold unc.   Mode
============= ========= ============ =========== ========
``core_clk``  1.000 ns  30 ps        8 ps        func
``ing_clk``   1.250 ns  37.5 ps      8 ps        func
``scan_clk``  10 ns     300 ps       8 ps        shift
============= ========= ============ =========== ========

Rates and resets
~~~~~~~~~~~~~~~~

The link still brings at most one record per ``ing_clk`` cycle, which is
0.8 records per core cycle, so the workload run counts up to 800 records a
kilocycle and the bar is 792. The slices still take one record per core
cycle (capacity 1,000, bar 990), measured with ``ing_clk`` at 0.9 ns. The
FIFO pops faster than before against the same fill rate, so its depth and
``link_ready`` threshold stand. The 20 ns minimum reset length is 20 core
cycles and 16 link cycles. The slowest reset order of the reset sequence
above takes 5.0 + 4.0 + 5.0 = 14.0 ns at the new ratio, and the read side
leaves its reset at least 2.0 ns after ``core_rst_n`` rises, so 20 ns keeps
its margin. The synchronizers stay two flops. A first stage in the core
domain now has 970 ps, less its own delay, to resolve instead of
1,078 ps. The kit gives no metastability data, so no MTBF was computed for
either period.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

=========== ========== ========== ====================================================
Ports       Delay      Clock      Margin left inside the block
=========== ========== ========== ====================================================
``link_*``  560 ps     ing_clk    1,250 - 560 - 37.5 = 652 ps, unchanged
``rpt_*``   445 ps     core_clk   1,000 - 445 - 30 = 525 ps from the output flop
``scan_*``  5,000 ps   scan_clk   half the shift period each way
=========== ========== ========== ====================================================

The report data and ``rpt_tlast`` leave flops beside their pins, whose
clock-to-output and output buffer take about 120 ps at SS, so 525 ps is
ample. ``rpt_tvalid`` is ``out_valid`` gated by the stream's open flag,
about 320 ps at SS. ``rpt_tready`` is the tight one. With the stream's open
flag it forms the load enable of the whole output stage and skid buffer,
125 flops, so its budget is 1,000 - 445 - 30 - 25 (setup) = 500 ps from
the pin to those flops' D pins. In release 1.1 that path takes about
480 ps, so it keeps about 20 ps at 1.0 ns, and the grade's placement must
show it closed with the enable's buffer tree balanced.

Inside the core domain, a cycle leaves 970 ps after uncertainty. The
register files' clock taps lead the engine flops by about 110 ps at SS,
which gives their read paths that much and takes it from the paths into
them. A path from a macro read to a flop then has about 1,000 - 30 + 110 -
240 - 25 = 815 ps of logic, and a path from a flop to a macro input
(write mask, address, data, read enable) about 1,000 - 30 - 110 - 50 - 115
(clock to output) = 695 ps. The crossings keep a maximum delay of one
core period, now 1,000 ps, in both directions. Hold is set by the clock
tree and the cells, not by the period, so the FF hold figures carry over,
and the flow keeps its 10 ps hold margin.

Where the setup margin comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's worst setup path has +97.2 ps at 1.111 ns. With 111 ps less
period and 3.3 ps less uncertainty it would miss by about 10 ps at 1.0 ns.
In release 1.1's sign-off timing only that endpoint would miss, but 60
more would have under 30 ps and about 1,060 under 100 ps. Of those 60,
28 are register-file inputs (the entry table's write mask from
``link_select`` is the worst, +18 ps at 1.0 ns), 8 are the output stage
behind ``rpt_tready`` (+21 ps), and the rest are the hold buffer's blocked
flags and slots in the ingress, the merge's page count and slice engine
registers. The logic paths are 15 to 20 cells, almost all RVT and LVT.
The margin is planned from the following, in this order:

1. Synthesis at 1.0 ns, so the logic is mapped for the new period rather
   than resized from a 1.111 ns netlist. The synthesis script and its cell
   list are unchanged.
2. Repair at placement, after the tree and after global route against the
   1.0 ns constraints, with SLVT free for the flow to use. Release 1.1 uses
   2.15% SLVT against a limit of 32%, and the project's own VT check
   measures the share on the final layout. A swap to SLVT takes 10 to 15 ps
   off a 20-cell path.
3. The routed-database timing ECO, which already runs in the flow.

If the paths into the register files still miss after the tree, the
taps can give back part of their lead. Release 1.1's worst FF hold at a
register-file input is +40.8 ps with a 55 ps lead at FF, so about 30 ps of
FF lead (about 60 ps at SS) can go with 10 ps of hold left. If the output
stage behind ``rpt_tready`` misses, its RTL can take the ready into a
pointer flop alone. Either RTL change for speed is a patch of its own
applied after ``eco/eco1.patch``, with the reason from a placed or routed
timing report.

Floorplan, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, core area, pins, pin order and bump pattern are release
1.1's, and the grade's sign-off configuration checks them against release
1.1's final DEF. The release's pin placer picks each pin's slot from the
netlist, so the grade's footprint then moves every signal pin to its
release 1.1 shape, from a table generated from that DEF. The floorplan
scripts are shared, so the macros, base grid and local straps come out as
in release 1.1 unless a report gives a reason to move them. The grade's synthesized netlist is expected to be
somewhat larger, which the 60% placement density and the 52% starting
utilization absorb. The clock tree is built by the same scripts: the
register files still take an earlier tap than the engine flops (about
110 ps at SS), which gives their read paths as much time.

IR drop at 1 GHz
~~~~~~~~~~~~~~~~

Each register file counts 2.22 mW (2.0 mW at 900 MHz, scaled with the
clock). The workload run at 1.0 ns gives the window's power, and the power
script composes the virus from it with the slices' and crossbar's dynamic
power scaled by 10/8, because the 800 MHz link feeds 0.8 of their rate at
1 GHz, plus the merge and stream power of a report window. The ingress's
core side (pop, decode, hash, in-flight tables and hold buffer) must also
run at the slices' full rate in the virus, so the grade scales the whole
ingress's dynamic power by 10/8 as well. That overstates the virus by the
FIFO's write side, about 0.15 mW, which errs toward a tighter limit. From
run 07's table scaled to 1 GHz, r is about 0.912 with the ingress scaled
and 0.919 without. The locked limit of 2.2% takes r = 0.9167 (3 / 1.25 x
0.9167), so the measured r is expected to set the grade's limit to 2.4 r,
about 2.19%, in its configuration.

The composed virus rises about 15% over release 1.1 (46.0 mW against
40.1 mW, most of it the register files), so the project's map at 1.25
times the virus is expected near 1.2% on VDD and 1.3% on VSS, and the
sign-off command's check near 1.9%, all within their limits without new
straps. A tile over 2.7% is a hot spot, cleared as in release 1.0. The
block's own drop is larger than release 1.1's, so the top level's share
of the 3% is smaller at 1 GHz. The grade's integration notes give the
remainder from the grade's measured map, and release 1.1's figures do not
apply to it.

ECO 2: the link reset through its synchronizer
----------------------------------------------

In releases 1.0 to 1.2 the link domain's reset synchronizer
(``u_reset.u_ing_reset``, ``hpt_reset_sync``) clears both of its flops
from the ``ing_rst_n`` pin. Its output is the link domain's synchronous
reset, so a fall of the pin reaches the domain's flops through their data
pins at any phase of ``ing_clk``. The ready flop, the capture flop and the
other flops of the domain can then take either value or go metastable in
that cycle. Release 1.3 removes this from the 1 GHz grade. The
synchronizer takes the assertion through its two flops, as it already
takes the release, and ``link_ready`` is gated by the pin itself, so it
still falls at once. The change is a metal-only ECO on release 1.2's routed
database, a level of its own, ``hpt_top_1g_eco2``, with the grade's limits.
Releases 1.0 to 1.2 stay as they are, and ``make signoff`` still holds
their final DEFs to recorded checksums.

The RTL change is ``eco/eco2.patch``, applied after ``eco/eco1.patch`` to
the copy that ``make eco1-src`` makes. In ``hpt_reset_sync`` the first flop
samples the pin and the second flop is cleared by ``scan_mode`` alone.
``hpt_ingress`` takes the raw pin on a new input, ``ing_rst_pin_n``, and
drives ``link_ready = ready_q & ing_rst_pin_n``. Nothing else changes, and
the bench and its model are unchanged.

A fall of ``ing_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the first rising edge of ``ing_clk`` at which the
synchronizer's first flop sees the pin low. That is the first edge after
the fall, or the one after it when the fall lands inside the first flop's
setup and hold window. In silicon a first flop that resolves late adds one
more edge.

============================ ===============================================================
When                         What happens
============================ ===============================================================
the fall                     ``link_ready`` falls within 0.44 ns of the pin, through one gate
                             and the output buffer
edge 1                       the first flop takes 0. The ready flop is still 1, so a beat
                             offered now is captured, though ``link_ready`` is low at the pin
edge 2                       the second flop takes 0, and the domain's synchronous reset is
                             asserted. A beat captured at edge 1 is written into the FIFO, and
                             a beat offered now is captured too
edge 3                       the ready flop, the capture flop, ``link_closed`` and
                             ``u_core_pin`` take their reset values. A beat captured at edge
                             2 is the last one written
============================ ===============================================================

The core side sees the fall through ``u_ing_pin``, as before. The read
side's reset (``read_hold``) is set at the third ``core_clk`` edge after
the fall and stops the pops from the next edge. The FIFO's write pointer is
cleared at the third ``ing_clk`` edge after that, through ``u_read_hold``,
and stays clear until the read side has left its reset.

A beat captured at edge 1 or 2 is a transfer at the pins only if
``link_ready`` was still high there, which can happen at edge 1 when the
fall lies less than 1.0 ns before it (the 0.44 ns gate delay and the
controller's 0.56 ns budget). Either way such a beat is lost with the
FIFO's other beats, and it must never be popped. Call the ``core_clk``
edges after the fall C1, C2 and so on. ``read_hold`` is set at C3, so a
pop at C3 still happens and the pops stop from C4. The earlier write, at
edge 2, reaches the FIFO's pointer synchronizer at least 1.25 ns plus the
write flop's clock-to-output after the fall. C1 lies within 1.0 ns of the
fall, so the first core edge that can sample that write is C2, the
synchronized pointer shows it after C3, and the earliest pop would be at
C4. This holds while the fall reaches the first flops of ``u_ing_reset``
and ``u_ing_pin`` within 0.25 ns of each other. The constraints bound both
paths to 200 ps, and release 1.2's layout has 77 ps to each at SS. If
``u_ing_pin`` resolves late, which can only happen when the fall lies on
C1, the pops stop from C5, but C2 then lies 1.0 ns after the fall, ahead
of the write, and the earliest pop moves to C5 as well, where it is
blocked. A late first flop of the link synchronizer moves edges 1 to 3 one
``ing_clk`` cycle later, which only delays the writes further. The write
pointer is cleared at the third ``ing_clk`` edge after ``read_hold`` is
set (the synchronizer's two flops, then the pointer), which is no earlier
than the last write at edge 3, or 4 with a late first flop. At the same
edge the clear wins. Beats already in the FIFO at the fall are lost
without a count, or applied if they were popped by C3, as before.

Minimum length
~~~~~~~~~~~~~~

The assertion now takes three ``ing_clk`` edges (3.75 ns, four edges or
5.0 ns with a late first flop), and ``ing_clk`` must run while
``ing_rst_n`` is low. The FIFO's clear then takes the read side's reset
(three ``core_clk`` edges, 3.0 ns, or 4.0 ns with a late synchronizer) and
three more ``ing_clk`` edges (3.75 ns), 7.75 ns in all, or 9.0 ns with a
late ``u_read_hold``. The release sequence is unchanged. The 20 ns minimum
of release 1.2 (16 ``ing_clk`` and 20 ``core_clk`` cycles) covers both, so
it stands. A shorter pulse that spans one ``ing_clk`` edge clear of the
first flop's window still resets the link domain, but may end before the
FIFO has been cleared, which is why the minimum stays.

Scan
~~~~

In scan mode the second flop is held clear by ``scan_mode``, so the
synchronizer's output is ``scan_mode & ing_rst_n``, as before: the pin
passes straight through in shift and capture. In functional mode
``scan_mode`` is 0, so the second flop's clear is never asserted there, and
its recovery and removal are not timed in either mode, where ``scan_mode``
is a constant. Both flops stay off the chains, as before. One thing
changes on leaving scan mode. The second flop is 0 until the next
``ing_clk`` edge, so a fall of ``scan_mode`` with ``ing_rst_n`` high
asserts the link domain's reset for part of a cycle, at any phase. The
tester must therefore hold ``ing_rst_n`` low while ``scan_mode`` falls,
and reset both domains before functional use, which the contents of the
chains call for anyway. The pin must also be low at a scan clock edge
before that, because the first flop keeps the pin's value from the last
scan edge and the second loads it at edge 1 after the exit. A pin that
falls only after the last scan edge lets the link domain out of reset
from edge 1 to edge 2 (the scan exit test, ``make check-scan-exit``).

Feasibility
~~~~~~~~~~~

The change is four pin reconnections on release 1.2's final netlist. No
cell is added, removed, moved or resized, fill included.

====================================================== ========== ================ =====================
Cell (kind)                                            Pin        Net before        Net after
====================================================== ========== ================ =====================
``u_reset.u_ing_reset.meta$_DFF_PN0_`` (DFFASRHQNx1)   D          ``net2`` (tie)    ``net2935`` (pin)
``u_reset.u_ing_reset.meta$_DFF_PN0_``                 RESETN     ``net2935``       ``net2`` (tie)
``u_reset.u_ing_reset.held$_DFF_PN0_`` (DFFASRHQNx1)   RESETN     ``net2935``       ``net270``
``u_ingress._07283_`` (AND2x2, in front of the         B          ``net2875``       ``net2935``
``link_ready`` output buffer)
====================================================== ========== ================ =====================

``net2935`` is the pin after its input buffer and a slew buffer
(``input159``, ``load_slew2951``). ``net2`` is driven by the tie-high cell
``u_reset.u_ing_reset.meta$_DFF_PN0__10``, placed beside the first flop,
whose only load was the flop's D pin, so the tie cell keeps a load. Both
flops' SETN pins stay on the other tie-high, ``net1``. ``net270`` is the
inverted ``scan_mode`` (``rebuffer278``, an INVx3 that already drives the
scan-mode gating of slice 0 and 1), so the second flop is cleared in scan
mode only. ``net2875`` is the buffered synchronizer output, which keeps its
other five loads. The first flop and the AND gate sit 52 um apart, so
``net2935`` gains a branch of about 30 um to the gate, and ``net270``
gains one of about 40 um to the second flop.

The routing of these four nets is removed and routed again, on M1 to M7
as the router chooses, with every other wire, via and cell left as it is.
The sign-off configuration's ``[frozen]`` table lists the layers whose
shapes the ECO changed, from the ECO's own comparison of the routing
before and after. The level's constraints are the grade's: the reset pin
already has a maximum delay of 1,000 ps and no hold check from every
endpoint, which covers ``link_ready`` (1,000 - 560 ps of output delay
leaves the 440 ps pin-to-pin bound). The two first flops that sample the
pin get 200 ps each, for the reason given above. Each new path is written
out with its reason.

Checks
~~~~~~

The ECO level runs every check of the grade, on its own layout, netlist,
RTL copy and bench copy. A timed sweep of the fall across one
``ing_clk`` period, in 25 ps steps at SS and FF on the final netlist with
its delays, checks that no flop other than the synchronizers' first stages
sees a timing violation, that ``link_ready`` is low within 0.44 ns, and
that the domain is in reset from edge 3. The same sweep on release 1.2's
netlist must fail. The hand-off abstract of the ECO level covers M1 to M7
with obstructions, cut back only around the pins, in place of the drawn
shapes of release 1.2's 72 MB abstract.

Release 1.4
-----------

Release 1.4 lays the level ``hpt_top_1g_eco2`` out again from synthesis,
with two changes and nothing else. The RTL is release 1.3's (release 1.0
with ``eco/eco1.patch`` and ``eco/eco2.patch``) with ``release14/rtl.patch``,
which makes the BIST run one span of cycles for the whole block.
``hpt_mbist`` keeps its active flag through its done pulse and clears it at
the next edge, where ``hpt_regs`` sets its done flag, and the merge takes
the run from the start pulse on. ``BIST_CTRL`` and ``STATUS`` read busy
from the start pulse to the done pulse, and in each of those cycles a start
is rejected, a record is a freeze drop and an epoch end is ignored. In a
cycle in which the merge takes an epoch end, ``hpt_regs`` rejects a start,
so a report and a run never begin together. That cycle can follow the
``CTRL`` write that turns tracking off, because the timer's end is a
registered pulse. The bumps are the one array of *Power* above, with the hot-spot rule as stated
there.

The build takes the grade's settings, pins and pin order
(``release14/config.mk`` includes ``grade/config.mk``), with a flow SDC of
its own that carries ECO 2's bounds on the link reset, since ECO 2 is now
synthesized (``constraints/hpt_top_1g_eco2.flow.sdc``). The link reset
synchronizer's first flop therefore has the name that synthesis gives it,
which the functional constraints and the reset sweep use. The grade's
scripts for synthesis, placement, the clock tree and routing are
unchanged, and so are its period, port budgets and locked limits,
including the outline (die_area_um2 26,708).

With one array the full block has seven pads, three of them VDD, and the
sign-off command's check, which counts each register file at about 7.8 mW,
reads 2.94% on VDD in the southeast corner against the locked 2.18%, a
listed miss, and 2.16% on VSS (run 35). The project's map at 1.25 times
the virus reads 1.53% on VDD and 1.40% on VSS, under 3%, and the limit
stands.

Two-slice derivative
--------------------

A lower-cost expander needs the tracker at half the throughput on a
smaller block. The statement of work accepts two to four slices, with
throughput at ``SLICES``/4 records per core cycle, so the derivative
``hpt_top_2s`` has two slices and six register-file macros on an L outline
of its own. It is held to every target of the statement of work at that
work's clocks: 900 MHz core, 800 MHz link and 100 MHz scan shift.
It carries the function of release 1.4, the release that is handed over,
which is release 1.0's RTL with ECO 1 (``REPORT_LEN``), ECO 2 (the link
reset through its synchronizer) and release 1.4's BIST mend. Here ECO 2
comes in through synthesis rather than as a metal change. The RTL is a copy
of ``rtl/`` with ``eco/eco1.patch``, ``eco/eco2.patch``,
``two_slice/rtl.patch`` and then ``release14/rtl.patch`` applied, and
``two_slice/rtl.patch`` only sets ``SLICES = 2`` in ``hpt_top``. The derivative is a level of its own, built from synthesis
in ``build/2s``, and releases 1.0 to 1.3 stay as they are.

Units at two slices
~~~~~~~~~~~~~~~~~~~

The cells and flops below are those of the first synthesis (run 19). The
area counts every flop at its scan flop's area, and each slice's figure
includes its three macros (843 um2).

============ ============================================================ ====== ===== ========
Unit         At two slices                                                Cells  Flops Area um2
============ ============================================================ ====== ===== ========
ingress      hash on page[0], 1-to-2 crossbar, two in-flight tables       6,051  2,111 1,223
slice 0      unchanged                                                    8,303  1,678 2,096
slice 1      unchanged                                                    8,378  1,678 2,100
merge        two-way compare                                              950    207   148
registers    slice count of 2 in ``STATUS``, six BIST fail bits           1,919  477   311
memory BIST  one March C- sequencer for six macros                        150    28    21
top          resets and stream gating                                     48     15    7
total                                                                     25,799 6,194 5,905
============ ============================================================ ====== ===== ========

The ingress steers each record by page[0], the page number modulo 2,
through a 1-to-2 crossbar. The merge compares the offers of two slices and
takes the lower slice on a tie, so the slice field of a page beat is 0 or 1.
The BIST's one sequencer drives the collars of all six macros at once with
the same 1,280 operations, so a run still takes about 1,285 cycles. Its fail
register has 3 x ``SLICES`` = 6 bits, and the slice-count field of
``STATUS`` (bits [11:8]) reads 2. The block identifier is unchanged, so
firmware tells the derivative from the four-slice releases by that field.

Rates and the freeze
~~~~~~~~~~~~~~~~~~~~

Two slices apply at most 500 records per 1,000 core cycles, one update per
slice every four cycles. At its full rate the link offers 889 per 1,000 core
cycles (800 MHz against 900 MHz). With pages spread evenly, about 389 of
them per 1,000 cycles find their slice's eight in-flight slots taken and
are dropped as queue drops, and the link is never held for them. The
locked goals are ``records_per_kcycle`` and ``capacity_per_kcycle`` of at
least 495, 99% of 500. The pipeline is unchanged, so a record that meets
no contention still takes 12 cycles from the FIFO pop to its counter write.
At the full link rate a record also waits in its slice queue.

The drain is longer than at four slices. When the epoch end is taken at the
full link rate, each slice holds eight records in flight and applies one
every four cycles, so D is about 30 cycles. A report of 64 pages then
freezes the block for about 166 cycles, and one of 16 pages for about 70.
Each page left out of the report still saves about 1.8 freeze drops, but
only one more record is counted for it, because the slices take 0.5 records
a cycle and the rest become queue drops.

Resets at 900 MHz
~~~~~~~~~~~~~~~~~

ECO 2's sequence is counted in ``ing_clk`` edges and is unchanged. Its
argument that the beats captured at edges 1 and 2 are never popped needs a
core period shorter than the link period by more than the difference
between the fall's arrivals at the first flops of ``u_ing_reset`` and
``u_ing_pin``. At 1.111 ns that difference must stay under 0.139 ns, where
the 1 GHz grade allowed 0.25 ns, and the bounds of 200 ps on those two
paths, which the constraints keep from ECO 2, do not ensure it by
themselves. The derivative's layout must therefore show
the two arrivals within 0.139 ns of each other at SS and FF. The read
side's reset takes three core edges of 1.111 ns, 0.33 ns longer than in the
1 GHz grade, and the 20 ns minimum (16 ``ing_clk`` and 18 ``core_clk``
cycles) still covers the sequence.

Floorplan
~~~~~~~~~

The outline is release 1.0's L, sized in the same way from the first
synthesis. Its cells and six macros take 5,453 um2, or A = 5,905 um2 with
every flop counted at its scan flop's area. At 52% of the L's area of
3W²/8,

    W = sqrt(8 A / (3 x 0.52)) = sqrt(8 x 5,905 / 1.56) = 174.0 um,

which rounds up to release 1.0's step of 1.08 um as W = 174.96 um. So
H = 87.48 um, each arm is 43.74 um tall, the L has 11,479 um2 in a bounding
box of 15,305 um2, and the utilization at the floorplan is 51.4%. The core
is the L inset by two rows (0.54 um). As before, the outline was fixed at
the RTL freeze from the synthesized scan netlist (*RTL freeze* below).

.. code-block:: text

     H +-------------------------+
       | ingress (link pins)     |      notch: no cells, wires or grid
       |                 slice 1 |
       |  slice 0 engine   queue |
   H/2 +-----------------+-------+---------------------------------------+
       |  slice 0 engine | regs, BIST, merge |    slice 1 engine         |
       |  bucket entry tag       | pins  |           tag entry bucket    |
     0 +-------------------------+-------+-------------------------------+
       0                       0.3W  0.4W                                W

Release 1.0 put slice 0 in the north arm. At two slices the north arm
(3,826 um2) holds the ingress at its west edge under the link pins, about
1,220 um2 of cells, and slice 0's engine reaches up into it from below.
Half a slice with its macros, about 1,050 um2, would not fit beside the
ingress at 52%, so both slices and their macros are in the south arm
(7,653 um2). The placer puts the registers, the BIST and the merge in the
middle of the south arm by the pin span, since the statistics counters and
register answers leave through the merge, and slice 1's queue and crossbar
registers in the north arm's corner beside the notch, where the crossbar
from the ingress turns south. The placed checks print each unit's area in
each arm. In the first placement (run 20) the north arm held 1,219 um2 of
the ingress, 504 um2 of slice 0 and 70 um2 of slice 1, and the south arm
1,590 um2 of slice 0, 2,028 um2 of slice 1 (each with its 843 um2 of
macros), 307 um2 of registers, 145 um2 of merge and 20 um2 of BIST. The
north arm is then at 48% and the south arm at 55%, against 51.4% over the
L.

Slice 0 sits at the west end of the south arm, straight below the ingress,
and slice 1 at the east end. Each slice's three macros stand in a row on
the south edge, 45.08 um wide (three 8.36 um macros and two 10 um pin
channels) and 33.6 um tall. Slice 0's row starts at x = 0.54 um with the
bucket table (MY), entry table (R0) and tag store (R0). Slice 1's row ends
at the core's east edge with the tag store (MY), entry table (MY) and
bucket table (R0). In both rows the entry and bucket tables face each
other across one channel and the tag store faces its own, as in release
1.0. The arms are only 43.74 um tall, so the macros leave about 9.6 um above
them, and the engines spread beside their rows and up into the middle of
the arm. The merge sits by the report and test pins on the south edge
(0.30 W to 0.39 W), and ``core_clk`` enters from 0.39 W to 0.40 W. The link
pins are on the west edge from H/2 + 1 um to H/2 + 31 um. The crossbar
from the ingress to slice 1 runs east along the top of the south arm,
under the inside corner, and no macro is placed in that band or in front
of a pin span.

The first placement (run 20) has +94 ps of setup slack at SS and +5 ps of
hold, with scan flops, clock gates, OCV and uncertainty. These are the
plan's starting figures.

Bumps
~~~~~

The bumps form one array at a 50 um pitch, as on the full block. A pad lies
wholly in an arm when its centre is at least 8 um inside the arm's edges,
which is y = 8 to 35.74 um in the south arm and 51.74 to 79.48 um in the
north arm. A row at y has its next row at y + 50, so the array has a row
over each arm only for y from 8 to 29.48 um. Four columns fit over the
south arm below x = 166.96 um, and two of them under the north arm below
x = 79.48 um, so the array has six pads, two of them over the north arm.
Its first site is centred at (16.5, 19) um:

====== ===== ====================================== =========================
Rail   Pads  South arm (y = 19 um)                  North arm (y = 69 um)
====== ===== ====================================== =========================
VSS    3     2 (x = 16.5, 116.5 um)                 1 (x = 66.5 um)
VDD    3     2 (x = 66.5, 166.5 um)                 1 (x = 16.5 um)
====== ===== ====================================== =========================

The rails alternate along both rows. Of the two alternations, this one
puts a VDD pad at the east end, where slice 1's register files and the
worst VDD drop lie, and it gave the lower worst drop on the placed layout
(run 30). The floorplan script fails when a rail has no pad over an arm. The M9 straps keep release 1.0's phase, which puts 4 to 6 um of each
rail's straps under each pad.

Power and IR
~~~~~~~~~~~~

The grid is release 1.0's: the uniform base grid, and the local straps
that release 1.0's rule draws for the derivative's pads. At two slices the link outruns the slices, so the
workload's sustained update phase already has both slices and the crossbar
at their full rate, and the ingress pops at the link's full rate. The
virus is therefore composed without the 9/8 scaling, from the window's
power plus the merge and stream power of a report window, and each macro
counts 2.0 mW (12 mW for six). Run 36 measured the window at 20.09 mW and
the composed virus at 20.60 mW on the final netlist with the sign-off
parasitics, so r = 0.975, as at the freeze (0.975, run 24). The merge and
stream add 0.51 mW to the virus, and the slices, crossbar, macros and the
rest are the same in both. The IR limit at the window's power follows as
3 / 1.25 x r = 2.34%. The locked limit of 2.28%, taken from release 1.0's
r, is the tighter of the two and stays in force.

============================ ========== =========
Group                        Window mW  Virus mW
============================ ========== =========
slices (17,406 cells)        5.692      5.692
crossbar (90 cells)          0.053      0.053
merge and stream (1,062)     0.009      0.522
macros (6)                   12.000     12.000
rest                         2.333      2.333
total                        20.086     20.599
============================ ========== =========

In run 36 the sign-off ``ir`` check reads 1.71% on VDD and 1.93% on VSS
against 2.28%, at its own power of 50.25 mW, in which the six macros count
42.2 mW. The project's map at 1.25 times the composed virus reads 1.04% on
VDD and 1.22% on VSS, and 1.64% and 1.86% on the base grid alone, with no
tile over the 2.7% hot-spot threshold on either. The hot-spot rule adds a
VDD mesh from (0.5, 0.6) to (75.0, 77.0) um, over slice 0's row toward the
VDD pads at (66.5, 19) and (16.5, 69) um, and a VSS mesh from (109.8, 0.6) to (174.4, 34.2)
um over slice 1's row toward the VSS pad at (116.5, 19) um.

Build and check time
~~~~~~~~~~~~~~~~~~~~

Each level's flow took about four minutes from synthesis to the final
database at 8 threads (runs 35 and 36). CI runs, for both levels side by side, the
lock, design and bench checks, coverage and mutants in a second sign-off
run, the flow through placement with the placed checks, the early sign-off
run and the equivalence proof of the placed netlist. Each level's bench
build is one long compile of half an hour or more, so CI took 3,587 s
on a clean clone of ``cc4c4c3``, over its aim of 20 minutes. ``make signoff`` builds and signs off release
1.4 and the derivative side by side, which took 3 hours 34 minutes on a
clean checkout in runs 35 and 36, with two CI runs beside it for about an
hour each.

RTL freeze
~~~~~~~~~~

The derivative's RTL froze after run 24, its first sign-off run with the
bench at two slices, in which every check of the sign-off command passed
and only the pending rows failed. The first full pass called for no RTL
change, so the RTL is release 1.3's with ``two_slice/rtl.patch``, which sets
``SLICES = 2``, and the bench patch is ``two_slice/bench.patch`` as of
commit ``ae26346``. After the freeze both change only for a reason from a
report, a review or a failing test. The one change since is the bench's
``unlink_order`` test (commits ``4a16671`` and ``ee43bd4``), for the mutant
that run 24's report left alive.

================================ =============================================
Item                             At the freeze
================================ =============================================
W, H                             174.96 um, 87.48 um
bounding box (``die_area_um2``)  15,306 um2
L area                           11,479 um2
utilization over the L           51.4% at the floorplan, 51.5% placed (run 23)
window power                     20.01 mW (run 24)
composed virus power             20.53 mW (run 24)
r                                0.975, so 3 / 1.25 x r = 2.34% (locked 2.28%)
================================ =============================================

``two_slice/config.mk`` now gives the outline as ``DIE_AREA`` and
``CORE_AREA``, in place of the figure that ``flow/outline.tcl`` derived.
A clean build with the frozen outline gave a final DEF identical, byte for
byte, to run 23's, so run 23's layout and run 24's figures stand for the
frozen design.

Testbench at two slices
~~~~~~~~~~~~~~~~~~~~~~~

At the full link rate the workload drops records by design, so the checks
that assumed otherwise must follow this specification at the two-slice
ratio (review finding D1). ``two_slice/bench.patch`` makes those changes to
a copy of the released bench and reference model, after the ECO patches,
and sets ``SLICES = 2``. Every other check is unchanged, and one test was
added after the freeze for a surviving mutant.

The bench now predicts each record's admission from the cycle in which it
is decoded. It follows each beat through the FIFO (written at the
``ing_clk`` edge after the one that took it, popped at the third
``core_clk`` edge after that and decoded at the next) and keeps each
slice's records in flight. A record is a queue drop when its slice already
holds eight that have not finished. A slice starts an update four cycles
after the last one, and a record that finds its slice idle finishes 12
cycles after its decode. Where a decode is known only to within a range,
for example behind a register read that can wait at the FIFO's head or
with a clock lead on a timed netlist, a decision stands only if it holds
over the whole range. A record that stays undecided is applied to the
model as counted until the next report, and the statistics are held to
ranges until then. The report settles it: a page sent once in the epoch
was counted if the report lists it and dropped if not, and where the
report does not follow from that, each unlisted record and then each pair
of them is tried as counted. A report that no such choice explains fails.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - At two slices
     - Reason
   * - Workload, queue drops
     - The check "no queue drops with the link below the slices' rate" is
       left out, and queue drops must equal the admission model's count.
     - The link offers 889 records per 1,000 cycles and the slices take
       500.
   * - Workload, exact report
     - Each epoch's report must equal the model's over a run of logged
       records as long as the counted records and queue drops together,
       with the admission model choosing the drops.
     - The four-slice bench matched only epochs without queue drops, and
       at two slices every epoch has some.
   * - ``records_per_kcycle`` and ``capacity_per_kcycle``
     - Taken from two reads of ``STAT_RECORDS`` inside each measured
       epoch, 200 cycles after it starts and 200 before it ends, over the
       cycles between their decodes.
     - An epoch's own count also holds the 16 records that fill the slice
       queues, which its ``EPOCH_LEN`` cycles do not account for, so the
       epoch count would read about 508 for the slices' 500.
   * - Freeze runs, drain D
     - 29 to 32 cycles, where the four-slice bench has 14 or 15.
     - Each slice holds eight records at the epoch end and applies one
       every four cycles (*Rates and the freeze*).
   * - Hot page among distinct pages
     - Count plus hold drops plus the hot page's queue drops must be 60.
     - The distinct pages fill the slice queues, so some of the hot page's
       records meet a full queue.
   * - Resets in traffic
     - Each record is counted, lost with the FIFO or a queue drop, and a
       queue drop must not be reported. A record that cannot be told from
       a queue drop fails the run.
     - As for the workload.
   * - Tests that need every page monitored (fill, report length)
     - Pages that met a full queue are sent again at the slices' pace.
     - The test's purpose needs the pages monitored, not the drops.
   * - Runs on a timed netlist (clock lead)
     - Records of a full-rate burst that a test checks wait until their
       slice has room for certain.
     - With a clock lead the FIFO's crossing can move a decode by one
       cycle, so a drop at the boundary cannot be predicted.
   * - Slice drops
     - The second slice is the one ``SLICES``/2 after the first.
     - The four-slice bench used slice first + 2, which is the same slice
       at two slices.
   * - ``bist_fault``
     - Fails when ``+stuck`` names a slice that the block does not have.
     - The macro model would plant nothing there (review finding D2).
   * - ``unlink_order`` (added to the seed-11 run)
     - In each slice, a hit on an entry that has a previous neighbour,
       followed four cycles behind by a hit whose second entry read is the
       moved entry's next neighbour, then a hit on that neighbour, and the
       report compared with the model.
     - The mutant check at two slices left ``unlink_swap`` of slice 1
       stuck at 0 alive (run 24). The engine then writes a wrong prev link
       into the neighbour, and the later hit unlinks it through that link,
       so the walk loses or misplaces a page. The moved entry needs a
       previous neighbour, or the correct prev link is empty and the
       mutant writes the same value. The bench has its twelve runs, so the
       test joins an existing one.
   * - Reference model, way choice
     - The victim's way is freed before the new page takes a way.
     - *Counting* in the interface and the RTL free it first. The released
       model picks the way first, so a new page whose victim sits in its
       own set is put in the other way. The released seeds never reach
       that case at four slices, and the derivative's workload does.

The released bench and model stay as they are, so releases 1.0 to 1.3 are
still checked by a model with the way-choice fault. Their sign-off runs
pass because no released run reaches that case, and this is listed as an
open item. Two weaknesses follow from the admission model. On a timed
netlist the paced bursts never put a record at the edge of a full queue,
so the exact queue-drop boundary is checked on the RTL and the netlist
without delays only. An undecided record is decided by the report, not by the model, so for
such a record the bench checks that the report and the statistics agree,
and not in which cycle the drop should have fallen.
