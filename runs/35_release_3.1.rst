=================================================================
Run 35: release 3.1, engineering change 2, with every release
=================================================================

Run 35 is ``make signoff`` on a fresh clone of commit 5196f0a, with an empty
``build/`` folder and an empty home folder, on the 15-core machine of the
earlier runs, followed by
``signoff run signoff/acs_compact_eco2.toml --release -j 8`` on the database
that it built.
``make signoff`` ran its four chains side by side, as the Makefile fixes:
release 1.0 and engineering change 1 with their sign-offs (8 threads), views,
model checks and own checks; release 2.0 to GDS, its sign-off (6 threads),
timing record, bench, own checks, views and model check, and release 1.1's
layout over its sustained window; the compact to GDS, its sign-off (6
threads), timing record, bench, own checks, views and model check;
engineering change 2 on the compact's routed database with its pictures, its
sign-off (4 threads), timing record, own checks, views and model check; and
then the byte-for-byte comparison of releases 1.0, 1.1, 2.0 and 3.0.
It took 68 minutes (21:02 to 22:10 UTC) and exited with 0.
The release run took 17 minutes (22:02 to 22:19 UTC) on 8 threads and
printed SIGNOFF PASS with nothing open (32 checks, ``lock`` among them),
with the main bench alone catching 93.3% of all mutants and 85.0% of the
control mutants in its draw.
It started once the change's chain had signed off its layout, while the other
chains' own checks still ran, and read only the change's database.

The clone lay in a folder of its own, apart from the locked limits, when
``make signoff`` started, so ``lock`` was not applicable in the first four
sign-offs (``acs``, ``acs_two_macs``, ``acs_compact`` and
``acs_compact_eco2``); a link to the locked limits beside the clone was made
21 minutes in, so ``lock`` ran and passed in the sign-off of ``acs_eco1`` and
in the release run.

Verdicts
========

::

   SIGNOFF PASS acs: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS acs_two_macs: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS acs_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS acs_compact_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PARTIAL acs_eco1_sustained (not signed off): 2 passed; not run: ...
   SIGNOFF PASS acs_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL acs_eco1 (not signed off): 1 passed; not run: ...
   model check: PASS every port group and clock within the bound at slow, typ, fast   (five times)
   power: PASS on build/own_checks_eco2/netlist/acs_compact.v at the slow corner: idle 3.64% (at most 15%), partial load 24.58% (at most 40%), standby 3.64% (at most 15%) and 100.11% of idle (100 +/- 4%), stall 100.02% of its reference (100 +/- 4%)
   power: MISS standard-cell stall power is 220.23% of its reference, outside 100 +/- 4% at the slow corner   (release 3.0, as it must)
   clock_bench: stall_states: u_cg_mon closed from W-548 at the latest after 4 stalls, D+3 after the drop, bound W+12
   clock_bench: stall_states: u_cg_mon closed from W+1652 at the latest after 4 stalls, D+1970 after the drop, bound W+12   (release 3.0, failing as it must)
   build/synth/acs.v: OK
   build/flow/6_final.def: OK
   build/eco1/synth/acs.v: OK
   build/eco1/flow/6_final.def: OK
   build/two_macs/synth/acs_two_macs.v: OK
   build/two_macs/flow/6_final.def: OK
   build/compact/synth/acs_compact.v: OK
   build/compact/flow/6_final.def: OK
   SIGNOFF PASS acs_compact_eco2: 32 passed; not applicable: rebuilt, levels   (--release)

The eight files of releases 1.0, 1.1, 2.0 and 3.0 equal those of runs 25, 29
and 33 (``make release-rebuild-check``).
The change's synthesized netlist and final DEF equal run 34's byte for byte,
so release 3.1 is the layout of the change's first whole sign-off, and its
``record`` check compared 28 figures with the rows that run 34 wrote.
Its GDS differs from run 34's only in the dates of its library and cell
records: all 6,226,235 records are equal once those dates are masked.
The partial verdicts are the analysis of release 1.1 over the sustained window
and the extraction of release 1.1's parasitics for its views, which run only
those checks.

Every own check of every level passed, the spare checks failing on their bad
inputs as they must, and the change's scan shift, clock gating, power,
clock-request bench, current density and layer checks gave run 34's
figures.
The release run's DRC ran the kit's main deck only (590 rules), as the
sign-off does for a release of more than 10,000 cells; run 34 and this run's
``make signoff`` ran its extra rules as well (862 rules), with no marker.
