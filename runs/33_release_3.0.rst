======================================================
Run 33: release 3.0, the compact, with every release
======================================================

Run 33 is ``make signoff`` on a fresh clone of commit 0e242c5 in
``/work/rel31``, with an empty ``build/`` folder and an empty home folder, on
the 15-core machine of the earlier runs, followed by
``signoff run signoff/acs_compact.toml --release -j 8`` on the database that
it built.
``make signoff`` ran its three chains side by side, as the Makefile fixes:
release 1.0 and engineering change 1 with their sign-offs (8 threads), views,
model checks and own checks; release 2.0 to GDS, its sign-off (6 threads),
timing record, bench, own checks, views and model check, and release 1.1's
layout over its sustained window; the compact to GDS (8 threads in the
router's stages), its sign-off (6 threads), timing record, bench, own checks,
views and model check; and then the byte-for-byte comparison of the three
releases.
It took 102 minutes (14:21 to 16:03 UTC) and exited with 0.
The release run took 21 minutes (15:22 to 15:43 UTC) on 8 threads and
printed SIGNOFF PASS with nothing open, with the main bench alone catching
93.3% of all mutants and 85.0% of the control mutants in its draw.
It started once the compact's chain had signed off its layout, while the
other chains' own checks still ran, and read only the compact's database.

The clone lies beside the locked limits, so ``lock`` ran in every
configuration and passed.

Verdicts
========

::

   SIGNOFF PASS acs: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acs_compact: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acs_two_macs: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PARTIAL acs_eco1_sustained (not signed off): 2 passed; not run: ...
   SIGNOFF PASS acs_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PARTIAL acs_eco1 (not signed off): 1 passed; not run: ...
   model check: PASS every port group and clock within the bound at slow, typ, fast   (four times)
   build/synth/acs.v: OK
   build/flow/6_final.def: OK
   build/eco1/synth/acs.v: OK
   build/eco1/flow/6_final.def: OK
   build/two_macs/synth/acs_two_macs.v: OK
   build/two_macs/flow/6_final.def: OK
   SIGNOFF PASS acs_compact: 31 passed; not applicable: frozen, rebuilt, levels   (--release)

The six files of releases 1.0, 1.1 and 2.0 equal those of runs 25 and 29
(``make release-rebuild-check``).
The compact's synthesized netlist and final DEF equal run 32's byte for byte,
so release 3.0 is the layout of the compact's first full pass, and its
``record`` check compared 26 figures with the rows that run 32 wrote.
The partial verdicts are the analysis of release 1.1 over the sustained window
and the extraction of release 1.1's parasitics for its views, which run only
those checks.

Two attempts before
===================

Two clean clones before this one did not finish cleanly, and each led to a
fix of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - what happened
     - fix
   * - 5735a74
     - ``acs``, ``acs_two_macs`` signed off; the compact's sign-off failed
       its ``faults`` check, since 6 of its 10 faults did not build: under
       the parallel make of ``make signoff``, ``make compact-sources`` looked
       for the files of ``build/two_macs/rtl`` while the derivative's copy
       was being made again (``No rule to make target
       'build/two_macs/rtl/acs_bw_ctrl.sv'``). The run was stopped once the
       fault was understood.
     - f61bb09: the copied files wait for the copy. Three of six tries of
       ``touch rtl/acs_host_if.sv; make -j3 compact-sources`` showed the
       error before, none of six after, and a change in the copy still
       reaches the compact.
   * - f61bb09
     - SIGNOFF PASS for ``acs``, ``acs_eco1``, ``acs_two_macs`` and
       ``acs_compact``, every own check, bench and model check passed, and
       then ``make release-rebuild-check`` stopped on an empty prerequisite
       (``No rule to make target '/6_final.odb'``), because the rule named
       the two-MAC folders before the Makefile defined them; exit 2 after
       93 minutes.
     - 0e242c5: the rule stands after those definitions. On that run's
       database the fixed rule gave OK for all six files, and the compact's
       netlist and DEF equalled run 32's.

On f61bb09's database, ``signoff run signoff/acs_compact.toml --release -j 4``
printed SIGNOFF PASS with nothing open (36 minutes, 14:21 to 14:57 UTC, while
this run's ``make signoff`` ran beside it), with the main bench alone catching
93.3% of all mutants and 85.0% of the control mutants in its draw.
That database's compact is byte for byte this run's.
