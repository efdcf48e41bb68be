====
Runs
====

Each row is a run of the flow that decided something, failed runs included.
A record of its own, under the run's number, gives the reports, the diagnosis
and the fix that followed.
You can repeat a run by checking out its commit and running ``make clean``
and then ``make place`` and ``make congestion`` (runs 01 to 19) or
``make signoff`` (from run 20 on).
Where the tree had uncommitted changes the record says which.

Runs 01 to 19, and run 26 of the two-MAC derivative, stop at placement or
global routing.
Their slack is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV,
scan flops, clock gates and the specification's setup uncertainty, by
placement estimates and then by global routes, and they judge neither hold
(the placement of run 19 shows -0.65 ns into the SRAMs' data inputs before any
hold repair) nor DRC.
From run 20 on the runs reach the routed GDS and the whole sign-off: slack and
hold are the sign-off's, with extracted parasitics and propagated clocks, setup
at the slow corner and hold at the fast one, and DRC is the count of the kit's
deck on the GDS.
Overflow is the global route's (``GRT-9038``, last iteration) with the layer
adjustments of Metal2 0.65, Metal3 0.5 and Metal4 to Metal5 0.15, before
detailed routing.
Cells are those of the synthesized netlist and, where counted, of the placed
or routed design, macros included.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 14 14 6 9 6 10 11

   * - run
     - commit
     - stage reached
     - WNS (ns), place / global route
     - TNS (ns), place / global route
     - hold
     - overflow (tracks)
     - DRC
     - core area (mm²)
     - cells, synthesis / placed
   * - 01
     - 71dd049+, d76ad66
     - synthesis
     - -1.17 / - (two MACs), -1.31 / - (one MAC)
     - -247.9, -103.1
     - -
     - -
     - -
     - -
     - 36,093 and 29,846
   * - 02
     - 71dd049+
     - global route
     - -0.21 / 0.00
     - -0.21 / 0.00
     - -
     - 1,745
     - -
     - 2.969
     - 36,093 / 41,665
   * - 03
     - d76ad66
     - global route
     - -0.25 / -0.62
     - -0.85 / -4.38
     - -
     - 2,866
     - -
     - 2.838
     - 29,846 / 35,261
   * - 04
     - d76ad66+
     - global route
     - +0.05 / met
     - 0 / 0
     - -
     - 785
     - -
     - 2.838
     - 29,846
   * - 05
     - 4904266+
     - global route
     - -0.30 / met
     - -0.88 / 0
     - -
     - 737
     - -
     - 2.838
     - 29,846
   * - 06
     - 4904266+
     - global route
     - -0.30 / -0.15
     - -0.43 / -0.31
     - -
     - 267
     - -
     - 2.838
     - 29,846
   * - 07
     - 4904266+
     - global route
     - -0.08 / met
     - -0.20 / 0
     - -
     - 195
     - -
     - 2.838
     - 29,846
   * - 08
     - 4904266+
     - global route
     - -0.69 / -1.00
     - -3.59 / -5.29
     - -
     - 26
     - -
     - 2.838
     - 29,846
   * - 09
     - 4904266+
     - global route
     - -0.22 / -0.14
     - -0.98 / -0.14
     - -
     - 145
     - -
     - 2.838
     - 29,846
   * - 10
     - 4904266+
     - global route
     - -0.32 / -0.16
     - -0.47 / -0.18
     - -
     - 44
     - -
     - 2.838
     - 29,846
   * - 11
     - 4904266+
     - global route
     - +0.75 / met
     - 0 / 0
     - -
     - 59
     - -
     - 2.838
     - 29,846
   * - 12
     - 4904266+
     - global route
     - +1.15 / +1.11
     - 0 / 0
     - -
     - 172
     - -
     - 2.838
     - 29,846
   * - 13
     - c7234bd+
     - global route
     - +0.71 / +0.65
     - 0 / 0
     - -
     - 1,508
     - -
     - 2.838
     - 30,010
   * - 14
     - 4d080be+
     - global route
     - +0.43 / +0.43
     - 0 / 0
     - -
     - 411
     - -
     - 2.838
     - 30,010
   * - 15
     - 4d080be+
     - global route
     - +1.17 / +1.11
     - 0 / 0
     - -
     - 139 (seeds 2, 3: 156, 210)
     - -
     - 2.838
     - 30,010
   * - 16
     - 4d080be+
     - global route
     - -8.56 / -9.88
     - -1,167 / -1,277
     - -
     - 66,439
     - -
     - 2.838
     - 30,010
   * - 18
     - 4d080be+
     - floorplan check
     - +1.17 / +1.11
     - 0 / 0
     - -
     - 139
     - -
     - 2.838
     - 30,010
   * - 19
     - 4d080be+
     - global route, CI
     - +1.13 / +0.73
     - 0 / 0
     - -0.65
     - 77
     - -
     - 2.838
     - 30,010 / 35,081
   * - 20
     - 835ab53 (RTL 4d080be)
     - routed, GDS, whole sign-off
     - +0.86 (sign-off, slow corner, extracted)
     - 0
     - +0.049 (fast corner)
     - 0 (router violations)
     - 0
     - 2.830
     - 29,997 / 37,367
   * - 21
     - 7344899 (clean clone)
     - ``make signoff``: SIGNOFF PASS, own checks pass
     - +0.86 (sign-off, slow corner, extracted)
     - 0
     - +0.049 (fast corner)
     - 132 before detailed routing, 0 after
     - 0
     - 2.830
     - 29,997 / 37,367
   * - 22
     - 7344899+ (layout of run 21)
     - hand-off views and timing-model check
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 23
     - 333b1fd (clean clone)
     - ``make signoff`` and ``--release``: SIGNOFF PASS, release 1.0
     - +0.86 (sign-off, slow corner, extracted)
     - 0
     - +0.049 (fast corner)
     - 132 before detailed routing, 0 after
     - 0
     - 2.830
     - 29,997 / 37,367
   * - 24
     - b7f575d (release 1.0 part of run 25)
     - muted standby on release 1.0: ``u_cg_mon`` open until the restart,
       standby power 285.66% of idle
     - +0.86 (sign-off, slow corner, extracted)
     - 0
     - +0.049 (fast corner)
     - 132 before detailed routing, 0 after
     - 0
     - 2.830
     - 29,997 / 37,367
   * - 25
     - b7f575d (clean clone)
     - ``make signoff`` (``acs`` and ``acs_eco1``) and ``--release``: SIGNOFF
       PASS, engineering change 1, release 1.1
     - +0.86 (sign-off, slow corner, extracted)
     - 0
     - +0.049 (fast corner)
     - 132 before the release's detailed routing, 0 after; the change's
       nets routed with 0 violations
     - 0
     - 2.830
     - 29,882 (patched RTL) / 37,393
   * - 26
     - e128ac3, 141d821
     - global route, two-MAC derivative ``acs_two_macs``; four trials on the
       tracker's split (record)
     - +0.92 / +0.04
     - 0 / 0
     - -
     - 269
     - -
     - 2.961
     - 36,131 / 41,363
   * - 27
     - 89db17b (clean clone)
     - ``make signoff`` of all three levels: SIGNOFF PASS for ``acs``,
       ``acs_eco1`` and ``acs_two_macs``, releases rebuilt byte for byte;
       figures of ``acs_two_macs``
     - +0.757 (sign-off, slow corner, extracted)
     - 0
     - +0.044 (fast corner)
     - 76 before detailed routing, 0 after
     - 0
     - 2.961
     - 36,118 / 43,651
   * - 28
     - 2b3ebbc+
     - global route, two trials of the derivative's tracker held with the
       engine's result registers, neither adopted (record)
     - +0.13 / -0.28 (south band), +0.45 / +0.42 (north band)
     - 0 / -0.44, 0 / 0
     - -
     - 590, 746
     - -
     - 2.961
     - 36,131 / 41,669 and 41,600
   * - 29
     - 2e4ab5f (clean clone)
     - ``make signoff`` of all three levels and the release run of
       ``acs_two_macs``: SIGNOFF PASS for each, release 2.0 on run 27's layout
     - +0.757 (sign-off, slow corner, extracted)
     - 0
     - +0.044 (fast corner)
     - 76 before detailed routing, 0 after
     - 0
     - 2.961
     - 36,118 / 43,651
   * - 30
     - 61ee5ca
     - global route, compact derivative ``acs_compact``: two arrangements,
       the MACs in the south band (chosen) or in the column (record)
     - 0.00 / 0.00 (south), -3.58 / -3.24 (column)
     - 0 / 0, -339.6 / -306.3
     - -
     - 1,828 and 10,041 (congestion map 1,566 and 11,826)
     - -
     - 2.556
     - 36,131 / 42,629 and 42,982
   * - 31
     - before b3f3d90, with ``flow/spares.tcl`` uncommitted
     - placement of release 2.0 with spare clusters: what a cluster holds,
       with the early sign-off, structure and equivalence (record)
     - -
     - -
     - -
     - -
     - -
     - 2.961
     - -
   * - 32
     - 61ee5ca
     - GDS and whole sign-off of ``acs_compact``: SIGNOFF PASS, with its
       timing record, bench, own checks, views and model check
     - +0.044 (sign-off, every mode; functional setup +0.346)
     - 0
     - +0.071 (fast corner)
     - 2,129 before detailed routing, 0 after
     - 0
     - 2.556
     - 36,118 / 44,901
   * - 33
     - 0e242c5 (clean clone)
     - ``make signoff`` of all four levels and the release run of
       ``acs_compact``: SIGNOFF PASS for each, release 3.0 on run 32's layout
     - +0.044 (sign-off, every mode; functional setup +0.346)
     - 0
     - +0.071 (fast corner)
     - 2,129 before detailed routing, 0 after
     - 0
     - 2.556
     - 36,118 / 44,901
   * - 34
     - 9567c7c, layout of 820c533
     - engineering change 2 in metal on release 3.0's layout: six trials of
       the stage, then the whole sign-off of ``acs_compact_eco2``: SIGNOFF
       PASS, with its timing record, own checks, views and model check
     - +0.044 (sign-off, every mode; functional setup +0.232)
     - 0
     - +0.074 (fast corner)
     - 47 over the adjusted capacity on 45 edges of the touched nets'
       incremental route before detailed routing, 0 after
     - 0
     - 2.556
     - 36,157 / 44,901 (113 spares in use)
   * - 35
     - 5196f0a (clean clone)
     - ``make signoff`` of all five levels and the release run of
       ``acs_compact_eco2``: SIGNOFF PASS for each, release 3.1 on run 34's
       layout
     - +0.044 (sign-off, every mode; functional setup +0.232)
     - 0
     - +0.074 (fast corner)
     - 47 over the adjusted capacity on 45 edges of the touched nets'
       incremental route before detailed routing, 0 after
     - 0
     - 2.556
     - 36,157 / 44,901 (113 spares in use)
   * - 36
     - 682452d, 6e5d742+
     - the repaired RTL laid out afresh for ``acs_eco1``, ``acs_two_macs``
       and ``acs_compact_eco2``, and their whole sign-offs: SIGNOFF PASS for
       each after the capacitance margin of the routed-design repair
     - +0.681, +0.370, +0.473 (sign-off, every mode)
     - 0
     - +0.050, +0.057, +0.066 (fast corner)
     - 205, 1,022, 1,879
     - 0
     - 2.830, 2.961, 2.556
     - 29,998 / 37,190, 36,298 / 43,935, 36,352 / 44,921 (no spare in use)

A plus after a commit means that the tree had uncommitted changes: the flow
changes that the run's record describes, and from run 05 on other changes of
the tree as well (the back end's make targets, and for run 13 the RTL that
c7234bd then committed).
"met" is a global-route slack that the report gave only as met, before the
congestion script printed the worst slack.
Run 17 repeated run 15 exactly after run 16 was undone, and decided nothing.

Records
=======

* Run 01: first synthesis, one or two MACs
* Run 02: first placement, with two MACs
* Run 03: first placement with one MAC
* Run 04: narrow rail vias, a taller north band, scan after timing
* Run 05: repair ahead of the timed placement
* Run 06: one buffer per channel for shared nets
* Run 07: feed buffers held in place
* Run 08: chains through the channel mouths
* Run 09: long scan hops buffered at the flop
* Run 10: repeaters of the feed nets returned
* Run 11: routability and setup repair
* Run 12: a corridor beside the stacks
* Run 13: the tracker in the north band
* Run 14: lower density and narrower rail vias
* Run 15: three seeds on the new RTL
* Run 16: a density limit on the engine column
* Run 18: feed points of the grid
* Run 19: clock pins in the middle of the gap, final
* Run 20: first full pass and whole sign-off
* Run 21: closure from a clean checkout
* Run 22: hand-off views and the timing-model check
* Run 23: release 1.0
* Run 24: muted standby on release 1.0
* Run 25: engineering change 1 and release 1.1
* Run 26: first synthesis and placement with two MACs
* Run 27: the derivative's first full pass, with both releases
* Run 28: the tracker held with what it reads
* Run 29: release 2.0 of the derivative, with both releases
* Run 30: two arrangements of the compact floorplan
* Run 31: what a spare cluster holds
* Run 32: the compact's first full pass and sign-off
* Run 33: release 3.0, the compact, with every release
* Run 34: engineering change 2 in metal, trials and sign-off
* Run 35: release 3.1, engineering change 2, with every release
* Run 36: repair of four RTL faults, three fresh layouts

``runs/releases.sha256`` holds the synthesized netlists and final DEFs of
run 36's three layouts, written by ``sha256sum`` from its build; a clean
clone of commit 6e5d742 rebuilt all six files byte for byte.
The checksums of releases 1.0 to 3.1 are in the same file at commit 5f06782.
