=====================
Mondego-ACS interface
=====================

This is what you see at the ports and registers of Mondego-ACS.
Releases 1.0 (``acs``) and 1.1 (``acs_eco1``) have one complex MAC and 64-tap
filters.
The derivative ``acs_two_macs``, whose first release will be 2.0, has two
MACs and 128-tap filters and carries engineering change 1, so whatever this
document states from release 1.1 on holds for it as well.
Its ports, port timing and register map are those of release 1.1 except the
value of ``ID`` and the coefficient layout (section Register map).
The compact derivative ``acs_compact`` (release 3.0) is ``acs_two_macs`` on a
smaller die, and release 3.1 (``acs_compact_eco2``) is release 3.0 with
engineering change 2, which drops the monitor frame of a path whose samples
stop (section Stalled path).
Internal structure, number formats and internal timing are in
*Mondego-ACS specification*, and the port timing budgets in *Mondego-ACS
integration notes*.


Ports
=====

Every input is registered at the port, and every output comes straight from a
flop.
``host_addr``, ``host_we`` and ``host_wdata`` are captured straight into the
crossing registers when the host side starts a request, and only ``host_req``
has a port register of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133.12 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - host clock, 50 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     - async
     - host reset, active low
   * - ``in_valid``
     - in
     - 4
     - ``clk``
     - bit p high for one cycle with each sample of path p
   * - ``in_i``, ``in_q``
     - in
     - 64 each
     - ``clk``
     - I and Q of path p on bits 16p+15:16p, two's complement
   * - ``out_valid``
     - out
     - 4
     - ``clk``
     - bit p high for one cycle with each filtered sample of path p
   * - ``out_i``, ``out_q``
     - out
     - 64 each
     - ``clk``
     - filtered I and Q of path p on bits 16p+15:16p, held until the path's
       next output
   * - ``host_req``
     - in
     - 1
     - ``hclk``
     - host request
   * - ``host_we``
     - in
     - 1
     - ``hclk``
     - 1 for a write, held with ``host_req``
   * - ``host_addr``
     - in
     - 16
     - ``hclk``
     - word address, held with ``host_req``
   * - ``host_wdata``
     - in
     - 32
     - ``hclk``
     - write data, held with ``host_req``
   * - ``host_ack``
     - out
     - 1
     - ``hclk``
     - acknowledge
   * - ``host_rdata``
     - out
     - 32
     - ``hclk``
     - read data, valid while ``host_ack`` is high after a read, 0 after a
       write, held between accesses
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``hclk``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 before the chains are stitched
   * - ``mbist_en``
     - in
     - 1
     - async
     - level, runs the memory BIST while high
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished, high until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - OR of the 13 per-macro fail bits

After a core reset ``out_valid``, ``out_i``, ``out_q``, ``mbist_done`` and
``mbist_fail`` are 0.
After a host reset ``host_ack`` and ``host_rdata`` are 0.


Samples
=======

Path p presents a sample by driving ``in_valid[p]`` high for one cycle with
its I and Q on ``in_i[16p+15:16p]`` and ``in_q[16p+15:16p]``.
At the specified rate each path has one sample every 256 cycles and the paths
are 64 cycles apart (path p's sample n in cycle T0 + 256n + 64p).
A sample in a cycle in which the path's enable bit (``CTRL[p]``) is clear is
ignored, and a sample in the first cycle with the bit set is accepted.

Each accepted sample gives exactly one output on ``out_valid[p]``, 72 cycles
after its ``in_valid[p]`` cycle, in sample order.
The output of a muted job (every bank locked) is 0.
The specification's limit is 74 cycles, and it holds whenever consecutive
samples of all paths arrive at least 64 cycles apart.
The output slice of path p changes only with ``out_valid[p]``, and the other
slices keep their values.
The exceptions (a replaced sample, a disable, BIST entry) are listed under
Concurrent requests below.


Stalled path
============

From release 3.1, a path whose enable bit stays set and whose samples stop
while a monitored frame of it is in the monitor loses that frame.
The frame is in the monitor from its sample 0 until its publish sample
(*Mondego-ACS specification*, section Spectrum monitor).
The gap is counted between two ``in_valid[p]`` pulses of the path that are
accepted, or from the last one when no sample follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - next ``in_valid[p]``, cycles after the last
     - frame in the monitor
   * - at most 1,025
     - kept
   * - 1,026 to 2,048
     - kept or dropped, which is free
   * - 2,049 or more, or none
     - dropped 1,025 to 2,048 cycles after the last sample

At the specified rate the path's next sample comes 256 cycles after its last,
so a sample up to three slots late keeps its frame.

.. list-table:: What you see after a stall
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 3.0
     - release 3.1
   * - frame in the monitor
     - kept until the samples resume
     - dropped
   * - its publish
     - at its publish sample after the samples resume
     - none
   * - ``SIDE_UPPER[p]``, ``SIDE_LOWER[p]``
     - change at that publish
     - keep their values until the next monitored frame is published
   * - next monitored frame
     - averaged with the earlier frames
     - starts a new average, as after a restart
   * - monitor clock
     - runs until the samples resume or the path is disabled
     - stops after the drop, within the bound that the specification states,
       when no other frame is in progress
   * - outputs, ``PEAK[p]``, ``PATH_STATUS[p]``, other paths
     - unchanged
     - unchanged

The sample that resumes the path is taken as any other, and a monitored frame
that starts at it is captured and published as usual.
A resuming sample inside a frame is not captured, so the path's next
monitored frame is the next one that starts.
The controller keeps the offset of the last publish until that frame is
published.
``ID`` stays 0x41435302, because a driver needs no change.

No register shows that the monitor is idle, and ``STATUS`` holds only the mute
and BIST bits.
A test program that drives the sample ports can still tell release 3.1 from
3.0 by the frame that a stall drops:

#. Write ``CTRL`` = 0x00000811 (path 0 and the monitor enabled, every frame
   monitored). The enable restarts path 0, so ``SIDE_UPPER[0]`` reads 0.
#. Drive path 0's samples 0 to 31, 256 cycles apart, with a tone in the upper
   side band, for example bin 16 (+130 kHz): {I, Q} = (20000, 0), (0, 20000),
   (-20000, 0), (0, -20000), repeated.
#. Send no sample of path 0 for at least 2,049 cycles after sample 31 (for
   example 3,000), then drive samples 32 to 100 at 256 cycles apart.
#. Read ``SIDE_UPPER[0]`` after sample 100 and before sample 144.

Release 3.0 publishes frame 0 at sample 80, so the read returns a value other
than 0.
Release 3.1 has dropped frame 0 and publishes frame 1 only at sample 144, so
the read returns 0.


Host port
=========

The host port is a four-phase request/acknowledge handshake on ``hclk``.
Every register and coefficient access is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - step
     - domain
     - event
   * - 1
     - host
     - The host drives ``host_addr``, ``host_we`` and ``host_wdata`` and raises
       ``host_req``. All four stay unchanged until the host has seen
       ``host_ack`` high.
   * - 2
     - ``hclk``
     - The port register captures ``host_req``. The host side starts the
       access at the next edge at which its synchronized acknowledge from the
       core is low and the core is out of reset. At that edge it captures
       ``host_addr``, ``host_we`` and ``host_wdata`` from the ports into the
       crossing registers and raises its internal request.
   * - 3
     - ``clk``
     - The internal request passes two synchronizer stages. On its rise the
       core copies the crossing registers and performs the access (section
       Concurrent requests for coefficient accesses).
   * - 4
     - ``clk``
     - For a read, the core stores the data in its read-data register. It then
       raises its acknowledge.
   * - 5
     - ``hclk``
     - The acknowledge passes two synchronizer stages, and ``host_ack`` rises
       at the next edge with ``host_rdata`` valid. The internal request falls.
   * - 6
     - host
     - The host takes ``host_rdata`` and drops ``host_req``. It may change
       address and data from then on.
   * - 7
     - ``hclk``
     - ``host_ack`` falls at the edge after the port register has captured
       ``host_req`` low.
   * - 8
     - ``clk``, ``hclk``
     - The core sees the internal request low and drops its acknowledge,
       which returns through the synchronizer. Only then is a new request
       accepted at step 2.

The host may raise ``host_req`` for the next access as soon as ``host_ack``
is low, and the block holds that request until step 8 has finished.
A register read takes about 8 ``hclk`` cycles from ``host_req`` to
``host_ack``.
A register access is acknowledged within 16 ``hclk`` cycles of the edge that
registers ``host_req`` at step 2, when neither domain is in reset.
A coefficient access to an unlocked bank that no enabled path uses can also
wait for a job that has already started on that bank, such as the last job of
a path disabled just before, so it is acknowledged within 16 ``hclk`` plus 64
``clk`` cycles.
A coefficient access that waits for a locked bank is performed within 320
``clk`` cycles of the ``LOCK`` write, plus the same crossing time.
Coefficient accesses wait for the whole memory BIST, and because the host has
one access at a time, every later access waits with them.

No read has a side effect and every write is idempotent, so an access that is
performed twice (see Resets) changes nothing.


Register map
============

Addresses are word addresses.
An unmapped address reads 0 and ignores writes.
Bits that a register does not define read 0 and ignore writes.
RW fields read back what was written, RO fields ignore writes, and W1C bits
are cleared by writing 1.
Every value below is its reset value, taken at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 13 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x41435301 (``acs``, ``acs_eco1``), 0x41435302 (``acs_two_macs``,
       ``acs_compact``, ``acs_compact_eco2``)
     - [31:8] "ACS" in ASCII (0x414353).
       [7:0] number of complex MACs, which tells the products apart.
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000800
     - [3:0] path enable, one bit per path (0).
       [4] monitor enable (0).
       [6:5] monitor decimation d, every 2^d-th frame is monitored (0).
       [11:8] peak decay shift s, 4 to 15 (8). A write of 0 to 3 sets 4.
       Bit 7 reads 0.
   * - 0x0002
     - ``LOCK``
     - RW
     - 0x00000000
     - [7:0] lock of coefficient bank b on bit b (0)
   * - 0x0003
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] muted, every bank locked.
       [1] ``mbist_done``.
       [2] ``mbist_fail``.
       [3] BIST active, from the synchronized ``mbist_en`` rise to the end of
       the exit sequence.
   * - 0x0004
     - ``ERROR``
     - W1C
     - 0x00000000
     - [0] a coefficient access met an unlocked bank in use (sticky)
   * - 0x0005
     - ``MBIST_FAIL``
     - RO
     - 0x00000000
     - [12:0] fail bit per macro: 0 to 7 ``u_coef0`` to ``u_coef7``,
       8 ``u_hist_even``, 9 ``u_hist_odd``, 10 ``u_mon_capture``,
       11 ``u_mon_work``, 12 ``u_mon_power``. Cleared at the next BIST start.
   * - 0x0008
     - ``HYST``
     - RW
     - 0x00000276
     - [15:0] bandwidth hysteresis in deviation units (630)
   * - 0x0009
     - ``EMIN``
     - RW
     - 0x00010000
     - [31:0] minimum side energy for an offset decision
   * - 0x0010 + b
     - ``THRESH[b]``, b = 0 to 7
     - RW
     - see below
     - [15:0] largest peak deviation that bandwidth b admits, in units
   * - 0x0020 + 4p
     - ``PATH_CTRL[p]``
     - RW
     - 0x0000000F
     - [0] auto mode (1). [3:1] manual bandwidth (7). [5:4] manual offset (0).
   * - 0x0021 + 4p
     - ``PATH_STATUS[p]``
     - RO, a write clears [15:8]
     - 0x00000000
     - [4:0] filter of the path's last started job (the requested offset
       o_req for a muted job), and bit 5 reads 0.
       [6] that job was muted. [15:8] overrun count, saturating at 255.
   * - 0x0022 + 4p
     - ``PEAK[p]``
     - RO
     - 0x00000000
     - [15:0] peak deviation in units
   * - 0x0030 + 2p
     - ``SIDE_UPPER[p]``
     - RO
     - 0x00000000
     - [31:0] published upper side energy U
   * - 0x0031 + 2p
     - ``SIDE_LOWER[p]``
     - RO
     - 0x00000000
     - [31:0] published lower side energy L
   * - 0x1000 to 0x1FFF
     - ``COEF``
     - RW
     - none
     - one tap, {hi[15:0], hr[15:0]} (taps 64 to 127 are used by
       ``acs_two_macs`` only)

The reset values of ``THRESH[0]`` to ``THRESH[7]`` are 0x0762, 0x0C4F,
0x113B, 0x1627, 0x1B14, 0x2000, 0x24EC and 0x2C4F (1890, 3151, 4411, 5671,
6932, 8192, 9452 and 11343).
One deviation unit is 520 kHz / 65536.

A write of any data to ``PATH_STATUS[p]`` clears the overrun count.
The count is also cleared by a core reset and is kept through a restart of the
path.
``PATH_STATUS[p][6:0]`` reads 0 until the path's first job after a core reset,
then follows every job start, muted jobs included, and is kept through a
restart.
``PEAK[p]``, ``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` return to 0 when the path
restarts.
From release 1.1, ``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` do not change while
``CTRL[p]`` is clear, except for a publish whose sample was at the port in the
cycle before the disabling write, which lands two cycles after the write.
They then keep the last published values until the path restarts, at the
next enable or at the BIST exit.
From release 3.1 they also keep them through a stall (section Stalled path).
When they change relative to the samples is given in *Mondego-ACS
specification*, section Timing of decisions and publishes.

Coefficient address bits [11:9] select bank b, [8:7] offset o and [6:0] tap t,
so tap t of filter f = 4b + o is at 0x1000 + 128f + t.
The tap is the t[0] half of word 64o + t[6:1] of ``u_coef<b>`` (t even in bits
[31:0], t odd in bits [63:32]).
A write changes only that half.
The address map is the same in every product, and the taps that the engine
uses differ.
The compact derivative ``acs_compact`` is release 2.0's design on a smaller
die, with the same function and register map, so it reads the same ``ID`` as
``acs_two_macs`` and a driver treats both alike.
Release 3.1 (``acs_compact_eco2``) reads that ``ID`` too (section Stalled
path).

.. list-table:: Coefficient layout
   :header-rows: 1
   :widths: 24 14 16 46

   * - product
     - ``ID``
     - taps used
     - taps 64 to 127 (words 64o + 32 to 64o + 63)
   * - ``acs``, ``acs_eco1``
     - 0x41435301
     - 0 to 63
     - plain memory that you can write and read back, which never affects an
       output
   * - ``acs_two_macs``, ``acs_compact``, ``acs_compact_eco2``
     - 0x41435302
     - 0 to 127
     - take part in every output once the filter has filled

The SRAM contents are not reset, and the memory BIST leaves every coefficient
at 0.
A driver written for release 1.x loads only taps 0 to 63.
On ``acs_two_macs`` the other half of each filter then keeps the macro's
power-on contents, or 0 after a memory BIST, and the outputs are wrong with no
error bit set.
Your driver must therefore read ``ID`` before it loads coefficients, and load
all 128 taps of every filter that a path can use when ``ID[7:0]`` is 2.


Resets
======

Each reset is asserted asynchronously and released on the second edge of its
own clock after the pin rises.
While the logic behind a port is in reset, the port accepts no transfer.

Core reset alone
----------------

While ``rst_n`` is low every core register has its reset value, no sample is
accepted, and the BIST is stopped.
After the release every path is disabled, so samples are accepted only after
the host sets the enable bits again.
Coefficients written before the reset remain.
A coefficient write under way when ``rst_n`` falls is either taken whole by
its macro or not at all, and no other word or tap changes.
The write has not been acknowledged and is performed again after the reset,
so a coefficient load can go on after the reset from the write that was
under way.

The host side keeps running.
It holds a new request until it sees the core out of reset, and the core side
takes no request for 8 ``clk`` cycles after its release.
An access in the first ``hclk`` cycle after ``rst_n`` rises is therefore
performed after the core's reset release.
A request left unanswered by the reset is performed again after it.
A request already answered keeps ``host_ack`` high until ``host_req`` falls
and is not issued again.

Host reset alone
----------------

While ``hrst_n`` is low ``host_ack`` is 0 and no request is accepted.
The core keeps filtering, and every register keeps its value.
An access that was in flight is either performed completely, with the address
and data that the host presented, or dropped.
Only a request that the core has not yet taken is dropped.
An access that the core has taken is finished but never acknowledged, and a
coefficient access waiting on a locked bank is still performed once the bank
allows.
A host that was reset must therefore repeat any access it has not seen
acknowledged.
A request present when the host side leaves reset waits until the earlier
access has finished and its acknowledge has cleared, so the order of the
accesses is kept.

Reset in mid-handshake
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state when the reset asserts
     - core reset alone
     - host reset alone
   * - ``host_req`` registered, access not yet started by the core
     - performed after the core leaves reset
     - dropped, and accepted as a new request if ``host_req`` is still high
       after the reset
   * - access started, ``host_ack`` still low
     - either the acknowledge reaches ``host_ack`` with the correct read data,
       or the access is performed again after the core leaves reset
     - the access completes and is not acknowledged, and the next access
       waits for it
   * - ``host_ack`` high
     - ``host_ack`` stays high until ``host_req`` falls
     - ``host_ack`` falls at once
   * - ``host_req`` low, ``host_ack`` not yet low
     - ``host_ack`` falls as normal
     - ``host_ack`` falls at once

An access performed after a core reset acts on the reset values, so a read
returns the register's reset value unless a write came first.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - host coefficient access and engine read of one macro
     - Never in the same cycle. The bank rules below decide when the host
       access is performed.
   * - coefficient access to a locked bank
     - Waits until no started job uses the bank, then performed. Every path
       has left the bank at its next job start. The lock and the use of the
       bank are judged again in every cycle while the access waits.
   * - coefficient access to an unlocked bank that no enabled path's current
       or next filter uses (a muted path uses no bank)
     - Performed once no started job uses the bank. A job that started before
       its path was disabled still runs to its end. The controller may choose
       the bank at a later job start, so load a bank that may be chosen only
       under its lock.
   * - coefficient access to an unlocked bank in use
     - Completes at once with read data 0 and no write, and ``ERROR[0]`` is set.
   * - every bank locked
     - Every job is muted: ``out_valid`` at the normal time with output 0.
       ``STATUS[0]`` and ``PATH_STATUS[p][6]`` are 1.
   * - ``LOCK`` write and a job start of a path on that bank in the same or
       the next cycle
     - The job runs on the old coefficients to its end, and an access to the
       bank waits for it. The path's next job obeys the lock.
   * - any register write and a job start of a path
     - The write takes effect from the path's next job start. Whether a job
       starting within a few cycles of the write sees the old or the new value
       is free, but it never sees a mixture. A write of ``CTRL[11:8]`` can
       also apply to the peak update of an output whose job started before
       the write, and which value that update uses is free.
   * - sample of a path whose previous job is still waiting
     - The new sample replaces the waiting job and takes over its sample
       index. The replaced sample gives no output and is not written to the
       history. The overrun count of the path is incremented.
   * - samples of several paths in one cycle
     - All are accepted. Their jobs start 64 cycles apart, lowest path first,
       and the later outputs exceed the latency limit by the wait, up to 327
       cycles in all.
   * - sample and disable of its path
     - A sample in a cycle with the enable bit clear is ignored, and so is a
       sample in the last cycle with the bit set. A sample whose job has not
       started is dropped. A started job completes and its output appears.
       From release 1.1 the monitor drops the path's frame while the bit is
       clear and publishes nothing for the path apart from the publish of a
       sample in the cycle before the write (section Register map), so the
       ignored sample neither completes a frame nor triggers a publish.
       Release 1.0 could publish at that sample.
   * - stall of a path and its disable, its restart or the BIST hold in one
       cycle (release 3.1)
     - The frame is dropped once, with the same result.
   * - overrun and a write to ``PATH_STATUS[p]`` in one cycle
     - The clear comes first, so the count reads 1 afterwards.
   * - monitor capture write and frame load
     - The capture write goes first, and the load waits one cycle.
   * - read and write of one address of a two-port macro
     - Never occurs in the history or FFT memories.
   * - tracker strobe and monitor publish of one path in one cycle
     - Both take effect: the strobe sets the bandwidth, the publish the
       offset.
   * - ``CTRL[4]`` cleared between a frame's last sample and its publish
       sample
     - Whether that frame is published is not specified. Keep the monitor
       enabled from a frame's first sample to its publish sample.
   * - host reads of ``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` across a publish
     - Both registers change in one cycle, but two reads may return values of
       different frames. The order is free.
   * - host read of ``PEAK[p]`` and its update
     - The order is free: the value before or after the update is returned.
   * - ``ERROR`` write and a new coefficient error
     - Cannot meet, because the host has one access in flight. Inside the
       block the error would win.
   * - ``mbist_en`` rising during traffic
     - No further sample is accepted, no job starts and waiting jobs are
       dropped. The running job completes and its output appears. Register
       accesses continue, and coefficient accesses wait. A coefficient access
       that waits holds back every later access, register accesses
       included, until after the exit.
   * - ``mbist_en`` falling
     - After the exit sequence every path restarts, enabled or not. A
       coefficient access that waited is performed after the exit and never
       within a cycle of a ``BIST_EN`` change. If the BIST had not finished,
       it stops and ``mbist_done`` stays 0.
   * - ``rst_n`` during the BIST
     - The reset stops the March part way, so the contents of every macro
       are undefined and all coefficients must be reloaded. The first coefficient write of the reload, at any time
       after the reset, is an ordinary write. If ``mbist_en`` is still high
       when the reset ends, the BIST starts again from its entry sequence.


Test ports
==========

``test_mode`` is held at 1 for scan and at 0 otherwise.
With ``test_mode`` at 1 the reset pins act directly on every flop and the SRAMs
are never accessed.
``scan_en`` opens every clock gate and selects the scan path.

``mbist_en`` is a level, synchronized into ``clk``.
``mbist_done`` rises within 6,000 ``clk`` cycles of ``mbist_en`` (about 5,190
in the ``mbist`` bench run) and stays high until ``mbist_en`` falls.
``mbist_fail`` is cleared when the March starts, is valid while
``mbist_done`` is high, and keeps its value until the next BIST start or a
core reset.
The procedure for a BIST run is given in *Mondego-ACS integration notes*,
section Memory BIST.
