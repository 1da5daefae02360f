KSE interface
=============

This is what the KSE shows at its ports and registers, in enough detail to
verify it from. The function behind it is in the KSE specification.

Ports
-----

Every port is registered at the block's boundary. Budgets are from the mean
clock arrival at the registers, in functional mode.

A reset ends for its domain when its two-flip-flop synchronizer releases, at
the second rising edge of the domain's clock after the reset input rises; the
next edge is the first cycle after the reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - 8.928 ns period
     - core clock, 112 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - 3.6 ns in
     - four samples of one coil and line
   * - ``s_axis_tuser``
     - in
     - 12
     - clk
     - 3.6 ns in
     - {cal, line[7:0], coil[2:0]}
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - clk
     - 3.6 ns in
     - AXI4-Stream; tlast on beat 511 of a line
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 4.5 ns out
     - from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - 4.5 ns out
     - two samples of one coil, lower readout point in bits 31:0
   * - ``m_axis_tuser``
     - out
     - 19
     - clk
     - 4.5 ns out
     - {line[7:0], coil[2:0], kx[7:0]} of the lower sample
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - clk
     - 4.5 ns out
     - tlast on the last beat of a line
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 4.5 ns in
     - feeds a two-entry skid buffer
   * - ``irq``
     - out
     - 1
     - clk
     - 4.5 ns out
     - OR of the ``ERROR`` bits not masked by ``IRQ_MASK`` and, from release
       1.2, the ``EVENT`` bits not masked by ``EVENT_MASK``
   * - ``ring_clk``
     - in
     - 1
     -
     - 40 ns period
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - 18 ns in
     - ring bytes; frame high on the first byte of a frame
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - 18 ns out
     - the same bytes, 12 ring cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - 12 ns in (shift)
     - held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, ring_clk
     - 12 ns (shift)
     - scan chains; ``scan_out`` is low until the chains are stitched

The drivers of the inputs are taken as ``sg13g2_buf_2`` and every output
drives 25 fF.

Input stream
------------

A beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` is low during a core reset, while ``CTRL.run`` is 0 at a
line boundary, while a new line has no free slot, and while no weight set is
valid and a solve is queued or running (see the specification, line
bookkeeping). Within a line it may also drop, for at most 16 cycles, while the
window's write queue is full.

A new line is granted its slot two core cycles before its first beat is
taken. ``CTRL.run``, the free slot, the wait for a first solve and the set of
a new frame are judged at the grant.

The port's timing follows from the schedules alone, so a given input, offered
in the same cycles after a core reset, is always taken in the same cycles. For
the workload case (ACS lines 10 to 12, then lines 14 to 26, offered with no
gaps) the lines are taken as in the table, counted in core cycles from the last beat of the line before to the
first beat, and from the first beat to the last. These figures are measured on
the RTL: the model does not time the window's port. The testbench holds the
design to them, so a change of the window reads or of the port's buffer must
come with a new table.

.. list-table::
   :header-rows: 1

   * - line
     - wait before the first beat
     - first to last beat
     - why
   * - 10
     -
     - 512
     - one beat a cycle
   * - 11, 12
     - 7
     - 512
     - one beat a cycle, 6 idle cycles between lines
   * - 14
     - 7
     - 545, or 546 when the first beat of line 10 is taken an even number of
       cycles after the first cycle after the reset
     - the triple of lines 10 to 12 starts, and its first row pairs take
       window cycles; calibration steps start on even cycles, counted from
       the reset
   * - 16
     - 105,004
     - 581
     - waits for the first set, then loads as line 13 is synthesized
   * - 18
     - 9
     - 766
     - loads during synthesis
   * - 20 to 26
     - 10,944, then 11,702
     - 587
     - each waits for a free slot and loads during synthesis

The block counts the beats of a line. The line is accepted when beat n has
coil n / 64, every beat has the line number and cal flag of the first beat,
and ``s_axis_tlast`` is high on beat 511 and on no other. Otherwise the line is
dropped at the first beat with ``s_axis_tlast`` (or at beat 511 if that comes
first, in which case the following beats up to one with ``s_axis_tlast`` are
discarded too), its slot is freed and the sticky error ``tag`` is set. A
dropped line does not count as the previous line of its frame.

Output stream
-------------

Beats leave in the order of the specification (synthesis schedule). A beat is
held, with its data and tags stable, until ``m_axis_tready`` takes it. The
lanes stop while the output is held for longer than a pair, and the output
resumes with no beat lost or repeated.

Control ring
------------

Bytes move from ``ring_in_data`` to ``ring_out_data`` 12 ring cycles later,
with ``ring_in_frame`` delayed alike: a byte taken at one rising edge of
``ring_clk`` is taken by the next node at the 12th edge after it. A frame is seven bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count, with ``ring_in_frame`` high
   * - 1
     - command: bit 7 is 1 for a write and 0 for a read; bits 6:0 are the register address
   * - 2 to 5
     - data, least significant byte first
   * - 6
     - status

A node that receives hop count 0 executes the command: a read replaces bytes 2
to 5 with the register's value, a write passes them on, and both replace byte
6 with the status. Every node passes the hop count on less one (0 becomes
255). Other bytes, and bytes outside a frame, pass unchanged. A frame strobe
in the middle of a frame starts a new frame, and the old one passes on
unexecuted.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x00
     - done
   * - 0x01
     - core in reset: no effect, read data 0, at any address
   * - 0x02
     - no register at that address: no effect, read data 0
   * - 0x03
     - the core did not answer within the node's latency: a write may or may not have taken effect, read data 0

An access crosses to the core through a four-phase request and acknowledge
handshake. Address and write data are held in the ring domain and the read
data in the core domain until the other side has taken them. The node raises
its request only while the core signals ready, and a core reset drops that
signal at once. An access answers 0x01 when the core's ready is low at the
ring edge that takes its command byte (a read) or its byte 5 (a write), or,
where it waits for the handshake before it, two ring edges before its request
would rise. After a core reset the core waits 32 core cycles and then for
the request to be low before it signals ready again.

The latency of 12 ring cycles is set by a read that directly follows a write.
Each edge of the handshake is seen across the crossing within four ring cycles
(two synchronizer stages on the far side, plus up to four core cycles, which
fit in one ring cycle, and one ring cycle of phase). A write's request rises
one cycle after byte 5 and its handshake ends eight cycles later; the next
frame's read can raise its request then and has its data four cycles later,
which is 10 cycles after its byte 2 arrived. Two cycles are kept in hand.

Registers
---------

Registers are 32 bits wide and live in the core domain.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B5345, LANES
     - [31:8] 0x4B5345, [7:0] LANES
   * - 0x01
     - ``CTRL``
     - RW
     - 0x1
     - [0] run; [1] clear (write 1; reads 0)
   * - 0x02
     - ``TIKHONOV``
     - RW
     - 0x3A83126F
     - lambda, FP32 (0.001)
   * - 0x03
     - ``PIVOT_FLOOR``
     - RW
     - 0x3F800000
     - smallest pivot, FP32 (1.0)
   * - 0x04
     - ``STATUS``
     - RO
     - 0x80
     - [0] busy (a line loading, a job queued or running, or the solver running), [1] calibrating (the last line that loaded had cal = 1, or a triple is queued or running), [2] solving, [3] set 0 valid, [4] set 1 valid, [5] set of the current frame, [6] completed set waiting, [7] no valid set
   * - 0x05
     - ``ERROR``
     - RW1C
     - 0x0
     - sticky: [0] tag, [1] seq, [2] pivot, [3] no_triple, [4] no_weights
   * - 0x06
     - ``IRQ_MASK``
     - RW
     - 0x0
     - [4:0] 1 masks the matching ``ERROR`` bit
   * - 0x07
     - ``LINES_DONE``
     - RO
     - 0
     - missing lines synthesized, modulo 2^32
   * - 0x08
     - ``LINES_SKIPPED``
     - RO
     - 0
     - missing lines passed over
   * - 0x09
     - ``OUT_STALLS``
     - RO
     - 0
     - cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
   * - 0x0A
     - ``IN_STALLS``
     - RO
     - 0
     - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
   * - 0x0B
     - ``SOLVES``
     - RO
     - 0
     - [15:0] completed solves, [31:16] aborted solves
   * - 0x0C
     - ``EVENT``
     - RW1C
     - 0x0
     - sticky: [0] solve completed, [1] set taken (new in release 1.2, ECO 1)
   * - 0x0D
     - ``EVENT_MASK``
     - RW
     - 0x3
     - [1:0] 1 masks the matching ``EVENT`` bit (new in release 1.2, ECO 1)

Addresses 0x0E to 0x7F hold no register and answer status 0x02. A write to a
read-only register is done (status 0x00) with no effect. Unused bits read as 0.

Release 1.1 and earlier have no ``EVENT`` or ``EVENT_MASK``, and their
unmapped range starts at 0x0C, so they answer 0x0C and 0x0D with status 0x02.
``ID`` is the same in both releases. Firmware that must tell them apart reads
0x0D: release 1.2 returns 0x3 after reset, and release 1.1 answers status 0x02.

``CTRL.run`` at 0 stops the input at the next line boundary and keeps queued
jobs from starting. Jobs that have started finish: the running one and, since
the lanes take synthesis jobs one ahead so that lines follow without an idle
cycle, possibly the next, so up to two lines can still come out. ``CTRL.clear``
makes the next triple start fresh and forgets every triple accumulated so far,
the one running included.

Events and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

``EVENT`` records two moments in the life of a weight set, so firmware can
follow the solves without polling ``STATUS``:

- ``EVENT[0]`` (solve completed) is set at the clock edge at which
  ``SOLVES[15:0]`` counts a completed solve, when a new weight set has been
  written. ``STATUS`` shows the new set one cycle earlier: ``STATUS[6]`` rises,
  or ``STATUS[7]`` falls for the first set. A second solve before the next
  frame overwrites the waiting set, so ``STATUS[6]`` stays high, but ``SOLVES``
  counts it and the bit is set again.
- ``EVENT[1]`` (set taken) is set one core cycle after ``STATUS`` shows that a
  completed set has become the set in use. Either ``STATUS[5]`` (set of the
  current frame) changed, at the grant of the first line of a frame that takes
  the waiting set, two cycles before its first beat is taken, or ``STATUS[7]``
  (no valid set) fell because the first set became valid and was taken at
  once. For the first set both bits are set at the same edge.

A frame takes a waiting set only if ``STATUS[6]`` is high in the cycle of its
grant, so a solve that completes in that cycle is taken by the next frame. An
aborted solve sets no event, and a set that was already waiting is still taken and reported.
``CTRL.clear`` and ``CTRL.run`` neither set nor clear events. A clear forgets
the accumulated triples but not the weight sets. While ``CTRL.run`` is 0 no new
frame starts, so a waiting set is not taken until frames resume, but the first
set after a reset is taken at once whatever ``CTRL.run`` holds, and sets
``EVENT[1]``.

Events are recorded whether or not they are masked. ``irq`` is the OR of the
``ERROR`` bits not masked by ``IRQ_MASK`` and the ``EVENT`` bits not masked by
``EVENT_MASK``, and it follows them one core cycle later, as in release 1.1.
Because ``EVENT_MASK`` resets to 0x3, ``irq`` and every register of release 1.1
behave exactly as in 1.1 until firmware unmasks an event. Unmasking an event
that was recorded while masked raises ``irq`` one cycle after the write to
``EVENT_MASK`` takes effect.

A core reset (``rst_n``) clears ``EVENT`` and sets ``EVENT_MASK`` to 0x3. A ring
reset alone (``ring_rst_n``) keeps both.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to ``ERROR`` in the cycle in which the core sets a bit
     - the bit is set, and other bits written with 1 clear
   * - ring write to ``EVENT`` in the cycle in which the core sets a bit
     - the bit is set, and other bits written with 1 clear
   * - ring read of a counter in the cycle in which it counts
     - the value before the count
   * - ring read of ``EVENT`` in the cycle in which the core sets a bit
     - the value before the bit is set
   * - ``CTRL.clear`` in the cycle in which a triple starts
     - that triple starts fresh
   * - ``TIKHONOV`` or ``PIVOT_FLOOR`` written in the cycle in which a solve starts
     - the solve uses the old value
   * - line-window read and write in one cycle
     - the read goes first; a write that has waited 16 cycles goes first
   * - calibration and solver at the store
     - never together: the solve starts after the last update, and a triple waits for the solve
   * - a solve completes while a missing line of the current frame is in progress
     - the frame keeps its set; the new set is taken at the grant of the next frame's first line
   * - a solve completes while no set is valid
     - the set is taken at once, by the current frame
   * - a completed solve whose target set a queued or running job still uses
     - the solver waits to write it until that job ends
   * - output stall longer than a pair
     - the lanes stop; the order and content of the output are unchanged
   * - two completed solves before the next frame starts
     - the second overwrites the first in the waiting set
   * - an event while the core is in reset
     - not recorded, and ``EVENT`` reads 0x0 after the reset
   * - core reset alone, in mid-traffic
     - ``EVENT`` cleared and ``EVENT_MASK`` 0x3. An access that reaches the
       node before the core signals ready again (32 core cycles after the reset
       ends, and the request low) answers status 0x01 with no effect, and later
       accesses are done as usual
   * - ring reset alone, in mid-traffic
     - ``EVENT`` and ``EVENT_MASK`` keep their values and events are still
       recorded. A write to either whose handshake had already reached the core
       completes and takes effect, though its answer is lost
