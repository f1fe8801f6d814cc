=========================
Bivalve-ROC specification
=========================

Bivalve-ROC is the readout chip of one module of a time-resolved X-ray
diffraction detector. It receives time-ordered hit records from six pixel
front-end chips, merges them into one time-sorted stream, drops hits that
fall outside the bunch window of their storage-ring bucket, merges
charge-sharing neighbours into single events and sends the events off chip
on a 24-bit source-synchronous port. You configure it and read its status
through a daisy-chained register ring.

The chip is built in IHP SG13G2 as one wire-bonded die with 90 pads. It is
implemented flat, as one level named ``bivalve_roc`` whose core module is
``roc_core``. Release 3.0 holds 36,140 standard cells and 10,484 registers
as synthesized (release 2.0 35,303, and release 1.1 44,613, whose registers
with an enable each had a multiplexer where release 2.0 has a clock gate),
against the requirements' estimate of about 32,000 (see `Coincidence
window`_), and eight single-port SRAMs. The six link receivers are
six instances of one module.

The planned size below comes from trial syntheses of each unit at the
slow corner with registers kept and no scan, with ``WINDOW_DEPTH`` at 16
(run record First synthesis). The whole chip synthesized to 43,517 cells at
RTL freeze and to 44,302 cells (10,442 registers) after the deframer change
listed below, which added about 800 cells to the six link receivers. Scan,
the clock trees, the reset and scan enable trees and repair add about 30% in
layout. The table gives the plan of release 1.0, before the clock gates of
release 2.0.

.. table:: Planned size by unit

   ==========================================  ==============
   Unit                                        Cells
   ==========================================  ==============
   Six link receivers                          about 9,900
   Six link buffers                            about 13,000
   Merge tree                                  about 3,900
   Coincidence window (16 entries)             about 7,800
   Configuration registers and counters        about 5,800
   Bunch window, output FIFO and port, ring    about 3,300
   Whole chip                                  about 44,300
   ==========================================  ==============

The bit-level formats of every port, the register map and the outcome of
every access conflict are given in the Bivalve-ROC interface. This
document describes how the chip works, its clocks and resets, its floorplan
and clock tree, and the timing budgets behind its ports.

The RTL is frozen at commit dbe905b, after the first full sign-off pass.
From then on an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and the outline is fixed with it: a core of
2388.96 um and a die of 3114.72 um, both square (see `Floorplan`_).

The RTL changed after the freeze as follows:

* The deframer judges each hunt position by its last 8 header checks
  instead of a count of good headers in a row (see `Link receiver`_). The
  reason is the pending sign-off item ``deframer-false-lock``. One bad header
  within the last 8 rounds could leave an imitating payload group the only
  position at 8 while the true header's count was below 4.
* Release 1.1 adds the hysteresis of busy and the register
  ``BUSY_HYSTERESIS`` (see `Link buffer`_), as a functional ECO on the routed
  layout of release 1.0. Release 1.0's RTL stays as it is, and the change is
  a patch in ``eco/`` that the build applies to a copy. The patched RTL
  synthesizes to 44,613 cells (10,453 registers), and the layout gains 11
  scan flops, one clock gate and its two leaf buffers (ECO 1, in the document
  of that name).
* Release 2.0 merges ECO 1 into the RTL and gates the clocks of the register
  groups that `Power`_ lists, on a new layout in the same outline. The RTL
  is frozen again at that layout's first full pass.
* Release 2.1 adds each link's busy history to ``STATUS`` (bits [29:24],
  ``busy_seen``, see `Busy history`_), as a metal-only ECO on the routed
  layout of release 2.0. Release 2.0's RTL stays as it is, and the change is
  a patch in ``eco/`` that the build applies to a copy (ECO 2, in the
  document of that name).
* Release 3.0 merges ECO 2 into the RTL and corrects four faults, on a new
  layout in the same outline: a level-1 node no longer keeps a stale key in
  the high mark (see `Merge tree`_), a link whose front-end trails the others
  rejoins after an unlock (see `Link buffer`_), the orbit count ignores a
  level that is high when the reset ends (see `Configuration ring and
  registers`_), and a table write that has executed reaches the SRAM whole
  through a reset (see `Bunch window`_). The invariant assertions of the RTL
  fail on an unknown value again, from the first reset on.

Data flow
=========

Each front-end link delivers frames on four data lanes with its own forwarded
clock. The link receiver finds the frame boundary, checks each record and
passes it through an asynchronous FIFO into the core clock domain. Each link
has an SRAM buffer that absorbs bursts. A tree of five two-input merge nodes
takes the six buffer heads and emits one stream sorted by time. The bunch
window looks up each hit's bucket in the fill-pattern table and drops hits
outside their window. The coincidence window holds recent hits and merges
each new hit into a neighbouring entry of the same link, or inserts it. Released
entries pass through an SRAM FIFO to the output port.

.. table:: Units

   ======================  ===============  ====================================================
   Unit                    Clock            Function
   ======================  ===============  ====================================================
   ``link_rx`` (x6)        link, then core  Lane capture, frame lock, start-orbit filter,
                                            order check, asynchronous FIFO, clock monitor
   ``link_buffer`` (x6)    core             1024x64 SRAM ring buffer, head FIFO, link bound,
                                            presence
   ``merge_tree``          core             Five ``merge_node`` instances in three levels
   ``bunch_window``        core             1024x32 fill-pattern table, window and gate check
   ``coinc_window``        core             Compare-and-update window of ``WINDOW_DEPTH``
                                            entries
   ``out_fifo``            core             512x64 SRAM FIFO
   ``out_port``            core             Two-word serializer, orbit words, forwarded clock
   ``config_ring``         ring             44-bit shift register, load and read return
   ``config_regs``         core             Settings, status, counters, orbit counter
   ======================  ===============  ====================================================

Rates
-----

A link delivers one frame every 13 cycles of its 100 MHz clock, so six links
bring at most 46.2 M records per second, and 46.6 M at the link clocks' upper
limit of 101 MHz. The merge tree forwards one record
per core cycle, 100 M per second. The output port sends one two-word frame
every two core cycles, 50 M frames per second. Each orbit word takes one
frame, so the event capacity is 50 M per second less one frame per orbit.
The merge tree can therefore drain a backlog at more than twice the input
rate, and the output port sets the sustained event rate.

The testbench measures both rates in its workload run and reports two
figures, which the sign-off holds to their goals:

* ``merge_rate_pct`` is 100 times the records that leave the merge tree in
  backlog cycles, divided by the backlog cycles. A backlog cycle is one in
  which ``merge_hold`` is clear, at least one link is present, every present
  link has an unread record in its SRAM and the root's output is not stalled.
  Its goal is 100.
* ``output_mevents_per_s`` counts frames (events and orbit words) per
  microsecond on the output port while the output FIFO holds events. Its goal
  is 50.

Time and order
==============

Every record carries a 24-bit time {orbit[8:0], bucket[9:0], fine[4:0]}. A
bucket holds 32 fine bins. Times are compared modulo 2^24 in serial-number
order, so time a is before time b when (b - a) mod 2^24 lies between 1 and
2^23 - 1. Differences are never taken by plain subtraction, because the ring
may have fewer buckets than 1024 and the time number then skips at each orbit.

The merge order is the key (time, link). An earlier time goes first, and at
equal times the lower link goes first. Keys of different links are never
equal, so the merged stream depends only on each link's accepted records and
not on when they arrived.

Nothing held in the chip may age past half the time range, which is 256
orbits at 1024 buckets. Every hit or marker renews its link's bound, the window is
emptied when input stops (see `Coincidence window`_), and every run start
clears the held times.

Units
=====

Link receiver
-------------

The data lanes are sampled on the rising edge of the link clock by capture
flops next to the pads. After the link-domain reset, an unlock or a relock
request, the deframer hunts for the frame boundary. A round counter steps
through the 13 positions of a frame. Its first round starts with the nibble
after the hunt starts, and every round ends at position 12. At each position
the deframer checks whether the nibble is a header code (hit or marker) and
keeps the results of the last 8 checks there. The hunt start sets all of them
to bad.

.. table:: Hunt terms

   =========  ===============================================
   Term       Condition on a position's last 8 check results
   =========  ===============================================
   full       all 8 good
   present    at least 6 good
   =========  ===============================================

The deframer decides only at a round end, after the check of position 12. A
position wins a round end when it is full and no other position is present.
The deframer locks when the same position wins two round ends in a row, and
otherwise keeps hunting. A full position needs 8 checks, so nothing wins
before the 8th round end, and a clean stream locks at the 9th. The first frame
delivered is the one whose header falls in the 10th round.

The presence test guards against a payload group that imitates a header for
many frames (the orbit bits). While the imitation lasts, the group is full
whenever the true header is, so neither wins. A true header with one or two
bad codes among its last 8 checks is still present and keeps the group from
winning. When the imitation ends, the group stays present through its first
two bad checks. With clean headers the true header then wins at the end of the
round of the group's third bad check and locks one round later. The lock
waits until the imitation ends, which can take up to 32 orbits. A stream that
stops cannot give a false lock, because the group fails within one round of
the true header, while the true header stays present for two bad checks. A
true header with three or more bad codes among its last 8 checks no longer
blocks a full group, so a link with that error rate can lock on an imitation.

While locked, every 13th nibble is a header. A good header makes the next 12
nibbles a payload, which is pushed into the link FIFO as one hit or marker
entry. A bad header pushes a frame-error entry and its payload is discarded.
Four bad headers in a row unlock the deframer (the fourth entry is flagged as
unlock) and the hunt restarts. A new lock pushes a lock entry first.

The link FIFO is asynchronous with Gray-coded pointers and holds 4 entries.
A frame arrives every 13 link cycles and the core side takes one entry per
cycle, so it cannot fill while the core side runs. An entry that finds it full
is lost without a count.

The core side takes each entry as follows:

* A lock entry sets the link locked and clears its order-check predecessor.
* A frame-error entry increments the frame-error counter. If it is flagged as
  unlock, the link becomes unlocked.
* A hit or marker that arrives while the link is unlocked is discarded
  without a count.
* A hit or marker that arrives while the link is locked goes through the
  start-orbit filter and then the order check. If it survives both, it is
  delivered to the buffer and counted as a record (a hit) or a marker.

The start-orbit filter opens a run by record time rather than arrival time,
so links with different front-end latencies start at the same orbit. Reset
leaves the filter open and run arm closes it. While it is closed, a hit or
marker whose orbit lies before ``START_ORBIT`` modulo 512, which means
(orbit - ``START_ORBIT``) mod 512 is 256 or more, is dropped and counted as a
start drop. The first one at or after ``START_ORBIT`` opens the filter, and it
stays open until the next arm.

The order check drops and counts a hit or marker whose time is before that of
its predecessor, the last hit or marker the link delivered. Equal times pass.
Run arm, each lock entry and the link reset clear the predecessor.

A monitor in each receiver detects a stopped link clock, because a lock flag
in a stopped domain cannot clear. A flop in the link domain toggles every
second link cycle. The core side synchronizes it and counts the core cycles
since its last change. After 32 cycles without a change the link clock is
declared lost. The clock-loss counter is incremented, the link becomes
unlocked, and a relock request (a toggle, synchronized into the link domain)
makes the deframer hunt again once its clock returns. The ``locked`` status
of a link means that the core side is locked and its clock is not lost.

Link buffer
-----------

Each link buffer is a 1024x64 single-port SRAM used as a ring buffer, one hit
per word with bits 63:48 zero. Markers never enter the SRAM. Writes have
priority on the port. When the SRAM holds 1024 hits, a new hit is dropped and
counted as an overflow drop.

Reads prefetch into a head FIFO so that one link can deliver a record every
cycle while it is not writing. The read loop (read decision, SRAM enable
register, SRAM, read data register, head) takes four cycles, and the head
storage, counting reads in flight, holds 6 records, which also covers write
steals. Address, data and control of the SRAM come straight from registers,
and the read data goes straight into a register at the macro's pins. While
the SRAM holds nothing and no read is in flight, an arriving hit may go
straight into the head FIFO, which keeps the order and saves the SRAM trip.

The link's bound is the time of the newest hit or marker it delivered. Every
delivered hit or marker renews it, and run arm, disable and the link going
absent clear it. The buffer shows the merge tree one of three things:

* the oldest record of the head FIFO, when there is one,
* otherwise the bound, as a marker that is compared but never taken, when
  the SRAM, the reads in flight and the head FIFO are all empty and the bound
  is valid,
* otherwise nothing. A present link that shows nothing blocks the tree.

A link is absent after reset, while disabled, and after it went absent. An
absent link never blocks the tree. An absent link that is enabled and locked
joins with the first item that arrives whose key (time, link) is after the
merge tree's high mark, or with the first hit whatever its key, or with any
item when the high mark is not valid. That item is delivered if it is still
after the high mark when the join is confirmed (below).
A marker that arrives while the link is absent and is not after the high mark
is dropped and counted as late, and the link stays absent.

The join is made free of races in two steps, because the tree may take records
from other links in the very cycle in which the check is made. The link first
claims presence, so that the tree sees a present link without a head and
waits. Three cycles later, when every take that the tree made before the claim
shows in the high mark, the joining item is checked against it. If it is not
after the high mark, it is dropped and counted as late, and the link takes
the high mark as its join mark. The link stays present, and until it delivers
an item it shows the tree the join mark as its bound and delivers only a hit
or marker whose key is after the join mark. The bound it shows has the join
mark's time and the link's own number, or link number 7 where the join mark's
link is higher than its own, so that the key shown is never before the high
mark and the stream's keys never decrease. Every other one is dropped
and counted as late.

This keeps a returning link, for example one that relocks with a backlog
after a burst of header errors, from sending records earlier than those the
tree has already passed on, and it lets a link whose front-end's times trail
those of the other links rejoin. Its first hit makes the tree stop at the join
mark, only its items before the mark are lost, and the other links' records
wait in their buffers until its items reach the mark, as they do behind such
a link while it is present. A link that trails the others by longer than
their buffers can hold (1024 hits each) makes them overflow in the same way.
A returning link that sends only markers behind the high mark stays absent
and never stops the tree.

A present link drops, as late, a hit or marker whose time is before its
bound, and a time equal to the bound passes. Such items arrive when the link
unlocks while it still holds records and locks again before they have left,
since the lock entry clears the order check's predecessor while the bound
stays.

When a present link becomes unlocked (lock lost, four bad headers or clock
loss), it stays present while it still holds records in the SRAM, in flight
or in the head FIFO, so that they are merged in order. Once all are empty it
goes absent and its bound is cleared. Disabling a link empties its buffer at
once and makes it absent.

A link is backlogged while its SRAM holds an unread hit.

The fill of a link is the number of hits that its buffer has taken for the
SRAM and not yet chosen to read, 0 to 1024. It goes up in the cycle after the
buffer takes a hit for the SRAM and down in the cycle after the buffer decides
to read one. Hits in the head FIFO, including those that bypass an empty SRAM,
are not counted.

A link becomes busy when its fill is above ``BUSY_THRESHOLD``, and it stays
busy until its fill is at or below its release mark. The release mark is
``BUSY_THRESHOLD`` minus ``BUSY_HYSTERESIS``, or 0 where ``BUSY_HYSTERESIS`` is
not below ``BUSY_THRESHOLD``, in which case a busy link stays busy until its
SRAM is empty (up to six records can still wait in the head FIFO). The fill
therefore has to fall by more than the hysteresis before busy ends, and a fill
that hovers at the threshold no longer toggles ``busy`` every few cycles. For
example, with ``BUSY_THRESHOLD`` at 768 and ``BUSY_HYSTERESIS`` at 16, a link
becomes busy at a fill of 769 and leaves busy at 752.

Each link keeps its busy state in one flop, updated every core cycle. A link
that is not busy compares its fill with ``BUSY_THRESHOLD``, and a busy link
compares it with the release mark, both as the registers stand in that cycle.
A disabled link is never busy, and disabling it clears its state. Core reset
clears every link's state, and a run arm leaves them as they are. With
``BUSY_HYSTERESIS`` at 0 the release mark equals the threshold, and a link is
busy exactly while its SRAM holds more hits than ``BUSY_THRESHOLD``, as in
release 1.0.

A write to either register takes effect in the cycle after its execution, and
each link's state is judged against the new values from then on. A busy link
stays busy only while its fill is above the new release mark, and leaves busy
one cycle later if its fill is at or below it. For example, a busy link with a
fill of 800 and ``BUSY_HYSTERESIS`` at 64 leaves busy when ``BUSY_THRESHOLD``
is raised from 768 to 1000, because its new release mark is 936, but stays
busy when the threshold is raised to only 900 (release mark 836). A link that
is not busy becomes busy one cycle later if its fill is above the new
threshold, so lowering the threshold below a link's fill raises busy even
though the fill did not change.

Busy history
------------

The settings unit keeps six ``busy_seen`` flops, one per link, on the
free-running core clock and core reset. Each takes
``link_busy[k] | (busy_seen[k] & ~run_arm)`` every cycle, where
``link_busy[k]`` is link k's busy flop and ``run_arm`` is the registered
run arm, high in the cycle after a ``CONTROL`` write with bit 7 set executes.
The link's busy state therefore has priority over the clear, so a link that
is busy in the run-arm cycle stays recorded. ``STATUS`` reads the flops in
bits [29:24], through the read multiplexer and the ``result`` register like
every other ``STATUS`` bit.

Merge tree
----------

The tree has three levels. On level 1, node n0 takes links 0 and 1, n1 takes
links 2 and 3 and n2 takes links 4 and 5. On level 2, n3 takes n0 and n1. On
level 3, the root n4 takes n3 and n2. Every node has registered outputs with a
skid buffer and takes one item per cycle while its output is taken every
cycle.

Each node input shows present, valid and an item. A node forwards only when
every present input shows a head, and it takes the input with the earliest
key. If that head is a record, it is taken into the node's output register.
If it is a bound, nothing is taken, and the node's output shows a bound with
that key while its output register holds no record. A node whose inputs are
all absent is absent. A node whose output register is empty and one of whose
present inputs shows no head is present without a head.

The root emits a marker into the stream when the bound it shows has advanced
past the last marker it emitted, at most one item per cycle and records
first. A record that leaves after the last marker retires it, so that the
marker cannot age while records alone leave; any later bound lies after that
record. The stream that leaves the root therefore holds records and markers
with keys that never decrease.

While ``merge_hold`` is set, no node takes anything and the root emits
nothing. You set it when you open a run, so that no link's first records are
dropped as late because another link joined first (Bivalve-ROC integration
notes, section Run start).

The high mark is the latest key that any level-1 node has taken or that the
root emitted as a marker. Every record passes a level-1 node, so the high mark
covers records held in any output register or skid buffer of the tree. Each
level-1 node keeps the last key it took as a candidate, and the root's last
marker is a candidate from its emission. In every cycle the latest valid
candidate is registered as the high mark. A candidate is dropped in any cycle
in which it is not the latest, unless its node takes again or the root emits
a marker in that cycle, so the latest always stays. Keys compare in
serial-number order, so a key that a node kept after its links left would,
once more than half the time range old, compare as later than every new key
and refuse every join; dropped, it never ages. The high mark's valid bit is
cleared by run arm, and when no link is present while the tree, the bunch
window and the coincidence window all hold nothing. The tree reports
``none_present`` when no link is present and it holds nothing itself. The wait
for the windows matters because a new stream may start earlier than entries
still held there; the merge model found a hit lost that way when the high
mark was cleared with the tree alone (see the model record).

Bunch window
------------

The bunch window reads the 1024x32 fill-pattern table at the hit's bucket.
The read takes an address register, the SRAM access and a read register, and
the check follows in the next cycle. A hit passes when its fine time lies
between the word's window start and window end, both inclusive, and the
word's gate class is enabled in ``GATE_ENABLE``. It leaves with that gate
class. Any other hit is dropped and counted. Markers pass unchanged and do not
read the table.

Ring accesses to the table go through the same SRAM port. Each takes the port
for one cycle, and the hit stream waits for that cycle. No item is lost.
Bivalve-ROC interface, section Access conflicts, gives the order of a hit's
read and a ring write.

A ring write executes when the bunch window takes it: that edge sets the
table SRAM's enable and write registers, and the SRAM writes on the next edge.
Those two registers have no asynchronous reset. They clear on a clock edge
while the core is in reset, and the clock runs during reset, so a ``rst_n``
that falls between the two edges leaves the SRAM's controls, address and data
as they are until the write edge, and the word takes its new value. A write
that has not executed when ``rst_n`` falls is lost, and the word keeps its old
value. ``rst_n`` that falls within the registers' setup and hold window of
the edge that takes the write may leave that take, and so the write's
controls and address, unresolved until the next edge; the chip keeps the
table through a reset only outside that window of a few tens of picoseconds.
The other SRAMs' contents are not kept through a reset, and their controls
clear at once.

Coincidence window
------------------

The window holds ``WINDOW_DEPTH`` entries, set to 16. The plan put it at 32
and allowed 16 to 48 after trial synthesis, since it moves the cell count more
than anything else and leaves the throughput unchanged. The first full
synthesis gave 50,656 cells at 32 entries against an estimate of about 32,000,
so the window was set to the smallest depth allowed (see the run record of the
first synthesis). The entries form a circular buffer in
insertion order, oldest first, and each entry's registers sit behind their own
clock gates. An entry holds its link, the pixel it shows, the time of its
first hit, its deadline, the gate class of its first hit, the largest single
time over threshold (8 bits) and the sum of time over threshold (11 bits,
saturating at 2047).

The deadline is computed once, at insertion, from the hit's time and the
``COINC_TIME`` and ``HARMONIC`` settings. With p = bucket x 32 + fine +
``COINC_TIME``, if p is at least ``HARMONIC`` x 32 then ``HARMONIC`` x 32 is
subtracted from p and the orbit is incremented modulo 512. The deadline is
{orbit, p[14:5], p[4:0]}. Carrying the deadline into the next orbit at the
harmonic number lets a hit at the end of one orbit merge with its neighbour at
the start of the next, whatever the number of buckets.

A hit H matches an entry E when all of the following hold:

* E is valid and belongs to the same link,
* the rows differ by at most one and the columns differ by at most one, with
  no wrap from 255 to 0, and the pixels are not equal (E's pixel is the one it
  shows),
* H's time is not after E's deadline.

Each hit is compared with every entry and the window is updated in the same
cycle, because each hit must see the window that the previous one left. The
oldest matching entry takes the hit. Its sum grows by H's time over threshold,
saturating, and if H's time over threshold is larger than the entry's largest
single value, the entry takes H's pixel and that value. A tie keeps the
entry's pixel. The entry's first time, deadline, link and gate class never
change, so a merge cannot disturb the order of release.

A hit that matches nothing becomes a new entry at the young end. If the window
is full, the oldest entry is released in the same cycle and the hit takes its
place, so that a dense bunch cannot stop the window. This release counts as
forced only when H's time is not after the oldest entry's deadline.

The window keeps the newest time seen at its input, from hits and markers
alike. When that time is after the oldest entry's deadline, the oldest entry
is released. At most one entry is released per cycle, oldest first. While the
merge tree reports ``none_present`` and the bunch window holds nothing, the
oldest entry is released every cycle regardless of its deadline, so that a run
that ends by disabling every link leaves nothing stale behind. Run arm empties
the window without releasing anything and clears the newest time.

A released entry leaves as one output FIFO word. If the output FIFO cannot
take it, releases wait, and a hit that needs a forced release waits too. The
window's ready signal comes from a register rather than from the compare.

Deadlines grow with insertion order, so the released sequence and the contents
of every event depend only on the sorted hit stream. The timing of releases
and markers does not change them, apart from the release without deadlines,
which happens only when no link is present.

Output FIFO and port
--------------------

The output FIFO is a 512x64 single-port SRAM. Reads have priority on the
port, and the port needs a read at most every second cycle. A small register
stage absorbs writes during reads, so that one write per cycle is accepted in
bursts while space remains.

The output port sends each event as one frame of two core cycles, preceded by
an orbit word whenever the event's orbit differs from the last orbit sent, and
before the first event after reset or run arm. An event reaches the port's
output flops 7 cycles after the FIFO accepts it, and frames follow back to
back while accepted events wait. Bivalve-ROC interface, section Output port,
gives the exact rule.

.. table:: Output FIFO path of an event accepted in cycle W

   =====  ====================================================================
   Cycle  Stage
   =====  ====================================================================
   W      Accepted into the write stage
   W+1    Write stage head, write issued unless a read takes the SRAM port
   W+2    SRAM write (enable, address and data from their registers), read
          issued
   W+3    SRAM read
   W+4    SRAM output
   W+5    Read data register at the macro's pins
   W+6    Head register, taken by the port
   W+7    First word on ``out_frame`` and ``out_data``
   =====  ====================================================================

The head and pin registers and the reads in flight hold at most two words.
While the port sends back to back, each take issues the next read, and that
word reaches the head register in time for the following take. A write waits
only for reads of words ahead of it, so the wait never delays its event
beyond the later of W + 7 and the end of the previous frame.

``out_frame`` and ``out_data`` come straight from flops at the east edge.
``out_clk`` is the core clock at those flops' clock-tree leaf, inverted and
delayed in the ``clock_forward`` wrapper (see `Output window`_). In RTL
simulation it is the inverted clock without delay.

Configuration ring and registers
--------------------------------

The ring is a 44-bit shift register on ``ring_clk``. You shift a frame in on
``ring_in``, most significant bit first, and end each transaction with one
cycle of ``ring_load``. The load hands the frame to the core, which executes
it once, and fills the shift register with the result of the most recent read
the core executed. That result leaves on ``ring_out`` while you shift in the
next frame, so a read's data comes back one transaction later. The core
executes a read only after the frame's toggle has passed its synchronizer,
too late for the shift that follows the load, so the shift register takes
the result at the next load instead.

The frame and the handshake cross from the ring into the core by a toggle and
a two-flop synchronizer. The frame itself is held stable from its load to the
next load, and the read result is held stable in the core from its execution
to the next load, so neither needs a synchronizer of its own. Table accesses
go through the bunch window's port. Writes to read-only addresses are
ignored, and reads of unmapped addresses return 0.

Run arm is a one-cycle pulse produced by a ``CONTROL`` write. It clears the
window without output, the newest time, the link bounds, the order-check
predecessors, the high mark, the last orbit sent and every chip and link
counter, and it closes every start filter. Records already in the buffers, the
tree, the bunch window and the output FIFO go on.

The ``orbit`` input passes a two-flop synchronizer and a rising-edge detector.
Each rising edge increments ``ORBIT_COUNT``, which runs in step with the
front-ends' orbit fields. The synchronizer's two stages and the detector's
last level have no reset: the core clock runs during reset, so they follow
``orbit`` while the count is held at 0, and a level that is high when the
reset ends is not an edge. An edge in the last two core cycles of the reset
may count, since the synchronizer carries it past the release, and every edge
after the release counts. A pulse must stay high for at least 20 ns, and low for
as long before the next one, to be seen.

``busy`` is a registered core output. It is high while the core is in reset
and otherwise while any enabled link is busy. It follows a change of a link's
fill, or the execution of a register write, within two core cycles: the link's
state flop takes the change in the first and the output flop in the second.

SRAM wrappers
-------------

Each SRAM stands behind a wrapper (``sram_1024x64``, ``sram_1024x32`` or
``sram_512x64``) that ties the BIST port off, writes whole words and holds
``A_DLY`` high. The unit drives an enable and a write select from registers,
and the wrapper makes the macro's three controls from them. While ``A_MEN`` is
high, exactly one of ``A_WEN`` and ``A_REN`` is high, so a write cycle holds
``A_REN`` low and a read cycle holds ``A_WEN`` low. With both high the macro
would also read during a write and pass the written word to its output, which
no unit uses. While ``A_MEN`` is low the other two controls have no effect.

.. table:: SRAM controls in each cycle (``A_MEN``, ``A_WEN``, ``A_REN``)

   ==========================  ====================================  ====================  ===========================
   SRAM                        Instance under ``u_core``             Write cycle           Read cycle
   ==========================  ====================================  ====================  ===========================
   Link buffer k (k = 0 to 5)  ``g_link[k].u_link_buffer.u_sram``    1, 1, 0 (hit stored)  1, 0, 1 (prefetch)
   Bunch table                 ``u_bunch_window.u_bunch_table``      1, 1, 0 (ring write)  1, 0, 1 (hit or ring read)
   Output FIFO                 ``u_out_fifo.u_out_fifo``             1, 1, 0 (event in)    1, 0, 1 (event out)
   ==========================  ====================================  ====================  ===========================

Pipeline and latency
====================

From a buffer read to the window input the pipeline has a fixed depth of at
most 11 core cycles without contention. The window's release point relies on
it, because the window judges deadlines by the time at its own input. The
stages are:

.. table:: Stages from a buffer read to the coincidence window

   =====  ====================================================================
   Cycle  Stage
   =====  ====================================================================
   1      Link buffer SRAM read (address and enable from their registers)
   2      Read data register at the macro's pins
   3      Head FIFO, shown to the merge tree
   4      Merge level 1 output register (n0, n1, n2)
   5      Merge level 2 output register (n3)
   6      Merge level 3 output register (n4, the root)
   7      Table address register
   8      Table SRAM read
   9      Table read register
   10     Window and gate check, into the bunch window's output register
   11     Compare-and-update in the coincidence window
   =====  ====================================================================

A hit that bypasses an empty SRAM enters at cycle 3. The read decision and the
SRAM enable register before cycle 1 are not counted. A stall anywhere
downstream, a table access from the ring, or a write that takes the buffer's
SRAM port adds cycles, and skid buffers keep every item through a stall.

Protocol models
---------------

The merge and the window were model-checked in Murphi before their RTL was
final (``make model``, outside CI; the model record is ``model/README.rst``).
The merge model has three links on two levels with bounds, lock loss, relock,
return and merge_hold; the window model has two entries and covers the
one-cycle compare-and-update with forced release and flush. Both check order,
no loss or duplication and no deadlock. Their sizes leave out the prefetch
path, the modulo-2^24 wrap, skid buffers and the harmonic carry, which the
unit benches and the reference model's tests cover.

The models settled four rules, each now in this specification and each with a
failing variant kept in ``make model``:

- A returning link claims presence before its join is confirmed against the
  high mark. A check in one cycle let a record overtake one that a level-1
  node took in the same cycle.
- A present link drops, as late, a record earlier than its own bound. Without
  it a relock before the link has drained let an older record in behind a
  newer one.
- A full window releases its oldest entry when a hit matches nothing (R1).
- The high mark is cleared only once the windows behind the tree are empty
  too (see `Merge tree`_).

Clocks and domains
==================

.. table:: Clocks

   ==================================  ===========================  ===========  =====================================
   Clock                               Source                       Period       Domain contents
   ==================================  ===========================  ===========  =====================================
   ``clk``                             Pad at the south-west        10 ns        Everything not listed below
                                       corner
   ``link0_clk`` to ``link5_clk``      Forwarded by each front-end  10 ns ± 1%   Lane capture, deframer, write side of
                                                                                 the link FIFO, clock monitor toggle
   ``ring_clk``                        Board                        100 ns       Ring shift register and load logic
   ``out_clk``                         Made from ``clk`` at the     ``clk``'s    No logic inside the chip
                                       output flops' leaf
   ==================================  ===========================  ===========  =====================================

The link clocks are asynchronous to the core and to each other, and the ring
clock is asynchronous to all of them. A link clock may run up to 1% fast. The
constraints time it at 10 ns, and every path of mode ``func`` keeps more than
0.1 ns of setup slack at each corner (run release_3_0), which covers a period
1% shorter. Every signal that crosses between
domains goes through one of the following structures.

.. table:: Domain crossings

   ========================  ===================================  ===========================================
   From, to                  Signal                               Structure
   ========================  ===================================  ===========================================
   Link N to core            FIFO entries                         Asynchronous FIFO, Gray pointers,
                                                                  two-flop synchronizers
   Link N to core            Clock monitor toggle                 Two-flop synchronizer
   Core to link N            Relock request toggle                Two-flop synchronizer
   Core to link N            Link reset (chip reset, disable)     Asynchronous assertion, two-flop release
   Ring to core              Frame toggle                         Two-flop synchronizer, frame held stable
   Core to ring              Read result                          Held stable until the next load
   Board to core             ``orbit``                            Two-flop synchronizer, edge detector
   Board to every domain     ``rst_n``                            Reset synchronizer per domain
   ========================  ===================================  ===========================================

Modes
-----

.. table:: Modes

   =========  =============  ===========  =================================================
   Mode       ``test_mode``  ``scan_en``  Clocks
   =========  =============  ===========  =================================================
   ``func``   0              0            All of the above
   ``shift``  1              1            ``clk`` only, at 50 ns, in every domain
   =========  =============  ===========  =================================================

In mode ``shift`` a clock mux wrapper (``clock_mux``) in each link clock path
and in the ring clock path selects ``clk``, so the constraints of that mode
define ``clk`` alone. Both control pins are static in operation. With
``test_mode`` high and ``scan_en`` low the chip runs capture cycles on
``clk``, which are not timed as a mode of their own.

Resets
======

``rst_n`` is the chip reset, active low. It reaches every domain (core, ring
and each link) through that domain's reset synchronizer, which asserts the
reset at once and releases it on the second rising edge of the domain's clock
after ``rst_n`` rises (the third when ``rst_n`` rises inside the setup window
of an edge). In ``test_mode`` every synchronizer is bypassed and ``rst_n``
drives each domain's reset directly.

Each synchronizer's output reaches its domain through a buffer tree that
the flow builds on the final global placement. Synthesis and timing-driven
placement leave these nets as long chains, so the flow takes every buffer and
inverter off them, splits the sinks by location into groups of at most eight,
each group within 120 um (half perimeter), and buffers each group at its
centre. The levels above group eight buffers each within 360 um and then
1080 um. The core reset reaches 5,527 flops through four such levels. The
router then adds repeaters about every 100 um on the upper levels of the
reset trees, because a long wire into reset pins could be flipped by its
switching neighbours. The ``scan_en`` tree is built the same way and keeps
its four levels.

Each link's enable bit is the reset of that link alone. The link domain is in
reset while the chip reset is asserted or the link is disabled, with the same
asynchronous assertion and synchronized release. The core side of the link is
cleared synchronously while the link is disabled.

.. table:: What each reset does

   ==============================  ==============================================  ================================
   Reset                           Clears                                          Keeps
   ==============================  ==============================================  ================================
   ``rst_n`` low                   Every domain. Settings return to their reset    Bunch table contents (the SRAM
                                   values, so every link is disabled. Counters,    is not cleared, and its
                                   status, window, buffers, FIFOs, tree and the    contents are undefined after
                                   ring's shift register and read result clear.    power-up). A table write that
                                                                                   has not executed when
                                                                                   ``rst_n`` falls is lost.
                                   ``busy`` is high and the output port idles.
   ``link_enable[k]`` low          Link k's receiver in both domains, its link     Link k's counters. Every other
                                   FIFO, its buffer and head FIFO (the records in  link, the tree and everything
                                   them are discarded), its bound, presence,       downstream, which go on
                                   start filter and order check                    without link k
   ==============================  ==============================================  ================================

A record that the tree has already taken from a link goes on when that link
is disabled. Run arm is not a reset. It is described under
`Configuration ring and registers`_.

Minimum lengths
---------------

``rst_n`` must stay low for at least 400 ns with every clock running. That is
four periods of ``ring_clk``, the slowest clock, so every domain sees at least
three rising edges while its reset is asserted, and logic that is cleared on a
clock edge behind a synchronizer is clear before any domain leaves reset. A
link whose clock is stopped stays in reset until its clock runs, which does no
harm because every link is disabled after the chip reset.

``link_enable[k]`` must stay low for at least 100 ns (10 core cycles) with
link k's clock running, so that the synchronous clear of the core side and the
link domain's synchronizer both complete. Two ring writes are always further
apart than that, so a disable followed by an enable through the ring always
meets it.

A link may also be disabled while its clock is stopped. The link domain's
reset is then asserted at once, as always, and the core side is cleared on
the core clock, so the link is absent and its buffer is empty after 10 core
cycles. The link domain itself leaves reset only once its clock runs again,
two rising edges after the enable returns. The core clock must run whenever
a reset is asserted or released, because every domain's core side is
cleared and released on it.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. table:: Ports while the logic behind them is in reset

   ===================================  =====================  =============================================
   Ports                                Logic behind them      While it is in reset
   ===================================  =====================  =============================================
   ``linkN_data``                       Link N domain          Lanes are ignored and no frame is captured
   ``ring_in``, ``ring_load``           Ring domain            Shifts and loads are ignored. The shift
                                                               register stays clear, so ``ring_out`` is 0
   ``out_frame``, ``out_data``          Core                   Idle (``out_frame`` 0, ``out_data`` 0)
   ``busy``                             Core                   High
   ``orbit``                            Core                   Edges are ignored and ``ORBIT_COUNT`` stays 0
   ===================================  =====================  =============================================

The first transfer that a domain accepts is the one on the first rising edge
of its clock after its synchronizer releases. For the ring this is the third
rising edge of ``ring_clk`` after ``rst_n`` rises, or the fourth, so you can
start shifting on the fourth edge in every case. A link domain accepts lanes
from the third or fourth rising edge of its clock after it is enabled, and the
deframer then hunts for the frame boundary.

Scan
====

Every flop of every domain is a scan flop. Six chains of equal length, within
one flop, are stitched by location after the first global placement. Chain k
(k = 0 to 5) enters on ``linkK_data[0]`` and leaves on ``out_data[k]``, which a
``test_mode`` mux in the RTL selects. A lockup latch is inserted where a chain
passes from one clock-tree branch to another, and no chain ends on a
synchronizer's first stage. The clock gates take their test enable from
``scan_en``, so every gated register shifts. Mode ``shift`` is timed at 50 ns
(20 MHz) with the same uncertainties as mode ``func``, and a scan shift
simulation flushes every chain.

The flow swaps every flop for its scan twin after the floorplan and joins
its scan enable to the ``scan_en`` pad. After a first global placement it
orders the flops into the six chains: the 10,484 flops of release 3.0 into
chains of 1748 (chains 0 and 3) and 1747 flops. Chain k starts with the flops
of link k's domain, lane 0's capture flop first and then each nearest flop
in turn, and goes on through the core
flops of one of six horizontal bands, walked in 40 um columns from west to
east. The 102 ring flops join the chain whose link segment ends nearest to
them. A lockup latch (``sg13g2_dllrq_1``, clocked by the launching flop's
clock, reset tied inactive) stands at each domain change, seven in all, and
each synchronizer keeps its two stages next to each other in stage order.
The chain ends join the scan inputs of the six ``scan_out_mux`` cells, which
the RTL ties low. Each chain enters through a buffer of its own behind the
``linkK_data[0]`` pad, beside a second buffer that feeds lane 0's capture
flop, and the pad's net between them is kept from repairs. The hold delay that the scan-in path needs in
mode ``shift`` (about 3 ns at slow, because ``clk`` reaches the link flops
late in that mode) therefore stays behind that buffer and off the lane's
path in mode ``func``.

The ``scan_en`` pad drives every scan flop and clock gate through a tree
that the flow builds on the final global placement, like the reset trees
(see `Resets`_).

Floorplan
=========

The die size follows from the macro and cell areas, and the pad ring then has
room for the pads.

.. table:: Derived sizes

   ====================  ================  ==========================================================
   Quantity              Value             Derivation
   ====================  ================  ==========================================================
   Macro area            1.87 mm2          Six 784.5 x 336.5 um, one 416.6 x 336.5 um and one
                                           784.5 x 191.3 um SRAM
   Standard-cell area    about 0.78 mm2    After the clock tree and repair (estimate)
   Utilization           52%               Standard cells and macros over the core, from the
                                           requirements (Targets)
   Core                  about 2.26 mm     Square root of (1.87 + 0.78) / 0.52 mm2
                         square
   Pad ring depth        360 um per side   70 um seal ring, 70 um bond pad, 180 um pad cell,
                                           about 40 um core ring
   Die                   about 2.98 mm     Core plus twice the pad ring depth
                         square
   Pad-limited die       2.88 mm           28 pads of 80 um on the east side between two corner
                                           cells, 2 x 320 um from the die edge
   ====================  ================  ==========================================================

The die is therefore set by the core, with about 100 um to spare on the
busiest side, where the pad pitch comes to about 84 um. Core and die are
fixed at RTL freeze from the first full pass's cell area.

.. table:: Outline at RTL freeze

   ====================  ================  ==========================================================
   Quantity              Value             Derivation
   ====================  ================  ==========================================================
   Standard-cell area    1.074 mm2         Routed, with scan, clock trees and repair (run
                                           s3_first_signoff)
   Macro area            1.874 mm2         The eight SRAMs
   Core at 52%           2381.0 um         Square root of (1.074 + 1.874) / 0.52 mm2
   Core, frozen          2388.96 um        Next multiple of 30.24 um, which holds whole sites and
                         square            rows (79 x 30.24 um)
   Pad ring depth        362.88 um         360 um rounded up to the same grid
   Die, frozen           3114.72 um        Core plus twice the pad ring depth
                         square
   ====================  ================  ==========================================================

The frozen core gives 51.6% on the routed area of run s3_first_signoff. The
flow reads it as ``CORE_SIDE_UM``, and without it derives the side from the
synthesized area.

The layout carries spare cells, so that a later fix can be a metal-only
change. They stand in groups at the points of an 8 by 8 grid over
the core, less the points on a macro or its halo. Each group holds two
``inv_1``, one ``inv_4``, two ``nand2_1``, two ``nor2_1``, one ``mux2_1``,
one ``buf_1``, one ``buf_4`` and one scan flop (``sdfrbpq_1``), with their
inputs tied low by the group's own tie cells, at most eight inputs to a tie
cell. The groups come to about 1% of the placed cells and count in the
utilization and the power. They serve no function until a fix uses them.
They are added after the final global placement, when the scan chains are
already stitched, so they join no chain. The spare flop's clock, like its
other inputs, is tied low. The placed checks count such flops apart from
unclocked registers, and fail on any other unclocked register.

Release 2.1 used 30 of the spares for ECO 2. Release 3.0 holds the busy
history in its RTL and uses none of them.

Pads
----

The pads are placed 21 on the north side, 21 on the west, 28 on the east and
20 on the south. Links 0 to 2 enter on the north side and links 3 to 5 on the
west. The output port takes the east side, with ``out_clk`` in the middle,
and wraps onto the east end of the south side with ``out_data[3:0]``. The core
clock pad stands on the south side next to the south-west corner, where the
previous module board had it. The ring, control and test pads fill the rest
of the south side. Each side carries two core VDD, two core VSS, one IOVDD and
one IOVSS pad. Bivalve-ROC interface, section Ports, lists every port with its
side.

Macros
------

Only Metal5, which runs horizontally, crosses an SRAM, because the SRAMs block
Metal1 to Metal4. The macros therefore stand in horizontal rows with their pin
edges facing channels, so that no vertical signal has to cross them.

::

                north pads: link0   link1   link2
     +-----------------------------------------------------------+
     |  rx0          rx1                  rx2        north strip  |
     |  [ BUF0  R0 ]   [ BUF1  R0 ]       [ TABLE R0 ]            |
   W |  channel A: buffer control 0 to 3, heads, merge level 1    |
     |  [ BUF3  MX ]   [ BUF2  MX ]       east column: merge      |  E
   l |  [ BUF4  R0 ]   [ BUF5  R0 ]       levels 2 and 3, bunch   |
   i |  channel B: buffer control 4 and 5, merge level 1          |  out_clk
   n |  rx3 to rx5 in the west strip      window, coincidence     |  out_data
   k |                                    window                  |  out_frame
   s |  ring, settings, reset             [ OUT FIFO MX ] out_port|
     +-----------------------------------------------------------+
        clk (SW corner)  ring  control  test           out_data[3:0]

The north strip for links 0 to 2 and the west strip for links 3 to 5 are
about 120 um deep. Channels facing SRAM pins are about 130 um wide. BUF3
(link 3, entering from the west) stands at the west end of the second row and
BUF2 (link 2, entering from the north-east) at its east end, so that their
core-side paths do not cross in channel A. BUF3 and BUF2 stand back to back
with BUF4 and BUF5. This stack of four macros (about 1570 by 670 um) covers
the core centre and blocks vertical wires, so everything that joins channel A
to channel B runs through the east column or the west strip. The data flows
from the north and west through the channels into the east column and down
to the output FIFO and the east pads.

Power grid and layers
---------------------

The grid has Metal1 rails, Metal5 straps over the rows and across the SRAMs'
supply pins on Metal4, TopMetal1 and TopMetal2 straps, and a core ring on the
top metals joined to the supply pads. Signals route on Metal2 to Metal5. The
static IR drop must stay within 3% per rail and every current within the
technology's DC electromigration limits. The chip gets fill on every layer and
IHP's seal ring.

Clock tree
==========

The ``clk`` pad drives a trunk from the south-west corner along channel B to
a root in the east column beside channel B. The core centre itself lies
inside BUF5, so the root cannot stand there. From the root a balanced tree
reaches the channels, the strips and the east column. SRAM clock pins are
sinks of the same tree as the flops and are balanced with them. Their
internal clock delay is part of their Liberty clock-to-output and constraint
tables, so the tree does not offset them. Clock gates (``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper, test enable from ``scan_en``) sit on
registers that load in groups. Release 1.1 gates the coincidence window's
entries (insert, pixel and sum), the settings, the counters and the ring's
command and result. Release 2.0 adds the groups that `Power`_ lists. The link and ring trees are local to their pads, behind their
clock muxes.

Insertion must stay within 3.5 ns from the ``clk`` pad and skew within 0.6 ns
over every core flop and SRAM clock pin, output flops included. Insertion is
counted from the pad's input pin. The constraints drive the port through a
model of the board's driver, whose edge reaches that pin about 0.5 ns after
the clock's edge at slow, and the clock report gives that figure beside
insertion. The flow's
clock report holds the skew to 0.6 ns twice at each corner: on the arrivals
without derates, and with the 5% early and late derates, where each pair of
sinks is credited with the pessimism on the path that both share (clock
reconvergence pessimism removal at their last common tree pin). The longest
path runs from the pad up to channel B and east along it to the root, then
back through the east column and channel A to the north-west link receivers.
The estimate below rests on that route and on buffered wire at about 0.45 ns
per mm.

.. table:: Insertion estimate at the slow corner

   ================================================  =============  ==========
   Part of the longest path                          Length         Delay (ns)
   ================================================  =============  ==========
   ``clk`` pad, rising edge (``sg13g2_IOPadIn``)                    0.13
   Trunk to the root                                 about 2.8 mm
   Branch to the north-west link receivers           about 2.9 mm
   Buffered wire of trunk and branch                 about 5.7 mm   2.6
   Leaf distribution, about three buffer levels                     0.5
   Total                                                            about 3.2
   ================================================  =============  ==========

The wire rate assumes ``sg13g2_buf_16`` repeaters every 0.5 to 0.6 mm on the
flow's clock wire resistance and capacitance, with delays from the
``sg13g2_stdcell_slow_1p08V_125C`` library. These figures are estimates. The
routed layout's clock report gives insertion and skew per macro and per flop
group and replaces them. If the routed insertion comes out above the limit,
moving the root west along channel B to below BUF5 shortens the longest path
to about 4.3 mm, because the north-west and north-east receivers are then
about equally far.

Power
=====

Release 1.1 draws 80.9 mW on the sustained workload at the typical corner
(the sign-off's power figure, run release_1_1). Release 2.0 must draw at
most 68.0 mW there, with every other target unchanged, so 12.9 mW must go.
The pads take 29.2 mW, most of it the forwarded clock and data into the
board's 8 pF, and that part is fixed by the board interface. The saving
therefore comes from inside the pad ring, where the sign-off counts 31.8 mW
in registers, 14.4 mW in the clock tree, 4.2 mW in the SRAMs and 1.3 mW in
other logic.

Power by unit
-------------

The table splits the sign-off's instance power of the release 1.1 layout
(``power/instances.tsv`` of run release_1_1, workload activity) by the
instance names. Clock tree buffers and gates are counted as the clock tree,
whatever unit they serve. This split puts 0.4 mW of the sign-off's clock
tree figure, the clock nets' own switching, under other logic.

.. table:: Power of release 1.1 on the workload, typical corner (mW)

   ==================  =========  =====  =====  =====
   Unit                Registers  Logic  SRAMs  Total
   ==================  =========  =====  =====  =====
   Link receivers (6)  13.41                    13.41
   Link buffers (6)    10.66             2.30   12.96
   Bunch window        2.22              0.77   3.00
   Merge tree          2.62                     2.62
   Output FIFO         1.28              1.16   2.44
   Coincidence window  1.07                     1.07
   Output port         0.26                     0.26
   Settings and ring   0.20                     0.20
   Other logic                    1.74          1.74
   Clock tree                                   13.99
   Pads                                         29.17
   Total                                        80.89
   ==================  =========  =====  =====  =====

An ungated register costs about 3.8 uW on the workload, almost all of it
the internal power of its clock pin, whether its value changes or not. A
register behind a closed clock gate costs about 0.26 uW (the coincidence
window's gated entries), and a gate (``sg13g2_slgcp_1``) about 1.5 uW. The
ring's registers run at 10 MHz and cost a tenth of that. The synthesis
register report of release 1.0 lists 5,331 registers that have an enable and
no gate, and the instance table puts 20.3 mW on them. Each group's saving
below is its measured instance power times the share of cycles in which its
gate is closed, less 0.26 uW a register and 1.5 uW a gate.

Gated register groups
---------------------

Each group below gets one gate for each set of registers that load together,
through the ``clock_gate`` wrapper. The gate's enable is the OR of every
condition under which a register of the set can change in release 1.1:
loads, synchronous clears on a link disable, a late confirmation, a run arm,
a lock entry or a drained link's leave, and the FIFO read clear. Asynchronous
resets stay on the registers and need no enable. The valid flags that these
clears reset are single registers and stay ungated, so that only the data
registers hold while a gate is closed. The open share is the share of workload cycles in which the
enable is high, read from the sign-off's activity of release 1.1 at the
registers' hold multiplexers.

.. table:: Clock gates of release 2.0, with the enables' open share on the workload

   ====================================  ========  ==========  ============================================================================================  ==========
   Registers                             Gates     Flops       Enable                                                                                        Open
   ====================================  ========  ==========  ============================================================================================  ==========
   Link buffer queue entry               5 a link  48 each     queue put at this entry                                                                       0.5%
   Link buffer head record               1 a link  48          link enabled, no late confirmation, head free, and a record taken from the queue or arriving  2.5%
   Link buffer bound                     1 a link  24          record accepted                                                                               5%
   Link buffer SRAM address              1 a link  10          link enabled, and a hit routed to the SRAM or a read                                          4%
   Link buffer pointers and fill         3 a link  10, 10, 11  link disabled, or a store (write pointer), a read (read pointer) or either (fill)             2% enabled
   Link receiver predecessor             1 a link  24          record delivered                                                                              5%
   Link FIFO word (link clock)           4 a link  51 each     write valid, not full, at this address                                                        1.3%
   Merge node skid register              5         52 each     record taken while the output register is not free                                            1% to 3%
   Merge tree last taken key             3         27 each     level-one take, no clear                                                                      5%
   Merge tree root bound                 1         27          bound shown and taken, no clear                                                               0.7%
   Bunch window queue entry              5         55 each     item written here, or a pop (not the last entry)                                              12%
   Bunch window address item             1         52          hit accepted                                                                                  16%
   Bunch window table write data         1         32          table write taken                                                                             0%
   Window output and skid event          2         57 each     output free and an event from the skid or a release; a release                                9%
   Window newest time                    1         24          hit accepted                                                                                  12%
   Output FIFO stages, head, write data  4         57 each     stage or head loaded, SRAM write issued                                                       8% to 9%
   Output port low word                  1         24          orbit word or event sent                                                                      9%
   Ring frame (ring clock)               1         44          ring load                                                                                     2%
   ====================================  ========  ==========  ============================================================================================  ==========

The 121 new gates (96 in the links, 25 in the core) take 4,647 registers,
so that 7,300 of the 10,453 registers stand behind a gate, against 2,653 in
release 1.1. The synthesized netlist keeps an enable multiplexer on 684
registers, those listed below as ungated, and on none behind a gate.
The open shares were counted on the chip testbench's workload run in
simulation. The link buffer's pointers and fill are open in 31% to 33% of
the workload's cycles, almost all of them while the links are still
disabled at its start, and in about 2% once the links are enabled.

The smallest group worth a gate has four registers whose enable is open in
under half of the cycles. Four such registers save about 7 uW against the
gate's 1.5 uW. A group of more than eight registers gets leaf buffers behind
its gate, and these switch only in the cycles in which the gate is open,
which saves clock tree power too. The RTL gives the final list of gates.

These registers stay ungated:

* the deframer's header history and payload, which shift in every link
  cycle;
* registers that load in every cycle in release 1.1 (the link receiver's
  record, the buffer's SRAM write data and read pins). Their values are read
  only behind a valid bit, so a gate on that bit would save about 3 mW, but
  their contents would then differ from release 1.1 in cycles where nothing
  reads them. They are kept as a reserve should the goal be missed;
* the merge nodes' output registers, whose enable is the node's free output
  and is open in 84% to 99% of cycles, and the tree's high time, which loads
  in every cycle but a clear;
* synchronizers and the flops of every reset synchronizer, which must see
  every clock edge;
* the link FIFO pointers, the buffer's queue pointers and join count, which
  have fewer than four flops each, and counters that move in most cycles,
  such as the link monitor's quiet count;
* the ring's read address, 11 flops at 10 MHz.

Gates in the tree
-----------------

Gates stand beside their registers, and the clock tree is built through
them, so that each gate is a node of the tree and its registers are leaves
below it. Before the tree is built, every gate of more than four registers
is copied, so that each copy drives four neighbouring registers and stands
in their middle. A copy takes the original's clock, enable and test enable,
and its delay is about that of a leaf buffer driving eight registers, so
gated and free registers sit at nearly the same depth of the tree. On the
first gated layout the tree builder had put a tree of up to five levels
behind each gate instead, which made the gated registers the latest and the
whole tree later (3.876 ns of insertion and 0.716 ns of skew with OCV at
slow). The copies add about 1,600 gates, each of which costs about 1.5 uW. Skew and insertion are measured over every core flop and SRAM
clock pin, gated or not, and the clock report lists gated and free sinks per
unit. A gate's clock arrives ahead of its registers' by its own delay and
that of its leaf buffers, so its enable has that much less time at the slow
corner. Most enable paths are short (a pointer compare and a valid bit). The
link buffer's head and queue entries depend on the merge tree's take of the
head in the same cycle, the bound and predecessor on a record's acceptance,
and the window's output on its forced release. The stage reports show the
worst of them at the slow corner.

Release 1.1's routed insertion is 3.140 ns at slow against the 3.5 ns limit.
A gate over a group of more than eight registers adds a stage above its leaf
buffers, and the far end of the longest path, link 0's receiver and buffer,
now carries such gates. The clock report after the tree measures the
insertion to those registers against the limit. Should it be missed, the
root moves west along channel B as `Clock tree`_ describes.

Each link's FIFO words are about half of that link domain's registers. Their
gates raise the link tree's mean arrival, against which the lane capture
flops must stay within 0.5 ns while their insertion stays short enough for
hold at the link inputs. The sign-off's port check and the link input hold
at both corners judge the link trees after the tree is built, and the words
stay ungated if those cannot both be met.

Every gate takes ``scan_en`` as its test enable, as the existing gates do, so
that every register shifts while ``scan_en`` is high. The link FIFO words are
gated on their link clock, with the enable from that domain. The gates of a
link domain come out of reset with that domain's reset synchronizer, and the
words have no reset, as before.

SRAM selection
--------------

An SRAM draws power only in cycles in which it is selected. Each link
buffer selects its SRAM for a write of a routed record or for a read of a
stored one, and the bunch table and the output FIFO for a lookup or a word.
An SRAM is selected in a cycle whose read data nothing uses only when a link
is disabled with a read in flight, which drops that one read. The RTL
changes no SRAM selection.

Saving estimate
---------------

.. table:: Estimated saving on the workload (mW)

   ========================================  ======
   Part                                      Saving
   ========================================  ======
   Link buffer queue entries                 4.9
   Link FIFO words                           4.3
   Head record, bound and predecessor        1.9
   Bunch window, output FIFO, output port    2.3
   Coincidence window                        0.4
   Leaf buffers behind the gates             about 3
   Gates themselves                          -0.2
   Total, merge tree left out                about 16.6
   ========================================  ======

The estimate leaves out the merge tree, whose enables the activity did not
trace. The leaf buffers are taken at about a third of the share of sinks
that stand behind closed gates (5,000 of 13,000 sinks, on 14.4 mW), since
the gates replace only the lowest level of buffers. The estimate clears the
12.9 mW that the goal needs by a few mW, and without the leaf buffers by
very little, so the sign-off's power figure after the first layout decides
whether the reserve above is needed. The spare cells (see `Floorplan`_) have
their inputs tied and draw only leakage.

The release 2.0 layout draws 66.02 mW on the workload (run release_2_0),
14.87 mW less than release 1.1, so the reserve was not needed. The registers
saved 15.3 mW, more than estimated, and the clock tree drew 0.6 mW more
instead of the estimated 3 mW less, because of the gate copies that the
clock tree needs (see `Gates in the tree`_).

Timing budgets
==============

The requirements (Targets) set the budgets. Setup is checked at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV
early and late on cells and nets, 0.3 ns setup and 0.05 ns hold uncertainty.
The figures below are read from the kit's Liberty libraries, named by their
titles, by linear interpolation at the slews and loads stated. No timing run
made them, and they are estimates until sign-off timing on the routed layout
reports the same paths. None rests on a typical-only view. The SRAM libraries
have their fast corner at 1.32 V and -55 C, the closest the kit offers to the
-40 C of the standard-cell and pad libraries.

Core
----

The core runs at 10 ns. Placed timing of the trial netlist must come within
about 5% of the period before the RTL is frozen. Every multicycle or false
path inside one clock has a proof or a testbench assertion.

SRAM paths
----------

Every SRAM read data bit goes straight into a register at the macro's pins,
and address, data and control come straight from registers, because the
read's clock-to-output leaves little of the period.

.. table:: SRAM read path (``A_CLK`` slew 0.15 ns, 5 fF on ``A_DOUT``)

   =================================================  =============  =============  =============
   Term (ns)                                          1024x64        1024x32        512x64
   =================================================  =============  =============  =============
   Clock-to-output, slow                              7.34           7.31           6.47
   Clock-to-output, fast (-55 C)                      2.71           2.70           2.39
   Capture flop setup, slow (``sg13g2_sdfrbp_1``)     0.33           0.33           0.33
   Setup uncertainty                                  0.30           0.30           0.30
   5% OCV on the clock-to-output, slow                0.37           0.37           0.32
   Slack at slow before clock skew                    1.66           1.69           2.58
   =================================================  =============  =============  =============

The skew between an SRAM clock pin and its pin register is local, and even
the full 0.6 ns of the skew limit leaves about 1 ns of slack. Clock-to-output
grows with the slew at ``A_CLK`` (7.58 ns for the 1024x64 SRAM at the table's
largest slew), so keep the SRAM clock pins' slew near that of the flops.

The write side is bound by hold, not setup. The largest setup requirement of
any SRAM input is 0.46 ns (``A_MEN``, falling), which leaves most of the
period. Hold binds at the slow corner, where the SRAM's hold requirement is
largest relative to the delay cells.

.. table:: SRAM input hold requirement at sharp slews (0.008 ns)

   ==========================  ==========================  ======================
   Input                       Slow (ns)                   Fast, -55 C (ns)
   ==========================  ==========================  ======================
   ``A_DIN``, 1024x64, 512x64  1.05                        0.41
   ``A_DIN``, 1024x32          0.91                        0.36
   ``A_ADDR``                  0.85                        0.34
   ``A_REN``                   0.41                        0.19
   ``A_MEN``                   0.38                        0.18
   ``A_WEN``                   0.37                        0.18
   ==========================  ==========================  ======================

A register's shortest clock-to-output is about 0.37 ns at slow and 0.18 ns at
fast, so a register that drives ``A_DIN`` directly misses hold by about
0.75 ns at slow and 0.3 ns at fast, before skew. Hold is repaired at both
corners. One ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1`` add
0.85 ns at slow and 0.39 ns at fast, which covers both. About 480 SRAM inputs
change (the constant upper data bits and the tied BIST and mask inputs need
nothing), so room for about two delay cells per input is left beside the
pins. That is about 1,000 cells and 15,000 um2, about 2% of the standard-cell
area against the 8% limit on hold buffers.

Sources are the ``RM_IHPSG13_1P_1024x64_c2_bm_bist``,
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and ``RM_IHPSG13_1P_512x64_c2_bm_bist``
libraries at ``slow_1p08V_125C`` and ``fast_1p32V_m55C``, and
``sg13g2_stdcell_slow_1p08V_125C`` and ``sg13g2_stdcell_fast_1p32V_m40C``.

Output window
-------------

The receiver samples ``out_data`` and ``out_frame`` on the rising edge of
``out_clk`` and needs 5.0 ns of setup and 1.0 ns of hold at the pins, so data
must switch between 1.0 and 5.0 ns after a rising edge of ``out_clk``. Data
and clock leave through the same pad type, ``sg13g2_IOPadOut30mA``, into
8 pF, so the pads' delays largely cancel and the window is set inside the
chip. ``out_clk`` is made at a clock-tree leaf beside the output flops and
shared with them. The leaf clock is inverted and delayed by a chain of one
``sg13g2_inv_2``, three ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_8``. The data launch and the
forwarded edge then share the pad, the tree and the leaf, and differ only by
the half period, the chain and the rise and fall delays.

The rising edge of ``out_clk`` comes from the falling edge of ``clk``. The
``clk`` pad passes a falling edge much more slowly than a rising one, so its
duty-cycle distortion (fall delay less rise delay) moves ``out_clk`` later. A
data bit launched by a rising edge of ``clk`` switches at the pins, measured
from the preceding rising edge of ``out_clk``, at

  t = 5.0 - (pad fall - pad rise) - chain + clock-to-output + data pad - out_clk pad

where 5.0 ns is half the period of a ``clk`` with a 50% duty cycle.

.. table:: Output window (ns)

   ===============================================================  ============  ============
   Term                                                             Slow          Fast
   ===============================================================  ============  ============
   ``clk`` pad rise delay (``sg13g2_IOPadIn``)                      0.13          0.05
   ``clk`` pad fall delay                                           0.92          0.42
   Duty-cycle distortion                                            0.79          0.37
   Inverting delay chain                                            2.08          0.90
   Output flop clock-to-output, rise / fall (``sg13g2_sdfrbp_1``)   0.61 / 0.56   0.27 / 0.25
   Data pad into 8 pF, rise / fall (``sg13g2_IOPadOut30mA``)        4.02 / 3.74   1.75 / 1.38
   ``out_clk`` pad into 8 pF, rise                                  3.89          1.71
   Switch time t, rising / falling data                             2.88 / 2.54   4.06 / 3.65
   Hold margin, earliest t less 1.0                                 1.54          2.65
   Setup margin, 5.0 less latest t                                  2.12          0.95
   ===============================================================  ============  ============

The conditions are these. The ``clk`` pad sees the edge of a
``sg13g2_IOPadOut16mA`` driver whose only load is the pad (0.22 pF),
extrapolated linearly below the table's smallest load, which gives a fall
time of 0.71 ns at slow and 0.37 ns at fast. The pad drives 24 fF of clock
buffer. The chain's last buffer and each output flop drive the pad input and
about 30 fF of wire. Sources are ``sg13g2_io_slow_1p08V_3p0V_125C`` and
``sg13g2_io_fast_1p32V_3p6V_m40C`` for the pads, and the standard-cell
libraries at the same corners.

The binding margins are hold at slow and setup at fast, and they are nearly
balanced. One delay cell more or less in the chain would move t by 0.65 ns at
slow and 0.28 ns at fast and unbalance them. The 5% OCV and the uncertainty
take about 0.6 to 0.9 ns at slow and 0.3 to 0.4 ns at fast, depending on how
much common-path credit the timer gives across the two clock edges. That
leaves at least about 0.6 ns of hold margin at slow and 0.25 ns of setup margin
at fast. The output flops must share the chain's leaf level, because any skew
between them and the chain's input moves t one for one.

Because ``out_clk`` follows the falling edge of ``clk``, the board clock's
duty cycle and fall time enter the window. A high time longer than 5.0 ns
moves t earlier by the difference, which takes hold margin, and a shorter one
moves it later, which takes setup margin. A slower falling edge adds about
0.54 ns of pad delay per ns of extra fall time at slow, so the fall time at
the ``clk`` pad must stay below about 1.9 ns.

High time of ``clk``
~~~~~~~~~~~~~~~~~~~~

The high time of ``clk`` at the pad must lie between 4.80 and 5.65 ns.

The constraints time a ``clk`` with a 50% duty cycle, so the window's ends
are derived from the output port's slack at a 5.0 ns high time. Only the
falling edge of ``clk`` moves with the high time, and the delays of the pad,
the tree, the chain and the pads stay as they are, so every setup slack of
the port grows and every hold slack shrinks one for one with the high time.
The setup slack at fast sets the low end, 5.0 ns less that slack, and the
hold slack at slow sets the high end, 5.0 ns plus that slack. The sign-off
and the flow's own extraction read the port differently (by 35 ps in setup at
fast and 0.25 ns in hold at slow), so the smaller figure of the two sets each
end, which is then moved inward to the next 0.05 ns that leaves at least
40 ps of slack.

.. table:: Output port with a 50% ``clk``, run release_3_0 (ns)

   ===================  ========  ==================  ================  ==========
   Figure               Sign-off  Flow's extraction   Unrounded end     Window end
   ===================  ========  ==================  ================  ==========
   Setup slack at fast  0.246     0.281               4.754             4.80
   Hold slack at slow   0.959     0.710               5.710             5.65
   ===================  ========  ==================  ================  ==========

``make check-output-window`` holds the layout to the window. It times the
output port (``out_data`` and ``out_frame`` against ``out_clk``) on the routed
layout with the flow's extraction, one corner a session, with the falling
edge of ``clk`` moved to each end of the window and every other constraint
unchanged, and fails on a negative slack, a missing figure or an ``out_clk``
that does not follow the moved edge. The ends are ``CLK_HIGH_MIN_NS`` and
``CLK_HIGH_MAX_NS`` in ``checks/checks.mk``, which must equal those above.
``make output-window-case`` shows that it fails at fast for a low end of
4.65 ns. In run release_3_0 it gave:

.. table:: Output port slack at the ends of the window, run release_3_0, flow's extraction (ns)

   ========  ====  =========  ======  ======
   Corner    End   High time  Setup   Hold
   ========  ====  =========  ======  ======
   Slow      Low   4.80       0.821   0.910
   Slow      High  5.65       1.671   0.060
   Typical   Low   4.80       0.369   1.896
   Typical   High  5.65       1.219   1.046
   Fast      Low   4.80       0.081   2.481
   Fast      High  5.65       0.931   1.631
   ========  ====  =========  ======  ======

No register of mode ``func`` is clocked on the falling edge of ``clk``, so
no other path moves with the high time. A session on release 2.1's layout
with the edge moved to 4.85 and 5.70 ns found every other setup and hold
slack unchanged and no pulse-width violation.

Link inputs
-----------

The lanes arrive between 1.0 and 4.5 ns after the link clock at its pad and
are captured on the next rising edge by flops next to the pads. Their pads
pass a rising edge in 0.13 ns at slow and a falling edge in 0.92 ns, so setup
takes the fall and hold the rise.

.. table:: Link input budget (ns)

   ==================================================  ============  ============
   Term                                                Slow          Fast
   ==================================================  ============  ============
   Link clock pad, rise (``sg13g2_IOPadIn``)           0.13          0.05
   Clock mux (``sg13g2_mux2_2``)                       0.37          0.15
   Data pad, rise / fall                               0.13 / 0.92   0.05 / 0.42
   Capture flop setup / hold (``sg13g2_sdfrbp_1``)     0.33 / -0.21  0.14 / -0.09
   Setup slack before the local tree                   4.45          4.85
   Largest local tree insertion that keeps hold        0.78          0.89
   ==================================================  ============  ============

Setup has ample room. Hold sets the design rule, so the capture flops must
sit within about 0.7 ns of insertion behind the clock mux, which leaves room
for OCV.

The flow keeps that rule in three steps. On the final global placement it
moves each lane's capture flop and each link's clock mux to the core edge in
front of their pads, because the placer pulls the flops towards the deframer
that reads them, up to 1 mm away. Behind the clock tree it takes the four
capture flops off the link's tree and clocks them from the clock mux through
a branch of their own, while a buffer at the mux drives the rest of the tree.
The branch gets buffers until the lanes' clock is within 0.3 ns of the mean
arrival of the link's registers at slow, because sign-off holds a clocked
port's registers within 0.5 ns of that mean. The lanes are then captured
ahead of the leaves of their deep local tree, and their paths need little
hold delay. Lane 0's pad also feeds the scan input of its chain, so its net
splits at once into a lane buffer and a scan-in buffer, and the hold delay of
the scan-in path stays on its own branch. In mode ``shift`` the lanes' D pins are not
sampled, because ``scan_en`` holds every scan flop on its scan input. The
kit's Liberty gives the D checks no condition on SCE, so the constraints of
that mode cut the paths from the link data pads to the lane flops' D pins.
Without that cut the repair would add about 1.6 ns of hold delay to each lane,
which mode ``func`` would then carry.

Ring
----

The ring inputs arrive between 0 and 40 ns after ``ring_clk`` at its pad, and
``ring_out`` must be valid 40 ns before the next rising edge. Setup leaves
more than 50 ns at every corner. With a minimum of 0 ns, ``ring_in`` and
``ring_load`` reach their flops 0.22 ns (slow) and 0.11 ns (fast) too early
for hold even before the ring tree's own insertion, so hold repair adds delay
cells on those two nets, which the 100 ns period absorbs. ``ring_out`` leaves
through a ``sg13g2_IOPadOut16mA`` pad, 4.06 ns into 8 pF at slow, and
arrives about 6 ns after the edge.

Board interface
---------------

Every input is driven in the constraints by the sending chip's
``sg13g2_IOPadOut16mA`` pad, and every output drives 8 pF. In mode ``shift``
every scan input and output has 10 ns of external delay against ``clk``,
minimum 0. The scan inputs then need hold repair, like the ring inputs. At
the slow corner both output pad types have a Liberty capacitance limit below
the board's 8 pF.

.. table:: Output pads into 8 pF

   ==========================  ==================  ==================  ====================  ===================
   Pad                         Limit, slow / fast  Table range         Transition, slow      Transition, fast
                                                                       (rise / fall)         (rise / fall)
   ==========================  ==================  ==================  ====================  ===================
   ``sg13g2_IOPadOut30mA``     2.63 / 9.69 pF      2 to 30 pF          2.09 / 2.26 ns        1.02 / 1.10 ns
   ``sg13g2_IOPadOut16mA``     2.10 / 6.50 pF      1 to 15 pF          3.08 / 2.92 ns        1.43 / 1.34 ns
   ==========================  ==================  ==================  ====================  ===================

The 8 pF lies inside both tables, so the delays above are table values, not
extrapolations. The outside pins of the output pads are listed in the
sign-off configuration as macro pins with that reason, and are then held to
their tables' range. The 8 pF load stays in the constraints.

``busy`` is bounded by a maximum delay of 10 ns like an asynchronous output,
and it arrives in about 5 ns at slow.

Crossings and asynchronous inputs
---------------------------------

Every crossing listed under `Clocks and domains`_ and every asynchronous input
(``rst_n``, ``orbit``) keeps a bound of at most 10 ns of maximum delay, with
clock latency ignored and no hold check, each with its written reason in the
constraints. No crossing is cut by a blanket false path or a clock group.
