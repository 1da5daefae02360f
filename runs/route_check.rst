Route check in both modes
=========================

route-check-1 is the route check of commit 1e15e65 on the three routed layouts, rebuilt in
clean clones of 07d45bf at 8 threads (``make route``, ``make eco1``, ``make kse125-eco``) with
their DEFs equal to full-9's: 1.1 4c845126..., ECO 1 041fa83f..., the grade 615aceab.... The
clones were then moved to 1e15e65, and ``make route``, ``make eco1-route``, ``make kse125-route``
and ``make kse125-route-faults`` ran there with no layout stage redone (4 threads). Each check
session took about 14 s.

Worst slack by configuration, mode and corner (ns), from the check's own lines; each rule passed,
with 0 unrouted nets and 0 router violations in every session:

.. list-table::
   :header-rows: 1

   * - configuration
     - overflow (row)
     - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - kse (1.1)
     - 0 (none)
     - func
     - +0.752
     - +3.063
     - +0.380
     - +0.092
   * -
     -
     - shift
     - +6.318
     - +7.775
     - +0.380
     - +0.092
   * - kse_eco1 (1.2)
     - 0 (none)
     - func
     - +0.754
     - +3.063
     - +0.380
     - +0.092
   * -
     -
     - shift
     - +6.313
     - +7.774
     - +0.380
     - +0.092
   * - kse125 (1.3)
     - 1 (1)
     - func
     - +0.478
     - +2.266
     - +0.322
     - +0.110
   * -
     -
     - shift
     - +6.219
     - +7.171
     - +0.322
     - +0.110

No layout fails, so signoff/pending gains no row. Sign-off's figures of the same DEFs (full-8,
full-9), in the order kse, kse_eco1, kse125: setup at the slow corner +0.753, +0.755 and
+0.490 ns func and +6.319, +6.315 and +6.217 ns shift; hold at the fast corner +0.092, +0.092
and +0.106 ns in both modes.

The bad inputs (``make kse125-route-faults`` on the grade), each failing its own rule and no
other::

   FAIL  overflow   2 gcell edges over capacity before detailed routing, 1 listed for kse125 in signoff/pending
   FAIL  overflow   1 gcell edges over capacity before detailed routing, none listed for kse in signoff/pending
   FAIL  overflow   row for 'the', which is no sign-off configuration in tests/cases/route_check/pending_old_row
   FAIL  setup/shift/slow_1p08V_125C    worst -0.511 ns, total -9.234 ns
   ROUTE FAULTS PASS
