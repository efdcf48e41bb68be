=========================
Mondego-ACS specification
=========================

Mondego-ACS is the FM adjacent-channel suppressor of the car-radio tuner chip.
It takes the complex IF samples of four tuner paths (two phase-diversity
antennas and two background tuners that scan alternate frequencies), filters
each path through a complex FIR whose bandwidth and centre offset follow the
path's own modulation and its neighbours, and passes the filtered samples on
to the demodulator in the same format.
The block is one flat level, ``acs``, in IHP SG13G2, with 13 SRAM macros on a
133.12 MHz core clock.
The specification's size is about 31,000 placed cells.
A second product, ``acs_two_macs``, has two MACs and 128-tap filters and is
described in section Derivative: two MACs.

One filter engine with one complex MAC serves the four paths in turn and runs
64-tap filters.
A spectrum monitor measures the energy on each side of every channel, a
deviation tracker follows each path's peak deviation, and one bandwidth
controller per path chooses the filter that the engine uses for that path.
The host loads coefficients and reads status through a register port on its
own 50 MHz clock.
What you see at the ports and registers is given in *Mondego-ACS interface*,
and what the chip team needs to place the block in *Mondego-ACS integration
notes*.

The table gives the plan's estimate for each unit and the count of the first
synthesis with one MAC (run 01).
Both columns count all instances of a row, except the figures marked each.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 40 12 14 14

   * - module
     - function
     - root gate
     - cells, estimate
     - cells, run 01
   * - ``acs_path`` (x4)
     - input register, sample counter, tap fill count, overrun count
     - path p
     - 1,500
     - 233 to 243 each
   * - ``acs_fir_engine``
     - job sequencer, address generation, coefficient and history select,
       ``acs_cmac``, rounding, output registers
     - engine
     - 7,000 to 9,000
     - 10,368, both banks included
   * - ``acs_coef_bank``
     - eight coefficient macros, host access, one output register per macro,
       BIST compare
     - engine
     - in engine
     - in engine
   * - ``acs_hist_bank``
     - two history macros (even and odd samples)
     - engine
     - in engine
     - in engine
   * - ``acs_spec_mon``
     - capture, window, 64-point FFT, power average, side energies
     - monitor
     - 8,000
     - 7,321
   * - ``acs_dev_track``
     - discriminator, CORDIC, peak hold with decay
     - tracker
     - 3,500
     - 5,407
   * - ``acs_bw_ctrl`` (x4)
     - bandwidth with hysteresis, offset from side energies, lock rule
     - path p
     - 1,500
     - 674 to 683 each
   * - ``acs_host_if``
     - host port and request/acknowledge crossing
     - host
     - 1,000
     - 588
   * - ``acs_regs``
     - configuration and status registers
     - registers
     - 2,000
     - 1,667
   * - ``acs_mbist``
     - March C- over all 13 macros
     - BIST
     - 2,000
     - 199
   * - wrappers
     - ``acs_clock_gate``, ``acs_sync``, ``acs_reset_sync``, ``acs_sram_*``
     -
     - 500
     - 34 root gates and reset synchronizers, the rest in their units
   * - top level
     - glue between the units
     -
     -
     - 599

A complex MAC contains four 16-bit multipliers of about 1,000 cells each,
because the library has no full-adder cell, so the MAC count moves the size
more than any other choice.


Number of MACs
--------------

The parameter ``NUM_MACS`` of ``acs`` and ``acs_fir_engine`` sets the number of
complex MACs, and the filter length follows at 64 taps per MAC.
Releases 1.0 and 1.1 are built with ``NUM_MACS`` = 1 (the default), with
64-tap filters.
The derivative ``acs_two_macs`` is built with ``NUM_MACS`` = 2, with 128-tap
filters (section Derivative: two MACs).

The first synthesis (run 01, slow corner, registers kept) decided the
configuration of the releases.
With two MACs it gave 36,093 cells and 4,764 registers, and with one MAC
29,846 cells and 4,354 registers.
The specification's size of about 31,000 is a count of placed cells, so the
counts to compare are those after placement and before the clock tree:
41,665 cells with two MACs (run 02) and 35,261 with one (run 03).
One MAC is the nearer.
The built design has 30,010 synthesized cells, 35,081 cells after placement
(run 19) and 37,367 after the clock tree and repair (the sign-off of the
routed design), macros included.

``NUM_MACS`` = 2 runs 128-tap filters in the same 64 issue cycles: issue k
reads coefficient word 64o + k for taps 2k and 2k+1, MAC0 takes x[n-2k] from
bank n[0], MAC1 takes x[n-2k-1] from the other bank, and the output is
sat16((acc0 + acc1 + 2^14) >>> 15) with the same latency.
The instance ``u_mac1`` stays in the source with its enables tied off when
``NUM_MACS`` = 1, so that instance names do not move with the parameter, and
synthesis removes it.

The cycle schedule with two MACs below was derived from the RTL of
``acs_fir_engine``, because section Sample schedule covers one MAC only.
It is checked by the testbench built with two MACs, which is the derivative's
testbench.
Cycles are counted as in the one-MAC job pipeline, and every stage falls in
the same cycle as there, so the job start, the spacing of one job per 64
cycles, the latency of 72 cycles and the queueing bound do not change.

.. list-table:: Job pipeline (``NUM_MACS`` = 2), rows that differ from one MAC
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - stage
   * - 1
     - job start as with one MAC, x[n] written on port B of bank n[0]. Issue
       k = 0 begins: tap 0 takes x[n] from the job register, and port A of
       the other bank reads x[n-1] for tap 1.
   * - 1 to 64
     - issue k = 0 to 63 for taps 2k and 2k+1: word 64o + k of
       ``u_coef<b>`` at every k, x[n-2k] from bank n[0] at address
       64p + (n-2k)[6:1] from k = 1 on, and x[n-2k-1] from the other bank at
       address 64p + (n-2k-1)[6:1], at the macro pins
   * - issue + 2
     - word bits [31:0] (tap 2k) and x[n-2k] into the operand registers of
       ``u_mac0``, bits [63:32] (tap 2k+1) and x[n-2k-1] into those of
       ``u_mac1``, taps at or above the fill count forced to 0
   * - 70
     - rounding and saturation of acc0 + acc1 to 16 bits

Every issue cycle therefore reads the coefficient macro and both history
macros (bank n[0] from k = 1 on), against every second cycle and one history
macro with one MAC.
A read is skipped, as with one MAC, when its tap is at or above the fill
count.
Host coefficient accesses are given a bank as with one MAC, because that rule
keeps the bank of the running job from the host for the whole job and not
only in its read cycles.

The engine sets the changed flag when the fill count is at most the filter
length.
The fill count saturates at the parameter ``FILL_LIMIT`` of ``acs_path``, which
``acs`` sets to 128, the released limit, with one MAC and to 129 with two.
With two MACs a limit of 128 would keep the flag set on every job, so the
tracker would skip every output, ``PEAK[p]`` would stay 0 and in automatic mode
the controller would never leave bandwidth 7.
At 129 the flag is set on the first 128 outputs after a restart, the outputs
of a filter that is still filling, and clears from the 129th, as in the
reference model and the testbench.
A filter change sets it as with one MAC.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - clock
     - frequency
     - period
     - setup uncertainty
     - use
   * - ``clk``
     - 133.12 MHz
     - 7.512 ns
     - 0.22 ns
     - everything except the host side of the host port
   * - ``hclk``
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - host port, asynchronous to ``clk``
   * - both
     - 25 MHz
     - 40 ns
     - 0.22 ns (``clk``), 0.6 ns (``hclk``)
     - scan shift, mode ``shift`` only

Hold uncertainty is 50 ps on every clock.
Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and
fast corners, with extracted parasitics and 5% OCV.
The two functional clocks have no timed path between them.
Single control bits cross through ``acs_sync``, and the multi-bit crossing
registers of the host port are held stable for as long as the synchronized
request or acknowledge that qualifies them is high.
Every crossing path, and every path from ``rst_n``, ``hrst_n`` and
``mbist_en`` to its first synchronizer stage, is bounded to 7.5 ns without
clock latency, and its hold is not checked, because the synchronizers and the
handshake, not the clock edges, decide when the data are taken.
The port budgets are given in *Mondego-ACS integration notes*, section Port
timing.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 14 12 44

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 7.512 ns, ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 40 ns, still named ``clk`` and ``hclk`` in the constraints
   * - ``mbist``
     - 0
     - 0
     - 1
     - as ``func``

The block is implemented flat, so there is no hierarchy whose boundary
budgets could add up, and the check of flat timing across a hierarchy does not
apply.
Every path is timed in the sign-off of the one level.


Sample schedule
===============

Each path delivers a sample every 133.12 MHz / 520 kS/s = 256 cycles, and the
four paths are staggered by 64 cycles, so one sample arrives every 64 cycles.
The engine therefore has exactly 64 cycles per job.
A job runs the 64-tap FIR of one sample with one MAC, one tap per issue cycle,
so it takes 64 issue cycles and the engine runs back to back at full load with
no idle cycle.
Each issue cycle reads one sample from one history bank, and every second
issue cycle reads one coefficient word, which holds two taps.

Cycles are counted from the cycle in which the path's input register holds the
new sample x[n].
Path p uses filter f = 4b + o, with bank b = f[4:2] and offset o = f[1:0].

.. list-table:: Job pipeline (``NUM_MACS`` = 1)
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - stage
   * - -1
     - ``in_valid[p]`` high at the port
   * - 0
     - input register holds x[n], and the engine sees the registered valid
   * - 1
     - job start: at the edge that begins this cycle the engine has latched
       the path, n, the fill count, the controller's next filter (or mute) as
       it stood in cycle 0, the changed flag and x[n]. x[n] is
       written on port B of history bank n[0] at address 64p + n[6:1]. Issue
       k = 0 begins, and tap 0 takes x[n] from the job register, so port A
       of bank n[0] is not enabled.
   * - 1 to 64
     - issue k = 0 to 63 for tap k: at even k, word 64o + (k >> 1) of
       ``u_coef<b>``, and at every k, x[n-k] from bank (n-k)[0] at address
       64p + (n-k)[6:1], at the macro pins
   * - issue + 1
     - read data captured in the macro's own output register
   * - issue + 2
     - bank select and half k[0] of the word into the MAC operand registers,
       taps k >= fill forced to 0
   * - issue + 3, + 4
     - multiply (two stages)
   * - issue + 5
     - accumulate (the last one in cycle 69)
   * - 70
     - rounding and saturation of the accumulator to 16 bits
   * - 71
     - output register, ``out_valid[p]`` high for one cycle

At odd k the half comes from the word that the output register still holds
from k - 1.
No host access can reach that macro in between, because a host access is
never given a macro that the running job uses (section Coefficient access).

The latency from ``in_valid[p]`` at the port to ``out_valid[p]`` at the port is
71 - (-1) = 72 cycles, against the specification's limit of 74, which leaves
a margin of 2 cycles.
It holds for every output as long as any two consecutive samples (of any paths)
arrive at least 64 cycles apart, because the engine is then free in the cycle
after each capture.
At full load one output leaves every 64 cycles.

The next job can start in the cycle after the previous job's k = 63, while the
previous job is still in the multiply and accumulate stages.
Its first accumulate falls in cycle 70 of the previous job, the cycle in which
that job's result is rounded from the accumulator, and both are written at the
same edge.

Jobs start in arrival order, and samples of several paths captured in one
cycle start in order of path number, lowest first.
The engine holds at most one waiting job per path.
A sample that arrives while its own path's job is still waiting replaces that
job and takes over its sample index and fill count, so the history has no gap.
The replaced sample is lost, and the path's overrun count is incremented.
A sample can therefore wait for the rest of the running job (63 cycles) and
one job of each other path (3 x 64 cycles), and its latency is at most
72 + 63 + 192 = 327 cycles.

Sample x[m] of path p is stored in history bank m[0] (``u_hist_even`` or
``u_hist_odd``) at address 64p + m[6:1].
Each path's region holds its last 128 samples, of which the engine reads the
last 64 (all 128 with two MACs).
The history is written only at job start, so a replaced sample never reaches
it.
The fill count (0 to 128, saturating, or 0 to 129 with two MACs) is the number
of samples captured since the path's restart, x[n] included.
Taps k >= fill contribute 0: their memory reads are skipped (``MEN`` low) and
their operands are forced to 0, so the history needs no clearing after a
restart.

The job carries a changed flag, which is 1 when the fill count is at most the
filter length (the first 64 samples after a restart, or 128 with two MACs) or
when the job's filter or mute differs from the path's previous job.
The tracker skips an output with the flag set, because the partial sums of a
filling filter and the phase step between two filters would otherwise read as
large deviations (*Mondego-ACS design review*, DR-3 and R-1).

When every bank is locked the job is muted.
A muted job still writes x[n] to the history and runs its 64 issue cycles, but
it reads no memory, and it outputs y = 0 with ``out_valid`` at the normal time.

For each path the engine keeps the filter and mute of the path's last started
job, muted jobs included.
They are reset only by the core reset, kept through a restart, and read in
``PATH_STATUS[p]``.


Fixed-point formats
===================

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - quantity
     - bits
     - format
   * - sample x = xr + j xi
     - 16 + 16
     - two's complement
   * - tap h = hr + j hi
     - 16 + 16
     - two's complement, 15 fraction bits
   * - product
     - 33 + 33
     - pr = hr xr - hi xi, pi = hr xi + hi xr
   * - accumulator
     - 40 + 40
     - cleared at job start
   * - output y
     - 16 + 16
     - sat16((acc + 2^14) >>> 15)

A product needs 33 bits because of a single corner case.
Each 16 x 16 product lies in [-2^30 + 2^15, 2^30], and the imaginary part
(-32768)(-32768) + (-32768)(-32768) = 2^31 is one more than a 32-bit signed
word holds.
The real part stays within 32 bits, but both parts use 33.

The accumulator adds 64 products of magnitude at most 2^31, so it stays within
2^37, and with the rounding constant within 2^37 + 2^14.
Forty bits hold up to 2^39 - 1, so the accumulator never wraps.
Thirty-nine bits would also do for one MAC, and the MAC keeps 40 because the
two-MAC variant adds two accumulators, which reaches 2^38.

The output is rounded half up by adding 2^14 before the arithmetic shift by 15
and then saturated to [-32768, 32767], real and imaginary parts alike.


Coefficients
============

The 32 filters are eight bandwidths b (0 narrowest, 7 widest) by four offsets o.
Filter f = 4b + o sits in coefficient bank b (macro ``u_coef<b>``) at words
64o to 64o + 63, so one bank holds the four offsets of one bandwidth and a
bank lock removes exactly one bandwidth.
Word 64o + w holds taps 2w and 2w+1.
With one MAC the engine reads words 64o to 64o + 31 (taps 0 to 63), and taps
64 to 127 of each filter (words 64o + 32 to 64o + 63) are host memory that the
engine never reads.
With two MACs it reads all 64 words of the filter (section Derivative: two
MACs).

.. list-table:: Coefficient word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [15:0]
     - hr(2w)
   * - [31:16]
     - hi(2w)
   * - [47:32]
     - hr(2w+1)
   * - [63:48]
     - hi(2w+1)

The host writes one tap (one 32-bit half) at a time through the macro's bit
mask.
Offset 0 is the centred filter, offset 1 is shifted down away from an upper
neighbour, offset 2 is shifted up away from a lower neighbour, and offset 3 is
the set used with neighbours on both sides.
The coefficients themselves are loaded by the host and are not part of the
block.

Coefficient access
------------------

A host coefficient access reaches the engine as a request with the bank, the
word, the half and the data.
A bank is in use when an enabled path has an unmuted current or next filter in
it.
A path's current filter is that of its last started job, and filter 0,
unmuted, until its first job after a core reset.
The engine decides every cycle, with the lock and the use of that cycle:

* A locked bank, or an unlocked bank not in use, is given to the host in the
  first cycle in which no job can start and the running unmuted job is not on
  that bank. A job start is kept out because its filter is not known early
  enough.
* An unlocked bank in use refuses the access at once, with read data 0, no
  write and the sticky error bit set.
* During the BIST hold every access waits.

A performed access completes 5 cycles after the request and a refused one
after 2 cycles.
The read data come from the macro's own output register, and the engine keeps
the last read value until the next read or refusal.
An error and a clear of the error in one cycle leave the error set.


Spectrum monitor
================

Frames and schedule
-------------------

Frame F of path p is the path's samples n = 64F to 64F + 63, with n counted
from the path's restart.
A frame is monitored when F mod 2^d = 0, where d is ``CTRL[6:5]`` as it is at
the frame's sample 0, and the monitor is enabled (``CTRL[4]``) at all of its
64 samples.
Clearing ``CTRL[4]`` drops the frame under capture at once.
The monitor must stay enabled from a frame's first sample to its publish
sample.
Whether a frame whose 64 samples were all captured is still published when
``CTRL[4]`` is cleared before its publish sample is not specified.

Each monitored sample {i, q} is written to ``u_mon_capture`` at address
64p + n[5:0].
When a sample replaces a waiting job, whether the frame holds the replaced
sample or its replacement, and which of them decides the frame's start, is
free.
Capture writes are granted one per cycle, lowest path first, and a capture
write has priority over a load read.
The frame is then loaded into ``u_mon_work`` through the window: sample j is
read from ``capture[64p + j]``, and its window product is written to
``work[64p + bitrev6(j)]``.
Loads are taken lowest path first and have priority over butterflies.
The FFT then runs in place, the power of each bin is averaged into
``u_mon_power``, and the side energies are summed.
Frames are processed in turn from the last processed path, which takes them in
arrival order.

Each of the six FFT stages issues 32 butterflies of 2 cycles and then pauses
until its last write has landed.
The power pass reads one bin every second cycle, so that a read and a write
of ``u_mon_power`` never fall in one cycle.
One frame takes 555 cycles of FFT and power pass by this schedule.
Four monitored paths in a row take at most 2,290 cycles with staggered frames
and 2,480 cycles when all four frames end in one cycle.
A frame is loaded at most 84 cycles after its last sample under the staggered
schedule and at most 272 cycles after it when all four end together.
In both cases every capture entry is read before the path's next samples
overwrite it, because a load reads the entries in order.

The results of frame F are published at the capture of the path's sample
n = 64(F+1) + 16, which is 17 sample slots (4,352 cycles) after the frame's
last sample, so even the aligned case (272 + 2,480 cycles) leaves at least
1,600 cycles to spare.
At the publish point ``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` take the new
values in the same cycle, and controller p receives a strobe.
If the path restarts before the publish point, nothing is published, and a
restart sets both registers to 0.

From release 1.1 (section Engineering change 1) a path whose enable bit is
clear has no frame in the monitor.
Its frame under capture, waiting for its load, being loaded, waiting for or in
its FFT or power pass, or waiting for its publish is dropped in the first cycle
in which the bit reads 0, and it stays dropped for as long as the bit is clear.
No sample of the path is captured and nothing is published for it, so a sample
in the cycle of the disabling write is neither captured nor published.
A publish that a sample accepted before that cycle has already triggered still
takes effect: when the path's publish sample is at the port in cycle A - 1 of
the disabling write, the side registers take the new values, the publish
strobe comes in cycle A + 2, and ``u_cg_path<p>`` opens in that cycle for the
controller.
``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` keep their last published values until
the restart sets them to 0, and the other paths' frames are not affected.
Release 1.0 keeps such a frame until the path restarts.
From release 3.1 the frame of a path whose samples stop while it stays
enabled is dropped in the same way (section Engineering change 2).

Overload
--------

The schedule above holds for samples 64 cycles apart.
Crowded samples are handled as follows, and each case loses at most the frames
named:

* A path's samples must be at least 5 cycles apart. A sample that arrives
  while the same path's capture write still waits drops that frame.
* A frame that is not finished at its publish point is dropped, and nothing
  is published for it. Samples of one path 5 cycles apart can cause this.
* A new frame that would overwrite a capture entry not yet loaded drops the
  older frame.
* A frame dropped during its power pass leaves that path's averages half
  updated, so the path's next frame writes without reading, as after a
  restart.
* The BIST hold drops every frame and applies the first-frame rule to every
  path.

Window
------

Each component is windowed as xw = (x WIN[j] + 2^15) >>> 16.
WIN is a periodic Hann window of peak 32767.
The entries at j = 16 and j = 48 differ by one from the rounding of the table,
and the table, not the formula, is the reference.

::

   j  0..15     0    79   315   705  1247  1935  2761  3719  4799  5990  7281  8660 10114 11628 13187 14778
   j 16..31 16383 17989 19580 21139 22653 24107 25486 26777 27968 29048 30006 30832 31520 32062 32452 32688
   j 32..47 32767 32688 32452 32062 31520 30832 30006 29048 27968 26777 25486 24107 22653 21139 19580 17989
   j 48..63 16384 14778 13187 11628 10114  8660  7281  5990  4799  3719  2761  1935  1247   705   315    79

FFT
---

The FFT is a 64-point radix-2 decimation in time on ``work[64p .. 64p+63]``.
Stage s = 0 to 5 has butterflies of span half = 2^s.
The butterfly with a at index i and b at i + half, j = i mod half, uses
twiddle k = j (32 >> s):

| tr = (br WR[k] - bi WI[k] + 2^14) >>> 15
| ti = (br WI[k] + bi WR[k] + 2^14) >>> 15
| a' = ((ar + tr) >>> 1, (ai + ti) >>> 1)
| b' = ((ar - tr) >>> 1, (ai - ti) >>> 1)

tr and ti are kept at 18 bits, and a' and b' are the low 16 bits of the
shifted sums.
A work word holds the real part in [31:16] and the imaginary part in [15:0].
The twiddles are W[k] = 32767 e^(-j 2 pi k / 64) rounded, so bin k of the
result is the frequency k x 8.125 kHz (k < 32) or (k - 64) x 8.125 kHz
(k >= 32).

::

   WR  k  0..15  32767  32609  32137  31356  30273  28898  27245  25329  23170  20787  18204  15446  12539   9512   6393   3212
   WR  k 16..31      0  -3212  -6393  -9512 -12539 -15446 -18204 -20787 -23170 -25329 -27245 -28898 -30273 -31356 -32137 -32609
   WI  k  0..15      0  -3212  -6393  -9512 -12539 -15446 -18204 -20787 -23170 -25329 -27245 -28898 -30273 -31356 -32137 -32609
   WI  k 16..31 -32767 -32609 -32137 -31356 -30273 -28898 -27245 -25329 -23170 -20787 -18204 -15446 -12539  -9512  -6393  -3212

The FFT cannot overflow.
The window keeps each component within 16383 (WIN[j] / 65536 is at most
one half), so the complex magnitude of every input is at most
16383 x sqrt(2) = 23169.
A twiddle has magnitude below 1, and every butterfly halves its sum, so a
stage raises the largest magnitude only by its rounding, less than 2 LSB.
After six stages every magnitude, and so every component, stays below 23,200,
so the low 16 bits of a shifted sum are its whole value.
The result is the DFT of the windowed frame divided by 64.

Power and side energies
-----------------------

For each bin k the power is P = Xr^2 + Xi^2, which is below 23,200^2 < 2^30.
The average A in ``u_mon_power[64p + k]`` follows
A = A_old + ((P - A_old) >>> 3), with a signed difference and an arithmetic
shift.
In the path's first monitored frame after a restart, after the BIST hold or
after a frame dropped in its power pass, A = P is written without reading the
memory, so the power-up contents of the macro are never used.
A stays between the smallest and largest P it has seen and fits 30 bits.

The side energies are taken from the new averages:

| U = (A[12] + ... + A[28]) >> 4, bins +97.5 kHz to +227.5 kHz
| L = (A[36] + ... + A[52]) >> 4, bins -227.5 kHz to -97.5 kHz

Each sum of 17 bins is below 17 x 2^30 and needs 35 bits, and after the shift
by 4 it fits the 32-bit registers.
A tone of amplitude a centred on a bin from 13 to 27 gives X = a/4 on its bin
and a/8 on each neighbour of the Hann window, so U is about 3a^2/512.


Deviation tracker
=================

The tracker is one iterative unit shared by the four paths.
The engine gives it at most one output every 64 cycles, and it finishes each
output within 33 cycles, so it never queues.
A restart of the path whose output is being computed aborts that computation.

For each output y of path p with the changed flag clear, the discriminator
forms d = y conj(y_prev):

| dr = yr ypr + yi ypi
| di = yi ypr - yr ypi

with 33-bit parts (the same 2^31 corner as the FIR product), and y_prev
becomes y.
An output with the changed flag set only replaces y_prev, and so does a
path's first output after a core reset or a restart, which can come from a job
that started before the restart with its changed flag clear.

The angle of d is found by CORDIC vectoring with 36-bit x and y and an 18-bit
angle z.
A left half-plane vector is first turned by a quarter turn: for dr < 0,
(x, y, z) = (di, -dr, 16384) when di >= 0 and (-di, dr, -16384) otherwise.
Otherwise (x, y, z) = (dr, di, 0).
Twelve iterations i = 0 to 11 follow:

| y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + ATAN[i]
| y < 0:  x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i]
| ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

The angle a is z[15:0] read as a signed 16-bit number, and the deviation is
f = abs(a), with -32768 giving 32767.

One angle unit is 2 pi / 65536, and one sample step of one unit is a frequency
of 520 kHz / 65536 = 7.9346 Hz, so f covers deviations up to 260 kHz.
The CORDIC gain of 1.647 keeps x within 2^32, inside 36 bits.
The error of a is within 7 units (about 55 Hz) as long as d is large against
the truncation of the shifts.
About 5 units of it are the residue of the last iteration (ATAN[11] = 5.09),
and the rest is the rounding of the table.

A zero vector d = 0, which a silent or muted path gives, turns every iteration
the same way and reads as the sum of the ATAN table, 18177 units (144 kHz).
That is above every default threshold, so a muted or silent path is pushed to
bandwidth 7.

The peak P (24 bits, 16 integer and 8 fraction bits) is updated as
P = max(f << 8, P - (P >> s)), with s = ``CTRL[11:8]`` (default 8, 4 to 15).
The decay time constant is 2^s outputs, which at the default is 256 outputs
of 1.923 µs, or 492 µs.
Controller p then receives a strobe with peak16 = P[23:8], and ``PEAK[p]``
shows the same value.
A restart clears P and y_prev and makes the path's next output its first.


Bandwidth controller
====================

Each path has its own controller, which keeps a requested bandwidth b_req
(0 to 7, 7 after a restart) and a requested offset o_req (0 to 3, 0 after a
restart).
In auto mode (``PATH_CTRL[p][0]`` = 1) the tracker's strobe updates b_req:

* need is the smallest b with peak16 <= ``THRESH[b]``, or 7 if there is none.
* If need > b_req, b_req becomes need at once.
* Otherwise, if b_req > 0 and peak16 + ``HYST`` < ``THRESH[b_req - 1]``
  (a 17-bit compare), b_req steps down by one.

The bandwidth therefore widens in one step and narrows one step at a time,
only when the peak is at least the hysteresis below the next narrower
threshold.

.. list-table:: Default thresholds
   :header-rows: 1
   :widths: 30 30 40

   * - register
     - default (units)
     - deviation
   * - ``THRESH[0]``
     - 1890
     - 15.0 kHz
   * - ``THRESH[1]``
     - 3151
     - 25.0 kHz
   * - ``THRESH[2]``
     - 4411
     - 35.0 kHz
   * - ``THRESH[3]``
     - 5671
     - 45.0 kHz
   * - ``THRESH[4]``
     - 6932
     - 55.0 kHz
   * - ``THRESH[5]``
     - 8192
     - 65.0 kHz
   * - ``THRESH[6]``
     - 9452
     - 75.0 kHz
   * - ``THRESH[7]``
     - 11343
     - 90.0 kHz
   * - ``HYST``
     - 630
     - 5.0 kHz

The monitor's publish strobe updates o_req from U = ``SIDE_UPPER[p]`` and
L = ``SIDE_LOWER[p]`` (34-bit compares):

* o_req = 1 (shift down) if U > ``EMIN`` and U > 4L,
* else o_req = 2 (shift up) if L > ``EMIN`` and L > 4U,
* else o_req = 3 if U > ``EMIN`` and L > ``EMIN``,
* else o_req = 0.

A neighbour must therefore be 6 dB stronger than the opposite side to shift
the filter.
The default ``EMIN`` of 65536 is reached by a tone of amplitude about 3340 in
the side band, 19.8 dB below full scale.

In manual mode (``PATH_CTRL[p][0]`` = 0), b_req and o_req follow
``PATH_CTRL[p][3:1]`` and ``PATH_CTRL[p][5:4]``, and a restart loads them from
there.
When the path returns to auto mode, the controller starts from the manual
values.

The lock rule then gives the effective bandwidth:

* b_req if its bank is unlocked,
* else the narrowest unlocked bandwidth wider than b_req,
* else the widest unlocked bandwidth narrower than b_req,
* else (every bank locked) mute, with bandwidth 0 in the next filter.

The controller registers the next filter 4 x bandwidth + o_req and the mute,
which is the AND of the eight lock bits, and the engine latches them only at
the path's job start.
It runs on its path's clock, which its strobes, publishes and settings writes
keep open long enough for the next filter to follow them (section Clock
gating), so it follows them also while its path is disabled, and the first
job after the path is enabled again starts from them.


Timing of decisions and publishes
=================================

Cycles are counted as in section Sample schedule, from the capture of x[n].

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 71
     - output y[n] at the port and to the tracker
   * - 104
     - peak strobe to controller p, ``PEAK[p]`` updated (33 cycles after the
       output)
   * - 107
     - controller p's next filter updated (3 cycles after the strobe)
   * - 257
     - job start of the path's next sample under the staggered schedule

A decision made from the output of sample n is therefore first used by the
job of sample n+1.

A publish is triggered by the capture of the path's sample
n = 64(F+1) + 16.
``SIDE_UPPER[p]``, ``SIDE_LOWER[p]`` and the publish strobe change 2 cycles
after that sample reaches the monitor (cycle 2), and the next filter 2 cycles
later (cycle 4).
The job of sample n has latched its filter at its start in cycle 1, so a
publish at the capture of sample n is first used by the job of sample n+1, and
an offset change takes effect from sample 64(F+1) + 17.

The next filter follows a ``LOCK`` write one cycle late, because it is
registered.
Other register writes (thresholds, ``HYST``, ``EMIN``, ``PATH_CTRL``) likewise
change a path's filter only at its next job start, never inside a job.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 27 12 43

   * - instance
     - macro
     - size (µm)
     - use and address
   * - ``u_coef0`` to ``u_coef7``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - coefficients of bandwidth b, word 64o + w. One engine read every
       second issue cycle (every issue cycle with two MACs), host access by
       the rules of section Coefficient access.
   * - ``u_hist_even``, ``u_hist_odd``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - sample history, x[m] at 64p + m[6:1], word {i, q}. Port A reads for the
       MAC, port B writes the new sample.
   * - ``u_mon_capture``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - monitored samples at 64p + n[5:0], word {i, q}
   * - ``u_mon_work``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - FFT frame at 64p + index, word {real, imaginary}. Port A reads, port B
       writes.
   * - ``u_mon_power``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - averaged power A at 64p + k, read-modify-write per bin

Every macro sits in a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and feeds
both the functional and the BIST clock pins from the macro's own gated clock,
so that BIST reads are timed on the same arcs.
``MEN`` is low in every cycle in which the macro is not accessed, and the
macro's clock gate opens only for an access at the next edge, whether the
access comes from the engine, the monitor, the host or the BIST.
While ``test_mode`` is 1 the wrapper holds ``MEN``, ``BIST_MEN`` and ``BIST_EN``
low.

Read data appear up to 5.6 ns after the clock at the slow corner.
Every read is captured in a register of its own macro, with no logic between
the pins and the register, and the select between macros follows in the next
cycle.
The register is placed beside the pins, because little of the cycle is left
for the route and the register's setup.
With the 5% OCV of sign-off the clock-to-output counts as 5.6 x 1.05 = 5.88 ns,
so 7.512 - 0.22 - 5.88 = 1.41 ns remain, or about 1.35 ns once the derate of
the clock paths is counted too.
Over global routes in run 19 these paths kept 1.20 to 1.53 ns of slack with
ideal clocks, and the sign-off of the routed design gives +0.86 ns of setup
slack at the slow corner over all paths.
The inputs of the macros need up to 0.64 ns of hold at the fast corner, which
hold buffers in the channels provide.

A two-port macro never sees a read on one port and a write on the other to the
same address in one cycle.
In the history this is why port A of bank n[0] is not enabled at k = 0.
In ``u_mon_work`` the loads write other paths' regions than the FFT reads,
and a stage starts reading only after the previous stage's last write.
The wrappers assert this rule in simulation.


Clock gating
============

Root gates sit near the clock root and leaf gates inside the units.
Every gate is an ``sg13g2_slgcp_1`` behind ``acs_clock_gate``, and every gate,
root and leaf, has ``scan_en`` on ``SCE``, so that scan shift opens every gate.
Every enable comes from a flop or a static configuration bit, never from a
port or a long decode.
This matters most at the root gates, which see the clock before the leaf flops
do, so their enables have the least time in the cycle.

.. list-table:: Root gates
   :header-rows: 1
   :widths: 25 75

   * - gate
     - enable (OR of)
   * - ``u_cg_path0`` to ``u_cg_path3``
     - path enable bit, the path's own request (enable, capture or restart in
       the previous cycle), status clear, tracker strobe and monitor publish
       of the path, BIST restart
   * - ``u_cg_engine``
     - the engine's own request (waiting or running job, pipeline, coefficient
       access), registered valid of any path, restart of any path,
       coefficient request, error clear, BIST hold
   * - ``u_cg_mon``
     - the monitor's own request, registered valid of any path while the
       monitor is enabled, a change of the monitor enable bit, restart of any
       path, BIST hold
   * - ``u_cg_track``
     - the tracker's own request, engine result, restart of any path
   * - ``u_cg_regs``
     - the registers' own request (access or coefficient access outstanding),
       access from the host crossing
   * - ``u_cg_host``
     - registered ``host_req``, internal request, ``host_ack``
   * - ``u_cg_bist``
     - synchronized ``mbist_en``, BIST state machine not idle

Every core root gate is also open while the core reset is asserted and at the
two edges after the logic leaves reset, and the host gate while the host
reset is asserted, so that the flops behind them see clock edges during reset
in a simulator that acts only on edges, and every macro sees the reset's change
of ``BIST_EN`` with its enables low (section Memory BIST).
The path's own request keeps its clock for one cycle after the enable bit
falls, so the path sees the fall.
The path's controller keeps the clock for the two cycles after each tracker
strobe and monitor publish of its path, and for the cycle after a write to
``CTRL``, ``LOCK``, ``THRESH[b]``, ``HYST``, ``EMIN`` or any ``PATH_CTRL[p]``
and the two cycles after it.
It needs these edges to take the strobe, the publish or the new setting into
b_req and o_req and then to register its next filter, also while its path is
disabled.
Because the engine wakes on the registered valid of any path, the first job
after an idle period still issues k = 0 in cycle 1.
The monitor wakes for one cycle when its enable bit changes, so that it sees a
frame interrupted by a disable.

Leaf gates cover each macro's clock, the pipeline stages and the register
groups.
The macro clocks run throughout the BIST hold, while the core reset is
asserted and at the two edges after it.
The synchronizers, the reset synchronizers, the flops that make root gate
enables and the core side of the host crossing (its address, write data,
write flag and read data registers, 81 flops) run on the free clocks.
At least 92% of the flops must be behind a gate, and the own clock-gating
check counts 97.54% on the final netlist.
In the idle workload (paths off, host port alive) only the host domain, the
core side of the host crossing, the synchronizers and the gate-enable flops are
clocked.

Run-on
------

A gate may be open only while its unit has work, and for the run-on in the
table once that work has ended.
Cycles are counted as in section Sample schedule, from the cycle in which the
input register holds a sample (cycle 0), or from cycle A, in which the core
performs a host access.
A register write takes effect from cycle A + 1.
A path that it enables restarts in cycle A + 1, and the engine, the monitor
and the tracker see the restart in cycle A + 2.

.. list-table:: Clock request windows
   :header-rows: 1
   :widths: 16 54 30

   * - gate
     - open for
     - run-on
   * - ``u_cg_path<p>``
     - every cycle with the enable bit set, cycle A + 1 of a write to
       ``PATH_STATUS[p]``, the peak strobe of an output of path p (cycle 104)
       and the two cycles after it, the monitor's publish strobe of path p and
       the two cycles after it, cycles A + 1 to A + 3 of a write to ``CTRL``,
       ``LOCK``, ``THRESH[b]``, ``HYST``, ``EMIN`` or any ``PATH_CTRL``, the
       restart at BIST exit
     - 1 cycle after the enable bit falls, so open in cycle A + 1 of the write
       that clears it and closed from A + 2
   * - ``u_cg_engine``
     - cycles 0 to 71 of each sample (to the output cycle of a job that
       waits), a coefficient access from cycle A + 1 until it completes,
       cycle A + 1 of an ``ERROR`` clear, a restart, the BIST hold
     - none after the output cycle
   * - ``u_cg_mon``
     - cycle 0 of each sample while the monitor is enabled, sample 0 of a
       monitored frame up to the frame's publish sample, cycle A + 1 of a
       write that changes the enable bit, a restart, the BIST hold
     - 1 cycle after cycle 0 of a sample and after a restart, 3 cycles after
       cycle 0 of the publish sample (one after the publish strobe), and up
       to cycle A + 11 after a write that clears every path's enable bit
       (release 1.1), and the bound of section Engineering change 2 after a
       stall (release 3.1)
   * - ``u_cg_track``
     - the output (cycle 71) up to the peak strobe (cycle 104), a restart
     - 1 cycle after the strobe and after a restart
   * - ``u_cg_regs``
     - cycle A, and a coefficient access until the engine answers it
     - 1 cycle
   * - ``u_cg_host``
     - the ``hclk`` cycles after the port register holds ``host_req`` high,
       up to the fall of ``host_ack``
     - 1 ``hclk`` cycle, the first with ``host_ack`` low
   * - ``u_cg_bist``
     - from the second cycle after the first ``clk`` edge that samples
       ``mbist_en`` high until the hold is released
     - 1 cycle, which clears the restart pulse, so closed from the seventh
       cycle after the last edge that samples ``mbist_en`` high

At BIST exit the path gates are open in the cycle of the restart pulse and
the next, and the engine, monitor and tracker gates up to two cycles after
it.
A leaf gate is open only inside its unit's window, and a macro's clock edge
always comes with an access on one of its ports, except in scan, in the BIST
hold and in the core reset.
The host reset keeps its gate open until the logic leaves reset, at the second
edge after ``hrst_n`` rises, and the core reset keeps the core gates and the
macro clocks open two edges longer, up to the fourth edge after ``rst_n``
rises.

The monitor keeps its own request high from sample 0 of a monitored frame
until the frame's publish sample, also while the result only waits for its
publish point, because the frame's state is held under the monitor clock.
At decimation 2, as in the partial-load workload, the monitor clock therefore
runs for 80 of every 256 sample slots and only at the samples in the rest.
A frame whose publish sample never comes because its path stops sending
samples while it stays enabled keeps the monitor clock running until the
samples resume or the path is disabled.
In release 1.0 a disable did not end it either, and the clock ran until the
path restarted.
From release 1.1 a disabled path's frame is dropped, so after a write in
cycle A that clears the enable bit of every path, with no restart and no BIST
hold under way, ``u_cg_mon`` is closed from cycle A + 12 at the latest.
The frames are dropped at the edge that ends cycle A + 1, the access pipeline
of the monitor empties by cycle A + 8, and the monitor's registered request
falls two cycles after its last access.
From release 3.1 the frame of a path whose samples stop is dropped too, and
``u_cg_mon`` closes within a stated bound (section Engineering change 2).


Resets, restart and disable
===========================

Resets
------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``hrst_n`` for
``hclk``.
Each is asserted asynchronously and released through the two-stage
``acs_reset_sync`` of its domain, so the logic leaves reset on the second
edge after the pin rises.
While ``test_mode`` is 1 the synchronizers pass the pin straight through, so
that scan controls every flop's reset.

A core reset alone clears every ``clk`` flop that has a reset, so the
registers take their reset values, the paths are disabled and the BIST stops.
The flops that drive the macros' inputs (``MEN``, ``WEN``, ``REN``, the
address and every BIST pin) take the core reset at the first clock edge after
it asserts, not at once, and ``BIST_EN`` falls at the second.
A macro input therefore moves only just after a clock edge, as in normal
operation, and the reset cannot disturb the access that a macro takes at that
edge, so the SRAM contents are kept.
A coefficient write under way when the reset asserts is taken whole at that
edge or not at all, and a write left unanswered is performed again after the
reset (section Host crossing), so no other word or tap changes.
A core reset during the BIST stops the March part way, so the contents of
every macro are undefined afterwards and the coefficients must be reloaded
(section Memory BIST).
The BIST state is reset too, so if ``mbist_en`` is still high when the reset
ends, the BIST starts again from its entry sequence.
A host reset alone clears only the host side of the host port.

Host crossing
-------------

Only ``host_req`` has a port register.
When the host side starts a request, it captures ``host_addr``, ``host_we``
and ``host_wdata`` straight from the ports into crossing registers, and it
raises its internal request.
The core side copies the crossing registers when the synchronized request
rises, performs the access and raises its acknowledge after storing the read
data in its own read-data register.
The crossing registers and the core's read-data register have no reset, so an
asynchronous reset cannot change them while the other side samples them.
Each reset is passed to the other domain as a flag whose rising and falling
edges both pass through ``acs_sync``.

The crossing keeps each transfer whole through a reset of either side:

* The host side starts a request only when its synchronized acknowledge is low
  and the core is out of reset, so a stale acknowledge never answers a new
  request.
* After a core reset the core side waits 8 ``clk`` cycles before it takes a
  request, so that its read-data register stays steady while the host may
  still be taking an acknowledge given just before the reset.
* A request left unanswered by a core reset is performed again after it.
  Writes are idempotent, so this changes nothing.
* Once ``host_ack`` is high it stays high through a core reset until
  ``host_req`` falls, and that request is not issued again.
* An access whose request falls before it completes (after a host reset) is
  finished but never acknowledged. A coefficient access waiting on a locked
  bank is still performed once the bank allows. The host's next access waits
  for it, so the order is kept.
* Only a request not yet forwarded to the core is dropped.

An access is therefore performed with exactly the host's address and data, or
not at all.
The outcomes at the port, mid-handshake included, are listed in
*Mondego-ACS interface*, section Resets.

Restart
-------

A path restarts on the rising edge of its enable bit and at BIST exit.
A restart returns the path's tracker, controller and monitor state to their
initial values, sets its side energies to 0, sets the fill count to 0 and sets
the sample index to 511, so the first sample captured after it has n = 0.
A restart and a capture in one cycle make that sample the first of the new
run.
The overrun count and the filter and mute of the last job are kept through a
restart.

The restart cycle is the first cycle in which the enable bit reads 1, or the
first cycle without the BIST hold.
The restart reaches the controller one cycle late, and the controller's
registered next filter follows one cycle later again.
A job that starts within three cycles of the restart cycle therefore latches
the next filter from before the restart, which after a core reset is filter 28
(bandwidth 7, offset 0).
This applies to the job of a sample at the port in the first two cycles with
the enable bit set, when the engine is free.
Its output, like every output while the filter fills, carries the changed
flag, so the tracker does not use it.

Disable
-------

A path is disabled by clearing its enable bit.
A sample at the port in a cycle in which the enable bit is clear is ignored.
A sample captured in the last cycle with the bit set gets no job, because the
engine sees the bit clear one cycle later.
The engine drops a path's waiting job when the path's enable bit is clear,
when the path restarts and during the BIST hold, and a sample captured during
the BIST hold is dropped too.
A job that has started completes and its output appears.
The monitor drops the path's frame for as long as the bit is clear (release
1.1, section Spectrum monitor).


Test
====

Scan
----

Scan flops replace every flop after the floorplan, before the power grid is
built.
Eight chains are stitched by location after the timed placement, so that the
hops are short and the long shift wires of a rough order do not weigh on that
placement.
Chains 0 to 6 run on ``clk`` and chain 7 on ``hclk``.
No chain crosses a clock domain or ends on the first stage of a synchronizer.
The flops inside a coefficient channel form one stop at the channel's mouth,
so a chain enters and leaves the channel there and never crosses a macro
stack.
A hop longer than 100 µm gets a buffer at the flop that drives it, which keeps
the long wire off the flop's functional output.

.. list-table:: Scan chains as stitched in run 19
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 610, 608, 609, 610, 689, 528 and 609
   * - 7
     - ``hclk``
     - 91

Each of the 4,354 flops is on one chain only.
The clock chains are uneven (an even cut would give 609) because the flops of
a channel go to one chain as one stop.

In mode ``shift`` both clocks run at 25 MHz, ``scan_en`` opens every clock
gate, and ``test_mode`` bypasses the reset synchronizers and holds every
macro's ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low, so shifting never accesses
an SRAM.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused until the chains
are stitched.

Memory BIST
-----------

The memory BIST runs March C- on all 13 macros in parallel at the functional
clock, through the macros' BIST ports.
The macro forbids any access in the cycle before, the cycle of and the cycle
after a change of ``BIST_EN``.
Every ``MEN`` and ``BIST_MEN`` is therefore low at three clock edges in a row:
the edge at which a macro first sees the new ``BIST_EN``, the edge before it
and the edge after it.
Entry and exit follow a fixed sequence to keep this rule.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - step
     - action
   * - 1
     - ``mbist_en`` rises and passes two synchronizer stages into ``clk``.
       The BIST hold rises: no sample is captured, no job starts, waiting
       jobs are dropped, the running job completes, the monitor drops its
       work, and host coefficient accesses wait. Register accesses go on, and
       ``STATUS[3]`` follows the hold. The host has one access at a time, so
       a coefficient access that waits holds back every later access,
       register accesses included, until it is performed after the exit.
   * - 2
     - After the hold has been up for 4 cycles, the BIST waits until the
       engine and the monitor are idle and no coefficient request arrives in
       that cycle. A coefficient access that the engine has granted and is
       still completing counts as engine activity. A request that is still
       waiting does not delay entry, and it keeps waiting until after the
       exit. The BIST then clears the fail bits and ``mbist_fail``.
   * - 3
     - One cycle with every ``MEN`` and ``BIST_MEN`` low, ``BIST_EN`` rises
       on all 13 macros, and at least one more idle cycle follows.
   * - 4
     - March C- through port A of all 13 macros: up(w0), up(r0, w1),
       up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
   * - 5
     - 8 cycles later, the same March through port B of the three two-port
       macros. The coefficient macros take no part.
   * - 6
     - ``mbist_done`` rises and ``mbist_fail`` shows the OR of the 13 fail
       bits.
   * - 7
     - After ``mbist_en`` falls, one idle cycle, ``BIST_EN`` falls, one more
       idle cycle, and the hold is released with a restart of every path.
       The same exit is taken when ``mbist_en`` falls before ``BIST_EN`` has
       risen.

The data are the pattern bit repeated across the word, with every mask bit
set.
Each read is compared two cycles after it is at the macro pins, in the macro's
own output register (in the port B pass, the history macros' port B output
register), and a mismatch sets that macro's sticky fail bit, which the host
reads in ``MBIST_FAIL``.
At one operation per cycle each pass takes 10 x 256 = 2,560 cycles, so the two
passes take 5,120 cycles plus entry, gap and exit.
The ``mbist`` bench run measures about 5,190 cycles from ``mbist_en`` to
``mbist_done``.
The March leaves every macro at 0, so every path restarts at exit, enabled or
not, and the coefficients must be reloaded before a path uses them again.

A core reset during the BIST clears the March operation and every ``MEN`` at
the first clock edge after ``rst_n`` falls, and ``BIST_EN`` at the second.
Each macro therefore sees the new ``BIST_EN`` at the third edge, with ``MEN``
and ``BIST_MEN`` low at the edges before and after it, and the macro clocks
run through these edges, so the rule holds through the reset and the first
access after it is an ordinary one.
The March is stopped part way, so the coefficients must be reloaded after such
a reset.
The same holds at power-up when the BIST enable flop starts at 1 and the
clock runs before the reset.


Floorplan
=========

Core outline
------------

The core is sized from the synthesized netlist as standard-cell area plus
1.133 mm² of macros at 56% utilization, with an aspect ratio of 3:2.
The die adds a margin of 4.8 µm on every side of the core that the
floorplan asks for.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 20 10 30

   * - macro
     - size (µm)
     - count
     - area (mm²)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 8
     - 0.7454
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 3
     - 0.2888
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 0.0990
   * - total
     -
     - 13
     - 1.1332

.. list-table:: Core size (run 19)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - standard-cell area S
     - 0.4553 mm², the 30,010 synthesized cells
   * - core area A
     - (S + 1.1332 mm²) / 0.56 = 2.837 mm²
   * - core width W
     - sqrt(1.5 A) = 2,062.7 µm, 2,062.56 µm on the 0.48 µm site grid
   * - core height H
     - A / W = 1,375.3 µm, 1,375.92 µm on the 3.78 µm rows
   * - die
     - 2,072.16 x 1,385.52 µm
   * - core as built
     - 2,062.56 x 1,372.14 µm, from (4.80, 7.56) µm

The rows lie on the 3.78 µm row grid of the die, so the core that they cover
starts at y = 7.56 µm and holds 363 rows, one fewer than asked for.
The die and the built core are the sign-off's figures.
On the built core the floorplan has a utilization of 56.1%, which the
floorplan check measures.
After routing the standard cells, with the clock tree and the repair
buffers, cover 0.5911 mm², and the sign-off's utilization is
(0.5911 + 1.1332) / 2.8301 = 60.9%.

Macro placement
---------------

::

   north  |        | u_mon_capture R0 | u_mon_work R0 | u_mon_power R0 |        |
          |          monitor logic, tracker, controllers                       |
          | u_coef0 R0 |                                         | u_coef4 R0 |
          |  channel   |            filter engine                | channel    |
          | u_coef1 MX |       (MAC, select, rounding)           | u_coef5 MX |
          | u_coef2 R0 |                                         | u_coef6 R0 |
          |  channel   |                                         | channel    |
          | u_coef3 MX |                                         | u_coef7 MX |
   west   |  input registers, history logic, engine | BIST | output registers |  east
   in_*   | host if |  u_hist_even MX  clk  u_hist_odd MX  |  test           |  out_*
   south

The macros have all their pins on the bottom edge in R0, on Metal2, and block
Metal1 to Metal4, so a signal can cross a macro only on Metal5 (east-west).
The macros are placed in R0 or MX only, never rotated, and every macro has a
halo of 20 µm.
Each macro's lower-left corner is snapped down to the site grid and the rows,
so the built positions below differ from the planned ones by less than one
row.

The eight coefficient macros form two stacks on the west and east edges, each
of two facing pairs with the upper macro in R0 and the lower in MX.
The pins of a pair face a channel of 100 µm (100.46 µm as built).
Each macro's read registers are held in a band of 20 µm just outside its halo,
so the channel is two halos, two bands and 20 µm between them for the BIST
compare and the hold buffers.
The channel of 80 µm first planned left no room for the bands, which the read
timing needs.
Each channel opens toward the engine column, because every coefficient word
must reach the MAC from whichever macro holds the path's filter.
The channels get soft placement blockages after the first placement, once the
read registers are fixed, so that other logic does not fill their mouths.
They cannot be made earlier, because the placer treats a soft blockage as
closed to its own cells and would keep the read registers out.
A net that feeds the macros of several channels, such as the host write data,
gets one buffer of its own for each channel, held at the channel's mouth.
Otherwise its buffer tree would join stacked channels straight across the
macros, which are closed to vertical routes.

The stacks are planned as 4 x 118.78 + 2 x 100 + 2 x 20 = 715.12 µm high.
The height that the stacks and the taller monitor macro leave in the built
core is 1,372.14 - 715.12 - 136.97 = 520.05 µm, and 60% of it goes to the
south band
below the stacks, where the engine continues above the history macros to keep
its density in the column down.
The other 40% lies between the stacks and the monitor row.

.. list-table:: Built floorplan (run 19)
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - stacks, both edges
     - y = 317.52 to 1,033.54 µm
   * - engine column between the stacks
     - x = 789.28 to 1,282.56 µm, 493.28 µm wide, 453.28 µm outside the
       halos
   * - south band below the stacks
     - 309.96 µm high, of which 172.99 µm above the history macros
   * - band between the stacks and the monitor row
     - 206.30 µm high
   * - history macros
     - x = 292.80 and 1,075.68 µm at the south edge, 80.05 µm apart
   * - monitor macros
     - x = 228.00 to 1,843.68 µm at the north edge

The history macros sit on the south edge in MX with their pins facing north
toward the engine, 80 µm apart around the core centre, with ``clk`` and the
resets in the gap.
The monitor macros sit together at the north centre in R0 with their pins
facing south, two halos apart (1,616 µm in all), so that the monitor's logic
gathers below them and the north corners stay free for the tracker.
They were first planned along the whole north edge.

The samples enter on the west edge below the coefficient stack and leave on
the east edge below the other stack.
The host port enters on the south edge west of ``u_hist_even``, and the test
ports east of ``u_hist_odd``.
``clk``, ``rst_n``, ``hclk`` and ``hrst_n`` are kept to the middle half of
the gap between the history macros, where the clock tree starts and the
centre's supply straps cross the gap, because the pin placer would otherwise
push them against a macro corner.
The pins and their layers are listed in *Mondego-ACS integration notes*,
section Outline and pins.
Signals route on Metal2 to Metal5, and Metal1 is left to the cells and their
rails.


Power grid
==========

The grid has Metal1 follow-pins, vertical TopMetal1 straps over the whole
core, and horizontal Metal5 straps over the SRAMs only.
TopMetal1 carries 19 pairs of VDD and VSS straps, 10 µm wide, with each VSS
strap 15 µm east of its VDD strap.
The pitch is W / 20 = 103.12 µm, so that a VDD strap runs through the chip's
tap columns at a quarter, a half and three quarters of the width, and both
nets cross the 80 µm gap between the history macros.
The rails join TopMetal1 where the straps cross them, through via stacks four
cuts wide.
A stack as wide as the strap would close Metal2 and Metal4 under it to
vertical routes, and four cuts carry far more than a rail does.
Metal5 straps of 4 µm at a pitch of 30 µm cross each macro's Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), join TopMetal1, and carry current
east and west between the TopMetal1 straps.
``VDDARRAY!`` is joined to ``VDD``.
TopMetal2 belongs to the chip.

The grid was first planned with Metal5 straps over the standard-cell rows as
well.
They run the same way as the rails, so joining the rails to them laid a wall
of vias across Metal2 to Metal4 along every strap and cut the vertical
routes, and they were taken out.

The chip feeds each rail at five taps on TopMetal1: the core centre and four
points a quarter of the core width and height in from the corners, each on
that rail's strap nearest to the point.
Their coordinates are given in *Mondego-ACS integration notes*, section
Supply.
The specification's limit is a static drop of 2% per rail at 1.25 times the
full-load power.
Static drop scales with current, so the limit is 2% / 1.25 = 1.6% at
full-load power.
The specification sets its targets at the slow corner, so the drop is judged
there, against 1.6% of 1.08 V = 17.3 mV, with the full-load power of the
testbench's activity at that corner.
The block is flat and has no level below it, so the whole budget belongs to
this level.
Full load, with the MAC and every memory toggling, gives the least margin.
The sign-off of the routed design measured a worst drop of 2.53 mV (0.23%)
on ``VDD`` and 2.45 mV on ``VSS``.

.. list-table:: Power targets
   :header-rows: 1
   :widths: 50 50

   * - target
     - limit
   * - standard-cell power in the idle workload
     - at most 15% of full load
   * - block power in the partial-load workload, SRAMs included
     - at most 40% of full load
   * - flops behind a clock gate
     - at least 92%

The three workloads are full load (four paths, monitor every frame), partial
load (one diversity path, monitor every fourth frame) and idle (paths off,
host port alive).
Their power comes from the testbench's activity.


RTL freeze
==========

The RTL of releases 1.0 and 1.1 is frozen at commit 4d080be.
The die and the built core of section Core outline are the frozen outline.
From the freeze on, an RTL change needs a reason that is a line of a report,
a review finding or a failing test, and every such change is listed here with
its reason.
Engineering change 1 changes the monitor on a patched copy, so that ``rtl/``
still builds release 1.0.

The changes below were made for the two-MAC derivative.
Each of them is made so that the elaboration with ``NUM_MACS`` = 1 stays as
it was.

.. list-table:: Changes to ``rtl/`` after the freeze
   :header-rows: 1
   :widths: 18 40 42

   * - file
     - change
     - reason
   * - ``acs_path.sv``
     - New parameter ``FILL_LIMIT`` (default 128), the value at which the
       fill count saturates, in place of the constant 128.
     - With 128 taps the fill count saturated at 128, and the job's changed
       flag is set while the fill count is at most the filter length, so the
       flag never cleared and the deviation tracker never ran. The testbench
       built with two MACs failed 4 of its 8 runs.
   * - ``acs_regs.sv``
     - New parameter ``NUM_MACS`` (default 1). ``ID`` reads
       {24'h414353, 8'(NUM_MACS)}, which is 0x41435301 for ``acs`` and
       ``acs_eco1`` as released and 0x41435302 for ``acs_two_macs``.
     - A driver must tell the products apart (*Mondego-ACS design review*,
       DR-D1).
   * - ``acs.sv``
     - Sets ``FILL_LIMIT`` to 129 with ``NUM_MACS`` = 2 and to 128 with one,
       and passes ``NUM_MACS`` to ``acs_regs``.
     - Carries the two changes above.

The changes were made in commit 2bff777.
The repair of the delivered products changed ``rtl/`` again, for every
product; its changes and their reasons are listed in section Repair of the
delivered products.
Three things show that the one-MAC elaboration is unchanged, all in run 27
(``make signoff`` on a clean clone of commit 89db17b):
the synthesized netlists and final DEFs of releases 1.0 and 1.1 are byte for
byte those of run 25 (``make release-rebuild-check``), the patch of
engineering change 1 applies with its ``rtl/`` hunks unchanged, and every
fault patch of ``acs`` and ``acs_eco1`` applies and fails its test.
No fault patch needed a refresh.

Two-MAC derivative
------------------

The derivative's RTL is frozen at commit 89db17b, the commit of its first
full pass (run 27).
It is ``rtl/`` with the patch of engineering change 1, elaborated by
``make two-macs-sources`` with the top ``acs_two_macs`` and ``NUM_MACS`` = 2.
The frozen outline is the one that 56% utilization gives its first
synthesis (section Derivative: two MACs, Outline).

.. list-table:: Frozen outline of ``acs_two_macs``
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 2,121.12 x 1,415.76 µm (3,002,997 µm²)
   * - core, as the rows built it
     - 2,111.52 x 1,402.38 µm (2,961,153 µm²), 4.80 µm in from the die
       edge at the south and west

From this freeze on, a change to ``rtl/`` or to the patch of engineering
change 1 needs a reason from a report, a review finding or a failing test,
and is listed here with it, as for the releases.
A change that reaches the one-MAC elaboration is also held to the
byte-for-byte rebuild of both releases.


Engineering change 1
====================

Release 1.1 is release 1.0 with engineering change 1, which closes the monitor
clock after the paths are disabled in the middle of a frame.
The head unit enters muted standby by clearing the path enable bits at any
point of a frame and stays there for hours.
At full load the monitor runs every frame, so the disable nearly always falls
inside a monitored frame.
Release 1.0 keeps such a frame, whose publish sample never comes, and so keeps
``u_cg_mon`` open for the whole standby.
Its idle workload starts from reset and does not show this.

Change
------

While ``CTRL[p]`` is clear, the monitor's frame logic takes the frame restart
``restart[p] | ~CTRL[p]`` where it took the restart, which drops the frame as a
level and not as a one-cycle event:

* a frame in any state is dropped, and the load or the job that works on it
  is stopped,
* ``capturing[p]`` and ``capture_pending[p]`` are cleared,
* the publish trigger of the path is masked,
* a sample is taken only with ``CTRL[p]`` set, so the sample that reaches the
  monitor in the cycle after the disabling write is not captured.

The side registers, the publish strobe and the monitor's clock request keep
the plain restart, so ``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` hold their values
until the path restarts, apart from a publish triggered before the disabling
write (section Spectrum monitor).
The monitor takes the four enable bits from the register flops and adds a few
gates but no flop, so the clock tree, the scan chains and the gated-flop count
stay as released.
A one-cycle drop would not serve, because the sample of the disabling cycle
reaches the monitor one cycle after the bit falls (*Mondego-ACS design
review*, DR-E3).

Implementation
--------------

``rtl/`` elaborated with one MAC, the testbench and the flow scripts build
release 1.0 as released, so that ``make`` still rebuilds it (section RTL
freeze).
The RTL, testbench and model changes are the patch ``eco/eco1.patch``, which
``make eco1-sources`` applies to a copy in ``build/eco1``.
The patched RTL is synthesized for the equivalence check (``make eco1-synth``).

Release 1.1 was made by the stage ``flow/eco1.tcl`` (``make eco1`` at commit
5f06782) on release 1.0's final database.
The product ``acs_eco1`` is now laid out afresh from the patched sources
(section Repair of the delivered products).
For each path it follows the restart flop's net through the gates to the
register inputs and sorts every gate by the inputs that it reaches.
A gate that reaches only the monitor's frame registers takes the new signal in
place, and a gate that reaches both those and other registers (the engine, the
tracker, the publish, the side registers or the clock request) is copied, and
the copy takes the new signal.
A NAND2B with an inverted input forms the frame restart from the restart and
the enable bit, and an AND2 with the enable bit is put before the D input of
``capturing[p]`` and ``capture_pending[p]``.
Scan inputs keep their chain.
A driver that gains loads beyond the library's fanout limit of 8 gets a
buffer for its new loads and, where needed, its nearest old ones.
Each new cell is placed in the nearest run of fill cells beside the gate that
it copies or the register that it feeds, after those fill cells are taken
out.
No other cell moves.
The touched nets are routed again by incremental global routing and detailed
routing, the rules and antennas are checked, and the gaps are filled again.
The changed database is then timed in a session of its own
(``flow/eco1_report.tcl``), which stops at a negative slack or a broken slew,
capacitance or fanout limit.

The change is not metal-only, because the block has no spare cells.
A metal-only version would have needed 26 spare cells placed before the
release in the monitor's frame logic and beside the restart flops: for each
path a NAND2B and two AND2 gates, the copies of the shared gates (one NOR2,
one OR2 and ten inverters or buffers of the restart nets), and two buffers for
the fanout of ``CTRL[0]`` and the BIST hold, all with tied inputs.

The configuration ``signoff/acs_eco1.toml`` signs the product off with the same
limits as release 1.0.
For release 1.1 it held a ``[frozen]`` table that started from release 1.0's
final DEF and kept ports, pins, pin order, outline, clock tree and placement.
The runs and figures are in the README and in the run records.


Derivative: two MACs
====================

``acs_two_macs`` is a second product beside release 1.1: the same block with
two complex MACs and 128-tap filters, for tuners that need steeper skirts.
It is laid out from RTL on an outline of its own, and its first release will
be 2.0.
Releases 1.0 (``acs``) and 1.1 (``acs_eco1``) stay as released at their
commits.

Sources
-------

The derivative's RTL, testbench and reference model are those of release 1.1.
``make two-macs-sources`` copies ``rtl/``, ``tb/`` and the model to
``build/two_macs``, applies engineering change 1's patch ``eco/eco1.patch`` to
the copy, and renames the top module from ``acs`` to ``acs_two_macs`` with
``NUM_MACS`` = 2.
The netlist, the GDS top cell and the hand-off views are therefore named
``acs_two_macs`` and cannot be mixed up with those of ``acs``.
The derivative carries engineering change 1, so whatever this specification
states from release 1.1 on holds for it as well.

Function
--------

.. list-table:: ``acs_two_macs`` against release 1.1
   :header-rows: 1
   :widths: 26 74

   * - item
     - ``acs_two_macs``
   * - ports, pin sides, clocks, resets and modes
     - as release 1.1
   * - macros
     - the same 13 macros, instances and memory BIST
   * - filter length
     - 128 taps, two per issue cycle on two MACs (section Number of MACs)
   * - job schedule
     - one job every 64 cycles with 64 issue cycles, each reading one
       coefficient word (taps 2k and 2k+1) and one sample from each history
       bank, and the sum of both accumulators rounded in cycle 70
   * - latency
     - 72 cycles from ``in_valid[p]`` to ``out_valid[p]``, as release 1.1
   * - throughput
     - one output every 64 cycles at full load, as release 1.1
   * - fill count
     - saturates at 129 in place of 128
   * - changed flag
     - set on the first 128 outputs after a restart in place of 64, and on a
       change of filter or mute as before
   * - ``ID``
     - 0x41435302 in place of 0x41435301
   * - coefficient words read
     - all 64 words of each filter in place of 32

The fill count limit of 129 lets the changed flag clear with 128 taps, as
section Number of MACs explains.

The identification register reads "ACS" followed by the number of MACs, so
a driver can tell the products apart.
It must read ``ID`` before it loads coefficients (*Mondego-ACS interface*,
section Register map).

The coefficient macros are full.
Filter f takes words 64(f mod 4) to 64(f mod 4) + 63 of ``u_coef<f/4>``, and
once the filter has filled, every tap from 0 to 127 takes part in every
output.
A driver that loads taps 0 to 63 only, as for release 1.x, leaves words
64o + 32 to 64o + 63 at the macro's power-on contents, or at 0 after a memory
BIST, and the outputs are then wrong without any error bit.

Size
----

The derivative's first synthesis (``make two-macs-synth``, run 26, slow
corner) replaces the two-MAC figures of runs 01 and 02, which came before
later changes to the engine (36,093 cells, 41,665 after placement, core
2,111.52 x 1,406.16 µm).
It gave 36,131 cells, 4,764 registers, 531,628 µm² of standard cells and
1,133,221 µm² of macros.
The specification's ceiling stays at 62,000 cells.

.. list-table:: Cells by unit, synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - instance
     - one MAC, run 01
     - two MACs, run 26
   * - ``u_engine``, both banks included
     - 10,368
     - 16,551
   * - ``u_mon``
     - 7,321
     - 7,344
   * - ``u_track``
     - 5,407
     - 5,408
   * - ``u_regs``
     - 1,667
     - 1,679
   * - ``u_host``
     - 588
     - 585

Against the one-MAC units of run 01 only the engine differs by more than a
few tens of cells.

Outline
-------

The outline follows the rule of section Core outline, applied to the
derivative's own synthesis: standard-cell area plus 1.133 mm² of macros at
56% utilization, aspect ratio 3:2, and a margin of 4.8 µm around the core.
It is frozen at the derivative's own RTL freeze, when it joins the
derivative's limits as a die-area goal.
Until then the limits have no die-area goal.

.. list-table:: Core size (run 26)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - standard-cell area S
     - 0.5316 mm², the 36,131 synthesized cells
   * - core area A
     - (S + 1.1332 mm²) / 0.56 = 2.973 mm²
   * - core width W
     - sqrt(1.5 A) = 2,111.7 µm, 2,111.52 µm on the 0.48 µm site grid
   * - core height H
     - A / W = 1,407.8 µm, 1,406.16 µm on the 3.78 µm rows
   * - die
     - 2,121.12 x 1,415.76 µm, against 2,072.16 x 1,385.52 µm for release 1.0
   * - core as built
     - 2,111.52 x 1,402.38 µm, 371 rows from (4.80, 7.56) µm

As with release 1.0, the rows cover one row fewer than asked for.
On the built core the floorplan has a utilization of
(0.5316 + 1.1332) / 2.9612 = 56.2%.

Macros and engine column
------------------------

The macros are placed as in release 1.0 (section Macro placement), at the
new outline: two coefficient stacks on the west and east edges with facing
pairs around their channels, the history macros on the south edge and the
monitor macros at the north centre.
The power grid, its taps, the pin sides and the keep-outs follow the rules of
sections Power grid and Macro placement at the new width and height.

In every issue cycle each channel's read registers send bits [31:0] (tap 2k)
toward ``u_mac0`` and bits [63:32] (tap 2k+1) toward ``u_mac1``.
Each MAC has its own 8-to-1 select of these halves beside its operand
registers, and both MACs sit in the engine column between the stacks, each
close to its select.
Each select takes 8 x 32 = 256 bits from the four channel mouths, and the
column must carry them without crossing a macro.
The sum of the two accumulators, the rounding and the output registers lie
between the MACs and the east edge.

The column is budgeted against the engine at the placer's target density of
62%, which is release 1.0's setting and is kept.
The engine's area is the sum of its modules in the synthesis report of
``make two-macs-synth``.
The floorplan stage prints the same budget from the placed macros and the
netlist (``floorplan: engine column 502.24 x 716.02 um holds 222961 um2 of
cells at density 0.62`` and ``engine cells 235896 um2, 106%``).

.. list-table:: Engine column (run 26)
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - west stack
     - x = 4.80 to 789.28 µm
   * - east stack
     - x = 1,331.52 to 2,116.00 µm, its corner at 2,116.32 - 784.48 =
       1,331.84 µm snapped down to the site grid
   * - column between the macro edges
     - 1,331.52 - 789.28 = 542.24 µm
   * - placeable width
     - 542.24 - 2 x 20 = 502.24 µm outside the halos
   * - placeable height
     - 716.02 µm from the lowest to the highest coefficient macro as placed
       (715.12 µm planned, plus the rows' grid)
   * - placeable area
     - 502.24 x 716.02 µm = 0.3596 mm²
   * - cells it holds at 62%
     - 0.223 mm²
   * - two-MAC engine
     - 0.2358 mm², which needs 0.380 mm² at 62%, 106% of the column
   * - engine without its coefficient and history banks
     - 0.1863 mm², which needs 0.300 mm² at 62%, 84% of the column

The engine does not fit in the column.
Its coefficient bank (0.0379 mm², mostly the read registers and the BIST
compare) lies in the channels and its history bank (0.0116 mm²) beside the
history macros, as in release 1.0.
The rest would still fill 84% of the column and leave it little room for the
512 select inputs and the routes that cross it.
The engine therefore continues into the south band, as in release 1.0.
The stacks and the taller monitor macro leave 1,402.38 - 715.12 - 136.97 =
550.29 µm of the built core's height, and 60% of it, 330.17 µm, goes to the
south band, of which 193.20 µm lie above the history macros (172.99 µm in
release 1.0).

Placement
---------

.. list-table:: First placement (``make two-macs-place``, run 26)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - utilization after placement
     - 60%
   * - worst setup slack at the slow corner, placement estimates, ideal
       clocks, OCV and uncertainty
     - +0.92 ns
   * - scan chains 0 to 6, ``clk``
     - 593 to 741 flops each
   * - scan chain 7, ``hclk``
     - 91 flops
   * - global-route overflow
     - 269 tracks, against 77 for release 1.0 at its placement
       judgement

The chains keep release 1.0's plan (section Scan): seven ``clk`` chains
stitched by location and the eighth holding the ``hclk`` flops, with no chain
across a clock domain.
An even cut of the 4,673 ``clk`` flops would give 667 or 668 a chain, and the
channels' stops make the chains uneven.
The overflow is higher than release 1.0's at the same stage.
In the first full pass (run 27) the route stage's global route, after the
clock tree and repair, left 76 tracks, and the detailed router cleared them
with no violation.

Targets
-------

The derivative has the targets of ``acs``: timing, port budgets, static IR
drop, the power ratios and at least 92% of flops behind a clock gate.
Both MACs toggle at full load, so full-load power and the load on the grid
rise, and the idle, partial-load and standby ratios are taken against the
derivative's own full load.
Engineering change 1's targets hold as well, both on the RTL and on the routed
netlist: ``u_cg_mon`` closed from cycle A + 12 after a write that clears
every path's enable bit, and standby power within the tolerance of idle from
reset that *Mondego-ACS integration notes*, section Standby, derives.
The memory BIST is unchanged.

The configuration ``signoff/acs_two_macs.toml`` includes the locked
``signoff/acs_two_macs.limits.toml``, which holds the limits of ``acs``.
Its bench runs are those of the main testbench, ``standby`` and
``standby_cases`` included, and those of the clock-request bench, all built
with two MACs.
The testbench prints ``FIGURE cycles_per_output`` and ``FIGURE
latency_cycles`` as for release 1.1 and checks ``ID``.
The fault patches are applied to the derivative's copy of the sources, and
the project's own scripts run on its layout as on the releases', standby
power included.

With 128 taps the filters fill for 128 samples of each path, two thirds of
the full-load run after its first output, and the taps beyond the fill read
zeros.
The derivative's full-load power and static IR drop are therefore taken over
the sustained window only, from the cycle by which every path has put out a
job of all its taps and has had its first monitored frame published, to the
last output.
The testbench prints that cycle as ``FIGURE sustained_start_ns`` when it is
built with ``ACS_TB_SUSTAINED_WINDOW``, and fails when the window holds less
than one monitored frame of every path (16,384 cycles).
The static drop limit stays 1.6% at full-load power.
The grid's current density at 1.25 times that load must stay within the
technology LEF's limits in every segment and via of both rails.
The standby tolerance of the derivative is derived from its own netlist by the
rule of *Mondego-ACS integration notes*, section Standby.

Compact derivative
==================

``acs_compact`` is release 2.0 laid out again on a die about 13% smaller, for
tuners where die cost rules.
Its function, register map, ports, clocks, resets, modes, macros and targets
are those of release 2.0, and its first release is 3.0.
Releases 1.0, 1.1 and 2.0 stay as released at their commits.

Sources
-------

``make compact-sources`` copies release 2.0's sources from ``build/two_macs``
(the RTL with engineering change 1 and ``NUM_MACS`` = 2, the testbench and the
model) to ``build/compact``, and renames the top module to ``acs_compact`` in
the RTL and in the testbench's instance of it.
Nothing else changes, so the synthesized netlist equals release 2.0's but for
the module name, and ``ID`` reads 0x41435302 as in release 2.0
(*Mondego-ACS interface*, section Register map).
The netlist, the GDS top cell and every hand-off view are named
``acs_compact``.

Outline
-------

The core starts at 65% utilization by the rule of section Core outline,
applied to release 2.0's synthesized netlist, near 3:2 and with the margin of
4.8 µm.
The specification's limits hold the die as a goal of at most 2,620,000 µm²,
about 1% above the snapped outline, and area that the floorplan needs beyond
that comes from inside the outline.

.. list-table:: Core size (run 30)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - standard-cell area S
     - 0.5316 mm², the 36,131 synthesized cells
   * - core area A
     - (S + 1.1332 mm²) / 0.65 = 2.561 mm²
   * - core width W
     - sqrt(1.5 A) = 1,960.1 µm, 1,960.32 µm on the 0.48 µm site grid
   * - core height H
     - A / W = 1,306.5 µm, 1,307.88 µm on the 3.78 µm rows
   * - die
     - 1,969.92 x 1,317.48 µm = 2,595,330 µm², against 3,002,997 µm² for
       release 2.0 (13.6% smaller)
   * - core as built
     - 1,960.32 x 1,304.10 µm, 345 rows from (4.80, 7.56) µm
   * - utilization of the built core
     - (0.5316 + 1.1332) / 2.5565 = 65.1%

Budget
------

The macros and their halos keep their size while the core shrinks, so the
rows shrink about twice as fast.
The budget is therefore made from release 2.0's placed area by unit (run 27's
placement, 0.641 mm² before the clock tree, 27% above synthesis with the scan
flops and repair buffers), against the rows of each region of the new
floorplan.
The floorplan stage prints the rows of each region
(``floorplan: north``, ``column``, ``south``, ``channels``).

.. list-table:: Regions against release 2.0's placed units (run 30)
   :header-rows: 1
   :widths: 18 18 44 20

   * - region
     - rows (µm²)
     - units of release 2.0, placed area (µm²)
     - density planned
   * - south band
     - 350,009
     - both MACs 158,173, rest of the engine 43,976, sample paths 22,874,
       history bank 17,467, memory BIST 4,179: 246,669
     - 70.5%
   * - column
     - 240,645
     - tracker 82,337, host side 49,061, top level and mixed loads 10,415,
       both selects 6,901, root gates 499: 149,213
     - 62.0%
   * - north band
     - 303,757
     - monitor 154,908, controllers 33,162: 188,070
     - 61.9%
   * - channels
     - 177,920
     - coefficient bank 57,389
     - 32.3%
   * - total
     - 1,072,331
     - 641,340, and 7,811 of spare cells spread with the logic
     - 60.5%

The density of each band is held by the regions of the first placement below,
which are sized from this table, and the placer's target density is 74% so
that the densest band still fits.
The clock tree and the repairs after placement add about 5% more.

The budget also counts vertical tracks.
Only Metal2 and Metal4 run north and south, and the macros close both, so
every net between the north and south bands crosses in the column between the
stacks, 391.04 µm wide between the macro edges.
That gives 814 tracks on each layer, of which 284 on Metal2 and 691 on Metal4
are usable after the global route's adjustments: 975 in all, against 1,355 in
release 2.0.
The column therefore carries the two selects and the crossing buses, and the
MAC arrays stay out of it.
The die-edge margin beside the stacks holds a few tracks only, and release
2.0 overflowed there: the compact floorplan closes it to Metal2 and Metal4, so
that a net between the bands takes the column.

Floorplan
---------

.. list-table:: Macro placement (run 30)
   :header-rows: 1
   :widths: 30 70

   * - macros
     - place
   * - ``u_coef0`` to ``u_coef3``
     - west stack at x = 4.80 µm: ``u_coef3`` MX at y = 325.08, ``u_coef2``
       R0 at 544.32, ``u_coef1`` MX at 672.84, ``u_coef0`` R0 at 892.08 µm
   * - ``u_coef4`` to ``u_coef7``
     - east stack at x = 1,180.32 µm, at the same heights
   * - ``u_hist_even``, ``u_hist_odd``
     - south edge, MX, at x = 241.92 and 1,024.80 µm, 80 µm apart for the
       clock and reset pins
   * - ``u_mon_capture``, ``u_mon_work``, ``u_mon_power``
     - north edge, R0, at x = 176.64, 633.12 and 1,376.16 µm, two halos apart

Each coefficient pair faces its pins across a channel of 100.46 µm, as in
release 2.0, because the channel carries every read and write bit of both
macros to its mouth on Metal3 and Metal5.
The two pairs of a stack sit back to back 9.74 µm apart (7.56 µm asked, on the
row grid), since their backs carry no pins and the 40 µm of halos between them
in release 2.0 held rows that no net could reach.
That gives the bands about 30 µm of height across the die.
The other halos stay at 20 µm.
The stacks share the height that the monitor row leaves with the south band,
66% of it below them, so that both MAC arrays fit above the history macros.

The first placement holds five units in regions that follow the data flow.
Each region is closed to other cells, so it takes about what its unit needs.

.. list-table:: Unit regions of the first placement (run 30)
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - region
     - rows (µm²)
   * - ``u_engine.u_mac0``
     - south band over ``u_hist_even``, x = 241.92 to 984.96 µm
     - 108,298
   * - ``u_engine.u_mac1``
     - south band over ``u_hist_odd``, x = 984.96 to 1,727.63 µm
     - 108,160
   * - ``u_track``
     - east half of the column, from the result registers up to the
       controllers
     - 120,277
   * - ``u_path0`` to ``u_path3``
     - south-west corner, beside the sample pins
     - 66,712
   * - ``u_ctrl0`` to ``u_ctrl3``
     - north band above the column, 100 µm to each side of it
     - 71,967
   * - ``u_mon``
     - north band on both sides of the controllers
     - 231,790

The rest follows the data flow without a region: the selects at the channel
mouths, the sum of the accumulators, the rounding and the output registers in
the south-east corner, and the host side in the west half of the column.
The root clock gates and the schedule flops that drive their enables stay
where the placement and the clock tree stage put them, near the middle of
their clock's registers (section Clock gating), because the enables meet the
gates with 2.54 ns to spare over global routes (run 30).
The regions hold only through the first placement.

Run 30 compares this arrangement with one that puts both MACs in the column,
each beside its select, and the tracker in the south band.
With the MACs in the column the global route overflowed by 11,826 tracks and
missed the clock by 3.24 ns, against 1,566 tracks and no miss, because the
multipliers' own wiring took the column's vertical tracks.

Spare cells
-----------

The layout carries spare cells, so that a later functional change can be made
in the metal layers alone.
``flow/spares.tcl`` inserts them as the last step of placement, after the scan
stitch and the repairs, because the stitch takes every scan flop and the scan
swap's cleanup deletes unloaded drivers.
About 1.5% of the synthesized cell area is spread over the core in 35 clusters:
the core is cut into tiles, each tile is weighed by the logic placed in it
outside the channels, and the clusters are given out by largest remainder and
placed at the weighted centre of their share of the logic.
No spare lies in a channel or a halo, and no other cell moves.

.. list-table:: One spare cluster (``spare_cNN_*``)
   :header-rows: 1
   :widths: 30 30 40

   * - cell
     - kind
     - inputs
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - inverters
     - low
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - buffers
     - low
   * - ``sg13g2_nand2_1``
     - NAND2
     - high
   * - ``sg13g2_nor2_1``
     - NOR2
     - low
   * - ``sg13g2_a21o_1``
     - AND-OR
     - A1 and A2 high, B1 low
   * - ``sg13g2_o21ai_1``
     - OR-AND
     - B1 high, A1 and A2 low
   * - ``sg13g2_mux2_1``
     - MUX2
     - low
   * - ``sg13g2_xor2_1``
     - XOR2
     - low
   * - ``sg13g2_sdfrbp_1``
     - scan flop with reset
     - held in reset, D, SCD and SCE low, clock from the nearest design flop
   * - ``sg13g2_lgcp_1``
     - clock gate
     - clock and enable low
   * - ``sg13g2_tielo`` (3), ``sg13g2_tiehi`` (1)
     - tie cells
     - at most 8 loads each

Each unused input sits at the value that lets the gate's other inputs through,
so a change rewires only the pins it uses.
The flop takes the clock of the nearest design flop, because the timing
checks report a flop with a tied clock as unclocked.
It sits in reset, so its output never switches.
The clock gate is the latch gate without a test enable, because the
clock-request testbench files every ``sg13g2_slgcp_1`` of the netlist under a
unit of the design, and the testbench is locked for this job.
A change that uses it must bring ``scan_en`` into its enable through the
cluster's gates.
The spares carry dont_touch, the flops aside, so no later repair changes
them.
They are counted in the placed cells and the utilization, but not as design
flops: the scan, clock-gating and power checks count the design's flops and
list the spares apart, with their number and this reason.

Grid and taps
-------------

The grid keeps the rules of section Power grid on the new outline.
The TopMetal1 pitch is the core width over 20, 98.02 µm, and the chip feeds
each rail on the TopMetal1 strap nearest to the core centre and to the points
a quarter of the core width and height in from each corner.

.. list-table:: Feed points of the compact grid (µm)
   :header-rows: 1
   :widths: 20 40 40

   * - point
     - ``VDD``
     - ``VSS``
   * - south-west
     - 494.90, 333.58
     - 509.90, 333.58
   * - south-east
     - 1,475.10, 333.58
     - 1,490.10, 333.58
   * - centre
     - 985.00, 659.61
     - 1,000.00, 659.61
   * - north-west
     - 494.90, 985.63
     - 509.90, 985.63
   * - north-east
     - 1,475.10, 985.63
     - 1,490.10, 985.63

Targets
-------

Every target of release 2.0 holds on the compact layout: setup at the slow
corner and hold at the fast corner in every mode, the port budgets, one output
every 64 cycles and a latency of at most 74, static IR drop within 1.6% over
the sustained full-load window, the grid's current density within the
technology LEF's limits at 1.25 times that load, idle at most 15% and partial
load at most 40% of its own full load, standby within the tolerance derived
from its own netlist, ``u_cg_mon`` closed from cycle A + 12 on the routed
netlist, at least 92% of the design's flops behind clock gates, scan chains by
domain with shift passing, the memory BIST on the final netlist, DRC, LVS and
antennas clean, and coverage and mutants as the locked testbench gives them.

``signoff/acs_compact.toml`` includes the locked
``signoff/acs_compact.limits.toml``, which holds release 2.0's limits and the
die-area goal.
Its bench runs, faults and sustained full-load window are release 2.0's, on
the compact's copy of the sources.


Engineering change 2
====================

Release 3.1 is release 3.0 with engineering change 2, which drops the monitor
frame of a path that stops sending samples while it stays enabled.
A background tuner stops its samples while it retunes to check an alternate
frequency, and the head unit leaves its path enabled.
A monitored frame of that path then never reaches its publish sample, and
release 3.0 keeps the frame, and with it the monitor's clock request, until
the samples resume or the path is disabled (section Run-on).
Release 1.0's standby showed what an open ``u_cg_mon`` costs: 2.955 mW of
standard-cell power against 1.036 mW with it closed in release 1.1 (runs 24
and 25).
The level is ``acs_compact_eco2`` with the top ``acs_compact``, and its ports,
register map, ``ID`` and every other function are those of release 3.0
(*Mondego-ACS interface*, section Stalled path).

Stall window
------------

A sample of path p reaches the monitor (``sample_valid[p]``) one cycle after
``in_valid[p]`` is accepted at the port with ``CTRL[p]`` set.
A monitored frame is active from its sample 0 until it is published or
dropped, that is, while it is under capture (``capturing[p]``) or
``frame_state[p]`` is not ``FRAME_IDLE``: waiting for its load, loading,
waiting for its FFT and power pass or in it, and waiting for its publish
sample.
Counted from the cycle s0 of the path's last sample, an active frame is
dropped in cycle s0 + k, where k lies between 1,025 and 2,048.

.. list-table:: Stall window
   :header-rows: 1
   :widths: 40 60

   * - next sample of the path, cycles after the last
     - active frame
   * - at most 1,025
     - kept
   * - 1,026 to 2,048
     - kept or dropped, as the phase of the time base falls
   * - 2,049 or more, or none
     - dropped in cycle s0 + k

The core adds the same cycle to both samples, so the same counts hold between
two ``in_valid[p]`` pulses at the port.
While a frame is active the monitor's clock runs in every cycle, so the
counts are core cycles.

The monitor keeps a 10-bit time base, ``time_base_q``, which counts every
cycle of the monitor's clock from 0 after a core reset, and one flag per path,
``sample_seen_q[p]``, which a sample of the path sets.
The wrap is a register, ``time_base_wrap_q``, that is high in the cycle after
the time base holds 1,023, so that the carry chain stays out of the frame
logic's paths.
In the wrap cycle each flag is cleared unless a sample of its path comes in
that cycle, and the flag is held set in every cycle in which the path has no
active frame.
A path whose flag is clear and that has no sample in the wrap cycle is stalled
for that one cycle (``stall[p]``), which can therefore only happen to an
active frame.
The first wrap after a sample, 1 to 1,024 cycles later, therefore clears the
flag, and the second, 1,025 to 2,048 cycles later, drops the frame.

Detection must be per path, because one path can stop while the others keep
their frames.
An exact bound for each path would need a counter of 9 or 10 bits per path,
36 to 40 flops, and the spare clusters within reach of the monitor hold 18
flops.
The time base, its wrap and the four flags take 15 (*Mondego-ACS design
review*, DR-M2).

The interface gives no arrival jitter.
It places sample n of path p in cycle T0 + 256n + 64p, and the only spacing
rules are minimums (section Overload).
A sample one slot late, moved by the whole stagger as well, still comes
within 2 x 256 + 3 x 64 = 704 cycles of the path's last sample, 321 cycles
before the window opens, so it never stalls its path.
The window closes 2,048 cycles (eight slots) after the last sample, which
bounds the time that a stalled frame keeps the monitor's clock.

Drop
----

A stall is a frame restart of one cycle for the monitor's frame logic alone,
which takes ``frame_restart[p] = restart[p] | ~CTRL[p] | stall[p]``.
The frame is dropped in whatever state it is, as engineering change 1 drops
the frame of a disabled path.

.. list-table:: Drop by frame state
   :header-rows: 1
   :widths: 36 64

   * - state at the stall
     - effect
   * - under capture
     - ``capturing[p]`` and ``capture_pending[p]`` are cleared, and the rest
       of the frame's samples are not captured
   * - waiting for its load, or loading
     - the load does not start, or is stopped
   * - waiting for its FFT and power pass, or in it
     - the pass does not start, or is stopped, which can leave the averages
       half updated
   * - waiting for its publish sample
     - the result is discarded

With decimation 0 the previous frame waits for its publish sample while the
next one is under capture, and a stall drops both.
Nothing is published for a dropped frame.
``SIDE_UPPER[p]`` and ``SIDE_LOWER[p]`` keep their last published values, and
the controller keeps the offset that the last publish gave it.
The path's next monitored frame starts a new average: it writes A = P without
reading ``u_mon_power``, as after a restart.
The path's sample count, jobs and outputs, the tracker, the overrun count and
the other paths' frames are not affected.

Resume
------

The sample that ends a stall is taken as any other.
``stall[p]`` is masked in the cycle of a sample of the path, so no drop falls
on the resuming sample, and a frame that starts at it (n[5:0] = 0 and selected
by the decimation rule) is captured and monitored (*Mondego-ACS design
review*, DR-M5).
A resuming sample inside a frame is not captured, and the path's next
selected frame is the next one monitored.
The path does not restart, so its sample count, frame numbers and decimation
run on across the stall.

Monitor clock and power
-----------------------

When a stall drops the last frame in progress, with no restart and no BIST
hold under way, the monitor's request falls with the run-on of section
Run-on.
``u_cg_mon`` is then closed from 12 cycles after the drop cycle, so at the
latest from cycle s0 + 2,048 + 12.
The clock-request bench measured it closed from 10 cycles after the drop at
the latest, after a drop that stops an FFT or power pass, whose pipeline
drains first, and from 2 cycles after a drop under capture or while the
frame waits for its publish; the bound keeps two cycles over that.

During a stall, from a point after that bound, the standard-cell power must be
within the derived standby tolerance of the same stimulus with the stalled
frame never monitored (the path enabled and the monitor idle).
The reference is not idle from reset, because ``u_cg_path<p>`` stays open
while the path is enabled, so the path's sample registers and clock branch
switch throughout the stall (*Mondego-ACS design review*, DR-M1).
The tolerance is derived from the changed netlist by the rule of
*Mondego-ACS integration notes*, section Standby, which gave 4% for release
3.0 (run 32) and 3% for the repaired layout (run 36).
Release 3.0's figure on the same stimulus is reported beside it.

Disable, restart, reset, BIST and scan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - effect on a stall
   * - disable (``CTRL[p]`` cleared)
     - drops the frame as a level, as in release 1.1, so a disabled path has
       no active frame and never stalls
   * - restart (enable or BIST exit)
     - drops the frame as before, and the path's frames start again from its
       sample 0
   * - core reset
     - clears the time base, the flags and every frame
   * - memory BIST
     - the BIST hold drops every frame, so no path stalls during it, and the
       time base runs on
   * - scan shift
     - the time base and the flags are on a ``clk`` chain in the layout and
       shift as any other flop

A stall in the same cycle as a disable, a restart or the BIST hold drops the
frame once, with the same result.

Implementation
--------------

``make eco2-sources`` copies the compact's RTL, testbench and model to
``build/compact_eco2`` and applies ``eco/eco2.patch``, so that the compact's
own sources stay those of release 3.0.
The patched RTL is synthesized for the equivalence check
(``make eco2-synth``).
The product ``acs_compact_eco2`` is now laid out afresh from that synthesis on
the compact outline, with its spare clusters and none of them used (section
Repair of the delivered products).
The rest of this section describes how release 3.1 was made.

The stage ``flow/eco2.tcl`` (``make eco2`` at commit 5f06782) made the change
in the metal layers alone, on release 3.0's routed database, from the spare
cells that release 3.0 carries (section Compact derivative, Spare cells).
No cell is added, removed, resized or moved, and the base layers stay as
they are.
Timing is closed with spare cells and wiring only, and a hold or slew repair
that needs a cell takes a spare buffer.
The spare flops taken into use get the monitor's reset from the nearest net
of its reset tree with room for one more load, and the monitor's gated clock
in one of two ways.
A flop within reach of a leaf of the monitor's clock tree hangs on that
leaf.
The column lies out of that tree's reach, but the ungated clock tree runs
down it, and its leaves that feed registers alone arrive at about the
monitor's leaves' latency less a gate's delay.
A flop there takes the spare clock gate of its own cluster, clocked from the
nearest such leaf that no other spare gate takes and enabled by
``u_cg_mon``'s enable ORed with ``scan_en`` in a spare gate, since the spare
clock gate has no test enable: that is the monitor's clock, gated as
``u_cg_mon`` gates it.
The stage then times every register's clock pin at the typical corner, and
runs once more without the ungated leaves on which a branch took a pin over
145 ps.
The flops behind spare gates join ``clk`` scan chains in short stretches of
neighbours between two registers of the core clock, the earliest clock
first, so that only a stretch's entry needs a hold repair; the others join a
chain beside them, between two registers of their leaf where there are such.
All count as design flops from then on.
A register at the library's fanout limit of eight is read through a spare
buffer that also takes over its scan-chain load.

Used spares keep their ``spare_`` names, because the frozen check matches
cells by name.
The stage writes the list of the spares it used, and the level's own
scan, gating, power and spare checks read it and count those instances as
design cells and the unused spares apart, as in release 3.0 (*Mondego-ACS
design review*, DR-M3).
The change takes at most 17 clusters' worth of each kind of cell, less than
half of the 35, from the clusters nearest its loads, and leaves the others
near the monitor for a later change (*Mondego-ACS design review*, DR-M4).
The stage takes each cell from the nearest free spare of its kind: the taps'
gates beside the loads they drive, the idle decode beside the monitor's frame
registers in the north-west, the flags of paths 1 and 2 and the wrap in the
middle of the column beside most taps, the flags of paths 0 and 3 in the
north-west, and the time base in the column's other clusters near the
ungated tree and at its north end.
A ripple of nine weak spare gates through the column misses the cycle, so
the time base's carries come from a prefix network of two-input NAND and NOR
gates, four levels deep, whose last node is the wrap's input.
A spare buffer beside a driver takes the far loads of a long net, and the
near ones stay on the driver.
*Mondego-ACS integration notes*, section Engineering change 2, lists the
spares used by cluster and those left.

Targets
-------

``signoff/acs_compact_eco2.toml`` includes the locked
``signoff/acs_compact_eco2.limits.toml``, which holds release 3.0's limits.
For release 3.1 it held a ``[frozen]`` table that started from release 3.0's
database and kept ports, pins, pin order, outline and base layers, and the
grid's layers (TopVia1 and TopMetal1).
The equivalence check compares the product's netlist with the synthesized
patched RTL.

The bench adds five stall scenarios, each of which must fail on release 3.0.
Each can run on its own by its name, and the sign-off runs them as the five
parts of one run, ``stall``, each from its own bring-up, so that the bench
stays within the sign-off's twelve runs; the reset runs ``core_reset`` and
``host_reset`` likewise run as the parts of ``resets``.

.. list-table:: Bench runs of engineering change 2
   :header-rows: 1
   :widths: 24 76

   * - run
     - stimulus
   * - ``stall_states``
     - a monitored path stopping in each frame state at partial load
   * - ``stall_full_load``
     - one of four paths stopping at full load while the others keep their
       frames
   * - ``stall_window``
     - a gap that ends just before the window beside one that ends just
       after it, in one run
   * - ``stall_resume``
     - a path resuming at a frame start
   * - ``stall_across``
     - a stall across a disable, a restart and a memory BIST

The project's scripts measure the change's own targets on the routed netlist:
``u_cg_mon`` closed from the bound above after a stall, as a cycle count of
the clock-request bench in ``stall_states`` (at full load the other paths'
frames keep ``u_cg_mon`` open, so there the bench checks the gate's windows
and the main bench the drop), and the standard-cell power during a stall
within the derived tolerance of its reference.
The power runs ``stall_power`` and ``stall_reference`` give the same stimulus
at partial load with path 0 alone, stopped under capture of a monitored frame
and at the same sample of a frame that the monitor does not take, and count
20,000 cycles from 16 cycles after the bound of the latest drop; the path
stays enabled in both, so ``u_cg_path0`` is open in both (*Mondego-ACS design
review*, DR-M1).
Every target of release 3.0 holds unchanged.


Repair of the delivered products
================================

Releases 1.1, 2.0 and 3.1 share four faults of ``rtl/`` (*Mondego-ACS design
review*, DR-R1 to DR-R4).
Their repair changes ``rtl/`` for every product, in commits b1b20d3 and
13f83ed, and the sections above state the repaired behaviour.

.. list-table:: Changes to ``rtl/`` for the repair
   :header-rows: 1
   :widths: 20 50 30

   * - file
     - change
     - reason
   * - ``acs_coef_bank.sv``, ``acs_hist_bank.sv``, ``acs_spec_mon.sv``,
       ``acs_mbist.sv``
     - The flops that drive a macro's enable, write, read, address and BIST
       pins take the core reset at the next clock edge instead of at once,
       and ``BIST_EN`` falls one edge after the enables. The banks and the
       monitor assert that these inputs move only while ``clk`` is high.
     - A reset inside a macro's hold window could move a coefficient write
       to another word or disturb a read (DR-R4), and a macro could see its
       ``BIST_EN`` change at its first access (DR-R1).
   * - ``acs_coef_bank.sv``, ``acs_hist_bank.sv``, ``acs_spec_mon.sv``
     - Each macro clock runs while the core reset is asserted and at the two
       edges after it.
     - A macro must see its change of ``BIST_EN`` at edges without an access
       (DR-R1).
   * - ``acs.sv``
     - The core root gates stay open two edges past the reset. A path gate
       opens for the two cycles after each strobe and publish of its path and
       for cycles A + 1 to A + 3 of a settings write.
     - DR-R1, and a disabled path's controller must follow its strobes and
       settings (DR-R2).
   * - ``acs_regs.sv``
     - New output ``settings_written``, a pulse in cycle A + 1 of a write to
       ``CTRL``, ``LOCK``, ``THRESH[b]``, ``HYST``, ``EMIN`` or
       ``PATH_CTRL[p]``.
     - DR-R2.
   * - ``acs_dev_track.sv``
     - A first-output flag per path, set by the core reset and the restart
       and cleared by the path's next output, which then only replaces
       y_prev.
     - An output of a job that started before a restart was taken against
       the cleared y_prev (DR-R3).

Layouts
-------

The repaired products are laid out afresh from their patched sources, not
changed on the released databases.
Each keeps its release's die, core and signal pins: the level's settings
(``flow/config_eco1.tcl``, ``flow/config_two_macs.tcl``,
``flow/config_compact.tcl``) give the die and core areas, and a file of pin
placements that ``scripts/released_pins`` generated from the released final
DEF (``flow/pins_acs.tcl``, ``flow/pins_acs_two_macs.tcl``,
``flow/pins_acs_compact.tcl``) places every pin where the release has it.
The floorplan check fails on any other die, core or pin.
The compact keeps its floorplan, regions and 35 spare clusters, and
engineering change 2 is synthesized with the rest of its logic, so no spare
is used.
The sign-off configurations of ``acs_eco1`` and ``acs_compact_eco2`` judge a
fresh layout: they carry no ``[frozen]`` table against releases 1.0 and 3.0.
Every target of the releases holds for the repaired products.
