Suilven-HPT interface
=====================

Suilven-HPT counts page accesses that the memory controller sends on its
link and reports the hottest 4 KB pages of each epoch, 64 at most, on a
64-bit AXI4-Stream port. This page gives everything that can be seen at the
ports and registers, at the level of detail that a testbench needs. It
describes release 1.4, the release that is handed over, which is release
1.3 with a BIST run that lasts for the whole block until ``done`` reads 1,
so ``BIST_CTRL``'s busy bit is held until then (see Memory BIST). Release
1.1 is release 1.0 with ECO 1, which added the ``REPORT_LEN`` register.
With ``REPORT_LEN`` at its reset value of 64 the block behaves in
functional mode as release 1.0 did, except that index 0x06 now reads 64
where it read 0. In shift mode the scan chains are longer (see the
integration notes). Release 1.2 is release 1.1 with ``core_clk`` at 1.0 ns.
Release 1.3 is release 1.2 with ECO 2, which changes only how ``ing_rst_n``
is asserted (see Resets). The parameter ``SLICES`` is 4 in releases 1.0 to
1.4. The two-slice derivative, ``hpt_top_2s``, is release 1.4's function
with ``SLICES`` = 2 and ``core_clk`` at 900 MHz, on the same ports, packets
and registers. The figures below are for four slices unless a formula or a
two-slice figure is given.

Ports
-----

All signals are active high unless the name ends in ``_n``.

============== ===== ===== ========= ===================================================
Port           Dir   Width Clock     Function
============== ===== ===== ========= ===================================================
``ing_clk``    in    1               link clock, 800 MHz
``ing_rst_n``  in    1               link domain reset
``link_valid`` in    1     ing_clk   a beat is offered
``link_data``  in    64    ing_clk   the beat (one packet)
``link_ready`` out   1     ing_clk   the beat is taken on an edge where both are high
``core_clk``   in    1               core clock, 900 MHz
``core_rst_n`` in    1               core domain reset
``rpt_tvalid`` out   1     core_clk  report stream valid
``rpt_tdata``  out   64    core_clk  report stream data
``rpt_tlast``  out   1     core_clk  last beat of a report, and every answer beat
``rpt_tready`` in    1     core_clk  the consumer takes a beat
``scan_en``    in    1     scan_clk  shift enable (0 in functional mode)
``scan_mode``  in    1     scan_clk  test mode (0 in functional mode)
``scan_in``    in    8     scan_clk  chain inputs
``scan_out``   out   8     scan_clk  chain outputs
============== ===== ===== ========= ===================================================

The two functional clocks are asynchronous to each other. Function holds
at any ratio of their periods, except that a fall of ``ing_rst_n`` needs a
``core_clk`` period shorter than the ``ing_clk`` period, as at the stated
clocks. With a slower core clock a beat offered in the first two
``ing_clk`` cycles after the fall can be applied as well as sent again. In
functional mode ``scan_en`` and ``scan_mode`` must be 0.

Link packets
------------

Every link beat is one packet. Its type is in bits [63:60]. Fields not
listed are ignored and should be driven 0.

====== =============== ==================================================
Type   Packet          Fields
====== =============== ==================================================
0x1    access record   [28] write (1) or read (0), [27:0] page number
0x2    register write  [47:40] register index, [31:0] data
0x3    register read   [47:40] register index
0x4    epoch end       none
other  (malformed)     discarded and counted in ``STAT_DROP_FORMAT``
====== =============== ==================================================

A beat that has not been taken may be changed or withdrawn. Packets are
decoded in link order. A register write takes effect before
the next packet is decoded, so a record sent after a write of ``CTRL`` is
filtered by the new value.

Report stream
-------------

The stream carries reports and register answers. A beat is transferred on
a ``core_clk`` edge where ``rpt_tvalid`` and ``rpt_tready`` are both high.
``rpt_tvalid`` never falls before its beat is taken. A report is one
packet, from its header to the beat with ``rpt_tlast``. Answers are
one-beat packets and are never sent between a header and its last beat.

=============== ================= =================================================
Beat            Bits              Content
=============== ================= =================================================
header          [63:60]           0xA
                [55:48]           page count N, which is min(``REPORT_LEN``, monitored pages)
                [31:0]            epoch number (0 for the first report after reset)
page, first     [63:60]           0xB
                [33:32]           slice that held the page
                [27:0]            page number
page, second    [63:32]           count
                [31:0]            error
answer          [63:60]           0xC
                [47:40]           register index
                [31:0]            register value
=============== ================= =================================================

All other bits are 0, and at two slices bit 33 of a first page beat is 0
as well. A report is the header followed by N pairs of page beats, so it has
2N + 1 beats, and ``rpt_tlast`` is set on its last beat
(on the header when N is 0).

Counting
--------

Each record is sent to the slice given by its page number modulo
``SLICES`` (page[1:0] for four slices, page[0] for two), so consecutive
pages go round the slices. Each slice runs Space-Saving over 128 monitored
pages with these rules.

* A record of a monitored page adds 1 to its count.
* A record of a new page, while the slice monitors fewer than 128 pages
  and the page's set has a free way, starts a new entry with count 1 and
  error 0.
* A record of a new page otherwise replaces an entry. The replaced entry's
  count c becomes the new page's error, and its count becomes c + 1.
* The replaced entry is normally the slice's minimum: of the entries with
  the smallest count, the one that reached that count last. Each slice
  indexes its pages in 128 sets of two ways (set = page[6:0] XOR
  page[13:7] XOR page[20:14] XOR page[27:21]). When both ways of the new
  page's set hold pages, the replaced entry is instead the one of those two
  with the smaller count (the first way on a tie), and the new page takes
  its way.
* Otherwise the way of the replaced page becomes free first, and the new
  page then takes the first free way of its set. So when the minimum entry
  sits in the new page's own set, the new page can take that entry's way.

For every monitored page, count minus error is at most its true number of
counted records in the epoch, and count is at least that number.

A report lists pages in non-increasing count order. Within one slice, pages
of equal count come in the reverse order of reaching that count (the last
to reach it first). Across slices the larger count goes first, and on equal
counts the lower slice first. The report stops after N pages, so it lists
the N hottest pages in that order.

Epochs
------

An epoch ends on an epoch-end packet or when the epoch timer expires. The
block then stops taking records (they are dropped as freeze drops), lets
every record already accepted finish, including held records, and sends
the report. After the report's last beat has been handed to the output
stage, every slice is cleared and counting resumes. While a report is in
progress, an epoch end from either source is ignored, so two epoch ends
close together give one report.

The block is frozen (``STATUS`` bit 0 reads 1) from the cycle after it
takes the epoch end until the report's last beat has been handed to the
output stage, plus one cycle to clear the slices. While the consumer takes
every beat at once, that is

    freeze = D + 8 + 2N core cycles,

where D is the drain, the cycles until every record already accepted has
retired (14 or 15 at the full link rate with pages spread evenly, and 1
when the block is idle), 8 cycles cover the slices' first offers, the
header and the clear, and each page takes two beats. A stalled consumer
adds its stall cycles. At the full link rate a report of 64 pages freezes
the block for about 150 cycles, and one of 16 pages for about 54. At two
slices the drain at the full link rate is about 30 cycles, because each
slice then holds eight records in flight and applies one every 4 cycles,
so a report of 64 pages freezes the block for about 166 cycles and one of
16 pages for about 70. When every slice is empty the header does not wait
for offers, so freeze = D + 3 core cycles.

Firmware that moves only a few pages each epoch can lower ``REPORT_LEN``
to shorten the freeze. Each page left out saves two cycles, and at the
full link rate the link brings 0.889 records a cycle, so a report of 16
pages in place of 64 saves 96 cycles and about 85 freeze drops per epoch.
At two slices the same report saves as many freeze drops, but the slices
take only 0.5 records a cycle, so about 48 more records are counted and the
rest become queue drops.

The epoch timer counts core cycles while ``CTRL.timer_enable`` and
``CTRL.track_enable`` are 1, ``EPOCH_LEN`` is not 0 and no report is in
progress. It pauses, keeping its count, while any of these is off. It ends
the epoch when the count reaches ``EPOCH_LEN`` (at once if ``EPOCH_LEN`` is
written below the count, or as soon as the timer runs again if
``timer_enable`` or ``track_enable`` has paused it), and it starts again
from 0 when the report ends.
So with ``EPOCH_LEN`` = 2,000 the block counts for 2,001 cycles between
reports, the cycle that takes the epoch end included.

An epoch-end packet is obeyed whether or not tracking is enabled, so
firmware can read the tables out after disabling tracking. Turning
tracking off drops new records, but records already accepted, held ones
included, are still applied.

Drops and the counting ceiling
------------------------------

A record is dropped, and counted in one statistics register, in these
cases.

============ ========================================================================
Counter      Cause
============ ========================================================================
FREEZE       tracking is disabled, an epoch is closing or a report is in progress, or the BIST runs
QUEUE        its slice already has 8 records accepted and not finished
HOLD         an earlier record of its page is still in progress and the 16-entry hold buffer is full
FORMAT       the packet type is not one of the four above (counts packets, not records)
============ ========================================================================

A record that meets both the HOLD and the QUEUE cause is a hold drop. A
record that is filtered out by ``CTRL.track_filter`` is discarded and not
counted anywhere, whether or not tracking is enabled and even while the
block is frozen.

At most one update per page is in progress at a time. A record whose page
already has an update in progress, or has a record waiting, waits in the
hold buffer and is applied when the earlier one is done, in arrival order
for that page. A page is therefore counted at most once every 12 core
cycles, because a held record leaves the hold buffer only after its page's
update retires and then passes the update pipeline again. For example, one
page sent at the full link rate gains about one count in every 11 records
at 900 MHz (10 at 1 GHz), and most of the rest are hold drops: at the end
of the epoch its count plus ``STAT_DROP_HOLD`` equals the records sent.

Records of different pages in one slice are applied in the order the
slice accepts them. A held record is accepted when it leaves the hold
buffer, so it can be applied after records that arrived later. The
report is that of the order of application. When pages spread evenly and
no page repeats within about 12 records, the order of application is the
arrival order.

Throughput. Each slice applies one record every 4 core cycles, so the
block can count ``SLICES``/4 records per core cycle. At the full link rate
(800 MHz against 900 MHz) the link brings 0.889 records per core cycle.

============ ==================== ================= ================================
Slices       Slices take, per     Link at full      Queue drops per 1,000 cycles,
             1,000 core cycles    rate              pages spread evenly
============ ==================== ================= ================================
4            1,000                889               none
2            500                  889               about 389
============ ==================== ================= ================================

At two slices a record that finds its slice's eight in-flight slots taken
is a queue drop, so the link is not held for the excess.

Registers
---------

Registers are 32 bits wide and are addressed by an 8-bit index. Reads of
other indexes return 0, and writes to them are ignored. Bits that a
register's row does not list read 0, and writes to them are ignored.

====== ==================== ====== ============ ======================================================
Index  Name                 Access Reset        Fields
====== ==================== ====== ============ ======================================================
0x00   CTRL                 rw     0x0000_0001  [0] track_enable, [2:1] track_filter, [3] timer_enable
0x01   EPOCH_LEN            rw     0            epoch timer length in core cycles (0 stops the timer)
0x02   STATUS               ro                  [0] report in progress, [1] BIST running, [2] ingress idle (no accepted record being decoded, held or in flight to a slice; beats in the FIFO are not counted), [11:8] ``SLICES`` (4, or 2 at two slices)
0x03   EPOCH                ro     0            reports sent since reset; counts up in the cycle that clears the slices
0x04   BIST_CTRL            rw     0            write [0] = 1 to start; read [0] busy, [1] done, [2] fail, [3] rejected
0x05   BIST_FAIL            ro     0            bit 3s + m set when macro m of slice s failed ([11:0], or [5:0] at two slices)
0x06   REPORT_LEN           rw     0x0000_0040  most pages in a report, 0 to 64 (added by ECO 1)
0x07   ID                   ro     0x4850_5401  block identifier
0x08   STAT_RECORDS         ro     0            records counted
0x09   STAT_DROP_QUEUE      ro     0            queue drops
0x0A   STAT_DROP_HOLD       ro     0            hold drops
0x0B   STAT_DROP_FREEZE     ro     0            freeze drops
0x0C   STAT_DROP_FORMAT     ro     0            malformed packets
0x0D   STAT_EVICT           ro     0            entries replaced by a new page
0x0F   STAT_CLEAR           wo                  any write clears 0x08 to 0x0D; reads 0
====== ==================== ====== ============ ======================================================

``track_filter`` selects the records that are tracked: 0 and 3 take all,
1 only reads and 2 only writes. A write of ``REPORT_LEN`` stores the value written, or 64 if the value is
larger (a write of 0xFFFF_FFFF reads back as 64). A report carries N =
min(``REPORT_LEN``, monitored pages) pages, at most 64. A value of 0 gives
a report that is the header alone, with N = 0 and ``rpt_tlast`` on the
header. The block takes ``REPORT_LEN`` in the cycle in which it takes an
epoch end, so a write shows in the readback at once and applies to every
report whose epoch end is taken after it. A write packet sent ahead of an
epoch-end packet on the link therefore applies to that epoch's report,
unless the epoch timer has already ended the epoch. A write during a
report, or while an epoch is closing, leaves that report unchanged and
applies from the next one. Whether a write applies to a report that the
timer ends within a few cycles of the write's arrival depends on the
FIFO's crossing, so that order is free, and the header's N shows which
value was used.

In ``BIST_FAIL`` the macros are numbered 0
(tag store), 1 (entry table) and 2 (bucket table), and the bits above the
last slice's read 0. An idle block's ``STATUS`` reads 0x0000_0404 at four
slices and 0x0000_0204 at two, and ``ID`` is the same at both. The
statistics counters wrap at 2^32. A clear and an increment in the same
cycle leave the counter at 0.

A register read is answered on the report stream, with the value that the
register had when the read was decoded. Up to four answers wait in the
answer queue, for example behind a report, however the reads are spaced.
Outside a report two more can sit in the stream's output stage while the
consumer stalls. A read that finds the queue full waits at the head of the
FIFO and holds the packets behind it (``link_ready`` falls once the FIFO
fills) until an answer has been sent. At the stated clocks this is the only
case in which the block holds the link. A link clock faster than the core
clock fills the FIFO, and ``link_ready`` then falls whenever 15 entries are
used, the beat in the capture flop counted.

Memory BIST
-----------

The BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on all twelve macros at once (six at two slices), at the core
clock. It performs 1,280 operations, one per cycle, so a run takes about
1,285 cycles at either slice count. A write of
``BIST_CTRL`` with bit 0 set starts it only while ``CTRL.track_enable`` is
0, no report is in progress, the ingress is idle and no run is in
progress. ``busy`` then reads 1 from the next packet on and stays 1 until
``done`` reads 1, so every read after an accepted start sees one of the
two. Each cycle in which ``busy`` reads 1 is part of the run for a start,
a record and an epoch end alike. A write with bit 0 clear has no effect. A request that is not accepted sets ``rejected``
and changes nothing else, so ``done`` and the fail bits of the last run
stay. An accepted start clears ``done``, ``rejected`` and ``BIST_FAIL``.
Records that arrive during the run are freeze drops. When the run ends,
``done`` is set, the slices are cleared, and no report is sent. ``fail`` is
set when any bit of ``BIST_FAIL`` is set.

Resets
------

Each domain has its own active-low reset. Both clocks must run while a
reset is low, and each reset must stay low for at least 20 ns (16
``ing_clk`` and 18 ``core_clk`` cycles). At power-up both resets must be
asserted. They may be asserted and released in any order, and either may
be asserted alone.

=============== ==========================================================================
Reset           Effect
=============== ==========================================================================
``ing_rst_n``   ``link_ready`` falls at once. The link side stops, the core stops popping
                the FIFO within three ``core_clk`` edges, and the FIFO is emptied on both
                sides. Beats still in the FIFO are lost without a count, and those already
                popped are applied. The rest of the core domain keeps its state: counts,
                statistics, registers and a report in progress go on.
``core_rst_n``  First closes the link: ``link_ready`` falls at the third or fourth rising
                edge of ``ing_clk`` after ``core_rst_n`` falls, and ``rpt_tvalid`` at the
                second or third rising edge of ``core_clk``, after which ``rpt_tready`` is
                ignored. The core domain then enters its reset, within 10 ns of
                ``core_rst_n`` falling, and clears the whole domain: registers to their
                reset values, statistics and the epoch number to 0, every slice empty. A
                report in progress is cut off. The FIFO is emptied on both sides, and beats
                waiting in it are lost without a count.
=============== ==========================================================================

No port takes a transfer while the logic behind it is in reset.
``link_ready`` changes only at a rising edge of ``ing_clk``, except that it
falls at once when ``ing_rst_n`` falls. It is 0 while ``ing_rst_n`` is
low, and from the edge given above while ``core_rst_n`` is low, and it
rises only after both domains have left reset and the FIFO is empty on
both sides. ``rpt_tvalid`` changes only at a rising edge of ``core_clk``.
It is 0 from the edge given above until the core domain has left reset. A
beat offered on the link in the first cycle in which ``link_ready`` is 1 is
taken normally.

The release latency of ``link_ready`` is counted in rising edges of
``ing_clk``, from the first edge that sees the reset pin high. The figures
hold at the stated clocks, with the other reset high since before the pin
fell.

============================= ====================== ======================
Pin that rises                Simulated              In silicon
============================= ====================== ======================
``ing_rst_n``                 5th or 6th edge        5th to 8th edge
``core_rst_n``                4th, 5th or 6th edge   4th to 8th edge
============================= ====================== ======================

The earliest edge follows from the synchronizer stages. After ``ing_rst_n``
rises, the link domain's reset synchronizer takes two edges, the core reset
request behind it two more, and the ready flop one, which gives the fifth
edge. The FIFO's write pointer must be cleared as well, and that clear
ends only after the read side has left reset: two ``core_clk`` synchronizer
stages and one flop, then two ``ing_clk`` stages. Depending on the phase
of the two clocks at the release, the clear ends at the third, fourth or
fifth edge, and the ready flop follows one edge later. After ``core_rst_n``
rises, the core reset request reaches the ready flop in two edges, so the
clear alone sets the edge. For example, a release of ``ing_rst_n`` 0.05 ns
after an ``ing_clk`` edge with the next ``core_clk`` edge 0.1 ns later gives
the fifth edge, and a release just before an ``ing_clk`` edge with the next
``core_clk`` edge 0.5 ns later gives the sixth. In silicon a synchronizer
that resolves late can add an edge, and the worst case of the clear path is
then the eighth edge. The bench's ``release`` test (run ``+test=reset,release
+seed=7``) releases each reset at 80 phases of the two clocks and checks
the simulated column. It reaches each phase at any ratio of the two
periods, by lengthening one low phase of ``ing_clk``.

In release 1.3 the link domain takes the assertion of ``ing_rst_n``
through its reset synchronizer too. ``link_ready`` still falls at once,
within 0.44 ns of the pin, because the pin itself gates it. The link
domain's own flops take their reset values at the third rising edge of
``ing_clk`` that sees the pin low, counting the first as the first edge
after the fall, or the next one when the fall lies within the
synchronizer's setup and hold window. ``ing_clk`` must therefore run while
the pin is low, and the 20 ns minimum stands (20 ``core_clk`` cycles at
1.0 ns). A beat offered at the first two of those edges is taken into the
FIFO, and it is always lost with the FIFO's other beats. The controller
offers it again if it saw ``link_ready`` low at that edge. If the fall lies
less than 1.0 ns before the first edge, the controller may still see
``link_ready`` high there, and the beat is then a transfer that is lost
without a count, as one still in the FIFO would be. The core side sees the
fall as before, and the rest of the table above holds. In scan mode the
pin still passes straight through. ``ing_rst_n`` must be low at a rising
edge of the scan clock before ``scan_mode`` falls, and stay low while it
falls. The synchronizer's second flop is clear in scan mode and loads the
first flop at the next ``ing_clk`` edge, so a pin that falls only after the
last scan edge lets the link domain out of reset from edge 1 to edge 2
after the exit (``link_ready`` stays low, since the pin gates it).

The two-slice derivative takes the assertion of ``ing_rst_n`` in the same
way, with ``core_clk`` at 900 MHz. Its 20 ns minimum is 16 ``ing_clk`` and
18 ``core_clk`` cycles, as stated at the top of this section.

Ordering
--------

Where requests meet on one page, register or resource, the outcome is as
follows.

================================================ ===========================================================
Case                                             Outcome
================================================ ===========================================================
two records of one page                          both counted, in arrival order (the second is held)
a record during a report or while one closes     dropped, ``STAT_DROP_FREEZE`` + 1
records of a page ahead of an epoch end, still   counted in the ending epoch, which closes only
held or in flight                                once they have all retired
a record whose slice has eight updates in flight dropped before it is issued, ``STAT_DROP_QUEUE``
                                                 + 1, and later records of its page are not held
                                                 for it
a register read during a report                  answered after the report's last beat
a register read between an epoch end and the     order free: answered before the header if the
report's header, or an answer still waiting when stream has room first, else after the report
the epoch end is taken
a register write during a report                 takes effect at once; the report is not changed
a ``REPORT_LEN`` write while an epoch closes     read back at once; applies from the next report
or during a report
a ``REPORT_LEN`` write, then an epoch-end        the report uses the new value, unless the timer
packet                                           ended the epoch first
a ``REPORT_LEN`` write and a timer epoch end     order free: the header's N shows which value applied
within a few cycles
an epoch end during an epoch end or a report     ignored, one report is sent
an epoch end during the BIST                     ignored, and the timer's count starts again from 0
a BIST start with tracking enabled or in traffic rejected (``BIST_CTRL.rejected``), tables untouched
a BIST start and a timer epoch end in one cycle  the epoch end is taken and the start rejected
                                                 (``BIST_CTRL.rejected``)
a timer and a packet epoch end in one cycle      one report
``STAT_CLEAR`` and a counted event in one cycle  the counter reads 0 afterwards
two answers and a report waiting                 the answers are sent in request order after the report
================================================ ===========================================================

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) the tester drives one
100 MHz clock into both clock pins, the link domain's reset synchronizer
passes ``ing_rst_n`` straight through, every clock gate is open, and the
macros are disabled. The core reset and the FIFO resets come from flops on
the chains. Chain 0 holds every ``ing_clk`` flop, and chains 1 to 7 the
``core_clk`` flops. The chains invert, because the kit's scan flop has
only an inverted output.
