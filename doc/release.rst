Release notes
=============

Release 1.0.1
-------------

Release 1.0.1 is the layout of 1.0 with corrected hand-off parasitics and the records that
complete the release. The RTL, constraints, flow and layout are those of 1.0 (the same final
DEF), and every file that the sign-off command read in release-1 is unchanged but the GDS's
date stamp.

- release-1, ``signoff run signoff/kse.toml --release`` on a clean checkout of the tag v1.0,
  ended ``SIGNOFF PASS kse: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
  the same figures as full-5 (runs/signoff_full.rst). The record check passed against
  runs/signoff.csv.
- The hand-off SPEF is now extracted in OpenROAD, as sign-off does. The router's own extractor
  read 2.3% more wire capacitance, which put the slow view's minimum period for ``clk`` at
  9.170 ns. It is now 8.849 ns, and the hand-off files time at +0.084 ns of setup in OpenSTA,
  as at sign-off (runs/handoff_extraction.rst).
- The five mutant survivors have proofs in ``make mutant-proofs``, each with a failing control
  (runs/mutant_proofs.rst). That of 14 holds only within the accumulator bound of the
  specification, which nothing checks.
- Every part of the kit's full DRC deck with the extra rules has finished with no marker on the
  block's own shapes, the maximal rule set included (4 h 39 min). The offgrid table marks 9,216
  Metal1 pin edges inside the kit's SRAM cells, which sign-off takes as black boxes
  (runs/decks_extra.rst). Density was left out, since fill is the chip's.
- CI builds the GDS and the hand-off views and runs the mutant proofs (ci-5).

What stays open at 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The proof of mutant 14 rests on the specification's accumulator bound, which nothing checks.
  That of 29 takes from the top's wiring that ``chain_empty_next`` runs only between the
  scheduler and the output.
- The setup margin at the slow corner is small (+0.084 ns). The flow's closing stages time with
  the router's extraction at nominal capacitance and read +0.291 ns, so its repairs do not see
  the path as sign-off does.
- The rtl check proves 32,763 of 33,432 compare points and rests the other 669 (lane product
  bits) on 20,000 random cycles. The equivalence checker proves the whole netlist from reset.
- Synthesis counts 111,516 cells against the planned 110,000 (1.4% over). The locked limits
  state 220,000 cells, twice the plan, so sign-off's size bar is 330,000 where the plan's would
  be 165,000.

Release 1.0
-----------

Release 1.0 hands the KSE block to chip integration as layout-7: RTL b310369 at 8 lanes, the
floorplan of 2882.4 x 2075.2 um (5.982 mm2) and the hand-off views that ``make handoff`` builds
from it (doc/integration.rst). The release run full-5 is ``make signoff`` from a clean checkout
of commit 77d23ad, at 8 threads.

Verdict
~~~~~~~

``SIGNOFF PASS kse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The
make call's first step had stopped on a folder that an earlier, stopped run left behind, and the
sign-off command was run again by hand in the same checkout with the same command line. The
project's own checks in that make call all passed: route, floorplan and scan rules, clocks at
both corners, equivalence, scan flush, the four-state reset check, the sky130 reference trace in
all 12 bench runs and the rsqrt check. ``make handoff`` built the views from the same checkout.

Figures of full-5
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, functional
     - +0.084 ns
   * - hold slack, fast corner
     - +0.078 ns (shift), +0.086 ns (functional)
   * - line cycles (workload)
     - 12,288, one missing line every 8 x 32 x 48 cycles
   * - synthesized cells
     - 111,516 (10,251 registers)
   * - die
     - 2882.4 x 2075.2 um, 5.982 mm2, 62.3% utilization
   * - power at the workload
     - 94.2 mW
   * - static IR drop
     - 0.070% on VDD, 0.067% on VSS
   * - clock skew
     - 0.253 ns
   * - DRC, LVS
     - 0 markers (without the kit's extra rules), clean
   * - coverage
     - 99.4% of lines, 97.8% of branches
   * - mutants
     - 26 of 30, and 19 of 20 in control logic

What stayed open at 1.0
~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off command's ``--release`` run has not been made; it is the next step.
- Four mutants of the 30 drawn survive (26 caught, the bar); runs/mutants.rst argues each, and
  three of those arguments are not proofs.
- The hand-off extraction reads 2.3% more wire capacitance than sign-off's, so the timing views
  are pessimistic by about 0.33 ns on the worst path (doc/integration.rst, Open points).
- The kit's strict antenna deck found no marker on layout-7, but its full deck with the extra
  rules has not finished a run (one table was stopped by mistake, and others were still running
  at the release), so the extra rules are unchecked (runs/decks_extra.rst). Sign-off's own drc
  runs without them.
- The setup margin at the slow corner is small (+0.084 ns), and the flow's own extraction reads
  it as +0.291 ns, so the closing repairs do not see the path as sign-off does.
- Synthesis counts 111,516 cells against the planned 110,000 (1.4% over); the locked limits
  state 220,000 cells, twice the plan, so sign-off's size bar is 330,000 where the plan's would
  be 165,000.
