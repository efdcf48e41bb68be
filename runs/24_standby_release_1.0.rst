============================================
Run 24: muted standby on release 1.0
============================================

Run 24 shows the failing case that engineering change 1 removes, on release
1.0 as ``make`` rebuilds it.
Its figures come from the release 1.0 part of run 25 (``make signoff`` on a
fresh clone of commit b7f575d), whose release layout is byte for byte that of
run 23: the targets ``make release-1.0-standby`` and ``make
eco1-power-before`` run the testbench of the change on release 1.0's RTL and
on its routed netlist (``build/flow/handoff/acs.v``).
The RTL failures of the main bench were first seen in a scratch copy of the
change's sources with release 1.0's RTL, through the sign-off's bench check
(``signoff run signoff/acs.toml --only bench``), before the change's
configuration existed.

Case
====

The head unit enters muted standby by clearing every path enable bit of
``CTRL`` with one host write, while the monitor enable stays set (``CTRL`` =
0x810).
At full load the monitor runs every frame, so the write falls inside a
monitored frame.
The testbench's run ``standby`` clears the paths on sample 64F + 10 of a
monitored frame of path 0 and then keeps the block quiet for 20,000 cycles,
and ``standby_cases`` clears them on samples 64F, 64F + 10, 64F + 63 and
64(F+1) + 16 and in a frame's FFT and power passes, with ``CTRL`` = 0x810 and
0x800 (*Mondego-ACS testbench*, section Testbench of engineering change 1).

Clock request
=============

The clock-request bench requires ``u_cg_mon`` to be closed from cycle A + 12
after a write in cycle A that clears every path, which release 1.0 misses:

::

   clock_bench: RTL of design.json, bench build/eco1/tb/acs_tb.sv, build/eco1/tb/acs_clock_tb.sv
   clock_bench: standby: BENCH FAIL, u_cg_mon open in 20426 cycles outside its windows
   clock_bench: standby_cases: BENCH FAIL, u_cg_mon open in 30351 cycles outside its windows, others {'u_cg_path0': 2, 'u_cg_path3': 1}
   clock_bench: netlist build/flow/handoff/acs.v (given), bench build/eco1/tb/acs_tb.sv, build/eco1/tb/acs_clock_tb.sv
   clock_bench: standby: BENCH FAIL, u_cg_mon open in 20426 cycles outside its windows
   clock_bench: standby_cases: BENCH FAIL, u_cg_mon open in 30351 cycles outside its windows, others {'u_cg_path0': 2, 'u_cg_path3': 1}

In ``standby`` the monitor clock runs through all 20,001 cycles of the quiet
stretch, until the path is enabled again.
In ``standby_cases`` it stays open for about 2,300 cycles after each disable,
up to the next restart, except where the monitor enable is also cleared after
the samples have stopped.
The path gates open in cycle A + 3 of the disables on the publish sample,
because release 1.0 still publishes on the sample of the disabling cycle.
The RTL and the routed netlist give the same counts.

The main bench passes ``standby`` on release 1.0, since a disable on sample
64F + 10 looks the same at the ports, and fails ``standby_cases`` in case 3:

::

   cycle 154188: SIDE_UPPER[3] reads 00010692, monitor image 0000fc62 after 1 publishes since the restart

Power
=====

The own power script measures the standard-cell power of the standby window,
from 16 cycles after the last root gate has closed (``standby_start_ns``
1,250,282 to ``standby_end_ns`` 1,400,522), on release 1.0's netlist with the
sign-off's parasitics of each corner (``--report-only``, not judged):

.. list-table:: Standard-cell power, release 1.0 (mW)
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - corner
     - full load
     - idle
     - standby
     - standby / full load
     - standby / idle
   * - slow
     - 20.705
     - 1.035
     - 2.955
     - 14.27%
     - 285.66%
   * - typical
     - 25.201
     - 1.248
     - 3.647
     - 14.47%
     - 292.22%

Only ``u_cg_mon`` runs in the standby window, and no gate in the idle window.
The specification's idle limit of 15% of full load is met by a small margin
even so, but the monitor clock triples the block's standby power against idle
from reset.

Next
====

Engineering change 1 holds a disabled path's monitor frame dropped, so that
the monitor clock closes after the write (run 25).
