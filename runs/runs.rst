.. ------------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ------------------------------------------------------------------

===============
santee-rx runs
===============

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command. WNS and TNS are setup figures at the slow corner
(slow_1p08V_125C) in func mode unless the row says otherwise, hold is the worst hold slack, and area is the
standard-cell area without fill and decap. A dash marks a figure that the stage does not give.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 12 16 9 9 9 9 7 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-acs16
     - 75bd49a
     - synthesis
     - -1.21
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,428 cells
   * - acs-trial
     - 18e2900
     - synthesis of rx_viterbi alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,307 cells at 16, 6,047 at 8
   * - route-aim
     - 2f86c6d
     - filled GDS, sign-off slack and electrical
     - +1.573
     - 0
     - +0.069
     - 0
     - n/a
     - 55,440 cells, 849,132 um2
   * - fill-density
     - 2f86c6d
     - density deck on the filled GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 density rules, then 0
     - 55,440 cells, 849,132 um2
   * - route-noaim
     - 9155754
     - filled GDS, sign-off slack, electrical and clocks
     - +0.791
     - 0
     - +0.069
     - 0
     - n/a
     - 49,093 cells, 794,450 um2
   * - route-eco
     - c9bfaf4
     - filled GDS after the routed ECO, router's extracted timing
     - +0.366
     - 0
     - +0.085
     - 0
     - 0 router markers
     - 50,363 cells, 809,177 um2
   * - signoff-full
     - c9bfaf4
     - whole sign-off run, FAIL on mutants and record only
     - +0.406
     - 0
     - +0.092
     - 0
     - 0
     - 50,363 cells, 815,794 um2
   * - signoff-record
     - 7679638
     - whole sign-off run with --record, PASS
     - +0.406
     - 0
     - +0.092
     - 0
     - 0
     - 50,363 cells, 815,794 um2
   * - signoff-53
     - e92ef2c
     - whole sign-off run with --record at 53% target utilization, PASS
     - +0.774
     - 0
     - +0.064
     - 0
     - 0
     - 48,841 cells, 799,074 um2
   * - eco-zc-invert
     - fadbaf6
     - ZC_INVERT metal-only ECO on the 53% layout, whole sign-off run with --record, PASS
     - +0.773
     - 0
     - +0.064
     - 0
     - 0
     - 48,841 cells, 799,074 um2
   * - signoff-rebuild
     - 3b1a5fd
     - whole sign-off run with --record after the RTL changes of R24 to R26, OPEN (mutants); superseded, since the
       own spare-reach check failed at 150.7 um
     - +0.547
     - 0
     - +0.059
     - 0
     - 0
     - 48,865 cells, 802,827 um2
   * - signoff-final
     - 14fc665
     - whole sign-off run with --record on the rebuilt layout with 123 spare clusters, OPEN (mutants)
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - signoff-eco-final
     - 14fc665
     - ZC_INVERT metal-only ECO on the final layout, whole sign-off run with --record, FAIL on mutants alone
       (the pending row for the ECO's name was added after it)
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - bist-power
     - 14fc665
     - power and IR drop in bist mode, all five controllers running, PASS (--only power,ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 68.7 mW, 0.56% VDD drop
   * - clean-signoff
     - 117d289
     - make signoff from a fresh clone with an empty build folder: both whole sign-offs OPEN (mutants), record
       passes, own checks pass
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - release-signoff
     - 9888110
     - release 1.0, make signoff from a fresh clone with an empty build folder: both whole sign-offs OPEN
       (mutants), record passes, own checks pass, 94 min
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - release-frozen
     - 9888110
     - release 1.0, whole sign-off with --release on the clone's layout, FAIL on mutants alone
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - release-eco
     - 9888110
     - release 1.0, ECO whole sign-off with --release, FAIL on mutants alone
     - +0.782
     - 0
     - +0.060
     - 0
     - 0
     - 49,450 cells, 812,176 um2
   * - area-1.1
     - 692ac97
     - synthesis with every module kept (make area), release 1.1 RTL; flat synthesis 34,901 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,334 cells, 558,809 um2
   * - port-trace-1.1
     - 692ac97
     - every bench run on the RTL of v1.0 and of 1.1 (make port-trace), same outputs in all eight runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-1.1
     - 2b78ce1
     - release 1.1 on the new outline through fill; own clock report fails (SRAM advance 0.924 ns)
     - +0.774 (router)
     - 0
     - +0.091 (router)
     - 0
     - 0
     - n/a
   * - branch-1.1
     - 3dd20f9
     - SRAM clock branch buffers tried on the routed layout (runs/rebuild_1_1.rst), buf_8 root and groups taken
       (advance 0.742 ns); own checks and worst paths pass
     - +0.773
     - 0
     - +0.060
     - 0
     - 0
     - 45,444 cells, 738,236 um2 without taps
   * - signoff-1.1
     - 0c03f59
     - release 1.1, whole sign-off with --record: every check passes but mutants, which fails only on the stale
       pending row of 1.0 (26 of 30 caught)
     - +0.773
     - 0
     - +0.060
     - 0
     - 0
     - 46,937 cells, 746,363 um2
   * - mutants-1.1
     - 0c03f59
     - release 1.1, --only mutants with the pending row removed, PASS (26 of 30, 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bist-1.1
     - 3dd20f9
     - release 1.1, power and IR drop in bist mode (make bist-power), PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66.8 mW, 0.51% VDD drop
   * - signoff-eco-1.1
     - 49e7764
     - release 1.1 ECO, whole sign-off with --record: every check passes but mutants, which fails only on the stale
       pending row of 1.0 (26 of 30 caught); [frozen] passes
     - +0.504
     - 0
     - +0.060
     - 0
     - 0
     - 46,937 cells, 746,363 um2
   * - eco-mutants-1.1
     - 49e7764
     - release 1.1 ECO, --only mutants with the pending row removed, PASS (26 of 30, 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-1.1
     - 6c332af
     - make ci in a fresh clone with an empty build folder and an empty HOME (11 min), passes; make gds views eco
       there gives final and ECO DEFs byte for byte equal to those of signoff-1.1 and signoff-eco-1.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-signoff-1.1
     - 89c3033
     - release 1.1, make signoff from a fresh clone with an empty build folder: both whole sign-offs SIGNOFF PASS,
       record passes, own checks and BIST-mode power pass, 94 min (runs/release_1_1.rst)
     - +0.773
     - 0
     - +0.060
     - 0
     - 0
     - 46,937 cells, 746,363 um2
   * - release-frozen-1.1
     - 89c3033
     - release 1.1, whole sign-off with --release on the clone's layout, SIGNOFF PASS, 47 min
     - +0.773
     - 0
     - +0.060
     - 0
     - 0
     - 46,937 cells, 746,363 um2
   * - release-eco-1.1
     - 89c3033
     - release 1.1 ECO, whole sign-off with --release, SIGNOFF PASS, 57 min
     - +0.504
     - 0
     - +0.060
     - 0
     - 0
     - 46,937 cells, 746,363 um2
   * - ci-v1.1
     - 3799fad
     - .ci/run (make ci) in a fresh clone of the release commit with an empty build folder and an empty HOME,
       passes in 12 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - model-1.2
     - c508517
     - reference model with the first-update rule: levels, random frames and case seeds against 1.1 (runs/w11_levels.rst); 13 of 13 cases pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-1.2
     - 42b9aa0
     - signoff --only lock,design,bench on the RTL of 1.2 with the regenerated cases, PASS (43 s of runs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-1.2a
     - 42b9aa0
     - first layout of 1.2 with 1.1's flow, to views; own worst paths
     - +0.093
     - 0
     - +0.055
     - 121
     - 0
     - -
   * - route-1.2b
     - 42b9aa0
     - flow in trial: routed repair on parasitics scaled per corner, ends under 0.45 ns
     - +0.209
     - 0
     - -
     - 121
     - 0
     - -
   * - route-1.2c
     - 42b9aa0
     - flow in trial: as b, global-route repair aimed at 0.6 ns (a second round of routed repair changed nothing)
     - +0.139
     - 0
     - -
     - -
     - 0
     - -
   * - route-1.2d
     - 42b9aa0
     - flow in trial: as c, channel adjustment of Metal2, global-route repair aimed at 0.05 ns
     - +0.529
     - 0
     - +0.072
     - 375
     - 0
     - 52.96%
   * - route-1.2e
     - 5e9f42f
     - as d, global-route repair aimed at 0.6 ns (flow taken)
     - +0.685
     - 0
     - +0.076
     - 375
     - 0
     - 53.07%
   * - port-trace-1.2
     - 2069d3e
     - make port-trace against v1.1: 6 runs same cycle for cycle, rslimits and mains differ by the rule (runs/w11_levels.rst, section 8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - route-1.2f
     - d5c4fd2
     - layout without the clock-gate change; own clock report fails (SRAM advance 0.408 ns)
     - +0.627
     - 0
     - +0.098
     - -
     - 0
     - 53.26%
   * - route-1.2g
     - 96851ea
     - SRAM clock branch of six groups (runs/rebuild_1_2.rst, section 3); every own check passes
     - +0.769
     - 0
     - +0.055
     - 375
     - 0
     - 53.34%
   * - signoff-1.2
     - 96851ea
     - release 1.2, whole sign-off with --record, SIGNOFF PASS (30 passed), 75 min; mutants 26 of 30, 18 of 20
     - +0.769
     - 0
     - +0.055
     - 0
     - 0
     - 47,752 cells, 759,306 um2
   * - signoff-eco-1.2
     - 96851ea
     - release 1.2 ECO, whole sign-off with --record, SIGNOFF PASS (31 passed), 79 min; [frozen] passes
     - +0.769
     - 0
     - +0.055
     - 0
     - 0
     - 47,752 cells, 759,306 um2
   * - fourstate-1.2
     - 96851ea
     - make fourstate: every bench run on the RTL and on the final netlist from X, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-signoff-1.2
     - 82b7822
     - release 1.2, make signoff from a fresh clone with an empty build folder: both whole sign-offs SIGNOFF PASS, record passes, own checks and BIST-mode power pass, 75 min (runs/release_1_2.rst)
     - +0.769
     - 0
     - +0.055
     - 0
     - 0
     - 47,752 cells, 759,306 um2
   * - bist-1.2
     - 82b7822
     - release 1.2, power and IR drop in bist mode (make bist-power in release-signoff-1.2), PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67.7 mW, 0.52% VSS drop
   * - release-frozen-1.2
     - 82b7822
     - release 1.2, whole sign-off with --release on the clone's layout, SIGNOFF PASS, 31 min, bench 36.6 s
     - +0.769
     - 0
     - +0.055
     - 0
     - 0
     - 47,752 cells, 759,306 um2
   * - release-eco-1.2
     - 82b7822
     - release 1.2 ECO, whole sign-off with --release, SIGNOFF PASS, 32 min, bench 38.8 s
     - +0.769
     - 0
     - +0.055
     - 0
     - 0
     - 47,752 cells, 759,306 um2
   * - ci-v1.2
     - 66fba12
     - .ci/run (make ci) in a fresh clone of the release commit (tag v1.2) with an empty build folder and an empty HOME, passes in 6 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power-try1
     - work tree on ca44985, W13, wrapper, BIST and control-unit gates only
     - trial layout, sign-off power only, 11.88 mW
     - +0.809 (flow)
     - 0
     - +0.064 (flow)
     - n/a
     - n/a
     - n/a
   * - timing-try3
     - work tree on ca44985, every gate, before the scan mask of dm_clock_ran
     - trial layout, sign-off slack, clocks, electrical, power and ir, 9.30 mW
     - +0.643
     - 0
     - +0.095
     - n/a
     - n/a
     - n/a
   * - signoff-1.3
     - ad668ef
     - release 1.3, whole sign-off with --record, SIGNOFF FAIL on mutants alone (25 of 30 against 26), 55 min, bench 98 s beside the ECO's run
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 33,392 synthesized cells, 749,705 um2
   * - signoff-eco-1.3
     - ad668ef
     - ECO whole sign-off with --record, stopped: gatesim and equiv failed on the ECO's flop, which loaded on the hold enable
     - +1.029
     - 0
     - +0.078
     - 0
     - n/a
     - n/a
   * - bist-1.3
     - ad668ef
     - make bist-power, five controllers together, 37.5 mW by the engine, 0.34% drop on each rail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-eco-1.3b
     - ea409b7
     - ECO whole sign-off with --record, SIGNOFF FAIL on mutants alone (the same draw as signoff-1.3), 52 min, bench 68 s
     - +1.030
     - 0
     - +0.078
     - 0
     - 0
     - 33,301 synthesized cells, 749,705 um2
   * - idle-1.2
     - 828ed59
     - make idle-power on release-frozen-1.2, one half cycle at 50 Hz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22.79 mW idle
   * - idle-1.3
     - 828ed59
     - make idle-power on signoff-1.3, one half cycle at 50 Hz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8.52 mW idle
   * - side-by-side-1.3
     - 264c447
     - make side-by-side against v1.2, all eight bench runs, 747 registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no difference
   * - ci-1.3
     - e35c261
     - .ci/run (make ci) in a fresh clone with an empty build folder and HOME, passes in 11 min; mutants open on the pending row
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-alone-1.2
     - v1.2
     - sign-off --only bench alone on a quiet machine, bench runs 33.5 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-alone-1.3
     - ca2b1aa
     - sign-off --only bench alone on a quiet machine, bench runs 83.2 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutant-traces-1.3
     - abf2199
     - survivors 9, 104 and 105 traced against the unchanged RTL in all eight bench runs, both starts, 64 runs; 9 and 105 move output cycles (runs/mutants.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rules-1.3
     - 65c4736
     - make rules on all eight bench runs, 51 s, passes; make rules-bad fails each of four planted faults (survivors 9, 105, 104, 14) on its rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - port-trace-1.3
     - 2cd4689
     - make port-trace against v1.2, all eight bench runs give the same outputs cycle for cycle, 2 min 19 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-signoff-1.3a
     - abf2199
     - make signoff in a fresh clone with an empty build folder, 69 min; OPEN on mutants at both levels, own checks pass; superseded by release-signoff-1.3
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 749,705 um2
   * - release-signoff-1.3
     - 2cd4689
     - make signoff in a fresh clone with an empty build folder, 57 min; OPEN on mutants at both levels, own checks and the rule check pass (runs/release_1_3.rst)
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 749,705 um2
   * - ci-v1.3
     - v1.3 (4c91f2a)
     - .ci/run (make ci) in a fresh clone with an empty build folder and HOME unset, passes in 11 min 26 s; mutants open on the pending row, make rules passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - worst-paths-1.4
     - a3f746b
     - make worst-paths on the layout of release 1.3 with the worst endpoint of each class; runs/worst_paths.rst
     - +1.029
     - n/a
     - +0.078
     - n/a
     - n/a
     - n/a
   * - bench-alone-1.4v13
     - 8e7ad9d
     - sign-off bench alone on a quiet machine, the 1.2 bench on the 1.3 RTL: 54.7 s for the runs (bench-3 of runs/bench_time.rst, section 8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-alone-1.4v12
     - v1.2
     - the same bench check on the RTL of v1.2: 26.4 s (bench-v12b)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-gate-latch
     - 8e7ad9d + patch
     - rx_clock_gate as a latch and an AND: bench 46.4 s, synthesis stops at the latch; dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-1.4a
     - a50b100
     - sign-off design and bench with the output time and the crossings run: nine runs pass, 63 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rules-1.4
     - 081ba6e
     - make rules on the nine bench runs: every rule passes; make rules-bad-survivor-gate plants survivor 97 and fails rule 3 (a69bea0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - function-1.4a
     - 081ba6e
     - sign-off lock, design, bench, coverage, mutants: 26 of 30 and 18 of 20 caught, coverage 97.5% and 95.3%; pending row left with nothing under it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fourstate-1.4
     - 1d42868
     - make fourstate: all nine bench runs on the RTL and on the final netlist from X pass, 330 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-1.4
     - 1f6478d
     - release 1.4, whole sign-off with --record, SIGNOFF PASS, 30 checks; mutants 26 of 30 and 18 of 20, coverage 97.5% and 95.3%, bench 85 s beside the ECO's run; runs/signoff.csv unchanged
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 33,392 synthesized cells, 749,705 um2
   * - signoff-eco-1.4
     - 1f6478d
     - the ECO's whole sign-off with --record, SIGNOFF PASS, 31 checks, the same draw and verdicts; an earlier start on 2bc135d was stopped, because the ECO's design file lacked the crossings run and the patched bench copy was stale
     - +1.030
     - 0
     - +0.078
     - 0
     - 0
     - 33,301 synthesized cells, 749,705 um2
   * - bench-alone-1.4
     - 1f6478d
     - sign-off design and bench alone on a quiet machine: nine runs pass, 73 s in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - idle-1.4
     - 1f6478d
     - make idle-power on signoff-1.4, one half cycle at 50 Hz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8.52 mW idle
   * - release-signoff-1.4
     - 1f6478d
     - make signoff in a fresh clone with an empty build folder, 61.6 min; PASS at both levels, own checks pass, DEFs equal to release 1.3's
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 749,705 um2
   * - release-frozen-1.4
     - 1f6478d
     - signoff run --release on the clone's frozen design, 33.0 min: SIGNOFF PASS
     - +1.029
     - 0
     - +0.078
     - 0
     - 0
     - 749,705 um2
   * - release-eco-1.4
     - 1f6478d
     - signoff run --release on the clone's ECO, 41.4 min: SIGNOFF PASS
     - +1.030
     - 0
     - +0.078
     - 0
     - 0
     - 749,705 um2
   * - trial-1.5a
     - 1b7293d~
     - routed layout of the 1.5 RTL, scan_en without a flow budget (uncommitted): shift-mode scan_en to scan_out -2.891 ns
     - +0.730
     - 0
     - +0.071
     - 0
     - 0
     - n/a
   * - timing-1.5
     - 72021d1
     - signoff --only timing on the rebuilt layout: PASS, scan_en budget bound in shift mode
     - +0.668
     - 0
     - +0.079
     - 0
     - 0
     - n/a
   * - signoff-1.5
     - 72021d1
     - release 1.5, whole sign-off with --record, SIGNOFF PASS, 30 checks, 84 min beside the ECO's run; mutants 26 of 30 and 18 of 20, coverage 97.5% and 95.3%, bench 83 s; runs/signoff.csv rewritten
     - +0.668
     - 0
     - +0.079
     - 0
     - 0
     - 33,362 synthesized cells, 749,933 um2
   * - signoff-eco-1.5
     - 833eed9
     - the ECO's whole sign-off with --record, SIGNOFF PASS, 31 checks; an earlier start on 72021d1 was stopped at its rebuilt check, because the ECO's views were not yet committed
     - +0.668
     - 0
     - +0.080
     - 0
     - 0
     - 749,933 um2
   * - side-by-side-1.5, port-trace-1.5
     - 1b7293d
     - every register and every output equal to v1.4 on every cycle of all nine runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - worst-paths-1.5
     - 72021d1
     - make worst-paths: scan_en to SE +24.022 / +0.245 ns, to TE +24.263 / +0.435 ns, to scan_out +2.010 / +0.577 ns (setup slow / hold fast)
     - +0.668
     - 0
     - +0.079
     - n/a
     - n/a
     - n/a
   * - scan-capture-1.5, scan-capture-bad-1.5
     - a467669
     - make scan-capture on 72021d1's final netlist: 131 of 148 gate enable faults detected, 17 hold-only, pass (865 s); on release 1.4's netlist 0 detected, fails as it must (839 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fourstate-1.5, idle-1.5
     - a467669
     - make fourstate: all nine runs in four states on the RTL and the final netlist of 72021d1 pass; make idle-power 8.80 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-signoff-1.5
     - 8ba5965
     - make signoff in a fresh clone with an empty build folder, 123.8 min beside the release runs below; PASS at both levels, own checks pass with scan capture, DEFs equal to the working checkout's; BIST mode 37.72 mW, 0.349% and 0.342% drop
     - +0.668
     - 0
     - +0.079
     - 0
     - 0
     - 749,933 um2
   * - release-frozen-1.5
     - 8ba5965
     - signoff run --release on the clone's frozen design, 67.7 min: SIGNOFF PASS
     - +0.668
     - 0
     - +0.079
     - 0
     - 0
     - 749,933 um2
   * - release-eco-1.5
     - 8ba5965
     - signoff run --release on the ECO in a second fresh clone on a new machine after make eco eco-views rebuilt both DEFs byte for byte, 115.0 min: SIGNOFF PASS (the first run, beside release-frozen-1.5, was cut off by a machine shutdown in its mutants)
     - +0.668
     - 0
     - +0.080
     - 0
     - 0
     - 749,933 um2
   * - ci-trial-1.5
     - a3bdde6
     - make ci with 8 jobs in a fresh clone with an empty HOME, beside release-eco-1.5, 34.1 min: the function checks, make rules, placement, equivalence, the early sign-off and the floorplan check pass (an own trial; the CI command itself uses 12 jobs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-v1.5
     - v1.5 (a53bdfa)
     - .ci/run in a fresh clone with an empty build folder and HOME unset, on the new machine with nothing else running, passes in 26 min 50 s: function checks (mutants 1323 s), make rules, placement, eqcheck EQUIVALENT, the early sign-off and the floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-alone-1.5
     - a3bdde6 and v1.4
     - signoff run --only bench on the new machine with nothing else running, twice at 8 jobs and once at 4, on 1.5 and on v1.4: the runs took 177, 178 and 136 s for 1.5 and 148, 158 and 173 s for 1.4 (runs/bench_time.rst, section 10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-int
     - 9446f02
     - signoff run --only design,bench on the merged repairs at 9 jobs: every run passes, 23.2 million cycles, the runs took 110 s in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - func-1.6
     - 9446f02
     - signoff run --only lock,design,bench,coverage,mutants at 6 jobs beside the layouts: PASS, coverage 97.7% and 95.6%, mutants 26 of 30 and 18 of 20 (1056 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - layout-1.6a, slack-1.6a
     - 9446f02
     - make views, make eco eco-views (3.4 min), then signoff --only slack,electrical: slack passes, electrical fails on 2 capacitance and 10 slew pins
     - +0.484
     - 0
     - +0.063
     - 0
     - n/a
     - n/a
   * - layout-1.6b, slack-1.6b
     - 63522d2
     - the same with repair_design on the global routes (2.9 min): slack and electrical pass
     - +0.557
     - 0
     - +0.050
     - 0
     - n/a
     - n/a
   * - signoff-1.6
     - 27ca0f3
     - signoff run --record -j 8 beside signoff-eco-1.6, 73.2 min: SIGNOFF PASS
     - +0.557
     - 0
     - +0.050
     - 0
     - clean
     - 33,428 cells, 755,320 um2
   * - signoff-eco-1.6
     - 27ca0f3
     - signoff run signoff/santee_rx_eco.toml --record -j 6, 84.4 min: SIGNOFF PASS (worst setup on the ECO's CONTROL read bit)
     - +0.334
     - 0
     - +0.050
     - 0
     - clean
     - 33,350 cells, 755,320 um2
   * - scan-capture-1.6a, scan-capture-1.6
     - 27ca0f3 layout, d04c2ef
     - make scan-capture: fails on a listed hold-only fault that no pattern excited, then passes with a second directed pattern (131 of 148, 17 hold-only, 1198 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - checks-1.6, worst-paths-1.6
     - 27ca0f3
     - make checks and make worst-paths: reset, scan shift (5,652 flops), utilization 53.23%, clock report 0.708 ns, spare reach 128.1 um, timing models and rules pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bist-1.6, idle-1.6, macro-shadow-1.6
     - 27ca0f3
     - make bist-power (37.89 mW, 0.33% and 0.32%), make idle-power (9.01 mW), make macro-shadow (2,381, 760 and 270 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - port-trace-1.6
     - 27ca0f3
     - make port-trace against v1.5 with the bench of 1.6: modulations, workload and crossings equal, resets 3 more bytes, the five runs with new checks fail on v1.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - port-trace-bad-1.6, side-by-side-bad-1.6
     - d3dfb05
     - the planted-fault checks against the checkout's own commit fail as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fourstate-1.6
     - ec127bd
     - make fourstate: every run passes in four states on the RTL and the final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-slack-1.6c
     - ec127bd with a trial eco.tcl
     - the ECO with its read mask from the cluster nearest the load gate, signoff --only slack,electrical,frozen: PASS; the whole sign-off was stopped unfinished and the trial is not committed
     - +0.552
     - 0
     - +0.050
     - n/a
     - n/a
     - n/a
   * - ci-1.6
     - ec127bd
     - .ci/run in a fresh clone with an empty build folder and HOME unset, with the function checks beside the layout part: passes in 757 s (12 min 37 s), mutants 756 s at 11 jobs; the idle-power bench ran on one core for its first 8 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

2 Records
=========

The records below each describe a run that decided something.

.. toctree::
   :maxdepth: 1

   acs_units
   route_aim
   fill_density
   route_eco
   signoff_full
   signoff_53
   eco_zc_invert
   equivalence
   mutants
   bench_time
   fourstate
   rebuild
   worst_paths
   bist_power
   clean_signoff
   flag_cases
   w11_levels
   release_1_0
   area_recovery
   rebuild_1_1
   release_1_1
   rebuild_1_2
   release_1_2
   power_recovery
   rebuild_1_3
   release_1_3
   bench_1_4
   release_1_4
   rebuild_1_5
   scan_capture
   release_1_5
   repair_1_6
