=====================
Bivalve-ROC interface
=====================

Bivalve-ROC receives hit records from six front-end chips over
source-synchronous links, sends time-sorted events to the data acquisition
over a 24-bit output port, and takes its settings from a register ring that
the module board drives. Every signal port is a pad of the IHP SG13G2 I/O
library at 3.3 V. This document gives what you see at those ports and in the
registers. The Bivalve-ROC specification describes how the chip works, its
timing budgets and its resets.

Ports
=====

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 22 5 20 16 12 35

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Meaning
   * - ``link0_clk`` to ``link2_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - own
     - Forwarded clock of front-end links 0 to 2
   * - ``link0_data[3:0]`` to ``link2_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``linkN_clk``
     - Four data lanes of links 0 to 2
   * - ``link3_clk`` to ``link5_clk``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - own
     - Forwarded clock of front-end links 3 to 5
   * - ``link3_data[3:0]`` to ``link5_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``linkN_clk``
     - Four data lanes of links 3 to 5
   * - ``out_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east, middle
     - from ``clk``
     - Forwarded output clock, ``clk`` inverted and delayed
   * - ``out_frame``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``out_clk``
     - High in the first word of a frame
   * - ``out_data[23:4]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``out_clk``
     - Output data
   * - ``out_data[3:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - south, east end
     - ``out_clk``
     - Output data
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - south, at the south-west corner
     - own
     - Core clock, 100 MHz
   * - ``ring_clk``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - own
     - Ring clock, 10 MHz
   * - ``ring_in``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``ring_clk``
     - Ring serial input
   * - ``ring_load``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``ring_clk``
     - Ring frame load, one cycle high
   * - ``ring_out``
     - out
     - ``sg13g2_IOPadOut16mA``
     - south
     - ``ring_clk``
     - Ring serial output
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - asynchronous
     - Chip reset, active low
   * - ``orbit``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - asynchronous
     - Orbit marker, counted on its rising edge
   * - ``busy``
     - out
     - ``sg13g2_IOPadOut16mA``
     - south
     - asynchronous
     - High in reset and while any enabled link is busy: from its SRAM fill
       rising above ``BUSY_THRESHOLD`` until the fill is at or below
       ``BUSY_THRESHOLD`` minus ``BUSY_HYSTERESIS``, or 0 where that
       difference is not positive
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - static
     - Scan shift enable
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - static
     - Test mode

``busy`` comes from a core flop but is asynchronous to every clock the board
has, so sample it through a synchronizer. In test mode, ``linkK_data[0]`` is
the input of scan chain k and ``out_data[k]`` its output, for k = 0 to 5. The
timing of every port against its clock is given in the Bivalve-ROC
specification, section Timing budgets, and what each port does while the logic
behind it is in reset in its section Resets.

Link frames
===========

Each front-end sends a continuous stream of 52-bit frames, one every 13 cycles
of its link clock, with no gap between frames. A frame is a 4-bit header
followed by a 48-bit payload, frame = {header[3:0], payload[47:0]}. Cycle j of
a frame (j = 0 to 12) carries the nibble frame[51-4j : 48-4j], and lane n
carries bit n of that nibble. Cycle 0 therefore carries the header, cycle 1
payload[47:44] and cycle 12 payload[3:0]. The chip samples the lanes on the
rising edge of the link clock.

.. table:: Header codes

   ======  ===============================================
   Code    Frame
   ======  ===============================================
   0xA     Hit record
   0x5     Idle marker
   Other   Error, 0x0 and 0xF included
   ======  ===============================================

.. table:: Hit record payload

   ========  ====================  ===============================================
   Bits      Field                 Meaning
   ========  ====================  ===============================================
   [47:40]   row                   Pixel row
   [39:32]   column                Pixel column
   [31:23]   orbit                 Orbit number modulo 512
   [22:13]   bucket                Bunch period since orbit start
   [12:8]    fine                  Fine time of arrival, 32 bins per bucket
   [7:0]     time over threshold   Charge measure of the hit
   ========  ====================  ===============================================

Bits [31:8] of a hit are its 24-bit time, {orbit, bucket, fine}. An idle
marker carries the front-end's time when it was sent in bits [31:8], at the
same positions, and its other bits are ignored. A marker promises that no
later record of that link is earlier than its time. A front-end sends a
marker in every frame slot in which it has no hit, and sends its records and
markers in time order. A record that breaks the order is dropped and counted.

Output port
===========

The output port carries events and orbit words as frames of two words. The
chip launches ``out_frame`` and ``out_data`` on the rising edge of ``clk``, and
you sample them on the rising edge of ``out_clk``.

Each event is one 64-bit output FIFO word.

.. table:: Event word

   ========  ===============  ==============================================================
   Bits      Field            Meaning
   ========  ===============  ==============================================================
   [63:57]   reserved         0
   [56:48]   orbit            Orbit of the event's first hit, not sent in the frame
   [47:45]   link             Link 0 to 5. Value 7 marks an orbit word
   [44:29]   pixel            Row [44:37] and column [36:29] of the pixel with the largest
                              single time over threshold
   [28:19]   bucket           Bucket of the first hit
   [18:14]   fine             Fine time of the first hit
   [13:11]   gate class       Gate class of the first hit's bucket
   [10:0]    sum              Summed time over threshold, saturating at 2047
   ========  ===============  ==============================================================

A frame sends bits [47:24] in its first cycle, with ``out_frame`` high, and
bits [23:0] in its second, with ``out_frame`` low.

.. table:: Frame on the port

   ======  =============  =====================================================================
   Cycle   ``out_frame``  ``out_data``
   ======  =============  =====================================================================
   1       1              [23:21] link, [20:5] pixel, [4:0] bucket[9:5]
   2       0              [23:19] bucket[4:0], [18:14] fine, [13:11] gate class, [10:0] sum
   ======  =============  =====================================================================

An orbit word frame has link 7 and the orbit in word bits [8:0], every other
bit 0. Its first cycle shows ``out_data`` = 0xE00000 and its second shows the
orbit in ``out_data[8:0]``. The port sends an orbit word before the first
event after reset or run arm, and before each event whose orbit differs from
that of the last orbit word sent. The event follows in the next frame.

A cycle in which ``out_frame`` is low and that does not follow a cycle with
``out_frame`` high is idle, and ``out_data`` is 0 in it.

Events leave in the order in which the output FIFO accepts them. Cycles are
counted in core clock periods, and cycle n ends at the rising edge of ``clk``
at which flops capture the values that signals hold in cycle n. The FIFO
accepts an event in cycle W when ``in_valid`` and ``in_ready`` of
``u_core.u_out_fifo`` are both high in cycle W. The event's frames start in
cycle S, the first cycle in which ``out_frame`` is high for the event, so the
edge that ends cycle S - 1 launches it. When an orbit word precedes the
event, S is the orbit word's first cycle. The rule is

   S = max(W + 7, P + 2)

where P is the first cycle of the previous event's own frame, not of its
orbit word. For the first event after reset, S = W + 7. For example, an event
that needs no orbit word and is accepted in cycle 100 by an empty FIFO behind
an idle port is taken by the port in cycle 106, in which ``out_valid`` and
``out_ready`` of the FIFO are both high, and shows ``out_frame`` high in
cycle 107. The rule holds exactly, whether the FIFO is empty, holds other
events or is full. The port therefore idles in a cycle only when every event
accepted 7 or more cycles before has already started, and an event accepted
while others wait follows the previous frame without an idle cycle.

The first frame that starts after a cycle in which ``run_arm`` of ``u_core``
is high is an orbit word. An arm in either cycle of an event's orbit word
therefore sends the orbit word again at once, which moves the event's own
frame, and with it the next P, two cycles later. S does not move.

The window releases an event (``release_head`` of ``u_core.u_coinc_window``
high in cycle R) into its output register, which offers it to the FIFO in the
next cycle. W is R + 1 when the FIFO's ``in_ready`` is high in cycles R and
R + 1. Once the FIFO has backed up, only W is exact.

Configuration ring
==================

The ring is a shift register of 44 stages per chip, and several chips can be
chained, each chip's ``ring_out`` feeding the next chip's ``ring_in``, with
``ring_clk`` and ``ring_load`` common to all. A ring frame is 44 bits.

.. table:: Ring frame

   ========  =========  ============================================
   Bits      Field      Meaning
   ========  =========  ============================================
   [43]      write      1 writes, 0 reads
   [42:32]   address    Register or table address
   [31:0]    data       Write data, ignored in a read
   ========  =========  ============================================

On each rising edge of ``ring_clk`` with ``ring_load`` low, the register
shifts by one place towards its most significant bit and takes ``ring_in``
into bit 0. ``ring_out`` shows bit 43 from a flop. You therefore send a frame
most significant bit first, and in a chain the frame for the chip farthest
from your output goes first.

On a rising edge with ``ring_load`` high, the register does not shift. The
chip takes the frame it holds and executes it once, and the register is
loaded with {0, address, data} of the most recent read that the chip executed
before this load, or with 0 if it has executed none since reset. The result
therefore has the layout of a read frame. It leaves on ``ring_out``, bit 43
first, while you shift in the next frame.

So a read sent in frame n is executed after load n, its result is loaded at
load n+1, and you see it while you shift in frame n+2. A write frame changes
nothing in the result. You must shift exactly 44 bits per chip between two
loads, so that loads are at least 44 cycles of ``ring_clk`` apart. The chip
executes each frame long before the next load.

Register map
============

Addresses are 11 bits. A write to a read-only or unmapped address is ignored,
and a read of an unmapped address returns 0. Bits that the table does not
list read as 0, and writes to them have no effect. ``BUSY_HYSTERESIS`` came
with release 1.1. In release 1.0, address 0x406 is unmapped and a link is busy
exactly while its buffer holds more hits than ``BUSY_THRESHOLD``.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 8 7 7 46

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x3FF
     - table word
     - [31:0]
     - RW
     - none
     - Fill-pattern word of the bucket at that address
   * - 0x400
     - ``CONTROL``
     - [5:0]
     - RW
     - 0
     - ``link_enable``, one bit per link
   * -
     -
     - [6]
     - RW
     - 0
     - ``merge_hold``
   * -
     -
     - [7]
     - W
     -
     - ``run_arm``, writing 1 arms a run, reads 0
   * - 0x401
     - ``START_ORBIT``
     - [8:0]
     - RW
     - 0
     - First orbit of the run
   * - 0x402
     - ``COINC_TIME``
     - [7:0]
     - RW
     - 16
     - Coincidence time in fine bins
   * - 0x403
     - ``HARMONIC``
     - [10:0]
     - RW
     - 1024
     - Buckets per orbit, 1 to 1024
   * - 0x404
     - ``GATE_ENABLE``
     - [7:0]
     - RW
     - 0xFF
     - One enable bit per gate class
   * - 0x405
     - ``BUSY_THRESHOLD``
     - [10:0]
     - RW
     - 768
     - SRAM fill of a link above which it becomes busy
   * - 0x406
     - ``BUSY_HYSTERESIS``
     - [10:0]
     - RW
     - 0
     - Hysteresis of busy. A busy link leaves busy at an SRAM fill at or below
       ``BUSY_THRESHOLD`` minus this value, or at a fill of 0 where this value
       is not below ``BUSY_THRESHOLD``
   * - 0x408
     - ``STATUS``
     - [5:0]
     - R
     - 0
     - Link locked, one bit per link
   * -
     -
     - [13:8]
     - R
     - 0
     - Link present, one bit per link
   * -
     -
     - [16]
     - R
     - 0
     - Output FIFO not empty
   * -
     -
     - [29:24]
     - R
     - 0
     - ``busy_seen``: link was busy since the last run arm or core reset, one
       bit per link (see `Busy history`_)
   * - 0x409
     - ``ORBIT_COUNT``
     - [31:0]
     - R
     - 0
     - Rising edges of ``orbit`` since reset
   * - 0x40A to 0x412
     - chip counters
     - [31:0]
     - R
     - 0
     - See `Counters`_
   * - 0x420 + 8k + n
     - link k counter n
     - [15:0]
     - R
     - 0
     - See `Counters`_, k = 0 to 5, n = 0 to 7

A ``CONTROL`` write sets ``link_enable`` and ``merge_hold`` and arms the run
(when bit 7 is 1) at once. ``HARMONIC`` must lie between 1 and 1024. Other
values are not supported, and the deadlines they give are unspecified.
``COINC_TIME`` must not exceed 32 x ``HARMONIC``, and larger values give
unspecified deadlines.

.. table:: Table word

   ========  ==============  ================================================
   Bits      Field           Meaning
   ========  ==============  ================================================
   [4:0]     window start    First fine bin of the bunch window
   [12:8]    window end      Last fine bin of the bunch window, inclusive
   [18:16]   gate class      Gate class of the bucket
   Other     unused          Stored and read back
   ========  ==============  ================================================

A hit passes the bunch window when window start <= fine <= window end and its
bucket's gate class is enabled in ``GATE_ENABLE``. The table SRAM is not
cleared by reset, so write every bucket that a hit can address before you
start a run.

Busy history
============

``busy`` is the OR of the six links' busy states, so on its own it does not
tell which link caused dead time. ``STATUS`` bits [29:24] (``busy_seen``)
record it. Bit k is set at the end of every core cycle in
which link k is busy, with the busy state that the ``busy`` output ORs
(Bivalve-ROC specification, section Link buffer). It stays set until core
reset, or until a run arm clears it.

A ``CONTROL`` write with bit 7 (``run_arm``) at 1 arms the run in the cycle
after its execution (the run-arm cycle), and that cycle clears the bits. A
link that is busy in the run-arm cycle keeps its bit set, so a link that is
busy as the run starts is never reported clean. A link that is busy in the
execution cycle but no longer in the run-arm cycle ends with its bit clear. A
``CONTROL`` write with bit 7 at 0 leaves the bits as they are.

Nothing else changes the bits. Disabling a link through ``link_enable`` ends
its busy state one cycle after the write executes and leaves its bit as it
is, and link resets and the ring reset leave every bit as it is. Core reset
clears all six. A link that is busy when one ``CONTROL`` write both disables
it and arms the run is still busy in the run-arm cycle, so its bit ends set.

A read of ``STATUS`` returns the bits as they stand in the core cycle in
which the read executes, with the same latency as the other ``STATUS`` bits
(`Configuration ring`_). A read that executes in the cycle after a busy cycle of
link k sees bit k set. After core reset the bits read 0 until a link is busy.

.. table:: Outcome where a run arm and a busy link meet

   ================================================  ======================
   Link k                                            Bit k after the arm
   ================================================  ======================
   Not busy in the run-arm cycle                     0
   Busy in the run-arm cycle                         1
   Busy in the execution cycle only                  0
   Busy, and disabled by the arming write            1
   ================================================  ======================

Counters
========

Every counter increments by one per event, wraps, and is cleared by reset and
by run arm. ``ORBIT_COUNT`` is cleared by reset only.

.. table:: Chip counters, 32 bits

   =======  =====================  ==================================================================
   Address  Name                   Counts
   =======  =====================  ==================================================================
   0x40A    ``MERGE_RECORDS``      Records that leave the merge tree
   0x40B    ``BACKLOG_CYCLES``     Backlog cycles (Bivalve-ROC specification, section Rates)
   0x40C    ``BACKLOG_RECORDS``    Records that leave the merge tree in backlog cycles
   0x40D    ``BUNCH_DROPS``        Hits dropped by the bunch window
   0x40E    ``WINDOW_MERGES``      Hits merged into a coincidence window entry
   0x40F    ``WINDOW_FORCED``      Forced releases from a full window
   0x410    ``OUT_FRAMES``         Frames on the output port, orbit words included
   0x411    ``OUT_EVENTS``         Event frames on the output port
   0x412    ``OUT_ORBIT_WORDS``    Orbit word frames on the output port
   =======  =====================  ==================================================================

.. table:: Link counters, 16 bits, at 0x420 + 8k + n

   ===  =================  ============================================================================
   n    Name               Counts
   ===  =================  ============================================================================
   0    records            Hits delivered to the buffer after the start filter and the order check
   1    markers            Markers delivered after the start filter and the order check
   2    frame errors       Bad headers while locked, the one that unlocks included
   3    order errors       Hits and markers earlier than their predecessor
   4    late drops         Hits and markers that arrived while the link was absent and failed the join, or
                           that arrived while it was present with a time before its bound or a key not
                           after its join mark
   5    overflow drops     Hits that found the buffer's SRAM full
   6    start drops        Hits and markers before ``START_ORBIT`` while the start filter was closed
   7    clock losses       Times the link clock was declared lost
   ===  =================  ============================================================================

Where records are lost
======================

A record leaves the chip in an event unless one of the following takes it.

.. list-table:: Drops
   :header-rows: 1
   :widths: 60 30

   * - Case
     - Counted as
   * - Hit or marker while the link is unlocked
     - not counted
   * - Orbit before ``START_ORBIT`` while the filter is closed
     - link start drops
   * - Time before the link's previous hit or marker
     - link order errors
   * - Arrival at an absent link that fails the join
     - link late drops
   * - Time before the link's bound, or key not after its join mark, while it
       is present
     - link late drops
   * - Hit into a full link buffer SRAM
     - link overflow drops
   * - Records in a link's FIFO, buffer and head FIFO when the link is disabled
     - not counted
   * - Hit outside its bunch window or of a disabled gate class
     - ``BUNCH_DROPS``
   * - Window entries at run arm
     - not counted
   * - Link FIFO full, which cannot happen while the core runs
     - not counted

Late and overflow drops happen in the buffer, after the receiver has counted
the hit as a record. A hit merged into a window entry leaves inside that
entry's event and is counted in ``WINDOW_MERGES``. Nothing is lost behind the
merge tree when the output backs up (see `Access conflicts`_).

Access conflicts
================

Where two requests meet on one resource in the same cycle, the outcome is
fixed as follows.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Ring table access and a hit's table read
     - The ring access takes the table SRAM for one cycle as soon as the chip
       executes its frame, and the hit stream waits that cycle. A hit whose
       read comes before the access sees the old word, and one whose read comes
       after it sees the new word. No item is lost.
   * - Ring write and the setting's use
     - The new value is used from the cycle after the write executes. The next
       table gives each setting's effect.
   * - Link buffer write and read
     - The write goes first. The read waits for the next cycle without a write,
       and the head FIFO covers the gap.
   * - Output FIFO write and read
     - The read goes first. The write waits in a register stage, and the window
       stops releasing only when that stage is full.
   * - Merge of a hit into an entry and release of that entry
     - This cannot happen in one cycle. A release needs a time after the
       entry's deadline at the window input, a merge needs the hit's time at or
       before it, and times at the window input never decrease. Both see the
       window as it stood at the start of the cycle.
   * - New hit that matches nothing and a full window
     - The oldest entry is released in the same cycle and the hit takes its
       place. ``WINDOW_FORCED`` counts it when the hit's time is not after the
       oldest entry's deadline.
   * - Hit and a full link buffer SRAM
     - The hit is dropped and counted as an overflow drop.
   * - Release and a full output FIFO
     - Releases wait, and a hit that needs a forced release waits too. The
       bunch window, the merge tree and the link buffers stop in turn, and
       records are lost only at a full link buffer.
   * - Records of two links with equal times
     - The lower link goes first.
   * - Run arm and a busy link
     - The link's busy state wins, and its ``busy_seen`` bit stays set (see
       `Busy history`_).
   * - Joining link and the tree taking other links' records
     - The link claims presence first, which stops the tree, and the join is
       confirmed against the high mark once those takes show in it. The outcome
       follows from the arriving item's key and the records already taken. A
       joining item that fails is dropped as late, and the link stays present
       with the high mark as its join mark.

.. list-table:: Setting changes during a run
   :header-rows: 1
   :widths: 22 78

   * - Setting
     - Effect of a change
   * - ``link_enable[k]`` to 0
     - Link k is reset and its unmerged records are discarded. The tree goes on
       without it, and records already taken from it go on.
   * - ``link_enable[k]`` to 1
     - Link k leaves reset, hunts for the frame boundary, locks and joins as a
       returning link: with its first item after the high mark, or with its
       first hit (Bivalve-ROC specification, section Link buffer).
   * - ``merge_hold`` to 1
     - No merge node takes anything and the root emits nothing. Records wait in
       the buffers, which can fill, raise ``busy`` and drop hits as overflow.
       Clear it within 256 orbits.
   * - ``merge_hold`` to 0
     - The tree resumes.
   * - ``run_arm``
     - Clears the window without output, the newest time, the link bounds, the
       order-check predecessors, the high mark, the last orbit sent and the
       counters, and closes every start filter. Records in the buffers, the
       tree, the bunch window and the output FIFO go on, and the next event
       sent gets an orbit word first.
   * - ``START_ORBIT``
     - Used only by start filters that are closed. An open filter ignores it.
   * - ``COINC_TIME``, ``HARMONIC``
     - Used when a hit is inserted into the window. Entries inserted from the
       next cycle use the new value, and older entries keep their deadlines.
   * - ``GATE_ENABLE``
     - Used by the bunch window's check. Hits checked from the next cycle use
       it.
   * - ``BUSY_THRESHOLD``
     - Compared every cycle with the SRAM fill of each link that is not busy,
       and sets the release mark of each busy link. A link that is not busy
       and whose fill is above the new value becomes busy. A busy link stays
       busy only while its fill is above the new release mark, the new value
       minus ``BUSY_HYSTERESIS`` (or 0). ``busy`` follows within two core
       cycles.
   * - ``BUSY_HYSTERESIS``
     - Sets the release mark of each busy link, ``BUSY_THRESHOLD`` minus the
       new value, or 0 where the value is not below the threshold. A busy link
       whose fill is at or below the new mark leaves busy, and one above it
       stays busy. Links that are not busy are not affected. ``busy`` follows
       within two core cycles. At 0 the chip behaves as release 1.0.
   * - Table word
     - Used by every hit whose table read comes after the write.

Writes in one ``CONTROL`` frame take effect together, and the arm then acts in
the same cycle as the new enables and hold.
