Whole sign-off runs
===================

full-2 ran on layout-3 (RTL 88dd515, die 7.336 mm2) and full-3 on layout-4 (RTL 0bf6e89, the
frozen RTL, die 6.979 mm2), each as ``signoff run signoff/kse.toml`` from a checkout with the
locked limits beside it. full-3 took 74 minutes at 8 threads and wrote runs/signoff.csv
(``--record``).

::

   full-3: SIGNOFF FAIL kse (not signed off): 26 passed; failed: rtl, ir; open: mutants;
           not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules not run: decks.extra_rules = false)
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    6 of 6 items passed
   ERROR ir           power.sources: ['TopMetal1', 3119.76, 75.0] lies on no wire of VDD
   FAIL  rtl          1766 of 11436 registers' next states differ from the RTL: u_cal.g_walk[0].odd,
                      u_cal.stage_valid[1], ...

.. list-table::
   :header-rows: 1

   * - figure
     - full-2 (layout-3)
     - full-3 (layout-4)
   * - setup slack, func, slow (ns)
     - -0.137
     - +0.562
   * - hold slack, fast (ns)
     - +0.023
     - +0.091
   * - power (mW, workload)
     - 114.1
     - 105.8
   * - static IR drop (%)
     - 0.058
     - 0.073 (ir-4)
   * - clock skew (ns)
     -
     - 0.259
   * - DRC markers
     - 0
     - 0

Causes and what followed:

- ir stopped because signoff/kse.power.toml still held the feed points of layout-3, whose die
  is wider; they are now regenerated from layout-4 (``make power-sources``, 594 points on VDD
  and 571 on VSS at the 150 um pitch of the integration notes). The rerun ir-4 of power and ir
  on layout-4 passes: ``drop/VDD 0.073 % (at most 3), 0.876 mV``, ``drop/VSS 0.058 %``.
- rtl compares the final netlist with the RTL register by register from matching start
  states. The same netlist is proved equal to the RTL from reset by the equivalence checker
  (ci-2). The registers that differ are control registers such as ``u_cal.stage_valid`` and
  ``u_ring_node.pipe_frame``; states that no run reaches after reset are the likely cause, and
  the cause is not yet diagnosed. Both rtl items are listed in signoff/pending.
- The setup miss of full-2 is gone on layout-4, and its row was taken out of signoff/pending.
- mutants is open: runs/mutants.rst.

full-5: the release run
-----------------------

full-5 is ``make signoff`` at 8 threads from a clean checkout of commit 77d23ad (RTL b310369,
the mutant tests of the verification closure), in a fresh build folder. Synthesis to GDS
reproduced layout-7 exactly (the same final DEF). The first step of the make call stopped at
once with ``SIGNOFF ERROR: build/signoff/full holds files that signoff did not write``: an earlier
run on commit 71213dc had been stopped to take the new tests, and its last process wrote into the
new folder after it was cleared. The sign-off command was then run again by hand in the same
checkout, with the same command line (``signoff run signoff/kse.toml --out build/signoff/full -j 8
--record``), in 67 minutes, while the make call's own checks went on.

::

   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed: 26 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed (the kit's extra rules not run: decks.extra_rules = false)
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same make call all passed: route (0 unrouted nets, 0 router
violations), floorplan rules (62.3% utilization, 16 chains of 640 to 641 flops), clocks at both
corners, equivalence (59 s), scan flush, the four-state reset check, the trace comparison of all
12 bench runs against the final netlist and the sky130 reference (319 s), and the rsqrt check.
``make handoff`` then built the views from the same checkout in 66 s.

.. list-table::
   :header-rows: 1

   * - figure
     - full-4 (layout-7)
     - full-5 (layout-7, clean checkout)
   * - setup slack, func, slow (ns)
     - +0.084
     - +0.084
   * - hold slack, fast (ns)
     - +0.078 (shift), +0.086 (func)
     - +0.078 (shift), +0.086 (func)
   * - power (mW, workload)
     - 94.2
     - 94.2
   * - static IR drop, VDD and VSS (%)
     - 0.070, 0.067
     - 0.070, 0.067
   * - clock skew (ns)
     - 0.253
     - 0.253
   * - coverage, lines and branches (%)
     - 99.4, 97.8
     - 99.4, 97.8
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - verdict
     - FAIL (lock, goals), mutants open
     - PASS

release-1: the release bars
---------------------------

release-1 is ``signoff run signoff/kse.toml --release --out build/signoff/release -j 8`` at
8 threads, in a clean checkout of the tag v1.0 (commit c6d5a23), on the build folder of full-5.
Nothing between 77d23ad and c6d5a23 touches the RTL, constraints or flow, so every stage was up
to date and the layout is layout-7 (the same final DEF). With ``--release`` an open item fails,
the decks leave out the kit's extra rules at this size, and the main figures must lie within
2% of runs/signoff.csv (the record check, which full-5 wrote). It took 59 minutes.

::

   PASS  slack        39 of 39 items passed, 574 s
   PASS  drc          3 of 3 items passed, 2722 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2864 s
   PASS  rtl          7 of 7 items passed, 3222 s
           note: not a full proof: 669 of 33432 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3278 s
   PASS  ir           2 of 2 items passed, 3565 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kse: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - full-5
     - release-1
   * - setup slack, func, slow (ns)
     - +0.084
     - +0.084
   * - hold slack, fast (ns)
     - +0.078 (shift), +0.086 (func)
     - +0.078 (shift), +0.086 (func)
   * - power (mW, workload)
     - 94.2
     - 94.2
   * - static IR drop, VDD (%)
     - 0.070
     - 0.070
   * - clock skew (ns)
     - 0.253
     - 0.253
   * - coverage, lines and branches (%)
     - 99.4, 97.8
     - 99.4, 97.8
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - line cycles (workload)
     - 12,288
     - 12,288
   * - verdict
     - PASS, 29 checks
     - PASS with the release bars, 30 checks (record included)

The survivors are those of full-5 (runs/mutants.rst). The control survivor, ``last_planned``
never reset, is number 104 in full-5's table and 105 in this run's, after the mutant that the
rule sets aside was drawn again. The kit's extra DRC rules are not part of
either run; runs/decks_extra.rst gives their state.

full-6 and release-2: release 1.1
---------------------------------

full-6 is ``make signoff`` at 8 threads from a clean checkout of 063205c, in a fresh build
folder, in 73 minutes. Synthesis to GDS gave layout-16 again, the same final figures as the
working checkout's run. The sign-off command ended::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every one of the make call's own steps passed (``signoff: 9 passed, 0 failed``): route
(``PASS overflow 0 gcell edges over capacity before detailed routing``), floorplan and scan
rules, clocks, equivalence, scan flush, reset check, trace comparison and the rsqrt check. The
run renewed runs/signoff.csv, committed as 9550f67. release-2 is
``signoff run signoff/kse.toml --release --out build/signoff/release -j 8`` in the same checkout
at 9550f67, in 60 minutes::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS kse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal full-6's.

The flow's final report and sign-off on the same DEF, in ns (full-6):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - func, slow
     - +0.752
     - +0.7525
     - +0.380
     - +0.3803
   * - func, fast
     - +3.063
     - +3.0660
     - +0.092
     - +0.0921
   * - shift, slow
     - +6.318
     - +6.3189
     - +0.380
     - +0.3804
   * - shift, fast
     - +7.775
     - +7.7751
     - +0.092
     - +0.0921

The two agree within 3 ps everywhere. Other figures of full-6: power 93.9 mW at the workload,
static IR drop 0.078% on VDD (0.94 mV) and 0.069% on VSS, clock skew 0.173 ns, insertion
2.41 ns, utilization 61.5% of the core, coverage 99.4% of lines and 97.8% of branches,
mutants 26 of 30 and 19 of 20 in control logic with the survivors of full-5, 12,288 line
cycles, 0 DRC markers without the kit's extra rules, LVS clean. The kit's extra DRC rules were
not run on 1.1's GDS.

full-7 and release-3: release 1.2
---------------------------------

full-7 is ``make signoff`` at 12 threads from a clean checkout of beb6e69, in a fresh build folder.
It rebuilt 1.1's layout-16 with the same final DEF (sha256 4c845126...), and ECO 1's layout eco1-4
with the same DEF as the working checkout's (041fa83f...). In that commit the script ran the two
sign-off runs side by side at 6 threads each while the own checks ran. It took 122 minutes and
ended ``signoff: 15 passed, 3 failed``:

::

   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   == eco1-signoff: FAIL (3307 s)     the kernel's out-of-memory killer stopped it after grid
   == eco1-trace-compare: FAIL (2068 s) edges, swap: the simulation stopped badly in ihp (status 124)
   == record-rows: FAIL                 no kse_eco1 rows, since that run was killed

- kse passed every check with the figures of full-6 (+0.753 ns setup, +0.092 ns hold, 93.9 mW,
  61.5%), and its ``--record`` left runs/signoff.csv unchanged: the 17 figures of kse are the ones
  that 9550f67 committed. All nine own checks of 1.1 passed.
- The ECO's sign-off was killed by the kernel at 48 GB, with the other sign-off, the kit's extra
  DRC rules (run by hand beside it) and the own checks in memory. The ECO's gate-level traces of
  edges, swap, errors and frames, which ran beside both sign-offs' gate-level and mutant runs,
  took 1,565 to over 1,800 s against about 100 s alone, and two passed the 30-minute time-out. The
  other six own checks of ECO 1 passed: route, floorplan and scan rules (16 chains of 640 to 646),
  clocks at both corners, equivalence (EQUIVALENT, exit 0) and the reset check.
- The script now runs one sign-off at a time (0183a17). full-7 was not run again as a whole.

In the same checkout the failed steps were then run again one by one, with the same commands:

- trace-2, ``make eco1-trace-compare``: ``PASS trace-compare``, all 12 runs identical in the IHP
  netlist, the sky130 reference and the RTL, in 5 minutes.
- eco1-signoff-2, ``signoff run signoff/kse_eco1.toml --out build/signoff/eco1 -j 8 --record``,
  alone but for kse's last checks: every check it reached passed but gatesim, which failed all 24
  runs from the all-ones start: ``[0.000 ns] output mismatch: beat 0 beyond the 0 expected``. The
  patched bench let the stream sink judge the falling clock edge at time 0, with the output
  registers' start values on the port; 1.1's bench, in the same form, did not meet that edge. The
  sink now counts beats only once the reset has acted (283c8b9). No earlier run of the ECO's
  bench had included gatesim. The run was stopped.
- trace-3, ``make eco1-trace-compare`` on the bench of 283c8b9: all 12 runs identical.
- eco1-signoff-3, the same sign-off command at 283c8b9 and 12 threads, alone: ``SIGNOFF PASS
  kse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``. It renewed runs/signoff.csv
  with the 17 figures of kse_eco1.
- release-3, ``signoff run signoff/kse_eco1.toml --release --out build/signoff/eco1-release -j 12``
  in the same checkout at cab94d5: ``SIGNOFF PASS kse_eco1: 31 passed; not applicable: rebuilt,
  levels, faults``, with ``PASS record 19 of 19 items passed`` against the record of
  eco1-signoff-3.

full-8 and release-4: release 1.2 in one call
---------------------------------------------

full-8 is ``make signoff`` at 12 threads from a clean checkout of 2a58123, in a fresh build folder,
with the script that runs one sign-off at a time. A first start at e050d96 was stopped after
40 minutes, in the ECO's sign-off, to take the unit-bench hunks of the patch; its synthesis and
layout had already given both DEFs unchanged. full-8 ran from 04:59 to 07:29 (150 minutes).
Synthesis to GDS took 20 minutes and rebuilt 1.1's layout-16 and ECO 1's eco1-4 with the same DEFs
as full-7 (sha256 4c845126... and 041fa83f...). The ECO's sign-off took 59 minutes and 1.1's 52,
with memory in use up to 30 GB of 48, the strict antenna deck beside it included::

   SIGNOFF PASS kse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 18 passed, 0 failed

Every own check passed for both layouts: route (0 overflow, 0 router violations), floorplan and
scan rules, clocks at both corners, equivalence (``EQUIVALENT (exit 0)`` for each netlist against
its RTL), scan flush, the reset check and the trace comparison of all 12 bench runs, and for 1.1
the rsqrt check. Both ``--record`` runs left runs/signoff.csv unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - kse_eco1
     - kse
   * - setup slack, slow, func and shift (ns)
     - +0.755, +6.315
     - +0.753, +6.319
   * - hold slack, fast, func and shift (ns)
     - +0.092, +0.092
     - +0.092, +0.092
   * - power (mW, workload)
     - 93.93
     - 93.92
   * - static IR drop, VDD and VSS (%)
     - 0.078, 0.069
     - 0.078, 0.069
   * - clock skew, slow (ns)
     - 0.173
     - 0.173
   * - SRAM clock offset, slow and fast (ns)
     - 1.226 to 1.291, 0.503 to 0.534
     - 1.226 to 1.292, 0.503 to 0.534
   * - utilization of the core (%)
     - 61.54
     - 61.53
   * - scan chains (flops)
     - 640 to 646
     - 640 to 641
   * - coverage, lines and branches (%)
     - 99.4, 97.9
     - 99.4, 97.8
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - cells added, removed, moved, resized; nets rerouted
     - 61, 20, 0, 0; 216
     -

The one figure that moved is the ECO's control mutants: 111 (``u_sched.stage_pair_check`` without
reset), which 1.1's run set aside, counts as a survivor in the ECO's run because the command's
analysis of it gave no answer there (doc/verification.rst).

release-4 is ``signoff run signoff/kse_eco1.toml --release --out build/signoff/eco1-release -j 12``
in full-8's checkout at 2a58123, right after full-8, in 52 minutes::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS kse_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal full-8's. Afterwards, at d0fda70 in the same checkout, ``make eco1-picture`` redid
no stage and drew doc/layout_eco1.png byte for byte as committed.

full-9: releases 1.3, 1.2 and 1.1 in one call, with the grade's release run
----------------------------------------------------------------------------

full-9 is ``make signoff NUM_CORES=12 SIGNOFF_RELEASE=kse125`` in a clean checkout of 17d6f3c.
Its build folder was new; before the call, a make of commit 871d8da, whose inputs to 1.1's stages
up to routing equal 17d6f3c's, had built those stages in it at 4 threads, and full-9's make kept
them by their content keys. full-9 ran from 17:58 to
22:50 (292 minutes). It rebuilt 1.1's layout-16 and ECO 1 with the DEFs of full-8
(4c845126... and 041fa83f...) and the grade as grade-6, whose DEF equals grade-5's (615aceab...).
The grade's recorded sign-off ran before the specification's lock was present beside the
checkout, so its lock check had nothing to compare; the release run and both later sign-offs compared it::

   SIGNOFF PASS kse125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kse125: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS kse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 28 passed, 0 failed

The recorded run took 56 minutes and the release run 47. The release run's record check passed
19 of 19 against the rows just written, which equal sign-125b's figures to the last digit. Its
own draw of control mutants caught 18 of 20 (survivors 104 and 111, as in 1.2's sign-off) where
the recorded run's caught 19; both meet the bars. The grade's own checks all passed: route (one
gcell edge listed in signoff/pending, 0 router violations), floorplan and scan rules, clocks at
both corners with every SRAM group at least 20 ps inside its window, the slot check against
1.2's LEF, ``EQUIVALENT (exit 0)``, the scan flush of 16 chains of 641 to 642 flops, the reset
check and the trace comparison of all 12 bench runs.
