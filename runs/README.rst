Runs
====

One row per run that reached a stage worth recording. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.27 ns setup uncertainty, from placement parasitics and ideal
clocks until the tree is built. From the tree on, hold is the worse of the slow and the fast corner
(1.32 V, -40 C), and after detailed routing all slacks come from extracted wires. Overflow is that
of global routing. Area is the die unless the stage is synthesis, where it is the cells and macros
as synthesized. The RTL column gives the last commit under ``rtl/`` when the run
started.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - 96908aa
     - IHP synthesis, flat
     - estimate met
     -
     -
     -
     -
     - 164,411 cells, 4.036 mm2
     - synth_first.rst
   * - place-1
     - 215f6c3
     - placement, no timing repair
     - -8.238
     - -4401.3
     -
     -
     -
     - 7.881 mm2
     - place_first.rst
   * - place-2
     - bd256f9
     - placement, no timing repair
     - -16.459
     - -6941.7
     -
     -
     -
     - 8.086 mm2
     - place_first.rst
   * - place-2r
     - bd256f9
     - place-2 with setup repair (trial)
     - -1.682
     - -417.1
     -
     -
     -
     - 8.086 mm2
     - place_first.rst
   * - sky130-1
     - bd256f9
     - sky130 reference synthesis
     - estimate -3.95
     -
     -
     -
     -
     - 126,035 cells, 8.574 mm2
     - synth_first.rst
   * - place-3
     - 9f37e91
     - placement with setup repair
     - -0.028
     - -0.028
     - +0.386
     -
     -
     - 7.900 mm2
     - place_first.rst
   * - place-4
     - 46d0db9
     - placement with setup repair
     - -0.439
     - -2.711
     -
     -
     -
     - 7.900 mm2
     - place_first.rst
   * - cts-t1
     - 6d00f49
     - clock tree on lane regions (trial)
     - -1.84
     -
     - -2.20
     -
     -
     - 7.934 mm2
     - layout_first.rst
   * - route-t1
     - 6d00f49
     - global route, lanes placed in regions (trial)
     - +0.308
     - 0
     - +0.100
     - 12% of the die
     -
     - 7.934 mm2
     - layout_first.rst
   * - route-t2
     - 6d00f49
     - detailed route, no lane regions, old grid (stopped)
     - +0.645
     - 0
     - +0.100
     - 5% of the die
     - 1,295,599 (first pass)
     - 7.934 mm2
     - layout_first.rst
   * - layout-1
     - 88dd515
     - detailed route, timed without wires
     - +1.502
     - 0
     - -0.036
     - 3 tracks
     - 0
     - 7.336 mm2
     - layout_first.rst
   * - layout-2
     - 88dd515
     - closing repairs, sign-off run full-1
     - -0.265
     - -2.765
     - -1.188 (shift)
     - 113 tracks
     - 0
     - 7.336 mm2
     - layout_first.rst
   * - layout-3
     - 88dd515
     - closing repairs, sign-off run full-2
     - -0.137 (sign-off), +0.033 (flow)
     - 0
     - +0.102
     - 81 tracks
     - 0
     - 7.336 mm2
     - layout_first.rst
   * - ci-1
     - 0bf6e89
     - closing repairs (CI run from a clean checkout)
     - +0.553
     - 0
     - +0.071
     -
     - 1
     - 6.979 mm2
     - layout_4.rst
   * - layout-4
     - 0bf6e89
     - closing repairs
     - +0.554
     - 0
     - +0.081
     -
     - 0
     - 6.979 mm2
     - layout_4.rst
   * - full-3
     - 0bf6e89
     - whole sign-off run on layout-4
     - +0.562
     - 0
     - +0.091
     -
     - 0
     - 6.979 mm2
     - signoff_full.rst
   * - synth-2
     - b310369
     - IHP synthesis at 8 lanes, flat
     - estimate -1.63
     -
     -
     -
     -
     - 111,516 cells, 3.264 mm2
     - freeze.rst
   * - rtlprobe-1 to -3
     - 5e4fc61 to b310369
     - sign-off's rtl check alone on the placed DEF
     -
     -
     -
     -
     -
     - 5.982 mm2
     - rtl_check.rst
   * - layout-5
     - 5e4fc61
     - closing repairs, 8 lanes, new floorplan
     - +0.508
     - 0
     - +0.089
     - cleared
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - layout-7
     - b310369
     - closing repairs
     - +0.291
     - 0
     - +0.070
     - 253 tracks, cleared
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - full-4
     - b310369
     - whole make signoff on layout-7 (working checkout)
     - +0.084
     - 0
     - +0.078
     -
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - full-5
     - b310369
     - make signoff from a clean checkout of 77d23ad (release run)
     - +0.084
     - 0
     - +0.078
     -
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - release-1
     - b310369
     - signoff run --release (8 threads) on a clean checkout of v1.0 (c6d5a23): SIGNOFF PASS, 30 checks with the release bars
     - +0.084
     - 0
     - +0.078
     -
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - ci-3
     - b310369
     - the CI driver (scripts/ci.sh, 8 threads) on a clean checkout of c6d5a23: 18 passed, 0 failed in about 27 minutes
     - +0.291 (flow)
     - 0
     - +0.070
     -
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - rcx-1
     - b310369
     - one nominal extraction of the full-5 layout by each extractor: the router's 1077.891 pF, OpenROAD's 1053.714 pF, equal to sign-off's
     -
     -
     -
     -
     -
     - 5.982 mm2
     - handoff_extraction.rst
   * - handoff-2
     - b310369
     - make handoff (4 threads) with the parasitics extracted in OpenROAD: slow view's clk minimum period 8.849 ns; OpenSTA on the hand-off files +0.084 setup, +0.276 hold at slow
     - +0.084
     -
     - +0.276 (slow)
     -
     -
     - 5.982 mm2
     - handoff_extraction.rst
   * - handoff-3
     - b310369
     - make handoff (4 threads) with standalone SDCs per mode and corner: worst setup and hold of all four in plain OpenSTA within 1 fs of release-1; a delay raised by 0.1 ns fails the check
     - +0.084
     -
     - +0.078 (fast)
     -
     -
     - 5.982 mm2
     - handoff_sdc.rst
   * - ci-4
     - b310369
     - the CI driver (8 threads) on a clean checkout of c680e11, with the hand-off views: 19 passed, 0 failed; make mutant-proofs in the same checkout at eeed0e1 passed (15 of 15)
     - +0.291 (flow)
     - 0
     - +0.070
     -
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - ci-5
     - b310369
     - .ci/run as CI calls it, with an empty HOME, on a clean checkout of eeed0e1: 20 passed, 0 failed in 25 minutes
     - +0.291 (flow)
     - 0
     - +0.070
     -
     - 0
     - 5.982 mm2
     - layout_7.rst
   * - layout-8
     - b310369
     - closing repairs on sign-off's extraction at both corners with margins; soft blockages over the store column's gaps
     - +0.879
     - 0
     - +0.118
     - 84 edges
     - 0
     - 5.982 mm2
     - layout_8.rst
   * - l8
     - b310369
     - signoff run --only slack,electrical,clocks on layout-8: 3 passed
     - +0.880
     - 0
     - +0.119
     -
     -
     - 5.982 mm2
     - layout_8.rst
   * - layout-9
     - b310369
     - pin channels capped at 35% density: global routing stopped
     -
     -
     -
     - stopped
     -
     - 5.982 mm2
     - layout_8.rst
   * - layout-10
     - b310369
     - fences for the store's read-data registers, to global route
     -
     -
     -
     - over 4,700 edges
     -
     - 5.982 mm2
     - layout_8.rst
   * - R1 to R7
     - b310369
     - floorplan trials to global route, 4 threads: east strip, halos, routability, density 0.64
     -
     -
     -
     - 25, stopped, 1,221, 13, 8, 3, 0
     -
     - 5.982 mm2
     - layout_8.rst
   * - layout-12
     - b310369
     - R7's floorplan at 8 threads, repair on global routes at 0.3 ns margin
     - +0.913
     - 0
     - +0.074
     - 0
     - 0
     - 5.982 mm2, 63.3% utilization
     - layout_8.rst
   * - layout-13 to -15
     - b310369
     - repair on global routes for misses only, then a second global route; stopped after global route
     -
     -
     -
     - 1, 3, 3
     -
     - 5.982 mm2
     - layout_8.rst
   * - layout-16
     - b310369
     - no repair on global routes, every round of the router run, new SRAM clock trim
     - +0.752
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2, 62.3% utilization
     - layout_8.rst
   * - l16
     - b310369
     - signoff run --only slack,electrical,clocks,power,goals on layout-16: 4 passed, goals not judged (figures of other checks missing); 93.9 mW
     - +0.753
     - 0
     - +0.092
     -
     -
     - 5.982 mm2
     - layout_8.rst
   * - full-6
     - b310369
     - make signoff at 8 threads from a clean checkout of 063205c (layout-16): SIGNOFF PASS, 29 passed; own checks 9 of 9
     - +0.753
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - release-2
     - b310369
     - signoff run --release (8 threads) in the same checkout at 9550f67: SIGNOFF PASS, 30 passed with the release bars (record included)
     - +0.753
     - 0
     - +0.092
     -
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - handoff-4
     - b310369
     - make handoff (4 threads) on full-6: manifest of 9550f67, slow view clk minimum period 8.176 ns, standalone SDCs within 1 ps of full-6 (8 of 8)
     - +0.753
     -
     - +0.092
     -
     -
     - 5.982 mm2
     - handoff_sdc.rst
   * - ci-6
     - b310369
     - .ci/run as CI calls it, with an empty HOME, on a clean checkout of 2dab0c9: 20 passed, 0 failed in 43 minutes
     - +0.752 (flow)
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - layout_8.rst
   * - eco1-1
     - b310369 + eco1
     - make eco1 (8 threads) on layout-16: 59 cells added, 20 removed, 204 nets routed again with every other net held; the new registers on their own leaf buffer
     - +0.754 (flow)
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - eco1.rst
   * - eco1-frozen
     - b310369 + eco1
     - signoff run --only frozen on eco1-1: placement failed on the 20 replaced gates, which the configuration now excepts
     -
     -
     -
     -
     -
     - 5.982 mm2
     - eco1.rst
   * - eco1-2
     - b310369 + eco1
     - make eco1 with escaped names; eco1-early (--only logic,timing,layout,decks) failed electrical: u_ring_node.cmd[1] 9 loads, rebuffer11077/X 11 (at most 8)
     - +0.754
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - eco1.rst
   * - eco1-3
     - b310369 + eco1
     - make eco1 with the fanout buffer: a second early run failed grid, 1,372 supply pins of the new fill open
     - +0.754
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - eco1.rst
   * - eco1-4
     - b310369 + eco1
     - make eco1 with the fill connected (86e8bc3): 61 cells added, 20 removed, 0 moved, 207 nets routed again; eco1-func (lock, design, bench, coverage, grid) and eco1-mutants (26/30, 19/20) passed, eco1-decks passed frozen
     - +0.754 (flow)
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - eco1.rst
   * - handoff-5
     - b310369 + eco1
     - make handoff (4 threads) on eco1-4 against a slack-only sign-off run: 3,159 diodes in kse.v as in the DEF, standalone SDCs within 1 ps (8 of 8), all 700 SRAM inputs as at sign-off
     - +0.755
     -
     - +0.092
     -
     -
     - 5.982 mm2
     - eco1.rst
   * - full-7
     - b310369 + eco1
     - make signoff (12 threads) from a clean checkout of beb6e69, both sign-offs side by side: kse SIGNOFF PASS 29, 1.1's DEF and record unchanged; the ECO's sign-off killed for memory and two of its gate-level traces timed out; 15 passed, 3 failed
     - +0.753
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - trace-2
     - b310369 + eco1
     - make eco1-trace-compare again in full-7's checkout: all 12 runs identical in the ECO netlist, the sky130 reference and the RTL
     -
     -
     -
     -
     -
     -
     - signoff_full.rst
   * - eco1-signoff-2
     - b310369 + eco1
     - signoff run kse_eco1 --record (8 threads) in full-7's checkout: gatesim failed 24 of 24 from the all-ones start on the patched bench's sink at time 0; stopped
     - +0.755
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - eco1-signoff-3
     - b310369 + eco1
     - signoff run kse_eco1 --record (12 threads) in full-7's checkout at 283c8b9: SIGNOFF PASS, 30 passed; 61 cells added, 20 removed, 0 moved, 216 nets rerouted
     - +0.755
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - release-3
     - b310369 + eco1
     - signoff run kse_eco1 --release (12 threads) in the same checkout at cab94d5: SIGNOFF PASS, 31 passed with the release bars (record included)
     - +0.755
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - full-8
     - b310369 + eco1
     - make signoff (12 threads) from a clean checkout of 2a58123, one sign-off at a time: kse_eco1 SIGNOFF PASS 30, kse SIGNOFF PASS 29, both DEFs and the record unchanged; 18 passed, 0 failed
     - +0.755
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - antenna-2
     - b310369 + eco1
     - the kit's strict antenna deck on full-8's ECO GDS (one core, 1 h 20 min): no marker in 31 categories
     -
     -
     -
     -
     - 0
     -
     - decks_extra.rst
   * - release-4
     - b310369 + eco1
     - signoff run kse_eco1 --release (12 threads) in full-8's checkout at 2a58123: SIGNOFF PASS, 31 passed with the release bars (record included)
     - +0.755
     - 0
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - base-125
     - b310369 + eco1
     - release 1.2's final layout (full-8) timed at 8.0 ns on sign-off's extraction, no change
     - -0.174
     - -2.364
     - +0.092
     - 0
     - 0
     - 5.982 mm2
     - kse125.rst
   * - grade-1
     - b310369 + eco1
     - 125 MHz grade at 8.0 ns, high-effort synthesis (108,852 cells), 1.2's die and pins, to the closing repairs
     - +0.438
     - 0
     - +0.117
     - 11
     - 0
     - 5.982 mm2
     - kse125.rst
   * - grade-2
     - b310369 + eco1
     - grade-1 with placement density 0.58
     - +0.415
     - 0
     - +0.109
     - 8
     - 0
     - 5.982 mm2
     - kse125.rst
   * - grade-3
     - b310369 + eco1
     - grade-2 with routability-driven placement
     - +0.456
     - 0
     - +0.112
     - 8
     - 0
     - 5.982 mm2
     - kse125.rst
   * - grade-4
     - b310369 + eco1
     - grade-3 with 60% of Metal2 kept from global routing; flow reports only, no sign-off yet
     - +0.473
     - 0
     - +0.108
     - 1
     - 0
     - 5.982 mm2
     - kse125.rst
   * - sign-125a
     - b310369 + eco1
     - signoff run kse125 --only slack,electrical,clocks on grade-4: slack passes, electrical fails on ring_rst_n's port buffer
     - +0.486
     - 0
     - +0.103
     - 1
     - 0
     - 5.982 mm2
     - kse125.rst
   * - ci-7
     - b310369 + eco1
     - CI after the landing of release 1.2 (ccca9ec): passed in 3635 s (61 minutes); 1.1 routed at full size
     -
     -
     -
     -
     -
     -
     - CI's record
   * - ci-8
     - b310369 + eco1
     - CI after the landing of 0ff02f1: passed in 4435 s (74 minutes); 1.1 routed, the grade through placement and its early sign-off
     -
     -
     -
     -
     -
     -
     - CI's record
   * - grade-5
     - b310369 + eco1
     - grade-4 with every switching input buffered again after the repairs, and the SRAM trim capped at 1.58 ns; flow reports
     - +0.478
     - 0
     - +0.110
     - 1
     - 0
     - 5.982 mm2
     - kse125.rst
   * - sign-125b
     - b310369 + eco1
     - signoff run kse125 on grade-5 (8 threads, 62 minutes): 28 passed; electrical fails only on its stale pending row, record on the missing row
     - +0.490
     - 0
     - +0.106
     - 1
     - 0
     - 5.982 mm2
     - kse125.rst
   * - handoff-5
     - b310369 + eco1
     - make handoff-one HANDOFF_RELEASE=1.3 (2 threads) on grade-6 against full-9's kse125 report: manifest of b97b093, slow view clk minimum period 7.513 ns, fast 3.226 ns, standalone SDCs within 1 fs (8 of 8)
     - +0.490
     -
     - +0.106
     -
     -
     - 5.982 mm2
     - kse125.rst
   * - handoff-6
     - b310369 + eco1
     - make handoff-one HANDOFF_RELEASE=1.2 (2 threads) at 6408ae0 on ECO 1's DEF 041fa83f... against full-8's kse_eco1 report: slow view clk minimum period 8.174 ns, fast 3.483 ns, standalone SDCs within 1 fs (8 of 8)
     - +0.755
     -
     - +0.092
     -
     -
     - 5.982 mm2
     - kse125.rst
   * - full-9
     - b310369 + eco1
     - make signoff SIGNOFF_RELEASE=kse125 (12 threads) from a clean checkout of 17d6f3c, 292 minutes: kse125 28 passed with --record and 30 with --release, kse_eco1 and kse as in full-8, DEFs unchanged; signoff: 28 passed, 0 failed
     - +0.490
     - 0
     - +0.106
     - 1
     - 0
     - 5.982 mm2
     - signoff_full.rst
   * - route-a
     - b310369 + eco1
     - global routing of grade-5's clock-tree database with 55% of Metal2 kept back
     -
     -
     -
     - 5
     -
     - 5.982 mm2
     - kse125.rst
   * - route-b
     - b310369 + eco1
     - the same with Metal2 at 60% and Metal3 at 45% kept back
     -
     -
     -
     - 4
     -
     - 5.982 mm2
     - kse125.rst
   * - ci-9
     - b310369 + eco1
     - CI after the landing of release 1.3 (07d45bf): passed in 4160 s (69 minutes); the grade routed in place of 1.1
     -
     -
     -
     -
     -
     -
     - CI's record
   * - route-check-1
     - b310369 + eco1
     - the route check of 1e15e65 in both modes on 1.1, ECO 1 and the grade (DEFs equal to full-9's), and its four bad inputs: every layout passes, each bad input fails its own rule
     - +0.478
     - 0
     - +0.110
     - 1
     - 0
     - 5.982 mm2
     - route_check.rst
   * - ci-10
     - b310369 + eco1
     - .ci/run as CI calls it, with an empty HOME, on a clean checkout of 1e15e65, 8 threads: 30 passed, 0 failed in 69 minutes; the grade's DEF 615aceab..., its route check passing in both modes and make kse125-route-faults passing (84 s)
     - +0.478 (flow)
     - 0
     - +0.110
     - 1
     - 0
     - 5.982 mm2
     - CI's record
   * - ci-11
     - b310369 + eco1
     - CI after the landing of the route check (c2469a0): passed in 4318 s (72 minutes)
     -
     -
     -
     -
     -
     -
     - CI's record
   * - limits-1
     - b310369 + eco1
     - the lock check and the logic group of 10287d8, whose limits plan 110,000 cells (bar 165,000), on the netlists of route-check-1: kse 104,518, kse_eco1 104,488 and kse125 103,857 cells against the bar, every check passing
     -
     -
     -
     -
     -
     - 111,506, 111,661 and 108,842 cells
     - limits.rst
   * - ci-12
     - b310369 + eco1
     - .ci/run as CI calls it, with an empty HOME, on a clean checkout of 10287d8 (the limits of 110,000 cells), 8 threads: 30 passed, 0 failed in 68 minutes; its lock check had no lock beside the clone to compare (N/A), so limits-1 stands for it; the grade's DEF 615aceab...
     - +0.478 (flow)
     - 0
     - +0.110
     - 1
     - 0
     - 5.982 mm2
     - CI's record
