Size bar at the planned 110,000 cells
=====================================

The limits of kse, kse_eco1 and kse125 now plan 110,000 cells, the requirements' estimate, so
sign-off lets the synthesized netlist hold at most 165,000 cells, buffers and ties aside. Until
commit 10287d8 they planned 220,000, and the bar was 330,000.

limits-1 is ``signoff run signoff/NAME.toml --only lock,logic`` on commit 10287d8 for each of the
three configurations, side by side at 4 threads each, each with its own ``--out``. Nothing was
rebuilt: the runs read the netlists and layouts that route-check-1 used, built at 8 threads in
clean clones of 07d45bf, whose DEFs equal full-9's (1.1 4c845126..., ECO 1 041fa83f..., the grade
615aceab...). Every check that ran passed, and each run ended ``SIGNOFF PARTIAL`` because the
other groups were left out.

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - cells against the bar (buffers and ties aside)
     - bar
     - lock
     - logic group
   * - kse (1.1)
     - 111,506
     - 104,518
     - 165,000
     - PASS, 3 of 3
     - size, structure, equiv, crossings, rtl PASS; frozen N/A (nothing frozen)
   * - kse_eco1 (1.2)
     - 111,661
     - 104,488
     - 165,000
     - PASS, 3 of 3
     - size, structure, equiv, crossings, frozen, rtl PASS
   * - kse125 (1.3)
     - 108,842
     - 103,857
     - 165,000
     - PASS, 3 of 3
     - size, structure, equiv, crossings, rtl PASS; frozen N/A (nothing frozen)

The size check's own lines::

   kse       cells  1.0452e+05 cells (at most 1.65e+05), buffers and ties aside; 110000 planned
   kse_eco1  cells  1.0449e+05 cells (at most 1.65e+05), buffers and ties aside; 110000 planned
   kse125    cells  1.0386e+05 cells (at most 1.65e+05), buffers and ties aside; 110000 planned

The lock check compared the project's copies with the specification's lock (0 of 7 locked files
missing or changed) and found each configuration including its locked limits.

The rtl check took 1,098 s, 1,249 s and 1,129 s. Its proof is not complete on any of the three:
669 of 33,432 compare points (1.1), 669 of 33,450 (ECO 1) and 673 of 33,450 (the grade) rest on
20,000 random cycles. In each, 496 are lane product bits and the rest are registers of the
solver's multipliers, adders and reciprocal square root and of the calibration adders (the
check's points.txt). The grade's 673 had not been recorded before.
