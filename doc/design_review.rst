=========================
Mondego-ACS design review
=========================

The plan was reviewed against the requirements, by reading, before design work
began.
The review worked concrete cases through the plan in three passes and
reported only faults that it could show with a failing case:

* ordinary operation,
* limits, errors and mode changes,
* budgets (area, timing, clocks and power).

A second reading of the plan found three more cases, entered as DR-16 to
DR-18.
Every fix below is part of *Mondego-ACS specification*.
The cases are stated for the built configuration, one complex MAC with 64-tap
filters, which the first synthesis run chose after the review.
The last column names the testbench run or flow run that covers the finding.
Its results are kept in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At full load with all four paths on one bank, that bank is read in
       every cycle, so a host access to it never finds a free cycle and
       ``host_ack`` never rises. Locking every bank left the controller
       nowhere to go, and a lock set between jobs let the next job run on a
       half-written filter.
     - serious
     - Bank lock. Paths leave a locked bank at their next job start, and the
       access waits until no started job uses the bank (within about 320
       cycles). An access to an unlocked bank in use completes at once with
       read data 0, no write and ``ERROR[0]`` set. With every bank locked the
       paths are muted and ``STATUS[0]`` is set.
     - host_traffic, limits
   * - DR-2
     - With one output register per facing pair, an engine read of
       ``u_coef0`` and a host read of ``u_coef1`` in one cycle both land in it
       and one is lost. March C- cannot read both macros of a pair in
       parallel either.
     - serious
     - One output register per macro beside its pins, bank select in the
       next cycle, channels widened (100 µm as built, for the register
       bands).
     - host_traffic, mbist
   * - DR-3
     - At a filter switch the discriminator compares outputs of two filters.
       A 20 kHz offset change on a 64-tap linear-phase filter (delay 31.5
       samples) gives a phase step of 2 pi x 20 / 520 x 31.5 = 7.6 rad, or
       1.3 rad once wrapped, read as about 110 kHz. That is above
       ``THRESH[7]``, so the controller widens to bandwidth 7 just as a
       neighbour appears and then oscillates.
     - serious
     - Each job carries a changed flag, and the tracker skips that output.
     - switching
   * - DR-4
     - The macro forbids an access in the cycle before and the cycle after a
       change of ``BIST_EN``. The plan idled only the cycle before, history
       port A is read in the next cycle at full load, and a waiting host write
       could assert ``MEN`` just after exit.
     - serious
     - ``mbist_en`` first holds the paths, the monitor and host coefficient
       accesses. Then an idle cycle, ``BIST_EN``, another idle cycle and the
       March, and the reverse order on exit.
     - mbist
   * - DR-5
     - A host reset while the core waits on a locked bank lets the old access
       complete, and its acknowledge answers the host's first read after the
       reset. A core reset just after the core acknowledged gives the host
       synchronizer a short pulse, answered with data from logic in reset.
     - serious
     - Each reset is passed to the other domain as a flag. A request not yet
       answered waits while the core is in reset, and a new request starts
       only when the synchronized acknowledge is low. An access whose request
       falls is finished but not acknowledged, and the next access waits for
       it. The core takes no request for 8 cycles after its reset. The
       read-data register has no reset.
     - core_reset, host_reset
   * - DR-6
     - At k = 0 port B of a history macro writes x[n] while port A could read
       the same word, which the two-port macro does not resolve.
     - minor
     - Port A of that bank is not enabled at k = 0. The wrappers assert that
       no two-port macro sees a read and a write to one address in one cycle.
     - full_load, switching, limits (wrapper assertion)
   * - DR-7
     - Every coefficient macro sat under the engine gate, so loading
       coefficients with every path off got no clock.
     - minor
     - Host accesses and the BIST also open the engine and macro gates.
     - idle
   * - DR-8
     - The input registers were gated from schedule state, which the first
       sample after a reset or an enable has not yet set, so that sample was
       lost.
     - minor
     - The input register's gate follows the path enable bit (extended by
       DR-16).
     - limits, core_reset
   * - DR-9
     - With every operand at -32768 the imaginary product sum is 2^31, which
       wraps in 32 bits.
     - minor
     - 33-bit products.
     - limits
   * - DR-10
     - Latency was counted from the input register. From the port it is 72
       cycles, not 71, leaving 2 cycles to the limit of 74.
     - minor
     - Latency is counted from ``in_valid`` at the port to ``out_valid`` at the
       port.
     - full_load, partial_load, switching (latency figure)
   * - DR-11
     - The macro's read data have timing arcs only from ``A_CLK`` and
       ``B_CLK``, so a separately gated ``BIST_CLK`` left BIST reads untimed.
     - minor
     - ``BIST_CLK`` takes the macro's own gated clock.
     - timing in mode mbist
   * - DR-12
     - ``u_mon_power`` was read-modified-written from reset, so the averages
       started from the power-up contents (unknown in four-state
       simulation).
     - minor
     - The first monitored frame after a restart, after the BIST hold or
       after a frame dropped in its power pass writes without reading.
     - full_load, partial_load
   * - DR-13
     - ``scan_en`` opens the macro gates, so scan shift caused random SRAM
       accesses and ``BIST_EN`` changes.
     - minor
     - ``MEN``, ``BIST_MEN`` and ``BIST_EN`` are held low while ``test_mode``
       is 1.
     - scan shift simulation
   * - DR-14
     - The engine column has 511 µm placeable between the stacks, and an
       engine at the two-MAC estimate of 13,000 cells would fill 58 to 67% of
       it against about 34% elsewhere. The SRAM clock-to-output reaches
       5.57 ns at the slow corner, not 5.4 ns.
     - minor
     - The engine continues into the south band, and budgets use 5.6 ns.
       The one-MAC engine is smaller, and the fix stands.
     - placement timing and congestion
   * - DR-15
     - The catch-all shift entry of the limits gave ``hclk`` 0.22 ns of setup
       uncertainty instead of the specification's 0.6 ns.
     - minor
     - ``hclk`` has its own shift entry in the limits.
     - early sign-off in mode shift
   * - not changed
     - The budget pass proposed a cell ceiling of 31,000 in place of 62,000.
     - none
     - Kept at twice the estimate, because synthesis settings alone move the
       count by half. The outline bounds the area once it joins the limits at
       RTL freeze, and utilization is measured on its own.
     - placement timing and congestion (utilization)
   * - DR-16
     - A host write clears a path's enable just after ``in_valid`` was high.
       The gated input register captures valid = 1 and then gets no further
       edge, so the valid stays 1. The engine never sleeps, runs a false job
       of that path after every job and delays other paths to about 135
       cycles. It happens for about one disable in 256.
     - serious
     - ``in_valid`` is masked by the enable bit, and the path clock runs one
       cycle past the fall of the enable. The engine starts no job for a
       disabled path and drops its waiting job, and the fill count restarts
       at the next enable.
     - limits
   * - DR-17
     - A host reset falls just before the core samples a synchronized write.
       The address and data flops clear at slightly different times and the
       cancel flag changes asynchronously to ``clk``, so a wrong register or
       coefficient can be written while the paths run. RTL simulation does
       not show it.
     - serious
     - The crossing's address, write flag, write data and read data registers
       have no reset. Both edges of each reset flag are synchronized, and an
       access is performed completely or dropped.
     - host_reset, core_reset (the core read-data register)
   * - DR-18
     - A core reset while ``host_ack`` and ``host_req`` are both high forced
       ``host_ack`` low. The host side then issued the answered request
       again, and its acknowledge answered the host's next write, which was
       never performed.
     - serious
     - ``host_ack`` stays high through a core reset until ``host_req`` falls,
       and the answered request is not issued again. Only requests not yet
       answered wait for the core.
     - core_reset


Review of the one-MAC specification
===================================

The choice of one MAC changed the architecture, so the specification of the
built configuration was reviewed again against the requirements, with
concrete cases worked through it.
The review reported the eight faults below, R-1 to R-8.
It also raised ten points that the specification left unclear, and each of
them is now stated in *Mondego-ACS specification* or *Mondego-ACS interface*.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R-1
     - After a restart, outputs 2 to 63 come from a filter that is still
       filling, and only the first output carried the changed flag. If the
       first output rounds to 0, the next one gives d = 0, which reads as
       144 kHz, and the path then stays at bandwidth 7 for about 400 outputs
       (0.77 ms).
     - serious
     - RTL (commit c7234bd): every job with a fill count of at most 64
       carries the changed flag, so the tracker only keeps its output as the
       previous one. The reference model and the scenario files follow.
     - full_load, switching (scenario files), the DR-3 fault patch (no
       changed flag at all)
   * - R-2
     - A coefficient access to an unlocked bank that no enabled path uses was
       said to be performed at once, within 16 ``hclk`` cycles. When the last
       job of a path disabled just before still runs on that bank, the
       access waits for it, up to about 23 ``hclk`` cycles in all.
     - minor
     - Interface: the access is performed once no started job uses the bank,
       within 16 ``hclk`` plus 64 ``clk`` cycles.
     - not simulated (the bench holds the other coefficient accesses to
       16 ``hclk`` cycles)
   * - R-3
     - A core reset during a write of one tap can corrupt the whole 64-bit
       word. The repeated write after the reset restores only its own tap,
       so the other tap stays corrupt.
     - minor
     - Specification and interface: after a core reset during a coefficient
       load the host must reload that filter. The RTL is not changed.
     - not simulated (core_reset interrupts reads only)
   * - R-4
     - BIST entry waited until no coefficient request was in flight, while
       every coefficient request waits for the BIST hold. Read literally,
       this deadlocks.
     - minor
     - Wording: only a granted access that is still completing delays entry.
       A waiting request keeps waiting until after the exit.
     - mbist (a coefficient write that waits through the BIST)
   * - R-5
     - Samples of one path at the allowed spacing of 5 cycles leave a frame
       unfinished at its publish point. The specification drops the frame,
       but the RTL asserted that this never happens.
     - minor
     - RTL (commit 4d080be): the two monitor assertions that fired on
       defined overload behaviour are removed.
     - full_load, partial_load, switching (side energies against the
       scenario files)
   * - R-6
     - The read budget of 1.69 ns after the SRAM's clock-to-output left out
       the 5% OCV. Derated, about 1.35 ns remain.
     - minor
     - Specification: the derated budget is stated.
     - run 19 (SRAM read paths), sign-off setup at the slow corner
   * - R-7
     - The IR limit of 1.6% was taken of the nominal 1.2 V (19.2 mV), which
       relaxes it, since the specification sets its targets at the slow
       corner, where 1.6% of 1.08 V is 17.3 mV.
     - minor
     - Sign-off configuration: power and IR drop are analysed at the slow
       corner, and the limit is 1.6% of the supply analysed.
     - sign-off IR check on the routed design
   * - R-8
     - The floorplan figures were drawn for 0.55 mm² of cells, and the
       one-MAC core differs from them.
     - minor
     - Specification: the built outline, bands and engine column are entered
       from the layout.
     - run 19, floorplan check

Engineering change 1
--------------------

The plan of engineering change 1 (*Mondego-ACS specification*, section
Engineering change 1) was reviewed in the same way, by reading the plan, the
specification and the released monitor RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-E1
     - The plan named the enable of ``PATH_CTRL[p]``, whose bit 0 is the
       automatic mode, so a standby that clears it leaves the path running
       and ``u_cg_mon`` open. A standby write of ``CTRL`` = 0x800 also clears
       the monitor enable, which already clears ``capturing`` and would hide
       DR-E2.
     - serious
     - The plan and the specification name ``CTRL[p]``.
     - ``standby`` and ``standby_cases`` runs with ``CTRL`` = 0x810, and
       ``standby_cases`` again with 0x800
   * - DR-E2
     - The overload drop resets the frame state and stops loads and jobs,
       but never clears ``capturing[p]``. A disabled path sends no sample, so
       ``capturing[p]`` stays set and holds ``u_cg_mon`` open. At full load
       it is set in 63 of 64 sample slots.
     - serious
     - While ``CTRL[p]`` is clear, ``capturing[p]`` and
       ``capture_pending[p]`` are cleared, as the monitor enable already
       does.
     - disable at sample 64F + 10 (``standby``), clock-request bench
       (``u_cg_mon`` closed from cycle A + 12), fault
       ``dre2_capture_not_cleared`` (clock-request bench on the RTL)
   * - DR-E3
     - A sample at the port in cycle A reaches the monitor in A + 1, when the
       enable already reads 0. At n = 64(F+1) + 16 it publishes after the
       disable, at n = 64F + 63 the pending capture write completes after a
       one-cycle drop and the frame waits for a publish that never comes, and
       at sample 0 ``capturing`` is set and sticks.
     - serious
     - The drop is a level held while ``CTRL[p]`` is clear, and it masks the
       sample capture and the publish trigger.
     - ``standby_cases``: disables on samples 64F, 64F + 63 and
       64(F+1) + 16, and in the FFT and power passes, fault
       ``dre3_disable_cycle_sample_taken`` (bench)
   * - DR-E4
     - The monitor sees no path enable. A disable event built like the
       restart needs four flops for the edge detectors, which are new clock
       sinks and scan cells that the frozen layout has no step for.
     - minor
     - The level form needs only the four enable nets and a few gates, so the
       clock tree, the chains and the gated-flop count stay as released, and
       ``[frozen]`` keeps the clock tree. Left open: the new nets may cross
       the region with global-route overflow near the north band.
     - the change's frozen check, its routing report and DRC
   * - DR-E5
     - The idle target was not measurable as written. "Idle from reset plus
       the run-on" adds cycles to a power, and after a mid-frame disable the
       engine runs to cycle 71 and the tracker to its strobe at cycle 104,
       which opens the path gate again.
     - minor
     - The closing of ``u_cg_mon`` is a cycle count in the clock-request
       bench. Standby power is counted from a cycle after the last root gate
       has closed and compared with idle from reset, within a stated
       tolerance, and with 15% of full load.
     - own power check, workload ``standby``


Derivative: two MACs
====================

The plan of the two-MAC derivative (*Mondego-ACS specification*, section
Derivative: two MACs) was reviewed in the same way, by reading the
requirements, the plan, the specification and the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-D1
     - ``ID`` returned 0x41435301 whatever ``NUM_MACS`` was, and the
       interface said that taps 64 to 127 never affect an output. A driver
       written for release 1.x loads taps 0 to 63 of a filter, and the
       derivative then reads words 64o + 32 to 64o + 63 as they came up from
       power-on, or as 0 after a memory BIST, which hides the fault from a
       bench that runs the BIST first.
     - serious
     - ``ID`` reads 0x41435302 with two MACs and 0x41435301 with one, and
       the interface gives each product's value and coefficient layout.
     - the two-MAC bench's ``ID`` check, a bench case that loads every tap
       of a filter over non-zero power-on contents and checks the output
       against the 128-tap model, fault ``drd1_one_mac_identification``
   * - DR-D2
     - Both release configurations apply the fault patch
       ``dr3_no_changed_flag``, whose hunk is the ``start_changed``
       assignment in ``acs_fir_engine``, the line that a changed-flag fix
       would naturally rewrite. The patch then no longer applies and the
       check fails, although both releases' netlists stay equal.
     - serious
     - The fix is a saturation value of the fill count in ``acs_path``, set
       from ``NUM_MACS`` in ``acs``, and leaves ``acs_fir_engine`` as it
       was. The one-MAC elaboration is shown unchanged by the byte-for-byte
       rebuild of releases 1.0 and 1.1, the patch of engineering change 1
       applying and every fault patch of both configurations applying and
       failing its test. A fault patch whose context moves is refreshed with
       the same fault and says so. Every change to ``rtl/`` after the freeze
       is listed in the specification, section RTL freeze.
     - the byte-for-byte rebuild of releases 1.0 and 1.1 and every fault
       patch of ``acs`` and ``acs_eco1`` applying and failing, in the
       derivative's first full pass (run 27)
   * - DR-D3
     - The two-MAC bench was built from release 1.0's sources, without
       engineering change 1 and its ``standby`` runs, and the plan gave the
       derivative only the targets of ``acs``. Such a derivative keeps
       ``u_cg_mon`` open through standby after a mid-frame disable (release
       1.0 measured 285.66% of idle from reset) and still passes full load,
       partial load and idle.
     - serious
     - The derivative is built from release 1.1's sources with ``NUM_MACS``
       = 2. Its bench runs ``standby`` and ``standby_cases``, and its targets
       include ``u_cg_mon`` closed from cycle A + 12 and standby power within
       the tolerance of idle, on the RTL and on the routed netlist.
     - the derivative built from release 1.1's sources, with the
       ``standby`` and ``standby_cases`` runs and the clock-request bench,
       fault ``drd3_no_change1_drop``
   * - DR-D4
     - Eight chains balanced over the 4,764 flops give about 596 each, but
       the ``hclk`` domain has 91 flops and no chain may cross a domain.
     - serious
     - Seven ``clk`` chains stitched by location, uneven at the channels'
       stops, and the eighth chain holding the ``hclk`` flops.
     - scan shift check, floorplan and scan check
   * - DR-D5
     - The two-MAC figures (36,093 cells, 41,665 placed, core
       2,111.52 x 1,406.16 µm) came before later engine changes. At that
       width the column between the stacks is about 503 µm placeable and
       holds about 0.22 mm² of cells at the release's placement density,
       against about 0.25 mm² for the two-MAC engine.
     - minor
     - The derivative's first synthesis replaces the figures, the engine
       continues into the south band, and the column budget is redone from
       that synthesis before the floorplan is drawn.
     - the derivative's first synthesis and placement (run 26), with its
       congestion map and placed timing


Derivative: closure and release 2.0
===================================

The derivative's first full pass (run 27) left the findings below, which its
closure took up before release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-D6
     - The sign-off took full-load power and IR drop from the first output to
       the last. With 128 taps the filters fill for 246 µs of those 384 µs and
       read zeros beyond the fill, so the derivative was judged at 27.35 mW
       against a sustained load of 36.27 mW in the own check, and the grid's
       drop below the load that the specification's third known risk names.
     - serious
     - The testbench prints ``sustained_start_ns``, the cycle by which every
       path has put out a job of all its taps and has had its first monitored
       frame published, and fails when less than one monitored frame of every
       path follows it. The derivative's sign-off takes power and IR drop from
       there to the last output. The window is 1.125 frame periods long, and
       its first 2,048 cycles hold a second round of monitor work, so it
       reads 2.3% above the own check's last 16,384 cycles.
     - the derivative's sign-off (run 29), the bench's window check, seen
       failing with 120 and 180 samples per path; release 1.1 over the same
       window by ``make eco1-sustained-analysis``
   * - DR-D7
     - The standby tolerance of 3% is release 1.0's leakage spread over all
       cell states. The derivative's own spread is 3.18% of its idle power, so
       a standby figure within 3% did not prove that only held states differ.
     - minor
     - The own power check derives the tolerance from the netlist it
       measures, rounded up to a whole percent, and judges the derivative
       against it (4%). The releases keep 3%, which their own spread of
       2.86% supports.
     - own power check on the derivative (run 29), seen failing on a Liberty
       cell without leakage and on a tolerance below the measured figure
   * - DR-D8
     - The sign-off judges static IR drop but not current density, so a strap
       or via stack could carry more than the technology allows while the
       drop passes.
     - minor
     - ``scripts/current_density`` checks every segment and via of both rails
       at 1.25 times the sustained full load against the technology LEF's
       ``DCCURRENTDENSITY`` and lists the worst item per layer, cut and tap.
     - own current-density check on the derivative and on release 1.1 (run
       29), seen failing with every limit at 1% and with one rail segment
       raised to 2 mA
   * - DR-D9
     - At placement the tracker lies in the north-east corner and the
       south-east band and joins its halves through the die-edge margin
       beside the east stack, where 225 of the 269 tracks of overflow lie.
     - minor
     - Holding the tracker with the result registers that it reads, in
       either band, raised the overflow (590 and 746 tracks), so the
       placement stands and the detailed router clears the overflow. The
       split follows the data flow through the tracker, from the engine's
       results in the south-east to the controllers in the north centre.
     - run 28, the detailed router's clean result (runs 27 and 29); listed
       open in the README
   * - DR-D10
     - The clock tree reaches the SRAMs' clock pins about 0.5 ns ahead of the
       registers, so the timing models' insertion range spans both, and a
       chip clock balanced to its midpoint arrives 44 ps early at the
       registers.
     - minor
     - The integration notes give the SRAM pins' and the registers'
       insertion apart and tell the integrator to balance the chip clock to
       the registers' mean.
     - *Mondego-ACS integration notes*, section Clock insertion, from the
       model check's per-pin tables (run 27)


Compact derivative
==================

The plan of the compact derivative (*Mondego-ACS specification*, section
Compact derivative) was reviewed in the same way, by reading the
requirements, the plan and release 2.0's layout and reports.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-C1
     - The macros and their halos keep their area while the core shrinks, so
       with release 2.0's halos about 0.86 mm² of rows remain outside the
       channels, against 0.674 mm² that release 2.0 placed (27% above its
       synthesized 0.532 mm²). A budget on synthesized area hides that the
       rows would run at about 73%.
     - serious
     - The budget takes release 2.0's placed area by unit and the spares,
       against the rows of each region of the new outline. The coefficient
       pairs of each stack sit back to back, 9.74 µm apart in place of 40 µm
       of halos, which gives the bands about 30 µm of height, and unit
       regions hold each band to its share in the first placement.
     - the budget in the specification; the density of each band at the
       first placement (run 30: north 67.1%, column 66.8%, south 68.9%,
       channels 26.1%); the routed layout's sign-off (run 32)
   * - DR-C2
     - Only Metal2 and Metal4 run north and south, and the macros close both,
       so every net between the bands crosses in the column between the
       stacks, with about 976 usable vertical tracks against 1,355 in
       release 2.0; the die-edge margin beside the stacks, which the plan
       counted as a route, held most of release 2.0's overflow.
     - serious
     - The budget counts the column's vertical tracks (975 usable), the MAC
       arrays stay out of the column, and the die-edge margins beside the
       stacks are closed to Metal2 and Metal4.
     - global route of both arrangements with overflow by region and layer
       (run 30: 1,566 tracks with the MACs in the south band, 11,392 and
       11,826 with them in the column); detailed routing with no violation
       (run 32)
   * - DR-C3
     - The scan stitch takes every scan flop after the timed placement, so a
       spare flop with a tied clock stops it, and the cleanup of unloaded
       drivers deletes every spare buffer and inverter. Constant outputs and
       registers that neither the RTL nor the synthesized netlist has may
       also meet the structure and equivalence checks.
     - serious
     - The spares are inserted as the last placement step, after the stitch
       and the repairs, with dont_touch on all but the flop; a cluster's
       contents were settled on a trial database; the spare flop takes the
       nearest design flop's clock and sits in reset. The own scan, gating
       and power checks count the design's flops and list the spares apart.
     - the spare trial (run 31) with the early sign-off, structure, equiv,
       rtl and formal equivalence; the compact's sign-off (run 32); the own
       checks' spare counts, seen failing on three bad copies of the netlist
       (``make compact-spares-bad-input``)
   * - DR-C4
     - The 256x64 macro's ``A_DOUT`` pins spread over 763 µm of its edge, so
       a read register at the channel mouth would load the farthest pin with
       about 134 fF against the Liberty's 64 fF.
     - serious
     - Each macro's read registers stay in its channel beside its own pins,
       as in release 2.0, and the mouths carry the select buses and feed
       buffers.
     - the electrical check of the compact's sign-off (run 32); the
       coefficient reads' slack at placement (run 30: +3.536 ns at worst)
   * - DR-C5
     - The snapped 65% outline is 2,595,330 µm², 0.18% under the die goal
       first planned, so any snapping or channel adjustment would miss it.
     - minor
     - The specification's goal is at most 2,620,000 µm², and area that the
       floorplan needs comes from inside the outline.
     - the goals check of every compact sign-off (runs 32 and 33)


Engineering change 2
====================

The plan of engineering change 2 (*Mondego-ACS specification*, section
Engineering change 2) was reviewed in the same way, by reading the
requirements, the plan, the specification's monitor, run-on and spare
sections, the monitor's RTL with engineering change 1, and the compact's
spare records.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-M1
     - A stalled path keeps its enable bit, and ``u_cg_path<p>`` is open
       while the bit is set, so its sample registers and clock branch switch
       through the stall: about 80 µW against a tolerance of 4% of the idle
       figure (about 40 µW). Compared with idle, the stall power target
       could not pass.
     - serious
     - The reference is the same stimulus with the stalled frame never
       monitored (the path enabled and the monitor idle), within the derived
       tolerance, with release 3.0's figure on the same stimulus beside it.
     - the own power check's ``stall_power`` and ``stall_reference`` runs on
       the changed netlist and on release 3.0's (``make eco2-power``, run 34)
   * - DR-M2
     - One stall bound per path needs a 9- or 10-bit counter per path, 36
       to 40 flops, against 18 spare flops within reach; a shared prescaler
       makes gaps near the bound drop or not by phase, and at two slots the
       bound equals the gap of a sample one slot late.
     - serious
     - The specification states a window of 1,025 to 2,048 cycles after the
       last sample, from a shared 10-bit time base and one flag per path;
       its earliest point lies beyond two slots and the stagger (704
       cycles). The bench runs gaps ending just before the window beside
       gaps ending after it.
     - the ``stall_window`` part of the bench's ``stall`` run, which fails on
       release 3.0's RTL and with the fault
       ``tests/faults/drm2_window_one_slot_early.patch`` (the sign-off's
       faults check, run 34)
   * - DR-M3
     - The frozen check matches cells by name, so used spares keep their
       ``spare_`` names, while release 3.0's own checks require every such
       cell to be tied, off the chains and counted apart.
     - serious
     - The stage writes the list of spares it used; the scan, gating,
       power, clock-request and spare checks count the listed cells as
       design cells and the rest apart, and the integration notes take
       their table from the same list.
     - the own checks on the changed netlist, each seen failing on three bad
       lists (``make eco2-spares-bad-list``, run 34)
   * - DR-M4
     - Half of the spares was planned as 18 clusters' worth, every cluster
       near the monitor, which would leave none there for a later change.
     - minor
     - At most 17 clusters' worth of each kind, taken from the clusters
       nearest the change's loads; the stage fails above that.
     - the stage's count by cell, which fails above 17, and the integration
       notes' table of used and free spares by cluster (run 34: 17 clusters
       touched, 18 left whole, at most 15 of a kind)
   * - DR-M5
     - A registered stall level that masks the monitor's capture still reads
       1 in the cycle of the resuming sample, so a frame that starts there
       is lost; and a run with only a short gap keeps its frame on release
       3.0 too, so it cannot fail there.
     - minor
     - The stall is masked in the cycle of a sample of its path, so the
       resuming sample is taken and a frame starting at it is monitored;
       each window run pairs short gaps with long ones.
     - the ``stall_resume`` part of the bench's ``stall`` run, which fails on
       release 3.0's RTL and with the fault
       ``tests/faults/drm5_resume_frame_lost.patch`` (the sign-off's faults
       check, run 34)


Repair of the delivered products
================================

The four faults below were found after releases 1.1, 2.0 and 3.1 had been
delivered, the first three in simulation of all three products and the fourth
from the RTL and the macro's timing views, which a simulation without delays
cannot show.
They sit in ``rtl/``, which every product shares, so each product was laid out
again from the repaired sources (run 36).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-R1
     - Each macro's leaf clock is closed from the core reset on and opens only
       for an access, while the reset drops ``BIST_EN`` at the macro pins at
       once. After a core reset during the BIST, or a power-up with the BIST
       enable flop high, a macro's first access falls on the edge at which it
       first sees ``BIST_EN`` low, and the reload that the interface asks for
       can be lost.
     - serious
     - The macro clocks run while the core reset is asserted and at the two
       edges after it, ``BIST_EN`` falls one edge after the macro enables,
       and the core root gates stay open to the fourth edge after ``rst_n``
       rises.
     - ``mbist`` run (five core resets after ``mbist_done`` and in the March,
       with ``mbist_en`` dropped or held, each followed by a reload), fault
       ``drr1_macro_clock_closed_in_reset`` (bench)
   * - DR-R2
     - A disabled path's clock opens only in the cycle of a peak strobe or a
       publish, and not for a settings write, so its controller never
       registers the next filter from them. The first job after the enable
       runs on the filter from before the disable.
     - serious
     - The path gate stays open for the two cycles after each strobe and
       publish of its path and for cycles A + 1 to A + 3 of a write to a
       controller setting.
     - ``limits`` run (a strobe after the disable in automatic mode, and
       ``PATH_CTRL`` written 3,000 and 200 cycles after the disable in manual
       mode, each followed by an enable with a sample in its first cycle),
       clock-request bench, fault ``drr2_controller_clock_stops`` (bench)
   * - DR-R3
     - The tracker masks only an output in the cycle of the restart, so an
       output whose job started before a restart is multiplied with the
       cleared y_prev, ``PEAK`` reads 18,177 and automatic mode stays wide.
     - serious
     - A per-path first-output flag, set by the restart and the core reset
       and cleared by the path's next output, which then only replaces
       y_prev.
     - ``limits`` run (a restart between a job's start and its output),
       fault ``drr3_no_first_output_state`` (bench)
   * - DR-R4
     - The core reset cleared the macro enables and the coefficient bank's
       host select at once, so a reset inside the hold window of a write
       could switch the address to the engine's word and land the host's
       half-word there, and one inside an engine read's window left the
       macro's contents undefined.
     - serious
     - Every flop that drives a macro's enable, write, read, address or BIST
       pin takes the core reset at the next clock edge, and ``BIST_EN`` at
       the edge after. The coefficient and history banks and the monitor
       assert that these inputs move only while ``clk`` is high.
     - ``core_reset`` run (core resets three quarters into a cycle during a
       coefficient write, an engine read and the monitor's FFT and power
       passes) with the RTL's assertions, fault
       ``drr4_macro_inputs_cleared_at_once`` (bench); the assertions came
       with the fix, so release 1.0's RTL passes this run
